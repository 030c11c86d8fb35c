=================================
Rainbowfish-DDC specification
=================================

1 Design
========

Rainbowfish-DDC is the digital down-converter that follows the radio's
quadrature bandpass sigma-delta modulator. It takes eight complex 4+4-bit
samples per clk_adc cycle, corrects the modulator's I/Q mismatch, mixes the
wanted channel to zero frequency, decimates it by 16 x D (D from 1 to 32),
removes residual DC and delivers one 16+16-bit complex sample per output
cycle to the baseband processor on clk_dec, the block's own divide-by-2
clock. It is built in IHP SG13G2 as one flat level, ``ddc``, which the chip
places twice (main and diversity receive paths). It comes in two speed
grades, with clk_adc at 142 MHz (1.136 GS/s) or 150 MHz (1.2 GS/s), which
section 11 describes.

The block also carries the transmit path's 97-bit sample bus through two
register stages on clk_tx, and a node of the chip's configuration ring on
clk_ring. Section 2 gives the arithmetic of every unit exactly, so that the
reference model in ``model/`` and the RTL agree bit for bit. The ports and
registers are given in the interface specification (doc/interface.rst).

The sizing parameter is ``NUM_PAIRS``, the number of MAC pairs in the channel
filter. It is 3, which gives 6D taps per output, a coefficient bank of
3 x 16 = 48 bits and six delay-line macros. Section 7 records the cell count
that set it.

2 Data path
===========

2.1 Units and rates
-------------------

Samples move from west to east through the units below. Rates are in
complex samples per clk_adc cycle.

======================  ===========================  ========  =============  ============
Unit                    Module                       Clock     Rate in/out    Width out
======================  ===========================  ========  =============  ============
Input register          ``adc_input``                clk_adc   8 / 8          8 x (4+4)
I/Q correction          ``iq_correct``               clk_adc   8 / 8          8 x (9+9)
NCO and mixers          ``nco``, ``mixer``           clk_adc   8 / 8          8 x (15+15)
CIC, order 4, R = 8     ``cic``                      clk_adc   8 / 1          18+18
Half-band, R = 2        ``halfband``                 clk_adc   1 / 0.5        16+16
Channel filter, R = D   ``chfilt``, ``mac_pair``     clk_adc   0.5 / 1/(2D)   16+16
Weight adaptation       ``iq_canceller``             clk_dec   one per block  12+12
DC loop and output      ``dc_loop``, ``bb_output``   clk_dec   1/(2D)         16+16, valid
Ring and configuration  ``ring_node``, ``cfg_regs``  clk_ring
Crossings and commit    ``cfg_sync``, ``hop_ctrl``   both
TX pass-through         ``tx_pipe``                  clk_tx                   97
======================  ===========================  ========  =============  ============

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(floor division by a power of two). ``sat16(v)`` clamps v to
[-32768, 32767]. Products and sums are exact unless a shift or a clamp is
written.

2.2 Vector numbering
--------------------

A vector is the 64-bit word on adc_data sampled at one rising edge of
clk_adc. Lane k (0 to 7) is bits 8k+7 to 8k, with I in the low nibble and Q
in the high nibble, both signed, and lane 0 is the earliest sample in time.

Vector 0 is the one sampled at the second clk_adc edge after the first edge
that samples adc_rst_n high. Vector t is sampled t edges later. Every
statement about timing in the data path below is made in vector numbers.

2.3 I/Q correction
------------------

Each lane's sample v = i + jq is corrected with the complex weight
w = wr + j wi (12-bit signed each, units of 2^-13):

* u_I = 16 i + ((wr i + wi q + 256) >>> 9)
* u_Q = 16 q + ((wi i - wr q + 256) >>> 9)

u is 9+9 bits, in units of 1/16 of the modulator's LSB. The weight used for
vector t is W(k) with k = t >>> 10 (block k is vectors 1024k to 1024k+1023).
W(0) = W(1) = 0 after a reset of clk_adc. Section 2.8 gives W(k) for k >= 2.

The correction sits ahead of the mixers because the image of a signal at
-f lies at +f in the modulator's output. After mixing and decimation, the
signal at -f no longer exists in the channel, and a canceller there has no
reference from which to remove its image.

2.4 NCO and mixers
------------------

The NCO keeps a 32-bit phase accumulator A. For every vector t,

* A(t) = P0 if vector t is the commit vector of a configuration (section 5),
* A(t) = A(t-1) + 8 x F otherwise (modulo 2^32),

where F is the frequency word and P0 = PHASE x 2^16 of the configuration in
force. After a reset of clk_adc, A, F and P0 are 0 until the first commit.
The update is a 32-bit add and a load multiplexer, completed in one cycle.

Lane k of vector t uses the phase A(t) + k x F, whose top 10 bits p select
a quarter-wave table of 256 entries held as logic:

* T(n) = round(511 x sin(2 pi (2n+1) / 2048)) for n = 0 to 255 (round half
  away from zero).
* With q = p[9:8] and n = p[7:0]: q = 0 gives (sin, cos) = (T(n), T(255-n)),
  q = 1 gives (T(255-n), -T(n)), q = 2 gives (-T(n), -T(255-n)) and q = 3
  gives (-T(255-n), T(n)).

Each mixer forms u x (cos - j sin):

* y_I = (u_I cos + u_Q sin + 8) >>> 4
* y_Q = (u_Q cos - u_I sin + 8) >>> 4

y is 15+15 bits. The lane-offset multiples k x F for k = 1 to 7 are
computed when a configuration is staged, before its strobe.

2.5 CIC
-------

The CIC is the non-recursive polyphase form of ((1 - z^-8) / (1 - z^-1))^4
with decimation by 8: three stages, each the filter c = (1, 4, 6, 4, 1)
followed by decimation by 2. Its DC gain is 4096. Let x(8t + k) be mixer lane k of vector t. Then, for
each rail (I and Q alike):

* s1(4t + j) = sum over i = 0..4 of c(i) x(8t + 2j + 1 - i), j = 0..3
* s2(2t + j) = sum over i = 0..4 of c(i) s1(4t + 2j + 1 - i), j = 0..1
* s3(t) = sum over i = 0..4 of c(i) s2(2t + 1 - i)
* z(t) = (s3(t) + 256) >>> 9

s1, s2 and s3 are 19, 23 and 27 bits wide. z(t) is 18 bits and depends on
vectors t-3 to t only, so no state survives for long and no integrator can
wrap.

2.6 Half-band filter
--------------------

The half-band filter has 23 taps: a fixed centre tap of 1/2, six
programmable coefficients H1 to H6 (16-bit signed, units of 2^-15) at odd
distances 1, 3, 5, 7, 9 and 11 from the centre, and zeros elsewhere.
Its output phase is set by the commit vector c of the configuration in
force. Output m (m = 0, 1, 2, ...) of that configuration is

* a(m) = 2^14 z(c+2m+11) + sum over i = 1..6 of Hi (z(c+2m+11-(2i-1)) + z(c+2m+11+(2i-1)))
* h(m) = sat16((a(m) + 2^16) >>> 17)

h(m) exists once z(c+2m+22) does. H1 to H6 are those of the configuration
committed at c. Outputs h(0) and h(1) contain samples from before the
commit and are not used.

2.7 Channel filter
------------------

The channel filter takes x(n) = h(n+2), n = 0, 1, 2, ..., into its delay
lines and forms, for each output m,

* acc(m) = sum over t = 0..6D-1 of g(t) x(mD + 6D - 1 - t)
* y(m) = sat16((acc(m) + r) >>> S), with r = 2^(S-1) for S > 0 and r = 0
  for S = 0,

separately for I and Q with the same real coefficients. D, S and the taps
are those of the configuration committed at c. Tap t lies in the active
coefficient bank at word j, lane p (bits 16p+15 to 16p), where
p = t div 2D and j = t mod 2D. acc is exact (40 bits is enough).

Output y(m) is delivered once x(mD + 6D - 1) exists, one every D samples of
x, which is one every 2D clk_adc cycles. It is delivered only if a commit
with the swap bit set has occurred since the last reset of clk_adc, at or
before c. So after a reset the output stays invalid until the host has
loaded and swapped in a bank, and no unwritten SRAM word reaches the output
or the loops.

At the next commit, at vector c', the configuration's sequence ends. Every
output whose samples all come from vectors before c' is delivered, and no
output that uses vector c' or a later one. The last vector that y(m) uses is
T(m) = c + 2mD + 12D + 24, so y(m) is delivered when T(m) <= c' - 1. An
output still in accumulation when the new configuration reaches the filter
is completed with its own taps, D and shift, and the first output of the
new configuration starts when it is done. No output mixes two
configurations. The filter is fully loaded at every D, so where the old
output ends after the new one could start (D_old >= 6D + 13), every output
of the new configuration keeps the delay, at most 2 D_old - 12D - 24
clk_adc cycles (interface specification, section 4).

From release 1.1 the filter delivers a saturation flag with each output. The
flag of y(m) is set when the sat16 above changed I, Q or both, that is when
(acc(m) + r) >>> S lies outside the clamp range on either rail. It travels
with y(m) to the DC loop, which counts it (section 2.9).

2.8 Weight adaptation
---------------------

For block k, lane 0 of every vector gives the sums over its 1024 vectors

* S1 = sum of u, a complex value of 19+19 bits,
* S2 = sum of u^2, that is (u_I^2 - u_Q^2) + j (2 u_I u_Q), 28+28 bits.

The mean-removed second moment is

* C_I = (S2_I >>> 10) - ((S1_I^2 - S1_Q^2) >>> 20)
* C_Q = (S2_Q >>> 10) - ((2 S1_I S1_Q) >>> 20)

and the weight two blocks later is

* W(k+2) = clamp12(W(k+1) - (C >>> M)), rail by rail, with clamp12 to
  [-2048, 2047],

when the loops are enabled for block k and M = IQ_STEP is not 0, and
W(k+2) = W(k+1) otherwise. The loops are enabled for block k when a commit
with the swap bit set has occurred since the last reset of clk_adc at or
before vector 1024k. M is the IQ_STEP of the last commit at or before vector
1024k + 1023.

For a circular signal s with mismatch g, v = s + g conj(s), so E[u^2]
is about 2 (g + w) E|u|^2 and the update drives w to -g. The update takes
effect for whole blocks, so the model and the RTL agree exactly however long
the clk_dec arithmetic takes, as long as it finishes within one block.

2.9 DC loop and output
----------------------

The DC loop keeps a 32-bit estimate e (16 fraction bits) for each rail,
cleared by a reset of clk_adc. For each delivered output y(m), in order,

* o(m) = sat16(y(m) - ((e + 2^15) >>> 16))
* e = e + (((y(m) << 16) - e) >>> K) when K = DC_STEP is not 0; e is held when K is 0.

K is the DC_STEP of the configuration that produced y(m). The output o(m)
leaves on bb_i and bb_q with bb_valid for one clk_dec cycle, in the order of
m across configurations.

From release 1.1 the DC loop has a saturation flag of its own. The flag of
o(m) is set when the sat16 above changed I, Q or both, that is when
y(m) - ((e + 2^15) >>> 16) lies outside the clamp range on either rail.

The DC loop counts its outputs, and from release 1.1 it also keeps a 16-bit
saturation count beside the output count. Each delivered output o(m)
advances the saturation count by one when the filter's flag of y(m) or the
DC loop's flag of o(m) is set, and leaves it unchanged otherwise. The count
therefore advances only on outputs that advance the output count, by at most
one per output, and wraps modulo 2^16. A reset of clk_adc clears both counts.
A ring reset alone clears neither, because they belong to the clk_dec domain.

Both counts are read through a snapshot, as SNAP_OUTS and SNAP_SAT
(Rainbowfish-DDC interface specification, section 3). They are taken in the
same clk_dec cycle by the same request, so they describe the same outputs, and
SNAP_SAT <= SNAP_OUTS in every snapshot until SNAP_OUTS wraps.

2.10 Throughput
---------------

At D = 1 the filter delivers one output every two clk_adc cycles, which is
one per clk_dec cycle and 500 per 1,000 clk_adc cycles. The clk_dec path
accepts an output in every cycle, so no output is dropped at any D.

3 Memories
==========

Every SRAM sits behind a wrapper that ties the BIST inputs off, ties A_DLY
and B_DLY to 1 and holds the macro disabled (MEN = 0) while scan_en is high.
The eight macros are listed below.

====================================  ====================================  ===============================================
Instance                              Macro                                 Use
====================================  ====================================  ===============================================
``u_coef_bank0``, ``u_coef_bank1``    RM_IHPSG13_1P_256x48_c2_bm_bist       coefficient banks, one active, one shadow
``u_dline_i0`` to ``u_dline_i2``      RM_IHPSG13_2P_256x16_c2_bm_bist       I delay line of pair 0 to 2
``u_dline_q0`` to ``u_dline_q2``      RM_IHPSG13_2P_256x16_c2_bm_bist       Q delay line of pair 0 to 2
====================================  ====================================  ===============================================

After a reset of clk_adc, bank 0 is active and bank 1 is the shadow. A commit
with the swap bit set exchanges them. Coefficient words from the ring are
written only into the shadow bank, and only while no commit is on its way
through the data path. Read-back requests read the shadow bank in order with
the writes.

Every delay-line macro is written on port A with each new sample at the
next address modulo 256, running on across configurations, and pair p reads
it on port B at lag 2Dp + j in cycle j of an output. The oldest sample
still needed is 7D - 1 behind the newest, or 7D - 1 + E/2 where a
configuration's outputs keep the delay E of section 2.7 (interface
specification, section 4). That is at most 223 at D = 32, inside 256. A
read and a write of one macro in the same cycle never use the same
address, and the RTL asserts it.

Neither reset clears the macros. A fill counter, cleared by a reset of
clk_adc and at each commit, counts the samples written since. A delay-line
read of a sample older than the count returns zero, by clearing its capture
register, so that no unwritten word is ever loaded into an accumulator. Each
macro read goes straight into a capture register beside the macro, with only
that synchronous clear in front of the delay-line capture registers.

No legal input reaches such a read in a delivered output. Every
configuration restarts the count at its own first sample and triggers its
first output at a count of 6D, when the oldest lag is 6D - 1, and the staged
D is held until the filter applies it (sections 4.3 and 5). The clear acts
only in idle cycles, whose captures no accumulator loads. It stays as a
guard, because the macros power up with arbitrary contents and keep the
samples of earlier configurations, and a later change to the output
schedule would otherwise load them without any test failing. For the same
reason no bench case can catch the clear held off (survivor 93 of the
mutant check).

The macro figures at the slow corner are listed below. The kit's fast views
are characterized at -55 C, so fast-corner figures at macro pins are
estimates.

=============  =================  =============  ==================  ==================
Macro          Clock to data out  Address hold   Data and mask hold  Hold, fast corner
=============  =================  =============  ==================  ==================
1P 256x48      5.32 ns            0.85 ns        1.02 to 1.08 ns     0.34 to 0.42 ns
2P 256x16      5.14 ns            0.85 ns        0.81 ns             0.32 to 0.34 ns
=============  =================  =============  ==================  ==================

4 Clocks, modes and resets
==========================

4.1 Clocks
----------

The clocks of both speed grades (section 11) are listed below. The
constraints use exactly these names.

=========  =======================================  ==================  ==================  ============  ==================
Clock      Source                                   Period, 142 MHz     Period, 150 MHz     Sinks, about  Insertion target
=========  =======================================  ==================  ==================  ============  ==================
clk_adc    port, west                               7.042 ns            6.667 ns            4,600 + 14    2.7 ns
clk_dec    divide-by-2 register off clk_adc         14.084 ns           13.334 ns           700           3.0 ns from clk_adc
bb_clk     clk_dec forwarded to its port, east      14.084 ns           13.334 ns
clk_tx     port, north                              8.0 ns              8.0 ns              194           2.7 ns
clk_ring   port, east                               50.0 ns (at least)  50.0 ns (at least)  600           2.7 ns
scan_clk   port, south                              40.0 ns             40.0 ns             all in shift
=========  =======================================  ==================  ==================  ============  ==================

clk_adc and clk_dec are related and timed both ways. clk_tx, clk_ring and
clk_adc are asynchronous to each other. clk_ring may run at any period from
50 ns to 100 ns, and clk_tx at any period from 8 ns to 16 ns. The divider
register has no reset and runs through every reset, so bb_clk never carries
a short pulse and the clk_dec domain is clocked while it is reset.

4.2 Modes
---------

The two modes are ``func`` (scan_mode = 0, scan_en = 0) and ``shift``
(scan_mode = 1, scan_en = 1). In shift, a clock multiplexer at the root of
the clk_adc, clk_tx and clk_ring trees selects scan_clk, and the clk_dec
multiplexer selects the clk_adc tree's root, so every register shifts on
scan_clk. In scan_mode every reset synchronizer holds its output inactive.

4.3 Resets
----------

Each of the three resets is active low, asserted asynchronously and released
through a two-stage synchronizer in each domain it serves. The table below
gives what each reset clears and its minimum length, which covers the
slowest clock that must see it.

==========  =================================================  ===============
Reset       Clears                                             Minimum length
==========  =================================================  ===============
adc_rst_n   clk_adc and clk_dec domains, every crossing        400 ns
ring_rst_n  clk_ring domain, every crossing                    400 ns
tx_rst_n    clk_tx domain (the valid bit of both stages)       100 ns
==========  =================================================  ===============

400 ns is four clk_ring periods at the longest period, which covers a
two-stage synchronizer and one clearing edge with a cycle to spare, and 100
ns is six clk_tx periods at the longest.

A reset of one domain alone acts as follows.

* adc_rst_n: the data path, the loops and the active configuration return to
  their reset values. The NCO phase is 0, bank 0 is active and the output is
  invalid until a commit with the swap bit set. bb_valid falls at the next
  clk_dec edge and stays low. In clk_ring, the arm, the coefficient FIFO,
  the read-back and snapshot requests are cleared, STATUS.XRESET is set,
  every write is refused while STATUS.ADC_RESET is 1, and the shadow
  registers, COEF_ADDR, RB_ADDR and RB_DATA keep their values, though
  RB_DATA may still take the word of a read-back that the reset overtakes
  (order free). The shadow bank's content is undefined and must be
  reloaded.
* ring_rst_n: ring_out_valid falls at the next clk_ring edge and the
  clk_ring registers take their reset values just after it. In
  clk_adc, the staged configuration and the FIFO's read side are cleared.
  The active configuration and the data path run on, so the output
  continues.
* tx_rst_n: the valid bit of both stages is cleared at the next clk_tx edges.

The crossings between clk_ring and clk_adc are reset as one unit by either
reset. Each side takes the other side's reset through a two-stage
synchronizer on both assertion and release, and uses it only as a
synchronous clear. A commit therefore happens completely or not at all when
ring_rst_n falls close to the strobe.

A reset's asynchronous assertion reaches the input of a port's valid bit
and of no other port register. It never reaches the data input of a
multi-bit register that samples another clock's bus, nor the load enable
or the data of a word held for another clock to capture, so one edge never
takes part of a reset's change. The coefficient FIFO alone relies on its
protocol instead, as the last rule below gives. The rules below follow
from this.

* The registers that drive ring_out_valid, bb_valid and tx_out[96] have no
  asynchronous reset, so a reset never cuts a word at a port. Their input
  is gated by the domain's reset synchronizer output, which is asserted
  asynchronously, so the valid bit falls at the first edge after the reset
  falls, and by the reset synchronized on assertion, which holds it low
  until release. A reset that falls inside the setup window of that edge
  can leave the valid bit undecided for that one edge.
* The data bits of every port have no reset and load as usual at the
  first edge after the reset falls.
* Each reset synchronizer that clears such logic has a second chain whose
  last stage has no asynchronous clear. It is released with the
  synchronizer and asserted at the first edge after the reset falls, so
  the registers that take it at their clear pins clear just after that
  edge, with their clear timed like their release.
* In clk_ring this clocked reset gates ring_out_data and the node's
  answers, and clears the registers of the configuration and its
  crossings, so every value that an answer reads changes only in step
  with clk_ring.
* In clk_dec it clears the DC loop's output registers, which feed bb_i, bb_q
  and bb_valid. In clk_adc it clears COMMIT_COUNT and IGNORED_COUNT, their
  Gray codes and the FIFO's read pointer, which clk_ring samples.
* The read-back answer and the snapshot are held for clk_ring in registers
  without a reset, which load only from registers that the clocked reset
  clears. In clk_dec these are the snapshot's request synchronizer and
  acknowledge and the loop state that the snapshot takes (DC estimates,
  output counts, weights and their block). In clk_adc these are the
  read-back data register and a load bit and a zero bit that take the
  answer's decision one edge ahead, because the read-back flags clear
  asynchronously.
* clk_ring reads both counts as 0, and the FIFO as not full, while its
  level synchronizer of adc_rst_n reads the reset. That synchronizer
  samples adc_rst_n itself, so it sees the reset before the Gray buses can
  change with it.
* The coefficient FIFO's words and pointers take a ring word's request at
  the first clk_ring edge after ring_rst_n falls. A pointer changes by one
  Gray step at an edge, and clk_adc reads no word while its level
  synchronizer of ring_rst_n reads the reset. That synchronizer samples
  ring_rst_n itself, so it stops the reads before the write pointer can
  publish a word written at that edge.

The cycles in which a port's data bits do not keep the idle rules are given
in the interface specification, section 5.

At power-up, bb_valid, bb_i and bb_q are undefined until the first clk_dec
edge that follows a clk_adc edge after adc_rst_n is asserted. Neither the
divider nor the port registers have a reset, and a clk_dec edge at the
moment of assertion lies inside the setup window described above. In
simulation such an edge appears at time zero when the divider starts high
while the clock nets start low. The receiver ignores bb_valid until that
edge, and verification judges the outputs from that edge on.

No port accepts a transfer while the logic behind it is in reset: bb_valid
stays low, ring words are neither answered nor forwarded, and the TX stages
pass no valid word.

5 Configuration and hop commit
==============================

The host writes tuning words, half-band coefficients, D, the output shift
and the loop steps into shadow registers on clk_ring, and the coefficient
words through an asynchronous FIFO of four entries with Gray-coded pointers
into the shadow bank on clk_adc. Writing ARM with bit 0 set freezes the
shadow registers and the coefficient path and raises the arm level, which
is synchronized into clk_adc.

In clk_adc, at the first edge at which the synchronized arm level is high
and the FIFO is empty, the shadow values are copied into staged registers,
and the lane offsets are computed. Four edges after the copy, the one-shot
staged flag is set, provided neither reset was seen in between. Let a be
the first clk_adc edge after the clk_ring edge that takes the ARM write.
With the FIFO empty, a strobe first sampled high at edge a + 6 or later
commits the configuration, and one sampled high at edge a + 5 or earlier is
counted as ignored.

hop_strobe is sampled by the input register. A rising edge of the sampled
strobe (high now, low at the previous edge) at edge s, with the staged flag
set, commits at edge s + 1: the NCO loads A = P0 and the new F, and the
staged flag clears. The vector sampled at edge s + 1 is the commit vector c
of the new configuration. A rising edge with the staged flag clear is counted in
IGNORED_COUNT and changes nothing, so one configuration never commits twice
and a strobe held high commits once. From the commit the tuning word reaches
the mixer output in seven clk_adc cycles in both speed grades, of the eight
allowed: the input register, the commit, the lane phase add, two table
stages and two mixer stages. The first input sample to meet a new phase is
therefore the same in both grades.

The half-band filter and the channel filter take the staged values when the
commit reaches them through the pipeline. The channel filter exchanges the
active bank, if ARM's swap bit was set, when it takes them, and STATUS.BANK
and OUT_EN change then, before ARMED falls. The commit is acknowledged back
to clk_ring once the channel filter has taken them. The acknowledgement clears
the arm level, and the exchange completes when clk_adc has seen the arm
level fall and clk_ring has seen the acknowledgement fall. Until then
STATUS.ARMED is 1. The staged values therefore stay unchanged until every
unit has taken them, and the shadow bank is never written while the old
active bank may still be read. A ring reset does not end this wait, so
after a ring reset between a commit and its acknowledgement, the next copy
is made only once the channel filter has taken the earlier configuration.

The crossings and their timing bounds are listed below.

====================================  ==========================  ===========================================
Crossing                              Scheme                      Bound
====================================  ==========================  ===========================================
arm level, ack level, resets          two-stage synchronizer      one destination period
shadow values into staged registers   held data, qualified        one destination period (clk_adc)
coefficient FIFO pointers             Gray code                   one clk_adc period, the shorter period
coefficient FIFO words                held data, qualified        one clk_adc period
COMMIT_COUNT, IGNORED_COUNT           Gray code                   one clk_adc period, the shorter period
read-back and snapshot data           held data, 4-phase          one destination period
====================================  ==========================  ===========================================

A Gray-coded bus is bounded by the shorter period so that its bits arrive in
order. Each bound is a set_max_delay with set_false_path -hold. The bounds
in each speed grade are listed below.

===========================================  =========  =========
Destination                                  142 MHz    150 MHz
===========================================  =========  =========
clk_adc, and every Gray-coded bus            7.042 ns   6.667 ns
clk_dec                                      14.084 ns  13.334 ns
clk_ring                                     50.0 ns    50.0 ns
===========================================  =========  =========

The clk_ring bound is taken at the shortest clk_ring period.

6 Transmit pass-through
=======================

tx_in[96:0] (four 12+12-bit samples and the valid bit 96) passes through two
register stages on clk_tx to tx_out[96:0]. The stages are scan flip-flops on
their own tree in a corridor between the front end and the macros, and are
excluded from retiming. The latency is two clk_tx cycles.

7 Floorplan and size
====================

7.1 Size
--------

With NUM_PAIRS = 3 the synthesized netlist holds about 75,200 logic cells
and 7,447 flip-flops (run r02 in runs/). After ABC's buffers are removed and
the flip-flops are replaced by scan flip-flops, the standard cells take
1,165,491 um2 and the eight macros 486,823 um2. At 52% starting utilization
that is 3,177,000 um2 of core, which at 1.5:1 gives 2,183 x 1,455 um. The
front end is about two thirds of the logic, because its eight lanes each
carry a correction, an NCO table and a complex mixer. The floorplan script
recomputes these figures from every new netlist.

7.2 Regions
-----------

The floorplan follows the data flow from west to east. The macros sit in two
rows along the north and south edges of the eastern three quarters, with
their pins towards the middle, and the two coefficient banks stand back to
back in the middle.

* The front end (input register, I/Q correction, NCO, mixers, CIC) fills the
  west strip at full height, with the modulator pins at mid-height on the
  west edge.
* The half-band filter lies between the macro rows west of the coefficient
  banks.
* The I multipliers and accumulators lie in the north band under the I
  delay lines, and the Q side in the south band over the Q delay lines.
* The clk_dec logic, the output register, the ring node and the
  configuration registers lie east of the coefficient banks, beside the east
  pins.
* The TX pass-through occupies a corridor 50 um wide between the front end
  and the first macros, free of macros, with its two register stages at
  mid-height. The TX bus never crosses an SRAM.

Macros have a 20 um halo. Pins on the north and south edges stay west of the
macro rows. The floorplan script derives every position from the macros'
LEF sizes and the core, and fails if a macro row no longer fits.

8 Power grid
============

The standard-cell rows are fed by Metal1 rails, with Metal5 straps east-west
and TopMetal1 straps north-south, which are also the block's supply pins.
TopMetal2 is left to the chip. Over each SRAM, Metal5 straps cross its VDD!,
VDDARRAY! and VSS! pins on Metal4, and VDDARRAY! joins VDD. The static drop
is judged with the grid fed only where the chip's TopMetal2 straps, assumed
every 100 um, cross the block's TopMetal1 straps.

9 Clock trees and scan
======================

Each tree starts at its root multiplexer, which selects the functional clock
or, in shift, scan_clk. The clk_adc multiplexer sits at the west pin, and a
strong buffer beside it drives the trunk to the tap near the middle of the
clk_adc sinks. The tap feeds the register tree, the SRAM clock tree, the
divider register and the shift input of the clk_dec multiplexer. The divider,
its output buffer and the clk_dec multiplexer sit at the tap, so clk_dec
starts from an upper level of the clk_adc tree. The clk_tx tree is local to
the corridor and the clk_ring tree to the east region.

The insertion targets are met by delay cells at the roots, placed where they
change only what they must. The delay cells are listed below.

=======================================  ======================================
Place                                    Effect
=======================================  ======================================
Functional input of a multiplexer        that tree in the functional mode
Scan input of a multiplexer              that tree in shift
clk_adc register tree, behind the tap    clk_adc registers, not clk_dec or SRAMs
bb_clk output buffer                     the forwarded clock alone
=======================================  ======================================

clk_adc is held 0.3 ns ahead of clk_dec at the crossing registers, as the
insertion targets of 2.7 ns and 3.0 ns set, so its target rises with a late
clk_dec. The SRAM clock pins come off the tap ahead of the register tree's
delay cells and so arrive before the registers around them. In shift the
trees are padded on their scan inputs to the latest tree's mean arrival.
The trees are balanced once on placement estimates and again, in the ECO, on
the routed block's extracted parasitics.

Every flip-flop is a scan flip-flop. There are eight chains: five on
clk_adc and one each on clk_dec, clk_ring and clk_tx, so that no chain
crosses between trees. Chains are ordered by placement, and none ends on a
synchronizer's first stage. Clock gates (``clk_gate``, on sg13g2_slgcp_1
with its test enable from scan_mode) gate the clk_dec data path on output
valid and the shadow register banks on their write enables.

10 Timing
=========

The limits of the specification are summarized below. They hold in both
speed grades.

==========================================  ============================================
Item                                        Figure
==========================================  ============================================
Setup uncertainty                           3% of each period
Hold uncertainty                            50 ps
Corners                                     slow 1.08 V 125 C; typical; fast 1.32 V -40 C
Derate                                      5% early and late
adc_data, hop_strobe                        input delay 3.2 ns max, 0.3 ns min
tx_in, tx_out                               4.0 ns in, 4.0 ns out
bb_i, bb_q, bb_valid                        5.6 ns against bb_clk at its pin
ring_in, ring_out                           20 ns in, 20 ns out
Skew                                        0.6 ns per domain and at clk_adc to clk_dec crossings
Insertion delay                             2.7 ns clk_adc, clk_tx, clk_ring; 3.0 ns clk_dec
Hold buffers                                under 8% of standard-cell area
Static IR drop                              3% per rail
==========================================  ============================================

The figures that depend on the speed grade are listed below in ns.

==========================================  =========  =========
Item                                        142 MHz    150 MHz
==========================================  =========  =========
Setup uncertainty, clk_adc                  0.211      0.200
Setup uncertainty, clk_dec and bb_clk       0.423      0.400
clk_adc to clk_dec transfers, setup         6.619      6.267
==========================================  =========  =========

The clk_adc to clk_dec transfers are timed in one clk_adc period less
clk_dec's setup uncertainty. Their hold is a zero-cycle check, the same in
both grades.

The paths expected to bind at the slow corner are the phase-accumulator
update, the macro reads into their capture registers, the 16 x 16
multipliers (two stages each) and the clk_adc to clk_dec transfers, whose
hold is hardest at the fast corner.

11 Speed grades
===============

The speed grades and their releases are listed below.

=========  =======  ===================================================  ==============
Grade      Release  Sources                                              Sign-off name
=========  =======  ===================================================  ==============
142 MHz    1.0      ``rtl/``                                             ddc
142 MHz    1.1      1.0 with ``eco/*.patch``, in ``build/eco/src``       ddc-eco
150 MHz    2.0      1.1 with ``grade/*.patch``, in ``build/g150/src``    ddc-150
=========  =======  ===================================================  ==============

Release 1.1 adds SNAP_SAT at 0x047 to 1.0 by a functional ECO on the 1.0
layout. Releases 1.0 and 1.1 stay as released at 142 MHz. Release 2.0 is
release 1.1 at 150 MHz for the radio's wideband standard, with the same
function, ports, registers, modes and testbench, and is laid out again from
synthesis. Its sources are made with ``make g150-source``.

Each grade's design description holds its clk_adc period. In the 150 MHz
grade every figure of the constraints and flow settings that depends on a
period is derived from it by ``flow/period.tcl``: the clock periods, the
setup uncertainties, the crossing and reset bounds, the scan ports' budgets
in func and the synthesis delay target. The project's simulation and view
scripts read the period from the same description. The synthesis delay
target is the clk_adc period less 2,542 ps, which covers the uncertainty, a
register's clock to output and setup, the derate and the wires that the
mapper does not see. That is 4,500 ps at 7.042 ns and 4,125 ps at 6.667 ns.

The latencies of the 150 MHz grade differ from release 1.1's as listed
below, in clk_adc cycles.

====================================  =====  ================================================================
Path                                  Added  Stage
====================================  =====  ================================================================
hop commit to mixer output            0      none, and the limit of section 5 leaves room for one
half-band filter, input to output     1      a carry-save register inside the product tree
channel filter, input to output       2      a register inside each MAC pair's multiplier compression tree,
                                             and the accumulators' carry-propagate add one cycle after the
                                             last product
====================================  =====  ================================================================

The NCO's lane offsets (3F, 5F, 6F and 7F) are added in two cycles after
the staging copy, low halves first, and are read only at a commit, which
comes at least five edges after the copy (section 5). The commit's timing
is therefore the same in both grades.

The half-band's fold rows, live select and centre sample, and the channel
filter's rounding bias, first-product flags, done flags and output tags
move with these registers. The half-band passes the commit mark on with its
outputs (hb_first), and outputs are specified by sample index and order
(sections 2.7 and 2.9), so the added cycles change neither the index nor
the order of the outputs. Measured from its last vector, each output
reaches bb_valid three clk_adc cycles later than in release 1.1 (interface
specification, section 4). The sustained output rate
of section 2.10 holds in both grades, as the testbench's figure
bench_out_per_kcycle shows.

The 150 MHz grade keeps the floorplan of section 7. As for release 1.0,
its outline is derived from its own netlist at 52% starting utilization and
1.5:1 until RTL freeze, and frozen then. The macro rows stand flush with the
east edge with their pins towards the middle, the coefficient banks at
mid-height and the TX corridor at the west end of the rows. Every pin keeps
the edge and the order along it that it has in release 1.0. The trees are
padded to the mean insertion measured on release 1.1 rather than to the
targets of section 4.1, so that the chip's balance holds for either release
(Rainbowfish-DDC integration notes, section 11). The targets are listed
below, as the clock report measures insertion: the mean, over a tree's
registers, of the mid-point of early and late arrival at the slow corner in
the function mode, on sign-off's extraction.

========  ==============  =================
Tree      Insertion, 1.1  Window
========  ==============  =================
clk_adc   2.844 ns        2.794 to 2.894 ns
clk_dec   3.086 ns        3.036 to 3.136 ns
clk_tx    2.774 ns        2.724 to 2.824 ns
clk_ring  2.595 ns        2.545 to 2.645 ns
========  ==============  =================

Each window is 0.05 ns either side, half the delay of the smallest root
pad (sg13g2_buf_4, about 0.1 ns at a tree's root), since the pads move a
tree in steps of one cell. The tree stage pads on placement estimates and
measures the late arrival, which carries the 5% late derate, so its target
for clk_dec is set from release 2.0's first full run (r28) to land in the
window, and clk_adc keeps 1.1's offset of 0.242 ns behind it at the
crossing registers.

Both grades run the same testbench. Its cases are generated by
``model/gen_cases.py``, which takes the clk_adc period in ps
(``--period``). The 150 MHz grade's cases are generated at 6,667 ps into
``tests/cases/g150``, under the same test names. At 7,042 ps the generator
reproduces the committed cases of releases 1.0 and 1.1 byte for byte. CI
regenerates all three sets and fails on any difference.
