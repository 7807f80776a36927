=====================================================
Run 13: write windows, buffer chain and 16 segments
=====================================================

The write windows of run 9 were met with 2.2 ps to spare at SS (lane 0,
late) and 3.8 ps at FF (lane 0, late), the thinnest margins of the block.
The paths of both sides of both lanes were read at SS and FF from the routed
layout of run 9 (``make clock-report`` and ``report_checks`` with the full
clock, on the router's extracted wires). Three terms take the 45 ps left of
the window after the uncertainties:

- OCV on the unshared paths. The data path below the spine driver (segment
  buffer, SDFHx4, inverter, port buffer) and the wclk path (segment buffer,
  clock gate, HB3xp67 delay cell, port buffer) are each about 115 ps at SS,
  and their late and early arrivals differ by 16.8 ps each. A pin whose flop
  hangs on the clock gate's own segment buffer shares that buffer too and
  gets 5.1 ps more pessimism removal, so its own spread is 21 ps where the
  others' is 32 to 34 ps.
- The position of each pin in the window. The centres of the 168 pins of a
  lane lie within 5 to 6 ps of each other, from the segment buffers' arrival
  (the spine's wire), the inverter's rise and fall difference (3.4 ps at SS)
  and the port buffers, which repair sizes one by one.
- The position of wclk. The HB3xp67 cell and the BUFx3 and BUFx4 port
  buffers slow down from FF to SS by other factors than the flop and the
  inverter (FF/SS 0.53 to 0.60 against 0.62), so the lane centre moved by
  4.3 ps between the corners, and FF was left with 3.8 ps on its late side.

Delay calculation on the routed layout with cells swapped in place (the same
wires) showed that sizing alone moves the spread by under 2 ps. A chain of
plain buffers behind the clock gate in place of the delay cell slows down
like the data path, and the centre then moves by under 1 ps between the
corners for the same distance from the window's middle.

Change of this run: three SLVT buffers behind the forwarding clock gate in
place of HB3xp67 (lane 0 BUFx3, BUFx4f, BUFx3; lane 1 three BUFx4f), and 16
segment buffers a lane in place of 8, to cut the segment buffers' delay and
their spread. The layout was built from synthesis to GDS and judged by
``make clock-report`` (margins to the bare +/-40 ps after the uncertainties,
early / late, in ps).

================ ============= ============= ============= =============
Layout           SS lane 0     SS lane 1     FF lane 0     FF lane 1
================ ============= ============= ============= =============
run 9            5.1 / 2.2     2.7 / 4.6     15.4 / 3.8    13.4 / 6.9
this run         2.6 / 5.0     -2.4 / 7.6    13.2 / 5.8    9.1 / 9.6
================ ============= ============= ============= =============

FF improved on both lanes, but lane 1 missed its window by 2.4 ps at SS. The
spread at SS stayed at 37.4 ps (lane 0) and grew to 39.8 ps (lane 1). A
segment buffer of 11 flops takes 38 ps at SS, as one of 21 does, because a
BUFx12's own delay dominates its load, and every buffer of the kit tried in
its place (BUFx4f to BUFx16f) took 33 to 38 ps. The spine driver took 2 ps
more with twice the segment inputs. The chain of lane 1 was one step too
long, and one BUFx4f takes about 13 ps at SS. Sign-off was not run on this
layout.
