# The ECO on the routed database (flow/eco.tcl), run inside the flow's make so that it sees the flow's
# libraries, corners and settings. Extraction runs in sessions of its own before and after it
# (flow/eco_extract.tcl), and hold is read with the fast corner alone (flow/eco_hold_view.tcl), before the ECO for
# its list of endpoints and after it as a report.

.PHONY: kenora-eco

kenora-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; KENORA_ECO_PHASE=before $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco_extract.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_0_eco_before.log
	set -o pipefail; KENORA_ECO_PHASE=before CORNERS=fast $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco_hold_view.tcl \
	  2>&1 | tee $(LOG_DIR)/6_0_eco_hold_view.log
	set -o pipefail; $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/6_0_eco.log
	set -o pipefail; KENORA_ECO_PHASE=after $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco_extract.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_0_eco_after.log
	set -o pipefail; KENORA_ECO_PHASE=after CORNERS=fast $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco_hold_view.tcl \
	  2>&1 | tee $(LOG_DIR)/6_0_eco_hold_after.log
	rm -f $(RESULTS_DIR)/6_0_eco_before_*.spef $(RESULTS_DIR)/6_0_eco_after_*.spef
