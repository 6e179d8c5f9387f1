# Noatak-ACL implementation flow
#
# Stages run through stage.py, which skips a stage whose inputs have the same
# content as at its last successful run, whatever their timestamps.

ifndef FLOW_HOME
$(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
endif

NUM_CORES ?= 8
PYTHON    ?= python3

# LANES=3 or 4 builds the partition at another size, in a folder of its own
LANES     ?= 5

.DEFAULT_GOAL := part-place
.PHONY: part-synth part-floorplan part-place part-gpl part-dpl part-cts part-grt part-route part-eco part-final part-gds part-ci part-image check-floorplan ci clean

# Platform list plus the flop without a scan twin. The platform sets this list
# itself, so only the command line overrides it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

STAGE := $(PYTHON) flow/common/stage.py
TOOLS := $(shell yosys -V 2>/dev/null) openroad $(shell openroad -version 2>/dev/null)

# Partition
PART_CONFIG := flow/acl_part/config.mk
PART_WORK   ?= build/acl_part$(if $(filter 5,$(LANES)),,_lanes$(LANES))
PART_RES    := $(PART_WORK)/results
PART_STAMPS := $(PART_WORK)/stamps
PART_RTL    := $(shell env -u MAKEFLAGS -u MFLAGS $(MAKE) -s --no-print-directory -f flow/common/config_value.mk CONFIG=$(PART_CONFIG) NAME=VERILOG_FILES)
PART_SDC    := $(shell env -u MAKEFLAGS -u MFLAGS $(MAKE) -s --no-print-directory -f flow/common/config_value.mk CONFIG=$(PART_CONFIG) NAME=SDC_FILE)
PART_SDC    += $(addprefix $(dir $(PART_SDC)),$(shell sed -n 's/^ *source \$$constraints\/\([^ ]*\).*/\1/p' $(PART_SDC)))

PART_ORFS := env MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(PART_CONFIG) \
  WORK_HOME=$(CURDIR)/$(PART_WORK) \
  RESULTS_DIR=$(CURDIR)/$(PART_RES) \
  LOG_DIR=$(CURDIR)/$(PART_WORK)/logs \
  REPORTS_DIR=$(CURDIR)/$(PART_WORK)/reports \
  OBJECTS_DIR=$(CURDIR)/$(PART_WORK)/objects \
  NUM_CORES=$(NUM_CORES) \
  PART_LANES=$(LANES) \
  DONT_USE_CELLS='$(DONT_USE)'

part-synth:
	$(STAGE) part-synth --stamp $(PART_STAMPS)/synth \
	  --outputs $(PART_RES)/1_synth.odb $(PART_RES)/1_synth.sdc $(PART_RES)/1_synth.v \
	  --inputs $(PART_RTL) $(PART_SDC) \
	    flow/common/synth.tcl flow/common/scan_swap.tcl \
	  --section $(PART_CONFIG):common,synthesis \
	  --text "LANES=$(LANES)" "DONT_USE=$(DONT_USE)" "$(TOOLS)" \
	  -- $(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth

part-floorplan: part-synth
	$(STAGE) part-floorplan --stamp $(PART_STAMPS)/floorplan --after $(PART_STAMPS)/synth \
	  --outputs $(PART_RES)/2_floorplan.odb $(PART_RES)/2_floorplan.sdc \
	  --inputs flow/acl_part/floorplan.tcl flow/floorplan/acl_part.py \
	    flow/floorplan/floorplan_util.tcl flow/common/pdn.tcl \
	  --section $(PART_CONFIG):floorplan \
	  -- $(PART_ORFS) do-floorplan

part-place part-gpl: part-floorplan
	$(STAGE) part-place --stamp $(PART_STAMPS)/place --after $(PART_STAMPS)/floorplan \
	  --outputs $(PART_RES)/3_3_place_gp.odb \
	  --inputs flow/common/scan_stitch.tcl \
	  --section $(PART_CONFIG):placement \
	  -- $(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(STAGE) part-place-report --stamp $(PART_STAMPS)/place_report --after $(PART_STAMPS)/place \
	  --outputs $(PART_WORK)/reports/3_3_place_gp_summary.txt \
	  --inputs flow/common/place_report.tcl \
	  -- $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl \
	    RUN_LOG_NAME_STEM=3_3_place_gp_summary REPORT_STEM=3_3_place_gp

part-dpl: part-place
	$(STAGE) part-dpl --stamp $(PART_STAMPS)/dpl --after $(PART_STAMPS)/place \
	  --outputs $(PART_RES)/3_place.odb $(PART_RES)/3_place.sdc \
	  --section $(PART_CONFIG):placement \
	  -- $(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(STAGE) part-dpl-report --stamp $(PART_STAMPS)/dpl_report --after $(PART_STAMPS)/dpl \
	  --outputs $(PART_WORK)/reports/3_5_place_dp_summary.txt \
	  --inputs flow/common/place_report.tcl \
	  -- $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl \
	    RUN_LOG_NAME_STEM=3_5_place_dp_summary REPORT_STEM=3_5_place_dp

part-cts: part-dpl
	$(STAGE) part-cts --stamp $(PART_STAMPS)/cts --after $(PART_STAMPS)/dpl \
	  --outputs $(PART_RES)/4_cts.odb $(PART_RES)/4_cts.sdc \
	  --inputs flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/clock_balance.tcl $(PART_SDC) \
	  --section $(PART_CONFIG):cts \
	  -- $(PART_ORFS) do-cts

part-grt: part-cts
	$(STAGE) part-grt --stamp $(PART_STAMPS)/grt --after $(PART_STAMPS)/cts \
	  --outputs $(PART_RES)/5_1_grt.odb $(PART_RES)/5_1_grt.sdc \
	  --inputs flow/common/grt_pre.tcl flow/acl_part/grt_pre.tcl \
	  --section $(PART_CONFIG):routing \
	  -- $(PART_ORFS) do-5_1_grt

part-route: part-grt
	$(STAGE) part-route --stamp $(PART_STAMPS)/route --after $(PART_STAMPS)/grt \
	  --outputs $(PART_RES)/5_route.odb $(PART_RES)/5_route.sdc \
	  --section $(PART_CONFIG):routing \
	  -- $(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database: extraction in a session of its own, then repair
# on those parasitics and a route of the touched nets. It reads a copy of the
# routed database taken when the route stage last ran, and writes the stage's
# 5_route.odb.
part-eco: part-route
	$(STAGE) part-eco --stamp $(PART_STAMPS)/eco --after $(PART_STAMPS)/route \
	  --outputs $(PART_RES)/5_route.odb $(PART_WORK)/logs/eco.log \
	  --inputs flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/eco_check.tcl flow/common/via_resistance.tcl $(PART_SDC) \
	  --section $(PART_CONFIG):eco \
	  -- sh -c "if [ ! -f $(PART_RES)/5_route_noeco.odb ] || [ $(PART_STAMPS)/route -nt $(PART_RES)/5_route_noeco.odb ]; then \
	    cp $(PART_RES)/5_route.odb $(PART_RES)/5_route_noeco.odb; fi && \
	    $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract && \
	    $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco && \
	    $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_check.tcl RUN_LOG_NAME_STEM=eco_check \
	      CORNERS=$$($(MAKE) -s --no-print-directory -f flow/common/config_value.mk CONFIG=$(PART_CONFIG) NAME=ECO_CHECK_CORNER)"

part-final: part-eco
	$(STAGE) part-final --stamp $(PART_STAMPS)/final --after $(PART_STAMPS)/eco \
	  --outputs $(PART_RES)/6_final.odb $(PART_RES)/6_final.v $(PART_RES)/6_final.def $(PART_RES)/6_final.sdc \
	  --section $(PART_CONFIG):final \
	  -- $(PART_ORFS) do-finish

part-gds: part-final
	$(STAGE) part-gds --stamp $(PART_STAMPS)/gds --after $(PART_STAMPS)/final \
	  --outputs $(PART_RES)/6_final.gds \
	  -- $(PART_ORFS) do-gds

# Not a stage: CI runs the checks every time, and any finding fails the target.
part-ci: part-place
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks CHECK_STEM=3_3_place_gp

part-image: part-dpl
	$(STAGE) part-image --stamp $(PART_STAMPS)/image --after $(PART_STAMPS)/dpl \
	  --outputs $(PART_WORK)/reports/acl_part_placed.png \
	  --inputs flow/common/save_image.tcl \
	  -- $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/save_image.tcl \
	    RUN_LOG_NAME_STEM=image IMAGE_STEM=3_place IMAGE_FILE=$(CURDIR)/$(PART_WORK)/reports/acl_part_placed.png

# Top level
include flow/acl_top/top.mk

# Hand-off views for integration (make handoff, HANDOFF_ONLY=1 to skip the flow's stages)
include flow/handoff.mk

check-floorplan: part-dpl
	openroad -python -exit scripts/check_floorplan.py -- --level part \
	  --odb $(PART_RES)/3_5_place_dp.odb --config $(PART_CONFIG)

# Layout pictures for the README and the run records, shrunk from the final
# report's own pictures (ImageMagick)
.PHONY: pictures
pictures: part-final top-final
	convert $(PART_WORK)/reports/final_all.webp.png -resize 520x -colors 48 -strip runs/images/acl_part_routed.png
	convert $(TOP_WORK)/reports/final_all.webp.png -resize 900x -colors 48 -strip runs/images/acl_top_routed.png

# Own checks on the final databases of both levels
.PHONY: scan-shift fourstate check-final flat-timing clock-routes signoff-part signoff-top signoff
scan-shift: part-final top-final
	$(PYTHON) scripts/scan_shift.py --part $(PART_RES)/6_final.v --top $(TOP_RES)/6_final.v \
	  --work build/check/scan_shift

# Four-state start, on the RTL
fourstate:
	$(PYTHON) scripts/fourstate.py --work build/check/fourstate

check-final: part-final top-final
	openroad -python -exit scripts/check_floorplan.py -- --level part \
	  --odb $(PART_RES)/6_final.odb --config $(PART_CONFIG)
	openroad -python -exit scripts/check_floorplan.py -- --level top \
	  --odb $(TOP_RES)/6_final.odb --config $(TOP_CONFIG)

# Flat timing and clock figures of the whole hierarchy, from the sign-off runs'
# netlists and parasitics
# The partition alone first, then the whole hierarchy; either failing fails the target.
flat-timing: signoff-part signoff-top
	$(PYTHON) scripts/flat_timing.py --level part --source signoff --corners slow fast typical \
	  --part-out build/signoff/acl_part --out build/check/flat_timing; part=$$?; \
	$(PYTHON) scripts/flat_timing.py --level top --source signoff --corners slow fast typical \
	  --top-out build/signoff/acl_top --part-out build/signoff/acl_part --out build/check/flat_timing && \
	  [ $$part -eq 0 ]

clock-routes: part-final top-final
	openroad -python -exit scripts/clock_routes.py -- \
	  --db $(PART_RES)/6_final.odb --layers M5-M6 --db $(TOP_RES)/6_final.odb --layers M6-M7 \
	  --report build/check/clock_routes.txt

# Sign-off: the partition first, since the top's check of levels reads its report
signoff-part: part-gds
	signoff run signoff/acl_part.toml -j $(NUM_CORES) --out build/signoff/acl_part

signoff-top: top-gds
	signoff run signoff/acl_top.toml -j $(NUM_CORES) --out build/signoff/acl_top

signoff: signoff-part signoff-top scan-shift fourstate check-final flat-timing clock-routes

ci:
	scripts/ci.sh

clean:
	rm -rf build/acl_part build/acl_part_lanes* build/acl_top build/handoff build/handoff_work
