# CI CHECKS
# Each step runs even when an earlier one failed, and the tally ends the log.
CI_STEPS ?= ci-lock ci-design ci-exceptions ci-model ci-flow ci-early ci-floorplan signoff-tally-test handoff-names-test

test:
	@pass=0; fail=0; failed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass+1)); else fail=$$((fail+1)); failed="$$failed $$step"; fi; \
	done; \
	[ -z "$$failed" ] || echo "failed steps:$$failed"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

ci-lock:
	signoff lock

ci-design:
	signoff run signoff/sad_partition.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_sad_partition
	signoff run signoff/motion_stats.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci_motion_stats

# The assertions and the proof behind the timing exceptions
ci-exceptions:
	$(MAKE) --no-print-directory exceptions

ci-model:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory model-check

# The top's synthesis reads the partition's Liberty. A clean checkout has no routed partition, so CI writes its
# views from the globally placed database; the top's netlist does not depend on them, since the partition is a
# black box to synthesis.
CI_ABSTRACT = $(BUILD)/flow/sad_partition/abstract

ci-early:
	signoff run signoff/sad_partition.toml -j $(THREADS) --out $(BUILD)/signoff/early_sad_partition \
	  --early $(BUILD)/flow/sad_partition/results/asap7/sad_partition/base/3_3_place_gp.odb
	if [ ! -f $(CI_ABSTRACT)/sad_partition_slow.lib ]; then \
	  mkdir -p $(CI_ABSTRACT); \
	  for corner in slow fast typical; do \
	    VIEW_DATABASE=$(SAD_RESULTS)/3_3_place_gp.odb VIEW_CORNER=$$corner VIEW_DIR=$(CI_ABSTRACT) \
	    $(SAD_SESSION) -log $(CI_ABSTRACT)/$$corner.log flow/sad_partition/abstract.tcl || exit 1; \
	  done; \
	fi
	$(MAKE) --no-print-directory synth-motion_stats
	signoff run signoff/motion_stats.toml -j $(THREADS) --out $(BUILD)/signoff/early_motion_stats \
	  --early $(BUILD)/flow/motion_stats/results/asap7/motion_stats/base/1_synth.v

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan
