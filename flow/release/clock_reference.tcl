# Reference pin and mean arrival of each clock at one corner, from the release files alone
# Environment: RELEASE_LIBS, RELEASE_NETLIST, RELEASE_TOP, RELEASE_SPEF, RELEASE_CORNER,
# RELEASE_SDC (the flow's) and RELEASE_REFERENCE.

foreach library $::env(RELEASE_LIBS) {
  read_liberty $library
}
read_verilog $::env(RELEASE_NETLIST)
link_design $::env(RELEASE_TOP)

# The flow's SDC is read as a chip team's timer would read it, with one corner and the tree
# extracted, so that its helper picks the pin for this corner alone. The parasitics come
# first because the helper measures the tree while the SDC is read.
set ::clock_tree_built 1
read_spef $::env(RELEASE_SPEF)
read_sdc $::env(RELEASE_SDC)

set corner $::env(RELEASE_CORNER)
set lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "at_mean_arrival gave no reference pin for $clock: $words"
  }
  set pin [get_full_name [lindex $words end]]
  set line [list $clock $pin $corner=[format %.1f [mean_clock_arrival $clock]]]
  lappend lines [join $line \t]
  puts "reference: [join $line]"
}

set reference [open $::env(RELEASE_REFERENCE) w]
puts $reference [join $lines \n]
close $reference
