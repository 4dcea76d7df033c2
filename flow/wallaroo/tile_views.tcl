# Stand-in views of the tile from its placed database: abstract LEF and one Liberty corner
#
# Run once a corner, since a session with several corners loaded gives every view the slow
# clock-to-output. Environment: TILE_DB, TILE_SDC (without set_driving_cell, which would count
# the port's driver into every arc), TILE_CORNER (SS or FF) and VIEW_DIR.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(TILE_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# libraries of the corner
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
}

read_db $::env(TILE_DB)
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The M5 straps and every layer that the tile routes on are covered whole, so the top
# crosses on M6 and M7 only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/tile.lef
}

report_checks -path_delay max -group_path_count 3 -digits 1 > $view_dir/tile_[string tolower $corner]_paths.rpt
write_timing_model -library_name tile_[string tolower $corner] -cell_name tile \
  $view_dir/tile_[string tolower $corner].lib
