===================================================
Run 6: clock trees, routing and a whole sign-off
===================================================

The placement of run 3 was taken through the clock tree, routing, fill and
GDS, and the write-lane clock structure was worked out over fourteen layout
trials. The last of them had one whole sign-off run (36 minutes, eight
threads).

The write window decided the clock structure. Each trial's worst write-lane
slack against its forwarded clock, from the layout tool at SS and FF:

=============================================== =============== ==============
Write-lane clock structure                      Setup SS / FF   Hold SS / FF
=============================================== =============== ==============
stock tree                                      -12.4 / -10.5   -17.6 / met
one SLVT spine driver per lane, nothing below   -59.1 / -41.6   +49.2 / +39.5
same, delay cell behind the forwarding gate     -6.3 / -12.2    -4.5 / +9.0
driver with four segment buffers                +9.9 / +11.2    -13.0 / +6.5
driver with eight segment buffers (flow run 14) +2.1 / +4.2     +5.2 / +15.7
=============================================== =============== ==============

One driver for the 105 um column spread the flops' clocks by 19 to 22 ps
over the wire, against the 15 ps the specification assumed, and broke the
clock slew limit (135 ps at TT); wider wires changed nothing, because the
router tapers the net. With eight SLVT segment buffers below the driver the
flops agree within 3.5 ps. The data window is about 15 ps, not 26, because
the flop, inverter and port buffer rise and fall at different speeds, so the
margin is 2 to 3 ps at SS. This departs from the specification's clock tree
section and stays open.

The whole sign-off of flow run 14 gave SIGNOFF FAIL with three checks that
fail on their own:

    crossings  reset/rst_core_n: stage 1 of 2 (u_fuse.lane0_req) must feed one flip-flop of its own clock
    clocks     slew/func/TT: 73.598 ps (at most 60), u_seq.run_address_high[22]/CLK; 90 of 14453 pins over
    record     runs/signoff.csv has no row for runnel_mbist

Every other check passed: setup +1.7 ps (func, SS), +3.4 (TT), +4.0 (FF);
hold +5.6 (SS), +12.3 (TT), +5.3 (FF); shift setup +37.9 ps and hold +5.8 ps;
clock skew 46.9 ps, port skew 10.3 ps; router violations 0, DRC 0, LVS and
routing clean; power 51.6 mW (macros 32.3 mW); IR drop 2.33% with every M7
pin as a supply; 57,079 placed cells at 55.6% utilization.

The clock slew miss comes from the SRAM clock pins (25 fF each) hung on
register leaf nets; each SRAM now gets its own buffer, and a partial sign-off
(slack, clocks, electrical) of the changed layout passes, with setup +2.0 ps
and hold +3.3 ps. The whole run has not been repeated. The crossing miss is
in the RTL of the fuse streamer. The placement of this run predates the fix
of run 5, so the clock tree and routing are to be run again on it.
