=====================================================
Run 5: crossing exceptions kept through the scan swap
=====================================================

Reading the floorplan log of run 3 showed that the timer had dropped 16 of
the 18 crossing exceptions (STA-3294, instance is gone): the scan swap
destroys every flop and creates its scan twin, and the exceptions that named
the old instances went with them. Placement of run 3 therefore timed the
receive FIFO and APB crossing paths as ordinary single-cycle paths, and spent
its repair on them.

Fix: the scan swap reads the synthesis SDC again once the scan flops exist
(commit 549f3b5). The RTL is that of run 3 (commit 0a4f8f1).

=========================================== ============ ============
Figure (SS, placement parasitics, ideal)    Run 3        Run 5
=========================================== ============ ============
clk_core minimum period                     911.2 ps     877.7 ps
worst register path slack                   -23.2 ps     +10.3 ps
failing register endpoints                  5            0
rclk0 / rclk1 minimum period                712 / 803 ps 711 / 804 ps
design area after detailed placement        12,864 um2   12,934 um2
utilization (target check)                  53.4%        53.7%
=========================================== ============ ============

The worst register path is now u_seq.queued_work[12] (+10.3 ps), then the
read checker's mismatch register (+16.2 ps). The write-lane outputs still
wait for the clock tree. This run was made by `make ci` from a clean clone
of commit 549f3b5, which passed all seven steps in 10 minutes; the layout
picture in the README is this run's.
