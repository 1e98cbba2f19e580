read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# GRAM SRAM TURNED
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
}

# CHAIN 3 CUT AT ITS INPUT
foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect }
}

write_db $::env(BROKEN_DB)
