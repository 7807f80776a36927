==================================================
Run 15: write windows, outputs sized on the layout
==================================================

Runs 13 and 14 showed that no change of the clock side moves the spread at
SS. Each pin's own spread (32 to 34 ps, or 21 ps on the clock gate's
segment) leaves it a margin of 5 to 6 ps on each side if it sits in the
middle of the window, but the pins of a lane lie 5 to 6 ps apart, so the
lane keeps 2 to 3 ps. The ECO stage on the routed layout (run 10) can size
the data side of each output, its inverter and its port buffer, to any
drive and threshold of the same kind: it takes the size that gives the pin
the most slack over setup and hold at SS and FF, and then routes the
changed nets again.

Change of this run: the chain of lane 0 became three BUFx3 and that of lane
1 BUFx4f, BUFx4f, BUFx6f (delay calculation on run 14's layout), and the
ECO stage sizes every output below 4.5 ps. It resized 48 cells (inverters
and port buffers) and routed 96 nets again, in 15 s. A first try with 5 ps
reached 4.96 ps and stopped on its own limit. The layout was judged by
``make clock-report`` (early / late margins in ps).

================ ============= ============= ============= =============
Layout           SS lane 0     SS lane 1     FF lane 0     FF lane 1
================ ============= ============= ============= =============
run 9            5.1 / 2.2     2.7 / 4.6     15.4 / 3.8    13.4 / 6.9
run 14           1.7 / 5.9     2.2 / 5.0     12.2 / 7.0    11.1 / 7.7
this run         4.6 / 5.1     4.6 / 4.4     14.3 / 6.6    12.9 / 7.4
================ ============= ============= ============= =============

Before the stage, the routed layout's worst window margins were 2.3 ps
(early) and 4.6 ps (late) at SS and 6.8 ps (late) at FF, by the stage's own
figures over both lanes. The least margin rose
from 2.2 to 4.4 ps, and the spread at SS fell to 35.3 and 36.0 ps. It is
short of the aim of 8 ps: the pins with the widest own spread can take at
most about 6 ps on each side, and 5 ps was reached.
