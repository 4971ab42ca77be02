# Four-state reset check

.PHONY: four-state

# Run mmf_top from unknown state under Icarus Verilog and check its control outputs after reset
four-state:
	bash scripts/four_state.sh
