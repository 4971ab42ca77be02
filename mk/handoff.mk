# Hand-off views and pin orders

# The hand-off reads the routed databases as they stand, so no flow file is a prerequisite here and no flow
# stage ever starts from these rules. A missing input names the target that builds it.
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS := SS TT FF
HANDOFF_PIPE_BUILD ?= $(PIPE_DIR)
HANDOFF_TOP_BUILD ?= $(TOP_DIR)
HANDOFF_SCRIPTS := flow/kit.tcl flow/handoff.tcl flow/handoff_sdc.tcl scripts/check_handoff.py /opt/signoff/sdc.tcl

.PHONY: handoff handoff-pipe handoff-top pin-order-tables pin-order-table-pipe pin-order-table-top \
        check-pin-order-pipe check-pin-order-top

handoff: handoff-pipe handoff-top

# Settings of each level: build folder, the target that builds it, view constraints, modes, further inputs
# with the target that builds them, and macro Liberty with @CORNER@ for the corner
HANDOFF_mmf_pipe_BUILD = $(HANDOFF_PIPE_BUILD)
HANDOFF_mmf_pipe_TARGET := route-pipe
HANDOFF_mmf_pipe_SDC := constraints/mmf_pipe/abstract.sdc
HANDOFF_mmf_pipe_MODES := $(PIPE_MODES)
HANDOFF_mmf_pipe_INPUTS :=
HANDOFF_mmf_pipe_LIBS :=

# The top times its partitions and SRAMs with the views that it was built on
HANDOFF_mmf_top_BUILD = $(HANDOFF_TOP_BUILD)
HANDOFF_mmf_top_TARGET := route-top
HANDOFF_mmf_top_SDC := flow/handoff_top.sdc
HANDOFF_mmf_top_MODES := $(TOP_MODES)
HANDOFF_mmf_top_INPUTS := $(TOP_VIEW_DIR)/mmf_pipe_SS.lib $(TOP_VIEW_DIR)/mmf_pipe_TT.lib \
                          $(TOP_VIEW_DIR)/mmf_pipe_FF.lib
HANDOFF_mmf_top_INPUTS_TARGET := route-pipe
HANDOFF_mmf_top_LIBS := $(TOP_VIEW_DIR)/mmf_pipe_@CORNER@.lib $(SRAM_LIBS)

# Write and check the views of a level. Nothing is written again while the stamp of the inputs is unchanged
# and the views pass their check.
define handoff_level
	@set -o pipefail; \
	out=$(HANDOFF_DIR)/$(1); build=$(HANDOFF_$(1)_BUILD); logs=$(HANDOFF_DIR)/logs; \
	stamp=$(HANDOFF_DIR)/stamps/$(1); \
	for file in $$build/6_final.odb $$build/6_final.spef $$build/6_final.gds; do \
	  test -s $$file \
	    || { echo "handoff: FAIL: $$file does not exist; 'make $(HANDOFF_$(1)_TARGET)' builds it"; exit 1; }; \
	done; \
	for file in $$build/6_final.spef $$build/6_final.gds; do \
	  test $$file -nt $$build/6_final.odb || { echo "handoff: FAIL: $$file is older than 6_final.odb;" \
	    "'make $(HANDOFF_$(1)_TARGET)' brings it up to date"; exit 1; }; \
	done; \
	for file in $(HANDOFF_$(1)_INPUTS); do \
	  test -s $$file || { echo "handoff: FAIL: $$file does not exist; 'make $(HANDOFF_$(1)_INPUTS_TARGET)' builds it"; \
	    exit 1; }; \
	done; \
	mkdir -p $$logs $(HANDOFF_DIR)/stamps; \
	echo "handoff: $(1): hashing the inputs"; \
	{ sha256sum $$build/6_final.odb $$build/6_final.spef $$build/6_final.gds $(HANDOFF_$(1)_INPUTS) $(HANDOFF_$(1)_SDC) \
	    $(HANDOFF_$(1)_MODES:%=constraints/$(1)/%.sdc) $(HANDOFF_SCRIPTS); \
	  echo "settings corners=$(HANDOFF_CORNERS)"; } > $$stamp.new; \
	if cmp -s $$stamp.new $$stamp \
	    && $(PYTHON) scripts/check_handoff.py $(1) $$out --modes $(HANDOFF_$(1)_MODES) > $$logs/$(1)_check.log; then \
	  rm $$stamp.new; echo "handoff: $(1): views in $$out are up to date"; exit 0; \
	fi; \
	rm -rf $$out $$stamp; \
	mkdir -p $$out/sdc $$out/reports; \
	cp $$build/6_final.gds $$out/$(1).gds; \
	cp $$build/6_final.spef $$out/$(1)_SS.spef; \
	libraries="$(HANDOFF_$(1)_LIBS)"; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$$logs/$(1)_$$corner.log; \
	  echo "handoff: $(1): $$corner views, log $$log"; \
	  LEVEL=$(1) BUILD_DIR=$$build MACRO_LEFS= MACRO_LIBS="$${libraries//@CORNER@/$$corner}" CORNER=$$corner \
	    THREADS=$(HANDOFF_THREADS) FINAL_ODB=$$build/6_final.odb VIEW_SDC=$(HANDOFF_$(1)_SDC) OUT_DIR=$$out \
	    $(HANDOFF_OPENROAD) flow/handoff.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "handoff: FAIL: $(1) $$corner views"; exit 1; }; \
	  grep '^handoff:' $$log; \
	done; \
	for mode in $(HANDOFF_$(1)_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$$logs/$(1)_sdc_$${mode}_$$corner.log; \
	    echo "handoff: $(1): $$mode constraints at $$corner, log $$log"; \
	    LEVEL=$(1) BUILD_DIR=$$build MACRO_LEFS= MACRO_LIBS="$${libraries//@CORNER@/$$corner}" MODE=$$mode \
	      CORNER=$$corner THREADS=$(HANDOFF_THREADS) FINAL_ODB=$$build/6_final.odb SPEF=$$out/$(1)_$$corner.spef \
	      SDC=constraints/$(1)/$$mode.sdc OUT_DIR=$$out $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $$log 2>&1 \
	      || { tail -5 $$log; echo "handoff: FAIL: $(1) $$mode constraints at $$corner"; exit 1; }; \
	  done; \
	  cp constraints/$(1)/$$mode.sdc $$out/sdc/$${mode}_source.sdc; \
	done; \
	$(PYTHON) scripts/check_handoff.py $(1) $$out --modes $(HANDOFF_$(1)_MODES) | tee $$logs/$(1)_check.log || exit 1; \
	mv $$stamp.new $$stamp
endef

handoff-pipe:
	$(call handoff_level,mmf_pipe)

handoff-top:
	$(call handoff_level,mmf_top)

# Write the pin order tables from each level's floorplan, whose pins the later stages keep
pin-order-tables: pin-order-table-pipe pin-order-table-top

pin-order-table-pipe:
	$(OPENROAD_PYTHON) flow/pin_order.py write $(PIPE_DIR)/2_floorplan.odb flow/pin_order_mmf_pipe.csv \
	  --command "make pin-order-table-pipe"

pin-order-table-top:
	$(OPENROAD_PYTHON) flow/pin_order.py write $(TOP_DIR)/2_floorplan.odb flow/pin_order_mmf_top.csv \
	  --command "make pin-order-table-top"

# Compare the committed tables with the placed partition, which CI builds, and with the top's floorplan
check-pin-order-pipe:
	$(OPENROAD_PYTHON) flow/pin_order.py compare $(PIPE_DIR)/4_place.odb flow/pin_order_mmf_pipe.csv

check-pin-order-top:
	$(OPENROAD_PYTHON) flow/pin_order.py compare $(TOP_DIR)/2_floorplan.odb flow/pin_order_mmf_top.csv
