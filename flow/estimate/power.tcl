# Power of one stage database at TT on the workload's activity, before routing
#
# Environment: ESTIMATE_LIBS, ESTIMATE_DB, ESTIMATE_SDC, ESTIMATE_ACTIVITY, ESTIMATE_OUT,
# ESTIMATE_CLOCK_TREE (1 where the database has its clock tree)

foreach lib $::env(ESTIMATE_LIBS) { read_liberty $lib }
read_db $::env(ESTIMATE_DB)
read_sdc $::env(ESTIMATE_SDC)

# A placed database has no clock tree, so its clocks stay ideal. Propagated through the bare
# clock nets, one driver's slew at every register clock pin put the tile 70% high on internal
# power.
if {$::env(ESTIMATE_CLOCK_TREE)} { set_propagated_clock [all_clocks] }

# Placement parasitics, with the kit's wire and layer RC as the flow sets them
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Workload activity
#
# Every pin and port that the activity file names must be found, so that a renamed or
# missing instance stops the session instead of falling back to default activity.
set_cmd_units -time ns
set pins_set 0
set ports_set 0

proc pin_activity {density duty args} {
  foreach name $args {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "power estimate: pin $name not found once in the database" }
    set_power_activity -pins $pin -density $density -duty $duty
    incr ::pins_set
  }
}

proc port_activity {name density duty} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} { error "power estimate: port $name not found once in the database" }
  set_power_activity -input_ports $port -density $density -duty $duty
  incr ::ports_set
}

source $::env(ESTIMATE_ACTIVITY)
puts "power estimate: activity on $pins_set pins and $ports_set input ports"
if {$pins_set == 0} { error "power estimate: no pin activity in $::env(ESTIMATE_ACTIVITY)" }

report_activity_annotation -report_unannotated > $::env(ESTIMATE_OUT)/annotation.txt
report_power -digits 6 > $::env(ESTIMATE_OUT)/power.txt

# Macros one by one, since the tiles' views are replaced by their own estimate
set scene [sta::cmd_scene]
set out [open $::env(ESTIMATE_OUT)/macros.tsv w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set master [[ord::get_db_block] findInst [get_full_name $inst]]
  if {$master eq "NULL" || ![[$master getMaster] isBlock]} continue
  puts $out [join [concat [list [get_full_name $inst] [get_property $inst ref_name]] [sta::instance_power $inst $scene]] \t]
}
close $out
puts "power estimate: done"
