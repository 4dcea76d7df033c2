# Setup ends of the speed grade, sorted by class of path, on a level's sign-off run
#
# make grade-ends GRADE_RUN=DIR GRADE_LEVEL=tile|wallaroo reads DIR/layout, DIR/parasitics and
# DIR/liberty of a sign-off run and lists every setup end below GRADE_BELOW_PS in each mode at SS.

GRADE_LEVEL ?= tile
GRADE_RUN ?= build/signoff/$(GRADE_LEVEL)
GRADE_OUT ?= build/grade/$(GRADE_LEVEL)
GRADE_BELOW_PS ?= 0
GRADE_MODES ?= func func11
GRADE_CORNER := SS

GRADE_LEFS_tile = $(TECH_LEF_FILE) $(CELL_LEFS)
GRADE_LEFS_wallaroo = $(TECH_LEF_FILE) $(CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef build/tile/views/tile.lef
GRADE_LIBS_tile = $(filter-out $(SRAM_LIB),$(call corner_libs,$(GRADE_CORNER)))
GRADE_LIBS_wallaroo = $(call corner_libs,$(GRADE_CORNER)) build/tile/views/tile_slow.lib

.PHONY: grade-ends

grade-ends:
	mkdir -p $(GRADE_OUT)
	for mode in $(GRADE_MODES); do \
	  ENDS_CORNER=$(GRADE_CORNER) ENDS_ROLE=slow ENDS_MODE=$$mode ENDS_BELOW_PS=$(GRADE_BELOW_PS) \
	    ENDS_LIBS="$(GRADE_LIBS_$(GRADE_LEVEL))" ENDS_LIBERTY_COPIES=$(abspath $(GRADE_RUN))/liberty \
	    ENDS_LEFS="$(GRADE_LEFS_$(GRADE_LEVEL))" ENDS_DEF=$(GRADE_RUN)/layout/final.def \
	    ENDS_SPEF=$(GRADE_RUN)/parasitics/$(GRADE_CORNER).spef ENDS_SDC=constraints/$(GRADE_LEVEL)_$$mode.sdc \
	    ENDS_OUT=$(GRADE_OUT)/$$mode.tsv $(RUN_LAYOUT_TCL) flow/grade/setup_ends.tcl > $(GRADE_OUT)/$$mode.log 2>&1 \
	    || { grep -h '^setup ends: FAIL' $(GRADE_OUT)/$$mode.log || tail -5 $(GRADE_OUT)/$$mode.log; exit 1; }; \
	  grep -h '^setup ends' $(GRADE_OUT)/$$mode.log; \
	done
	python3 flow/grade/classes.py --level $(GRADE_LEVEL) $(foreach mode,$(GRADE_MODES),--session $(mode)=$(GRADE_OUT)/$(mode).tsv) \
	  --report $(GRADE_OUT)/classes.txt

# Planted fault, after grade-ends: a session's table cut off in the middle of a line must
# stop the sorting, not count the ends before it.
.PHONY: grade-ends-fault

grade-ends-fault:
	head -c 300 $(GRADE_OUT)/func11.tsv > $(GRADE_OUT)/fault_cut.tsv
	@if python3 flow/grade/classes.py --level $(GRADE_LEVEL) --session cut=$(GRADE_OUT)/fault_cut.tsv \
	  --report $(GRADE_OUT)/fault_cut.txt > $(GRADE_OUT)/fault_cut.log 2>&1; then \
	  echo "grade ends fault: NOT found"; exit 1; \
	else grep -h 'classes: FAIL' $(GRADE_OUT)/fault_cut.log; echo "grade ends fault: found"; fi
