# Targets that signoff does not measure

TARGETS_RESULTS = $(CURDIR)/build/flow/$(1)/results/asap7/$(1)/base
TARGETS_LANE_DB ?= $(call TARGETS_RESULTS,fgu_lane)/6_final.odb
TARGETS_TOP_DB ?= $(FLOW_TOP_FINAL_RESULTS)/6_final.odb
TARGETS_THREADS ?= 4
TARGETS_OUT ?= build/checks

TARGETS_CHECK = openroad -python -exit -no_init tests/targets/targets.py

.PHONY: targets-lane targets-top flat-timing
targets-lane:
	$(TARGETS_CHECK) fgu_lane $(TARGETS_LANE_DB)

targets-top:
	$(TARGETS_CHECK) fgu $(TARGETS_TOP_DB)

# Time the final netlists and parasitics that signoff writes flat; give
# FLAT_TIMING_FLAGS='--top-db TOP.odb --lane-db LANE.odb' to time databases instead
FLAT_TIMING_FLAGS ?=
flat-timing:
	$(or $(PYTHON),python3) tests/targets/flat_timing.py --threads $(TARGETS_THREADS) --out $(TARGETS_OUT)/flat_timing $(FLAT_TIMING_FLAGS)
