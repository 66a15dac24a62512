Eleventh pass: the release 1.2 flow to sign-off
===============================================

The eleventh pass is one uninterrupted ``make signoff NUM_CORES=8`` of main-line commit 967d4bf, in a fresh clone
with an empty build folder, on 2026-12-26 from 15:34. Its flow and RTL are those of the tenth pass's candidate
(44df522): the planned clock tree, timing-driven placement, shared ties, scan chains kept by clock gate, spare
cells, decap, SRAM input diodes, the final repair at global route and the gated SRAM read-data registers
(specification, section "Clock tree and power"). The routed base was written at 17:11, the three ECO rounds' GDS at
17:51, 18:22 and 18:48, and sign-off's report at 19:26.

Sign-off gave ``SIGNOFF FAIL brx_chip (not signed off): 26 passed; failed: crossings, electrical``. So release 1.2
is not signed off. Both misses have a cause in the flow and a fix that is committed after 967d4bf, and neither fix
has been through a full pass yet.

Figures
-------

Sign-off's figures of the final layout (``eco3``) against release 1.1's (the ninth pass), slow corner unless
stated:

=============================== ======================== ========================
figure                          release 1.1              eleventh pass
=============================== ======================== ========================
setup, func and bist            +0.071 ns                +0.182 ns
hold, every mode and corner     +0.086 ns (fast)         +0.101 ns (fast)
power, sustained run, typical   104.85 mW                78.38 mW
core power (goal at most 57.4)  71.89 mW                 45.30 mW
clock network group             34.54 mW                 11.35 mW
static IR drop (sign-off)       5.29 mV                  2.94 mV
logic cells (sign-off)          33,830                   33,010
cell area                       1,253,672 um2            1,104,986 um2
hold cells, ECO rounds' too     3,014                    1,246
DRC, LVS, routing, antenna      pass                     pass
equivalence, RTL comparison     pass                     pass
gate-level simulation           24 of 24                 24 of 24
coverage, mutants               99.46 / 98.74%, 26/30,   99.46 / 98.74%, 26/30,
                                16/20                    16/20
=============================== ======================== ========================

The power breakdown by group, class and unit is in ``runs/power_1_2.rst``. The own checks, which ``make signoff``
runs after sign-off even when it fails, all passed (the target then exits 2, for sign-off's verdict):

=============================== ======================== ========================
own check                       release 1.1              eleventh pass
=============================== ======================== ========================
IR at 1.25 x, sustained         6.24 / 7.40 mV           4.42 / 4.45 mV
rail by via stacks, sustained   66.7% / 57.9%            35.4% / 37.7%
IR at 1.25 x, BIST              4.28 / 5.95 mV           3.14 / 3.31 mV
clock-path transition, slow     0.212 ns                 0.151 ns (0.23 ns limit)
four-state, scan shift, layers  pass                     pass
memory BIST, final netlist      nine macros pass         nine macros pass
=============================== ======================== ========================

Miss 1: an SRAM address pin over its transition limit
-----------------------------------------------------

Sign-off's electrical check, in every mode at slow::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_surv.u_macro/A_ADDR[2] 0.6344 ns (at most 0.5952)

The net (``net38639``) is driven by a hold cell, ``hold38640`` (sg13g2_dlygate4sd3_1), 246 um from the pin, with an
SRAM input diode on it. Every ECO round's ``repair_design`` reported four slew violations and "4 nets repaired" with
no cell resized and no buffer added, so the net left each round as it came. The delay cell has one drive strength,
and ``repair_design`` does not buffer it. The tenth pass had this pin over on its routed base, where the first ECO
round's rerouting happened to bring it under the limit.

Fix (``flow/eco.tcl``, section MACRO INPUTS): after ``repair_design``, every SRAM input still over its transition
limit gets a sg13g2_buf_4 beside its driver, which then drives the long wire. Tried on this pass's final database
with sign-off's SPEF of it, in a session that ran the ECO's opening steps and that section alone: it inserted one
buffer (``ECO: 1 macro inputs buffered``), and the re-estimated slew report then listed only the ten host output pads'
board-facing pins, which sign-off does not judge. It has not been routed or signed off.

Miss 2: a scan chain through the host reset synchronizer's first stage
----------------------------------------------------------------------

Sign-off's crossings check::

    fail reset/core_rst_n: host_rst_n to u_core.u_host_reset_sync.hold1: stage 1 of 2 (u_core.u_host_reset_sync.hold1)
    must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3, u_core.u_host_reset_sync.hold2

The scan order (``base/scan_order.tsv``) has ``hold2`` at position 84 of chain 2 and ``hold1`` at 85, so the chain
leaves ``hold1`` for a lockup latch into the next clock domain. The stitcher keeps a synchronizer's second stage
behind its first only when it meets the first stage first. Release 1.2's scan order by clock gate reverses a piece
where that shortens the wires, and the reversed host_clk piece brought ``hold2`` ahead of ``hold1``. Release 1.1's
order did not.

Fix (``flow/scan_stitch.tcl``): a later stage of a synchronizer met before its first stage waits, and is placed
behind the first stage when that comes. It ran in ``make place`` of the working tree with the receiver repairs'
RTL (a different order from this pass's), where every first stage (``hold1``, ``stage1``) in ``scan_order.tsv`` is
followed by its own second stage. It was not run on this pass's placement.

Not done
--------

- No ECO round or full pass with the two fixes. Release 1.2 needs one uninterrupted ``make signoff`` of a commit
  with both, with the receiver repairs of the specification's section "RTL freeze" in the same layout.
- The stricter antenna probe of this pass's GDS.
- The build folder of this pass is on this machine only (``/var/cache/brx/w18_build``); nothing of it is committed
  but the figures above and the tables of ``runs/power_1_2.rst``.
