# DEF, netlist and parasitics of one routed top database, extracted as sign-off extracts
# Environment: CENSUS_DB, CENSUS_OUT (file stem) and CENSUS_RULES.

read_db $::env(CENSUS_DB)
set stem $::env(CENSUS_OUT)
write_def $stem.def
write_verilog $stem.v

# Sign-off gives the cuts these resistances (ohms) before it extracts, as the platform's RC
# settings do in the flow's own extraction.
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CENSUS_RULES)
write_spef $stem.spef
