# CI CHECKS
# Each step runs even when an earlier one failed, and the tally ends the log.
CI_STEPS ?= ci-lock ci-design ci-model ci-flow ci-early ci-floorplan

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
	signoff run signoff/sad_partition.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_sad_partition
	signoff run signoff/motion_stats.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_motion_stats

ci-model:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory model-check

ci-early:
	signoff run signoff/sad_partition.toml -j $(THREADS) --out $(BUILD)/signoff/early_sad_partition \
	  --early $(BUILD)/flow/sad_partition/results/asap7/sad_partition/base/3_3_place_gp.odb
	$(MAKE) --no-print-directory synth-motion_stats
	signoff run signoff/motion_stats.toml -j $(THREADS) --out $(BUILD)/signoff/early_motion_stats \
	  --early $(BUILD)/flow/motion_stats/results/asap7/motion_stats/base/1_synth.v

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan
