# Ngauruhoe-BRX

Ngauruhoe-BRX is the inbound burst receiver of a BeiDou RDSS central station, as one chip in IHP SG13G2. It takes
two beams of 6-bit I/Q at 8.16 Msps, searches each for the 128-chip burst header, tracks each burst in one of ten
channels, decodes it with a rate-1/2, K = 7 Viterbi decoder and CRC-16, and reports it to a host over an 8-bit
link. The core runs at 138.72 MHz with nine SRAM macros and about 34,400 logic cells inside a 71-pad ring. The
design is described in `doc/plan.rst` (the specification), `doc/interface.rst` (pins, packets, registers and
reports) and `doc/design_review.rst`.

![brx_chip, fourteenth pass: the nine SRAM macros and the keep-out (red) in the 1,885 um core, inside the pad ring](runs/layout.png)

The picture is made by `make readme-picture` from the final database of the fourteenth pass; the fifteenth pass
differs from it only in the core ring's spacing and the vias over the pads.

The main line is signed off on the fifteenth pass (`runs/fifteenth_pass.rst`): one `make signoff NUM_CORES=8` of
68ab4ee in a fresh clone with an empty build folder (5 h 13 min). The sign-off command gives `SIGNOFF PASS` on its
final variant (29 checks passed, five not applicable), and every own check passes. Its flow has the same content
as the head's. `signoff run --release` has not been run on it, so it is not yet a release. The kit's recommended
pad rules that the kit's bond pad breaks against the kit's I/O cells stand open (Known issues). Releases 1.0 and 1.1
are rebuilt from their own commits.

## Releases

Each release is named by the main-line commit that a clean checkout rebuilds it from. The records are in `runs/`.

| release | commit to rebuild | `make signoff` from a clean checkout | `signoff run --release` | record |
|---|---|---|---|---|
| 1.0 | 98e96a7 | SIGNOFF PASS, 29 passed; own clock-path transition check failed, 9 pins (8 threads, 3 h 6 min) | SIGNOFF PASS, 30 passed, at 98e96a7 | `runs/release_1_0.rst`, from f239b7d |
| 1.1 | 00b5f5f (the flow of 5f20868) | SIGNOFF PASS, 29 passed, every own check passing (8 threads, 3 h 37 min, 2026-12-25) | SIGNOFF PASS, 30 passed, at f2d5cf3 | `runs/release_1_1.rst`, from f2d5cf3 |

## Targets

Figures at the slow corner (1.08 V, 125 C) with 5% derates and 200 ps setup uncertainty, from the fifteenth pass
(`runs/fifteenth_pass.rst`). Sign-off figures come from its run on the final variant (eco3), and own figures from
the own-check step of the same `make signoff`. The utilization row is the fourteenth pass's
(`runs/fourteenth_pass.rst`), since `make utilization` was not run on the fifteenth. The RTL and the outline are frozen (core 1,885 um, die
2,645 um). The specification's section "RTL freeze" lists each change made since, with its reason.

| target | specification | measured | run |
|---|---|---|---|
| core clock, sign-off (func and bist, slow) | no negative slack | +0.101 ns (func typical +2.684 ns, fast +3.488 ns) | sign-off |
| hold, sign-off, every mode and corner | no negative slack | +0.071 ns worst (fast); shift and capture +0.226 ns at slow | sign-off |
| clock-pin slew at typical | 150 ps | 103.5 ps worst, none over | sign-off |
| electrical (slew, capacitance, fanout) | kit and SDC limits | pass, 37 of 37 | sign-off |
| cycles per sample, sustained run | at most 17 | 17 | sign-off, bench `workload` |
| decode latency, 248-bit burst | at most 4,096 cycles | 1,443 | sign-off, bench `long_burst` |
| logic cells | about 32,000 | 34,436 at NUM_CHANNELS = 10 (see Status) | sign-off figure |
| core utilization, standard cells and macros over the core less the keep-out | 52% | 53.7% at placement (cells 1,038,229 um2, macros 819,380 um2, core less keep-out 3,457,421 um2; band 50 to 54%); 56.5% on the final layout | `make check-floorplan` at placement, `make utilization` on the final database |
| die area | at most 6,996,100 um2 (locked goal) | 6,996,025 um2 (2,645 um square) | sign-off |
| power, sustained run (typical) | -- | 79.31 mW, of which 33.08 mW is the four unconnected reserved pads' model and 46.24 mW the core | sign-off |
| static IR drop at 1.25 x power | 24 mV per rail | sustained 3.95 mV VDD, 4.90 mV VSS; BIST 3.06 / 3.28 mV | own script |
| supply current density | 70% of the DC limit | rail 39.3% VDD, 36.8% VSS; by via stacks 30.7% / 31.1% (maps in `runs/ir/`) | own script |
| clock-path transition (own script) | 0.23 ns | none over in any mode; worst 0.211 ns at slow, 0.147 ns typical, 0.119 ns fast | own script |
| DRC, including global density | no marker | none | sign-off |
| DRC of the pad ring, the kit's main, recommended and extra rules | no marker | 1,509 markers of 10 rules: the kit's recommended pad rules at its bond pads (1,505) and 4 made by the cut; no TV1, TV2 or TM2 marker (Known issues) | `make drc-padring` (probe) |
| LVS, routing, antennas | clean | clean | sign-off |
| crossings | every crossing listed and bounded | 18 of 18 | sign-off |
| gate-level simulation | every run, both netlists, random starts | 22 of 22 | sign-off |
| memory BIST on the final netlist | every macro | pass line on all nine | `make gate-bist` |
| bench coverage | 90% lines and branches | 99.27% and 98.92% | sign-off |
| bench mutants | 85% general, 70% control | 26 of 30, 18 of 20 | sign-off |
| signal layers (own script) | Metal1 to Metal5 | pass | `make route-layers` |
| scan shift, four-state (own scripts) | every chain, no unknown control output | pass, pass | own scripts |

The utilization target is met at placement, where the outline was sized. The tree, hold and global-routing stages
then add 2.7 points (56.4% on the routed base) and the three ECO rounds 0.1 point (56.5% on the final layout).
Each figure is `scripts/utilization.tcl` (`make utilization UTIL_ODB=...`) on that stage's database, which leaves
fill and decap out. Sign-off's cell area of the final layout (1,135,890 um2) gives 56.6% on the same measure.

## Status

- Signed off: the fifteenth pass (`runs/fifteenth_pass.rst`). The sign-off command passes every check on it,
  among them setup, hold and the clock-pin slew in every mode and corner, electrical, crossings, DRC with the global
  densities, LVS, routing, antennas, IR, gate-level simulation, equivalence, coverage and the mutant bars. Every own
  check passes on it: IR and current density of the sustained and BIST runs, clock-path transition in every mode
  and corner, four-state, scan shift, signal layers and memory BIST on the final netlist.
- Laid out there, the receiver and host link repairs (specification, section "RTL freeze", last entries; review
  table R30 to R51): the side of a bin-2 detection, the choice of a burst's channel by its strongest detection
  (replacement, displacement and requeue), the host reset taken into the core domain through a synchronizer, a
  WRITE applied whole across a host reset, a READ answered with the registers as they stood before the bytes
  behind it, and the match and restart rules of the channel bank (a detection matches its burst's channel in
  whichever order the two are scanned, a detection that could replace every channel it matches restarts the
  nearest, and a restart falls 96 to 176 samples after a boundary of the burst). The bench has a scene for each
  that fails on the RTL before the change (`tests/cases/README.rst`), and the reset-domain check (`make rdc`)
  names the old RTL's unsafe paths.
- Release 1.2 (power): the flow after 00b5f5f plans the clock tree (sg13g2_buf_4 leaves, a sg13g2_buf_8 trunk, no
  dummy loads), places with timing, shares ties, keeps each clock gate's flip-flops together in the scan chains,
  adds spare cells (`doc/spare_cells.rst`, written by `make spare-doc`), decap and diodes at long SRAM address and
  control nets, repairs once more at global routing, gates the SRAM read-data registers (specification, sections
  "Clock tree and power" and "RTL freeze"), and makes room for the ECO's new cells among the decap. Its aim is a
  core power of at most 57.5 mW in the sustained run, against 71.8 mW in release 1.1. The fourteenth pass gave
  46.23 mW, sign-off's 79.30 mW less its pad group. The fifteenth pass gives 46.24 mW. The fifteenth pass is a clean checkout's `make signoff` that ran to its end
  with `SIGNOFF PASS` and every own check; the release is cut once `signoff run --release` passes on it.
- Closed: specification, interface and review table; reference model and cases; RTL at full size, frozen with the
  outline; the bench with coverage and the mutant bars; the noise-alone run (no report on noise may pass its CRC);
  memory BIST on the routed netlist; hand-off views and the package set (`make views`, `make package`);
  integration notes (`doc/integration.rst`); the flow from RTL to GDS with three ECO rounds on sign-off's
  extraction as the last stages of `make signoff` (`runs/eco_stage.rst`).
- Open, cell count: the flow's synthesis of the RTL at the head gives 34,445 logic cells at NUM_CHANNELS = 10,
  33,388 at 9 and 31,934 at 8 (buffers, ties and pads aside, counted from `1_2_yosys.v` of `make synth` with the
  parameter changed in a scratch copy). The receiver repairs added about 1,400 cells, so the setting nearest
  32,000 is now 8, not 10. NUM_CHANNELS stays 10: the bench scenes about channel allocation (replace_busy,
  displace_older, lone_sidelobe) are built for ten channels, and a change of the setting is a new layout of its
  own.
- The setup margin is thin (107 ps at slow, from channel 8's code position into its carrier accumulator), and the
  bank's read word into the record's 32-bit arrival keeps 0.281 ns (an OpenROAD session on sign-off's slow
  extraction), a path of about 6.4 ns of logic that failed by 0.618 ns on the thirteenth pass when a useful-skew
  buffer on its launching register was legalized 185 um away. Placing the bank, loop filter and channels in one
  region is the structural step that would widen both.
- Mutants that survive: an AGC compare bit that cannot change the result (total < 128 reads only bits 8 and 7); the
  port-B switch's gate clock inverted, which shifts port B by half a cycle in BIST, where zero-delay simulation
  cannot see it because the BIST never reads on consecutive cycles; the requantizer's beam-0 hold-path bit, which
  only channels at odd turns read and whose loops absorb it (it moves DOPPLER by one to four units, inside the
  bench's tolerance); and host_tx's `bytes_left == 1` compare, whose differing case (a report length of 61) no
  report has. On the repaired RTL two more control mutants survive (sign-off's mutant check on the RTL at the head:
  26 of 30 and 18 of 20): the report builder's wait for a channel record (`record_position`) and the refiner's
  `upper_side` update moved out of its FRACTION state, which reading the RTL shows to be equivalent (the record is
  valid three cycles before byte 5, and `upper_side` is read only after a state that sets it either way). The
  scene `replace_busy` catches the two others, channel 8's header flag in the bank's read word and channel 6's
  eviction from its header: it holds channels 0 to 5 with weak bursts so that two strong bursts take channels 6
  and 8 and are each restarted there once.
- Weaknesses found: a channel started on noise reports about one time in ten (82 reports over ten noise seeds, all
  with a failed CRC flag, as the specification now states), and no run covers late candidates alone; the bench
  matches a report to a sent burst on the same beam only if its ARRIVAL is within 12 (1/16 sample) of the
  burst's, and then requires its DOPPLER within 80 units (96 in doppler_edge), tighter than the interface's 16 and
  96 for a channel started from the burst's peak, and holds the acquisition scene's fields to the integer model
  of the search and refiner (`tests/cases/README.rst`, Tolerances); a report outside 12 with a failed CRC counts
  as a report without a burst in the scenes that allow those; two identical bursts tracked by different channels differ by one DOPPLER unit, which the bench
  allows; the exact-decode bursts rest on soft symbols that the model assumes saturate (it has no bit-exact
  channel); the kit's extra DRC rules are left out of sign-off, as at a release of this size, and `make drc-padring` runs
  them on the pad ring only, so the core has not been checked with them; an event-driven simulation resets
  an asynchronous-reset register only on an edge, so the bench holds the reset pins high for three sample clocks
  after power-up before they fall; the current-density check's solver ties each cell pin to the rail at 1 mohm,
  which bridges the rail, so neither rail judgement is a proven bound (`runs/ir_band.rst`); the timer in this
  OpenROAD ignores clock-path transition limits, so the flow and the own script apply them; each ECO round reads
  sign-off's extraction of the one before, and the third round's own view of its result (+0.191 ns) was 84 ps better
  than sign-off's; useful skew hangs chains of up to five buffers on register clocks (88 registers in the first ECO
  round, 5 in the second, none in the third); an ECO round's new cells take the place of decap cells (141 of 10,510
  over the three rounds), but in the first round 90 of 199 cells found less than their width of decap within 20 um,
  and one clock repeater of the third round (eco3_detour_buf_8) was still legalized 195.5 um from its place on the
  routed clock path; the sign-off power gives 33.08 mW of its 79.30 mW to the four unconnected reserved pads'
  typical-only model; the gate-level BIST run has no timing; a
  stricter copy of the kit's antenna deck, which counts a driver as protection only on the layers that join it to
  the gate, marks six pairs of gates on the fourteenth pass's GDS at cumulative ratios of 200.3 to 211.4 against
  200, under the 220 that may stand on that probe, where release 1.1's GDS had one net at 221.2 that the release
  1.2 flow's diodes at the SRAM pins remove; sign-off's deck passes both (`runs/antenna_strict.rst`); release
  1.1 was placed without timing and carries no decap, which only the release 1.2 flow changes; no kit
  document rates the supply pads' current; logic cells are 7.6% over the planned 32,000. In the RTL: a host reset before the host reads a core reset's NOTICE drops that NOTICE, so the
  next one carries bit 1 alone (review R41, open; the interface note says how a host tells the core reset); no
  bench run changes INTEG_LEN while every channel is held, so the rule that compares PEAK values only between
  detections of one integration length is untested (R34); channels started on a strong burst's code sidelobes see
  its reversal and are reported with a failed CRC, two or three per lone strong burst in the bench; while every
  channel is held the bank requeues a candidate about every six slots, and a strong candidate behind many waiting
  ones can expire; a channel on a wrong bin that takes the boundary after a stronger detection for its reversal
  makes the bank merge that detection, which no run shows; a stronger detection that comes back from the list after a channel at its place
  has left its header is merged, whichever of the two is older, so a noise detection beside a lone burst's peak
  that takes a channel and leaves its header while the peak waits loses that burst (R49, open); a stronger burst on the same beam
  that overlaps the header of a weaker one can make the weaker one's channel miss its reversal, seen in two of
  eleven candidate scenes while choosing requeue_older, which the interface allows for overlapping bursts; the clock-path transition and IR scripts read the kit's
  standard-cell Liberty (release 0.1.4), while sign-off and `scripts/port_timing.tcl` read the flow platform's copy
  (0.1.3), whose pin capacitances differ, so their figures may differ slightly from sign-off's (not measured); the
  stale-byte race of a host reset (R39) is covered
  only by a simulation of the byte FIFO and parser outside the bench; the interface's signal-to-noise figure for
  a passing CRC (4.6 dB a sample, about one burst in 2,000 failing) and its accuracy off the peak (24 and 256)
  were not measured here.

## Known issues

Layout faults against the kit's rules that the sign-off command does not show. The pad-ring probe (`make
drc-padring`, `runs/fifteenth_pass.rst`) runs the kit's main rules with their recommended ones and the kit's extra
rules on a cut of the pad ring, the bond pads and the core ring.

- Mended on the fifteenth pass: brx_chip:drc:rule/TV1.a, TV1.b and TV2.a (the grid stage's via arrays over the
  pads and bond pads, which overlapped the pads' own cuts), and brx_chip:drc:rule/TM2.bR (the core ring's TopMetal2
  sides 4 um apart, now 5 um). The probe marks no TV1, TV2 or TM2 rule on the fifteenth pass's final GDS.
- Open, from the kit's bond pad (bondpad_70x70) placed against the kit's I/O cells, on the fifteenth pass's final
  GDS (1,509 markers of 10 rules in all, four of them made by the cut, as the record says): brx_chip:drc:rule/Pad.fR_M2 (407 markers), Pad.fR_M3, Pad.fR_M4, Pad.fR_M5 and Pad.fR_TM1
  (67 each), Pad.fR_TM2 (91): the I/O cells' metal leaves the bond pad for 3 um before a gap, where the kit
  recommends an exit of 7 um; Pad.kR (576, 144 in each of the four orientations of the bond pad's own cell): the
  bond pad's own TopVia2 cuts under its opening; Pad.d1R (163): the opening stands 8.1 um from the I/O cells'
  Activ against a recommended 11.2 um. These are recommended rules; mending them needs a bond pad of the
  project's own with its exit metal, or pads set further out, which changes the frozen pad ring. Sign-off notes
  the Pad.fR markers and does not count them.

## Tools

The project needs the tools of this machine kind: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run` counts as signed
off; the project's own scripts cover only what that command does not measure.

## Use

    bash .ci/run            # the test command: installs what it needs, then runs make ci
    make ci                 # model tests, reset-domain check, bench on RTL, flow through placement, floorplan check, early sign-off
    make rdc                # reset-domain check of the RTL (make rdc-cases: its bad and good inputs)
    make bench              # the eleven bench runs through signoff
    make place              # synthesis, floorplan, scan swap, grid and placement into build/flow
    make gds                # the whole flow to the GDS with seal ring and fill
    make signoff            # the flow, the sign-off command in every mode (recorded), then the own scripts
    make own-checks         # IR and current density, clock-path slew, scan shift, four-state, layers, BIST
    make port-timing        # board timing at the pins, one corner a session, for the integration notes
    make views              # hand-off views from the final database, each read back
    make package            # GDS, pad map, power and supply currents, IR maps for the package team
    make readme-picture     # runs/layout.png from the final database
    make cases              # regenerates tests/cases from the reference model

`build/` is a scratch folder; every result is rebuilt from the committed files. A stage is redone when the
content of its sources changes.
