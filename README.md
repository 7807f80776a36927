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

Closed in this release: the specification, interface, integration notes and
design review table; the reference model and its scenarios; the full-size RTL
with the refresh rule of run 17; the testbench, which passes all twelve runs in
the simulator and in the four-state simulator, with coverage, mutants and the
goals in CI; constraints for both modes; synthesis, floorplan, placement with
scan chains stitched, clock trees, routing to M7, the ECO stage, fill and GDS;
equivalence of the placed netlist; the whole sign-off of the routed block with
the locked limits and the recorded figures; the project's own checks and the
hand-off set. `signoff/pending` holds no row.

Open, not met or not measured:

- The write windows are met with 4.7 ps to spare at SS and 7.3 ps at FF, short
  of the aim of 8 ps on each side. Four attempts (runs 13 to 16) found that OCV
  on about 115 ps of unshared path on each side of the window takes 33 of its
  45 ps; only one clock driver for the whole column would share more of it,
  and that breaks the clock slew limit (run 8).
- The throughput with refresh on is 162 Gb/s for the measured sweep, going up
  over one SID. The review of the refresh rule (design review V1 and V2) finds
  by its own model that a sweep over all four SIDs with the SID slowest locks
  at 152.5 Gb/s, and that sweeps going down, with a read and a write per
  address or at REFI_PB below 48 fall to 133 to 157 Gb/s. No testbench run
  measures these sweeps. The fix, refresh out of order outside the sweep's
  lookahead, is not made.
- Sign-off's power run gives each SRAM about 3.2 mW on the workload, against
  the 0.6 to 1.8 mW that the specification assumes, so static drop is judged
  with more macro current than specified. The SRAMs have typical views only.
- The gate-level scan and reset simulations run without timing, and the
  reset check runs no traffic.
- Two mutants survive, with the reason that no output shows them (runs 11 and
  17).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's tests and scenario check, the tests of the
floorplan check and of the layout scripts on good and bad layouts, synthesis,
floorplan and placement with the placed-design checks and the equivalence
check, the sign-off command's function checks (lock, design, the twelve bench
runs, coverage, mutants, and the goals: throughput and the die area of the
placed outline), the early sign-off of the placed design in every mode and
corner, and the floorplan and scan target check. It ends with a line
`ci: N passed, M failed`, and takes about 9 minutes. It passed from a clean
clone of commit `d2c9300` (the release commit with its run record and README)
with an empty HOME, 8 of 8 steps.

The sign-off command is

    make signoff

It builds the block from RTL to GDS, runs the project's own checks and then
the whole sign-off (`signoff run signoff/runnel_mbist.toml`, about 40
minutes at eight threads), and ends with a line `signoff: N passed, M
failed`. `SIGNOFF_RECORD=1 make signoff` also records the sign-off figures in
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

Other targets: `make synth`, `make floorplan`, `make place`, `make check`,
`make equivalence`, `make cts`, `make route`, `make eco`, `make final`,
`make gds`, `make picture` and `make pin-order`. Each stage restarts from the
saved database of the one before and is redone when the content of its inputs
changes. Build output goes to `build/`.

The project needs the installed sign-off command `signoff` (configured in
`signoff/runnel_mbist.toml`), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Verilator and Python 3. The tools that run synthesis,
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
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `doc/` | specification, interface, integration notes, design review, layout picture |
| `runs/` | table of runs, a record of each run that decided something, recorded sign-off figures |
