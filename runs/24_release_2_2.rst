==============================================================
Run 24: release 2.2, the PAUSE refresh fix as a metal-only ECO
==============================================================

Release 2.2 fixes design review row W3 in the metal layers of release 2.1's
routed database. A PAUSE count now clears the activated mark of every bank
index (``bank_used``), so every closed bank index is released for refresh
while the sweep stands still. Release 2.1's ``rtl/`` and ``tb/`` stay as
released. The RTL change (``eco/march_sequencer.patch``) and the testbench
change (``eco/testbench.patch``) are applied by make to a copy in
``build/eco/``, and the layout change is the scripted stage
``flow/eco_spares.tcl`` on release 2.1's ``6_final.odb`` (``make eco-gds``).
The RTL patch was written before the specification and the review of the
change. The review's findings are rows E1 to E11 of the design review.

Sign-off
========

``make signoff`` ran on a clean clone of commit ``bfee2bf``, placed beside
the locked limits, with only PATH and an empty HOME in its environment,
``SIGNOFF_RECORD=1`` and ``SIGNOFF_JOBS=14``. It rebuilt release 2.1 from
RTL, ran its own checks and the whole sign-off at both grades, then built
release 2.2 and ran its steps. It took 2 h 59 min and ended with
``signoff: 24 passed, 1 failed``. The last lines of each sign-off:

::

    SIGNOFF PASS runnel_mbist_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS runnel_mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS runnel_mbist_pause_1300: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL runnel_mbist_pause (not signed off): 1 passed; failed: design, bench, ...
            error run: design: there is no file build/eco/grade_1125/design.json

The failure was the step list's: the design description of release 2.2 at
1.125 GHz is written by ``make eco-rtl``, which the list did not call, and
the working tree had it from earlier work. The list now calls it (commit
``33dc9b0``). On the same build, ``make eco-rtl`` then wrote the file, and
the sign-off of ``signoff/runnel_mbist_pause.toml`` was run by hand with
``--record`` and then with ``--release``. No single uninterrupted ``make
signoff`` therefore passed all four configurations.

::

    SIGNOFF PASS runnel_mbist_pause: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(35 min, ``--record``). At 1.125 GHz the bench's seven throughputs were
162 each, the frozen table and the change goals held as at 1.3 GHz, and the
mutants were 29 of 30 and 20 of 20 with survivor 21.

Release 2.1's figures were recorded again equal to run 23's. The frozen
table of release 2.2 kept every item, and its goals held:

::

    frozen: base_layers, pins, pin_order, outline, clock_tree, layer/V7, layer/M8, layer/V8, layer/M9: 0 changes each
    goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each); nets_rerouted 14 (at most 15)
    goals: pc_gbps_1300 and the six sweeps 187.2 (at least 187.2); die_area_um2 24797 (at most 24800)

The equivalence check proved the changed layout's netlist equal to the
synthesized patched RTL. Setup and hold at 769 ps are those of release 2.1
(+4.9 ps and +5.0 ps, on the write windows), and so are power (57.8 mW at
SS on the workload), area and the die outline. The patched RTL synthesizes
to 50,817 cells, 526 more than release 2.1's 50,291. That netlist serves
the equivalence check only and is not placed.

Release bars
------------

``signoff run ... --release`` ran one after the other on the same build:

::

    SIGNOFF PASS runnel_mbist_pause_1300: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS runnel_mbist_pause: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found 35 of 35 figures at 1.3 GHz and 28 of 28 at
1.125 GHz within 2% of ``runs/signoff.csv``. The runs took 41 and 32 min.
Release 2.2 is signed off at both grades.

The change
==========

The marks' next-state gates already share one clear, the core reset or the
PREA, taken true by five AOI21 and inverted by eleven OA21. The change adds
the decode of the PAUSE count, state 4 of the three-bit fetch state, to
that clear, so it needs no gate for each bank index. The stage finds by
query the nearest free spare of each kind to the registers that it serves,
clears dont_touch on the cells and nets it rewires, reconnects them, sets
dont_touch again, and routes the fourteen changed nets again with global
routing held to M2 to M4 and incremental detailed routing. Its log:

::

    Spare ECO: clear net2930 on 5 pins, inverted u_seq._04746_ on 11
    Spare ECO: used spare_seq_3_inv_3      INVx1_ASAP7_75t_R      at   70.2  103.5 um,   5.7 um from its registers,  1 loads up to   1.4 um away
    Spare ECO: used spare_seq_3_nand3_0    NAND3x1_ASAP7_75t_R    at   71.4  103.8 um,   4.8 um from its registers,  1 loads up to   1.6 um away
    Spare ECO: used spare_seq_3_invx2_1    INVx2_ASAP7_75t_R      at   70.0  104.1 um,   6.5 um from its registers,  2 loads up to  87.7 um away
    Spare ECO: used spare_seq_7_nor2_0     NOR2x1_ASAP7_75t_R     at   44.1  165.9 um,   2.5 um from its registers,  5 loads up to   4.6 um away
    Spare ECO: used spare_seq_7_nor2_1     NOR2x1_ASAP7_75t_R     at   44.5  165.9 um,   2.9 um from its registers,  7 loads up to   3.8 um away
    Spare ECO: used spare_seq_7_invx2_1    INVx2_ASAP7_75t_R      at   43.8  165.9 um,   2.3 um from its registers,  5 loads up to  12.6 um away
    Spare ECO: 14 nets to route: _1398_, _1399_, _1400_, net2930, spare_seq_3_tie_0_low, spare_seq_3_tie_1_low, spare_seq_7_tie_1_low, u_seq._04746_, u_seq.eco_bank_clear, u_seq.eco_bank_keep_north, u_seq.eco_bank_keep_south, u_seq.eco_pause_counting, u_seq.eco_pause_counting_n, u_seq.eco_pause_state2

The spares used are listed below by kit. Kit 3 stands beside the fetch
state register, kit 7 among the marks, which the closing-age registers
surround, 88 um apart. The distance is from the centre of the registers
that the cell serves.

=== ===================== ======= ================================= ========
Kit Instance              Cell    Function                          Distance
=== ===================== ======= ================================= ========
3   spare_seq_3_inv_3     INVx1   fetch state bit 2, true           5.7 um
3   spare_seq_3_nand3_0   NAND3x1 PAUSE count, inverted             4.8 um
3   spare_seq_3_invx2_1   INVx2   PAUSE count, to kit 7             6.5 um
7   spare_seq_7_nor2_0    NOR2x1  inverted clear, five OA21         2.5 um
7   spare_seq_7_nor2_1    NOR2x1  inverted clear, six OA21, INVx2   2.9 um
7   spare_seq_7_invx2_1   INVx2   true clear, five AOI21            2.3 um
=== ===================== ======= ================================= ========

The final DEF differs from release 2.1's in these fourteen nets and in no
other line. The write lanes' output nets are not among them. The change
added, removed, moved and resized no cell.

A first form, which joined the PAUSE term to the limit's release term, was
set aside before it was built: the paths through the outstanding count's
register kept only 43 to 61 ps at SS in release 2.1's layout, and the
spare gates add about 55 to 75 ps (specification, section 2.5). The form
that clears the marks met 769 ps at its first build, so no second or third
attempt was needed.

Timing through the spares
=========================

``make clock-report`` on the changed layout gives the worst setup and hold
path through the outputs of the six spares at each corner and grade:

::

    Through: SS setup worst slack +233.1 ps, u_seq.fetch_state[2]$_DFFE_PP_/QN to u_seq.bank_used[10]$_DFFE_PP_/D
    Through: SS hold worst slack +256.3 ps, u_seq.fetch_state[1]$_DFFE_PP_/QN to u_seq.bank_used[3]$_DFFE_PP_/D
    Through: FF setup worst slack +472.4 ps, u_core_reset.pipe_second$_DFF_P_/QN to u_seq.bank_used[10]$_DFFE_PP_/D
    Through: FF hold worst slack +114.8 ps, u_seq.fetch_state[1]$_DFFE_PP_/QN to u_seq.bank_used[3]$_DFFE_PP_/D

(1.3 GHz, 769 ps). At 1.125 GHz setup keeps +352.1 ps at SS and +591.4 ps
at FF on the same paths, and hold is the same. No multicycle path is used.

Before and after
================

The table compares release 2.1 (run 23) with the changed layout. The flow's
final report and the clock report are those of the clean ``make signoff`` of this run, which gave the same figures as the working tree's build.

=========================================== =============== ===============
Figure                                      Release 2.1     Release 2.2
=========================================== =============== ===============
cells, of them spares                       59,041, 550     59,041, 550
spares used                                 0               6
nets routed again                           --              14
flow final report, SS setup and hold        +5.2, +4.9 ps   +5.2, +4.9 ps
flow final report, FF setup and hold        +7.5, +6.1 ps   +7.5, +6.1 ps
write windows, least margin SS and FF       4.9, 7.3 ps     4.9, 7.3 ps
clk_core skew and insertion, SS             28.1, 216.0 ps  28.1, 216.0 ps
worst path through the spares, SS setup     --              +233.1 ps
refresh lateness in a long PAUSE, 769 ps    1,817 cycles    1,291 cycles
refresh lateness in a long PAUSE, 888 ps    1,564 cycles    1,002 cycles
PAUSE REFpbs over release 2.2's bound       93 of 97        0 of 97
GDS layers with changed shapes              --              13 of 37
=========================================== =============== ===============

The lateness rows come from the testbench's PAUSE case. In release 2.2 the
latest refreshes are those that the sweep left outstanding, sent in the
catch-up by their bound. Release 2.1 sends them 23.00 intervals late.

Testbench
=========

The testbench patch was written from the interface by an author who did
not write the RTL change. No check was removed or loosened, and the twelve
runs stay. It is listed below, file by file.

==================== =================================================================
File                 Change and reason
==================== =================================================================
runnel_tb_pkg.sv     PAUSE type, and the program walk returns the PAUSEs of a program
hbm_channel_model.sv the 2.2 rule: the first cycle s of each PAUSE count is found from
                     the program and the pins, and the activated marks read cleared
                     from s + 1; any command but REFpb during a count is reported
runnel_mbist_tb.sv   the PAUSE case at the end of the sweeps run (MARCH W0, MARCH R0 W1,
                     PAUSE of 80 intervals, MARCH R1 over 16 banks and 32 columns), and
                     the check of every REFpb of the count against the bound of
                     interface section 4.2
README.rst           the sweeps run and the model's 2.2 rule
==================== =================================================================

The released testbench fails release 2.2's RTL in row_fast and apb, because
its model still follows release 2.1's rule in their PAUSEs, so the model
change is needed. ``make eco-pause-2-1`` runs the patched testbench's sweeps
run on release 2.1's RTL in the four-state simulator and passes only when
both lanes miss the PAUSE bound by about 23 intervals and nothing else
fails:

::

    eco: 0.769 ns, over the PAUSE bound by 23.00 23.00 intervals in lanes 0 and 1, 20 more lines from the same count
    eco: 0.888 ns, over the PAUSE bound by 23.00 23.00 intervals in lanes 0 and 1, 20 more lines from the same count

It was seen to fail on the patched RTL (the run passes), at a period of
0.5 ns (another failure) and without its RTL files (no verdict). On the
patched RTL the case checked 97 REFpbs at 769 ps and 95 at 888 ps, none
over the bound, with 17 and 15 refreshes outstanding at the count's start.

The twelve runs took 33.6 to 34.7 s together in the sign-off's bench check
on a quiet machine and up to 51 s under load, against 37 to 54 s for the
released testbench measured the same way under load. The advice of 40 s is
therefore not clearly met, before or after.

Mutants
=======

At 1.3 GHz the sign-off drew 30 mutants of the patched RTL and caught 29
(25 failed, 4 hung), and 20 of 20 in control logic (11 failed, 9 hung); one
of each draw was proved equivalent and replaced. Lines are covered to
99.3% and branches to 98.3%. The survivor is mutant 21, the chip enable of
lane 0's odd log macro held at 1, as in release 2.1 (its verdict is in run
23). No drawn mutant fell in the changed logic, so nine were made by
hand in scratch copies of the patched RTL (``pause_counting`` stuck at 0
and at 1, the clear one cycle early and one late, in the closing state
instead, three bank indexes left out, the count halved). The sweeps run
failed on each of them. They are not part of the project.

Hand-off
========

``make views`` on the changed layout wrote and checked the hand-off set of
each grade (18 files each, every check passed), with manifests naming
release 2.2. ``make abstract-compare`` against release 2.1's set of the same
run found the LEF and the pin order equal byte for byte:

::

    Abstracts: runnel_mbist 111.456 x 222.48 um, 773 pins against 773; pin order 771 rows against 771
    Abstracts: pass, outline, every pin's direction, use, layer and shape, and the pin order are equal
    abstract compare: build/pause/views/runnel_mbist_1300.lef equal byte for byte
    abstract compare: build/pause/views/runnel_mbist_1300_pin_order.csv equal byte for byte

``make eco-layers`` compared the two GDS files layer by layer: the placed
cells are the same (130,033 in each), and 13 of the 37 layers differ, M1
(19), M2 (20), V1 (21), V2 (25), M3 (30), V3 (35), M4 (40), V4 (45), M5 (50),
V5 (55), M6 (60), V6 (65) and M7 (70). V7 to M9, the base layers, the pin
and label layers and the boundary are unchanged. The differences above M4
come from the two old nets and three tie nets that lost loads and were
routed again, since the stage routes a whole net again; keeping their old
wires on M5 to M7 would need a partial edit of their wiring, which was not
done.

``drc`` with ``--seed 2`` and ``--seed 3`` (``-j 4``, each with its own
``--out``) ran on the changed layout's GDS built in the working tree at
commit ``bfee2bf``, whose final DEF equals this run's byte for byte. Each
drew 56 of the die's 276 windows and found no violation; 23,031 and 23,277
markers lay in 13 and 14 rules that stock blocks break too.

``make eco-equivalence`` proved the changed layout's netlist equal to the
patched RTL in 43 s. Run on release 2.1's netlist against the patched RTL
it ended inconclusive (exit 2) after about eight minutes, which fails the
target. An earlier form of the target took the released synthesis' stages
as hints and had not ended after 15 minutes; it was stopped and fixed.

What failed or was not run
==========================

- The RTL patch was written, and committed, before the specification and
  the review of the change. The review found no fault in the RTL change
  itself; its findings changed the documents (rows E1 to E11).
- Rows E4 (no spacing between REFpbs), E6 (no readable revision) and E11
  (a lap that stops above tRFC = 16*REFI_PB) stay open. The RTL was not run
  at the values of row E11.
- The reviewer's growth of the outstanding count from 48 at REFI_PB 15 and
  tRFC 957 (row E1) was not rerun in the reference model.
- M5 to M7 and V5 and V6 change with M2 to M4, so the frozen table names
  only V7, M8, V8 and M9.
- The twelve bench runs took 46 to 60 s in the sign-off's notes under load,
  over the advice of 40 s.
- ``make ci`` passed from a clean clone of commit ``dc1b4bb``, 14 of 14
  steps, in 24.9 minutes while this sign-off ran beside it, over the aim of
  20 minutes, and from a clean clone of ``53b66d4`` in 18.3 minutes on an
  idle machine.
- The gate-level scan and reset simulations run without timing, as before.
