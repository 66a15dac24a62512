set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corner_report.tcl
read_db $::env(ECO_SOURCE)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

# PARASITICS
# Sign-off's own SPEF for each corner when ECO_SPEF_DIR holds them (CORNER.spef), else the
# finishing stage's SPEF beside the database. Extraction in this session would rewrite the
# routed wires and drop the router's patches, which detailed routing then reads as shorts
# and non-orthogonal wires.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [lindex [glob $::env(ECO_SPEF_DIR)/*$corner*.spef] 0]
  }
} else {
  read_spef [file rootname $::env(ECO_SOURCE)].spef
}
report_corners "before the ECO"

# STARTING POINT
# Every cell's master and place are kept, so that only new, resized and moved cells count
# as changed afterwards. Fill goes first and comes back in the finishing stage.
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] $nets]
}
global_route -start_incremental

# EDITS
# A patch of its own (ECO_EDITS) goes first, then slew and capacitance, setup and hold repair
# on the extracted parasitics. Setup is repaired by sizing and pin swaps alone, because rebuffering a routed
# net needs a complete global route of it, which the routed database no longer holds
# (RSZ-0074).
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes $::env(GRT_REPAIR_PASSES) \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# LEGALIZATION
# Cells that the edits left alone are locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
}

# TOUCHED NETS
# Nets on a new, resized or moved cell, and those that a removed cell left, lose their
# wires and are routed again.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set removed 0
dict for {name entry} $start {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach net_name [lindex $entry 3] {
      dict set touched $net_name 1
    }
  }
}

set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $added cells added, $changed resized or moved, $removed removed;\
  [dict size $touched] nets touched, $rerouted wires taken off"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt

# DETAILED ROUTE
set route_options [list \
  -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1]
detailed_route {*}$route_options

# Rerouted long nets can break the antenna rule again.
set round 0
while {[check_antennas] > 0 && $round < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_options
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.rpt
global_connect

# The finishing stage of this variant adds fill, writes the hand-off views and reports the
# extracted timing.
save_stage 5_2_route
