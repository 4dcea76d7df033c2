# Pins at the middle of the north and south edges, by interface

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# a span of an edge, in um from the middle of the die
proc edge_span {edge from to} {
  format "%s:%.3f-%.3f" $edge [expr {$::die_middle + $from}] [expr {$::die_middle + $to}]
}

# Scan bits 2t and 2t+1 belong to tile t (w0, e0, w1, e1, ...), so even t is west.
# Bits 16 to 20 are the top's own chains.
set west_scan {}
set east_scan {}
set top_scan {}
for {set bit 0} {$bit < 21} {incr bit} {
  set pair [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
  if {$bit >= 16} {
    lappend top_scan {*}$pair
  } elseif {($bit / 2) % 2 == 0} {
    lappend west_scan {*}$pair
  } else {
    lappend east_scan {*}$pair
  }
}

# north edge, west to east
set_io_pin_constraint -region [edge_span top -66 -56] -pin_names $west_scan
set_io_pin_constraint -region [edge_span top -56 -6] -pin_names [get_ports {ray_in_*}]
set_io_pin_constraint -region [edge_span top -6 6] -pin_names [concat {clk rst_n hclk hresetn scan_en} $top_scan]
set_io_pin_constraint -region [edge_span top 6 36] -pin_names [get_ports {key_*}]
set_io_pin_constraint -region [edge_span top 36 56] -pin_names [get_ports {ahb_*}]
set_io_pin_constraint -region [edge_span top 56 66] -pin_names $east_scan

# south edge
set_io_pin_constraint -region [edge_span bottom -40 40] -pin_names [get_ports {result_*}]
