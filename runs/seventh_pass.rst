Seventh pass
============

The seventh pass set out to close the sixth pass's open classes at their causes (setup through the bank's turn
multiplexer, scan-test hold, one SRAM output's load, clock-pin slew, global density and the hot supply rails) and
to put the ECO stage into ``make signoff``. Each try ran ``make signoff`` in a fresh clone of the commit named,
beside the working checkout, at 6 threads (14 from global route on). Later tries seeded their build folder with
an earlier try's databases of the stages whose inputs had not changed, which the content stamps confirm: make
started each at the first stage whose inputs differed.

Changes
-------

RTL, each with its reason in the specification's "RTL freeze" list. The bench gave the same report lines as the
sixth pass's RTL in every run after each change:

- The channels' kind takes no input from the bank. A finished channel at the head of the done queue, and one with
  its record pending, show REPORT with the fields of both outcomes (read word 66 bits), and the bank settles the
  kind after its word register from the decoder request and record slot as they stood at the turn. The kind
  decodes a one-hot copy of the step.
- The channels qualify the loop filter's frequency and dot-product results a cycle ahead, in registers of their
  own, from the filter's next flags.

Flow and constraints:

- Clock-path transition limit of 0.23 ns at slow in every mode's SDC, and a repair of the tree to it
  (``runs/clock_slew.rst``).
- SRAM capture cells start at their pins after global placement (1,056 cells moved on the first try).
- The ECO stage in ``make signoff`` (``runs/eco_stage.rst``) and the computed fill (``runs/density_budget.rst``),
  each tried on the sixth pass's layout.

Tries
-----

============================== ======== ======================== ======================= ==========================
try (commit)                   placed   after the tree           global route            outcome
============================== ======== ======================== ======================= ==========================
a2bc309                        --       --                       --                      stopped in placement for
                                                                                         the RTL change
57324b5, tree repair in three  -0.96 ns -0.375 ns                --                      stopped: 1.4 ns of skew
rounds                                                                                   from buffer chains
480dc6e, one-pass tree repair  -0.39 ns -0.188 ns (TNS -0.19)    6 gcells overflow       stopped by the flow
237dbd2, Metal2 derate 0.6     (seed)   (seed)                   7 gcells overflow       stopped by the flow
b1c0696, channel region        (seed)   (seed)                   --                      stopped: the region
adjustment                                                                               adjustment lowered the
                                                                                         channel's capacity
e5b3679, Metal2 0.55, Metal4   (seed)   (seed)                   no overflow, -0.330 ns  routed with no violation;
0.05                                                             after repair            see below
============================== ======== ======================== ======================= ==========================

Placed figures are the flow's own after setup repair; "after the tree" is after the tree stage's repair. The
sixth pass read -0.27 ns placed and +0.037 ns after the tree.

The RTL change did what it was for: after the tree, no path into the bank's read word or record take is among the
worst. The worst paths of the 480dc6e tree run from the loop filter's internal stage registers into its symbol
output (``sym_wr_data``), whose register sits next to the symbol buffer behind six wire buffers, and from the
filter's frequency flag into the channels' frequency registers.

Global route
------------

Every overflow lay in one row of gcells, y 1,346 to 1,354 um, across the 315 um channel between ``u_ring0`` and
``u_sym1``. At that height the channel is the only way between the upper and the lower core: ``u_ring0`` reaches
the core's west edge and ``u_sym1`` its east edge, and only Metal2 and Metal4 run vertically there (usage 19% over
the die). On this placement channels 0 to 3 lie in the upper core and channels 4 to 9, the bank and the loop
filter below and around the channel, so the read-word and result traffic crosses it. The sixth pass routed the
same floorplan with no overflow.

With Metal2 at 0.55 and Metal4 at 0.05 (e5b3679) the first route had no overflow at 16.8% usage. Before repair it
read -2.33 ns: one bit of the read word ran through an ``and2_1`` and an ``a21oi_1`` into 0.22 pF each, from
channel 5 about a millimetre away, which repair then buffered. After repair the stage ended at -0.330 ns (hold
+0.297 and +0.117 ns); the sixth pass ended there at -0.322 ns. Detailed routing at 14 threads ended with no
violation.

Routed base
-----------

The finishing stage's own extraction of the routed base reads setup -0.419 ns (TNS -1.38 ns) and hold -0.030 ns
(slow) and -0.119 ns (fast); the sixth pass read +0.034 ns there. The worst paths end in the new high bits of the
bank's read word and in the channels' step registers:

- ``g_channel[5].u_channel.state[1]`` to ``u_channel_bank.word[63]``: eight gates and seventeen wire buffers, the
  wire from channel 5 to the word register about 1.5 mm, and the word register clocked 0.42 ns before the
  channel. Channel 5 lies at the south end of the bank's spread, across the channel between ``u_ring0`` and
  ``u_sym1`` from the word registers.
- ``g_channel[2].u_channel.step_hot[0]`` and the step registers of channel 9: the step's own update logic, which
  the one-hot copy now loads twice.

So the read word's logic depth is no longer the limit, but its wires are: the channels spread over 1,000 um on
both sides of the only vertical passage at that height. Placing the bank, the loop filter and the channels in one
region is the next structural step.

ECO and sign-off
----------------

``make signoff`` (e5b3679, clone ``clean7f``, build seeded with the 480dc6e try's databases up to the hold stages,
whose inputs are the same) then ran the ECO on sign-off's extraction of the base. Sign-off's extraction read the
base at -1.081 ns, against -0.419 ns from the flow's own. The ECO's test-mode session added 102 hold buffers, its
sizing passes reached -0.062 ns on its own parasitics, no SRAM output was over its limit, and 400 nets were routed
again with no violation. The flow's extraction of the ECO's result read setup +0.086 ns and hold +0.287 and
+0.068 ns.

The sign-off command (``build/signoff_full`` of that clone, recorded in ``runs/signoff.csv``) ended
``SIGNOFF FAIL``: 26 checks passed, crossings failed, slack and clocks open.

=============================== ======================================== ========================================
figure                          sixth pass (57ef240)                     seventh pass (e5b3679, ECO)
=============================== ======================================== ========================================
setup, func and bist, slow      -0.223 ns, 6 endpoints, TNS -0.68 ns     -0.257 ns, 5 endpoints, TNS -0.47 ns
hold, every mode and corner     -0.275 ns (shift and capture, slow)      +0.086 ns (fast); shift and capture
                                                                         +0.176 ns at slow
clock-pin slew at typical       168.65 ps, 2 pins                        195.18 ps, 3 pins
electrical                      1 capacitance (A_DOUT[62], 68 of 64 fF)  pass
DRC                             GatPoly and Metal2 global density        pass (no marker)
LVS, routing, antenna           pass                                     pass
crossings                       pass                                     fail, see below
power (typical, sustained)      101.05 mW                                104.25 mW
logic cells                     32,592                                   33,830
mutants, general and control    26 of 30, 16 of 20                       26 of 30, 16 of 20
coverage, lines and branches    99.56%, 98.85%                           99.46%, 98.74%
=============================== ======================================== ========================================

- Setup. The five endpoints are the read word's bits 38, 59 and two of the loop filter's symbol outputs, and the
  candidate pop: ``g_channel[0].u_channel.state[1]`` to ``word[38]`` at -0.257 ns, ``cand_data[1]`` to
  ``cand_pop`` at -0.117 ns, ``turn_count[0]`` to ``word[59]`` at -0.086 ns. The sixth pass's endpoints (the old
  kind logic) are gone; what is left is wire between the channels and the bank.
- Clocks. The three pins lie behind the decoder's and the bank's gated request clocks, the two nets that the tree
  stage reported over its target after legalization. The tree stage now repairs such nets once more (dc6cd57);
  that is not yet run.
- Crossings. In bist, eight crossings from ``u_core.rfifo_b_addr`` into ``u_rfifo`` had no entry: synthesis named
  bits of the report FIFO's read pointer after the core's ``rfifo_b_addr``, while the listed static BIST crossing
  names ``u_report_fifo.read_bin``. The list now names both (dc6cd57), and ``signoff run --only crossings`` on this
  same database with it passed (17 of 17).
- Logic cells rose by 1,238 with the 66-bit read word and the channels' new registers, to 33,830 against the
  planned 32,000. Nine channels would fall further short, so NUM_CHANNELS stays at 10.

Own scripts
-----------

``make own-checks`` ran after the sign-off command in the same ``make signoff``, on the ECO variant's database:

=========================== ======================================================================================
script                      result
=========================== ======================================================================================
IR and current density,     PASS: drop 6.19 mV VDD, 7.23 mV VSS (limit 24 mV); rail 45.2% VDD, 56.4% VSS; rail by
sustained (1.25 x 81.2 mW)  via stacks 66.7% VDD at (1020.2 to 1100.2, 967.68) um, 54.3% VSS (bar 70%)
IR and current density,     PASS: drop 4.08 and 5.80 mV; rail 33.7% and 31.6%; by stacks 29.7% and 35.6%
BIST
clock-path slew             FAIL in every mode: 21 pins over 0.23 ns at slow, 8 at typical, 4 at fast. Worst the
                            two gated request clocks, whose clock gates drive the long wire to their trees' roots
                            (0.655 and 0.631 ns at slow), then leaf buffer inputs up to 0.34 ns
four-state, scan shift      PASS, PASS
signal layers               PASS
memory BIST, final netlist  PASS on all nine macros (GATE_BIST PASS, eco)
=========================== ======================================================================================

The maps of both IR runs are in ``runs/ir/`` (``make ir-maps`` from this run's own outputs). The rail by stacks
reads 66.7% in the sustained run, close to the bar, at the same height as the sixth pass's hot band.
