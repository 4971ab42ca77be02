# Implementation flow stages

# Stages rerun when the content of their inputs changes. Each stage has a stamp file that holds the
# hashes of its inputs and settings, and is rewritten only when one of them differs, so that a touched
# file or a fresh checkout with new dates rebuilds nothing.

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME
KIT := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_init -threads 8 -exit
OPENROAD_PYTHON := openroad -python -threads 8 -exit
YOSYS := yosys -q

.DELETE_ON_ERROR:
.PHONY: flow-pipe flow-top groute-pipe groute-top FORCE

# Hash a stage's inputs and settings into its stamp
define stamp_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "settings $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

# Report timing per mode and draw the layout of a stage (level, directory, stage, modes)
define report_stage
	rm -f $(2)/$(3)_timing.txt.new
	for mode in $(4); do \
	  LEVEL=$(1) BUILD_DIR=$(2) MACRO_LEFS="$($(1)_LEFS)" MACRO_LIBS="$($(1)_LIBS)" MODE=$$mode \
	    SDC=constraints/$(1)/$$mode.sdc STAGE_ODB=$(2)/$(3).odb REPORT=$(2)/$(3)_timing.txt.new \
	    $(OPENROAD) -log $(2)/logs/$(3)_report_$$mode.log flow/report_modes.tcl || exit 1; \
	done
	mv $(2)/$(3)_timing.txt.new $(2)/$(3)_timing.txt
	cat $(2)/$(3)_timing.txt
	$(OPENROAD_PYTHON) flow/image_boxes.py $(2)/$(3).odb $(2)/stage/$(3).boxes
	$(PYTHON_EXE) flow/image.py $(2)/stage/$(3).boxes $(2)/$(3).png
endef

# Partition (mmf_pipe)
PIPE_DIR := build/mmf_pipe
PIPE_RTL := rtl/mmf_pkg.sv rtl/mmf_pipe.sv rtl/mmf_pipe_rx.sv rtl/mmf_cdc_fifo.sv rtl/mmf_pipe_order.sv \
            rtl/mmf_pipe_aligner.sv rtl/mmf_pipe_out.sv rtl/mmf_pipe_clock.sv rtl/mmf_pipe_counters.sv \
            rtl/mmf_sync.sv rtl/mmf_reset_sync.sv rtl/mmf_clock_gate.sv
PIPE_KEEP := mmf_pipe_rx mmf_cdc_fifo mmf_pipe_order mmf_pipe_aligner mmf_pipe_out mmf_pipe_clock mmf_pipe_counters
PIPE_MODES := full_rate reduced_rate scan_shift
PIPE_SDC := constraints/mmf_pipe/flow.sdc constraints/mmf_pipe/full_rate.sdc /opt/signoff/sdc.tcl
PIPE_DENSITY := 0.68
PIPE_CHAIN_LIMIT := 2000
# The pipe reset synchronizer gates bus_valid at the outer edge, so it is placed beside its reset pin
PIPE_ANCHORS := u_pipe_reset.u_first=pipe_rst_n u_pipe_reset.u_second=pipe_rst_n
mmf_pipe_LEFS :=
mmf_pipe_LIBS :=
PIPE_ENV := LEVEL=mmf_pipe BUILD_DIR=$(PIPE_DIR) MACRO_LEFS= MACRO_LIBS=

flow-pipe: $(PIPE_DIR)/4_place_timing.txt $(PIPE_DIR)/abstract/mmf_pipe.lef

$(PIPE_DIR)/stamps/1_synth: $(PIPE_RTL) flow/synth.tcl FORCE
	$(call stamp_inputs,keep=$(PIPE_KEEP) period=1000)

$(PIPE_DIR)/1_synth.v: $(PIPE_DIR)/stamps/1_synth
	@mkdir -p $(@D)/logs
	LEVEL=mmf_pipe OUT_DIR=$(@D) RTL_FILES="$(PIPE_RTL)" KEEP_MODULES="$(PIPE_KEEP)" BLACKBOX_LIBS= \
	  BLACKBOX_MODULES= PERIOD_PS=1000 $(YOSYS) -l $(@D)/logs/1_synth.log -c flow/synth.tcl
	tail -4 $(@D)/synth_stat.txt

$(PIPE_DIR)/stamps/2_floorplan: $(PIPE_DIR)/1_synth.v flow/kit.tcl flow/netlist.tcl flow/scan_replace.py \
                                flow/floorplan_pipe.tcl flow/pins_pipe.py flow/taps.tcl FORCE
	$(call stamp_inputs,)

$(PIPE_DIR)/2_floorplan.odb: $(PIPE_DIR)/stamps/2_floorplan
	@mkdir -p $(@D)/stage $(@D)/logs
	$(PIPE_ENV) $(OPENROAD) -log $(@D)/logs/2_1_netlist.log flow/netlist.tcl
	$(OPENROAD_PYTHON) flow/scan_replace.py $(@D)/stage/2_1_netlist.odb $(@D)/stage/2_2_scan.odb
	$(PIPE_ENV) $(OPENROAD) -log $(@D)/logs/2_3_outline.log flow/floorplan_pipe.tcl
	$(OPENROAD_PYTHON) flow/pins_pipe.py $(@D)/stage/2_3_outline.odb $(@D)/stage/2_4_pins.odb
	$(PIPE_ENV) STAGE_ODB=$(@D)/stage/2_4_pins.odb $(OPENROAD) -log $(@D)/logs/2_5_taps.log flow/taps.tcl

$(PIPE_DIR)/stamps/3_pdn: $(PIPE_DIR)/2_floorplan.odb flow/kit.tcl flow/pdn_pipe.tcl FORCE
	$(call stamp_inputs,)

$(PIPE_DIR)/3_pdn.odb: $(PIPE_DIR)/stamps/3_pdn
	$(PIPE_ENV) $(OPENROAD) -log $(@D)/logs/3_pdn.log flow/pdn_pipe.tcl

$(PIPE_DIR)/stamps/4_place: $(PIPE_DIR)/3_pdn.odb $(PIPE_SDC) flow/kit.tcl flow/place_global.tcl \
                            flow/scan_stitch.py flow/fences.tcl flow/place_repair.tcl FORCE
	$(call stamp_inputs,density=$(PIPE_DENSITY) chains=$(PIPE_CHAIN_LIMIT) anchors=$(PIPE_ANCHORS))

$(PIPE_DIR)/4_place.odb: $(PIPE_DIR)/stamps/4_place
	$(PIPE_ENV) FLOW_SDC=constraints/mmf_pipe/flow.sdc PLACE_DENSITY=$(PIPE_DENSITY) PLACE_ANCHORS="$(PIPE_ANCHORS)" \
	  $(OPENROAD) -log $(@D)/logs/4_1_global.log flow/place_global.tcl
	$(OPENROAD_PYTHON) flow/scan_stitch.py $(@D)/stage/4_1_global.odb $(@D)/stage/4_2_stitched.odb \
	  $(PIPE_CHAIN_LIMIT)
	$(PIPE_ENV) FLOW_SDC=constraints/mmf_pipe/flow.sdc \
	  $(OPENROAD) -log $(@D)/logs/4_3_repair.log flow/place_repair.tcl

$(PIPE_DIR)/stamps/4_place_reports: $(PIPE_DIR)/4_place.odb $(PIPE_MODES:%=constraints/mmf_pipe/%.sdc) \
                                    /opt/signoff/sdc.tcl flow/kit.tcl flow/report_modes.tcl \
                                    flow/image_boxes.py flow/image.py FORCE
	$(call stamp_inputs,)

$(PIPE_DIR)/4_place_timing.txt: $(PIPE_DIR)/stamps/4_place_reports
	$(call report_stage,mmf_pipe,$(PIPE_DIR),4_place,$(PIPE_MODES))

# Global route of the placed partition, for congestion and routed-estimate timing only
groute-pipe: $(PIPE_DIR)/4_place.odb
	$(PIPE_ENV) FLOW_SDC=constraints/mmf_pipe/flow.sdc TOP_ROUTING_LAYER=M5 \
	  $(OPENROAD) -log $(PIPE_DIR)/logs/5_groute_check.log flow/groute_check.tcl

# Early abstract of the placed partition, one session a corner
$(PIPE_DIR)/stamps/abstract: $(PIPE_DIR)/4_place.odb constraints/mmf_pipe/abstract.sdc flow/kit.tcl \
                             flow/abstract.tcl FORCE
	$(call stamp_inputs,corners=FF SS TT)

$(PIPE_DIR)/abstract/mmf_pipe.lef: $(PIPE_DIR)/stamps/abstract
	@mkdir -p $(@D)
	for corner in FF SS TT; do \
	  $(PIPE_ENV) CORNER=$$corner STAGE_ODB=$(PIPE_DIR)/4_place.odb SDC=constraints/mmf_pipe/abstract.sdc \
	    OUT_DIR=$(@D) $(OPENROAD) -log $(PIPE_DIR)/logs/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

$(PIPE_DIR)/abstract/mmf_pipe_SS.lib $(PIPE_DIR)/abstract/mmf_pipe_FF.lib $(PIPE_DIR)/abstract/mmf_pipe_TT.lib: \
  $(PIPE_DIR)/abstract/mmf_pipe.lef

# Top (mmf_top), with the partition as a black box
TOP_DIR := build/mmf_top
TOP_RTL := rtl/mmf_pkg.sv rtl/mmf_top.sv rtl/mmf_src_adapter.sv rtl/mmf_allocator.sv rtl/mmf_crossbar.sv \
           rtl/mmf_session.sv rtl/mmf_ahb_regs.sv rtl/mmf_passthrough.sv rtl/mmf_clk_mux.sv \
           rtl/mmf_sram_256x128.sv rtl/mmf_sram_64x256.sv rtl/mmf_sync.sv \
           rtl/mmf_reset_sync.sv rtl/mmf_reset_tree.sv rtl/mmf_clock_gate.sv
TOP_KEEP := mmf_src_adapter mmf_allocator mmf_crossbar mmf_session mmf_ahb_regs mmf_passthrough
TOP_MODES := full_rate reduced_rate scan_shift
TOP_SDC := constraints/mmf_top/flow.sdc constraints/mmf_top/full_rate.sdc /opt/signoff/sdc.tcl
TOP_DENSITY := 0.60
# The crossbar and the lower adapters are spread over their whole fences, for pin access and the wires that
# pass the lower SRAM row (run T22)
TOP_SPREAD := u_crossbar=0.42 g_source_2_u_adapter=0.50 g_source_3_u_adapter=0.50
TOP_CHAIN_LIMIT := 2000
# The top reads the routed partition's hand-off views. TOP_PIPE_VIEWS=abstract takes the placed partition's
# early views instead, to start the top before the partition is routed.
TOP_PIPE_VIEWS ?= views
TOP_VIEW_DIR := $(PIPE_DIR)/$(TOP_PIPE_VIEWS)
SRAM_LEFS := $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_64x256.lef
SRAM_LIBS := $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram7_64x256.lib
mmf_top_LEFS := $(TOP_VIEW_DIR)/mmf_pipe.lef $(SRAM_LEFS)
mmf_top_LIBS := $(TOP_VIEW_DIR)/mmf_pipe_SS.lib $(SRAM_LIBS)
TOP_ENV := LEVEL=mmf_top BUILD_DIR=$(TOP_DIR) MACRO_LEFS="$(mmf_top_LEFS)" MACRO_LIBS="$(mmf_top_LIBS)" \
           MACRO_LIBS_SS="$(TOP_VIEW_DIR)/mmf_pipe_SS.lib $(SRAM_LIBS)" \
           MACRO_LIBS_FF="$(TOP_VIEW_DIR)/mmf_pipe_FF.lib $(SRAM_LIBS)"

flow-top: $(TOP_DIR)/4_place_timing.txt

# Synthesis needs only the partition's pins, so it reads the early view as a black box and does not wait for
# the routed partition
TOP_SYNTH_LIBS := $(PIPE_DIR)/abstract/mmf_pipe_SS.lib $(SRAM_LIBS)

$(TOP_DIR)/stamps/1_synth: $(TOP_RTL) $(TOP_SYNTH_LIBS) flow/synth.tcl FORCE
	$(call stamp_inputs,keep=$(TOP_KEEP) period=1000)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/1_synth
	@mkdir -p $(@D)/logs
	LEVEL=mmf_top OUT_DIR=$(@D) RTL_FILES="$(TOP_RTL)" KEEP_MODULES="$(TOP_KEEP)" \
	  BLACKBOX_LIBS="$(TOP_SYNTH_LIBS)" BLACKBOX_MODULES= \
	  PERIOD_PS=1000 $(YOSYS) -l $(@D)/logs/1_synth.log -c flow/synth.tcl
	tail -4 $(@D)/synth_stat.txt

$(TOP_DIR)/stamps/2_floorplan: $(TOP_DIR)/1_synth.v $(mmf_top_LEFS) flow/kit.tcl flow/netlist.tcl \
                               flow/scan_replace.py flow/floorplan_top.tcl flow/macros_top.py flow/pins_top.py \
                               flow/taps.tcl FORCE
	$(call stamp_inputs,)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/2_floorplan
	@mkdir -p $(@D)/stage $(@D)/logs
	$(TOP_ENV) $(OPENROAD) -log $(@D)/logs/2_1_netlist.log flow/netlist.tcl
	$(OPENROAD_PYTHON) flow/scan_replace.py $(@D)/stage/2_1_netlist.odb $(@D)/stage/2_2_scan.odb
	$(TOP_ENV) $(OPENROAD) -log $(@D)/logs/2_3_outline.log flow/floorplan_top.tcl
	$(OPENROAD_PYTHON) flow/macros_top.py $(@D)/stage/2_3_outline.odb $(@D)/stage/2_4_macros.odb
	$(OPENROAD_PYTHON) flow/pins_top.py $(@D)/stage/2_4_macros.odb $(@D)/stage/2_5_pins.odb
	$(TOP_ENV) STAGE_ODB=$(@D)/stage/2_5_pins.odb $(OPENROAD) -log $(@D)/logs/2_6_taps.log flow/taps.tcl

$(TOP_DIR)/stamps/3_pdn: $(TOP_DIR)/2_floorplan.odb flow/kit.tcl flow/pdn_top.tcl FORCE
	$(call stamp_inputs,)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/stamps/3_pdn
	$(TOP_ENV) $(OPENROAD) -log $(@D)/logs/3_pdn.log flow/pdn_top.tcl

$(TOP_DIR)/stamps/4_place: $(TOP_DIR)/3_pdn.odb $(TOP_SDC) flow/kit.tcl flow/place_global.tcl flow/place_global_top.tcl \
                           flow/place_spread.tcl flow/scan_stitch.py flow/fences.tcl flow/place_repair.tcl \
                           flow/place_repair_top.tcl FORCE
	$(call stamp_inputs,density=$(TOP_DENSITY) spread=$(TOP_SPREAD) chains=$(TOP_CHAIN_LIMIT))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/stamps/4_place
	$(TOP_ENV) FLOW_SDC=constraints/mmf_top/flow.sdc PLACE_DENSITY=$(TOP_DENSITY) \
	  $(OPENROAD) -log $(@D)/logs/4_1_global.log flow/place_global_top.tcl
	$(TOP_ENV) FLOW_SDC=constraints/mmf_top/flow.sdc PLACE_SPREAD="$(TOP_SPREAD)" \
	  $(OPENROAD) -log $(@D)/logs/4_1_spread.log flow/place_spread.tcl
	$(OPENROAD_PYTHON) flow/scan_stitch.py $(@D)/stage/4_1_spread.odb $(@D)/stage/4_2_stitched.odb \
	  $(TOP_CHAIN_LIMIT)
	$(TOP_ENV) FLOW_SDC=constraints/mmf_top/flow.sdc \
	  $(OPENROAD) -log $(@D)/logs/4_3_repair.log flow/place_repair_top.tcl

$(TOP_DIR)/stamps/4_place_reports: $(TOP_DIR)/4_place.odb $(TOP_MODES:%=constraints/mmf_top/%.sdc) \
                                   /opt/signoff/sdc.tcl flow/kit.tcl flow/report_modes.tcl \
                                   flow/image_boxes.py flow/image.py FORCE
	$(call stamp_inputs,)

$(TOP_DIR)/4_place_timing.txt: $(TOP_DIR)/stamps/4_place_reports
	$(call report_stage,mmf_top,$(TOP_DIR),4_place,$(TOP_MODES))

# Global route of the placed top, for congestion and routed-estimate timing only
groute-top: $(TOP_DIR)/4_place.odb
	$(TOP_ENV) FLOW_SDC=constraints/mmf_top/flow.sdc TOP_ROUTING_LAYER=M7 \
	  $(OPENROAD) -log $(TOP_DIR)/logs/5_groute_check.log flow/groute_check.tcl
