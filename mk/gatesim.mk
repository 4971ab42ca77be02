# Gate-level simulations

# The model of each pair of netlists is built once and serves both runs. Set GATESIM_PIPE and
# GATESIM_TOP to simulate other netlists, with a GATESIM_NAME of their own.
PYTHON ?= python3
GATESIM_DIR := build/gatesim
GATESIM_PIPE ?= build/mmf_pipe/views/mmf_pipe.v
GATESIM_TOP ?= build/mmf_top/6_final.v
GATESIM_NAME ?= final
GATESIM_JOBS ?= 4
GATESIM_MODEL := $(GATESIM_DIR)/$(GATESIM_NAME)
GATESIM_PIPE_MODEL := $(GATESIM_DIR)/$(GATESIM_NAME)_pipe
GATESIM_SHARED := scripts/gate_sim.py tb/gate/gate_clocks.svh tb/gate/scan_shift.svh tb/gate/cell_state.v \
                  tb/mmf_top_inputs.svh tb/mmf_top_dut.svh \
                  rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x256.sv
GATESIM_RUN := set -o pipefail;

.PHONY: scan-sim rate-switch-sim scan-sim-pipe rate-switch-sim-pipe gatesim-place-netlists FORCE

# Hash the netlists and bench sources into a stamp that changes only with them (stamp, files). The
# netlists are not make prerequisites, so that a simulation never starts a flow stage.
define gatesim_stamp
	@mkdir -p $(@D)
	@for file in $(2); do test -f $$file || { echo "gatesim: $$file does not exist"; exit 1; }; done
	@{ sha256sum $(2); echo "jobs $(GATESIM_JOBS)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "gatesim: inputs of $(1) changed"; fi
endef

# Top model, with the partition netlist in each of its eight places
$(GATESIM_MODEL)/stamp: FORCE
	$(call gatesim_stamp,$@,$(GATESIM_PIPE) $(GATESIM_TOP) $(GATESIM_SHARED) tb/gate/mmf_top_gate_tb.sv)

$(GATESIM_MODEL)/obj/sim: $(GATESIM_MODEL)/stamp
	$(PYTHON) scripts/gate_sim.py build --pipe $(GATESIM_PIPE) --top $(GATESIM_TOP) --dir $(GATESIM_MODEL) \
	  --jobs $(GATESIM_JOBS)

scan-sim: $(GATESIM_MODEL)/obj/sim
	$(GATESIM_RUN) $(PYTHON) scripts/gate_sim.py scan --dir $(GATESIM_MODEL) | tee $(GATESIM_MODEL)/scan_sim.txt

rate-switch-sim: $(GATESIM_MODEL)/obj/sim
	$(GATESIM_RUN) $(PYTHON) scripts/gate_sim.py rate --dir $(GATESIM_MODEL) | tee $(GATESIM_MODEL)/rate_switch_sim.txt

# Partition model, for its five chains and its mux alone
$(GATESIM_PIPE_MODEL)/stamp: FORCE
	$(call gatesim_stamp,$@,$(GATESIM_PIPE) $(GATESIM_SHARED) tb/gate/mmf_pipe_gate_tb.sv)

$(GATESIM_PIPE_MODEL)/obj/sim: $(GATESIM_PIPE_MODEL)/stamp
	$(PYTHON) scripts/gate_sim.py build --pipe $(GATESIM_PIPE) --dir $(GATESIM_PIPE_MODEL) --jobs $(GATESIM_JOBS)

scan-sim-pipe: $(GATESIM_PIPE_MODEL)/obj/sim
	$(GATESIM_RUN) $(PYTHON) scripts/gate_sim.py scan --level pipe --dir $(GATESIM_PIPE_MODEL) | \
	  tee $(GATESIM_PIPE_MODEL)/scan_sim.txt

rate-switch-sim-pipe: $(GATESIM_PIPE_MODEL)/obj/sim
	$(GATESIM_RUN) $(PYTHON) scripts/gate_sim.py rate --level pipe --dir $(GATESIM_PIPE_MODEL) | \
	  tee $(GATESIM_PIPE_MODEL)/rate_switch_sim.txt

# Netlists of the placed databases, for runs before the final ones exist. The databases are read
# as they stand and never rebuilt from here.
gatesim-place-netlists:
	for level in mmf_pipe mmf_top; do \
	  test -f build/$$level/4_place.odb || { echo "gatesim: build/$$level/4_place.odb does not exist"; exit 1; }; \
	  $(PYTHON) scripts/gate_sim.py netlist build/$$level/4_place.odb $(GATESIM_DIR)/netlists/$${level}_place.v \
	    || exit 1; \
	done
