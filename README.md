# Ngauruhoe-BRX

Ngauruhoe-BRX is the inbound burst receiver of a BeiDou RDSS central station, as one chip in IHP SG13G2. It takes
two beams of 6-bit I/Q at 8.16 Msps, searches each for the 128-chip burst header, tracks each burst in one of ten
channels, decodes it with a rate-1/2, K = 7 Viterbi decoder and CRC-16, and reports it to a host over an 8-bit
link. The core runs at 138.72 MHz with nine SRAM macros and about 32,500 logic cells inside a 71-pad ring. The
design is described in `doc/plan.rst` (the specification), `doc/interface.rst` (pins, packets, registers and
reports) and `doc/design_review.rst`.

![Routed brx_chip, fourth pass](runs/layout_final.png)

The chip is not signed off. The last full sign-off, the fourth pass (`runs/fourth_full_pass.rst`), ran as one
`make signoff` from a clean checkout of commit f0a5f3a and ended `SIGNOFF OPEN`: 22 checks pass, and every
failure (setup and hold, one SRAM pin's slew, clock-pin slew at the lockup latches, global density, the mutant
bar, bond pads above Metal5) is in `signoff/pending` with its figure. Of the project's own scripts, the sustained
current-density check fails on one Metal1 rail; the others pass.

## Targets

Figures at the slow corner (1.08 V, 125 C) with 5% derates and 200 ps setup uncertainty, from the runs named
(records in `runs/`). The RTL and the outline are frozen (core 1,885 um, die 2,645 um; see the specification,
section "RTL freeze", which lists the changes made since with their reasons).

| target | specification | measured | run |
|---|---|---|---|
| core clock, placed (func) | WNS no worse than -0.36 ns | -0.19 ns, TNS -0.46 ns | fourth pass, detail placement |
| core clock, sign-off (func, slow) | no negative slack | -0.489 ns, 13 endpoints, TNS -1.7 ns | fourth pass |
| hold, sign-off, every mode and corner | no negative slack | -0.028 ns at fast (11 endpoints); shift and capture -0.318 ns at slow (33) | fourth pass |
| cycles per sample, sustained run | at most 17 | 17 | fourth pass, bench `workload` |
| decode latency, 248-bit burst | at most 4,096 cycles | 1,443 | fourth pass, bench `long_burst` |
| logic cells | about 32,000 | 32,473 at NUM_CHANNELS = 10 | fourth pass (sign-off figure) |
| core utilization at placement | 52% | 53.1% of the core less the keep-out | fourth pass, floorplan check |
| static IR drop at 1.25 x power | 24 mV per rail | sustained 5.16 mV VDD, 6.36 mV VSS; BIST 4.25 / 4.97 mV | fourth pass, own script |
| supply current density | 70% of the DC limit | sustained 93.7% on one VSS Metal1 rail (fails); BIST 48.0% | fourth pass, own script |
| gate-level simulation | every run, both netlists, random starts | 24 of 24 | fourth pass |
| DRC | no marker | 2 markers: global GatPoly and Metal2 density (every window passes) | fourth pass |
| LVS | clean | clean | fourth pass |
| bench coverage | 90% lines and branches | 99.55% and 98.84% | fourth pass |
| bench mutants | 26 of 30, 14 of 20 | 25 of 30 (one more equivalent), 16 of 20 | fourth pass |
| scan shift, four-state | every chain, no unknown control output | pass, pass | fourth pass, own scripts |

## Status

- Closed: specification, interface and review table; reference model and cases; RTL at full size, frozen with the
  outline; the bench with coverage; gate-level simulation of both netlists from random starts; crossings; LVS;
  power and IR at sign-off; the flow from RTL to GDS with hold repair in scan test and in BIST; one `make signoff`
  from a clean checkout through the sign-off command in every mode and the project's own scripts.
- Open, each in `signoff/pending`: setup at sign-off (-0.489 ns: the channel bank's word through the record-free
  signal into every channel and back, and the candidate's phase into the channels' start position), hold at fast
  on u_ring0's data inputs and in scan test from hi_data after routing, one SRAM data pin's slew, the lockup
  latches' clock-pin slew, the mutant bar (25 of 30), global GatPoly and Metal2 density, the bond pads on
  TopMetal2, which the locked Metal5 limit counts, and one Metal1 rail at 93.7% of its DC limit in the sustained
  run (own script).
- After the fourth pass, two runs (`runs/fifth_pass.rst`) tried a registered record take in the channel bank and
  larger hold margins; both were stopped at global route (a hold margin of 0.2 ns left -0.95 ns after the tree;
  the flow's removal of rebuffer runs took out 207 cells and left -4.9 ns). The changes were taken back, so the
  committed RTL and flow repeat the fourth pass.
- The ECO stage on sign-off's extraction made timing worse on the third pass and is not in the sign-off path.
- Weaknesses found: a channel started on a noise or late candidate can still report a phantom about one time in
  ten; arrival and Doppler accuracy are not specified, so the bench's tolerances come from the case generator and
  the model's integer search; the kit's extra DRC rules are left out, as at a release of this size; an
  event-driven simulation resets an asynchronous-reset register only on an edge, so the bench holds the reset pins
  high for three sample clocks after power-up before they fall; the clock-slew script passes vacuously, since the
  SDC sets no clock-path transition limit.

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
