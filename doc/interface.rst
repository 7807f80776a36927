=========================
Runnel-MBIST interface
=========================

Runnel-MBIST (top module ``runnel_mbist``) tests and repairs one HBM3 channel
through the channel PHY. It runs one march program on both pseudo-channels in
lock step, writes and reads one 144-bit word per pseudo-channel per clk_core
cycle, compares every returned word with regenerated expected data, logs the
failing words, gives every failing row a spare and streams the repairs to the
fuse controller of the die. The datapath of pseudo-channel L is lane L
(L = 0 or 1). This document gives everything that can be seen at the ports and
registers of the block.


1 Ports
=======

The ports of the block are listed below. Directions are seen from the block.
Every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF.

=============== ====== ===== ============ =========================================
Port            Dir    Width Clock        Function
=============== ====== ===== ============ =========================================
clk_core        in     1                  core clock, 1.125 or 1.3 GHz
rst_core_n      in     1     async        core reset, active low
pclk            in     1                  APB clock, 100 MHz
presetn         in     1     async        APB reset, active low
apb_psel        in     1     pclk         APB select
apb_penable     in     1     pclk         APB enable
apb_pwrite      in     1     pclk         APB write
apb_paddr       in     16    pclk         byte address, bits [1:0] ignored
apb_pwdata      in     32    pclk         write data
apb_prdata      out    32    pclk         read data
apb_pready      out    1     pclk         transfer done
apb_pslverr     out    1     pclk         transfer error
fuse_valid      out    1     clk_core     repair record valid
fuse_ready      in     1     clk_core     repair record taken
fuse_data       out    32    clk_core     repair record
wr0_data        out    144   wclk0        lane 0 write word
wr0_cmd         out    24    wclk0        lane 0 command word
wclk0           out    1                  lane 0 forwarded clock
wr1_data        out    144   wclk1        lane 1 write word
wr1_cmd         out    24    wclk1        lane 1 command word
wclk1           out    1                  lane 1 forwarded clock
rclk0           in     1                  lane 0 read clock from the PHY
rd0_data        in     144   rclk0        lane 0 read word
rd0_valid       in     1     rclk0        lane 0 read word valid
rclk1           in     1                  lane 1 read clock from the PHY
rd1_data        in     144   rclk1        lane 1 read word
rd1_valid       in     1     rclk1        lane 1 read word valid
scan_en         in     1                  scan shift enable, 0 in functional mode
test_mode       in     1                  test mode, 0 in functional mode
scan_in         in     8                  scan chain inputs
scan_out        out    8                  scan chain outputs
=============== ====== ===== ============ =========================================

A 144-bit data word holds four beats of 36 pins. Beat b of pin p is bit
36*b + p, on the write ports and on the read ports alike. The pin order on the
west edge follows the PHY bump order and is given in the specification.

In functional mode scan_en and test_mode are 0. With test_mode at 1 every reset
synchronizer output follows its raw reset pin, so that scan capture controls the
resets. scan_en drives the SE pin of every clock gate. Neither has any other
effect. Scan chains 0 to 4 are clocked by clk_core, chain 5 by rclk0, chain 6 by
rclk1 and chain 7 by pclk. scan_out is 0 in the RTL and is connected when the
chains are stitched after placement.


2 Clocks
========

The clocks at the ports are listed below. All logic works on rising edges. The
block comes in two speed grades, in which the PHY runs 4.5 or 5.2 Gb/s per pin
in a 1:4 gear. T is the core period of the grade, 888 ps at 1.125 GHz and
769 ps at 1.3 GHz.

=========== ========== ======================================================
Clock       Period     Source and relation
=========== ========== ======================================================
clk_core    T          die PLL
rclk0/1     T          PHY, same frequency as clk_core, unknown constant phase
wclk0/1     T          clk_core through a clock gate held enabled (divide by 1)
pclk        10 ns      APB clock, asynchronous to all others
=========== ========== ======================================================

The write lane outputs are launched by clk_core and timed against the forwarded
clock at the pins. Each of the 168 outputs of lane L lies within +/-40 ps of
the rising edge of wclkL at the pins, at both grades. wclkL follows clk_core
from the second rising edge of clk_core after power-up, during every reset too,
because the enable of its clock gate comes from a flop without reset that loads
1 on every edge.

The PHY launches rdL_data and rdL_valid on a rising edge of rclkL. They arrive
within +/-60 ps of that edge at the pins, at both grades, and are captured on
the next rising edge. rdL_valid marks each cycle that carries a read word.

APB inputs and outputs have 4.5 ns of external delay against pclk, and the
repair stream ports 445 ps against clk_core at both grades. Both count from
the mean clock arrival at the registers. fuse_valid and fuse_data come straight
from flops on clk_core and change only after rising edges of clk_core, also
when rst_core_n is asserted (section 11.2).

The integration must meet these assumptions:

- rclk0 and rclk1 run whenever clk_core runs, at exactly its frequency.
- The PHY returns the word of every read, in issue order, one word per rdL_valid
  cycle. The round trip from a read at wrL_cmd to its word at rdL_valid is at
  most 50 clk_core cycles for full read rate (44 ns at 1.125 GHz, 38 ns at
  1.3 GHz), and less than 240 cycles in every case.
- The PHY ignores an activate that a core reset has cut short (section 4.2).
- After power-up, software clears the repair maps (CONTROL.clear_maps) before it
  sets FUSE_ENABLE.
- After power-up, the fuse controller takes no record at the first two clk_core
  edges of the first core reset, where fuse_valid and fuse_data are still
  unknown (section 11.2).


3 Run sequence
==============

A run is started by writing CONTROL.start while the block is idle. The block
then performs these steps:

1. It copies the run settings (section 9.3) into run registers, which the run
   uses until it ends, and clears the per-run counters, masks, status bits, log
   pointers, tag queues and recent-row filters. It checks the refresh settings
   of the copies (section 4.2.1) and refuses a run outside their range, which
   then ends at once with bad_refresh.
2. It marches its seven SRAM macros (section 8.1). A failing macro ends the run.
3. It sends four PREA commands, one to each SID in the first four cycles of the
   program, and executes the program from PROG_START. The first ACT1 comes at
   least tRP after the last PREA.
4. When the program reaches END, the sequencer closes every open bank and waits
   until every issued read has returned.
5. Each enabled lane waits for its row queue to empty and then walks its repair
   map once to commit or discard the entries that the run allocated
   (section 7.6). A disabled lane does not walk.
6. The run ends, STATUS.done is set and the block is idle.

The block is busy during a run, the self-test, a commit walk, a map clear, and
the drain and used-spare rebuild after a core reset. STATUS.busy shows it.

A run ends normally when the program reaches END and every read has returned. It
ends early on CONTROL.abort, on an illegal instruction (bad_instruction) or on a
read timeout (read_lost). On an early end the sequencer drops every access not
yet issued and closes every open bank within the timing rules. It then waits for
the reads in flight as in step 4, except after read_lost, when it goes on at
once. Both lanes then set discarded_L, enabled or not, and every new entry of
the run is discarded in step 5.

After read_lost a late word can still leave the receive FIFO in the last cycles
before step 5. It is compared like every other word of the run: it is counted
and logged, and its allocator takes its row before the walk of step 5 begins.
A row refused for lack of a spare therefore sets spare_exhausted_L and counts
in EXHAUSTED_L, and an allocated spare is discarded by the walk. A word that
leaves the FIFO after that is dropped and counted in UNTAGGED_L (section 7.1).

An abort sets STATUS.aborted. It is acted on from an accepted start until step 5
begins and is ignored at all other times, also when it is written together with
start. An abort during the self-test, or during the map clear that an accepted
start waits for, takes effect when the march ends. The four PREA are then still
sent, and the run ends early.

A failing self-test ends the run after step 2 with selftest_fail. No program is
executed, no walk runs and discarded_L is not set. A refused run ends after
step 1 in the same way, with bad_refresh and without the self-test. A start
written alone ends so soon that no later APB transfer reaches the block before
it. A start written with clear_maps begins when the clear ends, and an abort
accepted during the clear sets aborted, as for any accepted start, while the
run is refused all the same (Runnel-MBIST design review, row H8).


4 Command word
==============

4.1 Slots
---------

Each lane sends one 24-bit command word per clk_core cycle. wrL_cmd[13:0] is the
column slot and wrL_cmd[23:14] is the row slot, so a row command to one bank can
go out in the same cycle as a column command to another. Both lanes send the
same commands, except that a lane disabled in RUN_CONFIG sends NOP in both
slots. A disabled lane takes no tags. With both lanes disabled the program runs
with NOP on both lanes. While the block is idle both slots are NOP.

The column slot is {parity, cop[2:0], bank[3:0], col[5:0]}. Its operation codes
are listed below. Other codes are never sent.

====== ====== =========================================
cop    Name   Operation
====== ====== =========================================
000    NOP    no column command, slot all 0
001    RD     read the open row of the bank
010    WR     write the open row of the bank
101    RDA    read, then precharge the bank
110    WRA    write, then precharge the bank
====== ====== =========================================

The parity bit is the XOR of bits [12:0], so the 14 bits of a slot have even
parity. A column command addresses the open row of its bank index. The
sequencer never holds rows open in two SIDs under one bank index, so the column
slot carries no SID.

The row slot is {rop[1:0], payload[7:0]}. Its commands are listed below.

====== ===================== ==============================================
rop    Command               Payload
====== ===================== ==============================================
00     NOP                   0
01     ACT1                  {sid[1:0], bank[3:0], row[15:14]}
10     ACT2, ACT3            row[13:6], then {row[5:0], 2'b00}
11     PRE, PREA, REFpb      {sub[1:0], sid[1:0], bank[3:0]}
====== ===================== ==============================================

For rop 11 the sub field selects PRE of one bank (00), PREA of every bank of the
SID (01, bank field 0) or REFpb, a per-bank refresh of a closed bank (10). Sub
code 11 is never sent.

4.2 Activate and refresh
------------------------

An activate is ACT1 followed by ACT2 and ACT3 in the two cycles directly after
it, with no other row command in between. A core reset can cut an activate after
ACT1 or ACT2, because the command outputs go to NOP when the reset reaches them.

Refresh is per bank, to the 64 (sid, bank) pairs, with pair j = 16*sid + bank.
Counting the cycle of the first PREA of the program as cycle 0, the k-th
refresh of a run (k = 1, 2, ...) falls due in cycle k*REFI_PB. A refresh is
outstanding from the cycle in which it falls due until a REFpb is sent for it.
Every REFpb takes the oldest outstanding refresh, and the rules below choose
its pair and its cycle.

The REFpb commands of a run form rounds of 64, and the first round starts at
the first PREA. In each round every pair is refreshed exactly once. A pair is
owed while it has not been refreshed in the current round, and when the last
owed pair is refreshed the next round starts with all 64 pairs owed. The rules
use the terms below, where a closing is a PRE, RDA or WRA (not a PREA). A
REFpb sees a PRE from the cycle after the PRE on, and an RDA or WRA from the
second cycle after its command on. Each closing sets the count of its own bank
index to 0 and adds one to the count of every other bank index, and two
closings that a REFpb sees from the same cycle on add two. A bank index whose
own closing is seen from that cycle on has count 0, whatever the other closing.
The PREA named below are the four of the program's start, the only PREA of a
run. The candidate is the activate that the sweep sends next, from the cycle
in which its visit is handed out until its ACT1 is sent or the run stops
early.

=========== ============ ===================================================
Term        Applies to   Holds when
=========== ============ ===================================================
closed      bank index   no row is open under the bank index in any SID, tRP
                         has passed since its latest precharge (an RDA or WRA
                         counts in the cycle that section 4.3 gives), at
                         least 2 cycles have passed since its latest RDA or
                         WRA, and tRP has passed since the last of those PREA
recent      pair         from the REFpb of the pair until tRFC cycles after
                         the latest REFpb to any pair of its bank index
held        bank index   the candidate's bank index, from the cycle after
                         the candidate was first barred by a recent pair
                         while it met every other condition of its ACT1
                         but the spacing and the row slot, until its ACT1
                         is sent
released    bank index   the bank index has not been activated since the
                         PREA, or fewer than 4 closings of other bank indexes
                         have followed its own latest closing, or the cycle
                         lies in the release part of a PAUSE count (below)
eligible    pair         the pair is owed, its bank index is closed and not
                         held, the pair is not recent, and its bank index is
                         released or 24 or more refreshes are outstanding
                         (the limit)
=========== ============ ===================================================

In a cycle in which the row slot can take a REFpb (section 4.4, with its
yield to an activate below the limit), a REFpb is sent when at least one
refresh is outstanding, at least one pair is eligible and at least d cycles
have passed since the previous REFpb of the run, with d = max(tRREFD, 1). It goes to the eligible pair with the lowest j. That pair is
then no longer owed and becomes recent, and the outstanding count drops by
one. An ACT1 to a recent pair is not sent. Its check is registered, so the
ACT1 goes tRFC + 1 cycles after the latest REFpb to its bank index at the
earliest. No ACT1 is sent within d cycles after a REFpb, and no other refresh
condition holds back an activate. A recent pair stays barred for at least tRFC
after its REFpb and, because each REFpb to its bank index restarts the tRFC
count, at most 4*tRFC - 3 cycles after it.

A bank index is released when a sweep has just left it, or when it has not
been activated since the PREA. A column-fast sweep over B bank indexes
returns to a bank index only after closing each of the others, so a refresh
sent while the bank index is released is over before the sweep opens it again
when the sweep is long enough (section 5.4). Below the limit every refresh goes
to a released bank index. At the limit the release is not needed, and a
refresh can then go to a pair that the sweep opens next.

A bank index is held while the candidate waits only for the recent mark of
its pair to end, so no REFpb restarts that mark. The conditions of the ACT1
other than the spacing and the row slot are the timing rules of section 4.3,
the closed bank, the activate lookahead and the room in the visit queue, and
none of them can turn false again before the ACT1 is sent. The candidate's
check against the recent marks is registered, so the hold starts in the cycle
after the first cycle in which the candidate's pair is recent or takes a
REFpb while those conditions hold. The hold ends when the candidate's ACT1 is
sent, or when the run stops early. A candidate that is still kept back by the
lookahead, as in a long visit, holds nothing, because a hold for the length of
a visit keeps a round from ending and lets refreshes fall behind without
bound (Runnel-MBIST design review, row H12).

4.2.1 Refresh settings
^^^^^^^^^^^^^^^^^^^^^^

The run copies of REFRESH and TIMING0 are checked when a run starts (section
3). With REFI_PB not 0, the run is refused when any of the conditions below
holds. REFI_PB = 0 turns refresh off and is accepted whatever tRFC and tRREFD
hold.

=============================== ===============================================
Refused when                    Reason
=============================== ===============================================
REFI_PB < tRP + 3               the first refresh could not go when it falls
                                due, tRP after the last of the four PREA
tRFC > 16*REFI_PB               a bank index takes four REFpb in a round of 64
                                intervals, 16 intervals apart on average, and
                                each restarts the tRFC count of its four
                                pairs, so outstanding refreshes can grow
                                without bound (Runnel-MBIST design review,
                                rows E1 and E11)
3*tRREFD > REFI_PB              at the limit a REFpb and a waiting ACT1 meet
                                in the row slot after every spacing, and with
                                a larger spacing outstanding refreshes grow
                                without bound in the reference model (row H11)
=============================== ===============================================

A refused run sets STATUS.bad_refresh and STATUS.done. It runs no self-test,
sends no command on either lane, walks no repair map and sets no discarded_L.
Every later section assumes accepted settings.

Every lap of a sweep ends, for every value of the timing registers with
REFI_PB of at least 1, whether the run would be refused or not. The other
conditions of the candidate's ACT1 come true in bounded time whatever refresh
does, because the column accesses ahead of it drain and no other command to
its bank index is sent. From then on, while the candidate waits for a recent
mark, its bank index is held, so no REFpb restarts the mark, which ends at
most tRFC + 1 cycles after the last REFpb to that bank index. The candidate
then waits only for a row slot that no REFpb or PRE takes. Below the limit a ready ACT1 goes before
every REFpb but the first after the previous ACT1 (section 4.4). At the
limit, a candidate that is not held can see REFpbs to every owed pair but its
own, at most 63, and a REFpb to its own pair sets the hold. A held bank index
keeps its owed pairs, so REFpbs to other bank indexes can then take at most 60
row slots in the round under way and, if the held bank index has no owed pair
left, 60 in the next, after which no pair is eligible until the candidate's
ACT1 is sent. PREs go only to open rows, which the queued visits close in
order. Refresh therefore never stops a sweep for good (Runnel-MBIST design
review, rows E11 and H6).

4.2.2 Lateness
^^^^^^^^^^^^^^

A refresh is sent at most 23*REFI_PB + W + X + d - 1 cycles after it falls
due, 1,564 + W + X at the reset values. Beside the range of section 4.2.1, the
bound needs two conditions on the program. U + 64*d must be at most
64*REFI_PB, and where X is not 0, H*Y must be at most 64*REFI_PB. The range
check cannot see the element, so these conditions are the program's. The
terms are listed below, with the names of sections 5.3 and 5.4.

- U = G + E - tRCD + tRP, the longest time from the ACT1 of a visit until its
  bank index is closed again, with the activate lead G of section 5.4
- W = 4*tRFC - 3 + U
- T, the cycles of one row visit at the rate R of section 5.3, which is C*n/R
  in column-fast order and n/R in row-fast order
- Y = max(B*T, P + tRFC + 1 + 4*d)
- H, which is 2 for a box of one SID, 3 when the sweep visits each bank index
  at least twice in each SID, and 4 otherwise
- X = (H - 1)*Y when (B - 1)*V is at most U + 4*d, and 0 otherwise

A single-read element with 64 columns over 16 bank indexes has G = 45, E = 75,
U = 120 and W = 837 at the reset values, and X = 0 because (B - 1)*V = 960.
X is 0 for every sweep of section 5.4. Figures elsewhere in the documents are
given for d = 1 and X = 0, and grow by d - 1 with a spacing.

A refresh that is sent while fewer than 24 are outstanding is less than 23
intervals late, because every older one has been sent. Otherwise the limit is
reached at most 23 intervals after the refresh falls due and holds until it
is sent. At the limit a REFpb needs no release and goes before an ACT1 in the
row slot, so an ACT1 goes only in a cycle in which no owed pair is eligible.
When a bank index closes, its owed pairs that are not recent are therefore
refreshed in the order of j before it is opened again, unless the candidate is
to that bank index. The REFpb to the candidate's own pair, or a recent mark on
it, then holds the bank index, its ACT1 goes when the mark ends, and the owed
pairs above the candidate's pair wait for the next closing.

An owed pair can be recent from the previous round, which ends at most
4*tRFC - 3 cycles after its REFpb, and its bank index can be open, which the
visit closes at most U cycles after its ACT1. W is the sum of the two waits.
Where (B - 1)*V is above U + 4*d, the next ACT1 to the bank index cannot be
ready before its owed pairs have been refreshed, so all of them go at that
closing and X is 0. Otherwise the sweep returns to the bank index at once, and
the last owed pairs of a round wait for up to H closings of their bank index,
which follow each other Y cycles apart when only the refreshes of that bank
index hold the sweep back. With one SID the candidate's pair is no longer
owed at the second closing, which then sends every owed pair. When the sweep
visits each bank index at least twice in each SID, the SID of the candidate
changes at most once in three closings, and a closing whose candidate has the
SID of the one before sends every owed pair. Otherwise each closing can send
a single pair.

The argument bounds the wait until the last owed pairs of the round in
progress are eligible. A refresh that waits behind older ones also waits for
their REFpbs and, at the end of a round, for pairs of the next round, which
the argument does not bound. The bound therefore rests on the argument and on
runs of the reference model, not on a proof, and the testbench checks every
REFpb of its runs against a tighter bound that holds for its programs
(Runnel-MBIST design review, rows H5 and K5). The model
test test_lateness_sweep runs 400 programs of one element, drawn inside the
range over boxes of 1 to 16 bank indexes, 1 to 4 SIDs and rows and 1 to 64
columns, for up to 96 rounds each. Of the 352 that meet the conditions, 255
have X above 0, six send a refresh later than the bound less X, and none is
later than the bound. The runs below (model test test_lateness_small_boxes)
use the reset values of TIMING0 and TIMING1, tRREFD 4, SIDs 0 to 3 and the
element {R1, W0, R0, W1} going up in column-fast order.

========== ============== ======== ====== ======= ===== ===== ===== ====== ===========
Banks      Rows           Columns  Passes REFI_PB tRFC  H*Y   Bound Latest Most
                                                                           outstanding
========== ============== ======== ====== ======= ===== ===== ===== ====== ===========
6 to 8     0x3BFD to      10 to 15 4      32      29    1,296 2,166 1,311  41
           0x3BFF
6 and 7    100 to 103     0 to 5   41     16      20    864   1,474 1,151  72
========== ============== ======== ====== ======= ===== ===== ===== ====== ===========

Outside the conditions outstanding refreshes can grow without bound at any
spacing, because the closings that a round waits for then take longer than
its 64 intervals. Where U + 64*d is above 64*REFI_PB, the last owed pair of a
round can wait for the visit that opens its bank index next, as after a hold,
and the 64 REFpbs of the round follow at d cycles at best (a read and a write
per address over 16 bank indexes and 64 columns at REFI_PB = 11 and tRP = 1,
where U = 1,051, in the reference model). A single read over one bank index,
four SIDs, one row and 4 columns at REFI_PB = 15 and the reset timing values
keeps its refreshes within the bound at tRFC = 180 (H*Y = 908) and lets them
grow without bound at tRFC = 200 (H*Y = 988), both inside the range.

Because REFpb number m of a run is sent in cycle m*REFI_PB or later and two
refreshes of one pair are at most 127 REFpb apart, the gap between two
refreshes of one pair is below 128*REFI_PB plus the lateness bound above.

Refresh goes on during PAUSE and stops when the program has reached END, or
the run has stopped early, and no row is open (tRP need not have passed).
Refreshes still outstanding then are not sent, and the next run starts afresh
with a new round, so the block refreshes the stack only during its own runs.
A run is sure to refresh every pair only when it lasts at least
87*REFI_PB + W + X + d - 1 cycles from the first PREA, the time by which
REFpb number 64 is sure to be sent (64 intervals and the lateness bound),
unless it ends with a long PAUSE (section 4.2.3). Between runs, and across
shorter runs, the die's memory controller must refresh the stack.

4.2.3 Refresh during a PAUSE
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

While no row is open and no visit is queued, as in a PAUSE, no bank index
closes, so only the last four closed bank indexes would stay released. A
PAUSE count therefore has a release part. With s the first cycle of the count
and e = s + N its last (section 5.1), every bank index is released in each
cycle t with s < t <= e - tRFC, so a count of tRFC cycles or fewer has none.
The marks of activation keep their meaning, and in the last tRFC cycles of the
count the ordinary release applies again.

Every REFpb of the release part is sent at least tRFC cycles before the
count ends, so its recent mark is over before the element after the PAUSE can
send an ACT1, and that element meets the same refresh state as one that
follows its element without a PAUSE. The pass after a PAUSE therefore keeps
the rate of section 5.4, one access per cycle for the sweeps listed there
(Runnel-MBIST design review, row E7).

The release part first sends the refreshes that the sweep left outstanding
and then sends each refresh when it falls due. The count starts at least two
cycles after the last PRE and three after the last RDA or WRA, so every bank
index is closed from cycle s + tRP + tWR - 3 on, where tWR covers the late
precharge of a WRA and is taken as at least 1. Let c be the latest of s + 1,
s + tRP + tWR - 3 and r + d, with r the cycle of the last REFpb before c.
From cycle c to cycle e - tRFC every owed pair that is not recent is eligible,
and the row slot, which carries no other command during the count, sends a
REFpb whenever a refresh is outstanding and d cycles have passed since the
previous one. The j-th REFpb sent in cycle s or later therefore goes by cycle
c + (j - 1)*d or in the cycle in which its refresh falls due, whichever is
later, when that cycle is at most e - tRFC. The N0 refreshes outstanding in
cycle s are all sent by cycle c + (N0 - 1)*d, those that fall due meanwhile
follow one every d cycles, and every later refresh of the release part is
sent in the cycle in which it falls due, with no other refresh outstanding.
The backlog shrinks by one refresh in every d cycles less one in every
REFI_PB cycles, so it is gone about N0*d*REFI_PB/(REFI_PB - d) cycles after c,
and the count catches up only when its release part lasts that long. At
tRREFD = 22 and REFI_PB = 68, the largest spacing accepted there, 17
outstanding refreshes take about 550 cycles (Runnel-MBIST design review, row
H10).
This needs an owed pair that is not recent in each of those cycles. Every owed
pair can be recent only after 64 REFpbs within 4*tRFC - 3 cycles, which cannot
happen while fewer than 64 - ceil((4*tRFC - 3)/REFI_PB) refreshes are
outstanding, 53 at the reset values and at the values of the 1.3 GHz grade.
A refresh that falls due in the last tRFC cycles of the count goes by the
ordinary rule, within the bound of section 4.2.2.

A core reset during the count stops the run like any core reset (section
11.2): the outstanding refreshes are not sent, and the spacing timer, the
hold and the release register return to their reset state with the rest of
the sequencer. An APB reset leaves the count and its refreshes untouched
(section 11.3).

A run whose program ends with a PAUSE refreshes every pair when REFpb number
64 is sent within the release part, which by the bound above is by cycle
64*REFI_PB or cycle c + (63 - S)*d, whichever is later, with S the REFpbs sent
before cycle s.

4.2.4 Release history
^^^^^^^^^^^^^^^^^^^^^

Release 1.0 sent the k-th refresh of a run to pair (k - 1) mod 64, to an idle
bank or right behind the precharge of its own pair, which held four sweeps of
section 5.4 at about 152 to 157 Gb/s (Runnel-MBIST design review, rows V1 and
V2). Release 1.1 replaced that order with the rule above, without the hold,
the spacing, the range check and the release part of a PAUSE, and releases
2.0 and 2.1 keep it. In those releases a PAUSE leaves refreshes about 23
intervals late, and a sweep that follows it starts at or near the limit
(row W3). Release 2.2, a change of release 2.1's layout in the metal layers
alone, clears the marks of activation in every cycle of a PAUSE count
instead, which sends the refreshes at once but releases the bank indexes ahead
of the next sweep, so the pass after each PAUSE runs at 153.1 to 159.7 Gb/s in
the reference model (row E7). Releases before 3.0 keep no spacing between
REFpbs, do not check the refresh settings, and with tRFC above 16*REFI_PB can
stop a sweep for good (rows E4 and E11).

4.3 Timing rules
----------------

The sequencer keeps the rules below, counted in clk_core cycles between the
cycles of two commands. The values come from the run copies of TIMING0, TIMING1
and REFRESH (section 9.3).

=================================================== =======================
Rule                                                Minimum
=================================================== =======================
ACT3 to RD, WR, RDA or WRA of that bank             tRCD
ACT3 to the precharge of that bank                  tRAS
WR to PRE or RDA of that bank                       tWR
precharge of a bank to its next ACT1 or REFpb       tRP
ACT3 to the next ACT1, any bank                     tRRD
RD or RDA to WR or WRA, any bank                    tRTW
WR or WRA to RD or RDA, any bank                    tWTR
REFpb to ACT1 of that bank                          tRFC
REFpb to the next REFpb, any pair                   d = max(tRREFD, 1)
REFpb to the next ACT1, any bank                    d
=================================================== =======================

An RDA counts as the precharge of its bank in its own cycle and a WRA tWR cycles
after its cycle. The block sees a WR, RDA or WRA from the second cycle after
it, so at least 2 cycles separate a WR from the next PRE or RDA of its bank,
and an RDA or WRA from the next ACT1 or REFpb of its bank, also where tWR or
tRP is 0 or 1. PRE precharges its bank in its own cycle, and PREA every bank
of its SID, whether open or not. REFpb goes only to a closed bank. With
tRREFD of 0 or 1, two REFpbs, or a REFpb and an ACT1, can go in consecutive
cycles, as in every release before 3.0. The stack's data sheet gives the
spacing that it needs (Runnel-MBIST integration notes, section 7).

4.4 Row closing and row slot order
----------------------------------

An element visits one row at a time. In column-fast order a visit is the column
range of one (sid, bank, row), and in row-fast order it is one address. The last
access of a visit closes the row:

- It is sent as RDA when, in its own cycle, tRAS has passed since ACT3 and
  max(tWR, 2) cycles have passed since the last WR to that bank.
- It is sent as WRA when its cycle plus tWR is at least ACT3 plus tRAS.

In row-fast order the last access waits until it can close the row, so no PRE is
needed. In column-fast order the last access never waits. When it comes too
early it is sent as RD or WR, and the bank gets a PRE as soon as tRAS and tWR
allow. On an early end every open bank is closed with PRE.

The row slot carries one command per cycle. PREA goes first, then ACT2 and ACT3,
and then PRE, REFpb and ACT1 in the order below.

=============== ==========================================================
tRRD            Order
=============== ==========================================================
0 or 1          PRE, REFpb, ACT1
2 or more       REFpb, ACT1, PRE when an ACT1 is ready, otherwise PRE,
                REFpb
=============== ==========================================================

An ACT1 is ready when it can be sent in that cycle, every rule of section 4.3
and the bar of a recent pair (section 4.2) included. A ready ACT1 goes in the
first cycle in which the order gives it the row slot. With tRRD of 2 or more,
every activate leaves a free row slot after its ACT3, which the PRE then takes.
With a shorter tRRD the PRE goes first so that it is not starved.

Below the limit of section 4.2, a REFpb yields to the activate that follows
it. From a REFpb until the next ACT1 is sent, a ready ACT1 goes before a
REFpb, in the place of the REFpb in the order above. At the limit the order
above holds without this yield. A burst of outstanding refreshes therefore
delays an activate by one spacing at most, and not by one spacing for each
refresh of the burst (Runnel-MBIST design review, row H1).

4.5 Write data and read return
------------------------------

wrL_data carries the 144-bit write word in the cycle of its WR or WRA command
and holds its previous value in every other cycle. Its reset value is 0.

The PHY returns the data of every RD and RDA, in issue order, as one rdL_valid
cycle carrying the 144-bit word. The block does not know the read latency. It
pairs each returned word with the oldest outstanding read of the lane.


5 Program
=========

5.1 Instruction format
----------------------

The program store holds 64 words of 28 bits. An instruction has 27 bits and the
stored word adds a polarity bit p:

- stored word = {p, instr[26:0] XOR {27{p}}}
- instr = stored[26:0] XOR {27{stored[27]}}

APB writes store p = 0. The self-test inverts whole words, p included, so a
word reads correctly at every point of a march. The repair map uses the same
rule with bit 31 as p.

The instruction opcode is instr[26:24]. The instructions are listed below.

====== ====== ==============================================================
Code   Name   Fields
====== ====== ==============================================================
0      END    none. The program ends.
1      MARCH  [23] direction (0 up, 1 down), [22] order (0 column-fast,
              1 row-fast), [21:20] number of operations minus 1,
              [19:12] operations, [11:9] background code, [8:0] zero
2      LOOP   [23:18] target index, [17:8] count
3      PAUSE  [19:0] number of cycles
4 to 7        illegal. The run ends with bad_instruction.
====== ====== ==============================================================

Execution starts at PROG_START and runs through the indices in order. After
index 63 the program ends as at END. An illegal opcode ends the run once every
access of the element before it has been issued. Bits not named above, and bits
[8:0] of MARCH, are ignored.

A MARCH element applies up to four operations to every address of the run's
address box. Operation k (k = 0 to 3) is in bits [13+2k:12+2k] as
{write, polarity}. A write stores background(address, code, polarity, seed), and
a read compares the returned word with the same function. The operations of an
element go to one address in consecutive accesses before the next address is
taken.

The block has one loop counter, which holds the jumps left in the active loop.
No loop is active at the start of a run. At a LOOP while no loop is active, a
count of 0 falls through, and any other count starts a loop, which sets the
counter to count - 1 and jumps to the target index. At a LOOP while a loop is
active, execution jumps and the counter is decremented if the counter is above
0, and otherwise the loop ends and execution falls through. A LOOP therefore
jumps count times in all. Loops cannot nest, because a LOOP met inside an active
loop acts on the counter of that loop.

PAUSE closes every bank and then waits the given number of cycles. The count
of the wait starts in the cycle after the first one in which the PAUSE has
been fetched, every access of the elements before it has been issued, no
activate is in flight and no bank is open, a PRE closing its bank from the
cycle after it and an RDA or WRA from the second cycle after it. A count of N
cycles lasts N + 1 cycles, from its first cycle s to s + N, so a PAUSE of 0
has a count of one cycle. No command but REFpb goes during the count. An
instruction is fetched in three cycles and acted on in the fourth, so END after
a PAUSE is reached in the fourth cycle after the count, and each LOOP between
them adds four cycles. Reads in flight keep returning and refresh continues.
A count of more than tRFC cycles releases every bank index for refresh except
in its last tRFC cycles, so the
refreshes left outstanding by the sweep are sent one every max(tRREFD, 1)
cycles and later ones when they fall due, once the count has caught up, and
the element after the PAUSE meets no refresh ahead of it that an element
without a PAUSE would not meet (section 4.2.3).

5.2 Address box and sweep orders
--------------------------------

An address has 28 bits: {sid[27:26], bank[25:22], row[21:6], col[5:0]}. ADDR_LO
and ADDR_HI use the same layout and bound every field of the box. Going up,
every field sweeps from its ADDR_LO value to its ADDR_HI value, and going down
it sweeps from HI to LO. A start with any ADDR_LO field above its ADDR_HI field
ends with PSLVERR and does nothing.

The nesting of the fields in the two orders is given below, from fastest to
slowest.

=============== ===================================
Order           Fields, fastest first
=============== ===================================
column-fast     col, bank, row, sid
row-fast        bank, row, col, sid
=============== ===================================

5.3 Access rates
----------------

The steady access rates below hold inside one element with refresh off, and with
the PHY round trip within the limit of section 2. These names are used:

- n, the number of operations of the element
- s, the column slot cycles per address, which is the sum of the spacings
  between consecutive operations, taking 1 between two of a kind, tRTW from a
  read to a write and tWTR from a write to a read, including the spacing d from
  the last operation to the first one at the next address. In row-fast order,
  for an element that writes and ends with a read, s is at least
  Lw + max(tWR, 2) + d, because its last access waits for tWR after the write
  (section 4.4).
- C and B, the numbers of columns and banks in the box
- V, the column slot cycles of one row visit (section 4.4), which is s in
  row-fast order and C*s in column-fast order
- L = V - d, the cycles from the first to the last access of a visit, and Lw
  the cycles from the first access to the last write of a visit
- A = max(3, tRRD + 2), the shortest spacing of two activates
- E = max(tRAS, tRCD + L, tRCD + Lw + tWR), the cycles from ACT3 to the
  precharge of a visit, where the last term counts only for an element that
  writes, with tWR taken as at least 2 when the last operation reads
- P = 2 + E + tRP, the cycles from one ACT1 to the next ACT1 of that bank,
  and at least 4 more than the cycles from ACT3 to the RDA or WRA that closes
  the visit (section 4.3)
- p, 0 when the last access of a visit carries auto-precharge and 1 when the
  visit needs a PRE. p is 0 exactly when E = tRCD + L + tWR for an element whose
  last operation writes, and when E = tRCD + L for one whose last operation
  reads.

The rates are given below.

  row-fast accesses per cycle = n / max(A, s, P / B)

  column-fast accesses per cycle = (n / s) * min(1, V / max(3 + p, tRRD + 2), B*V / P)

The middle term of the column-fast rate counts the row slots of a visit, three
for the activate and one for its PRE when p is 1. A change of SID costs no more
than a change of row, because a bank index is closed in one SID before it opens
in another.

With the reset timing values, a single-read element over the whole pseudo-channel
gives 1/6 access per cycle row-fast and 1 access per cycle column-fast. A
measurement over 1,000 accesses or more lies within 2% of these rates, except for
a column-fast element whose row slot is nearly full, with B*max(3 + p, tRRD + 2)
within 10% of P. Such an element can run below its rate. For example, a single
read over one column and 16 banks with tRCD 4, tRP 4, tRAS 63 and tRRD 1 takes
64 of every 69 row slots and runs 4% below its rate of 16/69.

5.4 Throughput
--------------

The throughput of a lane is its 144-bit accesses per clk_core cycle, reads and
writes alike, over a steady window, times 144 bits, times the clk_core
frequency of the grade. One access per cycle is 162 Gb/s at 1.125 GHz and
187.2 Gb/s at 1.3 GHz. For a read element the accesses are the compared words.
A LOOP runs the element for enough passes that the figure settles against the
refresh schedule, and the window is the last half of the passes, from the first
access of its first pass to the last access of the run. Each figure is taken as
the lower of the two lanes.

The measurements printed by the workload run of the testbench are listed below.
The testbench counts accesses per cycle and prints them times 144 bits at
1.125 GHz, so at 1.3 GHz each figure is the printed one times 1.3/1.125, and a
printed 162 Gb/s is 187.2 Gb/s. Unless the table says otherwise, each uses the
reset values of TIMING0, TIMING1 and REFRESH and a single-read element (R),
column-fast and going up, over the box of SID 0, banks 0 to 15, rows 0 to 3 and
columns 0 to 63.

==================================== ====================================================
Testbench line                       Sweep and settings
==================================== ====================================================
``FIGURE pc_gbps``                   the box above
``FIGURE pc_gbps_refresh_off``       REFI_PB = 0
``FIGURE pc_gbps_four_sids``         SIDs 0 to 3 in the box, so that the SID changes
                                     slowest
``FIGURE pc_gbps_down``              the element going down
``FIGURE pc_gbps_read_write``        a read and a write per address (element R then W),
                                     counted as accesses, with tRTW = tWTR = 1
``FIGURE pc_gbps_sid_fastest``       SIDs 0 to 3 and row 0 only, so that the SID changes
                                     after every lap of the 16 banks
``FIGURE pc_gbps_refi34``            REFI_PB = 34
``FIGURE pc_gbps_refi48``            REFI_PB = 48
``FIGURE pc_gbps_pause``             the first pass after a PAUSE, which follows a pass of
                                     the same element, over the box above; the lowest over
                                     the PAUSE lengths that the testbench runs, a PAUSE of
                                     0 among them
==================================== ====================================================

The goal of one access per cycle, at least 162 Gb/s at 1.125 GHz and 187.2 Gb/s
at 1.3 GHz, applies to pc_gbps and pc_gbps_pause with refresh on. Every other sweep in the table
has a section 5.3 rate of one access per cycle too, and the refresh rule of
section 4.2 keeps it whenever the four conditions below hold.

5.4.1 Throughput condition
^^^^^^^^^^^^^^^^^^^^^^^^^^

Take a column-fast element with the section 5.3 rate R over a box of B bank
indexes, whatever its number of SIDs, with n operations and C columns, so that
one row visit takes T = C*n/R cycles. The activate lookahead of the
specification (Runnel-MBIST specification, section 2.5) lets an ACT1 go while
at most K = max(tRCD, tRAS) + tRRD + 12 accesses are queued ahead of it, so the
visit's first access comes at most G = (K + n)/R cycles after its ACT1, and at
least tRCD + 2. At the reset values K is 44 and G is 45 cycles for one access
per cycle.

The sweep makes the last access of its visit to bank index b in some cycle a
and closes the bank q cycles after a plus one, where q is 0 when that access
carries auto-precharge and otherwise the wait of its PRE (tWR - tWTR - 1 for a
read after a write, since the PRE waits for tWR after the write). The next
four bank indexes close in the following T, 2T, 3T and 4T cycles, and a REFpb
sees the fourth of them one or two cycles later (section 4.2). Below the limit
every REFpb to b therefore goes at most q + 4T + 2 cycles after a, and each
recent pair of b is free again tRFC later. The sweep's next visit to b starts
its accesses in cycle a + 1 + (B - 1)*T and sends its ACT1 at most G cycles
before. The rate R is kept with refresh on when all of these hold:

- (B - 5)*T >= tRFC + G + q, so that no ACT1 finds its pair recent,
- 3 + p + T/REFI_PB <= T, so that the row slot holds the activate, the PRE
  (p of section 5.3) and the 64 REFpb of every 64*REFI_PB cycles,
- fewer than 24 refreshes are ever outstanding, so that no REFpb goes to a
  bank index that is not released,
- d + tRCD + 2 <= G, so that an ACT1 delayed by the spacing after a REFpb
  (section 4.3) still leads its visit's first access by tRCD + 2. The yield
  of section 4.4 lets the ACT1 go after the first REFpb of a burst.

The figures below are taken at tRREFD = 0, which meets the fourth condition.
At the reset values and 64 columns it holds up to tRREFD = 31, beyond the
largest accepted spacing of 22.

The third condition is expected when B*T + tRP < 23*REFI_PB, an estimate
from the lap of the sweep. Every owed pair becomes eligible within one lap, when its
bank index is closed and released, and the outstanding count grows only while
no pair is eligible. Where the estimate does not hold, the reference model
predicts the most outstanding refreshes, and the testbench checks that fewer
than 24 are outstanding over the window.

The figures for the measured sweeps are derived below. T is 64 cycles and G is
45 cycles for every single-read sweep, and 128 and 46 cycles for the read
and write sweep. The predictions are those of the reference model (one lane, no data
path, section 5.3 timing, the bank state updated in the cycle of each command,
the lookahead counted exactly and the passes run back to back), for the
rule of section 4.2. Every one of these sweeps closes its rows with RDA, so q
is 0. The timing values are cycles, so the table holds at either grade in
accesses per cycle, and the predicted figures are given at 1.125 GHz.

===================== ============== ============ ============ ============= ============
Sweep                 (B - 5)*T,     row slots    B*T + tRP,   most          predicted,
                      tRFC + G       per visit    23*REFI_PB   outstanding   Gb/s
===================== ============== ============ ============ ============= ============
pc_gbps               704, 225       3.9 of 64    1,036, 1,564 9             162.00
pc_gbps_refresh_off   (no refresh)   3 of 64      (none)       0             162.00
pc_gbps_four_sids     704, 225       3.9 of 64    1,036, 1,564 9             162.00
pc_gbps_down          704, 225       3.9 of 64    1,036, 1,564 11            162.00
pc_gbps_read_write    1,408, 226     4.9 of 128   2,060, 1,564 18            162.00
pc_gbps_sid_fastest   704, 225       3.9 of 64    1,036, 1,564 9             162.00
pc_gbps_refi34        704, 225       4.9 of 64    1,036, 782   19            162.00
pc_gbps_refi48        704, 225       4.3 of 64    1,036, 1,104 5             162.00
===================== ============== ============ ============ ============= ============

For pc_gbps_read_write and pc_gbps_refi34 the estimate of the third condition
does not hold, and the model finds at most 18 and 19 refreshes outstanding.
The first lap of a run differs from the steady window, because the bank
indexes ahead of the sweep have not been activated yet and count as released.
Refreshes then go in front of the sweep, and one pass of pc_gbps alone takes
4,389 cycles in the model (151.2 Gb/s) against 4,096.

5.4.2 Sweeps below one access per cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An element whose section 5.3 rate R is below one access per cycle cannot reach
one access per cycle, with refresh on or off, because its throughput is at most
R * 144 * f, with f the clk_core frequency. Examples are two operations per
address at the reset tRTW and tWTR (R = 1/6, 27 Gb/s at 1.125 GHz), row-fast
order (R = 1/6 at the reset values over 16 banks) and boxes of few banks or few
columns, where the bank cycle P or the row slot limits R.

Where the throughput condition fails, a REFpb can bar the ACT1 of a pair of its
bank index. The column slot then waits at most tRFC + G cycles for each REFpb,
because the recent time of a pair ends tRFC after the last REFpb to its bank
index and the ACT1 comes G before the accesses. Below the limit the wait is at
most D = tRFC + G + q - (B - 5)*T when that is smaller. Only REFpbs to the B bank
indexes of the box can cost, which are B/16 of all REFpbs, so the throughput is
at least

  R * (1 - (B/16) * D / REFI_PB) * 144 * f

with D = min(tRFC + G + q, max(0, tRFC + G + q - (B - 5)*T)). For a single read
over one bank and 64 columns at the reset values (R = 64/89, T = 89, G = 63)
the bound is 90.5 Gb/s against 116.5 Gb/s with refresh off, at 1.125 GHz. The
bound is empty for row-fast sweeps over many banks at the reset values, whose
visits of 6 cycles give a lead G of 270 cycles.

6 Backgrounds
=============

The data of a write and the expected data of a read are
background(address, code, polarity, seed). Bit i of the 144-bit word belongs to
beat = i / 36 and pin = i mod 36. The codes are listed below.

====== ================ ===================================================
Code   Name             Bit i before polarity
====== ================ ===================================================
0      solid            0
1      checkerboard     pin[0] XOR beat[0] XOR row[0] XOR col[0]
2      row stripes      row[0]
3      column stripes   pin[0]
4      LFSR             bit i of the LFSR word below
5 to 7                  as code 0
====== ================ ===================================================

The LFSR word is built from 32-bit states x0 to x4:

- x0 = seed XOR {address[3:0], address[27:0]}
- x(k+1) = step applied 32 times to x(k)
- step(x) = {x[30:0], x[31] XOR x[21] XOR x[1] XOR x[0]}
- word = {x4[15:0], x3, x2, x1, x0}, with x0 in bits [31:0]

Every bit is then XORed with the polarity. Two examples with polarity 0 and
code 4 follow.

=========== ====== ==========================================
Address     Seed   Word (hex)
=========== ====== ==========================================
0x0000000   0x1    01d2_b93a9645_cf213212_b6db68a3_00000001
0x0000041   0x1    73ef_d1cd94f0_e28bf4f3_1b6c003c_10000040
=========== ====== ==========================================


7 Read checking, log and repair
===============================

7.1 Compare
-----------

Each read pushes a 32-bit tag {polarity, code[2:0], address[27:0]} into the
tag queue of 64 entries of each enabled lane. Each word that leaves the receive FIFO pops the
oldest tag and is compared with its background. The mismatch is the XOR of the
received and expected words, and the word fails when any mismatch bit is 1. Its
pin mask is the OR of the four beats, mask[p] = OR over b of mismatch[36*b + p].
The sequencer issues no read while either enabled lane has four or fewer free
tags.

A lane compares words from the start of a run until the run reaches step 5 of
section 3. A word that leaves the FIFO outside that window, or while the tag
queue is empty, is dropped, counted in UNTAGGED_L and not compared. If the tag
queue stays non-empty for READ_TIMEOUT consecutive cycles with no word leaving
the FIFO, the run ends with read_lost.

Each pin has a 16-bit saturating count, incremented by every failing word whose
mask has the pin set. A pin is flagged as a TSV lane fault when its count reaches
TSV_THRESHOLD, which sets tsvL. A threshold of 0 flags no pin. The sticky pin
mask is the OR of the masks of the run.

7.2 Log record
--------------

A failing word produces the 64-bit record {address[27:0], mask[35:0]}, with the
mask in bits [35:0]. Record n of a run is written to log_even (n even) or log_odd
(n odd) at address n/2, so a lane holds 512 records per run. A result reaches its
log macro in the fourth cycle after the word leaves the FIFO, and back-to-back
failing words give back-to-back records. When 512 records are held the log is
full, log_full_L is set, and further failing words are counted in UNLOGGED_L.

7.3 Repair map entry
--------------------

The repair map of a lane has 256 entries indexed by e = {sid[1:0], bank[3:0],
spare[1:0]}, so each (sid, bank) pair has four spare rows. The stored word is
{p, entry[30:0] XOR {31{p}}}. The corrected entry is laid out as follows.

========= =========== ===================================================
Bits      Field       Meaning
========= =========== ===================================================
[30]      valid       the spare holds a row
[29]      committed   the run that allocated it ended normally
[28]      sent        the record has been taken on the repair stream
[27:16]   zero        written 0
[15:0]    row         the failing row
========= =========== ===================================================

7.4 Allocation
--------------

The allocator of a lane takes every failing word, whether the log is full or
not. A recent-row filter drops a word whose (sid, bank, row) is one of the last
four rows that entered the row queue. Other words enter the row queue of eight
entries, and a row leaves the queue when the allocator starts on it. A word that
finds the queue full is dropped, does not enter the filter, and sets
repair_incomplete_L.

For each queued row, the allocator compares the row with the used entries of its
(sid, bank) and drops it when one holds it. Otherwise it writes the next spare as
{valid 1, committed 0, sent 0, row}. When all four spares are used, the row is
refused, spare_exhausted_L is set and EXHAUSTED_L is incremented. A row that
fails again after it has left the filter is refused and counted again. The
allocator finishes a row within 8 cycles of taking it, so the queue cannot
overflow while new rows arrive no more often than once in 8 cycles. Each map
access of APB or the streamer in that time delays the row by a cycle.

The allocator keeps a used-spare count for every (sid, bank) pair. The count is
one more than the highest spare index whose entry is valid, or 0 when none is,
and the next spare is the one with the index of the count. After every core
reset, the counts are rebuilt from both maps before a run can start
(section 11.2). The same walk clears every entry that is valid and not
committed, because the run that allocated it did not end normally.

7.5 Repair record
-----------------

A repair record on fuse_data is laid out as follows.

========= =========== ====================
Bits      Field       Value
========= =========== ====================
[31]      valid       1
[30:25]   zero        0
[24]      lane        L
[23:22]   sid         SID of the row
[21:18]   bank        bank of the row
[17:16]   spare       spare index
[15:0]    row         the failing row
========= =========== ====================

7.6 Commit and discard
----------------------

At the end of a run, each enabled lane walks its 256 entries. A lane commits
its new entries (valid and not committed) by setting committed when the run
ended normally and the lane flagged no TSV pin. Otherwise the lane clears its
new entries to 0 and sets discarded_L. The walk writes no entry that is already
committed, and it leaves the used-spare counts equal to what a rebuild would
give. Repairs accumulate across runs until software clears the maps.

7.7 Repair stream
-----------------

The streamer sends every valid, committed entry whose sent bit is clear, from
both maps, as repair records on fuse_valid, fuse_data and fuse_ready. It sends
only while FUSE_ENABLE is 1. From power-up until the first core reset has
withdrawn it, fuse_valid is unknown (section 11.2). A record is taken at every
rising edge of clk_core at which fuse_valid and fuse_ready are both 1,
including the two edges after rst_core_n is asserted (section 11.2). The
streamer writes the sent bit of the entry at the next edge, ahead of every
other user of the map and before a core reset reaches the maps, so a taken
record is never offered again. Once fuse_valid is 1 it stays 1, with fuse_data
stable, until the record is taken or a core reset withdraws it, even when
FUSE_ENABLE is cleared meanwhile. The order of the records is free. Every
committed entry is sent exactly once, across resets too, because the sent bit
is kept in the map. fuse_data is meaningful only while fuse_valid is 1.


8 Self-test
===========

8.1 Marches
-----------

Each start runs the self-test first. It marches the seven macros in parallel:

- The four log macros get March C- with all-0 and all-1 words, which destroys
  their contents. The log of the previous run is lost at start.
- The two repair maps and the program store get a transparent test of every
  word: read x, write NOT x with p inverted, read and check NOT x, write x
  back, read and check x. Their contents are kept.

The march takes about 2,560 clk_core cycles. A failing macro sets its bit in
SELFTEST_RESULT and selftest_fail and ends the run (section 3). The macro
numbers are 0 for the program store, 1 log_even0, 2 log_odd0, 3 map0,
4 log_even1, 5 log_odd1 and 6 map1.

8.2 Streamer pause
------------------

Before the self-test starts its march, the streamer finishes its current record,
including its sent-bit write, and then stays idle until the march ends. A map
clear pauses the streamer in the same way. With fuse_ready held low, the march,
and with it the run, waits for that handshake.


9 Registers
===========

9.1 Register map
----------------

The registers are listed below by byte address. L is the lane (0 or 1). Bits
not listed read 0 and are ignored on writes.

=================================== ============================ ======= ==========
Address                             Name                         Access  Reset
=================================== ============================ ======= ==========
0x0000                              ID                           RO      0x524D4231
0x0004                              CONTROL                      WO      0
0x0008                              FUSE_ENABLE                  RW      0
0x000C                              STATUS                       RO      0
0x0010                              SELFTEST_RESULT              RO      0
0x0014                              REVISION                     RO      0x00000301
0x0020                              RUN_CONFIG                   RW, RS  0x3
0x0024                              ADDR_LO                      RW, RS  0
0x0028                              ADDR_HI                      RW, RS  0x0FFFFFFF
0x002C                              SEED                         RW, RS  0x1
0x0030                              TIMING0                      RW, RS  0x0E1C0C0C
0x0034                              TIMING1                      RW, RS  0x00040804
0x0038                              REFRESH                      RW, RS  0x00B40044
0x003C                              READ_TIMEOUT                 RW, RS  0x400
0x0040                              DRAIN_CYCLES                 RW, RS  0xFF
0x0044                              TSV_THRESHOLD                RW, RS  0x40
0x0048                              PROG_START                   RW, RS  0
0x0080 + 0x40*L                     COMPARED_L                   RO      0
0x0084 + 0x40*L                     FAILING_L                    RO      0
0x0088 + 0x40*L                     RECORDS_L                    RO      0
0x008C + 0x40*L                     UNLOGGED_L                   RO      0
0x0090 + 0x40*L                     UNTAGGED_L                   RO      0
0x0094 + 0x40*L                     EXHAUSTED_L                  RO      0
0x0098 + 0x40*L                     PIN_MASK_LO_L                RO      0
0x009C + 0x40*L                     PIN_MASK_HI_L                RO      0
0x00A0 + 0x40*L                     TSV_FLAGS_LO_L               RO      0
0x00A4 + 0x40*L                     TSV_FLAGS_HI_L               RO      0
0x0200 + 0x100*L + 4*p              PIN_COUNT_L_p (p = 0..35)    RO      0
0x0400 + 4*i                        PROGRAM[i] (i = 0..63)       RW, RS  none
0x1000 + 0x1000*L + 8*n             LOG_L[n] word 0 (n = 0..511) RO      none
0x1004 + 0x1000*L + 8*n             LOG_L[n] word 1              RO      none
0x3000 + 0x400*L + 4*e              MAP_L[e] (e = 0..255)        RO      none
=================================== ============================ ======= ==========

RS marks a run setting. Every other address is unmapped. CONTROL reads as 0.

9.2 Fields
----------

The fields of the control and status registers are listed below.

=================== ========= ==================================================
Register            Bits      Field
=================== ========= ==================================================
CONTROL             [0]       start
CONTROL             [1]       abort
CONTROL             [2]       clear_maps
CONTROL             [3]       clear_counts
FUSE_ENABLE         [0]       the streamer may send
STATUS              [0]       busy
STATUS              [1]       selftest, the self-test is running or, for a
                              start that is not refused, waits for its map
                              clear
STATUS              [2]       run, from the first PREA until no row is open
                              after END or an early end
STATUS              [3]       drain, after a core reset, or from the fall of
                              run until every read of the run has returned
STATUS              [4]       done, a run has ended since the last start
STATUS              [5]       selftest_fail
STATUS              [6]       read_lost
STATUS              [7]       bad_instruction
STATUS              [8]       aborted
STATUS              [10:9]    discarded1, discarded0
STATUS              [12:11]   spare_exhausted1, spare_exhausted0
STATUS              [14:13]   repair_incomplete1, repair_incomplete0
STATUS              [16:15]   log_full1, log_full0
STATUS              [18:17]   tsv1, tsv0
STATUS              [19]      rebuild, the used-spare counts are being rebuilt
STATUS              [20]      bad_refresh, the run was refused for its refresh
                              settings (section 4.2.1)
REVISION            [15:8]    major revision, 3
REVISION            [7:0]     minor revision, 1
SELFTEST_RESULT     [6:0]     failing macros, by macro number (section 8.1)
RUN_CONFIG          [1:0]     lane 1 enable, lane 0 enable
ADDR_LO, ADDR_HI    [27:0]    address box bounds (section 5.2)
SEED                [31:0]    LFSR seed
TIMING0             [5:0]     tRCD, reset 12
TIMING0             [13:8]    tRP, reset 12
TIMING0             [21:16]   tRAS, reset 28
TIMING0             [29:24]   tWR, reset 14
TIMING1             [5:0]     tRTW, reset 4
TIMING1             [13:8]    tWTR, reset 8
TIMING1             [21:16]   tRRD, reset 4
REFRESH             [15:0]    REFI_PB, reset 68 (range in section 4.2.1)
REFRESH             [25:16]   tRFC, reset 180
REFRESH             [31:26]   tRREFD, REFpb spacing, reset 0 (section 4.3)
READ_TIMEOUT        [15:0]    read timeout in cycles
DRAIN_CYCLES        [9:0]     drain length after a core reset (section 9.3)
TSV_THRESHOLD       [15:0]    TSV flag threshold (0 flags no pin)
PROG_START          [5:0]     first instruction
PROGRAM[i]          [26:0]    instruction, read back corrected
=================== ========= ==================================================

The reset values of TIMING0, TIMING1 and REFRESH are cycles at 1.125 GHz. At
1.3 GHz software writes the values of the grade before the first run
(Runnel-MBIST specification, section 10.6). The reset value of tRREFD keeps
no spacing, and software writes the stack's value at either grade.

REVISION gives the revision of the layout, 3.1 for this release. It has no
flops and no reset value of its own: each bit is a constant wired to one of
two cells of the kit, a tie-high and a tie-low placed side by side, so that a
later change in the metal layers alone can change it (Runnel-MBIST
specification, section 6.6). It reads the same before and after every reset.

The bits of STATUS from 4 to 18, bit 20 and SELFTEST_RESULT are sticky. They
are cleared at start and by a core reset, and log_full_L and tsvL also by clear_counts. The
bits per lane are set as described in section 7.

A CONTROL write acts in the order clear_counts, clear_maps, start, and a start
given with clear_maps begins when the clear ends. A map clear writes every
entry of both maps to 0 and sets the used-spare counts to 0. clear_counts clears
the per-run counters and masks.

The lane counters are described below. COMPARED_L, FAILING_L, UNLOGGED_L,
UNTAGGED_L and EXHAUSTED_L are 32 bits wide and saturate at all ones. They,
RECORDS_L, the pin masks, the TSV flags and the pin counts are cleared at start,
by clear_counts and by a core reset.

=================== ===================================================
Counter             Counts
=================== ===================================================
COMPARED_L          words compared in the run
FAILING_L           failing words
RECORDS_L           records written to the log (0 to 512)
UNLOGGED_L          failing words not logged because the log was full
UNTAGGED_L          words dropped uncompared (section 7.1)
EXHAUSTED_L         rows refused for lack of a spare
PIN_MASK_LO_L/HI_L  sticky pin mask, bits [31:0] and [35:32]
TSV_FLAGS_LO_L/HI_L TSV flags, bits [31:0] and [35:32]
PIN_COUNT_L_p       16-bit count of pin p
=================== ===================================================

LOG_L[n] word 0 is mask[31:0] of record n, and word 1 is
{address[27:0], mask[35:32]}. MAP_L[e] is the corrected entry of section 7.3,
with bit 31 read as 0.

9.3 Run settings
----------------

RUN_CONFIG, ADDR_LO, ADDR_HI, SEED, TIMING0, TIMING1, REFRESH, READ_TIMEOUT,
DRAIN_CYCLES, TSV_THRESHOLD, PROG_START and the program store are run settings.
A write to one of them while busy ends with PSLVERR, so a run uses the values
of its start, and a write takes effect at the next start. This holds for
tRREFD in REFRESH too, so no run sees its spacing change.

DRAIN_CYCLES sets the length of the drain after a core reset and is used
nowhere else. The core reset returns it to 255, and the block stays busy for the
whole drain, so every drain lasts 255 cycles. A value written later is kept and
read back but has no effect.


10 APB access
=============

10.1 Transfers
--------------

The APB port takes one transfer at a time, with a setup phase and an access
phase. The access phase lasts at least one wait state, because every transfer
is passed to clk_core and back. While pclk and clk_core run and neither reset
is asserted, every transfer completes within 16 pclk cycles of its setup phase,
with one exception. A read of the program store while the self-test marches
waits for the end of the march, at most about 2,560 clk_core cycles (2.3 us at
1.125 GHz, 2.0 us at 1.3 GHz), and completes within 250 pclk cycles. apb_prdata
is 0 on writes and on every transfer that ends with PSLVERR.

Reads are always served, busy or not. A read returns the value at the cycle in
which clk_core reads it.

10.2 Error responses
--------------------

The cases that end with PSLVERR are listed below. A transfer that ends with
PSLVERR changes nothing.

==================================================================
Case
==================================================================
write to a run setting or the program store while busy
CONTROL write with start, clear_maps or clear_counts while busy
CONTROL write with start while any ADDR_LO field is above ADDR_HI
write to a read-only or unmapped address
read of an unmapped address
any transfer while clk_core is in reset, as seen in pclk
transfer in flight when rst_core_n is asserted
==================================================================

While busy, writes to FUSE_ENABLE and CONTROL writes that set only abort are
accepted.


11 Resets
=========

11.1 Reset pins
---------------

Both resets are asserted asynchronously and released synchronously in every
clock domain that they reset. Their minimum lengths are given below, counted in
the slowest clock that each must clear, with every clock running.

=========== ============================== ===============================
Reset       Resets                         Minimum low time
=========== ============================== ===============================
rst_core_n  clk_core, rclk0, rclk1 logic   8 pclk periods (80 ns)
presetn     pclk logic of the APB bridge   4 pclk periods (40 ns)
=========== ============================== ===============================

Neither reset changes the contents of the program store, the logs or the repair
maps. Both may be asserted together, or one during the other, with no other
effect than each has alone.

11.2 Core reset alone
---------------------

When rst_core_n is asserted, let E1 be the first rising edge of clk_core after
it falls, or the second where the assertion falls within the setup time of the
reset synchronizer. fuse_valid can stay 1 at E1 and at the next edge E2, and
falls just after E2 at the latest. A record offered before the assertion and
taken at E1 or E2 is marked sent as at any other edge (section 7.7), and a
record not taken by E2 stays unsent and is offered again after the reset.
At power-up, with rst_core_n low from the start, E1 is the first rising edge of
clk_core. fuse_valid and fuse_data are unknown at E1 and E2 of this first core
reset, so the fuse controller takes no record before the edge after E2
(fuse_ready held at 0, or the controller held in reset). A record taken there
would carry random data. The core logic enters reset at the edge after E2.
Every other core output reaches its reset value within 4 clk_core cycles
(commands NOP, wrL_data 0).
Commands sent before that keep every timing rule, but an activate can be cut
short (section 4.2). The run, the self-test and any walk stop. All registers,
counters and status bits take their reset values, so FUSE_ENABLE is 0 and the
streamer stays idle until software sets it. An APB transfer in flight ends with
PSLVERR, except that one already answered by clk_core may end with its normal
response. A program store write in flight is either done or not done, and the
word is never corrupted.

After rst_core_n rises, two steps start at once. For 255 cycles the block drops
every word that leaves the receive FIFOs, uncounted (STATUS.drain), so reads
issued before the reset cannot be compared. Each lane rebuilds its used-spare
counts from its map (STATUS.rebuild, section 7.4), which takes about 260 cycles
and about 3 more for every entry that it clears. The block is busy until both
steps have ended. An APB transfer whose setup phase starts less than 6 pclk
cycles after rst_core_n rises may end with PSLVERR or be served, and later ones
are served.

11.3 APB reset alone
--------------------

When presetn is asserted, the pclk logic enters reset on the third rising pclk
edge after presetn falls, counting the first rising edge after the fall as the
first. From that edge until the fourth pclk edge after presetn rises,
apb_pready, apb_pslverr and apb_prdata are 0. The core logic is not reset and a
run goes on.

A transfer in flight when presetn falls ends with its normal response if the
bridge gives that response on the first or second edge. Otherwise it gets no
response and is abandoned, as the requester is reset by presetn too. A write
that gets no response is either done completely at clk_core or not at all
(order free). A transfer started before the pclk logic leaves reset waits and
is then served.

11.4 No transfer during reset
-----------------------------

No port accepts a transfer while the logic behind it is in reset. The APB port
answers with PSLVERR while the core is in reset and holds apb_pready at 0 while
its own logic is. fuse_valid is 0 while the core logic is in reset, from the
second clk_core edge after rst_core_n falls (section 11.2). rdL_valid is
ignored while the rclk logic of the lane is in reset, and words are dropped
during a drain.


12 Outcomes where requests meet
===============================

The outcomes of requests that can meet on one address or resource are listed
below.

=============================================== =================================================================
Case                                            Outcome
=============================================== =================================================================
APB read of a log word against the logger       served in a cycle that the logger leaves free. A record being
                                                written in that cycle reads old or new (order free). A record
                                                below RECORDS_L is always complete.
APB read of a log word during the self-test     served at once, with undefined data
APB read of a map entry against the allocator,  served before every user but a sent-bit write and the
streamer, walks, clear or self-test             self-test, whose march leaves a free cycle in every three, so
                                                it waits at most two cycles. The entry reads as before or
                                                after an update in the same cycle (order free), and a march
                                                never makes it read wrong.
APB read of the program store during a run      waits at most one cycle for an instruction fetch. During the
                                                self-test it waits for the end of the march (section 10.1).
start or setting write while busy               PSLVERR, nothing changes
abort outside a run or in its walk              ignored, no error
abort during the self-test, or during the map   the march completes, then the run ends early (section 3)
clear that an accepted start waits for
log full                                        records stop, UNLOGGED_L counts, allocation goes on
spares of a bank exhausted                      row refused, spare_exhausted_L set, EXHAUSTED_L counts
row queue full                                  word dropped, repair_incomplete_L set. Which rows are dropped
                                                depends on timing, but no row is repaired twice.
read lost                                       run ends with read_lost, both lanes discard
word arriving as a read_lost run ends           compared in full, its row taken by the allocator before the
                                                walk, or dropped as untagged if it leaves the FIFO later
                                                (section 3)
word with no tag, or outside a run              dropped, UNTAGGED_L counts
TSV pin flagged in lane L                       lane L discards its new repairs, sets discarded_L and tsvL
fuse_ready held low                             fuse_valid and fuse_data hold. The self-test waits before its
                                                march.
core reset                                      section 11.2. No record is lost or sent twice. A record offered
                                                before the assertion and taken at one of the two edges after
                                                it is marked sent.
APB reset                                       section 11.3
both resets                                     each as alone
refresh outstanding while every owed pair has    waits until an owed pair is eligible (section 4.2). An
its bank index open or within tRP                outstanding refresh bars no ACT1.
several eligible pairs in one row slot           the REFpb goes to the pair with the lowest j
every owed pair recent                           waits until the tRFC count of an owed pair's bank index
                                                 ends, at most 4*tRFC - 3 cycles after that pair's REFpb.
                                                 Neither a REFpb nor an ACT1 goes to a recent pair.
REFpb and ACT1 ready in one row slot             the REFpb goes first, and the ACT1 waits (section 4.4)
                                                 and then keeps d cycles from the REFpb (section 4.3)
candidate's pair recent while a REFpb to its     the bank index is held from the next cycle until the
bank index is ready                              ACT1 is sent, so no further REFpb goes to it (section 4.2)
refresh outstanding within d cycles of the last  waits until d cycles have passed
REFpb
start with refresh settings outside the range    the run ends at once with bad_refresh and done, no self-test
                                                 and no command (section 4.2.1)
REFRESH write during a run                       PSLVERR, nothing changes (section 9.3)
RDA or WRA one cycle before a PRE                both closings are seen from the same cycle on, and each
                                                 sets its own bank index's count to 0 and adds one to the
                                                 other's (section 4.2)
streamer against the self-test                  streamer pauses first (section 8.2)
streamer against a map clear                    streamer pauses first
FUSE_ENABLE cleared or a pause while the        the entry is read again once FUSE_ENABLE is 1 and the pause
streamer reads an entry                         has ended, with no new walk, and sent once unless a map clear
                                                has emptied it
=============================================== =================================================================
