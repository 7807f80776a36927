# Runnel-MBIST

Runnel-MBIST is the test and repair engine of one HBM3 channel on an HBM logic
die. It runs a programmed march algorithm on both pseudo-channels at once,
writes and reads one 144-bit word per pseudo-channel per cycle through the
channel PHY at 1.125 GHz, compares every returned word with regenerated
expected data, logs failing words into SRAM, gives every failing row a spare
and streams the repairs to the die's fuse controller. It is one flat hardened
block, `runnel_mbist`, in ASAP7 with seven SRAM macros, placed sixteen times on
the die. The specification is `doc/specification.rst`, the ports and
registers are in `doc/interface.rst`, and the die integrator's notes are in
`doc/integration.rst`.

<a href="doc/layout.png"><img src="doc/layout.png" alt="routed layout" width="240"></a>

The picture (full size 700 x 1,384 pixels, `make picture`) shows the routed
layout of release 1.0, as `make gds` builds it from the release commit: logic
cells in gray, the read capture flops in blue along the west edge (lane 0
south, lane 1 north), the seven SRAM macros framed in red (each lane's two log
macros and repair map in columns, the program store by the east-edge pins),
the TSV keep-out framed in yellow at mid-height, and the routing of M2 to M7
in light colors beneath.

## Release 1.1

Release 1.1 changes the refresh schedule of the march sequencer so that
every sweep of the throughput section, not only the one measured for
release 1.0, keeps 162 Gb/s with refresh on (interface, sections 4.2 and
5.4; design review, rows V1, V2 and W1 to W7). A block that the die places
sixteen times is not re-spun for this: the change went into release 1.0's
routed database as a functional ECO. `rtl/` stays as released; the RTL and
testbench changes stand as patches in `eco/`, which `make eco-gds` applies to
copies, synthesizes, copies as changed cones into the routed database with
every other cell locked, and repairs, fills and streams. Its sign-off
configuration is `signoff/runnel_mbist_refresh.toml`, with the locked limits,
a frozen table of release 1.0's layout and its own goals.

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

Closed: the specification, interface, integration notes and design review
table; the reference model with its cycle model of the row slot and its
scenarios; the full-size RTL of release 1.0 and the refresh rule of release
1.1 as a patch; the testbench of both releases, twelve runs each, in the
simulator and the four-state simulator, with the sweeps of review rows V1
and V2; constraints for both modes; synthesis, floorplan, placement with
scan chains, clock trees, routing to M7, the ECO stage, fill and GDS; the
functional ECO of release 1.1; equivalence; the whole sign-off of both
releases with the locked limits, the recorded figures and, for release 1.1,
the frozen table and its goals; the project's own checks and the hand-off set
of both releases. `signoff/pending` holds no row.

Open, not met or not measured:

- The write windows are met with 4.9 ps to spare at SS (4.7 ps in release
  1.0) and 7.3 ps at FF, short of the aim of 8 ps on each side. Four attempts
  (runs 13 to 16) found that OCV on about 115 ps of unshared path on each side
  of the window takes 33 of its 45 ps; only one clock driver for the whole
  column would share more of it, and that breaks the clock slew limit (run 8).
- Both releases passed their sign-off on one build, but not in one
  uninterrupted `make signoff`: the release 1.1 half of that run was run
  again after two fixes (run 19). A clean `make signoff` of the final commit
  has not been made.
- Refresh in release 1.1: during a PAUSE refreshes go about 23 intervals late
  and the sweep resumes at the postponement limit (review row W3, left in the
  block); in the first lap of a run refreshes go in front of the sweep (one
  pass of the workload's sweep takes 4,389 cycles in the model instead of
  4,096); the credit margin of the read-write and REFI_PB 34 sweeps is thin
  (18 and 19 of 24 outstanding in the model). Elements whose section 5.3 rate
  is below one access per cycle cannot reach 162 Gb/s, and the interface
  derives their bound.
- Mutant survivor 8 (a precharge timer's load value inverted only in the
  ACT2 cycle) is not caught. A directed case checks every PRE, RDA and WRA at
  tRAS 30 and 31 and passes with and without it; the one cycle that it
  changes is one in which no command can reach the bank, so no test at the
  ports sees it. Survivors 21 and, in release 1.1, 30 have the reasons given
  in run 19.
- Sign-off's power run gives each SRAM about 3.2 mW on the workload, against
  the 0.6 to 1.8 mW that the specification assumes, so static drop is judged
  with more macro current than specified. The SRAMs have typical views only.
- The gate-level scan and reset simulations run without timing, and the
  reset check runs no traffic.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's tests and scenario check, the tests of the
floorplan check and of the layout scripts on good and bad layouts, synthesis,
floorplan and placement with the placed-design checks and the equivalence
check, the sign-off command's function checks (lock, design, the twelve bench
runs, coverage, mutants, and the goals: throughput and the die area of the
placed outline), the same function checks but mutants of release 1.1 on the
patched copies of the RTL and testbench, the early sign-off of the placed
design in every mode and corner, and the floorplan and scan target check. It
ends with a line `ci: N passed, M failed`. It passed from a clean clone of
commit `3e6ea84` and again of commit `3a896ef` (the release 1.1 records and
README) with an empty HOME, 10 of 10 steps in about 13 minutes.

The sign-off command is

    make signoff

It builds release 1.0 from RTL to GDS, runs the project's own checks and the
whole sign-off (`signoff run signoff/runnel_mbist.toml`, about 45 minutes at
eight threads), then builds the functional ECO of release 1.1 (`make eco-gds`,
about 3 minutes), checks its changes against the committed frozen table, runs
the own checks on its layout and its sign-off
(`signoff run signoff/runnel_mbist_refresh.toml`), and ends with a line
`signoff: N passed, M failed`. `SIGNOFF_RECORD=1 make signoff` also records the sign-off figures in
`runs/signoff.csv`. The flow's stages are synthesis, floorplan, placement,
clock tree, routing, the ECO stage on the routed database (`make eco`: repair
of setup and hold in shift and then in the functional mode, slew, capacitance,
and sizing of the write-window outputs below 5 ps, with incremental routing),
the final views and GDS. The own checks measure what the sign-off command does
not:

| Target | Check |
|---|---|
| `make targets` | outline, utilization, keep-out, pins, macros, scan chains and scan_en tree of the placed layout |
| `make feed-points-check` | `signoff/feed_points.toml` matches the routed layout's M7 straps |
| `make layout-figures` | threshold mix, SLVT share and utilization after the tree and after routing |
| `make clock-report` | skew and insertion of clk_core, rclk0 and rclk1, and the lane windows, at SS and FF |
| `make scan-shift` | a pattern through every scan chain of the routed netlist |
| `make reset-x` | no control output unknown after reset, from an all-X start |
| `make views` | the hand-off set and its checks (below) |

Each check has a test that sees it fail on a bad input: `make
clock-report-test`, `make gatesim-test`, `make views-check-test`,
`make eco-test` (the ECO stage must repair a planted hold miss and fail on a
window margin it cannot reach), `tests/layout_scripts_test.sh` and
`tests/check_targets_test.tcl`.

`make views` writes the hand-off set into `build/views/`: GDS, the LEF
abstract, the routed netlist with and without physical cells, Liberty models
at SS, TT and FF for func and shift, SPEF at each corner, the resolved SDC of
each mode, the pin order, the lane skew reports at SS and FF and a manifest
with the commit and run. Its checks hold the LEF pins to the pin order and the
netlist, every Liberty pin and arc to the netlist and the mode's constraints,
each SDC to a read on the netlist with nothing unmatched, and FF to be faster
than SS. The integration notes describe the set.

The ECO's steps are `make eco-rtl` (the patches of `eco/` on copies of `rtl/`
and `tb/`), `make eco-synth`, `make eco-cones` (the changed cones, with the
solver `z3` proving every reused net), `make eco-layout`, `make eco-timing`,
`make eco-final`, `make eco-gds`, `make eco-frozen` (writes the frozen table
from the ECO's log) and `make eco-equivalence`. The own checks and `make
views` read the ECO's layout with `CHECK_VARIANT=refresh`, into
`build/refresh/`.

Other targets: `make synth`, `make floorplan`, `make place`, `make check`,
`make equivalence`, `make cts`, `make route`, `make eco`, `make final`,
`make gds`, `make picture` and `make pin-order`. Each stage restarts from the
saved database of the one before and is redone when the content of its inputs
changes. Build output goes to `build/`.

The project needs the installed sign-off command `signoff` (configured in
`signoff/runnel_mbist.toml` and `signoff/runnel_mbist_refresh.toml`),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
KLayout's Python module (the picture), Verilator, Python 3 and Z3. The tools that run synthesis,
place and route, simulation and the equivalence check, with their versions and
settings, are described in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | testbench, PHY and HBM3 model, macro simulation models, gate-level benches in `tb/gate/` |
| `model/` | reference model (Python) and its tests |
| `tests/` | scenarios written by the model's generator, layout cases, tests of the own scripts |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings, floorplan, pins, power grid, scan, clock tree, ECO and view scripts |
| `mk/` | make rules of the own checks and the hand-off views |
| `tools/` | tool-specific settings and scripts |
| `scripts/` | own check scripts, the CI and sign-off steps |
| `signoff/` | sign-off configurations of both releases, shared settings, locked limits, feed points, frozen table and open items |
| `eco/` | RTL and testbench patches of release 1.1 |
| `doc/` | specification, interface, integration notes, design review, layout picture |
| `runs/` | table of runs, a record of each run that decided something, recorded sign-off figures |
