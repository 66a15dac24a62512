# Writes the outlines that scripts/readme_picture.py draws as the README's layout picture.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(PICTURE_GEOMETRY) w]

proc put_box {file kind box {name ""}} {
  set dbu $::dbu
  puts $file [format "%s %.3f %.3f %.3f %.3f %s" $kind [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $name]
}

# OUTLINES
put_box $file die [$block getDieArea]
put_box $file core [$block getCoreArea]

# The keep-out is the one hard placement blockage; the soft ones only thin the cells near macros.
set keepouts 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    put_box $file keepout [$blockage getBBox]
    incr keepouts
  }
}
if {$keepouts != 1} {
  close $file
  error "expected one hard placement blockage, found $keepouts"
}

# INSTANCES
# Macros are labelled by their wrapper (u_core.u_ring0.u_macro is shown as u_ring0).
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set path [split [$inst getName] ./]
    set name [expr {[llength $path] > 1 ? [lindex $path end-1] : [lindex $path end]}]
    put_box $file macro [$inst getBBox] $name
    incr macros
  } elseif {$type eq "COVER"} {
    put_box $file bondpad [$inst getBBox]
  } elseif {[string match PAD* $type]} {
    put_box $file pad [$inst getBBox]
  } elseif {$type eq "CORE" || $type eq "CORE_ANTENNACELL"} {
    put_box $file cell [$inst getBBox]
  }
}
if {$macros == 0} {
  close $file
  error "no macro in [$block getName]"
}

# POWER STRAPS
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {Metal5 TopMetal1 TopMetal2}} {
        put_box $file strap $wire $layer
      }
    }
  }
}
close $file
puts "wrote $::env(PICTURE_GEOMETRY): $macros macros"
