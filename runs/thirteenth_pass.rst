Thirteenth pass: the receiver repairs with the mended channel rules
===================================================================

The thirteenth pass lays out the RTL at fbfcb19: the receiver and host-link repairs of the twelfth pass and the
mended match and restart rules of the channel bank (specification, section "RTL freeze", last entry), with the
flow of the twelfth pass (f4020e3 and before). It is one ``make signoff NUM_CORES=8`` of fbfcb19 in a fresh clone
with an empty build folder, started on 2026-12-27 at 06:36. The commits after fbfcb19 change the bench and the
records only, not the RTL, constraints or flow.

Synthesis
---------

The RTL synthesizes to 45,632 cells, 34,445 of them logic cells (buffers, ties and pads aside), against 45,608
and 34,457 for the twelfth pass's RTL. The same synthesis of the same RTL with NUM_CHANNELS set to 9 and to 8 in
scratch copies gave 33,388 and 31,934 logic cells.

Timing by stage
---------------

Flow's own figures, slow corner unless stated, ns::

    stage                                   setup WNS   hold WNS (slow / fast)
    tree stage, before its repair             -0.560        --
    tree stage, after its repair              +0.093        --
    global route, before any repair           -0.716    +0.016 / -0.125

    global route, after the setup repair      -0.211    -0.175 / -0.125
    global route, end of the stage            -0.424    -0.113 / -0.065
    routed base, sign-off's extraction        -0.171    -0.102 / -0.079

The tree stage's worst endpoint before repair was the bank's new nearest-match register
(``u_core.u_channel_bank.near_rank``); the twelfth pass had -1.014 ns there, on the refiner. At global route the
worst endpoint was ``u_core.u_ring0.read_done``. The stage's last step, a repair of slew, capacitance and setup
after the hold and antenna repairs, reached -0.093 ns, and the legalization after it moved one cell by 181 um
(the twelfth pass: 75 um), so that the stage ended at -0.424 ns with hold misses at both corners. The flow's
extraction of the routed base was not read; sign-off's extraction of it, which the first ECO round reads, gives
-0.171 ns against -0.323 ns for the twelfth pass.

Detailed routing ended with no violation at 10:12. The clone was pulled to bac9a97 before the ECO stage began, so
the ECO rounds run with the step that buffers nets over their slew or capacitance limit beside their driver, and
sign-off lists the byte FIFO's Gray pointer under its synthesized name (``signoff/pending``). Those commits change
no RTL and no earlier stage's sources, so a clean rebuild from bac9a97 repeats the stages before the ECO. In the
first round that step buffered one net, ``_27714_`` from a sg13g2_nand3_1 in the host link's reset logic, and
the round isolated 15 register clock pins, among them the host side's reset synchronizers again.

Each ECO round reads sign-off's extraction of the round before (ns, slow; hold at slow and fast)::

    round   before: setup   hold            after the clock edits: setup   hold
    eco     -0.171          -0.102 -0.079   -0.032                          0.284 0.100
    eco2    -0.130          +0.060 +0.004   -0.035                          0.060 0.004

The first round isolated 15 register clock pins and delayed 88 registers with 149 skew buffers; the second delayed
46 with 62. The first round's own view of its result (-0.032 ns) read 0.098 ns better than sign-off's extraction
of it (-0.130 ns). Sixteen clock nets stay over the ECO's 0.2 ns target in both rounds, among them four nets of the
tree stage's slew-repair copies (clock_slew_net_133 to 137, 0.233 to 0.283 ns). Their buffers are sg13g2_buf_8,
so the resize of f8b5643, which takes sg13g2_buf_4 and smaller, would leave them too; two of them each drive one
SRAM clock pin of u_sym0.

Sign-off's extraction of the second round reads -0.206 ns before the third round, worse than before the
second (-0.130 ns), so the rounds are not converging on setup. Its worst setup paths (func, slow, from sign-off's
endpoint table of eco2) all start at the bank's read-word register ``word[34]``, the lowest bit of the channel
position that the record's arrival subtracts, and end in the 32-bit arrival (``rec_wr_data[47]`` at -0.206 ns,
bits 41 to 46 at -0.063 to -0.121 ns) and the loop filter's partial sum (-0.114 ns); a second group runs from
``turn_count[2]`` into channel 9's step register (-0.070 ns). The twelfth pass's worst endpoint before its first
round was ``word[21]``, also on the read word.

Sign-off
--------

Sign-off of eco3 (``make signoff``'s recorded run) passed crossings (18 of 18) and electrical (37 of 37), the two
checks that the twelfth pass failed and bac9a97 mended, and failed slack::

    PASS  crossings    18 of 18 items passed
    PASS  electrical   37 of 37 items passed
    FAIL  slack        82 of 84 items passed
      fail setup/func/slow_1p08V_125C: -0.61847 ns (at least 0), u_core.u_channel_bank.word[34]$_DFF_P_/Q to
      u_core.u_channel_bank.rec_wr_data[47]$_DFF_P_/D; 15 of 21761 endpoints miss, by 4.737 ns in all

The third round made the path worse than sign-off read it before the round (-0.206 ns). Its report shows two
causes:

- The launching register ``word[34]`` hangs behind two useful-skew buffers (``eco_skew_buf_123`` and ``124``,
  sg13g2_buf_2, 0.49 ns together), which a round added for a path into it while the paths that it launches met
  the round's margin. Rerouting in the later rounds took that margin away.
- The data path is 6.4 ns of logic from the read word through the record's 32-bit arrival subtract, with three
  rebuffer cells and five wire buffers on it, into a register on the record's gated clock.

The verdict is ``SIGNOFF FAIL``, 27 checks passed and slack failed. Every other check passed, DRC (3 of 3) and LVS
(26 of 26) among them. Clocks passed 26 of 26 with a port skew of 1.005 ns, so the twelfth pass's port-skew miss
did not recur on this placement, without the ECO resize of f8b5643.

========================= =================== ==================
figure                    thirteenth pass     twelfth pass
========================= =================== ==================
setup, slow               -0.618 ns           +0.162 ns
hold, worst               +0.072 ns           +0.072 ns
core power (typical)      46.64 mW            45.97 mW
total power               79.72 mW            79.05 mW
logic cells               34,436              34,448
port skew                 1.005 ns            1.517 ns
clock-pin slew, typical   104.6 ps            78.9 ps
DRC and router markers    0                   0
========================= =================== ==================

The own checks did not finish: the end of the session stopped them while the activity simulation was being
built. Two of them were run later on a copy of the eco3 database, each with the extraction that ``make own-checks``
gives it. The IR check of the sustained run passed (3.96 mV VDD and 4.93 mV VSS at 1.25 x, VDD rail by via stacks 30.6%), and the clock-path
transition check passed in func and bist at slow (worst 0.211 ns). The others were not run on this layout.

RTL checks of the head
----------------------

``signoff run signoff/brx_chip.toml --only design,bench,coverage,mutants`` in a fresh clone of 89924b3 (the RTL of
fbfcb19 with the four new bench scenes: displace_older, requeue_older, restart_window and lone_flanked) passed all
four checks. The bench passed its 16 items, its eleven runs taking 34.5 s of simulation together. Coverage was
99.27% of lines (2,181 of 2,197) and 98.92% of branches (1,006 of 1,017). The mutant bars gave 26 of 30 in
general and 18 of 20 in control, with the same six survivors as before the mend (14, 15, 28, 30, 100 and 101,
listed in the README). The same checks on 0c95c6e, with two of the scenes, gave the same figures but 98.82% of
branches. Each new scene failed on a Verilator build of the RTL before the mend (a burst reported twice in
displace_older and requeue_older, the burst not reported in restart_window and lone_flanked) and passed on the
mended RTL.
