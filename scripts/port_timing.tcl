proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "PORT_TIMING $::corner: FAIL ($message)"
  exit 1
}

# SETTINGS
set corner [setting PORT_CORNER slow]
set odb_file [setting PORT_ODB build/flow/results/ihp-sg13g2/brx_chip/eco3/6_final.odb]
set spef_file [setting PORT_SPEF ""]
set sdc_file [setting PORT_SDC constraints/brx_chip_func.sdc]
set out_dir [setting PORT_OUT build/own]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C io slow_1p08V_3p0V_125C}
  typ  {stdcell typ_1p20V_25C sram typ_1p20V_25C io typ_1p2V_3p3V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C io fast_1p32V_3p6V_m40C}
}
if {![dict exists $corners $corner]} {
  give_up "unknown corner $corner"
}
if {![info exists ::env(FLOW_HOME)]} {
  give_up "FLOW_HOME is not set"
}
if {$spef_file eq ""} {
  give_up "no SPEF given (PORT_SPEF)"
}

# The standard cells come from the flow's platform, as sign-off reads them. The kit's
# later release of the same views differs in pin capacitance.
set views [dict get $corners $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $views stdcell].lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_[dict get $views sram].lib
}
lappend libraries $kit/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib
foreach file [concat $libraries [list $odb_file $sdc_file $spef_file]] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}
file mkdir $out_dir

# LIBRARIES AND DESIGN
# One corner is loaded per session, because OpenSTA mixes the propagated clock
# latencies of several loaded corners.
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
# The reader reports a net or pin that it cannot find as a warning and goes on, so every
# message it gives counts as a failure here.
utl::teeStringBegin
set failed [catch {read_spef $spef_file} loaded]
set messages [utl::teeStringEnd]
if {$failed} {
  give_up "read_spef $spef_file: $loaded"
}
if {!$loaded} {
  give_up "read_spef could not read $spef_file"
}
set complaints [regexp -all -line {^\[(WARNING|ERROR)} $messages]
if {$complaints > 0} {
  give_up "$complaints warnings or errors while reading $spef_file"
}

# Every routed net must carry parasitics. A net without wires in the database (a port on
# its pad, an unused output) has nothing to extract and is passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  give_up "cannot read report_parasitic_annotation"
}
set bare [dict create]
foreach line [split $annotation \n] {
  dict set bare [string map {\\ {}} [string trim $line]] 1
}
set missing {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} {
      lappend missing [$net getName]
      break
    }
  }
}
if {[llength $missing] > 0} {
  give_up "[llength $missing] routed nets have no or partial parasitics in $spef_file, first [lindex $missing 0]"
}

# PIN GROUPS
set sample_ports [get_ports {b0_i[*] b0_q[*] b1_i[*] b1_q[*]}]
set host_inputs [get_ports {hi_data[*] hi_valid ho_ready}]
set host_outputs [get_ports {hi_ready ho_data[*] ho_valid}]
set reset_port [get_ports core_rst_n]
set scan_data [get_pins */SCD]

# Each row is a pin group, its check, the path search and whether a path must exist.
# Paths from hi_data into the scan data pins of the chain heads are held by their own bound,
# so they are left out of the host input rows and reported apart.
set rows [list \
  [list "b0_i, b0_q, b1_i, b1_q" setup [list -from $sample_ports -path_delay max] 1] \
  [list "b0_i, b0_q, b1_i, b1_q" hold [list -from $sample_ports -path_delay min] 1] \
  [list "core_rst_n" "recovery, smp_clk register" [list -from $reset_port -to [get_clocks smp_clk] -path_delay max] 1] \
  [list "core_rst_n" "removal, smp_clk register" [list -from $reset_port -to [get_clocks smp_clk] -path_delay min] 1] \
  [list "core_rst_n" "bound into synchronizers" [list -from $reset_port -to [get_clocks {core_clk host_clk}] -path_delay max] 1] \
  [list "hi_data, hi_valid, ho_ready" setup [list -from $host_inputs -path_delay max] 1] \
  [list "hi_data, hi_valid, ho_ready" hold [list -from $host_inputs -path_delay min] 1] \
  [list "hi_ready, ho_data, ho_valid" setup [list -to $host_outputs -path_delay max] 1] \
  [list "hi_ready, ho_data, ho_valid" hold [list -to $host_outputs -path_delay min] 1] \
  [list "hi_data into chain heads" "bound into scan data" [list -from [get_ports {hi_data[*]}] -to $scan_data -path_delay max] 1] \
  [list "hi_data into chain heads" "hold at scan data" [list -from [get_ports {hi_data[*]}] -to $scan_data -path_delay min] 0] \
]

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc worst_end {search skip_scan_data} {
  set worst ""
  set count 0
  foreach end [find_timing_paths {*}$search -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {$skip_scan_data && [string match */SCD [get_full_name [$end pin]]]} {
      continue
    }
    incr count
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return [list $worst $count]
}

# SLACK TABLE
set lines {}
lappend lines [format "%-28s %-28s %9s %6s  %-14s %s" pins check "slack ns" paths port "other end"]
set no_path {}
foreach row $rows {
  lassign $row group check search needed
  lassign [worst_end $search [string match "hi_data, *" $group]] end count
  if {$end eq ""} {
    if {$needed} {
      lappend lines [format "%-28s %-28s %9s %6d" $group $check "no path" 0]
      lappend no_path "$group $check"
    } else {
      lappend lines [format "%-28s %-28s %9s %6d" $group $check none 0]
    }
    continue
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [$end pin]]
  if {[$end is_output_delay]} {
    set port $finish
    set other $start
  } else {
    set port $start
    set other $finish
  }
  lappend lines [format "%-28s %-28s %9s %6d  %-14s %s" $group $check [ns [$end slack]] $count $port $other]
}

# HOST OUTPUTS
# Valid time is the data arrival at the pin after the host_clk rise at its pad. A search
# frees the path ends of the one before, so each is read at once.
lappend lines ""
lappend lines [format "%-12s %9s %12s %12s  %s" output "valid ns" "setup ns" "hold ns" register]
set worst_port ""
foreach port [lsort -dictionary [lmap port $host_outputs {get_full_name $port}]] {
  set late [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  if {$late eq ""} {
    lappend no_path "$port setup"
    continue
  }
  set valid [$late data_arrival_time]
  set setup [$late slack]
  set register [get_full_name [get_property $late startpoint]]
  set early [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0]
  if {$early eq ""} {
    lappend no_path "$port hold"
    continue
  }
  if {$worst_port eq "" || $setup < $worst_setup} {
    set worst_port $port
    set worst_setup $setup
  }
  lappend lines [format "%-12s %9s %12s %12s  %s" $port [ns $valid] [ns $setup] [ns [$early slack]] $register]
}

# WORST HOST OUTPUT
# The path end is read out before any other timing query, which can free it.
if {$worst_port ne ""} {
  set worst_output [lindex [find_timing_paths -to [get_ports $worst_port] -path_delay max] 0]
  set points [lmap point [get_property $worst_output points] {list [$point pin] [$point arrival]}]
  set chain [lreverse [[$worst_output path] pins]]
  set arrival [$worst_output data_arrival_time]
  set required [$worst_output data_required_time]
  # The capture edge is one host_clk period after the launching rise at 0 ns.
  set edge [expr {[[$worst_output target_clk_edge] time] + [[$worst_output target_clk] period]}]
  set output_delay [$worst_output margin]
  set uncertainty [expr {$edge + [$worst_output target_clk_delay] - $output_delay - $required}]
  set slack [$worst_output slack]
  set port [get_full_name [$worst_output pin]]

  # Clock path from the pad to the register's clock pin. The launching edge is the clock
  # arrival at that pin that last precedes Q.
  lassign [lindex $points 0] q_pin q_time
  set register [get_full_name [$q_pin instance]]
  set clock_pin ""
  set clock_cells {}
  foreach pin $chain {
    if {$pin eq $q_pin} {
      break
    }
    if {[get_property $pin direction] eq "output"} {
      lappend clock_cells [$pin instance]
    }
    set clock_pin $pin
  }
  set clock_time ""
  foreach edge_property {arrival_max_rise arrival_max_fall} {
    set time [expr {[get_property $clock_pin $edge_property] * 1e-9}]
    if {$time <= $q_time && ($clock_time eq "" || $time > $clock_time)} {
      set clock_time $time
    }
  }
  set clock_text "clock pad and host_clk tree, [llength $clock_cells] cells"
  set clock_muxes {}
  foreach cell $clock_cells {
    if {[string match *mux* [get_property $cell ref_name]]} {
      lappend clock_muxes [get_full_name $cell]
    }
  }
  if {[llength $clock_muxes] > 0} {
    append clock_text " through [join $clock_muxes {, }]"
  }

  # Cells from Q up to the one that drives the pad's c2p input
  set cells {}
  foreach point [lrange $points 1 end] {
    lassign $point pin time
    set cell [$pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isPad]} {
      set pad [get_full_name $cell]
      break
    }
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_property $cell ref_name]
      set driver_time $time
    }
  }
  set buffers [llength [lsearch -all -glob [lrange $cells 1 end] sg13g2_buf*]]
  if {[string match sg13g2_mux* [lindex $cells 0]] && $buffers == [llength $cells] - 1} {
    set logic "scan output multiplexer and $buffers buffers"
  } else {
    set logic "[llength $cells] cells ([join $cells {, }])"
  }

  set step "%-84s %9s %9s"
  lappend lines ""
  lappend lines "Worst host output $port (setup)"
  lappend lines [format $step step "delay ns" "time ns"]
  lappend lines [format $step "host_clk rise at the pin" "" [ns 0.0]]
  lappend lines [format $step $clock_text [ns $clock_time] [ns $clock_time]]
  lappend lines [format $step "clock to Q, $register" [ns [expr {$q_time - $clock_time}]] [ns $q_time]]
  lappend lines [format $step $logic [ns [expr {$driver_time - $q_time}]] [ns $driver_time]]
  lappend lines [format $step "wire into c2p and $pad into the load" [ns [expr {$arrival - $driver_time}]] [ns $arrival]]
  lappend lines [format $step "required ([ns $edge] ns edge less [ns $output_delay] ns output delay and [ns $uncertainty] ns uncertainty)" \
    "" [ns $required]]
  lappend lines [format $step slack "" [ns $slack]]
}

# REPORT
set header [list \
  "Port timing, func mode, corner $corner, on-chip variation with the SDC's derates" \
  "Database  $odb_file" \
  "SDC       $sdc_file" \
  "SPEF      $spef_file" \
  "Liberty   [join [lmap library $libraries {file tail $library}] {, }]" \
  "" \
]
set out_file $out_dir/port_timing_$corner.txt
set report [open $out_file w]
puts $report [join [concat $header $lines] \n]
close $report
puts [join [concat $header $lines] \n]

if {[llength $no_path] > 0} {
  give_up "no path for [join $no_path {; }]"
}
puts "PORT_TIMING $corner: written $out_file"
