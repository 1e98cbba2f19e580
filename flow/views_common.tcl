set platform_dir $::env(PLATFORM_DIR)

# One corner's cell views, by the release dates that read_corners uses, since the FF folder also
# holds a later SIMPLE RVT view. The SRAMs have typical views only, which serve every corner.
proc read_corner_libraries {corner} {
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt {L R SL} {
        set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_{211120,220122,220123}.lib*]]
        if {[llength $libs] != 5} {
            error "expected the five $corner ${vt}VT cell views, found [llength $libs]"
        }
        foreach lib $libs {
            read_liberty $lib
        }
    }
    foreach name $::env(MACRO_NAMES) {
        read_liberty $lib_dir/$name.lib
    }
}

# The SDC is read ahead of the parasitics, since OpenSTA keeps a load that is set later out of the
# annotated nets. An unrouted trial database has no wires to extract and takes placement estimates.
proc load_final {sdc} {
    read_db $::env(VIEWS_RESULTS)/6_final.odb
    set ::clock_tree_built 1
    read_sdc $sdc
    if {$::env(VIEWS_PARASITICS) eq "placement"} {
        source $::platform_dir/setRC.tcl
        estimate_parasitics -placement
    } else {
        read_spef $::env(VIEWS_SPEF)
    }
    report_worst_slack -max
}

proc clock_port_names {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend names [get_full_name $source] }
    }
    return $names
}

# ARCS OF A PORT
# Each arc is measured as the timing model defines it, so the same procedures read the block and
# a wrapper around its model. Setup is the data delay from the port less the capturing clock's
# latency plus the register's setup time, and hold the reverse, both the worst over the endpoints.
# Clock to output is the output's arrival after the launching clock edge at the clock port. Arrivals
# are taken from the paths, which leave out the cycle offset between two clocks, as the model does.
proc ps {seconds} {
    return [format %.2f [sta::time_sta_ui $seconds]]
}

proc keep_worst {arcs_name key value side} {
    upvar 1 $arcs_name arcs
    if {![dict exists $arcs $key] || [tcl::mathfunc::$side $value [dict get $arcs $key]] == $value} {
        dict set arcs $key $value
    }
}

proc input_arcs {port} {
    set arcs {}
    foreach edge {rise fall} {
        foreach check {setup hold} delay {max min} {
            foreach path_end [find_timing_paths -path_delay $delay -${edge}_from $port -group_path_count 100000 \
                    -endpoint_path_count 1] {
                if {[$path_end is_output_delay]} continue
                set path [$path_end path]
                set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                set clock [$path_end target_clk_delay]
                set margin [$path_end margin]
                set value [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
                keep_worst arcs [list $check $edge [sta::get_name [$path_end target_clk]]] $value max
            }
        }
    }
    return $arcs
}

proc output_arcs {port} {
    set arcs {}
    foreach edge {rise fall} {
        foreach kind {clock_to_output clock_to_output_min} delay {max min} side {max min} {
            foreach path_end [find_timing_paths -path_delay $delay -${edge}_to $port -group_path_count 100 \
                    -endpoint_path_count 100] {
                if {![$path_end is_output_delay]} continue
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$path_end path] tag] -> clock mark]} {
                    error "no launching clock in the tag of a path to [get_full_name $port]"
                }
                set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                keep_worst arcs [list $kind $edge $clock] [expr {[[$path_end path] arrival] - $launch}] $side
            }
        }
    }
    return $arcs
}

proc port_arcs {port} {
    if {[get_property $port direction] eq "input"} {
        return [input_arcs $port]
    }
    return [output_arcs $port]
}
