# Cells of one stage database: name, master, master's class and area
# Environment: CENSUS_DB, CENSUS_OUT

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set out [open $::env(CENSUS_OUT) w]
puts $out "instance\tcell\tclass\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  puts $out [join [list [string map {\\ {}} [$inst getName]] [$master getName] [$master getType] [format %.5f $area]] \t]
}
close $out
puts "stage cells: [llength [$block getInsts]] instances from $::env(CENSUS_DB)"
