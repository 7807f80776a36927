# Runnel-MBIST

Runnel-MBIST is the test and repair engine of one HBM3 channel on an HBM logic
die. It runs a programmed march algorithm on both pseudo-channels at once,
writes and reads one 144-bit word per pseudo-channel per cycle through the
channel PHY, compares every returned word with regenerated expected data, logs
failing words into SRAM, gives every failing row a spare and streams the
repairs to the die's fuse controller. It is one flat hardened block,
`runnel_mbist`, in ASAP7 with seven SRAM macros, placed sixteen times on the
die. Release 3.1 is one layout for two speed grades: the PHY at 5.2 Gb/s
per pin, with the core, read and write clocks at 1.3 GHz (187.2 Gb/s per
pseudo-channel), and at 4.5 Gb/s with the clocks at 1.125 GHz (162 Gb/s).
It is a full-layer revision of release 3.0 in the same slot, which keeps
every repair record sent exactly once across a core reset whatever the fuse
controller's input delay, and builds the receive FIFO at its planned depth
of 6. The specification is `doc/specification.rst` (section 10 for the
grades), the ports and registers are in `doc/interface.rst`, and the die
integrator's notes are in `doc/integration.rst`.

<a href="doc/layout.png"><img src="doc/layout.png" alt="routed layout" width="240"></a>

The picture (full size 700 x 1,384 pixels, `make picture`) shows the routed
layout of release 3.1: logic cells in gray, the read capture flops in blue
near the west edge (lane 0 south, lane 1 north), the write lanes' cells in
the column along the west edge, the seven SRAM macros framed in red (each
lane's two log macros and repair map in columns, the program store by the
east-edge pins), the TSV keep-out framed in yellow at mid-height, the 26 kits
of spare cells framed in magenta, the 16 tie cell pairs of the revision
register framed in green beside the register file, east of the keep-out, and
the routing of M2 to M7 in light colors beneath.

## Release 3.1

Release 3.1 is a full-layer revision of release 3.0 for the same slot, with
its outline, pins, pin order, keep-out, clocks, modes and both grades. It
mends four faults of release 3.0 (design review rows K1 to K4):

- A core reset asserted between the fuse controller's sampling point and a
  clock edge could let the controller take a repair record whose sent bit
  the block never wrote, so the record was sent again after the reset.
  fuse_valid is now a flop that the block withdraws one edge before the
  reset reaches the repair maps, and a record taken at either of the two
  edges after the assertion is marked sent (interface, sections 7.7 and
  11.2). The Liberty models no longer have an arc from rst_core_n to
  fuse_valid.
- The refresh hold of a new candidate was set in its first cycle from an
  activate lookahead count that did not yet include the visit just opened,
  so a REFpb could skip an eligible lower pair.
- STATUS.rebuild read 1 with busy 0 in the last cycle of the rebuild.
- The receive FIFO is built at its planned depth of 6 entries, which covers
  the rclk to clk_core crossing with two cycles of margin (1.54 ns at
  1.3 GHz, specification, sections 2.3 and 10.4). Release 3.0 built 8
  entries to bring the cell total near the estimate, which no function
  needs, and depth 6 saves about 900 cells (49,793 against 50,689 at
  synthesis).

REVISION reads 0x0301. The documents also state the refresh lateness bound
that the rule of interface section 4.2 meets, with a term for boxes of few
bank indexes and two conditions on the program (row K5), the row-fast rate
with the write recovery of its last access, the floor of 2 cycles where tWR
or tRP is 0 or 1, and eight points that the interface left open.
fuse_valid and fuse_data are unknown at the first two clk_core edges of the
power-up reset, because the valid flop is cleared through the reset
pipeline, so the fuse controller must take no record there (interface,
sections 2 and 11.2; integration notes, section 6). Run 28
(`runs/28_power_up_repair_stream.rst`) shows it on run 27's routed netlist.

Its figures come from run 27 (`runs/27_release_3_1.rst`): `make signoff`
on a clean clone of commit `7dbfe3e`, beside the locked limits, with only
PATH, an empty HOME, `SIGNOFF_RECORD=1` and `SIGNOFF_JOBS=10`, in
2 h 8 min, `signoff: 12 passed, 0 failed`. Every own check passed (floorplan
targets, feed points, layout figures, scan shift through all eight chains,
the four-state reset check, the clock report and the views at both grades),
and the sign-off gave **SIGNOFF PASS** at 1.3 GHz
(`signoff/runnel_mbist_1300.toml`, 28 checks) and **SIGNOFF PASS** at
1.125 GHz (`signoff/runnel_mbist.toml`, 28 checks), every testbench run,
gate simulation, coverage and the mutants included at each.
`signoff/pending` holds no row. **Release 3.1 is signed off at both grades
by `make signoff`.** The release bars (`signoff run ... --release`), run
one after the other on that build at commit `8a37bb2` with both grades'
figures recorded, gave **SIGNOFF PASS** at 1.3 GHz (29 checks, the recorded
figures 41 of 41, nothing open) and **SIGNOFF PASS** at 1.125 GHz (29
checks, the recorded figures 33 of 33, nothing open). `drc` with `--seed 2`
and `--seed 3` on the same GDS drew 56 of the 276 windows each and found no
violation. Later commits change the picture, the records and the documents
only.

Open for release 3.1: the aim of 8 ps of write-window margin is met at
neither corner (5.4 ps at SS, 7.8 ps at FF, as in release 3.0); the other
items are under "Closed and open".

### Targets and measured figures of release 3.1

The table gives the targets of release 3.1 at both grades, with the figures
of run 27 unless it names another source, against release 3.0 (run 26).

| Target | Limit | 1.3 GHz (769 ps) | 1.125 GHz (888 ps) | Release 3.0 | Source |
|---|---|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS at both (run 26) | make signoff, run 27 |
| Repair record across a core reset | sent exactly once, sent bit kept | once, entry reads sent; fuse_valid 0 from the second edge | the same | sent twice, entry 0x60000002 after the reset (bench on release 3.0's RTL) | bench fuse_reset, make reset-x |
| Refresh hold, lookahead case | REFpb to the lowest eligible pair | pair 37 at cycle 288 | pair 37 | pair 38 | bench sweeps |
| STATUS.rebuild against busy | never 1 with busy 0 | never, in 81 resets a period apart | never, in 70 | 0x00080000 read | bench resets |
| Receive FIFO depth | 6 planned, 4 to 8 accepted | 6 | 6 | 8 | specification 2.3 |
| Bench runs, coverage, mutants | 12 pass; 90%; 85% of 30, 70% of 20 | 12 pass, 18 of 18 items; 99.3% lines, 98.6% branches; 29 of 30, 20 of 20 (survivor 21) | 12 pass, 18 of 18 items; 99.3% lines, 98.6% branches; 29 of 30, 20 of 20 (survivor 21) | 12 pass; 99.3%, 98.3%; 28 of 30, 20 of 20 | sign-off |
| Throughputs, eight sweeps and the pass after a PAUSE | at least 162.0 (187.2 scaled) | 162.0 each (187.2) | 162.0 each | 162.0 each | sign-off goals |
| Register setup, SS | no negative slack | +33.2 ps | +152.2 ps | +38.1 ps, +157.1 ps | sign-off slack |
| Register hold, FF | no negative slack | +6.1 ps | +6.1 ps | +7.4 ps | sign-off slack |
| Write windows, SS and FF, least | +/-40 ps; aim 8 ps margin | 5.4 ps (lane 0, late), 7.8 ps (lane 0, late) | the same windows | 5.4 ps, 7.8 ps | make clock-report |
| clk_core skew, insertion (SS) | at most 80 ps, 350 ps | 26.5 ps, 228.6 ps mean | the same tree | 31.9 ps, 221.6 ps | make clock-report |
| Power on the workload, SS | estimate | 57.2 mW | 49.7 mW | 57.3 mW, 49.8 mW | sign-off power |
| Static IR drop, VDD and VSS | at most 3% | 2.53%, 1.47% | 2.20%, 1.28% | 2.54%, 2.20% on VDD | sign-off ir |
| Cells at synthesis, after routing | about 48,000 | 49,793, 58,278 | the same netlist | 50,689, 59,099 | sign-off, make layout-figures |
| Standard cell area, utilization placed and routed | 53% start | 9,688 um2; 53.7%, 55.7% | the same layout | 9,942 um2; 54.8%, 56.7% | sign-off, make targets, make layout-figures |
| SLVT share | at most 35% | 8.4% | the same layout | 7.9% | make layout-figures |
| DRC, LVS | no violation | 0 in 56 of 276 windows, and in the draws of seeds 2 and 3; LVS clean | the same GDS | 0; clean | sign-off |
| Scan chains, reset check | 8 chains of at most 2,400; no unknown control output | pass, 2,397 to 2,398 flops on clk_core, 1,012 on each rclk, 85; pass | the same netlist | pass; pass | make scan-shift, make reset-x |
| Abstract and pin order | equal to release 3.0's | equal byte for byte | the same files | equal to 2.2's | make abstract-compare |
| REVISION | 0x0301 | 0x0301 | 0x0301 | 0x0300 | bench apb and resets runs |
| Revision bit change | metal layers only | bit 0 to its tie-low cell: M1, V1, M2, V2, M3 (5 of 37 GDS layers) | the same GDS | the same five layers | make revision-change |
| Hand-off views | complete set per grade | 18 files, every check passes, manifest of release 3.1 | 18 files, every check passes | 18 files each | make views |

## Release 3.0

Commit `bc95204` rebuilds release 3.0 with `make signoff`.

Release 3.0 is a full-layer revision for the same slot: release 2.1's
outline, pins, pin order, keep-out, clocks, modes and both grades, with
release 2.2's change folded into the RTL and replaced by a better rule. It
closes the open serious rows of release 2.2. The block keeps a programmable
spacing tRREFD between REFpbs and from a REFpb to the next activate (row
E4), checks the refresh settings at start and refuses a run outside their
range with STATUS.bad_refresh (row E11), holds the bank index that the
sweep's next activate waits for, so that every lap ends for every register
value (row E11), and releases every bank index for refresh during a PAUSE
count except in its last tRFC cycles, so that the pass after a PAUSE keeps
one access per cycle while refreshes still catch up (rows E7 and W3). A
REVISION register at 0x0014 reads 0x0300 from 16 pairs of tie cells that a
metal-only change can rewire (row E6). The write lanes' launch flops,
inverters and port buffers are placed at their pins and fixed before global
placement, and the spare kits gained an XNOR2, a free tie-high cell and LVT
cells (row P1). The specification changed first (interface sections 4.2 to
4.4, 5.1 and 9; specification sections 2.5, 6.5, 6.6, 7.2 and 10.6), then a
review that had no part in it worked the cases of the change through the
text (design review rows H1 to H10), and the reference model and the RTL
gave two more (H11 and H12), before the rules were signed off.

Its figures come from run 26 (`runs/26_release_3_0.rst`): `make signoff`
on a clean clone of commit `748f9c7`, beside the locked limits, with only
PATH, an empty HOME, `SIGNOFF_RECORD=1` and `SIGNOFF_JOBS=10`, in
1 h 58 min, `signoff: 12 passed, 0 failed`. Every own check passed (floorplan targets, feed
points, layout figures, scan shift through all eight chains, the four-state
reset check, the clock report and the views at both grades), and the
sign-off gave **SIGNOFF PASS** at 1.3 GHz (`signoff/runnel_mbist_1300.toml`,
28 checks) and **SIGNOFF PASS** at 1.125 GHz (`signoff/runnel_mbist.toml`, 28 checks),
every testbench run, gate simulation, coverage and the mutants included at
each. `signoff/pending` holds no row. **Release 3.0 is signed off at both grades by `make signoff`.** `drc` with `--seed 2` and `--seed 3` on the same GDS drew 56 of the 276 windows each and found no violation. Later commits change the
documents, the records and one testbench check (commit `7a47418`, which
catches sign-off mutant 1, a survivor of run 26); `make ci` runs the bench,
coverage and mutants on them.

Open for release 3.0: the release bars (`signoff run ... --release`) were
not run at either grade in this session; the aim of 8 ps of write-window margin is met at neither corner
(5.4 ps at SS, 7.8 ps at FF, three attempts in run 25, limit the OCV of the
unshared paths below the spine); the other items are under "Closed and
open".

### Targets and measured figures of release 3.0

The table gives the targets of release 3.0 at both grades, with the figures
of run 26 unless it names another source, against release 2.2 (run 24).

| Target | Limit | 1.3 GHz (769 ps) | 1.125 GHz (888 ps) | Release 2.2 | Source |
|---|---|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS at both (run 24) | make signoff, run 26 |
| Bench runs, coverage, mutants | 12 pass; 90%; 85% of 30, 70% of 20 | 12 pass, 18 of 18 items; 99.3% lines, 98.3% branches; 28 of 30, 20 of 20 (survivors 1 and 21) | 12 pass, 18 of 18 items; 99.3% lines, 98.3% branches; 28 of 30, 20 of 20 (survivors 1 and 21) | 12 pass; 99.3%, 98.3%; 29 of 30, 20 of 20 | sign-off |
| Pass after a PAUSE (`pc_gbps_pause`) | at least 162.0 (187.2 scaled) | 162.0 (187.2) | 162.0 | 153.2 after a PAUSE of 0, 159.7 after 64 intervals (testbench on release 2.2's RTL) | sign-off goals |
| Other throughputs (seven sweeps) | at least 162.0 (187.2 scaled) | 162.0 each (187.2) | 162.0 each | 162.0 each | sign-off goals |
| Register setup, SS | no negative slack | +38.1 ps | +157.1 ps | +39.6 ps, +158.6 ps | sign-off slack |
| Register hold, FF | no negative slack | +7.4 ps | +7.4 ps | +6.1 ps | sign-off slack |
| Write windows, SS and FF, least | +/-40 ps; aim 8 ps margin; at least 4.9 and 7.3 ps | 5.4 ps (lane 1, late), 7.8 ps (lane 0, late) | the same windows | 4.9 ps, 7.3 ps | make clock-report |
| clk_core skew, insertion (SS) | at most 80 ps, 350 ps | 31.9 ps, 221.6 ps mean | the same tree | 28.1 ps, 216.0 ps (run 23) | make clock-report |
| Power on the workload, SS | estimate | 57.3 mW | 49.8 mW | 57.8 mW, 50.2 mW | sign-off power |
| Static IR drop, VDD and VSS | at most 3% | 2.54%, 1.47% | 2.20%, 1.28% | 2.53%, 1.48% | sign-off ir |
| Cells at synthesis, after routing | about 48,000 | 50,689, 59,099 | the same netlist | 50,817, 59,041 | sign-off |
| Standard cell area, utilization placed and routed | 53% start | 9,942 um2; 54.8%, 56.7% | the same layout | 9,906 um2; 54.7%, 56.6% | sign-off, make targets |
| SLVT share | at most 35% | 7.9% | the same layout | 7.7% (run 23) | make layout-figures |
| DRC, LVS | no violation | 0 in 56 of 276 windows, and in the draws of seeds 2 and 3; LVS clean | the same GDS | 0; clean | sign-off |
| Scan chains, reset check | 8 chains of at most 2,400; no unknown control output | pass, 6,021 shift cycles; pass | the same netlist | pass; pass | make scan-shift, make reset-x |
| Abstract and pin order | equal to release 2.2's | equal byte for byte | the same files | equal to 2.1's | make abstract-compare |
| Revision bit change | metal layers only | M1, V1, M2, V2, M3 (5 of 37 GDS layers) | the same GDS | none (no register) | make revision-change |
| Refused start, REVISION | range of interface 4.2.1; reads 0x0300 | every edge refused or accepted as stated; 0x0300 | the same | not checked; no register | bench apb run |
| Hand-off views | complete set per grade | 18 files, every check passes, manifest of release 3.0 | 18 files, every check passes | 18 files each | make views |

## Release 2.2

Commit `3326941` rebuilds and signs off releases 2.1 and 2.2 with `make
signoff`, beside the locked limits of that time.

Release 2.2 fixes design review row W3 as a metal-only change of release
2.1's routed layout. In release 2.1 no bank index closes during a PAUSE, so
refreshes go about 23 intervals late. In release 2.2 a PAUSE count clears
the activated mark of every bank index, so the refreshes that the sweep
left outstanding go one per cycle once the last precharge is over and every
later one goes when it falls due (interface, section 4.2). Six spare cells
of two kits of the march sequencer carry the change (specification, section
6.5.1), no cell is added, removed, moved or resized, and fourteen nets are
routed again. Its worst path through the spares meets 769 ps at SS by
233.1 ps, so row P1 is closed for this change. The write windows keep
release 2.1's 4.9 ps at SS and 7.3 ps at FF. `rtl/` and `tb/` stay as
released: make applies `eco/march_sequencer.patch` and
`eco/testbench.patch` to a copy in `build/eco/`, and `make eco-gds` runs the
change (`flow/eco_spares.tcl`) on release 2.1's final database. The
sign-off configurations are `signoff/runnel_mbist_pause_1300.toml` and
`signoff/runnel_mbist_pause.toml`, each with the grade's locked limits, a
frozen table against release 2.1's routed layout and goals of no cell
changed and at most 15 nets routed again. The abstract and pin order equal
release 2.1's byte for byte. The GDS differs in M1 to M7 and V1 to V6, and
scan patterns must be made again (integration notes, section 7.1).

The testbench patch adds to the sweeps run a PAUSE of 80 refresh intervals
whose every REFpb is held to release 2.2's bound at both grades. On release
2.1's RTL the same case misses that bound by 23.00 intervals in both lanes,
which `make eco-pause-2-1` requires. The review of the change gave design
review rows E1 to E11. They narrowed the range of tRFC to at most
16*REFI_PB, defined the PAUSE count to the cycle and added the refresh
hand-over rules to the integration notes. E4 (no spacing between REFpbs),
E6 (no readable revision) and E11 (a lap that never ends above the range,
which the block does not check) stay open.

Its figures come from run 24 (`runs/24_release_2_2.rst`): `make signoff`
on a clean clone of commit `bfee2bf`, with an empty HOME, `SIGNOFF_RECORD=1`
and `SIGNOFF_JOBS=14`, in 2 h 59 min, `signoff: 24 passed, 1 failed`. It
rebuilt release 2.1 from RTL and gave **SIGNOFF PASS** at 1.3 GHz and at
1.125 GHz (28 checks each, figures as recorded in run 23), then release
2.2's own checks, all passing, and **SIGNOFF PASS** for release 2.2 at
1.3 GHz (`signoff/runnel_mbist_pause_1300.toml`, 29 checks, the frozen
table and goals included). Its last step, release 2.2 at 1.125 GHz, failed
in its first second because the step list did not write that grade's
design description; the list is fixed (commit `33dc9b0`). On the same
build, after `make eco-rtl`, that configuration gave **SIGNOFF PASS** (29
checks) when run by hand with `--record`. No single uninterrupted `make signoff`
passed all four configurations.

The release bars (`signoff run ... --release`), run one after the other on
that build, gave **SIGNOFF PASS** for release 2.2 at 1.3 GHz (30 checks, the
recorded figures 35 of 35, nothing open) and **SIGNOFF PASS** at 1.125 GHz
(30 checks, the recorded figures 28 of 28, nothing open). **Release 2.2 is
signed off at both grades**, with the one break in `make signoff` noted
above.
`drc` with `--seed 2` and `--seed 3` ran on the changed GDS (its DEF equal
to run 24's), 56 of the 276 windows each, and found no violation.

### Targets and measured figures of release 2.2

The table gives what release 2.2 adds or changes, with the figures of run
24. Every other target and figure of release 2.1 below holds for release
2.2 as measured again there.

| Target | Limit | 1.3 GHz (769 ps) | 1.125 GHz (888 ps) | Source |
|---|---|---|---|---|
| Cells added, removed, moved, resized | 0 each | 0 | 0 | sign-off goals |
| Nets routed again | at most 15 | 14 | 14 | sign-off goals |
| Frozen against release 2.1 | base layers, pins, pin order, outline, clock tree, V7 to M9 | unchanged | unchanged | sign-off frozen |
| Worst path through the spares | no negative slack | +233.1 ps setup SS, +114.8 ps hold FF | +352.1 ps setup SS, +114.8 ps hold FF | make clock-report |
| Write windows | 4.9 ps SS, 7.3 ps FF within 0.1 ps | 4.9 ps SS, 7.3 ps FF | the same windows | make clock-report |
| PAUSE refreshes, release 2.2 bound | every REFpb of the count | 97 of 97 within, latest 1,291 cycles after due | 95 of 95 within, latest 1,002 cycles | bench |
| The same case on release 2.1's RTL | must miss by about 23 intervals | 93 of 97 over, 1,817 cycles (23.00 intervals) | 91 of 95 over, 1,564 cycles (23.00 intervals) | make eco-pause-2-1 |
| Abstract and pin order | equal to release 2.1's | equal byte for byte | the same files | make abstract-compare |
| Changed mask layers | metal and via only | M1 to M7, V1 to V6 (13 of 37 GDS layers) | the same GDS | make eco-layers |
| Sign-off, release 2.2 | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks (run by hand, see above) | sign-off |
| Bench runs, coverage, mutants | 12 pass; 90%; 85% of 30, 70% of 20 | 12 pass, 18 of 18 items; 99.3% lines, 98.3% branches; 29 of 30, 20 of 20 (survivor 21) | 12 pass, 18 of 18 items; 99.3% lines, 98.3% branches; 29 of 30, 20 of 20 (survivor 21) | sign-off |
| Setup, hold, power | no negative slack | +4.9 ps, +5.0 ps (write windows), 57.8 mW, as release 2.1 | +4.9 ps, +5.0 ps (write windows), 50.2 mW, as release 2.1 | sign-off |
| DRC, LVS | no violation | 0 in three draws of 56 windows; LVS clean | the same GDS | sign-off |
| Scan chains, reset | 8 chains; no unknown control output | pass, 5,999 shift cycles; pass | the same netlist | make scan-shift, make reset-x |
| Hand-off views | complete set per grade | 18 files, every check passes, manifest of release 2.2 | 18 files, every check passes | make views |

## Release 2.1

Commit `3326941` rebuilds release 2.1 with `make signoff`.

Release 2.1 keeps release 2.0's RTL, outline, pins, pin order, keep-out,
clocks and modes, and signs one new layout off at both grades. Three faults
of release 2.0 are closed. The testbench's HBM3 model now counts cycles of
the clock that it is given, so every run passes at 769 ps, and at that
period the testbench writes the timing registers with the values of
specification section 10.6 and checks every command spacing against the
device's times in ns (design review, row G1). The ECO stage sizes the write
window cells only where a larger cell fits in place, which brings the least
window margin back from 0.9 to 4.9 ps at SS (run 22). Mutant 30 is caught by
a new check of every pin count. The layout carries 550 spare cells in 25
kits beside the control units for a metal-only change of the march sequencer
(specification, section 6.5; design review, rows P1 to P7). The abstract and
pin order equal release 2.0's byte for byte (`make abstract-compare`). The
locked limits of the 1.3 GHz grade now hold the repair stream to the
specification's 445 ps, which the constraints already used.

Its figures come from run 23 (`runs/23_release_2_1.rst`): `make signoff` on
a clean clone of commit `2a8e593`, with an empty HOME, `SIGNOFF_RECORD=1`
and `SIGNOFF_JOBS=14`, in 1 h 23 min, `signoff: 12 passed, 0 failed`. Every
own check passed at both grades, and the sign-off gave **SIGNOFF PASS** at
1.3 GHz (`signoff/runnel_mbist_1300.toml`, 28 checks) and **SIGNOFF PASS**
at 1.125 GHz (`signoff/runnel_mbist.toml`, 28 checks), every testbench run,
gate simulation, coverage and the mutants included at each. `signoff/pending`
holds no row. **Release 2.1 is signed off at both grades.**
The release bars (`signoff run ... --release`), run one after the other on
that build at commit `8ca9f5c` with both grades' figures recorded, gave
**SIGNOFF PASS** at 1.3 GHz (29 checks, the recorded figures 35 of 35,
nothing open) and **SIGNOFF PASS** at 1.125 GHz (29 checks, the recorded
figures 28 of 28, nothing open).
`drc` with `--seed 2` and `--seed 3` ran on the same layout's GDS (its DEF
equal to the release build's, the GDS equal but for its date records), 56
of the 276 windows each, and found no violation.

### Targets and measured figures of release 2.1

The table gives the targets with the figures of run 23 at both grades.
Throughputs at 1.3 GHz come from the testbench run at 769 ps; it prints
accesses per cycle times 144 bits at 1.125 GHz, and the goals scale that by
1.3/1.125 (162.00 printed is 187.2 Gb/s).

| Target | Limit | 1.3 GHz (769 ps) | 1.125 GHz (888 ps) | Source |
|---|---|---|---|---|
| Throughput, workload and six sweeps | one access per cycle: 187.2 / 162 Gb/s | 187.2 Gb/s each (162.00 printed) | 162.00 each | bench |
| All paths, func and shift | no negative slack | write windows +4.9 ps setup, +5.0 ps hold, SS; registers +39.6 ps SS, +6.1 ps FF; shift +16.1 / +6.1 ps | write windows as at 1.3 GHz; registers +158.6 ps SS, +6.1 ps FF; shift as at 1.3 GHz | sign-off |
| Write lanes within +/-40 ps of wclk | both corners | least margin 4.9 ps SS (both lanes, late), 7.3 ps FF (lane 1, late) | the same windows | make clock-report |
| Write-window margin of this release | at least 4.7 ps SS, 7.3 ps FF (release 1.0); aim 8 ps | 4.9 ps SS, 7.3 ps FF; aim not met | the same | make clock-report |
| Read lanes, capture window | +/-60 ps | accepts -256 to +249 ps SS, -100 to +538 ps FF | -256 to +368 ps SS, -100 to +657 ps FF | make clock-report |
| clk_core skew and insertion | 80 ps, 350 ps | 28.1 ps, 216.0 ps SS; 22.2 ps, 137.1 ps FF | the same tree | make clock-report |
| rclk0 and rclk1 skew and insertion | 80 ps, 350 ps | 6.5 and 5.9 ps, 123.7 and 121.6 ps SS | the same tree | make clock-report |
| Repair stream | 445 ps | constrained and met at 445 ps | 445 ps, met | sign-off |
| Static IR drop at SS | <= 3% per rail | VDD 2.53%, VSS 1.48% | VDD 2.20%, VSS 1.28% | sign-off |
| Power on the workload at SS | (no limit) | 57.8 mW (macros 37.3 mW, estimates) | 50.2 mW (macros 32.3 mW, estimates) | sign-off |
| SLVT share, utilization | <= 35%; 53% start | 7.7%, 56.6% routed (54.7% placed) | the same layout | make layout-figures |
| Outline | 2:1, die <= 24,800 um2 | 111.456 x 222.480 um (24,797 um2) | the same | sign-off |
| Cells | about 48,000 | 50,291 synthesized, 59,041 after routing, 550 spare cells among them | the same | sign-off |
| Spare cells | about 1% of the cells, by the control units | 500 logic cells (1.0% of synthesis) and 50 tie cells in 25 kits, 55.4 um2 | the same | placement log, final stage |
| DRC, LVS, routing | no violation | 0 in three draws of 56 windows; LVS clean; router 0 | the same layout | sign-off |
| Bench runs | 12 pass | 12 pass, 18 of 18 items | 12 pass, 18 of 18 items | sign-off |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.3% lines, 98.3% branches; 29 of 30, 20 of 20 (survivor 21) | the same | sign-off |
| Mutant survivors 8, 21, 30 | a verdict each | 8 proved equivalent; 21 differs only in a read with undefined data, proved equal without it; 30 caught | -- | make mutant-proof, bench |
| Scan chains | 8, at most 2,400 flops | 2,388 to 2,389 on clk_core, 1,301 on each rclk, 85; 25 spare flops off | the same | make scan-shift |
| Reset, four states | no control output unknown | pass | the same netlist | make reset-x |
| Hand-off views | complete set per grade | 18 files, every check passes | 18 files, every check passes | make views |

## Release 2.0

Commit `7886e77` rebuilds release 2.0 with `make signoff`.

Release 2.0 implements the block again from RTL for the die's 1.3 GHz bin,
in which the channel PHY runs 5.2 Gb/s per pin in the same 1:4 gear, and signs
the same layout off at 1.125 GHz too. Outline, pins, pin order, keep-out,
clocks, modes and every other target stay; the abstract and pin order equal
release 1.0's pin for pin (`make abstract-compare`). Release 1.1's refresh
rule is part of `rtl/`. The constraints of the grades are
`constraints/func_1300.sdc` (769 ps) and `constraints/func_1125.sdc`
(888 ps), both with the specification's 445 ps on the repair stream, and
the sign-off configurations are `signoff/runnel_mbist_1300.toml` and
`signoff/runnel_mbist.toml`. Specification section 10 derives the grade's
budgets, and the review of it gave design review rows G1 to G8. Boot
software of a 1.3 GHz die must write the timing registers with the values of
specification section 10.6 before the first run (row G1).

Its figures come from run 21 (`runs/21_release_2_0.rst`): `make signoff` on
a clean clone of commit `7886e77`, with an empty HOME and
`SIGNOFF_RECORD=1`, in 1 h 58 min. The layout was built at 769 ps, every own
check passed at both grades, and the sign-off gave:

- at 1.125 GHz: **SIGNOFF PASS**, 28 checks passed, every testbench run, gate
  simulation, coverage and the mutants included. Release 2.0 is signed off at
  1.125 GHz.
- at 1.3 GHz: **SIGNOFF OPEN**, 24 checks passed and four open: bench,
  coverage, mutants and gatesim. Every check of the layout, the timing at
  769 ps, the power grid and the netlists passes. The one failing item is the
  testbench run lost_read, whose HBM model counts read latency in 0.888 ns
  units whatever the clock, so at 769 ps its late-word case returns every word
  after the read timeout. The testbench is locked in this release, so the run
  stays and stands in `signoff/pending` with the gate simulations, coverage
  and mutants that need every run to pass. **Release 2.0 is therefore not
  signed off at 1.3 GHz.** The RTL is not at fault: every run passes at
  888 ps on the same RTL and netlists.

The release bars (`signoff run ... --release`) on that build, at commit
`e45ccdf` with both grades' figures recorded, gave **SIGNOFF PASS** at
1.125 GHz (29 checks, the recorded figures 28 of 28, nothing open) and
**SIGNOFF FAIL** at 1.3 GHz (25 checks passed, the recorded figures 35 of 35;
bench, coverage, mutants and gatesim failed on the lost_read run, which a
release does not allow to stand open). `drc` on the release GDS with `--seed 2` and `--seed 3`
drew 56 of the 276 windows each and found no violation.

### Targets and measured figures of release 2.0

The table gives the targets with the figures of run 21 at both grades.
Throughputs at 1.3 GHz come from the testbench run at 769 ps; it prints
accesses per cycle times 144 bits at 1.125 GHz, and the goals scale that by
1.3/1.125 (162.00 printed is 187.2 Gb/s).

| Target | Limit | 1.3 GHz (769 ps) | 1.125 GHz (888 ps) | Source |
|---|---|---|---|---|
| Throughput, workload and six sweeps | one access per cycle: 187.2 / 162 Gb/s | 187.2 Gb/s each (162.00 printed) | 162.00 each | bench |
| All paths, func and shift | no negative slack | write windows +0.9 ps setup, +4.8 ps hold, SS; registers +26.4 ps SS, +6.0 ps FF; shift +21.1 / +6.0 ps | write windows +0.9 ps setup, +4.8 ps hold, SS; registers +145.4 ps SS, +6.0 ps FF; shift as at 1.3 GHz | sign-off |
| Write lanes within +/-40 ps of wclk | both corners | least margin 0.9 ps SS (lane 1, late), 4.5 ps FF | the same windows | make clock-report |
| Read lanes, capture window | +/-60 ps | accepts -248 to +221 ps SS, -101 to +528 ps FF | -248 to +340 ps SS, -101 to +647 ps FF | make clock-report |
| clk_core skew and insertion | 80 ps, 350 ps | 28.8 ps, 220.9 ps SS; 16.6 ps, 139.6 ps FF | the same tree | make clock-report |
| rclk0 and rclk1 skew and insertion | 80 ps, 350 ps | 5.7 and 3.7 ps, 126.9 and 135.3 ps SS | the same tree | make clock-report |
| Repair stream | 384 ps (1.3 GHz limit), 445 ps | constrained and met at 445 ps | 445 ps, met | sign-off |
| Static IR drop at SS | <= 3% per rail | VDD 2.53%, VSS 1.48% | VDD 2.20%, VSS 1.28% | sign-off |
| Power on the workload at SS | (no limit) | 57.5 mW (macros 37.3 mW, estimates) | 49.9 mW (macros 32.3 mW, estimates) | sign-off |
| SLVT share, utilization | <= 35%; 53% start | 7.7%, 56.4% routed (53.1% at the start) | the same layout | make layout-figures |
| Outline | 2:1, die <= 24,800 um2 | 111.456 x 222.480 um (24,797 um2) | the same | sign-off |
| Cells | about 48,000 | 50,291 synthesized, 58,549 after routing | the same | sign-off |
| DRC, LVS, routing | no violation | 0 in three draws of 56 windows; LVS clean; router 0 | the same layout | sign-off |
| Bench runs | 12 pass | 11 pass, lost_read fails (pending) | 12 pass, 18 of 18 items | sign-off |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | not judged: lost_read fails | 99.3% lines, 98.3% branches; 28 of 30, 20 of 20 (survivors 21 and 30) | sign-off |
| Mutant survivors 8 and 30 | a verdict each | 8 proved equivalent; 30 differs (trace of 3,907 cycles) | -- | make mutant-proof |
| Scan chains | 8, at most 2,400 flops | 2,388 to 2,389 on clk_core, 1,301 on each rclk, 85 | the same | make scan-shift |
| Reset, four states | no control output unknown | pass | the same netlist | make reset-x |
| Hand-off views | complete set per grade | 18 files, every check passes | 18 files, every check passes | make views |

## Release 1.1

Commit `09a29ef` rebuilds releases 1.0 and 1.1 with `make signoff`.

Release 1.1 changes the refresh schedule of the march sequencer so that
every sweep of the throughput section, not only the one measured for
release 1.0, keeps 162 Gb/s with refresh on (interface, sections 4.2 and
5.4; design review, rows V1, V2 and W1 to W7). A block that the die places
sixteen times is not re-spun for this: the change went into release 1.0's
routed database as a functional ECO, with the RTL and testbench changes as
patches applied to copies, and its own sign-off configuration with the
locked limits, a frozen table of release 1.0's layout and its own goals.
Release 2.0 folded the change into `rtl/` and took the ECO machinery off
main; commit `09a29ef` holds it.

Its figures come from run 19 (`runs/19_release_1_1.rst`).
`SIGNOFF_RECORD=1 make signoff` on a clean checkout of commit `ba817de`
built release 1.0, passed every own check on it and gave **SIGNOFF PASS**
(28 checks, figures recorded). Its release 1.1 half did not pass: the
sign-off stopped at its first check because `make eco-gds` did not write the
ECO's design description (fixed in commit `1532246`), and run again on that
build it failed 19 scan_en pins at 321.2 ps of slew against 320 at SS (fixed
in the ECO, commit `3e6ea84`). On commit `3e6ea84`, with release 1.0's build
of that run kept (no later commit changes its inputs), `make eco-gds` rebuilt
the ECO, its changes matched the frozen table, every own check passed on its
layout and its sign-off gave **SIGNOFF PASS** (29 checks, the frozen table
and the goals included, figures recorded). So both releases passed on one
build, but not in one uninterrupted `make signoff`. The release bars
(`signoff run signoff/runnel_mbist_refresh.toml --release`) on that build, at
commit `c460b2a` with both releases' figures recorded, gave **SIGNOFF PASS**
with 30 checks passed, the recorded figures judged (28 of 28) and nothing
open. Release 1.1 is signed off. What stays open is listed under "Closed and
open".
`drc` on the ECO's layout with `--seed 2` and `--seed 3` drew 56 of the 276
windows each and found no violation (24,350 and 23,290 markers in rules that
stock blocks break too).

### Targets and measured figures of release 1.1

The table gives the ECO's targets and the block's targets with the figures
of both releases in run 19. Throughputs are the testbench's FIGURE lines.

| Target | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Throughput, one SID up (pc_gbps) | >= 162 Gb/s | 162.00 | 162.00 | bench, workload |
| Four SIDs, SID slowest | >= 162 Gb/s | 162.00 | 162.00 | bench, sweeps |
| One SID going down | >= 162 Gb/s | 157.33 | 162.00 | bench, sweeps |
| A read and a write per address (tRTW = tWTR = 1) | >= 162 Gb/s | 152.47 | 162.00 | bench, sweeps |
| SID changing every lap | >= 162 Gb/s | 162.00 in the short window, 152.47 after its lock at 61,000 cycles | 162.00 | bench, sweeps |
| REFI_PB 34 / 48 | >= 162 Gb/s | 152.47 / 162.00 | 162.00 / 162.00 | bench, sweeps |
| Cells added by the ECO | <= 3,700 | -- | 3,678 | sign-off, frozen |
| Cells removed / resized | <= 2,600 / (no bound) | -- | 2,353 / 61 | sign-off, frozen |
| Nets rerouted | <= 8,800 | -- | 7,931 | sign-off, frozen |
| Ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | -- | unchanged; LEF and pin order the same files | sign-off, frozen; make views |
| Equivalence | patched RTL and its synthesis | -- | equivalent (scan_en held at 0) | sign-off, equiv and rtl |
| All paths, func and shift | no negative slack | windows +4.7 / +5.0 ps SS; registers +56.7 ps SS, +5.2 ps FF; shift +11.5 / +6.7 ps | windows +4.9 / +5.0 ps SS; registers +13.8 ps SS (the new refresh logic), +4.3 ps FF; shift +11.5 / +4.3 ps | sign-off |
| Write windows, least margin | +/-40 ps | 4.7 ps SS, 7.3 ps FF | 4.9 ps SS, 7.3 ps FF | make clock-report |
| clk_core skew and insertion at SS | 80 ps, 350 ps | 26.5 ps, 207.6 ps | 29.9 ps, 208.7 ps | make clock-report |
| Static IR drop at SS | <= 3% per rail | VDD 2.20%, VSS 1.28% | VDD 2.20%, VSS 1.28% | sign-off |
| SLVT share, utilization routed | <= 35%; 53% start | 5.6%, 55.8% | 5.7%, 56.6% | make layout-figures |
| DRC | no violation | 0 (56 windows) | 0 in the run's 56 windows and in two more draws (--seed 2 and 3, 56 windows each) | sign-off |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off |
| Scan chains | 8, at most 2,400 flops | 85 to 2,350 | 85 to 2,400 | make scan-shift |
| Power at SS on the workload | (no limit) | 50.1 mW | 50.6 mW | sign-off |

## Release 1.0

Release 1.0 is commit `cf260ab`. Its layout was built by `make signoff` on a
clean checkout of commit `370ec1b`, which differs from the release commit only
in the recorded figures, the layout picture, the integration notes and the
CI's goals step. That run (run 18) passed every own check and gave **SIGNOFF
PASS** with 28 checks passed, the locked limits and the die area goal
included. `signoff run signoff/runnel_mbist.toml --release` on that build,
from a checkout of the release commit, gave **SIGNOFF PASS** with 29 checks
passed, the recorded figures judged and nothing open. The block is signed
off. What stays open is listed under "Closed and open" below.

### Targets and measured figures

The table compares the targets with the figures of run 18
(`runs/18_release.rst`): `make signoff` on a clean checkout of commit
`370ec1b`, and `signoff run signoff/runnel_mbist.toml --release` on that build
at commit `cf260ab`. The sign-off figures are recorded in
`runs/signoff.csv`.

| Target | Limit | Measured (run 18) | Source |
|---|---|---|---|
| All paths, func and shift, SS, TT and FF | no negative slack | setup +4.7 ps, hold +5.0 ps (write windows at SS); register paths setup +56.7 ps (SS), hold +5.2 ps (FF); shift setup +11.5 ps (SS), hold +6.7 ps (FF) | sign-off |
| Write lanes within +/-40 ps of wclk | both corners | met; least margin 4.7 ps at SS (lane 0, late), 7.3 ps at FF (lane 0, late); aim of 8 ps not reached | make clock-report |
| Read lanes, capture window | +/-60 ps at both corners | accepts -255 to +362 ps at SS and -100 to +655 ps at FF | make clock-report |
| clk_core skew and insertion | 80 ps, 350 ps | 26.5 ps, 207.6 ps mean (SS); 18.3 ps, 131.3 ps (FF) | make clock-report |
| rclk0 and rclk1 skew and insertion | 80 ps, 350 ps | 6.1 and 5.7 ps, 108.0 and 131.7 ps mean (SS) | make clock-report |
| Clock slew | 60 ps at TT | 32.6 ps | sign-off |
| Static IR drop, die grid feed points at SS | <= 3% per rail | VDD 2.20% (13.9 mV), VSS 1.28% (8.1 mV) | sign-off |
| SLVT share | <= 35% | 5.9% after the tree, 5.6% routed | make layout-figures |
| Outline and utilization | 2:1, 53% at the start, die at most 24,800 um2 | 111.456 x 222.480 um (24,797 um2); 53.9% placed, 55.5% after the tree, 55.8% routed | make targets, sign-off |
| Cells | about 48,000 | 49,661 synthesized, 57,836 placed after tree and repair | synthesis, sign-off |
| Routing | M7 top, no violation | router violations 0, DRC 0, LVS clean | sign-off |
| Throughput per pseudo-channel | >= 162 Gb/s | 162.0 Gb/s with per-bank refresh on, 162.0 Gb/s with refresh off | bench, +test=workload |
| Bench runs | 12 pass | 12 pass, 18 of 18 items | sign-off |
| Line and branch coverage | >= 90% | 99.3% lines, 98.1% branches | sign-off (also in CI) |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20 | sign-off (also in CI) |
| Routed netlist equal to the RTL | proved | equivalent (scan_en held at 0) | sign-off, equiv and rtl |
| Scan shift through every chain | 8 chains, at most 2,400 flops | 8 chains of 85 to 2,350 flops pass | make scan-shift |
| No control output unknown after reset | four-state | pass | make reset-x |
| Hand-off views and their checks | complete set | LEF, netlists, six Liberty models, three SPEF, two SDC, pin order, lane skew reports, manifest; every check passes | make views |
| Power at SS on the workload | (no limit) | 50.1 mW, macros 32.3 mW | sign-off |

### RTL freeze

The RTL was frozen at commit `c84249d` and changed once since, in the
refresh schedule of the march sequencer (commit `0e208df`), because the
workload's throughput with refresh on was 152.47 Gb/s against the 162 Gb/s
goal (runs 12 and 17). The freeze figures come from its synthesis and
floorplan (specification, section 6.1):

| Quantity | Value |
|---|---|
| Standard cells from synthesis | 49,661 cells, 7,858.9 um2 |
| Scan flops in place of plain flops | 14,465, +1,054.5 um2 |
| Tap cells | 122.2 um2 |
| Macros (seven SRAMs) | 3,599.0 um2 |
| Core at 53% utilization, 2:1 | 109.296 x 220.320 um (24,080 um2) |
| Die | 111.456 x 222.480 um (24,797 um2, goal at most 24,800) |

## Closed and open

Closed: the specification with the 1.3 GHz grade (section 10), the spare
cells (section 6.5) and the revision cells (section 6.6), the interface with
the refresh rules and lateness bound of release 3.1, integration notes and
design review table, rows K1 to K5 included; the reference model with the
refresh rules and its lap-ending and lateness runs at a reduced size; the
full-size RTL of release 3.1 with the receive FIFO at its planned depth; the
testbench, twelve runs at both grades, with a fuse controller that samples
the pins 300 ps before each edge, core resets at a repair handshake, the
pass after a PAUSE, the spacing, the range check and the revision register;
constraints of both grades and the shift mode; synthesis, floorplan in the
die's slot, write-lane cells fixed at their pins, placement with scan
chains, spare cells and revision cells, clock trees, routing to M7, the ECO
stage, fill and GDS at 769 ps; equivalence; the whole sign-off at both
grades in one run of `make signoff`; the project's own checks and the
hand-off set at both grades; the abstract and pin order equal to release
3.0's; a metal change of one revision bit on the routed layout.

Open, not met or not measured:

- The write windows keep 5.4 ps at SS and 7.8 ps at FF, above release 2.1's
  4.9 and 7.3 ps, but not the aim of 8 ps. The limit is the OCV of the
  paths below the spine; inverting spine segments and a second sizing goal
  were tried and taken back (run 25). A die load more than a few fF off
  10 fF on those pins would break the window (integration notes, section
  3.6).
- The lateness bound of interface section 4.2.2 rests on an argument for the
  owed pairs of the round in progress at the limit and on model runs, not
  on a proof (rows H5 and K5). It does not bound the wait behind a backlog
  carried from one round into the next, and it needs two conditions on the
  program that the range check cannot see. The model's sweep of it leaves
  out PAUSEs, programs of several elements, boxes of more than four rows and
  tRP or tWR below 2, and was not run on the RTL.
- The reference model's run over the whole accepted range is at a reduced
  size (one row of 4 columns, REFI_PB up to 20, a grid beyond), and leaves
  out PAUSEs, writes and other sweep orders (run 26).
- Mutant 21 (lane 0's odd log macro enabled in every cycle) survives at both
  grades, as in every release since 2.1, and differs only in an APB log read
  answered during the self-test. `make mutant-proof`, written for release
  2.x's mutants, fails on release 3.1: mutant 8 is proved equivalent, but
  mutants 30 and 21 are undecided (no output differed within the trace's
  bound, and no proof of 21 with the log reads held), run 27.
- A reset asserted within the setup time of the first reset pipeline flop
  can leave that flop metastable. fuse_valid and the core reset then take
  it one edge apart, and in the rare case that it has not resolved within
  a period, a record taken at the edge where the reset acts is not marked
  sent (specification, section 5.1). The block's synchronizer failure rate
  is not derived (next item).
- At power-up the fuse controller must take no record at the first two
  clk_core edges of the core reset, where fuse_valid and fuse_data are
  unknown (run 28). The block cannot check this rule of the integration, and
  no test of the project meets the case.
- Two testbench checks added in release 3.0 were not seen to fail: a
  REFRESH write during a core reset and the branch of the activate order
  check for an ACT1 after the last visit.
- The testbench's device-time check exempts, by name, the fields that some
  directed cases program below the device on purpose, REFI_PB in the cases
  at tRREFD 63 included (tb/README.rst).
- The bench's twelve runs take 55 to 59 s together in the sign-off, above
  its advice of 40 s.
- No metastability data exists in the kit, so the synchronizers' failure
  rate is not derived; their flops are SLVT (row G5).
- Sign-off's power run gives each SRAM the typical view's power; static
  drop is judged with more macro current than the specification assumes.
  The SRAMs have typical views only.
- The gate-level scan and reset simulations run without timing, and the
  reset check runs no traffic.
- Many figures of the integration notes outside sections 8 and 10.2 are
  still those of release 3.0 (run 26) or 2.1 (run 23); the hand-off set of
  run 27 gives release 3.1's.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's tests and scenario check, the tests of the
floorplan check and of the layout scripts on good and bad layouts, synthesis,
floorplan and placement at 769 ps with the placed-design checks and the
equivalence check, the sign-off command's function checks at 1.3 GHz (lock,
design, the twelve bench runs at 769 ps, coverage, mutants, placement, and
the goals: the seven throughputs scaled to 1.3 GHz and the die area of the
placed outline), the same at 1.125 GHz without coverage and mutants, which
`make signoff` judges at that grade, the early sign-off of the placed
design in every mode and corner at both grades, and the floorplan and scan
target check. It ends with a line `ci: N passed, M failed`. For release
3.1 `.ci/run` passed from a clean clone of commit `7dbfe3e` with only PATH
and an empty HOME, 11 of 11 steps in 19.6 minutes while a sign-off run took
most of the machine, and from a clean clone of commit `3fc3a01` (the records
and documents of run 27) in 15.5 minutes on an idle machine, and from a
clean clone of commit `059c622` (the power-up rule of the repair stream and
run 28) in 14.8 minutes. For release
3.0 it passed from a clean clone of commit `7a47418` with only PATH and an
empty HOME, 11 of 11 steps in 20.7 minutes while a sign-off run and two DRC
draws took most of the machine, and `.ci/run` passed from a clean clone of
commit `6141ff9` with an empty HOME, 11 of 11 steps in 18.5 minutes. Earlier it passed from
a clean clone of commit `53b66d4` (release 2.2's records) with only PATH and
an empty HOME, 14 of 14 steps in 18.3 minutes on an idle machine, and of
commit `dc1b4bb` in 24.9 minutes while a sign-off run took most of the
machine; earlier it passed from
a clean clone of commit `13d434f` with 11 steps in 17 minutes,
and earlier of commit `42e9f31` in 13 minutes and of commit `a8d0d95` in
21.5 minutes while a release run took 14 threads beside it.

The sign-off command is

    make signoff

It builds the layout from RTL to GDS at 769 ps, runs the project's own checks
(the clock report and the hand-off views at both grades), then the whole
sign-off at 1.3 GHz (`signoff run signoff/runnel_mbist_1300.toml`) and at
1.125 GHz on the same layout (`signoff run signoff/runnel_mbist.toml`, with
the design description at 0.888 ns that `make design-1125` writes). It ends
with a line `signoff: N passed, M failed`. In run 27 it took 2 h 8 min with
`SIGNOFF_JOBS=10` (the sign-off's parallel checks; default 8). Release 3.0
is rebuilt and signed off by `make signoff` on a checkout of commit
`bc95204`.
`SIGNOFF_RECORD=1 make signoff` also records the sign-off figures in
`runs/signoff.csv`. Releases 2.1 and 2.2 are rebuilt and signed off by
`make signoff` on a checkout of commit `3326941`. Releases 1.0 and 1.1 are rebuilt by `make signoff` on a
checkout of commit `09a29ef`, beside the locked limits of release 1.1: a
clean run of it with an empty HOME passed without a break in 2 h 22 min, own
checks 17 of 17, SIGNOFF PASS for release 1.0 (29 checks, the lock and the
recorded figures judged) and for release 1.1 (30 checks, the frozen table and
its goals included).

The flow's stages are synthesis, floorplan, placement, clock tree, routing,
the ECO stage on the routed database (`make eco`: repair of setup and hold in
shift and then in the functional mode, slew, capacitance, and sizing in
place of the write-window outputs below 8 ps, with incremental routing, in
up to three rounds), the final views and GDS. Spare cells are placed after
global placement and checked in the final stage. The own checks measure what the sign-off command does not:

| Target | Check |
|---|---|
| `make targets` | outline, utilization, keep-out, pins, macros, scan chains and scan_en tree of the placed layout |
| `make feed-points-check` | `signoff/feed_points.toml` matches the routed layout's M7 straps |
| `make layout-figures` | threshold mix, SLVT share and utilization after the tree and after routing |
| `make clock-report` | skew and insertion of clk_core, rclk0 and rclk1, and the lane windows, at SS and FF (`CHECK_GRADE=1125` for 1.125 GHz) |
| `make scan-shift` | a pattern through every scan chain of the routed netlist |
| `make reset-x` | no control output unknown after reset, from an all-X start |
| `make views` | the hand-off set and its checks (below), `CHECK_GRADE=1125` for 1.125 GHz |

Each check has a test that sees it fail on a bad input: `make
clock-report-test`, `make gatesim-test`, `make views-check-test`,
`make eco-test` (the ECO stage must repair a planted hold miss and fail on a
window margin it cannot reach), `make mutant-proof-test`,
`tests/layout_scripts_test.sh` and `tests/check_targets_test.tcl`.

`make revision-change` moves one REVISION bit (`REVISION_BIT`, 0 by
default) to the other tie cell of its pair on a copy of the routed database,
routes its net again, streams the GDS and compares it with the release's
layer by layer (`scripts/gds_layer_compare.py`).

`make views` writes the hand-off set of the 1.3 GHz grade into `build/views/`
as `runnel_mbist_1300_*`, and `make views CHECK_GRADE=1125` that of the
1.125 GHz grade into `build/grade_1125/views/` as `runnel_mbist_1125_*`: GDS,
the LEF abstract, the routed netlist with and without physical cells, Liberty
models at SS, TT and FF for func and shift, SPEF at each corner, the resolved
SDC of each mode, the pin order, the lane skew reports at SS and FF and a
manifest with the release, commit and run. Its checks hold the LEF pins to the
pin order and the netlist, every Liberty pin and arc to the netlist and the
mode's constraints, each SDC to a read on the netlist with nothing unmatched,
and FF to be faster than SS. `make abstract-compare REFERENCE_VIEWS=FOLDER`
compares the abstract and pin order with an earlier release's. The
integration notes describe the set.

`make mutant-proof` gives the formal verdicts of release 2.x's mutant
survivors 8, 21 and 30 (`scripts/mutant_proof.sh`, with Yosys and ABC, about
10 minutes). On release 3.1 it fails: mutant 8 is proved equivalent, and
mutants 30 and 21 are undecided (run 27).
`scripts/path_classes.tcl` sorts a layout's failing paths into classes.

Other targets: `make synth`, `make floorplan`, `make place`, `make check`,
`make equivalence`, `make cts`, `make route`, `make eco`, `make final`,
`make gds`, `make picture`, `make pin-order`, `make design-1125` and
`make revision-change`. Each
stage restarts from the saved database of the one before and is redone when
the content of its inputs changes. Build output goes to `build/`.

The project needs the installed sign-off command `signoff` (configured in
`signoff/runnel_mbist_1300.toml` and `signoff/runnel_mbist.toml`),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
KLayout's Python module (the picture), Verilator, Yosys with ABC, and
Python 3. The tools that run synthesis, place and route, simulation and the
equivalence check, with their versions and settings, are described in
`tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | testbench, PHY and HBM3 model, macro simulation models, gate-level benches in `tb/gate/` |
| `model/` | reference model (Python) and its tests |
| `tests/` | scenarios written by the model's generator, layout cases, mutant cases, tests of the own scripts |
| `constraints/` | `func_1300.sdc` and `func_1125.sdc` (each grade, reading `func_common.sdc`) and `shift.sdc` |
| `flow/` | flow settings, floorplan, pins, write lanes, power grid, scan, spare and revision cells, clock tree, ECO, revision change and view scripts |
| `mk/` | make rules of the own checks and the hand-off views |
| `tools/` | tool-specific settings and scripts |
| `scripts/` | own check scripts, the CI and sign-off steps, the mutant proofs |
| `signoff/` | sign-off configurations of both grades, shared settings, locked limits, feed points and open items |
| `doc/` | specification, interface, integration notes, design review, layout picture |
| `runs/` | table of runs, a record of each run that decided something, recorded sign-off figures |
