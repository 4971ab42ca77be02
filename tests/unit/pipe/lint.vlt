`verilator_config

// Kit cell models
lint_off -file "*/stdcell/*"

// Ports that only the gated or read-back form of the FIFO uses
lint_off -rule UNUSEDSIGNAL -file "*/mmf_cdc_fifo.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*/mmf_cdc_fifo.sv" -match "*'write_open'*"
lint_off -rule UNUSEDSIGNAL -file "*/mmf_cdc_fifo.sv" -match "*'write_drain'*"
lint_off -rule PINCONNECTEMPTY -file "*/mmf_pipe.sv" -match "*'write_*'*"

// Reset flop output that only the pipe bus uses
lint_off -rule PINCONNECTEMPTY -file "*/mmf_pipe.sv" -match "*'rst_n_flop'*"

// Scan inputs that the flow connects when it stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*/mmf_pipe.sv" -match "*'scan_in'*"

// Package constants that another unit uses
lint_off -rule UNUSEDPARAM -file "*/mmf_pkg.sv"
