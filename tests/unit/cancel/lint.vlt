`verilator_config

// The clock gate model is a latch by design.
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_R.v"

// Rounding at bit 15 drops the low bits of these sums by definition.
lint_off -rule UNUSEDSIGNAL -file "*sic_basis.v" -match "*power_sum*"
lint_off -rule UNUSEDSIGNAL -file "*sic_basis.v" -match "*'sum'*"
