# HAND-OFF PACKAGE
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS := 2
HANDOFF_SESSION = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -threads $(HANDOFF_THREADS) -exit

# Database folders, the flow's results unless given on the command line
HANDOFF_RESULTS_sad_partition ?= $(BUILD)/flow/sad_partition/results/asap7/sad_partition/base
HANDOFF_RESULTS_motion_stats ?= $(BUILD)/flow/motion_stats/results/asap7/motion_stats/base

# The sign-off run of each level must have read the database above, because the package takes the netlist and the
# parasitics (one SPEF for each extraction corner) that it timed.
HANDOFF_SIGNOFF_sad_partition ?= $(BUILD)/signoff/sad_partition
HANDOFF_SIGNOFF_motion_stats ?= $(BUILD)/signoff/motion_stats

# Release and run names for the manifests and timing reports, given on make's command line. A name that is not given
# is written as not named, with the variable that would give it, so make handoff and make signoff run from a clean
# checkout without them. The package's paths and checksums say what it was made from in either case. Only
# make handoff-record needs a name: the release that the package must carry.
HANDOFF_RELEASE ?=
HANDOFF_RUN_sad_partition ?=
HANDOFF_RUN_motion_stats ?=
HANDOFF_SIGNOFF_RUN_sad_partition ?=
HANDOFF_SIGNOFF_RUN_motion_stats ?=

handoff_unnamed_release := not named (no HANDOFF_RELEASE)
handoff_release = $(or $(strip $(HANDOFF_RELEASE)),$(handoff_unnamed_release))
handoff_run = $(or $(strip $(HANDOFF_RUN_$(1))),run not named (no HANDOFF_RUN_$(1)))
handoff_signoff_run = $(or $(strip $(HANDOFF_SIGNOFF_RUN_$(1))),sign-off run not named (no HANDOFF_SIGNOFF_RUN_$(1)))

HANDOFF_NAMES := HANDOFF_RELEASE HANDOFF_RUN_sad_partition HANDOFF_RUN_motion_stats \
	HANDOFF_SIGNOFF_RUN_sad_partition HANDOFF_SIGNOFF_RUN_motion_stats

# The top's timing views are written against the partition views that its flow and sign-off read.
HANDOFF_PARTITION_VIEWS ?= $(BUILD)/flow/sad_partition/abstract

# The top's bump map, written by its floorplan
HANDOFF_BUMPS ?= $(BUILD)/flow/motion_stats/reports/asap7/motion_stats/base/bumps.txt

# The flat assembly's reports, from make flat-timing, go into the top's package.
HANDOFF_FLAT_TIMING ?= $(FLAT_DIR)
HANDOFF_FLAT_TIMING_FILES := $(foreach run,func_SS func_FF shift_SS shift_FF,$(run).log $(run)_timing.txt)

HANDOFF_FREEZE := 9bd71c6
HANDOFF_RECORD_DIR ?= runs

.PHONY: handoff handoff-sad_partition handoff-motion_stats handoff-inputs-sad_partition handoff-inputs-motion_stats \
	handoff-record handoff-bad handoff-names-test flat-gds flat-gds-bad

handoff: handoff-sad_partition handoff-motion_stats

# FLAT GDS
FLAT_TOP_GDS ?= $(HANDOFF_RESULTS_motion_stats)/6_final.gds
FLAT_PARTITION_GDS ?= $(HANDOFF_RESULTS_sad_partition)/6_final.gds
FLAT_GDS ?= $(HANDOFF_DIR)/motion_stats/motion_stats_flat.gds
FLAT_LOG_DIR := $(HANDOFF_DIR)/logs
FLAT_MERGE = klayout -b -r scripts/flat_gds.py -rd top_gds=$(FLAT_TOP_GDS) -rd partition_gds=$(FLAT_PARTITION_GDS) \
	-rd copies=4

flat-gds:
	mkdir -p $(dir $(FLAT_GDS)) $(FLAT_LOG_DIR)
	rm -f $(FLAT_GDS)
	set -o pipefail; $(FLAT_MERGE) -rd flat_gds=$(FLAT_GDS) 2>&1 | tee $(FLAT_LOG_DIR)/flat_gds.log

# The same merge with the partition cell renamed in the top's layout, then with a box added to a kit cell that both
# files hold. Each must fail for its own reason and write nothing.
flat-gds-bad:
	@mkdir -p $(FLAT_LOG_DIR)/bad; \
	for case in rename:"has no cell sad_partition" clash:"differs between the top and the partition GDS"; do \
	  name=$${case%%:*}; reason=$${case#*:}; log=$(FLAT_LOG_DIR)/flat_gds_bad_$$name.log; \
	  rm -f $(FLAT_LOG_DIR)/bad/$$name.gds; \
	  if $(FLAT_MERGE) -rd flat_gds=$(FLAT_LOG_DIR)/bad/$$name.gds -rd break_input=$$name > $$log 2>&1; then \
	    echo "flat-gds-bad: the $$name case passed"; exit 1; fi; \
	  grep -e 'failure test' -e ERROR -e 'FLAT GDS' $$log; \
	  grep -q "ERROR .*$$reason" $$log || { echo "flat-gds-bad: the $$name case failed for another reason"; exit 1; }; \
	  [ ! -e $(FLAT_LOG_DIR)/bad/$$name.gds ] || { echo "flat-gds-bad: the $$name case wrote a GDS"; exit 1; }; \
	  echo "flat-gds-bad: the $$name case was caught"; \
	done

# COMMON STEPS
handoff_package = $(HANDOFF_DIR)/$(1)
handoff_logs = $(HANDOFF_DIR)/logs/$(1)
handoff_commit = $$(git log -1 --format=%h -- $(1))$$(git diff --quiet HEAD -- $(1) || echo ' with uncommitted changes')

# $(1) level
define handoff_check_files
for file in $(addprefix $(HANDOFF_RESULTS_$(1))/6_final.,odb gds spef) $(HANDOFF_SIGNOFF_$(1))/report.json \
    $(addprefix $(HANDOFF_SIGNOFF_$(1))/layout/final.,odb v) $(HANDOFF_SIGNOFF_$(1))/parasitics/{SS,TT,FF}.spef; do \
  [ -s $$file ] || { echo "handoff-$(1): $$file is missing"; exit 1; }; \
done
endef

# $(1) level, $(2) further arguments. The database must be the one that the sign-off run read.
define handoff_manifest
$(PYTHON) scripts/handoff_manifest.py --level $(1) --package $(call handoff_package,$(1)) \
  --database $(HANDOFF_RESULTS_$(1))/6_final.odb --run "$(call handoff_run,$(1))" --signoff $(HANDOFF_SIGNOFF_$(1)) \
  --signoff-run "$(call handoff_signoff_run,$(1))" --release "$(handoff_release)" $(2)
endef

# $(1) level, $(2) extra environment. One session for each corner.
define handoff_views
for corner in slow typical fast; do \
  VIEW_CORNER=$$corner VIEW_DIR=$(call handoff_package,$(1)) $(2) \
  $(HANDOFF_SESSION) -log $(call handoff_logs,$(1))/$$corner.log flow/$(1)/abstract.tcl \
  > /dev/null || { tail -n 20 $(call handoff_logs,$(1))/$$corner.log; exit 1; }; \
done
endef

# $(1) level, $(2) extra environment. One session for each mode and corner: setup at SS, hold at FF. The
# functional run at SS also writes the port budgets.
define handoff_timing
package=$(call handoff_package,$(1)); \
mkdir -p $$package/timing; \
for mode in func shift; do \
  for corner in SS FF; do \
    log=$(call handoff_logs,$(1))/timing_$${mode}_$$corner.log; \
    budgets=; [ $$mode$$corner != funcSS ] || budgets=HANDOFF_BUDGETS=$$package/timing/$(1)_budgets.rpt; \
    env $$budgets HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_TIMING_DIR=$$package/timing \
      HANDOFF_WORK=$(call handoff_logs,$(1)) \
      HANDOFF_DATABASE=$(HANDOFF_SIGNOFF_$(1))/layout/final.odb HANDOFF_SPEF=$$package/$(1)_$$corner.spef \
      HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_$(1))/report.json \
      HANDOFF_SIGNOFF_RUN="$(call handoff_signoff_run,$(1))" HANDOFF_RELEASE="$(handoff_release)" $(2) \
      $(HANDOFF_SESSION) -log $$log scripts/handoff_timing.tcl > /dev/null || { tail -n 20 $$log; exit 1; }; \
    grep '^handoff timing' $$log; \
  done; \
done
endef

# $(1) level. The netlist and the SPEF are those that the sign-off run timed.
define handoff_copy
cp $(HANDOFF_RESULTS_$(1))/6_final.gds $(call handoff_package,$(1))/$(1).gds
cp $(HANDOFF_SIGNOFF_$(1))/layout/final.v $(call handoff_package,$(1))/$(1).v
for corner in SS TT FF; do \
  cp $(HANDOFF_SIGNOFF_$(1))/parasitics/$$corner.spef $(call handoff_package,$(1))/$(1)_$$corner.spef; \
done
cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(call handoff_package,$(1))/
endef

# $(1) level; file, what made it, a file it must equal, a sign-off input to compare with
handoff_entry = printf '%s\t%s\t%s\t%s\n' "$(2)" "$(3)" "$(or $(4),-)" "$(or $(5),-)" \
	>> $(call handoff_logs,$(1))/files.tsv

# $(1) level, $(2) the folder of views that the package's LEF and Liberty must equal, if any
define handoff_common_entries
rm -f $(call handoff_logs,$(1))/files.tsv; \
signoff="$(call handoff_signoff_run,$(1))"; views="make handoff on $(call handoff_run,$(1)), flow/$(1)/abstract.tcl"; \
$(call handoff_entry,$(1),$(1).gds,$(call handoff_run,$(1)) (the flow's 6_final.gds),$(HANDOFF_RESULTS_$(1))/6_final.gds); \
$(call handoff_entry,$(1),$(1).lef,$$views,$(if $(2),$(2)/$(1).lef)); \
for corner in slow typical fast; do \
  $(call handoff_entry,$(1),$(1)_$$corner.lib,$$views$(comma) $$corner corner,$(if $(2),$(2)/$(1)_$$corner.lib)); \
done; \
$(call handoff_entry,$(1),$(1).v,$$signoff (layout/final.v),$(HANDOFF_SIGNOFF_$(1))/layout/final.v); \
for corner in SS TT FF; do \
  spef=$(HANDOFF_SIGNOFF_$(1))/parasitics/$$corner.spef; \
  $(call handoff_entry,$(1),$(1)_$$corner.spef,$$signoff (parasitics/$$corner.spef),$$spef); \
done; \
for mode in func shift; do \
  sdc=constraints/$(1)_$$mode.sdc; \
  $(call handoff_entry,$(1),$(1)_$$mode.sdc,committed at $(call handoff_commit,$$sdc),$$sdc); \
done; \
for mode in func shift; do \
  for corner in SS FF; do \
    for kind in rpt sdc; do \
      $(call handoff_entry,$(1),timing/$(1)_$${mode}_$$corner.$$kind,make handoff on $(call handoff_run,$(1)) with the \
        $$corner SPEF$(comma) scripts/handoff_timing.tcl); \
    done; \
  done; \
done; \
$(call handoff_entry,$(1),timing/$(1)_budgets.rpt,make handoff from the functional SDC$(comma) \
  scripts/handoff_timing.tcl)
endef

comma := ,

# $(1) level
define handoff_common_notes
echo "Each Liberty file is written in an OpenROAD session of its own, with one corner loaded, from the functional SDC \
without set_driving_cell (::abstract_views), the flow's routed parasitics and zero clock source latency." > $(2); \
echo "The kit's SRAM views are typical only, so every corner carries typical SRAM delays under a 10% derate, and \
figures that rest on them are estimates." >> $(2); \
echo "Sign-off extracts one SPEF for each of its corners (SS, TT, FF) with OpenRCX. ASAP7 has one rule set, so the \
three files hold the same extraction. They use the hierarchy divider |." >> $(2); \
echo "The SDC files source /opt/signoff/sdc.tcl from the sign-off installation, whose at_mean_arrival counts each \
port budget from the mean clock arrival at the level's registers. timing/$(1)_MODE_CORNER.sdc are the same \
constraints as the timer held them (write_sdc), with each budget tied to a reference register, for a timer \
without that file." >> $(2); \
echo "timing/$(1)_MODE_CORNER.rpt come from scripts/handoff_timing.tcl, one OpenROAD session for each mode and \
corner on the sign-off database and that corner's SPEF: setup at SS, hold at FF, the worst paths, the clock \
insertion of each clock and at the registers of each port group. timing/$(1)_budgets.rpt lists the port budgets \
by side. Like sign-off, the sessions read the kit's clock gates without the condition on their CLK to GCLK arc \
that would stop every rising edge while scan_en is 1. Each report gives sign-off's worst slack beside its own." \
>> $(2)
endef

# $(1) level; the port budgets against the RTL freeze
define handoff_budget_history
{ \
  echo; \
  echo "The budgets stand in constraints/$(1)_func.sdc, last changed at commit \
    $(call handoff_commit,constraints/$(1)_func.sdc)."; \
  if git diff --quiet $(HANDOFF_FREEZE) -- constraints/$(1)_func.sdc; then \
    echo "They are unchanged since the RTL freeze at commit $(HANDOFF_FREEZE)."; \
  else \
    echo "They changed after the RTL freeze at commit $(HANDOFF_FREEZE):" \
      $$(git log --format=%h $(HANDOFF_FREEZE)..HEAD -- constraints/$(1)_func.sdc) \
      $$(git diff --quiet HEAD -- constraints/$(1)_func.sdc || echo 'and uncommitted changes'); \
  fi; \
} >> $(call handoff_package,$(1))/timing/$(1)_budgets.rpt
endef

# PARTITION
handoff-inputs-sad_partition:
	@$(call handoff_check_files,sad_partition)
	@mkdir -p $(call handoff_package,sad_partition)
	@$(call handoff_manifest,sad_partition,--check-only)

handoff-sad_partition: handoff-inputs-sad_partition
	rm -rf $(call handoff_package,sad_partition) $(call handoff_logs,sad_partition)
	mkdir -p $(call handoff_package,sad_partition) $(call handoff_logs,sad_partition)
	@$(call handoff_views,sad_partition,SAD_RESULTS=$(HANDOFF_RESULTS_sad_partition))
	$(call handoff_copy,sad_partition)
	@$(call handoff_timing,sad_partition,)
	@$(call handoff_budget_history,sad_partition)
	@$(call handoff_common_entries,sad_partition,$(HANDOFF_PARTITION_VIEWS)); \
	notes=$(call handoff_logs,sad_partition)/notes.txt; \
	$(call handoff_common_notes,sad_partition,$$notes); \
	echo "The three Liberty files and the LEF equal those in $(HANDOFF_PARTITION_VIEWS), which the top's flow \
	and sign-off read." >> $$notes; \
	$(call handoff_manifest,sad_partition,--files $(call handoff_logs,sad_partition)/files.tsv --notes $$notes)

# TOP
HANDOFF_SENSOR_VIEWS := droop_temp_sensor.lef droop_temp_sensor_slow.lib droop_temp_sensor_typical.lib \
	droop_temp_sensor_fast.lib
HANDOFF_TOP_INPUTS := $(FLAT_PARTITION_GDS) $(HANDOFF_PARTITION_VIEWS)/sad_partition.lef \
	$(foreach corner,slow typical fast,$(HANDOFF_PARTITION_VIEWS)/sad_partition_$(corner).lib)
HANDOFF_TOP_VIEW_SETTINGS := TOP_RESULTS=$(HANDOFF_RESULTS_motion_stats) PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS)

# A flat timing log without its verdict line comes from a run that did not finish. A development run, on a placed
# top or with ideal clocks, is never handed off.
handoff-inputs-motion_stats:
	@$(call handoff_check_files,motion_stats)
	@[ -s $(HANDOFF_BUMPS) ] || { echo "handoff-motion_stats: the bump map $(HANDOFF_BUMPS) is missing"; exit 1; }
	@for file in $(addprefix $(HANDOFF_FLAT_TIMING)/,$(HANDOFF_FLAT_TIMING_FILES)); do \
	  [ -s $$file ] || { echo "handoff-motion_stats: flat timing report $$file is missing"; exit 1; }; \
	  grep -q -E '^flat timing (func|shift)/(SS|FF): (PASS|FAIL)' $$file || \
	    { echo "handoff-motion_stats: flat timing report $$file has no verdict line"; exit 1; }; \
	  ! grep -q 'DEVELOPMENT RUN' $$file || { echo "handoff-motion_stats: $$file is a development run"; exit 1; }; \
	done
	@mkdir -p $(call handoff_package,motion_stats)
	@$(call handoff_manifest,motion_stats,--check-only $(addprefix --input ,$(HANDOFF_TOP_INPUTS)))

handoff-motion_stats: handoff-inputs-motion_stats
	rm -rf $(call handoff_package,motion_stats) $(call handoff_logs,motion_stats)
	mkdir -p $(call handoff_package,motion_stats) $(call handoff_logs,motion_stats)
	$(MAKE) --no-print-directory flat-gds FLAT_GDS=$(call handoff_package,motion_stats)/motion_stats_flat.gds
	@$(call handoff_views,motion_stats,$(HANDOFF_TOP_VIEW_SETTINGS))
	$(call handoff_copy,motion_stats)
	cp $(addprefix views/,$(HANDOFF_SENSOR_VIEWS)) $(call handoff_package,motion_stats)/
	cp $(HANDOFF_BUMPS) $(call handoff_package,motion_stats)/motion_stats_bumps.txt
	mkdir -p $(call handoff_package,motion_stats)/flat_timing
	cp $(addprefix $(HANDOFF_FLAT_TIMING)/,$(HANDOFF_FLAT_TIMING_FILES)) \
	  $(call handoff_package,motion_stats)/flat_timing/
	@$(call handoff_timing,motion_stats,HANDOFF_PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS))
	@$(call handoff_budget_history,motion_stats)
	@$(call handoff_common_entries,motion_stats,); \
	judged=$(BUILD)/handoff/motion_stats/motion_stats_flat.gds; \
	$(call handoff_entry,motion_stats,motion_stats_flat.gds,make flat-gds on $(call handoff_run,motion_stats) and \
	$(call handoff_run,sad_partition)$(comma) scripts/flat_gds.py,,$$judged); \
	$(call handoff_entry,motion_stats,motion_stats_bumps.txt,$(call handoff_run,motion_stats)$(comma) the floorplan's \
	bump map from flow/motion_stats/pdn.tcl,$(HANDOFF_BUMPS)); \
	for view in $(HANDOFF_SENSOR_VIEWS); do \
	  source=views/$$view; \
	  $(call handoff_entry,motion_stats,$$view,committed at $(call handoff_commit,$$source),$$source); \
	done; \
	for file in $(HANDOFF_FLAT_TIMING_FILES); do \
	  verdict=$$(grep -E '^flat timing (func|shift)/(SS|FF): ' $(HANDOFF_FLAT_TIMING)/$$file | tail -n 1); \
	  $(call handoff_entry,motion_stats,flat_timing/$$file,make flat-timing in $(HANDOFF_FLAT_TIMING)$(comma) \
	  $$verdict,$(HANDOFF_FLAT_TIMING)/$$file); \
	done; \
	notes=$(call handoff_logs,motion_stats)/notes.txt; \
	$(call handoff_common_notes,motion_stats,$$notes); \
	echo "The top's Liberty, LEF and timing reports rest on the partition's views in $(HANDOFF_PARTITION_VIEWS), \
	so they hold no path inside the copies. flat_timing/ has the flat assembly's reports, both levels' sign-off \
	netlists and parasitics timed together (make flat-timing)." >> $$notes; \
	echo "motion_stats.gds is the flow's GDS, with empty partition, SRAM and sensor cells. In \
	motion_stats_flat.gds each copy holds the partition's layout, and only the SRAMs and the sensor stay empty, \
	because neither has a layout in the kit or in the project. The flat GDS is written without timestamps, so \
	the same inputs give the same bytes, and the list above says whether sign-off read this very file." >> $$notes; \
	echo "The sensor's views are the project's, written from the figures that the analog team gave. VDDS is its \
	own 0.7 V rail and must never be joined to VDD." >> $$notes; \
	echo "motion_stats_bumps.txt is the bump map: net, layer and the centre of each bump on its M9 strap, in um \
	from the die's lower left corner. The single VDDS bump and the VSS bump next to it are the sensor's pair." \
	>> $$notes; \
	$(call handoff_manifest,motion_stats,--files $(call handoff_logs,motion_stats)/files.tsv --notes $$notes \
	  $(addprefix --input ,$(HANDOFF_TOP_INPUTS)))

# RECORD
# The manifests are committed in runs/ for the released package, once the package still matches them and names the
# release being recorded.
handoff-record:
	@[ -n "$(strip $(HANDOFF_RELEASE))" ] || { echo 'handoff-record: HANDOFF_RELEASE is not set. Set it on the \
	  command line to the release that the package belongs to (for example 1.1).' >&2; exit 1; }
	@for level in sad_partition motion_stats; do \
	  (cd $(HANDOFF_DIR)/$$level && sha256sum --quiet --strict -c SHA256SUMS) || \
	    { echo "handoff-record: $(HANDOFF_DIR)/$$level no longer matches its manifest"; exit 1; }; \
	  release=$$(sed -n 's/^Release: //p' $(HANDOFF_DIR)/$$level/MANIFEST.txt); \
	  [ "$$release" = "$(HANDOFF_RELEASE)" ] || \
	    { echo "handoff-record: $(HANDOFF_DIR)/$$level is the package of release $${release:-(none)}, not of $(HANDOFF_RELEASE)"; \
	      exit 1; }; \
	  mkdir -p $(HANDOFF_RECORD_DIR); \
	  cp $(HANDOFF_DIR)/$$level/MANIFEST.txt $(HANDOFF_RECORD_DIR)/handoff_$$level.txt; \
	  echo "handoff-record: $(HANDOFF_RECORD_DIR)/handoff_$$level.txt"; \
	done

# BROKEN INPUTS
# The top's inputs with an empty flat timing folder, then with the partition's database against the top's sign-off
# run. Each must fail for its own reason before anything is built. The second case gets flat timing logs that
# carry only their verdict lines, so that it can fail nowhere else. Both get stand-in names, which no package keeps.
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/logs/bad
HANDOFF_BAD_NAMES := $(foreach name,$(HANDOFF_NAMES),$(name)=handoff-bad)

handoff-bad:
	@rm -rf $(HANDOFF_BAD_DIR); mkdir -p $(HANDOFF_BAD_DIR)/no_flat_timing $(HANDOFF_BAD_DIR)/flat_timing; \
	for file in $(HANDOFF_FLAT_TIMING_FILES); do \
	  session=$${file%.log}; session=$${session%_timing.txt}; \
	  echo "flat timing $${session/_//}: PASS" > $(HANDOFF_BAD_DIR)/flat_timing/$$file; \
	done; \
	for case in flat:"flat timing report .* is missing" database:"parasitics do not belong to this database"; do \
	  name=$${case%%:*}; reason=$${case#*:}; log=$(HANDOFF_BAD_DIR)/$$name.log; \
	  case $$name in \
	    flat) settings="HANDOFF_FLAT_TIMING=$(HANDOFF_BAD_DIR)/no_flat_timing";; \
	    database) settings="HANDOFF_FLAT_TIMING=$(HANDOFF_BAD_DIR)/flat_timing \
	      HANDOFF_RESULTS_motion_stats=$(HANDOFF_RESULTS_sad_partition)";; \
	  esac; \
	  if $(MAKE) --no-print-directory handoff-inputs-motion_stats HANDOFF_DIR=$(HANDOFF_BAD_DIR)/$$name $$settings \
	      $(HANDOFF_BAD_NAMES) > $$log 2>&1; then \
	    echo "handoff-bad: the $$name case passed"; exit 1; fi; \
	  grep -E 'handoff-motion_stats: ' $$log; \
	  grep -q -E "$$reason" $$log || { echo "handoff-bad: the $$name case failed for another reason"; exit 1; }; \
	  echo "handoff-bad: the $$name case was caught"; \
	done

# Names. The hand-off targets and make signoff run without the release and run names: with stand-in steps and
# folders that hold no database, make signoff must run every step, and the hand-off steps must fail on the missing
# database, not on a name. make handoff-record must stop at once without HANDOFF_RELEASE, and must refuse a package
# whose manifest names no release (a stand-in package with valid checksums), writing no record in either case.
HANDOFF_NAMES_DIR := $(HANDOFF_DIR)/logs/names
HANDOFF_NO_NAMES := $(foreach name,$(HANDOFF_NAMES),$(name)=)
HANDOFF_NAMES_PATHS := HANDOFF_DIR=$(HANDOFF_NAMES_DIR)/package HANDOFF_RECORD_DIR=$(HANDOFF_NAMES_DIR)/record \
	HANDOFF_RESULTS_sad_partition=$(HANDOFF_NAMES_DIR)/none HANDOFF_RESULTS_motion_stats=$(HANDOFF_NAMES_DIR)/none \
	HANDOFF_SIGNOFF_sad_partition=$(HANDOFF_NAMES_DIR)/none HANDOFF_SIGNOFF_motion_stats=$(HANDOFF_NAMES_DIR)/none \
	SIGNOFF_ALL_DIR=$(HANDOFF_NAMES_DIR)/signoff_all \
	SIGNOFF_STEPS="signoff-run-fakepass handoff-sad_partition handoff-motion_stats"

handoff-names-test:
	@rm -rf $(HANDOFF_NAMES_DIR); mkdir -p $(HANDOFF_NAMES_DIR); \
	log=$(HANDOFF_NAMES_DIR)/signoff.log; \
	if MAKEFILES=$(CURDIR)/tests/signoff_tally/fake_steps.mk $(MAKE) --no-print-directory signoff \
	    $(HANDOFF_NO_NAMES) $(HANDOFF_NAMES_PATHS) > $$log 2>&1; then \
	  echo "handoff-names-test: make signoff passed with no database"; exit 1; fi; \
	for row in "signoff-run-fakepass +PASS" "handoff-sad_partition +FAIL" "handoff-motion_stats +FAIL" \
	    "1 passed, 0 open, 2 failed: handoff-sad_partition handoff-motion_stats"; do \
	  grep -q -E "^$$row" $(HANDOFF_NAMES_DIR)/signoff_all/signoff.log || \
	    { cat $$log; echo "handoff-names-test: make signoff without names has no line '$$row'"; exit 1; }; \
	done; \
	for level in sad_partition motion_stats; do \
	  step=$(HANDOFF_NAMES_DIR)/signoff_all/handoff-$$level.log; \
	  grep -q "^handoff-$$level: $(HANDOFF_NAMES_DIR)/none/6_final.odb is missing" $$step || \
	    { cat $$step; echo "handoff-names-test: handoff-$$level failed for another reason"; exit 1; }; \
	  ! grep -q -i -E 'HANDOFF_(RELEASE|RUN|SIGNOFF_RUN)|not set' $$step || \
	    { cat $$step; echo "handoff-names-test: handoff-$$level asked for a name"; exit 1; }; \
	done; \
	echo "handoff-names-test: make signoff ran every step without the names, and each hand-off step failed only on \
	its missing database"; \
	log=$(HANDOFF_NAMES_DIR)/record_unset.log; \
	if $(MAKE) --no-print-directory handoff-record $(HANDOFF_NO_NAMES) $(HANDOFF_NAMES_PATHS) > $$log 2>&1; then \
	  echo "handoff-names-test: handoff-record passed without HANDOFF_RELEASE"; exit 1; fi; \
	grep -q "^handoff-record: HANDOFF_RELEASE is not set\. " $$log || \
	  { cat $$log; echo "handoff-names-test: handoff-record did not ask for HANDOFF_RELEASE"; exit 1; }; \
	echo "handoff-names-test: handoff-record stopped without HANDOFF_RELEASE"; \
	for level in sad_partition motion_stats; do \
	  package=$(HANDOFF_NAMES_DIR)/package/$$level; mkdir -p $$package; \
	  printf '%s\n' "$$level hand-off package" "" "Release: $(handoff_unnamed_release)" > $$package/MANIFEST.txt; \
	  echo stand-in > $$package/$$level.v; \
	  (cd $$package && sha256sum $$level.v > SHA256SUMS); \
	done; \
	log=$(HANDOFF_NAMES_DIR)/record_unnamed.log; \
	if $(MAKE) --no-print-directory handoff-record $(HANDOFF_NO_NAMES) HANDOFF_RELEASE=9.9 $(HANDOFF_NAMES_PATHS) \
	    > $$log 2>&1; then \
	  echo "handoff-names-test: handoff-record took a package that names no release"; exit 1; fi; \
	grep -q "is the package of release $(handoff_unnamed_release), not of 9\.9" $$log || \
	  { cat $$log; echo "handoff-names-test: handoff-record failed for another reason"; exit 1; }; \
	[ ! -e $(HANDOFF_NAMES_DIR)/record ] || { echo "handoff-names-test: handoff-record wrote a record"; exit 1; }; \
	echo "handoff-names-test: handoff-record refused a package that names no release"
