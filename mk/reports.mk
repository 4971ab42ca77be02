# Flat timing, clock table, Gray pointer spread and block figures

.PHONY: flat-timing clock-table gray-spread block-stats report-inputs report-databases

# Keep the reports beside the build folder, outside the checkout
REPORT_DIR ?= $(if $(realpath build),$(abspath $(realpath build)/..)/reports,build/reports)
REPORT_STA := sta -no_init -no_splash -threads 2 -exit
REPORT_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
REPORT_MODES := full_rate reduced_rate scan_shift

# Take the routed data of a level at stage final, or the database of an earlier stage with estimated wires
REPORT_TOP_STAGE ?= final
REPORT_PIPE_STAGE ?= final
REPORT_CLOCKS ?= propagated
# Loaded drivers allowed without parasitics, about 0.01% of the flat block's 375,000 drivers
REPORT_ANNOTATION_TOLERANCE ?= 30
REPORT_INPUTS := $(REPORT_DIR)/inputs

ifeq ($(REPORT_TOP_STAGE),final)
REPORT_TOP_ODB ?= $(TOP_DIR)/6_final.odb
REPORT_TOP_NETLIST ?= $(REPORT_TOP_ODB:.odb=.v)
REPORT_TOP_SPEF ?= $(REPORT_TOP_ODB:.odb=.spef)
report_top_wires := extracted
else
REPORT_TOP_ODB ?= $(TOP_DIR)/$(REPORT_TOP_STAGE).odb
REPORT_TOP_NETLIST ?= $(REPORT_INPUTS)/mmf_top_$(REPORT_TOP_STAGE).v
REPORT_TOP_SPEF ?= $(REPORT_INPUTS)/mmf_top_$(REPORT_TOP_STAGE)_estimated.spef
report_top_wires := estimated at $(REPORT_TOP_STAGE)
endif

ifeq ($(REPORT_PIPE_STAGE),final)
REPORT_PIPE_ODB ?= $(PIPE_DIR)/6_final.odb
REPORT_PIPE_NETLIST ?= $(dir $(REPORT_PIPE_ODB))views/mmf_pipe.v
REPORT_PIPE_SPEF ?= $(REPORT_PIPE_ODB:.odb=.spef)
report_pipe_wires := extracted
else
REPORT_PIPE_ODB ?= $(PIPE_DIR)/$(REPORT_PIPE_STAGE).odb
REPORT_PIPE_NETLIST ?= $(REPORT_INPUTS)/mmf_pipe_$(REPORT_PIPE_STAGE).v
REPORT_PIPE_SPEF ?= $(REPORT_INPUTS)/mmf_pipe_$(REPORT_PIPE_STAGE)_estimated.spef
report_pipe_wires := estimated at $(REPORT_PIPE_STAGE)
endif

REPORT_BOUNDARY_SPEF := $(REPORT_INPUTS)/boundary_$(REPORT_TOP_STAGE)_$(REPORT_PIPE_STAGE).spef

# The flat run reads the kit's SRAM Liberty and the partition's netlist in place of its view
REPORT_SRAM_LIBS := $(filter $(KIT)/%,$(mmf_top_LIBS))
REPORT_ENV := LEVEL=mmf_top BUILD_DIR=$(TOP_DIR) MACRO_LIBS="$(REPORT_SRAM_LIBS)" \
              TOP_NETLIST=$(REPORT_TOP_NETLIST) PIPE_NETLIST=$(REPORT_PIPE_NETLIST) TOP_SPEF=$(REPORT_TOP_SPEF) \
              PIPE_SPEF=$(REPORT_PIPE_SPEF) BOUNDARY_SPEF=$(REPORT_BOUNDARY_SPEF) CLOCKS=$(REPORT_CLOCKS) \
              PARASITICS="top $(report_top_wires), partition $(report_pipe_wires)" \
              DATABASES="top $(REPORT_TOP_ODB), partition $(REPORT_PIPE_ODB)" \
              ANNOTATION_TOLERANCE=$(REPORT_ANNOTATION_TOLERANCE)

# Write the netlist and estimated wires of an earlier stage when its database is newer (level, stage, database,
# settings). Flow files are no prerequisites here, so that a report never starts a flow stage.
define report_stage_inputs
	@if [ ! -f $(REPORT_INPUTS)/$(1)_$(2).v ] || [ ! -f $(REPORT_INPUTS)/$(1)_$(2)_estimated.spef ] \
	    || [ $(3) -nt $(REPORT_INPUTS)/$(1)_$(2)_estimated.spef ]; then \
	  echo "reports: netlist and estimated wires of $(3)"; \
	  $(4) STAGE_ODB=$(3) OUT_NETLIST=$(REPORT_INPUTS)/$(1)_$(2).v \
	    OUT_SPEF=$(REPORT_INPUTS)/$(1)_$(2)_estimated.spef $(REPORT_OPENROAD) scripts/flat_inputs.tcl \
	    > $(REPORT_DIR)/logs/inputs_$(1)_$(2).log 2>&1 || { tail -5 $(REPORT_DIR)/logs/inputs_$(1)_$(2).log; exit 1; }; \
	fi
endef

# Refuse a database that is missing, or a routed level whose netlist or SPEF is older than its database, so that
# every report reads the databases that block-stats reads. A level rebuilt in place fails here until its netlist
# and SPEF have been written again.
report-databases:
	@for file in $(REPORT_TOP_ODB) $(REPORT_PIPE_ODB); do \
	  [ -f $$file ] || { echo "reports: FAIL: no database $$file"; exit 1; }; \
	done
ifeq ($(REPORT_TOP_STAGE),final)
	@for file in $(REPORT_TOP_NETLIST) $(REPORT_TOP_SPEF); do \
	  [ -f $$file ] && [ ! $(REPORT_TOP_ODB) -nt $$file ] \
	    || { echo "reports: FAIL: $$file is missing or older than $(REPORT_TOP_ODB)"; exit 1; }; \
	done
endif
ifeq ($(REPORT_PIPE_STAGE),final)
	@for file in $(REPORT_PIPE_NETLIST) $(REPORT_PIPE_SPEF); do \
	  [ -f $$file ] && [ ! $(REPORT_PIPE_ODB) -nt $$file ] \
	    || { echo "reports: FAIL: $$file is missing or older than $(REPORT_PIPE_ODB)"; exit 1; }; \
	done
endif
	@echo "reports: databases top $(REPORT_TOP_ODB), partition $(REPORT_PIPE_ODB)"

# Join the partition's side into the boundary nets when either SPEF is newer
report-inputs: report-databases
	@mkdir -p $(REPORT_INPUTS) $(REPORT_DIR)/logs
ifneq ($(REPORT_TOP_STAGE),final)
	$(call report_stage_inputs,mmf_top,$(REPORT_TOP_STAGE),$(REPORT_TOP_ODB),LEVEL=mmf_top BUILD_DIR=$(TOP_DIR) MACRO_LIBS="$(REPORT_SRAM_LIBS)")
endif
ifneq ($(REPORT_PIPE_STAGE),final)
	$(call report_stage_inputs,mmf_pipe,$(REPORT_PIPE_STAGE),$(REPORT_PIPE_ODB),LEVEL=mmf_pipe BUILD_DIR=$(PIPE_DIR) MACRO_LIBS=)
endif
	@for file in $(REPORT_TOP_SPEF) $(REPORT_PIPE_SPEF); do \
	  [ -f $$file ] || { echo "reports: FAIL: no SPEF $$file"; exit 1; }; \
	done
	@if [ ! -f $(REPORT_BOUNDARY_SPEF) ] || [ $(REPORT_TOP_SPEF) -nt $(REPORT_BOUNDARY_SPEF) ] \
	    || [ $(REPORT_PIPE_SPEF) -nt $(REPORT_BOUNDARY_SPEF) ] || [ scripts/stitch_spef.py -nt $(REPORT_BOUNDARY_SPEF) ]; then \
	  $(PYTHON_EXE) scripts/stitch_spef.py $(REPORT_TOP_SPEF) $(REPORT_PIPE_SPEF) $(REPORT_BOUNDARY_SPEF).new \
	    && mv $(REPORT_BOUNDARY_SPEF).new $(REPORT_BOUNDARY_SPEF); \
	fi

# Run a script once per mode and corner, and fail after the last session if any failed (script, modes, corners)
define report_sessions
	@mkdir -p $(REPORT_DIR)/$(1) $(REPORT_DIR)/logs
	@rm -f $(REPORT_DIR)/$(1)/$(1).txt $(REPORT_DIR)/$(1)/$(1).csv
	@set -o pipefail; failed=; \
	for mode in $(2); do \
	  for corner in $(3); do \
	    echo "reports: $(1) $$mode $$corner, log $(REPORT_DIR)/logs/$(1)_$${mode}_$$corner.log"; \
	    $(REPORT_ENV) MODE=$$mode CORNER=$$corner OUT_DIR=$(REPORT_DIR)/$(1) \
	      $(REPORT_STA) scripts/$(1).tcl 2>&1 | tee $(REPORT_DIR)/logs/$(1)_$${mode}_$$corner.log \
	      | grep --line-buffered -E '^($(1): |Error)' || failed="$$failed $$mode/$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "reports: $(1) FAIL in$$failed"; exit 1; fi; \
	echo "reports: $(1) PASS in every session"
endef

flat-timing: report-inputs
	$(call report_sessions,flat_timing,$(REPORT_MODES),SS FF)

clock-table: report-inputs
	$(call report_sessions,clock_table,$(REPORT_MODES),SS FF)

gray-spread: report-inputs
	$(call report_sessions,gray_spread,full_rate reduced_rate,SS)

block-stats: report-databases
	$(PYTHON_EXE) scripts/block_stats.py --pipe-odb $(REPORT_PIPE_ODB) --top-odb $(REPORT_TOP_ODB) \
	  --out-dir $(REPORT_DIR)/block_stats
