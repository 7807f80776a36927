============================
Runnel-MBIST specification
============================

Runnel-MBIST is the test and repair engine of one HBM3 channel on the HBM logic
die. It runs a programmed march algorithm on both pseudo-channels at once,
writes and reads one 144-bit word per pseudo-channel per clk_core cycle through
the channel PHY, compares every returned word with regenerated expected data,
logs the failing words, gives every failing row a spare row and streams the
repairs to the fuse controller of the die. The block is implemented in ASAP7 at
1.125 GHz as one flat hardened block, ``runnel_mbist``, which the die places
sixteen times. What can be seen at its ports and registers is given in the
Runnel-MBIST interface document, which this document does not repeat.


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

Each pseudo-channel sustains one 144-bit access per cycle, which is 162 Gb/s
and matches 36 pins at 4.5 Gb/s. The datapath of pseudo-channel L is lane L.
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

The SRAMs, clock gates and synchronizers sit behind wrappers: sram_64x28,
sram_256x64, sram_256x32, clock_gate (ICG, SE tied to scan_en), sync_2ff and
reset_domain. Inside each SRAM wrapper the macro instance is u_macro.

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

The FIFO has no back-pressure, so its depth D must cover the time from the write
of an entry to its read at every rclk phase. In clk_core cycles of 888 ps, the
word is captured one rclk edge after the PHY launches it and written into its
entry on the next rclk edge, which also advances the Johnson-coded write
pointer. The pointer then reaches the first synchronizer flop within one cycle,
or two when that flop resolves late, passes the second flop in one more cycle,
and the entry is read into the received-word register one cycle after that. An
entry is therefore read at most 4 cycles after its write, and it is overwritten
D cycles after its write at the earliest. Depth 4 leaves no margin at the worst
phase, depth 6 leaves two cycles (1.78 ns) for jitter and phase drift, and
depth 8 leaves four (3.55 ns). A Johnson pointer of D/2 bits changes one bit per
step only for an even depth, so 5 and 7 are not allowed.

RX_FIFO_DEPTH is 8, the allowed value that covers the crossing and whose
synthesized total comes nearest the planned 48,000 cells. The first synthesis
gave 43,740 cells at depth 6. With the sequencer as built, the total is about
48,100 cells at depth 8 and about 47,200 at depth 6, because each entry costs
about 220 cells per lane. Depth 8 also has the most margin on the crossing.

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

With 64 entries, full rate holds for R up to 64 - 14 = 50 cycles (44 ns). A
longer round trip lowers the read rate but loses no word. The drain of 255
cycles after a reset covers any round trip below 240 cycles.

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
one cycle each, come to at most max(tRCD, tRAS) + tRRD + 12. A row-fast sweep
can then keep enough rows opening ahead to reach its rate, while a column-fast
sweep does not open banks long before their turn, where they would hold off the
refresh of those banks.

Refreshes are counted as they fall due and never dropped within a run. Release
1.1 sends each one to a pair chosen by round, bank state and release (interface
document, section 4.2), and goes in as a functional ECO on the released layout,
so the frozen RTL keeps the pair-order rule of release 1.0. The choice needs,
beside the outstanding count, these states:

- an owed bit per pair, all set again when the last one clears,
- a recent bit per pair and a tRFC timer per bank index, which every REFpb to
  the bank index reloads and whose expiry clears the recent bits of its four
  pairs,
- a closing age per bank index, saturating at 4, cleared by its own PRE, RDA or
  WRA and advanced by those of the other bank indexes, and a bit that marks a
  bank index activated since the PREA,
- the closed state of each bank index, from the bank timers already kept for
  activates.

The eligible bits of the 64 pairs feed a priority encoder that picks the
lowest pair, and the REFpb takes the row slot of section 4.4 of the interface
document. The only refresh term in the activate decision is the recent bit of
the candidate's pair.

The release window is what keeps a column-fast sweep at its rate. A refresh
goes only to a bank index that the sweep left fewer than four closings ago, so
its tRFC is over before the sweep comes back, by the margin (B - 5)*T -
tRFC - G that the interface document derives in section 5.4. Any order within a
round is allowed, so a sweep that meets the pairs in another order than the
pair index, going down, over several SIDs, or with the SID changing fast, finds
no refresh in front of it. The rule of release 1.0 let the refresh of an idle
bank go just ahead of the sweep and then held the sweep behind the refresh
wave, which locked those sweeps at 152 to 157 Gb/s (Runnel-MBIST design review,
rows V1 and V2). The limit of 24 outstanding refreshes stays as the bound on
lateness. At the limit the release is dropped and any owed pair that is closed
and not recent is taken, so the wait is one row visit and the recent time of a
pair at the most.

Two weak points remain. In the first lap of a run the bank indexes ahead of the
sweep have not been activated and count as released, so refreshes go just in
front of the sweep until it has opened every bank index once. A pair stays
recent for up to 4*tRFC - 3 cycles when the other SIDs of its bank index are
refreshed one after another, each within tRFC of the one before.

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

The clocks are listed below. Their names are fixed.

=========== ======================== ====================== ===========================================
Clock       Source                   Period                 Clocks
=========== ======================== ====================== ===========================================
clk_core    input port, east edge,   888 ps                 all logic not named below
            mid-height
rclk0/1     input ports, west edge,  888 ps, unknown phase  capture flops, FIFO entries, write pointer
            centre of each lane
wclk0/1     output ports             888 ps, generated      nothing inside, forwarded with the lane
                                     from clk_core
pclk        input port, east edge    10 ns                  APB bridge, pclk side
=========== ======================== ====================== ===========================================

clk_core and rclk0/1 are held to at most 80 ps of skew and 350 ps of insertion,
at the slow and the fast corner. Timing holds at SS, 0.63 V, 100 C with 5% OCV,
and at FF. The uncertainty is 27 ps for setup and 8 ps for hold on every clock.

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
  Johnson code (4 bits at depth 8) and passes a two-flop synchronizer, and the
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
can become an SDFH scan flop. The asynchronous output of the clk_core
synchronizer has one use only. It gates fuse_valid, so that fuse_valid falls
with rst_core_n and not a few edges later, and the streamer takes the record
handshake through the same gate, so that a record refused by the reset is not
marked as sent. Each reset pin also has a reset_domain in the other APB domain
(rst_core_n in pclk, presetn in clk_core), which tells that half of the APB
handshake that the other half is in reset. With test_mode at 1 the outputs of
every reset_domain follow the reset pin, except the copy of the asynchronous
output that the streamer's handshake reads, so that the raw reset never reaches
a flop other than the synchronizer's.

5.2 Minimum lengths
-------------------

A reset asserted asynchronously reaches the flops of a domain on the third edge
of that domain's clock: the first and second edges load the two pipeline flops
and the third resets the logic. The lengths below are counted in the slowest
clock that each reset must clear.

=========== ============================================================ ================
Reset       Must clear                                                   Minimum
=========== ============================================================ ================
rst_core_n  clk_core and rclk logic (3 edges, 2.7 ns), and the pclk      8 pclk (80 ns)
            side, which must see the core reset through its own
            reset_domain and end any transfer (3 pclk edges, plus one
            for the phase of the pin)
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
place. fuse_valid falls at once. FUSE_ENABLE resets to 0, so random map contents
at power-up are never streamed before software has cleared the maps.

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

The floorplan step sets the outline again from each synthesis, with the same
rule. The RTL was frozen at run 7 and changed once since, in the refresh
schedule (run 17). Release 1.1 changes the refresh choice again by a
functional ECO on the released layout, outside these figures (run 19). The
synthesized netlist of the frozen RTL gives the figures below, taken from the
floorplan log, with areas from the kit's LEF.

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
pins. The complete list is flow/pin_order.csv, which flow/pin_order.tcl
writes. The east edge carries, from south to north: scan_in[i] and
scan_out[i] in pairs for i = 0 to 7, scan_en, test_mode, fuse_ready,
fuse_valid, fuse_data[31:0], rst_core_n, clk_core, pclk, presetn, apb_psel,
apb_penable, apb_pwrite, apb_pready, apb_pslverr, apb_paddr[15:0], and
apb_pwdata[i] and apb_prdata[i] in pairs for i = 0 to 31. clk_core is placed at mid-height, and the pins on either side
of it are spread evenly over their half.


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
below 5 ps to the drive and threshold that gives it the most margin at SS and
FF. Sizing every output to the middle changed so many wires that the
rerouted result was worse (run 16). The lane skew report of the project gives
the measured figures at both corners.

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
about 290 ps with derate, within a budget of 888 - 60 - 27 - t_setup, about
790 ps, before the rclk insertion is even counted.


8 Power
=======

The supply is one VDD and one VSS. Followpins run on M1 and M2, straps on M5
and M6, and the block supply pins are M7 straps. The die grid above is taken as
M8 straps, and each rail is fed where those cross the block's M7 straps, at the
pitch given in the integration notes. Static drop is at most 3% on each rail
(18.9 mV at 0.63 V).

The macro powers below are estimates, and the standard-cell power comes from the
activity of the workload run.

================= ======= ============ ===========
Macro             Count   Each (mW)    Total (mW)
================= ======= ============ ===========
fakeram_256x64    4       1.8          7.2
fakeram7_256x32   2       1.2          2.4
fakeram7_64x28    1       0.6          0.6
total                                  10.2
================= ======= ============ ===========

SLVT cells are at most 35% of all cells. They are used for the write lanes
(section 7.2) and for paths that miss timing in RVT.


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
chains. Every clock gate is an ICG whose SE pin is scan_en. A scan shift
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
