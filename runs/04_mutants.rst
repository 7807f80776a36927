=====================================
Run 4: mutants against the testbench
=====================================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic from the RTL's own expressions. On the bench of commit 64d4af7
with the RTL of commit d4fc67d it caught 22 of 30 (26 needed) and 17 of 20
(14 needed). The survivors showed traffic that no run had: no sweep over
three or more SIDs, no repair in SID 3 (map entries 192 to 255, where one
survivor ended the commit walk early), no exact spare numbers on lane 1
across a reset and a map clear, no refreshes queued back to back, and no
allocation while the streamer sends from the same map.

The bench now has that traffic inside its existing runs (commit 581e10f).
The mutant check with the RTL of commit 0a4f8f1 gives:

============================ ============= ===========
Draw                         Before        After
============================ ============= ===========
all modules (at least 26)    22 of 30      26 of 30
control logic (at least 14)  17 of 20      18 of 20
============================ ============= ===========

The survivors left, with the reason each one is not seen:

- A precharge timer's comparison with 1, one bit inverted: it changes the
  timer's expiry only in the cycle after ACT1 for tRAS of 30 or 31, when the
  row slot holds ACT2 and no command can reach the bank. No output can show it.
- The pclk reset synchronizer's second stage without its asynchronous reset:
  the pclk logic enters reset one pclk edge later. The interface gives no
  edge after presetn falls by which the APB outputs must be in reset, so no
  check can be written from it. This is listed as an open point of the
  interface.
- A log macro's enable stuck at 1: the extra reads land in the read register,
  which is used only two cycles after a granted read. No output can show it.
- A refresh pair comparison in the sequencer, for bank 15 only: the wrong
  value lasts one cycle in which bank 15's check is not read. The same
  change applied to all 16 banks is caught by the row_fast run.
- The read checker's busy term in lane 1 (control): the end of a run reaches
  the allocator three cycles after the last word leaves the FIFO, when that
  word already holds the lane busy through its record register. Only a word
  arriving within two cycles of a read_lost end could show it, and the
  interface leaves that word's outcome open.
- The streamer's acknowledge inverted in one condition (control): it matters
  only when lane 1's entry 255 is sendable and a pause or disable lands in the
  one or two cycles of its read. No run hits that window within the time
  budget of the bench.

Bench and coverage still pass: twelve runs, 20.3 s of simulation by the
sign-off's figure, 99.1% of lines and 97.8% of branches.
