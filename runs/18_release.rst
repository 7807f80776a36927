================================================
Run 18: release 1.0, make signoff and --release
================================================

The release run was made on a clean clone of commit 370ec1b in a folder
beside the shared limits, so that the lock is judged: ``SIGNOFF_RECORD=1 make
signoff`` built the block from synthesis to GDS, with the refresh rule of run
17, the write-lane chains of run 15 and the ECO stage in both modes, ran the
project's own checks and the whole sign-off with ``--record`` (47 minutes at
eight threads). Its recorded figures and layout picture were committed as
commit cf260ab, which adds only those and the CI's goals step to commit
370ec1b, and ``signoff run signoff/runnel_mbist.toml --release`` then ran on
the same build from a checkout of cf260ab, which judges the recorded figures
too. The layout is the same file as that of the trial build of the final
RTL in run 16's account (the same checksum of the DEF).

    === targets: pass (6 s)
    === feed-points-check: pass (1 s)
    === layout-figures: pass (1 s)
    === clock-report: pass (349 s)
    === scan-shift: pass (52 s)
    === reset-x: pass (2 s)
    === views: pass (168 s)
    === signoff: pass (2142 s)
    signoff: 8 passed, 0 failed
    SIGNOFF PASS runnel_mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/runnel_mbist.toml --release -j 8`` on the same build, from a
checkout of cf260ab, gave SIGNOFF PASS with 29 checks passed, the recorded
figures among them (record: 20 of 20 items) and nothing open (35 minutes):

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS runnel_mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO stage
=========

The shift pass of the ECO stage found what the flow's repairs, which see only
the functional constraints, had left: 50 APB input paths that take their
functional budget of 4.5 ns within the 5 ns shift period, 107 ps short at SS,
and one scan path 0.3 ps short of hold at FF. It resized five cells. The
functional pass sized 206 write-window cells (205 inverters and one port
buffer) below 5 ps and routed 411 nets again:

    ECO shift before slow: setup -107.4 ps (50 below +0.0), ...
    ECO shift after fast:  setup +236.3 ps (0 below +0.0), hold +6.8 ps (0 below +0.0), ...
    ECO func before slow:  ... window setup +5.7 ps, window hold +1.5 ps
    ECO func after slow:   ... window setup +4.9 ps, window hold +5.0 ps

Sign-off report excerpts
========================

    output_setup/func/SS pass 0.004715 ns (at least 0), u_wlane0.u_launch.wr_data[22]$_DFFE_PP_/QN to wr0_data[22]
    output_hold/func/SS  pass 0.00499 ns (at least 0), u_wlane1.u_launch.wr_data[26]$_DFFE_PP_/QN to wr1_data[26]
    setup/func/SS        pass 0.056743 ns (at least 0), u_seq.run_seed[9]$_DFFE_PP_/QN to u_wlane1.word[37]$_DFFE_PP_/D
    hold/func/FF         pass 0.005164 ns (at least 0), scan_in[7] to u_apb.bus_address[6]$_DFFE_PP_/SI
    setup/shift/SS       pass 0.011497 ns (at least 0), apb_penable to u_apb.waiting$_DFFE_PP_/D
    slew/func/TT         pass 32.618 ps (at most 60), u_rlane0.u_checker.g_tag[29].data[8]$_DFF_P_/CLK
    drop/VDD             pass 2.2046 % (at most 3), 13.9 mV at u_prog.u_macro (101.005, 115.44)
    drop/VSS             pass 1.2802 % (at most 3), 8.06 mV at u_rlane0.u_alloc.u_map.u_macro (87.124, 22.944)
    total                pass 50.12 mW on the run test=workload, mode func, corner SS
    bench_pc_gbps        pass 162 (at least 162)
    die_area_um2         pass 24797 (at most 24800)
    all (mutants)        pass 93.333 % (at least 85), 28 of 30 caught
    control (mutants)    pass 100 % (at least 70), 20 of 20 caught
    lines                pass 99.309 % (at least 90), 1582 of 1593 covered
    deck (drc)           pass ran 258 rules
    opens (lvs)          pass 0 of 59580 nets open

Figures
=======

The table compares run 9, the last release candidate's layout, with this run.

====================================== ====================== ======================
Figure                                 Run 9                  Run 18
====================================== ====================== ======================
least write window margin, SS          2.2 ps                 4.7 ps
least write window margin, FF          3.8 ps                 7.3 ps
register setup at SS, hold at FF       +37.9 ps, +6.7 ps      +56.7 ps, +5.2 ps
shift setup at SS, hold at FF          met                    +11.5 ps, +6.7 ps
clk_core skew and insertion, SS        26.0 ps, 225.0 ps      26.5 ps, 207.6 ps
clock slew at TT                       28.0 ps                32.6 ps
static drop VDD, VSS (SS)              2.20%, 1.28%           2.20%, 1.28%
power on the workload (SS)             48.7 mW                50.1 mW
synthesized cells, placed cells        49,629, 57,397         49,654, 57,836
utilization routed, SLVT routed        55.6%, 6.1%            55.8%, 5.6%
throughput, refresh on and off         --, 162.0 Gb/s         162.0, 162.0 Gb/s
mutants, all and control               26 of 30, 18 of 20     28 of 30, 20 of 20
global route overflow, DRC             2, 0                   4, 0
====================================== ====================== ======================

The static drop on VDD is the same to the last digit as run 9's, at the same
point, the program store, whose current comes from the macro's Liberty and
its own grid, which neither change touched. Total power rose by the longer
workload with refresh.

Not run or unchecked: the four-SID and other sweeps of review rows V1 and V2
(no testbench run measures them), gate-level simulation with timing, and a
sign-off of the die with sixteen instances.
