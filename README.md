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

<img src="doc/layout.png" alt="placed layout" width="180">

The picture shows the placed block (run 5 of `runs/runs.rst`): PHY pins on the
west edge (lane 0 south, lane 1 north), the TSV keep-out at mid-height, each
lane's two log macros and repair map in columns, and the program store by the
east-edge pins.

## Status

The design has reached the trial netlist: the full-size RTL passes its
testbench, and the whole block is synthesized and placed at the slow corner.
A first routed layout has had one whole sign-off run with three misses; the
block is **not signed off**, and RTL freeze has not been declared.

The table compares the targets with what was measured. Every figure comes from
the RTL of commit `0a4f8f1`; runs 3 and 4 used the flow of commit `6c9aaa8`
and run 5 that of commit `549f3b5`, made by `make ci` from a clean clone. Runs
are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, placed, ideal clocks | WNS >= -44 ps (5% of 888 ps) | +10.3 ps, no failing register path | run 5 |
| Throughput per pseudo-channel | >= 162 Gb/s | 162.0 Gb/s (1.000 word per cycle, both lanes) | bench, +test=workload |
| Bench runs | 12 pass, under 40 s | 12 pass, 37 s | signoff --only bench |
| Line and branch coverage | >= 90% | 99.1% lines, 97.8% branches | signoff --only coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | run 4, signoff --only mutants |
| Placed netlist equal to the RTL | proved | equivalent (scan_en held at 0) | make equivalence |
| Cells | about 48,000 | 49,121 (synthesis, depth 8) | runs 3 and 5 |
| Outline | 2:1, long edge west | 111.5 x 222.5 um die | run 5 |
| Starting utilization | 53% | 53.7% placed | run 5, scripts/check_targets.tcl |
| SLVT share | <= 35% | 4.3% of placed cells | runs 3 and 5 |
| Write lanes within +/-40 ps of wclk | both corners | met at SS and FF, 2 to 3 ps of margin (routed, flow run 14) | run 6 |
| rclk0 and rclk1 insertion and spread | 350 ps, 80 ps | 147 to 153 ps and 138 to 146 ps at SS (layout tool, flow run 14) | run 6 |
| clk_core skew and insertion | 80 ps, 350 ps | 46.9 ps skew, 202 ps mean arrival at SS (sign-off's figures, flow run 14) | run 6 |
| Setup and hold, func and shift, SS/TT/FF | no negative slack | setup +1.7 ps, hold +5.3 ps worst (func); shift setup +37.9, hold +5.8 ps | run 6 |
| Static IR drop | <= 3% per rail | 2.33%, with every M7 pin as a supply, not yet the die's feed points | run 6 |
| Sign-off in func and shift | SIGNOFF PASS | FAIL: crossings, clock slew at TT (73.6 ps against 60), record | run 6 |

The first whole sign-off (run 6) ran on the routed layout of flow run 14 (flow of
commit `d69179a` less its last SRAM clock buffer change); its output was not
committed beyond the figures here, and the whole run has not been repeated on
the current flow.

## Closed and open

Closed: the specification, interface and design review table; the reference
model and its scenarios; the full-size RTL at a receive FIFO depth of 8; the
testbench, which passes all twelve runs in the simulator and in the four-state
simulator; constraints for both modes; synthesis, floorplan and placement with
scan chains stitched; equivalence of the placed netlist; the early sign-off of
constraints and taps on the placed design; the floorplan and scan target check;
mutants (26 of 30 and 18 of 20, the survivors explained in run 4). `make ci`
passes from a clean checkout in about 10 minutes.

Open, each listed in `signoff/pending` with its figure:

- The core reset reaches the fuse streamer's handshake through the
  asynchronously gated `fuse_valid`, which the crossing check fails.
- Clock slew at TT on the leaf nets that carried SRAM clock pins; fixed in the
  flow, the whole sign-off not yet repeated.
- The write-lane spine uses eight segment buffers below its driver, against
  one driver in the specification; the specification must be revised or the
  structure changed.
- The project's own scripts for lane skew, clock skew and insertion, scan
  shift and the four-state reset check are not written, and IR drop is not yet
  fed from the die's M8 straps.
- The locked limits give the planned size as 96,000 cells, twice the
  specification's 48,000.
- The throughput figure is measured with refresh off, as the interface defines
  it.
- The interface gives no pclk edge by which the APB side is in reset after
  presetn falls, so one mutant there can't be checked.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's function checks (lock, design, the twelve bench
runs, coverage, mutants and the throughput goal), the reference model's tests
and scenario check, the floorplan check's own test on bad layouts, synthesis,
floorplan and placement with the placed-design checks and the equivalence
check, the early sign-off of the placed design in every mode and corner, and
the floorplan and scan target check. It ends with a line `ci: N passed, M
failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make check`,
`make equivalence`, `make cts`, `make route`, `make final`, `make gds`,
`make picture` and `make pin-order`. Each stage restarts
from the saved database of the one before and is redone when the content of
its inputs changes. Build output goes to `build/`.

The project needs the installed sign-off command `signoff` (configured in
`signoff/runnel_mbist.toml`), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Verilator and Python 3. The tools that run synthesis,
place and route, four-state simulation and the equivalence check, with their
versions and settings, are described in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | testbench, PHY and HBM3 model, macro simulation models |
| `model/` | reference model (Python) and its tests |
| `tests/cases/` | scenarios written by the model's generator, floorplan check cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings, floorplan, pins, power grid and scan scripts |
| `tools/` | tool-specific settings and scripts |
| `scripts/` | the floorplan and scan target check, the CI steps |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, layout picture |
| `runs/` | table of runs and a record of each run that decided something |
