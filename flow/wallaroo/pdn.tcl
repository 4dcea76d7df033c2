# Top power grid: rails and M5 straps where the top has cells, an M8 and M9 mesh over the die

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The supply comes in at bumps over the M9 straps, which are also the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid top -layers {M1 M2}

# M5 straps in the strip and the center
# At 2.16 um no rail runs more than a pitch past its last via where its row ends beside a
# macro. At twice that, the cells at such row ends dropped 10 mV.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 2.0
add_pdn_connect -grid top -layers {M2 M5}

# Mesh
#
# M8 and M9 carry only supply, so their straps are as wide as the layers allow, a VDD and
# VSS pair every 6 um. Every 16 um bump pad then covers two or three straps of its net.
# M5 reaches M8 through via stacks of eight cut rows at the V7 cut pitch (0.078 um) on
# every cut layer, since the default V6 arrays break the spacing rule. A stack as wide as
# the M8 strap would fill two thirds of the M6 tracks over the tiles, where the spine
# buses cross.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Their M5 straps are their supply pins, and the M8 straps land on them through via stacks.
define_pdn_grid -name tile -macro -cells tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# SRAMs
# M5 straps cross the M4 supply stripes and keep 1.5 um clear of the pin edge.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
