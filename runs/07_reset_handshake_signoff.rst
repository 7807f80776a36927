===================================================
Run 7: reset handshake fixed, second whole sign-off
===================================================

Run 6 failed the crossing check on the core reset:

    reset/rst_core_n: stage 1 of 2 (u_fuse.lane0_req) must feed one flip-flop of its own clock

The timer's path from rst_core_n to u_fuse.lane0_req ran through an inverter,
an OA222 and a NOR2 outside the streamer and then into its handshake, which
read fuse_valid. In the RTL, rst_core_n reaches fuse_valid only through the
test-mode multiplexer of u_core_reset's asynchronous output, so the check's
trace passes there even with test_mode held at 0, and the raw reset reached
six flops of the streamer (state, valid_hold, lane0_req, lane1_req,
map_write). reset_domain now also gives its synchronizer output without the
bypass (rst_n_sync), and the streamer takes its handshake from valid_hold,
rst_n_sync and fuse_ready. In functional mode this is the same gate as
fuse_valid's, so the behaviour does not change. The bench passed all 18 items
on it.

The new RTL was taken from synthesis to GDS with the flow of commit c84249d,
which starts from a fresh placement with the constraint fix of run 5. The
whole sign-off of that layout (36 minutes at six threads) gave SIGNOFF OPEN
with 28 checks passed and only record open, since runs/signoff.csv had no
row yet. Static IR drop was still judged with every M7 pin as a supply.

======================== ==================== =====================
Figure                   Run 6 (flow run 14)  Run 7
======================== ==================== =====================
crossings                fail (6 flops)       pass, 8 of 8
clock slew, worst        73.6 ps (TT)         27.4 ps
setup slack, worst       +1.7 ps              +1.2 ps (wr0 window)
hold slack, worst        +5.3 ps              +2.2 ps (wr1 window)
register hold, worst     +5.6 ps              +5.9 ps (FF)
clk_core mean arrival    202 ps (SS)          196 ps (SS)
clock skew (sign-off)    46.9 ps              19.5 ps
port skew (sign-off)     10.3 ps              9.5 ps
placed cells             57,079               56,883
utilization              55.6%                55.5%
IR drop (M7 pins)        2.33%                2.33%
mutants, all / control   86.7% / 90%          86.7% / 90%
======================== ==================== =====================

The thinnest margins are the write lanes' windows at SS, 1.2 ps late on
wr0_data[106] and 2.2 ps early on wr1_cmd[14]. The register paths have 44 ps
of setup slack at SS. The project's own scripts passed on this layout: scan
shift through all eight chains, the four-state reset check, the clock report
(clk_core 22.6 ps of skew and 209.8 ps of mean insertion at SS) and the
layout figures (5.9% SLVT). The die grid's feed points were not yet given to
sign-off, and the write-lane spine still has eight segment buffers below its
driver.
