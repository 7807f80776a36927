=============================================
Run 25: write lanes fixed at their pins
=============================================

Release 3.0 is a new full-layer layout. Up to release 2.2 the launch flops,
inverters and port buffers of the write lanes were placed by the global
placer like any other cell, so a change elsewhere in the block could move
them, and an unrelated change once moved the write windows by about 1.2 ps.
This run fixes every cell of the window paths before global placement and
measures the windows against the aim of 8 ps at SS and FF (Runnel-MBIST
specification, section 7.2). All layouts were built from synthesis to the
final database at 769 ps with ``make BUILD=...``, 8 threads.

Change
======

``flow/write_lanes.tcl`` runs before global placement. It finds each lane's
168 outputs by port, takes the inverter that drives the port and the launch
flop that drives the inverter, gives the port a buffer of its own and puts
port buffer, inverter, a scan buffer and the flop in the row of the pin,
mirrored so that outputs face the pin, all FIRM. The forwarded clock's port
buffer, the sites of its delay chain and its clock gate stand in the row of
the wclk pin. Filler cells hold a slot beside each inverter and port buffer,
as wide as INVx8 and BUFx12f, for the routed block's sizing, and hold the
sites of the spine driver, its feed cell and the eight segment buffers in a
second column. The tree stage puts its cells on those sites.

Three more changes keep the cells where the script put them:

- The scan chain leaves each launch flop through its scan buffer, and the
  nets from the flop to the port are dont_touch. In the first build without
  them the repair after the tree padded a flop's output net with a buffer,
  and the ECO stage ended at -7.1 ps on wr1_data[0] (SS setup).
- The spine driver takes its edge from a delay cell of its own. Without it
  the edge of the tree net above the lane set the spine's slew, and a
  change of RTL and spare kit moved the south segments of lane 0 by 0.5 ps.
- The ECO stage sizes the lane's inverters and port buffers only inside
  their slots, and the final stage fails where a lane cell has moved.

Figures
=======

The clock report gives these margins in ps (early / late). The first row is
release 2.1's flow rebuilt on its own RTL, the second this run's flow on the
release 3.0 RTL.

====================== ============= ============= ============= =============
Layout                 SS lane 0     SS lane 1     FF lane 0     FF lane 1
====================== ============= ============= ============= =============
release 2.1 flow       5.1 / 4.9     5.0 / 4.9     14.3 / 7.5    13.8 / 7.3
lanes fixed            6.0 / 5.8     6.0 / 5.7     14.7 / 8.0    13.1 / 8.4
====================== ============= ============= ============= =============

::

    Lane: SS write 1 skew  -26.0 to   +7.3 ps, spread 33.3, margin  6.0 early and  5.7 late, against +/-40 ps
    Lane: FF write 0 skew  -17.3 to   +5.0 ps, spread 22.4, margin 14.7 early and  8.0 late, against +/-40 ps

The 1.125 GHz constraints give the same figures. The ECO stage ended at
+5.8 / +5.9 ps (SS setup / hold) and +8.3 / +13.1 ps (FF), with register
setup at +15.4 ps (SS) and hold at +5.7 ps (FF). The launch flops meet the
clock at 216.3 and 214.5 ps against a mean of 217.6 ps at SS.

The effect of a change elsewhere was measured on the routed databases
before the ECO stage, over the 336 outputs at both corners.

================================== =============================== =========== ===========
Change elsewhere                   Flow                            Max (ps)    Mean (ps)
================================== =============================== =========== ===========
release 3.0 RTL and spare kit      lanes fixed, no feed cell       0.91        0.17-0.45
spare kit only                     feed cell one level up          0.51        0.11-0.17
release 2.1 against 3.0 RTL        as released, feed two levels up 0.73        0.15-0.25
================================== =============================== =========== ===========

What still moves is the routing of the spine and segment nets (up to
0.69 ps at a flop's clock pin, 0.28 ps on average at wclk) and, by up to
0.24 ps, the hold multiplexer's wire on the inverter's output.

Aim of 8 ps
===========

FF reaches the aim with 8.0 ps; SS does not. Each output's least margin at
SS can reach at most half the sum of its two margins, 6.1 to 6.8 ps for the
pins on other segments than the clock gate's, and 11.6 to 12.1 ps on the
clock gate's own segment. The limit is OCV on the unshared paths below the spine
driver, as run 16 found: for wr1_data[68], the limiting pin, the segment
buffer (30.1 ps), the flop (45.5 ps), the inverter and the port buffer on
the data side, and the segment buffer, clock gate, chain and port buffer on
the wclk side, 32.7 ps of spread in all. Two attempts were made on this
layout besides the fixed placement.

- Inverting spine and segments (INVx13 and INVx8). An inverter pair takes
  about half the delay of BUFx24 and BUFx12, so the unshared segment should
  have lost about 3 ps of spread. The inverters' input capacitance loaded
  the spine with 46 fF and slowed its edge to 44 ps, so the segment's late
  and early delays spread by 9.2 ps against 5.2 ps. With the same wires the
  least half-sum at SS fell from 6.4 to 3.1 ps, and INVx4 to INVx11 segments
  gave 1.7 to 2.4 ps. The ECO stage ended at -0.7 ps and failed. Taken back.
- ECO sizing that also raises the next smaller margin once the least one
  stops gaining, aimed at FF lane 0, which had fallen to 7.3 ps in one
  build. On the same routed database it moved no least margin by more than
  0.1 ps. Taken back.

Delay calculation on the routed layout found no cell choice that changes
the half-sum by more than 0.3 ps: SDFHx4 SLVT is the fastest launch flop
(SDFHx1 to SDFHx3 and LVT lose 1.0 to 4.5 ps), the inverter and port buffer
across sizes and thresholds give 5.8 to 6.6 ps, and segment buffers from
BUFx8 to BUFx24 give 5.6 to 6.6 ps. The SS aim is left open at 5.7 ps.

Other figures and checks
========================

The placement checks (``make check``), the equivalence of the placed
netlist with the RTL and ``make eco-test`` passed. The router left no
violation and global routing an overflow of 2 tracks. ``make targets``
failed on utilization, 55.1% of the core against 53 +/- 2%: the lane cells
entered placement at their final sizes (0.25%, where repair had grown them
after placement before) with 336 scan buffers (0.10%), and the release 3.0
RTL adds about 0.1%.

Utilization
===========

The check was kept as it stands. The launch flop, inverter and port buffer
now enter placement at SDFHx1, INVx1 and BUFx2, with filler cells holding
the rest of their final width beside them, and take SDFHx4, INVx3 and
BUFx6f in place before the tree (``flow/cts.tcl``). A mirrored cell grows
westward from its origin, so each is moved back by its growth; the first
try without that overlapped the end caps and stopped the tree stage, and a
FIRM cell must be made PLACED for the move. The final stage checks the lane
cells against the origins after growth.

::

    PASS  utilization   54.8% of a 24080 um2 core (target 53 +/- 2)
    Write lanes: 1008 cells at their lane sizes
    ECO func after slow: setup +29.0 ps (0 below +0.0), hold +24.0 ps (0 below +5.0), window setup +5.8 ps, window hold +5.9 ps
    ECO func after fast: setup +161.2 ps (0 below +0.0), hold +7.5 ps (0 below +5.0), window setup +8.0 ps, window hold +13.2 ps
    Lane: SS write 1 skew  -26.1 to   +7.6 ps, spread 33.7, margin  5.9 early and  5.4 late, against +/-40 ps
    Lane: FF write 0 skew  -17.3 to   +5.2 ps, spread 22.5, margin 14.7 early and  7.8 late, against +/-40 ps

On this build (``make gds`` and ``make clock-report`` at 1.3 GHz, final
release 3.0 RTL) the windows keep 5.4 ps at SS and 7.8 ps at FF by the
clock report, against 5.7 and 8.0 for the build with the cells at their
final sizes from the start and 4.9 and 7.3 for release 2.1. The ECO
stage's own timing reads 5.8 and 8.0. The aim of 8 ps is met at neither
corner by the clock report. Routed utilization rose from 56.60% to 56.69% and the
cells after routing from 59,041 to 59,145. Shift-mode setup at SS is
+1.3 ps, on an APB input path (u_apb.bus_wdata[5]), against +8.9 ps before.
Sign-off, the scan shift simulation, IR drop and DRC were not run on this
layout.
