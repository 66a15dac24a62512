proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "IR_EM $::workload: FAIL ($message)"
  exit 1
}

# SETTINGS
set workload [setting IR_WORKLOAD sustained]
set odb_file [setting IR_ODB build/flow/results/ihp-sg13g2/brx_chip/base/6_final.odb]
set spef_file [setting IR_SPEF ""]
set activity_file [setting IR_ACTIVITY ""]
set activity_scope [setting IR_SCOPE brx_tb/dut]
set toggle_rate [setting IR_TOGGLE 0.2]
set out_dir [setting IR_OUT build/own/ir/$workload]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef [setting IR_TECH_LEF $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
if {$workload ni {sustained bist}} {
  give_up "unknown workload, neither sustained nor bist"
}

# Set IR_TEST_POWER_SCALE only to show the current judgements failing. It multiplies the
# analysed power on top of the peak factor, and a value below 1 is refused so that it can
# never loosen the check.
set test_scale [setting IR_TEST_POWER_SCALE 1.0]
if {![string is double -strict $test_scale] || $test_scale < 1.0} {
  give_up "IR_TEST_POWER_SCALE must be a number of at least 1"
}
set mode [dict get {sustained func bist bist} $workload]
set sdc_file constraints/brx_chip_$mode.sdc

# Peak power is 1.25 times the run's, the drop limit is per rail and the current limit
# is a share of the technology LEF's DC limit.
set power_scale [expr {1.25 * $test_scale}]
set drop_limit_mv 24.0
set current_share 0.70
set supply_v 1.20

foreach file [list $odb_file $tech_lef $sdc_file] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}
if {$activity_file ne "" && ![file exists $activity_file]} {
  give_up "activity file $activity_file is missing"
}
if {$spef_file ne "" && ![file exists $spef_file]} {
  give_up "$spef_file is missing"
}
file mkdir $out_dir

# LIBRARIES AND DESIGN
# Power is taken at the typical corner, 1.20 V and 25 C.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_db $odb_file
read_sdc $sdc_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
if {$spef_file ne ""} {
  read_spef $spef_file
  set wires "extracted ([file tail $spef_file])"
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# ACTIVITY
# Without a bench run, every input and every cell output that is not part of a clock
# network toggles at the stated rate per core_clk cycle. Propagating activity from the
# inputs instead gives the adder trees up to 19 toggles a cycle, which no circuit shows.
if {$activity_file eq ""} {
  set outputs {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {![sta::is_clock $pin]} {
      lappend outputs $pin
    }
  }
  set_power_activity -input -activity $toggle_rate -duty 0.5
  set_power_activity -pins $outputs -activity $toggle_rate -duty 0.5
  set power_source "vectorless, $toggle_rate toggles per core_clk cycle on every input and cell output, clocks from the SDC"
} else {
  set reader [expr {[string match *.saif $activity_file] ? "read_saif" : "read_vcd"}]
  if {[catch {$reader -scope $activity_scope $activity_file} message]} {
    give_up "$reader $activity_file: $message"
  }
  # A scope that names no instance of the design annotates nothing, and the power would
  # silently fall back to the timer's defaults.
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  if {![regexp -line {^(?:vcd|saif)\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
    give_up "$activity_file annotates no pin under scope $activity_scope"
  }

  set power_source "$activity_file (scope $activity_scope), $annotated pins annotated, every other pin\n              propagated by the timer from them and from the SDC clocks"
}

# TECHNOLOGY LEF
# The database carries the flow's correlated layer resistances. The grid is judged with
# the kit's own sheet and via resistances, and each layer's DC current limit comes from
# the same LEF (mA per um of width on metal, mA per cut on vias).
set lef [open $tech_lef]
set layer_name ""
set limits [dict create]
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name eq ""} {
    continue
  } elseif {[regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> ohms]
            || [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
    [$tech findLayer $layer_name] setResistance $ohms
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> milliamps]} {
    dict set limits $layer_name $milliamps
  }
}
close $lef
if {[dict size $limits] == 0} {
  give_up "$tech_lef holds no DCCURRENTDENSITY"
}

# FEED POINTS
# Each core supply pad feeds its net only where the pad's strap lands on the pad's own
# supply pin. The feed boxes become the net's only block pins for this session, so the
# solver takes them as its voltage sources on their own layers. A source file given to
# analyze_power_grid -vsrc is mapped onto the net's top layer alone, which would move
# the Metal5 and TopMetal1 pad straps of VSS.
set pad_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
set feeds [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    give_up "net $net_name is missing"
  }
  set pin_name [string tolower $net_name]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $pad_masters $net_name]} {
      continue
    }
    set found 0
    foreach shape [[$inst findITerm $pin_name] getGeometries] {
      lassign $shape layer pin
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
            continue
          }
          set x0 [expr {max([$pin xMin], [$sbox xMin])}]
          set y0 [expr {max([$pin yMin], [$sbox yMin])}]
          set x1 [expr {min([$pin xMax], [$sbox xMax])}]
          set y1 [expr {min([$pin yMax], [$sbox yMax])}]
          if {$x0 < $x1 && $y0 < $y1} {
            lappend boxes [list [$inst getName] $layer $x0 $y0 $x1 $y1]
            set found 1
          }
        }
      }
    }
    if {!$found} {
      give_up "pad [$inst getName] has no strap on its $net_name pin"
    }
  }
  if {[llength $boxes] == 0} {
    give_up "no [dict get $pad_masters $net_name] pad on $net_name"
  }
  dict set feeds $net_name $boxes

  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin {*}[lrange $box 1 end]
  }
  $bpin setPlacementStatus FIRM
}

# The I/O cells stay on the nets, since the bond pads reach the grid only through them.
# Their own current is drawn from their rails at the feed boxes and never crosses the
# core grid, so it adds nothing to the drop inside the core.

# RING
# Current-density results are grouped by where they lie: on the ring's own shapes
# (ring), elsewhere beyond the ring's outer edge (pad straps), inside it (straps and
# rails), and between layers (vias).
proc ring_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "RING"} {
        lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc on_ring {boxes layer x y} {
  foreach box $boxes {
    if {[lindex $box 0] eq $layer && [inside [lrange $box 1 end] $x $y]} {
      return 1
    }
  }
  return 0
}

# MAPS
# A map is a grid of values over the die, 1.0 being the limit. It is written as an RGB
# PNG from blue (0) through green and yellow to red (1.0), magenta above the limit and
# dark grey where nothing was measured.
set die [$block getDieArea]
set map_pixels 800
set map_scale [expr {double([$die dx]) / $map_pixels}]

proc new_map {} {
  return [lrepeat [expr {$::map_pixels * $::map_pixels}] -1.0]
}

proc paint {map_name x y value} {
  upvar 1 $map_name map
  set column [expr {int($x / $::map_scale)}]
  set row [expr {$::map_pixels - 1 - int($y / $::map_scale)}]
  if {$column < 0 || $row < 0 || $column >= $::map_pixels || $row >= $::map_pixels} {
    return
  }
  set index [expr {$row * $::map_pixels + $column}]
  if {$value > [lindex $map $index]} {
    lset map $index $value
  }
}

proc colour {value} {
  if {$value < 0} {
    return [binary format ccc 40 40 40]
  }
  if {$value > 1.0} {
    return [binary format ccc 255 0 255]
  }
  set red [expr {min(1.0, max(0.0, 2.0 * $value - 0.5))}]
  set green [expr {min(1.0, 2.0 * $value, 2.0 - 2.0 * $value)}]
  set blue [expr {max(0.0, 1.0 - 3.0 * $value)}]
  return [binary format ccc [expr {int(255 * $red)}] [expr {int(255 * $green)}] [expr {int(255 * $blue)}]]
}

proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

proc write_png {path map} {
  set raw ""
  for {set row 0} {$row < $::map_pixels} {incr row} {
    append raw \x00
    foreach value [lrange $map [expr {$row * $::map_pixels}] [expr {($row + 1) * $::map_pixels - 1}]] {
      append raw [colour $value]
    }
  }
  set file [open $path wb]
  puts -nonewline $file "\x89PNG\r\n\x1a\n"
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $::map_pixels $::map_pixels 8 2 0 0 0]]
  puts -nonewline $file [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $file [png_chunk IEND ""]
  close $file
}

# SOLVE
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0
set instance_boxes [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set instance_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set failures {}
set summary {}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ring [ring_boxes $net]
  if {[llength $ring] == 0} {
    give_up "$net_name has no core ring"
  }
  set outline [list \
    [tcl::mathfunc::min {*}[lmap box $ring {lindex $box 1}]] [tcl::mathfunc::min {*}[lmap box $ring {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $ring {lindex $box 3}]] [tcl::mathfunc::max {*}[lmap box $ring {lindex $box 4}]]]
  if {[catch {check_power_grid -net $net_name} message]} {
    give_up "$net_name grid is not connected: $message"
  }

  # RAILS AND STACKS
  # A stack is one Via1 array of the net, and it sits on the Metal1 rail that holds its centre.
  set rails {}
  set stacks {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq "Metal1"} {
          lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal1"} {
        lappend stacks [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  if {[llength $stacks] == 0} {
    give_up "$net_name has no Via1 stack"
  }
  set rail_stacks [dict create]
  set stack_rows [dict create]
  set stack_current [lrepeat [llength $stacks] 0.0]
  set index 0
  foreach stack $stacks {
    lassign $stack sx0 sy0 sx1 sy1
    set cx [expr {($sx0 + $sx1) / 2}]
    set cy [expr {($sy0 + $sy1) / 2}]
    set rail_index [lsearch -exact [lmap rail $rails {inside $rail $cx $cy}] 1]
    if {$rail_index < 0} {
      give_up "$net_name Via1 stack at ([expr {double($cx) / $dbu}], [expr {double($cy) / $dbu}]) is on no rail"
    }
    dict lappend rail_stacks $rail_index [list $cx $index]
    dict lappend stack_rows $cy [list $sx0 $sx1 $index]
    incr index
  }
  set voltage_csv $out_dir/$net_name.voltage.csv
  set current_csv $out_dir/$net_name.current.csv
  set spice_file $out_dir/$net_name.sp
  file delete -force $voltage_csv $current_csv $spice_file
  if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_csv -enable_em -em_outfile $current_csv} message]} {
    give_up "analyze_power_grid on $net_name: $message"
  }

  # The spice deck gives each connection's resistance, from which its width or its cut
  # count follows. Writing its current sinks stops at the first instance that draws no
  # current, after the resistors are complete.
  catch {write_pg_spice -net $net_name $spice_file}
  foreach file [list $voltage_csv $current_csv $spice_file] {
    if {![file exists $file]} {
      give_up "analyze_power_grid wrote no $file"
    }
  }

  # DROP
  set nominal [expr {$net_name eq "VDD" ? $supply_v : 0.0}]
  set map [new_map]
  set worst_drop 0.0
  set worst_at ""
  set pins 0
  set pin_rows [dict create]
  set csv [open $voltage_csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    dict lappend pin_rows [expr {round($y * $dbu)}] [list [expr {round($x * $dbu)}] $volts]
    set drop_mv [expr {1000.0 * $power_scale * abs($nominal - $volts)}]
    incr pins
    if {$drop_mv > $worst_drop} {
      set worst_drop $drop_mv
      set worst_at "$instance ($x, $y)"
    }
    lassign [dict get $instance_boxes $instance] x0 y0 x1 y1
    for {set px $x0} {$px <= $x1} {set px [expr {$px + $map_scale}]} {
      for {set py $y0} {$py <= $y1} {set py [expr {$py + $map_scale}]} {
        paint map $px $py [expr {$drop_mv / $drop_limit_mv}]
      }
    }
  }
  close $csv
  if {$pins == 0} {
    give_up "no instance pin on $net_name"
  }
  write_png $out_dir/ir_$net_name.png $map
  set verdict [expr {$worst_drop <= $drop_limit_mv ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    lappend failures "$net_name drop"
  }
  lappend summary [format "%-4s %-26s %6.2f mV  limit %4.1f mV  %-4s at %s" $net_name drop \
    $worst_drop $drop_limit_mv $verdict $worst_at]

  # RESISTANCES
  set spice [open $spice_file]
  set resistors [dict create]
  set complete 0
  while {[gets $spice line] >= 0} {
    if {[string match "\* Sinks*" $line]} {
      set complete 1
      break
    }
    if {![string match R* $line]} {
      continue
    }
    lassign $line name node0 node1 value
    lassign [split $node0 _] type0 layer0 x0 y0
    lassign [split $node1 _] type1 layer1 x1 y1
    if {$type0 ne "Node" || $type1 ne "Node"} {
      continue
    }
    dict set resistors "$layer0 $x0 $y0 $layer1 $x1 $y1" [string range $value 2 end]
  }
  close $spice
  if {!$complete} {
    give_up "the spice deck of $net_name ends inside its resistors"
  }

  # CURRENT DENSITY
  # Each result is the share of the layer's DC limit at 1.25 times the run's current.
  # Metal connections give mA per um of width (width = length x sheet resistance / R),
  # via connections give mA per cut (cuts = cut resistance / R).
  set map [new_map]
  set worst [dict create]
  set pad_current [dict create]
  foreach box [dict get $feeds $net_name] {
    dict set pad_current [lindex $box 0] 0.0
  }
  set csv [open $current_csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    if {$layer0 eq "Metal1" && $layer1 eq "Metal2"} {
      set stack_index -1
      set row [expr {round($y1 * $dbu)}]
      set column [expr {round($x1 * $dbu)}]
      if {[dict exists $stack_rows $row]} {
        foreach stack [dict get $stack_rows $row] {
          lassign $stack sx0 sx1 index
          if {$column >= $sx0 && $column <= $sx1} {
            set stack_index $index
            break
          }
        }
      }
      if {$stack_index < 0} {
        give_up "$net_name Via1 connection at ($x1, $y1) lies in no stack"
      }
      lset stack_current $stack_index \
        [expr {[lindex $stack_current $stack_index] + 1000.0 * $power_scale * abs($amps)}]
    }
    set key [format "%s %d %d %s %d %d" $layer0 [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      $layer1 [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {![dict exists $resistors $key]} {
      continue
    }
    set ohms [dict get $resistors $key]
    set milliamps [expr {1000.0 * $power_scale * abs($amps)}]

    # A pad's current is what crosses the edge of its cell, which lies beyond the ring.
    set start [list [expr {$x0 * $dbu}] [expr {$y0 * $dbu}]]
    set end [list [expr {$x1 * $dbu}] [expr {$y1 * $dbu}]]
    if {![inside $outline {*}$start] || ![inside $outline {*}$end]} {
      dict for {pad total} $pad_current {
        set box [dict get $instance_boxes $pad]
        if {[inside $box {*}$start] != [inside $box {*}$end]} {
          dict set pad_current $pad [expr {$total + $milliamps}]
        }
      }
    }

    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    if {$layer0 eq $layer1} {
      # Skip a connection whose ends differ in both x and y, because it joins two overlapping
      # shapes (a cell's supply pin and the rail under it) and has no length or width of its own.
      if {$x0 != $x1 && $y0 != $y1} {
        continue
      }
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$length == 0 || $ohms <= 0} {
        continue
      }
      set layer $layer0
      set sheet [[$tech findLayer $layer] getResistance]
      set width [expr {$length * $sheet / $ohms}]

      # A connection narrower than the layer's minimum width is a sliver left by the
      # solver's slicing of merged shapes, not a wire. Its current density follows the
      # same voltage gradient as the wire beside it, so nothing is lost by skipping it.
      if {$width * $dbu < [[$tech findLayer $layer] getWidth]} {
        continue
      }
      set load [expr {$milliamps / $width}]
      set unit mA/um
      if {[on_ring $ring $layer $px $py]} {
        set group ring
      } elseif {![inside $outline $px $py]} {
        set group "pad strap"
      } elseif {$layer eq "Metal1"} {
        set group rail
      } elseif {$layer in {TopMetal1 TopMetal2 Metal5}} {
        set group strap
      } else {
        set group "via landing and macro pin"
      }
      set where [format "%s (%.1f, %.1f) width %.2f um" $layer $x $y $width]
    } else {
      set cut [[$tech findLayer $layer0] getUpperLayer]
      if {$cut eq "NULL" || [[$cut getUpperLayer] getName] ne $layer1} {
        continue
      }
      set layer [$cut getName]
      set cuts [expr {[$cut getResistance] / $ohms}]
      set load [expr {$milliamps / $cuts}]
      set unit mA/cut
      set group via
      set where [format "%s (%.1f, %.1f) %.0f cuts" $layer $x $y $cuts]
    }
    if {![dict exists $limits $layer]} {
      give_up "$tech_lef gives no DC limit for $layer"
    }
    set share [expr {$load / [dict get $limits $layer]}]
    if {![dict exists $worst $group] || $share > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $share $load $unit $where]
    }
    if {$layer0 eq $layer1} {
      set steps [expr {max(1, int(($length * $dbu) / $map_scale))}]
      for {set step 0} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        paint map [expr {($x0 + ($x1 - $x0) * $fraction) * $dbu}] [expr {($y0 + ($y1 - $y0) * $fraction) * $dbu}] \
          [expr {$share / $current_share}]
      }
    } else {
      paint map $px $py [expr {$share / $current_share}]
    }
  }
  close $csv
  if {[dict size $worst] == 0} {
    give_up "no current in the grid of $net_name"
  }
  write_png $out_dir/em_$net_name.png $map
  dict for {pad total} $pad_current {
    lappend summary [format "%-4s %-26s %6.1f mA  from %s" $net_name "pad current" $total $pad]
  }

  # RAIL BOUND BY STACKS
  # Judge each rail a second time from its Via1 stack currents, because single solver
  # connections on Metal1 have no trustworthy width. The cells between two stacks all draw
  # current of one sign, so the rail current peaks beside a stack, at no more than the stack's
  # current plus what the voltage difference to its far neighbour drives on along the rail.
  # A stretch is bounded by the larger of its two ends, or by the current driven straight
  # through it, over the rail's drawn width. A stack's voltage is read at the nearest cell pin.
  # The solver ties cell pins to the rail nodes under them at 1 mohm, so its rail conducts
  # better than the drawn Metal1 and can carry current past a stack with little voltage
  # difference. Where stacks are missing, only the connection judgement above sees that current.
  dict for {row row_pins} $pin_rows {
    dict set pin_rows $row [lsort -integer -index 0 $row_pins]
  }
  set sheet [[$tech findLayer Metal1] getResistance]
  set rail_limit [dict get $limits Metal1]
  set sense [expr {$net_name eq "VDD" ? -1.0 : 1.0}]
  set bound_share -1.0
  dict for {rail_index rail_list} $rail_stacks {
    lassign [lindex $rails $rail_index] rx0 ry0 rx1 ry1
    set width [expr {double(min($rx1 - $rx0, $ry1 - $ry0)) / $dbu}]
    set row [expr {($ry0 + $ry1) / 2}]
    if {![dict exists $pin_rows $row]} {
      give_up "$net_name rail at y [expr {double($row) / $dbu}] has no cell pin"
    }
    set row_pins [dict get $pin_rows $row]
    set rail_list [lsort -integer -index 0 $rail_list]
    set count [llength $rail_list]
    set currents {}
    set volts {}
    foreach entry $rail_list {
      lassign $entry cx index
      lappend currents [lindex $stack_current $index]
      set near [lsearch -sorted -integer -index 0 -bisect $row_pins $cx]
      set best {}
      foreach candidate [list $near [expr {$near + 1}]] {
        if {$candidate < 0 || $candidate >= [llength $row_pins]} {
          continue
        }
        set distance [expr {abs([lindex $row_pins $candidate 0] - $cx)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [lindex $row_pins $candidate 1]]
        }
      }
      lappend volts [lindex $best 1]
    }

    # Current in mA that the voltage difference drives from stack i towards stack i + 1
    set drives {}
    for {set i 0} {$i < $count - 1} {incr i} {
      set length [expr {double([lindex $rail_list $i+1 0] - [lindex $rail_list $i 0]) / $dbu}]
      lappend drives [expr {1000.0 * $power_scale * $sense * ([lindex $volts $i] - [lindex $volts $i+1]) \
        * $width / ($sheet * $length)}]
    }

    # Stretch i runs from stack i to stack i + 1, and stretches -1 and count - 1 run to the
    # rail's ends. The far side of a stretch's stack is the stack's other neighbour.
    for {set i -1} {$i < $count} {incr i} {
      set ends {}
      set stacks_here {}
      if {$i >= 0} {
        set away [expr {$i >= 1 ? -[lindex $drives $i-1] : 0.0}]
        lappend ends [expr {[lindex $currents $i] + max(0.0, $away)}]
        lappend stacks_here [format %.3f [lindex $currents $i]]
      }
      if {$i + 1 < $count} {
        set away [expr {$i + 2 < $count ? [lindex $drives $i+1] : 0.0}]
        lappend ends [expr {[lindex $currents $i+1] + max(0.0, $away)}]
        lappend stacks_here [format %.3f [lindex $currents $i+1]]
      }
      if {$i >= 0 && $i + 1 < $count} {
        lappend ends [expr {abs([lindex $drives $i])}]
      }
      set load [expr {[tcl::mathfunc::max {*}$ends] / $width}]
      set share [expr {$load / $rail_limit}]
      if {$share > $bound_share} {
        set bound_share $share
        set start [expr {$i >= 0 ? [lindex $rail_list $i 0] : $rx0}]
        set end [expr {$i + 1 < $count ? [lindex $rail_list $i+1 0] : $rx1}]
        set where [format "Metal1 (%.1f to %.1f, %.2f) width %.2f um, stacks %s mA" [expr {double($start) / $dbu}] \
          [expr {double($end) / $dbu}] [expr {double($row) / $dbu}] $width [join $stacks_here " and "]]
        dict set worst "rail by stacks" [list $share $load mA/um $where]
      }
    }
  }

  foreach group {"pad strap" ring strap rail "rail by stacks" via "via landing and macro pin"} {
    if {![dict exists $worst $group]} {
      continue
    }
    lassign [dict get $worst $group] share load unit where
    if {$group eq "via landing and macro pin"} {
      set verdict info
    } elseif {$share <= $current_share} {
      set verdict pass
    } else {
      set verdict FAIL
      lappend failures "$net_name $group current"
    }
    lappend summary [format "%-4s %-26s %6.1f %%   limit %3.0f %%   %-4s at %s, %.3f %s" $net_name $group \
      [expr {100.0 * $share}] [expr {100.0 * $current_share}] $verdict $where $load $unit]
  }
}

# REPORT
# The core draws the total less the pad group, which the pad cells take from their own rails.
sta::redirect_string_begin
report_power
set power_table [sta::redirect_string_end]
if {![regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_table -> pad_watts]
    || ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_table -> total_watts]} {
  give_up "report_power gave no total"
}
set core_mw [expr {1000.0 * ($total_watts - $pad_watts)}]
set header [list \
  "Workload      $workload (mode $mode, [file tail $sdc_file])" \
  "Database      $odb_file" \
  "Power source  $power_source" \
  "Wires         $wires" \
  [format "Core power    %.1f mW at the typical corner, analysed at %.2f times (%.1f mW)" \
    $core_mw $power_scale [expr {$power_scale * $core_mw}]] \
  "Drop limit    $drop_limit_mv mV per rail; current limit [expr {round(100 * $current_share)}]% of the DC limit" \
  "Rail bound    each stretch of Metal1 rail between Via1 stacks, from the stack currents" \
  "Resistances   sheet, cut and DC limit of each layer from $tech_lef" \
  "Feeds" \
]
if {$test_scale != 1.0} {
  set header [linsert $header end-1 "Test scale    $test_scale times the peak power, for a demonstration only"]
}
set report [open $out_dir/report.txt w]
foreach line $header {
  puts $report $line
}
dict for {net_name boxes} $feeds {
  foreach box $boxes {
    lassign $box pad layer x0 y0 x1 y1
    puts $report [format "  %-4s %-20s %-9s (%.2f, %.2f) to (%.2f, %.2f)" $net_name $pad [$layer getName] \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}
puts $report "Results"
foreach line $summary {
  puts $report "  $line"
}
close $report
set report [open $out_dir/report.txt]
puts [read $report]
close $report

if {[llength $failures] > 0} {
  puts "IR_EM $workload: FAIL ([join $failures {, }])"
  exit 1
}
puts "IR_EM $workload: PASS"
