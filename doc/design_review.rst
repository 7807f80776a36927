===========================
Runnel-MBIST design review
===========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each finding
below was shown with a failing case, and each fix is part of the specification
and the interface document. Findings D1 to D11 came from the first reading and
R1 to R6 from a second reading of the plan. C1 came from the review of a later
change to the units, and S1 to S8 from the review of the write-lane clock
plan after it gained segment buffers, given only the requirements and the
changed section of the specification. V1 to V7 came from the review of the
refresh rule of run 17 and of the write-lane section as it stands, given
only the requirements and the changed sections. Its throughput figures come
from a cycle model of the written rules built for that review, with timing
values that the sections do not give, and not from the testbench. W1 to W7
came from the review of release 1.1's refresh rule, given only the
requirements and interface sections 4.2 to 4.4, 5.3, 5.4 and 12 and
specification section 2.5, with worked cases and a model of its own. G1 to
G8 came from the review of the 1.3 GHz grade, given only the requirements,
specification sections 2.3, 2.4, 4, 7, 8 and 10, the locked limits of both
grades and the functional constraints of both grades, with figures
recomputed from the kit's Liberty. P1 to P7 came from the review of the
spare-cell plan of release 2.1, given only the requirements and
specification sections 6.3 and 6.5, with figures recomputed from the kit's
LEF and Liberty. E1 to E10 came from the review of release 2.2's change
before it was signed off, given only the requirements, interface sections 4.2
to 4.4 and 5.1, specification sections 2.5, 6.5 and 6.5.1 and integration
notes section 7, with the kit's LEF and Liberty. It worked a PAUSE in each
cycle of a visit's closing, a PAUSE at the sweep limit, PAUSE then END, a
core reset during a PAUSE, a refresh falling due while a visit is queued and
the 79-interval run of row W2 through the text, with a cycle model and a
path estimate of its own. E11 came from the reference model while the rule
of release 2.2 was added to it. H1 to H10 came from the review of release
3.0's scheduling and register changes before its RTL was written, given only
the requirements, interface sections 3, 4.2 to 4.4, 5.1, 5.3, 5.4, 9, 11 and
12, specification sections 2.5, 6.6 and 10.6, integration notes sections 6
and 7 and rows E1 to E11. It worked spacings of 0, 1 and 63, the PAUSE
catch-up of 17 outstanding refreshes, the values of row E11 and both sides of
the range's edges, a refused start, PAUSEs of 0 to 80 intervals before the
workload, resets and register writes during the catch-up and the lap-ending
proof through the text, with a cycle model of its own. H11 and H12 came from
the reference model and the RTL while the rules of release 3.0 were added to
them. K1 to K4 came from cases worked on release 3.0's RTL after its
sign-off, a fuse controller with an input delay among them, and release 3.1
fixes them. K5 came from reference model runs of small boxes against the
documents of release 3.0.


1 Findings
==========

The findings are listed below with the failing case, the severity, the fix and
the test or sign-off item that covers it. Tests are named by the plusargs of the
testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The allocator read only the fail log. Nine rows failing in all 64
       columns give 576 failing words, the first eight rows fill the 512
       records, and the ninth row gets no spare although its bank has four.
     - serious
     - The allocator takes every failing word from the record register, through
       a recent-row filter and a row queue, with used-spare counts in flops.
       Queue overflow sets repair_incomplete.
     - +test=log_overflow, which also overflows the row queue
   * - D2
     - A transparent march of a repair map or the program store cut by a reset
       or a failure leaves words inverted, so used spares read as free and
       instructions run inverted.
     - serious
     - Every word carries a polarity bit that the march inverts with it, and
       every reader corrects by it.
     - +test=selftest_reset
   * - D3
     - A repair waiting on fuse_ready is lost when a core reset clears the
       streamer, and a synchronously reset fuse_valid stays high one edge into
       the reset.
     - serious
     - Map entries carry a sent bit set on the handshake, the streamer sends
       committed, unsent entries. fuse_valid is a flop that the first reset
       pipeline flop clears one edge before the reset reaches the maps, and
       a record taken at either edge in between is marked sent (row K1).
     - +test=fuse_reset, with a fuse controller that samples the pins
       300 ps before the edge and an assertion that fuse_valid is 0 from the
       second edge after rst_core_n falls; sign-off crossings
   * - D4
     - Reads in flight across a core reset return untagged and shift every
       later tag. A read that the PHY never returns gives false records on
       every later word and the run never ends.
     - serious
     - Untagged words are dropped and counted, returning words are dropped for
       a drain after reset, and a read timeout ends the run with read_lost and
       discards its new repairs.
     - +test=resets, +test=lost_read
   * - D5
     - An APB write to the seed with reads in flight makes them compare against
       another background and fuses spares onto good rows. A program write
       during a run takes effect at an arbitrary cycle.
     - serious
     - Run settings are copied at start. While busy, writes to them and to the
       program store, and start requests, end with PSLVERR.
     - +test=apb, which writes the seed and the program during a run
   * - D6
     - With a buffered sub-tree and RVT launch flops, about 190 ps of unshared
       path at SS leaves about 1 ps for the spread of 168 flops inside the
       write window.
     - serious
     - Launch flops and forwarding cell on one SLVT spine driver. Below the
       driver sits one level of eight segment buffers, because one driver
       alone broke the clock slew limit and missed the window by 4 to 9 ps
       (run 8). A chain of three buffers behind the forwarding cell centres
       wclk, and the ECO stage sizes the outputs left near the window's edge
       (runs 13 to 16, review S1 to S8).
     - output budget items of wr0_* and wr1_* in func at both corners, and
       the lane skew report at both corners (make clock-report)
   * - D7
     - Depths 5 and 7 have no pointer code that changes one bit per step, so
       the synchronizer can see a false pointer.
     - minor
     - Depth 4, 6 or 8 only, and the depth must cover the crossing at every
       rclk phase. Depth 6 is used (row K4).
     - +test=lost_read (its eight rclk phases), with overflow and underflow
       assertions
   * - D8
     - A row-fast sweep needs an activate over three slots and a precharge for
       every access, so it cannot reach one access per cycle.
     - minor
     - The throughput claim is for column-fast sweeps with banks interleaved,
       the column slot carries auto-precharge, and both rates are given as
       formulas.
     - +test=workload (FIGURE pc_gbps), +test=row_fast
   * - D9
     - The 64-entry tag read and the background function in series in one
       cycle take about 1,030 ps at SS against 888 ps.
     - minor
     - The tag is registered in cycle 0, and the background and the XOR share
       cycle 1. The log is still reached in four cycles.
     - setup at the slow corner in sign-off
   * - D10
     - The repair stream budget seemed to leave too little after 350 ps of
       insertion.
     - minor
     - None needed, because port budgets count from the mean clock arrival at
       the registers. The constraints say so.
     - output budget items of fuse_* and apb_* in sign-off
   * - D11
     - The platform bars the scan flops, the clock gates and the hold delay
       cells by default, and about 3,200 hold cells were left out of the area.
     - minor
     - The flow frees those cells, and the hold cells are counted on top of the
       53% start.
     - the floorplan and settings check in CI, and utilization after the clock
       tree and after routing
   * - R1
     - At power-up the repair maps hold random data, and the streamer would
       send entries that read as committed and unsent before software can
       clear the maps.
     - serious
     - The streamer is disabled by every core reset until software sets
       FUSE_ENABLE. fuse_valid is unknown at the first two clk_core edges of
       the power-up reset, so the fuse controller takes no record there
       (interface, section 11.2).
     - +test=reset_min from a random start state, +test=fuse_reset; the
       four-state reset check holds fuse_valid known from the second
       clk_core edge of the reset
   * - R2
     - A core reset clears the used-spare counts but not the maps, so a later
       run allocates a used spare again.
     - serious
     - The counts are rebuilt from both maps after every core reset, before a
       run can start.
     - +test=resets, +test=selftest_reset
   * - R3
     - With no refresh, a sweep of the whole pseudo-channel outlasts the DRAM
       retention and fails good rows.
     - serious
     - Per-bank refresh in free row slots, round robin over all banks.
     - the refresh rules checked by the HBM model in every run, +test=workload
   * - R4
     - One open TSV pin fails every row, which would use and fuse every spare
       of the lane.
     - serious
     - A lane that flags any pin discards its new repairs.
     - +test=tsv_pin
   * - R5
     - The asynchronous assertion of a reset synchronizer reaching thousands of
       synchronously reset flops can corrupt a macro write in flight.
     - serious
     - Two plain flops after each synchronizer make assertion clocked and
       timed. No logic reads the synchronizer's output directly. The
       streamer also reads the first pipeline flop (row K1).
     - static timing: the pipelined reset is an ordinary clk_core path to
       every flop, macro controls included (placed in run 3, setup and hold
       at sign-off); +test=reset_min and +test=selftest_reset for the
       outcome after resets at many points
   * - R6
     - A self-test march of a repair map can race the sent-bit write of the
       streamer.
     - serious
     - The streamer finishes its record and pauses before the march of the
       maps.
     - +test=fuse_reset, which starts a run with records pending and
       fuse_ready low
   * - C1
     - The plan places an address_generator in each write lane. Both lanes
       sweep the same addresses in lock step, so the two copies duplicate
       every sweep register, and the row scheduler in the sequencer cannot
       look ahead of sweeps that run in the lanes to open rows in time.
     - minor
     - One address_generator inside the march_sequencer sweeps for both lanes
       and feeds the row scheduler ahead of the column issue.
     - all twelve testbench runs, every one with both lanes in lock step
   * - S1
     - The section gave the wclk path as the segment buffer, the forwarding
       cell and the port buffer, about 83 ps at SS, against a data path of
       about 126 ps. Every data pin then misses setup by about 44 ps at SS.
     - serious
     - The section now gives the delay behind the forwarding cell, a chain of
       three buffers of each lane, and the derivation of the window from the
       measured paths.
     - lane skew report at SS and FF (make clock-report), window items in
       sign-off (runs 13 to 15)
   * - S2
     - A launch flop's output also drives the next flop's scan input. With
       SDFHx1 a neighbour adds 8 ps at SS, and a 20 um hop out of the column
       25 ps.
     - minor
     - The launch flops are SDFHx4, the chains are stitched by location, and
       the window is measured on the routed scan netlist.
     - lane skew report on the routed layout (make clock-report)
   * - S3
     - The clock slew limit is judged at TT only. A BUFx4f spine driver that
       meets 60 ps at TT gives 73 ps at SS.
     - minor
     - None needed for the limit, which the specification sets at TT, and
       the constraints set no clock-path slew limit. The spine is BUFx24 and
       the segments BUFx12: at SS their outputs have edges of 22 to 27 ps,
       and the wclk pins 40 ps (run 9).
     - sign-off clocks item at TT, report_checks at SS (run 13)
   * - S4
     - The threshold of the data inverter and port buffer was not given. In
       RVT the data path grows 20 ps at SS and 6 ps at FF.
     - minor
     - They take any threshold, because the ECO stage sizes each output on
       the routed layout at SS and FF, and the clock side is SLVT.
     - lane skew report at SS and FF, SLVT share (make layout-figures)
   * - S5
     - The output load was not given. A port buffer moves 1.2 ps per fF at
       SS, so 5 fF more on wclk than on its data fails hold.
     - minor
     - The section gives 10 fF on every port, the limits' load, and the
       integration notes give the effect of other loads.
     - constraints (set_load from the limits), integration notes section 3
   * - S6
     - The segment buffers' spread of 4.5 ps holds only if the spine is fed at
       its middle; fed from one end it is 16 to 24 ps.
     - minor
     - The spine driver stands at the middle of the column, which the section
       now says, and the segment buffers at the middle of their eighths.
     - lane skew report (make clock-report)
   * - S7
     - The section said that the default hold edge lies one period before the
       launching edge. It is the launching edge, and hold multicycle -1 only
       undoes the move that setup multicycle 0 would make.
     - minor
     - Text corrected. The conclusion that no path is relaxed stands.
     - report_checks -path_delay min on a write pin, capture edge equal to
       the launching edge (run 13)
   * - S8
     - The section credited pessimism removal to the forwarding cell being a
       clock gate. Any shared buffer earns it, and at about 22 ps it is
       larger than what the window leaves.
     - minor
     - Text corrected. The lane skew report gives the credit of every pin.
     - lane skew report, columns Credit (make clock-report)
   * - V1
     - A column-fast sweep going up over all four SIDs, SID slowest, 64
       columns a visit, REFI_PB 68. Banks just ahead of the sweep were last
       activated under the SID before, so they count as idle, their
       refreshes go on time in front of the sweep, and after about 61,000
       cycles it locks behind them at 152.5 Gb/s.
     - serious
     - Measured on release 1.0 by the testbench: the four-SID sweep did
       not lock (162.00 Gb/s over 12 passes), but the sweep whose SID changes
       every lap locked after about 61,000 cycles at 152.47 Gb/s. Fixed in
       release 1.1 by refreshes in any order within a round of 64, to a
       bank index that the sweep has just closed (interface, section 4.2):
       162.00 Gb/s for both.
     - +test=sweeps, FIGURE pc_gbps_four_sids and pc_gbps_sid_fastest, on
       both releases (runs 19 and 20)
   * - V2
     - The sweep comes before the postponement limit only while one lap of
       the sweep is shorter than 23 intervals, so from REFI_PB 48 up. At
       REFI_PB 34, with a read and a write per address, going down, or with
       the SID fastest, the review's model gives 133 to 157 Gb/s.
     - serious
     - Measured on release 1.0: 152.47 Gb/s at REFI_PB 34, 157.43 going
       down and 152.47 with a read and a write per address; 162.00 at
       REFI_PB 48. Fixed in release 1.1 (all 162.00). Interface section 5.4
       derives when a sweep keeps its section 5.3 rate with refresh on and
       a lower bound where it does not.
     - +test=sweeps, FIGURE pc_gbps_refi34, pc_gbps_refi48, pc_gbps_down
       and pc_gbps_read_write, on both releases (run 19)
   * - V3
     - Refreshes outstanding at END are not sent, and every run starts again
       at pair 0, so runs shorter than 64 intervals refresh only the low
       pairs. The specification said due refreshes were never dropped.
     - minor
     - None needed in the block, which refreshes only during its own runs
       (the rule predates the change). The interface now says so and that
       the die refreshes the stack between runs, and the specification
       speaks of refreshes counted within a run.
     - +test=row_fast, check of the refresh count and the longest gap
   * - V4
     - The text did not give a verifier the cycle at which a bank closed by
       RDA or WRA counts as closed, the order of a REFpb and an ACT1 ready in
       the same cycle, or the hold after tRFC.
     - minor
     - The interface now refers the close of RDA and WRA to the
       auto-precharge timing of section 4.3 and gives the order of the row
       slot (section 4.4).
     - the HBM model's refresh checks in every run
   * - V5
     - The range 64 x REFI_PB > tRFC does not keep a postponed refresh from
       following the previous one to its pair within tRFC, for tRFC near
       2,900 cycles.
     - minor
     - The sequencer never sends a refresh to a pair within tRFC of its
       last one, whatever the range (the in-flight check). The interface
       says so.
     - the HBM model's tRFC check in every run
   * - V6
     - The clock slew limit is judged at TT, while the wclk0 port buffer
       (BUFx3) reaches 60 ps at SS from 16.7 fF of load.
     - minor
     - The limit is the specification's at TT. The integration notes give
       the load up to which the wclk pins stay within 60 ps at SS.
     - sign-off clocks item at TT, integration notes section 3
   * - V7
     - Outputs sized one by one have port buffers of different drive, so a
       load other than 10 fF moves them apart, by about 3.4 ps for 5 fF.
     - minor
     - None in the block. The integration notes give the window's change per
       fF of load, and the die must load the pins of a lane alike.
     - integration notes section 3
   * - W1
     - REFI_PB 15 with tRFC 958 or 959 lies inside the stated range
       (64*REFI_PB > tRFC), but the four REFpb of a bank index in a round
       each restart the tRFC count of all four pairs, which then stay recent
       for at least tRFC + 3 cycles. On an idle stack the review saw the
       outstanding count grow from 90 to 214 over 1.2 M cycles.
     - serious
     - The range is now 64*REFI_PB >= tRFC + 3 (interface, section 4.2).
       The block does not enforce the range, as before.
     - model test test_review_range (RowSlotTest)
   * - W2
     - The text let the die's controller stop refreshing across runs of
       64*REFI_PB cycles or more. A run of one lap, a PAUSE and END at 79
       intervals leaves 23 refreshes outstanding and at least 8 pairs
       without a refresh.
     - serious
     - The interface now says that a run refreshes every pair only when it
       lasts at least 87*REFI_PB + W cycles, and the integration notes tell
       the die's controller so.
     - model test test_review_short_run (RowSlotTest)
   * - W3
     - During a PAUSE no bank index closes, so only the last four closed
       ones stay released, refreshes go about 23 intervals late, and the
       sweep resumes at the limit, where a REFpb may go to a pair that it
       opens next.
     - minor
     - Fixed in release 2.2, a metal-only change of release 2.1's layout: a
       PAUSE count clears the marks of activation, so every closed bank
       index is released while the sweep stands still, and refreshes during
       the count go by the bound of interface section 4.2 (specification,
       section 6.5.1). Release 2.1 keeps the behaviour.
     - model tests test_review_pause and test_release_2_2_short_run; the
       testbench's long-PAUSE case at both grades, which release 2.1's RTL
       fails (make eco-pause-2-1, run 24)
   * - W4
     - The throughput condition measured the closing from the last access.
       A write then a read per address over 8 banks and 38 columns meets it
       (228 against 226), but the last read cannot carry auto-precharge, its
       PRE comes tWR - tWTR - 1 cycles later, and by the review's count an
       ACT1 can find its pair recent from tWR 5 up. The reference model
       bars an ACT1 in that box at tWR 13 and 14 (7 cycles at 14).
     - minor
     - The condition and the lower bound of section 5.4 now add the lag q
       of the PRE. The measured sweeps close with RDA (q = 0).
     - model test test_review_precharge_lag (RowSlotTest)
   * - W5
     - The text did not say what count a bank index has when its own
       closing and another are seen from the same cycle, and section 12
       cited a rule for an RDA in the cycle of a PRE that section 4.2 no
       longer had.
     - minor
     - Section 4.2 now says that the bank index's own closing sets its
       count to 0 whatever the other, and section 12 gives the case.
     - +test=row_fast, case of a PRE and an RDA seen from one cycle with
       refreshes 5, 25, 49 and 50 cycles later (release 1.1 testbench);
       model test test_review_same_cycle_closings (RowSlotTest)
   * - W6
     - Section 4.4 did not say whether an ACT1 barred by a recent pair is
       ready, which decides whether a PRE or a REFpb takes the slot.
     - minor
     - Section 4.4 now defines ready with the bar included, as the
       sequencer decides it.
     - the HBM model's row slot checks in every run of the release 1.1
       testbench; no directed case aims at it
   * - W7
     - Section 4.2 named "the PREA of the program" without saying which PREA.
     - minor
     - The interface now says that the four PREA of the program's start are
       the only PREA of a run.
     - text only; the HBM model checks the four PREA at every start
   * - G1
     - The timing registers reset to cycle counts of 1.125 GHz. Started from
       reset at 1.3 GHz, tRCD and tRP of 12 cycles give 9.2 ns against the
       device's 10.7 ns, tRAS 21.5 ns against 24.9 ns and tRFC 138.5 ns
       against 160 ns, so good rows fail and repairs are sent for them.
     - serious
     - The reset values stay, because the register interface of both
       releases gives them and the block cannot tell its grade from its
       pins. Specification section 10.6 gives the 1.3 GHz values and says
       that software must write them before the first run, and the
       integration notes make it a rule for the die's boot software.
     - Every run at 769 ps writes the 1.3 GHz values before its first
       run, and the HBM3 model checks each command spacing in ns against
       the device times at the measured period. The timing_reset case (in
       +test=apb) runs at the reset values and expects the model's reports
       of tRCD, tRP, tRAS, tWR, tRTW, tWTR, tRRD and tRFC at 769 ps and none
       at 888 ps (release 2.1).
   * - G2
     - The 1.3 GHz constraints gave the repair stream 384 ps of external
       delay, half the period, rounded down from 384.5 ps. A fuse controller
       that keeps the 445 ps of the specification's target sees an output
       that just meets 384 ps at 830 ps, 61 ps past the period.
     - moderate
     - The 1.3 GHz constraints keep 445 ps, which meets the grade's limit
       of at least 384 ps and the specification's figure
       (specification, sections 10.1 and 10.2).
     - sign-off slack and port budgets at 1.3 GHz (run 21)
   * - G3
     - The sign-off's power run and the throughput goals of the 1.3 GHz
       grade used a workload run at 888 ps, 15% off the grade's period.
     - moderate
     - The design description of the 1.3 GHz configuration gives the clocks
       at 0.769 ns, so every testbench run, the workload's power run
       included, runs at that period; the 1.125 GHz configuration reads a
       copy at 0.888 ns. The part on the 1.3 GHz register values is G1.
     - sign-off bench, power and goals at both grades (run 21)
   * - G4
     - The round trip that allows full read rate is 50 cycles, 44.4 ns at
       1.125 GHz but 38.5 ns at 1.3 GHz. A PHY with a 40 ns round trip
       would read at 64/66 of an access per cycle at 1.3 GHz.
     - moderate
     - No change of the tag queue. The PHY counts its latency in its own
       cycles, which scale with the grade, and the interface states the
       assumption in clk_core cycles. Specification section 10.6 and the
       integration notes give it in ns at each grade for the die to check.
     - +test=lost_read sweeps the round trip at both grades, its late
       words counted in cycles of the running clock (release 2.1)
   * - G5
     - The synchronizers' resolution time falls from 746 to 627 ps at
       1.3 GHz, and their failure rate grows by the exponent of 119 ps over
       the flop's time constant (70 times at 30 ps, 2,300 times at 16 ps).
       The section also counted the flop's output inverter twice.
     - moderate
     - The 20 flops of the crossing synchronizers are SLVT, the threshold
       with the shortest time constant, set by the scan swap.
       The kit has no metastability data, so no failure rate is derived
       (specification, section 10.4).
     - scan swap log of the flow; sign-off crossings (run 21)
   * - G6
     - The repair stream input row left out the 5% derates on the reference
       clock, which the timer takes late at the reference pin and early at
       the capturing register with no common path credit: 55 ps and not 36.
     - minor
     - Specification section 10.2 recomputes the row.
     - sign-off slack at both grades (run 21)
   * - G7
     - Port registers must lie within 5% of the period or 30 ps of the mean
       clock arrival, 38.5 ps at 1.3 GHz against 44.4 ps at 1.125 GHz. The
       repair stream input register of release 1.0 was 36 ps early.
     - minor
     - No change of the plan. The tree is built at 769 ps, and the sign-off
       holds the registers at each grade.
     - sign-off clocks at both grades (run 21)
   * - G8
     - Both limits files set cells = 96000, twice the plan's 48,000, so a
       netlist of 140,000 cells would pass the size check.
     - minor
     - None in the project: the limits are locked, and specification
       section 6.1 states the size bar's basis, as for release 1.0.
     - sign-off size at both grades (run 21)
   * - P1
     - The fix of row W3 needs a few gates for each of 16 bank indexes, for
       example 16 NAND2 and 16 AO22, and an index compare. Kits of three
       NAND2, two AO22 and no XNOR, one for every 1,000 cells of the
       sequencer in bands about 22 um tall, put the cells 45 to 180 um
       apart. With 10 fF a connection, an RVT path of eight gates misses
       769 ps at SS by 296 ps; SLVT meets it by 138 ps.
     - serious
     - Not fixed in release 2.1. A kit in LVT with an XNOR2x1, a third AO22
       and a tie-high cell, with five more kits among the closing-age
       registers, left the write windows' least SS margin at 4.4 ps, and
       the same kit as now with its logic cells in LVT at 3.7 ps, below the
       4.7 ps that the release must keep (run 23). Both were taken back.
       Specification section 6.5 states the load limit of a change built
       from the kit. Release 2.2 then built the fix of row W3 with no gate
       for each bank index: the marks' gates already share the reset-or-PREA
       clear, so six spares of two kits 88 um apart add the PAUSE term to
       it. Its worst path through the spares meets 769 ps at SS by 233.1 ps
       (clock report, run 24), and the write windows keep 4.9 ps at SS and
       7.3 ps at FF.
     - closed for this change (run 24); run 23 records both trial layouts
   * - P2
     - Every spare and tie net carries dont_touch, so a change cannot
       disconnect a spare's input from its tie net (ODB-0370, ODB-0372).
     - moderate
     - Specification section 6.5 and the integration notes say that a
       change clears dont_touch on the cells and nets it rewires and sets
       it again.
     - text only
   * - P3
     - The spare flop has no reset pin, so a state bit built from it would
       keep its value through a clk_core reset.
     - moderate
     - None in the layout: the block's registers reset synchronously
       through their data logic, and a spare flop takes its reset the same
       way (specification, section 6.5).
     - text only
   * - P4
     - The spare flops stay outside the scan chains, so a register that a
       change builds from one is not scanned.
     - moderate
     - None: a metal-only change must leave the chains as they are. The
       loss of scan on such a register is stated in specification section
       6.5.
     - make targets fails on a chained spare flop (seen to fail once)
   * - P5
     - The two tie-low cells of a kit carry 15 and 30 inputs by the order of
       the kit's table, not 20 to 25 as stated, and the kit has no logic
       one.
     - minor
     - The layout splits the kit in its own order, 20 and 25 inputs, which
       section 6.5 now gives with that order. A logic one comes from a
       spare inverter on a tie net.
     - placement log of run 23 (tie nets)
   * - P6
     - The section called the spare flop's tied D pin a timed endpoint. The
       tie cell is a constant, so no path is timed to it.
     - minor
     - Text corrected.
     - text only
   * - P7
     - The spare flop runs on the free-running clk_core, so a state bit that
       belongs behind a clock gate needs a hold multiplexer, one more gate
       on its path.
     - minor
     - The hold multiplexer is one of the kit's two AO22 (specification,
       section 6.5).
     - text only
   * - E1
     - The range 64*REFI_PB >= tRFC + 3 does not bound the outstanding
       count. At REFI_PB = 15 and tRFC = 957, which the text gave as inside
       it, a long PAUSE entered with 48 refreshes outstanding grew to 581
       outstanding after 200,000 cycles in the review's model, because the
       four REFpb of a bank index can spread over 48 cycles and each
       restarts tRFC.
     - serious
     - The range is now tRFC <= 16*REFI_PB (interface, section 4.2, and row
       E11), which leaves these values out, and the sentence on 48
       outstanding is gone. The block does not check the range.
     - model tests test_review_range and test_review_refresh_lockout; the
       growth from 48 outstanding was not rerun in the reference model,
       whose lap at these values never ends
   * - E2
     - The PAUSE count was not defined to the cycle: whether a PAUSE of 0
       clears the marks, when refresh stops after a final PAUSE, and whether
       the fetch state that the spare gates decode covers exactly the count.
     - serious
     - Interface section 5.1 now gives the count of N as N + 1 cycles, one
       for a PAUSE of 0, with no command but REFpb during it. Specification
       section 6.5.1 says that the decoded state holds for exactly those
       cycles. The stop after a final PAUSE follows the stop rule of
       interface section 4.2.
     - model test test_release_2_2_resume_after_pause (PAUSE of 0); the
       testbench's long-PAUSE case (run 24); equivalence of the changed
       layout with the patched RTL (sign-off, run 24)
   * - E3
     - With tRP + tWR of 3 or less the drain bound c = s + tRP + tWR - 3
       lies at or before s, but the marks read cleared only from s + 1, so
       the first REFpbs of the count go one or two cycles after the bound.
     - serious
     - c is now the later of s + 1 and s + tRP + tWR - 3, and the bound
       holds while the count lasts (interface, section 4.2).
     - model test test_review_drain_start, seen to fail with the old bound
   * - E4
     - A PAUSE count sends the outstanding refreshes in consecutive cycles,
       and the timing rules keep no spacing between two REFpbs. HBM3 stacks
       may need one. The review did not read the standard, and neither did
       the project.
     - serious
     - None in releases 2.1 and 2.2. Release 3.0 keeps a programmable
       spacing tRREFD from every REFpb to the next REFpb and to the next ACT1
       (interface, section 4.3), which boot software writes from the stack's
       data sheet (integration notes, section 6). Closed by release 3.0.
     - channel model's spacing check in every bench run, sweeps at tRREFD 0,
       20 and 63, model test test_spacing_at_every_value (run 26)
   * - E5
     - The hand-over of refresh to the die's controller had no wait after
       the block's last REFpb, no rule for a core reset during a run, and no
       age of the pairs at STATUS.done.
     - serious
     - The integration notes, section 7, now ask for a wait of tRFC after
       STATUS.done and after a core reset that cut a run short, give the
       age of the pairs after a full run, and ask the controller to take
       every pair as last refreshed at the start of a shorter run. The
       block's own next run is safe, because its self-test of about 2,560
       cycles comes before the first PREA and the largest tRFC is 1,023.
     - text only
   * - E6
     - Release 2.2 changes the netlist, the parasitics, the timing views
       and the capture values of the 16 scanned marks, while its ID reads
       as release 2.1's. Scan patterns made for release 2.1 fail on it.
     - serious
     - The integration notes, section 7.1, now list the views that change
       and those that stay, the mask layers that differ, and that scan
       patterns must be made again from release 2.2's netlist. The ID
       stays, because the change is kept to row W3. Release 3.0 adds
       REVISION at 0x0014 from tie cell pairs, reading 0x0300; a change of
       one bit touches M1 to M3, V1 and V2 (specification, section 6.6).
       Closed by release 3.0.
     - make eco-layers and make abstract-compare (run 24); bench REVISION
       read, make revision-change (run 26)
   * - E7
     - The loss of the first lap now follows every PAUSE: the pass of
       pc_gbps after a PAUSE of 0 runs at 153.1 Gb/s against 162.0 in
       release 2.1. The review suggested adding the PAUSE term to the
       limit's release instead, which keeps the marks.
     - serious
     - Not taken in release 2.2: that term comes from a register whose
       paths kept only 43 to 61 ps at SS, and the spare gates take about 55
       to 75 ps. Release 3.0 keeps the marks and releases every bank index
       during a PAUSE count except in its last tRFC cycles, from one
       register shared with the limit (specification, section 2.5). The
       pass after a PAUSE of 0 and of 64 intervals runs at 162.0 Gb/s
       (187.2 at 1.3 GHz) in the testbench at both grades. Closed by release
       3.0.
     - model test test_resume_after_pause; goal bench_pc_gbps_pause at both
       grades (run 26)
   * - E8
     - Interface section 4.2 called a released bank index one that the
       sweep has just left, and then released those ahead of the next sweep.
       It also read as if the general lateness bound did not hold during a
       PAUSE count.
     - minor
     - Text corrected: the released term names all three cases, and the
       general bound holds during the count too.
     - text only
   * - E9
     - The integration notes said that a run refreshes every pair only when
       it lasts 87*REFI_PB + W cycles, which their own table of shorter runs
       contradicts, and their PAUSE paragraph held for release 2.1 only.
     - minor
     - Text corrected: a run that long is sure to refresh every pair, and
       the PAUSE paragraph names release 2.1.
     - text only
   * - E10
     - Section 6.5 put 6 fF at a few um of wire (it is about 30 um), gave
       the tie split in an order that is not the table's and a kit count
       that is rounded, called the loads of the two NOR2 halves, and
       reported one path through the spares only.
     - minor
     - Text corrected. The clock report now gives the worst setup and hold
       path through the used spares at SS and FF at both grades.
     - make clock-report (run 24)
   * - E11
     - A single-read lap at REFI_PB = 30 and tRFC = 600, inside the old
       range, never ends in either release: the four REFpb of the bank index
       that the sweep waits for keep coming less than tRFC apart. The
       reference model stops for good above tRFC = 16*REFI_PB at several
       values (34 and 612, 15 and 300).
     - serious
     - The range is now tRFC <= 16*REFI_PB (interface, section 4.2), inside
       which every lap of the model finished. In release 3.0 the block
       refuses a start outside the range with STATUS.bad_refresh, and a held
       bank index makes every lap end for every value (interface, section
       4.2.1). The three pairs of this row are refused on the RTL, and run to
       their lap's end in the model with the check off. Closed by release
       3.0.
     - model tests test_review_refresh_lockout and test_every_lap_ends; bench
       apb run (refresh range cases) at both grades (run 26)
   * - H1
     - The spacing's throughput condition was too weak. A REFpb went before a
       ready ACT1 every time, so a burst of k refreshes held the activate for
       about k*d cycles. pc_gbps at the reset values fell to 161.47 Gb/s at
       tRREFD = 8, 157.77 at 16 and 152.96 at 31 in the review's model, with
       every stated condition met.
     - serious
     - Below the limit a REFpb yields to the next activate: from a REFpb until
       the next ACT1, a ready ACT1 goes first (interface, section 4.4). The
       review's model then gave 162.00 Gb/s for every tRREFD from 0 to 31.
     - model test of the spacing's throughput; bench sweeps at tRREFD of 0, a
       middle value and 63
   * - H2
     - Section 5.4 of the interface named three conditions and listed four.
     - minor
     - Text corrected.
     - text only
   * - H3
     - The 1.3 GHz REFRESH word of the integration notes holds tRREFD = 0,
       and specification section 10.6 had no tRREFD row, so software that
       follows the text runs with no spacing.
     - serious
     - Section 10.6 has a tRREFD row, and the integration notes give the word
       with the stack's tRREFD in bits 31 to 26 at either grade.
     - text only
   * - H4
     - The refresh lengths of specification section 10.6 and the integration
       notes left out the d - 1 term of the spacing.
     - minor
     - The figures are stated for tRREFD of 0 or 1, with tRREFD - 1 added
       for a spacing.
     - text only
   * - H5
     - The lateness argument bounds only the wait for the first REFpb once the
       limit is reached, and never uses the range. At REFI_PB = 15 and tRFC =
       957 (outside it) the review's model sent a refresh 4,469 cycles late
       against the 4,170 that the argument gives. Inside the range the model
       found no violation.
     - serious
     - The bound now says that it rests on the argument and on model runs
       inside the range, not on a proof. Values outside the range are refused
       at start. The testbench checks every REFpb of its runs against the
       bound.
     - model runs of the lateness bound; bench refresh check in every run
   * - H6
     - The lap-ending proof counted REFpbs only for a held candidate. A
       candidate that waits for the spacing or the row slot is not held, and
       up to 63 REFpbs can go before the hold starts.
     - minor
     - The proof counts that case (interface, section 4.2.1). The conclusion
       stands.
     - model test of the lap at the values of row E11 with the check off
   * - H7
     - The specification released cycle s of a PAUSE count of exactly tRFC
       cycles, and the interface did not.
     - minor
     - The specification now starts the release part at the count's second
       cycle, as the interface does.
     - text only; model and bench PAUSE cases at tRFC and tRFC + 1
   * - H8
     - For a start written with clear_maps, the run begins when the clear
       ends, so an abort can arrive before a refusal. Its outcome was not
       given.
     - minor
     - An abort accepted during the clear sets aborted, and the run is
       refused all the same (interface, section 3).
     - bench refused-start case with clear_maps and abort
   * - H9
     - Nothing kept synthesis from carrying a tie-low constant into the read
       multiplexer, which would leave a later metal change of that bit with
       no gate to reach.
     - minor
     - Synthesis keeps the pairs and their nets, the placement stage checks
       that every bit's net is driven by its pair and loaded by the register
       file, and make revision-change moves one bit on the routed layout.
     - placement check; make revision-change; bench REVISION read
   * - H10
     - At tRREFD = 63 and REFI_PB = 68, 17 outstanding refreshes take about
       14,600 cycles to catch up, so the text's "sent at once" was wrong for
       an 80-interval PAUSE. That spacing is now refused (row H11); at the
       largest accepted value, 22, they take about 550 cycles.
     - minor
     - Interface sections 4.2.3 and 5.1 and the integration notes give the
       catch-up length.
     - model test of the catch-up with spacing
   * - H11
     - With tRREFD close to REFI_PB, a REFpb and a waiting ACT1 met in the row
       slot at the limit after every spacing and the REFpb went first. The
       reference model sent refreshes 12,593 cycles late at REFI_PB 48 and
       tRREFD 47 (bound 1,987) and 85,477 late for a read and write element
       at REFI_PB 15 and tRREFD 14, all accepted by the check tRREFD <
       REFI_PB. It also showed that the bound needs row visits of at most
       64*REFI_PB cycles, at any spacing.
     - serious
     - The range check refuses 3*tRREFD > REFI_PB (22 at 1.125 GHz, 26 at
       1.3 GHz). Over 5,074 model runs from REFI_PB 15 to 100 the worst
       lateness was 0.73 of the bound inside it, while 2*tRREFD > REFI_PB
       still missed. The conditions on the program that replace the visit
       condition are stated in interface section 4.2.2 and the integration
       notes (row K5).
     - model tests test_lateness_bound, test_lateness_needs_short_visits and
       test_refresh_register; bench refused-start cases
   * - H12
     - The hold started as soon as the candidate's pair was recent, even while
       the activate lookahead still kept the candidate back. With visits of
       768 cycles (a read and a write over 64 columns of two rows) the bank
       index stayed held for most of a visit, rounds could not end, and at
       REFI_PB = 15 the reference model sent a refresh 18,114 cycles late
       against a bound of 2,124. The testbench's limit case (REFI_PB 7, tRP 4,
       tRFC 60) sent one 1,161 cycles late on the RTL against 705.
     - serious
     - The hold starts only while every other condition of the candidate's
       ACT1 but the spacing and the row slot holds (interface, section 4.2).
       Those conditions cannot turn false again before the ACT1, so the
       lap-ending proof stands.
     - model test of the lateness bound; bench row_fast limit case
   * - K1
     - A core reset asserted 100 ps before the clock edge at which a fuse
       controller with 300 ps of input delay takes record 0x800C012D: the
       controller took the pins' values from before the reset, while the
       streamer's handshake, gated by the synchronizer's asynchronous output,
       saw the reset at the edge and wrote no sent bit. After the reset
       MAP_0[12] read 0x6000012D and the record was sent again.
     - serious
     - fuse_valid is the streamer's valid flop, so the controller and the
       block judge the same value at every edge, and the first reset
       pipeline flop clears it one edge before the reset reaches the maps.
       The sent bit of a record taken at the last edge is written on the
       next, which the reset does not stop (interface, sections 7.7 and
       11.2; specification, section 5.1).
     - +test=fuse_reset, delayed-sampling controller with the reset before
       each of the two edges
   * - K2
     - TIMING0 0x0A080409, TIMING1 0x00000804, REFI_PB 8, tRFC 128, tRREFD
       2, SIDs 0 to 3, banks 0 to 11, rows 0 and 1, columns 0 to 14, W0 up
       then R0 down, both column-fast: the bank index of a new candidate
       was held from its first cycle, whose lookahead flag still counted the
       queue without the visit just opened, although the lookahead kept the
       candidate back. The REFpb 288 cycles after the first PREA went to pair
       38 while pair 37 was eligible.
     - moderate
     - The hold is not set in a candidate's first cycle, as the ACT1 is not.
       No other term of the hold or of the ACT1 reads a count that lags the
       candidate.
     - +test=sweeps, the case above
   * - K3
     - After a core reset with committed entries, STATUS read 0x00080000
       (rebuild 1, busy 0) in the cycle in which both lanes' rebuild walks
       had ended.
     - minor
     - STATUS.rebuild is the rebuild flag while the lanes are busy, so it
       falls with busy. The other status bits already imply busy.
     - +test=resets, STATUS read at every clk_core cycle of the rebuild's end
   * - K4
     - The receive FIFO was built 8 entries deep to bring the cell total near
       the estimate of 48,000, about 900 cells and 576 scan flops more than
       the planned depth of 6, which covers the crossing with two cycles of
       margin.
     - moderate
     - Depth 6 (specification, sections 2.3 and 10.4).
     - sign-off, cell count; +test=lost_read and the workload at both grades
   * - K5
     - The lateness bound 23*REFI_PB + W + d - 1 did not hold for boxes of few
       bank indexes. Reset TIMING0 and TIMING1, REFI_PB 32, tRFC 29, tRREFD
       4, banks 6 to 8, rows 0x3BFD to 0x3BFF, columns 10 to 15, {R1, W0,
       R0, W1} up column-fast: REFpb number 64 went 1,311 cycles after it
       fell due against 1,302. Over banks 6 and 7 at REFI_PB 16 one went
       1,151 late against 898, with 72 outstanding. The sweep reopens a bank
       index soon after it closes, and each closing let one REFpb go before
       the yield or the hold let the candidate's ACT1 go.
     - serious
     - The bound is 23*REFI_PB + W + X + d - 1, where X covers up to H
       closings of a bank index to which the sweep returns at once, with the
       conditions U + 64*d <= 64*REFI_PB and H*Y <= 64*REFI_PB on the
       program (interface, section 4.2.2). It rests on the argument and model
       runs, as row H5 says. The throughput table's sweeps have X = 0, so no
       figure of the documents changes.
     - model tests test_lateness_small_boxes (fails on the old bound),
       test_lateness_needs_short_visits and test_lateness_sweep (400
       programs)
