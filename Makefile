ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at the flow folder of OpenROAD-flow-scripts)
endif

BUILD ?= build/kenora
NUM_CORES ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/kenora_flow.sdc
SIGNOFF_OUT = build/signoff

# Settings and hook scripts given on the command line belong in the hashes too.
COMMAND_HOOKS = $(foreach v,$(filter %_TCL,$(.VARIABLES)),$(if $(filter command line,$(origin $(v))),$(v)))
OVERRIDES = $(foreach v,CORE_SIZE PLACE_DENSITY $(COMMAND_HOOKS),$(v)=$($(v)))

STAMP = $(BUILD)/stamp
RESULTS = $(BUILD)/results/ihp-sg13g2/kenora/base

# The flow's own make runs serially: under make -j (as in make ci) it builds 1_2_yosys.v and 1_2_yosys.sdc, two
# targets of one rule, with two synthesis runs at once, and one read the other's half-written mem.json.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(BUILD)) \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  SDC_FILE=$(abspath $(SDC))

# The flow reads its own constraints and the functional ones that they source, not the sign-off modes'.
SYNTH_INPUTS = $(RTL_FILES) $(sort $(SDC) $(dir $(SDC))kenora_functional.sdc)
FLOORPLAN_INPUTS = flow/make_tracks.tcl flow/fastroute.tcl flow/pad_ring.tcl \
  flow/floorplan.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/pad_joints.tcl \
  flow/check_supplies.tcl $(foreach v,$(COMMAND_HOOKS),$($(v)))
PLACE_INPUTS = flow/checks.mk flow/global_connect.tcl flow/scan_stitch.tcl flow/compare_place.tcl flow/check_place.tcl
CTS_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl flow/repair.mk flow/repair_hold.tcl flow/repair_setup.tcl
ROUTE_INPUTS = flow/pre_global_route.tcl flow/corner_rc.tcl flow/post_fillcell.tcl
ECO_INPUTS = flow/checks.mk flow/eco.mk flow/eco.tcl flow/eco_procs.tcl flow/eco_extract.tcl flow/corner_spef.tcl \
  flow/eco_hold_view.tcl flow/check_supplies.tcl
MEND_INPUTS = flow/eco_mend.mk flow/eco_mend_design.tcl flow/eco_mend_hold.tcl flow/eco_mend_finish.tcl \
  flow/eco_route.py flow/eco_extract.tcl flow/eco_procs.tcl flow/corner_spef.tcl flow/check_supplies.tcl
FINAL_INPUTS = flow/finish.mk
GDS_INPUTS = flow/seal_fill.py flow/finish.mk
HANDOFF_INPUTS = flow/handoff.mk flow/corner_spef.tcl tests/handoff_common.tcl \
  $(sort $(wildcard flow/handoff_*.tcl tests/check_handoff_*.tcl)) \
  $(foreach mode,func shift bist functional,constraints/kenora_$(mode).sdc)

.PHONY: all synth floorplan place cts route final gds handoff signoff register-activity check-place check-floorplan check-handoff-cases image pad-list clean ci ci-function ci-early ci-flow ir-record ir-record-case FORCE
all: place

synth: $(STAMP)/synth.done
floorplan: $(STAMP)/floorplan.done
place: $(STAMP)/place.done
cts: $(STAMP)/cts.done
route: $(STAMP)/route.done
final: $(STAMP)/final.done
gds: $(STAMP)/gds.done
handoff: $(STAMP)/handoff.done

# STAGE HASHES
# A stage reruns when the content of its inputs changes, not their dates.  Its .sha
# file lists the hashes of its inputs after those of the stage before it, and is
# rewritten only when that list changes.  $(1) stage, $(2) stage before, $(3) input
# files, $(4) a command whose output is an input too
define stage_hash
$(STAMP)/$(1).sha: $(if $(2),$(STAMP)/$(2).sha) FORCE
	@mkdir -p $(STAMP)
	@{ $(if $(2),cat $(STAMP)/$(2).sha;) sha256sum $(3); $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Each stage reads flow/config.mk only down to the section of the stage after it, so a setting
# of a later stage does not rerun the earlier ones.
SETTINGS_UNTIL = sed -n '1,/^\# $(1)/p' flow/config.mk
$(eval $(call stage_hash,synth,,$(SYNTH_INPUTS),$(call SETTINGS_UNTIL,FLOORPLAN)))
$(eval $(call stage_hash,floorplan,synth,$(FLOORPLAN_INPUTS),$(call SETTINGS_UNTIL,PLACEMENT); echo "$(OVERRIDES)"))
$(eval $(call stage_hash,place,floorplan,$(PLACE_INPUTS),$(call SETTINGS_UNTIL,CLOCK TREE)))
$(eval $(call stage_hash,cts,place,$(CTS_INPUTS),$(call SETTINGS_UNTIL,ROUTING)))
$(eval $(call stage_hash,route,cts,$(ROUTE_INPUTS),$(call SETTINGS_UNTIL,FINISHING)))
$(eval $(call stage_hash,routed_eco,route,$(ECO_INPUTS),cat flow/config.mk))
$(eval $(call stage_hash,mended,routed_eco,$(MEND_INPUTS),true))
$(eval $(call stage_hash,final,mended,$(FINAL_INPUTS),true))
$(eval $(call stage_hash,gds,final,$(GDS_INPUTS),true))
$(eval $(call stage_hash,handoff,gds,$(HANDOFF_INPUTS),true))

$(STAMP)/synth.done: $(STAMP)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "No RTL in rtl/"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMP)/floorplan.done: $(STAMP)/floorplan.sha $(STAMP)/synth.done
	$(ORFS) do-floorplan
	touch $@

# CI stops here on an unconstrained endpoint, an unmatched constraint, an illegal
# macro or an unconnected supply.
# Setup and hold are repaired once after detailed placement, so that placed timing is judged after repair;
# the repaired database then stands as 3_place.odb for the clock tree.
$(STAMP)/place.done: $(STAMP)/place.sha $(STAMP)/floorplan.done
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) kenora-check-place
	touch $@

# The tree stage repairs slew and setup with both corners loaded (flow/post_cts.tcl). Hold is then repaired
# with the fast corner alone and setup checked again with the slow corner alone (flow/repair.mk).
TREE_REPAIR = REPAIR_SDC=4_cts.sdc REPAIR_PARASITICS=placement
$(STAMP)/cts.done: $(STAMP)/cts.sha $(STAMP)/place.done
	$(ORFS) clean_cts
	$(ORFS) do-4_1_cts
	$(ORFS) kenora-repair-hold $(TREE_REPAIR) REPAIR_FROM=4_1_cts.odb REPAIR_TO=4_2_cts_hold.odb
	$(ORFS) kenora-repair-setup $(TREE_REPAIR) REPAIR_FROM=4_2_cts_hold.odb REPAIR_TO=4_3_cts_setup.odb
	cp $(RESULTS)/4_3_cts_setup.odb $(RESULTS)/4_cts.odb
	touch $@

# Global routing stops on overflow, ahead of the detailed router.
$(STAMP)/route.done: $(STAMP)/route.sha $(STAMP)/cts.done
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

# The ECO on the routed database (flow/eco.tcl, flow target kenora-eco) runs between the fill cells and the
# final report: it reads the filled database with its extracted parasitics, repairs slew, setup, recovery and
# hold, routes every signal net again and writes 6_1_fill.odb anew, saved as 6_1_eco.odb.
$(STAMP)/routed_eco.done: $(STAMP)/routed_eco.sha $(STAMP)/route.done
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	$(ORFS) kenora-eco
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_eco.odb
	touch $@

# The ECO's mend (flow/eco_mend.mk, flow target kenora-eco-mend) reads the ECO's result, repairs what the ECO's
# whole reroute leaves (hold at the fast corner alone, slew and capacitance, antenna nets), routes only the nets
# that it edits with every other wire held (flow/eco_route.py), and writes 6_1_fill.odb, saved as 6_1_mended.odb.
# A second round reads the first one's result with its own extraction, where the first round's new nets have
# their wires, and may resize across footprints. A third round, the same, repairs the hold that the second one's
# released nets moved (run 46: -0.027 ns at u_tdm/rx_shift[31] after the core clock's root net was routed again).
MEND_LATER = KENORA_MEND_MATCH_FOOTPRINT=0
$(STAMP)/mended.done: $(STAMP)/mended.sha $(STAMP)/routed_eco.done
	$(ORFS) kenora-eco-mend
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_mended_1.odb
	$(ORFS) kenora-eco-mend MEND_FROM=6_1_mended_1.odb $(MEND_LATER)
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_mended_2.odb
	$(ORFS) kenora-eco-mend MEND_FROM=6_1_mended_2.odb $(MEND_LATER)
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_mended.odb
	touch $@

# The final report and the GDS follow from the mend's result.
$(STAMP)/final.done: $(STAMP)/final.sha $(STAMP)/mended.done
	cp $(RESULTS)/6_1_mended.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(ORFS) kenora-image IMAGE_STAGE=6_final IMAGE_FILE=$(abspath $(BUILD))/routed.png
	touch $@

# The seal ring and the density fill are added to the streamed layout alone, in its top cell.
$(STAMP)/gds.done: $(STAMP)/gds.sha $(STAMP)/final.done
	$(ORFS) kenora-seal-fill
	touch $@

# Hand-off views in $(BUILD)/handoff: the filled GDS, the abstract, a timing model at each corner, the netlists,
# the parasitics at each corner and each mode's constraints, each read back and checked (flow/handoff.mk).
$(STAMP)/handoff.done: $(STAMP)/handoff.sha $(STAMP)/gds.done
	$(ORFS) kenora-handoff
	$(ORFS) kenora-handoff-check
	touch $@

check-place: $(STAMP)/place.done
	$(ORFS) kenora-check-place

check-floorplan: $(STAMP)/place.done
	$(ORFS) kenora-check-floorplan

# Each hand-off check must fail on its bad input in tests/cases.
check-handoff-cases: $(STAMP)/handoff.done
	$(ORFS) kenora-handoff-check-cases

image: $(STAMP)/place.done
	$(ORFS) kenora-image IMAGE_STAGE=3_place IMAGE_FILE=$(abspath $(BUILD))/placed.png

# The pad list of the final database. doc/pad_list.csv is this list from the run named in its first line,
# and the specification's pad table is written from it (python3 flow/pad_list.py --table).
PAD_LIST_SOURCE ?= $(RESULTS)/6_final.odb (checkout at commit $(shell git rev-parse --short HEAD))

pad-list:
	openroad -no_splash -exit -threads 1 -python flow/pad_list.py $(RESULTS)/6_final.odb $(BUILD)/pad_list.csv \
	  --source "$(PAD_LIST_SOURCE)"

clean:
	rm -rf $(BUILD)

FORCE:

# SIGN-OFF
# The whole chip from its sources to the filled GDS, then the sign-off command and our own checks of the
# final netlist, and the hand-off views. The routing stages and the sign-off command are pinned to ten threads.
SIGNOFF_CORES = 10

# Every check runs even when one before it fails, and the target fails if any did. The run's figures are
# recorded in runs/signoff.csv, which is committed with the run. The hand-off views are written and checked
# beside the sign-off command, ahead of our own checks, which cover targets that the
# sign-off command does not measure (scan shift, four-state simulation, BIST fault detection, clock trunk
# wiring, utilization, on the final database; the kit's fill rules on the filled GDS) and run beside it on four threads, their output kept in
# $(BUILD)/own_checks.log and printed after it; the supply current density check reads its IR results and
# runs last.
OWN_CHECKS = status=0; \
  $(MAKE) --no-print-directory handoff NUM_CORES=4 || status=1; \
  bash tests/scan_shift.sh $(RESULTS)/6_final.odb $(RESULTS)/scan_chains.txt $(BUILD)/scan_shift_final || status=1; \
  bash tests/fourstate.sh || status=1; \
  bash tests/bist_fault.sh || status=1; \
  bash tests/gate_activity.sh || status=1; \
  CHECK_ODB=$(RESULTS)/6_final.odb openroad -no_splash -exit -threads 4 tests/check_clock_trunks.tcl || status=1; \
  $(ORFS) kenora-check-floorplan CHECK_ODB=$(abspath $(RESULTS))/6_final.odb || status=1; \
  $(MAKE) --no-print-directory kit-drc || status=1; \
  exit $$status

signoff:
	$(MAKE) --no-print-directory gds NUM_CORES=$(SIGNOFF_CORES)
	status=0; \
	( $(OWN_CHECKS) ) > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/kenora.toml --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kenora || status=1; \
	wait $$own || { status=1; echo "own checks: at least one failed ($(BUILD)/own_checks.log)"; }; \
	cat $(BUILD)/own_checks.log; \
	openroad -no_splash -exit -threads 4 -python tests/check_em.py $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/kenora/ir || status=1; \
	exit $$status

# KIT DRC
# The kit's fill rules (tests/kit_drc.sh: run_drc.py's fill tables of the main rules) on the filled GDS, beside
# the sign-off command's DRC, which passed on a GDS whose fill broke AFil.d and GFil.e against the SRAMs' and
# pads' NWell. These tables find them. KIT_DRC_TABLES= (empty) runs every table of the main rules.
FILL_TABLES = activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler
KIT_DRC_TABLES ?= $(FILL_TABLES)
KIT_DRC_PARTS ?= 4
KIT_DRC_THREADS ?= 1
KIT_DRC_OUT = $(BUILD)/kit_drc
PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

.PHONY: kit-drc kit-drc-case fill-case

kit-drc: $(STAMP)/gds.done
	KIT_DRC_PARTS=$(KIT_DRC_PARTS) KIT_DRC_THREADS=$(KIT_DRC_THREADS) \
	  sh tests/kit_drc.sh $(RESULTS)/6_final_fill.gds $(KIT_DRC_OUT) $(KIT_DRC_TABLES)

# The kit's main and extra rules on windows cut along the outlines of every SRAM and of a pad cell on each side
# (tests/kit_drc_windows.sh), where the whole chip with the extra rules takes over an hour: 36 strips of about
# three minutes each on one thread. Run by hand on a release layout, not by make signoff.
KIT_DRC_JOBS ?= 12

.PHONY: kit-drc-windows

kit-drc-windows: $(STAMP)/gds.done
	KIT_DRC_JOBS=$(KIT_DRC_JOBS) sh tests/kit_drc_windows.sh $(RESULTS)/6_final_fill.gds $(BUILD)/kit_drc_windows

# The check must fail on a layout whose fill lies too near an NWell (tests/cases/kit_drc_bad.py).
KIT_DRC_CASE = build/kit_drc_case

kit-drc-case:
	rm -rf $(KIT_DRC_CASE)
	mkdir -p $(KIT_DRC_CASE)
	$(PYTHON) tests/cases/kit_drc_bad.py $(KIT_DRC_CASE)/bad.gds
	KIT_DRC_THREADS=1 sh tests/kit_drc.sh $(KIT_DRC_CASE)/bad.gds $(KIT_DRC_CASE)/drc activfiller gatpolyfiller \
	  > $(KIT_DRC_CASE)/check.log 2>&1 || true
	@grep "^FAIL: kit_drc 2 markers of 2 rules (AFil.d, GFil.e)" $(KIT_DRC_CASE)/check.log || \
	  { cat $(KIT_DRC_CASE)/check.log; echo "bad input passed or went unchecked: $(KIT_DRC_CASE)/check.log"; exit 1; }

# The seal ring and fill step on a small layout with one of the chip's SRAMs and a pad cell
# (tests/cases/fill_case.py), held to the kit's fill rules.
FILL_CASE = build/fill_case

fill-case:
	rm -rf $(FILL_CASE)
	mkdir -p $(FILL_CASE)
	$(PYTHON) tests/cases/fill_case.py $(FILL_CASE)/case.gds
	$(KLAYOUT_KIT) -r flow/seal_fill.py -rd input=$(FILL_CASE)/case.gds -rd output=$(FILL_CASE)/case_fill.gds \
	  > $(FILL_CASE)/fill.log 2>&1 || { tail -20 $(FILL_CASE)/fill.log; exit 1; }
	grep "^kenora_fill_feol: [1-9]" $(FILL_CASE)/fill.log
	KIT_DRC_THREADS=2 sh tests/kit_drc.sh $(FILL_CASE)/case_fill.gds $(FILL_CASE)/drc $(FILL_TABLES)

# REGISTER ACTIVITY
# For each register bank of the RTL, the share of its clock's edges at which it changes over the workload's
# power window (flow/register_activity.sh), in $(BUILD)/activity/register_activity.tsv.
register-activity:
	bash flow/register_activity.sh $(BUILD)/activity

# IR AND CURRENT DENSITY RECORD
# A run record of the static drop, the supply pads' currents and the current density, from the final database
# and the sign-off command's IR results. RUN names the run as the run table does.
ir-record:
	$(if $(RUN),,$(error RUN must name the run, for example make ir-record RUN="run 17"))
	openroad -no_splash -exit -threads 1 -python tests/ir_em_record.py "$(RUN)" $(RESULTS)/6_final.odb \
	  $(SIGNOFF_OUT)/kenora $(BUILD)/ir_record

# The record must fail when one joint's rows are taken out of its rail's current file.
IR_CASE = $(BUILD)/ir_record_case

ir-record-case:
	rm -rf $(IR_CASE)
	openroad -no_splash -exit -threads 1 -python tests/cases/ir_without_joint.py $(RESULTS)/6_final.odb \
	  $(SIGNOFF_OUT)/kenora $(IR_CASE)/signoff u_pad_vss_w0 VSS
	openroad -no_splash -exit -threads 1 -python tests/ir_em_record.py "bad input" $(RESULTS)/6_final.odb \
	  $(IR_CASE)/signoff $(IR_CASE)/record > $(IR_CASE)/record.log 2>&1 || true
	@grep "^FAIL: ir_em_record the VSS joints carry" $(IR_CASE)/record.log || \
	  { cat $(IR_CASE)/record.log; echo "bad input passed or went unchecked: $(IR_CASE)/record.log"; exit 1; }

# GATE ACTIVITY
# Each clock gate's share of passed edges in the workload's burst, held to its ceiling in
# tests/cases/gate_ceilings.txt. A gate held open can leave every pin as it was, and the bench then passes.
GATE_CASE = build/gate_activity_case
STUCK_GATE = u_core.gen_column[0].u_column.u_datapath_gate

.PHONY: gate-activity gate-activity-case

gate-activity:
	bash tests/gate_activity.sh

# Column 0's datapath gate held open passes the bench, and the check must fail on it.
gate-activity-case:
	mkdir -p $(GATE_CASE)
	bash tests/gate_activity.sh --stuck-enable "$(STUCK_GATE)" $(GATE_CASE) > $(GATE_CASE)/check.log 2>&1 || true
	@grep -F "FAIL: gate_activity $(STUCK_GATE) passes" $(GATE_CASE)/check.log || \
	  { cat $(GATE_CASE)/check.log; echo "bad input passed or went unchecked: $(GATE_CASE)/check.log"; exit 1; }

# FUNCTIONAL ECO
# A functional change on this release's final database, as release 1.1 was made on release 1.0's. The change's
# patches go in eco/ and are applied to a copy of the sources, which is synthesised with the flow's settings;
# flow/eco_patch.py copies the logic that differs into the database, and the later steps place the new cells
# with every other cell locked, route the edited nets with every other wire held, fill, report and stream the
# chip, add the seal ring and fill, and write the hand-off views. The change brings its own sign-off
# configuration, signoff/kenora_eco.toml, with its crossings, goals and frozen table (release 1.1's, at its
# release commit, is the example). eco/ is empty between changes, and the ECO targets then stop at once.
ECO_BUILD = build/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_STAMP = $(ECO_BUILD)/stamp
ECO_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/kenora/base
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(RTL_FILES) design.json tb/kenora_tb.sv \
  $(sort $(wildcard tests/*.sv tests/*.sh tests/cases/*))
ECO_LAYOUT_INPUTS = flow/eco_config.mk flow/functional_eco.mk flow/eco_patch.py flow/eco_place.tcl \
  flow/eco_route.py flow/eco_finish.tcl flow/check_supplies.tcl
# The frozen table is generated from the layout stage's lists, so its check is a stage of its own after layout:
# a new table reruns the check alone.
ECO_FROZEN_INPUTS = flow/eco_frozen.py signoff/kenora_eco_frozen.toml

ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/eco_config.mk \
  WORK_HOME=$(abspath $(ECO_BUILD)) \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(addprefix $(ECO_SOURCE)/,$(RTL_FILES)))" \
  SDC_FILE=$(abspath $(SDC)) \
  ECO_START=$(abspath $(RESULTS))/6_final.odb

.PHONY: eco eco-source signoff-eco

define eco_stage_hash
$(ECO_STAMP)/$(1).sha: $(if $(2),$(ECO_STAMP)/$(2).sha) FORCE
	@mkdir -p $(ECO_STAMP)
	@{ $(if $(2),cat $(ECO_STAMP)/$(2).sha;) sha256sum $(3); $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

# The layout steps start from the release's GDS stage, so any change there reruns them.
$(eval $(call eco_stage_hash,source,,$(ECO_SOURCE_INPUTS),true))
$(eval $(call eco_stage_hash,synth,source,$(SDC) $(dir $(SDC))kenora_functional.sdc,$(call SETTINGS_UNTIL,FLOORPLAN)))
$(eval $(call eco_stage_hash,layout,synth,$(ECO_LAYOUT_INPUTS),cat $(STAMP)/gds.sha flow/config.mk))
$(eval $(call eco_stage_hash,frozen,layout,$(ECO_FROZEN_INPUTS),true))
$(eval $(call eco_stage_hash,gds,layout,$(GDS_INPUTS),true))
$(eval $(call eco_stage_hash,handoff,gds,$(HANDOFF_INPUTS),true))

eco-source: $(ECO_STAMP)/source.done
eco: $(ECO_STAMP)/handoff.done

$(ECO_STAMP)/source.done: $(ECO_STAMP)/source.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco/ holds no patch: there is no functional change to build"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests constraints $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO_SOURCE)/tb/#' -e 's#"tests/#"$(ECO_SOURCE)/tests/#' \
	  -e 's#"flow/config.mk"#"flow/eco_config.mk"#' design.json > $(ECO_BUILD)/design.json
	touch $@

$(ECO_STAMP)/synth.done: $(ECO_STAMP)/synth.sha $(ECO_STAMP)/source.done
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	touch $@

$(ECO_STAMP)/layout.done: $(ECO_STAMP)/layout.sha $(ECO_STAMP)/synth.done $(STAMP)/gds.done
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) kenora-eco-patch
	$(ECO_ORFS) kenora-eco-place
	$(ECO_ORFS) kenora-eco-route
	$(ECO_ORFS) kenora-eco-finish
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	$(ECO_ORFS) kenora-image IMAGE_STAGE=6_final IMAGE_FILE=$(abspath $(ECO_BUILD))/routed.png
	touch $@

# The committed frozen table must be the one that flow/eco_frozen.py writes from this layout's lists.
$(ECO_STAMP)/frozen.done: $(ECO_STAMP)/frozen.sha $(ECO_STAMP)/layout.done
	python3 flow/eco_frozen.py --check $(ECO_RESULTS)/eco_1_patch.json $(ECO_RESULTS)/eco_2_place.txt \
	  $(ECO_BUILD)/reports/ihp-sg13g2/kenora/base/eco_3_route.txt signoff/kenora_eco_frozen.toml
	touch $@

$(ECO_STAMP)/gds.done: $(ECO_STAMP)/gds.sha $(ECO_STAMP)/layout.done $(ECO_STAMP)/frozen.done
	$(ECO_ORFS) kenora-seal-fill
	touch $@

$(ECO_STAMP)/handoff.done: $(ECO_STAMP)/handoff.sha $(ECO_STAMP)/gds.done
	$(ECO_ORFS) kenora-handoff
	$(ECO_ORFS) kenora-handoff-check
	touch $@

# The release's own checks, on the patched sources and the ECO's database; the scan chains are the release's
# with the ECO's new registers stitched in (flow/eco_patch.py).
ECO_OWN_CHECKS = status=0; \
  bash tests/scan_shift.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/scan_chains.txt $(ECO_BUILD)/scan_shift_final || status=1; \
  bash $(ECO_SOURCE)/tests/fourstate.sh || status=1; \
  bash $(ECO_SOURCE)/tests/bist_fault.sh || status=1; \
  CHECK_ODB=$(ECO_RESULTS)/6_final.odb openroad -no_splash -exit -threads 4 tests/check_clock_trunks.tcl || status=1; \
  $(ECO_ORFS) kenora-check-floorplan CHECK_ODB=$(abspath $(ECO_RESULTS))/6_final.odb || status=1; \
  exit $$status

signoff-eco:
	$(MAKE) --no-print-directory eco NUM_CORES=$(SIGNOFF_CORES)
	status=0; \
	( $(ECO_OWN_CHECKS) ) > $(ECO_BUILD)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/kenora_eco.toml --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kenora-eco || status=1; \
	wait $$own || { status=1; echo "own checks: at least one failed ($(ECO_BUILD)/own_checks.log)"; }; \
	cat $(ECO_BUILD)/own_checks.log; \
	openroad -no_splash -exit -threads 4 -python tests/check_em.py $(ECO_RESULTS)/6_final.odb \
	  $(SIGNOFF_OUT)/kenora-eco/ir || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The README's test command. The function checks, the placed design's checks and the flow through the clock
# tree run side by side: sign-off's early checks and the scan shift read the placement while the tree is built.
CI_CORES = 6

ci:
	$(MAKE) --no-print-directory -j4 ci-function ci-early ci-flow NUM_CORES=$(CI_CORES)

ci-function:
	python3 tests/test_model.py
	python3 tests/check_coefficients.py
	signoff run signoff/kenora.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/ci-function
	bash tests/fourstate.sh
	bash tests/bist_fault.sh
	bash tests/gate_activity.sh
	$(MAKE) --no-print-directory kit-drc-case fill-case

ci-early: $(STAMP)/place.done
	signoff run signoff/kenora.toml --early $(RESULTS)/3_place.odb -j 4 --out $(SIGNOFF_OUT)/ci-early
	bash tests/scan_shift.sh $(RESULTS)/3_place.odb $(RESULTS)/scan_chains.txt $(BUILD)/scan_shift

# The floorplan check reads the chip after the clock trees and their repair, whose cell area is the one that
# the outline was derived from; sign-off's early checks read the placement before them.
ci-flow: $(STAMP)/cts.done
	$(ORFS) kenora-check-floorplan CHECK_ODB=$(abspath $(RESULTS))/4_cts.odb
