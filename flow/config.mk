export DESIGN_NAME = kenora_chip
export DESIGN_NICKNAME = kenora
export PLATFORM = ihp-sg13g2

export KENORA_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(KENORA_HOME)/flow

ifeq ($(PDK_ROOT),)
  $(error PDK_ROOT must point at the PDK installation that holds ihp-sg13g2)
endif

export VERILOG_FILES ?= $(sort $(wildcard $(KENORA_HOME)/rtl/*.sv))
export SDC_FILE ?= $(KENORA_HOME)/constraints/kenora_flow.sdc

# The flow clears SDC_FILE after synthesis, so the checks get their own name for it.
export KENORA_SDC := $(SDC_FILE)

# SRAMS
# Two of the three macros are not in the platform, so every view comes from the PDK.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_256x48_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Slow and fast views are both loaded, so repair sees setup and hold together.
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# ABC's area script flattened the column's 48-bit prefix adder into a 30-level chain (accumulate 3.5 ns
# short at placement); the speed script keeps its depth.
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1

# ABC otherwise uses input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# FLOORPLAN
# CORE_SIZE is the one number to change when the outline is set (flow/core_size.py).
# The core is snapped to whole sites and rows, and the die adds the pad ring
# (seal ring offset 70, bond pad 70, pad cell 180) and a 60 um channel for the core ring.
export CORE_SIZE ?= 1780
PAD_RING_DEPTH = 320
RING_CHANNEL = 60
CORE_LL_X := $(shell awk 'BEGIN { printf "%.2f", int(($(PAD_RING_DEPTH) + $(RING_CHANNEL)) / 0.48 + 1) * 0.48 }')
CORE_LL_Y := $(shell awk 'BEGIN { printf "%.2f", int(($(PAD_RING_DEPTH) + $(RING_CHANNEL)) / 3.78 + 1) * 3.78 }')
CORE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", int($(CORE_SIZE) / 0.48) * 0.48 }')
CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", int($(CORE_SIZE) / 3.78) * 3.78 }')
DIE_SIZE := $(shell awk 'BEGIN { s = $(CORE_LL_X) + $(CORE_WIDTH); t = $(CORE_LL_Y) + $(CORE_HEIGHT); if (t > s) s = t; printf "%d", s + $(PAD_RING_DEPTH) + $(RING_CHANNEL) + 1 }')
export DIE_AREA = 0 0 $(DIE_SIZE) $(DIE_SIZE)
export CORE_AREA = $(CORE_LL_X) $(CORE_LL_Y) \
  $(shell awk 'BEGIN { printf "%.2f %.2f", $(CORE_LL_X) + $(CORE_WIDTH), $(CORE_LL_Y) + $(CORE_HEIGHT) }')

# Floorplan targets in um, read by the hooks and by flow/check_floorplan.tcl
export KEEPOUT_SIZE = 300
export MACRO_HALO = 20
export MACRO_CHANNEL = 40
export PIN_BAND = 100
export COLUMN_BAND = 250
export TARGET_UTILIZATION = 52
export UTILIZATION_TOLERANCE = 3

export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pad_joints.tcl

# Pads drive the ports directly.
export DONT_BUFFER_PORTS = 1

# PLACEMENT
export PLACE_DENSITY ?= 0.62
# Timing-driven placement is off, since it fails here once scan is in the netlist.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# The BIST compare registers go onto their compare gates before legalization (flow/compare_place.tcl).
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/compare_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl

# Slew and capacitance are repaired to 40% and 70% of their limits. Sign-off's extraction reads more than the
# flow's estimates: run 09 had 52 slew and 30 capacitance misses after every repair step had met its limits, and
# its worst setup path ended in 2.05 ns of slew that no repair flagged. A trial of the post-tree repair on run
# 09's tree took that path from -0.57 ns to -0.02 ns for 381 buffers.
export SLEW_MARGIN = 60
export CAP_MARGIN = 30

# The stock timing reports take minutes a stage here, and timing is judged at sign-off.
export SKIP_REPORT_METRICS ?= 1

# CLOCK TREE
# CTS_ARGS replaces every CTS_* setting. Leaf clusters stay within the Liberty fanout limit of 8, and
# levels are balanced across the clock gates, whose branches were 1 ns early without it (run 04).
# Buffers 100 um apart gave 16 stages and 3.7 ns of insertion on the line tree, which pin-timed ports
# must make up in hold delay, so they are 200 um apart. Below the root the tree uses sg13g2_buf_8: a
# sg13g2_buf_16 leaf drove a Metal1 rail over its current limit (run 05).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200 \
  -root_buf sg13g2_buf_16 -buf_list sg13g2_buf_8 -balance_levels -repair_clock_nets -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# A register clock pin on a branch net farther than this (um) from the net's driver gets a leaf buffer of
# its own (flow/post_cts.tcl): twice the 50 um cluster diameter, so that no ordinary leaf is touched.
export LONE_SINK_REACH = 100

# SRAM read data nets longer than this (um, half perimeter) get a buffer beside the pin (flow/post_cts.tcl).
export SRAM_OUTPUT_SPAN = 150

# The hook repairs timing once the constraints are read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
# Hold against the forwarded tdm_bclk_out is repaired at the tree stage alone (flow/repair_hold.tcl), with this
# much external hold (ns) asked of the TDM outputs there: run 34's sign-off read -0.107 ns on them.
export KENORA_OUTPUT_HOLD_MARGIN = 0.2

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_FILLCELL_TCL = $(FLOW_DIR)/post_fillcell.tcl

# Capacitance scale of each corner, for the global-route repair's estimates (flow/corner_rc.tcl) and the ECO's
# extraction (flow/corner_spef.tcl): sign-off times the slow corner at maximum RC and the fast at minimum,
# about 11% from the kit's nominal rules, and run 16's sign-off parasitics carry capacitance units of 1.12 and
# 0.88 pF.
export KENORA_C_SCALE_SLOW = 1.12
export KENORA_C_SCALE_FAST = 0.88

# Setup margin of the global-route repair (flow/pre_global_route.tcl): run 20's detailed routes cost some paths
# more than 0.1 ns against the global routes' estimate.
export KENORA_GRT_SETUP_MARGIN = 0.1

# Slew, capacitance and hold are repaired again on the global routes, which show detours that placement
# estimates miss: run 06 had 251 slew misses and 0.21 ns of hold on routed nets that the tree step's repair
# never saw. Setup reads somewhat worse there than on the extracted layout.
export SKIP_INCREMENTAL_REPAIR = 0

# Decap cells in the rows break M1.b once the wires are in.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export OR_SEED = 1

# FINISHING
# The seal ring and the density fill go into the streamed layout (flow/seal_fill.py).
export USE_FILL = 0

# The hand-off parasitics (flow/handoff.mk) have a typical copy too, at the nominal capacitance.
export KENORA_C_SCALE_TYP = 1.0

# The ECO repairs hold only at endpoints with less hold slack than this (ns) at the fast corner alone
# (flow/eco_hold_view.tcl), far more than its setup repair's resizing takes off a path.
export KENORA_ECO_HOLD_REACH = 0.2

# Hold (ns) that the ECO asks of the slot buffers' port A pins beyond its margin, for the new routes of the
# line side's clock trees (flow/eco.tcl): run 36's reroute took up to 0.203 ns of hold from them.
export KENORA_ECO_SLOT_HOLD_ALLOWANCE = 0.2

include $(FLOW_DIR)/checks.mk
include $(FLOW_DIR)/finish.mk
include $(FLOW_DIR)/eco.mk
include $(FLOW_DIR)/eco_mend.mk
include $(FLOW_DIR)/repair.mk
include $(FLOW_DIR)/handoff.mk
