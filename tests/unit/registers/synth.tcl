yosys read_verilog -lib sim/ICGx1_ASAP7_75t_R.v
yosys read_verilog rtl/sic_register_port.v rtl/sic_ahb_slave.v rtl/sic_bridge_fabric.v rtl/sic_bridge_core.v
yosys read_verilog rtl/sic_register_file.v rtl/sic_sync.v rtl/sic_clock_gate.v
yosys chparam -set TERMS $::env(TERMS) sic_register_port
yosys synth -top sic_register_port -flatten
yosys select -assert-none t:\$dlatch t:\$_DLATCH_* t:\$sr t:\$_SR_*
yosys tee -o build/registers/synth_stat_$::env(TERMS).txt stat

# ASAP7 MAPPING
# The cell count to hold against the plan comes from the kit's RVT cells at
# the slow corner, read from the installed platform.
set libraries {}
foreach group {SIMPLE INVBUF AO OA} {
    lappend libraries build/registers/lib/$group.lib
}
yosys dfflegalize -cell \$_DFF_P_ 01
yosys dfflibmap -liberty build/registers/lib/SEQ.lib -dont_use DFFHQx4*
yosys abc -D 1000 {*}[concat {*}[lmap library $libraries {list -liberty $library}]]
yosys opt_clean
yosys tee -o build/registers/cells_$::env(TERMS).txt stat {*}[concat {*}[lmap library [concat $libraries build/registers/lib/SEQ.lib] {list -liberty $library}]]
