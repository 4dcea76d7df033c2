# Formal proofs behind the surviving mutants, and of the counters' clears
#
# Each proof reads the RTL as it stands, with SYNTHESIS defined so that the units' own
# concurrent assertions drop out, and binds its properties in from proofs/. A target passes
# only when the prover reports the proof complete. A counterexample, an undecided result, a
# time-out or a harness whose assertion count has changed fails it.
PROOFS := build/proofs
PROOF_FAULTS := $(PROOFS)/faults

.PHONY: proofs proof-scratch-reads proof-fma-timing proof-return-schedule proof-dead-word
.PHONY: proof-counters-clear
.PHONY: proofs-fault proof-fault-scratch-reads proof-fault-fma-timing proof-fault-return-schedule
.PHONY: proof-fault-far-return proof-fault-center-valid proof-fault-dead-word-write
.PHONY: proof-fault-dead-word-read proof-fault-dead-word-move proof-fault-clear-last
.PHONY: proof-fault-clear-last-copy proof-fault-clear-event proof-fault-clear-last-running proof-fault-count-gate

proofs: proof-scratch-reads proof-fma-timing proof-return-schedule proof-dead-word proof-counters-clear

# $(call sby_proof,NAME,SBY FILE,WORK FOLDER)
# The tasks of a file run side by side, each in WORK FOLDER_TASK, and every one must pass.
define sby_proof
@mkdir -p $(dir $(3))
@start=$$(date +%s); sby -j 3 -f --prefix $(3) $(2) > $(3).log 2>&1; status=$$?; \
  grep -E '\] (summary|DONE)' $(3).log | sed -e 's/^SBY [0-9:]* //'; \
  tasks=$$(sby --dumptasks $(2)); folders=$(3); \
  if [ -n "$$tasks" ]; then folders=$$(for task in $$tasks; do echo $(3)_$$task; done); fi; \
  passed=yes; for folder in $$folders; do grep -q '^PASS' $$folder/status 2>/dev/null || passed=no; done; \
  if [ $$status -eq 0 ] && [ $$passed = yes ]; then \
    echo "$(1): proved in $$(($$(date +%s) - start)) s"; \
  else \
    echo "$(1): not proved (exit $$status), see $(3).log"; exit 1; \
  fi
endef

proof-scratch-reads:
	$(call sby_proof,scratch reads,proofs/scratch_reads.sby,$(PROOFS)/scratch_reads)

proof-fma-timing:
	$(call sby_proof,FMA stage timing,proofs/fma_stage_timing.sby,$(PROOFS)/fma_stage_timing)

proof-return-schedule:
	$(call sby_proof,return schedule,proofs/return_schedule.sby,$(PROOFS)/return_schedule)

proof-dead-word:
	$(call sby_proof,dead word,proofs/dead_word.sby,$(PROOFS)/dead_word)

proof-counters-clear:
	$(call sby_proof,counters clear,proofs/counters_clear.sby,$(PROOFS)/counters_clear)

# Faults
#
# Each proof runs once more on a copy of one RTL file with a planted error, and must end in
# a counterexample against the named assertion (the scratch reads in the task of pipe 0
# only, whose first operand port reads word 17). The scratch copy drops the beat lane of word
# 17, which the schedule reads as a ray input, the tile copy leaves the last FMA stage
# disabled, and the collect copies expect the beats of every pull one cycle early, or those of
# the far tiles alone. Two faults are mutants themselves: the spine copy keeps
# center_ret_valid low (mutant 8 of the top, here on both sides), and the ROM copy adds the
# write of word 12 at step 35 (mutant 27 of the tile). The other ROM copy drops the
# determinant's write at step 36, so the stale word reaches the read of step 37, and the port
# copy moves a result without waiting for it to complete. The counters' copies drop the second
# clear of a stopped counter, once against the counters and once against their copy, leave the
# event of a clear's own cycle uncounted, or clear a running counter a second time. The gate copy
# keeps a stopped counter's clock gate closed in the cycle after a clear, as mutant 96 of 1.4 did.
proofs-fault: proof-fault-scratch-reads proof-fault-fma-timing proof-fault-return-schedule \
  proof-fault-far-return proof-fault-center-valid proof-fault-dead-word-write \
  proof-fault-dead-word-read proof-fault-dead-word-move proof-fault-clear-last \
  proof-fault-clear-last-copy proof-fault-clear-event proof-fault-clear-last-running \
  proof-fault-count-gate

# $(call sby_fault,NAME,SBY FILE,RTL FILE,SED EXPRESSION,ASSERTION[,TASK])
define sby_fault
@mkdir -p $(PROOF_FAULTS)/$(1)
sed -e $(4) $(3) > $(PROOF_FAULTS)/$(1)/$(notdir $(3))
! cmp -s $(3) $(PROOF_FAULTS)/$(1)/$(notdir $(3))
sed -e 's|^$(3)$$|$(PROOF_FAULTS)/$(1)/$(notdir $(3))|' $(2) > $(PROOF_FAULTS)/$(1).sby
grep -qx '$(PROOF_FAULTS)/$(1)/$(notdir $(3))' $(PROOF_FAULTS)/$(1).sby
@sby -f -d $(PROOF_FAULTS)/$(1)/work $(PROOF_FAULTS)/$(1).sby $(6) > $(PROOF_FAULTS)/$(1).log 2>&1; status=$$?; \
  grep -E '\] (summary|DONE)' $(PROOF_FAULTS)/$(1).log | sed -e 's/^SBY [0-9:]* //'; \
  if [ $$status -eq 2 ] && grep -q '^FAIL' $(PROOF_FAULTS)/$(1)/work/status \
      && grep -Eq 'summary: +failed assertion .*$(5)' $(PROOF_FAULTS)/$(1).log; then \
    echo "$(1): fault found"; \
  else \
    echo "$(1): fault missed (exit $$status)"; exit 1; \
  fi
endef

proof-fault-scratch-reads:
	$(call sby_fault,scratch_reads,proofs/scratch_reads.sby,rtl/scratch.sv,\
	  's/(w < 32) ? beat_write/(w < 32 \&\& w != 17) ? beat_write/',operand_written,pipe0)

proof-fault-fma-timing:
	$(call sby_fault,fma_stage_timing,proofs/fma_stage_timing.sby,rtl/tile.sv,\
	  's/assign pipe_enable = |in_flight\[p\];/assign pipe_enable = |in_flight[p][2:0];/',results_in_step)

proof-fault-return-schedule:
	$(call sby_fault,return_schedule,proofs/return_schedule.sby,rtl/collect.sv,\
	  's/NEAR_LATENCY = 3;/NEAR_LATENCY = 2;/',sampled_after_load)

proof-fault-far-return:
	$(call sby_fault,far_return,proofs/return_schedule.sby,rtl/collect.sv,\
	  's/FAR_LATENCY = NEAR_LATENCY + 2;/FAR_LATENCY = NEAR_LATENCY + 1;/',sampled_after_load)

proof-fault-center-valid:
	$(call sby_fault,center_valid,proofs/return_schedule.sby,rtl/spine.sv,\
	  's/center_ret_valid <= near_ret_valid;/center_ret_valid <= 1\x27b0;/',west_on_schedule)

proof-fault-dead-word-write:
	$(call sby_fault,dead_word_write,proofs/dead_word.sby,rtl/schedule_rom.sv,\
	  's|// yd2. step 35|written_1_stage0[2] = 1\x27b1; &|',quiet_at_step,quiet)

proof-fault-dead-word-read:
	$(call sby_fault,dead_word_read,proofs/dead_word.sby,rtl/schedule_rom.sv,\
	  '/det into word 12/{n;s/= 1\x27b1;/= 1\x27b0;/}',operand_fresh,operands)

proof-fault-dead-word-move:
	$(call sby_fault,dead_word_move,proofs/dead_word.sby,rtl/tile_port.sv,\
	  's/assign move = complete\[move_context\] \& /assign move = /',move_reads_fresh,moves)

proof-fault-clear-last:
	$(call sby_fault,clear_last,proofs/counters_clear.sby,rtl/counters.sv,\
	  '/clear_last \&\& !count_enable/{N;d}',stopped_at_zero,stopped)

proof-fault-clear-last-copy:
	$(call sby_fault,clear_last_copy,proofs/counters_clear.sby,rtl/counters.sv,\
	  '/clear_last \&\& !count_enable/{N;d}',copy_at_zero,copies)

proof-fault-clear-event:
	$(call sby_fault,clear_event,proofs/counters_clear.sby,rtl/counters.sv,\
	  '/else if (clear) begin/{n;s/count_enable \&\& events\[index\]/1\x27b0/}',counted_since_clear,running)

proof-fault-count-gate:
	$(call sby_fault,count_gate,proofs/counters_clear.sby,rtl/counters.sv,\
	  's/(!count_enable \&\& clear_last)/(count_enable \&\& clear_last)/',gate_open_on_change,gates)

proof-fault-clear-last-running:
	$(call sby_fault,clear_last_running,proofs/counters_clear.sby,rtl/counters.sv,\
	  's/if (clear_last \&\& !count_enable)/if (clear_last)/',counted_since_clear,running)
