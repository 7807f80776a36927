===================================================
Run 20: implementation at 769 ps from the first run
===================================================

Release 2.0 builds the block again from RTL at the 1.3 GHz grade's period,
769 ps, with release 1.1's refresh rule in ``rtl/`` and the outline held to
the die's slot (111.456 x 222.480 um). Four layouts were built, each in a
build folder of its own (a1 to a4), from synthesis to GDS in about three
minutes each. The last of them is the layout of the release (run 21).

First synthesis
===============

Synthesis at 769 ps gave 50,391 cells, 14,672 of them registers, and
11,508.5 um2 (release 1.0: 49,661 cells at 888 ps). Its estimate missed only
the write-lane outputs, by 237 ps, as at 888 ps, because their window waits
for the forwarded clock that the tree builds. The fixed outline starts at
53.1% utilization.

Placement, ideal clocks
=======================

At detailed placement the failing setup paths at SS fell into these
classes (``scripts/path_classes.tcl``, placement parasitics, ideal clocks):

::

    Paths setup (slow corner, slack below 0 ps): 340 endpoints
       -99.3    144  reg u_wlane1.u_launch -> port port:wr1_data
       -88.9    144  reg u_wlane0.u_launch -> port port:wr0_data
       -85.1     24  reg u_wlane0.u_launch -> port port:wr0_cmd
       -60.0     24  reg u_wlane1.u_launch -> port port:wr1_cmd
       -28.1      3  reg u_seq -> reg u_seq
                     u_seq.issued$_DFF_P_/QN -> u_seq.queued_work[11]$_DFF_P_/D
        -2.0      1  reg u_rlane1.u_capture -> port port:scan_out

The write-lane classes are the windows, which the tree closes. The only
register class was the 13-bit count of queued work, a ripple of full adders,
28 ps short, which is within the 38 ps (5% of the period) set for routing.
Release 1.0's worst path, the 15-bit row adder of the address sweep, and
release 1.1's, refresh_postponed to refresh_blocked, did not fail.

One cause was tried in synthesis. Its estimate leaves out the constraints'
5% derate (``derate 0`` in its report), so a second synthesis (a2) was given
that derate. It made placement worse, not better: the row adder came back
at -54.5 ps and nine other register paths failed, down to -16.8 ps. The
change was taken back.

Clock tree, routing and the ECO stage
=====================================

After the tree, with propagated clocks and the constraints read again, no
endpoint failed setup at SS or hold at FF. Routing left no violation. The
ECO stage repaired one shift setup miss (-55.3 ps, 3 nets) and sized 120
window outputs. The table gives the stage's own figures after repair.

====================================== ============ ============ ============ ============
Figure (ps)                            a1           a3           a4           release 1.0
====================================== ============ ============ ============ ============
register setup, SS                     +21.1        +19.7        +18.2        +56.7 (888)
register hold, FF                      +5.9         +6.1         +6.1         +5.2
write window setup / hold, SS          +4.3 / +5.0  +5.0 / +5.0  +0.9 / +5.0  +4.7 / +5.0
write window setup / hold, FF          +7.0 / +13.5 +7.3 / +13.8 +4.6 / +13.9 +7.3
shift setup, SS                        +18.7        +5.3         +5.3         +11.5
====================================== ============ ============ ============ ============

The sign-off's timing checks on a1 at 1.3 GHz (slack, electrical, clocks)
passed: setup +4.2 ps (a write window), hold +5.1 ps.

Changes after the review
========================

The review of the grade (design review, rows G1 to G8) led to two changes,
built as a3: the 1.3 GHz constraints keep the specification's 445 ps on the
repair stream, and the synchronizer flops are SLVT. At 445 ps the repair
stream's outputs of a1 missed by 3.9 ps, and a3, built with it, meets it.
In a3 hold repair had put 11 of the 12 reset synchronizer flops back to RVT,
so a4 sets only the 20 flops of the crossing synchronizers to SLVT. A whole
sign-off of a3 at 1.3 GHz passed every layout and timing check (setup
+4.7 ps, hold +5.1 ps, IR 2.53%, power 57.3 mW) and failed only the
lost_read run of the testbench (below).

a4 is the release's layout. Its ECO stage sized the window outputs for a
hold side at +3.1 ps and left the setup side at +0.9 ps after routing again
(+4.7 ps before), where a3 ended at +5.0 on both. Sign-off's slack check on
a4 passed at both grades with setup +0.9 ps (a write window) and hold
+4.8 ps. The stage sizes with the wires before its own routing, and that
routing moved the margin by more than the sizing gained; this is listed
as open.

The worst register paths of the release layout at 769 ps, from an own timing
run on the sign-off's SS parasitics of a3, are release 1.0's row adder
(u_seq.u_sweep.segment_row[15], +23.1 ps) and release 1.1's refresh path
(u_seq.refresh_blocked, +32.0 ps).

Testbench at 769 ps
===================

The first bench runs at 769 ps printed 161.79 Gb/s for every sweep, which
the goals scale to 186.96 Gb/s against 187.2. The testbench's half period
of 384.5 ps rounded to 385 ps at a 1 ps precision, so the clocks ran at
770 ps. With the bench's timescale at 1ns/100fs every sweep prints
162.00 (187.2 Gb/s at 1.3 GHz).

lost_read fails at 769 ps on both lanes: "late words compared in 0 runs and
dropped in 4". The testbench's HBM model sets its own period_ns to 0.888 and
keeps it, so each read returns 1.155 times its latency in cycles, and the
late-word case (latencies 35 to 38 cycles against a timeout of 40) sends
every word after the timeout. The RTL is not at fault, and the run passes at
888 ps. The testbench is locked in this release, so the run stays in and is
listed in ``signoff/pending``; at 1.3 GHz it also stops the gate
simulations of that run, coverage and mutants, which are judged at 888 ps.

Not checked: the layouts a2 and a3 were not routed to sign-off at 1.125 GHz;
a4's whole sign-off is run 21.
