Sixth pass
==========

The sixth pass judged the registered record take again, with two more changes aimed at the fourth pass's
sign-off misses, and it ran the whole flow and the sign-off command in the working checkout (6 threads). A
``make signoff`` from a clean clone of the same commit followed; its outcome is at the end.

Changes
-------

RTL, each listed with its reason in the specification, section "RTL freeze":

- the channel bank registers its record take from the turn word (fourth pass's worst path, -0.489 ns);
- the channel bank registers the candidate's part of the start position (-0.377 ns into every channel's
  position register);
- the test clock multiplexers use the double-strength cell. The fourth pass's single-strength cell drove the host
  clock root at slow with a 0.76 ns edge, and the scan-test hold of the tester's inputs drifted 0.6 ns after the
  hold stage.

The bench passed all twelve runs on this RTL, also from Verilator's random initial values, and every report line
of every run matched the fourth pass's RTL exactly, time stamps included.

Flow:

- Rebuffer runs. The first try of this pass stopped after the tree at -1.064 ns. The worst path, from
  ``u_refiner.state[1]`` to ``u_refiner.d[14]``, ran through 45 ``rebuffer`` cells of one load each, all within
  about 80 um (4.3 ns in all). Setup repair had built delay lines and then failed on them, and 290 such cells sat in
  runs of four or more. Runs packed closer than 10 um a cell are now removed after the tree's setup repair, which is
  then repeated by sizing alone. Global route does the same on packed runs only; the old removal there took every run
  and broke the fifth pass.
- Wide leaf clock nets. A leaf clock net whose sinks span more than 400 um (half perimeter) is cut at its widest
  gap, and each part gets its own buffer. On the fourth pass a sample-clock net ran 900 um to a lockup latch (209 ps
  at typical). This pass cut eleven nets.
- The hold margin at global route is 0.15 ns (the tree keeps 0.1 ns), and the scan-test hold stage times the
  tester's inputs 0.5 ns early (0.3 ns before).

Results in the working checkout
-------------------------------

============================== ===================== =====================
figure                         fourth pass           sixth pass
============================== ===================== =====================
placed WNS / TNS               -0.19 / -0.46 ns      -0.27 / -1.06 ns
after the tree, before repair  --                    -0.801 ns
after the rebuffer runs        --                    +0.055 ns
after the tree's repair        -0.018 ns             +0.037 ns (hold +0.151 / +0.089)
at global route, after repair  -0.173 ns             -0.322 ns (hold +0.276 / +0.124)
flow's extraction, slow        -0.172 ns             +0.034 ns (hold +0.112 / +0.026)
router violations, overflow    0, 0                  0, 0
sign-off setup, func and bist  -0.489 ns, 13 ep.     -0.223 ns, 6 endpoints, TNS -0.68 ns
sign-off hold, function        -0.028 ns (fast)      met at every corner
sign-off hold, shift/capture   -0.318 ns, 33 ep.     -0.275 ns, 10 endpoints
clock-pin slew at typical      209 ps, 8 pins        168.65 ps, 2 pins
electrical                     1 slew (u_cand)       1 capacitance (u_ring0 A_DOUT[62], 68 of 64 fF)
mutants, general draw          25 of 30              26 of 30 (bar met)
logic cells                    32,473                32,592
own current density, sustained VSS rail 93.7%        VDD rail 71.2% (VSS 57.9%)
============================== ===================== =====================

The sign-off command (``build/signoff_pass6``) gave 24 checks passed. Open were setup and hold, one capacitance, two
clock pins, global GatPoly and Metal2 density, and the bond pads above Metal5. It also failed ``record``, because
the committed ``signoff.csv`` still held the fourth pass's setup slack. ``make signoff`` rewrites that file.

The remaining worst setup path runs from ``g_channel[6].u_channel.step[1]`` through the channel's read word and the
bank's turn multiplexer into ``word[31]``. The remaining scan-test hold misses run from ``hi_data[4]`` into scan-in
pins of u_matched_filter_b1's delay line at slow. We did not read either path further in this pass.

A trial that was not taken
--------------------------

We tried the core straps at 40 um pitch, in a variant run to global route, for the rail current. The project's
current-density script ran vectorless on both layouts, so the figures compare the two and are not sign-off values.
The worst VDD rail fell from 89.9% to 58.6%, but the worst VSS rail only fell from 84.4% to 83.3%. Placement also
came out at -0.51 ns against -0.27 ns. The variant ran with the first try's flow, so its timing after the tree
(-1.78 ns at global route) cannot be compared. The pitch therefore stays at 80 um. In the sustained run the hot rails of
both passes lie in one band about 140 um below the keep-out's south edge, and we have not yet found the cause.

The ECO stage on this pass
--------------------------

``make eco`` ran in the working checkout on the sixth pass's routed database, with sign-off's own extraction. It
added 37 cells, resized or moved 31, and routed 146 nets again. Its repair on those parasitics reached +0.064 ns
before rerouting. We then ran the sign-off command on the ECO's layout and stopped it after the timing and
electrical checks:

- setup -0.128 ns, 3 endpoints, TNS -0.25 ns (from -0.223 ns), and scan-test hold unchanged at -0.277 ns;
- u_ring0's A_DOUT[62] at 66.4 fF (from 68 fF), but a new slew miss of 1.718 ns at slow on u_cand's
  A_BIST_ADDR[3] (limit 0.595 ns), on a net that the ECO routed again.

The ECO is therefore still outside the sign-off path. The new slew miss is its next problem to read.

From a clean checkout
---------------------

``make signoff`` ran in a fresh clone of commit 57ef240 beside the working checkout, with an empty build folder
and 6 threads. It repeated the working checkout's flow figure for figure (+0.037 ns after the tree, -0.239 ns
after the rebuffer runs at global route). The sign-off command with ``--record`` ended ``SIGNOFF OPEN``, with 24
checks passed (``lock`` included) and the same figures as above: setup -0.22274 ns, scan-test hold -0.27513 ns,
u_ring0's A_DOUT[62] at 68 fF, 168.65 ps on two clock pins, the two global densities, and the bond pads. Every
failure is on the pending list. ``runs/signoff.csv`` is that run's record. Synthesis to GDS took about 90 minutes
and the sign-off command about 55, both while other runs shared the machine.

The project's own scripts then ran in the same clone with ``-k``. The sustained current-density check failed on
the VDD rail at 71.2% (drops 5.67 and 6.44 mV pass), as in the working checkout. The BIST run (36.5%, 4.24 and
4.91 mV), clock slew, four-state and scan shift passed. ``make signoff`` therefore exited with an error, as its
rule requires when an own script fails.
