source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_3_eco.odb

# FILL
# Decap cells are left out, since after routing they can break the spacing to wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# DATABASE AND VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 6_final.odb
write_def $results_dir/6_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $results_dir/6_final.v

# TIMING
# Slow corner only, from extracted parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_undated_spef $results_dir/6_final.spef

read_spef $results_dir/6_final.spef
report_stage 6_final
