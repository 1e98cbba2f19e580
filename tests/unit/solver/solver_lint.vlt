`verilator_config

// Bits 127:96 of a Gram word are written as zero, and a vector word uses bits 47:0.
lint_off -rule UNUSEDSIGNAL -file "*rtl/sic_solver.v" -match "*'gram_read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sic_solver.v" -match "*'cg_read_data'*"

// After the block shift a Gram part fits 24 bits, so the upper shifter outputs are not read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/sic_solver.v" -match "*'gram_low'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sic_solver.v" -match "*'gram_high'*"

// K(K-1) is even, and the rounding bits of rhu(x, 5) are dropped by the shift.
lint_off -rule UNUSEDSIGNAL -file "*rtl/sic_solver.v" -match "*'triangle_product'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sic_solver.v" -match "*'x_re_rounded'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sic_solver.v" -match "*'x_im_rounded'*"

// The half bit of the rounded sum, and the bits that the normalizing shifts drop.
lint_off -rule UNUSEDSIGNAL -file "*rtl/sic_solver_round.v" -match "*'total'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sic_solver_norm.v" -match "*'coarse'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sic_solver_norm.v" -match "*'fine'*"

// The clock gate's behavioural model holds its enable in a latch, as the cell does.
lint_off -rule LATCH -file "*sim/ICGx1_ASAP7_75t_R.v"
