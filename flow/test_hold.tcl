# SCAN-TEST HOLD REPAIR
# The flow's own constraints time the functional clocks. In scan test every domain runs
# from core_clk through the test clock multiplexers, the reset synchronizers pass their
# inputs straight through and the tester drives the pads 2 ns after the clock edge, so
# paths that are crossings in function (Gray pointers into synchronizers, resets, sample
# inputs) become hold checks within one clock. This stage times the built tree in a session
# of its own with the scan-test constraints alone, scan enable left free so that shift and
# capture paths are both checked, and repairs hold there.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corner_report.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
read_sdc $::env(TEST_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "in scan test before repair"

repair_timing -hold -hold_margin $::env(TEST_HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_corners "in scan test after repair"
save_stage 4_2_test_hold
