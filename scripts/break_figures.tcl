read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# RVT CELLS TO SLVT
# Spare gates and ties are dont_touch, which odb refuses to resize (ODB-0368), so they keep RVT.
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr swapped
}
puts "$swapped RVT cells swapped for their SLVT twins"

# GRAM SRAM MIRRORED
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    puts "[$inst getName] mirrored"
}

# SIGNAL WIRE ON M8
# A new net with one path on M8 above the die's middle.
set layer [[$db getTech] findLayer M8]
set net [odb::dbNet_create $block broken_high_net]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] width height
$encoder addPoint [expr {$width / 2}] [expr {$height / 2}]
$encoder addPoint [expr {$width / 2 + 2000}] [expr {$height / 2}]
$encoder end
puts "[$net getName] routed on M8"

write_db $::env(BROKEN_DB)
