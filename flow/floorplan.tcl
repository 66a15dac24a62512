source $::env(FLOW_DIR)/common.tcl
open_stage 1_synth
set block [ord::get_db_block]

# NETLIST CLEAN-UP
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# DIE AND CORE
# The pad ring takes the seal ring, the bond pads and the I/O cells, and the core ring
# sits between the pads and the core.
set pad_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set core_margin [expr {$pad_depth + $::env(CORE_RING_SPACE)}]
set die_side [expr {$::env(CORE_SIDE) + 2 * $core_margin}]
set core_top [expr {$die_side - $core_margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin $core_top $core_top]
source $::env(MAKE_TRACKS)
puts "Die $die_side x $die_side um, core box $core_margin to $core_top um"

# SUPPLY NETS
# Set up before the pad ring, so that the abutted pad rails join these nets.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]

# Pads are spread evenly between the corner cells, each centred on its own pitch and
# snapped to the 1 um filler grid.
source $::env(PAD_ORDER_TCL)
set row_start [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach {side row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
  set pitch [expr {double($row_length) / [llength $pad_order($side)]}]
  set index 0
  foreach pad $pad_order($side) {
    set offset [expr {round($row_start + ($index + 0.5) * $pitch - $::env(IO_WIDTH) / 2.0)}]
    place_pad -row $row -location $offset $pad
    incr index
  }
}
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

# The reserved pads stay unbonded until the monitor is added. Their bond pads go, since a
# bond pad touching a pad pin that has no net reads as a short in LVS, and a net of the
# layout alone turns the analog pad's model into a loop in every gate-level simulation.
foreach pad [$block getInsts] {
  if {[string match u_pad_reserved_* [$pad getName]]} {
    set bond [$block findInst IO_BOND_[$pad getName]]
    if {$bond eq "NULL"} {
      error "no bond pad beside [$pad getName]"
    }
    odb::dbInst_destroy $bond
  }
}
remove_io_rows

# SRAM MACROS
# Each macro is found by its master and by the wrapper instance name in its path, so
# the placement follows the RTL hierarchy wherever the wrapper ends up.
proc find_sram {name master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*.$name.*u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "SRAM $name ($master): expected one instance, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_sram {name master x y orientation} {
  set inst [find_sram $name $master]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-8s %-32s %-3s at %9.3f %9.3f" $name $master $orientation \
    [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [microns [$cell getWidth]] [microns [$cell getHeight]]]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set halo $::env(MACRO_HALO)
set keepout_x1 [expr {$core_x0 + $::env(KEEPOUT_SIDE)}]
set keepout_y1 [expr {$core_y0 + $::env(KEEPOUT_SIDE)}]

set ram64 RM_IHPSG13_1P_256x64_c2_bm_bist
set ram48 RM_IHPSG13_1P_256x48_c2_bm_bist
set ram2p RM_IHPSG13_2P_256x32_c2_bm_bist
lassign [master_size $ram64] w64 h64
lassign [master_size $ram48] w48 h48
lassign [master_size $ram2p] w2p h2p

# West column, from the keep-out up to the north edge. u_nc0 and u_ring0 face each
# other across the beam-0 band, and u_ring0 sits back to back with u_cand.
set nc0_y [expr {$keepout_y1 + $halo}]
set ring0_y [expr {$nc0_y + $h64 + $::env(BEAM0_BAND)}]
set cand_y [expr {$ring0_y + $h64 + $::env(MACRO_BACK_GAP)}]
place_sram u_nc0 $ram64 $core_x0 $nc0_y MX
place_sram u_ring0 $ram64 $core_x0 $ring0_y R0
place_sram u_cand $ram48 $core_x0 $cand_y MX
place_sram u_ring1 $ram64 $core_x0 [expr {$core_y1 - $h64}] R0

# North edge, east corner
place_sram u_nc1 $ram64 [expr {$core_x1 - $w64}] [expr {$core_y1 - $h64}] R0

# South edge: u_surv beside the keep-out, u_rfifo in the east corner
place_sram u_surv $ram64 [expr {$keepout_x1 + $halo}] $core_y0 MX
place_sram u_rfifo $ram2p [expr {$core_x1 - $w2p}] $core_y0 MX

# East column above u_rfifo: host link band, then the two symbol buffers facing each
# other across the symbol write band.
set sym0_y [expr {$core_y0 + $h2p + $::env(HOST_BAND)}]
set sym1_y [expr {$sym0_y + $h64 + $::env(SYMBOL_BAND)}]
place_sram u_sym0 $ram64 [expr {$core_x1 - $w64}] $sym0_y MX
place_sram u_sym1 $ram64 [expr {$core_x1 - $w64}] $sym1_y R0

# KEEP-OUT
# Held empty on every layer for the process and temperature monitor.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout [list [$core xMin] [$core yMin] [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]
set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# CHANNEL BLOCKAGES
# Narrow gaps between macros of one row or column get a soft blockage, so that global
# placement leaves them to buffers and routing.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
lappend macros [$blockage getBBox]
set limit [expr {round($::env(SOFT_GAP_LIMIT) * $dbu)}]
foreach first $macros {
  foreach second $macros {
    if {[$first xMax] <= [$second xMin] && [$second xMin] - [$first xMax] < $limit} {
      set y0 [expr {max([$first yMin], [$second yMin])}]
      set y1 [expr {min([$first yMax], [$second yMax])}]
      if {$y1 > $y0} {
        [odb::dbBlockage_create $block [$first xMax] $y0 [$second xMin] $y1] setSoft
      }
    }
    if {[$first yMax] <= [$second yMin] && [$second yMin] - [$first yMax] < $limit} {
      set x0 [expr {max([$first xMin], [$second xMin])}]
      set x1 [expr {min([$first xMax], [$second xMax])}]
      if {$x1 > $x0} {
        [odb::dbBlockage_create $block $x0 [$first yMax] $x1 [$second yMin]] setSoft
      }
    }
  }
}

# ROWS
# Rows are cut under the macros and their halos, and under the keep-out.
cut_rows -halo_width_x $halo -halo_width_y $halo

# cut_rows ignores placement blockages, and the Metal1 rails follow the rows, so rows
# that reach into the keep-out, or end within 1 um above it, are shortened to start east
# of it. The cells' wells and implants reach 0.24 um past their outlines.
lassign $keepout keepout_xmin keepout_ymin keepout_xmax keepout_ymax
set keepout_xmax [expr {$keepout_xmax + round(1.0 * $dbu)}]
set keepout_ymax [expr {$keepout_ymax + round(1.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_ymax || [$box yMax] <= $keepout_ymin || [$box xMin] >= $keepout_xmax} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {[$box xMin] + int(ceil(double($keepout_xmax - [$box xMin]) / $site_width)) * $site_width}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orientation [$row getOrient]
  set row_y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $row_y $orientation HORIZONTAL $sites $site_width
  }
}
global_connect

save_stage 2_1_floorplan
