===================================================
Run 17: refresh postponed behind the sweep
===================================================

Run 12 measured 152.47 Gb/s with per-bank refresh on, because the refresh
and the column-fast sweep walked the banks of SID 0 in one order and every
due refresh barred the activate of its pair. The sequencer now postpones a
refresh. Refreshes still go in order, but the oldest one goes only when its bank is idle, right behind the
precharge of its own pair, or once 24 are outstanding, and a due refresh
bars ACT1 to its pair only at that limit (interface, section 4.2). The
sequencer takes 24 more flops for this, and synthesis gives 49,661 cells
(49,636 before). The testbench, written apart from the RTL, was changed to
check the rule.

The committed bench failed 8 of its 12 runs on the new RTL, all on the
channel model's checks of the old rule:

    BENCH FAIL: 114673268 lane 0 HBM model: ACT1 sid 0 bank 0 while its refresh is due
    BENCH FAIL: 139607300 lane 0 HBM model: at 114071204 refresh 65 of sid 0 bank 0, due 9 cycles before, not sent in a free row slot with its bank closed
    BENCH FAIL: 62687300 [row_fast] lane 0: a bank went 1439 cycles without refresh, bound 1173

Checks of the rule
==================

The channel model now counts the outstanding refreshes from the cycle of
the first PREA, with no tolerance on the schedule, and keeps the bank
index's last SID since the PREA and the pair of the latest PRE, RDA or WRA
(an RDA or WRA wins over a PRE in its cycle). It checks the following.

- An ACT1 to an outstanding pair fails only while 24 or more refreshes are
  outstanding. The tRFC check after a REFpb stays.
- Every REFpb goes to the expected pair, not before it falls due, tRP after
  the bank's precharge, not within tRFC of the pair's last REFpb, and with
  its bank idle, behind its pair's precharge, or at the limit.
- The oldest refresh is expected in every row slot that is free or carries
  an ACT1, once its bank is closed and one of those conditions holds. It is
  not expected while its pair is within tRFC and the hold of up to
  ceil(tRFC/2) cycles after its last REFpb.
- Each run's latest refresh is at most 23 intervals plus the longest row
  visit from its ACT1, tRP and 8 cycles after it fell due, and the gap
  bound of a bank is 64 intervals plus that.
- In the workload run, fewer than 24 refreshes are outstanding over passes 4
  to 7, as the throughput rests on (interface, section 5.4).

Two directed cases were added to row_fast. In the first, a sweep of four
banks of SID 0 with row visits of 256 cycles meets a refresh every 7
cycles. Refreshes of banks that the sweep has left reach the limit, bar the
next activate of their pair and go at the limit (10 a lane), others wait at
the limit for an open bank (latest 393 cycles), and 7 fall due while their
pair is still held by its last REFpb. The case fails unless each of these
happens on both lanes. In the second, the last visit of a write and read
element gets its PRE in the cycle of the RDA that closes the first visit of
a read element, and the refresh of the RDA's pair must follow it.

The case of a refresh that falls due while its pair is still held was not
stated in the interface. Its outcome, read from the RTL and checked by the
model, is now a row of section 12, beside the corrected row for a refresh
due while its bank is open and a row for the RDA in the cycle of a PRE.

Runs
====

The bench was built with Verilator and the twelve runs ran with
``+period_ns=0.888``. The four-state simulator ran the same twelve runs
with seed 1. The sign-off ran ``--only bench,coverage,goals -j 4`` and
``--only mutants -j 4``. The before column is the committed bench on the
committed RTL, built the same way, except where a run is named.

========================================== ====================== =================
Figure                                     Before                 After
========================================== ====================== =================
pc_gbps, refresh on (REFI_PB 68, tRFC 180) 152.47                 162.00
pc_gbps, refresh off                       162.00                 162.00
latest refresh after due, workload         36 cycles              804 (bound 1,689)
refreshes outstanding at most, workload    --                     12
latest refresh after due, REFI_PB 16 case  93 cycles              422 (bound 475)
latest refresh after due, limit case       --                     393 (bound 477)
runs passing, Verilator                    12 of 12               12 of 12
runs passing, four-state simulator         --                     12 of 12
line and branch coverage                   99.24, 97.91% (run 11) 99.31, 98.07%
mutants caught, all modules (at least 26)  27 of 30 (run 11)      28 of 30
mutants caught, control (at least 14)      20 of 20 (run 11)      20 of 20
simulated time of the twelve runs          1,066 us               1,074 us
rtl_simulation_s (sign-off, -j 4)          23.2 s (run 11)        19.3 s
========================================== ====================== =================

The lateness of the workload is that of a refresh waiting for the sweep to
come round to its bank, within one lap of 16 visits. The sign-off's
reports::

    PASS  bench        18 of 18 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 68 s
    ERROR goals        1 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 398 s
        note: survivor 8 (all): rtl/countdown_timer.sv:48: u_seq.g_bank[0].u_precharge_timer.load_value[5] inverted ...
        note: survivor 21 (all): rtl/sram_256x64.sv:15: u_rlane0.u_logger.u_log_odd.ce stuck at 1 ...

The new sequencer's draw left two survivors, 8 and 21, both left by run 11
and for the same reasons. Survivor 8 changes a precharge timer only in the
cycle after ACT1 for tRAS of 30 or 31, when ACT2 holds the row slot, and
survivor 21's extra log reads land in a register that is read only after a
granted read. Run 11's survivor 24, in the SID compare that the idle test
replaced, is no longer drawn. The goals check passed bench_pc_gbps (162, at least 162).

Nineteen variants of the new logic, made by hand on a copy of the sequencer
outside the repository, were also run: the limit at 8, 16, 25, 26 and 28,
the bar and the postponed flag removed, the idle and follow terms stuck,
the PRE taking precedence over an RDA in one cycle, and others. Row_fast
fails on 18 of them, and the two directed cases alone on 17. The one left
takes the bar from the registered postponement flag, so it acts one cycle
late at both ends of the limit. No run has an activate ready in the very
cycle in which the 24th refresh falls due.

Failed and not checked
======================

The goals check gave an error on die_area_um2, which a run of function
groups alone does not measure. Gate-level runs, the record check and the
power run were not run. The synthesized netlist is that of the old RTL, so
the gate-level runs need a new synthesis, and the workload's activity has
changed. The record check will find bench_pc_gbps (162) at its recorded
value and bench_traffic_end_ns at 139,607.3 ns.

Three coverage points are reached only with 64 or more refreshes
outstanding (the pending count's carry, borrow and cap), and no run reaches
that (57 at most). Verilator 5.046 stops on warnings, so the command line of
the testbench notes now adds ``-Wno-fatal``.
