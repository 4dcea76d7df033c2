# Delay of the spare buffers against the kit's barred HB delay cells, at one corner
# Environment: DELAY_LIBS, DELAY_CORNER, DELAY_DIR

set cells {BUFx2 BUFx4 HB1xp67 HB4xp67}
set netlist [file join $::env(DELAY_DIR) delays.v]
set file [open $netlist w]
puts $file "module delays(input a, [join [lmap cell $cells {set cell "output y_$cell"}] {, }]);"
puts $file "  wire driven;"
puts $file "  BUFx2_ASAP7_75t_R driver(.A(a), .Y(driven));"
foreach cell $cells {
  puts $file "  wire n_$cell;"
  puts $file "  ${cell}_ASAP7_75t_R u_$cell (.A(driven), .Y(n_$cell));"
  puts $file "  INVx1_ASAP7_75t_R load_$cell (.A(n_$cell), .Y(y_$cell));"
}
puts $file "endmodule"
close $file

foreach lib $::env(DELAY_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design delays

# A 15 ps slew at the driver's input and an INVx1 on each output
create_clock -name clock -period 1000
set_input_delay 0 -clock clock [get_ports a]
set_input_transition 15 [get_ports a]
set_output_delay 0 -clock clock [all_outputs]
set_load 1 [all_outputs]

# Each cell's own delay, read off the path through it
foreach cell $cells {
  sta::redirect_string_begin
  report_checks -through [get_pins u_$cell/Y] -path_delay min -digits 2
  set report [sta::redirect_string_end]
  if {![regexp -line "^\\s*(\\S+)\\s+\\S+\\s+\[v^\]\\s+u_$cell/Y " $report -> delay]} {
    error "spare delays: no path through u_$cell"
  }
  puts [format "spare delays: %s %-8s %.1f ps" $::env(DELAY_CORNER) $cell $delay]
}
