=============================================================
Run 19: release 1.1, the refresh rule as a functional ECO
=============================================================

Release 1.0 ran its sweeps of one SID at 162 Gb/s with refresh on, but the
review of its refresh rule (design review, rows V1 and V2) expected less for
other sweeps. The testbench now measures them (run sweeps), and release 1.1
changes the rule (interface, section 4.2) by a functional ECO on release
1.0's routed database: the RTL and testbench changes stand as patches in
``eco/``, ``make eco-gds`` synthesizes the patched copy, copies the changed
cones into a copy of the routed database, repairs timing in both modes and
streams the GDS, and ``signoff/runnel_mbist_refresh.toml`` signs it off with
the locked limits and a frozen table.

Throughput before and after
===========================

The sweeps ran in Verilator with ``+period_ns=0.888`` on both RTLs, each over
the last half of its passes. The committed bench keeps its runs short for the
gate-level simulations (2 to 12 passes); the longer runs of the same sweeps,
made first, show the lock of the SID-fastest sweep after about 61,000 cycles.
The model column is the reference model's prediction for release 1.1.

====================== ============ ================== ============== =========
Sweep (Gb/s)           1.0, short   1.0, long          1.1, short     1.1 model
====================== ============ ================== ============== =========
pc_gbps                162.00       162.00             162.00         162.00
pc_gbps_four_sids      162.00       162.00 (24 passes) 162.00         162.00
pc_gbps_down           157.33       157.43 (24)        162.00         162.00
pc_gbps_read_write     152.47       152.47 (16)        162.00         162.00
pc_gbps_sid_fastest    162.00       152.47 (48)        162.00         162.00
pc_gbps_refi34         152.47       152.47 (24)        162.00         162.00
pc_gbps_refi48         162.00       162.00 (24)        162.00         162.00
====================== ============ ================== ============== =========

The four-SID sweep did not lock on release 1.0 in 24 passes (about 400,000
cycles), against the review's model, which had it lock at 152.5 Gb/s. The
sweep whose SID changes every lap did. Every refresh-off baseline is 162.00.

ECO attempts
============

Each attempt ran ``make eco-gds`` on the same released database, and the
frozen and equivalence checks of the sign-off judged the result.

1. New cells placed at the centroid of their nets and legalized with every
   released cell locked. 3,354 cells piled over the sequencer, global
   routing left an overflow of 19,387 and detailed routing 39,381
   violations::

       [INFO GRT-0752] Incremental routing of 5647 nets left an overflow of 19387.
       Violations left: 3022 Lef58EolKeepOut on M4, 2926 Lef58EolKeepOut on M2, 2855 Short on M2, ...

2. The incremental placer spreads the new cells first, the released cells
   locked. Routing closed with no violation, but the equivalence check found
   412 registers whose next state differed from the patched netlist, and one
   scan chain held 2,526 flops against the scan targets' 2,400::

       fail registers: 412 of 14674 registers' next states differ from the synthesised netlist: u_seq.act_row[0], ...

   The cones had reused released nets whose 4,096 random patterns matched,
   which misses wide terms such as the OR of the 64 owed bits, and the new
   flops had all joined the nearest chain.

3. Pattern matches proved by the solver before reuse (47 of 792 refused),
   and new flops only in chains below 2,400. Six registers still differed.
   The solver showed two causes: the layout's repairs had rewired released
   cell u_seq._07579_, whose net in synthesis had been proved equal, so
   that it now inverts another register's output, and the ECO's own timing
   repair had left one inverter of a split pair without its twin.

4. Every reused net proved against the released layout's own netlist (1,103
   of 1,156 candidates kept), and the ECO's repair of the new cones only
   sizes and buffers. The equivalence, rtl and frozen checks pass. A repair
   by sizing alone was also tried: the timing stage then ended 2.1 ps short
   of setup at SS, so buffering stays.

5. The sign-off of attempt 4 failed 19 SE pins at 321.2 ps of slew against
   320 at SS: new flops had joined the nearest scan_en net, up to 19 on one.
   Keeping each net within the tree's most loads (24) left 19 pins at
   320.8 ps, because the placer had spread the new flops and the nets grew
   longer. The 58 buffers that drive new loads now take the super-low
   threshold of their size (same footprint, same place). The electrical
   check passes.

The bounds of the configuration were set from the counts of attempt 1 before
routing (3,354 new cells, 2,348 removed, 5,646 nets to route) plus a tenth,
with one net more for each removed cell because the frozen check counts the
nets of removed cells as rerouted. Attempt 4 added 3,861 cells and would have
missed the bound of 3,700; for a while the configuration held a bound of
4,250, set after that run. Attempt 5 adds 3,678, and the bound is 3,700
again.

Sign-off
========

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of commit ba817de in a
folder beside the shared limits. It built release 1.0, passed its own checks
and gave SIGNOFF PASS (28 checks, 45 minutes at eight threads); its figures
equal run 18's. The ECO then built, its changes matched the committed frozen
table and its own checks passed, but its sign-off stopped at once::

    error run: design: there is no file build/eco/design.json

``make eco-gds`` now writes that file (commit 1532246). Run again on the same
build, the sign-off failed the scan_en slew of attempt 4 (above), which
commit 3e6ea84 fixed. On a checkout of 3e6ea84, with release 1.0's build of
the run kept (no later commit changes its inputs), ``make eco-gds``, ``make
eco-frozen-check``, the own checks of the ECO's layout and its sign-off with
``--record`` ran::

    === clock-report (1.1) rc=0      (skew 29.9 ps SS, windows 5.3/4.9 and 5.0/5.0 ps)
    === scan-shift (1.1) rc=0        (chains 0 to 4: 2,349, 2,392, 2,400, 2,400, 2,400 flops)
    === reset-x (1.1) rc=0
    === views (1.1) rc=0
    PASS  frozen       7 of 7 items passed
    PASS  goals        11 of 11 items passed
    SIGNOFF PASS runnel_mbist-refresh: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/runnel_mbist_refresh.toml --release -j 10`` on the same
build, from a checkout of commit c460b2a, which records the figures of both
sign-offs, gave SIGNOFF PASS with nothing open (47 minutes)::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS runnel_mbist-refresh: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpts of release 1.1's report::

    goals cells_added    pass 3678 (at most 3700)
    goals cells_removed  pass 2353 (at most 2600)
    goals nets_rerouted  pass 7931 (at most 8800)
    output_setup/func/SS pass 0.004881 ns, u_wlane0.u_launch.wr_data[59]$_DFFE_PP_/QN to wr0_data[59]
    setup/func/SS        pass 0.013764 ns, u_seq.refresh_postponed$_DFF_P_/QN to u_seq.refresh_blocked$_DFF_P_/D
    hold/func/FF         pass 0.004284 ns, u_rlane1.u_checker.g_tag[35].data[5]$_DFF_P_/QN to u_seq.owed[24]$_DFFE_PP_/SI
    drop/VDD             pass 2.2046 % (at most 3), 13.9 mV at u_prog.u_macro
    mutants all          pass 28 of 30 caught; control 20 of 20

Before and after
================

The figures below come from the two sign-offs of this run and the own
checks of both layouts.

=============================== ====================== ======================
Figure                          Release 1.0            Release 1.1
=============================== ====================== ======================
cells placed                    57,836                 59,161
cells added, removed, resized   --                     3,678, 2,353, 61
nets rerouted                   --                     7,931
setup, write windows, SS        +4.7 ps                +4.9 ps
hold, write windows, SS         +5.0 ps                +5.0 ps
setup, registers, SS            +56.7 ps               +13.8 ps
hold, registers, FF             +5.2 ps                +4.3 ps
shift setup SS, hold FF         +11.5, +6.7 ps         +11.5, +4.3 ps
clk_core skew, insertion, SS    26.5, 207.6 ps         29.9, 208.7 ps
clk_core skew, insertion, FF    18.3, 131.3 ps         19.1, 132.0 ps
IR drop VDD, VSS at SS          2.20%, 1.28%           2.20%, 1.28%
power on the workload, SS       50.1 mW                50.6 mW
SLVT share, utilization routed  5.6%, 55.8%            5.7%, 56.6%
=============================== ====================== ======================

The new refresh logic takes the closest register path (refresh_postponed
to refresh_blocked, +13.8 ps), and a scan path into a new owed flop sets the
hold figure at FF (+4.3 ps). ``drc`` on the ECO's layout with ``--seed 2``
and ``--seed 3`` (``-j 3``, each with its own ``--out``) ran the deck on 56
of the die's 276 windows each and found no violation; 24,350 and 23,290
markers lay in 12 and 15 rules that stock blocks break too. The run's own
draw found 22,977 such markers in 13 rules. The seed runs read the ECO's GDS
of the working build, whose DEF is the same file as the release build's.

Mutants and what stays open
===========================

Release 1.1 draws 30 mutants and catches 28 (20 of 20 in control logic).
Survivor 21 is run 17's. Survivor 30 inverts a bank timer's reset term in a
place whose effect no output shows within the bench's runs. Release 1.0's
survivor 8 is still not caught: a directed case at tRAS 30 and 31 checks the
time of every PRE, RDA and WRA of bank 0 and passes with and without it,
because the one cycle that it changes is the ACT2 cycle, when no command can
reach that bank.

Not run: one uninterrupted ``make signoff`` of the final commit for both
releases, and gate-level simulations with timing.
