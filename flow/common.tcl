# LIBRARIES AND CORNERS
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}

# STAGE DATABASES
proc open_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  flow_electrical_limits
}

# ELECTRICAL TARGETS OF THE FLOW
# The Liberty allows 2.5 ns and 300 fF on a cell's output. On the third pass, nets that repair left
# near those limits at global route came out of sign-off's extraction about 15% heavier, and weak cells
# on them took 1 to 2 ns each on the worst paths (a 210 fF net at 2.67 ns) and broke the SRAM address
# pins' own limit. The flow therefore repairs to tighter targets of its own; they are set in the flow's
# session only and are not part of the sign-off constraints.
proc flow_electrical_limits {} {
  set_max_transition $::env(FLOW_MAX_TRANSITION) [current_design]
  set_max_capacitance $::env(FLOW_MAX_CAPACITANCE) [current_design]
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# REBUFFER RUNS
# Runs of four or more single-load rebuffer cells that setup repair strung together, packed closer
# than REBUFFER_RUN_PITCH um a cell on average. Such a run is a delay line, not repeaters on a
# long wire, which would stand tens of microns apart.
proc rebuffer_runs {} {
  set block [ord::get_db_block]
  set chain_cells [dict create]
  foreach inst [$block getInsts] {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {[string match rebuffer* [$inst getName]] && $cell ni {"" NULL} && [$cell is_buffer]} {
      dict set chain_cells [$inst getName] 1
    }
  }
  set next_cell [dict create]
  set has_previous [dict create]
  dict for {name flag} $chain_cells {
    set loads {}
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach sink [[$iterm getNet] getITerms] {
          if {[$sink isInputSignal]} {
            lappend loads [[$sink getInst] getName]
          }
        }
      }
    }
    if {[llength $loads] == 1 && [dict exists $chain_cells [lindex $loads 0]]} {
      dict set next_cell $name [lindex $loads 0]
      dict set has_previous [lindex $loads 0] 1
    }
  }
  set pitch_limit [ord::microns_to_dbu $::env(REBUFFER_RUN_PITCH)]
  set chained {}
  set spread 0
  dict for {name flag} $chain_cells {
    if {[dict exists $has_previous $name]} {
      continue
    }
    set run [list $name]
    while {[dict exists $next_cell [lindex $run end]]} {
      lappend run [dict get $next_cell [lindex $run end]]
    }
    if {[llength $run] < 4} {
      continue
    }
    set xs {}
    set ys {}
    foreach cell_name $run {
      lassign [[$block findInst $cell_name] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < $pitch_limit * [llength $run]} {
      lappend chained {*}$run
    } else {
      incr spread [llength $run]
    }
  }
  puts "Rebuffer runs: [llength $chained] cells in packed runs, $spread in spread runs left alone"
  return $chained
}
