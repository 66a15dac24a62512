# CLOCK NETS
# Every net from a clock pad down to the register, latch and SRAM clock pins is found by
# walking down from the pad through the tree's buffers, gates and multiplexers. Antenna
# diodes are no load of a net here.

# Output pins that a clock entering this pin reaches through a combinational arc, such as
# a buffer's, a clock gate's or a multiplexer's. Registers, latches and SRAMs end the walk.
proc clock_outputs {master pin} {
  set key "$master/$pin"
  if {![dict exists $::clock_arcs $key]} {
    set outputs {}
    set cell [sta::find_liberty_cell $master]
    if {$cell ni {"" NULL}} {
      foreach arcs [$cell timing_arc_sets] {
        if {[[$arcs from] name] eq $pin && [$arcs role] eq "combinational"} {
          lappend outputs [[$arcs to] name]
        }
      }
    }
    dict set ::clock_arcs $key $outputs
  }
  return [dict get $::clock_arcs $key]
}

# Clock net name to its load pins
proc clock_net_loads {} {
  set ::clock_arcs [dict create]
  set block [ord::get_db_block]
  set frontier {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm eq "NULL"} {
        error "clock [get_name $clock] has no source port in the database"
      }
      foreach iterm [[$bterm getNet] getITerms] {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend frontier [$pin getNet]
          }
        }
      }
    }
  }

  set clock_nets [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {[$master getName] eq $::env(DIODE_CELL)} {
        continue
      }
      lappend loads $iterm
      foreach output [clock_outputs [$master getName] [[$iterm getMTerm] getName]] {
        set pin [$cell findITerm $output]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          lappend frontier [$pin getNet]
        }
      }
    }
    dict set clock_nets [$net getName] $loads
  }
  return $clock_nets
}

# CLOCK NET FANOUT
# No clock net may drive more than MAX_FANOUT inputs.
proc check_clock_fanout {} {
  set over {}
  set widest 0
  set clock_nets [clock_net_loads]
  dict for {name loads} $clock_nets {
    set widest [expr {max($widest, [llength $loads])}]
    if {[llength $loads] > $::env(MAX_FANOUT)} {
      lappend over "$name ([llength $loads])"
    }
  }
  puts "Clock nets: [dict size $clock_nets], largest fanout $widest, limit $::env(MAX_FANOUT)"
  if {[llength $over] > 0} {
    error "[llength $over] clock nets over the fanout limit: [join [lrange $over 0 9] {, }]"
  }
}
