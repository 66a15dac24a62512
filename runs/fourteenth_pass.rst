Fourteenth pass: the ECO rounds again, with room made for new cells
===================================================================

The fourteenth pass is the thirteenth pass's build (``runs/thirteenth_pass.rst``, the RTL of fbfcb19) with its
three ECO rounds run again on the same routed base. The clone was pulled to 88b1f7d, which makes room for each new
cell of an ECO round before legalization, and ``make signoff NUM_CORES=8`` was started in it on 2026-12-27 at
15:31. The content stamps took it up at the first ECO round, since no source of an earlier stage had changed.
Every stage before the ECO is the thirteenth pass's, and its flow files have the same content at the head. A clean
rebuild of the head repeated every database of the layout (section Clean rebuild).

Cause
-----

On the thirteenth pass every round legalized its new cells up to 185 to 211 um from where the round had placed
and timed them. Beside the channel bank, in the tiles with the most static drop, the flow's decap cells fill half
the free row area and stay locked through the ECO, so the legalizer found no free site near a new cell. Of the
first round's 149 useful-skew buffers, 52 ended more than 20 um from the pin that they drive. The two that delay
the bank's read-word register ``word[34]`` moved 87 and 185 um and gave 0.49 ns where the round had budgeted
0.18 ns, which turned that register's launching paths from +0.43 ns into the -0.618 ns miss at sign-off.

Fix
---

Before legalization each new or resized cell now takes the place of the nearest decap cell within 20 um that is as
wide, or of the nearest ones that are as wide together, and the stage reports its furthest legalization move.
Decap cells carry no signal net, so their removal changes no route.

=========================================== ====================== ======================
ECO round                                   thirteenth pass        fourteenth pass
=========================================== ====================== ======================
eco, new or resized cells / decaps removed  199 / none             199 / 123
eco, furthest legalization move             185.3 um               69.4 um (fanout42353)
eco, skew buffers over 20 um from their pin 52 of 149              8 of 149 (38.8 um)
eco2, furthest legalization move            211.0 um               139.4 um (hold42382)
eco3, furthest legalization move            198.5 um               195.5 um (eco3_detour_buf_8)
=========================================== ====================== ======================

The distances of the skew buffers come from a session that read each round's ``6_final.odb``. In the first round 90
of the 199 cells found less than their width of decap within 20 um, where the rows hold no decap and the
legalizer looks further. The third round's clock repeaters (sg13g2_buf_16) sit on the routed path of a clock net
beside the macro rows, and one of them still moved 195.5 um.

Timing by round
---------------

Each round reads sign-off's extraction of the one before (ns, slow; hold at slow and fast)::

    round   before: setup   hold            after the clock edits: setup   hold
    eco     -0.171          -0.102 -0.079   -0.032                          -0.102 -0.079
    eco2    +0.092          +0.283 +0.079   +0.181                          +0.278 +0.072
    eco3    +0.191          +0.283 +0.101   +0.191                          +0.283 +0.100

On the thirteenth pass sign-off read -0.130 ns and then -0.206 ns before the second and third rounds. The first
round delayed 88 registers with 149 skew buffers and isolated 15 register clock pins, the second delayed 5 with 5
and the third none. No clock buffer was given a stronger master (f8b5643), since no weak copy was over the target
here.

Sign-off
--------

The first sign-off of eco3, ``make signoff``'s own run, passed every check but slack, which failed only on the
pending row of the thirteenth pass's miss::

    FAIL  slack        84 of 85 items passed, 162 s
            fail pending/*: nothing fails under the pending row brx_chip:slack: remove the row

With the row removed (f77fb68), ``signoff run signoff/brx_chip.toml -D work=build/flow -D variant=eco3 --record``
was run again on the same database::

    SIGNOFF PASS brx_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

========================== =================== ===================
figure                     fourteenth pass     thirteenth pass
========================== =================== ===================
setup, slow                +0.107 ns           -0.618 ns
hold, worst (fast)         +0.072 ns           +0.072 ns
core power (typical)       46.23 mW            46.64 mW
total power                79.30 mW            79.72 mW
logic cells                34,436              34,436
port skew (shift, slow)    1.015 ns            1.005 ns
clock-pin slew, typical    103.5 ps            104.6 ps
DRC and router markers     0                   0
========================== =================== ===================

The worst setup path runs from channel 8's code position ``position[9]`` to its carrier accumulator
``phase_acc[19]``, and the worst hold path from the symbol buffer's write data into ``u_sym0``'s ``A_DIN[35]`` at
fast. The ECO's own view of the third round (+0.191 ns) was 84 ps better than sign-off's extraction of it.
Coverage was 99.27% of lines and 98.92% of branches, the mutant bars 26 of 30 and 18 of 20 with the same six
survivors, and the equivalence of the RTL with the netlist again rests on random cycles for ten compare points
(the channels' ``length[1]``).

Own checks
----------

``make own-checks`` ran after the first sign-off in the same make, on eco3, and every check passed:

=============================== ===================================================================
check                           fourteenth pass
=============================== ===================================================================
IR at 1.25 x, sustained         3.95 mV VDD, 4.90 mV VSS; rail 39.3% / 36.8%, by via stacks 30.7% /
                                31.1% (limit 70%)
IR at 1.25 x, BIST              3.06 / 3.28 mV; rail by stacks 16.2% / 16.6%
clock-path transition           pass in every mode and corner, worst 0.211 ns at slow
                                (``u_pad_smp_clk/p2c``), 0.147 ns typical, 0.119 ns fast
four-state, scan shift, layers  pass
memory BIST, final netlist      pass on all nine macros
=============================== ===================================================================

The twelfth pass's two own-check misses did not recur. Its VDD rail segment by via stacks (74.6%) came from a
denser row of the matched filter on that pass's placement, and here the worst segment is at 30.7%. Its
clock-path miss came from a weak sg13g2_buf_4 net of the tree stage's slew repair, and on this placement the ECO
found no such net over its target.

Views and package
-----------------

``make port-timing``, ``make views``, ``make package``, ``make readme-picture``, ``make ir-maps``,
``make pad-map-doc`` and ``make spare-doc`` ran on the same database afterwards. They read the extraction and the
power of ``make signoff``'s own sign-off run, whose inputs are the same files as the second run's. The views read
back (``brx_chip.v``: 51,362 cells) and the package's power step passed, with the worst of the 16 supply pads at
0.7% of its metal limit. The pad map did not change. The spare-cell table lists 60 groups of ten cells.
``make check-floorplan`` on the placed database passed 19 of 19 items (8 scan chains of 1,236 to 1,237
flip-flops, 53.7% utilization).

The stricter antenna probe (record "Antenna probe with a stricter deck", section Fourteenth pass) ran on the
view's GDS. It marks six pairs of gates at 200.3 to 211.4, none over the 220 that may stand on it.

Clean rebuild
-------------

A fresh clone of 58b6d3c with an empty build folder ran ``make signoff NUM_CORES=8`` from 17:45 (``make place``
first, then ``make signoff``). Each stage's database was compared with this pass's by its SHA-256 sum, and the
GDS files after their date fields were cleared:

- Synthesis, floorplan, scan, grid, placement, the tree and both hold stages, the routed base and its finished
  database, netlist and DEF are identical. The global-routing database differs in its binary, but its DEF and its
  log are the same, and the routed database after it is identical.
- The flow's SPEF of the base and sign-off's extraction of the base at the three corners differ only in their date
  line.
- Every ECO round's routed and finished database and netlist are identical, and so are the merged and final GDS
  of all three rounds, eco3's final GDS (with seal ring and fill) among them.

The rebuild's sign-off had started at 20:38 and was still running when this record was written, so the rebuild
has no verdict of its own.
