# Hand-off views

# The views of each revision and level go to HANDOFF_OUT/REVISION/LEVEL, from the routed
# databases under FLOW_WORK. A revision whose databases are not built stops the target:
# name the others alone, as in make handoff HANDOFF_REVISIONS=A0. (REVISIONS is make
# signoff's switch for the revisions, 0 or 1.)
HANDOFF_OUT ?= $(CURDIR)/build/handoff
HANDOFF_REVISIONS ?= A0 B0
HANDOFF_CORES ?= 2
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Routed databases
# A0's top is the base run's final variant, after its metal fix. B0's lane is the ECO flow variant b0_eco (ECO two
# and the lane's ECO stage), B0's top the variant b0.
HANDOFF_FROM_A0_fgu_lane = $(FLOW_WORK)/fgu_lane/results/asap7/fgu_lane/base
HANDOFF_FROM_A0_fgu = $(FLOW_TOP_FINAL_RESULTS)
HANDOFF_FROM_B0_fgu_lane = $(FLOW_WORK)/fgu_lane/results/asap7/fgu_lane/b0_eco
HANDOFF_FROM_B0_fgu = $(FLOW_WORK)/fgu/results/asap7/fgu/b0
# B0's lane holds SLVT cells from its ECO stage, so its sessions load that library too
HANDOFF_VT_B0_fgu_lane = ASAP7_USE_VT='$(FLOW_LANE_ECO_VT)'
# and its abstract obstructs the layers of A0's, whose layout the top was made with
HANDOFF_OBS_REFERENCE_B0_fgu_lane = $(HANDOFF_FROM_A0_fgu_lane)/fgu_lane.lef

# One openroad session in a level's flow settings: revision, level, corners, then the
# make arguments of the session
# Its log goes to HANDOFF_OUT/work, never to the flow's build. The top reads the lane's
# hand-off Liberty of the same revision.
handoff_orfs = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(HANDOFF_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk \
  WORK_HOME=$(HANDOFF_OUT)/work/$(1)/$(2) FGU_LANE_VIEWS=$(HANDOFF_OUT)/$(1)/fgu_lane \
  HANDOFF_DATABASE=$(HANDOFF_FROM_$(1)_$(2)) HANDOFF_VIEWS=$(HANDOFF_OUT)/$(1)/$(2) CORNERS="$(3)" \
  $(HANDOFF_VT_$(1)_$(2))

# Build one revision's views of one level
# GDS, abstract, netlist and SPEF come from one session, the SDC of each mode from a
# session with every corner loaded, and each corner's Liberty from a session of its own:
# with several corners loaded, the fast view gets the slow clock-to-output.
define handoff_level
@for file in 6_final.odb 6_final.gds; do \
  if [ ! -f $(HANDOFF_FROM_$(1)_$(2))/$$file ]; then \
    echo "handoff: revision $(1) has no $(2) database $(HANDOFF_FROM_$(1)_$(2))/$$file;" \
      "build it, or leave $(1) out with HANDOFF_REVISIONS"; \
    exit 1; \
  fi; \
done
rm -rf $(HANDOFF_OUT)/$(1)/$(2) $(HANDOFF_OUT)/work/$(1)/$(2)
mkdir -p $(HANDOFF_OUT)/$(1)/$(2)
cp $(HANDOFF_FROM_$(1)_$(2))/6_final.gds $(HANDOFF_OUT)/$(1)/$(2)/$(2).gds
$(call handoff_orfs,$(1),$(2),slow) RUN_LOG_NAME_STEM=handoff_views \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl
$(PYTHON) flow/scripts/whole_obstruction.py $(HANDOFF_OUT)/$(1)/$(2)/$(2).lef $(HANDOFF_OBS_REFERENCE_$(1)_$(2))
for mode in $(HANDOFF_MODES); do \
  $(call handoff_orfs,$(1),$(2),$(HANDOFF_CORNERS)) HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
    run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl || exit 1; \
done
for corner in $(HANDOFF_CORNERS); do \
  $(call handoff_orfs,$(1),$(2),$$corner) RUN_LOG_NAME_STEM=handoff_liberty_$$corner \
    run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_liberty.tcl || exit 1; \
done
libraries="$$($(call handoff_orfs,$(1),$(2),slow) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
$(PYTHON) flow/scripts/handoff_check_sdc.py --design $(2) --netlist $(HANDOFF_OUT)/$(1)/$(2)/$(2).v \
  --liberty $$libraries --session $(HANDOFF_OUT)/work/$(1)/$(2)/objects/asap7/$(2)/base \
  --sdc $(HANDOFF_MODES:%=$(HANDOFF_OUT)/$(1)/$(2)/$(2)_%.sdc)
@echo "handoff: $(1) $(2) views in $(HANDOFF_OUT)/$(1)/$(2)"
endef

# Every revision named, lane before top
HANDOFF_LANES = $(HANDOFF_REVISIONS:%=handoff-%-fgu_lane)
HANDOFF_TOPS = $(HANDOFF_REVISIONS:%=handoff-%-fgu)
.PHONY: handoff $(HANDOFF_LANES) $(HANDOFF_TOPS)
handoff: $(HANDOFF_TOPS)

$(HANDOFF_LANES): handoff-%-fgu_lane:
	$(call handoff_level,$*,fgu_lane)

$(HANDOFF_TOPS): handoff-%-fgu: handoff-%-fgu_lane
	$(call handoff_level,$*,fgu)
