Fourth full pass, from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit cbb7f06, with an empty build folder: synthesis, the whole flow to
the GDS, the sign-off command in every mode with ``--record``, then the project's own scripts. Before the sign-off
command started, the clone was moved on to f0a5f3a, which changes only ``signoff/pending`` (four rows that the
earlier runs below showed to be met); no flow input differs between the two commits. The clone lay outside the
working tree, so the command found no lock to compare (``lock`` N/A); ``lock`` passes in the working checkout on
the same files.

What changed since the third pass
---------------------------------

RTL, each change listed with its reason in the specification, section "RTL freeze":

- a channel clears its chip history when it starts (the synthesized netlist failed the workload from all ones and
  from one random start, nine channels busy of ten);
- the report builder writes u_rfifo through a byte register (third pass's worst path, -1.36 ns);
- each channel registers its stamp-to-head compare from next values (-1.00 ns into the bank's read word);
- the sample FIFO flags the first sample of a period with the sample number (-0.88 ns into the shadow clock gate).

Bench: the reset pins stay high for three sample clocks after power-up before they fall. An event-driven simulator
resets an asynchronous-reset flip-flop only on an edge, and from a random start a synchronizer's output could
begin low and never fall, which left registers behind closed clock gates unreset. On RTL with Verilator's random
initial values the workload then passed 40 random starts of 40 and all ones (31 of 40 before, with the chip-history
fix in).

Flow: repair to 0.6 ns and 200 fF in the flow's own sessions (the Liberty allows 2.5 ns and 300 fF), a setup margin
of 0.2 ns, and in the scan-test hold stage the tester's inputs timed 0.3 ns before the constraints' 2.0 ns. A first
try with a 0.35 ns hold margin on every scan-test endpoint found 17,046 endpoints, inserted 10,210 buffers and
stopped at the buffer limit (RSZ-0060); it was replaced by the input timing before this run.

Earlier runs that decided the pending rows
------------------------------------------

- ``signoff run --only gatesim`` on this pass's synthesized netlist: every run from three random starts and from
  all ones passes (12 of 13 items; the final netlist did not exist yet).
- The same check on a layout of the third pass's RTL with the reserved bond pads removed: the final netlist builds
  and runs; only the workload fails there, from the old RTL's chip history. ``--only power,ir`` on that layout:
  both pass. The rows for gatesim, power, IR and the record were therefore removed.

Flow, slow and fast corners (6 threads, 57 minutes from synthesis to the GDS)::

    placed                  WNS -0.19 ns, TNS -0.46 ns; 8,993 buffers and 1,343 resizes for the flow's limits
                            utilization 53.1% of the core less the keep-out (floorplan check, 19 of 19 pass)
    after the tree, repair  slow -0.018 ns; hold +0.138 / +0.084 ns
    scan-test hold          235 endpoints, 226 buffers: slow +0.007 ns, fast +0.100 ns
    bist hold               10 endpoints, 14 buffers: +0.149 / +0.100 ns
    global route            overflow 0; 540 buffers for the limits; 29 rebuffer cells in runs removed
                            after repair slow -0.173 ns (TNS -1.56 ns); hold +0.241 / +0.018 ns
    detailed route          0 violations, 0 antenna violations
    extracted (flow)        slow -0.172 ns, TNS -0.30 ns; fast hold -0.031 ns
    area                    2,013,406 um2 of standard cells and macros (57% of the whole core)

Sign-off: ``SIGNOFF OPEN brx_chip (not signed off): 22 passed; open: mutants, routing, drc, slack, clocks,
electrical``. Every failure is on the pending list.

============ ======== =========================================================================================
check        verdict  figure or cause
============ ======== =========================================================================================
bench        pass     twelve runs; cycles_per_sample 17, decode_cycles 1443
gatesim      pass     24 of 24: both netlists, three random starts and all ones
coverage     pass     99.55% lines, 98.84% branches
mutants      open     25 of 30 general (one more proved equivalent; 26 needed), 16 of 20 control
size         pass     32,473 logic cells, buffers and ties aside
slack        open     setup -0.489 ns at slow in func and bist (13 endpoints, TNS -1.7 ns): the bank's word
                      through record_free into every channel's kind and back into the word; the candidate's
                      phase into the channels' position registers (-0.377 ns). Hold -0.028 ns at fast
                      (11 endpoints, u_ring0 data inputs), -0.0025 ns at typical (3, u_ring0 byte mask);
                      shift and capture -0.318 ns at slow from hi_data into u_host_rx (33 endpoints)
electrical   open     one pin: u_cand A_DIN[4] 0.617 ns at slow (limit 0.595); no capacitance over
clocks       open     8 of 9,657 clock pins over 150 ps at typical, worst 209 ps at scan_lockup_5/GATE_N
drc          open     2 markers, GFil.g and M2.j (global GatPoly and Metal2 density); 1,350 s
routing      open     51 bond pads on TopMetal2 against the locked Metal5 (a limit misstatement)
power, ir    pass     101 mW at typical on the workload; drop 3.63 mV (0.30%) VDD, 4.4 mV (0.37%) VSS
lvs, equiv   pass     26 of 26; 6 of 6
others       pass     design, structure, placement, antenna, crossings, parasitics, corners, grid,
                      constrained, exceptions, sdc, macros, rtl, goals
record       N/A      15 figures written to runs/signoff.csv
============ ======== =========================================================================================

Against the third pass: setup from -1.36 ns (98 endpoints) to -0.489 ns (13), electrical from 8 pins to 1,
gate-level simulation, power and IR from failing to passing. Test-mode hold got worse (-0.149 to -0.318 ns): the
scan-test hold stage left the slow corner at +0.007 ns, and the paths lost another 0.33 ns to routing. The clock
pin slew moved from one register pin to the lockup latches.

The project's own scripts (run by ``make signoff`` after the command)::

    ir-sustained   FAIL  VSS Metal1 rail 93.7% of the DC limit at (1067.1, 1031.8), on a 0.19 um wide piece;
                         VDD rail 61.1%; drops 5.16 mV VDD, 6.36 mV VSS (limit 24 mV);
                         core power 76.9 mW at typical, analysed at 1.25 times (96.1 mW)
    ir-bist        PASS  rails 45.8% VDD, 48.0% VSS; drops 4.25 mV VDD, 4.97 mV VSS;
                         core power 62.2 mW at typical, analysed at 77.7 mW
    clock-slew     PASS  four modes at three corners, vacuously: the SDC sets no clock-path transition limit
    four-state     PASS  RTL and netlist
    scan-shift     PASS  eight chains of 1,206 to 1,207 flip-flops, every chain flushed

``make signoff`` stopped its own scripts at the first failure (make without -k), so the others ran afterwards in
the same clone with ``make -k``; the target now passes -k.

Not run in this pass: the ECO stage (left out of the sign-off path since the third pass), the kit's extra DRC rules
(left out as at a release of this size), the floorplan check inside ``make signoff`` (run afterwards in the clone).
