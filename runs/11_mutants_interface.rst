======================================================
Run 11: mutants against the interface points left open
======================================================

Run 4 left six mutants alive. Three of them showed behaviour that the
interface did not settle: the edge by which the APB outputs are in reset after
presetn falls, the outcome of a word that leaves the receive FIFO as a
read_lost run ends, and a pause or a cleared FUSE_ENABLE in the read of the
streamer's last entry. Each is now a rule of the interface, read from the
RTL's behaviour in simulation, and the bench checks it inside an existing
run. The RTL is that of commit c84249d and was not changed. The bench before
the change is the committed one, unchanged since commit bd13175.

The mutants ran with ``signoff run signoff/runnel_mbist.toml --only mutants
-j 4``, before the change and after it. Bench and coverage ran with ``--only
bench,coverage``. Single mutants were repeated during the work on a Verilator build of the bench with the sign-off's mutant
netlist, run with ``+signoff_mutant=N``.

========================================== ============== ==============
Figure                                     Before         After
========================================== ============== ==============
mutants caught, all modules (at least 26)  26 of 30       27 of 30
mutants caught, control (at least 14)      18 of 20       20 of 20
pc_gbps, refresh off                       162.00         162.00
pc_gbps, refresh on                        not measured   152.47
bench runs passing                         12 of 12       12 of 12
simulated time of the twelve runs          1,008 us       1,068 us
rtl_simulation_s (sign-off, -j 4)          20.7 s         23.2 s
line and branch coverage                   99.11, 97.77%  99.24, 97.91%
========================================== ============== ==============

The refresh-on figure and its cause are in the record of the workload
throughput with per-bank refresh. All twelve runs also pass in the four-state
simulator (seed 1).

APB reset edge
==============

Survivor 15 is the pclk reset synchronizer's second stage without its reset.
The pclk logic then enters reset one pclk edge later. The interface
(section 11.3) now says that the pclk logic enters reset on the third rising
pclk edge after presetn falls, that apb_pready, apb_pslverr and apb_prdata are
0 from that edge to the fourth edge after presetn rises, and that a transfer in
flight ends normally only if its response comes on the first or second edge.
A monitor in every run checks the outputs in that window.

The existing sweep of reset_min, presetn in each cycle of a write, could not
show the late edge even with that monitor. It drops presetn 3 ns ahead of a
pclk edge, and the clk_core half of the bridge clears its response toggle on
the third core edge after presetn falls, within 2.7 ns, before the pclk side
takes it. A response that the late reset lets through exists only when presetn
falls less than about 1.8 ns ahead of the pclk edge that takes the toggle.
reset_min now also drops presetn 1 ns ahead of a pclk edge in each cycle of a
write from its access phase, and the mutant fails there:

    BENCH FAIL: [reset_min] APB outputs pready 1 pslverr 0 prdata 00000000 while the pclk logic is in reset

Word at a read_lost end
=======================

Survivor 97 is the read checker's busy term of lane 1 stuck at 0, so the
allocator may start its walk while a compared word is in the first two stages
of the compare. The run ends two cycles after read_lost when no bank is open,
so only a word leaving the FIFO in the last two cycles before that end differs.
The interface (sections 3 and 12) now says that such a word is compared in
full and that its allocator takes its row before the walk, so a refused row
counts in EXHAUSTED_L and sets spare_exhausted_L. A word leaving the FIFO
later is dropped and counted in UNTAGGED_L.

lost_read now ends with four runs of one read each (READ_TIMEOUT 40), whose
word the PHY returns 35, 36, 37 and 38 cycles after the read, on a new row of a
bank whose four spares lane 1 has used. The RTL compares the word in the first
three runs, refuses its row on lane 1 and allocates and discards it on lane 0,
and drops the word as untagged in the fourth. The bench requires one of the two
outcomes in each run, with every count, the log record and the status bits,
and both outcomes over the four. With the mutant, the walk starts before the
word's record in the runs of 36 and 37 cycles:

    BENCH FAIL: [lost_read] EXHAUSTED_1 of a late compared word (00d4) read 00000000, expected 00000001 (mask ffffffff)
    BENCH FAIL: [lost_read] spare_exhausted_1 is 0 after a late compared word

Pause in the read of the last entry
===================================

Survivor 108 is the streamer's acknowledge inverted in the update of its scan
state. During the wait cycles of a read, a word in the map's read register that
can't be sent then ends the scan when the entry read is lane 1's entry 255,
the last one. The RTL shows no difference unless a pause or a cleared
FUSE_ENABLE meets that read. The RTL then reads the entry again once
FUSE_ENABLE is 1 and the pause has ended, while the mutant sends it only after
the next walk. Section 12 now gives that outcome.

fuse_reset now ends with a directed case. A run with lane 0 disabled commits
lane 1's entries 252 to 255 (SID 3, bank 15). Entries 252 and 253 are taken
with single fuse_ready pulses, 254 is held while an APB read of MAP_1[0]
leaves an empty entry in the read register, and FUSE_ENABLE is then written
to 0 with the handshake of 254 timed from the write's access phase, so that
FUSE_ENABLE falls in the three cycles of the read of 255. The bench requires
no record while FUSE_ENABLE is 0 and entry 255 exactly once after it is set
again. With the mutant:

    BENCH FAIL: [fuse_reset] 1 committed repairs not streamed after 20000 ns
    BENCH FAIL: [fuse_reset] 33 repair records, expected 34

The first version of the case ran with both lanes enabled and did not catch a
hand-made copy of the mutant: the two lanes end their walks in different
cycles, the second end leaves a rescan pending, and the rescan sent entry 255
anyway. With lane 0 disabled one walk starts the scan and none is pending.

Survivors left
==============

The three survivors below remain. Run 4 gave each its reason, and none of
them changes an output:

- Survivor 8, a precharge timer's comparison with 1 with one bit inverted. It
  changes the timer's expiry only in the cycle after ACT1 for tRAS of 30 or
  31, when the row slot holds ACT2 and no command can reach the bank.
- Survivor 21, a log macro's enable stuck at 1. The extra reads land in the
  read register, which is used only two cycles after a granted read.
- Survivor 24, the refresh pair comparison with 15 made a comparison with 13 in
  bank 15's copy. The wrong value lasts one cycle after a refresh of pair 13
  or 15, in which the refresh points at another bank and bank 15's check is
  not read. The same change in all 16 banks is caught by row_fast.

The sign-off's report after the change:

    PASS  mutants      2 of 2 items passed, 472 s
        note: survivor 8 (all): rtl/countdown_timer.sv:48: u_seq.g_bank[0].u_precharge_timer.load_value[5] inverted in 'load_value <= WIDTH'(1)', in the logic of u_seq.g_bank[10].u_precharge_timer.expired (Yosys's $le, pin A, bit 5 of 7)
        note: survivor 21 (all): rtl/sram_256x64.sv:15: u_rlane0.u_logger.u_log_odd.ce stuck at 1 at pin ce_in of u_rlane0.u_logger.u_log_odd.u_macro
        note: survivor 24 (all): rtl/march_sequencer.sv:558: bit 1 of a constant inverted in 'refresh_pair[3:0] == 4'd15', in the logic of u_seq.bank_other_sid (Yosys's $eq, pin B, bit 1 of 4)

Mutant 25 (a LOOP case match stuck at 0), caught before by selftest_fail,
now ends as hung in the same run; both count as caught.

Not checked
===========

The mutant check was run with the sign-off's default draw only. The goals
check fails on bench_pc_gbps (152.47, at least 162.0) since the refresh-on
measurement, and the record check will find bench_pc_gbps and
bench_traffic_end_ns away from the recorded figures; neither was re-recorded.
The gate-level runs of the bench (gatesim) were not run.
