# Worst setup slack at each cell's output, one corner a session
# Environment: CENSUS_LIBS, CENSUS_DB, CENSUS_SPEF, CENSUS_SDC, CENSUS_OUT

foreach lib $::env(CENSUS_LIBS) { read_liberty $lib }
read_db $::env(CENSUS_DB)

# port delays count from the tree's mean arrival, as in the flow after the tree
set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CENSUS_SPEF)

set out [open $::env(CENSUS_OUT) w]
puts $out "instance\tcell\tslack_ps"
set count 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell] || [regexp {^(FILLER|DECAP|TAPCELL|TIE)} $cell]} continue
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { set worst "unconstrained" }
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] $cell $worst] \t]
  incr count
}
close $out
puts "slack cells: $count cells, worst setup slack [worst_slack -max]"
