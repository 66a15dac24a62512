Third full pass, frozen RTL
===========================

The frozen RTL (commit e37e58f and the bench of 0987946) went through the whole flow on the frozen outline with
the fixes of the second pass: rebuffer runs removed at global route, hold repair in scan test and in BIST, 25%
slew and capacitance margins at global route, straps 80 um apart, and the project's own fill. The base layout was
copied to its own folder and the sign-off command ran on it with every check (``-D work=build/pass3 -D
variant=base``). After that run the fill was corrected (tiles had been placed against the seal ring) and the GDS
was streamed again from the same database with the committed fill script; DRC alone ran on that GDS.

Flow, slow and fast corners::

    placed                  WNS -0.646 ns, 51.9% of the core less the keep-out (check_floorplan passes)
    after the tree, repair  slow -0.396 ns  hold +0.140 / +0.091 ns
    hold stages             scan test 191 endpoints repaired; bist 0.025 ns before, 0.100 ns after
    global route            overflow 0 (the reserved pads' nets overflowed until they were made special)
                            25 rebuffer cells in runs of four removed: -0.250 ns, then -0.431 ns after hold repair
    detailed route          0 violations, 0 antenna violations
    extracted (flow)        slow -0.761 ns, TNS -4.32 ns; fast hold +0.006 ns

Sign-off of the base, by class:

============ ======== =========================================================================================
check        verdict  figure or cause
============ ======== =========================================================================================
bench        pass     twelve runs; FIGURE cycles_per_sample 17.000, decode_cycles 1441
coverage     pass     99.55% lines, 98.83% branches
mutants      open     25 of 30 general (26 needed), 16 of 20 control
crossings    pass     17 of 17 entries, 4 of them static or other (taken on their reasons)
lvs          pass     26 of 26 items
equiv, rtl   pass     after the stale pending rows are removed; rtl rests on random runs for 10 of 31,437
                      compare points
slack        fail     setup -1.36 ns at slow (98 endpoints, TNS -25.2 ns); shift and capture hold -0.149 ns;
                      removal -0.110 ns; func fast hold +0.009 ns; bist hold +0.180 ns
electrical   open     u_ring0 address slew, 7 outputs over 300 fF
clocks       open     one clock pin at 226 ps at typical
gatesim      fail     final netlist does not build (reserved pads' nets); synthesized netlist fails workload
                      from a random start and from all ones
power, ir    error    the activity run does not build (same cause)
routing      open     bond pads on TopMetal2
drc          open     before the fill fix: AFil.c1 (511), GFil.d (509), GFil.g and M2.j; see below
others       pass     size, structure, placement, grid, parasitics, corners, antenna, sdc, constrained,
                      exceptions, macros, goals
============ ======== =========================================================================================

DRC went from 37 markers in the second pass to four rules here: the density windows of Activ and Metal2 to
Metal5 now pass with the project's fill, the two global densities (GatPoly 15%, Metal2 35%) do not, and the Activ
tiles that the fill placed against the seal ring broke AFil.c1 and GFil.d. The corrected fill keeps 1.5 um from
every seal-ring shape. On the GDS streamed again with it, DRC (1,072 s) leaves two markers, GFil.g and M2.j.

The project's own scripts on the base: scan shift through all eight chains (PASS), four-state simulation (PASS),
clock slew in four modes at three corners (PASS, since the SDC sets no clock-path transition limit), and IR and
current density with the bench's activity:

========= ========== ======== ======== ========================== ======
workload  core power VDD drop VSS drop worst current share        result
========= ========== ======== ======== ========================== ======
sustained 75.5 mW    5.40 mV  6.22 mV  67.5%, Metal1 rail (VDD)   PASS
bist      60.5 mW    4.70 mV  5.08 mV  45.1%, Metal1 rail (VDD)   PASS
========= ========== ======== ======== ========================== ======

Drops and currents are at 1.25 times the run's power, at the typical corner, fed from the ten pad straps.
The IR figures rest on register and port activity from the RTL runs, with the timer propagating the rest.

ECO. The ECO stage on the routed base, with sign-off's own extraction, first took slew and capacitance
(52 buffers), then resized 89 cells (setup -1.01 to -0.56 ns by its own count) and added 90 hold buffers, and
rerouted 322 nets. The finished ECO layout read slow -1.17 ns and TNS -153 ns in the flow's extraction, against
-0.76 ns and -4.3 ns for the base, so it was not signed off and the sign-off path now uses the base.
