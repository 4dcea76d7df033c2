# Cut resistances (ohms) that sign-off's extraction gives the vias
# The platform's RC settings give them to the estimate only, and extraction without them put the
# clock about 150 ps earlier at SS than sign-off does on release 1.3's first routed top.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
