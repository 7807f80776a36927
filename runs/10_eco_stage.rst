======================================
Run 10: ECO stage on the routed block
======================================

The flow has a stage on the routed database between detailed routing and the
final views. The route stage now ends at the filled database
``5_3_fillcell.odb``. The ECO stage (``flow/eco.tcl``, ``make eco``) reads
it with the functional constraints and propagated clocks, extracts the
router's wires with the kit's rules and reads the parasitics for each corner
on its own. It then judges register setup and hold at SS and FF against the
flow's margins (0 and 5 ps), the write windows (``wr0_*`` and ``wr1_*``
against ``wclk0`` and ``wclk1``) against zero, and the slew, capacitance and
fanout limits. It writes ``5_route.odb`` and ``5_route.sdc``, which the
final stage reads, so ``make signoff`` runs it on every build.

Where nothing misses, the database is copied unchanged. Otherwise the fillers
are removed and an incremental global route is opened, and the design is
repaired by sizing and buffering. The window outputs' launch flops, inverters
and port buffers are held during that repair, and the windows are then sized
on their data side alone (inverter and port buffer). The changed cells are
legalized with all other cells locked, the wires of every net whose pins
changed or moved are destroyed, and the nets are routed again with four
threads. The stage then places fillers, connects supplies, extracts again and
lists the cells added and resized. It fails on a miss left after routing, on
a window miss left after sizing, on router or antenna violations, on a write
lane clock cell that changed or lost dont_touch, and on a missing report (a
router report that was not written, or fewer than 336 window outputs timed).

The figures below come from a build folder of its own, built from synthesis
with the same RTL and scripts as run 9 (commit f11b228 plus the stage).

Normal run
==========

``make BUILD=DIR NUM_CORES=4 gds`` ran the stage on the real
layout. Nothing missed, so the database went to the final stage unchanged,
10 s after the stage started:

    ECO before slow: setup +20.7 ps (0 below +0.0), hold +21.1 ps (0 below +5.0), window setup +3.0 ps, window hold +2.5 ps
    ECO before fast: setup +257.1 ps (0 below +0.0), hold +6.7 ps (0 below +5.0), window setup +4.2 ps, window hold +13.4 ps
    ECO before: slew 0, capacitance 0, fanout 0 violations
    ECO: nothing to repair (setup +20.7 ps, hold +6.7 ps, window +2.5 ps, slew, capacitance and fanout clean, 10 s)

The final report read the same slacks (SS setup 3.0 ps and hold 2.5 ps, both
at the windows, FF setup 4.2 ps and hold 6.7 ps).

Planted hold miss
=================

``make BUILD=DIR NUM_CORES=4 eco-test`` copies the routed database
twice and runs the stage on each copy. The first copy is judged with a hold
margin of 10 ps, which the layout misses by 3.3 ps at FF on 22 endpoints. All
22 are scan hops into SI pins, and nine of them start at a write lane launch
flop, whose output net also feeds the window inverter. The stage added 23
hold buffers there and passed after routing:

    ECO: repair of fast hold +6.7 ps
    ECO: 46 nets to route again
    ECO after fast: setup +257.1 ps (0 below +0.0), hold +10.0 ps (0 below +10.0), window setup +4.3 ps, window hold +13.4 ps
    ECO: 23 cells added, 0 resized, 0 removed, 0 moved, 46 nets routed again
    ECO added   hold9625                                           HB1xp67_ASAP7_75t_R

The table gives the stage's figures before and after the repair.

====================================== ============= =============
Figure                                 Before        After
====================================== ============= =============
SS register setup / hold (ps)          +20.7 / +21.1 +20.7 / +22.7
FF register setup / hold (ps)          +257.1 / +6.7 +257.1 / +10.0
FF endpoints below 10 ps of hold       22            0
SS window setup / hold (ps)            +3.0 / +2.5   +3.2 / +2.5
FF window setup / hold (ps)            +4.2 / +13.4  +4.3 / +13.4
Slew, capacitance, fanout violations   0, 0, 0       0, 0, 0
Cells added / resized                  --            23 / 0
Nets routed again                      --            46
Router violations                      0             0
Design area (um2)                      13,377        13,378
====================================== ============= =============

The windows moved by up to 0.2 ps because the new buffers load the launch
flops' output nets, and the after-check covers that. The stage took 14 to
18 s on this copy, and the whole test 34 to 42 s. A second run gave a
byte-identical database. The final stage, run on the repaired copy
(``FLOW_VARIANT=eco_hold do-finish``), read the same figures:

    Final slow setup: worst slack 3.2 ps, 0 failing endpoints
    Final slow hold: worst slack 2.5 ps, 0 failing endpoints
    Final fast setup: worst slack 4.3 ps, 0 failing endpoints
    Final fast hold: worst slack 10.0 ps, 0 failing endpoints

With the layout tool's default hold repair, the same copy took 1,399 buffers
(0.6% more area), which raised FF hold to +11.4 ps and SS hold to +29.8 ps,
because the repair also pads endpoints that already meet the margin. An
option of the layout tool (``tools/tools.mk``) limits the padding to the
endpoints that miss, and the stage uses it.

Write windows
=============

The second copy of the test is judged with a window margin of 10 ps, which
the window cannot give on both sides. Sizing of the data side raised the
least window slack from +2.5 to +3.5 ps, and the stage failed, as it must:

    ECO sized slow: setup +20.7 ps (0 below +0.0), hold +21.1 ps (0 below +5.0), window setup +3.5 ps, window hold +5.2 ps
    ECO: write window below +10.0 ps after sizing: slow window setup +3.5 ps, slow window hold +5.2 ps, fast window setup +4.6 ps

In a further trial with a reachable window margin of 3 ps, three output
inverters were resized (``_2665_`` INVx3 to INVx4, ``_2779_`` INVx3 SLVT to
INVx6 LVT, ``_2780_`` INVx2 SLVT to INVx3 RVT), six nets were routed again,
and the stage passed with an SS window of +3.0 ps setup and +3.1 ps hold.
A trial with a setup margin of 25 ps resized six cells on the two endpoints
below it (three larger, three to a faster threshold) and passed at +25.1 ps.

A real window miss came from a build with the clock tree settings of the
first write-window attempt (run 11: 16 segment buffers a lane, and buffer
chains in place of the wclk delay cell). Its SS
window hold was -2.4 ps. The stage resized 38 window inverters (from INVx3
SLVT, mostly to INVx8 RVT or INVx13 SLVT), routed 76 nets again and passed
after 18 s, with an SS window of +4.0 ps setup and +0.0 ps hold. The final
report read the same. That leaves no margin at the window, since the stage
holds the windows only to zero.

Not run or unchecked
====================

- The sign-off command was not run on the repaired copies,  and
  ``make signoff`` was not run from that folder. The stage's place in it was seen through
  ``make gds``.
- The stage times the functional mode only. Shift mode is not judged there.
- The router fallback for a pin without an access point (every signal wire
  destroyed and routed again) never ran.
- At SS the stage reads +20.7 ps of register setup on
  ``u_wlane1.word[132]``, while run 9's sign-off read +37.9 ps on the same
  endpoint. Hold and window figures agree within 0.8 ps. The cause was not
  looked into. The stage's figure is the more pessimistic one.

Later changes
=============

Since this run the stage sizes every window output below a target of 5 ps
towards the middle of its window and fails only on a missed window (runs 15
and 16), and it runs twice, in shift mode first and then in the functional
mode, each on the database the run before wrote, because the flow's repairs
before it see only the functional constraints. On the release layout the
shift pass repaired 50 APB input paths and one scan hold path that the
functional constraints do not see (run 18). ``make eco-test`` runs the
functional pass on its copies.
