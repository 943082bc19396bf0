# Physical design flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(CURDIR)/build/flow
FLOW_CORES = 4

# Keep DFFHQx4 out so that flops map to DFFHQN, which has a scan twin. The platform's
# list is repeated without ICG*, because the RTL instantiates ICGx1_ASAP7_75t_R.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

FLOW_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_LANE = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fgu_lane/config.mk WORK_HOME=$(FLOW_WORK)/fgu_lane
FLOW_LANE_RESULTS = $(FLOW_WORK)/fgu_lane/results/asap7/fgu_lane/base
FLOW_TOP = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fgu/config.mk WORK_HOME=$(FLOW_WORK)/fgu \
  FGU_LANE_VIEWS=$(FLOW_LANE_RESULTS)
FLOW_TOP_RESULTS = $(FLOW_WORK)/fgu/results/asap7/fgu/base

# Lane stages: make flow-lane-synth, -floorplan, -place, -cts, -route, -finish, or any
# ORFS target, such as flow-lane-do-3_3_place_gp to restart at one step
.PHONY: flow-lane-%
flow-lane-%:
	$(FLOW_LANE) $*

# Lane timing views, one session a corner
# The views are written from the stage named by FLOW_VIEW_STAGE, with its SDC less
# set_driving_cell, because write_timing_model would add the clock port's driver to
# every arc. Views of the placed lane (3_place) let the top start early, and sign-off
# takes them from 6_final. The top's clock tree needs views of 4_cts or later: before
# the lane's own tree, its clock pin carries the whole clock net (run top-shake-1).
# The registers' count and mean clock insertion at each corner go beside the views
# (fgu_lane_clock.tcl), and the top's tree is balanced to that mean. The abstract
# obstructs the whole outline, so that those of the placed and the routed lane are the
# same.
FLOW_VIEW_STAGE ?= 3_place
# A reference abstract whose obstruction layers the written one keeps (whole_obstruction.py):
# B0's lane names the A0 lane's, so that its SLVT implant layers are not obstructed
FLOW_VIEW_OBS_REFERENCE ?=
FLOW_VIEW = $(firstword $(subst _, ,$(FLOW_VIEW_STAGE)))_view
FLOW_LANE_VIEWS = $(FLOW_LANE_RESULTS)/fgu_lane.lef
define FLOW_WRITE_VIEWS
cp $(FLOW_LANE_RESULTS)/$(FLOW_VIEW_STAGE).odb $(FLOW_LANE_RESULTS)/$(FLOW_VIEW).odb
sed '/^set_driving_cell/d' $(FLOW_LANE_RESULTS)/$(FLOW_VIEW_STAGE).sdc > $(FLOW_LANE_RESULTS)/$(FLOW_VIEW).sdc
if [ -f $(FLOW_LANE_RESULTS)/$(FLOW_VIEW_STAGE).spef ]; then \
  cp $(FLOW_LANE_RESULTS)/$(FLOW_VIEW_STAGE).spef $(FLOW_LANE_RESULTS)/$(FLOW_VIEW).spef; fi
$(FLOW_LANE) do-generate_abstract ABSTRACT_SOURCE=$(FLOW_VIEW) CORNERS=slow
$(FLOW_LANE) do-generate_abstract ABSTRACT_SOURCE=$(FLOW_VIEW) CORNERS=fast
$(FLOW_LANE) do-generate_abstract ABSTRACT_SOURCE=$(FLOW_VIEW) CORNERS=typical
$(PYTHON) flow/scripts/whole_obstruction.py $(FLOW_LANE_RESULTS)/fgu_lane.lef $(FLOW_VIEW_OBS_REFERENCE)
$(FLOW_LANE) KEEP_VARS=1 ABSTRACT_SOURCE=$(FLOW_VIEW) CORNERS='slow fast typical' \
  RUN_LOG_NAME_STEM=lane_clock run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_clock.tcl
endef

.PHONY: flow-lane-views
flow-lane-views:
	$(FLOW_WRITE_VIEWS)

$(FLOW_LANE_VIEWS):
	$(FLOW_LANE) $(FLOW_LANE_RESULTS)/$(FLOW_VIEW_STAGE).odb
	$(FLOW_WRITE_VIEWS)

# Top stages, on the lane's views (written first where there are none; after the
# lane changes, write them again with make flow-lane-views)
.PHONY: flow-top-%
flow-top-%: $(FLOW_LANE_VIEWS)
	$(FLOW_TOP) $*

# Floorplan and scan targets
FLOW_CHECK = openroad -python -exit -no_init flow/check_floorplan.py
.PHONY: flow-check-lane flow-check-top
flow-check-lane:
	$(FLOW_CHECK) fgu_lane $(FLOW_WORK)/fgu_lane
flow-check-top:
	$(FLOW_CHECK) fgu $(FLOW_WORK)/fgu

# CI: the lane through placement, then its targets
.PHONY: flow-ci
flow-ci:
	$(FLOW_LANE) place
	$(FLOW_CHECK) fgu_lane $(FLOW_WORK)/fgu_lane

# Slack, worst paths and cells of a saved stage: make flow-report-lane REPORT_STAGE=3_place
REPORT_STAGE ?= 3_place
.PHONY: flow-report-lane flow-report-top
flow-report-lane:
	$(FLOW_LANE) REPORT_STAGE=$(REPORT_STAGE) KEEP_VARS=1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl
flow-report-top:
	$(FLOW_TOP) REPORT_STAGE=$(REPORT_STAGE) KEEP_VARS=1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl

# Supply feed points for sign-off, read from the top's floorplan: the top's bumps, and
# the points where the top's straps land on the lane's M5 straps
.PHONY: flow-sources
flow-sources:
	TOP_FLOORPLAN=$(FLOW_TOP_RESULTS)/2_floorplan.odb TOP_REPORTS=$(FLOW_WORK)/fgu/reports/asap7/fgu/base \
	  TOP_SOURCES=$(FLOW_WORK)/fgu_sources.toml LANE_SOURCES=$(FLOW_WORK)/fgu_lane_sources.toml \
	  LANE_DATABASE=$(FLOW_LANE_RESULTS)/6_final.odb \
	  openroad -exit -no_init -no_splash flow/scripts/power_sources.tcl

# ECO on a routed level, as a flow variant of its own: nets of the routed database are
# renamed apart from instances, and cells change threshold voltage on its extracted
# parasitics, with no change to the wiring (flow/scripts/eco_top.tcl, which serves both
# levels); then the flow's final report and GDS merge run on it.
# $(1) the level's flow, $(2) results holding the routed 6_1_fill, $(3) the variant's
# results, $(4) the variant
define FLOW_ECO_STAGE
mkdir -p $(3)
cp $(2)/6_1_fill.odb $(3)/6_0_routed.odb
for name in 6_0_routed 5_route 6_1_fill; do \
  cp $(2)/6_1_fill.sdc $(3)/$$name.sdc; done
for step in extract clock paths; do \
  FGU_ECO_STEP=$$step FGU_ECO_SETUP_MARGIN=$(FGU_ECO_SETUP_MARGIN) FGU_ECO_HOLD_MARGIN=$(FGU_ECO_HOLD_MARGIN) \
  FGU_ECO_CLOCK_SLEW=$(FGU_ECO_CLOCK_SLEW) FGU_ECO_KEEP_CLOCK_TREE=$(FGU_ECO_KEEP_CLOCK_TREE) \
  $(1) FLOW_VARIANT=$(4) KEEP_VARS=1 RUN_LOG_NAME_STEM=6_0_eco_$$step CORNERS='slow typical fast' \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_top.tcl || exit 1; done
$(1) FLOW_VARIANT=$(4) do-6_final.sdc do-6_report do-gds
endef

# The top's ECO stage, as the variant "eco", on the base run's routed top. Sign-off
# reads this variant's 6_final.
FGU_ECO_VARIANT ?= eco
FLOW_TOP_ECO_RESULTS = $(FLOW_WORK)/fgu/results/asap7/fgu/$(FGU_ECO_VARIANT)
# The base top's final database comes from the metal fix after this stage (make
# flow-top-fix, eco/eco.mk), and sign-off, the scan shift, the targets and the hand-off
# read it
FGU_FINAL_VARIANT = final
FLOW_TOP_FINAL_RESULTS = $(FLOW_WORK)/fgu/results/asap7/fgu/$(FGU_FINAL_VARIANT)
# Margins in ps: setup at the slow corner, hold at the fast corner, and the clock slew
# that the typical corner may reach (60 ps allowed). Hold keeps 8 ps: at 3 ps, the flat
# timing of both levels missed hold at the fast corner by 3.5 ps where sign-off of the
# top alone had +2.2 ps (top-signoff-1). Clock slew is held to 48 ps on this stage's
# extraction, which read 50.9 ps on the pin that sign-off measured at 57.9 ps
# (top-signoff-7), so that sign-off keeps about 5 ps below its 60.
# Setup keeps 20 ps: in clean-7 the flat timing of both levels read an input-port path
# (load_valid to a staging-queue tag gate's enable) 13.7 ps worse than the top alone did,
# because the port budgets count from the registers' mean clock arrival, which the lanes'
# registers move when timed flat.
FGU_ECO_SETUP_MARGIN ?= 20
FGU_ECO_HOLD_MARGIN ?= 8
FGU_ECO_CLOCK_SLEW ?= 48
# 1 at a revision, whose sign-off keeps the start's clock tree: no clock driver or clock
# gate changes flavour
FGU_ECO_KEEP_CLOCK_TREE ?= 0
.PHONY: flow-top-eco
flow-top-eco:
	$(call FLOW_ECO_STAGE,$(FLOW_TOP),$(FLOW_TOP_RESULTS),$(FLOW_TOP_ECO_RESULTS),$(FGU_ECO_VARIANT))

# The same stage on a routed lane variant: FLOW_LANE_ECO_FROM names the variant that
# holds the routed 6_1_fill, FGU_LANE_ECO_VARIANT the variant written. The base lane
# needs none; revision B0's lane runs it after ECO two (eco/eco.mk). The lane was built
# with the L and R flavours (L first); the stage may use SL as well, as the top does
# (SLVT is allowed up to 32% of cells), since most of the lane's cells are L already.
FLOW_LANE_ECO_FROM ?= base
FGU_LANE_ECO_VARIANT ?= eco
FLOW_LANE_ECO_VT ?= LVT RVT SLVT
.PHONY: flow-lane-eco
flow-lane-eco:
	$(call FLOW_ECO_STAGE,$(FLOW_LANE) ASAP7_USE_VT='$(FLOW_LANE_ECO_VT)',$(FLOW_WORK)/fgu_lane/results/asap7/fgu_lane/$(FLOW_LANE_ECO_FROM),$(FLOW_WORK)/fgu_lane/results/asap7/fgu_lane/$(FGU_LANE_ECO_VARIANT),$(FGU_LANE_ECO_VARIANT))
