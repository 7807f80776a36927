=================================================
Run 16: write windows, every output sized to 8 ps
=================================================

Run 15 sized only the outputs below 4.5 ps. This run let the ECO stage size
every output below 8 ps, the aim, to the middle of its window, and fail only
where a window is left below 4 ps. Everything else was as in run 15.

The stage resized 267 cells and routed 533 nets again. Before routing, its
figures rose above 4 ps on both sides. After routing, the least SS setup
margin was +0.3 ps, and the stage failed on its 4 ps limit:

    ECO before slow: ... window setup +4.6 ps, window hold +2.3 ps
    ECO after slow:  ... window setup +0.3 ps, window hold +5.2 ps
    ECO after fast:  ... window setup +4.9 ps, window hold +13.4 ps

Many outputs took the largest inverters and port buffers of the kit, whose
pins and loads change the wires that the router lays again, and the choice
made on the old wires no longer held on the new ones. The stage therefore
sizes only the outputs below 5 ps (``ECO_WINDOW_TARGET``), which changes
few cells, and fails only on a missed window (``ECO_WINDOW_MARGIN`` 0).

Four attempts have fallen short of the aim of 8 ps on each side. What
limits the window is OCV on about 115 ps of unshared path on each side at
SS: the flop's clock-to-output (45 ps), the inverter and the port buffer on
the data side must be matched by as much delay behind the clock gate, and
5% of both, with the slews that follow, is 32 to 34 ps of the 45 ps. Only
the flops on the clock gate's own segment buffer share more of the tree.
One driver for the whole column would share it with every flop, but it
breaks the clock slew limit (run 8). The layout of run 15 is kept, and the
release run gives its figures on the final RTL.

Window account
==============

The account below is taken from a build of the final RTL (run 17's) with
these settings, the ECO stage sizing every output below 5 ps (206 cells),
by ``report_checks`` with the full clock on the router's extracted wires.
Its least margins were 4.7 ps at SS (lane 0, late) and 7.3 ps at FF (lane
0, late). The 80 ps of +/-40 ps lose 35 ps to the uncertainties, and the 45
ps left go as follows for the worst pin of each side of lane 0 at SS, in ps.
Late and early are the setup and hold paths, with 5% OCV.

====================================== =============== =============== =======
Term                                   Late path       Early path      Takes
====================================== =============== =============== =======
data: segment buffer                   33.8            28.8            5.0
data: launch flop, clock to output     48.2            41.8            6.4
data: inverter                         15.8            12.8            3.0
data: port buffer                      20.8            18.3            2.5
data: wire to the pin                  1.2             1.1             0.1
wclk: segment buffer                   33.7            28.6            5.1
wclk: clock gate                       18.3            15.4            2.9
wclk: chain of three buffers           43.7            38.5            5.2
wclk: port buffer                      31.0            27.9            3.1
wclk: wire to the pin                  1.6             1.5             0.1
own spread of wr0_data[22]                                             33.3
its margins, early and late                                            7.0 / 4.7
====================================== =============== =============== =======

The data rows are wr0_data[22] rising at the pin on both paths, and the
wclk rows are the capture clock of the other path (early wclk against late
data and the reverse). The credit of the shared tree (21.0 ps) cancels the
tree above the spine driver, so only the paths below it count. Where the
late path rises at the pin and the early one falls (wr0_data[111]), the
inverter's rise and fall add 2.7 ps beyond OCV (9.2 and 5.6 ps). The segment
buffers of the worst pins took 33.8 to 36.1 ps, 2 ps apart, and the wires
from the launch column to the pins 0.8 to 1.2 ps (data) and 1.5 to 2.9 ps
(wclk). The lane's centre sat 0.3 ps off the middle at SS and 3.4 ps towards
the late side at FF, where the spread is 23.6 ps. OCV on the two unshared
paths, 16 to 17 ps each, is thus the term that keeps every pin to about
6 ps a side at best.
