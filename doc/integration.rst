==============================
Runnel-MBIST integration notes
==============================

Runnel-MBIST (``runnel_mbist``) is one flat hardened block in ASAP7, which the
HBM logic die places sixteen times, one instance per channel. Its ports and
registers are defined in the Runnel-MBIST interface and its design in the
Runnel-MBIST specification. The die provides its clocks, resets and supply,
and joins its scan chains. The block has one level, so its flat timing at
sign-off is its own timing.

Release 3.1 is a full-layer revision of the block at the 1.3 GHz grade,
where clk_core, rclk0/1 and wclk0/1 run at 769 ps (specification, section
10), and the same layout serves the 1.125 GHz grade (888 ps), so one GDS
serves both grades. Its outline, pins, pin order, keep-out, clocks and modes
are those of releases 2.1 to 3.0, whose boundary was that of releases 1.0
to 2.0. It keeps every repair record sent exactly once across a core reset
and builds the receive FIFO with 6 entries. Section 10 gives what changes
for the die.

Every figure in these notes names the run that made it. Release 3.1's
figures come from run 27, ``make signoff`` on a clean checkout of commit
7dbfe3e, which built the layout from RTL to GDS, ran the project's own
checks, wrote the clock report and the hand-off set at both grades, and ran
the sign-off at each grade. Sections 8 and 10.2 give run 27's figures, and
sections 6, 7 and 10.3 release 3.0's of run 26, whose rules release 3.1
keeps. Figures elsewhere that name run 23 are release 2.1's, which later
runs did not restate here; the hand-off set of release 3.1 and its manifest
give the values of the release itself. Where a figure depends on the grade,
both are given.


1 Hand-off set
==============

1.1 Files
---------

``make views`` writes the hand-off set of the 1.3 GHz grade into
``build/views/``, and ``make views CHECK_GRADE=1125`` that of the 1.125 GHz
grade into ``build/grade_1125/views/`` (the make variable VIEWS_DIR moves
either). Both read the flow's one final layout in place and never start a
flow stage, and ``make signoff`` writes both. The files of the 1.3 GHz set
are listed below with their corner and mode and the step that makes each.
The 1.125 GHz set holds the same files, named ``runnel_mbist_1125`` in place
of ``runnel_mbist_1300``.

================================== ================================================= ====== ===== ======================================
File                               View                                              Corner Mode  Made by
================================== ================================================= ====== ===== ======================================
runnel_mbist_1300.gds              GDS, as streamed by the flow                                   copy of the final GDS
runnel_mbist_1300.lef              abstract, with pins, supply straps and keep-out                one session on the final database
runnel_mbist_1300.v                netlist, routed, without fill, decap and taps                  the same session
runnel_mbist_1300_physical.v       netlist, routed, with fill, decap, taps, supplies              the same session
runnel_mbist_1300_SS_func.lib      Liberty timing model                              SS     func  one session for each corner and mode
runnel_mbist_1300_SS_shift.lib     Liberty timing model                              SS     shift one session for each corner and mode
runnel_mbist_1300_TT_func.lib      Liberty timing model                              TT     func  one session for each corner and mode
runnel_mbist_1300_TT_shift.lib     Liberty timing model                              TT     shift one session for each corner and mode
runnel_mbist_1300_FF_func.lib      Liberty timing model                              FF     func  one session for each corner and mode
runnel_mbist_1300_FF_shift.lib     Liberty timing model                              FF     shift one session for each corner and mode
runnel_mbist_1300_SS.spef          parasitics                                        SS           one extraction session for each corner
runnel_mbist_1300_TT.spef          parasitics                                        TT           one extraction session for each corner
runnel_mbist_1300_FF.spef          parasitics                                        FF           one extraction session for each corner
runnel_mbist_1300_func.sdc         constraints, resolved on the routed block                func  one session for each mode, at SS
runnel_mbist_1300_shift.sdc        constraints, resolved on the routed block                shift one session for each mode, at SS
runnel_mbist_1300_pin_order.csv    pin order with pin centres                                     the pin check, from the abstract
runnel_mbist_1300_lane_skew_SS.rpt lane data-to-clock skew report                    SS     func  the clock report's script
runnel_mbist_1300_lane_skew_FF.rpt lane data-to-clock skew report                    FF     func  the clock report's script
runnel_mbist_1300_manifest.csv     manifest of the files above                                    written last, once every check passes
================================== ================================================= ====== ===== ======================================

The functional SDC and the lane skew reports are made from the constraints
of their grade (specification, section 10.1). The shift mode has one
constraints file for both grades, because the tester shifts at 5 ns at either
grade. In run 23 the GDS, the abstract, both netlists, the SPEF files and the
pin order of the two sets are equal byte for byte. The resolved shift SDCs and
the Liberty models differ only in their names and, in the TT functional
model, by less than 0.001 ps in the minimum period of rclk1, because the
period enters none of their arcs. The functional SDCs differ in the periods
and in the budgets that follow from them, and the lane skew reports in the
read windows (section 3.5).

1.2 How the set is made
-----------------------

The GDS is the flow's own stream of the final layout. The abstract and both
netlists come from one session on the final database. The abstract closes
every layer up to M7, and the threshold implant layers, over the whole
outline, so the die reaches the block only at its pins and crosses it on M8
and above. The blockages of the TSV keep-out are added to it as drawn, so the
die can find the keep-out (section 2.2). The netlist without physical cells
serves timing and simulation, and the physical netlist serves LVS at the die.

Each Liberty model is written in a session of its own, with only its corner's
libraries and SPEF loaded, because with several corners loaded the fast model
took the slow corner's clock-to-output. It is written from its mode's
constraints without set_driving_cell, which would otherwise count the driver
of the clock port into every arc. The models carry the constraints' derates
(5% early and late on cells and nets, 10% on the SRAM macros), so a die that
applies its own on-chip variation to the block counts it twice. Late times
stand in the plain timing groups and early times in the groups with an
sdf_cond.

The write windows are checked in the constraints as multicycle paths against
the forwarded clocks at the pins (specification, section 7.2). A timing model
cannot carry such a check, so the models give the arcs from clk_core to the
lane outputs and from clk_core to wclk0 and wclk1, and the lane skew reports
give the windows (section 3.4). The read windows are carried as setup and hold
of each rdL pin against rclkL.

The three SPEF files are equal, because the kit has one set of extraction
rules for every corner. The resolved SDCs hold each mode's constraints as the
timer reads them on the routed block. Every port budget is a plain number
against a -reference_pin (section 4.2), so the files need no procedure of the
sign-off command and can be read with the netlist and the kit's Liberty alone.
The lane skew reports are written by the script of ``make clock-report`` on
the same layout.

Before the manifest is written, every file is checked. The abstract's 771
signal pins are compared with the pin order and both netlists by name, edge,
order and layer, and the keep-out's blockages are looked up in it. Each
resolved SDC is read alone on the netlist with no warning and no unmatched
object. Each Liberty model's pins and arcs are compared with the netlist, and
the TT and FF models must be faster than the SS model of their mode on every
arc reported. The manifest gives each file's view, corner and mode, the
commit, the release and the command that made it, the layout file it came
from with the start of that file's checksum, and its SHA-256. In run 23 both
manifests list 18 files made at commit 2a8e593 for release 2.1, by ``make
CHECK_GRADE=1300 views`` and ``make CHECK_GRADE=1125 views``, every file from
the same final layout. ``make views-check-test`` shows every check failing on
a bad input.

To rebuild both sets without the sign-off, run ``make views`` and ``make views
CHECK_GRADE=1125`` after the flow's final stage.


2 Placement
===========

2.1 Outline and orientation
---------------------------

The block is 111.456 x 222.480 um (the SIZE of its LEF), with its long edge
west. Each instance is placed unrotated and unmirrored (R0), with its west
edge toward the PHY of its channel. Timing does not depend on the orientation,
but the pin order, the keep-out and the feed points of the die grid do. Other
orientations are not characterised, for the reasons below.

- MX keeps the keep-out in place, since it is centred at mid-height, but puts
  lane 0 on the north half, which reverses the bump order of the PHY against
  the pin order, and moves every feed point (section 5.1).
- MY and R180 put the lane pins on the east edge, away from the PHY, and the
  keep-out 30 um in from the east edge.
- R90 and R270 turn the gates of every cell, which the kit does not allow.

An instance in any orientation but R0 needs its own pin order and feed points
and a new static drop check.

The rows cover a core of 109.296 x 220.320 um. In run 23 they hold 59,041
logic cells, the 550 spare cells of section 2.5 among them, 7.7% of them SLVT
and 11.2% LVT, with 4,242 tap cells and the seven SRAM macros, at 56.6%
utilization (``make layout-figures``). Fill and decap cells take the rest of
the rows.

2.2 TSV keep-out
----------------

The channel's TSV field lies inside the block, under a keep-out that the die
integrator owns. It is 30 x 30 um, centred at mid-height, with its west side
30 um in from the west edge (specification, section 6.2). In the block's
coordinates it spans x from 30.000 to 60.000 um and y from 96.240 to
126.240 um, and the LEF holds it there as blockages on M1 to M5. The block
places no cell in it and routes nothing below M6 there, its power straps
included. Its M6 and M7 wires and straps cross it. Below M6 the keep-out
belongs to the die's TSV field.

2.3 Halo
--------

The block needs no halo outside its outline. Its cell rows stand 1.08 um
inside the outline on every side (specification, section 6.1), and only the
wires to its pins and the ends of its supply straps reach into that margin.
The die keeps room on M4 in front of the west and east edges to reach the
pins, and its own spacing rules apply at the outline.

2.4 Pins
--------

Every pin lies on M4, on the west or the east edge. The west edge carries the
630 lane pins in the bump order of the PHY (specification, section 6.4), lane
0 from the south corner north and lane 1 from the north corner south, as
mirror images about mid-height. The eight bits of a DQ pin (four write and
four read beats) stand together, and the wclk, rclk and rd_valid pins of a
lane stand at the middle of its half. The east edge carries the other 141
pins, from south to north: the scan pins in pairs, scan_en and test_mode, the
repair stream, the resets and clocks with clk_core at mid-height, and the APB
port. The spans of the pins are given below.

========== ===== ========================= ==========
Pins       Count y from south edge (um)    Pitch (um)
========== ===== ========================= ==========
lane 0     315   2.844 to 108.396          0.336
lane 1     315   114.108 to 219.612        0.336
east edge  141   75.612 to 169.692         0.672
========== ===== ========================= ==========

The lane pitch is seven M4 tracks on average. The pin order of the hand-off
set (``runnel_mbist_1300_pin_order.csv``) gives every pin, with the columns
below. It is written from the abstract and checked against the pin order that
the floorplan uses (``flow/pin_order.csv``, written by ``make pin-order``).

========== ==================================================================
Column     Content
========== ==================================================================
edge       west or east
order      position along the edge, from 0 at its south end
port       port name
lane       0 or 1 for a lane pin, empty otherwise
dq         DQ pin (0 to 35) of a lane data bit, empty otherwise
direction  input or output
layer      M4
x, y       pin centre in um from the block's south-west corner
========== ==================================================================


2.5 Spare cells
---------------

The block carries 550 spare cells for changes in the metal layers alone
(specification, section 6.5). They stand in 25 kits beside the control units,
ten of them in the march sequencer. Every kit holds the same 22 cells, named
after the kit (KIT below, such as ``spare_seq_3``): four INVx1 (``KIT_inv_0``
to ``KIT_inv_3``), three NAND2x1 (``KIT_nand2_0`` to ``KIT_nand2_2``), one
NAND3x1, AOI21x1 and AOI22x1 (``KIT_nand3_0``, ``KIT_aoi21_0``,
``KIT_aoi22_0``), two INVx2 (``KIT_invx2_0``, ``KIT_invx2_1``), two NOR2x1
(``KIT_nor2_0``, ``KIT_nor2_1``), one NOR3x1, OAI21x1 and OAI22x1
(``KIT_nor3_0``, ``KIT_oai21_0``, ``KIT_oai22_0``), two AO22x1 (``KIT_mux_0``,
``KIT_mux_1``), one DFFHQNx1 (``KIT_flop_0``) and two TIELOx1 (``KIT_tie_0``,
``KIT_tie_1``), all RVT. The inputs of the first ten logic cells hang on the
net ``KIT_tie_0_low`` and those of the last ten on ``KIT_tie_1_low``. Every
output is open, and the flop is clocked by a leaf of the clk_core tree.

The kits are listed below with the box of their cells in the block's
coordinates, as placed in run 23. Their cells are locked in place and carry
dont_touch, which a change clears on the cells and tie nets that it rewires
and sets again.

================ ================= ================== ==================
Kit              Unit              x (um)             y (um)
================ ================= ================== ==================
spare_seq_0      u_seq             44.604 to 48.492   77.220 to 78.840
spare_seq_1      u_seq             44.064 to 48.222   86.940 to 88.290
spare_seq_2      u_seq             49.302 to 53.082   93.960 to 95.040
spare_seq_3      u_seq             69.282 to 73.116   103.140 to 104.490
spare_seq_4      u_seq             60.264 to 64.098   121.770 to 123.120
spare_seq_5      u_seq             44.388 to 48.168   143.370 to 144.990
spare_seq_6      u_seq             44.226 to 47.898   154.440 to 155.520
spare_seq_7      u_seq             43.092 to 47.250   165.240 to 166.590
spare_seq_8      u_seq             42.336 to 46.224   183.870 to 185.220
spare_seq_9      u_seq             45.738 to 49.464   197.370 to 198.720
spare_regs_0     u_regs            77.868 to 81.432   116.640 to 117.990
spare_selftest_0 u_selftest        87.588 to 91.314   98.550 to 99.900
spare_fuse_0     u_fuse            87.966 to 91.584   94.230 to 95.580
spare_prog_arb_0 u_prog_arb        89.694 to 93.690   107.730 to 109.080
spare_apb_0      u_apb             92.556 to 96.120   122.580 to 124.200
spare_alloc0_0   u_rlane0.u_alloc  100.386 to 104.004 20.250 to 21.870
spare_alloc0_1   u_rlane0.u_alloc  93.420 to 95.634   31.590 to 34.290
spare_alloc0_2   u_rlane0.u_alloc  54.702 to 58.374   47.790 to 49.140
spare_alloc1_0   u_rlane1.u_alloc  90.126 to 93.906   129.060 to 130.410
spare_alloc1_1   u_rlane1.u_alloc  89.694 to 93.474   135.540 to 136.620
spare_alloc1_2   u_rlane1.u_alloc  84.942 to 88.614   144.990 to 146.340
spare_logger0_0  u_rlane0.u_logger 57.348 to 60.048   50.760 to 52.920
spare_logger1_0  u_rlane1.u_logger 56.484 to 60.048   170.910 to 172.530
spare_window0_0  u_rlane0.u_window 91.692 to 95.688   69.390 to 70.740
spare_window1_0  u_rlane1.u_window 91.260 to 94.770   170.100 to 171.450
================ ================= ================== ==================

The places hold for the layout that they were taken from, and the placement
log of every build lists them again (lines ``Spare kit``). The spare flops are
not scan flops and stay outside the scan chains. A change that uses spares is
made on the routed database of the block, which is then signed off again, and
the spares keep their names.


3 Clocks
========

3.1 Clocks at the ports
-----------------------

The die provides clk_core from its PLL at the period T of the grade, 769 ps
at 1.3 GHz or 888 ps at 1.125 GHz, pclk at 10 ns, asynchronous to the other
clocks, and rclk0/1 from the PHY at the frequency of clk_core and any
constant phase (interface, section 2). rclk0 and rclk1 must run whenever
clk_core runs, resets included. wclk0 and wclk1 are outputs, clk_core
forwarded with each write lane through a clock gate held enabled. They run
from the second rising edge of clk_core after power-up and through every
reset, so the PHY can rely on them whenever clk_core runs.

The PHY's round trip, from a read at wrL_cmd to its word at rdL_valid, is
counted in clk_core cycles (interface, section 2). Full read rate needs at
most 50 cycles, which is 38.5 ns at 1.3 GHz and 44.4 ns at 1.125 GHz, and
every read must return in less than 240 cycles (185 ns and 213 ns). The die
must check its PHY's round trip in cycles at the grade in use, because a PHY
that keeps the same latency in ns takes more cycles at 1.3 GHz (Runnel-MBIST
design review, row G4).

3.2 Insertion and skew
----------------------

The die balances clk_core at the clk_core pins of the sixteen instances. Every
instance adds the same tree, whose arrivals from the clock pin to every sink
are given below, late and early with the 5% derate, together with those of
the read clocks. The figures are from ``make clock-report`` on the layout of
run 23. The period does not enter them, and the report at 1.125 GHz gave the
same figures. The specification holds each tree to 80 ps of skew and 350 ps
of insertion at both corners (specification, section 4.1).

======== ====== ======= ====== ========= ======== ======== =========
Clock    Corner Arrival Sinks  Mean (ps) Min (ps) Max (ps) Skew (ps)
======== ====== ======= ====== ========= ======== ======== =========
clk_core SS     late    12,006 216.0     205.5    233.6    28.1
clk_core SS     early   12,006 186.8     180.6    202.0    21.4
clk_core FF     late    12,006 137.1     131.9    154.1    22.2
clk_core FF     early   12,006 119.4     114.2    133.1    18.9
rclk0    SS     late    1,305  123.7     120.8    127.3    6.5
rclk0    SS     early   1,305  104.6     101.9    109.4    7.5
rclk0    FF     late    1,305  76.7      74.1     79.7     5.6
rclk0    FF     early   1,305  65.6      63.2     69.2     6.0
rclk1    SS     late    1,305  121.6     119.6    125.5    5.9
rclk1    SS     early   1,305  101.7     99.9     105.6    5.8
rclk1    FF     late    1,305  71.7      68.1     74.8     6.7
rclk1    FF     early   1,305  60.5      58.6     63.4     4.7
======== ====== ======= ====== ========= ======== ======== =========

The sinks of clk_core include the 336 write launch flops, the 25 spare flops
and the seven SRAM clock pins. The mean late insertion of clk_core at SS is
8.4 ps longer than release 1.0's 207.6 ps (run 18) and 4.9 ps shorter than
release 2.0's (section 10.5), so a die that balanced clk_core for an earlier
release must balance it again. The port budgets count from the mean arrival at
the port registers, which the sign-off measures on its own (section 4.2). A
die register that exchanges data with the block on clk_core, such as the fuse
controller's, is best clocked near that arrival.

3.3 Read and write clocks
-------------------------

rclk and wclk are timed port to port, each against the data of its own lane at
the block's pins, and never against clk_core at the die.

The PHY launches rdL_data and rdL_valid with rclkL, and the read window of
section 3.5 counts from the rclk edge at the block's rclk pin, with the rclk
tree inside the block included. The die matches the routes of each lane's
data and rclk between the PHY and the block. It has no timing between rclk
and clk_core, which meet only in the receive FIFO.

wclkL leaves the block at its own pin. The Liberty models hold it as an arc
from clk_core to wclkL, and the resolved SDCs as a generated clock on the
wclkL port. The delay from the clk_core pin to each wclk pin is given below,
early and late with the derate, from the lane skew reports of run 23. It is
the same at both grades.

====== ==== ========== ==========
Corner Lane Early (ps) Late (ps)
====== ==== ========== ==========
SS     0    271.1      310.6
SS     1    276.4      320.5
FF     0    172.7      196.7
FF     1    178.3      205.0
====== ==== ========== ==========

A PHY that relates wclk to its own copy of clk_core must allow for this delay.
Between the block and the PHY the die matches the routes of each lane's 168
outputs and its wclk, so that the window of section 3.4 holds at the PHY.

3.4 Write windows
-----------------

Each of the 168 outputs of lane L must lie within +/-40 ps of the rising edge
of wclkL at the pins, at both corners and both grades (interface, section 2).
After 27 ps of setup and 8 ps of hold uncertainty, the skew of an output to
its wclk (data less wclk, with the credit of their shared tree) must lie
between -32 and +13 ps. Setup and hold are both checked on the launching
edge, so the period does not enter the window and the margins below hold at
both grades (specification, section 10.3).

Each lane has a clock driver of its own, the spine driver, on a branch of the
clk_core tree. Eight segment buffers below it clock the lane's 168 launch
flops and its forwarding cell, a clock gate held enabled. Behind the gate a
chain of three buffers and a port buffer carry wclkL to its pin
(specification, section 7.2). These cells are SLVT and are kept from timing
repair. They are listed below as found in the routed netlist of run 23.

=============== ====================== ======================
Cell            Lane 0                 Lane 1
=============== ====================== ======================
spine driver    BUFx24                 BUFx24
segment buffers 8 x BUFx12             8 x BUFx12
forwarding cell ICGx2                  ICGx2
chain           BUFx3, BUFx3, BUFx3    BUFx4f, BUFx4f, BUFx6f
port buffer     BUFx3                  BUFx5
=============== ====================== ======================

Each output is driven from its launch flop through an inverter and a port
buffer. These two cells are sized one by one on the routed layout, to the
drive and threshold that give the output the most margin at SS and FF, but
only to a size that fits where the cell stands (specification, section 7.2).
In run 23 the ECO stage resized 274 inverters and four port buffers. Four
outputs have a BUFx12f port buffer (wr0_data[108], wr1_cmd[2] and [23], and
wr1_data[35]) and the others BUFx6f. The outputs of a lane therefore respond
differently to load, and the die must load the pins of a lane alike
(section 3.6).

The figures below are from the lane skew reports of run 23, which give
every output on both edges. The margins are those to the window after
uncertainty. Those to the bare +/-40 ps are 8 ps larger early and 27 ps
larger late.

====== ==== ========================= ========================== =========== ================= ================
Corner Lane Lowest skew (ps)          Highest skew (ps)          Spread (ps) Early margin (ps) Late margin (ps)
====== ==== ========================= ========================== =========== ================= ================
SS     0    -26.9, wr0_data[45] fall  +8.1, wr0_data[23] rise    35.0        5.1               4.9
SS     1    -27.0, wr1_data[46] fall  +8.1, wr1_data[107] rise   35.1        5.0               4.9
FF     0    -17.7, wr0_data[51] rise  +5.5, wr0_data[108] fall   23.2        14.3              7.5
FF     1    -18.2, wr1_data[91] rise  +5.7, wr1_data[35] fall    23.8        13.8              7.3
====== ==== ========================= ========================== =========== ================= ================

At SS the least margin is 4.9 ps, late in both lanes, and the least early
margin is 5.0 ps in lane 1. At FF the least margin is 7.3 ps in lane 1 and
7.5 ps in lane 0, both late. By the ECO stage's own timing in run 23 the
least margins at SS were 2.2 ps early and 4.9 ps late before the stage, and
4.9 ps early and 5.2 ps late after it. Because the stage keeps every sized
cell in its place, routing the outputs again no longer takes back what the
sizing gained, as it did in release 2.0 (runs, run 22). The sign-off of
run 23 read the same least margins at both grades, as output setup on
wr0_data[23] and output hold on wr1_data[46] at SS (4.9 and 5.0 ps), and as
output setup on wr1_data[35] and output hold on wr1_data[91] at FF (7.3 and
13.8 ps).

3.5 Read windows
----------------

The PHY launches data and rclk on one edge. The data arrives within +/-60 ps
of rclk at the block's pins and is captured on the next edge (interface,
section 2). The lane skew reports give, for every input and edge, the range of
arrival at the pin, counted from the rclk edge at its pin, within which the
capture flop meets hold and meets setup on the next edge, with the uncertainty
and the flop's own times. A lane's range is that of its worst inputs, and it
must reach from -60 to +60 ps. The earliest arrival does not depend on the
period, and the latest is 119 ps later at 888 ps than at 769 ps. The figures
below are from the reports of run 23 at both grades.

====== ==== ========================== ========================== ============ ============ ============ ============
Corner Lane Earliest (ps)              Latest (ps), 769 ps        Latest (ps), Early margin Late margin  Late margin
                                                                  888 ps       (ps)         (ps), 769 ps (ps), 888 ps
====== ==== ========================== ========================== ============ ============ ============ ============
SS     0    -256.1, rd0_data[25] rise  +249.2, rd0_data[112] fall +368.2       196.1        189.2        308.2
SS     1    -242.5, rd1_data[101] rise +261.0, rd1_data[118] fall +380.0       182.5        201.0        320.0
FF     0    -100.4, rd0_data[25] rise  +538.4, rd0_data[112] fall +657.4       40.4         478.4        597.4
FF     1    -96.6, rd1_data[64] rise   +540.1, rd1_data[118] fall +659.1       36.6         480.1        599.1
====== ==== ========================== ========================== ============ ============ ============ ============

The least margin, 36.6 ps for hold at FF in lane 1, is set by the delay cells
on the capture inputs (specification, section 7.3) and is the same at both
grades.

3.6 Loads on the lanes
----------------------

The windows, like every timing figure in these notes, were computed with
every input driven by BUFx4_ASAP7_75t_R and every output loaded with 10 fF,
the port conditions of the interface (section 1) and of the sign-off's limits.
The die's route from the west edge to the PHY must load the pins of each lane
alike and close to 10 fF, within the limits given below, or the die must time
the lanes again with its own loads. The Liberty models give every lane arc
against load, so a die timing run with a generated clock on each wclkL pin
and the PHY's window as output delays recomputes the write margins.

Added load moves wclk more than its data, because the wclk port buffers
(BUFx3 and BUFx5) are weaker than those of the outputs. The functional models
of run 23 give the delays below for each fF of load added to 10 fF, by linear
interpolation in their tables between 10 and 20 fF. wclk is given for its
rising edge, against which the windows are judged. The models of the two
grades are equal in these arcs.

====== ================= ============ ============
Corner Pins              Rise (ps/fF) Fall (ps/fF)
====== ================= ============ ============
SS     wclk0             1.47
SS     wclk1             0.92
SS     wr0_data, wr0_cmd 0.42 to 0.77 0.38 to 0.62
SS     wr1_data, wr1_cmd 0.42 to 0.77 0.38 to 0.64
FF     wclk0             0.73
FF     wclk1             0.47
FF     wr0_data, wr0_cmd 0.25 to 0.40 0.22 to 0.38
FF     wr1_data, wr1_cmd 0.25 to 0.40 0.22 to 0.38
====== ================= ============ ============

The lowest figures of each lane are those of its outputs with a BUFx12f port
buffer. Because the cells differ from pin to pin and between the edges, a
load other than 10 fF also moves the outputs of a lane apart, at SS by up to
1.9 ps for 5 fF in either lane.

To first order, the changes of load below each take up the least write
margin of a lane at SS, counted from 10 fF on every pin, with the figures
above and the skew of every output and edge in the lane skew reports.

==================================== =========== ============
Pins whose load changes              Lane 0 (fF) Lane 1 (fF)
==================================== =========== ============
every pin of the lane, wclk included +5.6, -5.0  +11.3, -10.0
the data pins alone                  +6.4, -7.2  +6.4, -7.1
wclk alone                           +3.5, -3.3  +5.4, -5.4
==================================== =========== ============

Both lanes keep about 5 ps at SS. Lane 0 is the tighter one, because wclk0
moves by 1.47 ps for each added fF and wclk1 by only 0.92 ps. wclk0 must match
the load of its lane's outputs within about 3 fF, and wclk1 within about 5 fF.
The load of every pin of lane 0 together may move by about 5 fF from 10 fF,
and that of lane 1 by about 10 fF. At FF the least of these changes is 10.3 fF
(wclk0 alone, less load). The read windows leave far more room (section 3.5).

The edges at the wclk pins also slow down with load. The sign-off holds the
clock slew to 60 ps at TT (specification, section 7.2). By the same
interpolation in the models of run 23, the rising edge reaches 60 ps at wclk0
from about 16 fF at SS and 24 fF at TT, and at wclk1 from about 26 fF at SS
and 38 fF at TT. At 10 fF it is 38.6 ps (wclk0) and 27.1 ps (wclk1) at SS,
and the falling edges are faster. Within the load limits above, both wclk
pins therefore stay below 60 ps at SS.


4 Constraints and port budgets
==============================

4.1 Conditions at the pins
--------------------------

The block is closed in two modes (specification, section 4.2). The functional
mode holds scan_en and test_mode at 0, and the shift mode holds both at 1 and
runs every clock port at 5 ns. The die's own constraints must give each block
port the conditions below, with which the block is closed at both grades.

=================== ===================================================== =========
Ports               Condition at the block pins                           Interface
=================== ===================================================== =========
inputs              driven by BUFx4_ASAP7_75t_R                           section 1
outputs             10 fF of load                                         section 1
wrL_data, wrL_cmd   within +/-40 ps of wclkL, at both corners             section 2
rdL_data, rdL_valid within +/-60 ps of rclkL, captured on the next edge   section 2
APB                 4.5 ns of input and output delay, pclk                section 2
repair stream       445 ps of input and output delay, clk_core            section 2
=================== ===================================================== =========

The repair stream keeps 445 ps at 1.3 GHz as at 1.125 GHz, more than half the
769 ps period, so the die's fuse controller has the same time at either grade
(specification, section 10.2). The scan ports, and the lane ports in shift,
have budgets that the block sets, because neither document defines one. Each
gets half a period of its clock. In the functional mode that is 384.5 ps at
1.3 GHz and 444 ps at 1.125 GHz for chains 0 to 6, and 5 ns for chain 7 on
pclk. In shift every scan and lane port gets 2.5 ns at either grade.

4.2 APB and repair stream budgets
---------------------------------

The APB and repair stream budgets count from the mean clock arrival at the
block's registers, not from the clock pin (interface, section 2). The block's
own constraints take that arrival from a procedure of the sign-off command.
The resolved SDCs of the hand-off set give it as plain numbers. Each budget is
a set_input_delay or set_output_delay of 4500 ps or 445 ps with a
-reference_pin on the clock pin of the register whose arrival lies nearest the
mean of the built tree at SS. Those registers, and the mean arrivals that the
sign-off measured over the port registers in run 23, are given below. They
are the same at both grades.

======== ===================== ===================================================== ======= ======= =======
Clock    Budget                Reference pin                                         SS (ps) TT (ps) FF (ps)
======== ===================== ===================================================== ======= ======= =======
pclk     APB, 4.5 ns           ``u_apb.apb_prdata[15]$_DFF_P_/CLK``                  61.7    46.2    37.9
clk_core repair stream, 445 ps ``u_rlane1.u_checker.record[45]$_DFF_P_/CLK``         201.4   153.9   128.3
======== ===================== ===================================================== ======= ======= =======

The Liberty models hold the same paths from the clock pins, with the block's
tree inside, so a die that times the block by its models needs no reference
pin. Inside the block, the budgets leave the slack below, the least over the
ports of each group in the functional mode, setup at SS and hold at FF, from
the sign-off of run 23 at each grade. Hold does not depend on the period, and
the APB budgets are on pclk, so only the setup of the repair stream differs
between the grades, by the 119 ps between their periods.

============= ========= ================ =============== ================= ================
Ports         Grade     Input setup (ps) Input hold (ps) Output setup (ps) Output hold (ps)
============= ========= ================ =============== ================= ================
APB           both      5,016            10.5            5,231             66.9
repair stream 1.3 GHz   50.0             22.6            72.7              63.6
repair stream 1.125 GHz 169.0            22.6            191.7             63.6
============= ========= ================ =============== ================= ================


5 Power and die grid
====================

5.1 Supply and feed points
--------------------------

The block has one VDD and one VSS. Its supply pins are its M7 straps, ten for
each rail at a pitch of 10.816 um, which run the height of the block from y =
1.071 to 221.409 um. The die grid above is taken as M8 straps that feed each
rail where they cross the M7 straps of its net (specification, section 8).
The M8 straps run east-west, VDD and VSS alternating, with each rail at a
pitch of 20 um. The first VDD strap lies 5 um above the block's south edge and
each VSS strap 10 um above a VDD strap. Every M8 strap crosses all ten M7
straps of its net, and each crossing is one feed point. The straps and feed
points of each rail are given below.

====== ============================= ============================= ===========
Rail   M8 straps (y from south edge) M7 straps (x from west edge)  Feed points
====== ============================= ============================= ===========
VDD    5 to 205 um, 11 straps        8.488 to 105.832 um, 10       110
VSS    15 to 215 um, 11 straps       3.080 to 100.424 um, 10       110
====== ============================= ============================= ===========

The die grid must give every instance these straps, or a denser grid that
contains them, so each instance's south edge lies 5 um below a VDD strap of
the die. Any other grid needs new feed points and a new static drop check.
The feed points stand in ``signoff/feed_points.toml``, which
``scripts/feed_points.py`` writes from the routed DEF for the pitch and
offsets above. Its ``--check`` option fails when the file no longer matches
the layout, and it passed on the layout of run 23.

5.2 Static drop and the block's share
-------------------------------------

The static drops of the die grid and of the block add, so the die's budget is
shared between them. The block's share is 3% of the supply on each rail
(18.9 mV at 0.63 V), counted from its feed points (specification, section 8).
Sign-off measures it at SS, with ideal supplies at the 110 feed points of each
rail and the activity of the workload run at the grade's period. The figures
of run 23 are given below.

========= ==== ========= ========= ===================================================
Grade     Rail Drop (mV) Drop (%)  Worst point (x, y in um)
========= ==== ========= ========= ===================================================
1.3 GHz   VDD  16.0      2.53 of 3 ``u_prog.u_macro`` (101.005, 115.440)
1.3 GHz   VSS  9.3       1.48 of 3 ``u_rlane0.u_alloc.u_map.u_macro`` (87.124, 22.944)
1.125 GHz VDD  13.9      2.20 of 3 ``u_prog.u_macro`` (101.005, 115.440)
1.125 GHz VSS  8.1       1.28 of 3 ``u_rlane0.u_alloc.u_map.u_macro`` (87.124, 22.944)
========= ==== ========= ========= ===================================================

The die grid's own drop, from its bumps to the feed points of every instance,
must therefore stay within the die's total budget less 3% on each rail. Each
instance draws about 92 mA on the workload at SS at 1.3 GHz and 80 mA at
1.125 GHz (the power of section 9 at 0.63 V). Both the current and the drop
rest on the macro power of section 9, which is an estimate.


6 Resets
========

Both resets are asserted asynchronously and released synchronously inside the
block, alone or together (interface, section 11.1). Each must stay low for at
least the time below, with every clock running, rclk0/1 and pclk included,
because each domain is cleared on its own clock (specification, section 5.2).
The lengths are the same at both grades.

=========== ============================================= ========================
Reset       Clears                                        Minimum low time
=========== ============================================= ========================
rst_core_n  clk_core, rclk0 and rclk1 logic, and the pclk 80 ns (8 pclk periods)
            side's view of the core reset
presetn     pclk logic of the APB bridge                  40 ns (4 pclk periods)
=========== ============================================= ========================

The reset pins are timed against no clock. Inside the block their paths are
bounded by one core period (769 ps or 888 ps) in the functional mode and one
shift period (5 ns) in shift, clock latency aside, with no removal check,
because every release is taken again by a synchronizer. fuse_valid and
fuse_data are flop outputs, so the Liberty models have no arc from rst_core_n
to them. fuse_valid can stay 1 for two clk_core edges after rst_core_n falls,
and a record offered before then and taken at either edge is marked sent
(interface, section 11.2).

After rst_core_n rises, the block is busy while it drains its receive FIFOs
for 255 cycles and rebuilds its used-spare counts from the repair maps
(interface, section 11.2). A core reset returns all registers to their reset
values, FUSE_ENABLE and the timing registers included, and keeps the program
store, the logs and the repair maps. The timing registers reset to cycle
counts of the 1.125 GHz grade, and the block cannot tell its grade from its
pins. Software follows the steps below after power-up.

1. Hold fuse_ready at 0, or the fuse controller in reset, until rst_core_n has
   been low for two clk_core edges. Release presetn and rst_core_n after their
   minimum lengths.
2. Read STATUS until busy is 0. A transfer that starts within 6 pclk cycles of
   the release may end with PSLVERR, which counts as busy.
3. Write CONTROL.clear_maps, because the map contents are random at power-up,
   and wait again for busy to be 0.
4. Set FUSE_ENABLE, and not before the maps are cleared.
5. Write REFRESH with the REFpb spacing that the stack's data sheet gives,
   in cycles of clk_core rounded up, in tRREFD (bits 31 to 26). At 1.3 GHz,
   write TIMING0, TIMING1 and REFRESH with the values of the table below,
   tRREFD included.
6. Load the program and the run settings, and write CONTROL.start. A later
   start also waits for busy to be 0.

Step 5 is a rule for the die's boot software (Runnel-MBIST design review, row
G1). At the reset values a run at 1.3 GHz gives the DRAM 13% less time than
its timings need, so good rows fail and repairs are sent for them. The words
below hold the field values of the specification (section 10.6) with
tRREFD at 0. At 1.125 GHz they are the reset values. The REFRESH word written
is the table's word with the stack's tRREFD in bits 31 to 26, at either grade
(Runnel-MBIST design review, row H3).

======== =========== =========== ===========================================================
Register 1.125 GHz   1.3 GHz     Fields at 1.3 GHz
======== =========== =========== ===========================================================
TIMING0  0x0E1C0C0C  0x11210E0E  tRCD 14, tRP 14, tRAS 33, tWR 17
TIMING1  0x00040804  0x00050A05  tRTW 5, tWTR 10, tRRD 5
REFRESH  0x00B40044  0x00D0004F  REFI_PB 79, tRFC 208
======== =========== =========== ===========================================================

After a later core reset, software repeats steps 2, 4 and 5, writes again the
run settings that differ from their reset values, and then starts. The maps
are not cleared then, because they hold the repairs of earlier runs.

The block refuses a run whose refresh settings lie outside the range of
interface section 4.2.1: REFI_PB below tRP + 3, tRFC above 16 x REFI_PB, or
tRREFD more than a third of REFI_PB, unless REFI_PB is 0. Such a run ends at once with
STATUS.done and STATUS.bad_refresh, sends no command and runs no self-test.
Software checks bad_refresh after every run. The lateness bound of the
block's refresh also needs two conditions on the program (interface, section
4.2.2). The time U from an activate until its bank index is closed again,
plus 64 REFpb spacings, must stay within 64 x REFI_PB cycles, 4,352 cycles at
the reset values. A program with up to four operations over 64 columns meets
it at the reset timing values (U = 1,842 over 16 bank indexes). A box whose
sweep returns to a bank index as soon as it closes, as a box of few bank
indexes does, adds a term X to the bound and must also keep H x Y within
64 x REFI_PB cycles. Every value that the stack's
data sheet gives at either grade lies far inside the range, with tRFC at
about 2.6 x REFI_PB.

Software reads the block's revision from REVISION (interface, section 9.1),
0x0301 for release 3.1 and 0x0300 for release 3.0. Releases before 3.0 have
no such register, and an APB
read of address 0x0014 on them ends with PSLVERR.


7 Stack refresh
===============

The block refreshes the stack only during its own runs (interface, section
4.2). Each run starts a new round of per-bank refreshes at its first PREA, in
which every pair is refreshed once, in an order that follows the sweep, and
stops when the program has reached END, or the run has stopped early, and
no row is open. Refreshes still outstanding then are not sent. The
die's memory controller must therefore refresh the stack between runs. The
block's refresh has stopped by the time STATUS.done is set (interface,
section 3), which is when the controller can take over. Its last REFpb can
come within tRFC of STATUS.done, so the controller waits tRFC, at the run's
value, after STATUS.done before it activates or refreshes a bank. The same
wait applies after a core reset that cut a run short. The block's own next
run meets no such REFpb, because its self-test takes about 2,560 cycles
before the first PREA, more than the largest tRFC of 1,023. REFI_PB = 0
turns the block's refresh off.

The refresh order follows the sweep, so the controller cannot tell which
pairs a run refreshed. After a run that was cut short or did not last as long
as given below, it must take every pair as last refreshed when the run
started. After a full run, no pair's last refresh lies further back than the
gap of interface section 4.2.2, below 128 x REFI_PB plus the lateness bound.

A run is sure to refresh every pair when it lasts at least 87 x REFI_PB + W +
X + d - 1 cycles from its first PREA, with d = max(tRREFD, 1) (interface, section
4.2.2). Shorter runs can refresh
every pair too (section 7.1), but the controller cannot count on it. For a single-read
element over 16 bank indexes and 64 columns, where X is 0, that is 6,753
cycles at 1.125 GHz with the reset values (W = 837) and
7,830 cycles at 1.3 GHz with the values of section 6 (W = 957), 6.0 us at
either grade (specification, section 10.6), with tRREFD of 0 or 1, and
tRREFD - 1 cycles more with a spacing. The controller must make up the
pairs that a shorter run leaves out, and must hand over a stack in which
every pair can wait that long for its next refresh.

Release 3.0 keeps a spacing of tRREFD cycles from every REFpb to the next
REFpb and to the next ACT1 (interface, section 4.3). At its reset value of 0,
REFpbs to different banks can follow in consecutive cycles, as in every
earlier release, when a PAUSE count or the limit sends the outstanding ones,
so software must write the stack's value (section 6, step 5). A stack that
needs a spacing is not served by releases before 3.0 (Runnel-MBIST design
review, row E4).

In release 3.0 a PAUSE count of more than tRFC cycles sends the refreshes
that the sweep left outstanding, one every max(tRREFD, 1) cycles, and then
each later refresh when it falls due, until tRFC cycles before the count ends
(interface, section 4.2.3). With a large spacing the count catches up only
when it lasts long enough, about 550 cycles for 17 outstanding refreshes at
tRREFD = 22 and REFI_PB = 68. The sweep after the PAUSE runs at one access per
cycle as after any element. In release 2.1 a PAUSE lets the outstanding
refreshes climb to the limit of 24, so that they go about 23 x REFI_PB cycles
after they fall due, 1,564 cycles at 1.125 GHz and 1,817 cycles at 1.3 GHz
(1.4 us at either grade), within the lateness bound of interface section
4.2.2 (Runnel-MBIST design review, row W3).

7.1 Release 2.2
---------------

This section describes release 2.2, which release 3.0 replaces.

Release 2.2 changes the layout of release 2.1 in the metal layers alone, to
fix design review row W3. It keeps release 2.1's abstract and pin order, and
its ID register reads the same (interface, section 9.1), so software cannot
tell the two releases apart from the block. A controller that serves dies of
both releases must follow release 2.1 unless it knows which one it has.

The two GDS files hold the same placed cells and differ only in the shapes of
M1 to M7 and V1 to V6, measured layer by layer by ``make eco-layers`` (run
24). The new nets run on M2 to M4. The three tie nets that gave up spare
inputs and the two old nets that gave up loads to the change were routed
again, which moved some of their segments on M1 to M7. V7, M8, V8 and M9, the base layers and the pin shapes are as in
release 2.1, so the change needs new masks for M1 to M7 and V1 to V6. The
hand-off set is made again for release 2.2 at both grades. Its LEF abstract
and pin order equal release 2.1's byte for byte (``make abstract-compare``),
while the netlists, SPEF, Liberty models and GDS change. The 16 marks now
capture the PAUSE term, so scan patterns made from release 2.1's netlist
fail on release 2.2 and must be made again from its own.

The change is to refresh during a PAUSE. When the PAUSE count starts, every
bank index is released (interface, section 4.2), so the refreshes that the
sweep left outstanding are sent one per cycle within tRP + tWR cycles plus
one cycle for each of them, and every later refresh of the count is sent in
the cycle in which it falls due. A PAUSE therefore no longer lets refreshes
fall up to 23 intervals behind. In the reference model a lap over the 16 bank
indexes followed by a PAUSE until END at 256 intervals keeps at most one
refresh outstanding during the PAUSE and sends none of its refreshes late,
at the reset values, at REFI_PB 34 and 48 and at the 1.3 GHz values. A sweep
that runs without a PAUSE is refreshed as in release 2.1.

The rule for short runs above still holds for every run. A run whose program
ends with a PAUSE is refreshed fully sooner in release 2.2, once REFpb number
64 has been sent in that PAUSE, which is at cycle 64 x REFI_PB when the
count has caught up by then. The model gives the length below, in cycles
from the first PREA, of the shortest run of one lap over the 16 bank indexes
(1,024 reads), a PAUSE and END that refreshes every pair.

================= ============== ====================== ======================
Grade             Values         Release 2.1            Release 2.2
================= ============== ====================== ======================
1.125 GHz         reset          5,917 (87 x 68 + 1)    4,353 (64 x 68 + 1)
1.3 GHz           section 6      6,874 (87 x 79 + 1)    5,057 (64 x 79 + 1)
================= ============== ====================== ======================

Release 2.1 needs less than its 87 x REFI_PB + W here, because no bank index
is opened during the PAUSE. The same run with END at 79 intervals, the case
of design review row W2, sends 55 refreshes to 55 pairs in release 2.1 and 78
refreshes to all 64 pairs in release 2.2. A run that ends in a PAUSE must
still last past cycle 64 x REFI_PB, and the controller must still refresh the
stack between runs.


8 Scan
======

Full scan runs in eight chains, one clock to a chain, each from scan_in[i] to
scan_out[i] (specification, section 9.1). The chains are listed below as
traced in the routed netlist of run 27 (release 3.1) by ``make
scan-shift``, which shifted a pattern through every chain without error. A
chain of inverted polarity returns at scan_out the complement of what
entered at scan_in.

===== ======== ===== ============
Chain Clock    Flops Polarity
===== ======== ===== ============
0     clk_core 2,397 inverted
1     clk_core 2,397 inverted
2     clk_core 2,397 inverted
3     clk_core 2,397 inverted
4     clk_core 2,398 non-inverted
5     rclk0    1,012 non-inverted
6     rclk1    1,012 non-inverted
7     pclk     85    inverted
===== ======== ===== ============

The 40 flops of the synchronizers and of the reset_domain instances and the 26
spare flops (section 2.5) stay outside the chains, which hold the other
14,095. Each write-lane launch flop enters its chain through a scan buffer
of its own, so that the chain does not load the flop's output. In shift, scan_en and test_mode are 1 and all four clock ports run at
5 ns (200 MHz) with one waveform, so the die drives them from one test clock,
rclk0 and rclk1 included. Shift has one constraints file and one resolved SDC
for both grades. The longest chain takes 2,398 shift cycles (12.0 us at 200
MHz). With test_mode at 1 each reset synchronizer follows its pin (interface,
section 1), so the tester drives the resets directly and holds them still
while shifting.

No chain mixes clock domains, so the chains end without a lockup latch. A die
that joins chains of different clocks, or of different instances, adds its own
lockup latch or times the join, because the block leaves half a shift period
outside each chain end (section 4.1). The chains are stitched by placement,
so the order of their flops, and with it their polarity, holds for the routed
netlist of run 27 only. ``make scan-shift`` lists the order.


9 Estimates
===========

The SRAM macros have a typical Liberty view only (0.7 V, 25 C), which the
block uses at every corner with a 10% derate, early and late (specification,
section 3). Every timing figure of a path through a macro is therefore an
estimate, in the sign-off and in the Liberty models alike.

The specification takes 1.8 mW for each 256x64 macro, 1.2 mW for each 256x32
and 0.6 mW for the program store at 1.125 GHz, 10.2 mW for the seven, and
11.9 mW for the seven at 1.3 GHz (specification, section 8). The sign-off
adds these estimates to the internal power that the macros' Liberty views
give on the workload, 22.1 mW at 1.125 GHz and 25.4 mW at 1.3 GHz in run 23.
The block's power and the static drop of section 5.2 therefore rest on more
macro current than the specification assumes. The power of run 23 on the
workload at SS is given below, at each grade from the sign-off of that grade,
whose workload runs at its period. Its activity comes from a simulation
without cell delays, so glitch power is left out.

============== ================ ==================
Group          1.3 GHz (mW)     1.125 GHz (mW)
============== ================ ==================
sequential     11.8             10.3
combinational  1.9              1.7
clock network  6.8              5.9
macros         37.3             32.3
total          57.8             50.2
============== ================ ==================

Sixteen instances take about 930 mW on this workload at 1.3 GHz and
800 mW at 1.125 GHz.


10 What changes for the die integrator
======================================

10.1 Boundary
-------------

Nothing changes at the pins. Release 2.1 keeps the outline, the pins, their
order, layers and shapes, the TSV keep-out, the clocks and the two modes of
release 2.0. The boundary of release 2.0 was that of releases 1.0 and 1.1, so
the die's floorplan and its routes to the block need no change. The abstract
and pin order of release 1.0, from the hand-off set that ``make views`` wrote
in the build of run 18, were compared with those of run 23 by ``python3
scripts/compare_abstracts.py``, which compares the outline, every pin's
direction, use, layer and shapes, and every row of the pin order. It gave the
lines below.

::

    Abstracts: runnel_mbist 111.456 x 222.48 um, 773 pins against 773; pin order 771 rows against 771
    Abstracts: pass, outline, every pin's direction, use, layer and shape, and the pin order are equal

The 773 pins of the abstract are the 771 signal pins and the two supplies,
whose M7 straps are among the shapes compared. The script does not compare
the obstructions, but the abstracts and pin orders of releases 1.0, 2.0
(run 21) and 2.1 are in fact equal byte for byte, the keep-out's blockages on
M1 to M5 included. ``make abstract-compare REFERENCE_VIEWS=FOLDER`` repeats
the comparison for the set in ``build/views/``. The ports, resets, reset
lengths, port conditions and budgets of section 4.1 are those of release 1.0,
the repair stream's 445 ps included.

10.2 What is new in release 3.1
-------------------------------

Release 3.1 is a full-layer revision of release 3.0 for the same slot. It
keeps the outline, the pins, their order, layers and shapes, the TSV
keep-out, the clocks, the two modes and both grades, and its abstract and
pin order equal release 3.0's byte for byte (run 27). The die must take the
changes below.

- A full mask set. Every layer of the GDS is new, and every view but the
  abstract and the pin order replaces that of release 3.0, from one set whose
  manifest names release 3.1 (section 1.2). The clk_core tree has 228.6 ps of
  mean insertion and 26.5 ps of skew at SS in run 27 (221.6 and 31.9 ps in
  release 3.0, run 26), and the die's clock balancing must follow it.
- New scan patterns. The receive FIFO has 6 entries in place of 8, so each
  rclk chain holds 1,012 flops in place of 1,301, every chain has a new
  order (section 8), and patterns made for release 3.0 fail on release 3.1.
- The repair stream. fuse_valid and fuse_data come from flops, and the
  timing models have no arc from rst_core_n to fuse_valid. After rst_core_n
  falls, fuse_valid can stay 1 for two clk_core edges, and a record that the
  fuse controller takes at either edge is marked sent (interface, section
  11.2). A controller that took fuse_valid as falling with rst_core_n must
  count a handshake at those two edges as a transfer. At power-up fuse_valid
  and fuse_data are unknown at those two edges, where release 3.0 held
  fuse_valid at 0, so the controller must take no record there (section 6,
  step 1).
- REVISION at 0x0014 reads 0x0301.
- The power on the workload at SS is 57.2 mW at 1.3 GHz and 49.7 mW at
  1.125 GHz in run 27, with static drops of 2.53% and 2.20% on VDD.

10.3 What release 3.0 changed
-----------------------------

Release 3.0 is a full-layer revision of releases 2.1 and 2.2 for the same
slot. It keeps the outline, the pins, their order, layers and shapes, the
TSV keep-out, the clocks, the two modes and both grades. The die must take
the changes below.

- A full mask set. Every layer of the GDS is new, and every view but the
  abstract and the pin order replaces that of release 2.2. The netlist, SPEF,
  timing models and GDS must all be taken from one set, whose manifest names
  release 3.0 (section 1.2). The clk_core tree has 221.6 ps of mean
  insertion and 31.9 ps of skew at SS in run 26 (216.0 and 28.1 ps in
  release 2.1, run 23), and the die's clock balancing must follow it.
- New scan patterns. The scan chains hold the new flops of the sequencer
  and register file in a new order (section 8), and each write-lane launch
  flop now leaves its chain through a buffer of its own, so patterns made
  for release 2.1 or 2.2 fail on release 3.0 and must be made again from its
  netlist.
- Register map (interface, section 9). REVISION at 0x0014 reads 0x0300 for
  release 3.0, where releases 2.1 and 2.2 answer PSLVERR. REFRESH gains
  tRREFD in bits 31 to 26, reset 0. STATUS gains bad_refresh in bit 20.
- Boot software writes the stack's REFpb spacing into tRREFD at either
  grade, and reads STATUS.bad_refresh after each run, because a run whose
  refresh settings lie outside the range of interface section 4.2.1 is
  refused (section 6).
- The refresh of the stack during runs follows the rule of interface section
  4.2: REFpbs keep tRREFD between them and to the next ACT1, a PAUSE of more
  than tRFC cycles catches up outstanding refreshes except in its last tRFC
  cycles, and the pass after a PAUSE keeps one access per cycle (section 7).
  The hand-over rules of section 7 are unchanged, with the spacing added to
  the lengths.
- The write windows are held by cells placed at the pins before placement
  (specification, section 7.2), and keep 5.4 ps at SS and 7.8 ps at FF in run 26, against 4.9 and
  7.3 ps in releases 2.1 and 2.2.
- The spare kits hold an XNOR2, a free tie-high cell and LVT cells beside the
  RVT ones, 598 cells in 26 kits (specification, section 6.5).
- The power on the workload at SS is 57.3 mW at 1.3 GHz and 49.8 mW at
  1.125 GHz in run 26 (57.8 and 50.2 mW in release 2.2, run 24), with static
  drops of 2.54% and 2.20% on VDD.

10.4 What release 2.1 changed
-----------------------------

Release 2.1 is built from the RTL of release 2.0. The die must take the
changes below.

- The 1.3 GHz grade is signed off. The testbench's HBM3 model now counts the
  cycles of the clock that it is given, so every testbench run passes at
  769 ps, and the sign-off gave SIGNOFF PASS at 1.3 GHz as at 1.125 GHz.
  Release 2.0 was signed off at 1.125 GHz only.
- Every view but the abstract and the pin order is new, and replaces that of
  release 2.0. The layout differs cell by cell, so the netlist, SPEF, timing
  models and GDS must all be taken from one set, whose manifest names
  release 2.1 (section 1.2). The clk_core tree has 216.0 ps of mean insertion
  and 28.1 ps of skew at SS in run 23 (220.9 and 28.8 ps in release 2.0,
  run 21), and the die's clock balancing must follow it (section 3.2).
- The block carries 550 spare cells in 25 kits for changes in the metal
  layers alone (section 2.5). They are in both netlists and the GDS, and
  their 25 flops are clk_core sinks outside the scan chains. A change that
  uses them is made on the block's routed database, which is signed off
  again, and comes to the die as a new hand-off set.
- The write windows have their margin back. The ECO stage sizes a window
  cell only where the larger cell fits in its place (specification,
  section 7.2), and the least margin is 4.9 ps at SS and 7.3 ps at FF in
  run 23, against 0.9 and 4.5 ps in release 2.0 (run 21). The pins of a lane
  can therefore take more load difference than in release 2.0, within the
  limits of section 3.6, and wclk0 is now the pin that must match its lane
  most closely.
- The power on the workload at SS is 57.8 mW at 1.3 GHz and 50.2 mW at
  1.125 GHz in run 23 (57.5 and 49.9 mW in release 2.0, run 21), with the
  static drops of section 5.2.
- The boot software rule of section 6 stands. At 1.3 GHz the software must
  still write TIMING0, TIMING1 and REFRESH before the first run. The
  testbench now does so in every run at 769 ps, and its HBM3 model checks
  every command spacing in ns against the device's times (Runnel-MBIST
  design review, row G1).
- The sign-off limits of the 1.3 GHz grade now hold the repair stream to the
  specification's 445 ps, which its constraints always used, so the budget
  of section 4.1 is unchanged.
- The scan chains keep the flops and the order of release 2.0 (section 8).

10.5 What release 2.0 changed
-----------------------------

Release 2.0 was a new layout of the block, built from RTL at the 1.3 GHz
grade and also signed off at 1.125 GHz. It kept the boundary of releases 1.0
and 1.1 and brought the changes below. All but the limit on the write lanes'
loads hold for releases 2.1 to 3.0 as well.

- The block runs at 1.3 GHz (769 ps) as well as 1.125 GHz. Each grade has its
  own hand-off set (section 1), with Liberty models at SS, TT and FF for func
  and shift, SPEF at each corner, a resolved SDC of each mode and lane skew
  reports at SS and FF. The functional SDC is that of the grade in use, and
  the Liberty models of the two sets hold the same arcs. The shift SDC is
  common to both grades.
- Every view but the abstract and the pin order was new, and replaced that of
  release 1.1. The clk_core tree was new as well (section 3.2).
- The write windows were met with less room in lane 1, so its pins had to be
  loaded within about 1 fF of 10 fF. Release 2.1 removes this limit
  (section 10.4).
- The power was given at both grades (section 9).
- The timing registers reset to cycle counts of 1.125 GHz. At 1.3 GHz the boot
  software must write TIMING0, TIMING1 and REFRESH before the first run
  (section 6).
- Full read rate needs a PHY round trip of at most 50 clk_core cycles, 38.5 ns
  at 1.3 GHz against 44.4 ns at 1.125 GHz (section 3.1).
- The scan chains held new flops in a new order (section 8), so test patterns
  had to be made again from the release 2.0 netlist.
- The stack's refresh follows the rule of release 1.1 at both grades
  (section 7).

10.6 Earlier releases
---------------------

Release 1.0 was the block at 1.125 GHz, signed off in run 18, and release 1.1
put the refresh rule of the interface (section 4.2) into its routed layout by
a functional ECO, signed off in run 19 with the same abstract and pin order.
Their figures stand in the README and in runs 18 and 19, and commit 09a29ef
rebuilds both with ``make signoff``. Release 2.0 carries release 1.1's
refresh rule in its RTL. It was signed off at 1.125 GHz in run 21, ``make
signoff`` on commit 7886e77, whose sign-off at 1.3 GHz stayed open on one
testbench run, because the testbench's HBM3 model counted read latency in
units of 0.888 ns.
