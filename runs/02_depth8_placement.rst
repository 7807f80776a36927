====================================================
Run 2: depth 8 and the sequencer fixes, setup missed
====================================================

The RTL of commit d4fc67d (receive FIFO depth 8, the sequencer's fixes for
the faults the testbench found) was synthesized and placed with the same
scripts. Synthesis gave 48,105 cells, of which the sequencer had grown from
6,201 to 9,400 with its deeper row queue and refresh groups.

clk_core missed by 80 ps after detailed placement (minimum period 967.9 ps).
The twelve worst endpoints were all write launch flops::

  u_wlane1.u_launch.wr_data[74]/D   required 836.2  arrival 916.1  slack -79.9
  u_wlane0.u_launch.wr_data[83]/D   required 835.1  arrival 913.8  slack -78.7
  u_wlane1.u_launch.wr_data[110]/D  required 836.2  arrival 897.9  slack -61.8

The path ran from the run seed register in the sequencer through the LFSR
background of the write lane (an XOR network mapped partly onto full-adder
cells, 14 cells deep) into the launch flop. The write lane registered its
inputs once and then formed the background, the parity and the command in the
same cycle as the launch.

Fix: the write lane registers the 144-bit word and its command once more
before the launch flops (commit 0a4f8f1). The pins move one cycle later,
which only shortens the full-rate PHY round trip from 51 to 50 cycles; all
twelve bench runs still pass.
