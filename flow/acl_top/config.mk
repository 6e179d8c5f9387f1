# Noatak-ACL top level, OpenROAD-flow-scripts configuration
#
# Settings stand under the header of the stage that reads them, as in the
# partition's configuration.

export DESIGN_NAME     = acl_top
export DESIGN_NICKNAME = acl_top
export PLATFORM        = asap7

PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR     := $(PROJECT_DIR)/flow
TOP_FLOW_DIR := $(FLOW_DIR)/acl_top

# Partition views: the partition flow's own, or a runtime abstract of its
# floorplan or placement under the top's build folder
export PART_VIEWS ?= $(PROJECT_DIR)/build/acl_top/views

export ASAP7_USE_VT = LVT RVT SLVT

# The top's copy of the abstract keeps obstructions up to M4 only; the rest
# become routing blockages when the copies are placed.
export ADDITIONAL_LEFS = $(PART_VIEWS)/acl_part_top.lef
export ADDITIONAL_LIBS = $(PART_VIEWS)/acl_part_slow.lib

# Setup at SS, hold at FF, each with the partition's view of that corner
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/acl_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/acl_part_fast.lib

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SCAN_ENABLE_PORT = scan_en

# The flow times scan_en and test_mode as free inputs rather than at their
# functional 0. Held constant, their ports got no buffer and their 2,300
# loads no tree, and shift paths no hold repair.
export ACL_FREE_TEST_PINS = 1

# Geometry written by floorplan.py from the partition abstract
export TOP_FLOORPLAN_TCL = $(OBJECTS_DIR)/floorplan/floorplan.tcl
-include $(OBJECTS_DIR)/floorplan/floorplan.mk

# synthesis stage
# The partition is a hardened macro here: only the top's own units are read,
# and acl_part comes from its Liberty view as a black box.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  acl_clock_gate.sv \
  acl_sync.sv \
  acl_reset_sync.sv \
  acl_request.sv \
  acl_slot_fill.sv \
  acl_merge.sv \
  acl_result.sv \
  acl_passthrough.sv \
  acl_cfg_port.sv \
  acl_cmd_sync.sv \
  acl_top.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/acl_top.sdc

export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 952

export SYNTH_SCRIPT            = $(FLOW_DIR)/common/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

export POST_SYNTH_TCL = $(TOP_FLOW_DIR)/synth_post.tcl

# floorplan stage
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/place_partitions.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/regions.tcl

# placement stage
# The router's view of congestion is set by the partitions, which the placer
# cannot move, and spreading for it only stretched the top's own paths.
# Timing-driven mode buffered the long buses at the first, still clustered
# placement and kept those buffers: it took 15 of the 16 minutes, and after
# resizing the worst slack was 75 ps worse than without it.
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 0
export PRE_IO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/pins.tcl
export DONT_BUFFER_PORTS     = 1
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post.tcl

# cts stage
# As in the partition, repair follows the tree in POST_CTS_TCL. The
# partitions are taken off the tree, which otherwise gave them a tree of
# their own that shared only the clock port with the registers' (160 ps of
# derate on every hop), and are hung on the register tree by their insertion
# delay: the mean arrival at their registers at SS, measured with the views.
export PRE_CTS_TCL            = $(FLOW_DIR)/common/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export ACL_SDC_FILE           = $(PROJECT_DIR)/constraints/acl_top.sdc
export ACL_CLOCK_OFF_MASTERS  =
export ACL_CLOCK_TRUNK_TCL    = $(TOP_FLOW_DIR)/clock_trunk.tcl
export ACL_BLOCK_INSERTION    = acl_part $(PART_VIEWS)/acl_part_clock_slow.txt
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN     = 10
# Registers and clock gates further than this from their clock driver move
# to a nearer driver of the same level (clock_outliers.tcl). The four clock
# pins over the limit in top-route-7 sat 82 to 143 um from their drivers; at
# 50 um the rule also took three registers at 50 to 60 um, among them a
# pass-through output register, whose copies cost hold at global route.
export ACL_CLOCK_OUTLIER_UM   = 75
# Clock buffers and gates further than this from their driver get a run of
# buffers (clock_long_nets.tcl), the trunk's own spacing
export ACL_CLOCK_RUN_UM       = 60

# routing stage
# The flow's repair at global route is left out, since its repair_design
# in global-route mode over 27,000 nets had not finished after 40 minutes.
# Timing and then design are repaired after global route instead
# (POST_GLOBAL_ROUTE_TCL), on its parasitics read back, with margins for the
# difference to the extracted parasitics.
# The pass-through stage regions in the strips were still a few gcells over
# after the platform's 30 rounds of congestion iterations and ended with 167
# overflow after layer assignment (top-route-3c); 31 rounds cleared them.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# Layers by resistance: the key bus into column 3 was routed mostly on M2 to
# M4 and missed setup by 78 ps before repair (TNS -4.7 ns); with the router's
# resistance-aware mode the same tree read -32.5 ps (TNS -0.4 ns) in
# acl_top_early3, a trial on the clock-tree database of the seventh pass.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW_DIR)/grt_pre.tcl
# The key bus is rebuilt as one strong repeater at each column and one
# half-way between columns (keybus.tcl)
export ACL_KEYBUS_BUFFER       ?= BUFx12f_ASAP7_75t_SL
export ACL_KEYBUS_STEP_UM      ?= 80
# Buffer chains on paths with less setup slack than this at placement are
# rebuilt the same way (long_hops.tcl)
export ACL_HOP_SLACK_PS        ?= 80
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/grt_post.tcl
export ACL_CLOCK_LAYERS        = M6-M7
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_SETUP_SLACK_MARGIN  = 15
export GRT_HOLD_SLACK_MARGIN   = 10
export GRT_SLEW_MARGIN         = 20
export GRT_CAP_MARGIN          = 20
# Every input has a minimum delay of 0 against the mean clock arrival, so
# the 800 request and pass-through input registers need several hold
# buffers each at FF, more than repair_timing inserts by default (RSZ-0060).
export GRT_MAX_BUFFER_PERCENT  = 60

# detail stage
# The clock trunks are routed before the rest (top.mk, route_trunks.tcl),
# and these hooks hold them through its route and let them go.
export PRE_DETAIL_ROUTE_TCL    = $(TOP_FLOW_DIR)/route_hold.tcl
export POST_DETAIL_ROUTE_TCL   = $(TOP_FLOW_DIR)/route_release.tcl

# eco stage
# top-route-14 left 62 pins of the key bus's held segments over the slew
# limit at SS, each slowed by its own wire (up to 119.7 ps, about the same at
# FF), and 15 pass-through inputs up to 8.9 ps short of hold at FF. The top's
# ECO (eco.tcl) splits such a segment with a repeater at its middle and
# repairs hold, in one session at FF: with only the fast corner loaded, the
# port budgets take the same reference register as sign-off's FF run. The
# flow's full repair stays out, since on top-route-12 its 523 buffers went
# into the full strips and the route stopped at 191 violations there.
# A second round (top.mk) takes what the first leaves: top-eco-15, the first
# round alone, was signed off with 40 pins over the slew limit at SS, hold
# buffers and repeaters on the long nets round the partitions' corners and a
# few weak drivers. eco_slew.tcl reads the first round's result at SS and
# plans a repeater for each load over ECO_SLEW_TARGET_PS that lies
# ECO_SLEW_SPLIT_UM or more from its driver, where a cell can stand, and a
# stronger driver for the rest; the round applies the plan and repairs hold
# again. ECO_SLEW_LIMIT_PS is the specification's max_slew_ns, against which
# the result is read once more (eco_slew_left.txt), and
# ECO_CLOCK_SLEW_LIMIT_PS its clock limit, for pins in the clock network.
export ECO_APPLY              = 1
export ECO_REROUTE_VIOLATIONS = 1
export ECO_PRE_TCL            = $(TOP_FLOW_DIR)/edge_keepouts.tcl
export ECO_CORNERS            = fast
export ECO_REPAIRS            = segments hold
export ECO_CHECK_CORNER       = fast
export ECO_SEGMENT_SLEW_PS    = 80
export ECO_HOLD_MARGIN        = 4
export ECO_SLEW_TARGET_PS     = 95
export ECO_SLEW_LIMIT_PS      = 100
export ECO_CLOCK_SLEW_TARGET_PS = 55
export ECO_CLOCK_SLEW_LIMIT_PS  = 60
export ECO_SLEW_SPLIT_UM      = 30
export ECO_SLEW_BUFFER        = BUFx6f_ASAP7_75t_L

# final stage
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export ADDITIONAL_GDS       = $(PROJECT_DIR)/build/acl_part/results/6_final.gds
