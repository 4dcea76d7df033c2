# Equivalence of a layout netlist with the RTL

EQUIV_WALL_S := 1200
EQUIV_THREADS := 4

empty :=
space := $(empty) $(empty)
comma := ,
equiv_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

# $(call prove_layout,TOP,WORK_DIR,NETLIST,STAGES,CLOCKS,REMOVED_PORTS,LIBS,FILES[,EXPECTED])
#
# NETLIST already lacks REMOVED_PORTS, and STAGES is the folder that synthesis wrote beside
# the netlist that went into layout. eqcheck refuses a path through a symbolic link and inputs
# in its own folder, so WORK_DIR must be a real path, and the inputs are copied to WORK_DIR/in.
# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget, 3 and up a refusal.
# EXPECTED 1 asks for a difference instead, on a netlist with a planted fault.
define prove_layout
rm -rf $(2)
mkdir -p $(2)/in
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(7)) $(addprefix --remove-port ,$(6)) -o $(2)/in/ref.v \
  --findings $(2)/in/ref_findings.txt $(8) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
grep -v -E '^(wire|memory|module|file) ' $(2)/in/ref_findings.txt || true
cp $(3) $(2)/in/net.v
cp -r $(4) $(2)/in/stages
sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(call equiv_list,$(5))|" -e "s|@LIBS@|$(call equiv_list,$(7))|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" tools/equiv_job.yaml.in > $(2)/job.yaml
cd $(2) && $(call prove,job.yaml) > eqcheck.log 2>&1; status=$$?; \
  grep -h -E 'Verdict|Found difference' $(2)/eqcheck.log; \
  [ $$status -eq $(or $(9),0) ] || { tail -20 $(2)/eqcheck.log; \
    echo "equivalence: $(1) ended with exit $$status, not $(or $(9),0), see $(2)/eqcheck.log"; exit 1; }
endef
