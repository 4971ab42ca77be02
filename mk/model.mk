# Protocol models

MODEL_BUILD := build/model
MODEL_LIMIT := 300
MODEL_THREADS := 4
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck

# Link model runs as LONG_PACKETS ORDER_MARKS RESETS RESET_SIDES RATE_SWITCH ENABLE_CHANGES
# MERGE_POSITIONS SOURCES RESET_EDGE CLOCK_STOP
LINK_order := 1 1 0 3 0 1 1 2 0 0
LINK_reset_pipe := 1 0 1 1 0 0 1 1 1 1
LINK_reset_fabric := 1 0 1 2 0 0 1 2 0 0
LINK_reset_order := 0 1 1 3 0 0 1 2 0 0
LINK_reset_twice := 0 0 2 3 0 0 1 2 1 1
LINK_reset_positions := 0 0 1 3 0 0 0 1 1 0
LINK_switch := 1 0 0 3 1 1 1 2 0 0
LINK_switch_reset := 0 0 1 3 1 0 1 2 0 0

# Allocator model runs as CLASSES MIRRORS
ALLOC_class := 2 0
ALLOC_mirror := 1 1

MODEL_RUNS := $(addprefix link_,order reset_pipe reset_fabric reset_order reset_twice reset_positions \
                switch switch_reset) \
              $(addprefix alloc_,class mirror)

link_setting = -e 's/^  $(1) : [0-9];/  $(1) : $(word $(2),$(LINK_$(3)));/'
alloc_setting = -e 's/^  $(1) : [0-9];/  $(1) : $(word $(2),$(ALLOC_$(3)));/'

.PHONY: model model-faults model-tools

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)
	@echo "model: all $(words $(MODEL_RUNS)) runs passed"

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v cc >/dev/null || { echo "model: cc not found"; exit 1; }

# Write each run's settings into its own copy of the model
$(MODEL_BUILD)/link_%.m: model/murphi/mmf_link.m mk/model.mk
	@mkdir -p $(@D)
	sed $(call link_setting,LONG_PACKETS,1,$*) $(call link_setting,ORDER_MARKS,2,$*) \
	    $(call link_setting,RESETS,3,$*) $(call link_setting,RESET_SIDES,4,$*) \
	    $(call link_setting,RATE_SWITCH,5,$*) $(call link_setting,ENABLE_CHANGES,6,$*) \
	    $(call link_setting,MERGE_POSITIONS,7,$*) $(call link_setting,SOURCES,8,$*) \
	    $(call link_setting,RESET_EDGE,9,$*) $(call link_setting,CLOCK_STOP,10,$*) $< > $@

$(MODEL_BUILD)/alloc_%.m: model/murphi/mmf_alloc.m mk/model.mk
	@mkdir -p $(@D)
	sed $(call alloc_setting,CLASSES,1,$*) $(call alloc_setting,MIRRORS,2,$*) $< > $@

# Build and compile a verifier
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	@echo "model $*: generating verifier"
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model $*: compiling"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier within the time limit
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@echo "model $*: checking, limit $(MODEL_LIMIT) s, log $(MODEL_BUILD)/$*.log"
	@timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model $*: FAIL, time limit reached"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAIL"; grep -A2 "error trace for" $(MODEL_BUILD)/$*.log; exit 1; fi
	@echo "model $*: pass,$$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$*.log)"
	@touch $@

# Seeded faults, each of which a model must report
FAULT_link_pipe_reset_clears_pointers := reset_positions \
  -e '/^  request_view := true;$$/a\  for line : line_t do read_pointer[line] := 0; end;'
FAULT_link_fabric_reset_clears_pointers := reset_twice \
  -e '/^  ack_view := true;$$/a\  for line : line_t do receive[line].write_pointer := 0; end; order_write_pointer := 0;'
FAULT_link_ack_view_resets_low := reset_twice \
  -e 's/^  ack_view := true;$$/  ack_view := false;/'
FAULT_link_open_ignores_views := reset_twice \
  -e '/& forall line : line_t do receive\[line\].read_pointer_view = 0 end$$/d'
FAULT_link_switch_ignores_link := switch_reset \
  -e 's/^  return drained_view & receive_link = R_OPEN & !pipe_reset_view;$$/  return drained_view \& !pipe_reset_view;/'
FAULT_link_close_ignores_pipe_reset := reset_pipe \
  -e 's/^  return alive_view & !pipe_reset_view;$$/  return alive_view;/'
FAULT_link_close_keeps_credits := reset_twice \
  -e 's/lines\[line\].credit := lines\[line\].credit + outstanding(line);/lines[line].credit := lines[line].credit;/'
FAULT_alloc_accept_skips_source := class \
  -e 's/^  if eligible(source) then$$/  if true then/'
FAULT_alloc_accept_skips_stop := class \
  -e 's/requests\[source\]\[pipe\].pending & open_pipe(pipe) then/requests[source][pipe].pending \& free_line(pipe) then/'
FAULT_alloc_accept_skips_free_line := class \
  -e 's/requests\[source\]\[pipe\].pending & open_pipe(pipe) then/requests[source][pipe].pending \& !grant_stop[pipe] then/'
FAULT_alloc_two_mirrors := mirror \
  -e 's/^          accepted\[source\] := PIPES;$$/          accepted[source] := accepted[source];/'

MODEL_FAULTS := $(patsubst FAULT_%,%,$(filter FAULT_%,$(.VARIABLES)))

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/fault_%.found)
	@echo "model-faults: all $(words $(MODEL_FAULTS)) seeded faults found"

fault_run = $(firstword $(FAULT_$(1)))
fault_edit = $(wordlist 2,$(words $(FAULT_$(1))),$(FAULT_$(1)))

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
.SECONDEXPANSION:
$(MODEL_BUILD)/fault_%.m: $(MODEL_BUILD)/$$(word 1,$$(subst _, ,$$*))_$$(call fault_run,$$*).m mk/model.mk
	sed $(call fault_edit,$*) $< > $@
	@! cmp -s $< $@ || { echo "model fault $*: edit did not apply"; exit 1; }

$(MODEL_BUILD)/fault_%.found: $(MODEL_BUILD)/fault_%.verifier
	@rm -f $@
	@echo "model fault $*: checking, limit $(MODEL_LIMIT) s"
	@timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/fault_$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model fault $*: FAIL, time limit reached"; exit 1; fi; \
	  if ! grep -q "error trace for" $(MODEL_BUILD)/fault_$*.log; then \
	    echo "model fault $*: FAIL, not reported"; exit 1; fi
	@echo "model fault $*: found,$$(grep -A2 'error trace for' $(MODEL_BUILD)/fault_$*.log | tail -1)"
	@touch $@
