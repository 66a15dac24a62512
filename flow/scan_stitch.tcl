set block [ord::get_db_block]
set db [ord::get_db]

# NETS AND PINS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Net on the core side of the pad that serves a top-level port.
proc pad_core_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
      set inner [signal_pins $pad [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]]
      foreach pin $inner {
        if {[$pin getNet] ne "NULL"} {
          return [$pin getNet]
        }
      }
    }
  }
  error "scan: port $port reaches no pad"
}

# Clock tree root of a register: the pad or clock multiplexer where its clock starts,
# followed back through clock gates and single-input cells.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set clock_pin [$cell findITerm CLK]
    set inputs [signal_pins $cell in]
    if {[[$cell getMaster] isPad]} {
      return [$cell getName]
    } elseif {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$cell getName]
    }
  }
}

# Clock gate in front of a register, followed back through buffers and inverters. A register
# clocked straight from its domain's root has none.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set inputs [signal_pins $cell in]
    if {[string match sg13g2_slgcp* [[$cell getMaster] getName]]} {
      return [$cell getName]
    } elseif {[[$cell getMaster] isPad] || [llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# A register whose output feeds the data input of exactly one other register, as the
# first stage of a synchronizer does.
proc sole_follower {inst} {
  set outputs [signal_pins $inst out]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [[[lindex $outputs 0] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $::scan_domain [[$load getInst] getName]]} {
    return ""
  }
  return [[$load getInst] getName]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Position along a serpentine of horizontal stripes, from the south edge of the core.
proc serpentine_key {x y} {
  set stripe [expr {($y - $::scan_core_y0) / $::scan_stripe}]
  set along [expr {$stripe % 2 == 0 ? $x - $::scan_core_x0 : $::scan_core_x1 - $x}]
  return [expr {wide($stripe) * 100000000 + $along}]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc centre_key {names} {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [location [[ord::get_db_block] findInst $name]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $names]
  return [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Pieces of one domain in serpentine order, each a key and its flip-flops: an ungated
# flip-flop alone at its own position, and the flip-flops behind one clock gate together,
# in serpentine order, at their centre.
proc domain_pieces {members} {
  set block [ord::get_db_block]
  set gated [dict create]
  set pieces {}
  foreach name $members {
    set gate [dict get $::scan_gate $name]
    if {$gate ne ""} {
      dict lappend gated $gate $name
      continue
    }
    lappend pieces [list [serpentine_key {*}[location [$block findInst $name]]] [list $name]]
  }
  dict for {gate names} $gated {
    set keyed [lmap name $names {list [serpentine_key {*}[location [$block findInst $name]]] $name}]
    set keyed [lsort -integer -index 0 $keyed]
    lappend pieces [list [centre_key $names] [lmap entry $keyed {lindex $entry 1}]]
  }
  return [lsort -integer -index 0 $pieces]
}

# SCAN FLIP-FLOPS
set core [$block getCoreArea]
set ::scan_core_x0 [$core xMin]
set ::scan_core_x1 [$core xMax]
set ::scan_core_y0 [$core yMin]
set ::scan_stripe [expr {round($::env(SCAN_STRIPE) * [[ord::get_db_tech] getDbUnitsPerMicron])}]

set ::scan_domain [dict create]
set ::scan_gate [dict create]
set domain_members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan: [$inst getName] is already stitched"
  }
  set root [clock_root $inst]
  dict set ::scan_domain [$inst getName] $root
  dict set ::scan_gate [$inst getName] [clock_gate $inst]
  dict lappend domain_members $root [$inst getName]
}
set flop_count [dict size $::scan_domain]
if {$flop_count == 0} {
  error "scan: no scan flip-flops"
}
foreach {root members} $domain_members {
  set gates [lmap name $members {dict get $::scan_gate $name}]
  puts [format "Scan domain %-55s %6d flip-flops, %5d ungated, %4d clock gates" $root [llength $members] \
    [llength [lsearch -all -exact $gates ""]] [llength [lsearch -all -inline -not -exact [lsort -unique $gates] ""]]]
}

set follower [dict create]
set leader [dict create]
dict for {name root} $::scan_domain {
  set next [sole_follower [$block findInst $name]]
  if {$next ne "" && [dict get $::scan_domain $next] eq $root} {
    dict set follower $name $next
    dict set leader $next $name
  }
}

# ORDER
# The largest domain runs along the serpentine. Every other domain is kept in one piece
# and goes in where its centre falls on that serpentine, so that each costs at most two
# lockup latches. Within a domain the flip-flops behind one clock gate are kept together
# in the same way, because gated trees arrive up to about 1 ns apart after the tree. In
# release 1.1, 919 of the 3,564 shift paths from one gate to another took hold cells before
# routing, against 9 of the 4,346 within one gate. Pieces of one domain share a clock, so no
# lockup latch goes between them.
set main_domain ""
dict for {root members} $domain_members {
  if {$main_domain eq "" || [llength $members] > [llength [dict get $domain_members $main_domain]]} {
    set main_domain $root
  }
}

set items {}
dict for {root members} $domain_members {
  set pieces [domain_pieces $members]
  if {$root eq $main_domain} {
    lappend items {*}$pieces
  } else {
    lappend items [list [centre_key $members] [concat {*}[lmap piece $pieces {lindex $piece 1}]]]
  }
}
# A piece runs backwards where that shortens the wires to its neighbours on the serpentine.
set items [lsort -integer -index 0 $items]
set order {}
for {set index 0} {$index < [llength $items]} {incr index} {
  set names [lindex $items $index 1]
  set next [lindex $items [expr {$index + 1}] 1 0]
  if {[llength $names] > 1 && [llength $order] > 0 && $next ne ""} {
    set previous [location [$block findInst [lindex $order end]]]
    set first [location [$block findInst [lindex $names 0]]]
    set last [location [$block findInst [lindex $names end]]]
    set following [location [$block findInst $next]]
    if {[distance $previous $last] + [distance $first $following] <
        [distance $previous $first] + [distance $last $following]} {
      set names [lreverse $names]
    }
  }
  lappend order {*}$names
}

# SCAN PORTS
# Chains take their scan inputs from the host data pads, south to north, so that each
# band of the serpentine starts near its own pad.
set chain_count $::env(SCAN_CHAINS)
set inputs {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
  set net [pad_core_net "hi_data\[$bit\]"]
  set pad_y 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad_location [location [$iterm getInst]]
      set pad_y [lindex $pad_location 1]
    }
  }
  lappend inputs [list $pad_y $bit $net $pad_location]
}
set inputs [lsort -integer -index 0 $inputs]
set scan_enable [pad_core_net scan_en]

# Each chain ends on the test-mode multiplexer in front of its ho_data pad, whose A1 input
# is tied low until now.
proc scan_out_mux {bit} {
  set net [pad_core_net "ho_data\[$bit\]"]
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getInst] findITerm A1] eq "NULL"} {
    error "scan: ho_data\[$bit\] is not driven by a test-mode multiplexer"
  }
  return [$driver getInst]
}

# CHAINS
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set length [expr {$base + ($index < $extra ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  lassign [lindex $inputs $index] pad_y bit scan_in pad_location
  set mux [scan_out_mux $bit]

  # Run the chain in whichever direction shortens the wires to its pad and multiplexer.
  set head [location [$block findInst [lindex $members 0]]]
  set tail [location [$block findInst [lindex $members end]]]
  set forward [expr {[distance $pad_location $head] + [distance $tail [location $mux]]}]
  set backward [expr {[distance $pad_location $tail] + [distance $head [location $mux]]}]
  if {$backward < $forward} {
    set members [lreverse $members]
  }

  # A synchronizer's first stage is followed by its own second stage. A later stage met first
  # waits for its first stage, since a reversed piece can bring it ahead.
  set in_chain [dict create]
  foreach name $members {
    dict set in_chain $name 1
  }
  set placed [dict create]
  set ordered {}
  foreach name $members {
    if {[dict exists $leader $name] && [dict exists $in_chain [dict get $leader $name]] &&
        ![dict exists $placed [dict get $leader $name]]} {
      continue
    }
    while {$name ne "" && ![dict exists $placed $name]} {
      lappend ordered $name
      dict set placed $name 1
      set name [expr {[dict exists $follower $name] ? [dict get $follower $name] : ""}]
      if {$name ne "" && ![dict exists $in_chain $name]} {
        set name ""
      }
    }
  }

  # No chain ends on a register that feeds only another register, such as a synchronizer's
  # first stage: the nearest register of the same domain that does not is moved to the end.
  set last [lindex $ordered end]
  if {[dict exists $follower $last]} {
    set root [dict get $::scan_domain $last]
    for {set position [expr {[llength $ordered] - 2}]} {$position >= 0} {incr position -1} {
      set candidate [lindex $ordered $position]
      if {![dict exists $follower $candidate] && [dict get $::scan_domain $candidate] eq $root} {
        set ordered [lreplace $ordered $position $position]
        lappend ordered $candidate
        break
      }
    }
    if {[dict exists $follower [lindex $ordered end]]} {
      error "scan: chain $bit can only end on [lindex $ordered end], which feeds only [dict get $follower [lindex $ordered end]]"
    }
  }
  lappend chains [list $bit $scan_in $mux $ordered]
}

# STITCHING
set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_port [lindex $::env(TIEHI_CELL_AND_PORT) 1]
set lockup_count 0
set report {}
foreach chain $chains {
  lassign $chain bit scan_in mux members
  set source $scan_in
  set previous ""
  set lockups 0
  foreach name $members {
    set inst [$block findInst $name]

    # Where the chain changes clock tree, a latch that is open while the launching clock is
    # low holds the bit for half a cycle, so that skew between the trees cannot race it.
    if {$previous ne "" && [dict get $::scan_domain $previous] ne [dict get $::scan_domain $name]} {
      set launch [$block findInst $previous]
      set latch_name "scan_lockup_$lockup_count"
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set tie [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
      set tie_net [odb::dbNet_create $block "${latch_name}_reset_b"]
      set latch_out [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      [$tie findITerm $tie_port] connect $tie_net
      [$latch findITerm Q] connect $latch_out
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[location $launch]
        $cell setPlacementStatus PLACED
      }
      set source $latch_out
      incr lockup_count
      incr lockups
    }

    [$inst findITerm SCD] connect $source
    [$inst findITerm SCE] connect $scan_enable
    set q [lindex [signal_pins $inst out] 0]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_$name"]
    }
    set source [$q getNet]
    set previous $name
  }

  # Replace the tie on the multiplexer's scan input by the end of the chain.
  set a1 [$mux findITerm A1]
  set old_net [$a1 getNet]
  $a1 disconnect
  if {$old_net ne "NULL"} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set driver [net_driver $old_net]
    if {$loads == 0 && $driver ne "" && [[[$driver getInst] getMaster] getName] eq [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
  $a1 connect $source

  lappend report [list $bit "hi_data\[$bit\]" "ho_data\[$bit\]" [llength $members] $lockups [lindex $members 0] [lindex $members end]]
  puts [format "Scan chain %d: %d flip-flops, %d lockup latches, hi_data\[%d\] to ho_data\[%d\]" \
    $bit [llength $members] $lockups $bit $bit]
}
puts "Scan stitching: $flop_count flip-flops in $chain_count chains, $lockup_count lockup latches"

# CHAIN REPORT
# One line a chain for the scan shift simulation, and the full order beside it. Names are
# written as the netlist spells them, without the database's escapes.
set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $file "chain\tscan_in\tscan_out\tlength\tlockup_latches\tfirst\tlast"
foreach line [lsort -integer -index 0 $report] {
  puts $file [string map {\\ ""} [join $line "\t"]]
}
close $file
set file [open $::env(RESULTS_DIR)/scan_order.tsv w]
puts $file "chain\tposition\tinstance"
foreach chain [lsort -integer -index 0 $chains] {
  set position 0
  foreach name [lindex $chain 3] {
    puts $file "[lindex $chain 0]\t$position\t[string map {\\ ""} $name]"
    incr position
  }
}
close $file
