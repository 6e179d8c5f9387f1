# Noatak-ACL top level
#
#   make top-views       partition abstract and timing views for the top
#   make top-synth       synthesis with acl_part as a hardened macro, scan flops
#   make top-floorplan   outline, partition copies, taps, power grid, port regions
#   make top-place       global placement, with the timing report and picture
#   make top-dpl         resizing and detailed placement, with the timing report
#   make top-cts         clock tree, balancing and repair
#   make top-grt         global route with repair
#   make top-route       detailed route of the clock trunks, then of the rest, and fill cells
#   make top-eco         two repair rounds on extracted parasitics, touched nets routed again
#   make top-eco-clock   a last round for the receivers of the crossing clock nets
#   make top-final       final reports, netlist, DEF
#   make top-gds         GDS, merged with the partition's
#   make top-congestion  global-route congestion of the detailed placement
#
#
# Included by the project Makefile after STAGE, DONT_USE, TOOLS and PYTHON.
# The top reads views written from the routed partition, one corner a
# session. PART_VIEW_DB selects another partition database, such as 4_cts.odb
# to start the top early, but the clock of the routed partition arrives 60 to
# 80 ps before the one that its clock-tree database gives, and the top hangs
# the partitions on its tree by that figure.

.PHONY: top-views top-synth top-floorplan top-place top-dpl top-cts top-grt top-route top-eco top-eco-clock top-final top-gds top-congestion top-image

TOP_NUM_CORES ?= 7

TOP_CONFIG := flow/acl_top/config.mk
TOP_WORK   := build/acl_top
TOP_RES    := $(TOP_WORK)/results
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RTL    := $(shell $(MAKE) -s --no-print-directory -f flow/common/config_value.mk CONFIG=$(TOP_CONFIG) NAME=VERILOG_FILES)
TOP_SDC    := $(shell $(MAKE) -s --no-print-directory -f flow/common/config_value.mk CONFIG=$(TOP_CONFIG) NAME=SDC_FILE)
# The constraints source their fragments from the same folder
TOP_SDC    += $(wildcard $(dir $(firstword $(TOP_SDC)))acl_top_crossings.sdc \
                         $(dir $(firstword $(TOP_SDC)))grade.sdc \
                         $(dir $(firstword $(TOP_SDC)))ports_drive.sdc)

# Partition views
PART_VIEWS   ?= $(TOP_WORK)/views
PART_VIEW_DB ?= build/acl_part/results/6_final.odb
TOP_PART_SDC := $(shell $(MAKE) -s --no-print-directory -f flow/common/config_value.mk CONFIG=flow/acl_part/config.mk NAME=SDC_FILE)

TOP_ORFS := env MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  RESULTS_DIR=$(CURDIR)/$(TOP_RES) \
  LOG_DIR=$(CURDIR)/$(TOP_WORK)/logs \
  REPORTS_DIR=$(CURDIR)/$(TOP_WORK)/reports \
  OBJECTS_DIR=$(CURDIR)/$(TOP_WORK)/objects \
  NUM_CORES=$(TOP_NUM_CORES) \
  PART_VIEWS=$(abspath $(PART_VIEWS)) \
  SET_RC_TCL=$(CURDIR)/flow/acl_top/set_rc.tcl \
  DONT_USE_CELLS='$(DONT_USE)'

# The partition's own configuration reads its database, one corner a session
VIEW_DB  ?= $(PART_VIEW_DB)
VIEW_DIR ?= $(TOP_WORK)/views
TOP_VIEW_ORFS = env MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/acl_part/config.mk \
  WORK_HOME=$(CURDIR)/$(VIEW_DIR)/run \
  RESULTS_DIR=$(CURDIR)/$(VIEW_DIR)/run \
  LOG_DIR=$(CURDIR)/$(VIEW_DIR)/logs \
  REPORTS_DIR=$(CURDIR)/$(VIEW_DIR)/run \
  OBJECTS_DIR=$(CURDIR)/$(VIEW_DIR)/run \
  NUM_CORES=$(TOP_NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' \
  PART_VIEW_DB=$(abspath $(VIEW_DB)) \
  PART_VIEW_DIR=$(CURDIR)/$(VIEW_DIR) \
  RUN_SCRIPT=$(CURDIR)/flow/acl_top/part_views.tcl

VIEW_INPUTS = $(TOP_PART_SDC) flow/acl_top/part_views.tcl flow/acl_top/part_band.py \
  flow/acl_top/part_obstructions.py
view_outputs = $(addprefix $(1)/acl_part,.lef _slow.lib _fast.lib _typical.lib _top.lef _blockages.tcl \
  _clock_slow.txt _clock_fast.txt _clock_typical.txt)
# The partition stage that writes a database
view_stage = $(if $(filter 6_%,$(notdir $(1))),part-final,$(if $(filter 5_%,$(notdir $(1))),part-route,$(if $(filter 4_%,$(notdir $(1))),part-cts,part-dpl)))

top-views: $(call view_stage,$(PART_VIEW_DB))
	$(STAGE) top-views --stamp $(TOP_STAMPS)/views \
	  --outputs $(call view_outputs,$(TOP_WORK)/views) \
	  --inputs $(PART_VIEW_DB) $(VIEW_INPUTS) \
	  --text "$(TOOLS)" \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-views-write \
	    VIEW_DB=$(PART_VIEW_DB) VIEW_DIR=$(TOP_WORK)/views

.PHONY: top-views-write
top-views-write:
	$(TOP_VIEW_ORFS) run CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(TOP_VIEW_ORFS) run CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(TOP_VIEW_ORFS) run CORNERS=typical RUN_LOG_NAME_STEM=views_typical
	$(PYTHON) flow/acl_top/part_band.py --lef $(VIEW_DIR)/acl_part_occupied.lef \
	  --out $(VIEW_DIR)/acl_part.lef
	$(PYTHON) flow/acl_top/part_obstructions.py --lef $(VIEW_DIR)/acl_part.lef \
	  --out-lef $(VIEW_DIR)/acl_part_top.lef --out-tcl $(VIEW_DIR)/acl_part_blockages.tcl

# Top
top-synth: $(if $(filter $(TOP_WORK)/views,$(PART_VIEWS)),top-views)
	$(STAGE) top-synth --stamp $(TOP_STAMPS)/synth \
	  --outputs $(TOP_RES)/1_synth.odb $(TOP_RES)/1_synth.sdc $(TOP_RES)/1_synth.v \
	  --inputs $(TOP_RTL) $(TOP_SDC) $(PART_VIEWS)/acl_part_slow.lib $(PART_VIEWS)/acl_part.lef \
	    flow/common/synth.tcl flow/common/scan_swap.tcl \
	    flow/acl_top/synth_post.tcl flow/acl_top/set_rc.tcl \
	  --section $(TOP_CONFIG):common,synthesis \
	  --text "DONT_USE=$(DONT_USE)" "$(TOOLS)" \
	  -- $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(STAGE) top-floorplan --stamp $(TOP_STAMPS)/floorplan --after $(TOP_STAMPS)/synth \
	  --outputs $(TOP_RES)/2_floorplan.odb $(TOP_RES)/2_floorplan.sdc \
	  --inputs $(PART_VIEWS)/acl_part.lef $(PART_VIEWS)/acl_part_top.lef \
	    $(PART_VIEWS)/acl_part_blockages.tcl $(PART_VIEWS)/acl_part_fast.lib \
	    flow/acl_top/floorplan.py flow/acl_top/place_partitions.tcl flow/acl_top/edge_keepouts.tcl \
	    flow/acl_top/pdn.tcl flow/acl_top/regions.tcl \
	  --section $(TOP_CONFIG):floorplan \
	  -- $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-floorplan-run

.PHONY: top-floorplan-run
top-floorplan-run:
	mkdir -p $(TOP_WORK)/objects/floorplan
	$(PYTHON) flow/acl_top/floorplan.py --part-lef $(PART_VIEWS)/acl_part.lef \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --site-lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --out-mk $(TOP_WORK)/objects/floorplan/floorplan.mk \
	  --out-tcl $(TOP_WORK)/objects/floorplan/floorplan.tcl
	$(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(STAGE) top-place --stamp $(TOP_STAMPS)/place --after $(TOP_STAMPS)/floorplan \
	  --outputs $(TOP_RES)/3_3_place_gp.odb \
	  --inputs flow/acl_top/pins.tcl flow/acl_top/port_buffers.tcl flow/acl_top/scan_chains.tcl flow/acl_top/scan_stitch.tcl \
	    flow/acl_top/place_post.tcl flow/acl_top/test_trees.tcl \
	  --section $(TOP_CONFIG):placement \
	  -- $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(STAGE) top-place-report --stamp $(TOP_STAMPS)/place_report --after $(TOP_STAMPS)/place \
	  --outputs $(TOP_WORK)/reports/3_3_place_gp_timing.txt \
	  --inputs flow/acl_top/timing_report.tcl \
	  -- $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acl_top/timing_report.tcl \
	    RUN_LOG_NAME_STEM=3_3_place_gp_timing REPORT_STEM=3_3_place_gp
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-image

top-dpl: top-place
	$(STAGE) top-dpl --stamp $(TOP_STAMPS)/dpl --after $(TOP_STAMPS)/place \
	  --outputs $(TOP_RES)/3_place.odb $(TOP_RES)/3_place.sdc \
	  --section $(TOP_CONFIG):placement \
	  -- $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(STAGE) top-dpl-report --stamp $(TOP_STAMPS)/dpl_report --after $(TOP_STAMPS)/dpl \
	  --outputs $(TOP_WORK)/reports/3_5_place_dp_timing.txt \
	  --inputs flow/acl_top/timing_report.tcl \
	  -- $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acl_top/timing_report.tcl \
	    RUN_LOG_NAME_STEM=3_5_place_dp_timing REPORT_STEM=3_5_place_dp

top-cts: top-dpl
	$(STAGE) top-cts --stamp $(TOP_STAMPS)/cts --after $(TOP_STAMPS)/dpl \
	  --outputs $(TOP_RES)/4_cts.odb $(TOP_RES)/4_cts.sdc \
	  --inputs flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/clock_balance.tcl \
	    flow/acl_top/cts_post.tcl flow/acl_top/clock_trunk.tcl flow/acl_top/clock_delay.tcl flow/acl_top/clock_outliers.tcl \
	    flow/acl_top/clock_long_nets.tcl \
	    $(TOP_SDC) $(PART_VIEWS)/acl_part_clock_slow.txt \
	  --section $(TOP_CONFIG):cts \
	  -- $(TOP_ORFS) do-cts

top-grt: top-cts
	$(STAGE) top-grt --stamp $(TOP_STAMPS)/grt --after $(TOP_STAMPS)/cts \
	  --outputs $(TOP_RES)/5_1_grt.odb $(TOP_RES)/5_1_grt.sdc \
	  --inputs flow/common/grt_pre.tcl flow/acl_top/grt_pre.tcl flow/acl_top/keybus.tcl flow/acl_top/long_hops.tcl flow/acl_top/grt_post.tcl \
	  --section $(TOP_CONFIG):routing \
	  -- $(TOP_ORFS) do-5_1_grt

# The clock trunk nets are routed first and alone (route_trunks.tcl), in a
# session of their own, and the flow's detailed route reads that database
# from a folder of its own and holds them (route_hold.tcl, route_release.tcl).
TOP_TRUNKS := $(TOP_RES)/trunks
top-route: top-grt
	$(STAGE) top-route --stamp $(TOP_STAMPS)/route --after $(TOP_STAMPS)/grt \
	  --outputs $(TOP_RES)/5_route.odb $(TOP_RES)/5_route.sdc \
	  --inputs flow/acl_top/route_trunks.tcl flow/acl_top/trunk_hold.tcl flow/acl_top/route_hold.tcl \
	    flow/acl_top/route_release.tcl \
	  --section $(TOP_CONFIG):routing,detail \
	  -- sh -c "rm -rf $(TOP_TRUNKS) && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acl_top/route_trunks.tcl RUN_LOG_NAME_STEM=5_2_route_trunks \
	      ACL_TRUNK_DIR=$(CURDIR)/$(TOP_TRUNKS) && \
	    $(TOP_ORFS) do-5_2_route RESULTS_DIR=$(CURDIR)/$(TOP_TRUNKS) && \
	    cp $(TOP_TRUNKS)/5_2_route.odb $(TOP_RES)/5_2_route.odb && \
	    $(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc"

# Each ECO round's result against its input: the round fails where it leaves
# more clock trunk wire off the trunk layers than it was given
TOP_CLOCK_LAYERS := $(shell $(MAKE) -s --no-print-directory -f flow/common/config_value.mk CONFIG=$(TOP_CONFIG) NAME=ACL_CLOCK_LAYERS)
top_trunk_check = (openroad -python -exit $(CURDIR)/scripts/clock_routes.py -- --db $(1) \
  --layers $(TOP_CLOCK_LAYERS) --baseline $(2) --report $(TOP_WORK)/reports/clock_routes_$(3).txt \
  > $(TOP_WORK)/logs/clock_routes_$(3).log 2>&1 || (tail -n 3 $(TOP_WORK)/logs/clock_routes_$(3).log; false))

top-eco: top-route
	$(STAGE) top-eco --stamp $(TOP_STAMPS)/eco --after $(TOP_STAMPS)/route \
	  --outputs $(TOP_RES)/5_route.odb $(TOP_WORK)/logs/eco.log \
	  --inputs flow/acl_top/eco.tcl flow/acl_top/eco_slew.tcl flow/acl_top/trunk_hold.tcl scripts/clock_routes.py flow/common/grt_pre.tcl flow/common/eco_extract.tcl flow/common/eco_check.tcl flow/common/via_resistance.tcl flow/acl_top/edge_keepouts.tcl $(TOP_SDC) \
	  --section $(TOP_CONFIG):eco \
	  -- sh -c "if [ ! -f $(TOP_RES)/5_route_noeco.odb ] || [ $(TOP_STAMPS)/route -nt $(TOP_RES)/5_route_noeco.odb ]; then \
	    cp $(TOP_RES)/5_route.odb $(TOP_RES)/5_route_noeco.odb; fi && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acl_top/eco.tcl RUN_LOG_NAME_STEM=eco1 ECO_TAG=eco1 \
	      ECO_OUT_ODB=5_route_eco1.odb ECO_OUT_SPEF=eco1_after.spef ECO_OUT_DRC=5_eco1_drc.rpt && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acl_top/eco_slew.tcl RUN_LOG_NAME_STEM=eco_slew CORNERS=slow \
	      ECO_IN_ODB=5_route_eco1.odb ECO_IN_SPEF=eco1_after.spef && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acl_top/eco.tcl RUN_LOG_NAME_STEM=eco ECO_REPAIRS='slew hold' \
	      ECO_IN_ODB=5_route_eco1.odb ECO_IN_SPEF=eco1_after.spef ECO_IN_DRC=5_eco1_drc.rpt && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acl_top/eco_slew.tcl RUN_LOG_NAME_STEM=eco_slew_left CORNERS=slow \
	      ECO_SLEW_MODE=left ECO_IN_ODB=5_route.odb ECO_IN_SPEF=eco_after.spef && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_check.tcl RUN_LOG_NAME_STEM=eco_check \
	      CORNERS=$$($(MAKE) -s --no-print-directory -f flow/common/config_value.mk CONFIG=$(TOP_CONFIG) NAME=ECO_CHECK_CORNER) && \
	    $(call top_trunk_check,$(TOP_RES)/5_route_eco1.odb,$(TOP_RES)/5_route_noeco.odb,eco1) && \
	    $(call top_trunk_check,$(TOP_RES)/5_route.odb,$(TOP_RES)/5_route_eco1.odb,eco)"

# Last round: the receivers of the clock nets that cross a partition row
# (eco_receivers.tcl plans, eco.tcl applies and repairs hold, eco_check.tcl
# checks), in a folder of its own, on the ECO stage's result, which is kept
# as 5_route_eco.odb. Its database replaces 5_route.odb.
TOP_ECO_CLOCK := $(TOP_RES)/eco_clock
top-eco-clock: top-eco
	$(STAGE) top-eco-clock --stamp $(TOP_STAMPS)/eco_clock --after $(TOP_STAMPS)/eco \
	  --outputs $(TOP_RES)/5_route.odb $(TOP_ECO_CLOCK)/eco_slew_plan.txt \
	  --inputs flow/acl_top/eco_receivers.tcl flow/acl_top/eco.tcl flow/acl_top/trunk_hold.tcl scripts/clock_routes.py \
	    flow/common/eco_check.tcl \
	    flow/common/via_resistance.tcl flow/acl_top/edge_keepouts.tcl $(TOP_SDC) \
	  --section $(TOP_CONFIG):eco \
	  -- sh -c "if [ ! -f $(TOP_RES)/5_route_eco.odb ] || [ $(TOP_STAMPS)/eco -nt $(TOP_RES)/5_route_eco.odb ]; then \
	    cp $(TOP_RES)/5_route.odb $(TOP_RES)/5_route_eco.odb; fi && \
	    rm -rf $(TOP_ECO_CLOCK) && mkdir -p $(TOP_ECO_CLOCK) && \
	    cp $(TOP_RES)/5_route_eco.odb $(TOP_ECO_CLOCK)/5_route_in.odb && \
	    cp $(TOP_RES)/eco_after.spef $(TOP_ECO_CLOCK)/eco_in.spef && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acl_top/eco_receivers.tcl RUN_LOG_NAME_STEM=eco_receivers CORNERS=slow \
	      RESULTS_DIR=$(CURDIR)/$(TOP_ECO_CLOCK) ECO_IN_ODB=5_route_in.odb ECO_IN_SPEF=eco_in.spef && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acl_top/eco.tcl RUN_LOG_NAME_STEM=eco_clock ECO_TAG=eco_clock ECO_REPAIRS='slew hold' \
	      RESULTS_DIR=$(CURDIR)/$(TOP_ECO_CLOCK) ECO_IN_ODB=5_route_in.odb ECO_IN_SPEF=eco_in.spef \
	      ECO_IN_DRC=5_eco_drc.rpt ECO_OUT_DRC=5_eco_clock_drc.rpt && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_check.tcl RUN_LOG_NAME_STEM=eco_clock_check \
	      RESULTS_DIR=$(CURDIR)/$(TOP_ECO_CLOCK) \
	      CORNERS=$$($(MAKE) -s --no-print-directory -f flow/common/config_value.mk CONFIG=$(TOP_CONFIG) NAME=ECO_CHECK_CORNER) && \
	    $(call top_trunk_check,$(TOP_ECO_CLOCK)/5_route.odb,$(TOP_ECO_CLOCK)/5_route_in.odb,eco_clock) && \
	    cp $(TOP_ECO_CLOCK)/5_route.odb $(TOP_RES)/5_route.odb"

top-final: top-eco-clock
	$(STAGE) top-final --stamp $(TOP_STAMPS)/final --after $(TOP_STAMPS)/eco_clock \
	  --outputs $(TOP_RES)/6_final.odb $(TOP_RES)/6_final.v $(TOP_RES)/6_final.def $(TOP_RES)/6_final.sdc \
	  --inputs flow/acl_top/layer_rc.tcl \
	  --section $(TOP_CONFIG):final \
	  -- $(TOP_ORFS) do-finish

top-gds: top-final part-gds
	$(STAGE) top-gds --stamp $(TOP_STAMPS)/gds --after $(TOP_STAMPS)/final $(PART_STAMPS)/gds \
	  --outputs $(TOP_RES)/6_final.gds \
	  -- $(TOP_ORFS) do-gds

top-congestion: top-dpl
	$(STAGE) top-congestion --stamp $(TOP_STAMPS)/congestion --after $(TOP_STAMPS)/dpl \
	  --outputs $(TOP_WORK)/logs/3_place_congestion.log \
	  --inputs flow/acl_top/congestion.tcl \
	  -- $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acl_top/congestion.tcl \
	    RUN_LOG_NAME_STEM=3_place_congestion REPORT_STEM=3_place

top-image:
	$(STAGE) top-image --stamp $(TOP_STAMPS)/image --after $(TOP_STAMPS)/place \
	  --outputs $(TOP_WORK)/reports/acl_top_placed.png \
	  --inputs flow/acl_top/image.tcl flow/acl_top/placement_image.py \
	    flow/common/save_image.tcl flow/common/placement_image.py \
	  -- $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/acl_top/image.tcl \
	    RUN_LOG_NAME_STEM=image IMAGE_STEM=3_3_place_gp \
	    IMAGE_FILE=$(CURDIR)/$(TOP_WORK)/reports/acl_top_placed.png
