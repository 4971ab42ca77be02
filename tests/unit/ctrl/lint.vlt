`verilator_config

// Fixed port bits that the register file never needs
lint_off -rule UNUSEDSIGNAL -file "*/mmf_ahb_regs.sv" -match "*'haddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/mmf_ahb_regs.sv" -match "*'htrans'[0]*"
lint_off -rule UNUSEDSIGNAL -file "*/mmf_ahb_regs.sv" -match "*'sess_entry'*"

// Package constants that another unit uses
lint_off -rule UNUSEDPARAM -file "*/mmf_pkg.sv"
