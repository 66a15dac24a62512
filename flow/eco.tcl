set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corner_report.tcl

# SCAN-TEST SESSION
# Hold in scan test is repaired in a session of its own on the same database and parasitics,
# with the scan-test constraints alone. A second SDC mode in one session replaces the first
# in this OpenROAD, and new scenes crash its parasitics estimator. That session first applies
# this session's clock edits (ECO_CLOCK_PATCH), so that it sees the clock arrivals of the
# result, and writes its hold buffers as a patch, which this one applies with its own edits.
set scan_test [expr {[info exists ::env(ECO_TEST_HOLD_PATCH)] || [info exists ::env(ECO_TEST_HOLD_REPORT)]}]
set ::eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]

read_db $::env(ECO_SOURCE)
if {$scan_test} {
  read_sdc [file dirname $::env(FLOW_SDC)]/brx_chip_test.sdc
} else {
  read_sdc $::env(FLOW_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

# FILL
# Fill goes before any parasitics are read. Fill removed after the placement estimate leaves
# the estimator with stale nets, and the next repair stops on EST-0104. It comes back in the
# finishing stage.
remove_fillers

# PARASITICS
# Sign-off's own SPEF for each corner when ECO_SPEF_DIR holds them (CORNER.spef), else the
# finishing stage's SPEF beside the database. Extraction in this session would rewrite the
# routed wires and drop the router's patches, which detailed routing then reads as shorts
# and non-orthogonal wires.
proc read_parasitics {} {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner [lindex [glob $::env(ECO_SPEF_DIR)/*$corner*.spef] 0]
    }
  } else {
    read_spef [file rootname $::env(ECO_SOURCE)].spef
  }
}

# PATCHES
# A patch is a list of eco_buffer lines: master, name, place, input net, output net and the
# loads that the buffer drives in the end. Buffers nearer the driver come first, so that a
# later buffer finds its input net.
proc eco_buffer {master name x y input output loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $output]
  foreach {load pin} $loads {
    set iterm [[$block findInst $load] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect [$block findNet $input]
  [$inst findITerm X] connect $net
  if {[$block findNet $input] ne "NULL" && [[$block findNet $input] getSigType] eq "CLOCK"} {
    $net setSigType CLOCK
  }
}

# A buffer beside a driver takes the driver's net, loads and extracted wire, and the driver
# gets a short new net to the buffer. Edits of this kind are kept by name, and patches list
# them first, since they rename no net that a later buffer reads.
set ::eco_driver_side [dict create]
proc eco_driver_buffer {master name x y driver_inst driver_pin net_name new_net_name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [$block findNet $net_name]
  set new_net [odb::dbNet_create $block $new_net_name]
  $new_net setSigType [$net getSigType]
  set driver [[$block findInst $driver_inst] findITerm $driver_pin]
  $driver disconnect
  $driver connect $new_net
  [$inst findITerm A] connect $new_net
  [$inst findITerm X] connect $net
  dict set ::eco_driver_side $name [list eco_driver_buffer $master $name $x $y $driver_inst $driver_pin \
    $net_name $new_net_name]
}

# A clock buffer given a stronger master, as the patch carries it
set ::eco_resized [dict create]
proc eco_resize {name master} {
  replace_cell [get_cells $name] $master
  dict set ::eco_resized $name [list eco_resize $name $master]
}

proc final_loads {net added} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $added [$inst getName]]} {
      lappend loads {*}[final_loads [[$inst findITerm X] getNet] $added]
    } else {
      lappend loads [$inst getName] [[$iterm getMTerm] getName]
    }
  }
  return $loads
}

# Writes every buffer that is not in the starting point as a patch, and every clock buffer that
# eco_resize gave a stronger master. Any other resized cell stops the stage.
proc write_patch {file_name start what} {
  set block [ord::get_db_block]
  set added [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      if {[$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} {
        error "$what added $name, which is not a buffer"
      }
      dict set added $name [[[$inst findITerm X] getNet] getName]
    } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName] && \
              ![dict exists $::eco_resized $name]} {
      error "$what resized $name, which the patch cannot carry"
    }
  }
  set output_of [dict create]
  dict for {name net_name} $added {
    dict set output_of $net_name $name
  }
  set patch [open $file_name w]
  puts $patch "# Written by flow/eco.tcl: $what"
  dict for {name line} $::eco_resized {
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [lindex $line 2]} {
      puts $patch $line
    }
  }
  set written [dict create]
  dict for {name line} $::eco_driver_side {
    if {[dict exists $added $name]} {
      puts $patch $line
      dict set written $name 1
    }
  }
  while {[dict size $written] < [dict size $added]} {
    set progress 0
    dict for {name net_name} $added {
      set inst [$block findInst $name]
      set input_net [[$inst findITerm A] getNet]
      if {[dict exists $written $name] || ([dict exists $output_of [$input_net getName]] && \
          ![dict exists $written [dict get $output_of [$input_net getName]]])} {
        continue
      }
      puts $patch [list eco_buffer [[$inst getMaster] getName] $name {*}[$inst getLocation] \
        [$input_net getName] $net_name [final_loads [$block findNet $net_name] $added]]
      dict set written $name 1
      set progress 1
    }
    if {!$progress} {
      error "$what: buffers form a loop"
    }
  }
  close $patch
  return [dict size $added]
}

# The scan-test session starts from the clock edits of this stage.
if {$scan_test && [info exists ::env(ECO_CLOCK_PATCH)]} {
  source $::env(ECO_CLOCK_PATCH)
}

# STARTING POINT
# Every cell's master and place are kept, so that only new, resized and moved cells count
# as changed afterwards.
proc starting_point {} {
  set start [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] $nets]
  }
  return $start
}
set start [starting_point]

# SCAN-TEST HOLD
# The tester's inputs keep the constraints' 2.0 ns here. The flow's own scan-test hold stage
# times them 0.5 ns earlier for the drift from placement estimates to sign-off, which these
# parasitics no longer have. The worst path is at slow, from hi_data into the scan inputs of
# u_matched_filter_b1's delay line: the tester's 2.0 ns does not scale with the corner, but
# the capture clock does. It runs from the core_clk pad (0.27 ns, with the constraints'
# 0.5 ns input edge) through nine levels of the core tree, the delay line's clock gate and
# seven levels of its gated tree, 2.94 ns at slow against about 1.2 ns at fast, while the
# data takes 0.46 ns from the hi_data pad.
if {$scan_test} {
  estimate_parasitics -placement
  read_parasitics
  # Scan-test hold of every endpoint under 1 ns, for the useful skew of the other session
  if {[info exists ::env(ECO_TEST_HOLD_REPORT)]} {
    set report [open $::env(ECO_TEST_HOLD_REPORT) w]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint -slack_max 1.0] {
      puts $report [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $report
    exit
  }
  report_corners "in scan test before hold repair"
  repair_timing -hold -hold_margin $::env(TEST_HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  report_corners "in scan test after hold repair"
  set count [write_patch $::env(ECO_TEST_HOLD_PATCH) $start "scan-test hold buffers"]
  puts "ECO: $count scan-test hold buffers written to $::env(ECO_TEST_HOLD_PATCH)"
  exit
}

# Edits from here on are plain database edits made once the router follows changes, so that
# their nets are routed with the others. Nets that an edit makes have no extracted
# parasitics: the placement estimate goes in first, and the SPEF is read over it for every
# routed net.
global_route -start_incremental
estimate_parasitics -placement
read_parasitics
report_corners "before the ECO"
source $::env(FLOW_DIR)/eco_clock.tcl

# Scan-test hold before the edits, from a session with the scan-test constraints: a register
# whose clock is delayed loses hold in capture too, where paths between the functional clocks'
# domains are timed on the one test clock.
set test_hold_report $::env(RESULTS_DIR)/5_3_eco_test_hold.txt
file delete $test_hold_report
exec env ECO_TEST_HOLD_REPORT=$test_hold_report $::env(OPENROAD_EXE) -exit -no_init -no_splash \
  -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
set ::test_hold [dict create]
set report [open $test_hold_report]
foreach line [split [read $report] "\n"] {
  if {[llength $line] == 2} {
    dict set ::test_hold {*}$line
  }
}
close $report
puts "ECO: [dict size $::test_hold] endpoints under 1 ns of scan-test hold"

# CLOCK-PATH SLEW
# Clock nets over ECO_CLOCK_SLEW_TARGET at slow on sign-off's extraction: the tree stage
# repairs on placement parasitics, and on the seventh pass two gated request clocks that it
# had left at 0.36 and 0.38 ns read 0.655 and 0.631 ns at sign-off.
set slow_nets [slow_clock_nets $::env(ECO_CLOCK_SLEW_TARGET)]
puts "ECO: [dict size $slow_nets] clock nets over $::env(ECO_CLOCK_SLEW_TARGET) ns"
dict for {name slew} $slow_nets {
  repair_clock_slew $name $slew
}
if {[dict size $slow_nets] > 0} {
  estimate_parasitics -placement
  read_parasitics
  set slow_nets [slow_clock_nets $::env(ECO_CLOCK_SLEW_TARGET)]
  puts "ECO: [dict size $slow_nets] clock nets over $::env(ECO_CLOCK_SLEW_TARGET) ns after the repair"
  dict for {name slew} $slow_nets {
    puts [format "  %s %.3f ns" $name $slew]
  }
}

# SINK SLEW
if {[isolate_slow_sinks] > 0} {
  estimate_parasitics -placement
  read_parasitics
}

# USEFUL SKEW
useful_skew
report_corners "after the clock edits"

# The scan-test session, from the clock edits
set clock_patch $::env(RESULTS_DIR)/5_3_eco_clock.tcl
set count [write_patch $clock_patch $start "clock-path slew and useful skew buffers"]
puts "ECO: $count clock buffers written to $clock_patch"
set test_hold_patch $::env(RESULTS_DIR)/5_3_eco_test_hold.tcl
file delete $test_hold_patch
exec env ECO_TEST_HOLD_PATCH=$test_hold_patch ECO_CLOCK_PATCH=$clock_patch $::env(OPENROAD_EXE) \
  -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
source $test_hold_patch
estimate_parasitics -placement
read_parasitics
report_corners "with the clock edits and the scan-test hold buffers"

# EDITS
# A patch of its own (ECO_EDITS) goes first. Setup is then repaired on the extracted
# parasitics, by sizing and pin swaps alone, because rebuffering a routed net needs a complete
# global route of it, which the routed database no longer holds (RSZ-0074). Sizing keeps each
# net's extracted parasitics.
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}
set setup_options [list -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes $::env(GRT_REPAIR_PASSES) \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning]
repair_timing -setup {*}$setup_options

# Edits that add cells need a parasitics source for the nets that they make. Without one every
# new net was timed with pin loads alone, and on the sixth pass repair_design drove 1,030 um of
# u_cand's BIST address with a sg13g2_buf_1 (1.72 ns). The placement estimate goes in first,
# and the SPEF is read again over it for every routed net.
estimate_parasitics -placement
read_parasitics
repair_design -slew_margin 10 -cap_margin 10

# MACRO OUTPUTS
# repair_design can neither size a macro nor buffer a two-pin net from it, so an SRAM output
# over its own capacitance limit gets a buffer at the pin.
set macro_output_buffer sg13g2_buf_4
set macro_buffers 0
report_check_types -max_capacitance -violators > $::env(REPORTS_DIR)/5_3_eco_capacitance.rpt
set report [open $::env(REPORTS_DIR)/5_3_eco_capacitance.rpt]
foreach line [split [read $report] "\n"] {
  set pin_name [lindex $line 0]
  if {![string match */* $pin_name]} {
    continue
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
    continue
  }
  set pin_box [$iterm getBBox]
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  insert_buffer -buffer_cell $macro_output_buffer -net [get_nets -of_objects [get_pins $pin_name]] \
    -location [list $x $y] -buffer_name macro_output_buffer_$macro_buffers
  incr macro_buffers
}
close $report
puts "ECO: $macro_buffers macro outputs buffered"

# WEAK DRIVERS
# repair_design counts some nets as repaired and leaves them as they are when it can neither
# size their driver nor rebuffer a routed net: on the eleventh pass a sg13g2_dlygate4sd3_1, which
# has one drive strength, drove 246 um into u_surv's A_ADDR[2] at 0.634 ns against 0.595 ns, and on
# the twelfth a sg13g2_nand3_1 in the host link's reset logic drove 500 um at 3.3 ns against 2.5 ns.
# A net whose load or driver is still over its slew or capacitance limit gets a buffer beside its
# driver, which then drives the long wire. The check runs with test_mode free, since a net that is
# constant in function (the reset and clock selects of scan test) is judged by sign-off in the test
# modes, as a 327 fF net into the reset logic was on the twelfth pass. Board-facing pad pins are
# judged on their own terms and are left out.
proc weak_driver {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    return ""
  }
  if {[string match "PAD*" [[[$iterm getInst] getMaster] getType]]} {
    return ""
  }
  foreach net_iterm [[$iterm getNet] getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set master [[$net_iterm getInst] getMaster]
      if {[$master isBlock] || [string match "PAD*" [$master getType]]} {
        return ""
      }
      return $net_iterm
    }
  }
  return ""
}

unset_case_analysis [get_ports test_mode]
set weak_nets [dict create]
foreach check {max_slew max_capacitance} {
  report_check_types -$check -violators > $::env(REPORTS_DIR)/5_3_eco_$check.rpt
  set report [open $::env(REPORTS_DIR)/5_3_eco_$check.rpt]
  foreach line [split [read $report] "\n"] {
    set pin_name [lindex $line 0]
    if {![string match */* $pin_name]} {
      continue
    }
    set driver [weak_driver $pin_name]
    if {$driver ne "" && ![dict exists $weak_nets [[$driver getNet] getName]]} {
      dict set weak_nets [[$driver getNet] getName] [list $driver $pin_name]
    }
  }
  close $report
}
set_case_analysis 0 [get_ports test_mode]
set weak_buffers 0
dict for {net_name entry} $weak_nets {
  lassign $entry driver pin_name
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell $macro_output_buffer -net [get_nets -of_objects [get_pins $pin_name]] \
    -location [list [microns $x] [microns $y]] -buffer_name weak_driver_buffer_$weak_buffers
  puts "ECO: $net_name from [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) buffered beside its driver"
  incr weak_buffers
}
puts "ECO: $weak_buffers nets over their slew or capacitance limit buffered"

# The buffers above can cost setup again.
repair_timing -setup {*}$setup_options
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# ROOM
# The decap cells (flow/decap.tcl) are locked, so that remove_fillers keeps them, and in the
# tiles with the most drop they fill half of the free row area. Beside the dense logic of the
# channel bank the legalizer then found no free site near a new cell: on the thirteenth pass it
# moved every round's cells by up to 185 to 211 um, and eco_skew_buf_124 landed 185 um from the
# register whose clock it delays, 0.25 ns where the useful skew had budgeted 0.09 ns, which took
# that register's launching paths from +0.43 ns to a miss. Each new or resized cell therefore takes
# the place of the nearest decap cell within ECO_ROOM_RADIUS um that is at least as wide, or,
# failing one, of the nearest ones that are as wide together. Decaps add no signal net and no
# wire, so removing them changes no route.
set room_radius [expr {[info exists ::env(ECO_ROOM_RADIUS)] ? $::env(ECO_ROOM_RADIUS) : 20.0}]
proc make_room {start radius} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $radius]
  set decaps {}
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]] && [[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend decaps $inst
    }
  }
  set taken [dict create]
  set needy 0
  set short 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    incr needy
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set near {}
    foreach decap $decaps {
      if {[dict exists $taken [$decap getName]]} {
        continue
      }
      lassign [$decap getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $limit} {
        lappend near [list $distance $decap]
      }
    }
    set near [lsort -integer -index 0 $near]
    set chosen {}
    foreach entry $near {
      if {[[[lindex $entry 1] getMaster] getWidth] >= $width} {
        set chosen [list [lindex $entry 1]]
        break
      }
    }
    if {[llength $chosen] == 0} {
      set sum 0
      foreach entry $near {
        lappend chosen [lindex $entry 1]
        incr sum [[[lindex $entry 1] getMaster] getWidth]
        if {$sum >= $width} {
          break
        }
      }
      if {$sum < $width} {
        incr short
      }
    }
    foreach decap $chosen {
      dict set taken [$decap getName] 1
    }
  }
  foreach name [dict keys $taken] {
    odb::dbInst_destroy [$block findInst $name]
  }
  puts "ECO: $needy new or resized cells, [dict size $taken] decap cells removed beside them,\
    $short with less than their width of decap within $radius um"
}
make_room $start $room_radius

# LEGALIZATION
# Cells that the edits left alone are locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set before_legalization [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    dict set before_legalization [$inst getName] [$inst getLocation]
  }
}
detailed_placement
set worst_move 0
set worst_cell ""
dict for {name location} $before_legalization {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set move [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$move > $worst_move} {
    set worst_move $move
    set worst_cell $name
  }
}
puts [format "ECO: legalization moved %d cells, %s the furthest, by %.1f um" [dict size $before_legalization] \
  $worst_cell [ord::dbu_to_microns $worst_move]]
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
