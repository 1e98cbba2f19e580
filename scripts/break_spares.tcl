read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# odb refuses to change the pins or master of a dont_touch cell or the pins of a dont_touch net,
# so each edit lifts it from the cell and its tie net first, and puts it back after.
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "$name not found" }
    lappend ::lifted $inst
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend ::lifted $net
            $net setDoNotTouch 0
        }
    }
    return $inst
}
set lifted {}

# INPUT CUT FROM ITS TIE
[[spare spare_g000_nand2_0] findITerm A] disconnect
puts "cut spare_g000_nand2_0/A"

# SPARE MOVED
set inst [spare spare_g000_inv_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 1080}] $y
$inst setPlacementStatus FIRM
puts "moved spare_g000_inv_0"

# OUTPUT LOADED
set inst [spare spare_g000_buf_0]
set net [odb::dbNet_create $block broken_load_net]
[$inst findITerm Y] connect $net
set load [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] broken_load]
[$load findITerm A] connect $net
$load setLocation {*}[$inst getLocation]
$load setPlacementStatus PLACED
puts "loaded spare_g000_buf_0/Y"

# SPARE RESIZED
[spare spare_g000_aoi21_0] swapMaster [$db findMaster AOI21x1_ASAP7_75t_L]
puts "resized spare_g000_aoi21_0"

foreach object $lifted { $object setDoNotTouch 1 }
write_db $::env(BROKEN_DB)
