# Tile power grid: M1 and M2 rails, M5 straps as the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The top's M8 and M9 mesh lands on the M5 straps through via stacks, so they are the pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid tile -layers {M1 M2}

# A VSS and VDD pair is centred on every third boundary between bit columns, from the one
# after column 0 to the one before column 31, so that the north-edge pins of each column
# keep clear of it. The offset is to the centre of the first strap.
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set column_pitch [expr {$::env(TILE_COLUMN_SITES) * $site_width / 1000.0}]
set strap_width 0.12
set strap_spacing 0.072
set pair_width [expr {2 * $strap_width + $strap_spacing}]
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch [expr {3 * $column_pitch}] -offset [expr {$column_pitch - ($pair_width - $strap_width) / 2}]
add_pdn_connect -grid tile -layers {M2 M5}
