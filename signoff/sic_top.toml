include = "signoff/sic_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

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
