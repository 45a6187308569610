# Hand-off views from the final database, written inside the flow's make so that they see its libraries,
# corners and extraction rules. Each view is then read back and checked (kenora-handoff-check).

export KENORA_HANDOFF_DIR = $(WORK_HOME)/handoff
HANDOFF_MODES = func shift bist
HANDOFF_CORNERS = slow typ fast
HANDOFF_LOG = $(LOG_DIR)/8_handoff
HANDOFF_RUN = $(TIME_CMD) $(OPENROAD_CMD) -no_splash

.PHONY: kenora-handoff kenora-handoff-dirs kenora-handoff-gds kenora-handoff-views kenora-handoff-spef kenora-handoff-sdc \
  kenora-handoff-liberty kenora-handoff-check kenora-handoff-check-cases

kenora-handoff: kenora-handoff-gds kenora-handoff-views kenora-handoff-spef kenora-handoff-sdc \
  kenora-handoff-liberty

kenora-handoff-dirs:
	mkdir -p $(KENORA_HANDOFF_DIR) $(LOG_DIR) $(OBJECTS_DIR)

kenora-handoff-gds: kenora-handoff-dirs
	cp $(RESULTS_DIR)/6_final_fill.gds $(KENORA_HANDOFF_DIR)/kenora_chip.gds

kenora-handoff-views: kenora-handoff-dirs
	set -o pipefail; $(HANDOFF_RUN) $(FLOW_DIR)/handoff_views.tcl 2>&1 | tee $(HANDOFF_LOG)_views.log

kenora-handoff-spef: kenora-handoff-dirs
	set -o pipefail; $(HANDOFF_RUN) $(FLOW_DIR)/handoff_spef.tcl 2>&1 | tee $(HANDOFF_LOG)_spef.log

kenora-handoff-sdc: kenora-handoff-dirs
	set -o pipefail; for mode in $(HANDOFF_MODES); do \
	  KENORA_HANDOFF_MODE=$$mode CORNERS=typ $(HANDOFF_RUN) $(FLOW_DIR)/handoff_sdc.tcl 2>&1 \
	    | tee $(HANDOFF_LOG)_sdc_$$mode.log || exit 1; \
	done

# Each corner's model is written in a session with only that corner loaded: with several corners loaded, the
# fast model takes the slow corner's clock-to-output delays.
kenora-handoff-liberty: kenora-handoff-spef kenora-handoff-sdc
	set -o pipefail; for corner in $(HANDOFF_CORNERS); do \
	  CORNERS=$$corner $(HANDOFF_RUN) $(FLOW_DIR)/handoff_liberty.tcl 2>&1 \
	    | tee $(HANDOFF_LOG)_liberty_$$corner.log || exit 1; \
	done

# CHECKS
# Each view is read back by a check of its own, which prints one HANDOFF line. All of them run, and the target
# fails if any failed or could not check. The Liberty check times the flat database (OpenROAD) and then the model
# (OpenSTA) under the same port constraints.
HANDOFF_CHECK_DIR = $(OBJECTS_DIR)/handoff_checks
HANDOFF_TESTS = $(KENORA_HOME)/tests
HANDOFF_LIBS_slow = $(SLOW_LIB_FILES)
HANDOFF_LIBS_typ = $(TYP_LIB_FILES)
HANDOFF_LIBS_fast = $(FAST_LIB_FILES)
HANDOFF_SCALE_slow = $(KENORA_C_SCALE_SLOW)
HANDOFF_SCALE_typ = $(KENORA_C_SCALE_TYP)
HANDOFF_SCALE_fast = $(KENORA_C_SCALE_FAST)
HANDOFF_CHECK = $(TIME_CMD) env CHECK_DIR=$(HANDOFF_CHECK_DIR)/work CHECK_ODB=$(RESULTS_DIR)/6_final.odb

kenora-handoff-check:
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)/work
	@echo "handoff: checking the views, logs in $(HANDOFF_CHECK_DIR)"
	@status=0; \
	$(HANDOFF_CHECK) CHECK_LEF=$(KENORA_HANDOFF_DIR)/kenora_chip.lef \
	  $(OPENROAD_CMD) -no_splash $(HANDOFF_TESTS)/check_handoff_lef.tcl > $(HANDOFF_CHECK_DIR)/lef.log 2>&1 || status=1; \
	for netlist in kenora_chip kenora_chip_pwr; do \
	  $(HANDOFF_CHECK) CHECK_NETLIST=$(KENORA_HANDOFF_DIR)/$$netlist.v \
	    $(OPENROAD_CMD) -no_splash $(HANDOFF_TESTS)/check_handoff_netlist.tcl \
	    > $(HANDOFF_CHECK_DIR)/netlist_$$netlist.log 2>&1 || status=1; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_CHECK) CHECK_SDC=$(KENORA_HANDOFF_DIR)/kenora_chip_$$mode.sdc CHECK_NETLIST=$(KENORA_HANDOFF_DIR)/kenora_chip.v \
	    LIB_FILES="$(TYP_LIB_FILES)" $(OPENSTA_EXE) -no_splash -exit $(HANDOFF_TESTS)/check_handoff_sdc.tcl \
	    > $(HANDOFF_CHECK_DIR)/sdc_$$mode.log 2>&1 || status=1; \
	done; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(HANDOFF_CHECK) CHECK_SPEF=$(KENORA_HANDOFF_DIR)/kenora_chip_$(corner).spef \
	    CHECK_NETLIST=$(KENORA_HANDOFF_DIR)/kenora_chip.v CHECK_SCALE=$(HANDOFF_SCALE_$(corner)) \
	    LIB_FILES="$(HANDOFF_LIBS_$(corner))" $(OPENSTA_EXE) -no_splash -exit $(HANDOFF_TESTS)/check_handoff_spef.tcl \
	    > $(HANDOFF_CHECK_DIR)/spef_$(corner).log 2>&1 || status=1; \
	  $(HANDOFF_CHECK) CHECK_SIDE=flat CHECK_SDC=$(KENORA_HANDOFF_DIR)/kenora_chip_func.sdc \
	    CHECK_SPEF=$(KENORA_HANDOFF_DIR)/kenora_chip_$(corner).spef CHECK_TABLE=$(HANDOFF_CHECK_DIR)/work/flat_$(corner).tcl \
	    LIB_FILES="$(HANDOFF_LIBS_$(corner))" $(OPENROAD_CMD) -no_splash $(HANDOFF_TESTS)/check_handoff_liberty.tcl \
	    > $(HANDOFF_CHECK_DIR)/liberty_$(corner).log 2>&1 \
	  && $(HANDOFF_CHECK) CHECK_SIDE=model CHECK_LIB=$(KENORA_HANDOFF_DIR)/kenora_chip_$(corner).lib \
	    CHECK_SDC=$(KENORA_HANDOFF_DIR)/kenora_chip_func.sdc CHECK_TABLE=$(HANDOFF_CHECK_DIR)/work/flat_$(corner).tcl \
	    $(OPENSTA_EXE) -no_splash -exit $(HANDOFF_TESTS)/check_handoff_liberty.tcl \
	    >> $(HANDOFF_CHECK_DIR)/liberty_$(corner).log 2>&1 || status=1;) \
	for log in $(HANDOFF_CHECK_DIR)/*.log; do \
	  grep -q "^HANDOFF .* PASS" $$log || { status=1; echo "HANDOFF $$(basename $$log .log) FAIL: no verdict, see $$log"; }; \
	done; \
	grep -h -E "^HANDOFF|^  [^ ]" $(HANDOFF_CHECK_DIR)/*.log > $(KENORA_HANDOFF_DIR)/checks.txt; \
	grep -h "^HANDOFF" $(HANDOFF_CHECK_DIR)/*.log; \
	exit $$status

# BAD INPUTS
# Each check must fail on its bad input in tests/cases, read against the views and tables that
# kenora-handoff-check left.
HANDOFF_CASES = $(HANDOFF_TESTS)/cases
HANDOFF_CASE_DIR = $(HANDOFF_CHECK_DIR)/cases

kenora-handoff-check-cases:
	rm -rf $(HANDOFF_CASE_DIR)
	mkdir -p $(HANDOFF_CASE_DIR)/work
	$(HANDOFF_CHECK) CHECK_LEF=$(HANDOFF_CASES)/handoff_bad_abstract.lef \
	  $(OPENROAD_CMD) -no_splash $(HANDOFF_TESTS)/check_handoff_lef.tcl > $(HANDOFF_CASE_DIR)/lef.log 2>&1 || true
	$(HANDOFF_CHECK) CHECK_DIR=$(HANDOFF_CASE_DIR)/work CHECK_NETLIST=$(HANDOFF_CASES)/handoff_bad_netlist.v \
	  $(OPENROAD_CMD) -no_splash $(HANDOFF_TESTS)/check_handoff_netlist.tcl > $(HANDOFF_CASE_DIR)/netlist.log 2>&1 || true
	$(HANDOFF_CHECK) CHECK_DIR=$(HANDOFF_CASE_DIR)/work CHECK_SDC=$(HANDOFF_CASES)/handoff_bad_constraints.sdc \
	  CHECK_NETLIST=$(KENORA_HANDOFF_DIR)/kenora_chip.v LIB_FILES="$(TYP_LIB_FILES)" \
	  $(OPENSTA_EXE) -no_splash -exit $(HANDOFF_TESTS)/check_handoff_sdc.tcl > $(HANDOFF_CASE_DIR)/sdc.log 2>&1 || true
	$(HANDOFF_CHECK) CHECK_DIR=$(HANDOFF_CASE_DIR)/work CHECK_SPEF=$(HANDOFF_CASES)/handoff_bad_parasitics.spef \
	  CHECK_NETLIST=$(KENORA_HANDOFF_DIR)/kenora_chip.v CHECK_SCALE=$(KENORA_C_SCALE_SLOW) LIB_FILES="$(SLOW_LIB_FILES)" \
	  $(OPENSTA_EXE) -no_splash -exit $(HANDOFF_TESTS)/check_handoff_spef.tcl > $(HANDOFF_CASE_DIR)/spef.log 2>&1 || true
	$(HANDOFF_CHECK) CHECK_DIR=$(HANDOFF_CASE_DIR)/work CHECK_SIDE=model CHECK_LIB=$(HANDOFF_CASES)/handoff_bad_model.lib \
	  CHECK_SDC=$(KENORA_HANDOFF_DIR)/kenora_chip_func.sdc CHECK_TABLE=$(HANDOFF_CHECK_DIR)/work/flat_slow.tcl \
	  $(OPENSTA_EXE) -no_splash -exit $(HANDOFF_TESTS)/check_handoff_liberty.tcl > $(HANDOFF_CASE_DIR)/liberty.log 2>&1 || true
	@status=0; \
	for log in $(HANDOFF_CASE_DIR)/*.log; do \
	  grep -h "^HANDOFF\|^  " $$log; \
	  grep -q "^HANDOFF .* FAIL" $$log || { status=1; echo "bad input passed or went unchecked: $$log"; }; \
	done; \
	exit $$status
