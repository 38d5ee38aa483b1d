# ============================================================================
# signoff.mk : own checks, hand-off views and the whole sign-off
# ============================================================================

OWN          := $(BUILD)/own
HANDOFF      := $(BUILD)/handoff
SIGNOFF_OUT  := $(BUILD)/so
SIGNOFF_JOBS ?= 6

PARTITION_INSTANCES := u_corr0 u_corr1 u_corr2 u_corr3

# The routed layouts of each level. The top may be routed in another build
# folder: make own-checks tracker_FINAL_DIR=build/topwork/tracker
correlator_FINAL_DIR ?= $(BUILD)/correlator
tracker_FINAL_DIR    ?= $(BUILD)/tracker

# Layouts and views are named by absolute path, which no stage rule of the
# flow matches, so that the checks read them as they are and never rerun a
# layout stage.
final_of = $(abspath $($(1)_FINAL_DIR))/final

# Static drop of each level, from its sign-off run
correlator_IR_RESULT ?= $(SIGNOFF_OUT)/correlator/ir
tracker_IR_RESULT    ?= $(SIGNOFF_OUT)/tracker/ir

# Routed layouts are extracted. The placement estimate serves trial runs on
# a level that is not routed yet: tracker_PARASITICS=placement
correlator_PARASITICS ?= extract
tracker_PARASITICS    ?= extract

# $(1) level, $(2) corner
level_liberty = $(CELL_LIB_$(2)) $(SRAM_LIB_$(2)) \
  $(if $(filter top,$($(1)_KIND)),$(VIEWS)/$(PARTITION)_$(2).lib)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# $(1) level
define handoff_level
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,slow typ fast,$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: \
    $(call final_of,$(1)).odb flow/handoff.tcl flow/extract.tcl $(if $(filter partition,$($(1)_KIND)),$(abspath $(VIEWS))/$(PARTITION).lef)
	@mkdir -p $(HANDOFF)/$(1)/logs
	@echo "== $(1) handoff netlists, abstract, parasitics"
	@INPUT=$(call final_of,$(1)).odb OUTPUT_DIR=$(HANDOFF)/$(1) PARASITICS=$($(1)_PARASITICS) \
	  RCX_RULES=$(RCX_RULES) RC_SETTINGS=$(RC_SETTINGS) LIBERTY="$(call level_liberty,$(1),slow)" \
	  FILL_CELLS="$(FILL_CELLS)" ABSTRACT_LEF=$(if $(filter partition,$($(1)_KIND)),$(abspath $(VIEWS))/$(PARTITION).lef) \
	  $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/$(1)/logs/handoff.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/logs/handoff.log; exit 1; }

$(HANDOFF)/$(1)/$(1).gds: $(call final_of,$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The report goes out as it reads, FAIL included. The target fails only
# when the report is not written or carries no verdict.
$(HANDOFF)/$(1)/$(1)_trunk.txt: $(call final_of,$(1)).odb flow/check_trunk.py
	@mkdir -p $(HANDOFF)/$(1)/logs
	@echo "== $(1) handoff trunk compliance"
	@rm -f $$@.tmp
	@INPUT=$(call final_of,$(1)).odb REPORT=$$@.tmp \
	  $(OPENROAD_PYTHON) flow/check_trunk.py > $(HANDOFF)/$(1)/logs/trunk.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/logs/trunk.log; exit 1; }
	@grep -E '^(PASS|FAIL) trunk' $$@.tmp || { echo "no verdict in $$@.tmp"; exit 1; }
	@mv $$@.tmp $$@

$(foreach mode,func shift,$(foreach corner,slow typ fast,
$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc: $(call final_of,$(1)).odb $(HANDOFF)/$(1)/$(1)_$(corner).spef \
    constraints/$(1)_$(mode).sdc constraints/grade_change.tcl flow/handoff_sdc.tcl
	@echo "== $(1) handoff constraints $(mode) $(corner)"
	@$(call session,$(1),$(corner)) LIBERTY="$(call level_liberty,$(1),$(corner))" \
	  SDC_FILE=constraints/$(1)_$(mode).sdc SIGNOFF_MODE=$(mode) \
	  INPUT=$(call final_of,$(1)).odb SPEF=$(HANDOFF)/$(1)/$(1)_$(corner).spef \
	  OUTPUT=$$@ $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF)/$(1)/logs/sdc_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/logs/sdc_$(mode)_$(corner).log; exit 1; }
))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds \
  $(foreach corner,slow typ fast,$(HANDOFF)/$(1)/$(1)_$(corner).spef) $(HANDOFF)/$(1)/$(1)_trunk.txt \
  $(foreach mode,func shift,$(foreach corner,slow typ fast,$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
endef

$(foreach name,correlator tracker,$(eval $(call handoff_level,$(name))))

# The partition's timing views are the ones the top was built on
$(HANDOFF)/$(PARTITION)/$(PARTITION)_%.lib: $(abspath $(VIEWS))/$(PARTITION)_%.lib
	@mkdir -p $(@D)
	cp $< $@

handoff-$(PARTITION): $(foreach corner,slow typ fast,$(HANDOFF)/$(PARTITION)/$(PARTITION)_$(corner).lib \
  $(HANDOFF)/$(PARTITION)/$(PARTITION)_shift_$(corner).lib)

.PHONY: handoff
handoff: handoff-correlator handoff-tracker

# Scan shift through every chain of both levels, on the netlists that are
# handed off, since every stage after placement still edits the netlist
.PHONY: scan-flush
scan-flush: $(HANDOFF)/correlator/correlator.v $(HANDOFF)/tracker/tracker.v
	bash tests/scan/run.sh correlator $(HANDOFF)/correlator/correlator.v
	bash tests/scan/run.sh tracker $(HANDOFF)/tracker/tracker.v

# The set built a second time from the same layouts, in a folder of its own,
# must give equal SHA-256 sums, file for file (review row R18)
HANDOFF_REPEAT := $(BUILD)/handoff_repeat

.PHONY: handoff-repeat
handoff-repeat: handoff
	rm -rf $(HANDOFF_REPEAT)
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_REPEAT)
	bash tests/handoff_repeat.sh $(HANDOFF) $(HANDOFF_REPEAT)

.PHONY: handoff-manifest
handoff-manifest: handoff
	python3 flow/handoff_manifest.py --handoff $(HANDOFF) --output doc/handoff.rst

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The top on the partition's timing models, against the flat run's slack at
# the partition ports. A model named here replaces the hand-off's.
ABSTRACT_OUT        ?= $(OWN)/abstract
ABSTRACT_MODEL_slow ?=
ABSTRACT_MODEL_typ  ?=
ABSTRACT_MODEL_fast ?=

# Library, corner name and role of each corner, for the flat and abstract checks
own_corners = $(foreach corner,slow typ fast,LIBERTY_$(corner)="$(CELL_LIB_$(corner)) $(SRAM_LIB_$(corner))" \
  CORNER_$(corner)=$(CORNER_$(corner)) ROLE_$(corner)=$(ROLE_$(corner)))

abstract_compare = $(MAKE) --no-print-directory \
    $(foreach corner,slow typ fast,$(HANDOFF)/$(PARTITION)/$(PARTITION)_$(corner).lib $(HANDOFF)/$(PARTITION)/$(PARTITION)_shift_$(corner).lib) && \
  $(own_corners) PARTITION_INSTANCES="$(PARTITION_INSTANCES)" \
  MODEL_slow=$(ABSTRACT_MODEL_slow) MODEL_typ=$(ABSTRACT_MODEL_typ) MODEL_fast=$(ABSTRACT_MODEL_fast) \
  bash tests/flat/abstract.sh $(ABSTRACT_OUT) $(HANDOFF)/tracker/tracker $(HANDOFF)/$(PARTITION)/$(PARTITION) $(OWN)/flat

.PHONY: abstract-compare
abstract-compare:
	@$(abstract_compare)

# The last line of a log that says something, without a verdict word that
# the summary gives anyway
last_line = { grep -v '^swig/python' $(1) | tail -n1 | sed -E 's/^(PASS|FAIL) [a-z_ ]+: //'; }

# $(1) file
need = { test -s $(1) || { echo "missing $(1)"; false; }; }

# $(1) check, $(2) command. A check that can't run fails like one that misses.
own_check = if { $(2); } > $(OWN)/logs/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  printf '%-5s %-12s %s\n' $$verdict $(1) "$$($(call last_line,$(OWN)/logs/$(1).log))" >> $(OWN)/summary.txt

.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN)/logs
	@rm -f $(OWN)/summary.txt
	@echo "== own checks"
	@$(call own_check,flat_timing,\
	  $(call need,$(call final_of,correlator).odb) && $(call need,$(call final_of,tracker).odb) && \
	  $(MAKE) --no-print-directory $(foreach name,correlator tracker,$(HANDOFF)/$(name)/$(name).v \
	    $(foreach corner,slow typ fast,$(HANDOFF)/$(name)/$(name)_$(corner).spef)) && \
	  $(own_corners) PARTITION_INSTANCES="$(PARTITION_INSTANCES)" \
	  bash tests/flat/run.sh $(OWN)/flat $(HANDOFF)/tracker/tracker $(HANDOFF)/$(PARTITION)/$(PARTITION))
	@$(call own_check,abstract,$(abstract_compare))
	@$(call own_check,flat_clock,\
	  for report in $(foreach mode,func shift,$(foreach corner,slow typ fast,$(OWN)/flat/$(mode)_$(CORNER_$(corner))_clock.txt)); do \
	    $(call need,$$report) || exit 1; done && \
	  { grep -h '^PASS' $(OWN)/flat/*_clock.txt; grep -h '^FAIL' $(OWN)/flat/*_clock.txt; true; } && \
	  ! grep -q '^FAIL' $(OWN)/flat/*_clock.txt)
	@$(call own_check,ir_sum,\
	  python3 tests/ir_sum.py --partition $(correlator_IR_RESULT) --top $(tracker_IR_RESULT) \
	    --instances $(PARTITION_INSTANCES) --supply $(SUPPLY_VOLTAGE) --limit-pct 2.0 --report $(OWN)/ir_sum.txt)
	@$(call own_check,place_ir,\
	  $(call need,$(BUILD)/correlator/ir.txt) && $(call need,$(BUILD)/tracker/ir.txt) && \
	  grep -q 'static drop at placement' $(BUILD)/correlator/ir.txt && \
	  grep -q 'static drop at placement' $(BUILD)/tracker/ir.txt && \
	  { grep -H '^PASS static drop' $(BUILD)/correlator/ir.txt $(BUILD)/tracker/ir.txt; \
	    grep -H '^FAIL static drop' $(BUILD)/correlator/ir.txt $(BUILD)/tracker/ir.txt; true; } && \
	  ! grep -q '^FAIL static drop' $(BUILD)/correlator/ir.txt $(BUILD)/tracker/ir.txt)
	@$(call own_check,channels,\
	  $(OPENROAD_PYTHON) tests/check_floorplan.py --final tracker $(call final_of,tracker).odb)
	@cat $(OWN)/summary.txt
	@! grep -q '^FAIL' $(OWN)/summary.txt

# Worst setup paths of the top with both clock branches, the reconvergence
# credit and the derates' share. Without a SPEF the paths are timed on the
# placement estimate: make tracker-clock-paths CLOCK_PATHS_SPEF=
CLOCK_PATHS_ODB    ?= $(abspath $(tracker_FINAL_DIR))/final.odb
CLOCK_PATHS_SPEF   ?= $(abspath $(tracker_FINAL_DIR))/final_slow.spef
CLOCK_PATHS_CORNER ?= slow
CLOCK_PATHS_COUNT  ?= 10
CLOCK_PATHS_REPORT ?= $(BUILD)/tracker/clock_paths.txt

.PHONY: tracker-clock-paths
tracker-clock-paths:
	@mkdir -p $(dir $(CLOCK_PATHS_REPORT))
	@rm -f $(CLOCK_PATHS_REPORT)
	@$(call session,tracker,$(CLOCK_PATHS_CORNER)) INPUT=$(CLOCK_PATHS_ODB) SPEF=$(CLOCK_PATHS_SPEF) \
	  CORNER=$(CLOCK_PATHS_CORNER) PATH_COUNT=$(CLOCK_PATHS_COUNT) REPORT=$(CLOCK_PATHS_REPORT).tmp \
	  $(OPENROAD) flow/clock_paths.tcl > $(CLOCK_PATHS_REPORT).log 2>&1 \
	  || { tail -5 $(CLOCK_PATHS_REPORT).log; rm -f $(CLOCK_PATHS_REPORT).tmp; exit 1; }
	@mv $(CLOCK_PATHS_REPORT).tmp $(CLOCK_PATHS_REPORT)
	@cat $(CLOCK_PATHS_REPORT)

# Worst setup and hold paths of a shared clock group's stage pairs and edges,
# both corners in one session as the tree stage reads them. Routed with
# GROUP_PATHS_SPEF=routed, on the placement estimate with it empty.
GROUP_PATHS_ODB     ?= $(abspath $(tracker_FINAL_DIR))/final.odb
GROUP_PATHS_SPEF    ?= routed
GROUP_PATHS_PATTERN ?= *u_normalizer.gen_stage_gate*
GROUP_PATHS_REPORT  ?= $(BUILD)/tracker/group_paths.txt

.PHONY: tracker-group-paths
tracker-group-paths:
	@mkdir -p $(dir $(GROUP_PATHS_REPORT))
	@rm -f $(GROUP_PATHS_REPORT)
	@$(call corners,tracker) INPUT=$(GROUP_PATHS_ODB) GROUP_PATTERN='$(GROUP_PATHS_PATTERN)' \
	  SPEF_SLOW=$(if $(GROUP_PATHS_SPEF),$(dir $(GROUP_PATHS_ODB))final_slow.spef) \
	  SPEF_FAST=$(if $(GROUP_PATHS_SPEF),$(dir $(GROUP_PATHS_ODB))final_fast.spef) \
	  REPORT=$(GROUP_PATHS_REPORT).tmp $(OPENROAD) flow/group_paths.tcl > $(GROUP_PATHS_REPORT).log 2>&1 \
	  || { tail -5 $(GROUP_PATHS_REPORT).log; rm -f $(GROUP_PATHS_REPORT).tmp; exit 1; }
	@mv $(GROUP_PATHS_REPORT).tmp $(GROUP_PATHS_REPORT)
	@cat $(GROUP_PATHS_REPORT)

# doc/timing.rst from both sign-off runs and the flat check. RUN names the run
# of every row, or of each part: make doc-timing RUN="correlator=R7 tracker=T11 flat=T11"
.PHONY: doc-timing
doc-timing:
	@test -n "$(RUN)" || { echo "doc-timing: name the run, e.g. make doc-timing RUN=C2"; exit 1; }
	python3 flow/timing_table.py $(foreach run,$(RUN),--run $(run)) --signoff $(SIGNOFF_OUT) \
	  --flat $(OWN)/flat --out doc/timing.rst

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Every step runs to its verdict, whatever the earlier ones gave, and the
# target fails at the end if any step failed. A sign-off run passes only on
# SIGNOFF PASS, because OPEN also exits with 0.
signoff_step = if { $(2); } > $(SIGNOFF_OUT)/logs/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  printf '%-5s %-18s %s\n' $$verdict $(1) "$$($(call last_line,$(SIGNOFF_OUT)/logs/$(1).log))" >> $(SIGNOFF_OUT)/summary.txt; \
  tail -n1 $(SIGNOFF_OUT)/summary.txt

# $(1) level
signoff_run = signoff run signoff/$(1).toml --record --out $(SIGNOFF_OUT)/$(1) -j $(SIGNOFF_JOBS) && \
  tail -n1 $(SIGNOFF_OUT)/logs/signoff-$(1).log | grep -q '^SIGNOFF PASS'

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)/logs
	@rm -f $(SIGNOFF_OUT)/summary.txt
	@$(call signoff_step,layout-correlator,$(MAKE) --no-print-directory correlator correlator-gds)
	@# The partition is signed off beside the top's layout, which reads only its views
	@{ $(call signoff_step,signoff-correlator,$(call signoff_run,correlator)); } & \
	  $(call signoff_step,layout-tracker,$(MAKE) --no-print-directory tracker tracker-gds); \
	  wait
	@$(call signoff_step,signoff-tracker,$(call signoff_run,tracker))
	@$(call signoff_step,clock-correlator,$(MAKE) --no-print-directory correlator-check-clock)
	@$(call signoff_step,clock-tracker,$(MAKE) --no-print-directory tracker-check-clock)
	@$(call signoff_step,scan-flush,$(MAKE) --no-print-directory scan-flush)
	@$(call signoff_step,sizes,$(MAKE) --no-print-directory sizes)
	@$(call signoff_step,own-checks,$(MAKE) --no-print-directory own-checks)
	@$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)
	@$(call signoff_step,handoff-repeat,$(MAKE) --no-print-directory handoff-repeat)
	@echo "== sign-off steps"
	@cat $(SIGNOFF_OUT)/summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_OUT)/summary.txt
