# Ngauruhoe-BRX

Ngauruhoe-BRX is the inbound burst receiver of a BeiDou RDSS central station, as one chip in IHP SG13G2. It takes
two beams of 6-bit I/Q at 8.16 Msps, searches each for the 128-chip burst header, tracks each burst in one of ten
channels, decodes it with a rate-1/2, K = 7 Viterbi decoder and CRC-16, and reports it to a host over an 8-bit
link. The core runs at 138.72 MHz with nine SRAM macros and about 32,500 logic cells inside a 71-pad ring. The
design is described in `doc/plan.rst` (the specification), `doc/interface.rst` (pins, packets, registers and
reports) and `doc/design_review.rst`.

![brx_chip, seventh pass: the nine SRAM macros and the keep-out (red) in the 1,885 um core, inside the pad ring](runs/layout.png)

The picture is made by `make readme-picture` from the final database of the seventh pass (commit e5b3679).

The chip is not signed off. The last `make signoff`, the seventh pass (`runs/seventh_pass.rst`, commit e5b3679,
with the ECO stage in it), ended `SIGNOFF FAIL`: 26 checks passed, including DRC, LVS, hold in every mode and
corner, and electrical; setup (-0.257 ns) and the clock-pin slew at typical (195 ps on three pins) are open, and
crossings failed on a naming gap in the crossing list that a later commit closes (dc6cd57; the crossings check
then passed on the same database). Its build was seeded with the placement and tree of an earlier try of the same
inputs, so it was not a run from an empty build folder.

## Targets

Figures at the slow corner (1.08 V, 125 C) with 5% derates and 200 ps setup uncertainty, from the runs named
(records in `runs/`). The RTL and the outline are frozen (core 1,885 um, die 2,645 um). The specification's section
"RTL freeze" lists each change made since, with its reason.

| target | specification | measured | run |
|---|---|---|---|
| core clock, sign-off (func and bist, slow) | no negative slack | -0.257 ns, 5 endpoints, TNS -0.47 ns | seventh pass (sixth: -0.223 ns) |
| hold, sign-off, every mode and corner | no negative slack | +0.086 ns worst (fast); shift and capture +0.176 ns | seventh pass |
| clock-pin slew at typical | 150 ps | 195.18 ps on 3 of 9,787 pins | seventh pass |
| electrical (slew, capacitance, fanout) | kit and SDC limits | pass | seventh pass |
| cycles per sample, sustained run | at most 17 | 17 | seventh pass, bench `workload` |
| decode latency, 248-bit burst | at most 4,096 cycles | 1,443 | seventh pass, bench `long_burst` |
| logic cells | about 32,000 | 33,830 at NUM_CHANNELS = 10 | seventh pass (sign-off figure) |
| die area | at most 6,996,100 um2 (locked goal) | 6,996,025 um2 (2,645 um square) | seventh pass |
| power, sustained run (typical) | -- | 104.25 mW (33.1 mW of it the four unconnected reserved pads' model) | seventh pass |
| static IR drop at 1.25 x power | 24 mV per rail | sustained 6.19 mV VDD, 7.23 mV VSS; BIST 4.08 / 5.80 mV | seventh pass, own script |
| supply current density | 70% of the DC limit | rail 45.2% VDD, 56.4% VSS; by via stacks 66.7% / 54.3% (maps in `runs/ir/`) | seventh pass, own script |
| clock-path transition at slow (own script) | 0.23 ns | 21 pins over, worst 0.655 ns (gated request clocks) | seventh pass, own script |
| DRC, including global density | no marker | none (GatPoly and Metal2 from the computed fill) | seventh pass |
| LVS, routing, antennas | clean | clean | seventh pass |
| gate-level simulation | every run, both netlists, random starts | 24 of 24 | seventh pass |
| memory BIST on the final netlist | every macro | pass line on all nine (a stuck cell fails its macro alone, sixth pass netlist) | seventh pass, `make gate-bist` |
| bench coverage | 90% lines and branches | 99.46% and 98.74% | seventh pass |
| bench mutants | 85% general, 70% control | 26 of 30, 16 of 20 | seventh pass |
| signal layers (own script) | Metal1 to Metal5 | pass | seventh pass, `make route-layers` |
| scan shift, four-state (own scripts) | every chain, no unknown control output | pass, pass | seventh pass |

## Status

- Closed: specification, interface and review table; reference model and cases; RTL at full size, frozen with the
  outline; the bench with coverage and the mutant bars; the noise-alone run (no report on noise may pass its CRC);
  gate-level simulation of both netlists from random starts; memory BIST on the routed netlist; LVS; DRC with the
  global densities; hold in every mode; electrical; power and IR at sign-off; hand-off views and the package set
  (`make views`, `make package`); integration notes (`doc/integration.rst`); the flow from RTL to GDS with the ECO
  stage on sign-off's extraction as the last stage of `make signoff`.
- Open, each in `signoff/pending` with its figure: setup at sign-off, now wire-bound between the channels and the
  bank (the kind logic that bound the sixth pass is gone), and the clock-pin slew at typical behind two gated
  request clocks, whose clock gates drive long wires (the own clock-path script fails on them too). Placing the bank, loop filter and channels in one region is the next structural step for setup.
- The seventh pass's first global routes overflowed in one row of gcells in the channel between u_ring0 and
  u_sym1, the only way between the upper and lower core at that height; Metal2 and Metal4 now keep more tracks.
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
  OpenROAD ignores clock-path transition limits, so the flow and the own script apply them; sign-off's extraction
  read the seventh pass's routed base 0.66 ns worse than the flow's own; the sign-off power gives 33.1 mW of its
  104.25 mW to the four unconnected reserved pads' typical-only model; the gate-level BIST run has no timing; no kit
  document rates the supply pads' current; logic cells are 5.7% over the planned 32,000.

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
