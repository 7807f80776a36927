=================================================
Run 12: workload throughput with per-bank refresh
=================================================

The throughput goal (at least 162 Gb/s per pseudo-channel) was measured by the
workload run with refresh off, on the first read element of its column-fast
traffic over 16 banks, four rows and 64 columns of SID 0. A test of a real
stack refreshes every bank during such a sweep, so the workload run now
measures ``FIGURE pc_gbps`` with per-bank refresh at the reset values of
REFRESH (REFI_PB 68, tRFC 180), and keeps the refresh-off figure as ``FIGURE
pc_gbps_refresh_off`` (interface, section 5.4). The refresh-on measurement is
an extra run in the workload: the read element of the same box, going up,
eight passes by a LOOP, with the rate taken over the last four passes. The RTL
is that of commit c84249d and was not changed.

The bench was built with Verilator and run as
``Vrunnel_mbist_tb +test=workload +period_ns=0.888``. The sign-off's bench and
coverage checks ran with ``signoff run signoff/runnel_mbist.toml --only
bench,coverage -j 4`` and passed (18 of 18 and 3
of 3 items), and the sign-off read the extra line as the figure
bench_pc_gbps_refresh_off. The four-state simulator passed the same run with
seed 1 and gave the same figures.

============================================ ============= ==========
Figure                                       Before        After
============================================ ============= ==========
pc_gbps, refresh off (REFI_PB 0)             162.00        162.00
pc_gbps, refresh on (REFI_PB 68, tRFC 180)   not measured  152.47
compared words per cycle, refresh on         --            0.9412
============================================ ============= ==========

After the change the refresh-off figure is printed as pc_gbps_refresh_off. The
workload run's lines:

    lane 0 element 4: 8 bubbles, 256 idle cycles, widest 200
    lane 0: 498 refreshes in 33923 cycles, longest gap of one bank 4353 (bound 4519), latest 36 cycles after due
    FIGURE pc_gbps_refresh_off 162.00
    FIGURE pc_gbps 152.47

The figure is 6% under the goal. The rate depends on how the sweep meets the
refresh schedule: passes 0 to 2 of the run lose nothing, pass 3 loses 103
cycles, and passes 4 to 7 lose exactly 256 cycles each. A first variant of the
bench, not kept, turned refresh on in the checked traffic itself and took the
figure on its first read element as before. It gave 162.00 by the phase of
that one pass, while its later elements lost 117 to about 180 cycles, which
is why the window is now the settled passes.

Cause
=====

The command trace (``+trace_commands``, lane 0, cycles counted from the run's
first PREA) shows where the column slot is lost. The refresh walks the 16
pairs of SID 0 in bank order, one every 68 cycles. The sweep walks the same
banks in the same order, one every 64 cycles (64 columns). The excerpt below
is pass 6; every pass from pass 4 on repeats it 4,352 cycles later.

    26138  RD bank 14 col 22, ACT1 sid 0 bank 15
    26180  RD bank 15 col 0, REFpb sid 0 bank 0  (refresh 385, due 26180)
    26243  RDA bank 15 col 63
    26248  REFpb sid 0 bank 1  (refresh 386, due 26248)
    26430  ACT1 sid 0 bank 0
    26444  RD bank 0 col 0
    26566  RD bank 1 col 58, ACT1 sid 0 bank 2
    26571  RDA bank 1 col 63
    26580  RD bank 2 col 0

- The refresh of pair 0 falls due and is sent in cycle 26180, while the sweep
  is in bank 15. The sweep would open bank 0 about cycle 26202, but pair 0 is
  barred until cycle 26428: tRFC (180 cycles) and 68 cycles of group hold,
  because the refresh of pair 1 joined pair 0's group and restarted its tRFC
  timer. The column slot stays idle from 26244 to 26443, 200 cycles.
- The sweep then follows the refresh through the rest of SID 0's pairs. Each
  even pair (2, 4, to 14) is held 248 cycles after its REFpb by its group, and
  the sweep reaches it 8 cycles early: seven bubbles of 8 cycles (bank 1 ends
  at 26571, bank 2 starts at 26580).
- Odd pairs, the 48 pairs of SIDs 1 to 3 (closed banks) and the row slot cost
  nothing. The row slot carries three commands in every 64-cycle bank visit
  and is never full.

Once the sweep meets a refresh it can't pass it, since both walk the banks in
one order at nearly one speed. In the settled state each refresh round of
64 x 68 = 4,352 cycles carries exactly four row sweeps of 1,024 reads, so 256
column cycles are lost per round (5.9%), whatever the number of rows. This is
an inference from the trace and the refresh rules (interface, section 4.2).
It also means that the group hold only moves the loss: without it the sweep
would wait behind the refresh at every bank instead of at every second one.

A sweep going down crosses the refresh instead of following it. In a variant
of the bench that was not kept (down instead of up, 4 and 16 passes) it lost
about 124 cycles per 4,096-read pass, 157.0 and 157.4 Gb/s, also under the
goal.

Fix
===

No RTL was changed. Reaching 162 Gb/s with refresh on needs the sequencer to
refresh a bank while the sweep is away from it, which section 4.2 does not
allow now: refreshes go in round-robin order, each due at a fixed cycle, and
bar ACT1 to their pair from that cycle on. Ways that would do it, each with an
interface change:

- send a refresh ahead of its due cycle while its bank is closed and outside
  the activate lookahead (pull-in),
- postpone a due refresh whose pair is the next bank of the sweep, within a
  bounded count,
- refresh the pair that the sweep left longest ago instead of the next one in
  pair order.

Failed and not checked
======================

The goals check, run with ``--only bench,goals``,
fails as expected:

    fail bench_pc_gbps: 152.47 (at least 162)

Its other goal, die_area_um2, had no figure in that partial run. The record
check was not run. It will find bench_pc_gbps (162 recorded) and
bench_traffic_end_ns (61827.3 recorded, now 140647.3, since the traffic window
now includes the refresh-on passes) outside 2% of the recorded figures. The
power run, whose workload is this run, was not repeated, and its figure will
move with the 34 us of reads that the run gained (108 to 142 us simulated).
