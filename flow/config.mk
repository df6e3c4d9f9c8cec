# DESIGN
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = cardinal_rrt
export DESIGN_NICKNAME = cardinal_rrt
export PLATFORM = asap7

export FLOW_VARIANT ?= base
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

# The root Makefile passes the RTL list from design.json.
export VERILOG_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*.v)

export SDC_FILE = $(FLOW_DIR)/cardinal_rrt_func.sdc
export CARDINAL_SDC = $(SDC_FILE)

# The flow times the functional constraints with scan_enable and scan_mode
# free, so that repair also sees shift and bypass paths. Sign-off holds them
# per mode.
export CARDINAL_SCAN_FREE = 1

# The metrics reports take minutes a stage at this size. Each hook prints the
# figures that the run notes need.
export SKIP_REPORT_METRICS = 1

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock wires are estimated on M5, where global routing puts the tree.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# SYNTHESIS
# Every module keeps its boundary, so register and instance names survive for
# the equivalence check and the synchronizers stay recognisable by path.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export POST_SYNTH_TCL = $(FLOW_DIR)/stage_end.tcl

# The kinematics schedule is a constant table (256 x 99 bits at one collision
# lane, 128 x 99 at two) that Yosys infers as a ROM before mapping it to gates.
# Real storage is in the SRAM macros.
export SYNTH_MEMORY_MAX_BITS = 32768

# Yosys maps to LVT and RVT only, leaving SLVT to timing repair, and never to
# scan flops, which come in after the floorplan.
ifneq ($(filter do-yosys do-yosys-canonicalize,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += SDF* *_ASAP7_75t_SL
endif

# FLOORPLAN
# The outline was fixed at RTL freeze, where the frozen netlist filled 52% of
# the core at an aspect of 1.25. A later netlist keeps it, and core_size.tcl
# reports the utilization that it reaches.
export CORE_MARGIN_UM = 2.16
export CORE_AREA = 2.16 2.16 223.884 179.55
export DIE_AREA = 0 0 226.044 181.71
export KEEPOUT_UM = 20
export SYNC_MODULES = rrt_sync

# A fence of the register file for global placement (x0 y0 x1 y1 in um), off
# when empty. At one lane the placer puts the collision lane into the
# south-west corner and fills the ground beside it with the kinematics.
# Fences of the register file over that ground (40 30 95 90) and east of it
# (60 45 125 105) cost 41 and 44 ps of setup at placement on its reads into
# MAC lane 3 and the search key (runs/015), so the register file is left to
# the timing-driven placer.
export REGFILE_FENCE_UM ?=
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# Every signal pin has a fixed place from the pin map, so the flow runs no pin
# placer and later layouts keep the map.
export FOOTPRINT_TCL = $(FLOW_DIR)/pin_map.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# Standard cells fill about 41% of the core left free by the macros and the
# keep-out after placement. A target a little above that spreads them over the
# whole core instead of packing the centre.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Extraction read up to 354 ps on register-file read nets whose estimate had
# passed the 320 ps limit, so repair aims below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
# Spare cell groups (flow/spare_cells.tcl): a grid at this pitch, groups
# added where a cell lies farther than the reach from every group centre,
# and this clearance from macros, the keep-out and the core edge.
export SPARE_PITCH_UM = 20
export SPARE_REACH_UM = 25
export SPARE_CLEARANCE_UM = 6
export POST_RESIZE_TCL = $(FLOW_DIR)/stage_end.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/stage_end.tcl

# CLOCK TREE
# The registers behind the 107 clock gates sit two levels below their gate,
# against seven for the free register tree, so the tree builder has to
# balance levels across the gates. About 11,500 registers share some
# 33,000 um2 of free core (0.35 per um2), so a leaf of 12 registers spans
# about 6 x 6 um, and a diameter of 20 um keeps the leaf nets short where the
# registers thin out beside the macros.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -root_buf BUFx12_ASAP7_75t_L \
	-sink_clustering_size 12 -sink_clustering_max_diameter 20 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Hold is repaired on placement estimates, so the margin covers the change
# that routing brings. The flow and sign-off pick the same port reference.
export HOLD_SLACK_MARGIN = 11
# Setup is repaired to a margin as well: with none, the repair at global
# route stopped at +0.1 ps and extraction read -8.9 ps on the SRAM inputs
# (release 1.2). A metal-only change later needs slack that the base keeps.
export SETUP_SLACK_MARGIN = 10
# The SRAMs are clocked this far ahead of the registers' mean arrival at FF,
# which pays for most of their 50 ps input hold.
export SRAM_CLOCK_LEAD_PS = 40
# Late branches: a clock gate whose registers still arrive late after the gate
# balance moves one level up the tree, and late free leaves get a driver of
# their own fed from an earlier net (flow/clock_late_leaves.tcl). SRAM
# branches whose lead at FF ends more than 8 ps from SRAM_CLOCK_LEAD_PS get
# delay buffers (early) or a net within 30 um (late) (flow/clock_sram_trim.tcl).
# Both are on from release 1.2: on its placement they took the skew at TT and
# FF from 37 to 29 ps and six of the seven SRAM leads into range, for 160 more
# hold buffers (runs/015). Release 1.1 was built with both off.
export CLOCK_LATE_REPAIR ?= 1
export SRAM_CLOCK_TRIM ?= 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl

# STAGE INPUTS THAT ORFS DOES NOT TRACK
RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(RESULTS)/1_synth.odb: $(FLOW_DIR)/stage_end.tcl $(FLOW_DIR)/cardinal_rrt_common.sdc
$(RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(FLOW_DIR)/flow_util.tcl
$(RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/flow_util.tcl
$(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_4_place_resized.odb $(RESULTS)/3_5_place_dp.odb: $(FLOW_DIR)/stage_end.tcl
$(RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/spare_cells.tcl $(addprefix $(PROJECT_DIR)/scripts/,scan_stitch.tcl scan_util.tcl check_scan_chains.tcl)
$(RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(addprefix $(FLOW_DIR)/,clock_util.tcl clock_gate_balance.tcl clock_sram_trim.tcl clock_late_leaves.tcl clock_leaf_balance.tcl) $(addprefix $(PROJECT_DIR)/scripts/,scan_reorder.tcl scan_util.tcl)
$(RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL)
