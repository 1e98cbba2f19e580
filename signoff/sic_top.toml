include = "signoff/sic_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# BENCH RUNS BEYOND TWELVE
# Sign-off takes at most twelve runs from design.json, so the six later runs of tb/runs.mk come in
# as a second bench of the same top. Coverage and mutants run them. Gate-level simulation and a
# release run do not.
[[extra_bench]]
top = "sic_tb"
files = ["sim/ICGx1_ASAP7_75t_R.v", "sim/ICGx5_ASAP7_75t_R.v", "sim/fakeram7_256x32.v", "sim/fakeram_256x128.v",
         "sim/fakeregfile_128x64.v", "tb/sic_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=bank_settling +seed=9", "+test=continuous_gap +seed=10", "+test=start_settling +seed=11",
            "+test=zero_iterations +seed=12", "+test=start_on_swap +seed=13", "+test=start_after_settling +seed=14"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sic_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the 16 chains are stitched by location after global placement"

# SHIFT-MODE PORT BUDGETS
# The locked budgets are for func. In shift the functional ports keep the
# same budgets, and the scan ports get 3.0 ns of the 10 ns shift period.
[[timing.port]]
name = ["tx_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cancel_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rx_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["dl_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["dl_out_*"]
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["h*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# In func the scan ports carry no data but stay timed, at 30% of their
# chain's clock period (0.3 ns core, 1.2 ns for the fabric chain).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_bridge_fabric.request_q"]
to = ["u_registers.u_bridge_core.u_sync_request.meta_q"]
reason = "bridge request, a four-phase level from fabric_clk into core_clk that stays high until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_bridge_core.acknowledge"]
to = ["u_registers.u_bridge_fabric.u_sync_acknowledge.meta_q"]
reason = "bridge acknowledge, a four-phase level from core_clk into fabric_clk that stays high until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_register_file.irq_level"]
to = ["u_registers.u_bridge_fabric.u_sync_irq.meta_q"]
reason = "interrupt level from the core register file, synchronized on the ungated fabric_clk branch ahead of the irq flop"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_slave.request_address", "u_registers.u_slave.request_write", "u_registers.u_slave.request_data"]
to = ["u_registers.u_bridge_core.access_address", "u_registers.u_bridge_core.access_write", "u_registers.u_bridge_core.access_data"]
reason = "request payload, held stable by the slave from before the request rises until the acknowledge is seen, and taken on the core edge that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_bridge_core.response_data", "u_registers.u_bridge_core.response_error"]
to = ["u_registers.u_slave.read_data_q", "u_registers.u_slave.error_first_q"]
reason = "response payload, registered in the core a cycle before the acknowledge rises and held until the next access, and taken only while the synchronized acknowledge completes the transfer"

# Both resets are synchronized in assertion and release by two ungated flops in each domain that
# they reach. Those flops stay off the scan chains, so shift has an entry of its own.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_fabric_sync.meta_q"]
modes = ["func"]
reason = "core reset pin, into the core synchronizer and its fabric copy"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.meta_q", "u_fabric_reset_core_sync.meta_q"]
modes = ["func"]
reason = "fabric reset pin, into the fabric synchronizer and its core copy"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers have no scan mux or bypass, so in shift both reset pins still reach only their two-flop chains"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "NONSEQ and SEQ are handled alike, and hburst and hprot are ignored by the register slave"

# POWER
# Full load is the workload run's window of continuous refit at 16 terms, which the bench marks
# with the figures power_from_ns and power_to_ns.
# The drop is measured from the M9 supply pins, where the SoC grid connects, so no feed points are
# given. The 3% a rail is the budget inside the block.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# HAND-OFF VIEWS
# Committed by make views-update, built by make views from the final database. The SDCs are named
# one by one, since the build folder also holds the derived sic_top.model.sdc and sic_top.check.sdc.
[[rebuilt]]
committed = "views/sic_top.lef"
built = "build/flow/views/sic_top.lef"

[[rebuilt]]
committed = "views/sic_top_*.lib"
built = "build/flow/views/sic_top_*.lib"

[[rebuilt]]
committed = "views/sic_top.func.sdc"
built = "build/flow/views/sic_top.func.sdc"

[[rebuilt]]
committed = "views/sic_top.shift.sdc"
built = "build/flow/views/sic_top.shift.sdc"
