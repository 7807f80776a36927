=============================================
Run 8: write-lane spine with one driver alone
=============================================

The clock structure of the write lanes was tried again with one spine driver
and no buffer below it, on the RTL and placement of run 7, to settle whether
the segment buffers of the flow can go. Each trial was taken to GDS and judged
by the sign-off command's slack, clocks and electrical checks (trials 0 and 5
to 7) or by the router's own parasitics (trials 1 to 4). Window slack is the
worst wr pin against its wclk, setup / hold, in ps, and the spread is that of
the launch flops' clock arrivals.

===== ================================================ ============= ============= ============= ============= ========== ===========
Trial Structure                                        SS lane 0     SS lane 1     FF lane 0     FF lane 1     Slew TT    Spread SS
===== ================================================ ============= ============= ============= ============= ========== ===========
0     flow of run 7, eight segment buffers             +1.2 / +5.4   +4.0 / +2.2   +4.1 / +15.5  +6.5 / +12.6  27.4       4.5 / 4.1
5     one driver, M6 and M7 only, 0.16 um on M6 and M7 -37.7 / +23.4 -31.8 / +13.9 -37.4 / +24.9 -29.0 / +21.4 172.4      32.1 / 27.9
6     one driver, 0.16 um on M7 only, flops at SDFHx1  -30.4 / +18.9 -29.5 / +14.9 -25.4 / +23.6 -23.7 / +18.7 130.8      20.7 / 22.7
7     trial 6 with wclk delayed to centre the window   -6.6 / -6.4   -3.9 / -9.1   -11.2 / +8.9  -8.5 / +5.8   131.2      20.9 / 22.9
===== ================================================ ============= ============= ============= ============= ========== ===========

Trials 1 to 4 (double width and spacing on M4 to M7 with and without
tapering, the kit's wider widths, and M6 to M7 at minimum width) spread the
flops by 23 to 108 ps and gave edges of 149 to 375 ps at SS by the router's
parasitics.

The limit is drive. BUFx24 in SLVT, the strongest buffer, keeps a 60 ps edge
at TT only up to about 118 fF, while the lane loads it with 84 fF of clock
pins (113 fF once repair upsizes the flops to SDFHx4) and 36 to 52 fF of wire.
Widths of twice the minimum are not in the kit's width table, so the router
keeps the minimum and writes the wire as a taper, which is why wider rules
changed nothing in run 6. The kit's own wider widths lowered the spread to 7
to 8 ps by the router's parasitics but not by the sign-off's (25 ps), which
does not count the router's patches as width. Centring the window (trial 7)
only moves it, and setup and hold together still come out about 13 ps short
in each lane at SS.

The flow keeps the spine driver with eight segment buffers below it, and the
specification's write-lane section and review finding D6 now describe that
structure and this reason. DRC and routing checks were not run on the trial
layouts; the router reported no violation on any of them.
