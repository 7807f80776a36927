====================================
Run 1: first synthesis and placement
====================================

The first full-size RTL (commit 8cadb89, receive FIFO depth 6) was
synthesized at the slow corner with RVT, LVT and SLVT cells and placed on the
designed floorplan with scan flops swapped in and stitched into eight chains.
It decided the receive FIFO depth.

Synthesis gave 43,740 cells, 12,738 of them registers, by unit as below
(the counts were made again from the same commit and scripts, and match the
first run).

============================================ ======= ==========
Unit                                           Cells   Area um2
============================================ ======= ==========
top level (port buffers and glue)               1264       69.8
apb_bridge                                       372       62.5
core reset                                         6        1.4
fuse_streamer                                    166       23.0
program store wrapper and macro                   35       79.5
program store arbiter                             72       14.0
register_file                                    987      163.3
read lane 0, lane glue                            87        5.9
read lane 0, repair_allocator                   2888      746.5
read lane 0, read_capture                        145       42.3
read lane 0, read_checker                       9567     1635.9
read lane 0, receive_fifo                       1635      367.9
read lane 0, fail_logger                         250     1424.6
read lane 0, rclk reset                            6        1.4
read lane 0, lane register window                632       93.2
read lane 1, lane glue                            87        5.5
read lane 1, repair_allocator                   2887      746.2
read lane 1, read_capture                        145       42.3
read lane 1, read_checker                       9576     1638.9
read lane 1, receive_fifo                       1637      368.0
read lane 1, fail_logger                         251     1424.8
read lane 1, rclk reset                            6        1.4
read lane 1, lane register window                631       93.1
self_test                                       1278      171.5
march_sequencer with address sweep              6201      849.8
write lane 0                                    1460      224.3
write lane 1                                    1469      224.0
total                                          43740    10520.8
============================================ ======= ==========

The plan asks for the allowed depth whose total comes nearest 48,000 cells.
An entry costs about 220 cells per lane, so depth 8 gives about 44,600 and
depth 4 about 42,900. Depth 8 was chosen; it also has four cycles of margin
over the crossing latency at the worst rclk phase.

After detailed placement every register-to-register path of clk_core met the
clock: the minimum period was 878.5 ps against 888 ps (+9.5 ps), at the bank
precharge timers of the sequencer. The write-lane outputs showed -149 ps
against their forwarded clocks, which is expected with ideal clocks, since the
forwarding cell's delay only appears once the clock tree is built. Die
107.1 x 213.8 um, 53.6% utilization, 12,698 flops on chains.
