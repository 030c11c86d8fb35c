=============================================
Rainbowfish-DDC interface specification
=============================================

1 Ports
=======

Every digital input is registered at its first flip-flop and every output
leaves a register. The ports are listed below by edge, with the clock rates
of both speed grades (Rainbowfish-DDC specification, section 11).

=====================  =====  ======  =========  ===================================================
Port                   Dir    Width   Clock      Use
=====================  =====  ======  =========  ===================================================
clk_adc                in     1                  modulator clock, 142 or 150 MHz by grade, west
adc_rst_n              in     1       async      reset of clk_adc and clk_dec, active low, west
adc_data               in     64      clk_adc    eight 4+4-bit samples, west
hop_strobe             in     1       clk_adc    commit strobe, rising edge, west
bb_clk                 out    1                  clk_dec forwarded, 71 or 75 MHz by grade, east
bb_i, bb_q             out    16      bb_clk     output sample, east
bb_valid               out    1       bb_clk     output sample valid, east
clk_ring               in     1                  register ring clock, 10 to 20 MHz, east
ring_rst_n             in     1       async      reset of clk_ring, active low, east
ring_in_valid          in     1       clk_ring   ring word valid, east
ring_in_data           in     32      clk_ring   ring word, east
ring_out_valid         out    1       clk_ring   ring word valid, east
ring_out_data          out    32      clk_ring   ring word, east
clk_tx                 in     1                  TX DAC clock, 125 MHz, north
tx_rst_n               in     1       async      reset of clk_tx, active low, north
tx_in                  in     97      clk_tx     TX bus in, valid in bit 96, north
tx_out                 out    97      clk_tx     TX bus out, two cycles later, south
scan_clk               in     1                  scan shift clock, 25 MHz, south
scan_mode              in     1       static     1 in shift and test, 0 in function, south
scan_en                in     1       scan_clk   shift enable, south
scan_in                in     8       scan_clk   chain inputs, south
scan_out               out    8       scan_clk   chain outputs, south
=====================  =====  ======  =========  ===================================================

adc_data lane k is bits 8k+7 to 8k, with I in bits 8k+3 to 8k and Q in bits
8k+7 to 8k+4, both signed, and lane 0 the earliest sample. bb_i, bb_q and
bb_valid change only after a rising edge of bb_clk, and bb_valid is high
for one bb_clk cycle per output sample. While bb_valid is low, bb_i and
bb_q hold their last value, and ring_out_data is zero while ring_out_valid
is low, except at the edges after a reset falls that section 5 lists.
tx_out[96] is the valid bit, and tx_out[95:0] follows tx_in[95:0] two
clk_tx cycles later whatever the valid bit.

2 Register ring
===============

2.1 Word format
---------------

The ring carries one 32-bit word with a valid bit per clk_ring cycle. The
fields of a word are listed below.

========  ========  ==============================================================
Bits      Field     Meaning
========  ========  ==============================================================
31:28     HOP       hop count of a request; 0 in a response
27:26     OP        0 write request, 1 read request, 2 write response, 3 read response
25:16     ADDR      register address
15:0      DATA      write data, read data, or write status
========  ========  ==============================================================

2.2 Node behaviour
------------------

The node samples ring_in at a rising edge of clk_ring and drives ring_out
from a register at the same edge, so a word passes a node in one cycle.

* A request with HOP not 0 is forwarded with HOP reduced by one.
* A request with HOP = 0 is taken. The node answers in the same word: a
  write request becomes a write response whose DATA is the write status, and
  a read request becomes a read response whose DATA is the register's value.
  HOP is 0 and ADDR is kept.
* A response is forwarded unchanged, whatever its HOP, so an answer passes
  later nodes untouched and returns to the host.
* A cycle with ring_in_valid low gives a cycle with ring_out_valid low.

The write status values are listed below.

=========  =========  ==================================================================
DATA       Status     Meaning
=========  =========  ==================================================================
0x0001     accepted   the write took effect
0x0000     refused    nothing changed; the host retries later
0x0002     error      unmapped or read-only address, or ARM with bit 0 clear; no retry
=========  =========  ==================================================================

A write is refused, and changes nothing, in the cases below. An error takes
precedence over a refusal.

* STATUS.ADC_RESET is 1 (every write).
* STATUS.ARMED is 1 and the target is a shadow register, COEF_ADDR,
  COEF_DATA, RB_ADDR or ARM.
* The coefficient FIFO is full and the target is COEF_DATA or RB_ADDR.
* A read-back is outstanding (RB_ADDR written, RB_READY still 0) and the
  target is RB_ADDR.
* A snapshot is outstanding (SNAP written, SNAP_READY still 0) and the
  target is SNAP.

Reads are always answered with the register's present value, also during a
reset of clk_adc. A read of an unmapped address returns 0.

3 Registers
===========

The register map is listed below. Shadow registers (S) are read back as
written. Unused bits read as 0 and are ignored on write. The reset value of
the SNAP_* registers is that after a ring reset. A reset of clk_adc alone
leaves the last snapshot readable, with STATUS.SNAP_READY 0.

=======  ==============  ======  ========  ===================================================================
Address  Name            Access  Reset     Fields
=======  ==============  ======  ========  ===================================================================
0x000    ID              RO      0xDDC3    [15:4] 0xDDC, [3:0] NUM_PAIRS
0x001    STATUS          RO/W1C  0x0006    see section 3.1
0x002    ARM             WO      0x0000    [0] arm, must be 1; [1] swap; reads 0
0x003    COMMIT_COUNT    RO      0x0000    [7:0] commits since the last reset of either domain
0x004    IGNORED_COUNT   RO      0x0000    [7:0] strobes ignored since the last reset of either domain
0x010    FREQ_LO         RW, S   0x0000    [15:0] frequency word F, low half
0x011    FREQ_HI         RW, S   0x0000    [15:0] frequency word F, high half
0x012    PHASE           RW, S   0x0000    [15:0] start phase P0 / 2^16
0x013    DECIM           RW, S   0x0000    [4:0] D - 1
0x014    OUT_SHIFT       RW, S   0x0000    [4:0] S
0x015    DC_STEP         RW, S   0x0000    [3:0] K, 0 holds the DC estimate
0x016    IQ_STEP         RW, S   0x0000    [3:0] M, 0 holds the weight
0x020    HB_COEF1        RW, S   0x0000    [15:0] H1 (distance 1 from the centre), signed, 2^-15
0x021    HB_COEF2        RW, S   0x0000    [15:0] H2 (distance 3)
0x022    HB_COEF3        RW, S   0x0000    [15:0] H3 (distance 5)
0x023    HB_COEF4        RW, S   0x0000    [15:0] H4 (distance 7)
0x024    HB_COEF5        RW, S   0x0000    [15:0] H5 (distance 9)
0x025    HB_COEF6        RW, S   0x0000    [15:0] H6 (distance 11)
0x030    COEF_ADDR       RW      0x0000    [9:8] lane (pair), [7:0] word
0x031    COEF_DATA       WO      0x0000    [15:0] tap; writes the shadow bank at COEF_ADDR, then COEF_ADDR + 1; reads 0
0x032    RB_ADDR         RW      0x0000    [9:8] lane, [7:0] word; a write requests a read of the shadow bank
0x033    RB_DATA         RO      0x0000    [15:0] the word read back
0x040    SNAP            WO      0x0000    any write requests a snapshot of the loop state; reads 0
0x041    SNAP_DC_I       RO      0x0000    [15:0] e_I >>> 16
0x042    SNAP_DC_Q       RO      0x0000    [15:0] e_Q >>> 16
0x043    SNAP_W_I        RO      0x0000    [15:0] W_I sign-extended
0x044    SNAP_W_Q        RO      0x0000    [15:0] W_Q sign-extended
0x045    SNAP_OUTS       RO      0x0000    [15:0] outputs delivered since the last reset of clk_adc, modulo 2^16
0x046    SNAP_BLOCK      RO      0x0000    [15:0] k of the newest weight computed at the capture (b + 1 once that update is made in block b, the previous k before it, 0 before the first), modulo 2^16
0x047    SNAP_SAT        RO      0x0000    [15:0] limited outputs since the last reset of clk_adc, from 1.1
=======  ==============  ======  ========  ===================================================================

In SNAP_BLOCK, b is the block of the vector at the snapshot's capture. The
update from block b - 1 is made early in block b, and the first update is
made in block 1.

Lane 3 of COEF_ADDR and RB_ADDR addresses no bank lane. A COEF_DATA write
there is accepted and discarded, and a read-back there returns 0. COEF_ADDR
counts modulo 1024.

SNAP_SAT exists from release 1.1. It counts the delivered outputs on which
the channel filter's or the DC loop's limiter acted, by the rule in section
2.9 of the specification, and is captured in every snapshot together with
SNAP_OUTS. A block of release 1.0 answers a read of 0x047 with 0 and a write
with error, as for an unmapped address. From release 1.1 a write to 0x047
still answers error and changes nothing, as for every read-only address. This
holds during a reset of clk_adc as well, because an error takes precedence
over a refusal.

3.1 STATUS
----------

The STATUS fields are listed below. Levels from clk_adc are seen through a
two-stage synchronizer.

=====  ===========  ======  =======================================================================
Bit    Name         Reset   Meaning
=====  ===========  ======  =======================================================================
0      ARMED        0       ARM accepted and the commit exchange not complete
1      ADC_RESET    1       the clk_adc domain is in reset
2      XRESET       1       the crossings were reset by either reset since this bit was cleared; write 1 to clear
3      RB_READY     0       RB_DATA holds the word for the last RB_ADDR write
4      SNAP_READY   0       the SNAP_* registers hold the snapshot for the last SNAP write
5      BANK         0       the active coefficient bank
6      FIFO_FULL    0       the coefficient FIFO is full
7      OUT_EN       0       a commit with the swap bit set has occurred since the last reset of clk_adc
=====  ===========  ======  =======================================================================

ADC_RESET reads 1 after a ring reset until clk_ring has seen clk_adc out of
reset: its synchronizer is set by ring_rst_n, so the first answered word
after a ring reset reads ADC_RESET = 1 and the next reads the level of
adc_rst_n. BANK and OUT_EN read 0 in the first two answered words after a
ring reset and the clk_adc levels from the third. A reset of clk_adc clears
RB_READY and SNAP_READY with the outstanding requests.

4 Hop commit
============

A configuration is loaded and committed in the order below.

1. Wait until STATUS.ARMED is 0.
2. Write the shadow registers, and the coefficient words of the shadow bank
   through COEF_ADDR and COEF_DATA.
3. Write ARM with bit 0 set, and bit 1 set when the new taps are to become
   active.
4. Raise hop_strobe. The configuration commits at the first rising edge of
   the sampled strobe that finds it staged (section 5 of the specification).
5. STATUS.ARMED falls when the exchange is complete. COMMIT_COUNT has then
   counted the commit.

Tap t of a configuration with decimation D lies at word t mod 2D, lane
t div 2D, for t = 0 to 6D - 1.

The longest time of each handshake is listed below, derived from the RTL
with each two-stage synchronizer taking up to three edges of its clock.
A flag's time runs to the clk_ring edge that sets or clears it, so a host
that reads it every cycle sees the change one clk_ring cycle later. Tadc
and Tring are the clk_adc and clk_ring periods, D_old is the decimation of
the configuration in force before a commit and D_prev that of the one
before it, and the figures in parentheses are release 2.0's where they
differ.

=====================================  ====================================  ================================================================
Handshake                              From                                  Longest time
=====================================  ====================================  ================================================================
RB_ADDR write to RB_READY, FIFO empty  the clk_ring edge that takes it       5 clk_ring cycles, or 4 for lane 3 or when Tring > 10 Tadc;
                                                                             3 more when written at the first edge after the previous RB_READY
SNAP write to SNAP_READY               the clk_ring edge that takes it       6 clk_ring cycles, or 5 when Tring > 8 Tadc; 9 when written at
                                                                             the first edge after the previous SNAP_READY
Commit to the fall of ARMED            the commit edge s + 1 (section 5 of   G clk_adc cycles, rounded up to clk_ring cycles, and 7 clk_ring
                                       the specification)                    cycles, with G = max(44, 18 + 2 D_old, 2 D_prev - 10 D_old - 6)
                                                                             (max(45, 19 + 2 D_old, 2 D_prev - 10 D_old - 5)); the new D has
                                                                             no effect; 19 clk_ring cycles at D_old = 32 and Tring = 50 ns
COEF_DATA write to its FIFO read       the clk_ring edge that takes it       4 clk_adc cycles, so before the next clk_ring edge
Output m to bb_valid                   the clk_adc edge that samples T(m)    2D + 31 + E clk_adc cycles (2D + 34 + E), where
                                                                             E = max(0, 2 D_old - 12D - 24) for every output of the
                                                                             configuration
=====================================  ====================================  ================================================================

5 Outcomes where requests meet
==============================

The outcomes where requests can meet on one address or resource are listed
below. In the table, e0 is the first clk_adc edge that samples adc_rst_n high
and er0 the first clk_adc edge that samples ring_rst_n high.

=======================================================  =====================================================================
Case                                                     Outcome
=======================================================  =====================================================================
Read and write of one delay-line address in one cycle    never occurs; the write and read lags are at most 7D - 1 + E/2 < 256
                                                         apart, with E as in section 4
Ring write to a shadow register while ARMED              refused, no change
COEF_DATA while the FIFO is full                         refused, no change
COEF_DATA or RB_ADDR in order                            served in order of acceptance; a read-back returns the latest write
Strobe rising edge with a staged configuration           commits at the next clk_adc edge
Strobe rising edge with none staged                      IGNORED_COUNT + 1, no other change
Strobe held high for several cycles                      one rising edge, at most one commit
Two strobes 10 cycles apart after one ARM                the first commits, the second is ignored and counted
Strobe first sampled at edge a + 5 after the ARM write   ignored and counted; the configuration stays staged
Strobe first sampled at edge a + 6 or later              commits
ARM write while ARMED                                    refused
Ring word while ring_rst_n is low or just released       dropped: not answered, not forwarded
Ring word while adc_rst_n is low                         answered; every write refused from the third clk_ring edge after
                                                         adc_rst_n falls; a write at the first two may be accepted, and the
                                                         reset then treats it as a write made before it
First ring word after ring_rst_n                         answered if sampled at or after the second clk_ring edge after the first edge that samples ring_rst_n high
First vector after adc_rst_n                             vector 0, sampled at the second clk_adc edge after the first edge that samples adc_rst_n high
First strobe after adc_rst_n                             sampled from edge e0 + 1, one edge ahead of vector 0; the sample
                                                         before it counts as low, so a strobe already high then is a rising
                                                         edge
Strobe sampled from the fall of ring_rst_n to edge er0   not counted; counting restarts with the strobe sampled at er0 + 1
First TX word after tx_rst_n                             passed if sampled at or after the second clk_tx edge after the first edge that samples tx_rst_n high
Old output at a commit                                   delivered if it uses only vectors before the commit vector, else never
ring_rst_n falling near a committing strobe              the commit happens completely or not at all
adc_rst_n falling at any time                            bb_valid low from the next clk_dec edge; bb_clk runs on
adc_rst_n falling, first clk_dec edge after it           bb_i and bb_q can take the output that was due there, whole, with
                                                         bb_valid low; if the fall lies in that edge's setup window, bb_valid
                                                         is undecided there and bb_i and bb_q can change at the next edge
ring_rst_n falling, first clk_ring edge after it         ring_out_data can carry the word taken there with ring_out_valid
                                                         low; if the fall lies in that edge's setup window,
                                                         ring_out_valid is undecided there and ring_out_data can be nonzero
                                                         at the next edge; a word with ring_out_valid high is always whole
SNAP while a snapshot is outstanding                     refused
=======================================================  =====================================================================

From release 1.1 the snapshot also carries SNAP_SAT. It is requested, taken
in clk_dec, held and captured in clk_ring together with SNAP_OUTS, so the
outcomes above for SNAP and SNAP_READY hold unchanged. The SNAP_* registers,
SNAP_SAT among them, are cleared only by a ring reset and otherwise change
only at the clk_ring edge that sets SNAP_READY. The count behind SNAP_SAT
belongs to the clk_dec domain and is cleared only by a reset of clk_adc.
The outcomes for SNAP_SAT are listed below.

=======================================================  =====================================================================
Case                                                     Outcome
=======================================================  =====================================================================
SNAP while adc_rst_n is low                              refused as every write, no snapshot, SNAP_SAT keeps its value
SNAP while ring_rst_n is low or just released            dropped as every ring word, no snapshot
SNAP at the earliest answering edge after ring_rst_n     refused, as STATUS.ADC_RESET reads 1 at that edge only
adc_rst_n with a snapshot outstanding                    request dropped and SNAP_READY 0 after it, as for SNAP_OUTS;
                                                         SNAP_SAT holds the previous snapshot, or the requested one if its
                                                         capture precedes the clear in clk_ring (order free); SNAP again
ring_rst_n with a snapshot outstanding                   request dropped, SNAP_READY 0 and SNAP_SAT 0, as for SNAP_OUTS;
                                                         the count runs on; SNAP again
Read of 0x047, first answered word after ring_rst_n      0, and 0 until the next snapshot is captured
Read of 0x047 during adc_rst_n or first after it         the last snapshot captured before the reset (0 if none since the
                                                         last ring reset) with SNAP_READY 0, not the cleared count
Read of 0x047 while a snapshot is outstanding            the previous snapshot's value; SNAP_SAT changes at the capture edge
ring_rst_n alone, then a new SNAP                        the count since the last adc_rst_n, outputs during the ring reset
                                                         included, as SNAP_OUTS in the same snapshot
=======================================================  =====================================================================

A pair of reads of SNAP_OUTS and SNAP_SAT comes from one snapshot when
STATUS.SNAP_READY reads 1 both before and after the pair and no SNAP is
written in between. Reads made while a snapshot is outstanding can straddle
the capture and mix two snapshots.

6 Integration notes
===================

The chip's integration is described in the Rainbowfish-DDC integration notes.
