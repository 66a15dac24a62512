Ngauruhoe-BRX integration notes
===============================

``brx_chip`` is a complete die in IHP SG13G2, 2,645 um square, with seal ring, fill and 71 pad sites around a
1,885 um core. The core holds the receiver bank with nine SRAM macros and 34,436 logic cells (the sign-off's size
figure, buffers and ties aside), and runs at 138.72 MHz. It takes two beams of samples with their forwarded clock
from a down-converter and talks to a host over a byte-wide link. A receiver card carries several chips, one per
pair of inbound beams.

We give here what the package and card designers need from the block. The head of the main line builds the
fifteenth pass, which is the fourteenth pass with the core ring's sides 5 um apart (were 4) and no via arrays over
the pads. Its sign-off passes (29 checks passed, five not applicable) and so does every own check. The tables below
were read on the fourteenth pass and were not read again on the fifteenth. The fourteenth pass is the RTL at the head, with the receiver and host-link repairs
and the mended rules of the channel bank, laid out by ``make signoff NUM_CORES=8`` with the third ECO round
(``eco3``) as its final variant. The sign-off command, run with the configuration of f77fb68, passes every check on
it (``SIGNOFF PASS``, 28 checks passed and six not applicable), and every one of the project's own checks passes.
The views, the pad map and the package set in ``build/`` are made by ``make views package`` from the layout that
a build of the head holds, and the board timing at the pins by ``make port-timing``. Release 1.1 (the ninth pass, commit 00b5f5f) is a release of
its own, and its layout is described by these notes at that commit. What remains open is listed under Open items.
Pins, packets and registers are specified in the Ngauruhoe-BRX interface note.

Pads
----

The signal pads are 3.3 V kit cells. Inputs use sg13g2_IOPadIn and the ten outputs use sg13g2_IOPadOut16mA.
Signal and supply pads have a 70 um bond pad on TopMetal2, and the four reserved pads have none.

=================================== ===== ================================= ====================================
pins                                pads  side                              pad cell
=================================== ===== ================================= ====================================
b0_i[5:0], b0_q[5:0]                12    west                              sg13g2_IOPadIn
b1_i[5:0], b1_q[5:0]                12    north                             sg13g2_IOPadIn
smp_clk, core_clk, host_clk         3     north                             sg13g2_IOPadIn
core_rst_n                          1     north                             sg13g2_IOPadIn
hi_data[7:0], hi_valid              9     east                              sg13g2_IOPadIn
hi_ready                            1     east                              sg13g2_IOPadOut16mA
host_rst_n, test_mode, scan_en      3     east                              sg13g2_IOPadIn
ho_data[7:0], ho_valid              9     south                             sg13g2_IOPadOut16mA
ho_ready                            1     south                             sg13g2_IOPadIn
VDD (core)                          5     west 1, north 1, east 2, south 1  sg13g2_IOPadVdd
VSS (core)                          5     west 1, north 1, east 1, south 2  sg13g2_IOPadVss
IOVDD and IOVSS                     3+3   one pair each west, east, south   sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
reserved                            4     west 2, south 2                   sg13g2_IOPadAnalog
=================================== ===== ================================= ====================================

The ring order below is the one the floorplan script places. West and east sides are listed from south to north,
north and south sides from west to east. Each instance is named after its pin (``u_pad_b0_i_3`` carries
``b0_i[3]``).

===== =================================================================================================
side  order
===== =================================================================================================
west  u_pad_reserved_west_0, u_pad_reserved_west_1, u_pad_vss_west_0, u_pad_vdd_west_0,
      u_pad_b0_i_0 to u_pad_b0_i_5, u_pad_iovdd_west_0, u_pad_iovss_west_0, u_pad_b0_q_0 to u_pad_b0_q_5
north u_pad_b1_i_0 to u_pad_b1_i_2, u_pad_vdd_north_0, u_pad_b1_i_3 to u_pad_b1_i_5, u_pad_smp_clk,
      u_pad_core_clk, u_pad_host_clk, u_pad_core_rst_n, u_pad_b1_q_0 to u_pad_b1_q_2, u_pad_vss_north_0,
      u_pad_b1_q_3 to u_pad_b1_q_5
east  u_pad_hi_valid, u_pad_hi_ready, u_pad_vdd_east_0, u_pad_hi_data_0 to u_pad_hi_data_7,
      u_pad_vss_east_0, u_pad_iovdd_east_0, u_pad_iovss_east_0, u_pad_vdd_east_1, u_pad_host_rst_n,
      u_pad_test_mode, u_pad_scan_en
south u_pad_reserved_south_0, u_pad_reserved_south_1, u_pad_vdd_south_0, u_pad_vss_south_0,
      u_pad_ho_valid, u_pad_ho_ready, u_pad_ho_data_0 to u_pad_ho_data_3, u_pad_iovdd_south_0,
      u_pad_iovss_south_0, u_pad_ho_data_4 to u_pad_ho_data_6, u_pad_vss_south_1, u_pad_ho_data_7
===== =================================================================================================

Pads are spread evenly between the corner cells of each side, with bond-pad centres about 111 um apart (118 um on
the south side, which has one pad fewer). The pad map below is generated from the routed database by
``make package`` and copied here by ``make pad-map-doc``, and this copy is the one written for the fourteenth pass.
It gives each site's bond-pad centre in die coordinates, and it takes precedence over the order above if the two
ever differ. The reserved sites have no bond pad, so their centre is taken from the bonded pads on the same side.

.. include:: pad_map.rst

Clocks and board timing
-----------------------

The three clocks are asynchronous to each other. Each enters through an input pad in the middle of the north side.

========= ======================== ============================= ===========================================
clock     frequency                source                        use
========= ======================== ============================= ===========================================
core_clk  138.72 MHz (7.2087 ns)   card oscillator               everything in the core
smp_clk   8.16 MHz (122.549 ns)    forwarded by the              sample capture, write side of the sample
                                   down-converter                FIFO
host_clk  50 MHz (20 ns)           host                          both link directions at the pins
========= ======================== ============================= ===========================================

core_clk is nominally 17 times smp_clk, but no phase relation is needed, because the samples cross through a FIFO.
The core handles each sample pair in a slot of 16 cycles, and at 17 times the sample rate one cycle in 17 is
spare. If core_clk falls below 16 times smp_clk (130.56 MHz), samples are lost and counted in OVERRUNS.

The down-converter launches each sample on a rising edge of smp_clk, and the chip captures it on the next rising
edge. At the pins a sample may change from 5 ns to 60 ns after the launching edge, and must then be stable until
5 ns after the next edge (127.5 ns).

``core_rst_n`` is asserted asynchronously and must be released 5 to 60 ns after a rising edge of smp_clk, like a
sample. Sample number 0 is the pair captured on the first rising edge at which the pin is sampled high. The chips
of one card therefore number their samples alike if smp_clk and core_rst_n reach every chip with the release inside
that window. The release also enters the core_clk and host_clk domains through reset synchronizers, bounded to
60 ns plus one core_clk period. ``host_rst_n`` is asynchronous in both directions. The minimum low times, with
every clock running, are 1 us for core_rst_n and 200 ns for host_rst_n. ``test_mode`` and ``scan_en`` are held low
in operation.

The SDC assumes a 0.5 ns transition on every input and a 5 pF load on every output. Board timing at the pins in
the func mode, from ``make port-timing`` on the fourteenth pass, worst over the three corners:

================================ ====================================== ============================================
pins                             requirement at the pins                make port-timing, fourteenth pass
================================ ====================================== ============================================
b0_i, b0_q, b1_i, b1_q           change 5 to 60 ns after the smp_clk    setup slack 60.205 ns (slow, b1_q[2]), hold
                                 rise                                   slack 4.667 ns (slow, b0_i[2])
core_rst_n, release              5 to 60 ns after the smp_clk rise      recovery slack 61.269 ns (slow) and removal
                                                                        slack 5.200 ns (fast) at the smp_clk
                                                                        register, 4.068 ns (slow) within the bound
                                                                        into the synchronizers
hi_data[7:0], hi_valid, ho_ready at most 9 ns after the host_clk rise,  setup slack 7.718 ns (slow, ho_ready), hold
                                 held at least 2 ns after it            slack 1.548 ns (slow, hi_data[4])
hi_ready, ho_data[7:0], ho_valid valid at most 12 ns after the host_clk setup slack 4.989 ns (slow, ho_data[0]),
                                 rise into 5 pF, held 0 ns              hold slack 2.122 ns (fast, ho_data[3])
================================ ====================================== ============================================

``scripts/port_timing.tcl`` times every path through the pins in one session per corner, on the final database
with the sign-off's extraction of that corner, the corner's Liberty views and the func constraints, with on-chip
variation and the SDC's derates. Its worst host output figures are those of the sign-off's own output checks
(4.989 ns setup at slow, 2.122 ns hold at fast). The hi_data pins also reach the scan data pins of the chain heads,
where the SDC bounds them to one host_clk period from the clock edge. That bound is met with 6.811 ns to spare at
slow (hi_data[7]).

The host outputs come from flip-flops, with ho_data through the scan output multiplexers. The corners are slow
(1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C), with I/O supplies of 3.0, 3.3 and 3.6 V.

Board load on the outputs
-------------------------

The output timing assumes 5 pF on each of hi_ready, ho_data[7:0] and ho_valid. The pad's Liberty gives a
max_capacitance of 2.095 pF at slow, which the sign-off configuration excuses for these ten pins. The sign-off holds
their load to the range of the pad's delay tables instead and does not judge their slew. We keep 5 pF on the
following figures.

The delay and transition tables of sg13g2_IOPadOut16mA in the kit's slow I/O Liberty
(sg13g2_io_slow_1p08V_3p0V_125C) are indexed by input transition at ``c2p`` from 0.02 to 2.5 ns and by load from
1 to 15 pF. The 5 pF load lies between the 3 pF and 7 pF points, so the figures are interpolated and nothing is
extrapolated. ``scripts/pad_load.py`` reads the Liberty from the PDK and prints them, with ``--slew 0.101`` for the
row of the ho_data[0] driver:

===================================================== =========== ===========
slow, 5 pF                                            rise        fall
===================================================== =========== ===========
delay, c2p transition 0.02 ns                         3.376 ns    3.252 ns
delay, c2p transition 0.101 ns (driver of ho_data[0]) 3.404 ns    3.252 ns
delay, c2p transition 2.5 ns (end of the table)       4.635 ns    3.404 ns
transition at the pad, 10 to 90%                      2.084 ns    2.024 ns
===================================================== =========== ===========

The 2.095 pF limit is the load at which the falling edge reaches the library's default maximum transition of
1.2 ns (the script finds 2.100 pF). It is an edge-rate limit, not the end of the characterized range. The cost of
5 pF is a slower edge, and the host receiver must accept a 2.1 ns edge at slow.

The worst host output of the fourteenth pass (func, slow, from ``make port-timing``) is ho_data[0]:

===================================================================== ======== =========
step                                                                  delay    time
===================================================================== ======== =========
host_clk rise at the pin                                                       0.000 ns
host_clk pad and tree (12 cells), through the test clock multiplexer  1.939 ns 1.939 ns
clock to Q, u_core.u_host_tx.ho_data[0]                               0.386 ns 2.324 ns
scan output multiplexer and four wire buffers                         0.870 ns 3.194 ns
wire into c2p and pad into 5 pF, with the 5% late derate              3.617 ns 6.811 ns
required (20 ns period less 8 ns output delay and 0.2 ns uncertainty)          11.800 ns
slack                                                                          4.989 ns
===================================================================== ======== =========

The last wire buffer (``wire42194``) switches with a 0.101 ns transition, and the Liberty figure at that
transition, derated by 5%, is 3.574 ns. The remaining 0.043 ns of the reported 3.617 ns is the wire into ``c2p``,
which adds its own delay and slows the edge at that pin. Even at the slowest input transition of the table
(4.635 ns, 4.867 ns derated) the output would be valid by about 8.1 ns, wire included, well inside 12 ns. The other
nine outputs are valid 6.428 to 6.779 ns after the clock edge at slow. At typical the worst setup slack is
7.622 ns, and at fast the hold slack is 2.122 ns against the zero minimum output delay.

The tables would carry the 12 ns budget up to their 15 pF end (5.11 ns at the driver's transition), so the board
load is bounded by the edge rate the host accepts, not by the output budget. The 30 mA pad does not help. At 5 pF
it is no faster (3.51 ns rise at the smallest input transition), and its limit of 2.63 pF is also below 5 pF.

At 5 pF each output draws 0.38 mA from IOVDD on average when it changes once per host_clk cycle (25 MHz toggle
at 3.0 V), and about 6 mA during an edge at slow and 15 mA at fast. The ten outputs switching together draw
about 150 mA at fast for about 1 ns, shared by the three IOVDD pads on a rising edge and the three IOVSS pads on a
falling one. These are estimates from the Liberty tables, not the result of a run.

Supplies
--------

The core supply pads feed a core ring of VDD (outer) and VSS (inner), 20 um wide and 5 um apart, on TopMetal1 on the west and east
sides and on TopMetal2 on the north and south. Each pad joins the ring through a strap of its own. The table gives
each pad's current from the project's IR script on the fourteenth pass, at 1.25 times the core power of the
sustained run (the specification's peak load) and of the memory BIST run. The script analyses the power of the
final netlist at the typical corner with the activity of its own RTL run of each bench test: 56.1 mW in the
sustained run and 41.9 mW in the BIST run, which gives the 70.1 mW and 52.4 mW of the table.

===================== ====== ========================= =========================
pad                   side   sustained run, 70.1 mW    BIST run, 52.4 mW
===================== ====== ========================= =========================
u_pad_vdd_west_0      west   12.3 mA                   9.6 mA
u_pad_vdd_north_0     north  15.0 mA                   11.1 mA
u_pad_vdd_east_0      east   11.1 mA                   9.2 mA
u_pad_vdd_east_1      east   16.3 mA                   10.9 mA
u_pad_vdd_south_0     south  8.9 mA                    7.8 mA
VDD total                    63.6 mA                   48.6 mA
u_pad_vss_west_0      west   9.7 mA                    8.0 mA
u_pad_vss_north_0     north  19.6 mA                   13.7 mA
u_pad_vss_east_0      east   10.2 mA                   7.1 mA
u_pad_vss_south_0     south  12.6 mA                   10.5 mA
u_pad_vss_south_1     south  11.6 mA                   9.6 mA
VSS total                    63.7 mA                   48.9 mA
===================== ====== ========================= =========================

These are static currents, averaged over each run and scaled by 1.25. They do not include the current drawn within
a clock cycle. At these currents the drops are 3.95 mV (VDD) and 4.90 mV (VSS) in the sustained run and 3.06 mV
and 3.28 mV in the BIST run, against 24 mV per rail. The highest current density in the sustained run is on the
Metal1 rails, 39.3% (VDD) and 36.8% (VSS) of the DC limit against 70%. Pad straps, rings, straps and vias stay
at or below 10.3%.

The fourteenth pass sign-off's power analysis of the sustained run gives 79.30 mW at typical. Of that, its
typical-only model of the four unconnected reserved pads takes 32.96 mW (8.24 mW each) and the signal pads
0.12 mW, which leaves 46.23 mW for the core. The IR script's 56.1 mW is 9.9 mW higher. Its RTL run annotates
13,046 pins of the netlist and the timer propagates activity to the rest, while the sign-off annotates every pin
from its own run of the bench, so the currents and drops above rest on the higher of the two figures. The
sign-off's own static drop, with ideal supplies at the five pads of each rail and the pads' current left out, is
2.63 mV (VDD) and 2.88 mV (VSS).

IOVDD and IOVSS feed only the pad ring, and neither run analyses them. Their load is the output switching estimated
in the previous section.

Keep-out and reserved pads
--------------------------

A 300 x 300 um keep-out at the southwest corner of the core is held for the analog team's process and temperature
monitor. In die coordinates it spans 380 um to 680 um on both axes. It has no rows, a hard placement blockage and a
routing obstruction on every metal and via layer, and the core straps stop at its edge. The GDS has nothing in it,
and the seal ring script keeps the fill out of it.

Four sg13g2_IOPadAnalog cells are held for the monitor, two at each side of the corner:

======================== ====== ====================================
pad                      side   place of the 80 um cell
======================== ====== ====================================
u_pad_reserved_west_0    west   y from 336 um to 416 um
u_pad_reserved_west_1    west   y from 447 um to 527 um
u_pad_reserved_south_0   south  x from 339 um to 419 um
u_pad_reserved_south_1   south  x from 457 um to 537 um
======================== ====== ====================================

Their pins have no net in the chip, and the flow removes their bond pads, because a bond pad on a pin without a
net reads as a short in LVS. The monitor's integration adds the bond pads and the wires from the pads into the
keep-out. The core ring lies between the keep-out and these pads, on TopMetal1 along the west side and TopMetal2
along the south, so those wires must pass under it on Metal5 or below. A VSS and a VDD pad sit next to the reserved
pads on each side.

Test
----

Scan test uses the host data pins. With ``test_mode`` at 1 every flip-flop is clocked from core_clk, the reset
synchronizers pass ``core_rst_n`` straight through, and ``ho_data[7:0]`` carry the chain outputs. With ``scan_en``
also at 1 the chains shift. Capture is the same with ``scan_en`` at 0.

============================ ==========================================================================
item                         value (fourteenth pass netlist)
============================ ==========================================================================
chains                       8, six of 1,237 flip-flops and two of 1,236 (9,894 in all)
scan input and output        chain n from hi_data[n] to ho_data[n]
lockup latches               6 (4 in chain 0 and 2 in chain 7), transparent while the clock is low
shift and capture clock      core_clk, up to 20 MHz (50 ns)
one full load                1,237 shift cycles, 61.85 us at 20 MHz
tester timing in the SDC     inputs 2 to 20 ns after the core_clk rise, outputs sampled 20 ns before
                             the next rise, 5 pF on the outputs
============================ ==========================================================================

The project's scan shift simulation of the fourteenth pass netlist passed every chain at its full length. The
fourteenth pass sign-off meets setup in shift and capture with 21.325 ns of slack (slow, into ho_data[5]), and
hold with 0.072 ns at fast (0.228 ns at slow).

Memory BIST runs in the functional mode and is started by a BIST packet on the host link (TYPE 0x03, one FLAGS
byte). It tests the nine macros at speed, three at a time, and takes about 60 us. The chip answers with a BIST
report of RESULT, BIST_FAIL0 and BIST_FAIL1, and the same status stays readable in registers 0x21 to 0x23. The
interface note (section Memory BIST) gives the bit of each macro and the self-test setting, which makes every macro
fail on a good chip. The BIST runs of the bench passed on the final netlist from four start states in the
fourteenth pass sign-off. The project's own BIST simulation of that netlist passed on all nine macros, and with the
self-test setting it reported every macro as failing.

Estimates
---------

The following figures rest on models rather than on full sign-off data, and we treat them as estimates:

- SRAM timing uses the kit's generated Liberty views of the three macros. Their fast view is characterized at
  -55 C, against -40 C for the standard cells and pads. DRC and LVS see the macros as black boxes.
- Power, pad currents and IR drop are taken at the typical corner only, SRAM power included, from a simulation
  without cell delays, so glitch power is left out.
- The reserved pads have a typical timing view only. Sign-off derates them by 10% each way, and its power analysis
  gives them 32.96 mW that the chip does not draw.
- The kit's extraction rules are nominal. Sign-off takes the slow and fast parasitics as 1.12 and 0.88 times the
  nominal capacitance.
- The IOVDD currents above come from the pad's Liberty tables. No run analyses the I/O supplies.
- The IR script's solver ties each cell pin to its rail at 1 mohm, which bridges the rail, so the rail current
  densities above are not a proven bound.
- The IR and clock-path transition scripts read the kit's standard-cell Liberty (release 0.1.4), while sign-off and
  ``scripts/port_timing.tcl`` read the flow platform's copy (release 0.1.3), whose pin capacitances differ. The
  effect on their figures has not been measured.

Open items
----------

The fourteenth pass sign-off met setup, hold and the clock-pin slew in every mode and corner, along with the
electrical limits, DRC and LVS: setup with 0.107 ns at slow, hold with 0.072 ns at fast, and the worst register
clock pin at 103.5 ps at typical against 150 ps. The project's own clock-path transition check passes on it, with
no clock-tree pin over 0.23 ns in any mode and the worst at 0.211 ns at slow (``u_pad_smp_clk``). These items
remain open:

========================== ============================================== ==========================================
item                       finding                                        effect at integration
========================== ============================================== ==========================================
antenna, stricter deck     six pairs of gates at cumulative ratios of     none at the pins, and sign-off's antenna
(probe, not sign-off)      200.3 to 211.4 against 200 on the fourteenth   check passes the layout. The ratios are
                           pass's GDS, the worst inside ``u_nc1`` (Metal1 under the 220 that may stand on this
                           to Metal4). Release 1.1's net at 221.2 does    probe (run record "Antenna probe with a
                           not recur                                      stricter deck")
pad rules of the kit      the kit's bond pad against the kit's I/O       none on the function. Recommended rules;
(probe, not sign-off)      cells breaks the recommended rules Pad.fR      a bond pad of the project's own, or pads
                           (metal exit 3 um, 7 recommended), Pad.kR       set further out, would mend them (README,
                           (TopVia2 under the opening) and Pad.d1R        Known issues)
                           (opening 8.1 um from Activ, 11.2 recommended)
release                    ``signoff run --release`` has not been run on  the layout is not a release
                           the fifteenth pass
setup margin               0.107 ns at slow beyond the SDC's 200 ps       none at the pins. core_clk must keep to
                           uncertainty, from channel 8's code position    its 7.2087 ns period
                           into its carrier accumulator
========================== ============================================== ==========================================

Hand-off views
--------------

``make views`` builds the views from the final database of the signed-off variant into ``build/views`` and reads
each one back: the LEF and the three Liberty files in OpenROAD, and the netlist in Yosys against the kit's cell and
macro Liberty. A view that does not read back stops the target. ``make package`` adds the package team's set in
``build/package``: the GDS, the pad map (CSV and a table), power by group at peak and at 1.25 times, the supply
pads' currents and the IR and current-density maps.

====================================== =========================================================================
view                                   contents, and what it leaves out
====================================== =========================================================================
``brx_chip.gds``                       the whole die with pad ring, seal ring and fill, macros and kit cells
                                       merged
``brx_chip.lef``                       the 2,645 um square, 55 pins on TopMetal2 (51 signal bond pads and the
                                       VDD, VSS, IOVDD and IOVSS bond pads), one obstruction from 70 to
                                       2,575 um on every layer. No internal shapes; the obstruction also
                                       covers the pin areas
``brx_chip_<corner>.lib``              function-mode timing at the pins at slow, typical and fast, each
                                       written in a session with only that corner loaded, with the SDC's 5%
                                       derates and propagated clocks. No scan or BIST mode, no power and no
                                       supply pins
``brx_chip.v``, ``brx_chip.pg.v``      the final netlist, the second with supply connections. Fillers, pad
                                       spacers, corner cells and bond pads are left out, antenna diodes are
                                       kept. The supply netlist is checked only for the same cell counts as
                                       the other
``brx_chip_<corner>.spef``             the sign-off extraction at slow (max RC), typical and fast (min RC). The
                                       GDS fill is not in it
``brx_chip_<mode>.sdc``                func, bist, shift and capture, written back by OpenROAD after reading
                                       the mode's file. func and bist are large, because the bound on the scan
                                       inputs names 9,954 scan data pins
====================================== =========================================================================

No kit document gives a current rating for the supply pads. The package's power report therefore gives a metal
limit from the pad's supply pin at its bond-pad edge and the technology LEF's DC current densities (2,730 mA per
pad, the worst pad, u_pad_vss_north_0, at 0.7% of it at 1.25 times peak). That is not a pad or bond-wire rating,
and the package team should apply its own.
