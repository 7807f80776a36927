================================================
Run 21: release 2.0, make signoff at both grades
================================================

``make signoff`` ran on a clean clone of commit ``7886e77``, placed beside
the locked limits, with only PATH and an empty HOME in its environment and
``SIGNOFF_RECORD=1``. It built the layout at 769 ps (the same DEF as run 20's
a4), ran the own checks, the clock report and the hand-off views at both
grades, and the whole sign-off at 1.3 GHz and at 1.125 GHz on that layout.
It took 1 h 58 min and ended with ``signoff: 12 passed, 0 failed``. A first start of the
same run, at commit ``78e1a06``, stopped after its floorplan target check
failed: the check reads FLOW_HOME, which the empty environment lacked, and
the Makefile now exports it.

Sign-off
========

The sign-off's last lines at each grade:

::

    SIGNOFF OPEN runnel_mbist_1300 (not signed off): 24 passed; open: bench,
      coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    SIGNOFF PASS runnel_mbist: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

At 1.3 GHz every check of the layout, the timing, the power grid and the
netlists passes. What is open is one testbench run: lost_read fails at
769 ps because the locked testbench's HBM model counts read latency in
0.888 ns units (run 20), and the gate simulations of that run, coverage and
mutants, which need every run to pass, fail with it. These five items stand
in ``signoff/pending``. The 1.3 GHz grade is therefore not signed off. At
1.125 GHz every run passes, so coverage and mutants are judged there on the
same RTL.

Own checks
==========

The own checks passed on the release build: the floorplan and scan targets,
the feed points, the layout figures (SLVT 7.7% routed, utilization 56.4%),
scan shift through all eight chains (2,388 to 2,389 flops on clk_core,
1,301 on each rclk, 85 on pclk; 5,999 shift cycles), the four-state reset
check, and at each grade the clock report and the hand-off views with their
checks. The clock report at SS:

::

    Clock: SS clk_core skew  28.8 ps, insertion 220.9 mean, 202.4 to 231.1 ps, 11981 sinks
    Lane: SS write 1 skew  -27.2 to  +12.1 ps, spread 39.3, margin  4.8 early and  0.9 late, against +/-40 ps
    Lane: SS read 0 accepts -247.9 to +221.3 ps, skew spread 147.5, margin 187.9 early and 161.3 late, against +/-60 ps

``drc`` on the release GDS with ``--seed 2`` and ``--seed 3`` (``-j 3``, each
with its own ``--out``) ran the deck on 56 of the die's 276 windows each and
found no violation; 22,896 and 23,196 markers lay in 13 and 14 rules that
stock blocks break too. The run's own draw found 22,650 such markers.

``make abstract-compare`` against release 1.0's hand-off set (run 18's
build) found the outline, every pin's direction, use, layer and shape, and
the pin order equal:

::

    Abstracts: runnel_mbist 111.456 x 222.48 um, 773 pins against 773; pin order 771 rows against 771
    Abstracts: pass, outline, every pin's direction, use, layer and shape, and the pin order are equal

Release 1.1 against release 2.0
===============================

The table compares release 1.1 (run 19, at 888 ps) with release 2.0 at both
grades. Timing and power come from the sign-off, skews and windows from
``make clock-report``, shares from ``make layout-figures``. Throughputs are
the testbench's FIGURE lines, accesses per cycle times 144 bits at 1.125 GHz;
the 1.3 GHz column scales them by 1.3/1.125, from the bench run at 769 ps.

================================= ==================== ==================== ====================
Figure                            Release 1.1, 888 ps  2.0 at 1.3 GHz       2.0 at 1.125 GHz
================================= ==================== ==================== ====================
register setup, SS                +13.8 ps             +26.4 ps             +145.4 ps
register hold, FF                 +4.3 ps              +6.0 ps              +6.0 ps
shift setup SS, hold FF           +11.5, +4.3 ps       +21.1, +6.0 ps       (same shift mode)
write windows, SS, least          +4.9 ps              +0.9 ps (lane 1,     (same windows)
                                                       late)
write windows, FF, least          +7.3 ps              +4.5 ps              (same windows)
read windows, SS, accepted        -255 to +362 ps      -248 to +221 ps      -248 to +340 ps
read windows, FF, accepted        -101 to +655 ps      -101 to +528 ps      -101 to +647 ps
clk_core skew, insertion, SS      29.9, 208.7 ps       28.8, 220.9 ps       (same tree)
clk_core skew, insertion, FF      19.1, 132.0 ps       16.6, 139.6 ps       (same tree)
rclk0/1 skew, insertion, SS       6.1/5.7, 108/132 ps  5.7/3.7, 127/135 ps  (same tree)
IR drop VDD, VSS at SS            2.20%, 1.28%         2.53%, 1.48%         2.20%, 1.28%
power on the workload, SS         50.6 mW              57.5 mW              49.9 mW
SLVT share, utilization routed    5.7%, 56.6%          7.7%, 56.4%          (same layout)
cells at synthesis, after routing 49,661 (1.0), 59,161 50,291, 58,549       (same layout)
pc_gbps and the six sweeps        162.00 each          187.2 Gb/s each      162.00 each
                                                       (162.00 printed)
DRC, violations                   0                    0                    0
================================= ==================== ==================== ====================

Register paths keep more margin at 769 ps than release 1.1 kept at 888 ps.
Synthesis and repair at the shorter period took 10.5% LVT and 7.7% SLVT
cells (5.7% SLVT in release 1.1), and release 1.0's row adder and release
1.1's refresh path are no longer the closest. The closest
register path at 1.3 GHz is the write word's background mix (u_seq.run_seed
to u_wlane0.word, +26.4 ps); release 1.1's refresh path follows at
+39.1 ps. The write windows lost margin on lane 1's late side, which the ECO
stage's sizing traded for the hold side (run 20); they are met at both
corners. The read windows keep their +/-60 ps at both grades, and the
capture flops take data up to 161 ps late at 1.3 GHz.

Mutants
=======

At 1.125 GHz the sign-off drew 30 mutants and caught 28 (20 of 20 in control logic), with 99.3% of lines and
98.3% of branches covered; the survivors are 21 and 30, as in release 1.1. Survivors
8 and 30 of release 1.1 were settled formally (``make mutant-proof``, 4 min
33 s): mutant 8 changes the precharge timer of bank 10 only in the cycle
after ACT1 and is proved equivalent at the march sequencer's outputs from
reset (ABC, latch correspondence and induction), so at the block's outputs.
Mutant 30 holds the count of pin 32 of lane 0 at 0 outside reset and differs
at apb_prdata after a trace of 3,907 cycles from reset (one failing read of
that pin, then a read of PIN_COUNT_0_32), so it is a listed weakness of the
testbench. Not covered by the proof: the two clk_core edges after power-up
before the reset pipeline asserts.

Release bars
============

``signoff run CONFIG --release`` on the run's build, at commit ``e45ccdf``
(the figures recorded), both grades side by side at ``-j 7``:

::

    SIGNOFF PASS runnel_mbist: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF FAIL runnel_mbist_1300 (not signed off): 25 passed; failed: bench,
      coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
      levels, faults

The recorded figures held (28 of 28 and 35 of 35). At 1.3 GHz the release
bars do not allow the pending lost_read run to stand open, so the grade
fails them for that run alone.

What stays open
===============

The 1.3 GHz grade is not signed off until the testbench's HBM model takes
the bench's period. The write windows' margin (0.9 ps at SS) is further from
the aim of 8 ps than in release 1.1. The two release-bar runs ran side by
side, not one at a time.
