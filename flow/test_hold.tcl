# HOLD REPAIR IN ANOTHER MODE
# The flow's own constraints time the functional clocks with port B of u_rfifo on host_clk.
# Two modes differ enough to need hold repair of their own:
# - Scan test runs every domain from core_clk through the test clock multiplexers, the reset
#   synchronizers pass their inputs straight through and the tester drives the pads 2 ns
#   after the clock edge. Paths that are crossings in function (Gray pointers into
#   synchronizers, resets, sample inputs) become hold checks within one clock. Scan enable
#   is left free, so that shift and capture paths are both checked.
# - BIST moves port B of u_rfifo onto core_clk, so the BIST controller's paths into it become
#   hold checks.
# Each runs in a session of its own with that mode's constraints alone.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corner_report.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_FROM).odb
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# In scan test the tester's inputs are timed earlier than the constraints' 2.0 ns, for the drift
# after routing on these paths (flow/config.mk)
if {[info exists ::env(HOLD_TESTER_INPUTS)]} {
  set tester_inputs [get_ports {b0_i[*] b0_q[*] b1_i[*] b1_q[*] hi_data[*] hi_valid ho_ready core_rst_n host_rst_n}]
  set_input_delay -clock core_clk -min [expr {2.0 - $::env(TEST_HOLD_INPUT_MARGIN)}] $tester_inputs
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "in [file rootname [file tail $::env(HOLD_SDC)]] before repair"

repair_timing -hold -hold_margin $::env(TEST_HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_corners "in [file rootname [file tail $::env(HOLD_SDC)]] after repair"
save_stage $::env(HOLD_TO)
