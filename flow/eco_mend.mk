# The ECO's mend, on the routed database that the ECO wrote (6_1_eco.odb), inside the flow's make so that it
# sees the flow's libraries, corners and settings. It is not part of make final: its one run, run 37, left open
# clock nets (runs/r37_mend.rst). Each session writes a database that the next one reads:
#   - flow/eco_mend_design.tcl, both corners: slew, capacitance and fanout, and the antenna nets;
#   - flow/eco_mend_hold.tcl, the fast corner alone: hold, the forwarded clocks' outputs included;
#   - flow/eco_mend_route.tcl: routes the nets that the two edited, with diode rounds;
#   - flow/eco_mend_finish.tcl: a larger gate where the diodes leave a net over the antenna ratio, the fill
#     cells, and 6_1_fill.odb.
# Extraction runs in sessions of its own (flow/eco_extract.tcl), before the mend and after it, and the hold view
# after it is read with the fast corner alone again (KENORA_MEND_CHECK).

.PHONY: kenora-eco-mend

# The route session takes out every signal wire and routes all nets again along their guides, as the ECO does
# (flow/eco.tcl), with the edited nets' guides new; the hold session then repairs to the ECO's 0.1 ns margin.
# Routing the edited nets alone, among the kept wires, stalled: on run 37's mend the detailed router spent 75
# minutes on one worker in its sixth iteration and stood at 70 markers after it, where the whole route reached 0
# in 37 minutes. With KENORA_MEND_REROUTE = edited the route session takes out the edited nets' wires alone.
export KENORA_MEND_REROUTE ?= all

MEND_RUN = $(TIME_CMD) $(OPENROAD_CMD) -no_splash

kenora-eco-mend:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	cp $(RESULTS_DIR)/6_1_eco.odb $(RESULTS_DIR)/6_1_fill.odb
	rm -f $(RESULTS_DIR)/6_1_mend_nets.txt
	set -o pipefail; KENORA_ECO_PHASE=mend $(MEND_RUN) $(FLOW_DIR)/eco_extract.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_0_mend_before.log
	set -o pipefail; $(MEND_RUN) $(FLOW_DIR)/eco_mend_design.tcl 2>&1 | tee $(LOG_DIR)/6_0_mend_design.log
	set -o pipefail; CORNERS=fast $(MEND_RUN) $(FLOW_DIR)/eco_mend_hold.tcl 2>&1 | tee $(LOG_DIR)/6_0_mend_hold.log
	set -o pipefail; $(MEND_RUN) $(FLOW_DIR)/eco_mend_route.tcl 2>&1 | tee $(LOG_DIR)/6_0_mend_route.log
	set -o pipefail; $(MEND_RUN) $(FLOW_DIR)/eco_mend_finish.tcl 2>&1 | tee $(LOG_DIR)/6_0_mend_finish.log
	set -o pipefail; KENORA_ECO_PHASE=mended $(MEND_RUN) $(FLOW_DIR)/eco_extract.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_0_mend_after.log
	set -o pipefail; KENORA_MEND_CHECK=1 CORNERS=fast $(MEND_RUN) $(FLOW_DIR)/eco_mend_hold.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_0_mend_hold_after.log
	rm -f $(RESULTS_DIR)/6_0_eco_mend_*.spef $(RESULTS_DIR)/6_0_eco_mended_*.spef
