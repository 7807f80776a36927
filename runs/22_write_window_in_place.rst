================================================
Run 22: write windows, cells sized in place
================================================

Release 2.0 left the least write-window margin at +0.9 ps at SS (lane 1,
late), against +4.7 ps in release 1.0. Its ECO stage took the windows from
+4.7/+3.1 ps (SS setup/hold) to +0.9/+5.0 ps. This run read every window
output of release 2.0's build before and after the stage, found why the
stage's own rerouting moved the sized outputs, and changed the stage.

Diagnosis
=========

Each of the 336 outputs was timed at both corners on the router's extracted
wires, on the database that the stage reads (after its shift pass) and on
the one it writes. The 177 outputs whose cells kept their size moved by at
most 0.13 ps, so the rerouting of other nets is not the cause. The 159
outputs with a resized inverter or port buffer moved by -2.3 ps on average
at SS setup, and by up to -6.0 ps:

::

    wr1_data[76]   before the stage: SS setup +4.97, hold +7.03 ps
                   after the stage:  SS setup +0.86, hold +10.29 ps
    output832      BUFx6f_ASAP7_75t_SL at (1.188, 207.090) um
                   BUFx12f_ASAP7_75t_SL at (7.290, 208.170) um
    _3119_         INVx2_ASAP7_75t_SL at (1.944, 207.090) um
                   INVx3_ASAP7_75t_SL at (1.728, 206.550) um

The stage chose each size on the old wires, where the larger cell gains.
The larger cell did not fit where the old one stood in the dense column
beside the pins, so detailed placement moved it, here by 6.1 um away from
the pin and one row up, and the new wire cost more than the size had
gained. Run 16 had seen the same loss and blamed the new pins and loads.

Fix
===

The stage now takes a size only where the larger cell fits into free sites
beside it with its left or right edge kept, so the cell stays where it was
timed. Resized window cells stay locked while repair's new cells are
legalized. After routing and extraction, up to three rounds size again on
the new wires while an output stays below the target (8 ps, the aim) and
gains more than 0.2 ps. The stage fails below 4.7 ps (release 1.0's least
SS margin), where before it failed only on a missed window.

A second variant let a larger cell stand over plain logic neighbours and
let detailed placement move those aside. It was worse (+2.6 ps after one
round, +1.9 ps after two), because the moved neighbours' rerouted nets
crowded the pin column, and it was taken back.

Figures on release 2.0's routed database, ECO stage in functional mode:

=============================== ========= ========= ========= =========
Least window margin (ps)        SS setup  SS hold   FF setup  FF hold
=============================== ========= ========= ========= =========
before the stage                +4.7      +3.1      +7.3      +12.9
release 2.0 stage               +0.9      +5.0      +4.6      +13.9
neighbours moved aside          +1.9      +5.5      +6.0      +13.9
in place, round 1               +4.9      +5.2      +7.2      +13.9
in place, round 2 (kept)        +4.9      +5.2      +7.3      +13.7
=============================== ========= ========= ========= =========

Round 1 resized 246 cells and routed 491 nets again, round 2 resized 18 and
routed 36, in 31 s.

Aim of 8 ps
===========

Data-side sizing moves an output's setup and hold margins in opposite
directions, so an output's least margin can at most reach half the sum of
the two. At SS that half-sum is 6.0 ps for the worst outputs before the
stage (wr1_data[143], wr1_data[72], wr0_data[108]), so the aim of 8 ps at
SS cannot be reached by sizing. The reason is the OCV on the unshared clock
and data paths that run 16 accounted for. The figures of the release layout
are in run 23.
