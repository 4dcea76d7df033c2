# Hold slack of every end at FF, on the clock tree step's estimate or on sign-off's parasitics
#
# Environment: MARGIN_SOURCE (estimate or signoff), MARGIN_LIBS, MARGIN_DB (estimate),
# MARGIN_LEFS, MARGIN_DEF and MARGIN_SPEF (signoff), MARGIN_SDC, MARGIN_OUT

proc margin_error {message} {
  puts "hold margin: FAIL, $message"
  exit 1
}

if {[catch {
  foreach lib $::env(MARGIN_LIBS) {
    read_liberty $lib
  }

  if {$::env(MARGIN_SOURCE) eq "estimate"} {
    read_db $::env(MARGIN_DB)
  } else {
    foreach lef $::env(MARGIN_LEFS) {
      read_lef $lef
    }
    read_def $::env(MARGIN_DEF)
  }

  # constraints as the flow reads them once the tree stands
  set ::clock_tree_built 1
  read_sdc $::env(MARGIN_SDC)
  set_propagated_clock [all_clocks]

  if {$::env(MARGIN_SOURCE) eq "estimate"} {
    # the wire values of the flow's repair after the tree
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $::env(MARGIN_SPEF)
  }

  # every end up to 60 ps of hold slack, in the libraries' ps
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60 \
    -format end > $::env(MARGIN_OUT)
  puts "hold margin: $::env(MARGIN_SOURCE) session done"
} message]} {
  margin_error $message
}
