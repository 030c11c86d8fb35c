==================================
Rainbowfish-DDC design review
==================================

1 Scope
=======

The implementation plan was reviewed before design work by reading it
against the requirements. Each finding below gives a concrete failing case,
its severity, the change made to the design or the reason for none, and the
test or run that covers it. Test names are runs of the top-level testbench
(``+test=NAME``), and run names refer to records in runs/.

The findings R1 to R13 come from the first review of the plan. R14 to R18
come from a second review of the plan, made before the RTL was written, so
each was settled in the specification and the reference model before the
units were designed.

2 Findings
==========

The findings and their resolution are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A retune-only hop swapped the coefficient banks, so the filter ran
       on an old or never-loaded bank. A coefficient written after arm
       could land in the bank about to become active.
     - serious
     - ARM carries a swap bit. Coefficient writes are refused while armed.
     - ``hop``: retune-only hop, output matches the model; write while
       armed answered refused.
   * - R2
     - A reset of one domain alone left the coefficient FIFO pointers and
       the arm exchange out of step, so stale words reached the shadow bank
       and a later strobe committed mixed configurations.
     - serious
     - Every clk_ring to clk_adc crossing is cleared as one unit by either
       reset. Armed and staged state is dropped and STATUS.XRESET set.
     - ``resets``, ``reset_sweep``: each reset alone at its minimum length,
       in every cycle of a FIFO transfer and of the arm exchange.
   * - R3
     - The ring could not refuse a write, so a band load during an adc
       reset was either queued into logic in reset or lost silently.
     - serious
     - A write is answered accepted, refused or error in the same word.
       Writes are refused during an adc reset, while armed and with the
       FIFO full.
     - ``resets``, ``hop``: every answer scored against the model.
   * - R4
     - One configuration could commit twice (a second strobe during the
       acknowledgement, a two-cycle strobe), or commit before its lane
       offsets were ready.
     - serious
     - One-shot staged flag, set four cycles after the copy, and an
       edge-detected strobe. The least lead from arm to strobe is given
       exactly (edge a + 6).
     - ``hop``: second strobe 10 cycles after a commit, two-cycle strobe,
       strobe at a + 5 and a + 6.
   * - R5
     - Unwritten SRAM words reached the output and the loops after a
       reset, and in simulation turned the loop state to X.
     - serious
     - Fill counter zeroes reads older than the samples written. The
       output stays invalid until a swap commit and a full window.
     - ``d32``: adc reset in mid-traffic at D = 32; gate-level runs from
       random starts.
   * - R6
     - The first zero shifted through a reset synchronizer reset the
       chains during scan shift.
     - serious
     - Reset synchronizers hold their outputs inactive in scan_mode.
     - Scan shift simulation through every chain with each reset pin held
       high and low.
   * - R7
     - Skew between trees in shift reached 1.1 to 1.5 ns, because the
       clk_dec multiplexer followed the divider and clk_ring had no target.
     - serious
     - The clk_dec multiplexer selects the clk_adc root in shift, scan_clk
       reaches every root multiplexer, clk_ring gets a 2.7 ns target.
     - Skew script per domain and mode after the clock tree.
   * - R8
     - The plan's regions overfilled the west strip and the east region,
       and the macro row filled the core width exactly.
     - serious
     - Core derived from the synthesized area at 52% and 1.5:1; the
       floorplan script fails when a macro row no longer fits.
     - First placement's utilization and congestion by region, in runs/.
   * - R9
     - A Gray pointer bounded by one clk_ring period could be sampled out
       of order, so the writer overwrote unread words.
     - moderate
     - Gray buses bounded at 7.042 ns, held data and levels at one
       destination period.
     - Timing report of each crossing's bound.
   * - R10
     - An asynchronous reset could clear a port word bit by bit inside the
       receiver's capture window.
     - moderate
     - Output port registers have no asynchronous reset, and a reset's
       asynchronous assertion reaches only the valid bits' inputs, never
       the data bits, a multi-bit crossing or a word held for another
       clock to capture (specification, section 4.3).
     - Every test: the testbench checks that bb_valid, ring_out_valid and
       tx_out[96] change only after their clock's edge. CI: the reset-reach
       check of each release's sources.
   * - R11
     - With every TopMetal1 strap fed along its length, the IR check judged
       nothing.
     - moderate
     - Sources only at the crossings of an assumed chip TopMetal2 grid
       every 100 um, stated in the integration notes.
     - signoff ir with those sources.
   * - R12
     - The plan quoted the two-port macro's figures for both macros.
     - minor
     - Figures per macro; fast-corner macro figures marked as estimates.
     - First placed timing report of the bank read paths.
   * - R13
     - The cell ceiling (62,000) allows twice the planned size.
     - minor
     - No change. The ceiling is the specification's; the first synthesis
       sets NUM_PAIRS and the size is tracked in runs/.
     - First synthesis count in runs/.
   * - R14
     - A node's answer left it as a write with HOP 0, so the next node on
       the ring took it as a request, and a read response never returned
       to the host. A bench with one node passes.
     - serious
     - The OP field has write and read responses in place of idle (valid
       covers idle). Responses pass every node unchanged whatever HOP.
     - ``ring``: responses with any HOP forwarded unchanged, requests with
       HOP > 0 forwarded with HOP - 1.
   * - R15
     - The image canceller sat on clk_dec after the mixer and decimation.
       Tuned to +f with a strong signal at -f, the image of that signal
       falls in the channel, but the signal itself has been filtered away,
       so conj(x) holds no reference to it and the weight stays at 0.
     - serious
     - The correction u = v + w conj(v) is applied to the modulator samples
       ahead of the mixers. The weight is adapted on clk_dec from the
       mean-removed second moment of the corrected samples, block by block.
     - ``iq``: strong tone at -f, mismatch in the stimulus, NCO at +f; the
       weight converges and the outputs match the model.
   * - R16
     - ring_rst_n falling just before the committing clk_adc edge cleared
       the staged state asynchronously inside the active registers' setup
       window, so a part of the configuration could load.
     - serious
     - Each side takes the other domain's reset synchronized on assertion
       and release and uses it only as a synchronous clear. The staged
       flag is set four cycles after the copy, later than a reset can be
       seen.
     - ``reset_sweep``: ring reset in each cycle around a commit; the
       commit is complete or absent.
   * - R17
     - Resetting the clk_dec divider with adc_rst_n cut a bb_clk pulse
       short and stopped clk_dec, so bb_valid stayed high through the reset
       and repeated a sample after it.
     - serious
     - The divider has no reset and runs through every reset. bb_valid is
       cleared synchronously on the running clk_dec.
     - ``resets``, ``d32``: bb_valid low within one clk_dec period of
       adc_rst_n falling; the four-state reset simulation gives the divider
       a known start value.
   * - R18
     - A first commit without the swap bit validated output filtered with
       the never-written active bank, and an adc reset that returned the
       selection to bank 0 did the same.
     - serious
     - After an adc reset bank 0 is active and the output and loops stay
       off until a commit with the swap bit set.
     - ``nocommit``: no valid output before a swap commit, none after a
       retune-only first commit.

3 Release 1.1 review
====================

Release 1.1 adds the saturation count SNAP_SAT by a functional ECO on the
1.0 layout. Its plan was reviewed before the change was made, which gave
E1 to E3. The change itself (specification, RTL and the ECO plan) was then
reviewed by one reviewer who had only the requirements, the plan and the
change, which gave E4 to E11. That reviewer proved the filter's limit flag
equal to the sat16 condition for every 40-bit sum and every S, and the DC
loop's flag equal to its sat16 condition, with Yosys ``sat``. Run r21 is
the ECO on the 1.0 layout of run r20 (runs/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With S one step too small, half the outputs reached the DC loop
       already limited by the channel filter, the DC estimate stayed near
       zero, the DC loop's own sat16 never acted, and a count of that
       limiter alone read 0 while bb_i sat at full scale.
     - serious
     - The filter's limit travels as a flag with its output into clk_dec,
       and an output counts when either limiter acted on either rail.
     - ``ring``: filter limiting at D = 1 and S = 12, and DC-loop limiting
       on one sign only with no filter limiting, each count scored against
       the model; bench defect ``sat_every_output``.
   * - E2
     - New sinks make their leaves later and move the hold of every path
       on those leaves. The smallest hold of 1.0, +0.017 ns in shift at the
       fast corner, lies on the snapshot word that the ECO widens, and
       clk_dec's skew had 41 ps to spare.
     - moderate
     - Hold is repaired in both modes at every corner on every path of a
       leaf that gains a sink. The clock report and hold table are the ECO
       layout's first checks, and the rerouted nets are counted.
     - r21: clock report and hold table before and after, by class.
   * - E3
     - Clock leaves are full at the kit's fanout limit, the count must sit
       behind the DC loop's clock gate, copying the cone of ring_out_data
       and sweeping dead gates removes start cells of the read
       multiplexer, and a resized start cell counts as moved, so a keep
       list of new flip-flops only cannot hold.
     - moderate
     - The read multiplexer is extended by added terms. Placement and
       clock tree keep exceptions only for named cells that the patch
       adds, and goals bound cells added, moved and removed.
     - r21: sign-off's frozen and goals checks of ddc-eco.
   * - E4
     - The DC loop's update gate drives 112 sinks, exactly 14 leaves of 8,
       so the 16 count bits fit on no existing leaf, and a split that moves
       old sinks makes their leaf earlier and worsens their hold.
     - moderate
     - A full leaf gets a new leaf buffer beside it on the same parent net.
       No 1.0 sink changes its leaf.
     - r21: frozen clock_tree with the new leaf buffers as the only
       exceptions; clock report.
   * - E5
     - The new flip-flops also load the reset nets (35 pins), scan enable
       (51 pins) and the snapshot enable (16 loads), all of them buffered
       at the same fanout limit, and the new reset pins need recovery and
       removal checks.
     - moderate
     - The ECO buffers every net that would exceed the limit, beside its
       new loads. Recovery and removal are timed with setup and hold.
     - r21: sign-off's electrical (fanout) and slack checks.
   * - E6
     - The keep list allowed only new flip-flops, split leaves and resized
       cells, while the patch also adds the two limit cones, the counter,
       the read terms, the snapshot multiplexers and hold cells on old
       paths.
     - moderate
     - The exceptions name each class of added cell with its reason, and
       the cells_added goal covers all of them.
     - r21: frozen and goals checks of ddc-eco.
   * - E7
     - The plan counted about 50 flip-flops and one clk_dec copy of the
       flag, and named only the update gate, while prepared_sat belongs
       behind the prepare gate.
     - minor
     - 51 flip-flops, two clk_dec copies of the flag, prepared_sat on a
       leaf of the prepare gate.
     - Equivalence and rtl checks of ddc-eco, register by register.
   * - E8
     - Leaves chosen by fanout alone can move a tree's arrival by more than
       its skew margin, and setup of clk_adc to clk_dec paths launched from
       a later leaf was not listed.
     - minor
     - New sinks join the nearest leaf of their own tree with spare fanout,
       and the clock report and setup at every corner are judged after the
       ECO.
     - r21: clock report and sign-off's slack check.
   * - E9
     - The plan changed neither the bench nor the model, so mutants of the
       new logic survive (``>=`` for ``>`` in the limit test misses a
       shifted value of exactly 32768).
     - moderate
     - Model, bench and cases are part of the patch, and every snapshot
       scores SNAP_SAT.
     - ``ring``, with the SNAP_SAT read in every snapshot of every run;
       ddc-eco mutants.
   * - E10
     - After an adc reset alone, 0x047 still reads the last snapshot
       (SNAP_READY 0), while the register table gave 0x0000 as its reset.
     - minor
     - The interface specification states that the reset value of the
       SNAP_* registers follows a ring reset, and that an adc reset leaves
       the last snapshot readable.
     - ``ring``: reads of 0x047 after an adc reset in traffic and in a
       snapshot.
   * - E11
     - Release 1.0 and 1.1 cannot be told apart by software: ID reads
       0xDDC3 in both, and 1.0 reads 0 at 0x047 as 1.1 does with no
       limiting.
     - minor
     - None in the block, since the ECO adds only the count. The
       integration notes tell the chip to record the block's release.
     - Integration notes, section 1.

4 Release 2.0 review
====================

Release 2.0 is the 150 MHz speed grade of release 1.1 (specification,
section 11). Its plan was reviewed by one reviewer before the grade's work
began, which gave S1 to S4, and finding C3 of an earlier, withdrawn plan
for the grade was carried into it. Runs r23 onwards are recorded in
runs/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The testbench's cases are timed for 7.042 ns: resets in
       picoseconds and host operations in clk_ring cycles, while events
       and expected results are indexed by clk_adc edges. At 6.667 ns the
       first edge after the workload's reset moves from 57 to 61, the ARM
       lands four edges early and the first output is scored as corrupted.
     - serious
     - The case generator takes the clk_adc period as an argument and
       makes the grade's cases at 6,667 ps under the same test names
       (tests/cases/g150). The reset sweep's length is held as a time and
       the ring test's count-wrap commit at the same place in its
       repeating block, so that both tests still generate at 6,667 ps.
     - CI: the generator at 7,042 ps reproduces the cases of 1.0 and 1.1
       byte for byte, and at 6,667 ps the grade's. Release 1.1's RTL on
       the grade's cases at 6.667 ns: bench 18 of 18, 500 outputs per
       thousand cycles; on its own cases at 6.667 ns, 11 of 12 runs fail.
   * - S2
     - Period figures outside the constraints were not derived again: the
       views' timing model, the start-state, four-state and scan-shift
       runs and the synthesis delay target kept 7.042 ns.
     - moderate
     - The design description holds one period per grade. The grade's
       constraints and settings take every period figure from it
       (flow/period.tcl), the synthesis target becomes 4,125 ps, and the
       simulation and views scripts read the same description and print
       the period they used.
     - At 7.042 ns the scripts give the results of release 1.0 exactly;
       at 6.667 ns each prints and uses 6.667 and 13.334 ns; sign-off's
       sdc check passes on every trial (23 of 23). The views of the
       grade's own layout are judged at its first full pass (open).
   * - S3
     - A placed or global-route report misses classes that fail after
       routing, since those estimates read up to 0.9 ns optimistic on
       1.0's paths.
     - moderate
     - The failing classes come from release 1.1's routed layout timed
       with sign-off's extraction under the grade's constraints, and each
       fix is judged on a routed and extracted trial of the grade.
     - r23 (make g150-classes): 57 endpoints in 9 classes, worst
       -0.273 ns. Trials r24 to r27 (make g150-trial), each with its
       table by class; r27 -0.013 ns after one round of extraction and
       repair.
   * - S4
     - Merging the coefficient capture into the multiplier would leave the
       bank read about 0.6 ns, behind a 5.59 ns derated macro output.
     - moderate
     - The capture stays. Each MAC pair's multiplier tree is registered
       after its second 3:2 level, with the first-product flag, valid,
       last, output tag and rounding bias delayed beside it
       (grade/2-rtl.patch), which adds one clk_adc cycle to the channel
       filter.
     - Bench 18 of 18 on the patched RTL with both case sets; coverage
       and mutants of the grade's RTL; r25: coef_capture to the partial
       register +0.687 ns (r24: -0.219 ns into the product).
   * - C3
     - Trees padded only to the 2.7 and 3.0 ns targets would move the
       chip's balance by up to 0.144 ns against release 1.1.
     - minor
     - The grade's trees are padded to release 1.1's mean insertions
       (2.844, 3.086, 2.774 and 2.595 ns at the slow corner).
     - The trials' mean arrivals by sign-off (r27 after one round: 2.820,
       2.999, 2.765 and 2.574 ns, all within 10% of the targets, clk_dec
       0.087 ns under 1.1's mean); the clock report of the first full pass
       is open.
