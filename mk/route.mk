# Partition clock trees, routing and hand-off views

# These stages run on six threads
ROUTE_OPENROAD := openroad -no_init -threads 6 -exit
PIPE_CORNERS := SS FF
PIPE_VIEW_CORNERS := FF TT SS
PIPE_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds
CELL_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: route-pipe

route-pipe: $(PIPE_DIR)/5_cts_timing.txt $(PIPE_DIR)/6_final_timing.txt $(PIPE_DIR)/6_final.gds \
            $(PIPE_DIR)/views/mmf_pipe.lef

# Time every mode at the slow corner for setup and the fast one for hold (stage, parasitics)
define report_pipe
	rm -f $(PIPE_DIR)/$(1)_timing.txt.new
	for mode in $(PIPE_MODES); do \
	  for corner in $(PIPE_CORNERS); do \
	    $(PIPE_ENV) MODE=$$mode CORNER=$$corner SDC=constraints/mmf_pipe/$$mode.sdc STAGE_ODB=$(PIPE_DIR)/$(1).odb \
	      SPEF=$(2) REPORT=$(PIPE_DIR)/$(1)_timing.txt.new \
	      $(ROUTE_OPENROAD) -log $(PIPE_DIR)/logs/$(1)_report_$${mode}_$$corner.log flow/report_pipe.tcl || exit 1; \
	  done; \
	done
	mv $(PIPE_DIR)/$(1)_timing.txt.new $(PIPE_DIR)/$(1)_timing.txt
	cat $(PIPE_DIR)/$(1)_timing.txt
endef

# Clock trees and timing repair
$(PIPE_DIR)/stamps/5_cts: $(PIPE_DIR)/4_place.odb $(PIPE_SDC) constraints/mmf_pipe/scan_shift.sdc flow/kit.tcl \
                          flow/corners_pipe.tcl flow/cts_pipe.tcl flow/scan_reorder.tcl flow/cts_scan_pipe.tcl FORCE
	$(call stamp_inputs,threads=6)

$(PIPE_DIR)/5_cts.odb: $(PIPE_DIR)/stamps/5_cts
	$(PIPE_ENV) FLOW_SDC=constraints/mmf_pipe/flow.sdc \
	  $(ROUTE_OPENROAD) -log $(@D)/logs/5_1_cts.log flow/cts_pipe.tcl
	$(PIPE_ENV) SCAN_SDC=constraints/mmf_pipe/scan_shift.sdc \
	  $(ROUTE_OPENROAD) -log $(@D)/logs/5_2_scan_hold.log flow/cts_scan_pipe.tcl

$(PIPE_DIR)/stamps/5_cts_reports: $(PIPE_DIR)/5_cts.odb $(PIPE_MODES:%=constraints/mmf_pipe/%.sdc) \
                                  /opt/signoff/sdc.tcl flow/kit.tcl flow/report_pipe.tcl FORCE
	$(call stamp_inputs,corners=$(PIPE_CORNERS))

$(PIPE_DIR)/5_cts_timing.txt: $(PIPE_DIR)/stamps/5_cts_reports
	$(call report_pipe,5_cts,)

# Global and detailed routing
$(PIPE_DIR)/stamps/5_route: $(PIPE_DIR)/5_cts.odb $(PIPE_SDC) flow/kit.tcl flow/corners_pipe.tcl flow/route_pipe.tcl \
                            FORCE
	$(call stamp_inputs,threads=6)

$(PIPE_DIR)/5_route.odb: $(PIPE_DIR)/stamps/5_route
	$(PIPE_ENV) FLOW_SDC=constraints/mmf_pipe/flow.sdc \
	  $(ROUTE_OPENROAD) -log $(@D)/logs/5_route.log flow/route_pipe.tcl

# Timing ECO on the routed partition, from its extracted wires. The scan shift hold ECO runs twice, because a
# pass times its own buffers' nets without extracted wires, and on R17 the routed buffers left two synchronizer
# inputs 2.6 ps under the hold check after a pass that had reached +3.1 ps.
$(PIPE_DIR)/stamps/5_eco: $(PIPE_DIR)/5_route.odb $(PIPE_SDC) flow/kit.tcl flow/corners_pipe.tcl flow/eco.tcl \
                          flow/extract.tcl flow/eco_pipe.tcl constraints/mmf_pipe/scan_shift.sdc \
                          flow/eco_scan_pipe.tcl FORCE
	$(call stamp_inputs,threads=6 scan_eco_passes=2)

$(PIPE_DIR)/5_eco.odb: $(PIPE_DIR)/stamps/5_eco
	$(PIPE_ENV) STAGE_ODB=$(@D)/5_route.odb SPEF_OUT=$(@D)/stage/5_3_routed.spef \
	  $(ROUTE_OPENROAD) -log $(@D)/logs/5_3_extract.log flow/extract.tcl
	$(PIPE_ENV) FLOW_SDC=constraints/mmf_pipe/flow.sdc \
	  $(ROUTE_OPENROAD) -log $(@D)/logs/5_3_eco.log flow/eco_pipe.tcl
	for pass in 1 2; do \
	  $(PIPE_ENV) STAGE_ODB=$(@D)/5_eco.odb SPEF_OUT=$(@D)/stage/5_4_eco.spef \
	    $(ROUTE_OPENROAD) -log $(@D)/logs/5_4_extract_$$pass.log flow/extract.tcl || exit 1; \
	  $(PIPE_ENV) SCAN_SDC=constraints/mmf_pipe/scan_shift.sdc \
	    $(ROUTE_OPENROAD) -log $(@D)/logs/5_4_scan_eco_$$pass.log flow/eco_scan_pipe.tcl || exit 1; \
	done

# Fill, the final database and its extracted parasitics
$(PIPE_DIR)/stamps/6_final: $(PIPE_DIR)/5_eco.odb $(PIPE_SDC) flow/kit.tcl flow/final_pipe.tcl FORCE
	$(call stamp_inputs,threads=6)

$(PIPE_DIR)/6_final.odb: $(PIPE_DIR)/stamps/6_final
	$(PIPE_ENV) FLOW_SDC=constraints/mmf_pipe/flow.sdc \
	  $(ROUTE_OPENROAD) -log $(@D)/logs/6_final.log flow/final_pipe.tcl

$(PIPE_DIR)/6_final.def $(PIPE_DIR)/6_final.spef: $(PIPE_DIR)/6_final.odb

$(PIPE_DIR)/stamps/6_final_reports: $(PIPE_DIR)/6_final.odb $(PIPE_DIR)/6_final.spef \
                                    $(PIPE_MODES:%=constraints/mmf_pipe/%.sdc) /opt/signoff/sdc.tcl flow/kit.tcl \
                                    flow/report_pipe.tcl FORCE
	$(call stamp_inputs,corners=$(PIPE_CORNERS))

$(PIPE_DIR)/6_final_timing.txt: $(PIPE_DIR)/stamps/6_final_reports
	$(call report_pipe,6_final,$(PIPE_DIR)/6_final.spef)

# Stream-out with the kit's layer map
$(PIPE_DIR)/stamps/6_gds: $(PIPE_DIR)/6_final.def $(CELL_LEFS) $(PIPE_GDS) flow/gds.py FORCE
	$(call stamp_inputs,)

$(PIPE_DIR)/6_final.gds: $(PIPE_DIR)/stamps/6_gds
	$(PYTHON_EXE) flow/gds.py $(PIPE_DIR)/6_final.def $@ mmf_pipe --lef $(CELL_LEFS) --gds $(PIPE_GDS) \
	  > $(PIPE_DIR)/logs/6_gds.log
	tail -1 $(PIPE_DIR)/logs/6_gds.log

# Hand-off views, one session a corner
$(PIPE_DIR)/stamps/views: $(PIPE_DIR)/6_final.odb $(PIPE_DIR)/6_final.spef constraints/mmf_pipe/abstract.sdc \
                          flow/kit.tcl flow/views_pipe.tcl FORCE
	$(call stamp_inputs,corners=$(PIPE_VIEW_CORNERS))

$(PIPE_DIR)/views/mmf_pipe.lef: $(PIPE_DIR)/stamps/views
	for corner in $(PIPE_VIEW_CORNERS); do \
	  $(PIPE_ENV) CORNER=$$corner SPEF=$(PIPE_DIR)/6_final.spef SDC=constraints/mmf_pipe/abstract.sdc \
	    OUT_DIR=$(@D) $(ROUTE_OPENROAD) -log $(PIPE_DIR)/logs/views_$$corner.log flow/views_pipe.tcl || exit 1; \
	done

$(PIPE_DIR)/views/mmf_pipe_SS.lib $(PIPE_DIR)/views/mmf_pipe_FF.lib $(PIPE_DIR)/views/mmf_pipe_TT.lib \
  $(PIPE_DIR)/views/mmf_pipe.v: $(PIPE_DIR)/views/mmf_pipe.lef

# Top clock tree, routing, final database and stream-out
TOP_CORNERS := SS FF
TOP_LIBS_SS := $(TOP_VIEW_DIR)/mmf_pipe_SS.lib $(SRAM_LIBS)
TOP_LIBS_FF := $(TOP_VIEW_DIR)/mmf_pipe_FF.lib $(SRAM_LIBS)
TOP_ROUTE_ENV := $(TOP_ENV) FLOW_SDC=constraints/mmf_top/flow.sdc
TOP_GDS := $(PIPE_GDS) $(PIPE_DIR)/6_final.gds

.PHONY: route-top

route-top: $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final_timing.txt $(TOP_DIR)/5_cts_timing.txt

# Time every mode of the top at the slow corner for setup and the fast one for hold (stage, parasitics)
define report_top
	rm -f $(TOP_DIR)/$(1)_timing.txt.new
	for mode in $(TOP_MODES); do \
	  for corner in $(TOP_CORNERS); do \
	    if [ $$corner = SS ]; then libs="$(TOP_LIBS_SS)"; else libs="$(TOP_LIBS_FF)"; fi; \
	    $(TOP_ENV) MACRO_LIBS="$$libs" MODE=$$mode CORNER=$$corner SDC=constraints/mmf_top/$$mode.sdc \
	      STAGE_ODB=$(TOP_DIR)/$(1).odb SPEF=$(2) REPORT=$(TOP_DIR)/$(1)_timing.txt.new \
	      $(OPENROAD) -log $(TOP_DIR)/logs/$(1)_report_$${mode}_$$corner.log flow/report_pipe.tcl || exit 1; \
	  done; \
	done
	mv $(TOP_DIR)/$(1)_timing.txt.new $(TOP_DIR)/$(1)_timing.txt
	cat $(TOP_DIR)/$(1)_timing.txt
endef

$(TOP_DIR)/stamps/5_cts: $(TOP_DIR)/4_place.odb $(TOP_SDC) $(TOP_LIBS_SS) $(TOP_LIBS_FF) flow/kit.tcl \
                         flow/corners_pipe.tcl flow/fences.tcl flow/clock_balance.tcl flow/cts_top.tcl \
                         flow/scan_reorder.tcl flow/cts_legalise_top.tcl FORCE
	$(call stamp_inputs,threads=8)

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/stamps/5_cts
	$(TOP_ROUTE_ENV) $(OPENROAD) -log $(@D)/logs/5_1_cts.log flow/cts_top.tcl
	$(TOP_ROUTE_ENV) $(OPENROAD) -log $(@D)/logs/5_2_legalise.log flow/cts_legalise_top.tcl

$(TOP_DIR)/stamps/5_cts_reports: $(TOP_DIR)/5_cts.odb $(TOP_MODES:%=constraints/mmf_top/%.sdc) /opt/signoff/sdc.tcl \
                                 flow/kit.tcl flow/report_pipe.tcl FORCE
	$(call stamp_inputs,corners=$(TOP_CORNERS))

$(TOP_DIR)/5_cts_timing.txt: $(TOP_DIR)/stamps/5_cts_reports
	$(call report_top,5_cts,)

$(TOP_DIR)/stamps/5_route: $(TOP_DIR)/5_cts.odb $(TOP_SDC) $(TOP_LIBS_SS) $(TOP_LIBS_FF) flow/kit.tcl \
                           flow/corners_pipe.tcl flow/fences.tcl flow/clock_balance.tcl flow/route_top.tcl \
                           flow/droute_top.tcl FORCE
	$(call stamp_inputs,threads=8 droute_threads=12 droute_end_iter=$(DROUTE_END_ITER))

# End the detailed route after 40 rounds, violations and all, and leave the rest to the ECO stage. T26 reached
# its last 11 violations in round 32, and its 51st round then stood at 20% for over half an hour on one tile.
DROUTE_END_ITER ?= 40

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/5_route
	$(TOP_ROUTE_ENV) $(OPENROAD) -log $(@D)/logs/5_1_groute.log flow/route_top.tcl
	$(TOP_ROUTE_ENV) $(if $(DROUTE_END_ITER),DROUTE_END_ITER=$(DROUTE_END_ITER)) $(OPENROAD) \
	  -log $(@D)/logs/5_2_droute.log flow/droute_top.tcl

# Timing ECO on the routed top, from its extracted wires
$(TOP_DIR)/stamps/5_eco: $(TOP_DIR)/5_route.odb $(TOP_SDC) $(TOP_LIBS_SS) $(TOP_LIBS_FF) flow/kit.tcl \
                         flow/corners_pipe.tcl flow/eco.tcl flow/extract.tcl flow/eco_top.tcl FORCE
	$(call stamp_inputs,threads=12)

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/stamps/5_eco
	$(TOP_ENV) STAGE_ODB=$(@D)/5_route.odb SPEF_OUT=$(@D)/stage/5_3_routed.spef \
	  $(OPENROAD) -log $(@D)/logs/5_3_extract.log flow/extract.tcl
	$(TOP_ROUTE_ENV) $(OPENROAD) -log $(@D)/logs/5_3_eco.log flow/eco_top.tcl

$(TOP_DIR)/stamps/6_final: $(TOP_DIR)/5_eco.odb $(TOP_SDC) flow/kit.tcl flow/final.tcl FORCE
	$(call stamp_inputs,threads=8)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/stamps/6_final
	$(TOP_ROUTE_ENV) $(OPENROAD) -log $(@D)/logs/6_final.log flow/final.tcl

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb

$(TOP_DIR)/stamps/6_final_reports: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef \
                                   $(TOP_MODES:%=constraints/mmf_top/%.sdc) /opt/signoff/sdc.tcl flow/kit.tcl \
                                   flow/report_pipe.tcl FORCE
	$(call stamp_inputs,corners=$(TOP_CORNERS))

$(TOP_DIR)/6_final_timing.txt: $(TOP_DIR)/stamps/6_final_reports
	$(call report_top,6_final,$(TOP_DIR)/6_final.spef)

$(TOP_DIR)/stamps/6_gds: $(TOP_DIR)/6_final.def $(CELL_LEFS) $(mmf_top_LEFS) $(TOP_GDS) flow/gds.py FORCE
	$(call stamp_inputs,)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/stamps/6_gds
	$(PYTHON_EXE) flow/gds.py $(TOP_DIR)/6_final.def $@ mmf_top --lef $(CELL_LEFS) $(mmf_top_LEFS) \
	  --gds $(TOP_GDS) --allow-empty 'fakeram.*' > $(TOP_DIR)/logs/6_gds.log
	tail -1 $(TOP_DIR)/logs/6_gds.log

# Draw the routed top on M2 to M7 for the README
.PHONY: image-top

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.gds flow/image_gds.py
	$(PYTHON_EXE) flow/image_gds.py $< $@ 600

image-top: $(TOP_DIR)/6_final.png
	cp $< doc/images/mmf_top_route.png
