set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corner_report.tcl
open_stage 4_3_bist_hold
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# CLOCK DETOURS
# Clock nets whose global-route guides run more than twice their pins' half perimeter plus
# 200 um, as when a net goes round the end of a macro row. A guide counts its longer side, so
# the length reads a little high.
proc report_clock_detours {label} {
  set detours {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getGuides]] == 0} {
      continue
    }
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length > 2 * $span + [ord::microns_to_dbu 200]} {
      lappend detours [list [$net getName] [microns $length] [microns $span]]
    }
  }
  puts "Clock nets with detours $label: [llength $detours]"
  foreach detour [lrange [lsort -real -decreasing -index 1 $detours] 0 9] {
    puts [format "  %-50s guides %8.1f um, pins %7.1f um apart" {*}$detour]
  }
}

# SRAM INPUT DIODES
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set span_limit [ord::microns_to_dbu $::env(SRAM_DIODE_SPAN)]
set diode_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set wanted 0
    foreach pattern $::env(SRAM_DIODE_PINS) {
      incr wanted [string match $pattern [[$iterm getMTerm] getName]]
    }
    if {!$wanted} {
      continue
    }
    set tied 0
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
      set box [$other getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$tied || $span <= $span_limit} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr diode_count
  }
}
detailed_placement
global_connect
puts "SRAM input diodes: $diode_count"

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
report_clock_detours "at global route"

# CLOCK CELLS HELD
# Each legalization below moves some clock buffers by a few microns, and the incremental router
# then reroutes their nets through the congestion of that moment. In the twelfth pass a core_clk
# trunk net whose buffers stand 295 um apart on either side of the ring0 macro row was rerouted
# round the row's west end (1,879 um of guides), which delayed one branch by 0.55 ns and left
# 1,715 hold misses for the hold repair. The cells that drive clock nets are locked until the
# stage is saved, so their nets keep their first route.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend clock_cells $inst
    }
  }
}
puts "Clock cells held: [llength $clock_cells]"

# INCREMENTAL REPAIR
# Slew and capacitance from the routed wires first, then setup and hold. Each repair is
# legalized and its nets rerouted before the next.
repair_design -slew_margin 25 -cap_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -max_passes $::env(GRT_REPAIR_PASSES)

# REBUFFER CHAINS
# Setup repair can string dozens of single-load rebuffer cells on a side path and then fail
# on it: the first routed base on the frozen outline had a run of 30 (3.4 ns) into a
# channel's position register, -0.49 ns after extraction. With GRT_REMOVE_REBUFFER_RUNS set,
# runs that are delay lines are taken out and the paths are repaired again by sizing alone.
set chained [rebuffer_runs]
puts "Rebuffer cells in packed runs of four or more: [llength $chained]"
if {[llength $chained] > 0 && $::env(GRT_REMOVE_REBUFFER_RUNS)} {
  global_route -start_incremental
  remove_buffers {*}[get_cells $chained]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_chains.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -max_passes $::env(GRT_REPAIR_PASSES) -skip_buffering
}
report_corners "after the rebuffer chains"
report_clock_detours "after the rebuffer chains"

repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_timing.rpt

# ANTENNAS
# Diodes go in while the nets are still only guides, so that detailed routing sees them.
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ROUNDS) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect

# FINAL REPAIR
# Hold buffers, diodes and their rerouting can leave long detours. In the first tree trial of
# release 1.2 one net rerouted to 0.56 pF took setup from -0.58 to -1.52 ns after the hold and
# antenna repair; slew, capacitance and setup repaired again brought it to -0.61 ns. The
# antennas are then repaired once more on the new routes.
estimate_parasitics -global_routing
report_corners "after the hold and antenna repair"
repair_design -slew_margin 25 -cap_margin 25
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -max_passes $::env(GRT_REPAIR_PASSES)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_final.rpt
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ROUNDS) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_corners "after repair at global route"
report_clock_detours "after repair at global route"

foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
save_stage 5_1_grt
