# SURVIVING MUTANTS
# Each survivor of either level's mutants check that no port can show is proved equivalent to the RTL here. The
# mutant is a patch on a copy of rtl/, and the proof compares the two copies on the smallest scope that holds the
# changed logic and every reader of it. Mutants 18 and 90 are the partition's, the others the top's.
MUTANTS_DIR := $(BUILD)/mutants
MUTANTS_SECONDS := 300
MUTANTS_PROVED := 0 98 102 103 111 18 90
MUTANTS_SOURCES := $(sort $(wildcard rtl/*.sv)) $(wildcard tests/mutants/*) models/fakeram7_256x256.v \
  models/fakeregfile_128x64.v models/ICGx2_ASAP7_75t_R.sv

# SCOPES
# The module read, the instances kept of it (all of it when none are named), and the registers that the mutant may
# change. Every other register must agree in every cycle, and the observers in tests/mutants/mutant_N.sv say where
# the listed ones must agree.
MUTANT_TOP_0 := sad_minimum
MUTANT_DIFFERS_0 := quad_key best_key running_key running_offset

MUTANT_TOP_98 := ms_block_scheduler
MUTANT_DIFFERS_98 := band_last_word

MUTANT_TOP_102 := sad_partition
MUTANT_CELLS_102 := u_sequencer u_minimum
MUTANT_DIFFERS_102 := u_minimum.score_offset

MUTANT_TOP_103 := motion_stats
MUTANT_CELLS_103 := u_scheduler u_row_store
MUTANT_DIFFERS_103 := u_scheduler.frame_base u_scheduler.protect_row u_scheduler.ring_guard_row

MUTANT_TOP_111 := sad_partition
MUTANT_CELLS_111 := u_sequencer u_minimum
MUTANT_DIFFERS_111 := u_sequencer.group u_sequencer.group_state u_sequencer.control* u_sequencer.stage_last \
  u_minimum.*candidate_valid u_minimum.*candidate_l1 u_minimum.score_group u_minimum.score_first \
  u_minimum.score_last

MUTANT_TOP_12 := ms_east_port

MUTANT_TOP_18 := sad_partition
MUTANT_CELLS_18 := u_sequencer u_minimum
MUTANT_DIFFERS_18 := u_minimum.g_candidate?10?.candidate_l1

# The observers of mutant 90 compare running_key with best_key by magnitude, so it is proved by induction. The base
# covers 32 cycles, because its bad edit first shows in cycle 26.
MUTANT_TOP_90 := sad_partition
MUTANT_CELLS_90 := u_sequencer u_minimum
MUTANT_DIFFERS_90 := u_minimum.running_key
MUTANT_INDUCTION_90 := 32

# $(1) folder, $(2) mutant number, $(3) patches, $(4) observers, $(5) seconds, $(6) exit code wanted, $(7) label
define mutant_prove
PROOF_INDUCTION=$(MUTANT_INDUCTION_$(2)) tests/mutants/prove.sh $(MUTANTS_DIR)/$(1) $(5) $(MUTANT_TOP_$(2)) "$(MUTANT_CELLS_$(2))" "$(MUTANT_DIFFERS_$(2))" \
  "$(strip $(4))" $(3) > $(MUTANTS_DIR)/$(1).log 2>&1; \
rc=$$?; \
printf '%-34s %s\n' "$(strip $(7))" "$$(tail -n 1 $(MUTANTS_DIR)/$(1).log)"; \
[ $$rc -eq $(6) ] || failed="$$failed $(1)";
endef

.PHONY: mutants-prove mutants-prove-bad

mutants-prove: $(MUTANTS_SOURCES)
	@mkdir -p $(MUTANTS_DIR); \
	failed=""; \
	$(foreach number,$(MUTANTS_PROVED),$(call mutant_prove,$(number),$(number),tests/mutants/mutant_$(number).patch,\
	  tests/mutants/mutant_$(number).sv,$(MUTANTS_SECONDS),0,mutant $(number))) \
	if [ -n "$$failed" ]; then echo "not proved:$$failed"; exit 1; fi

# The same proofs must find a trace for a copy with one more edit that does change an output, and for mutant 12,
# which changes only the order between record kinds. A proof that runs out of time must not pass: mutant 111
# without its observers is left undecided after 30 s.
mutants-prove-bad: $(MUTANTS_SOURCES)
	@mkdir -p $(MUTANTS_DIR); \
	failed=""; \
	$(foreach number,$(MUTANTS_PROVED),$(call mutant_prove,$(number)_bad,$(number),tests/mutants/mutant_$(number).patch \
	  tests/mutants/mutant_$(number)_bad.patch,tests/mutants/mutant_$(number).sv,$(MUTANTS_SECONDS),1,\
	  mutant $(number) and its bad edit)) \
	$(call mutant_prove,12,12,tests/mutants/mutant_12.patch,,$(MUTANTS_SECONDS),1,mutant 12) \
	$(call mutant_prove,111_undecided,111,tests/mutants/mutant_111.patch,,30,2,mutant 111 without observers) \
	grep -q '^VERDICT undecided: no proof and no trace' $(MUTANTS_DIR)/111_undecided.log || failed="$$failed 111_undecided"; \
	if [ -n "$$failed" ]; then echo "wrong verdict:$$failed"; exit 1; fi

# A MUTANT IN THE BENCH
# The nine bench runs on a copy of the RTL with tests/mutants/mutant_N.patch applied
.PRECIOUS: $(MUTANTS_DIR)/sim_%/obj/Vmotion_stats_tb

$(MUTANTS_DIR)/sim_%/obj/Vmotion_stats_tb: tests/mutants/mutant_%.patch $(sort $(wildcard rtl/*.sv)) tb/motion_stats_tb.sv
	rm -rf $(MUTANTS_DIR)/sim_$*
	mkdir -p $(MUTANTS_DIR)/sim_$*
	cp -r rtl $(MUTANTS_DIR)/sim_$*/
	patch -s -p1 -d $(MUTANTS_DIR)/sim_$* < $<
	verilator $(SIM_FLAGS) --Mdir $(@D) --top-module motion_stats_tb $(addprefix $(MUTANTS_DIR)/sim_$*/,$(SIM_RTL)) \
	  $(SIM_MODELS) tb/motion_stats_tb.sv > $(MUTANTS_DIR)/sim_$*/build.log 2>&1 || { tail -n 20 $(MUTANTS_DIR)/sim_$*/build.log; exit 1; }

mutant-sim-%: $(MUTANTS_DIR)/sim_%/obj/Vmotion_stats_tb
	@total=0; failed=""; \
	for run in $(SIM_RUNS); do \
	  $(call sim_run,$<,$(MUTANTS_DIR)/sim_$*/$$run.log,+test=$$run,$$run); \
	done; \
	echo "total $$total ms"; \
	if [ -n "$$failed" ]; then echo "mutant $* caught by:$$failed"; else echo "mutant $* passes every run"; fi
