# Ngauruhoe-BRX

Ngauruhoe-BRX is the inbound burst receiver of a BeiDou RDSS central station, as one chip in IHP SG13G2. It takes
two beams of 6-bit I/Q at 8.16 Msps, searches each for the 128-chip burst header, tracks each burst in one of ten
channels, decodes it with a rate-1/2, K = 7 Viterbi decoder and CRC-16, and reports it to a host over an 8-bit
link. The core runs at 138.72 MHz with nine SRAM macros and about 32,500 logic cells inside a 71-pad ring. The
design is described in `doc/plan.rst` (the specification), `doc/interface.rst` (pins, packets, registers and
reports) and `doc/design_review.rst`.

![Routed brx_chip, sixth pass](runs/layout_final.png)

The chip is not signed off. The last full sign-off, the sixth pass (`runs/sixth_pass.rst`), ran as one
`make signoff` from a clean checkout and ended `SIGNOFF OPEN`. Every failure (setup and hold, one SRAM
pin's load, clock-pin slew on two pins, global density, bond pads above Metal5) is in `signoff/pending` with its
figure. Of the project's own scripts, the sustained current-density check fails on one Metal1 rail, and the
others pass.

## Targets

Figures at the slow corner (1.08 V, 125 C) with 5% derates and 200 ps setup uncertainty, from the runs named
(records in `runs/`). The RTL and the outline are frozen (core 1,885 um, die 2,645 um). The specification's section
"RTL freeze" lists each change made since, with its reason.

| target | specification | measured | run |
|---|---|---|---|
| core clock, placed (func) | WNS no worse than -0.36 ns | -0.27 ns, TNS -1.06 ns | sixth pass, detail placement |
| core clock, sign-off (func, slow) | no negative slack | -0.223 ns, 6 endpoints, TNS -0.68 ns | sixth pass |
| hold, sign-off, every mode and corner | no negative slack | function met; shift and capture -0.275 ns at slow (10 endpoints) | sixth pass |
| cycles per sample, sustained run | at most 17 | 17 | sixth pass, bench `workload` |
| decode latency, 248-bit burst | at most 4,096 cycles | 1,443 | sixth pass, bench `long_burst` |
| logic cells | about 32,000 | 32,592 at NUM_CHANNELS = 10 | sixth pass (sign-off figure) |
| core utilization at placement | 52% | 53.2% of the core less the keep-out | sixth pass, floorplan check |
| static IR drop at 1.25 x power | 24 mV per rail | sustained 5.67 mV VDD, 6.44 mV VSS; BIST 4.24 / 4.91 mV | sixth pass, own script |
| supply current density | 70% of the DC limit | sustained 71.2% on one VDD Metal1 rail (fails); BIST 36.5% | sixth pass, own script |
| gate-level simulation | every run, both netlists, random starts | 24 of 24 | sixth pass |
| DRC | no marker | 2 markers: global GatPoly and Metal2 density (every window passes) | sixth pass |
| LVS | clean | clean | sixth pass |
| bench coverage | 90% lines and branches | 99.56% and 98.85% | sixth pass |
| bench mutants | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | sixth pass |
| scan shift, four-state | every chain, no unknown control output | pass, pass | sixth pass, own scripts |

## Status

- Closed: specification, interface and review table; reference model and cases; RTL at full size, frozen with the
  outline; the bench with coverage and the mutant bars; gate-level simulation of both netlists from random starts;
  crossings; LVS; power and IR at sign-off; the flow from RTL to GDS with hold repair in scan test and in BIST;
  `make signoff` from a clean checkout through the sign-off command in every mode and the project's own scripts.
- Open, each in `signoff/pending`: setup at sign-off (-0.223 ns, from a channel's loop registers through the bank's
  turn multiplexer into its read word), scan-test hold from hi_data into the first flip-flops of one chain, one
  SRAM output pin's load (68 of 64 fF), two clock pins' slew at typical (169 ps), global GatPoly and Metal2
  density, the bond pads on TopMetal2 (which the locked Metal5 limit counts), and one Metal1 rail at 71.2% of its
  DC limit in the sustained run (own script).
- The ECO stage on sign-off's extraction made timing worse on the third pass and is not in the sign-off path.
- Mutants that survive: an AGC compare bit that cannot change the result (total < 128 reads only bits 8 and 7); the
  port-B switch's gate clock inverted, which shifts port B by half a cycle in BIST, where zero-delay simulation
  cannot see it because the BIST never reads on consecutive cycles; the requantizer's beam-0 hold-path bit, which
  only channels at odd turns read and whose loops absorb it (it moves DOPPLER by one to four units, inside the
  bench's tolerance); and host_tx's `bytes_left == 1` compare, whose differing case (a report length of 61) no
  report has.
- Weaknesses found: a channel started on a noise or late candidate can still report a phantom about one time in
  ten; arrival and Doppler accuracy are not specified, so the bench's tolerances come from the case generator and
  the model's integer search; two identical bursts tracked by different channels differ by one DOPPLER unit, which
  the bench allows; the exact-decode bursts rest on soft symbols that the model assumes saturate (it has no
  bit-exact channel); the kit's extra DRC rules are left out, as at a release of this size; an event-driven
  simulation resets an asynchronous-reset register only on an edge, so the bench holds the reset pins high for
  three sample clocks after power-up before they fall; the clock-slew script passes vacuously, since the SDC sets
  no clock-path transition limit; the band of hot supply rails below the keep-out is not explained.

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
