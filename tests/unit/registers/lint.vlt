`verilator_config

// The clock gate model is a latch by design.
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_R.v"

// The slave ignores the burst type and protection, and treats NONSEQ and
// SEQ alike, so only the upper transfer-type bit is read.
lint_off -rule UNUSEDSIGNAL -file "*sic_register_port.v" -match "*hburst*"
lint_off -rule UNUSEDSIGNAL -file "*sic_register_port.v" -match "*hprot*"
lint_off -rule UNUSEDSIGNAL -file "*sic_ahb_slave.v" -match "*htrans*"

// No register is wider than a coefficient part, so the upper write bits are unused.
lint_off -rule UNUSEDSIGNAL -file "*sic_register_file.v" -match "*write_data*"
