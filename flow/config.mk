export DESIGN_NAME = brx_chip
export DESIGN_NICKNAME = brx_chip
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

# SOURCES
CORE_RTL ?= $(filter-out $(PROJECT_DIR)/rtl/brx_chip.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(PROJECT_DIR)/rtl/brx_chip.sv $(CORE_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/brx_chip_func.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/brx_chip_flow.sdc

# KIT VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
export SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
                         $(IO_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
                             $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
                        $(IO_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds


# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# The speed script maps to fewer cells and placed faster on this design than the area script (trial at
# 10 channels: 32,548 logic cells and -0.70 ns placed, against 39,632 and -1.30 ns).
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 7208.7
# Input pads are buffers to ABC, which would otherwise use them inside the core.
export DONT_USE_CELLS = sg13g2_IOPad*

# FLOORPLAN
# Frozen outline: the placed area at the 1,960 um trial core (1,799,833 um2 of cells and macros) at 52% of
# the core less the 300 um keep-out gives sqrt(1,799,833 / 0.52 + 300^2) = 1,884.5 um.
export CORE_SIDE = 1885
export UTILIZATION_FROZEN = 1
export CORE_RING_SPACE = 60
export KEEPOUT_SIDE = 300
export MACRO_HALO = 40
export MACRO_BACK_GAP = 20
export BEAM0_BAND = 400
export HOST_BAND = 340
export SYMBOL_BAND = 260
export SOFT_GAP_LIMIT = 200
export REMOVE_ABC_BUFFERS = 1
export PAD_ORDER_TCL = $(FLOW_DIR)/pad_order.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl

# POWER GRID
export RING_WIDTH = 20
# The kit's TopMetal2 rule TM2.bR wants 5 um beside a line wider than 5 um over a run of more than 50 um,
# which the north and south ring sides are.
export RING_SPACING = 5
export RING_CORE_OFFSET = 6
export STRAP_WIDTH = 5
# Rails carried 78% of Metal1's DC limit between straps 100 um apart in the sustained run.
export STRAP_PITCH = 80
export SRAM_STRAP_WIDTH = 4
export SRAM_STRAP_PITCH = 20
export PAD_LINK_MAX_WIDTH = 28
export PAD_LINK_GAP = 5

# PLACEMENT
export PLACE_DENSITY = 0.60
# Timing-driven placement took the placed setup from -2.16 to -1.52 ns before repair, -0.38 to -0.01 ns
# after it, and -0.19 to +0.07 ns after the tree (runs/clock_tree.rst)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TIE_SEPARATION = 5
# Pins within this span (um, half perimeter) share a tie, up to the fanout limit
export TIE_SHARE_SPAN = 40
# One group of spare cells in each square of this side (um) that has room
export SPARE_PITCH = 240

# SCAN
# Chains are stitched by location after global placement, along stripes of SCAN_STRIPE um.
export SCAN_STITCH_TCL ?= $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_STRIPE = 40
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1

# CLOCK TREE AND TIMING REPAIR
# The Liberty fanout limit of 8 binds the clock tree too. Leaves take sg13g2_buf_4 and the trunk
# sg13g2_buf_8, in clusters up to 100 um across and with buffers 200 um apart. The tool's own choice
# (sg13g2_buf_16 everywhere, 50 um clusters, 100 um, dummy loads) built 2,853 buffers for 9,900 sinks,
# with binary trunks 14 levels deep, and its buffers drew 30 mW of release 1.1's 72 mW core power
# (runs/power_1_1.rst). The trials are in runs/clock_tree.rst.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_8
export CTS_SINK_BUF = sg13g2_buf_4
export CTS_DUMMY_LOADS = 0
# A leaf clock net whose sinks span more than this (um, half perimeter) is split in two. A sg13g2_buf_4
# leaf with four sinks on 600 um of wire slews 189 ps at typical.
export CLOCK_LEAF_SPAN = 250
export MAX_FANOUT = 8
# Clock-path slew: the specification's limit is 0.23 ns at slow. The tree is repaired on placement
# parasitics to a tighter target, for the wire that routing adds.
export CLOCK_SLEW_TARGET = 0.18
export CLOCK_SLEW_BUFFER = sg13g2_buf_16
export CLOCK_GATE_BUFFER = sg13g2_buf_8
# Each SRAM's clock pins get a leaf buffer of their own, beside the leaf of its capture registers
export CLOCK_SRAM_BUFFER = sg13g2_buf_8
export SPLIT_BUFFER = sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off read setup 0.6 ns worse than the flow's own extraction on the third pass, mostly on
# long nets (runs/third_full_pass.rst); the flow repairs to tighter electrical targets and a margin.
export SETUP_SLACK_MARGIN = 0.2
export FLOW_MAX_TRANSITION = 0.6
export FLOW_MAX_CAPACITANCE = 0.2
# Sign-off times one corner at a time from its own extraction; 0.03 ns left no hold margin there.
# With 0.1 ns the fourth pass still missed hold by 0.028 ns at fast on SRAM data inputs: the
# repair reached +0.100 ns at global route and +0.018 ns after its legalization. A run at 0.2 ns
# (fifth pass, first try) found 11,248 endpoints after the tree, left u_rfifo's B_ADDR at -0.92 ns
# and setup at -0.95 ns, and was stopped at global route, so the margin stays at 0.1 ns.
# With these settings and the RTL of the fourth pass, the flow repeats that pass.
export HOLD_SLACK_MARGIN = 0.1
export TEST_HOLD_SLACK_MARGIN = 0.1
# Hold repair at global route alone takes a larger margin, for the 0.08 ns that the fourth pass lost
# after it; the tree's repair keeps 0.1 ns.
export GRT_HOLD_SLACK_MARGIN = 0.15
# Scan-test hold from the tester's inputs lost 0.25 ns between the hold stage and sign-off on the
# third pass (hi_data into u_host_rx, host_rst_n removal). A margin of 0.35 ns on every endpoint
# asked for hold buffers on 17,046 scan paths and ran out of buffers, so the scan-test hold stage
# instead times those inputs this much earlier than the tester drives them. At 0.3 ns the fourth
# pass left the hold stage at +0.007 ns (slow) and sign-off read -0.318 ns on the same paths. A
# trial at 0.7 ns (fifth pass, second try) still left -0.049 ns at slow after the stage, and that
# run failed for another cause (runs/fifth_pass.rst). The sixth pass takes 0.5 ns, together with the
# stronger test clock multiplexers, whose weak drive gave the slow clock edge (0.76 ns) behind the drift.
export TEST_HOLD_INPUT_MARGIN = 0.5
export HOLD_BUFFER_PERCENT = 20
export CTS_REPAIR_PASSES = 10

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export GRT_CONGESTION_ITERATIONS = 50
export GRT_REPAIR_PASSES = 5
# Removal of rebuffer runs after setup repair. It once took every run of four or more, took the
# fourth pass at global route from -0.052 to -0.442 ns before sizing brought it back to -0.092 ns,
# and left -4.9 ns on the fifth pass. It now takes only packed runs, closer than this pitch (um a
# cell), after the tree and at global route.
export REBUFFER_RUN_PITCH = 10
export GRT_REMOVE_REBUFFER_RUNS = 1
export DETAILED_ROUTE_END_ITERATION = 64
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_ROUNDS = 5
export ANTENNA_MARGIN = 10
# The SRAM abstracts give each input its gate area but not the macro's own metal on the pin, which
# added a Metal2 ratio of 55 (of the limit 200) on u_ring0's A_ADDR[6] in release 1.1's GDS
# (runs/antenna_strict.rst), so the flow's antenna check cannot see those nets. Every SRAM address and
# control input whose net spans more than this (um, half perimeter) gets a diode beside its pin before
# global routing.
export SRAM_DIODE_SPAN = 100
export SRAM_DIODE_PINS = *ADDR* *EN

# DECAP AND FILL
# Decap goes in before detailed routing, in the tiles whose static drop is within DECAP_HOT_SHARE of the
# worst, to DECAP_FILL_SHARE of their free row area (capacitance in pF from a typical-corner AC run of
# each cell). Fill after routing is plain: the sign-off command's closing notes for this kit keep decap
# out of the fill cells and find Metal1 clean when decap is placed before detailed routing.
export DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
export DECAP_HOT_SHARE = 0.6
export DECAP_FILL_SHARE = 0.5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
