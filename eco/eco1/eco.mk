# ============================================================================
# eco.mk : metal-only change 1 of the top, on release 1.4's routed layout
# ============================================================================

ECO1         := tracker_eco1
ECO1_SRC     := $(BUILD)/eco1/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen sources are copied and patched, and a patch that does not apply
# without fuzz stops the build
$(ECO1_SRC)/applied.txt: $(ECO1_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/xcheck/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl model tb $(ECO1_SRC)/
	cp -r tests/xcheck $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 -F0 -N --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	sha256sum $(ECO1_PATCHES) > $@

$(ECO1_RTL): $(ECO1_SRC)/applied.txt

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied.txt

# ----------------------------------------------------------------------------
# Equivalence reference: the patched RTL by the same synthesis script
# ----------------------------------------------------------------------------
$(eval $(call stage,$(ECO1),synth,$(BUILD)/$(ECO1)/synth.v,\
  $(ECO1_RTL) flow/synth.tcl flow/synth_report.py flow/synth.mk,\
  DESIGN_NAME=tracker OUTPUT_DIR=$(BUILD)/$(ECO1) CELL_LIB=$(CELL_LIB_slow) MACRO_LIBS="$(SRAM_LIB_slow)" \
  BLACKBOXES="$(tracker_BLACKBOXES)" SYNTH_ARGS="$(tracker_SYNTH_ARGS)" PREFIX_ADDER_WIDTH=$(tracker_PREFIX_ADDER_WIDTH) \
  KEEP_REGISTERS="$(tracker_KEEP_REGISTERS)" RTL_FILES="$(ECO1_RTL)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) ABC_LOAD_FF=$(ABC_LOAD_FF) \
  $(YOSYS) -l $(BUILD)/$(ECO1)/logs/synth.yosys.log -c flow/synth.tcl && \
  python3 flow/synth_report.py tracker $(BUILD)/$(ECO1)/synth_stat.json $(BUILD)/$(ECO1)/synth_stat.txt))

# ----------------------------------------------------------------------------
# The change on the routed top, its routing, extraction and GDS
# ----------------------------------------------------------------------------

# Spare inputs and every joined net lose their wires and are routed again.
# No diode is added: a net that breaks the antenna rule fails the stage.
$(eval $(call stage,$(ECO1),eco,$(BUILD)/$(ECO1)/eco.odb $(BUILD)/$(ECO1)/scan_chains.txt $(BUILD)/$(ECO1)/spares_used.txt,\
  $(BUILD)/tracker/final.odb $(BUILD)/tracker/scan_chains.txt eco/eco1/eco.py eco/eco1/eco.mk flow/eco_route.tcl flow/trunk_keepout.tcl \
  flow/trunk_mend.sh flow/trunk_route.tcl flow/trunk_wiring.py flow/route.mk flow/corners.tcl,\
  $(call session,tracker,slow) LIBERTY= INPUT=$(BUILD)/tracker/final.odb OUTPUT=$(BUILD)/$(ECO1)/eco_edit.odb \
  REPORT=$(BUILD)/$(ECO1)/eco_plan.txt CELL_LIBERTY=$(CELL_LIB_slow) CHAIN_REPORT_IN=$(BUILD)/tracker/scan_chains.txt \
  CHAIN_REPORT=$(BUILD)/$(ECO1)/scan_chains.txt SPARES_USED=$(BUILD)/$(ECO1)/spares_used.txt \
  $(OPENROAD_PYTHON) eco/eco1/eco.py && \
  $(call corners,tracker) INPUT=$(BUILD)/$(ECO1)/eco_edit.odb OUTPUT=$(BUILD)/$(ECO1)/eco.odb \
  REPORT_DIR=$(BUILD)/$(ECO1) ECO_REPORT=$(BUILD)/$(ECO1)/eco_route.txt ROUTE_ANTENNA_ROUNDS=0 \
  $(OPENROAD) flow/eco_route.tcl && \
  $(call corners,tracker) INPUT=$(BUILD)/$(ECO1)/eco.odb REPORT_DIR=$(BUILD)/$(ECO1) \
  ECO_REPORT=$(BUILD)/$(ECO1)/eco_route.txt OPENROAD="$(OPENROAD)" bash flow/trunk_mend.sh && \
  ! grep -q '^nets with antenna misses  [1-9]' $(BUILD)/$(ECO1)/eco_route.txt))

$(eval $(call stage,$(ECO1),final,$(BUILD)/$(ECO1)/final.odb $(BUILD)/$(ECO1)/final.def $(BUILD)/$(ECO1)/final.spef \
  $(BUILD)/$(ECO1)/final_slow.spef $(BUILD)/$(ECO1)/final_fast.spef,\
  $(BUILD)/$(ECO1)/eco.odb $(tracker_SDC) flow/final.tcl flow/check_open.py flow/extract.tcl flow/corners.tcl flow/final.mk,\
  $(call corners,tracker) INPUT=$(BUILD)/$(ECO1)/eco.odb OUTPUT=$(BUILD)/$(ECO1)/final.odb \
  REPORT_DIR=$(BUILD)/$(ECO1) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl))

$(eval $(call stage,$(ECO1),gds,$(BUILD)/$(ECO1)/final.gds,\
  $(BUILD)/$(ECO1)/final.def $(tracker_GDS) flow/gds.py flow/final.mk,\
  sed 's/^  FOREIGN $(PARTITION) /  ORIGIN 0 0 ;\n&/' $(VIEWS)/$(PARTITION).lef > $(BUILD)/$(ECO1)/$(PARTITION)_origin.lef && \
  klayout -b -rd design=tracker -rd def_path=$(BUILD)/$(ECO1)/final.def -rd output=$(BUILD)/$(ECO1)/final.gds \
  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(BUILD)/$(ECO1)/$(PARTITION)_origin.lef" -rd gds="$(KIT_GDS) $(tracker_GDS)" \
  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r flow/gds.py))

.PHONY: eco1
eco1: $(BUILD)/$(ECO1)/synth.v $(BUILD)/$(ECO1)/final.gds

# ----------------------------------------------------------------------------
# Own checks on the changed top
# ----------------------------------------------------------------------------
.PHONY: $(ECO1)-check-clock eco1-scan-flush eco1-xcheck eco1-sizes
$(ECO1)-check-clock: $(BUILD)/$(ECO1)/final.odb $(BUILD)/$(ECO1)/final_slow.spef $(BUILD)/$(ECO1)/final_fast.spef
	@rm -f $(BUILD)/$(ECO1)/check_clock.txt $(BUILD)/$(ECO1)/logs/check_clock.log
	@$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call session,tracker,$(corner)) SDC_FILE=constraints/tracker_$(mode).sdc SIGNOFF_MODE=$(mode) \
	  INPUT=$(BUILD)/$(ECO1)/final.odb SPEF=$(BUILD)/$(ECO1)/final_$(corner).spef CORNER=$(corner) \
	  REPORT=$(BUILD)/$(ECO1)/check_clock.txt $(OPENROAD) flow/check_clock.tcl >> $(BUILD)/$(ECO1)/logs/check_clock.log 2>&1;))
	@INPUT=$(BUILD)/$(ECO1)/final.odb REPORT=$(BUILD)/$(ECO1)/check_clock.txt \
	  $(OPENROAD_PYTHON) flow/check_trunk.py > $(BUILD)/$(ECO1)/logs/check_trunk.log 2>&1
	@cat $(BUILD)/$(ECO1)/check_clock.txt
	@! grep -q '^FAIL' $(BUILD)/$(ECO1)/check_clock.txt

# Every chain of the changed top, with the lengths of the change's own report
eco1-scan-flush: $(BUILD)/$(ECO1)/final.odb $(BUILD)/$(ECO1)/scan_chains.txt
	SCAN_OUT=$(BUILD)/scan_eco1 CHAIN_REPORT=$(BUILD)/$(ECO1)/scan_chains.txt \
	  bash tests/scan/run.sh tracker $(BUILD)/$(ECO1)/final.odb

eco1-xcheck: $(ECO1_SRC)/applied.txt
	XCHECK_DESIGN=designs/tracker_eco1.json XCHECK_OUT=$(BUILD)/xcheck_eco1 bash tests/xcheck/run.sh

eco1-sizes: $(BUILD)/$(ECO1)/final.odb $(BUILD)/$(ECO1)/spares_used.txt
	@INPUT=$(BUILD)/$(ECO1)/final.odb REPORT=$(BUILD)/$(ECO1)/cells.txt SPARES_USED=$(BUILD)/$(ECO1)/spares_used.txt \
	  $(OPENROAD_PYTHON) flow/cell_count.py > $(BUILD)/$(ECO1)/logs/cells.log 2>&1 \
	  || { tail -5 $(BUILD)/$(ECO1)/logs/cells.log; exit 1; }
	@cat $(BUILD)/$(ECO1)/cells.txt
