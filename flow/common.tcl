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
