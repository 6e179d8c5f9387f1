# Noatak-ACL partition, OpenROAD-flow-scripts configuration
#
# The project Makefile hashes the common part and each stage's part of this
# file separately, so keep every setting under the header of its stage.

export DESIGN_NAME     = acl_part
export DESIGN_NICKNAME = acl_part
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# Flops and clock buffers take the first threshold voltage named
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib \
                         $(LIB_DIR)/fakeram_256x128.lib

# Setup at SS, hold at FF; the SRAMs ship one typical view, used at both
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan enable and test mode stay free in the flow's SDC, so that shift
# paths are timed and repaired along with the functional ones.
export SCAN_ENABLE_PORT    = scan_en
export ACL_FREE_TEST_PINS  = 1

# synthesis stage
PART_LANES ?= 5
export PART_LANES
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  acl_clock_gate.sv \
  acl_sram_256x64.sv \
  acl_sram_256x128.sv \
  acl_range_encoder.sv \
  acl_trie.sv \
  acl_bucket.sv \
  acl_verify_lane.sv \
  acl_best_hit.sv \
  acl_part_slot.sv \
  acl_part.sv)
export VERILOG_TOP_PARAMS = LANES $(PART_LANES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/acl_part.sdc

# The SS library and the clock, since the SDC's period is not a literal
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 952

export SYNTH_SCRIPT            = $(FLOW_DIR)/common/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

export POST_SYNTH_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# floorplan stage
# 155.52 um is 360 steps of 0.432 um (both the site width and the M5 pitch
# divide it) and 135 um is 500 rows; the core keeps 16 sites and 4 rows clear.
export DIE_AREA  = 0 0 155.52 135.0
export CORE_AREA = 0.864 1.08 154.656 133.92

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/acl_part/floorplan.tcl
export FOOTPRINT_TCL       = $(OBJECTS_DIR)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(OBJECTS_DIR)/floorplan/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(FLOW_DIR)/common/pdn.tcl
export POST_PDN_TCL        = $(OBJECTS_DIR)/floorplan/band.tcl

# placement stage
# Repair keeps 20% of slew in hand: the scan enable tree, estimated at
# placement, came to 149 ps against 100 after routing.
export PLACE_DENSITY = 0.60
export SLEW_MARGIN   = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl

# cts stage
# Timing repair runs in POST_CTS_TCL, after the SDC is read again against the
# built tree, and keeps 10 ps of hold in hand for the flat timing.
export PRE_CTS_TCL            = $(FLOW_DIR)/common/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/cts_post.tcl
export ACL_SDC_FILE           = $(PROJECT_DIR)/constraints/acl_part.sdc
export ACL_CLOCK_OFF_MASTERS  = fakeram_256x64 fakeram_256x128
export ACL_CLOCK_BELOW_BAND   = 1
export ACL_BLOCK_INSERTION    =
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# routing stage
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/acl_part/grt_pre.tcl
export ACL_CLOCK_LAYERS     = M5-M6
# views stage
# A third corner for the views: the top's sign-off reads a typical one too
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# eco stage
# The routed partition misses hold at FF by 2.2 ps on scan_in[0] at sign-off,
# and the router leaves one short at an SRAM pin edge (part-route-8). The ECO
# repairs hold alone, with the FF corner alone loaded as in sign-off, and
# routes the repaired nets again. With both corners
# loaded, the port budgets take another reference register and hold read
# 13 ps worse, and the 136 buffers that such a repair inserted left hundreds
# of router violations (part-eco-3). The port checks in this session read
# about 11 ps worse than sign-off's (scan_in[0]: -13.5 against -2.2), so the
# margin is small.
# The check after the ECO reads the same FF corner. At SS this session read
# lk_data[11] 18 ps worse than sign-off (-14.3 against +3.7, part-route-8),
# another reference register again, and stopped a flow that sign-off passes.
# Routing blockages along the SRAM edges before the ECO's route (the ECO of
# part-route-8) lay over existing wires and cell pins: the route kept over
# 500 violations for two passes and stopped with DRT-1231 on a pin beside a
# blockage. Without them, the route of part-route-8's ECO (4 hold buffers,
# 9 nets) still kept 434 and 422 violations, mostly M1 and M2 spacing, after
# its first two passes of 15 minutes each, where the routed database had one
# (part-eco-5). The same route of the unchanged database read 498, every
# one on a net of the tree's non-default rule, whose pin escapes break that
# rule's spacing to the rails once read back (part-drt-0). With the rules
# taken off before the route, it read 21 after its first pass and ended
# with 5 (part-eco-7), four of them on the routed database's one violation
# net, whose box guides let it run on M4 over bank 2. Routed again with
# guides from the incremental global route (part-eco-8), the same net ended
# with the same M4 short at the same pin (wd_in[117] of bank 2, a via on the
# pin whose M4 pad reaches 25 nm into the macro), and a neighbour pin gained
# an M2 spacing violation. The short follows from the pin's surroundings: a
# VSS M5 strap 1.6 um east of bank 2's pins has a V2 to V4 stack on every
# VSS rail, whose M4 pads take the M4 tracks of some pins (other banks have
# such straps as near and route clean). So the ECO leaves
# the violation nets as they are and repairs hold alone. Its hold read +1.4 ps on the repair's estimates and
# -1.1 ps routed at a margin of 1 ps (part-eco-8), hence 6 ps.
export ECO_APPLY        = 1
export ECO_REROUTE_VIOLATIONS = 0
export ECO_CORNERS      = fast
export ECO_REPAIRS      = hold
export ECO_CHECK_CORNER = fast
export ECO_SLEW_MARGIN  = 20
export ECO_CAP_MARGIN   = 20
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 6
