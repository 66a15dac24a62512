# Clock edits of the ECO stage, on sign-off's extraction of the routed database: clock-path slew
# repair and useful skew. Each edit adds buffers only, named after the ECO round (ECO_NAME), so
# that the stage can write them as a patch for its scan-test session.

# SETTINGS
# ECO_CLOCK_SLEW_TARGET: clock nets are repaired to it at slow, between the tree stage's target
# (CLOCK_SLEW_TARGET, on placement parasitics) and the specification's limit of 0.23 ns.
# ECO_GATE_BUFFER: the buffer beside a clock gate, multiplexer or pad. On the trial on the
# seventh pass's base a sg13g2_buf_16 there (16 fF) left 0.225 ns at slow on the short net from a
# sg13g2_slgcp_1; a sg13g2_buf_8 has half its input capacitance.
# ECO_SKEW_*: the useful-skew buffer, the setup slack aimed for, the slack kept on the paths
# that a delayed register launches and on its own hold, the delay of one buffer at slow as
# the trial on the seventh pass's base read it (three rounds of one sg13g2_buf_2 gained 0.27 ns),
# the most buffers a round adds to one register, and the number of rounds.
# ECO_DETOUR_*: the repeater on a clock net that detours round a macro row, and the shortest
# routed path to a slow load (um) that gets one; empty, as in the first two rounds, for none.
# ECO_SINK_*: register clock pins over ECO_SINK_SLEW_TARGET at slow get a buffer of their own
# beside them, which adds about ECO_SINK_DELAY to that register's clock. The specification's bar
# is 150 ps at typical; on the eighth pass's first sign-off the host side's leaf pins read 0.157 ns
# at typical and 0.199 ns at slow.
foreach {name value} {
  ECO_SINK_SLEW_TARGET 0.17
  ECO_SINK_BUFFER sg13g2_buf_4
  ECO_SINK_DELAY 0.15
  ECO_SINK_HOLD_ROOM 1.0
  ECO_CLOCK_SLEW_TARGET 0.2
  ECO_GATE_BUFFER sg13g2_buf_8
  ECO_WEAK_CLOCK_BUFFERS {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
  ECO_SKEW_BUFFER sg13g2_buf_2
  ECO_SKEW_TARGET 0.2
  ECO_SKEW_KEEP 0.2
  ECO_SKEW_STEP 0.09
  ECO_SKEW_MAX_BUFFERS 5
  ECO_SKEW_ROUNDS 2
  ECO_DETOUR_BUFFER sg13g2_buf_16
  ECO_DETOUR_LENGTH ""
} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

proc eco_is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ni {"" NULL} && [$cell is_buffer]}]
}

proc eco_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new buffer of MASTER at (x, y) in the core, between NET and the input pins LOADS
proc eco_hang {net loads master x y kind} {

  set block [ord::get_db_block]
  set index [incr ::eco_clock_index]
  set name "${::eco_name}_${kind}_buf_$index"
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block "${::eco_name}_${kind}_net_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
set ::eco_clock_index 0

# CLOCK-PATH SLEW
# Clock nets whose worst input pin is over TARGET (slew_max: the slowest corner loaded), by name
proc slow_clock_nets {target} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  return $nets
}

# A net behind a clock gate, multiplexer or pad gets a buffer beside its driver, which then
# drives the long wire. The buffer takes the driver's net, so that the net keeps its extracted
# wire, and the driver gets a short new net. A net behind a buffer gets a repeater where it
# detours round a macro row (DETOURS, below). Otherwise a weak copy that the tree stage's slew
# repair made of a leaf buffer (ECO_WEAK_CLOCK_BUFFERS, named clock_slew_buf_*) is given the master
# of ECO_GATE_BUFFER, which adds no level: on the twelfth pass the tree stage's
# copy of a leaf's sg13g2_buf_4 drove four loads, the host clock's test multiplexer among them,
# over 1,036 um at 0.37 to 0.42 ns, which put the host side's registers over the port skew of
# scan test and four pins over the clock-path limit. Any other is left as it is: on the trial
# on the seventh pass's base, repeaters on such nets (each half of a net behind a copy of its
# driver, as the tree stage does) put levels into the trunk of the core_clk tree, for example
# half-way on the root net, and sign-off then read the decoder's gated registers 1.37 ns after
# the registers that they feed (setup -0.80 ns).
proc repair_clock_slew {name slew} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    puts [format "Clock net %s: %.3f ns, no driver or loads, left as it is" $name $slew]
    return
  }
  set cell [$driver getInst]
  lassign [eco_pin_centre $driver] dx dy
  if {![eco_is_buffer $cell]} {
    eco_driver_buffer $::env(ECO_GATE_BUFFER) "${::eco_name}_clock_buf_[incr ::eco_clock_index]" $dx $dy \
      [$cell getName] [[$driver getMTerm] getName] $name "${::eco_name}_clock_net_$::eco_clock_index"
    puts [format "Clock net %s: %.3f ns, %d loads behind a buffer beside %s" $name $slew [llength $loads] \
      [$cell getName]]
    return
  }
  if {[repair_detour $net $driver $loads $slew]} {
    return
  }
  set master [[$cell getMaster] getName]
  if {$master in $::env(ECO_WEAK_CLOCK_BUFFERS) && [string match clock_slew_buf_* [$cell getName]]} {
    eco_resize [$cell getName] $::env(ECO_GATE_BUFFER)
    puts [format "Clock net %s: %.3f ns, %s resized from %s to %s" $name $slew [$cell getName] $master \
      $::env(ECO_GATE_BUFFER)]
    return
  }
  puts [format "Clock net %s: %.3f ns, behind the buffer %s, left as it is" $name $slew [$cell getName]]
}

# DETOURS
# On the eighth pass every clock-tree pin over the limit at slow was the input of a buffer at the
# far end of a net that crosses a row of macros: an SRAM obstructs Metal1 to Metal4, so the
# router takes such a net round the end of the row, and clknet_2_2_0 of the core tree ran
# 1,500 um of wire between two buffers 300 um apart. The driver's output slew there was 0.08 to
# 0.12 ns and the far input's 0.24 to 0.31 ns: the wire, not the driver, makes it. Such a net
# gets a repeater (ECO_DETOUR_BUFFER, like the tree's own buffers) half-way along its routed
# path to the farthest slow load, which then drives every load whose path passes that point.
# Each half of the wire then carries about a quarter of its slew, and the repeater's delay takes
# the place of about as much wire delay. Nets whose routed path is shorter than
# ECO_DETOUR_LENGTH um are left to the other edits.

# The routed wire of NET as a graph: node coordinates and neighbours with their lengths (dbu).
# The router writes each wire as paths that meet where their points coincide, also half-way
# along another path's segment, and vias sit on a point: nodes are points by place, and each
# segment is cut at every point that lies on it.
proc wire_graph {net} {
  set nodes [dict create]
  set edges [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [dict create nodes $nodes edges $edges]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set segments {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || \
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      dict set nodes [join $point ,] $point
      if {$previous ne "" && $previous ne $point} {
        lappend segments [list {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on {}
    dict for {id point} $nodes {
      lassign $point x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1) && \
          ($x0 == $x1 || $y0 == $y1)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $id]
      }
    }
    set on [lsort -real -index 0 $on]
    for {set index 1} {$index < [llength $on]} {incr index} {
      lassign [lindex $on [expr {$index - 1}]] d0 a
      lassign [lindex $on $index] d1 b
      dict lappend edges $a [list $b [expr {$d1 - $d0}]]
      dict lappend edges $b [list $a [expr {$d1 - $d0}]]
    }
  }
  return [dict create nodes $nodes edges $edges]
}

# The node of GRAPH nearest the pin ITERM
proc wire_node {graph iterm} {
  lassign [eco_pin_centre $iterm] px py
  set best ""
  set best_distance 1e18
  dict for {id point} [dict get $graph nodes] {
    lassign $point x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $id
      set best_distance $distance
    }
  }
  return $best
}

# Shortest distances and predecessors from node SOURCE over GRAPH
proc wire_paths {graph source} {
  set distance [dict create $source 0]
  set before [dict create]
  set open [list $source]
  while {[llength $open] > 0} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}}} $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    if {![dict exists [dict get $graph edges] $node]} {
      continue
    }
    foreach edge [dict get [dict get $graph edges] $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set before $next $node
        lappend open $next
      }
    }
  }
  return [list $distance $before]
}

proc repair_detour {net driver loads slew} {
  if {$::env(ECO_DETOUR_LENGTH) eq ""} {
    return 0
  }
  set graph [wire_graph $net]
  if {[dict size [dict get $graph nodes]] == 0} {
    return 0
  }
  set source [wire_node $graph $driver]
  lassign [wire_paths $graph $source] distance before
  # The farthest load over the target, by routed length
  set far ""
  set far_length 0
  set load_nodes [dict create]
  foreach iterm $loads {
    set node [wire_node $graph $iterm]
    dict set load_nodes $iterm $node
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || [get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_TARGET) || \
        ![dict exists $distance $node]} {
      continue
    }
    if {[dict get $distance $node] > $far_length} {
      set far $iterm
      set far_length [dict get $distance $node]
    }
  }
  if {$far eq "" || $far_length < $::env(ECO_DETOUR_LENGTH) * 1000} {
    return 0
  }
  # The point half-way along the path to it, and the node just beyond that point
  set half [expr {$far_length / 2.0}]
  set node [dict get $load_nodes $far]
  while {[dict exists $before $node] && [dict get $distance [dict get $before $node]] >= $half} {
    set node [dict get $before $node]
  }
  set beyond $node
  lassign [dict get [dict get $graph nodes] $beyond] x1 y1
  if {[dict exists $before $beyond]} {
    set back [dict get $before $beyond]
    lassign [dict get [dict get $graph nodes] $back] x0 y0
    set span [expr {[dict get $distance $beyond] - [dict get $distance $back]}]
    set share [expr {$span > 0 ? ($half - [dict get $distance $back]) / $span : 0.0}]
    set x [expr {round($x0 + $share * ($x1 - $x0))}]
    set y [expr {round($y0 + $share * ($y1 - $y0))}]
  } else {
    set x $x1
    set y $y1
  }
  # Loads whose path runs through that node move behind the repeater.
  set moved {}
  dict for {iterm node} $load_nodes {
    while {$node ne $beyond && [dict exists $before $node]} {
      set node [dict get $before $node]
    }
    if {$node eq $beyond} {
      lappend moved $iterm
    }
  }
  set master [[ord::get_db] findMaster $::env(ECO_DETOUR_BUFFER)]
  set buffer [eco_hang $net $moved $master [expr {$x - [$master getWidth] / 2}] \
    [expr {$y - [$master getHeight] / 2}] detour]
  puts [format "Clock net %s: %.3f ns, %.0f um of routed wire to %s, a repeater at (%.1f, %.1f) um drives %d of %d loads" \
    [$net getName] $slew [expr {$far_length / 1000.0}] [[$far getInst] getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [llength $moved] [llength $loads]]
  return 1
}

# SINK SLEW
# A register clock pin whose slew is over the target sits at the far end of a long leaf net: on
# the eighth pass's first sign-off, u_cand.read_done (255 ps at typical) hung on a level-seven net
# of the core tree with 0.34 pF among four leaf buffers, and two of the decoder's and three of the
# host side's registers on the far ends of their leaf nets. Such a register gets a buffer of its
# own beside its clock pin, so that the long wire ends at the buffer's input, as long as the
# paths that it launches keep ECO_SKEW_KEEP ns beyond the buffer's delay, and either the hold of
# its data pin in function and in scan test keeps as much or the setup into that pin has
# ECO_SINK_HOLD_ROOM ns, so that hold buffers there cost no setup. On the first try with hold
# alone, five of the seven registers read 0.27 to 0.34 ns of hold and were left. Registers on a port path are isolated too, and
# listed: the specification's clock-pin bar fails them otherwise, and sign-off's port budgets
# judge the buffer's delay. Clock pins of buffers, clock gates and macros are left as they are.
proc data_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      return $pin
    }
  }
  return ""
}

proc isolate_slow_sinks {} {
  set master [[ord::get_db] findMaster $::env(ECO_SINK_BUFFER)]
  set keep [expr {$::env(ECO_SKEW_KEEP) + $::env(ECO_SINK_DELAY)}]
  set sinks {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(ECO_SINK_SLEW_TARGET)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [eco_is_buffer $inst] || [$inst findITerm Q] eq "NULL"} {
      continue
    }
    lappend sinks [list $pin $iterm $slew]
  }
  set isolated 0
  foreach sink $sinks {
    lassign $sink pin iterm slew
    set inst [$iterm getInst]
    set cell [get_cells -of_objects $pin]
    set launch [worst_slack -path_delay max -from $cell]
    set hold 1e9
    set setup 1e9
    set data [data_pin $cell]
    if {$data ne ""} {
      set hold [worst_slack -path_delay min -to $data]
      if {[dict exists $::test_hold [get_full_name $data]]} {
        set hold [expr {min($hold, [dict get $::test_hold [get_full_name $data]])}]
      }
      set setup [worst_slack -path_delay max -to $data]
    }
    if {$launch < $keep || ($hold < $keep && $setup < $::env(ECO_SINK_HOLD_ROOM))} {
      puts [format "  %s: %.3f ns, launch %.3f, hold %.3f, setup in %.3f ns, left as it is" [$inst getName] $slew \
        $launch $hold $setup]
      continue
    }
    set where [expr {$data ne "" && [touches_port $data $cell] ? ", on a port path" : ""}]
    lassign [$inst getLocation] x y
    eco_hang [$iterm getNet] [list $iterm] $master $x $y sink
    incr isolated
    puts [format "  %s: %.3f ns, launch %.3f, hold %.3f, setup in %.3f ns%s, behind a buffer of its own" \
      [$inst getName] $slew $launch $hold $setup $where]
  }
  puts "ECO: [llength $sinks] register clock pins over $::env(ECO_SINK_SLEW_TARGET) ns, $isolated behind a buffer"
  return $isolated
}

# USEFUL SKEW
# A register that captures a failing setup path has its clock delayed by a chain of buffers
# (ECO_SKEW_BUFFER, at the register), as long as the chain that the shortfall asks for, but no
# longer than the paths that the register launches and its own hold allow while keeping
# ECO_SKEW_KEEP ns of slack. Hold is asked of the failing data pin alone, in function and in
# scan test (as the scan-test session read it before the edits, less the delay added so far):
# the flow's constraints leave scan_en free, and the scan path into a register is held by the
# scan-test session, which repairs hold after these edits. Hold buffers that the scan-test
# session puts on a functional data pin cost that path its setup, which the trial on the
# seventh pass's base showed (190 buffers, 64 of them on data pins, took setup from -0.17 to
# -0.52 ns). Registers on a path to or from a port are left alone, since their
# clock arrival is held to the mean by the port budgets. A second round times the result again.
# The ECO's sizing, hold and scan-test hold repairs come after it.
proc register_clock_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getSigType] ne "CLOCK"} {
    return ""
  }
  return $clock
}

# A port path into the data pin PIN or out of CELL. The flow's constraints leave scan_en free,
# so the scan enable pins are not asked.
proc touches_port {pin cell} {
  return [expr {[worst_slack -path_delay max -from [all_inputs -no_clocks] -to $pin] < 1e8 || \
                [worst_slack -path_delay max -from $cell -to [all_outputs]] < 1e8}]
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc useful_skew {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_SKEW_BUFFER)]
  set keep $::env(ECO_SKEW_KEEP)
  set skewed [dict create]
  set skewed_delay [dict create]
  set port_registers [dict create]
  for {set round 1} {$round <= $::env(ECO_SKEW_ROUNDS)} {incr round} {
    # Endpoints first, since a later search frees the paths of an earlier one.
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint -slack_max $::env(ECO_SKEW_TARGET)] {
      lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
    }
    set moves {}
    foreach entry $endpoints {
      lassign $entry pin slack
      if {[get_pins -quiet $pin] eq ""} {
        continue
      }
      set clock [register_clock_pin $pin]
      if {$clock eq ""} {
        continue
      }
      set inst [$clock getInst]
      set name [$inst getName]
      if {[dict exists $port_registers $name] || [lsearch -exact [lmap move $moves {[lindex $move 0] getInst}] $inst] >= 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set launch [worst_slack -path_delay max -from $cell]
      set hold [worst_slack -path_delay min -to $pin]
      set pin_name [get_full_name $pin]
      if {[dict exists $::test_hold $pin_name]} {
        set added [expr {[dict exists $skewed_delay $name] ? [dict get $skewed_delay $name] : 0.0}]
        set hold [expr {min($hold, [dict get $::test_hold $pin_name] - $added)}]
      }
      set budget [expr {min($::env(ECO_SKEW_TARGET) - $slack, $launch - $keep, $hold - $keep)}]
      set count [expr {min($::env(ECO_SKEW_MAX_BUFFERS), int(ceil($budget / $::env(ECO_SKEW_STEP) - 0.25)))}]
      if {$count < 1} {
        continue
      }
      if {[touches_port $pin $cell]} {
        dict set port_registers $name 1
        continue
      }
      lappend moves [list $clock $slack $launch $hold $count]
    }
    puts "Useful skew, round $round: [llength $endpoints] endpoints under $::env(ECO_SKEW_TARGET) ns,\
      [llength $moves] registers delayed"
    if {[llength $moves] == 0} {
      break
    }
    foreach move $moves {
      lassign $move clock slack launch hold count
      set inst [$clock getInst]
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        eco_hang [$clock getNet] [list $clock] $master $x $y skew
      }
      dict incr skewed [$inst getName] $count
      if {![dict exists $skewed_delay [$inst getName]]} {
        dict set skewed_delay [$inst getName] 0.0
      }
      dict set skewed_delay [$inst getName] [expr {[dict get $skewed_delay [$inst getName]] + \
        $count * $::env(ECO_SKEW_STEP)}]
      puts [format "  %s: setup %.3f, launch %.3f, hold %.3f ns, %d buffers" [$inst getName] $slack $launch \
        $hold $count]
    }
    estimate_parasitics -placement
    read_parasitics
  }
  puts "ECO: [dict size $skewed] registers delayed, [tcl::mathop::+ 0 {*}[dict values $skewed]] skew buffers"
}
