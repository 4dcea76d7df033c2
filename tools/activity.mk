# Simulation of a netlist that writes the toggles of every net under one scope as SAIF
# $(call simulate_activity,FILE_LIST,TOP,SAIF,SCOPE,RUN ARGUMENTS)
# Cells with `celldefine are not written, so the SAIF holds the level's own nets only.
define simulate_activity
$(SIM) sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps -nospecify -f $(1) --top $(2) \
  --activity $(3) --activity-scope $(4) $(5)
endef
