Clock-path slew
===============

The sign-off command holds register and macro clock pins to 150 ps at the typical corner. On the sixth pass two
pins failed (168.65 ps at ``u_matched_filter_b1.tap_held[34]/CLK``), and the project's own clock-slew script passed
without judging anything, because no SDC set a clock-path transition limit.

Limit
-----

The specification (section "Timing budgets") now states the bar at the slow corner as a clock-path transition limit
of 0.23 ns, and each mode's SDC carries it (``set_max_transition -clock_path 0.23 [all_clocks]``). The figure is
150 ps times 1.54, the lowest ratio of slow to typical output transition that the Liberty tables of
``sg13g2_buf_16``, ``sg13g2_buf_8``, ``sg13g2_slgcp_1`` and ``sg13g2_mux2_2`` give at loads above a tenth of their
range (rise 1.53 to 1.55, fall 1.59 to 1.64). Below that load the ratio falls to 1.33, where the slews are a
fraction of the limit.

The timer in this OpenROAD does not apply a clock-path limit in ``report_check_types``: on the sixth pass database
with the sign-off SPEF, a limit of 0.05 ns reported only the ten output pads that the sign-off configuration already
lists. So the limit is no new sign-off item, and the flow and the own script apply it themselves.

Own script
----------

``scripts/clock_slew.tcl`` (``make clock-slew``) reads every pin of the clock network, from the clock pads'
core-side outputs to register and macro pins, in each mode and corner, with the sign-off run's SPEF of that corner.
It fails when the SDC sets no clock-path limit, when a pin is over it, when a file is missing and when the network
is empty. Two bad inputs, both run on the sixth pass database:

========================================== =============================================================
input                                      verdict
========================================== =============================================================
func, slow, the SDC with the limit         FAIL, 25 pins over 0.23 ns: the port-B switch output 0.633 ns,
                                           the core_clk pad output 0.521 ns, the sample clock pad
                                           0.476 ns, the host clock multiplexer 0.372 ns, three level-7
                                           tree nets up to 0.368 ns
func, typical, the sixth pass's SDC        FAIL, no clock-path transition limit in brx_chip_func.sdc
========================================== =============================================================

Repair in the flow
------------------

After the tree is built, ``flow/cts.tcl`` reads the slew of every clock input pin on placement parasitics and
repairs each net over ``CLOCK_SLEW_TARGET`` (0.18 ns, for the wire that routing adds):

- a net behind a pad, a test clock multiplexer or the port-B switch gets an ``sg13g2_buf_16`` beside its driver,
  which then drives the long wire;
- a net behind a tree buffer is cut at the widest gap between its loads, and each group hangs on a copy of the
  buffer half-way between the driver and the group, so that both wires halve and every load of the net gains the
  same level.

Attempts, all from the same placement (seventh pass, commit 57324b5):

================================== ================ ================= ==================================================
tree stage                         after the tree   after its repair  finding
================================== ================ ================= ==================================================
three rounds, groups at their      -1.447 ns        -0.375 ns         the second and third rounds read the same slews
centre (57324b5)                                                      as before the first round's edits and built
                                                                      chains of buffers at one place: 1.4 ns of skew
one cut a net, buffers half-way,   -1.401 ns        -0.395 ns         the same stale reads added repeaters; a fresh
rounds kept (42f44a0)                                                 session read 0.07 to 0.09 ns on those pins
no repair (target 10 ns)           -1.462 ns        -0.552 ns         the repair was not the cause of the loss against
                                                                      the sixth pass (+0.037 ns); the failing paths
                                                                      ran from the loop filter into every channel
================================== ================ ================= ==================================================

The flow now repairs in one pass and prints the nets still over the target after legalization. On the seventh
pass (commit 480dc6e) the tree stage repaired 13 nets, and 5 stayed over 0.18 ns on placement parasitics after
legalization: two gated request clocks (0.36 and 0.38 ns), one repaired net (0.385 ns) and two tree nets
(0.19 ns). The figures at sign-off are in ``runs/seventh_pass.rst``.
