# Runnel-MBIST

Runnel-MBIST is the test and repair engine of one HBM3 channel on an HBM logic
die. It runs a programmed march algorithm on both pseudo-channels at once,
writes and reads one 144-bit word per pseudo-channel per cycle through the
channel PHY at 1.125 GHz, compares every returned word with regenerated
expected data, logs failing words into SRAM, gives every failing row a spare
and streams the repairs to the die's fuse controller. It is one flat hardened
block, `runnel_mbist`, in ASAP7 with seven SRAM macros, placed sixteen times on
the die. The specification is `doc/specification.rst`, and the ports and
registers are in `doc/interface.rst`.

<img src="doc/layout.png" alt="routed layout" width="180">

The picture shows the routed block of run 9 (`runs/runs.rst`) with its M6 and
M7 wiring: PHY pins on the west edge (lane 0 south, lane 1 north), the TSV
keep-out at mid-height, each lane's two log macros and repair map in columns,
and the program store by the east-edge pins.

## Status

The RTL is frozen, and the routed block has had whole sign-off runs in both
modes (func and shift) at every corner. The block has one level, so its flat
timing at sign-off is its own timing. `make signoff` from a clean checkout of
commit `1ccf556` built the layout, passed every own check and gave **SIGNOFF
PASS** (run 9). Run again in the working tree at commit `f11b228`, with the
recorded figures and the locked limits compared, it gave SIGNOFF PASS with
29 checks passed. Two project items stay open, listed below.

### RTL freeze

The RTL of commit `c84249d` is frozen. Later RTL changes need a reason from a
report, a review or a failing test. The freeze figures come from its synthesis
and floorplan (specification, section 6.1):

| Quantity | Value |
|---|---|
| Standard cells from synthesis | 49,636 cells, 7,846.7 um2 |
| Scan flops in place of plain flops | 14,441, +1,052.7 um2 |
| Tap cells | 122.1 um2 |
| Macros (seven SRAMs) | 3,599.0 um2 |
| Core at 53% utilization, 2:1 | 109.296 x 220.320 um (24,080 um2) |
| Die | 111.456 x 222.480 um (24,797 um2) |

### Targets and measured figures

The table compares the targets with what was measured. The figures come from
run 9 (`runs/09_make_signoff.rst`): the layout, own checks and sign-off of
commit `1ccf556`, whose RTL is that of commit `c84249d`. The sign-off figures
are recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core, all paths, func and shift, SS/TT/FF | no negative slack | setup +2.2 ps, hold +2.7 ps (both write windows at SS); register paths setup +37.9 ps (SS), hold +6.7 ps (FF) | sign-off |
| Write lanes within +/-40 ps of wclk | both corners | met, least margin 2.2 ps (SS, lane 0 late) and 2.7 ps (SS, lane 1 early) | make clock-report |
| Read lanes, capture window | +/-60 ps at both corners | accepts -229 to +383 ps at SS and -89 to +664 ps at FF | make clock-report |
| clk_core skew and insertion | 80 ps, 350 ps | 26.0 ps, 225.0 ps mean (SS); 16.3 ps, 141.5 ps (FF) | make clock-report |
| rclk0 and rclk1 skew and insertion | 80 ps, 350 ps | 3.6 and 6.0 ps, 125.1 and 116.9 ps mean (SS) | make clock-report |
| Clock slew | 60 ps | 28.0 ps (TT) | sign-off |
| Static IR drop, die grid feed points at SS | <= 3% per rail | VDD 2.20% (13.9 mV), VSS 1.28% (8.0 mV) | sign-off |
| SLVT share | <= 35% | 6.3% after the tree, 6.1% routed | make layout-figures |
| Utilization | 53% at the start | 53.8% placed, 55.2% after the tree, 55.6% routed | make targets, make layout-figures |
| Cells | about 48,000 | 49,636 synthesized, 57,397 placed after tree and repair | synthesis, sign-off |
| Routing | M7 top, no violation | router violations 0, DRC 0, LVS clean | sign-off |
| Throughput per pseudo-channel | >= 162 Gb/s | 162.0 Gb/s (1.000 word per cycle, both lanes) | bench, +test=workload |
| Bench runs | 12 pass | 12 pass, 18 of 18 items | sign-off |
| Line and branch coverage | >= 90% | 99.1% lines, 97.8% branches | sign-off (also in CI) |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | sign-off (also in CI) |
| Routed netlist equal to the RTL | proved | equivalent (scan_en held at 0) | sign-off, equiv and rtl |
| Scan shift through every chain | 8 chains, at most 2,400 flops | 8 chains of 85 to 2,345 flops pass | make scan-shift |
| No control output unknown after reset | four-state | pass | make reset-x |
| Power at SS on the workload | (no limit) | 48.7 mW, macros 32.3 mW | sign-off |

## Closed and open

Closed: the specification, interface, integration notes and design review
table; the reference model and its scenarios; the full-size RTL, frozen; the
testbench, which passes all twelve runs in the simulator and in the four-state
simulator, with coverage and mutants in CI; constraints for both modes;
synthesis, floorplan, placement with scan chains stitched, clock trees,
routing to M7, fill and GDS; equivalence of the placed netlist; the whole
sign-off of the routed block; the project's own checks (floorplan and scan
targets, feed points of the die grid, SLVT share and utilization, clock skew
and insertion, lane windows, scan shift through every chain, the four-state
reset check) and the hand-off views.

Open, each listed in `signoff/pending` with its figure:

- The write-lane clock has one spine driver with eight segment buffers below
  it, not one driver alone, because one driver breaks the clock slew limit
  and misses the window (run 8). The specification's write-lane section gives
  the structure and the reason. The window is met with only 2 to 3 ps to
  spare at SS.
- The locked limits give the planned size as 96,000 cells, twice the
  specification's 48,000.

Weaknesses that are known and not closed:

- The throughput figure is measured with refresh off, as the interface defines
  it.
- The interface gives no pclk edge by which the APB side is in reset after
  presetn falls, so one mutant there (the pclk synchronizer's second stage
  without its reset) can't be checked.
- Sign-off's power run gives each SRAM about 3.2 mW on the workload, against
  the 0.6 to 1.8 mW that the specification assumes, so static drop is judged
  with more macro current than specified. The worst point is the program
  store.
- The gate-level scan and reset simulations run without timing, and the
  reset check runs no traffic.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's function checks (lock, design, the twelve bench
runs, coverage, mutants and the throughput goal), the reference model's tests
and scenario check, the tests of the floorplan check and of the layout scripts
on good and bad layouts, synthesis, floorplan and placement with the
placed-design checks and the equivalence check, the early sign-off of the
placed design in every mode and corner, and the floorplan and scan target
check. It ends with a line `ci: N passed, M failed`, and takes about 11
minutes. It passed from a clean clone of commit `41b03d5` with an empty HOME
(8 of 8 steps, 11 minutes).

The sign-off command is

    make signoff

It builds the block from RTL to GDS, runs the project's own checks and then
the whole sign-off (`signoff run signoff/runnel_mbist.toml`, about 40
minutes at eight threads), and ends with a line `signoff: N passed, M
failed`. The own checks measure what the sign-off command does not:

| Target | Check |
|---|---|
| `make targets` | outline, utilization, keep-out, pins, macros, scan chains and scan_en tree of the placed layout |
| `make feed-points-check` | `signoff/feed_points.toml` matches the routed layout's M7 straps |
| `make layout-figures` | threshold mix, SLVT share and utilization after the tree and after routing |
| `make clock-report` | skew and insertion of clk_core, rclk0 and rclk1, and the lane windows, at SS and FF |
| `make scan-shift` | a pattern through every scan chain of the routed netlist |
| `make reset-x` | no control output unknown after reset, from an all-X start |
| `make views` | hand-off views (LEF, Liberty per corner, SPEF, SDC, netlist, GDS), FF faster than SS |

Each check has a test that sees it fail on a bad input: `make
clock-report-test`, `make gatesim-test`, `make views-check-test`,
`tests/layout_scripts_test.sh` and `tests/check_targets_test.tcl`.

Other targets: `make synth`, `make floorplan`, `make place`, `make check`,
`make equivalence`, `make cts`, `make route`, `make final`, `make gds`,
`make picture` and `make pin-order`. Each stage restarts from the saved
database of the one before and is redone when the content of its inputs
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
| `flow/` | flow settings, floorplan, pins, power grid, scan, clock tree and view scripts |
| `mk/` | make rules of the own checks and the hand-off views |
| `tools/` | tool-specific settings and scripts |
| `scripts/` | own check scripts, the CI and sign-off steps |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `doc/` | specification, interface, integration notes, design review, layout picture |
| `runs/` | table of runs, a record of each run that decided something, recorded sign-off figures |
