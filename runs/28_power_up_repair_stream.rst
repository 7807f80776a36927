=============================================
Run 28: repair stream at power-up
=============================================

Release 3.1 takes fuse_valid straight from the streamer's valid flop, which
the core reset clears only through the reset pipeline: reset_early at the
second clk_core edge of the reset (E2), the rest of the core logic at the
edge after. That keeps a record taken at E1 or E2 from being sent twice
(run 27, row K1). At power-up every flop starts at an unknown value, so
fuse_valid and fuse_data are unknown at E1 and E2 of the first core reset,
and a fuse controller that holds fuse_ready at 1 from its own reset can take
a record made of whatever the streamer's registers hold. Release 3.0 held
fuse_valid at 0 from the assertion through the asynchronous output of the
reset synchronizer. The documents of release 3.1 did not state this.

Run
===

A copy of the four-state reset bench (``tb/gate/reset_x_tb.sv``) with one
added block that prints fuse_valid and fuse_data at each of the first four
rising edges of clk_core was run on the routed netlist of run 27 (the copy
of ``6_final.v`` in run 27's build, byte-equal to the one that ``make
final`` gives on commit fd7b0e0), with the same simulator options as ``make
reset-x``. rst_core_n is low from time 0 and fuse_ready is tied to 0. The
copy was not kept. ``make reset-x`` ran on the same netlist and passed as in
run 27.

::

  1 ps, start: unknown bits fuse_valid 1, wr_cmd 48, wclk 0, apb_pready and apb_pslverr 2
  PROBE 444 ps, clk_core edge 1: rst_core_n 0 fuse_valid x fuse_data 8Xxxxxxx (unknown bits 25)
  PROBE 1332 ps, clk_core edge 2: rst_core_n 0 fuse_valid x fuse_data 8Xxxxxxx (unknown bits 25)
  PROBE 2220 ps, clk_core edge 3: rst_core_n 0 fuse_valid 0 fuse_data 8Xxxxxxx (unknown bits 25)
  PROBE 3108 ps, clk_core edge 4: rst_core_n 0 fuse_valid 0 fuse_data 80000000 (unknown bits 0)
  RESET X PASS: control outputs known from their documented cycles on

fuse_valid is unknown at E1 and E2 and 0 from E3 on, as the reset bench's
table gives. fuse_data stays unknown one edge longer, which the interface
allows, because fuse_data is meaningful only while fuse_valid is 1.

Fix
===

The RTL stays as it is. Without a power-on reset, which the block does not
have, a valid flop cleared through the reset pipeline cannot be known before
E2, and an asynchronous fall of fuse_valid is what release 3.1 removed. The
documents now state the limit as a rule on the integration: the fuse
controller takes no record at the first two clk_core edges of the power-up
reset (fuse_ready held at 0, or the controller held in reset).

======================= ============================================================
Document                Change
======================= ============================================================
interface 2             the rule in the list of assumptions
interface 7.7           fuse_valid unknown from power-up until the first core reset
interface 11.2          the power-up case of E1 and E2; a record taken at E1 or E2
                        is marked sent when it was offered before the assertion
interface 12            the same condition in the core reset row
specification 5.1, 5.3  the rule, and the maps are never streamed before they are
                        cleared only when the fuse controller keeps it
integration 6           the condition of interface 11.2; step 1 holds fuse_ready at
                        0, or the fuse controller in reset, for two clk_core edges
integration 10.2        the difference from release 3.0 at power-up
design review R1        the rule beside the fix, and the reset bench as coverage
======================= ============================================================

Not run
=======

No layout, sign-off or testbench run was made for this change beyond the
two reset bench runs above, and no test was added. The block cannot check the rule, and no test of the project
meets the case: the testbench's fuse controller takes a record only when
fuse_valid is 1, and the reset bench ties fuse_ready to 0. A two-state
simulation with random start values, which would show a record taken at E1,
was not run here.
