==============================
Runnel-MBIST integration notes
==============================

Runnel-MBIST (``runnel_mbist``) is one flat hardened block in ASAP7, which the
HBM logic die places sixteen times, one instance per channel. Its ports and
registers are defined in the Runnel-MBIST interface and its design in the
Runnel-MBIST specification. The die provides its clocks, resets and supply.


1 Hand-off views
================

``make views`` writes the hand-off views of the routed block into
``build/views/``, and ``make clock-report`` writes the lane skew and clock
reports into ``build/reports/``. They are listed below. The block has one
level, so its flat timing at sign-off is its own timing.

========================================= ======================================= ===================
View                                      File                                    Made by
========================================= ======================================= ===================
abstract LEF                              runnel_mbist.lef                        make views
Liberty timing model, SS, TT and FF       runnel_mbist_SS.lib and so on           make views
netlist, routed                           runnel_mbist.v                          make views
parasitics, one file per corner           runnel_mbist_SS.spef and so on          make views
constraints, one file per mode            runnel_mbist_func.sdc, _shift.sdc       make views
GDS                                       runnel_mbist.gds                        make views
pin order                                 flow/pin_order.csv                      committed
lane skew and clock report, SS and FF     lane_skew_SS.rpt, clock_SS.rpt, and FF  make clock-report
========================================= ======================================= ===================

Each Liberty model is written in a session of its own with only its corner's
libraries loaded, from the functional constraints without their driving
cell, so that the fast model never takes the slow clock-to-output and the
driving cell is not counted into every arc. The models carry the
constraints' 5% derate, so a die that adds its own derate counts it twice.
They leave out the write lanes' multicycle paths, whose window the lane skew
report gives instead. The kit has one set of extraction rules, so the three
parasitic files are equal.


2 Placement and pins
====================

Each instance is placed unrotated and unmirrored (R0), with its west edge
toward the PHY of its channel. Mirrored or rotated placement is not
characterised. The outline of section 6.1 of the specification is set again at
RTL freeze, so the LEF of the routed block gives the final size.

``flow/pin_order.csv``, written by ``flow/pin_order.tcl`` (``make pin-order``),
gives the place of each port by edge and position from the south end, with the
lane and DQ pin of each lane pin. Pins are on M4. The west edge carries both
lanes in the bump order of the PHY, lane 0 on the south half and lane 1 on the
north half as its mirror image about mid-height. The eight bits of a DQ pin
(four write and four read beats) stand together, and the clocks and rd_valid of
a lane stand at the middle of its half. The east edge carries, from south to
north, the scan and test pins, the repair stream, the resets and clocks with
clk_core at mid-height, and the APB port.

The channel's TSV field lies inside the block, under a keep-out that the die
integrator owns. It is 30 x 30 um, centred at mid-height, with its west side
30 um in from the west edge (specification, section 6.2). The block holds a
placement blockage and routing blockages on M1 to M5 there, which its power
straps obey too. Below M6 the keep-out is left to the die for the TSV field,
while the block's wires and straps may cross it on M6 and M7.


3 Clocks
========

The die provides clk_core from its PLL at 888 ps (1.125 GHz), pclk at 10 ns,
asynchronous to the other clocks, and rclk0/1 from the PHY at the frequency of
clk_core and any constant phase (interface, section 2). rclk0/1 must run
whenever clk_core runs. wclk0 and wclk1 are outputs, clk_core forwarded with
each write lane through a clock gate held enabled. They run from the second
rising edge of clk_core after power-up and through every reset, so the PHY can
rely on them whenever clk_core runs. Inside the block, clk_core and rclk0/1 are
held to 80 ps of skew and 350 ps of insertion (specification, section 4.1).

The lane windows hold at the block pins, so the die wiring between the west edge
and the PHY bumps must be matched, data to clock, within each lane. The repair
stream budget counts from the mean clock arrival at the block registers, so the
die's timing of the fuse controller includes the clk_core insertion.


4 Constraints
=============

The block is closed in two modes (specification, section 4.2), each with an SDC
in ps and fF. ``constraints/func.sdc`` holds scan_en and test_mode at 0, and
``constraints/shift.sdc`` holds both at 1 and drives every clock port at 5 ns.
Both take the mean clock arrival at the registers from the procedure
``at_mean_arrival`` of the sign-off command, which a tool that reads them needs.

The die's own SDC must give each block port the conditions below, with which the
block is closed.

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

The scan ports, and the lane ports in shift, have budgets that the mode files
set, because neither document defines one.


5 Resets
========

Both resets are asserted asynchronously and released synchronously inside the
block, alone or together (interface, section 11.1). The die holds rst_core_n low
for at least 80 ns and presetn for at least 40 ns, with every clock running,
rclk0/1 and pclk included, because each domain is cleared on its own clock.

After rst_core_n rises, the block is busy while it drains its receive FIFOs for
255 cycles and rebuilds its used-spare counts from the repair maps (interface,
section 11.2). A core reset returns all registers to their reset values,
FUSE_ENABLE included, and keeps the program store, the logs and the repair
maps. Software follows the steps below after power-up:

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


6 Power
=======

The block has one VDD and one VSS. Its supply pins are its M7 straps, and the
die grid above is taken as M8 straps that feed each rail where they cross them
(specification, section 8). The specification holds the block to a static drop
of 3% per rail, and the drop of the die grid adds to it.

The die's M8 straps run east-west, VDD and VSS alternating, with each rail at a
pitch of 20 um. The first VDD strap lies 5 um above the block's south edge and
each VSS strap 10 um above a VDD strap. Every M8 strap crosses all ten M7 straps
of its net, which stand 10.816 um apart, and each crossing is one feed point.
The straps and feed points of each rail are given in the table below.

====== ============================= ============================= ===========
Rail   M8 straps (y from south edge) M7 straps (x from west edge)  Feed points
====== ============================= ============================= ===========
VDD    5 to 205 um, 11 straps        8.488 to 105.832 um, 10       110
VSS    15 to 215 um, 11 straps       3.080 to 100.424 um, 10       110
====== ============================= ============================= ===========

Sign-off feeds the static IR check at these points only, at SS, where the
block's own drop was 13.9 mV (2.20%) on VDD and 8.0 mV (1.28%) on VSS in run 9.
The worst point is the program store, which has M5 and M6 straps of its own
at a fifth of the core's strap pitch. The feed points stand in
``signoff/feed_points.toml``, which ``scripts/feed_points.py`` writes from the
routed DEF, and its ``--check`` option fails when the file no longer matches
the layout.


7 Scan
======

Full scan runs in eight chains, one clock to a chain, as listed in section 9.1
of the specification. In functional use scan_en and test_mode are held at 0,
since func.sdc times the block with both at 0. In shift both are 1 and all
clock ports run at 200 MHz, so the die supplies rclk0 and rclk1 from its test
clock while shifting. With test_mode at 1 each reset synchronizer follows its
pin (interface, section 1), so the tester drives the resets directly and holds
them still while shifting. The chains end without a lockup latch, and a die
that joins chains of different clocks or instances adds its own.
