proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "CLOCK_SLEW $::mode $::corner: FAIL ($message)"
  exit 1
}

# SETTINGS
set mode [setting SLEW_MODE func]
set corner [setting SLEW_CORNER slow]
set odb_file [setting SLEW_ODB build/flow/results/ihp-sg13g2/brx_chip/base/6_final.odb]
set spef_file [setting SLEW_SPEF ""]
set sdc_file [setting SLEW_SDC constraints/brx_chip_$mode.sdc]
set out_dir [setting SLEW_OUT build/own/clock_slew]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C io slow_1p08V_3p0V_125C}
  typ  {stdcell typ_1p20V_25C sram typ_1p20V_25C io typ_1p2V_3p3V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C io fast_1p32V_3p6V_m40C}
}
if {![dict exists $corners $corner]} {
  give_up "unknown corner $corner"
}
foreach file [list $odb_file $sdc_file] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}
if {$spef_file ne "" && ![file exists $spef_file]} {
  give_up "$spef_file is missing"
}
file mkdir $out_dir

# LIBRARIES AND DESIGN
# One corner is loaded per session, so that generated and propagated clock latencies
# and slews never mix corners.
set views [dict get $corners $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views stdcell].lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $views sram].lib
}
read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib
read_db $odb_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set routed 1
    break
  }
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set wires "extracted ([file tail $spef_file])"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set wires "extracted from the routed wires"
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# LIMIT
# The SDC is read back as the timer holds it, so that variables, loops and clock lists
# in the file are resolved. Each line gives one clock's limit on its clock paths.
set written $out_dir/$mode.$corner.sdc
write_sdc $written
set file [open $written]
set limits [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^set_max_transition\s+(?:-(?:rise|fall)\s+)?-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} \
         $line -> value clocks]} {
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
}
close $file

# CLOCK TREE PINS
# Every pin of the clock network counts, from the clock pads' core-side outputs through
# buffers, gates and muxes to the register and macro clock pins. Pins on a port's net
# are left out, since the board side of a pad carries the SDC's set_input_transition.
set tree {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    continue
  }
  lappend tree $pin
}
if {[llength $tree] == 0} {
  give_up "no clock network in $odb_file"
}

# SLEW
set report [open $out_dir/$mode.$corner.txt w]
puts $report "Mode $mode ([file tail $sdc_file]), corner $corner, wires $wires"
puts $report "Database $odb_file"
set worst_slew 0.0
set worst_pin ""
set over {}
foreach pin $tree {
  set slew [get_property $pin slew_max]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  set limit ""
  foreach clock $clocks {
    if {[dict exists $limits $clock] && ($limit eq "" || [dict get $limits $clock] < $limit)} {
      set limit [dict get $limits $clock]
    }
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $slew $limit [get_full_name $pin] $clocks]
  }
}
puts $report [format "%d clock tree pins, worst slew %.3f ns at %s" [llength $tree] $worst_slew $worst_pin]
if {[dict size $limits] == 0} {
  puts $report "The SDC sets no clock-path transition limit (set_max_transition -clock_path)."
} else {
  dict for {clock limit} $limits {
    puts $report [format "Limit on %s clock paths: %.3f ns" $clock $limit]
  }
  puts $report "[llength $over] pins over their limit"
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 49] {
    lassign $item slew limit pin clocks
    puts $report [format "  %.3f ns  limit %.3f  %s (%s)" $slew $limit $pin [join $clocks {, }]]
  }
}
close $report
set report [open $out_dir/$mode.$corner.txt]
puts [read $report]
close $report

if {[dict size $limits] == 0} {
  puts "CLOCK_SLEW $mode $corner: FAIL (no clock-path transition limit in [file tail $sdc_file])"
  exit 1
}
if {[llength $over] > 0} {
  puts "CLOCK_SLEW $mode $corner: FAIL ([llength $over] pins over the clock-path transition limit)"
  exit 1
}
puts "CLOCK_SLEW $mode $corner: PASS"
