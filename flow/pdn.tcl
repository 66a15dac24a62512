source $::env(FLOW_DIR)/common.tcl
open_stage 2_2_scan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RING
# VSS is the inner ring and VDD the outer one. The west and east sides are on TopMetal1,
# the north and south sides on TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) -core_offsets $::env(RING_CORE_OFFSET) \
  -starts_with GROUND

# CORE GRID
# TopMetal1 straps run north and TopMetal2 straps east. The Metal1 rails join TopMetal1
# through via stacks. pdngen keeps every shape out of the keep-out, whose obstructions
# cover all layers.
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset [expr {$::env(STRAP_PITCH) / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset [expr {$::env(STRAP_PITCH) / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins run north on Metal4, so Metal5 straps cross them over each macro
# and join TopMetal1 above. Metal5 is left to signals everywhere else.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $::env(SRAM_MACROS) -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) -pitch $::env(SRAM_STRAP_PITCH) \
  -spacing [expr {$::env(SRAM_STRAP_PITCH) / 2.0 - $::env(SRAM_STRAP_WIDTH)}] -offset 2
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# PAD LINKS
# Each core supply pad gets one strap as wide as its supply pin, from the pin on the
# core side of the pad to its own ring. pdngen's own pad connection joins every I/O
# cell's rail instead and misses the north and south sides, so the straps are drawn
# here. A VDD strap lands on the TopMetal2 pin of sg13g2_IOPadVdd. A VSS strap lands
# on the rail of sg13g2_IOPadVss, on Metal5 where it passes under the TopMetal1 VDD
# ring and on TopMetal1 where it passes under the TopMetal2 one.
proc pad_side {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set gaps [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

# Edge of a ring side that faces the core, from the ring settings: VSS lies next to
# the core and VDD outside it.
proc ring_edge {net_name side} {
  set core [[ord::get_db_block] getCoreArea]
  set gap $::env(RING_CORE_OFFSET)
  if {$net_name eq "VDD"} {
    set gap [expr {$gap + $::env(RING_WIDTH) + $::env(RING_SPACING)}]
  }
  set gap [expr {round($gap * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  switch $side {
    west {return [expr {[$core xMin] - $gap}]}
    east {return [expr {[$core xMax] + $gap}]}
    south {return [expr {[$core yMin] - $gap}]}
    north {return [expr {[$core yMax] + $gap}]}
  }
}

proc pin_box {inst pin_name layer_name side} {
  set best {}
  foreach shape [[$inst findITerm $pin_name] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] ne $layer_name} {
      continue
    }
    set depth [dict get {west xMax east xMin south yMax north yMin} $side]
    set score [expr {$side in {west south} ? [$rect $depth] : -[$rect $depth]}]
    if {$best eq "" || $score > [lindex $best 0]} {
      set best [list $score $rect]
    }
  }
  return [lindex $best 1]
}

# Pieces of a strap that keep clear of the other net's shapes on its layer, such as the
# ends of the core straps that reach the outer ring.
proc compare_width {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set first_area [expr {wide($ax1 - $ax0) * ($ay1 - $ay0)}]
  set second_area [expr {wide($bx1 - $bx0) * ($by1 - $by0)}]
  return [expr {$first_area < $second_area ? -1 : ($first_area > $second_area ? 1 : 0)}]
}

proc clear_pieces {strap layer_name other_net axis} {
  lassign $strap x0 y0 x1 y1
  set margin [expr {round(3.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set pieces [expr {$axis eq "x" ? [list [list $x0 $x1]] : [list [list $y0 $y1]]}]
  foreach swire [$other_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box xMin] >= $x1 + $margin || [$box xMax] <= $x0 - $margin || [$box yMin] >= $y1 + $margin || [$box yMax] <= $y0 - $margin} {
        continue
      }
      set low [expr {($axis eq "x" ? [$box xMin] : [$box yMin]) - $margin}]
      set high [expr {($axis eq "x" ? [$box xMax] : [$box yMax]) + $margin}]
      set kept {}
      foreach piece $pieces {
        lassign $piece start end
        if {$low > $start} {
          lappend kept [list $start [expr {min($end, $low)}]]
        }
        if {$high < $end} {
          lappend kept [list [expr {max($start, $high)}] $end]
        }
      }
      set pieces $kept
    }
  }
  set minimum [expr {round(10.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set rects {}
  foreach piece $pieces {
    lassign $piece start end
    if {$end - $start < $minimum} {
      continue
    }
    lappend rects [expr {$axis eq "x" ? [list $start $y0 $end $y1] : [list $x0 $start $x1 $end]}]
  }
  return $rects
}

# The kit wants a slit in any Metal5 or top-metal line wider than 30 um, so a strap is
# drawn as parallel lines of at most that width, 5 um apart.
proc width_slices {strap axis} {
  lassign $strap x0 y0 x1 y1
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set widest [expr {round($::env(PAD_LINK_MAX_WIDTH) * $dbu)}]
  set gap [expr {round($::env(PAD_LINK_GAP) * $dbu)}]
  lassign [expr {$axis eq "y" ? [list $y0 $y1] : [list $x0 $x1]}] low high
  set count [expr {int(ceil(double($high - $low + $gap) / ($widest + $gap)))}]
  set width [expr {(($high - $low - ($count - 1) * $gap) / $count / 10) * 10}]
  set slices {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$low + $index * ($width + $gap)}]
    set end [expr {$start + $width}]
    lappend slices [expr {$axis eq "y" ? [list $x0 $start $x1 $end] : [list $start $y0 $end $y1]}]
  }
  return $slices
}

set link_layers [dict create \
  VDD {west TopMetal2 east TopMetal2 north TopMetal2 south TopMetal2} \
  VSS {west Metal5 east Metal5 north TopMetal1 south TopMetal1}]
set rail_inset [expr {round(5.0 * [$tech getDbUnitsPerMicron])}]
set sources {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set net [$block findNet $net_name]
  set side [pad_side $inst]
  set layer_name [dict get $link_layers $net_name $side]
  set pin [pin_box $inst [string tolower $net_name] $layer_name $side]
  set ring [ring_edge $net_name $side]
  set pad [$inst getBBox]
  if {$side in {west east}} {
    set y0 [expr {max([$pin yMin], [$pad yMin] + $rail_inset)}]
    set y1 [expr {min([$pin yMax], [$pad yMax] - $rail_inset)}]
    if {$side eq "west"} {
      set strap [list [$pin xMin] $y0 $ring $y1]
    } else {
      set strap [list $ring $y0 [$pin xMax] $y1]
    }
    set source_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set source_y [expr {($y0 + $y1) / 2}]
  } else {
    set x0 [expr {max([$pin xMin], [$pad xMin] + $rail_inset)}]
    set x1 [expr {min([$pin xMax], [$pad xMax] - $rail_inset)}]
    if {$side eq "south"} {
      set strap [list $x0 [$pin yMin] $x1 $ring]
    } else {
      set strap [list $x0 $ring $x1 [$pin yMax]]
    }
    set source_x [expr {($x0 + $x1) / 2}]
    set source_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set other_net [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set pieces {}
  foreach slice [width_slices $strap [expr {$side in {west east} ? "y" : "x"}]] {
    lappend pieces {*}[clear_pieces $slice $layer_name $other_net [expr {$side in {west east} ? "y" : "x"}]]
  }
  if {[llength $pieces] == 0} {
    error "no room for the strap of [$inst getName]"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach piece $pieces {
    odb::dbSBox_create $swire [$tech findLayer $layer_name] {*}$piece STRIPE
    puts [format "Pad link %-22s %-4s %-5s %-9s %s" [$inst getName] $net_name $side $layer_name \
      [lmap value $piece {format %.2f [microns $value]}]]
  }
  lassign [lindex [lsort -command compare_width $pieces] end] x0 y0 x1 y1
  if {$side in {west east}} {
    set source_y [expr {($y0 + $y1) / 2}]
  } else {
    set source_x [expr {($x0 + $x1) / 2}]
  }
  lappend sources [format {%s ["%s", %.2f, %.2f]} $net_name $layer_name [microns $source_x] [microns $source_y]]
}

# PAD LINK VIAS
# A second pass with only the drawn shapes adds the vias where the straps cross their
# own ring. The straps are drawn after the first pass, because pdngen cuts its ring
# around any shape that is already there.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_links -existing
add_pdn_connect -grid pad_links -layers {Metal5 TopMetal1}
add_pdn_connect -grid pad_links -layers {TopMetal1 TopMetal2}
pdngen

# The pass with only the drawn shapes also takes the pins of the pads and bond pads on
# the supply nets as its own, and puts its via arrays over them on a grid of its own. In
# the GDS these overlap the pads' own TopVia1 and TopVia2 arrays, and the merged cuts
# break the kit's TopVia1 and TopVia2 width and space rules (TV1.a, TV1.b, TV2.a). The
# pads join their supply rails inside, and the straps land on a pad pin on the strap's own
# layer, so every via outside the ring's outer edge goes.
set ring_box [list [ring_edge VDD west] [ring_edge VDD south] [ring_edge VDD east] [ring_edge VDD north]]
set ring_gap [expr {round($::env(RING_WIDTH) * [$tech getDbUnitsPerMicron])}]
lassign $ring_box ring_x0 ring_y0 ring_x1 ring_y1
set ring_x0 [expr {$ring_x0 - $ring_gap}]
set ring_y0 [expr {$ring_y0 - $ring_gap}]
set ring_x1 [expr {$ring_x1 + $ring_gap}]
set ring_y1 [expr {$ring_y1 + $ring_gap}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      if {[$box xMin] >= $ring_x0 && [$box xMax] <= $ring_x1 && [$box yMin] >= $ring_y0 && [$box yMax] <= $ring_y1} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "Via arrays removed outside the ring: $removed"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] && [[$inst getMaster] getType] ne "COVER"} {
    continue
  }
  set pad [$inst getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box xMax] > [$pad xMin] && [$box xMin] < [$pad xMax] && [$box yMax] > [$pad yMin] && [$box yMin] < [$pad yMax]} {
          error "via array of $net_name over [$inst getName]"
        }
      }
    }
  }
}

# CHECKS
# Cells are not placed yet, so only the grid itself is checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "Supply sources at the pads, for the sign-off configuration:"
foreach source [lsort $sources] {
  puts "  $source"
}

save_stage 2_3_pdn
