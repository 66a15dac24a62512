Ninth pass: the detour repeaters in a full run
==============================================

The ninth pass is one uninterrupted ``make signoff`` of the flow with the third ECO round (eco3), which puts a
repeater half-way along each clock net that detours round a macro row (``runs/eco_stage.rst``, "Detour
repeaters"). The RTL, the constraints and the flow up to the second ECO round are release 1.0's.

What was run
------------

- ``make signoff NUM_CORES=8`` in the clone ``clean11``, a fresh clone of a57fad7 with an empty build folder, from
  13:40 to 17:24 (3 h 44 min), without a stop or a restart. a57fad7 is the trial clone's commit of the change; its files
  equal those of 5f20868 on the main line except ``README.md``, ``runs/`` and ``doc/``, and the commits after
  5f20868 changed only those and ``signoff/pending`` (``git diff --stat a57fad7 HEAD``). The run shared the
  machine with release 1.0's run until 15:46, at a lower priority.
- The base and the first two ECO rounds came out as release 1.0's: the tree stage's database had the same digest,
  and both ECO rounds' logs read the same timing and the same edits.
- The sign-off command in it (``--record``): ``SIGNOFF PASS brx_chip: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``. Every own check passed, the clock-path transition script among them, so
  ``make signoff`` ended without an error.
- ``signoff run signoff/brx_chip.toml -D variant=eco3 --release --out build/signoff_release`` in the same clone,
  started when the sign-off command of ``make signoff`` had written its record: ``SIGNOFF PASS brx_chip: 30
  passed; not applicable: frozen, rebuilt, levels, faults`` (``runs/release_1_1.rst``).
- ``make views package pad-map-doc readme-picture ir-maps`` on the same build: every view read back, the pad map
  (71 sites) and the package power (worst supply pad at 1.0% of its limit).
- Not run on this layout: the stricter antenna probe (``runs/antenna_strict.rst``, release 1.0's GDS).

The third round
---------------

The round ran as on the trial on release 1.0's layout (``runs/eco_stage.rst``) and made the same edits: eight clock
nets over the ECO's 0.2 ns target at slow, seven repeaters (``clknet_7_11_0``, 0.208 ns, has a shorter path), 11
useful-skew buffers, 30 scan-test hold buffers, 6 cells resized; 48 cells added in all, 111 nets touched, the
largest legalization move 185.6 um. The ECO's own view:

=============================================== ============= ============= =============
point in the round                              setup, slow   hold, slow    hold, fast
=============================================== ============= ============= =============
start (sign-off's extraction of eco2)           +0.024 ns     +0.256 ns     +0.097 ns
after the clock edits                           +0.024 ns     +0.158 ns     -0.001 ns
with the scan-test hold buffers                 -0.251 ns     +0.276 ns     +0.102 ns
=============================================== ============= ============= =============

The scan-test hold buffers cost setup on 22 endpoints (the worst into a channel's ``fields_valid`` register), which
the round's sizing and pin swaps then repaired, and took the fast corner's hold back over zero. Sign-off's
extraction of the result is the figure that counts (below).

Figures
-------

Sign-off's figures are from its extraction of eco3; the own checks' are from ``make own-checks`` in the same run.

=============================== ================================================ ===============================
figure                          ninth pass (eco3)                                release 1.0 (eco2)
=============================== ================================================ ===============================
setup, func and bist, slow      +0.071 ns (typical +2.603, fast +3.503)          +0.024 ns
hold, every mode and corner     +0.086 ns (fast); shift and capture +0.139 slow  +0.097 ns; +0.143 ns
clock-pin slew at typical       133.22 ps                                        133.22 ps
own clock-path transition       worst 0.212 ns at slow, 0.160 typical, 0.137     0.310 ns at slow, 9 pins over
                                fast: no pin over 0.23 ns in any mode
power, sustained run, typical   104.85 mW (33.08 mW the reserved pads' model)    104.69 mW
static IR drop (sign-off)       5.29 mV                                          5.28 mV
IR, own, sustained              6.24 / 7.40 mV; rail by stacks 66.7% / 57.9%     6.23 / 7.38 mV; 66.7% / 57.9%
IR, own, BIST                   4.28 / 5.95 mV; rail by stacks 31.9% / 34.2%     4.17 / 5.94 mV
placed cells, utilization       55,847, 58.4%                                    55,799, 58.4%
logic cells                     33,830                                           33,830
=============================== ================================================ ===============================

Electrical (37 of 37), crossings (17 of 17), DRC, LVS, routing, antennas, gate-level simulation (24 of 24), coverage
and the mutant bars passed as in release 1.0. The own checks four-state, scan shift, signal layers and memory BIST
on the final netlist (pass line on all nine macros) passed.
