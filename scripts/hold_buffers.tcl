source flow/common.tcl
read_db $::env(HOLD_DB)

# Hold buffers by the class of the pin at the end of their chain: scan data inputs, SRAM inputs
# and functional data inputs.
proc report_hold_buffers {} {
    set counts [dict create scan 0 sram 0 functional 0 other 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set class other
        set net [[$inst getFirstOutput] getNet]
        set visited 0
        while {$net ne "NULL" && [incr visited] < 100} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set load [$iterm getInst]
                if {[string match hold* [$load getName]]} {
                    set next [[$load getFirstOutput] getNet]
                } elseif {[[$load getMaster] isBlock]} {
                    set class sram
                } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                    set class scan
                } elseif {$class eq "other"} {
                    set class functional
                }
            }
            set net $next
        }
        dict incr counts $class
    }
    puts "hold buffers: $counts"
}

report_hold_buffers
