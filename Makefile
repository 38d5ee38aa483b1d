# ============================================================================
# Makefile : speckle tracker flow, synthesis to placement
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.SUFFIXES:
.SECONDARY:

BUILD := build

include flow/kit.mk
include flow/synth.mk
include flow/floorplan.mk
include flow/scan.mk
include flow/pdn.mk
include flow/place.mk
include flow/cts.mk
include flow/route.mk
include flow/final.mk
include flow/eco.mk
include flow/mend.mk
include flow/spares.mk

OPENROAD        := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
YOSYS           := yosys -q

RTL_FILES     := rtl/tracker_pkg.sv $(filter-out rtl/tracker_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null)
PARTITION     := correlator
VIEWS         := $(BUILD)/$(PARTITION)/views

correlator_SDC ?= constraints/correlator_func.sdc
tracker_SDC    ?= constraints/tracker_func.sdc

.PHONY: all FORCE
all: correlator tracker
FORCE:

# ----------------------------------------------------------------------------
# Session environment of a level
# ----------------------------------------------------------------------------
correlator_KIND         := partition
correlator_MACRO_LEFS   := $(SRAM_LEF)
correlator_LIBERTY_slow := $(CELL_LIB_slow) $(SRAM_LIB_slow)
correlator_LIBERTY_typ  := $(CELL_LIB_typ) $(SRAM_LIB_typ)
correlator_LIBERTY_fast := $(CELL_LIB_fast) $(SRAM_LIB_fast)
correlator_VIEWS        :=
correlator_CLOCK_PORTS  := core_clk
tracker_CLOCK_PORTS     := core_clk ring_clk

tracker_KIND         := top
tracker_MACRO_LEFS   := $(SRAM_LEF) $(VIEWS)/$(PARTITION).lef
tracker_LIBERTY_slow := $(CELL_LIB_slow) $(SRAM_LIB_slow) $(VIEWS)/$(PARTITION)_slow.lib
tracker_LIBERTY_typ  := $(CELL_LIB_typ) $(SRAM_LIB_typ) $(VIEWS)/$(PARTITION)_typ.lib
tracker_VIEWS        := $(VIEWS)/$(PARTITION).lef $(VIEWS)/$(PARTITION)_slow.lib
tracker_IR_INPUTS    := $(BUILD)/$(PARTITION)/ir.txt $(VIEWS)/$(PARTITION)_typ.lib

# The top's node-table column and east pins are set after the shared
# floorplan, so that the partition's floorplan stage keeps its inputs
tracker_FLOORPLAN_FILES := flow/top_floorplan.py
tracker_FLOORPLAN_AFTER  = $() && $(call session,tracker,slow) OUTPUT=$(BUILD)/tracker/floorplan.odb \
  REPORT=$(BUILD)/tracker/floorplan.txt TOP_CLOCK_PORTS="core_clk ring_clk" $(OPENROAD_PYTHON) flow/top_floorplan.py
tracker_CTS_FILES       := flow/top_clock.tcl flow/shared_branch.tcl flow/top_balance.tcl
tracker_ECO_SPAN        = SPAN_REPORT=$(BUILD)/tracker/eco_span.txt
correlator_CTS_FILES    := flow/clock_entry.tcl
tracker_GRT_FILES       := flow/top_antennas.tcl flow/top_route_repair.tcl

# The partition's abstract has no ORIGIN, and KLayout's DEF reader then
# places its mirrored copies one outline off, so the GDS is streamed with a
# copy that states it
tracker_GDS_LEFS   = $(SRAM_LEF) $(BUILD)/tracker/$(PARTITION)_origin.lef
tracker_GDS_BEFORE = sed 's/^  FOREIGN $(PARTITION) /  ORIGIN 0 0 ;\n&/' $(VIEWS)/$(PARTITION).lef \
  > $(BUILD)/tracker/$(PARTITION)_origin.lef && $()

ROLE_slow := slow
ROLE_typ  := typical
ROLE_fast := fast

# $(1) level, $(2) corner
session = DESIGN_NAME=$(1) LEVEL_KIND=$($(1)_KIND) PARTITION=$(PARTITION) \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  LIBERTY="$($(1)_LIBERTY_$(2))" RC_SETTINGS=$(RC_SETTINGS) SDC_FILE=$($(1)_SDC) \
  SIGNOFF_MODE=func SIGNOFF_CORNER=$(CORNER_$(2)) SIGNOFF_ROLE=$(ROLE_$(2)) \
  SCAN_CHAINS="$($(1)_SCAN_CHAINS)" PLATFORM_TRACKS=$(PLATFORM_DIR)/make_tracks.tcl

# ----------------------------------------------------------------------------
# Content-hashed stages
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs, its settings or its command
# changes, never for a date alone: the hash file is rewritten only when the
# hash moves, and the stage's output depends on the hash file.
#
# $(1) level, $(2) stage, $(3) outputs, $(4) input files, $(5) command
define stage
$(BUILD)/$(1)/$(2).hash: $(4) flow/kit.mk flow/common.tcl FORCE
	$$(shell mkdir -p $$(@D)/logs)$$(file >$$@.command,$(5))
	@{ sha256sum $(4) flow/kit.mk flow/common.tcl $$@.command; echo "$(TOOL_VERSIONS)"; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(3) &: $(BUILD)/$(1)/$(2).hash
	@echo "== $(1) $(2)"
	@start=$$$$SECONDS; \
	{ $(5); } > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$$$((SECONDS - start)) s" >> $(BUILD)/$(1)/stage_times.txt

.PHONY: $(1)-$(2)
$(1)-$(2): $(3)
endef

# ----------------------------------------------------------------------------
# Stages of a level
# ----------------------------------------------------------------------------
define level
$(call stage,$(1),synth,$(BUILD)/$(1)/synth.v,\
  $(RTL_FILES) flow/synth.tcl flow/synth_report.py flow/synth.mk,\
  DESIGN_NAME=$(1) OUTPUT_DIR=$(BUILD)/$(1) CELL_LIB=$(CELL_LIB_slow) MACRO_LIBS="$(SRAM_LIB_slow)" \
  BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_ARGS="$($(1)_SYNTH_ARGS)" PREFIX_ADDER_WIDTH=$($(1)_PREFIX_ADDER_WIDTH) KEEP_REGISTERS="$($(1)_KEEP_REGISTERS)" RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) ABC_LOAD_FF=$(ABC_LOAD_FF) \
  $(YOSYS) -l $(BUILD)/$(1)/logs/synth.yosys.log -c flow/synth.tcl && \
  python3 flow/synth_report.py $(1) $(BUILD)/$(1)/synth_stat.json $(BUILD)/$(1)/synth_stat.txt)

$(call stage,$(1),floorplan,$(BUILD)/$(1)/floorplan.odb,\
  $(BUILD)/$(1)/synth.v $($(1)_VIEWS) $($(1)_SDC) flow/floorplan.py flow/floorplan.mk flow/scan.mk flow/place.mk flow/spares.mk $($(1)_FLOORPLAN_FILES),\
  $(call session,$(1),slow) NETLIST=$(BUILD)/$(1)/synth.v OUTPUT=$(BUILD)/$(1)/floorplan.odb \
  REPORT=$(BUILD)/$(1)/floorplan.txt $(OPENROAD_PYTHON) flow/floorplan.py$($(1)_FLOORPLAN_AFTER))

$(call stage,$(1),scan,$(BUILD)/$(1)/scan.odb,\
  $(BUILD)/$(1)/floorplan.odb flow/scan_replace.tcl flow/scan.mk,\
  $(call session,$(1),slow) INPUT=$(BUILD)/$(1)/floorplan.odb OUTPUT=$(BUILD)/$(1)/scan.odb \
  $(OPENROAD) flow/scan_replace.tcl)

$(call stage,$(1),pdn,$(BUILD)/$(1)/pdn.odb,\
  $(BUILD)/$(1)/scan.odb flow/pdn_$($(1)_KIND).tcl flow/pdn.mk flow/floorplan.mk,\
  $(call session,$(1),slow) INPUT=$(BUILD)/$(1)/scan.odb OUTPUT=$(BUILD)/$(1)/pdn.odb \
  $(OPENROAD) flow/pdn_$($(1)_KIND).tcl)

$(call stage,$(1),spares,$(BUILD)/$(1)/spares.odb,\
  $(BUILD)/$(1)/pdn.odb flow/spares.py flow/spares.mk,\
  $(call session,$(1),slow) INPUT=$(BUILD)/$(1)/pdn.odb OUTPUT=$(BUILD)/$(1)/spares.odb \
  REPORT=$(BUILD)/$(1)/spares.txt CLOCK_PORTS="$($(1)_CLOCK_PORTS)" $(OPENROAD_PYTHON) flow/spares.py)

$(call stage,$(1),gplace,$(BUILD)/$(1)/gplace.odb,\
  $(BUILD)/$(1)/spares.odb $($(1)_SDC) flow/global_place.tcl flow/place.mk,\
  $(call session,$(1),slow) INPUT=$(BUILD)/$(1)/spares.odb OUTPUT=$(BUILD)/$(1)/gplace.odb \
  $(OPENROAD) flow/global_place.tcl)

$(call stage,$(1),stitch,$(BUILD)/$(1)/stitch.odb,\
  $(BUILD)/$(1)/gplace.odb $($(1)_SDC) flow/scan_stitch.py flow/check_stage.tcl flow/scan.mk flow/spares.mk,\
  $(call session,$(1),slow) INPUT=$(BUILD)/$(1)/gplace.odb OUTPUT=$(BUILD)/$(1)/stitch.odb \
  REPORT=$(BUILD)/$(1)/scan_chains.txt CHECK_REPORT=$(BUILD)/$(1)/stitch_checks.txt \
  $(OPENROAD_PYTHON) flow/scan_stitch.py)

$(call stage,$(1),ties,$(BUILD)/$(1)/ties.odb,\
  $(BUILD)/$(1)/stitch.odb $($(1)_SDC) flow/tie_share.py flow/place.mk,\
  $(call session,$(1),slow) INPUT=$(BUILD)/$(1)/stitch.odb OUTPUT=$(BUILD)/$(1)/ties.odb \
  REPORT=$(BUILD)/$(1)/ties.txt $(OPENROAD_PYTHON) flow/tie_share.py)

$(call stage,$(1),place,$(BUILD)/$(1)/place.odb,\
  $(BUILD)/$(1)/ties.odb $($(1)_SDC) flow/place.tcl flow/port_buffers.tcl flow/check_stage.tcl flow/place.mk flow/spares.mk,\
  $(call session,$(1),slow) INPUT=$(BUILD)/$(1)/ties.odb OUTPUT=$(BUILD)/$(1)/place.odb \
  OUTPUT_PORT_BUFFER=$($(1)_OUTPUT_PORT_BUFFER) \
  REPORT_DIR=$(BUILD)/$(1) CHECK_REPORT=$(BUILD)/$(1)/place_checks.txt QT_QPA_PLATFORM=offscreen \
  MAX_UTILIZATION=$($(1)_MAX_UTILIZATION) \
  $(OPENROAD) flow/place.tcl)

$(call stage,$(1),ir,$(BUILD)/$(1)/ir.txt,\
  $(BUILD)/$(1)/place.odb $($(1)_SDC) $($(1)_IR_INPUTS) flow/ir.tcl flow/pdn.mk,\
  $(call session,$(1),typ) INPUT=$(BUILD)/$(1)/place.odb REPORT=$(BUILD)/$(1)/ir.txt.tmp \
  PARTITION_IR_REPORT=$(BUILD)/$(PARTITION)/ir.txt \
  $(OPENROAD) flow/ir.tcl && mv $(BUILD)/$(1)/ir.txt.tmp $(BUILD)/$(1)/ir.txt)
endef

$(foreach name,correlator tracker,$(eval $(call level,$(name))))

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------

# From the tree on, the slow and fast corners share a session
# $(1) level
corners = $(call session,$(1),slow) LIBERTY= \
  LIBERTY_SLOW="$($(1)_LIBERTY_slow)" LIBERTY_FAST="$($(1)_LIBERTY_fast)"

define routed
$(call stage,$(1),cts,$(BUILD)/$(1)/cts.odb,\
  $(BUILD)/$(1)/place.odb $($(1)_SDC) $(filter $(BUILD)/%,$($(1)_LIBERTY_fast)) constraints/clock_rules.tcl \
  flow/cts.tcl flow/clock_fanout.tcl flow/corners.tcl flow/cts.mk flow/place.mk $($(1)_CTS_FILES),\
  $(call corners,$(1)) INPUT=$(BUILD)/$(1)/place.odb OUTPUT=$(BUILD)/$(1)/cts.odb \
  REPORT_DIR=$(BUILD)/$(1) MAX_UTILIZATION=$($(1)_MAX_UTILIZATION) \
  CTS_HOLD_SETUP_MARGIN=$($(1)_CTS_HOLD_SETUP_MARGIN) $(OPENROAD) flow/cts.tcl)

$(call stage,$(1),grt,$(BUILD)/$(1)/grt.odb,\
  $(BUILD)/$(1)/cts.odb $($(1)_SDC) flow/global_route.tcl flow/corners.tcl flow/route.mk $($(1)_GRT_FILES),\
  $(call corners,$(1)) INPUT=$(BUILD)/$(1)/cts.odb OUTPUT=$(BUILD)/$(1)/grt.odb \
  REPORT_DIR=$(BUILD)/$(1) MAX_UTILIZATION=$($(1)_MAX_UTILIZATION) \
  $(OPENROAD) flow/global_route.tcl)

$(call stage,$(1),drt,$(BUILD)/$(1)/route.odb,\
  $(BUILD)/$(1)/grt.odb flow/detail_route.tcl flow/trunk_keepout.tcl flow/trunk_route.tcl flow/trunk_wiring.py flow/trunk_mend.sh flow/route.mk,\
  $(call session,$(1),slow) INPUT=$(BUILD)/$(1)/grt.odb OUTPUT=$(BUILD)/$(1)/route_general.odb \
  REPORT_DIR=$(BUILD)/$(1) $(OPENROAD) flow/detail_route.tcl && \
  $(call session,$(1),slow) INPUT=$(BUILD)/$(1)/route_general.odb REPORT_DIR=$(BUILD)/$(1) \
  ECO_REPORT=$(BUILD)/$(1)/route_report.txt OPENROAD="$(OPENROAD)" bash flow/trunk_mend.sh && \
  mv $(BUILD)/$(1)/route_general.odb $(BUILD)/$(1)/route.odb)

$(call stage,$(1),eco,$(BUILD)/$(1)/eco.odb,\
  $(BUILD)/$(1)/route.odb $($(1)_SDC) $(filter $(BUILD)/%,$($(1)_LIBERTY_fast)) \
  flow/eco_rounds.sh flow/eco.tcl flow/eco_route.tcl flow/trunk_mend.sh flow/trunk_keepout.tcl flow/trunk_route.tcl flow/trunk_wiring.py flow/check_open.py \
  flow/rcx.tcl flow/extract.tcl flow/corners.tcl flow/route.mk flow/cts.mk flow/final.mk flow/eco.mk flow/mend.mk flow/top_balance.tcl flow/clock_sinks.tcl,\
  $(call corners,$(1)) INPUT=$(BUILD)/$(1)/route.odb OUTPUT=$(BUILD)/$(1)/eco.odb \
  REPORT_DIR=$(BUILD)/$(1) MAX_UTILIZATION=$($(1)_MAX_UTILIZATION) $($(1)_ECO_SPAN) \
  ECO_SETUP_MARGIN=$($(1)_ECO_SETUP_MARGIN) OPENROAD="$(OPENROAD)" bash flow/eco_rounds.sh)

$(call stage,$(1),final,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.spef \
  $(BUILD)/$(1)/final_slow.spef $(BUILD)/$(1)/final_fast.spef,\
  $(BUILD)/$(1)/$($(1)_CLOSED).odb $($(1)_SDC) flow/final.tcl flow/check_open.py flow/extract.tcl flow/corners.tcl flow/final.mk,\
  $(call corners,$(1)) INPUT=$(BUILD)/$(1)/$($(1)_CLOSED).odb OUTPUT=$(BUILD)/$(1)/final.odb \
  REPORT_DIR=$(BUILD)/$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl)

$(call stage,$(1),gds,$(BUILD)/$(1)/final.gds,\
  $(BUILD)/$(1)/final.def $($(1)_GDS) flow/gds.py flow/final.mk,\
  $($(1)_GDS_BEFORE)klayout -b -rd design=$(1) -rd def_path=$(BUILD)/$(1)/final.def -rd output=$(BUILD)/$(1)/final.gds \
  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(or $($(1)_GDS_LEFS),$($(1)_MACRO_LEFS))" -rd gds="$(KIT_GDS) $($(1)_GDS)" \
  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r flow/gds.py)

.PHONY: $(1)-check-clock
$(1)-check-clock: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final_slow.spef $(BUILD)/$(1)/final_fast.spef
	@rm -f $(BUILD)/$(1)/check_clock.txt $(BUILD)/$(1)/logs/check_clock.log
	@$$(foreach mode,func shift,$$(foreach corner,slow fast,\
	  $$(call session,$(1),$$(corner)) SDC_FILE=constraints/$(1)_$$(mode).sdc SIGNOFF_MODE=$$(mode) \
	  INPUT=$(BUILD)/$(1)/final.odb SPEF=$(BUILD)/$(1)/final_$$(corner).spef CORNER=$$(corner) \
	  REPORT=$(BUILD)/$(1)/check_clock.txt $(OPENROAD) flow/check_clock.tcl >> $(BUILD)/$(1)/logs/check_clock.log 2>&1;))
	@INPUT=$(BUILD)/$(1)/final.odb REPORT=$(BUILD)/$(1)/check_clock.txt \
	  $(OPENROAD_PYTHON) flow/check_trunk.py > $(BUILD)/$(1)/logs/check_trunk.log 2>&1
	@cat $(BUILD)/$(1)/check_clock.txt
	@! grep -q '^FAIL' $(BUILD)/$(1)/check_clock.txt
endef

$(foreach name,correlator tracker,$(eval $(call routed,$(name))))

# Buffers for the top's last slew and load misses, then repair rounds again
$(eval $(call stage,tracker,mend,$(BUILD)/tracker/mend.odb,\
  $(BUILD)/tracker/eco.odb $(tracker_SDC) $(filter $(BUILD)/%,$(tracker_LIBERTY_fast)) \
  flow/mend.tcl flow/mend_gates.tcl flow/mend.mk flow/eco_rounds.sh flow/eco.tcl flow/eco_route.tcl flow/trunk_mend.sh flow/trunk_keepout.tcl flow/trunk_route.tcl \
  flow/trunk_wiring.py flow/check_open.py flow/rcx.tcl flow/extract.tcl flow/corners.tcl \
  flow/route.mk flow/cts.mk flow/final.mk flow/eco.mk flow/top_balance.tcl flow/clock_sinks.tcl,\
  mkdir -p $(BUILD)/tracker/mend && \
  $(call corners,tracker) INPUT=$(BUILD)/tracker/eco.odb SPEF=$(BUILD)/tracker/mend/mend.spef \
  $(OPENROAD) flow/rcx.tcl && \
  $(call corners,tracker) INPUT=$(BUILD)/tracker/eco.odb SPEF=$(BUILD)/tracker/mend/mend.spef \
  OUTPUT=$(BUILD)/tracker/mend/mend_repair.odb REPORT_DIR=$(BUILD)/tracker/mend MEND_REPORT=$(BUILD)/tracker/mend/mend.txt \
  $(OPENROAD) flow/mend.tcl && \
  $(call corners,tracker) INPUT=$(BUILD)/tracker/mend/mend_repair.odb OUTPUT=$(BUILD)/tracker/mend/mend_trunks.odb \
  REPORT_DIR=$(BUILD)/tracker/mend TRUNK_DRC=$(BUILD)/tracker/mend/mend_trunk_drc.rpt $(OPENROAD) flow/trunk_route.tcl && \
  INPUT=$(BUILD)/tracker/mend/mend_trunks.odb OUTPUT=$(BUILD)/tracker/mend/mend_trunks.odb \
  $(OPENROAD_PYTHON) flow/trunk_wiring.py && \
  $(call corners,tracker) INPUT=$(BUILD)/tracker/mend/mend_trunks.odb OUTPUT=$(BUILD)/tracker/mend/mend.odb \
  REPORT_DIR=$(BUILD)/tracker/mend ECO_REPORT=$(BUILD)/tracker/mend/mend.txt $(OPENROAD) flow/eco_route.tcl && \
  $(call corners,tracker) INPUT=$(BUILD)/tracker/mend/mend.odb REPORT_DIR=$(BUILD)/tracker/mend \
  ECO_REPORT=$(BUILD)/tracker/mend/mend.txt OPENROAD="$(OPENROAD)" bash flow/trunk_mend.sh && \
  $(call corners,tracker) INPUT=$(BUILD)/tracker/mend/mend.odb OUTPUT=$(BUILD)/tracker/mend.odb \
  REPORT_DIR=$(BUILD)/tracker/mend MAX_UTILIZATION=$(tracker_MAX_UTILIZATION) ECO_ROUNDS=$(MEND_ROUNDS) \
  ECO_SETUP_MARGIN=$(tracker_ECO_SETUP_MARGIN) \
  SPAN_REPORT=$(BUILD)/tracker/mend_span.txt SPAN_FAIL=1 OPENROAD="$(OPENROAD)" bash flow/eco_rounds.sh))

# core_clk sink arrivals of the top by class, at the slow and fast corners
.PHONY: tracker-clock-sinks
tracker-clock-sinks: $(BUILD)/tracker/final.odb $(BUILD)/tracker/final_slow.spef $(BUILD)/tracker/final_fast.spef
	@$(foreach corner,slow fast,$(call session,tracker,$(corner)) INPUT=$(BUILD)/tracker/final.odb \
	  SPEF=$(BUILD)/tracker/final_$(corner).spef REPORT=$(BUILD)/tracker/clock_sinks_$(corner).txt \
	  $(OPENROAD) flow/clock_sinks.tcl > $(BUILD)/tracker/logs/clock_sinks_$(corner).log 2>&1 \
	  || { tail -5 $(BUILD)/tracker/logs/clock_sinks_$(corner).log; exit 1; };)
	@tail -n1 $(BUILD)/tracker/clock_sinks_slow.txt $(BUILD)/tracker/clock_sinks_fast.txt

# ----------------------------------------------------------------------------
# Partition views for the top, from the routed partition, one corner a session
# ----------------------------------------------------------------------------

# The typical view reads the nominal extraction, the others their corner's
SPEF_slow := final_slow.spef
SPEF_typ  := final.spef
SPEF_fast := final_fast.spef

# The grid spans the grade change's transition limits, 0.8 ns on data and
# 0.4 ns on clock pins. The func views serve the top's flow and sign-off,
# the shift views the hand-off and the abstract check's shift mode.
VIEW_DATA_SLEWS  := 0.05 0.2 0.4 0.8
VIEW_CLOCK_SLEWS := 0.05 0.2 0.4
view_name_func   = $(1)
view_name_shift  = shift_$(1)

# The top's shift mode bounds the reset from its port to every register by
# one shift period, with the clock's latency ignored
view_ignored_func  :=
view_ignored_shift := core_rst_n
view_bound_func    := 0
view_bound_shift   := 40.0

# A hold guard band on the output arcs (review rows R21, R24 and R30), set
# per mode and corner at about twice the worst hold optimism read without a
# band against flat timing. The buffered data outputs read 0.0014, 0.0033 and
# 0.0034 ns at slow, typical and fast in both modes (run V1, C19's views).
# The scan outputs are timed in shift mode only. Read on C22's views with the
# top-port budgets referenced on the path's own side, they are pessimistic at
# slow (-0.0005 ns at best) and read 0.0010 ns optimistic at typical and
# 0.0019 ns at fast. The arc's cell derate scales a band: it lifts the hold
# readings of its ports by 0.95 times the band and moves their setup
# readings, in the optimistic sense, by up to 1.12 times it at slow, within
# the 0.025 ns tolerance.
VIEW_HOLD_GUARD_func_slow  := 'unl_*=0.003' 'scan_out=0'
VIEW_HOLD_GUARD_func_typ   := 'unl_*=0.007' 'scan_out=0'
VIEW_HOLD_GUARD_func_fast  := 'unl_*=0.007' 'scan_out=0'
VIEW_HOLD_GUARD_shift_slow := 'unl_*=0.003' 'scan_out=0'
VIEW_HOLD_GUARD_shift_typ  := 'unl_*=0.007' 'scan_out=0.002'
VIEW_HOLD_GUARD_shift_fast := 'unl_*=0.007' 'scan_out=0.004'

# $(1) corner, $(2) mode
abstract = $(call session,$(PARTITION),$(1)) TIMING_VIEW=1 CORNER=$(1) \
  SDC_FILE=constraints/$(PARTITION)_$(2).sdc SIGNOFF_MODE=$(2) VIEW_NAME=$(call view_name_$(2),$(1)) \
  CLOCK_PORT=core_clk DATA_SLEWS="$(VIEW_DATA_SLEWS)" CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)" \
  LATENCY_IGNORED_INPUTS="$(view_ignored_$(2))" VIEW_BOUND=$(view_bound_$(2)) \
  WRITE_LEF=$(if $(filter slow-func,$(1)-$(2)),1,0) \
  INPUT=$(BUILD)/$(PARTITION)/final.odb SPEF=$(BUILD)/$(PARTITION)/$(SPEF_$(1)) VIEWS=$(VIEWS) \
  $(OPENROAD) flow/views.tcl && \
  python3 flow/liberty_grid.py $(VIEWS)/$(PARTITION)_$(call view_name_$(2),$(1)) core_clk \
    $(VIEWS)/$(PARTITION)_$(call view_name_$(2),$(1)).lib && \
  python3 flow/hold_guard.py $(VIEWS)/$(PARTITION)_$(call view_name_$(2),$(1)).lib \
    $(VIEWS)/$(PARTITION)_$(call view_name_$(2),$(1)).lib $(VIEW_HOLD_GUARD_$(2)_$(1)) && \
  rm -f $(VIEWS)/$(PARTITION)_$(call view_name_$(2),$(1)).point*.lib

VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(VIEWS)/$(PARTITION)_$(call view_name_$(mode),$(corner)).lib))

$(eval $(call stage,$(PARTITION),abstract,\
  $(VIEWS)/$(PARTITION).lef $(VIEW_LIBS),\
  $(BUILD)/$(PARTITION)/final.odb $(foreach corner,slow typ fast,$(BUILD)/$(PARTITION)/$(SPEF_$(corner))) \
  constraints/$(PARTITION)_func.sdc constraints/$(PARTITION)_shift.sdc constraints/grade_change.tcl \
  flow/views.tcl flow/liberty_grid.py flow/hold_guard.py flow/clock_pin_notch.py,\
  mkdir -p $(VIEWS) && $(foreach mode,func shift,$(foreach corner,slow typ fast,$(call abstract,$(corner),$(mode)) && )) \
  INPUT=$(BUILD)/$(PARTITION)/final.odb LEF=$(VIEWS)/$(PARTITION).lef $(OPENROAD_PYTHON) flow/clock_pin_notch.py))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
.PHONY: correlator tracker clean-correlator clean-tracker
correlator: correlator-place correlator-ir correlator-abstract
tracker: tracker-place tracker-ir

clean-correlator:
	rm -rf $(BUILD)/correlator

clean-tracker:
	rm -rf $(BUILD)/tracker

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The partition's flow runs through global placement and chain stitching,
# whose checks fail on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
.PHONY: ci ci-tests ci-signoff ci-flow ci-early ci-floorplan
ci: ci-tests ci-signoff ci-flow ci-early ci-floorplan

ci-tests:
	python3 -m pytest -q tests
	bash tests/xcheck/run.sh
	bash tests/node_table/run.sh

# Each sign-off run gets its own folder, since a run empties it first
ci-signoff:
	signoff run signoff/correlator.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/correlator -j 6
	signoff run signoff/tracker.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/tracker -j 6

ci-flow: correlator-stitch

ci-early: ci-flow tracker-synth
	signoff run signoff/correlator.toml --early $(BUILD)/correlator/stitch.odb --out $(BUILD)/ci/correlator_early
	signoff run signoff/tracker.toml --early $(BUILD)/tracker/synth.v --out $(BUILD)/ci/tracker_early

# Testbench on hand-edited copies of the RTL, each of which must fail it
.PHONY: bench-faults
bench-faults:
	BUILD=$(BUILD) bash tests/bench_faults/run.sh

# Placed cells of each level by kind, from the final layouts
.PHONY: sizes
sizes: $(BUILD)/correlator/final.odb $(BUILD)/tracker/final.odb
	@for name in correlator tracker; do \
	  INPUT=$(BUILD)/$$name/final.odb REPORT=$(BUILD)/$$name/cells.txt \
	    $(OPENROAD_PYTHON) flow/cell_count.py > $(BUILD)/$$name/logs/cells.log 2>&1 \
	    || { tail -5 $(BUILD)/$$name/logs/cells.log; exit 1; }; \
	  cat $(BUILD)/$$name/cells.txt; \
	done

# Keep-outs are held only after legalization, so the check reads the
# detailed placement
ci-floorplan: correlator-place
	$(OPENROAD_PYTHON) tests/check_floorplan.py correlator $(BUILD)/correlator/place.odb

# ----------------------------------------------------------------------------
# Own checks, hand-off views and the whole sign-off
# ----------------------------------------------------------------------------
include flow/signoff.mk
