=============================================
Run 26: release 3.0, make signoff
=============================================

Release 3.0 is a full-layer revision of releases 2.1 and 2.2 in the same
slot. It changes the refresh scheduling of the march sequencer (design
review rows E4, E7 and E11, and H1 to H12 of its own review), adds the
REVISION register from tie cell pairs (row E6) and places the write lanes'
cells at their pins before global placement (run 25). The specification,
the review and the reference model came before the RTL's 3.0 change in the
history, with one exception noted below.

Run
===

``make signoff`` ran on a clean clone of commit 748f9c7 beside the locked
limits, with only PATH, an empty HOME, ``SIGNOFF_RECORD=1`` and
``SIGNOFF_JOBS=10``. It built the layout from RTL to GDS at 769 ps, ran the
own checks, the clock report and the views at both grades, and the whole
sign-off at 1.3 GHz and at 1.125 GHz. It took 1 h 58 min and ended with ``signoff: 12 passed, 0 failed``:
every own check passed, and the sign-off gave SIGNOFF PASS at 1.3 GHz and
at 1.125 GHz, 28 checks each, with ``signoff/pending`` empty. The figures
were recorded in ``runs/signoff.csv``.

Order of the work
=================

The commits came in this order: the lock copy with the new goal
(679ffee), the specification (04a5d6a), the review and its fixes (d978bd5),
the hold rule that the reference model and the RTL showed to be needed
(6ea8b3a), the fold of release 2.2's patch into ``rtl/`` (c0c329b), the
RTL of release 3.0 (db10204), the spacing range (22b04b1), the reference
model (ace927e), the sequencer's range (4deb9e6), the layout (4278eca) and
the testbench (748f9c7). The reference model's 3.0 rules were written and
run before the RTL, but were committed after it, together with the range
that they showed to be needed. The lock copy was committed before the
testbench case that prints its figure, both in the same landing.

Refresh rules
=============

Four findings of the work changed the rules before they were signed off.

- H1 (review): without a yield, a burst of k REFpbs held the next activate
  for about k*d cycles, and pc_gbps fell to 152.96 Gb/s at tRREFD = 31 in
  the review's model. Below the limit a REFpb now yields to the next ACT1.
- H5 (review): the lateness argument bounds only the first REFpb at the
  limit. The bound is stated as resting on model runs inside the range.
- H12 (reference model and RTL): a hold set while the lookahead still kept
  the candidate back let refreshes fall behind without bound (18,114 cycles
  late at REFI_PB 15 in the model, 1,161 against 705 in the testbench's
  limit case on the RTL). The hold is now set only while the ACT1 is
  otherwise ready.
- H11 (reference model): with tRREFD close to REFI_PB refreshes fell behind
  without bound (12,593 cycles late at REFI_PB 48, tRREFD 47). The range
  check refuses 3*tRREFD > REFI_PB; 2*tRREFD still missed.

The reference model (``python3 -m unittest discover -s model``, 56 tests, 55
run and the slow one skipped in CI) gives these passes of pc_gbps after a
PAUSE, in cycles against 4,096.

=============== ========== =========== =========== ===========
REFI_PB         PAUSE      2.1         2.2         3.0
=============== ========== =========== =========== ===========
68              0          4,096       4,335       4,096
68              64 x 68    4,096       4,156       4,096
68              tRFC + 3   4,096       4,146       4,096
34              0          4,096       4,219       4,096
48 and 79       all three  4,096       4,096       4,096
=============== ========== =========== =========== ===========

The slow test (``RUNNEL_MODEL_SLOW=1``, 4 processes, 110 s) ran 150,575
laps of a single-read sweep over 16 bank indexes and 4 columns: every
accepted REFI_PB up to 20 with every tRFC and tRREFD, at tRP 1, 4 and 12,
and a grid on both sides of the range's edges with the check off. Every lap
ended. It leaves out PAUSEs, writes, row-fast and down sweeps, other SIDs,
rows and columns, second passes, other values of tRCD, tRAS, tWR, tRTW and
tWTR, and the values between grid points. Its allowance for the wait of one
ACT1 was raised while it was written from 120*d to 183*d cycles, the count
of interface section 4.2.1 after row H6; 34 laps outside the range needed up
to 123*d.

Testbench
=========

The testbench of release 3.0 is release 2.2's patched testbench with the
changes below (difference of ``tb/`` against release 2.2's ``tb/`` with
``eco/testbench.patch`` applied, in lines added and removed).

======================= ======= ======= ==============================================
File                    Added   Removed Change
======================= ======= ======= ==============================================
README.rst              111     30      the 3.0 rules and checks, the narrowed PAUSE
                                        window, the tie cell model
runnel_mbist_tb.sv      449     47      pc_gbps_pause, spacing sweeps, refresh_range
                                        cases in the apb run, REVISION, bad_refresh,
                                        new fields across resets, STATUS.selftest
                                        during a start's map clear
hbm_channel_model.sv    213     26      spacing, yield, hold, release part of a PAUSE
runnel_tb_pkg.sv        86      10      register map, visits of the program
tb.f                    1       0       rtl/metal_constant.sv
======================= ======= ======= ==============================================

No check was removed. Three changed with the rules: the lateness bound
gains d - 1, the PAUSE case's catch-up bound uses c + (j - 1)*d, and it
covers the refreshes whose bound lies at or before the end of the release
part, tRFC cycles before the count ends, where release 2.2's covered the
whole count. The refreshes of those last tRFC cycles are held to the
general bound and the eligibility rule. REFI_PB 16 in the row-fast case
became 17 at 769 ps, since 16 is refused there. Two new checks were not
seen to fail: a REFRESH write during a core reset, and the branch of the
activate order check for an ACT1 after the last visit.

Sign-off mutant 1 (``~refresh_refused`` stuck, in STATUS.selftest) survived
the first function run on the working build; the testbench now reads
STATUS.selftest while a start waits for its map clear, which fails on the
mutant at both grades (commit 7a47418, after the sign-off's commit).

Layout
======

Run 25 gives the write lanes. Utilization of the placed layout is 54.8%
(53 +/- 2), routed 56.7%, SLVT 7.9% of cells. The clock report:

::

    Clock: SS clk_core skew  31.9 ps, insertion 221.6 mean, 207.4 to 239.4 ps, 12054 sinks
    Lane: SS write 1 skew  -26.1 to   +7.6 ps, spread 33.7, margin  5.9 early and  5.4 late, against +/-40 ps
    Lane: FF write 0 skew  -17.3 to   +5.2 ps, spread 22.5, margin 14.7 early and  7.8 late, against +/-40 ps

``make revision-change`` moved bit 0 to its tie-high cell on the routed
layout: 5 of 37 GDS layers differ (M1, V1, M2, V2, M3), the placed cells
are the same. ``make abstract-compare`` against release 2.2's views of run
24 found the LEF and the pin order equal byte for byte.

Sign-off
========

The sign-off's lines of run 26 at 1.3 GHz, with the worst items:

::

    SIGNOFF PASS runnel_mbist_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack output_setup/func/SS | 0.005438 ns (at least 0), u_wlane1.u_launch.wr_data[76]$_DFFE_PP_/QN to wr1_data[76]
    slack setup/func/SS | 0.038134 ns (at least 0), u_seq.run_seed[30]$_DFFE_PP_/QN to u_wlane1.word[87]$_DFFE_PP_/D
    slack hold/func/FF | 0.007406 ns (at least 0), u_seq.bank_open[1]$_DFF_P_/QN to u_seq.close_pending[1]$_DFF_P_/SI
    ir drop/VDD | 2.536 % (at most 3), 16 mV at u_prog.u_macro (101.005, 115.44)
    mutants all | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    note survivor 1 (all): rtl/march_sequencer.sv:1582: u_seq.refresh_refused stuck at 1 in '~refresh_refused', in the logic of u_regs.status_selftest
    note survivor 21 (all): rtl/sram_256x64.sv:15: u_rlane0.u_logger.u_log_odd.ce stuck at 1 at pin ce_in of u_rlane0.u_logger.u_log_odd.u_macro
    power total | 57.34 mW on the run test=workload, mode func, corner SS

and at 1.125 GHz:

::

    SIGNOFF PASS runnel_mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS | 0.15713 ns (at least 0), u_seq.run_seed[30]$_DFFE_PP_/QN to u_wlane1.word[87]$_DFFE_PP_/D
    ir drop/VDD | 2.2029 % (at most 3), 13.9 mV at u_prog.u_macro (101.005, 115.44)
    power total | 49.8 mW on the run test=workload, mode func, corner SS

The worst register setup path at 1.3 GHz runs from the sequencer's run copy
of the seed to the write lane's word register, so every other register
path, the sequencer's refresh and activate paths that release 3.0 changed
included, kept at least +38.1 ps at SS. The least slack of each grade is
the write window's (output setup +5.4 ps, output hold +5.8 ps at SS).

``drc`` with ``--seed 2`` and ``--seed 3`` (``-j 3``, each with its own
``--out``) ran on the same GDS after the 1.3 GHz sign-off. Each drew 56 of
the 276 windows and found no violation; 23,468 and 23,604 markers lay in 14
rules that stock blocks break too.

Before and after
================

The table compares run 26 with release 2.2 (run 24, whose register paths
and windows are release 2.1's of run 23 outside the spare cells).

=================================== ======================= =======================
Figure                              Release 2.2             Release 3.0
=================================== ======================= =======================
cells at synthesis, after routing   50,817, 59,041          50,689, 59,099
standard cell area                  9,906 um2               9,942 um2
utilization, placed and routed      54.7%, 56.6%            54.8%, 56.7%
power on the workload, SS           57.8 mW, 50.2 mW        57.3 mW, 49.8 mW
register setup, SS                  +39.6 ps, +158.6 ps     +38.1 ps, +157.1 ps
register hold, FF                   +6.1 ps                 +7.4 ps
write windows, SS and FF, least     4.9 ps, 7.3 ps          5.4 ps, 7.8 ps
static IR drop VDD, 1.3 GHz         2.53%                   2.54%
pc_gbps after a PAUSE of 0          153.2 Gb/s (testbench)  162.0 Gb/s
pc_gbps after 64 intervals          159.7 Gb/s (testbench)  162.0 Gb/s
80-interval PAUSE, refreshes late   within the 2.2 bound    within the 3.0 bound at
                                    at both grades          tRREFD 0, 20 and 63
spares                              550 in 25 kits          598 in 26 kits
=================================== ======================= =======================

Two figure pairs are at 1.3 and 1.125 GHz. The 2.2 throughputs after a
PAUSE come from the testbench run on release 2.2's RTL at 888 ps; at 769 ps
it lost nothing there.

Not run or not met
==================

- The release bars (``signoff run ... --release``) were not run at either
  grade.
- The aim of 8 ps of write-window margin is met at neither corner (run 25).
- Sign-off mutant 1 survived this run; the testbench check that catches it
  came in commit 7a47418, after the sign-off's commit. Mutant 21 survives
  as in releases 2.1 and 2.2. ``make mutant-proof`` was not run.
- The lateness bound rests on model runs inside the range, and needs visits
  of at most 64*REFI_PB cycles (rows H5, H11).
- The bench runs took 51 s and 49 s together, over the advice of 40 s.

``make ci`` passed from a clean clone of commit 7a47418 with only PATH and
an empty HOME, 11 of 11 steps in 1,244 s, beside the 1.125 GHz sign-off
and the two DRC draws.
