# Presanella-FGU

SHELL = /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

.PHONY: all ci vectors model-check bench mutants early early-ci signoff signoff-lane signoff-top clean
all: ci

include flow/flow.mk
include flow/handoff.mk
include tests/tests.mk
include tests/targets/targets.mk
include eco/eco.mk

# Regenerate the model's vectors
vectors:
	$(PYTHON) model/generate.py

# Check the model against hand cases, the host and its own vectors
model-check:
	/usr/bin/python3 model/selfcheck.py

# Run the testbench on the RTL
bench:
	$(SIGNOFF) run signoff/fgu.toml --only lock,design,bench --out build/signoff/bench

# Run the mutants and coverage on the RTL
mutants:
	$(SIGNOFF) run signoff/fgu.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mutants

# Hold each level's constraints to its limits: the lane on its placed database, the top on
# its synthesized netlist
early-ci: flow-ci
	$(MAKE) --no-print-directory flow-lane-views
	$(MAKE) --no-print-directory flow-top-synth
	$(SIGNOFF) run signoff/fgu_lane.toml --early $(FLOW_LANE_RESULTS)/3_place.odb --out build/signoff/fgu_lane.early
	$(SIGNOFF) run signoff/fgu.toml --early $(FLOW_TOP_RESULTS)/1_2_yosys.v --out build/signoff/fgu.early

# Hold both placed levels to their limits
early:
	$(SIGNOFF) run signoff/fgu_lane.toml --early $(FLOW_LANE_RESULTS)/3_place.odb --out build/signoff/fgu_lane.early
	$(SIGNOFF) run signoff/fgu.toml --early $(FLOW_TOP_RESULTS)/3_place.odb --out build/signoff/fgu.early

# Continuous integration
ci: mutants fourstate early-ci
	$(MAKE) --no-print-directory scan-lane

# One level to GDS and its whole sign-off
# The lane's views for the top are written from its final database, one corner a session.
signoff-lane:
	$(MAKE) --no-print-directory flow-lane-finish
	$(MAKE) --no-print-directory flow-lane-views FLOW_VIEW_STAGE=6_final
	$(SIGNOFF) run signoff/fgu_lane.toml -j 4 --out build/signoff/fgu_lane.full

signoff-top:
	$(MAKE) --no-print-directory flow-top-finish
	$(MAKE) --no-print-directory flow-top-eco
	$(MAKE) --no-print-directory flow-top-fix
	$(SIGNOFF) run signoff/fgu.toml -j 4 --out build/signoff/fgu.full

# Rebuild both levels to GDS, sign them off and run the project's own checks
# SIGNOFF_FLAGS=--record records every sign-off run, and RESUME=1 goes on with a stopped run.
RESUME ?= 0
signoff:
	SIGNOFF=$(SIGNOFF) SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' RESUME=$(RESUME) MAKE=$(MAKE) flow/signoff.sh

clean:
	rm -rf build/*
