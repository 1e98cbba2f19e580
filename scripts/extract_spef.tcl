read_db $::env(SPEF_DB)

# EXTRACTION
# The kit's rule file holds one process corner, which serves TT.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_FILE)

# write_spef only warns when it has nothing to write.
if {![file exists $::env(SPEF_FILE)]} {
    puts "SPEF: none written"
    exit 1
}
# The extraction date is cleared, so that one database gives one checksum.
exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $::env(SPEF_FILE)
puts "SPEF: [exec grep -c {^\*D_NET } $::env(SPEF_FILE)] nets extracted from $::env(SPEF_DB)"
