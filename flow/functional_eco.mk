# Functional ECO of release 1.1 on the routed database of release 1.0 (ECO_START). The patched netlist is this
# work folder's own synthesis; each step writes its database into the results folder.

.PHONY: kenora-eco-patch kenora-eco-place kenora-eco-route kenora-eco-finish

ECO_PYTHON = $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -python

# Pads and SRAMs are compared at their pins, so only the standard cells' functions are read.
kenora-eco-patch:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; ECO_LIBERTY="$(filter %sg13g2_stdcell_typ_1p20V_25C.lib,$(TYP_LIB_FILES))" ECO_PREFIX=eco11 ECO_HOLD_LOW="scan_en test_mode" \
	  $(ECO_PYTHON) $(FLOW_DIR)/eco_patch.py $(ECO_START) $(RESULTS_DIR)/1_synth.odb \
	  $(RESULTS_DIR)/eco_1_patch.odb $(RESULTS_DIR)/eco_1_patch.json 2>&1 | tee $(LOG_DIR)/eco_1_patch.log

kenora-eco-place:
	set -o pipefail; $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco_place.tcl 2>&1 | tee $(LOG_DIR)/eco_2_place.log

# Up to four rounds, each a session of its own (flow/eco_route.py): status 3 asks for the next round with more
# nets released, status 4 for the last round at once. ECO_ROUTE_ROUND restarts at a later round with the nets
# already released.
ECO_ROUTE_ROUND ?= 0

kenora-eco-route:
	mkdir -p $(REPORTS_DIR)
	set -o pipefail; round=$(ECO_ROUTE_ROUND); while true; do \
	  $(ECO_PYTHON) $(FLOW_DIR)/eco_route.py $(RESULTS_DIR)/eco_2_place.odb $(RESULTS_DIR)/eco_3_route.odb \
	    $(REPORTS_DIR)/eco_3_route.txt $$round 2>&1 | tee $(LOG_DIR)/eco_3_route_$$round.log; status=$$?; \
	  case $$status in 0) break ;; 3) round=$$((round + 1)) ;; 4) round=3 ;; *) exit 1 ;; esac; \
	  [ $$round -le 3 ] || exit 1; \
	done

kenora-eco-finish:
	set -o pipefail; $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco_finish.tcl 2>&1 | tee $(LOG_DIR)/eco_4_finish.log
