# Placement and floorplan checks

CHECKS_DIR := build/checks
CHECK_OPENROAD := openroad -no_init -threads 4 -exit

.PHONY: flow-pipe-place check-place-top check-floorplan-pipe check-floorplan-top test-checks

# Place the partition, then check its constraints, macros and supplies
flow-pipe-place: $(PIPE_DIR)/4_place.odb
	@mkdir -p $(CHECKS_DIR)/logs
	$(PIPE_ENV) STAGE_ODB=$(PIPE_DIR)/4_place.odb FLOW_SDC=constraints/mmf_pipe/flow.sdc \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/logs/check_place_mmf_pipe.log flow/check_place.tcl

# Check the placed top in the same way
check-place-top: $(TOP_DIR)/4_place.odb
	@mkdir -p $(CHECKS_DIR)/logs
	$(TOP_ENV) STAGE_ODB=$(TOP_DIR)/4_place.odb FLOW_SDC=constraints/mmf_top/flow.sdc \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/logs/check_place_mmf_top.log flow/check_place.tcl

# Hold each placed level and the flow settings to the floorplan and scan targets
check-floorplan-pipe: $(PIPE_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py mmf_pipe

check-floorplan-top: $(TOP_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py mmf_top

# Run both checks on damaged copies and on the placed levels
test-checks:
	$(PYTHON) -m pytest -q tests/test_checks.py
