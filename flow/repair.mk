# Hold and setup repair in sessions with one corner loaded each (flow/repair_hold.tcl, flow/repair_setup.tcl),
# run inside the flow's make so that they see its libraries and settings. REPAIR_FROM and REPAIR_TO name the
# databases, REPAIR_SDC the constraints and REPAIR_PARASITICS the wire estimate (placement or global_routing).

.PHONY: kenora-repair-hold kenora-repair-setup

REPAIR_ENV = KENORA_REPAIR_FROM=$(REPAIR_FROM) KENORA_REPAIR_TO=$(REPAIR_TO) \
  KENORA_REPAIR_SDC=$(REPAIR_SDC) KENORA_REPAIR_PARASITICS=$(REPAIR_PARASITICS)

kenora-repair-hold:
	mkdir -p $(LOG_DIR)
	set -o pipefail; $(REPAIR_ENV) CORNERS=fast $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/repair_hold.tcl 2>&1 \
	  | tee $(LOG_DIR)/$(basename $(REPAIR_TO)).log

kenora-repair-setup:
	mkdir -p $(LOG_DIR)
	set -o pipefail; $(REPAIR_ENV) CORNERS=slow $(TIME_CMD) $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/repair_setup.tcl 2>&1 \
	  | tee $(LOG_DIR)/$(basename $(REPAIR_TO)).log
