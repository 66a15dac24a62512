Second full pass, frozen outline
================================

The RTL of commit c85047c went through the whole flow on the frozen outline (core 1,885 um, die 2,645 um):
synthesis, floorplan, scan swap, grid with slit pad straps, placement, scan stitching, clock tree, hold repair in
scan test, global and detailed route, finishing and the GDS with seal ring and the kit's metal fill. The layout was
copied to its own folder and the sign-off command ran on it with every check (``signoff run`` with
``-D work=build/pass2``, 1,540 s at four cores).

Flow, slow and fast corners::

    placed                  WNS -0.06 ns   (51% of the whole core, 51.9% of the core less the keep-out)
    after the tree, repair  slow -0.497 ns  hold +0.183 / +0.075 ns
    scan-test hold stage    191 endpoints, -1.025 ns before, +0.105 ns after (188 buffers)
    global route            Metal2 31.9%  Metal3 28.1%  Metal4 12.8%  Metal5 6.7%   overflow 0
                            slow -0.622 ns, TNS -9.93 ns after repair
    detailed route          0 violations, 0 antenna violations
    extracted (flow)        slow -0.488 ns, TNS -5.64 ns; fast hold -0.028 ns

Sign-off, by class:

============ ======== =========================================================================================
check        verdict  figure or cause
============ ======== =========================================================================================
bench        pass     twelve runs, coverage 99.45% lines and 98.72% branches
mutants      open     24 of 30 general (26 needed), 15 of 20 control
gatesim      fail     the synthesized netlist would not build (the reserved pads' net looped through the
                      analog pad's model); on the final netlist workload and long_burst failed from two of
                      three random starts (Doppler 7 units apart, host pins judged before reset acted)
equiv, rtl   fail     the reserved pads' nets became ports; the parser's unpacked shift register came out
                      of synthesis under other names (16 registers)
crossings    open     16 of 17: one BIST entry named ho_ready, which an earlier entry had taken
slack        fail     func setup -1.06 ns (188 endpoints, TNS -37.4 ns), BIST controller and channels; bist
                      hold -0.57 ns into u_rfifo's BIST pins; fast hold -0.047 ns into u_ring0; recovery
                      -0.020 ns on a reset tree of buf_1 cells
electrical   open     33 outputs over 300 fF, 18 nets over the slow slew limit, u_ring0 address slew at the
                      typical and fast corners
clocks       open     clock-pin slew 186 ps at typical on two u_ring_b0 registers (limit 150 ps)
routing      open     55 signal and reserved ports on their bond pads in TopMetal2
drc          open     37 markers, all density (Activ, GatPoly, Metal2 to Metal5); no other rule
lvs          pass     the reserved pads now join their bond pads
others       pass     size, structure, placement, grid, parasitics, corners, antenna, power, ir, sdc,
                      exceptions, macros, goals
============ ======== =========================================================================================

The flow's own extraction read -0.49 ns where sign-off read -1.06 ns: sign-off sees up to 370 fF on nets that the
flow had buffered for much less, so repairs made on the flow's estimates fall short. The worst flow path had a run
of 30 rebuffer cells (3.4 ns) on a side path into a channel register, left by setup repair.

Fixes that followed: the carrier phase is cleared when a channel starts, the parser's shift register is packed,
the reserved pads are unconnected in the RTL and joined to their bond pads in the layout, the SRAM byte masks are
written as shifts (the mutant harness mis-built the part-select), rebuffer runs are removed at global route, hold
is repaired in the bist mode too, the ECO repairs slew, capacitance, setup and hold on sign-off's own extraction,
Activ and metal fill are drawn by the project at the kit's minimum spacing, and the straps are 80 um apart.
