============================
Runnel-MBIST specification
============================

Runnel-MBIST is the test and repair engine of one HBM3 channel on the HBM logic
die. It runs a programmed march algorithm on both pseudo-channels at once,
writes and reads one 144-bit word per pseudo-channel per clk_core cycle through
the channel PHY, compares every returned word with regenerated expected data,
logs the failing words, gives every failing row a spare row and streams the
repairs to the fuse controller of the die. The block is implemented in ASAP7 as
one flat hardened block, ``runnel_mbist``, which the die places sixteen times.
It is built for two speed grades, 1.125 GHz and 1.3 GHz (section 10), and one
layout is signed off at both. What can be seen at its ports and registers is
given in the Runnel-MBIST interface document, which this document does not
repeat.


1 Function
==========

Software loads a march program and the run settings over APB and starts a run.
The block marches its own seven SRAM macros, then the march sequencer executes
the program. For every access it sends a 24-bit command word, and for every
write a 144-bit word of four beats of 36 pins, on both write lanes. The PHY
returns each read on the read clock of its lane. The read lane captures the
word, moves it into clk_core through a receive FIFO, regenerates the expected
data from the tag of the read and compares the two. Failing words are logged as
64-bit records, counted per pin, and passed to the repair allocator, which gives
each new failing row the next spare of its bank in the repair map. At the end of
the run the new repairs are committed, or discarded when the run or the lane
cannot be trusted, and the fuse streamer sends every committed, unsent repair to
the fuse controller.

Each pseudo-channel sustains one 144-bit access per cycle. That is 162 Gb/s at
1.125 GHz, matching 36 pins at 4.5 Gb/s, and 187.2 Gb/s at 1.3 GHz, matching
36 pins at 5.2 Gb/s. The datapath of pseudo-channel L is lane L.
Lane 0 serves pseudo-channel 0 and lane 1 pseudo-channel 1.


2 Units
=======

2.1 Unit list
-------------

The units are listed below with their top-level instances and a cell estimate.
The estimates are plan figures. The totals from synthesis are given in
section 2.3.

========================= ====================== ========================================================= ============
Module                    Instance               Function                                                  Cells (est.)
========================= ====================== ========================================================= ============
march_sequencer           u_seq                  program fetch, the address sweep (address_generator),     5,500
                                                 elements, loop, refresh and timing counters, one column
                                                 and one row slot per cycle
sram_64x28                u_prog                 program store, 64 instructions                            macro
self_test                 u_selftest             marches the seven macros before each run                  1,500
apb_bridge                u_apb                  APB slave in pclk, toggle handshake into clk_core         400
register_file             u_regs                 configuration, status, counters, macro windows            3,500
write_lane (x2)           u_wlane0, u_wlane1     input register, background_generator, write_launcher      3,500 each
read_lane (x2)            u_rlane0, u_rlane1     read_capture, receive_fifo, read_checker, fail_logger,    15,300 each
                                                 repair_allocator
fuse_streamer             u_fuse                 sends committed, unsent repair map entries                500
reset_domain              u_core_reset, one in   reset synchronizer and reset pipeline per clock domain    small
                          each read lane, three
                          in u_apb
========================= ====================== ========================================================= ============

The estimates add up to about 49,000 cells before scan, against the target of
about 48,000. The read lane estimate splits into capture and receive FIFO 2,800
(at depth 6), read checker 6,500, its background generator 2,000, fail logger
1,500 and repair allocator 2,500.

Each lane has one background generator on the write side and one in the read
checker. The address sweep is not part of the lanes (section 2.5). The
background is a pure function of the address, the background code, the polarity
and the seed, so the read side regenerates it in any sweep order without state.

The SRAMs, clock gates, synchronizers and revision cells sit behind
wrappers: sram_64x28, sram_256x64, sram_256x32, clock_gate (ICG, SE tied to
scan_en), sync_2ff, reset_domain and metal_constant (section 6.6). Inside each SRAM wrapper the macro instance is u_macro.

2.2 Read pipeline
-----------------

The read path of one lane is given below in clk_core cycles, counted from the
cycle in which a word leaves the receive FIFO.

====== ==================================================================
Cycle  Stage
====== ==================================================================
0      FIFO read mux into the received-word register, tag queue head into
       the tag register
1      background function of the tag and 144 XOR gates into the
       mismatch register
2      OR reduction, pin mask (OR of the four beats), log pointer update
       and record register, all in one cycle
3      record written into log_even or log_odd, chosen by the low bit of
       the pointer
====== ==================================================================

A result reaches its log macro in four cycles, within the five allowed, and
back-to-back failing words give back-to-back records. The repair allocator takes
every failing word from the record register of cycle 2. Because reads return in
order, each word that leaves the FIFO pops one tag.

2.3 Receive FIFO depth
----------------------

The FIFO has no back-pressure, so its depth D must cover the time from the
write of an entry to its read at every rclk phase. In clk_core cycles, the word
is captured one rclk edge after the PHY launches it and written into its entry
on the next rclk edge, which also advances the Johnson-coded write pointer. The
pointer then reaches the first synchronizer flop within one cycle, or two when
that flop resolves late, passes the second flop in one more cycle, and the
entry is read into the received-word register one cycle after that. An entry is
therefore read at most 4 cycles after its write, and it is overwritten D cycles
after its write at the earliest. Depth 4 leaves no margin at the worst phase,
depth 6 leaves two cycles for jitter and phase drift (1.78 ns at 1.125 GHz,
1.54 ns at 1.3 GHz), and depth 8 leaves four (3.55 ns and 3.08 ns). The count
holds at both grades (section 10.4). A Johnson pointer of D/2 bits changes one
bit per step only for an even depth, so 5 and 7 are not allowed.

RX_FIFO_DEPTH is 6, the planned depth. Its two cycles of margin are far more
than the jitter and phase drift between rclkL and clk_core, which come from one
PLL. Depth 8 would add two entries per lane, about 900 cells with 576 scan
flops, and give no function that depth 6 lacks.

2.4 Tag queue depth
-------------------

The tag queue holds the tag of every read in flight. A tag is pushed when the
sequencer issues its read and popped in cycle 0 of the read pipeline. At one
read per cycle the queue holds one tag for each cycle of the loop below.

========================================================= ==========
Part of the loop                                          Cycles
========================================================= ==========
stop margin (tag_stop when 4 or fewer entries are free)   4
sequencer to the wrL_cmd pins                             3
PHY round trip, wrL_cmd to rdL_valid                      R
capture and write into the FIFO                           2
synchronizer and read, at the worst phase                 4
entry freed after the pop                                 1
========================================================= ==========

With 64 entries, full rate holds for R up to 64 - 14 = 50 cycles, which is
44 ns at 1.125 GHz and 38 ns at 1.3 GHz. A longer round trip lowers the read
rate but loses no word. The drain of 255 cycles after a reset covers any round
trip below 240 cycles.

2.5 Command scheduling
----------------------

The march_sequencer holds the only address_generator. Both lanes run the same
program in lock step, so one sweep serves both, and the row scheduler needs the
sweep ahead of the column issue to open rows in time. The generator hands out
one row visit at a time, the column range of one row in column-fast order and
one address in row-fast order. Each visit is activated and then queued, up to 16
visits, each with a bank of its own open. The column issue works on the head of
the queue and closes each row by the rules of the interface document.

A row is activated only while the column accesses queued ahead of it, counted as
one cycle each, come to at most max(tRCD, tRAS) + tRRD + 12. The count is
registered and sees each access two cycles after its issue. A row-fast sweep
can then keep enough rows opening ahead to reach its rate, while a column-fast
sweep does not open banks long before their turn, where they would hold off the
refresh of those banks.

Refreshes are counted as they fall due and never dropped within a run. Each
one goes to a pair chosen by round, bank state and release, by the rules of the
interface document (section 4.2). Beside the outstanding count, the choice
keeps these states:

- an owed bit per pair, all set again when the last one clears,
- a recent bit per pair and a tRFC timer per bank index, which every REFpb to
  the bank index reloads and whose expiry clears the recent bits of its four
  pairs,
- a closing age per bank index, saturating at 4, cleared by its own PRE, RDA or
  WRA and advanced by those of the other bank indexes, and a bit that marks a
  bank index activated since the PREA,
- the closed state of each bank index, from the bank timers already kept for
  activates,
- a held bank index, one-hot, set from the registered recent check of the
  candidate while its ACT1 is otherwise ready, and cleared by its ACT1 or an
  early stop,
- a spacing timer, which every REFpb loads with tRREFD and which bars the next
  REFpb and the next ACT1 until it expires,
- one register that holds the release of every bank index, set while 24 or
  more refreshes are outstanding (the limit) or, from the second cycle of a
  PAUSE count on, while the count leaves at least tRFC cycles after the
  current one,
- a yield bit, set by a REFpb and cleared by the next ACT1, which below the
  limit puts a ready ACT1 ahead of the next REFpb.

The eligible bits of the 64 pairs feed a priority encoder that picks the
lowest pair, and the REFpb takes the row slot of section 4.4 of the interface
document. The refresh terms in the activate decision are the recent bit of the
candidate's pair and the spacing timer.

The release window is what keeps a column-fast sweep at its rate. A refresh
goes only to a bank index that the sweep left fewer than four closings ago, so
its tRFC is over before the sweep comes back, by the margin (B - 5)*T - tRFC - G
that the interface document derives in section 5.4. Any order within a round is
allowed, so a sweep that meets the pairs in another order than the pair index,
going down, over several SIDs, or with the SID changing fast, finds no refresh
in front of it. The limit of 24 outstanding refreshes bounds the lateness. At
the limit the release is dropped and any owed pair that is closed, not held
and not recent is taken, so the wait is the recent time of a pair and one row
visit, or a few closings of a bank index where the sweep returns to it at once
(interface document, section 4.2.2).

The limit and the PAUSE release share one register, so the release term of
the eligible bits costs no more gates than release 2.1's. The PAUSE part is
formed a cycle ahead from the count's next value and the run copy of tRFC, and
both parts come from registers, which keeps the term off the outstanding
count's adder. The hold and the spacing timer are registers too, and each
adds one gate input to a path that starts at a register.

Release 2.2 cleared the marks of activation during a count, so the bank
indexes ahead of the next sweep stayed released after it and took refreshes in
front of the sweep (Runnel-MBIST design review, row E7). A release that lasted
to the end of the count would leave recent pairs in front of the next sweep in
the same way. The release part of release 3.0 ends tRFC cycles before the
count does, so every REFpb that it sends is over before the next ACT1, and the
marks keep the bank indexes ahead of the sweep unreleased. The refreshes that fall due in the last
tRFC cycles wait for the ordinary release, which at the reset values is about
three of them.

The hold makes every lap end whatever the timing values. In releases before
3.0 a sweep that waits for a recent pair could wait for good when the four
REFpbs of its bank index kept coming less than tRFC apart (row E11). The
range check at the start refuses such values too, so the hold is a second
line that also covers the values of the range's edge, where the reference
model gave no proof.

Release 1.0 sent its refreshes in pair order instead, which let the refresh of
an idle bank go just ahead of the sweep and held the sweep behind the refresh
wave at 152 to 157 Gb/s (Runnel-MBIST design review, rows V1 and V2). Release
1.1 replaced that order with the rule above. Release 2.2 added the clearing of
the marks by a PAUSE count in the metal layers, which release 3.0 replaces with
the release part of the count (interface, section 4.2.4).

The sequencer drives the column slot, the row slot and the tag of each read from
one output register. Each write_lane registers the slots again, forms the write
word with its own background generator and drives the pins from its launch
flops. A disabled lane replaces both slots by NOP in its input register.


3 Memories
==========

Seven kit macros are used, each behind a wrapper. They are listed below with
their sizes from the kit's LEF.

================================================ ================ =============== ========== =====================
Instance                                         Macro            Size (um)       Area (um2) Use
================================================ ================ =============== ========== =====================
u_prog/u_macro                                   fakeram7_64x28   14.63 x 6.00    87.8       program store
u_rlaneL/u_logger/u_log_even/u_macro             fakeram_256x64   16.72 x 42.00   702.2      fail log, even records
u_rlaneL/u_logger/u_log_odd/u_macro              fakeram_256x64   16.72 x 42.00   702.2      fail log, odd records
u_rlaneL/u_alloc/u_map/u_macro                   fakeram7_256x32  8.36 x 42.00    351.1      repair map
================================================ ================ =============== ========== =====================

The seven macros take 3,599 um2. All are single-port, with one read or one write
per cycle, and have their pins on one long edge on M4. Read data appears after
the rising edge of a cycle with ce_in at 1 and is registered before any logic.
The macros have a typical Liberty view only, so they are timed with a 10% derate
and every figure that rests on their timing or power is an estimate.

Fail records alternate between the two log macros of a lane, so at one record
per cycle each macro is written at most every other cycle and APB reads take the
free cycles. Every word of the program store and the repair maps carries a
polarity bit, which a transparent march inverts with the word, so a march cut
short by a reset or a failure leaves every word readable.

Each macro has one port, shared by the users listed below in order of priority.

=================== ==============================================================
Macro               Users, highest priority first
=================== ==============================================================
program store       self-test for its whole march, instruction fetch, APB
log macros          self-test for its whole march, fail logger, APB read
repair map          sent-bit write of the streamer, self-test, APB read, streamer
                    read, allocator engine
=================== ==============================================================

The allocator engine of a lane takes the rebuild, the map clear, the commit walk
and the queued rows one at a time, and none of them while the self-test runs.
The fail logger never waits. An APB read of a log waits at most one cycle, and
one of a map at most two, because the march of a map leaves a free cycle in
every three. During the self-test an APB read of a log is answered at once from
the read register of the logger, with undefined data, and an APB read of the
program store waits for the end of the march. The allocator finishes a row
within 8 cycles of taking it, and every APB or streamer access of the map in
that time delays it by a cycle. The sent bit is written in the cycle after its
handshake, while a core reset asserted after the handshake is still in the
reset pipeline.


4 Clocks and modes
==================

4.1 Clocks
----------

The clocks are listed below. Their names are fixed. T is the core period of
the grade, 888 ps at 1.125 GHz and 769 ps at 1.3 GHz.

=========== ======================== ====================== ===========================================
Clock       Source                   Period                 Clocks
=========== ======================== ====================== ===========================================
clk_core    input port, east edge,   T                      all logic not named below
            mid-height
rclk0/1     input ports, west edge,  T, unknown phase       capture flops, FIFO entries, write pointer
            centre of each lane
wclk0/1     output ports             T, generated from      nothing inside, forwarded with the lane
                                     clk_core
pclk        input port, east edge    10 ns                  APB bridge, pclk side
=========== ======================== ====================== ===========================================

clk_core and rclk0/1 are held to at most 80 ps of skew and 350 ps of insertion,
at the slow and the fast corner. Timing holds at SS, 0.63 V, 100 C with 5% OCV,
and at FF, at both grades. The uncertainty is 27 ps for setup and 8 ps for hold
on every clock.

4.2 Modes
---------

There are two timing modes. In ``func``, scan_en and test_mode are 0. In
``shift``, scan_en and test_mode are 1 by case analysis and every clock port is
driven at 5 ns (200 MHz). Scan chains never mix clock domains, so shift needs no
lockup latch.

4.3 Crossings
-------------

The crossings are the ones below and no others.

- rclkL to clk_core goes through the receive FIFO. The write pointer is in
  Johnson code (3 bits at depth 6) and passes a two-flop synchronizer, and the
  data words are read only once the synchronized pointer shows them.
- pclk and clk_core meet in the request and acknowledge toggles of the APB
  bridge, each behind a two-flop synchronizer, with the address and data held
  stable while a toggle is in flight.
- Each reset pin reaches the other APB domain through a reset_domain of that
  domain (section 5.3).

Each crossing path is bounded by set_max_delay of one period of the faster clock
with -ignore_clock_latency, and has its hold check removed by
set_false_path -hold.


5 Resets
========

5.1 Reset structure
-------------------

rst_core_n resets clk_core and, through a reset synchronizer in each read clock
domain, rclk0 and rclk1. presetn resets the pclk side of the APB bridge. Each
domain has a reset_domain instance: a synchronizer that asserts asynchronously
and releases after two edges, followed by two plain flops (the reset pipeline)
that drive every synchronous reset of the domain. Assertion therefore reaches
the logic on a clock edge, timed like any other path, and a macro write in
flight completes cleanly. The synchronizer flops are the only flops with an
asynchronous reset. All other flops reset synchronously, so every one of them
can become an SDFH scan flop. The clk_core reset_domain also gives the output
of its first pipeline flop, one edge ahead of the reset, to the streamer, which
withdraws fuse_valid on that edge. fuse_valid is a flop output, so the fuse
controller and the streamer judge the same value at every edge whatever the
controller's input delay, and a record offered before the assertion and taken
at either of the two edges before the logic enters reset gets its sent bit
written on the following edge, ahead of the reset (interface, section 11.2).
The valid flop is cleared only through the reset pipeline, so after power-up
fuse_valid and fuse_data are unknown at those two edges of the first core
reset, and the fuse controller must take no record there. The first pipeline
flop samples the asynchronous assertion, and the valid flop and the second
pipeline flop both take its output. Only if it stays unresolved for most of a
period can the two disagree, and a record taken at the edge where the reset
acts would then be sent again, the same event that a synchronizer's failure
rate counts. Each reset pin also has a reset_domain in the other APB domain
(rst_core_n in pclk, presetn in clk_core), which tells
that half of the APB handshake that the other half is in reset. With test_mode
at 1 the reset outputs of every reset_domain follow the reset pin, so that the
raw reset reaches no flop's data input in functional mode.

5.2 Minimum lengths
-------------------

A reset asserted asynchronously reaches the flops of a domain on the third edge
of that domain's clock: the first and second edges load the two pipeline flops
and the third resets the logic. The lengths below are counted in the slowest
clock that each reset must clear.

=========== ============================================================ ================
Reset       Must clear                                                   Minimum
=========== ============================================================ ================
rst_core_n  clk_core and rclk logic (3 edges, 2.7 ns at 1.125 GHz and    8 pclk (80 ns)
            2.3 ns at 1.3 GHz), and the pclk side, which must see the
            core reset through its own reset_domain and end any
            transfer (3 pclk edges, plus one for the phase of the pin)
presetn     pclk logic (3 pclk edges, plus one for the phase of the      4 pclk (40 ns)
            pin), and the clk_core half of the handshake (3 clk_core
            edges)
=========== ============================================================ ================

The core reset asks for 4 pclk periods and is given 8, so that the clk_core
state seen by the pclk side settles with a factor of two in hand. Every clock
runs during a reset.

5.3 One domain alone
--------------------

A core reset alone resets the sequencer, the lanes, the registers, the streamer
and the clk_core half of the APB handshake, and leaves the macro contents in
place. fuse_valid falls on the second clk_core edge after the assertion.
FUSE_ENABLE resets to 0, so random map contents at power-up are never streamed
before software has cleared the maps, provided the fuse controller takes no
record at the first two clk_core edges of the power-up reset, where fuse_valid
is still unknown (section 5.1).

The pclk side sees the core reset through a reset_domain of its own. While that
shows the reset, the pclk side ends a transfer in flight with PSLVERR, answers
every new transfer with PSLVERR and holds its request toggle at 0. The core
reset returns the acknowledge toggle and the clk_core copy of the request toggle
to 0, so both halves agree when the reset ends and no request is left pending.
The pclk view of the core reset takes effect no later than the cleared
acknowledge toggle can reach the pclk side, and it takes precedence, so a stale
acknowledge is never taken. An acknowledge seen before that completes its
transfer normally.

An APB reset alone resets the pclk side of the bridge, which returns its request
toggle to 0 on the third pclk edge after presetn falls. The clk_core half sees
presetn through a reset_domain of its own by the third clk_core edge, long
before that, and holds its copies of both toggles at 0 while the reset lasts,
so it never takes the cleared toggle for a new request. A request that the
clk_core side had already taken is completed there, and its response is
dropped.

5.4 Drain and rebuild
---------------------

After rst_core_n rises, two steps start at once. Words that leave the receive
FIFOs are dropped uncounted for 255 cycles, so reads issued before the reset
cannot return untagged or be compared with the wrong tag. Each lane rebuilds its
used-spare counts from its repair map, one entry per cycle, and clears every
valid, uncommitted entry, which takes about 260 cycles and about 3 more for each
entry cleared. The block is busy until both steps have ended, and no run can
start before then.

A core reset can leave DRAM banks open. Each run therefore starts its program
with one PREA to each SID, long after tRAS has passed, because the self-test
lasts more than 2,500 cycles. The refresh schedule of the run starts at the
first of these PREA.


6 Floorplan
===========

6.1 Outline
-----------

The outline is 2:1 with the long edge west, sized for 53% starting utilization
of standard cells after scan insertion, taps and macros over the core. The
figures are plan estimates. The mean cell area is taken as 0.20 um2, from about
13,000 scan flops (SDFHx1, 0.365 um2 in the kit's LEF) and 35,000 other cells
at a mean of 0.14 um2, about ten 0.054 um sites of 0.27 um rows, as for AO22x1
or XOR2xp5 with the drive that an 888 ps clock at SS needs. The outline follows
from these figures.

============================================= ===================
Quantity                                      Value
============================================= ===================
standard cells, 48,000 x 0.20 um2             9,600 um2
macros (section 3)                            3,599 um2
total placed area                             13,199 um2
core at 53%, 13,199 / 0.53                    24,904 um2
2:1 outline, W = sqrt(24,904 / 2)             111.6 x 223.2 um
chosen outline                                112 x 225 um
utilization at the chosen outline             52.4%
============================================= ===================

The hold delay cells on the capture inputs and the macro inputs (about 3,200
cells, 235 um2) come on top, which gives 53.3% at the start.

The outline was set by this rule from the synthesis of the RTL at its freeze
(run 7), whose figures are given below, taken from the floorplan log, with
areas from the kit's LEF. It is the die's slot for the block at both grades and
stays fixed. The floorplan step keeps it and reports the starting utilization
that each synthesis gives. The refresh schedule changed twice after the freeze
(runs 17 and 19), inside the same outline. The rule of section 2.5 added 3,678
cells and removed 2,353 in the routed layout of release 1.1, where routed
utilization rose from 55.8% to 56.6%.

============================================= ===================
Quantity at RTL freeze                        Value
============================================= ===================
standard cells, 49,661 from synthesis         7,858.9 um2
scan flops, 14,465 SDFH in place of DFFHQN    +1,054.5 um2
tap cells                                     122.2 um2
macros (section 3)                            3,599.0 um2
total                                         12,634.6 um2
core at 53%, 2:1, in whole site steps         109.296 x 220.320 um
die, with a 1.08 um margin                    111.456 x 222.480 um
============================================= ===================

Size is judged against two figures. The planned size is about 48,000 cells,
and the README compares the synthesized count with it (49,661 at RTL freeze).
The sign-off's size check takes 96,000 cells as its basis, twice the plan,
because synthesis settings alone move the count by about half (kept registers,
the mapping script and the threshold mix). The frozen die of 111.456 x
222.480 um (24,796.7 um2) is held to a die area of at most 24,800 um2.

The west edge carries 630 lane pins on 225 um, 0.357 um per pin, or seven M4
tracks. Pins are placed on M4.

6.2 TSV keep-out
----------------

The channel's TSV field needs a keep-out of 30 x 30 um centred at mid-height,
whose west side lies 30 um in from the west edge (x from 30 to 60 um, y from
97.5 to 127.5 um). It carries a placement blockage and routing blockages on M1
to M5, which power straps obey too. Signal routing is allowed up to M7. The
keep-out lengthens the paths of the middle bits of both lanes, which are the
pins nearest mid-height.

6.3 Data-flow columns
---------------------

The floorplan follows the data flow from west to east. Lane 0 takes the south
half and lane 1 the north half, mirrored about mid-height. The columns are given
below.

==================== ===================================================================
x from west edge     Contents
==================== ===================================================================
0 to 30 um           pins, rclk capture flops and FIFO entries, write output flops in a
                     column at their pins, wclk forwarding cell
30 to 60 um          FIFO read mux, read checker, background generators, write data path,
                     with the keep-out at mid-height
62 to 80 um          the two log macros of the lane, stacked, pins facing west
80 to 95 um          repair allocator and repair map, pins facing west
95 to 112 um         march sequencer, program store at mid-height, self-test, register
                     file, APB bridge and fuse streamer, by their east-edge pins
==================== ===================================================================

The 30 to 60 um column of a lane offers about 2,900 um2 beside the keep-out,
against about 2,400 um2 of compare and write logic at the mean cell area, so the
placer spreads the excess toward the log macros. The east strip offers
3,800 um2 for about 9,900 cells (2,000 um2), close to the 53% target.
The placer does not keep the march sequencer in the east strip. In the
routed layout its cells spread over about 40 to 75 um from the west edge,
between the read checkers and the log macros, and the spare cells (section
6.5) follow them.

6.4 Pin order
-------------

The west edge follows the bump order of the PHY, written out here as the pin
order of the block. Lane 0 runs from the south corner north, in the sequence
below, and lane 1 runs from the north corner south in the same sequence, so
that the two lanes mirror each other about mid-height.

=========== ========== ==========================================================
Position    Count      Pins
=========== ========== ==========================================================
1 to 159    18 groups  for DQ pin p = 0 to 17: wrL_data[p], [36+p], [72+p],
                       [108+p], rdL_data[p], [36+p], [72+p], [108+p], followed
                       by the next command bit when p is not 2 modulo 3
                       (wrL_cmd[0] to wrL_cmd[11]), then wclkL, rclkL and
                       rdL_valid after p = 17
160 to 315  18 groups  for p = 18 to 35 in the same way, with wrL_cmd[12] to
                       wrL_cmd[23]
=========== ========== ==========================================================

The write and read bits of each DQ pin sit together, the command bits are
spread evenly among them, and the clocks of a lane sit at the centre of its
pins. The complete list is flow/pin_order.csv, which flow/pin_order.tcl writes.
The east edge carries, from south to north: scan_in[i] and scan_out[i] in pairs
for i = 0 to 7, scan_en, test_mode, fuse_ready, fuse_valid, fuse_data[31:0],
rst_core_n, clk_core, pclk, presetn, apb_psel, apb_penable, apb_pwrite,
apb_pready, apb_pslverr, apb_paddr[15:0], and apb_pwdata[i] and apb_prdata[i]
in pairs for i = 0 to 31. clk_core is placed at mid-height, and the pins on
either side of it are spread evenly over their half.


6.5 Spare cells
---------------

The layout carries spare cells, so that a change of the control logic can be
made in the metal layers alone. Release 2.2 was the first such change, the
fix of design review row W3 in the march sequencer (section 6.5.1), made on
release 2.1's kit of twenty RVT logic cells and two tie-low cells.

The spares stand in kits of twenty logic cells and three tie cells. The kit
holds the gates that a fix of control logic is usually built from, at the x1
and x2 drives. The kit library has no multiplexer, so an AO22 with one of the
kit's inverters on its select serves as a 2:1 multiplexer. The cells of one
kit are listed below.

=========================== ============================ ===== ===========
Function                    Cell                         Count Vt
=========================== ============================ ===== ===========
inverter                    INVx1, INVx2                 3, 2  RVT, LVT
NAND                        NAND2x1, NAND3x1             3, 1  LVT, RVT
NOR                         NOR2x1, NOR3x1               2, 1  RVT
AND-OR-invert               AOI21x1, AOI22x1             1, 1  RVT
OR-AND-invert               OAI21x1, OAI22x1             1, 1  RVT
2:1 multiplexer (AND-OR)    AO22x1                       2     LVT
exclusive NOR               XNOR2x1                      1     LVT
flop                        DFFHQNx1                     1     RVT
tie low                     TIELOx1                      2     RVT
tie high                    TIEHIx1                      1     RVT
=========================== ============================ ===== ===========

Release 3.0 revised the kit after design review row P1: it gained an XNOR2
and a tie-high cell whose output is free for a change, and its inverters,
NAND2 and AO22 of a change's critical gates are partly LVT. The kit has 20
logic cells and three tie cells, as listed above.

The logic inputs of a kit are tied low, the first ten logic cells as placed
through one tie-low cell and the last ten through the other. The order as
placed is not the table's. Every output is left open, the tie-high cell's
too, so that a logic one for a change comes from it (release 2.1's kit took
it from a spare inverter on a tie net).

The spares amount to about 1% of the block's cells. Each control unit gets one
kit for every 1,000 of its cells in the placed layout, rounded to the nearest
whole kit, and at least one, so
that every unit has spares within its own logic. The march sequencer, which
holds the largest part of the control logic, gets the largest island. The
units and their kits are given below.

===================== ==================================== ============ ====
Unit                  Instance                             Placed cells Kits
===================== ==================================== ============ ====
march sequencer       u_seq                                10,762       11
repair allocators     u_rlane0.u_alloc, u_rlane1.u_alloc   2,971, 2,933 3, 3
self-test             u_selftest                           1,274        1
register file         u_regs                               1,073        1
lane register windows u_rlane0.u_window, u_rlane1.u_window 664, 661     1, 1
APB bridge            u_apb                                376          1
fail loggers          u_rlane0.u_logger, u_rlane1.u_logger 274, 261     1, 1
fuse streamer         u_fuse                               159          1
program arbiter       u_prog_arb                           72           1
total                                                                   26
===================== ==================================== ============ ====

The 26 kits hold 520 logic cells, 1.0% of the 49,793 cells of synthesis of
release 3.1, and 598 cells with their tie cells (run 27). The sequencer's
larger netlist gives it an eleventh kit.

The spares are placed after global placement, the stitching of the scan
chains and the repair of placement, and before detailed placement. The cells
of a unit are cut into as many bands from south to north as the unit has
kits, and each kit starts at the cell of its band nearest to the band's median
point. Detailed placement then legalizes the spares with the other cells,
which moves none of them by more than 2 um, and locks them, so that no later
legalization moves them. The sequencer's kits stand about 10 to 20 um apart
from south to north, and two of them (spare_seq_6 and spare_seq_7) lie within
about 10 um of the closing-age registers.

The kit's x1 outputs set the limit of a change. An x1 RVT output reaches the
kit's input slew limit of 320 ps near 22 fF, and a path of eight spare gates
meets 769 ps at SS only while each connection stays near 6 fF, which is
about 30 um of wire at the platform's 0.17 fF/um. A
change whose gates must come from kits farther apart takes its per-bank gates
from the nearest kits and is timed at sign-off like any other change.

The flop of a kit is clocked by clk_core, and the clock tree balances it with
the core registers, so that a metal-only change can use it without new clock
wiring. A flop whose clock pin is tied low would be an unclocked register,
which the placement check rejects. While its D pin is tied low it holds a
constant and no path is timed to it. The block's registers reset
synchronously through their data logic, and a spare flop takes its reset the
same way. The spare flop sits on the free-running clk_core, so a change that
needs a held value builds its hold multiplexer from an AO22. The spare flops
have no scan input and stay outside the scan chains, so that a metal-only
change leaves the chains as they are. A register that a change builds from a
spare flop is therefore not scanned.

Every spare cell and tie net carries dont_touch, so that the repairs of
placement, the clock tree, global routing and the ECO stage can neither size
nor buffer nor remove them. The flops get dont_touch only once the tree is
built, because the tree builder stops on a dont_touch sink. A change that
uses spares clears dont_touch on the cells and tie nets that it rewires and
sets it again afterwards. The placement stage records the name, cell,
location and orientation of every spare in the database, and the final stage
fails where a spare is missing or differs from that record.

6.5.1 Release 2.2
^^^^^^^^^^^^^^^^^

Release 2.2 makes the fix of design review row W3 in the metal layers of
release 2.1's layout (interface, section 4.2). A PAUSE count clears the
activated mark of every bank index (``bank_used``). The marks' next-state
gates already share one clear, the reset or the PREA, which the gates take
either true or inverted, so the change adds the PAUSE term to that clear
and needs no gate for each bank index. Six spares of the sequencer's kits
are used, found by the change's script as the nearest free cells of each
kind to the registers that they serve.

The decode of the PAUSE count, state 4 of the three-bit fetch state, which
holds for exactly the N + 1 cycles of a count (interface, section 5.1), stands
in the kit beside the fetch state register, and its INVx2 drives the result
over about 88 um to the kit among the marks, which the closing-age
registers surround. There two NOR2 form the inverted clear with the PAUSE
term, one for five of the eleven gates that take it and one for the other
six and an INVx2, which drives the true clear to the remaining five. These
sixteen gates of the marks move to the new clear, and every other load of
the reset-or-PREA clear keeps it. The cells used are listed below, with the
distance of each from the centre of the registers that it serves.

==================== ============ ================================= ========== =====
Instance             Cell         Function                          Distance   Loads
==================== ============ ================================= ========== =====
spare_seq_3_inv_3    INVx1        fetch state bit 2, true           5.7 um     1
spare_seq_3_nand3_0  NAND3x1      PAUSE count, inverted             4.8 um     1
spare_seq_3_invx2_1  INVx2        PAUSE count, to the marks' kit    6.5 um     2
spare_seq_7_nor2_0   NOR2x1       inverted clear, southern half     2.5 um     5
spare_seq_7_nor2_1   NOR2x1       inverted clear, northern half     2.9 um     7
spare_seq_7_invx2_1  INVx2        clear with the PAUSE term         2.3 um     5
==================== ============ ================================= ========== =====

No cell is added, removed, moved or resized. The fourteen nets whose pins
change are routed again, the new ones on M2 to M4. The clock tree, the scan
chains and the write lanes' nets are untouched, and the spares used keep
dont_touch, as do their tie nets. The worst paths through the spares used,
as ``make clock-report`` gives them on the changed layout, are listed below
(run 24). The slowest goes from the fetch state register through the decode
and the clear to a mark. The change needs no multicycle path.

========= ====== ============== ==================================================
Grade     Corner Setup, hold    Worst setup path
========= ====== ============== ==================================================
1.3 GHz   SS     +233.1, +256.3 fetch_state[2] to bank_used[10]
1.3 GHz   FF     +472.4, +114.8 core reset pipeline to bank_used[10]
1.125 GHz SS     +352.1, +256.3 fetch_state[2] to bank_used[10]
1.125 GHz FF     +591.4, +114.8 core reset pipeline to bank_used[10]
========= ====== ============== ==================================================

The slack is in ps. Both worst hold paths run from fetch_state[1] to
bank_used[3].


6.6 Revision cells
------------------

The REVISION register (interface, section 9.1) reads 16 constant bits, the
major revision in bits 15 to 8 and the minor in bits 7 to 0, 0x0301 for
release 3.1. The wrapper metal_constant holds, for each bit, a tie-high
(TIEHIx1) and a tie-low (TIELOx1) cell of the kit side by side and wires the
bit's net to one of them. The other cell stays in the layout with
its output open. A later revision made in the metal layers alone moves the
net of each changed bit from one cell of its pair to the other, so the
register reads the new revision without a new base layer.

The 32 cells are placed by the flow before global placement, in one row of
pairs beside the register file's read multiplexer, and locked, so that every
bit's net stays short. Synthesis keeps both cells of every pair and does not
carry their constants into the read logic, and no repair step sizes,
buffers, duplicates or removes them. The placement stage checks that each
bit's net is driven by one cell of its pair and has loads in the register
file (Runnel-MBIST design review, row H9), and ``make revision-change`` moves
one bit to its other cell on the routed layout and compares the two GDS files
layer by layer.

In the routed layout of release 3.1 every bit's net runs on M2 through V1,
and 12 of the 16 also on M3 through V2, as the final stage reports. Moving bit 0 from its tie-high
to its tie-low cell changed the shapes of M1, V1, M2, V2 and M3 and of no
other layer (5 of the GDS file's 37 layers), with the same placed cells (run
27, as in release 3.0). A
revision change therefore needs new masks for M1 to M3 and V1 and V2 at the
least, and for any other layer that the change of the logic needs.


7 Clock trees
=============

7.1 clk_core
------------

clk_core enters at mid-height on the east edge and runs as a trunk west along
mid-height, then branches north and south into both lanes. The trunk feeds the
ordinary tree of the core logic and one clock driver per write lane.

7.2 Write lanes
---------------

The write window is the tightest budget. Each of the 168 outputs of a lane must
lie within +/-40 ps of wclkL at the pins. After 27 ps of setup and 8 ps of hold
uncertainty, a data pin must arrive between 32 ps before and 13 ps after wclkL,
a window of 45 ps. Every port is loaded with 10 fF, as the limits give.

The 168 launch flops of a lane and its forwarding cell (u_wlaneL/u_launch/
u_wclk_gate) share one clock driver, the lane's spine driver, placed at the
middle of the lane's output column. Below it sits one level of eight segment
buffers, each serving an eighth of the column, and the forwarding cell hangs
on one of them. Behind the forwarding cell, a chain of three buffers and the
port buffer carry wclkL to its pin. The clock side (spine, segment buffers,
forwarding cell, chain and port buffer) is SLVT and kept from repair. The
forwarding cell is a clock gate held enabled, so that wclkL is a clock, and
the shared tree above the spine driver output earns pessimism removal, as
would any shared buffer.

The table below gives the cells of the clock side of each lane.

=========================== ======================================== ========================================
Cell                        Lane 0                                   Lane 1
=========================== ======================================== ========================================
spine driver                BUFx24                                   BUFx24
segment buffers             8 x BUFx12                               8 x BUFx12
forwarding cell             ICGx2                                    ICGx2
chain                       BUFx3, BUFx3, BUFx3                      BUFx4f, BUFx4f, BUFx6f
port buffer                 BUFx3                                    BUFx5
=========================== ======================================== ========================================

A single driver with nothing below it cannot drive the column. The 168 clock
pins and the column's wire load it with 120 to 150 fF, and even BUFx24 gives an
edge of more than 60 ps (the clock slew limit at TT) into that. In the routed
trials of run 8 such a spine gave clock edges of 131 to 172 ps at TT and spread
the launch flops' clocks by 21 to 32 ps at SS, and with the window centred it
still missed by 4 to 9 ps on each side.

With W the wclk path and D the data path below the shared point, 5% OCV gives
these two conditions:

- setup: 1.05 D - 0.95 W <= 13 ps
- hold: 0.95 D - 1.05 W >= -32 ps

The window for D is 46.1 - 0.2 W ps wide, so every picosecond below the shared
point costs window. D is the segment buffer, the launch flop's clock to output
(45 ps at SS), an inverter and the port buffer, about 115 ps at SS, and W must
match it with the segment buffer, the forwarding cell and the chain. On the
routed layouts of runs 13 to 15, OCV and the slews that follow from it take 32
to 34 ps of the 45 ps for a pin whose flop sits on another segment than the
forwarding cell, and 21 ps for one on the same segment, which shares its
segment buffer with wclk. A pin in the middle of its window therefore keeps 5
to 6 ps on each side at SS.

The chain is made of plain buffers, because they slow down from FF to SS as the
data path does, so that a lane centred at SS stays near the middle at FF. Its
cells are chosen for each lane on the routed layout. What is left is the spread
of the pins' centres, from the segment buffers' places on the spine, the
inverter's rise and fall and the port buffers, 5 to 6 ps in a lane. The ECO
stage on the routed layout sizes the inverter and port buffer of every output
below 8 ps to the drive and threshold that gives it the most margin at SS and
FF, but only to a size that fits where the cell stands. A larger cell that
the legalizer moved away from the pin lost more on its new wire than its size
gained (runs 16 and 22). Up to three rounds size again on the rerouted wires,
and the stage fails below 4.7 ps. Because sizing moves an output's setup and
hold margins in opposite directions, an output keeps at most half their sum,
about 6 ps at SS for the worst outputs. The lane skew report of the project
gives the measured figures at both corners.

From release 3.0 the cells of every window path are placed by the flow before
global placement and fixed there. For each output, found from its port, the
port buffer, the inverter that drives it, a scan buffer and the launch flop
stand in the row of the pin, from the pin eastward, mirrored so that their
outputs face the pin. Filler cells keep a slot beside the inverter and the
port buffer as wide as INVx8 and BUFx12f for the ECO stage's sizing, and hold
the sites of the spine driver, its feed cell and the segment buffers in a
second column east of the flops, where the tree stage puts them. The flop,
inverter and port buffer enter placement at the smallest sizes (SDFHx1,
INVx1, BUFx2) and take the lane sizes of the table below before the tree, in
place. The scan chain leaves each launch flop through its scan buffer, so that
repair never loads the flop's output, and the nets from the flop to the port
are kept from repair. The final stage fails when a lane cell has moved.
A change elsewhere in the block then moves the windows by less than 1 ps
before the ECO stage (run 25), where up to release 2.2 it moved them by
about 1.2 ps.

=========================== ==================== ==================
Cell of each output         At placement         From the tree on
=========================== ==================== ==================
launch flop                 SDFHx1               SDFHx4
inverter                    INVx1                INVx3, sized by ECO
port buffer                 BUFx2                BUFx6f, sized by ECO
scan buffer                 BUFx2 (RVT)          BUFx2 (RVT)
=========================== ==================== ==================

The constraints check this window with the only multicycle paths of the
design. A word and its wclk edge leave on the same clk_core edge, and the PHY
samples the word with that edge, so setup and hold are both checked against
the launching edge. Setup multicycle 0 moves the capture edge back from the
next wclk edge to the launching one. It would also move the hold check one
period earlier, and hold multicycle -1 moves it back to the launching edge.
With output delays of -40 ps (maximum) and 40 ps (minimum), the setup check
then requires t_data <= t_wclk + 40 - 27 and the hold check t_data >= t_wclk -
40 + 8, which is exactly the window above. The setup check is one period
tighter than the single-cycle default, and the hold check is the default's, so
no path is relaxed.

7.3 Read lanes
--------------

Each rclkL enters at the centre of its lane and feeds a spine along the capture
column with low insertion. The PHY launches data and rclk on one edge, and the
data arrives at most 60 ps ahead of rclk at the pins. With L the rclk insertion
to a capture flop and d the delay from the pin to its D input, hold at FF with
5% OCV needs

  0.95 d >= 1.05 L + 60 + 8 + t_hold

For L = 60 ps at FF and t_hold of about 5 ps this gives d >= 143 ps. An
HB1xp67 delay cell gives about 15 ps at FF, so about nine cells are placed in
each of the 290 capture inputs (145 per lane). They are sized after the clock
tree against the built insertion at FF and checked for setup at SS. There d is
about 290 ps with derate, within a budget of T - 60 - 27 - t_setup (t_setup
about 40 ps), which is about 760 ps at 888 ps and 640 ps at 769 ps before the
rclk insertion is even counted. Section 10.3 gives the window at each grade.


8 Power
=======

The supply is one VDD and one VSS. Followpins run on M1 and M2, straps on M5
and M6, and the block supply pins are M7 straps. The die grid above is taken as
M8 straps, and each rail is fed where those cross the block's M7 straps, at the
pitch given in the integration notes. Static drop is at most 3% on each rail
(18.9 mV at 0.63 V).

The macro powers below are estimates, at each grade, and the standard-cell
power comes from the activity of the workload run.

================= ======= ============ =========== ============ ===========
Macro             Count   1.125 GHz    1.125 GHz   1.3 GHz      1.3 GHz
                          each (mW)    total (mW)  each (mW)    total (mW)
================= ======= ============ =========== ============ ===========
fakeram_256x64    4       1.8          7.2         2.1          8.4
fakeram7_256x32   2       1.2          2.4         1.4          2.8
fakeram7_64x28    1       0.6          0.6         0.7          0.7
total                                  10.2                     11.9
================= ======= ============ =========== ============ ===========

SLVT cells are at most 35% of all cells. They are used for the write lanes
(section 7.2) and for paths that miss timing in RVT. Section 10.5 derives the
static drop at 1.3 GHz, and section 10.7 gives the threshold plan of that
grade.


9 Test
======

9.1 Scan
--------

Full scan uses the kit's SDFH flops, swapped in after the floorplan and stitched
by location after the first global placement. There are eight chains, one clock
domain to a chain, and no chain ends on the first stage of a synchronizer. The
chains are listed below.

========== =========== =======================================
Chains     Clock       Contents
========== =========== =======================================
0 to 4     clk_core    core logic, balanced
5          rclk0       lane 0 capture and FIFO entries
6          rclk1       lane 1 capture and FIFO entries
7          pclk        pclk side of the APB bridge
========== =========== =======================================

The reset synchronizer flops have an asynchronous reset and stay outside the
chains, as do the spare flops of section 6.5. Every clock gate is an ICG whose SE pin is scan_en. A scan shift
simulation through every chain checks the stitching.

9.2 Self-test
-------------

Before each run the self-test marches the four log macros with March C-, which
destroys their contents, and the two repair maps and the program store with a
transparent march that keeps them, because repairs accumulate across runs until
software clears the maps. The streamer pauses before the march of the maps,
because both write the map entries. A failing macro stops the run with a status
bit. The simulation models of the macros are the project's own, since the kit's
model ORs the written data and fakeram7_64x28 has none.


10 The 1.3 GHz grade
====================

10.1 Grades
-----------

In the 1.3 GHz grade the channel PHY runs 5.2 Gb/s per pin in the same 1:4
gear, so clk_core, rclk0/1 and wclk0/1 run at 1.3 GHz (769 ps) and each
pseudo-channel carries 187.2 Gb/s at one access per cycle. The layout of this
grade is also signed off at 1.125 GHz (888 ps). Outline, pins, pin order,
keep-out, clocks, modes, resets, corners, uncertainty, lane windows and every
other target stay as in the sections above. The quantities that differ
between the grades are listed below.

============================================ ================== ==================
Quantity                                     1.125 GHz grade    1.3 GHz grade
============================================ ================== ==================
PHY rate per pin and unit interval           4.5 Gb/s, 222 ps   5.2 Gb/s, 192 ps
period of clk_core, rclk0/1 and wclk0/1 (T)  888 ps             769 ps
throughput per pseudo-channel                162 Gb/s           187.2 Gb/s
repair stream limit, and the constraint      445 ps, 445 ps     384 ps, 445 ps
bound of every crossing path (section 4.3)   888 ps             769 ps
SRAM power, 256x64, 256x32, program store    1.8, 1.2, 0.6 mW   2.1, 1.4, 0.7 mW
============================================ ================== ==================

The repair stream's limit is half the period at both grades. Its constraint
keeps 445 ps at both, the tighter figure for the block (section 10.2). The APB delays
(4.5 ns on pclk), scan shift at 200 MHz and the reset lengths in pclk periods
do not depend on the grade.

10.2 Period budgets
-------------------

Each class of path is budgeted at SS, 0.63 V, 100 C with 5% OCV. For setup,
data and the launching clock take a late derate of 1.05 and the capturing clock
an early derate of 0.95, and for hold the reverse. The macros carry 10%
(section 3). Pessimism is removed only on the part of a clock tree that both
ends share. The cell figures come from the kit's Liberty at SS and are given
below, for 35 to 40 ps edges and the load of one fanout.

=========================== ==================== =========== =========
Cell                        Clock to output (ps) Setup (ps)  Hold (ps)
=========================== ==================== =========== =========
SDFHx1, RVT                 84                   43          about 0
DFFHQNx1, RVT               81                   30          about 0
fakeram macros, typical     218                  50          50
=========================== ==================== =========== =========

The clk_core tree of release 1.0 had 208 ps of mean insertion at SS and 27 ps
of skew (sign-off of release 1.0, run 18). The budgets take the
whole insertion as unshared, which costs 5% of it on each side, about 20 ps,
and add the skew, so every clk_core path gives 47 ps to its clock besides the
27 ps of uncertainty. Common path credit on a real pair of registers lowers
this. The budgets of the clk_core paths are given below in ps, with what is
left for logic and wires at late derate.

============================ ======================== ============ =========== ======== ========
Path class                   Launch                   Capture      Clock and   Left at  Left at
                                                                   uncertainty 769 ps   888 ps
============================ ======================== ============ =========== ======== ========
register to register         88 (SDFHx1, 84 x 1.05)   43           74          564      683
macro read, to a register    240 (218 x 1.10)         43           74          412      531
macro write, from a register 88                       50           74          557      676
repair stream output         88, and 15 after the     (port)       27          194      313
                             mean arrival
repair stream input          (port)                   43, and 55   27          199      318
                                                      by the
                                                      derates
============================ ======================== ============ =========== ======== ========

The register budget is 537 ps of nominal SS delay at 769 ps (650 ps at 888 ps).
The repair stream keeps 445 ps of external delay at both
grades, which is more than the 1.3 GHz grade's half period (384.5 ps) and
leaves the die's fuse controller the same time at either grade. Its rows take
the 445 ps from the period. The output row counts the spread of the port
registers' arrivals about the mean of release 1.0. For the input, the timer
takes the clock at the reference pin late and at the capturing register
early, with no credit for the path they share, which costs 1.05 x 208 - 0.95 x
172 = 55 ps. Macro read data goes to a register before any logic (section 3),
so its 412 ps hold only the wire from the macro pin. The macro write budget
also holds the delay cells that the macros' 50 ps of hold need at FF
(section 6.1). The worst register path of release 1.0 had 56.7 ps of setup
slack at 888 ps, so the same netlist misses by 62 ps at 769 ps, and its worst
paths must become about 60 ps faster (section 10.7).

The crossings of section 4.3 are bounded by one period with clock latency
ignored, so their budget is the period less the flops' own times and the
uncertainty. Each is a flop, a wire and, for the FIFO words, the read
multiplexer. Their budgets are given below in ps.

=============================================== ============== ============ ============
Crossing path                                   Flop times     Left at      Left at
                                                and            769 ps       888 ps
                                                uncertainty
=============================================== ============== ============ ============
FIFO write pointer to its synchronizer          88 + 30 + 27   624          743
FIFO entry to the received-word register        88 + 43 + 27   611          730
APB request or acknowledge toggle to its        88 + 30 + 27   624          743
synchronizer
APB held address, data or response to the       88 + 43 + 27   611          730
register that reads it
reset pin to the reset synchronizers            27             742          861
(recovery below 0)
=============================================== ============== ============ ============

The hold side of every path is set by the corner and the derates, not by the
period, and is the same at both grades.

10.3 Lane windows
-----------------

The write and read windows are set by the PHY, not by the core period. The
PHY samples each write word with the wclk edge that leaves with it, and
launches each read word with the rclk edge that it sends. The +/-40 ps and
+/-60 ps are what its own flops and clock spread leave to the block at the
pins. Its serializer turns each 144-bit word into four beats inside the PHY,
so the unit interval of 192 ps at 5.2 Gb/s applies to the DRAM side and not to
these ports, where the period is four unit intervals (769 ps). The windows
therefore stay in ps at both grades.

The write window is checked with setup and hold both on the launching edge
(section 7.2), so the period does not appear in it. A data pin must arrive
between 32 ps before and 13 ps after wclkL at both grades, and the margins of
a layout are the same at 769 and 888 ps. Release 1.0 kept 4.7 ps at SS and
7.3 ps at FF. The word then stays at the pins until the next launch, so the
PHY sees it stable for T - 80 ps, 689 ps at 769 ps.

The read window is captured on the next rclk edge. With S = 1.05 d - 0.95 L,
the capture path's skew between the data path d and the rclk insertion L, its
setup side is

  S <= T - 60 - 27 - t_setup

so the data may arrive up to T - 27 - t_setup - S after rclk, and the window's
setup side shrinks by 119 ps at 769 ps. Its hold side, 0.95 d >= 1.05 L + 60 +
8 + t_hold (section 7.3), does not contain T. The figures below show the
budget for S with t_setup of 43 ps, and what the capture paths of release 1.0
accept at each grade.

=============================================== ============ ============
Read window                                     769 ps       888 ps
=============================================== ============ ============
budget for S at SS                              639 ps       758 ps
latest data accepted at SS, release 1.0 paths   +243 ps      +362 ps
latest data accepted at FF, release 1.0 paths   +536 ps      +655 ps
earliest data accepted, SS and FF               -255, -100   -255, -100
margin over +/-60 ps, least side                40 ps        40 ps
=============================================== ============ ============

The release 1.0 paths keep 183 ps on the setup side at SS at 769 ps. The hold
side at FF stays the closest side at either grade, so the delay cells of
section 7.3 are sized as before.

10.4 Receive FIFO crossing
--------------------------

rclkL and clk_core run at the same frequency, derived from one PLL, with an
unknown constant phase. The fill argument of section 2.3 counts in cycles of
that common period and does not depend on its length. An entry is read at most
4 cycles after its write, provided the write pointer reaches the first
synchronizer flop within one period, which the crossing bound of section 4.3
holds at 769 ps as at 888 ps. The margin that each allowed depth leaves for
jitter and phase drift is given below. The block is built with depth 6.

============== ==================== ============ ============
Depth          Cycles of margin     At 769 ps    At 888 ps
============== ==================== ============ ============
6 (built)      2                    1.54 ns      1.78 ns
8              4                    3.08 ns      3.55 ns
============== ==================== ============ ============

The first synchronizer flop has the rest of a period to resolve before the
second flop samples it. That time is the period less the clock to output of
DFFHQNx1 at late derate (85 ps), the setup of the second flop (30 ps) and the
uncertainty (27 ps), 627 ps at 769 ps and 746 ps at 888 ps. The Liberty's
clock to output of DFFHQNx1 already includes its output inverter. The same
holds for the APB toggles into clk_core. The kit's Liberty gives no
metastability data (no time constant or window), so no failure rate is
derived. The resolution time falls by 119 ps at 1.3 GHz, and the failure rate
grows with the exponent of that loss over the flop's time constant. The 20
flops of the crossing synchronizers (both FIFO write pointers and both APB
toggles) are therefore SLVT, the threshold with the shortest time constant of
the kit, which the flow sets when it swaps the other flops for scan flops. The
reset synchronizers keep the thresholds that hold repair gives them.

10.5 Static IR drop
-------------------

Release 1.0 used 50.1 mW on the workload at SS, with static drops of 2.20% on
VDD and 1.28% on VSS (sign-off, run 18). Its standard cells took 17.8 mW
(sequential 9.9, combinational 1.6, clock 6.3), and its macros 32.3 mW, the
sum of the estimates of section 8 (10.2 mW) and the internal power of the
macros' Liberty (22.1 mW). At 1.3 GHz the dynamic power of the same activity
per cycle scales by 1.3/1.125 = 1.156, and the macro estimates become those of
section 8. The power that follows is given below.

===================================== ============== ==============
Part                                  1.125 GHz (mW) 1.3 GHz (mW)
===================================== ============== ==============
standard cells, all scaled by 1.156   17.8           20.6
macros, Liberty internal power        22.1           25.5
macros, estimates of section 8        10.2           11.9
total                                 50.1           58.0
===================================== ============== ==============

The drop of a fixed grid scales with its currents. The worst VDD point of
release 1.0 lies at the program store, whose estimate rises by 0.7/0.6 =
1.167, the largest factor of any part, so that factor bounds both rails. The
predicted drops are given below against the limit of 3% (18.9 mV).

====== =================== ===================== ==================
Rail   Release 1.0         1.3 GHz, x 1.167      With leakage at
                                                 the SLVT limit
====== =================== ===================== ==================
VDD    2.20% (13.9 mV)     2.57% (16.2 mV)       2.67% (16.8 mV)
VSS    1.28% (8.1 mV)      1.50% (9.5 mV)        1.56% (9.8 mV)
====== =================== ===================== ==================

The last column allows for the threshold plan of section 10.7. At SS an LVT
cell leaks about 7 times as much as its RVT twin and an SLVT cell about 43
times, from the kit's Liberty. The standard cells of release 1.0 leaked about
0.6 mW at SS (the flow's final power report). With 35% SLVT and the rest LVT
they would leak about 3.3 mW, 2.7 mW more, which brings the total to 60.7 mW,
1.21 times release 1.0. Both rails stay below 3% with at least 2.1 mV to spare.
The figures rest on the macro estimates and on typical SRAM views, so they are
estimates, and the sign-off measures the drop of the 1.3 GHz layout.

10.6 HBM3 timing registers
--------------------------

The timing registers hold cycles of clk_core, so software programs them for the
grade in use. Their reset values are cycles at 1.125 GHz. At 1.3 GHz they are
too short for the same device, and software must write the values of this
section before the first run, because a run at the reset values would fail good
rows and send repairs for them. The reset values stay as they are. They are
part of the register interface of both releases, and the block cannot tell its
grade from its pins. The table gives the time that each reset value
covers at 1.125 GHz, taken as the device figure, and the cycles that cover the
same time at 1.3 GHz, rounded up. REFI_PB is a longest interval and is rounded
down, from the typical HBM3 tREFI of 3.9 us shared by the 64 pairs (60.9 ns).
Widths are those of the register file and the sequencer.

=========== ================= ====== ========= ========== ========= ======== ===============
Field       Register, bits    Width  Largest   Time at    1.125 GHz 1.3 GHz  Largest time
                                     value     reset (ns) (reset)   (cycles) at 1.3 GHz
=========== ================= ====== ========= ========== ========= ======== ===============
tRCD        TIMING0 [5:0]     6      63        10.7       12        14       48.5 ns
tRP         TIMING0 [13:8]    6      63        10.7       12        14       48.5 ns
tRAS        TIMING0 [21:16]   6      63        24.9       28        33       48.5 ns
tWR         TIMING0 [29:24]   6      63        12.4       14        17       48.5 ns
tRTW        TIMING1 [5:0]     6      63        3.6        4         5        48.5 ns
tWTR        TIMING1 [13:8]    6      63        7.1        8         10       48.5 ns
tRRD        TIMING1 [21:16]   6      63        3.6        4         5        48.5 ns
tRFC        REFRESH [25:16]   10     1,023     160.0      180       208      786.9 ns
REFI_PB     REFRESH [15:0]    16     65,535    60.9       68        79       50.4 us
tRREFD      REFRESH [31:26]   6      63        none       0         stack    48.5 ns
=========== ================= ====== ========= ========== ========= ======== ===============

tRREFD has no device figure in this table. Its reset value keeps no spacing,
and software writes the stack's REFpb spacing from its data sheet, in cycles
rounded up, at either grade (Runnel-MBIST design review, row H3). The range
check accepts at most a third of REFI_PB, 22 at 1.125 GHz and 26 at 1.3 GHz,
against about 9 to 11 cycles for a spacing of 8 ns.

Every value fits its field with room to spare. The sequencer adds to the
fields in wider registers, so no sum overflows for any field value: tRCD + 2,
tRAS + 2 and tRRD + 2 in 7 bits (at most 65), tWR + tRP in 7 bits (at most
126), the activate lookahead max(tRCD, tRAS) + tRRD + 12 in 8 bits (at most
138), the tRFC timers in 10 bits and the interval counter in 16 bits. The
ranges of the interface document hold at 1.3 GHz: REFI_PB 79 is at least tRP
+ 3 = 17, and tRFC 208 is at most 16 x 79 = 1,264.

The timings below have no field. The table says how the block keeps each at
either grade.

=============== ====================================================================
Timing          How it is kept
=============== ====================================================================
tCCD            The column slot takes one command per cycle, and a cycle is the
                four beats of one burst (4 unit intervals), so the spacing
                follows the grade.
tFAW            Activates are at least max(3, tRRD + 2) cycles apart (interface
                document, section 5.3), so the first and fifth of any five
                activates are at least 4 x max(3, tRRD + 2) cycles apart,
                24 cycles (21.3 ns) at the reset values and 28 cycles
                (21.5 ns) with tRRD 5 at 1.3 GHz. A device with a longer tFAW
                needs tRRD of at least ceil(tFAW / 4) - 2 cycles.
tRTP            Not kept. A PRE waits only for tRAS and tWR (interface
                document, section 4.3), so it can follow the last RD of its bank
                by one cycle at either grade.
read latency    Not known to the block. Full read rate needs a round trip of at
                most 50 cycles (section 2.4), 44.4 ns at 1.125 GHz and 38.5 ns
                at 1.3 GHz, and every read must return within 240 cycles
                (213 ns and 185 ns). The die must check its PHY's round trip
                in cycles at the grade in use.
=============== ====================================================================

With the values of the 1.3 GHz column, the sweep of FIGURE pc_gbps keeps one
access per cycle by the throughput condition of the interface document
(section 5.4). With T = 64, K = 50 and G = 51, (B - 5)*T = 704 is at least
tRFC + G = 259, the row slot takes 3.8 of every 64 cycles, and B*T + tRP =
1,038 is below 23*REFI_PB = 1,817. With E = 77, W = 957 and X = 0, because
(B - 1)*V = 960 is above U + 4*d = 132, a refresh is sent at most
23*REFI_PB + W = 2,774 cycles (2.1 us) after it falls due, and a run
refreshes every pair when it lasts at least 87*REFI_PB + W = 7,830 cycles
(6.0 us). Both times are as at 1.125 GHz, and are given for tRREFD of 0 or 1.
A spacing adds tRREFD - 1 cycles to each (interface, section 4.2.2).

10.7 Threshold plan
-------------------

Release 1.0 is 88.0% RVT, 6.5% LVT and 5.6% SLVT by cell count, routed. At
1.3 GHz synthesis and repair use LVT and SLVT on any path that needs them,
with SLVT at most 35% of cells, the limit of section 8. Flops are mapped in
RVT, the first threshold in the flow's list, apart from the write lanes'
launch flops (section 7.2), and the clock tree keeps the SLVT buffers of its
own list. At SS an eight-gate path with its flop takes 397 ps in RVT, 292 ps
in LVT and 235 ps in SLVT (kit Liberty, one fanout each), so LVT gains about
27% and SLVT about 41% of a gate's delay. The 62 ps that the worst register
paths of release 1.0 miss at 769 ps are about a tenth of their logic delay,
which LVT on about 40% of the cells of such a path recovers.

The share is measured by ``make layout-figures`` on the layouts after the
clock tree and after routing. It counts every standard cell by the threshold
in its name (R, L or SL), leaves out tap, fill and decap cells and the macros,
gives the SLVT cells as a share of the rest, and fails when that share is
above 35%.
