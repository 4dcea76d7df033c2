# Static drop of the top's grid at TT, fed at the bumps of bumps.tcl
#
# The top's cells take their power from Liberty at the default activity. Each SRAM counts
# as 2.5 mW and each tile as TILE_POWER_MW, since neither view carries power.
# Environment: STAGE_DB, STAGE_SDC, TILE_VIEWS, BUMP_DIR, TILE_POWER_MW, IR_REPORT_DIR.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set supply 0.70

foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(TILE_VIEWS)/tile_typical.lib

read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# macro power
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    tile { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TILE_POWER_MW) * 1e-3}] }
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 }
  }
}

file mkdir $::env(IR_REPORT_DIR)
report_power > $::env(IR_REPORT_DIR)/power.rpt
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(BUMP_DIR)/bumps_$net.vsrc \
    -error_file $::env(IR_REPORT_DIR)/$net.errors \
    -voltage_file $::env(IR_REPORT_DIR)/$net.voltage.csv
}
