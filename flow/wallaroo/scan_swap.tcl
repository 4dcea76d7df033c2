# Scan flops in place of the top's plain ones, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The first stage of each synchronizer stays a plain flop and joins no chain. Its D must be
# the only input from the other domain, and a chain that ended on it would break the
# synchronizer's structure at the scan output.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_R$} [[$inst getMaster] getName] -> size]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {\.first_stage(\\?\[\d+\\?\])?\$} $name]} {
    lappend kept $name
    continue
  }

  # SDFHx1..x3 have the pins of DFFHQNx1..x3 plus SE and SI, and the same inversion from D
  # to QN. The instance is made anew because the database refuses to swap masters with more pins.
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_R] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

set plain [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]
if {[llength $plain] != [llength $kept]} {
  error "scan swap: [expr {[llength $plain] - [llength $kept]}] flops have no scan twin"
}
puts "scan swap: $swapped flops now SDFH, SE on scan_en"
puts "scan swap: [llength $kept] synchronizer first stages kept plain: [lsort $kept]"
