# Instances of one stage database, with their masters and master areas

if {[catch {
  if {![file exists $::env(CENSUS_DB)]} {
    error "$::env(CENSUS_DB) is missing"
  }
  read_db $::env(CENSUS_DB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set out [open $::env(CENSUS_OUT) w]
  puts $out "instance\tcell\tarea_um2"
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    puts $out [format "%s\t%s\t%.6f" [$inst getName] [$master getName] $area]
    incr count
  }
  close $out
  if {$count == 0} {
    error "$::env(CENSUS_DB) holds no instance"
  }
  puts "cts hold census: $count instances from $::env(CENSUS_DB)"
} message]} {
  puts "cts hold census: FAIL, $message"
  exit 1
}
