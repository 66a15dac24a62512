Fifteenth pass: no via arrays over the pads, and 5 um between the ring sides
===========================================================================

The fifteenth pass is one ``make signoff NUM_CORES=8`` of 68ab4ee in a fresh clone with an empty build folder,
from 2026-12-28 08:49 to 14:02 (5 h 13 min, no restart). The routed base was saved at 11:47 and eco3's final GDS
at 13:03. It lays out the RTL of the fourteenth pass (``runs/fourteenth_pass.rst``) with the power grid stage
changed as below; every other source of the flow has the same content.

Faults in the fourteenth pass's GDS
-----------------------------------

The fourteenth pass's GDS breaks the kit's cut rules TV1.a, TV1.b and TV2.a all round the pad ring, and the
recommended rule TM2.bR twice, at (1322.40, 353.78) and (1322.40, 2292.22), as the kit's decks show on a cut of it.
That run is not one of this project's records, and the fourteenth pass's GDS is not in a build here; the causes
below were found on the grid stage's GDS of the same flow. Sign-off passes the fourteenth pass: it reads no cut
inside a pad, and it leaves the kit's extra rules out on a die of this size.

- Cause of the cut faults: the pad links' second grid pass (``-existing``) takes the supply pins of the I/O cells
  and of the supply pads' bond pads as its own shapes. It put 272 via arrays over them, on a grid of their own.
  In the GDS these overlap the pads' own TopVia1 and TopVia2 arrays, and the merged cuts are neither 0.42 um
  (TopVia1) nor 0.9 um (TopVia2) square, or stand too close.
- Cause of TM2.bR: the north and south ring sides on TopMetal2 are 20 um wide and were 4 um apart over their whole
  length. TM2.bR wants 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um.

Fix (68ab4ee)
-------------

- The grid stage removes every via outside the ring's outer edge after the second pass (272 here), and stops if a
  via is left over a pad or bond pad. The pads join their rails inside, and each strap lands on a pad pin of its
  own layer, so no connection is lost: the stage's grid check finds every shape of VDD and VSS connected.
- RING_SPACING is 5 um.
- The sign-off configuration's south-east VSS feed point is the one that the grid stage prints (2173.00, 309.00),
  on the same strap as before.

Grid-stage GDS
--------------

A GDS streamed from the grid stage's database (no cells placed), with the project's seal ring and fill, was
checked two ways:

- A KLayout script (ad hoc, not in the repository) that merges the TopVia1 and TopVia2 cuts of the whole die: the
  flow of 6b69d07 gives 47,382 TopVia1 shapes of the wrong size and 161,768 TopVia1 space faults, 1,980 and 8,260
  for TopVia2, all in the pad ring. The flow of 68ab4ee gives none.
- The pad-ring probe below. On the flow of 6b69d07 it marks TV1.a 95,352, TV1.b 47,896, TV2.a 3,820, TV2.b 7,268,
  Pad.gR 140 and Pad.kR 7,865 times (170,283 markers of 57 rules). On the flow of 68ab4ee (a run with the
  earlier cut, which took the core's first 3 um and one macro as well) it marks no TV1, TV2 or TM2 rule. Both
  mark the recommended pad rules of the kit's bond pads and the unplaced tie cells at the die's origin that a
  grid-stage database has, which the final layout does not.

The probe did not mark TM2.bR on the grid stage of 6b69d07, where the ring sides are 4 um apart; a run of the
kit's topmetal2 table alone on that cut passed too. Why the deck's TM2.bR misses them there was not found; the
fault was read from the rings' geometry and is mended by the spacing.

Pad-ring probe
--------------

``make drc-padring`` (``scripts/drc_padring.py``) cuts from the final GDS every top-level shape and instance that
reaches into the band between the die's edge and a box 3 um outside the core, each kept whole (of a fill array,
the members in the band), and runs the kit's runner on it with the main rules, their recommended rules and the
extra rules, density aside. It fails on any marker. A via whose wires lie just inside the cut line can stand alone in the cut and read as
a minimum-area fault (seen below). ``make drc-padring-case`` writes two TopVia1 cuts that overlap
by half their width, and the probe fails on them with one TV1.a marker (seen). It is not one of the own checks,
since the kit's bond pad against the kit's I/O cell breaks recommended pad rules on every layout of this pad ring
(README, Known issues).

Pad-ring probe on the final GDS
-------------------------------

``scripts/drc_padring.py`` on eco3's final GDS of this pass (8 threads, run by hand with the boxes that
``scripts/drc_padring.tcl`` wrote from its final database): FAIL, 1,509 markers of 10 rules. No TV1, TV2 or TM2
rule is marked, TM2.bR among them; the two ring sides on TopMetal2 stand 5.0 um apart (330.78 to 350.78 and
355.78 to 375.78 um on the south side).

============ ======= ===========================================================================================
rule         markers what
============ ======= ===========================================================================================
Pad.fR_M2    407     the kit's I/O cells' metal leaves the kit's bond pad for 3 um before a gap; 7 um recommended
Pad.fR_M3    67      as Pad.fR_M2
Pad.fR_M4    67      as Pad.fR_M2
Pad.fR_M5    67      as Pad.fR_M2
Pad.fR_TM1   67      as Pad.fR_M2
Pad.fR_TM2   91      as Pad.fR_M2
Pad.kR       576     the bond pad's own TopVia2 cuts under its opening, 144 in each of its four orientations
Pad.d1R      163     the bond pad's opening stands 8.1 um from the I/O cells' Activ; 11.2 um recommended
M3.d, M4.d   2 + 2   made by the cut: a Via3 at (377.28, 1206.66) and (377.28, 1508.64) reaches 0.025 um into
                     the band while its Metal3 and Metal4 wires start 0.02 um outside it, so the via stands alone
                     in the cut; in the whole GDS it joins its wires
============ ======= ===========================================================================================

``runs/drc_padring_fifteenth.csv`` is that run's ``markers.csv`` as ``scripts/drc_padring.py`` wrote it, with up to
five places a rule.

The pad rules are the kit's recommended rules and come from the kit's cells as the flow places them; they are the
same counts as on the grid-stage GDS. They stand open (README, Known issues).

Sign-off
--------

``signoff run signoff/brx_chip.toml -D work=build/flow -D variant=eco3 --record``: SIGNOFF PASS, 29 passed; not
applicable: frozen, rebuilt, levels, faults, record.

=========================================== ==================== ====================
figure (sign-off, final variant eco3)       fourteenth pass      fifteenth pass
=========================================== ==================== ====================
setup, func and bist, slow                  +0.107 ns            +0.101 ns
hold, worst (fast)                          +0.072 ns            +0.071 ns
hold, shift and capture, slow               +0.228 ns            +0.226 ns
clock-pin slew, typical                     103.5 ps             103.5 ps
power, sustained run                        79.30 mW             79.31 mW
core power (power less the pad group)       46.23 mW             46.24 mW
logic cells                                 34,436               34,436
port skew, shift                            1.015 ns             1.016 ns
DRC markers                                 0                    0
=========================================== ==================== ====================

Own checks
----------

The own-check step of the same ``make signoff`` passed every check: IR and current density sustained 3.95 mV (VDD)
and 4.90 mV (VSS), rails 39.3% and 36.8%, by via stacks 30.7% and 31.1%; BIST 3.06 and 3.28 mV; clock-path
transition in every mode and corner, worst 0.211 ns at slow, 0.147 ns typical, 0.119 ns fast; four-state, scan
shift, signal layers, and memory BIST on the final netlist for all nine macros.

Not run on this pass: ``make utilization``, the port-timing tables, views, package, pad map, picture and IR maps,
the stricter antenna probe, and ``signoff run --release``.
