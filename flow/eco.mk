# The ECO on the routed database (flow/eco.tcl), run inside the flow's make so that it sees the flow's
# libraries, corners and settings.

.PHONY: kenora-eco

kenora-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/6_0_eco.log
