================================================
Run 23: release 2.1, make signoff at both grades
================================================

``make signoff`` ran on a clean clone of commit ``2a8e593``, placed beside
the locked limits, with only PATH and an empty HOME in its environment,
``SIGNOFF_RECORD=1`` and ``SIGNOFF_JOBS=14``. It built the 2.1 layout at
769 ps, with the spare cells and the ECO stage's in-place window sizing,
ran the own checks, the clock report and the hand-off views at both grades,
and the whole sign-off at 1.3 GHz and at 1.125 GHz on that layout. It took
1 h 23 min and ended with ``signoff: 12 passed, 0 failed``. A first start,
at commit ``42e9f31`` with the same layout inputs, was stopped by hand after
its own checks to try LVT spare cells. A second start, at commit
``6ac779d`` with those cells, stopped in the ECO stage (see Spare-cell
trials).

Sign-off
========

The sign-off's last lines at each grade:

::

    SIGNOFF PASS runnel_mbist_1300: 28 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults, record
    SIGNOFF PASS runnel_mbist: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Release 2.1 is signed off at both grades, every testbench run, gate
simulation, coverage and the mutants included at each. ``signoff/pending``
holds no row. The release bars follow below.

Testbench at 1.3 GHz
--------------------

Release 2.0's testbench failed lost_read at 769 ps, because its HBM3 model
counted read latency in units of 0.888 ns. Its output on release 2.0's RTL
at 769 ps:

::

    BENCH FAIL: 542773000 [lost_read] lane 0: late words compared in 0 runs and dropped in 4, the end of the run was missed
    BENCH FAIL: 542773000 [lost_read] lane 1: late words compared in 0 runs and dropped in 4, the end of the run was missed

The model now measures the period of clk_core and fails when it differs
from the testbench's setting. The late-word case now gives the same outcome
in cycles at both grades (769 ps shown; 888 ps prints the same outcomes):

::

    [lost_read] read latency 35 cycles: late word compared on lane 0, compared on lane 1
    [lost_read] read latency 36 cycles: late word compared on lane 0, compared on lane 1
    [lost_read] read latency 37 cycles: late word dropped on lane 0, compared on lane 1
    [lost_read] read latency 38 cycles: late word dropped on lane 0, dropped on lane 1
    [lost_read] lane 0: late words compared in 2 runs and dropped in 2
    [lost_read] lane 1: late words compared in 3 runs and dropped in 1

Every FIGURE line at 888 ps is as release 2.0 recorded it (pc_gbps and the
six sweeps 162.00 each, refresh on and off, traffic from 467.3 to 139,867.3
ns), and the logs of workload, resets, reset_min, log_overflow,
selftest_reset, fuse_reset and sweeps at 888 ps are byte for byte those of
release 2.0.

At 769 ps the testbench writes the timing registers with the values of
specification section 10.6 (TIMING0 0x11210E0E, TIMING1 0x00050A05, REFRESH
0x00D0004F) before the first run, as boot software of a 1.3 GHz die does.
The model checks each command spacing in ns against the device times that
the specification takes. The timing_reset case, at the end of the apb run,
runs at the reset values and expects the model's reports at 769 ps and none
at 888 ps:

::

    lane 0 HBM model: device tRCD: ACT3 to column command of sid 0 bank 0 12 cycles, 9.228 ns, device 10.656 ns
    [apb] lane 0: device reports at the reset values: tRCD 45 tRP 7 tRAS 20 tWR 29 tRTW 40 tWTR 35 tRRD 28 tRFC 4 REFI_PB 0
    [apb] REFI_PB of 80 cycles
    lane 0 HBM model: device REFI_PB: interval 80 cycles, 61.520 ns, device at most 60.938 ns

Testbench changes against release 2.0
-------------------------------------

The testbench was changed from the specification by authors who did not
write the RTL. No check was removed, loosened or given a longer timeout.
The changes are listed below, file by file.

======================== =============================================================
File                     Change and reason
======================== =============================================================
hbm_channel_model.sv     time base measured from clk_core and checked against
                         +period_ns, so that latency and timing checks count
                         cycles of the running clock; device-time checks in ns
                         beside every cycle check, for design review row G1
runnel_tb_pkg.sv         timing values of both grades (the reset values and
                         specification section 10.6) and their register words
runnel_mbist_tb.sv       grade chosen from +period_ns and the 1.3 GHz values
                         written at 769 ps; lost_read prints its late-word
                         outcomes; timing_reset case (row G1); every pin count
                         of both lanes read back in tsv_pin (mutant 30); time
                         precision 100 fs, so that 384.5 ps is exact; directed
                         cases that program values below the device on purpose
                         name those fields for the ns check
README.rst               time base, device figures, exempted fields, runs
======================== =============================================================

At 769 ps the directed case that closes rows at tRAS 30 and 31 runs at 35
and 36, and the refresh tie at tWTR 10 and tWR 26, the same times in ns.
At 888 ps every stimulus is as before.

Mutants
=======

At each grade the sign-off drew 30 mutants and caught 29 (20 of 20 in
control logic), with 99.3% of lines and 98.3% of branches covered. Mutant 30
(the count of pin 32 of lane 0 held at 0 outside reset) is now caught by
tsv_pin, which gives every pin of both lanes its own failure count and reads
all 72 counts back:

::

    BENCH FAIL: 80497300 [tsv_pin] PIN_COUNT_0_32 (0280) read 00000000, expected 00000021

(the mutant applied by hand at 888 ps; the same at 769 ps). Mutant 21 (the
chip enable of lane 0's odd log macro held at 1) survives. It shows only in
an APB read of the log answered during the self-test, whose data the
interface document (section 12) leaves undefined, so no test written from
the specification can catch it. ``make mutant-proof`` gives its verdicts
(about 10 minutes):

::

    mutant 21: differs (trace of 4183 cycles at port apb_prdata)
    mutant 21 with log reads held through the self-test: equivalent (ABC dprove, 4-step induction)

The second proof covers lane 0's logger, register window and allocator, the
self-test and the register file with every other input free, so every input
sequence that tells the two apart contains such a read. Mutant 8 stays
proved equivalent and mutant 30 differs, as in release 2.0.

Write windows and spare cells
=============================

The ECO stage sized the windows in place (run 22) and ended at:

::

    ECO func after slow: setup +25.2 ps (0 below +0.0), hold +19.8 ps (0 below +5.0), window setup +5.2 ps, window hold +4.9 ps
    ECO func after fast: setup +159.0 ps (0 below +0.0), hold +6.1 ps (0 below +5.0), window setup +7.5 ps, window hold +13.8 ps

The clock report gives the lanes at both corners:

::

    Lane: SS write 0 skew  -26.9 to   +8.1 ps, spread 35.0, margin  5.1 early and  4.9 late, against +/-40 ps
    Lane: SS write 1 skew  -27.0 to   +8.1 ps, spread 35.1, margin  5.0 early and  4.9 late, against +/-40 ps
    Lane: FF write 0 skew  -17.7 to   +5.5 ps, spread 23.2, margin 14.3 early and  7.5 late, against +/-40 ps
    Lane: FF write 1 skew  -18.2 to   +5.7 ps, spread 23.8, margin 13.8 early and  7.3 late, against +/-40 ps

The least margins, 4.9 ps at SS and 7.3 ps at FF, are back at release 1.0's
4.7 and 7.3 ps; the aim of 8 ps is not met (run 22 gives the reason).

The placement stage put 550 spare cells in 25 kits (500 logic cells, 1.0%
of the 50,291 cells of synthesis; 55.4 um2), and the final stage found them
all with their masters, places and orientations:

::

    Spares: 550 cells in 25 kits, 25 flops on clk_core, 50 tie nets, legalization moved a cell at most 1.98 um
    Spares: 550 cells with their masters, places and orientations
    PASS  scan_chains   8 chains of 85 to 2389 flops (at most 2400), one clock each; 14628 of 14697 flops chained, 44 synchronizer and 25 spare flops off

Register paths placed at SS were 17.4 ps short of the period, against
17.0 ps without spares, inside the 38 ps allowed before routing.

Spare-cell trials
=================

The review of the spare-cell plan (design review, rows P1 to P7) found the
kit short of what the fix of row W3 needs near the sequencer's closing-age
registers. A kit of 22 LVT logic cells with an XNOR2x1, a third AO22 and a
tie-high cell, with five more kits among the closing-age registers (30 kits,
750 cells), was built through the ECO stage in the working tree. Its
placement moved the pin column's cells enough that the ECO stage ended below
its 4.7 ps floor and failed:

::

    ECO func after slow: setup +29.3 ps (0 below +0.0), hold +21.2 ps (0 below +5.0), window setup +4.4 ps, window hold +5.0 ps
    ECO func after fast: setup +157.7 ps (0 below +0.0), hold +6.1 ps (0 below +5.0), window setup +7.6 ps, window hold +14.2 ps
    Error: eco.tcl, 683 ECO: misses left after repair: slow window setup +4.4 ps

The output was wr1_data[76] again (SS setup +4.41 ps, hold +7.57 ps before
the stage), whose inverter and port buffer have no size that gains in place.
Letting a resized cell move by up to 1 um, and then 3 um, along its row
found no better size either (+4.4 ps both times), so that change was not
kept. The trial kit was taken back. Only the threshold of the kit's logic
cells was kept: LVT and RVT cells of the kit have the same footprint and
pins, and the placed DEF with LVT spares equals the one with RVT spares but
for the 475 masters.

A second trial kept the kit and changed only the threshold of its logic
cells to LVT, whose footprints and pins equal the RVT cells'. The placed DEF
was equal but for the 475 masters, but the timing repair after the clock
tree took another course (1,129 buffers inserted against 1,145), and the ECO
stage ended below its floor again:

::

    ECO func after slow: setup +22.1 ps (0 below +0.0), hold +22.0 ps (0 below +5.0), window setup +3.7 ps, window hold +5.2 ps
    ECO func after fast: setup +158.5 ps (0 below +0.0), hold +5.7 ps (0 below +5.0), window setup +7.0 ps, window hold +13.9 ps

This was the run's second start (commit ``6ac779d``). The RVT kit was
restored (commit ``2a8e593``), and the run was started again from a clean
build. Review row P1 stays open.

Release bars
============

``signoff run CONFIG --release`` on the run's build, at commit
``8ca9f5c`` (the figures recorded), first at 1.3 GHz and then at
1.125 GHz, each with ``-j 14``:

::

    SIGNOFF PASS runnel_mbist_1300: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
    PASS  record       35 of 35 items passed
    SIGNOFF PASS runnel_mbist: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    PASS  record       28 of 28 items passed

Both grades pass the release bars with nothing open.

Release 2.0 against release 2.1
===============================

The table compares release 2.0 (run 21) with release 2.1 at both grades.
Timing and power come from the sign-off, skews and windows from ``make
clock-report``, shares and counts from ``make layout-figures``.
Throughputs are the testbench's FIGURE lines, accesses per cycle times 144
bits at 1.125 GHz; the 1.3 GHz column scales them by 1.3/1.125.

================================= ===================== ===================== =====================
Figure                            2.0 at 1.3 GHz        2.1 at 1.3 GHz        2.1 at 1.125 GHz
================================= ===================== ===================== =====================
sign-off                          OPEN, 24 passed       PASS, 28 passed       PASS, 28 passed
                                  (2.0 at 1.125 GHz:
                                  PASS, 28)
register setup, SS                +26.4 ps              +39.6 ps              +158.6 ps
register hold, FF                 +6.0 ps               +6.1 ps               +6.1 ps
shift setup SS, hold FF           +21.1, +6.0 ps        +16.1, +6.1 ps        (same shift mode)
write windows, SS, least          +0.9 ps (lane 1,      +4.9 ps (both lanes,  (same windows)
                                  late)                 late)
write windows, FF, least          +4.5 ps               +7.3 ps (lane 1,      (same windows)
                                                        late)
read windows, SS, accepted        -248 to +221 ps       -256 to +249 ps       -256 to +368 ps
read windows, FF, accepted        -101 to +528 ps       -100 to +538 ps       -100 to +657 ps
clk_core skew, insertion, SS      28.8, 220.9 ps        28.1, 216.0 ps        (same tree)
clk_core skew, insertion, FF      16.6, 139.6 ps        22.2, 137.1 ps        (same tree)
rclk0/1 skew, insertion, SS       5.7/3.7, 127/135 ps   6.5/5.9, 124/122 ps   (same tree)
IR drop VDD, VSS at SS            2.53%, 1.48%          2.53%, 1.48%          2.20%, 1.28%
power on the workload, SS         57.5 mW               57.8 mW               50.2 mW
SLVT share, utilization routed    7.7%, 56.4%           7.7%, 56.6%           (same layout)
cells at synthesis, after routing 50,291, 58,549        50,291, 59,041        (same layout)
spare cells, area                 none                  550 (500 logic),      (same layout)
                                                        55.4 um2
clk_core sinks                    11,981                12,006                (same tree)
pc_gbps and the six sweeps        187.2 Gb/s each       187.2 Gb/s each       162.00 each
coverage, lines and branches      not judged            99.3%, 98.3%          99.3%, 98.3%
mutants caught                    not judged            29 of 30, 20 of 20    29 of 30, 20 of 20
DRC, violations                   0                     0                     0
================================= ===================== ===================== =====================

The 25 more clk_core sinks are the spare flops. The register paths gained
13 ps at 1.3 GHz because the tree and repair took another course; the
closest is still the write word's background mix (u_seq.run_seed to
u_wlane0.word). Shift setup lost 5 ps on an APB input path
(apb_penable to u_apb.apb_pslverr) and keeps 16.1 ps.

Other checks
============

``drc`` with ``--seed 2`` and ``--seed 3`` (``-j 4``, each with its own
``--out``) ran on the GDS of the same layout, built in the working tree
from commit ``8b06279``, whose flow differs from ``2a8e593`` in no input of
the layout: its final DEF equals the release build's byte for byte, and
its GDS equals it with the date records of the library and cells set to
zero. Each ran the deck on 56 of the die's 276 windows and found no
violation; 23,033 and 23,278 markers lay in 13 and 14 rules that stock
blocks break too.

``make abstract-compare`` against release 1.0's hand-off set, and the same
script against release 2.0's (run 21's build), found the outline, every
pin's direction, use, layer and shape, and the pin order equal; the LEF is
byte for byte release 2.0's:

::

    Abstracts: runnel_mbist 111.456 x 222.48 um, 773 pins against 773; pin order 771 rows against 771
    Abstracts: pass, outline, every pin's direction, use, layer and shape, and the pin order are equal

``make eco-test`` on the release build failed at first: the planted 10 ps
hold margin was repaired on the router's old wires and ended at 9.8 ps on
two endpoints after rerouting, and the stage repaired registers only in its
first round. Commit ``8309407`` lets each later round repair such misses;
the hold case then ends at +10.0 ps. The window case still fails as it
must, and the test reads its miss in the message that the stage now ends
with (commit ``3b45b7a``). On this run's database the functional pass makes exactly the same
changes with that commit, and ``make gds`` from the final commit gives
the same final DEF (checked in a separate build).
