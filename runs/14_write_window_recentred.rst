=============================================
Run 14: write windows, chain centred by lane
=============================================

Run 13's 16 segments bought nothing, so this layout goes back to eight
segment buffers and keeps the buffer chains behind the clock gates. The
port buffer of wclk1 became BUFx5 (from BUFx4) to pull lane 1 back by about
5 ps, found by delay calculation on run 13's layout. The layout was built
from synthesis to GDS and judged by ``make clock-report`` (early / late
margins in ps).

================ ============= ============= ============= =============
Layout           SS lane 0     SS lane 1     FF lane 0     FF lane 1
================ ============= ============= ============= =============
run 9            5.1 / 2.2     2.7 / 4.6     15.4 / 3.8    13.4 / 6.9
run 13           2.6 / 5.0     -2.4 / 7.6    13.2 / 5.8    9.1 / 9.6
this run         1.7 / 5.9     2.2 / 5.0     12.2 / 7.0    11.1 / 7.7
================ ============= ============= ============= =============

FF gained 3.2 ps on lane 0 and 0.8 ps on lane 1 over run 9, from the chain,
and kept it. SS did not move: its spread was 37.3 and 37.8 ps, as in run 9,
and the lanes sat 2 to 1.4 ps off the middle, which the chain's 13 ps steps
cannot correct. Delay calculation on this layout tried each buffer of the
chains and the clock gate at other sizes: the best moved lane 0 to 2.2 / 5.6
at SS, since a larger buffer's input also loads the stage before it. Sign-off
was not run on this layout.
