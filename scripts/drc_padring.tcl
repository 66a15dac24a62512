# Writes the die and core boxes of a database, in um, for scripts/drc_padring.py.
# Environment: PADRING_ODB (the database), PADRING_BOXES (the file to write).
read_db $::env(PADRING_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "drc-padring: no block in $::env(PADRING_ODB)"
}
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  error "drc-padring: no core area in $::env(PADRING_ODB)"
}
set file [open $::env(PADRING_BOXES) w]
foreach {name box} [list die $die core $core] {
  puts $file "$name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $file
