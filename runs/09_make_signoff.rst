=====================================================
Run 9: make signoff from a clean checkout, and record
=====================================================

Run 7's layout was judged with every M7 pin as a supply. Sign-off now takes
the die grid's feed points (110 a rail at a 20 um pitch, integration notes,
section 6) at SS, where the specification states its 3% limit (18.9 mV at
0.63 V). The first power and IR run with them missed on both rails:

    ir  drop/VDD  3.5148 % (at most 3), 22.1 mV at u_prog.u_macro (101.005, 115.44)
    ir  drop/VSS  3.049 % (at most 3), 19.2 mV at u_prog.u_macro (101.005, 115.056)

The current file of that run showed the program store's 5 mA entering through
two M5 straps a rail, which is what the core's 5.4 um strap pitch gives over a
14.6 um wide macro, while no standard cell dropped more than 7 mV. The power
grid now gives the program store M5 straps at 1.08 um and M6 straps at 1.62 um
of its own. Halving the die's feed pitch instead (10 um) only moved the worst
point between the rails (2.94% and 3.15%).

=============== ======================= =======================
Rail            Before (run 7 layout)   After (program store grid)
=============== ======================= =======================
VDD             22.1 mV, 3.51%          13.9 mV, 2.20%
VSS             19.2 mV, 3.05%          8.0 mV, 1.28%
=============== ======================= =======================

``make signoff`` was then run on a clean clone of commit 1ccf556 (50 minutes
at eight threads): synthesis to GDS, the project's own checks and the whole
sign-off with ``--record``. Every own check passed, and the sign-off command
gave SIGNOFF PASS with 27 checks passed. The lock had nothing to compare in
the clone, and record only wrote ``runs/signoff.csv``, so both were not
applicable there. The excerpt below is from that run's log.

    PASS   placement   4 of 4 items passed
    PASS   size        2 of 2 items passed
    PASS   grid        7 of 7 items passed
    PASS   structure   7 of 7 items passed
    PASS   design      14 of 14 items passed
    PASS   parasitics  3 of 3 items passed
    PASS   electrical  13 of 13 items passed
    PASS   slack       42 of 42 items passed
    PASS   corners     11 of 11 items passed
    PASS   crossings   8 of 8 items passed
    PASS   lvs         7 of 7 items passed
    PASS   equiv       6 of 6 items passed
    PASS   routing     5 of 5 items passed
    PASS   bench       18 of 18 items passed
    PASS   coverage    3 of 3 items passed
    PASS   macros      15 of 15 items passed
    PASS   rtl         6 of 6 items passed
    PASS   clocks      28 of 28 items passed
    PASS   constrained 19 of 19 items passed
    PASS   exceptions  3 of 3 items passed
    PASS   sdc         23 of 23 items passed
    PASS   drc         3 of 3 items passed
    PASS   power       6 of 6 items passed
    PASS   ir          2 of 2 items passed
    PASS   gatesim     24 of 24 items passed
    PASS   mutants     2 of 2 items passed
    PASS   goals       1 of 1 items passed
    SIGNOFF PASS runnel_mbist: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The worst items of the slack and IR checks were these:

    output_setup/func/SS  0.002241 ns, u_wlane0.u_launch.wr_data[67]/QN to wr0_data[67]
    output_hold/func/SS   0.0027 ns, u_wlane1.u_launch.wr_cmd[14]/QN to wr1_cmd[14]
    setup/func/SS         0.037863 ns, u_seq.run_seed[1]/QN to u_wlane1.word[132]/D
    hold/func/FF          0.006661 ns, u_wlane1.u_launch.wr_data[112]/QN to u_wlane1.u_launch.wr_data[76]/SI
    setup/shift/SS        0.048439 ns, apb_penable to u_apb.apb_pready/D
    drop/VDD              2.2046 % (at most 3), 13.9 mV at u_prog.u_macro
    drop/VSS              1.2765 % (at most 3), 8.04 mV at u_rlane0.u_alloc.u_map.u_macro

The own checks gave these figures (build/reports and build/flow/figures of
the same run):

    Clock: SS clk_core skew  26.0 ps, insertion 225.0 mean, 209.4 to 235.4 ps, 11762 sinks
    Clock: SS rclk0    skew   3.6 ps, insertion 125.1 mean, 123.3 to 127.0 ps, 1305 sinks
    Clock: SS rclk1    skew   6.0 ps, insertion 116.9 mean, 114.5 to 120.5 ps, 1305 sinks
    Clock: FF clk_core skew  16.3 ps, insertion 141.5 mean, 132.1 to 148.4 ps, 11762 sinks
    Lane: SS write 0 skew -26.9 to +10.8 ps, margin 5.1 early and 2.2 late, against +/-40 ps
    Lane: SS write 1 skew -29.3 to  +8.4 ps, margin 2.7 early and 4.6 late, against +/-40 ps
    Lane: FF write 0 skew -16.6 to  +9.2 ps, margin 15.4 early and 3.8 late, against +/-40 ps
    Lane: FF write 1 skew -18.6 to  +6.1 ps, margin 13.4 early and 6.9 late, against +/-40 ps
    Lane: SS read 0 accepts -236.8 to +383.3 ps, against +/-60 ps
    Lane: FF read 1 accepts  -89.3 to +668.5 ps, against +/-60 ps
    SLVT share 6.3 % after the tree and 6.1 % after routing; utilization 55.2 % and 55.6 %
    SCAN SHIFT PASS: 8 chains, 5889 shift cycles
    RESET X PASS: control outputs known from their documented cycles on

With the recorded figures committed (commit f11b228), ``make signoff`` ran
again in the working tree on the same layout, where the lock is compared. All
own checks passed again, and the sign-off command judged the lock and the
record too:

    PASS   lock        2 of 2 items passed
    PASS   record      19 of 19 items passed
    SIGNOFF PASS runnel_mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The write windows remain the thinnest margins of the block, 2.2 ps (setup,
lane 0) and 2.7 ps (hold, lane 1) at SS.
