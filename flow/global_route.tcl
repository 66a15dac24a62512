set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corner_report.tcl
open_stage 4_2_test_hold
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# GLOBAL ROUTE
# A route that still overflows is saved for inspection and stops the flow.
pin_access
set congestion_report $::env(REPORTS_DIR)/5_1_congestion.rpt
if {[catch {global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
      -congestion_report_file $congestion_report -verbose} message]} {
  write_db $::env(RESULTS_DIR)/5_1_grt_failed.odb
  error "global route failed: $message (congestion in $congestion_report)"
}
estimate_parasitics -global_routing
report_corners "at global route"

# INCREMENTAL REPAIR
# Slew and capacitance from the routed wires first, then setup and hold. Each repair is
# legalized and its nets rerouted before the next.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -max_passes $::env(GRT_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_timing.rpt

# ANTENNAS
# Diodes go in while the nets are still only guides, so that detailed routing sees them.
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ROUNDS) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_corners "after repair at global route"

save_stage 5_1_grt
