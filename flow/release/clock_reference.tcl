# Reference pin and mean arrival of each clock on a finished layout, at every corner at once
# Environment: RELEASE_CORNER_LIBS and RELEASE_CORNER_SPEFS (corner, then its files),
# RELEASE_DB, RELEASE_SDC, RELEASE_REFERENCE, and RELEASE_OPEN_GATES=1 for a mode whose case
# analysis holds every clock gate open.

set corner_libs $::env(RELEASE_CORNER_LIBS)
set corner_spefs $::env(RELEASE_CORNER_SPEFS)

define_corners {*}[dict keys $corner_libs]
dict for {corner libraries} $corner_libs {
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RELEASE_DB)

dict for {corner spef} $corner_spefs {
  read_spef -corner $corner $spef
}

# The constraints run at_mean_arrival as in the flow after the tree. The SDC's port loads
# are timed only once the parasitics are read again, so the pins are taken after that.
set ::clock_tree_built 1
read_sdc $::env(RELEASE_SDC)
set_propagated_clock [all_clocks]
dict for {corner spef} $corner_spefs {
  read_spef -corner $corner $spef
}

# OpenSTA passes no rising edge through a clock gate whose enable is held at 1, so a register
# behind one has no arrival there, and port delays that count from it are dropped without a
# warning. The gates' arcs are cut here too, so that at_mean_arrival ranks only the registers
# that such a timer sees clocked.
if {[info exists ::env(RELEASE_OPEN_GATES)] && $::env(RELEASE_OPEN_GATES)} {
  set gates [get_cells -hierarchical -filter is_clock_gate==1]
  puts "reference: arcs of [llength $gates] clock gates held open are cut"
  set_disable_timing $gates
}

set lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "at_mean_arrival gave no reference pin for $clock: $words"
  }
  set line [list $clock [get_full_name [lindex $words end]]]
  dict for {corner spef} $corner_spefs {
    lappend line $corner=[format %.1f [mean_clock_arrival $clock $corner]]
  }
  lappend lines [join $line \t]
  puts "reference: [join $line]"
}

set reference [open $::env(RELEASE_REFERENCE) w]
puts $reference [join $lines \n]
close $reference
