set kind $::env(CHECK_KIND)
set file $::env(CHECK_FILE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc give_up {message} {
  puts "CHECK_VIEWS [file tail $::file]: FAIL ($message)"
  exit 1
}

if {![file exists $file]} {
  give_up "missing"
}

# ABSTRACT
if {$kind eq "lef"} {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  if {[catch {read_lef $file} message]} {
    give_up $message
  }
  set master [[ord::get_db] findMaster brx_chip]
  if {$master eq "NULL"} {
    give_up "no macro brx_chip"
  }
  set pins [llength [$master getMTerms]]
  if {$pins == 0} {
    give_up "brx_chip has no pins"
  }
  puts "CHECK_VIEWS [file tail $file]: PASS (brx_chip [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, $pins pins)"
}

# TIMING MODEL
if {$kind eq "liberty"} {
  if {[catch {read_liberty $file} message]} {
    give_up $message
  }
  set cells [get_lib_cells -quiet */brx_chip]
  if {[llength $cells] != 1} {
    give_up "no cell brx_chip"
  }
  set pins [llength [get_lib_pins -quiet */brx_chip/*]]
  if {$pins == 0} {
    give_up "brx_chip has no pins"
  }
  puts "CHECK_VIEWS [file tail $file]: PASS ([get_name [lindex [get_libs *] 0]], $pins pins)"
}
