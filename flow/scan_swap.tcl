source flow/common.tcl
load_stage 2_4_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Reset synchronizers stay plain: scan would let shift data reach the reset of a whole domain.
set reset_syncs [module_paths sic_reset_sync]

# SWAP
# SDFH has the D, CLK and QN pins of DFFHQN, so each flop is rebuilt under its own name with
# the same nets, SE on scan_en and SI open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} continue
    set name [$inst getName]
    if {[under_any $name $reset_syncs]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# UNSWAPPABLE FLOPS
# Any other register type has no scan twin here and would be left off every chain.
set other {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_flop $inst] && ![string match SDF* $master] && ![under_any [$inst getName] $reset_syncs]} {
        lappend other "[$inst getName] $master"
    }
}

set report [open $reports_dir/2_5_scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "reset_synchronizer_flops [llength $kept]"
foreach name $kept { puts $report "  $name" }
puts $report "other_flops [llength $other]"
foreach line $other { puts $report "  $line" }
close $report
puts "swapped $swapped flops, kept [llength $kept] reset synchronizer flops, [llength $other] others"
if {[llength $other]} {
    error "flops without a scan twin: [lrange $other 0 9]"
}

save_stage 2_5_scan_swap.odb
