proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "ROUTE_LAYERS: FAIL ($message)"
  exit 1
}

# SETTINGS
set odb_file [setting LAYERS_ODB build/flow/results/ihp-sg13g2/brx_chip/base/6_final.odb]
set out_dir [setting LAYERS_OUT build/own/route_layers]
if {![file exists $odb_file]} {
  give_up "$odb_file is missing"
}
file mkdir $out_dir

# LAYER RULES
# Signals route on Metal1 to Metal5, and the grid's rings and straps lie on Metal5,
# TopMetal1 and TopMetal2. The Metal1 rails under the cell rows are the cells' own supply
# pins joined along each row, and the SRAM supply pins lie on Metal4, so a supply via
# below Metal5 is accepted only where it stands on a rail or a macro supply pin of its
# own net. Any other supply wire or via below Metal5 fails.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers {Metal5 TopMetal1 TopMetal2}
set rail_layer Metal1

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in $odb_file"
}
set tech [ord::get_db_tech]
foreach name [lsort -unique [concat $signal_layers $grid_layers]] {
  if {[$tech findLayer $name] eq "NULL"} {
    give_up "layer $name is not in the technology of $odb_file"
  }
}
set dbu [$tech getDbUnitsPerMicron]

proc microns_text {x y} {
  return [format "(%.2f, %.2f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc note_outside {net kind layer x y} {
  lappend ::outside [format "%-8s %-24s %-22s at %s" [$net getSigType] [$net getName] "$kind $layer" \
    [microns_text $x $y]]
}

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set outside {}

# SIGNAL AND CLOCK WIRES
# The bond pads and pad cells are left to their own layouts. Each port's net joins its
# bond pad, its pad cell and the block terminal on TopMetal2 by overlap, without a wire,
# so only the terminal's pin shape and the cells' own shapes are passed over here. Any
# wire that a signal net carries, including a port net's, is checked.
set signal_length [dict create]
set signal_segments [dict create]
set signal_vias [dict create]
set routed_nets 0
set decoder [odb::dbWireDecoder]
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $decoder begin $wire
    set last {}
    set noted 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $path_ops} {
        set last {}
        set noted 0
      } elseif {$op in $point_ops} {
        lassign [$decoder getPoint] x y
        set layer [[$decoder getLayer] getName]
        if {$last ne ""} {
          lassign $last last_layer last_x last_y
          set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$length > 0 && $last_layer eq $layer} {
            dict incr signal_segments $layer
            dict incr signal_length $layer $length
          }
        }
        if {$layer ni $signal_layers && !$noted} {
          note_outside $net wire $layer $x $y
          set noted 1
        }
        set last [list $layer $x $y]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        set layer [[$decoder getLayer] getName]
        dict incr signal_segments $layer
        if {$layer ni $signal_layers} {
          lassign [expr {$last eq "" ? {- 0 0} : $last}] - x y
          note_outside $net patch $layer $x $y
        }
      } elseif {$op in $via_ops} {
        if {$op == $odb::dbWireDecoder_VIA} {
          set pair [via_layers [$decoder getBlockVia]]
        } else {
          set pair [via_layers [$decoder getTechVia]]
        }
        dict incr signal_vias [join $pair -]
        lassign [$decoder getPoint] x y
        if {[lindex $pair 0] ni $signal_layers || [lindex $pair 1] ni $signal_layers} {
          note_outside $net via [join $pair -] $x $y
        }
        set last [list [[$decoder getLayer] getName] $x $y]
        set noted 0
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set pair [via_layers $via]
        dict incr signal_vias [join $pair -]
        if {[lindex $pair 0] ni $signal_layers || [lindex $pair 1] ni $signal_layers} {
          note_outside $net "special via" [join $pair -] $x $y
        }
      } else {
        set layer [[$box getTechLayer] getName]
        dict incr signal_segments $layer
        if {$layer ni $signal_layers} {
          note_outside $net "special wire" $layer $x $y
        }
      }
    }
  }
}
if {$routed_nets == 0} {
  give_up "no routed signal nets in $odb_file"
}

# SUPPLY FOOTPRINTS
# Rails and macro supply pins by net, in 5 um bands of y, for the vias below Metal5.
set band [expr {5 * $dbu}]
set footprints [dict create]
proc add_footprint {net_name x0 y0 x1 y1} {
  for {set key [expr {$y0 / $::band}]} {$key <= $y1 / $::band} {incr key} {
    dict lappend ::footprints $net_name,$key [list $x0 $y0 $x1 $y1]
  }
}

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq $rail_layer} {
        add_footprint [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] in $signal_layers} {
        add_footprint [$net getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
}

proc on_footprint {net_name x y} {
  set key $net_name,[expr {$y / $::band}]
  if {![dict exists $::footprints $key]} {
    return 0
  }
  foreach rect [dict get $::footprints $key] {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# SUPPLY WIRES
# The pad ring's own supplies (IOVDD, IOVSS) are joined inside the pad cells by abutment
# and carry no wires.
set supply_shapes [dict create]
set supply_vias [dict create]
set supply_total 0
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_total
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [via_layers $via] bottom top
        if {$bottom in $grid_layers && $top in $grid_layers} {
          dict incr supply_vias "$bottom-$top grid"
        } elseif {$bottom in $signal_layers && $top in $signal_layers && [on_footprint [$net getName] $x $y]} {
          dict incr supply_vias "$bottom-$top pin stack"
        } else {
          dict incr supply_vias "$bottom-$top other"
          note_outside $net via $bottom-$top $x $y
        }
      } else {
        set layer [[$box getTechLayer] getName]
        set shape [$box getWireShapeType]
        dict incr supply_shapes "$layer $shape"
        if {$shape eq "FOLLOWPIN" ? $layer ne $rail_layer : $layer ni $grid_layers} {
          note_outside $net "[string tolower $shape] wire" $layer $x $y
        }
      }
    }
  }
}
if {$supply_total == 0} {
  give_up "no supply wires in $odb_file"
}

# REPORT
set report [open $out_dir/route_layers.txt w]
puts $report "Database $odb_file"
puts $report "$routed_nets routed signal and clock nets, [llength $supply_nets] supply nets"
puts $report ""
puts $report "Signal and clock wires"
puts $report [format "  %-12s %10s %14s" Layer Segments "Length (um)"]
foreach layer [lsort -unique [concat $signal_layers [dict keys $signal_segments]]] {
  set segments [expr {[dict exists $signal_segments $layer] ? [dict get $signal_segments $layer] : 0}]
  set length [expr {[dict exists $signal_length $layer] ? [dict get $signal_length $layer] : 0}]
  puts $report [format "  %-12s %10d %14.1f" $layer $segments [expr {double($length) / $dbu}]]
}
puts $report [format "  %-22s %10s" Via Count]
foreach pair [lsort [dict keys $signal_vias]] {
  puts $report [format "  %-22s %10d" $pair [dict get $signal_vias $pair]]
}
puts $report ""
puts $report "Supply wires"
puts $report [format "  %-22s %10s" "Layer and shape" Count]
foreach key [lsort [dict keys $supply_shapes]] {
  puts $report [format "  %-22s %10d" $key [dict get $supply_shapes $key]]
}
puts $report [format "  %-30s %10s" Via Count]
foreach key [lsort [dict keys $supply_vias]] {
  puts $report [format "  %-30s %10d" $key [dict get $supply_vias $key]]
}
puts $report ""
puts $report "Wires and vias outside the allowed layers: [llength $outside]"
foreach line [lrange $outside 0 99] {
  puts $report "  $line"
}
close $report
set report [open $out_dir/route_layers.txt]
puts [read $report]
close $report

if {[llength $outside] > 0} {
  puts "ROUTE_LAYERS: FAIL (wires or vias outside the allowed layers: [llength $outside])"
  exit 1
}
puts "ROUTE_LAYERS: PASS"
