include = "signoff/brx_chip.limits.toml"
design = "design.json"

[vars]
work = "build/flow"
variant = "base"

[files]
synth = "$work/results/ihp-sg13g2/brx_chip/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/brx_chip/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/brx_chip/$variant/6_final.gds"

# The kit's extra rules are left out, as in a release of this size: with them the deck ran
# for 8,844 s on the first pass.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/brx_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/brx_chip_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/brx_chip_bist.sdc"]

[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 50.0

[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "bist"]
input_ns = [5.0, 60.0]

[[timing.port]]
name = ["hi_ready", "ho_data*", "ho_valid"]
load_ff = 5000

[[timing.macro_pin]]
name = ["u_pad_hi_ready/pad", "u_pad_ho_data_*/pad", "u_pad_ho_valid/pad"]
reason = "the host outputs drive the specification's 5 pF board load, above the output pad's own capacitance limit (2.1 pF at slow); the pad's delay tables reach that load, so the pin is held to their range"

[[timing.port]]
name = ["b0_*", "b1_*", "hi_*", "ho_*", "core_rst_n", "host_rst_n"]
modes = ["shift", "capture"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 20.0]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[power]
mode = "func"
# Feed points where each core supply pad's strap meets its pad, as the power grid stage
# prints them for the frozen outline.
sources.VDD = [
  ["TopMetal2", 2356.00, 1958.33],
  ["TopMetal2", 2356.00, 621.33],
  ["TopMetal2", 289.00, 733.33],
  ["TopMetal2", 638.33, 289.00],
  ["TopMetal2", 733.33, 2356.00],
]
sources.VSS = [
  ["Metal5", 2336.00, 1626.00],
  ["Metal5", 309.00, 623.00],
  ["TopMetal1", 1960.00, 2336.00],
  ["TopMetal1", 2173.00, 309.00],
  ["TopMetal1", 758.00, 309.00],
]

# CLOCK-DOMAIN CROSSINGS
# Each entry names the registers on the launching side as the netlist spells them. The
# schemes are described in the specification, section "Clocks, resets and modes".

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
to = ["u_core.u_core_reset_sync.*", "u_core.u_dp_reset_sync.*", "u_core.u_host_reset_sync.*", "u_core.u_switch_reset_sync.*", "u_core.u_notice_reset_sync.*"]
modes = ["func", "bist"]
reason = "both resets are asserted asynchronously and released through two-stage reset synchronizers in each core_clk and host_clk domain that they reach; in scan test the synchronizers pass the pin through and the pins are timed against core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["host_rst_n"]
to = ["u_core.u_link_up_sync.*"]
modes = ["func", "bist"]
reason = "the host reset taken as data by a two-stage synchronizer that the core reset clears; its output resets the core side of the host link and tells the report builder that the link is up, so both change on a core_clk edge only; the shortest host reset, 200 ns, is 27 core_clk periods"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_core.u_sample_capture.reset_stage"]
modes = ["func", "bist"]
reason = "the board releases core_rst_n 5 to 60 ns after an smp_clk edge, so that sample 0 is fixed by the pins; the pin is timed against smp_clk by its input delay and registered once on smp_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.write_gray", "u_core.u_sample_fifo.u_write_sync.d", "u_core.u_sample_fifo.read_gray", "u_core.u_sample_fifo.read_binary", "u_core.u_host_rx.write_gray", "u_core.u_host_rx.u_write_sync.d", "u_core.u_host_rx.read_gray", "u_core.u_host_rx.read_bin", "u_core.u_report_fifo.write_gray", "u_core.u_report_fifo.read_gray"]
reason = "Gray-coded FIFO pointers into two-stage synchronizers (sample FIFO smp_clk to core_clk, inbound byte FIFO host_clk to core_clk, report FIFO core_clk to host_clk, and each read pointer back); synthesis shares a pointer's top bit between its binary and Gray forms, and may name a Gray pointer's register after the synchronizer input that it drives"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.quiesce_req", "u_core.u_host_tx.hold_ack"]
reason = "level handshake of the BIST quiesce request and its acknowledge, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.port_b_on_core", "u_core.u_report_fifo.u_port_b_clock.on_clk1", "u_core.u_report_fifo.u_port_b_clock.g_switch.want0"]
gated_by = ["u_core.u_mbist.port_b_on_core"]
reason = "glitch-free clock switch on port B of u_rfifo: each leg's enable crosses to the other leg's clock through two stages, gated by the switch's select from the BIST controller"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_rx.g_entry*"]
reason = "inbound byte FIFO words, written on host_clk and read on core_clk only once the synchronized write pointer shows them, so that they are held while read"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.entry*"]
reason = "sample FIFO words, written on smp_clk and read on core_clk only once the synchronized write pointer shows them, so that they are held while read"

[[crossing]]
scheme = "static"
from = ["u_core.u_mbist.*"]
to = ["u_core.u_rfifo.*"]
modes = ["func"]
reason = "in function the BIST controller is idle and holds its port-B controls of u_rfifo at their idle values; it changes them only in a BIST run, after the quiesce handshake has stopped the host transmitter and port B has been switched to core_clk"

[[crossing]]
scheme = "static"
from = ["u_core.u_rfifo.b_rdata"]
to = ["u_core.u_mbist.*"]
modes = ["func"]
reason = "port-B read data reaches the BIST comparator, which loads it only in a BIST run, with port B on core_clk"

[[crossing]]
scheme = "static"
from = ["u_core.u_host_tx.*", "u_core.u_report_fifo.read_bin", "u_core.rfifo_b_addr", "u_core.u_report_fifo.u_write_sync.q"]
to = ["u_core.u_rfifo.*"]
modes = ["bist"]
reason = "in a BIST run port B of u_rfifo is on core_clk, and the host transmitter has acknowledged the quiesce request and holds its read controls idle until BIST ends and port B is back on host_clk; synthesis may name bits of the read pointer after the core's rfifo_b_addr"

[[crossing]]
scheme = "static"
from = ["u_core.u_rfifo.b_rdata"]
to = ["u_core.u_host_tx.*"]
modes = ["bist"]
reason = "in a BIST run the quiesced host transmitter loads no report word from port B"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid and stitched after global placement, through the existing host data pads"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, placed where a chain passes from one clock tree to another; they are transparent while the clock is low and hold the shift data for half a cycle"

# The core's share of the sustained run's power: the pad group holds the reserved pads' 32.96 mW model,
# which no circuit draws, and the signal pads' 0.12 mW.
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 57.4
