====
Runs
====

The runs of the flow that decided something are listed below, each with a
record of its own. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV and 27 ps of setup uncertainty, from placement parasitics with ideal
clocks. Register-to-register paths of clk_core are given; the write-lane
outputs are timed against their forwarded clocks and wait for the clock tree.
Hold, global route overflow and DRC come with the first routed run. Area is
the design area (standard cells and macros) after detailed placement. Runs 6,
7 and 9 are routed: their slack is the sign-off's with extracted parasitics
and propagated clocks, their cell count the placed cells after the tree and
repair, their overflow the global route's after repair, and their DRC the
router's.

=== ================================= ====== ======== ======== ===== ======== === ========== ==================================
Run Stage reached                     Cells  WNS (ps) TNS (ps) Hold  Overflow DRC Area (um2) Record
=== ================================= ====== ======== ======== ===== ======== === ========== ==================================
1   detailed placement, depth 6       43,740 +9.5     0        --    --       --  11,907     01_first_placement.rst
2   detailed placement, depth 8       48,105 -79.9    --       --    --       --  12,675     02_depth8_placement.rst
3   detailed placement, word stage    49,121 -23.2    -88.6    --    --       --  12,864     03_word_stage_placement.rst
4   mutants (function only)           --     --       --       --    --       --  --         04_mutants.rst
5   detailed placement, SDC re-read   49,121 +10.3    0        --    --       --  12,934     05_constraints_after_scan_swap.rst
6   routed, whole sign-off            57,079 +1.7     0        +5.3  3        0   13,379     06_first_route_signoff.rst
7   routed, whole sign-off            56,883 +1.2     0        +2.2  1        0   13,237     07_reset_handshake_signoff.rst
8   write spine trials, one driver    --     -37.7    --       --    --       --  --         08_write_spine_one_driver.rst
9   make signoff, clean clone         57,397 +2.2     0        +2.7  2        0   13,253     09_make_signoff.rst
10  ECO stage, planted hold miss      --     +20.7    0        +10.0 --       0   13,378     10_eco_stage.rst
11  mutants (function only)           --     --       --       --    --       --  --         11_mutants_interface.rst
12  throughput with refresh           --     --       --       --    --       --  --         12_refresh_throughput.rst
13  write windows, chain, 16 segments --     -2.4     --       --    --       0   --         13_write_window_chain.rst
14  write windows, chain by lane      --     +1.7     --       --    --       0   --         14_write_window_recentred.rst
15  write windows, outputs sized      --     +4.4     --       --    --       0   --         15_write_window_sizing.rst
16  write windows, sized to 8 ps      --     +0.3     --       --    --       0   --         16_write_window_target.rst
17  refresh rule (function only)      --     --       --       --    --       --  --         17_refresh_rule.rst
18  release, make signoff, clean      57,836 +4.7     0        +5.0  4        0   13,321     18_release.rst
19  release 1.1, functional ECO       59,161 +4.9     0        +4.3  --       0   --         19_release_1_1.rst
20  1.3 GHz grade, layouts a1 to a4   --     +0.9     0        +4.8  1        0   13,573     20_grade_1300.rst
21  release 2.0, make signoff, clean  58,549 +0.9     0        +4.8  1        0   13,573     21_release_2_0.rst
22  write windows, sized in place     --     +4.9     --       --    --       0   --         22_write_window_in_place.rst
23  release 2.1, make signoff, clean  59,041 +4.9     0        +5.0  5        0   13,628     23_release_2_1.rst
24  release 2.2, metal-only ECO       59,041 +4.9     0        +5.0  --       0   13,628     24_release_2_2.rst
25  write lanes fixed, 3.0 RTL        59,145 +5.7     0        +5.7  2        0   13,651     25_write_lanes_fixed.rst
26  release 3.0, make signoff, clean  59,099 +5.4     0        +5.8  1        0   13,665     26_release_3_0.rst
27  release 3.1, make signoff, clean  58,278 +5.4     0        +5.8  2        0   13,410     27_release_3_1.rst
28  power-up reset, gate simulation   --     --       --       --    --       --  --         28_power_up_repair_stream.rst
=== ================================= ====== ======== ======== ===== ======== === ========== ==================================

A dash is a figure that the run did not produce. Run 2's total negative
slack was not kept. Run 10 gives the ECO stage's own figures on its copy of
the routed block: register setup at SS and hold at FF after the repair.
Runs 13 to 16 give the least write-window margin of ``make clock-report``
over both lanes, both sides and both corners as their WNS (run 16: the ECO
stage's own figure after routing, where it stopped), and their DRC is the
router's. Run 18 gives the sign-off's slack, the write windows at SS, as its
WNS and hold; its register paths are in its record. Run 19 gives release 1.1's sign-off: the write windows'
setup at SS as WNS and its least hold (FF). Run 20 gives the sign-off's
slack check on its last layout (a4) at 769 ps, a write window's setup at SS
as WNS, with the flow's overflow and router DRC and the final design area.
Run 21 gives release 2.0's sign-off at 769 ps in the same way; its register
paths are in its record. Run 22 gives the ECO stage's least write-window
margin on release 2.0's routed database after its change (SS setup). Run
23 gives release 2.1's sign-off in the same way as run 21, with the spare
cells counted among the cells. Run 24 gives release 2.2's sign-off at 769 ps
on the changed layout in the same way; the change ran no global routing
over the whole block, so it has no overflow figure. Run 25 gives the least
write-window margin of ``make clock-report`` (SS, lane 1, late) as its WNS
and the ECO stage's register hold at FF, for the build with the lane cells
at their final sizes from the start; sign-off was not run on it. Runs 26
and 27 give releases 3.0's and 3.1's sign-offs at 769 ps in the same way as
run 23. Run 28 is a four-state simulation of run 27's routed netlist from
power-up and gives no layout figure.
