# Ngauruhoe-BRX

Ngauruhoe-BRX is the inbound burst receiver of a BeiDou RDSS central station, as one chip in IHP SG13G2. It takes
two beams of 6-bit I/Q at 8.16 Msps, searches each for the 128-chip burst header, tracks each burst in one of ten
channels, decodes it with a rate-1/2, K = 7 Viterbi decoder and CRC-16, and reports it to a host over an 8-bit
link. The core runs at 138.72 MHz with nine SRAM macros and about 32,800 logic cells inside a 71-pad ring. The
design is described in `doc/plan.rst` (the specification), `doc/interface.rst` (pins, packets, registers and
reports) and `doc/design_review.rst`.

![Routed brx_chip, third pass](runs/layout_final.png)

The chip is not signed off. The last full sign-off run (third pass, `runs/third_full_pass.rst`) fails on timing,
gate-level simulation and power; each miss is in `signoff/pending` with its figure and below.

## Targets

Figures at the slow corner (1.08 V, 125 C) with 5% derates and 200 ps setup uncertainty, from the runs named
(records in `runs/`). The RTL and the outline are frozen (core 1,885 um, die 2,645 um; see the specification,
section "RTL freeze").

| target | specification | measured | run |
|---|---|---|---|
| core clock, placed (func) | WNS no worse than -0.36 ns | -0.646 ns (-0.06 ns in the second pass) | third pass, detail placement |
| core clock, sign-off (func, slow) | no negative slack | -1.36 ns, 98 endpoints, TNS -25.2 ns | third pass |
| hold, sign-off, every mode and corner | no negative slack | func and bist met; shift and capture -0.149 ns, removal -0.110 ns | third pass |
| cycles per sample, sustained run | at most 17 | 17.000 | bench `workload` |
| decode latency, 248-bit burst | at most 4,096 cycles | 1,441 | bench `long_burst` |
| logic cells | about 32,000 | 32,799 at NUM_CHANNELS = 10 | third pass (sign-off figure) |
| core utilization at placement | 52% | 51.9% of the core less the keep-out | third pass, floorplan check |
| static IR drop at 1.25 x power | 24 mV per rail | sustained 5.40 mV VDD, 6.22 mV VSS; BIST 4.70 / 5.08 mV | third pass, own script |
| supply current density | 70% of the DC limit | 67.5% (sustained, Metal1 rail); 45.1% (BIST) | third pass, own script |
| DRC | no marker | 2 markers: global GatPoly and Metal2 density (every window passes) | third pass, DRC after the fill fix |
| LVS | clean | clean | third pass |
| bench coverage | 90% lines and branches | 99.55% and 98.83% | third pass |
| bench mutants | 26 of 30, 14 of 20 | 25 of 30, 16 of 20 | third pass |
| scan shift, four-state | every chain, no unknown control output | pass, pass | third pass, own scripts |

## Status

- Closed: specification, interface and review table; reference model and cases; RTL at full size, frozen with the
  outline; the bench with coverage; crossings listed by scheme and passing; LVS; the flow from RTL to GDS with
  hold repair in scan test and in BIST; the project's own IR, current-density, scan-shift and four-state scripts on
  the routed layout.
- Open, each in `signoff/pending`: setup at sign-off (-1.36 ns: the report builder's byte multiplexer and the
  channel bank's read word, on long wires that the flow's own extraction underestimates), hold and removal in the
  test modes after routing, SRAM address slew, output capacitance, one clock pin's slew, the mutant bar (25 of 30),
  density (global GatPoly and Metal2), and the bond pads on TopMetal2, which the locked Metal5 limit counts.
- The reserved pads' layout-only nets broke the gate-level builds of the final netlist (gatesim, power and the
  sign-off IR check). The floorplan now removes their bond pads instead; this change has not yet been run through
  the flow.
- The synthesized netlist fails the workload run from one random start and from all ones (nine channels busy
  where ten are expected): some channel state still depends on its power-up value. Found, not yet fixed.
- The ECO stage on sign-off's extraction made timing worse and is not in the sign-off path
  (`runs/third_full_pass.rst`).
- Weaknesses found: a channel started on a noise or late candidate can still report a phantom about one time in
  ten; arrival and Doppler accuracy are not specified, so the bench's tolerances come from the case generator and
  the model's integer search; the IR figures rest on RTL activity propagated by the timer; the kit's extra DRC
  rules are left out, as at a release of this size; the DRC figure comes from a second run on the GDS streamed
  again after the fill fix.

## Tools

The project needs the tools of this machine kind: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run` counts as signed
off; the project's own scripts cover only what that command does not measure.

## Use

    bash .ci/run            # the test command: installs what it needs, then runs make ci
    make ci                 # model tests, bench on RTL, flow through placement, floorplan check, early sign-off
    make bench              # the twelve bench runs through signoff
    make place              # synthesis, floorplan, scan swap, grid and placement into build/flow
    make gds                # the whole flow to the GDS with seal ring and fill
    make signoff            # the flow, the sign-off command in every mode (recorded), then the own scripts
    make own-checks         # IR and current density (sustained, BIST), clock slew, scan shift, four-state
    make cases              # regenerates tests/cases from the reference model

`build/` is a scratch folder; every result is rebuilt from the committed files. A stage is redone when the
content of its sources changes.
