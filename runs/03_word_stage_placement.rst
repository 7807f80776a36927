===================================================
Run 3: word stage in the write lanes, trial netlist
===================================================

The RTL of commit 0a4f8f1 was synthesized and placed with the same scripts.
This is the trial netlist of the README.

Synthesis gave 49,121 cells, 14,453 of them registers, by unit as below.

============================================ ======= ==========
Unit                                           Cells   Area um2
============================================ ======= ==========
top level (port buffers and glue)               1271       76.9
apb_bridge                                       370       61.9
core reset                                         6        1.4
fuse_streamer                                    168       23.1
program store wrapper and macro                   35       79.5
program store arbiter                             73       14.0
register_file                                   1002      165.7
read lane 0, lane glue                            94        6.1
read lane 0, repair_allocator                   2975      750.4
read lane 0, read_capture                        145       42.3
read lane 0, read_checker                       9574     1626.3
read lane 0, receive_fifo                       2083      475.2
read lane 0, fail_logger                         248     1424.6
read lane 0, rclk reset                            6        1.4
read lane 0, lane register window                663       94.5
read lane 1, lane glue                            97        6.1
read lane 1, repair_allocator                   2947      747.7
read lane 1, read_capture                        145       42.3
read lane 1, read_checker                       9577     1626.8
read lane 1, receive_fifo                       2082      475.0
read lane 1, fail_logger                         260     1425.3
read lane 1, rclk reset                            6        1.4
read lane 1, lane register window                684       95.2
self_test                                       1280      171.5
march_sequencer with address sweep              9406     1310.7
write lane 0                                    1956      294.7
write lane 1                                    1968      294.4
total                                          49121    11334.1
============================================ ======= ==========

After detailed placement, with placement parasitics and ideal clocks at the
slow corner, clk_core's minimum period is 911.2 ps. Five register paths miss,
by 88.6 ps in all::

  u_seq.u_sweep.segment_row[14]/D    slack -23.2
  u_seq.u_sweep.segment_row[15]/D    slack -21.2
  u_rlane0.u_alloc.row_used[0]/D     slack -19.6
  u_seq.queued_work[12]/D            slack -12.8
  u_wlane0.word[83]/D                slack -11.9

The worst, -23.2 ps, is 2.6% of the period, inside the 5% that the trial
netlist allows. rclk0 and rclk1 meet with 176 and 85 ps to spare, and pclk by
far. The write-lane outputs still read about -145 ps against their forwarded
clocks before the clock tree, as in run 1.

The outline is 111.5 x 222.5 um (2:1, long edge west), 53.4% utilized after
placement by the project's target check, which passes all eight of its checks
(keep-out, pin sides, macro columns and orientation, eight chains of at most
2,345 flops, scan enable tree of 635 buffers, routing to M7). SLVT cells are
4.3% of the placed cells. The equivalence check proves the placed netlist
equal to the RTL with scan_en held at 0, and the early sign-off passes its
lock, placement, constraint, exception and SDC checks in both modes.

Not run: clock tree, routing, hold, global route overflow and DRC.
