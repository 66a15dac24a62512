ECO stage on the sixth pass
===========================

The ECO stage (``flow/eco.tcl``) patches the routed database of the base variant into the eco variant. It reads
sign-off's own SPEF of the base for each corner, repairs on those parasitics, legalizes only the cells it added or
changed, takes the wires off the nets they touch and routes those nets again. On the sixth pass it took setup
from -0.223 ns to -0.128 ns at sign-off, but left a new slew miss and kept the scan-test hold miss of the base.
This record covers the stage as it now stands, run on the sixth pass's final database.

Slew on u_cand's BIST address
-----------------------------

Sign-off's lines on the sixth pass's eco variant::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_cand.u_macro/A_BIST_ADDR[3] 1.718 ns (at most 0.5952)
    fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_core.u_cand.u_macro/A_BIST_ADDR[3] 0.5923 ns (at most 0.38)

The net runs from the BIST controller's address register through a string of repeaters to ``u_cand`` and on to a
further repeater (``wire9779``) for another macro. Its last leg spans 1,040 um (half perimeter).

=========================== ================================ =================================
                            base                             sixth-pass ECO
=========================== ================================ =================================
driver of the last leg      ``wire15775``, sg13g2_buf_8      ``wire17373``, sg13g2_buf_1 (new)
wire capacitance at slow    0.28 pF                          0.18 pF (routed again)
slew at A_BIST_ADDR[3]      0.45 ns at slow, 0.29 ns at fast 1.72 ns at slow, 0.59 ns at fast
=========================== ================================ =================================

The new route is not longer. The ECO's ``repair_design`` put a repeater 40 um after ``wire15775`` and sized it as
sg13g2_buf_1, which then drove the whole 1,040 um leg. The tool's lines at that step::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0035] Found 2 fanout violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 3 buffers in 4 nets.

The resizer had no parasitics source in that session. The SPEF covers every net that exists when it is read, but a
net that an edit makes has no parasitics at all, and the kit has no wire load model, so the new leg was timed with
its pin loads alone and the smallest buffer passed. We reproduced this on the base with the same commands and
found the same three cells (two fanout buffers and ``wire17373``, all sg13g2_buf_1). With a placement estimate
read before the SPEF, the same ``repair_design`` chose sg13g2_buf_8 for ``wire17373`` and timed the new leg with
0.17 pF of wire.

The two fanout violations are counts of nine against the constraints' eight, and each includes antenna diodes that
the routing stage added. Sign-off does not flag them.

Fix
~~~

- The stage repairs setup first, by sizing and pin swaps on the SPEF alone, since a resized cell keeps its nets'
  extracted parasitics.
- It then reads the placement estimate and the SPEF again over it, so that every routed net keeps its extracted
  parasitics and every net that a later edit makes is estimated. ``repair_design``, the macro-output buffers and
  hold repair follow, and a second sizing pass wins back the setup that their buffers cost.
- Fill is removed before any parasitics are read. With the estimate in place, fill removed later leaves nets that
  the estimator still holds as stale, and ``repair_design`` stops with ``[ERROR EST-0104] inconsistent parasitics
  state``.

After the fix ``wire17373`` is a sg13g2_buf_8. Sign-off reads 0.22 pF on the leg and 0.18 ns at the pin at fast
(limit 0.38 ns), and the path keeps 4.73 ns of setup slack.

Scan-test hold
--------------

The base misses hold in shift and capture at slow by -0.275 ns on 10 endpoints, from ``hi_data[4]`` and its
neighbours into the scan inputs of ``u_matched_filter_b1``'s delay line (``line[1285]`` and on). The path, from
sign-off's report::

    2.0000    2.0000 ^ input external delay
    0.1139    2.1139 ^ u_pad_hi_data_4/p2c (sg13g2_IOPadIn)
    0.1794    2.2933 ^ hold15238/X (sg13g2_buf_4)
    0.1510    2.4443 ^ wire15984/X (sg13g2_buf_8)
    0.0154    2.4597 ^ u_core.u_matched_filter_b1.line[1285]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
              2.9422 ^ u_core.u_matched_filter_b1.line[1285]$_DFF_PN0_/CLK   clock network delay
    -0.2751   slack (VIOLATED)

The slow corner is the worst for this path because only the clock side scales with the corner. The tester's 2.0 ns
input delay is fixed, and the data adds 0.46 ns from the pad. The capture clock runs from the core_clk pad (0.27 ns,
driven with the constraints' 0.5 ns edge) through nine levels of the core tree to 1.75 ns, then through the delay
line's clock gate (0.23 ns) and seven levels of its gated tree, 2.94 ns in all at slow against about 1.2 ns at fast.
The delay line is on core_clk itself, so no test clock multiplexer is on this clock path. At fast the 2.0 ns input
delay alone covers the clock, and the same endpoints pass by 0.008 ns and more.

The ECO now repairs scan-test hold on the routed database. A second SDC mode in one OpenROAD session did not work:
``read_sdc -mode test`` replaced the function constraints (the function scenes then reported no paths), and scenes
defined after the parasitics set-up crash the estimator (``EstimateParasitics::setLayerRC`` and
``MakeWireParasitics::makeRouteParasitics`` index past their per-scene tables). The stage therefore starts a session
of its own on the same database with ``constraints/brx_chip_test.sdc`` and sign-off's SPEF at both corners. It
repairs hold with ``TEST_HOLD_SLACK_MARGIN`` and writes each buffer as a line of a patch (master, name, place, input
net, output net, final loads). The main session applies the patch as database edits once the router follows
changes, so that its nets are routed with the others.

The tester's inputs keep the constraints' 2.0 ns. The flow's scan-test hold stage times them 0.5 ns earlier
(``TEST_HOLD_INPUT_MARGIN``) for the drift from placement estimates to sign-off, which the extracted parasitics no
longer have.

Capacitance on u_ring0's A_DOUT[62]
-----------------------------------

``u_ring0`` (256x64) lies with its data pins along its south edge at y 1,240.6 um, from x 390.8 um (bit 0) to
1,153.8 um (bit 63). Its 64 read registers (``rdata[*]``, each a flip-flop with an enable multiplexer) were placed in
a cluster below the macro's 40 um halo, between about x 740 and 980 um, where their fan-out pulls them. The end bits
therefore run 150 to 400 um back along the edge. The routing stage's ``repair_design`` buffered most of them (bits
0, 1, 61 and 63 have repeaters), but not bit 62:

============ ================== ====================================== =========================================
bit          pin (um)           first load (um)                        on the sixth pass
============ ================== ====================================== =========================================
A_DOUT[61]   (1131.3, 1240.6)   ``wire9179`` buf_4 (1093.9, 1171.8)    buffered
A_DOUT[62]   (1142.5, 1240.6)   ``_63163_`` mux2 (949.4, 1175.6)       255 um, 0.07 pF of wire, 68 fF at slow
A_DOUT[63]   (1153.8, 1240.6)   ``wire15931`` buf_2 (1133.3, 1186.9)   buffered
============ ================== ====================================== =========================================

The Liberty limit on the pin is 64 fF. The routing stage repairs with a 25% margin on global-route parasitics, so
it saw less than 48 fF on this net, while extraction gives 66 to 68 fF. ``repair_design`` cannot size a macro and
did not buffer this two-pin net on the routed database either.

The ECO now buffers every SRAM output that is over its capacitance limit after ``repair_design``: a sg13g2_buf_4 is
placed at the pin and legalized with the other new cells.

We propose the fix at its source in the routing stage: a tighter target of the flow's own for the SRAM data outputs
in ``flow_electrical_limits``, for example ``set_max_capacitance 0.045`` on the output pins of the nine macros (70%
of the Liberty limit). The global-route repair would then buffer every read-data bit whose register sits more than
about 150 um along the edge. Placing the read registers along the pins instead would need a region per macro at
placement.

Rounds
------

Each round starts from the sixth pass's ``6_final.odb`` with sign-off's SPEF of it, and is judged by ``signoff run
... --only timing`` on its own eco variant. The sixth-pass line is the ECO as it stood (sign-off of the sixth pass's
eco variant).

============ ============================================ ============ ============ =============== ============
round        stage as run                                 setup (ns)   hold (ns)    electrical      result
============ ============================================ ============ ============ =============== ============
base         no ECO                                       -0.223       -0.275       cap 68 fF       reference
sixth pass   SPEF only, no parasitics source              -0.128       -0.277       slew 1.718 ns   new miss
1, first try estimate before SPEF, fill removed after it  none         none         none            EST-0104
1            estimate before SPEF, one sizing pass        -0.038       none         none            not saved
2            sizing on SPEF, then estimate and SPEF,      -0.079       +0.060       clean           kept
             scan-test session, macro-output buffer
============ ============================================ ============ ============ =============== ============

The base's electrical miss is u_ring0's A_DOUT[62] (68 fF at slow, and 66.38 fF in sign-off's report of the sixth
pass's eco variant). Round 1's setup figure is the flow's view after setup repair, with the estimate on every
resized cell's nets. In the same view the sixth pass reached +0.064 ns and round 2 +0.001 ns.

Round 1 routed completely (three detailed routes, two of them for one antenna violation each) but stopped before
saving: its script was edited while it ran, and OpenROAD reads a script as it goes. It was not run again, because
round 2, started beside it, already covered the same fix with setup repaired on the SPEF.

Round 2 in detail, from sign-off (worst slack of each mode at each corner):

========== ============= ============= ============= ============= ============= =============
mode       setup slow    hold slow     setup typ     hold typ      setup fast    hold fast
========== ============= ============= ============= ============= ============= =============
func       -0.079        0.229         2.581         0.127         3.536         0.060
shift      20.719        0.229         22.082        0.127         22.879        0.060
capture    20.719        0.229         22.082        0.127         22.879        0.060
bist       -0.079        0.229         1.654         0.127         2.162         0.060
========== ============= ============= ============= ============= ============= =============

- Setup misses on 2 endpoints by 0.135 ns in all, from ``u_loop_filter.result_load_frequency`` into
  ``g_channel[2]``'s ``frequency[19]``. The sixth pass's ECO missed on 3 endpoints (0.248 ns in all).
- The scan-test session found 71 endpoints under its margin and added 36 delay cells. The worst path now has
  ``hold17373`` (0.58 ns) right after the ``hi_data[4]`` pad.
- The ECO's own counts: 42 cells added (36 scan-test hold, 3 from ``repair_design``, 1 macro-output buffer, 2
  function hold), 45 resized or moved, 186 nets touched and 144 wires taken off. Detailed routing ended with no
  violation after one pass, with no antenna violation.
- Electrical: every Liberty and SDC item passes. Sign-off's only electrical failure is the pending row, which no
  longer covers a miss. ``A_DOUT[62]`` now drives 20 fF to ``macro_output_buffer_017376``, placed at (1213.0,
  1251.2) um, and its path keeps 0.73 ns of setup slack.
- Clocks: the two typical-corner clock pins at 168.66 ps stand as on the base.
- Placement, antenna and equivalence pass on the eco variant. Routing reads no open, short or rule violation. Its
  top-layer item, pending on the base for the bond pads on TopMetal2, was not reported in our runs of the check
  alone, with or without the eco variant's GDS, although the bond pads are drawn as on the base. A complete run
  must settle that row.

What was not run
----------------

- The eco variant's GDS was built (seal ring and fill as on the base), but DRC and LVS were not run on it. Power,
  IR, gate-level simulation and the project's own checks (scan shift, clock slew, four-state) were not run either.
- Sign-off now reads nothing under the pending rows for electrical, and the slack row still describes the base's
  hold miss. Both rows follow the variant that is signed off.

Clock edits and a second round (eighth pass)
--------------------------------------------

The seventh pass's ECO reached -0.023 ns in its own view, by sizing on the base's extraction, and sign-off then
read -0.257 ns: the 400 nets that it routed again were extracted afresh, and nets whose pins it swapped lost their
annotation in its view (``STA-1651``, "not connected to net"). The clock gates of the decoder's and bank's request
clocks drove their long wires directly (0.655 ns at slow). The stage now does, in each round:

- Clock-path slew: every clock net over ``ECO_CLOCK_SLEW_TARGET`` (0.2 ns at slow on sign-off's SPEF) that a clock
  gate, multiplexer or pad drives gets a sg13g2_buf_8 beside its driver. The buffer takes the driver's net, so that
  the net keeps its extracted wire, and the driver gets a short new net. Nets behind buffers are left as they are
  and listed.
- Useful skew: each register that captures a path under ``ECO_SKEW_TARGET`` (+0.2 ns; +0.1 ns in the trials) gets a chain of sg13g2_buf_2
  on its clock pin, as long as its shortfall asks for at about 0.09 ns a buffer, at most five a round, while the
  paths that it launches, and the hold of its failing data pin in function and in scan test, keep 0.2 ns. A session
  with the scan-test constraints reports the scan-test hold of every endpoint before the edits. Registers on a path
  to or from a port are left alone. Two rounds.
- The scan-test session applies these clock edits (``5_3_eco_clock.tcl``) before its hold repair, so that its hold
  buffers follow the new clock arrivals.

``make signoff`` runs the stage twice: ``eco`` on sign-off's extraction of the base, and ``eco2`` on sign-off's
extraction of ``eco`` (``build/signoff_eco``), and signs off ``eco2``.

Trials on the seventh pass's base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial ran ``make eco`` (or the stage alone) in a clone whose build held the seventh pass's base and its
sign-off extraction, at 6 threads. Figures are at slow, in the stage's own view unless marked as sign-off's.

======================== ============================================= =============================================
trial                    what it showed                                outcome
======================== ============================================= =============================================
skew alone, offline      one sg13g2_buf_2 a round for three rounds:    chains sized to the shortfall instead
                         -0.92 to -0.65 ns; chains: -0.92 to -0.37 ns
                         (TNS -8.31 to -0.86 ns), 659 buffers; the
                         base's slow SPEF alone
1639586                  95 registers delayed; none of the read word's stopped; hold is now asked of the failing
                         or loop filter's worst: their scan inputs'      data pin alone
                         hold (scan_en is free in the flow's
                         constraints) was under the kept slack
a2c1c06, two rounds      first round +0.111 ns in its view; sign-off   stopped; scan-test hold now guards the skew
                         of it -0.550 ns (TNS -1.05), hold -0.234 ns;
                         the second round's scan-test session put 64
                         delay cells on functional data pins (setup
                         -0.17 to -0.52 ns)
8cd2769                  sign-off of the first round -0.707 ns, hold   stopped; buffered clock nets are left alone
                         -0.433 ns: splits of buffered clock nets put
                         levels into the core_clk trunk, and the
                         decoder's gated registers launched 1.37 ns
                         after the registers that they feed
======================== ============================================= =============================================

In the last trial the path into ``u_report_builder.last_byte[2]`` started at 3.778 ns of clock latency against
2.407 ns at its capture. ``eco_clock_buf_15`` stood half-way on the root net (``clock_slew_net_82``) and
``eco_clock_buf_14`` in a level-two net of the same tree, each about 0.2 ns.

The eighth pass ran the stage as it now stands (bbb89ab), in two rounds on its own base. Sign-off's extraction
read the base at -0.677 ns, the first round's result at -0.053 ns and the second round's at +0.024 ns, with hold
at +0.097 ns and every register clock pin under 150 ps at typical; the sign-off command passed
(``runs/eighth_pass.rst``).

Detour repeaters (third round)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own clock-path check failed the eighth pass at slow on nine clock-tree pins (worst 0.310 ns against 0.23 ns).
Every one is the input of a buffer at the far end of a buffer-driven net. Reading those nets on the eighth pass's
final database, with sign-off's slow extraction, gave the cause (routed path: along the wire from the driver to the slowest load):

=================================== =============== ============== =========== ============ =============
net (core_clk tree)                 pins span (um)  routed path    driver slew far slew     macro row
=================================== =============== ============== =========== ============ =============
``clknet_2_2_0_core_clk_in_regs``   6 x 298         1,503 um       0.079 ns    0.241 ns     ``u_sym1``
``clknet_7_14_0_core_clk_in_regs``  38 x 454        1,283 um       0.111 ns    0.310 ns     ``u_cand``, ``u_ring0``
``clknet_7_15_0_core_clk_in_regs``  80 x 363        1,372 um       --          0.310 ns     ``u_cand``, ``u_ring0``
``clknet_7_94_0_core_clk_in_regs``  76 x 265        1,278 um       0.120 ns    0.273 ns     ``u_sym1``
=================================== =============== ============== =========== ============ =============

Each net joins buffers on both sides of a macro row. The SRAMs obstruct Metal1 to Metal4, and Metal5 runs
horizontally, so no vertical wire crosses a macro: the router takes the net round the end of the row. The level-two
net ``clknet_2_2_0`` runs 480 um east along Metal3 above ``u_sym1``, down past its east end and 588 um back west
below it. The drivers are sg13g2_buf_16 with output slews of 0.08 to 0.12 ns; the wire makes the rest. A larger
driver cannot help, and the earlier split of such nets beside their drivers (trial 8cd2769 above) added a level
without shortening the wire.

The tree stage's clustering does not see the macros, and its repair works on placement parasitics, which take the
straight path. The fix is made on the routed path instead: a repeater (sg13g2_buf_16, as the tree's own buffers)
half-way along the routed path from the driver to the farthest load over the ECO's 0.2 ns target, driving every load
whose path passes that point, for nets whose path is at least 400 um (``repair_detour`` in ``flow/eco_clock.tcl``).
Each half of the wire then has about a quarter of the wire's slew, and the repeater's delay takes the place of
about as much wire delay, so the tree's balance holds.

Trial: the stage with the repeaters, as a third round (eco3) on the eighth pass's eco2 and sign-off's extraction of
it, in clone ``exp9`` at 5 threads, then finishing, sign-off's ``parasitics``, ``slack``, ``corners``,
``electrical`` and ``clocks`` checks, and ``make clock-slew`` on that extraction. The other sign-off checks were
not run on the trial.

- Eight clock nets over 0.2 ns; seven got a repeater (``clknet_7_11_0``, 0.208 ns, has a shorter path). Two of
  the midpoints lay in the core-ring space beside ``u_ring0`` and ``u_cand``, two at the core's east edge beside
  ``u_sym1``: legalization moved the new cells up to 186 um.
- The round added 48 cells: 7 repeaters, 11 useful-skew buffers, 30 scan-test hold buffers; 6 cells resized.
- Sign-off: setup +0.071 ns at slow (eco2: +0.024 ns), hold +0.086 ns (eco2: +0.097 ns), clock pins 133.22 ps at
  typical, electrical 37 of 37.
- Own clock-path check: no pin over the limit in any of the four modes at any corner; worst 0.212 ns at slow
  (``u_pad_smp_clk/p2c`` in func and bist; ``clkbuf_leaf_86`` 0.210 ns in shift and capture), 0.160 ns at typical,
  0.137 ns at fast.

The repeaters go into a third round alone (eco3 on eco2), so that the two rounds of the eighth pass are unchanged
and the repeaters stand on routes that no later round moves. ``make signoff`` signs off eco3 from 5f20868 on (made as a57fad7 in the trial clone).

The ninth pass ran the three rounds in one ``make signoff`` from an empty build folder (clone ``clean11``): the
first two came out as release 1.0's, and the third made the trial's edits again. Sign-off read setup +0.071 ns and
hold +0.086 ns, and the own clock-path check passed in every mode and corner (``runs/ninth_pass.rst``).
