Twelfth pass: the repaired receiver and host link, laid out with the release 1.2 flow
======================================================================================

The twelfth pass lays out the RTL with the receiver and host-link repairs (specification, section "RTL freeze",
last entries) with the flow of the eleventh pass and its two fixes: the ECO's buffer at SRAM inputs over their
transition limit (7d928be) and the scan stitching that keeps a synchronizer's stages in order (520934f). It began
as one ``make signoff NUM_CORES=8`` of 0ccac95 in a fresh clone with an empty build folder, on 2026-12-26 at
21:46. It stopped in global routing at 23:58, and the same build was restarted from global routing at 01:09 with
the fix below (f4020e3). The pass is therefore not one uninterrupted run.

Synthesis and placement
-----------------------

The repaired RTL synthesizes to 45,608 cells (yosys's count before placement, buffers included), against 43,622
for the eleventh pass's RTL. Placement, the tree and both scan-test hold stages finished at 22:12. In the scan order
written at placement (``scan_order.tsv``) every synchronizer's first stage, the host reset synchronizer's
among them, is followed by its own second stage, which the eleventh pass's crossing miss needed.

Stop in global routing
----------------------

Timing at global route, before any repair there, against the eleventh pass (flow's figures, ns)::

                                  setup WNS   hold WNS (slow)   hold WNS (fast)
    eleventh pass                   -0.546        -0.041            -0.111
    twelfth pass                    -1.046        -0.021            -0.117

After the slew, capacitance and setup repairs and the removal of one run of rebuffer cells, the stage reported::

    Timing after the rebuffer chains
    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow       -0.041      -0.04     -0.601     -32.32
    fast        3.425       0.00     -0.468    -123.92
    [INFO RSZ-0046] Found 1715 endpoints with hold violations.

The eleventh pass had 523 endpoints at -0.089 ns there. The hold repair then ran for about half an hour, and its
incremental routing stopped the stage::

    [ERROR GRT-0183] Net clknet_0_u_core.u_decoder.request_clk: heap underflow during 3D maze routing.

Cause
-----

We replayed the stage from the same database at the same thread count up to that point (same figures) and read
the worst hold path, u_core.u_requant.quant_b0[0] to u_core.u_matched_filter_b0.line[0] at -0.60 ns (slow). Its
capture clock takes 0.71 ns through clkbuf_2_0_1_core_clk_in, a sg13g2_buf_8 fed by a 0.31 pF net, where every
other buffer of the path takes 0.13 to 0.23 ns. That net (clknet_2_0_0_core_clk_in) joins two trunk buffers that
stand 295 um apart, one above and one below the macro row of u_ring0 and u_cand, close to the channel between
u_ring0 and u_sym1. Its guides ran round the west end of the row, 1,764 um counting each guide's longer side. A
legalization during the repairs had moved the lower buffer by 3.36 um, so the incremental router rerouted the net
in the congestion of that moment. The clock net on which the hold repair stopped had gone the same way (2,009 um of
guides for pins 410 um apart).

At the first global route neither net detours. The stage's new report, run at that point in the restart, lists 33
clock nets whose guides exceed twice their pins' half perimeter plus 200 um, the longest 1,411 um; neither of the two
nets above is among them.

Fix (f4020e3, ``flow/global_route.tcl``): every cell that drives a clock net is locked from the first global route
to the stage's save (2,712 cells here), so legalization cannot move it and its nets keep their first route. The
stage also reports the detoured clock nets at global route, after the rebuffer chains and at its end.

Restart
-------

The restarted stage read the same timing at its first global route, then locked 2,712 cells. After the same
repairs::

    Timing after the rebuffer chains
    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow        0.054       0.00     -0.159      -0.54
    fast        3.425       0.00     -0.117      -0.88
    Clock nets with detours after the rebuffer chains: 33
    [INFO RSZ-0046] Found 770 endpoints with hold violations.

The detour report lists the same 33 nets as at the first global route, with the same lengths, and the worst hold
endpoint is now an SRAM data input (u_core.u_nc0.u_macro/A_DIN[17]). No run of rebuffer cells was left to remove.
Against the eleventh pass at the same point (setup -0.054 ns, hold -0.089 ns on 523 endpoints) setup is better by
0.108 ns and hold worse by 0.070 ns on 247 more endpoints.

The rest of the stage then ran as in the eleventh pass. It saved the global route at 03:18 with these figures
(flow's estimate from the guides, ns)::

                                        setup WNS   hold WNS (slow)   hold WNS (fast)
    eleventh pass, end of the stage       +0.144        +0.217            +0.116
    twelfth pass, end of the stage        +0.100        +0.181            +0.067

Design area 1,950,027 um2 (55% of the core, the tool's own measure). No antenna violation was left, and the same 33
clock nets detour as at the first global route. Detailed routing began at 03:18; that session's end stopped it.

Routing, ECO rounds and sign-off
--------------------------------

The next session went on with ``make signoff NUM_CORES=8`` in the same build from 05:38 on 2026-12-27, with the
clone pulled to 14308a7, which changes records only. The stages are stamped by content, so the run began at
detailed routing. Detailed routing ended with no violation. By then the RTL had been mended again (the channel
bank's match and restart rules, thirteenth pass), so this pass serves as a check of the flow's later stages on
the RTL before that mend.

Each ECO round reads sign-off's extraction of the round before (ns, slow; hold at slow and fast)::

    round   before: setup   hold          after the clock edits: setup   hold
    eco     -0.323          0.096 0.019   -0.145                          0.036 -0.030
    eco2    +0.004          0.286 0.095   +0.098                          0.286 0.095
    eco3    +0.161          0.286 0.102   +0.161                          0.286 0.102

The first round isolated 17 of 18 slow register clock pins and delayed 72 registers with 137 skew buffers, the
second delayed 3, and the third put repeaters on eight detoured clock nets. Sign-off of eco3 (``make signoff``'s
recorded run) gave ``SIGNOFF FAIL``, 25 checks passed and three failed::

    PASS  slack        84 of 84 items passed
    FAIL  crossings    16 of 18 items passed
    FAIL  electrical   31 of 37 items passed
    FAIL  clocks       24 of 26 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed

Setup is +0.162 ns (func and bist, slow) and hold +0.072 ns (fast). Core power is 45.97 mW of 79.05 mW, logic cells
34,448, DRC and router violations 0. The eleventh pass's two misses did not recur: no SRAM pin is over its limit,
and no scan chain leaves a synchronizer's first stage.

- crossings: u_core.u_host_rx.u_write_sync.d[1] (host_clk) to u_write_sync.stage1[1] (core_clk) has no entry. Since
  the byte FIFO's write pointer is held in Gray code alone, synthesis names one of its registers after the
  synchronizer input that it drives. Fix (bac9a97): the sign-off configuration lists that name with the FIFO
  pointers.
- electrical: nine pins at 3.05 to 3.33 ns against 2.51 ns at slow in every mode, and 327 fF against 300 fF on
  ``_60029_/Y`` in the shift and capture modes. Both nets are in the host link's new reset logic: a sg13g2_nand3_1
  drives 500 um into the o21ai cells that form link_rst_n and host_side_rst_n, and a sg13g2_nand2_1 net that is
  constant in function feeds four of them. Every ECO round listed the slew in its own report, and repair_design left
  it, since it can neither size those cells up nor rebuffer a routed net. Fix (bac9a97): the ECO buffers any net
  still over its slew or capacitance limit beside its standard-cell driver, judged with test_mode free. Run on this
  pass's second-round database with its sign-off SPEF, the step picks exactly these two nets.
- clocks: port skew in the shift and capture modes at slow, 1.517 ns against 1.5 ns (3% of the 50 ns shift
  period), at u_core.u_switch_reset_sync.hold2 (4.026 ns against a mean of 2.510 ns); seven registers are over. In
  scan test the host side's registers are clocked from core_clk through u_core.u_host_clock.u_test_mux. They
  reach 3.93 to 4.03 ns here against 3.60 to 3.63 ns on the eleventh pass (mean 2.508 ns there). The
  multiplexer's core_clk input hangs on clock_slew_net_107, which the tree stage's slew repair left to a
  sg13g2_buf_4 driving four loads over 1,036 um of routed wire (0.366 to 0.423 ns of slew at slow in the ECO
  rounds, 0.392 ns after the third round's repeater on it), and the first round's buffers at slow clock pins add
  about 0.09 ns to the registers it isolated. A sibling
  buffer beside the leaf buffer, which would add no stage, was tried on the routed base: every leaf buffer's input
  net here already drives eight loads, the Liberty's fanout limit, so it never applied and was not kept. No fix is
  in the tree yet.

Own checks
----------

``make own-checks`` ran after sign-off in the same make, on eco3:

=============================== ======================================== =====================================
check                           twelfth pass                             eleventh pass
=============================== ======================================== =====================================
IR at 1.25 x, sustained         5.34 / 4.91 mV; FAIL: VDD rail by stacks  4.42 / 4.45 mV; rail by stacks 35.4 /
                                74.6% (limit 70%), VSS 51.5%              37.7%
IR at 1.25 x, BIST              2.47 / 3.15 mV, rail by stacks 14.9 /     pass
                                20.5%, pass
clock-path transition           FAIL at slow in every mode: 4 pins at     0.151 ns worst at slow
                                0.231 to 0.233 ns (limit 0.230 ns)
four-state, scan shift, layers  pass                                      pass
memory BIST, final netlist      pass on all nine macros                   pass
=============================== ======================================== =====================================

- IR: the VDD rail at y = 952.56 um between the via stacks at x = 1,020 and 1,100 um carries 0.746 mA/um (stacks
  of 0.275 and 0.135 mA). The row holds about fifty xor, xnor and nand cells of the matched filter's adder tree
  and a leaf clock buffer, packed more densely than on the eleventh pass, whose worst rail segment was under half
  this. The RTL of the matched filter did not change, so the placement makes the difference.
- Clock-path transition: the four pins are the output of clock_slew_buf_107 (the sg13g2_buf_4 that also feeds the
  host clock's test multiplexer, see clocks above) and three loads of it and of the third round's repeater,
  among them the test multiplexer of the report FIFO's port-B clock.

The weak clock-slew buffer is behind both the port-skew miss and this one. The ECO now gives a weak copy that the
tree stage's slew repair made of a leaf buffer (named clock_slew_buf_*, sg13g2_buf_4 or smaller) the master
sg13g2_buf_8 when its net is over the ECO's clock slew target, and its clock patch carries the resize to the
scan-test session. In a session on this pass's routed base with sign-off's SPEF, that resize took
clock_slew_buf_107's output from 0.346 to 0.177 ns and the host clock multiplexer's input from 0.366 to 0.215 ns
at slow (a sg13g2_buf_16 gave 0.099 and 0.157 ns). It has not been run through a round and a sign-off. The IR hot
spot has no fix and depends on the placement of the next pass.


Other checks on the RTL of this pass
------------------------------------

- The bench from Verilator's random initial values (``VERILATOR_EXTRA="--x-initial unique"``,
  ``RUN_EXTRA="+verilator+rand+reset+2 +verilator+seed+N"``) passed all eleven runs for seeds 7, 11 and 23, and
  from all ones (``+verilator+rand+reset+1``), on the RTL of 54f59b3, which this pass lays out.
- Sign-off's design, bench, coverage and mutant checks on the RTL with the bench scene ``replace_busy`` (21dbfa4):
  all pass, mutants 26 of 30 and 18 of 20, lines 99.27%, branches 98.81%.
