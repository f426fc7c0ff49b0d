# SIGN-OFF OF EVERY LEVEL
# Every step runs even when an earlier one failed, each into its own log, and the tally ends the summary log.
# Targets that are up to date are not rebuilt, so a run from scratch needs a fresh checkout.
SIGNOFF_ALL_DIR := $(BUILD)/signoff_all
SIGNOFF_STEPS := abstract-sad_partition signoff-run-sad_partition gds-motion_stats eco-vt-motion_stats flat-gds \
	signoff-run-motion_stats \
	flat-timing scan-sim-sad_partition scan-sim-motion_stats xcheck check-targets ir-sum exceptions \
	alarm-latency-gates mutants-prove handoff-sad_partition handoff-motion_stats

.PHONY: signoff signoff-run-sad_partition signoff-run-motion_stats

# SIGNOFF_FLAGS=--release applies the release bars to both levels' runs. A release run also names its release and
# runs for the hand-off package (make signoff SIGNOFF_FLAGS=--release HANDOFF_RELEASE=1.1 with the run names of
# mk/handoff.mk).
SIGNOFF_FLAGS ?=

signoff-run-sad_partition signoff-run-motion_stats: signoff-run-%:
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The top's levels check wants the partition's run newer than every file that the partition's configuration reads,
# the top's RTL and bench among them, so the top's run first runs the partition's again when one of them changed.
SAD_RESULTS_FILES := $(addprefix $(BUILD)/flow/sad_partition/results/asap7/sad_partition/base/,1_synth.v 6_final.odb 6_final.gds)
SAD_SIGNOFF_INPUTS := $(shell find rtl tb tests models model views -type f 2>/dev/null) doc/specification.rst \
	designs/sad_partition.json $(wildcard signoff/sad_partition.* constraints/sad_partition_*) $(SAD_RESULTS_FILES)
SAD_SIGNOFF_REPORT := $(BUILD)/signoff/sad_partition/report.json

$(SAD_SIGNOFF_REPORT): $(SAD_SIGNOFF_INPUTS)
	signoff run signoff/sad_partition.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-run-motion_stats: $(SAD_SIGNOFF_REPORT)

# A sign-off run that ends in SIGNOFF OPEN exits 0 but is not signed off, so it is tallied as open. PARTIAL, or a
# log without a verdict line, counts as failed.
# SIGNOFF_FROM=STEP starts at that step, on the databases that the earlier steps left in build/, after a change
# that only that step and the later ones read. The summary log then says where it started.
SIGNOFF_FROM ?=
SIGNOFF_RUN_STEPS = $(if $(SIGNOFF_FROM),$(wordlist $(call signoff_step_index,$(SIGNOFF_FROM)),100,$(SIGNOFF_STEPS)),$(SIGNOFF_STEPS))
signoff_step_index = $(or $(strip $(foreach i,$(shell seq 1 $(words $(SIGNOFF_STEPS))),$(if $(filter $(1),$(word $(i),$(SIGNOFF_STEPS))),$(i)))),$(error SIGNOFF_FROM=$(1) is not a step of make signoff))

# The hand-off steps take the release and run names of mk/handoff.mk from the command line when they are given,
# and write them as not named when they are not, so make signoff runs whole without them.
signoff:
	@rm -rf $(SIGNOFF_ALL_DIR); mkdir -p $(SIGNOFF_ALL_DIR); \
	summary=$(SIGNOFF_ALL_DIR)/signoff.log; \
	passed=0; open=0; failed=""; rows=""; verdicts=""; \
	$(if $(SIGNOFF_FROM),echo "=== started at $(SIGNOFF_FROM) on the databases already in $(BUILD)" | tee -a $$summary;) \
	for step in $(SIGNOFF_RUN_STEPS); do \
	  log=$(SIGNOFF_ALL_DIR)/$$step.log; \
	  echo "=== $$step ($$log)" | tee -a $$summary; \
	  start=$$SECONDS; \
	  $(MAKE) --no-print-directory $$step > $$log 2>&1; rc=$$?; \
	  seconds=$$((SECONDS - start)); \
	  status=FAIL; \
	  case $$step in \
	    signoff-run-*) \
	      verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $$log | tail -n 1); \
	      verdicts="$$verdicts$${verdicts:+\n}signoff/$${step#signoff-run-}.toml: $${verdict:-no verdict line, exit $$rc}"; \
	      if [ $$rc -eq 0 ]; then \
	        case "$$verdict" in "SIGNOFF PASS "*) status=PASS;; "SIGNOFF OPEN "*) status=OPEN;; esac; \
	      fi;; \
	    *) [ $$rc -eq 0 ] && status=PASS;; \
	  esac; \
	  case $$status in \
	    PASS) passed=$$((passed + 1));; \
	    OPEN) open=$$((open + 1));; \
	    *) failed="$$failed $$step";; \
	  esac; \
	  tail -n 5 $$log | tee -a $$summary; \
	  rows="$$rows$$(printf '%-28s %-5s %6d s' $$step $$status $$seconds)\n"; \
	done; \
	{ \
	  echo "=== tally"; \
	  printf '%b' "$$rows"; \
	  echo "$$passed passed, $$open open, $$(echo $$failed | wc -w) failed$${failed:+:$$failed}"; \
	  printf '%b\n' "$$verdicts"; \
	} | tee -a $$summary; \
	[ -z "$$failed" ]

# The tally on three stand-in steps (tests/signoff_tally/fake_steps.mk): it must count one pass, one open run and
# one failure, and make signoff must fail. Until commit a47e09c the tally compared the whole verdict line with
# "SIGNOFF PASS" and so counted every passing run as failed.
.PHONY: signoff-tally-test
signoff-tally-test:
	@rm -rf $(BUILD)/signoff_tally; mkdir -p $(BUILD)/signoff_tally; \
	if MAKEFILES=$(CURDIR)/tests/signoff_tally/fake_steps.mk $(MAKE) --no-print-directory signoff \
	    SIGNOFF_ALL_DIR=$(BUILD)/signoff_tally \
	    SIGNOFF_STEPS="signoff-run-fakepass signoff-run-fakeopen signoff-run-fakefail" > $(BUILD)/signoff_tally/make.log 2>&1; then \
	  echo "signoff-tally-test: make signoff passed with a failing step"; exit 1; fi; \
	for row in "signoff-run-fakepass +PASS" "signoff-run-fakeopen +OPEN" "signoff-run-fakefail +FAIL" \
	    "1 passed, 1 open, 1 failed: signoff-run-fakefail"; do \
	  grep -q -E "^$$row" $(BUILD)/signoff_tally/signoff.log || { echo "signoff-tally-test: no line '$$row'"; exit 1; }; \
	done; \
	echo "signoff-tally-test: pass, open and failure counted as such"
