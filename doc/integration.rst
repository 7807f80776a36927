==============================
Runnel-MBIST integration notes
==============================

Runnel-MBIST (``runnel_mbist``) is one flat hardened block in ASAP7, which the
HBM logic die places sixteen times, one instance per channel. Its ports and
registers are defined in the Runnel-MBIST interface and its design in the
Runnel-MBIST specification. The die provides its clocks, resets and supply,
and joins its scan chains. The block has one level, so its flat timing at
sign-off is its own timing.

Every figure in these notes names the run that made it. They come from run 18
(runs, run 18), ``make signoff`` on a clean checkout of the release. That run
built the RTL frozen at run 7 with the refresh rule of run 17 (specification,
section 6.1), the write lanes' buffer chains of section 3.4 and the ECO stage
in both modes, and made the clock report, the scan shift simulation and the
hand-off set from its final layout. Its sign-off gave SIGNOFF PASS in both
modes. Release 1.1 changes the refresh schedule by a functional ECO on that
layout. Section 10 gives what it changes for the die, with the figures of run
19, which built and signed off both releases from one clean checkout.


1 Hand-off set
==============

1.1 Files
---------

``make views`` writes the hand-off set of the routed block into
``build/views/`` (the make variable VIEWS_DIR moves it). It reads the flow's
final layout in place and never starts a flow stage. The files are listed
below with their corner and mode and the step that makes each.

============================= ================================================= ====== ===== ======================================
File                          View                                              Corner Mode  Made by
============================= ================================================= ====== ===== ======================================
runnel_mbist.gds              GDS, as streamed by the flow                                   copy of the final GDS
runnel_mbist.lef              abstract, with pins, supply straps and keep-out                one session on the final database
runnel_mbist.v                netlist, routed, without fill, decap and taps                  the same session
runnel_mbist_physical.v       netlist, routed, with fill, decap, taps, supplies              the same session
runnel_mbist_SS_func.lib      Liberty timing model                              SS     func  one session for each corner and mode
runnel_mbist_SS_shift.lib     Liberty timing model                              SS     shift one session for each corner and mode
runnel_mbist_TT_func.lib      Liberty timing model                              TT     func  one session for each corner and mode
runnel_mbist_TT_shift.lib     Liberty timing model                              TT     shift one session for each corner and mode
runnel_mbist_FF_func.lib      Liberty timing model                              FF     func  one session for each corner and mode
runnel_mbist_FF_shift.lib     Liberty timing model                              FF     shift one session for each corner and mode
runnel_mbist_SS.spef          parasitics                                        SS           one extraction session for each corner
runnel_mbist_TT.spef          parasitics                                        TT           one extraction session for each corner
runnel_mbist_FF.spef          parasitics                                        FF           one extraction session for each corner
runnel_mbist_func.sdc         constraints, resolved on the routed block                func  one session for each mode, at SS
runnel_mbist_shift.sdc        constraints, resolved on the routed block                shift one session for each mode, at SS
runnel_mbist_pin_order.csv    pin order with pin centres                                     the pin check, from the abstract
runnel_mbist_lane_skew_SS.rpt lane data-to-clock skew report                    SS     func  the clock report's script
runnel_mbist_lane_skew_FF.rpt lane data-to-clock skew report                    FF     func  the clock report's script
runnel_mbist_manifest.csv     manifest of the files above                                    written last, once every check passes
============================= ================================================= ====== ===== ======================================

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

Before the manifest is written, every file is checked. The abstract's 771 pins
are compared with the pin order and both netlists by name, edge, order and
layer, and the keep-out's blockages are looked up in it. Each resolved SDC is
read alone on the netlist with no warning and no unmatched object. Each Liberty
model's pins and arcs are compared with the netlist, and the TT and FF models
must be faster than the SS model of their mode on every arc reported. The
manifest gives each file's view, corner and mode, the commit and the command
that made it, the layout file it came from with the start of that file's
checksum, and its SHA-256. ``make views-check-test`` shows every check failing
on a bad input.

To rebuild the set, run ``make views`` after ``make signoff``, or after the
flow's final stage.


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

The rows cover a core of 109.296 x 220.320 um. In run 18 they hold 57,836
logic cells, 5.6% of them SLVT, with 4,242 tap cells and the seven SRAM
macros, at 55.8% utilization. Fill and decap cells take the rest of the rows.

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

The lane pitch is seven M4 tracks on average. ``runnel_mbist_pin_order.csv``
gives every pin, with the columns below. It is written from the abstract and
checked against the pin order that the floorplan uses (``flow/pin_order.csv``,
written by ``make pin-order``).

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


3 Clocks
========

3.1 Clocks at the ports
-----------------------

The die provides clk_core from its PLL at 888 ps (1.125 GHz), pclk at 10 ns,
asynchronous to the other clocks, and rclk0/1 from the PHY at the frequency of
clk_core and any constant phase (interface, section 2). rclk0 and rclk1 must
run whenever clk_core runs, resets included. wclk0 and wclk1 are outputs,
clk_core forwarded with each write lane through a clock gate held enabled.
They run from the second rising edge of clk_core after power-up and through
every reset, so the PHY can rely on them whenever clk_core runs.

3.2 Insertion and skew
----------------------

The die balances clk_core at the clk_core pins of the sixteen instances. Every
instance adds the same tree, whose arrivals from the clock pin to every sink
are given below, late and early with the 5% derate, together with those of
the read clocks. The figures are from ``make clock-report`` on the layout of
run 18. The specification holds each tree to 80 ps of skew and 350 ps of
insertion at both corners (specification, section 4.1).

======== ====== ======= ====== ========= ======== ======== =========
Clock    Corner Arrival Sinks  Mean (ps) Min (ps) Max (ps) Skew (ps)
======== ====== ======= ====== ========= ======== ======== =========
clk_core SS     late    11,786 207.6     196.3    222.8    26.5
clk_core SS     early   11,786 179.7     171.4    195.0    23.6
clk_core FF     late    11,786 131.3     123.5    141.8    18.3
clk_core FF     early   11,786 114.4     107.4    125.2    17.8
rclk0    SS     late    1,305  108.0     105.5    111.6    6.1
rclk0    SS     early   1,305  88.5      86.8     90.9     4.1
rclk0    FF     late    1,305  65.8      62.4     70.1     7.7
rclk0    FF     early   1,305  54.6      52.1     57.9     5.9
rclk1    SS     late    1,305  131.7     129.0    134.7    5.7
rclk1    SS     early   1,305  111.5     109.3    115.9    6.6
rclk1    FF     late    1,305  81.2      78.4     83.8     5.4
rclk1    FF     early   1,305  69.4      67.0     72.1     5.1
======== ====== ======= ====== ========= ======== ======== =========

The sinks of clk_core include the 336 write launch flops and the seven SRAM
clock pins. The port budgets count from the mean arrival at the port
registers, which the sign-off measures on its own (section 4.2). A die
register that exchanges data with the block on clk_core, such as the fuse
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
early and late with the derate, from the lane skew reports of run 18.

====== ==== ========== ==========
Corner Lane Early (ps) Late (ps)
====== ==== ========== ==========
SS     0    260.2      297.6
SS     1    259.0      295.8
FF     0    166.2      189.1
FF     1    166.7      189.3
====== ==== ========== ==========

A PHY that relates wclk to its own copy of clk_core must allow for this delay.
Between the block and the PHY the die matches the routes of each lane's 168
outputs and its wclk, so that the window of section 3.4 holds at the PHY.

3.4 Write windows
-----------------

Each of the 168 outputs of lane L must lie within +/-40 ps of the rising edge
of wclkL at the pins, at both corners (interface, section 2). After 27 ps of
setup and 8 ps of hold uncertainty, the skew of an output to its wclk (data
less wclk, with the credit of their shared tree) must lie between -32 and
+13 ps.

Each lane has a clock driver of its own, the spine driver, on a branch of the
clk_core tree. Eight segment buffers below it clock the lane's 168 launch
flops and its forwarding cell, a clock gate held enabled. Behind the gate a
chain of three buffers and a port buffer carry wclkL to its pin
(specification, section 7.2). These cells are SLVT and are kept from timing
repair. They are listed below as found in the routed netlist of run 18.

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
drive and threshold that give the output the most margin at SS and FF. In
run 18 the ECO stage resized 205 inverters and the port buffer of
wr0_data[22] (BUFx12f, the others being BUFx6f). The outputs of a lane
therefore respond differently to load, and the die must load the pins of a
lane alike (section 3.6).

The figures below are from the lane skew reports of run 18, which give
every output on both edges. The margins are those to the window after
uncertainty. Those to the bare +/-40 ps are 8 ps larger early and 27 ps
larger late.

====== ==== ========================= ========================== =========== ================= ================
Corner Lane Lowest skew (ps)          Highest skew (ps)          Spread (ps) Early margin (ps) Late margin (ps)
====== ==== ========================= ========================== =========== ================= ================
SS     0    -26.7, wr0_data[111] fall +8.3, wr0_data[22] rise    35.0        5.3               4.7
SS     1    -27.0, wr1_data[26] fall  +8.0, wr1_data[105] rise   35.1        5.0               5.0
FF     0    -17.9, wr0_cmd[13] rise   +5.7, wr0_data[40] fall    23.6        14.1              7.3
FF     1    -18.7, wr1_data[56] rise  +4.1, wr1_data[105] fall   22.8        13.3              8.9
====== ==== ========================= ========================== =========== ================= ================

At SS the least margin is 4.7 ps in lane 0 (late) and 5.0 ps in lane 1
(early and late). At FF it is 7.3 ps in lane 0 and 8.9 ps in lane 1, both
late. The sign-off of run 18 read the same least margins at both corners, as
output setup on wr0_data[22] and output hold on wr1_data[26] at SS, and as
output setup on wr0_data[40] and output hold on wr1_data[56] at FF.

3.5 Read windows
----------------

The PHY launches data and rclk on one edge. The data arrives within +/-60 ps
of rclk at the block's pins and is captured on the next edge (interface,
section 2). The lane skew reports give, for every input and edge, the range of
arrival at the pin, counted from the rclk edge at its pin, within which the
capture flop meets hold and meets setup on the next edge, with the uncertainty
and the flop's own times. A lane's range is that of its worst inputs, and it
must reach from -60 to +60 ps. The figures below are from the reports of run
18.

====== ==== ========================== ========================== ================= ================
Corner Lane Earliest (ps)              Latest (ps)                Early margin (ps) Late margin (ps)
====== ==== ========================== ========================== ================= ================
SS     0    -254.9, rd0_data[84] rise  +370.3, rd0_data[79] fall  194.9             310.3
SS     1    -255.5, rd1_data[83] rise  +361.8, rd1_data[139] fall 195.5             301.8
FF     0    -100.7, rd0_valid rise     +656.9, rd0_data[79] fall  40.7              596.9
FF     1    -101.4, rd1_data[134] rise +654.5, rd1_data[139] fall 41.4              594.5
====== ==== ========================== ========================== ================= ================

The least margin, 40.7 ps for hold at FF in lane 0, is set by the delay cells
on the capture inputs (specification, section 7.3).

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
(BUFx3 and BUFx5) are weaker than those of the outputs. The models of run 18
give the delays below for each fF of load added to 10 fF, by linear
interpolation in their tables between 10 and 20 fF. wclk is given for its
rising edge, against which the windows are judged.

====== ================= ============ ============
Corner Pins              Rise (ps/fF) Fall (ps/fF)
====== ================= ============ ============
SS     wclk0             1.48
SS     wclk1             0.98
SS     wr0_data, wr0_cmd 0.43 to 0.77 0.39 to 0.61
SS     wr1_data, wr1_cmd 0.76 to 0.77 0.61
FF     wclk0             0.74
FF     wclk1             0.53
FF     wr0_data, wr0_cmd 0.26 to 0.39 0.23 to 0.38
FF     wr1_data, wr1_cmd 0.39         0.37 to 0.38
====== ================= ============ ============

The lowest figures of lane 0 are those of wr0_data[22], whose port buffer is
the stronger one. Because the cells differ from pin to pin and between the
edges, a load other than 10 fF also moves the outputs of a lane apart, at SS
by up to 1.9 ps for 5 fF in lane 0 and 0.8 ps in lane 1.

To first order, the changes of load below each take up the least write
margin of a lane at SS, counted from 10 fF on every pin, with the figures
above and the margins of section 3.4.

==================================== =========== ============
Pins whose load changes              Lane 0 (fF) Lane 1 (fF)
==================================== =========== ============
every pin of the lane, wclk included +6.1, -4.3  +13.6, -13.6
the data pins alone                  +6.4, -7.2  +6.6, -6.8
wclk alone                           +3.6, -3.2  +5.1, -5.1
==================================== =========== ============

wclk0 must therefore match the load of its lane's outputs within about 3 fF.
At FF the least of these changes is 9.9 fF (wclk0 alone, less load). The
read windows leave far more room (section 3.5).

The edges at the wclk pins also slow down with load. The sign-off holds the
clock slew to 60 ps at TT (specification, section 7.2). By the same
interpolation in the models of run 18, the rising edge reaches 60 ps at wclk0
from about 16 fF at SS and 24 fF at TT, and at wclk1 from about 24 fF at SS
and 35 fF at TT. At 10 fF it is 39 ps (wclk0) and 28 ps (wclk1) at SS, and
the falling edges are faster. Within the load limits above, both wclk pins
therefore stay within about 60 ps at SS.


4 Constraints and port budgets
==============================

4.1 Conditions at the pins
--------------------------

The block is closed in two modes (specification, section 4.2). The functional
mode holds scan_en and test_mode at 0, and the shift mode holds both at 1 and
runs every clock port at 5 ns. The die's own constraints must give each block
port the conditions below, with which the block is closed.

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

The scan ports, and the lane ports in shift, have budgets that the block sets,
because neither document defines one. Each gets half a period of its clock.
That is 444 ps in the functional mode for chains 0 to 6 (5 ns for chain 7 on
pclk), and 2.5 ns in shift for every scan and lane port.

4.2 APB and repair stream budgets
---------------------------------

The APB and repair stream budgets count from the mean clock arrival at the
block's registers, not from the clock pin (interface, section 2). The block's
own constraints take that arrival from a procedure of the sign-off command.
The resolved SDCs of the hand-off set give it as plain numbers. Each budget is
a set_input_delay or set_output_delay of 4500 ps or 445 ps with a
-reference_pin on the clock pin of the register whose arrival lies nearest the
mean of the built tree at SS. Those registers, and the mean arrivals that the
sign-off measured over the port registers in run 18, are given below.

======== ===================== ===================================================== ======= ======= =======
Clock    Budget                Reference pin                                         SS (ps) TT (ps) FF (ps)
======== ===================== ===================================================== ======= ======= =======
pclk     APB, 4.5 ns           ``u_apb.u_acknowledge_sync.first_stage$_DFF_P_/CLK``  67.6    50.1    40.8
clk_core repair stream, 445 ps ``u_rlane0.u_checker.g_tag[46].data[23]$_DFF_P_/CLK`` 193.7   147.6   122.9
======== ===================== ===================================================== ======= ======= =======

The Liberty models hold the same paths from the clock pins, with the block's
tree inside, so a die that times the block by its models needs no reference
pin. Inside the block, the budgets leave the slack below, the least over the
ports of each group in the functional mode, setup at SS and hold at FF, from
the sign-off of run 18.

============= ================ =============== ================= ================
Ports         Input setup (ps) Input hold (ps) Output setup (ps) Output hold (ps)
============= ================ =============== ================= ================
APB           5,011            13.1            5,236             64.8
repair stream 133.6            20.8            122.1             61.3
============= ================ =============== ================= ================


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
the layout.

5.2 Static drop and the block's share
-------------------------------------

The static drops of the die grid and of the block add, so the die's budget is
shared between them. The block's share is 3% of the supply on each rail
(18.9 mV at 0.63 V), counted from its feed points (specification, section 8).
Sign-off measures it at SS, with ideal supplies at the 110 feed points of each
rail and the activity of the workload run. The figures of run 18 are given
below.

==== ========= ========= ===================================================
Rail Drop (mV) Drop (%)  Worst point (x, y in um)
==== ========= ========= ===================================================
VDD  13.9      2.20 of 3 ``u_prog.u_macro`` (101.005, 115.440)
VSS  8.1       1.28 of 3 ``u_rlane0.u_alloc.u_map.u_macro`` (87.124, 22.944)
==== ========= ========= ===================================================

The die grid's own drop, from its bumps to the feed points of every instance,
must therefore stay within the die's total budget less 3% on each rail. Each
instance draws about 80 mA on the workload at SS (the power of section 9 at
0.63 V). Both the current and the drop rest on the macro power of section 9,
which is an estimate.


6 Resets
========

Both resets are asserted asynchronously and released synchronously inside the
block, alone or together (interface, section 11.1). Each must stay low for at
least the time below, with every clock running, rclk0/1 and pclk included,
because each domain is cleared on its own clock (specification, section 5.2).

=========== ============================================= ========================
Reset       Clears                                        Minimum low time
=========== ============================================= ========================
rst_core_n  clk_core, rclk0 and rclk1 logic, and the pclk 80 ns (8 pclk periods)
            side's view of the core reset
presetn     pclk logic of the APB bridge                  40 ns (4 pclk periods)
=========== ============================================= ========================

The reset pins are timed against no clock. Inside the block their paths are
bounded by one core period (888 ps) in the functional mode and one shift
period (5 ns) in shift, clock latency aside, with no removal check, because
every release is taken again by a synchronizer. rst_core_n also gates
fuse_valid, which falls with it, and the Liberty models hold that as an arc
from rst_core_n to fuse_valid.

After rst_core_n rises, the block is busy while it drains its receive FIFOs
for 255 cycles and rebuilds its used-spare counts from the repair maps
(interface, section 11.2). A core reset returns all registers to their reset
values, FUSE_ENABLE included, and keeps the program store, the logs and the
repair maps. Software follows the steps below after power-up.

1. Release presetn and rst_core_n after their minimum lengths.
2. Read STATUS until busy is 0. A transfer that starts within 6 pclk cycles of
   the release may end with PSLVERR, which counts as busy.
3. Write CONTROL.clear_maps, because the map contents are random at power-up,
   and wait again for busy to be 0.
4. Set FUSE_ENABLE, and not before the maps are cleared.
5. Load the program and the run settings, and write CONTROL.start. A later
   start also waits for busy to be 0.

After a later core reset, software repeats steps 2 and 4, writes again the
run settings that differ from their reset values, and then starts. The maps are
not cleared then, because they hold the repairs of earlier runs.


7 Stack refresh
===============

The block refreshes the stack only during its own runs (interface, section
4.2). Each run starts a new round of per-bank refreshes at its first PREA, in
which every pair is refreshed once, in an order that follows the sweep, and
stops when the program has reached END, or the run has stopped early, and
every bank is closed. Refreshes still outstanding then are not sent. The
die's memory controller must therefore refresh the stack between runs. The
block's refresh has stopped by the time STATUS.done is set (interface,
section 3), which is when the controller can take over. REFI_PB = 0 turns the
block's refresh off.

A run refreshes every pair only when it lasts at least 87 x REFI_PB + W
cycles from its first PREA (interface, section 4.2), 6,753 cycles or 6.0 us
at 1.125 GHz for a single-read element at the reset values (W = 837). The
controller must make up the pairs that a shorter run leaves out, and must
hand over a stack in which every pair can wait that long for its next
refresh. Release 1.0 sent its refreshes in pair order from pair 0, and there
the first refresh of pair 63 could come 87 x REFI_PB cycles after the first
PREA and the close of its bank (5,916 cycles at the reset value).

A PAUSE lets the outstanding refreshes climb to the limit of 24, so that they
go about 23 x REFI_PB cycles after they fall due (1,564 cycles at the reset
value), within the same bound (Runnel-MBIST design review, row W3).


8 Scan
======

Full scan runs in eight chains, one clock to a chain, each from scan_in[i] to
scan_out[i] (specification, section 9.1). The chains are listed below as
traced in the routed netlist of run 18 by ``make scan-shift``, which shifted
a pattern through every chain without error. A chain of inverted polarity
returns at scan_out the complement of what entered at scan_in.

===== ======== ===== ============
Chain Clock    Flops Polarity
===== ======== ===== ============
0     clk_core 2,349 inverted
1     clk_core 2,349 inverted
2     clk_core 2,349 inverted
3     clk_core 2,349 inverted
4     clk_core 2,350 non-inverted
5     rclk0    1,301 inverted
6     rclk1    1,301 inverted
7     pclk     85    inverted
===== ======== ===== ============

The 44 flops of the synchronizers and of the reset_domain instances stay
outside the chains, which hold the other 14,433. In shift, scan_en and
test_mode are 1 and all four clock ports run at 5 ns (200 MHz) with one
waveform, so the die drives them from one test clock, rclk0 and rclk1
included. The longest chain takes 2,350 shift cycles (11.75 us at 200 MHz).
With test_mode at 1 each reset synchronizer follows its pin (interface,
section 1), so the tester drives the resets directly and holds them still
while shifting.

No chain mixes clock domains, so the chains end without a lockup latch. A die
that joins chains of different clocks, or of different instances, adds its own
lockup latch or times the join, because the block leaves half a shift period
outside each chain end (section 4.1). The chains are stitched by placement,
so the order of their flops, and with it their polarity, holds for the routed
netlist of run 18 only. ``make scan-shift`` lists the order.


9 Estimates
===========

The SRAM macros have a typical Liberty view only (0.7 V, 25 C), which the
block uses at every corner with a 10% derate, early and late (specification,
section 3). Every timing figure of a path through a macro is therefore an
estimate, in the sign-off and in the Liberty models alike.

The specification takes 1.8 mW for each 256x64 macro, 1.2 mW for each 256x32
and 0.6 mW for the program store, 10.2 mW for the seven. The macros' Liberty
views give about 3.16 mW each on the workload at SS, 22.1 mW for the seven,
and the sign-off's macro power of 32.3 mW in run 18 is the sum of both. The
block's power and the static drop of section 5.2 therefore rest on more macro
current than the specification assumes. The power of run 18 on the workload at
SS is given below. Its activity comes from a simulation without cell delays,
so glitch power is left out.

============== ==========
Group          Power (mW)
============== ==========
sequential     9.9
combinational  1.6
clock network  6.3
macros         32.3
total          50.1
============== ==========

Sixteen instances take about 800 mW on this workload.


10 Release 1.1
==============

Release 1.1 is release 1.0 with the refresh rule of the interface, section
4.2, put into the routed block by a functional ECO (runs, run 19). Its
hand-off set is written by ``make views CHECK_VARIANT=refresh`` into
``build/refresh/views/``, with a manifest that names release 1.1, its commit
and its run. Nothing changes at the block's boundary:

- The abstract LEF of run 19 is the same file for both releases, pins,
  obstructions and supply straps included, and so is the pin order (773
  rows). The outline, the pins, their order and the placement of every cell
  that the ECO kept are held by the sign-off's frozen check.
- Ports, clocks, resets, constraints and port budgets are unchanged, and the
  same SDC files apply.

What changes for the die:

- The timing models, netlists, SPEF and GDS are new files and replace those
  of release 1.0. In run 19, clk_core has 29.9 ps of skew and 208.7 ps mean
  insertion at SS (26.5 and 207.6 ps in release 1.0) and 19.1 and 132.0 ps
  at FF (18.3 and 131.3 ps). The rclk trees and the write and read windows
  are as in release 1.0 (least write margin 4.9 ps at SS, 7.3 ps at FF).
- The scan chains hold the ECO's new flops: chains 0 to 4 have 2,349, 2,392,
  2,400, 2,400 and 2,400 flops (2,349 to 2,350 in release 1.0), with the
  polarities that ``make scan-shift CHECK_VARIANT=refresh`` lists. Test
  patterns must be made again from the release 1.1 netlist.
- The stack's refresh follows section 7: the order of the pairs follows the
  sweep, and a run refreshes every pair only when it lasts at least
  87 x REFI_PB + W cycles.

