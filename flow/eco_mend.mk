# The ECO's mend, on the routed database that the ECO wrote (6_1_eco.odb), inside the flow's make so that it
# sees the flow's libraries, corners and settings. Each session writes a database that the next one reads:
#   - flow/eco_mend_design.tcl, both corners: slew, capacitance and fanout, and the antenna nets;
#   - flow/eco_mend_hold.tcl, the fast corner alone: hold, the forwarded clocks' outputs included; the nets that
#     the two sessions edited lose their wires;
#   - flow/eco_route.py, the held-wire router of the functional ECO: every net with a wire is held as it is, the
#     others are routed, in rounds that release held nets in the way, with diode rounds;
#   - flow/eco_mend_finish.tcl: the fill cells, and 6_1_fill.odb.
# Extraction runs in sessions of its own (flow/eco_extract.tcl), before the mend and after it, and the hold view
# after it is read with the fast corner alone again (KENORA_MEND_CHECK).

.PHONY: kenora-eco-mend kenora-eco-mend-edit kenora-eco-mend-route

MEND_RUN = $(TIME_CMD) $(OPENROAD_CMD) -no_splash

# Rounds of the held-wire router that may release held nets in the way of the mend's routes (flow/eco_route.py);
# the round after them is the last. On run 36's ECO result, with three, the last round kept 4 markers through its
# 64 iterations, three of them between nets that an earlier round had released and held nets; with six, run 46's
# second mend round kept 6 markers in its last round and run 48's first round 1. MEND_ROUTE_ROUND restarts at a
# later round with the nets already released.
export KENORA_ECO_ROUTE_RELEASE_ROUNDS ?= 10
MEND_ROUTE_ROUND ?= 0

# Slew and capacitance margins (percent) of the mend's repair (flow/eco_mend_design.tcl), its hold margin (ns,
# flow/eco_mend_hold.tcl), and the reach (um) around each new or resized cell within which legalization frees
# the locked cells (flow/eco_procs.tcl, eco_legalize).
export KENORA_MEND_SLEW_MARGIN ?= 20
export KENORA_MEND_CAP_MARGIN ?= 10
export KENORA_MEND_HOLD_MARGIN ?= 0.05
export KENORA_MEND_FREE_WINDOW ?= 5

# The database that a round of the mend reads, and whether its slew and capacitance repair keeps each cell's
# footprint (as the flow does, MATCH_CELL_FOOTPRINT) or may resize across footprints.
MEND_FROM ?= 6_1_eco.odb
export KENORA_MEND_MATCH_FOOTPRINT ?= 1
MEND_PYTHON = $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -python

# The flow's make runs serially (-j1), so the edits come before the routes.
kenora-eco-mend: kenora-eco-mend-edit kenora-eco-mend-route

kenora-eco-mend-edit:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	cp $(RESULTS_DIR)/$(MEND_FROM) $(RESULTS_DIR)/6_1_fill.odb
	rm -f $(RESULTS_DIR)/6_1_mend_nets.txt
	set -o pipefail; KENORA_ECO_PHASE=mend $(MEND_RUN) $(FLOW_DIR)/eco_extract.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_0_mend_before.log
	set -o pipefail; $(MEND_RUN) $(FLOW_DIR)/eco_mend_design.tcl 2>&1 | tee $(LOG_DIR)/6_0_mend_design.log
	set -o pipefail; CORNERS=fast $(MEND_RUN) $(FLOW_DIR)/eco_mend_hold.tcl 2>&1 | tee $(LOG_DIR)/6_0_mend_hold.log

kenora-eco-mend-route:
	set -o pipefail; round=$(MEND_ROUTE_ROUND); while true; do \
	  $(MEND_PYTHON) $(FLOW_DIR)/eco_route.py $(RESULTS_DIR)/6_1_mend_hold.odb $(RESULTS_DIR)/6_1_mend_route.odb \
	    $(REPORTS_DIR)/6_0_mend_route.txt $$round 2>&1 | tee $(LOG_DIR)/6_0_mend_route_$$round.log; status=$$?; \
	  case $$status in 0) break ;; 3) round=$$((round + 1)) ;; 4) round=$(KENORA_ECO_ROUTE_RELEASE_ROUNDS) ;; \
	    *) exit 1 ;; esac; \
	  [ $$round -le $(KENORA_ECO_ROUTE_RELEASE_ROUNDS) ] || exit 1; \
	done
	set -o pipefail; $(MEND_RUN) $(FLOW_DIR)/eco_mend_finish.tcl 2>&1 | tee $(LOG_DIR)/6_0_mend_finish.log
	set -o pipefail; KENORA_ECO_PHASE=mended $(MEND_RUN) $(FLOW_DIR)/eco_extract.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_0_mend_after.log
	set -o pipefail; KENORA_MEND_CHECK=1 CORNERS=fast $(MEND_RUN) $(FLOW_DIR)/eco_mend_hold.tcl 2>&1 \
	  | tee $(LOG_DIR)/6_0_mend_hold_after.log
	rm -f $(RESULTS_DIR)/6_0_eco_mend_*.spef $(RESULTS_DIR)/6_0_eco_mended_*.spef
