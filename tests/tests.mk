# Four-state and scan shift simulations

PYTHON ?= python3

.PHONY: fourstate scan-lane scan-top

# Check that no control output of fgu is unknown after reset
fourstate:
	$(PYTHON) tests/fourstate/run.py

# Shift through every chain of the final database, or the placed one before routing
scan-lane:
	$(PYTHON) tests/scan/scan_shift.py fgu_lane

# The top's final database is the ECO variant's (make flow-top-eco)
scan-top:
	$(PYTHON) tests/scan/scan_shift.py fgu --odb $(FLOW_TOP_FINAL_RESULTS)/6_final.odb
