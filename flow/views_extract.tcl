read_db $::env(VIEWS_RESULTS)/6_final.odb
set spef $::env(VIEWS_SPEF)

# EXTRACTION
# The kit's rule file holds a single process corner, so one extraction serves SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef.tmp

# write_spef only warns when there is nothing to write, as on a database without routing.
if {![file exists $spef.tmp]} {
    error "extraction wrote no SPEF"
}

# The extraction date is cleared, so that one database gives one checksum.
exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $spef.tmp

set nets [exec grep -c {^\*D_NET } $spef.tmp]
puts "SPEF: $nets nets"
file rename -force $spef.tmp $spef
