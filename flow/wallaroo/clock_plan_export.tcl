# Netlist and parasitics of a top database for the flat sessions of the clock plan
#
# A database before routing (PLAN_DB) gets the placement's estimate, with the clock wires on
# M5 as the clock tree step estimates them. A routed one is extracted with the flow's rules.
# The files go where the flat sessions look for a sign-off run's: PLAN_RUN/layout/final.v
# and PLAN_RUN/parasitics/CORNER.spef, one for each of SS, TT and FF.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(PLAN_DB)
set block [ord::get_db_block]
set run $::env(PLAN_RUN)
file mkdir $run/layout $run/parasitics

source $::env(PLATFORM_DIR)/setRC.tcl
set routed [design_is_routed]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $run/parasitics/extracted.spef
  set source $run/parasitics/extracted.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $run/parasitics/estimate.spef
  set written [glob -nocomplain $run/parasitics/estimate*.spef]
  if {![llength $written]} {
    error "clock plan: the estimate wrote no SPEF"
  }
  set source [lindex [lsort $written] 0]
}
foreach corner {SS TT FF} {
  file copy -force $source $run/parasitics/$corner.spef
}
write_verilog $run/layout/final.v
puts "clock plan: exported [file tail $::env(PLAN_DB)] ([expr {$routed ? {extracted} : {placement estimate}}]) to $run"
