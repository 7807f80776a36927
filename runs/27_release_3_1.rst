=============================================
Run 27: release 3.1, make signoff
=============================================

Release 3.1 is a full-layer revision of release 3.0 in the same slot. It
mends three RTL faults of release 3.0 and builds the receive FIFO at its
planned depth of 6 (design review rows K1 to K4), and corrects the refresh
lateness bound and ten other points of the interface and specification
(row K5). The specification changed first (5cc26e1), then the RTL
(61cf2ef), the four-state reset check (d24a0d9), the testbench (bf00446,
7dbfe3e), the review rows (40ee571) and the documents of the refresh rules
and the model (b928dec).

Run
===

``make signoff`` ran on a clean clone of commit 7dbfe3e beside the locked
limits, with only PATH, an empty HOME, ``SIGNOFF_RECORD=1`` and
``SIGNOFF_JOBS=10``. It built the layout from RTL to GDS at 769 ps, ran the
own checks, the clock report and the views at both grades, and the whole
sign-off at 1.3 GHz and at 1.125 GHz. It took 2 h 8 min and ended with
``signoff: 12 passed, 0 failed``: every own check passed, and the sign-off
gave SIGNOFF PASS at 1.3 GHz and at 1.125 GHz, 28 checks each, with
``signoff/pending`` empty. The figures were recorded in ``runs/signoff.csv``
(commit 8a37bb2). A first start of the same command on commit b928dec was
stopped after its bench step, so that the signed-off commit holds the
testbench's rclk fix (7dbfe3e); stopping it also ended the CI run then going
on that commit, which was started again on 7dbfe3e.

Faults and fixes
================

K1, repair record sent twice. fuse_valid was gated by the asynchronous
output of the clk_core reset synchronizer, and the streamer's handshake by
the same output. A fuse controller that samples the pins through 300 ps of
wiring took a record at edge E from pin values of E - 300 ps, while a core
reset asserted at E - 100 ps had already closed the streamer's handshake at
E. No sent bit was written and the record was sent again after the reset.
fuse_valid is now the streamer's valid flop, and reset_early (the first
reset pipeline flop) clears it one edge before the reset reaches the maps.
The controller and the block judge the same value at every edge, and a
record taken at either of the two edges after the assertion gets its sent
bit written at the next edge, which the sent-bit write's priority in the
allocator lets through before the reset acts. The four-state reset check now
expects fuse_valid known from the second clk_core edge of the reset, and
its self-test still fails with fuse_valid unknown.

K2, refresh hold from a stale lookahead. The hold's set condition read
lookahead_ok, which counts a pushed visit's accesses only two cycles after
its ACT1, in the first cycle of the next candidate. The hold is no longer
set in that cycle, as the ACT1 is not.

K3, STATUS.rebuild without busy. STATUS.rebuild is the rebuild flag while
the lanes are busy, so it falls with busy.

K4, receive FIFO depth. Depth 8 had been chosen to bring the cell total
near the estimate. Depth 6 covers the crossing with two cycles of margin.

K5, lateness bound. The documents' bound gains the term X and the
conditions that replace the visit condition; the reference model's bound
follows, with the two cases of the row as tests and a seeded sweep of 400
programs (``RUNNEL_MODEL_SLOW=1``, 4 processes, 112 to 121 s; 352 inside
the conditions, none over the new bound, six over the old). The sweep
leaves out PAUSEs, programs of several elements, boxes of more than four
rows, tRP or tWR below 2, and the RTL.

Testbench
=========

The testbench changes were written from the interface by an engineer other
than the RTL's author (difference against release 3.0, lines added and
removed).

======================= ======= ======= ==============================================
File                    Added   Removed Change
======================= ======= ======= ==============================================
runnel_mbist_tb.sv      318     15      fuse controller with 300 ps input delay,
                                        fuse_valid rule of a core reset, core reset
                                        at a handshake (fuse_reset), lookahead
                                        case (sweeps), STATUS through the end of
                                        the rebuild (resets), STATUS bits against
                                        busy on every read, rclk phase steps
README.rst              49      8       the cases above
runnel_tb_pkg.sv        1       1       REVISION 0x0301
gate/reset_x_tb.sv      11      4       fuse_valid known from the second edge
======================= ======= ======= ==============================================

No check was removed. Two checks of the old fuse_valid rule ("fuse_valid
not 0 20 ps after rst_core_n fell", "fuse_valid not 0 while rst_core_n is
low") became the checks of the new rule: fuse_valid and fuse_data change no
later than T - 445 ps after a clk_core edge, and fuse_valid is 0 after the
second edge of a core reset. A mutant of the streamer without the early
withdrawal fails the second. On release 3.0's RTL the new cases fail as
below, at both grades and in both simulators.

::

    BENCH FAIL: [fuse_reset] MAP_0[140] (sid 2 bank 3 spare 0) is 60000002, expected 70000002
    BENCH FAIL: [fuse_reset] record 808c0002 sent 2 times across the core reset, expected once
    BENCH FAIL: lane 0 HBM model: refresh 36 to sid 2 bank 6 while pair 37 was eligible
    BENCH FAIL: [sweeps] lane 0: REFpb at c0+288 to SID 2 bank 6, expected at c0+288 to SID 2 bank 5
    BENCH FAIL: [resets] STATUS 00080000 has 00080000 set with busy 0

The rclk generators of the testbench took a phase step into their
half-period wait before it was set and cleared it at the end of that wait,
so the eight phase steps of lost_read all ran at the starting phase. They now
read the step before they wait; a probe printed each rclk edge at its target
phase, and lost_read passes at both grades with the steps applied.

Sign-off
========

The sign-off's lines of run 27 at 1.3 GHz, with the worst items:

::

    SIGNOFF PASS runnel_mbist_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack output_setup/func/SS | 0.005437 ns (at least 0), u_wlane0.u_launch.wr_data[67]$_DFFE_PP_/QN to wr0_data[67]
    slack setup/func/SS | 0.033217 ns (at least 0), u_seq.issued$_DFF_P_/QN to u_seq.queued_work[12]$_DFF_P_/D
    slack hold/func/FF | 0.006079 ns (at least 0), u_wlane0.address[2]$_DFFE_PP_/QN to u_wlane0.address[3]$_DFFE_PP_/SI
    ir drop/VDD | 2.5344 % (at most 3), 16 mV at u_prog.u_macro (101.005, 115.44)
    mutants all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    note survivor 21 (all): rtl/sram_256x64.sv:15: u_rlane0.u_logger.u_log_odd.ce stuck at 1 at pin ce_in of u_rlane0.u_logger.u_log_odd.u_macro
    coverage lines | 99.328 % (at least 90), 1627 of 1638 covered
    coverage branches | 98.617 % (at least 90), 713 of 723 covered
    power total | 57.18 mW on the run test=workload, mode func, corner SS

and at 1.125 GHz:

::

    SIGNOFF PASS runnel_mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS | 0.15222 ns (at least 0), u_seq.issued$_DFF_P_/QN to u_seq.queued_work[12]$_DFF_P_/D
    ir drop/VDD | 2.2014 % (at most 3), 13.9 mV at u_prog.u_macro (101.005, 115.44)
    mutants all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    power total | 49.65 mW on the run test=workload, mode func, corner SS

The worst register path at 1.3 GHz runs from the sequencer's issue flag to
its queued work count, whose lookahead the hold of row K2 reads; it keeps
+33.2 ps at SS. The least slack of each grade is the write window's (output
setup +5.4 ps, output hold +5.8 ps at SS), as in release 3.0. The DRC deck
drew 56 of the 276 windows, and 22,257 markers lay in 13 rules that stock
blocks break too. ``drc`` with ``--seed 2`` and ``--seed 3``
(``-j 3``, each with its own ``--out``) ran on the same GDS while the
1.125 GHz sign-off ran. Each drew 56 of the 276 windows and found no
violation; 24,064 and 23,671 markers lay in 14 rules that stock blocks
break too.

Layout
======

The flow at 769 ps met every path from its own estimate (worst +5.8 ps on
the write windows) and routed with no router violation. ``make targets``
gave 53.7% utilization after placement and eight chains of 85 to 2,398
flops, with 14,095 of 14,161 flops chained and 40 synchronizer and 26 spare
flops off. The clock report:

::

    Clock: SS clk_core skew  26.5 ps, insertion 228.6 mean, 213.2 to 239.7 ps, 12048 sinks
    Lane: SS write 0 skew  -26.2 to   +7.6 ps, spread 33.7, margin  5.8 early and  5.4 late, against +/-40 ps
    Lane: FF write 0 skew  -17.3 to   +5.2 ps, spread 22.5, margin 14.7 early and  7.8 late, against +/-40 ps

The abstract and pin order of the 1.3 GHz views equal those of release 3.0,
made by ``make views`` at commit bc95204 on this machine, byte for byte,
and the script of ``make abstract-compare`` found the outline, every pin and
the pin order equal. The timing models have only the clk_core arcs at
fuse_valid, where release 3.0's had two from rst_core_n.

``make mutant-proof`` on the RTL of release 3.1: mutant 8 proved equivalent
(123 s), mutants 30 and 21 undecided, so the target fails. Its mutants are
release 2.x's and differ from the sign-off's numbering.

Release bars
============

On the same build, at commit 8a37bb2 (the recorded figures), the release
bars ran one after the other:

::

    SIGNOFF PASS runnel_mbist_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS runnel_mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       33 of 33 items passed, 0 s

Release 3.1 is signed off at both grades and has passed its release bars.

CI
==

``.ci/run`` from a clean clone of commit 7dbfe3e, with only PATH and an
empty HOME, passed 11 of 11 steps in 19.6 min beside the sign-off; its
mutants left survivor 21 only.

Before and after
================

The table compares run 27 with release 3.0 (run 26).

=================================== ======================= =======================
Figure                              Release 3.0             Release 3.1
=================================== ======================= =======================
cells at synthesis, after routing   50,689, 59,099          49,793, 58,278
standard cell area                  9,942 um2               9,688 um2
utilization, placed and routed      54.8%, 56.7%            53.7%, 55.7%
flops in the rclk chains            1,301 each              1,012 each
power on the workload, SS           57.3 mW, 49.8 mW        57.2 mW, 49.7 mW
register setup, SS                  +38.1 ps, +157.1 ps     +33.2 ps, +152.2 ps
register hold, FF                   +7.4 ps                 +6.1 ps
write windows, SS and FF, least     5.4 ps, 7.8 ps          5.4 ps, 7.8 ps
clk_core skew, insertion, SS        31.9 ps, 221.6 ps       26.5 ps, 228.6 ps
static IR drop VDD, 1.3 GHz         2.54%                   2.53%
mutants caught, all                 28 of 30                29 of 30
record across a core reset at the   sent twice              sent once
handshake (testbench)
=================================== ======================= =======================

Two figure pairs are at 1.3 and 1.125 GHz. The release 3.0 row of the
testbench case comes from the new testbench run on release 3.0's RTL.
