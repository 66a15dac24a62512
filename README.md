# Ngauruhoe-BRX

Ngauruhoe-BRX is the inbound burst receiver of a BeiDou RDSS central station, as one chip in IHP SG13G2. It takes
two beams of 6-bit I/Q at 8.16 Msps, searches each for the 128-chip burst header, tracks each burst in one of ten
channels, decodes it with a rate-1/2, K = 7 Viterbi decoder and CRC-16, and reports it to a host over an 8-bit
link. The core runs at 138.72 MHz with nine SRAM macros and about 32,500 logic cells inside a 71-pad ring. The
design is described in `doc/plan.rst` (the specification), `doc/interface.rst` (pins, packets, registers and
reports) and `doc/design_review.rst`.

![brx_chip, sixth pass: the nine SRAM macros and the keep-out (red) in the 1,885 um core, inside the pad ring](runs/layout.png)

The picture is made by `make readme-picture` from the routed database of the sixth pass (commit 57ef240).

The chip is not signed off. The last complete `make signoff`, the sixth pass (`runs/sixth_pass.rst`, commit
57ef240, from a clean checkout), ended `SIGNOFF OPEN`. The seventh pass (`runs/seventh_pass.rst`) changed the RTL,
the clock tree, the ECO stage and the fill to close its open classes, and had not finished its sign-off when this
was written; its figures from the stages it reached are in its record. Where a fix was judged on the sixth pass's
layout before the new pass, the table names that run.

## Targets

Figures at the slow corner (1.08 V, 125 C) with 5% derates and 200 ps setup uncertainty, from the runs named
(records in `runs/`). The RTL and the outline are frozen (core 1,885 um, die 2,645 um). The specification's section
"RTL freeze" lists each change made since, with its reason.

| target | specification | measured | run |
|---|---|---|---|
| core clock, sign-off (func, slow) | no negative slack | -0.223 ns, 6 endpoints, TNS -0.68 ns | sixth pass |
| core clock, sign-off with the ECO | no negative slack | -0.079 ns, 2 endpoints | ECO stage on the sixth pass, sign-off timing only (`runs/eco_stage.rst`) |
| core clock after the tree (flow's figure) | no negative slack | -0.188 ns, TNS -0.19 ns (sixth pass +0.037 ns) | seventh pass, commit 480dc6e |
| hold, sign-off, every mode and corner | no negative slack | function met; shift and capture -0.275 ns at slow | sixth pass |
| hold with the ECO | no negative slack | +0.060 ns worst, shift and capture +0.229 ns | ECO stage on the sixth pass |
| clock-pin slew at typical | 150 ps | 168.65 ps on 2 pins | sixth pass |
| clock-path transition at slow (own script) | 0.23 ns | 25 pins over, worst 0.633 ns (limit new) | sixth pass database, own script |
| cycles per sample, sustained run | at most 17 | 17 | bench `workload`, this commit's RTL |
| decode latency, 248-bit burst | at most 4,096 cycles | 1,443 | bench `long_burst`, this commit's RTL |
| logic cells | about 32,000 | 32,592 at NUM_CHANNELS = 10 | sixth pass (sign-off figure) |
| core utilization at placement | 52% | 53.2% of the core less the keep-out | sixth pass, floorplan check |
| die area | at most 6,996,100 um2 (locked goal) | 6,996,025 um2 (2,645 um square) | sixth pass |
| static IR drop at 1.25 x power | 24 mV per rail | sustained 5.67 mV VDD, 6.44 mV VSS; BIST 4.24 / 4.91 mV | sixth pass, own script |
| supply current density | 70% of the DC limit | rail 42.6% VDD, 43.9% VSS; rail by via stacks 51.1% / 57.0% | sixth pass, own script of this commit (`runs/ir_band.rst`) |
| global density (DRC) | kit minimums | GatPoly 17.72%, Metal2 38.67%; no marker | sixth pass GDS with this commit's fill (`runs/density_budget.rst`) |
| LVS | clean | clean | sixth pass |
| gate-level simulation | every run, both netlists, random starts | 24 of 24 | sixth pass |
| memory BIST on the final netlist | every macro | pass line on all nine; a stuck cell fails its macro alone | sixth pass netlist, `make gate-bist` |
| bench coverage | 90% lines and branches | 99.56% and 98.85% | sixth pass |
| bench mutants | 85% general, 70% control | 26 of 30, 16 of 20 | this commit's RTL (sign-off mutants check) |
| scan shift, four-state | every chain, no unknown control output | pass, pass | sixth pass, own scripts |
| signal layers (own script) | Metal1 to Metal5 | pass, 52,972 nets | sixth pass database, `make route-layers` |

## Status

- Closed: specification, interface and review table; reference model and cases; RTL at full size, frozen with the
  outline; the bench with coverage and the mutant bars; the noise-alone run (no report on noise may pass its CRC);
  gate-level simulation of both netlists from random starts; memory BIST on the routed netlist; crossings; LVS;
  power and IR at sign-off; hand-off views and the package set (`make views`, `make package`); integration
  notes (`doc/integration.rst`); the flow from RTL to GDS with hold repair in scan test and in BIST, and the ECO
  stage on sign-off's extraction as the last stage of `make signoff`.
- Open, each in `signoff/pending` with its figure: setup at sign-off and the clock-pin slew at typical. The
  sixth pass also missed scan-test hold, one SRAM output's load and the global GatPoly and Metal2 densities. Each
  of those passed when the new ECO stage and fill were tried on the sixth pass's layout, so their rows are closed,
  but no complete sign-off has run with them yet.
- The seventh pass's first global routes overflowed in one row of gcells in the channel between u_ring0 and
  u_sym1, the only way between the upper and lower core at that height. The route now keeps more Metal2 and
  Metal4 tracks; its outcome is in `runs/seventh_pass.rst`.
- Release 1.0 is not made: it needs a complete `make signoff` from a clean checkout of the release commit.
- Mutants that survive: an AGC compare bit that cannot change the result (total < 128 reads only bits 8 and 7); the
  port-B switch's gate clock inverted, which shifts port B by half a cycle in BIST, where zero-delay simulation
  cannot see it because the BIST never reads on consecutive cycles; the requantizer's beam-0 hold-path bit, which
  only channels at odd turns read and whose loops absorb it (it moves DOPPLER by one to four units, inside the
  bench's tolerance); and host_tx's `bytes_left == 1` compare, whose differing case (a report length of 61) no
  report has.
- Weaknesses found: a channel started on noise reports about one time in ten (82 reports over ten noise seeds, all
  with a failed CRC flag, as the specification now states), and no run covers late candidates alone; arrival and
  Doppler accuracy are not specified, so the bench's tolerances come from the case generator and the model's
  integer search; two identical bursts tracked by different channels differ by one DOPPLER unit, which the bench
  allows; the exact-decode bursts rest on soft symbols that the model assumes saturate (it has no bit-exact
  channel); the kit's extra DRC rules are left out, as at a release of this size; an event-driven simulation resets
  an asynchronous-reset register only on an edge, so the bench holds the reset pins high for three sample clocks
  after power-up before they fall; the current-density check's solver ties each cell pin to the rail at 1 mohm,
  which bridges the rail, so neither rail judgement is a proven bound (`runs/ir_band.rst`); the timer in this
  OpenROAD ignores clock-path transition limits, so the flow and the own script apply them; the sign-off power
  gives 32.96 mW of its 101.05 mW to the four unconnected reserved pads' typical-only model; the gate-level BIST
  run has no timing; no kit document rates the supply pads' current.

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
    make own-checks         # IR and current density, clock-path slew, scan shift, four-state, layers, BIST
    make views              # hand-off views from the final database, each read back
    make package            # GDS, pad map, power and supply currents, IR maps for the package team
    make readme-picture     # runs/layout.png from the final database
    make cases              # regenerates tests/cases from the reference model

`build/` is a scratch folder; every result is rebuilt from the committed files. A stage is redone when the
content of its sources changes.
