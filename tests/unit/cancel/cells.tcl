yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set terms [expr {[info exists ::env(TERMS)] ? $::env(TERMS) : 16}]
set build build/cancel
set extra [expr {[info exists ::env(SYNTH_EXTRA)] ? $::env(SYNTH_EXTRA) : ""}]
set tag [expr {$extra eq "" ? $terms : "${terms}_booth"}]
set full_adders [expr {[info exists ::env(FULL_ADDERS)] ? $::env(FULL_ADDERS) : 1}]
if {!$full_adders} {
    set tag ${tag}_no_fa
}
set flat [expr {[info exists ::env(FLAT)] ? $::env(FLAT) : 0}]
if {$flat} {
    set tag ${tag}_flat
}

# LIBERTY
# abc reads one liberty file, so the combinational libraries of the slow
# corner, where the block is signed off, are merged.
file mkdir $build
set vt [expr {[info exists ::env(VT)] ? $::env(VT) : "RVT"}]
set suffix [dict get {RVT R LVT L SLVT SL} $vt]
if {$vt ne "RVT"} {
    set tag ${tag}_[string tolower $vt]
}
set merged $build/asap7_[string tolower $vt]_ss.lib
set out [open $merged w]
set first 1
foreach group {SIMPLE AO OA INVBUF} {
    set files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    set text [exec gzip -dc [lindex $files 0]]
    if {!$first} {
        set text [string range $text [string first "cell (" $text] end]
        set text [string range $text 0 [string last "\}" $text]-1]
    } else {
        set text [string range $text 0 [string last "\}" $text]-1]
    }
    puts $out $text
    set first 0
}
puts $out "\}"
close $out
set sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib

# READ
read_verilog -lib sim/ICGx1_ASAP7_75t_R.v
foreach unit {multiplier basis input_stage mac coefficient_banks output_stage array clock_gate cancel_path} {
    read_verilog rtl/sic_$unit.v
}
chparam -set TERMS $terms sic_cancel_path
hierarchy -top sic_cancel_path

# SYNTHESIS
# Units keep their hierarchy so that the count is reported per unit. A flat
# run lets abc see whole paths, as the flow does, for the timing check.
synth -top sic_cancel_path -run :fine {*}$extra -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
if {!$flat} {
    foreach unit {sic_input_stage sic_basis sic_array sic_mac sic_coefficient_banks sic_output_stage} {
        setattr -mod -set keep_hierarchy 1 *$unit*
    }
}
flatten
synth -top sic_cancel_path -run fine: {*}$extra -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
select -assert-none t:\$dlatch t:\$_DLATCH_* t:\$sr t:\$_SR_*
yosys rename -wire
opt -purge
# The flow maps full adders to the kit's cells unless told not to.
if {$full_adders} {
    extract_fa
    techmap -map $platform/yoSys/cells_adders_$suffix.v
    techmap
    opt -fast -purge
}
dfflibmap -liberty $sequential
opt
# The flow's own abc script buffers and sizes for the clock period.
set constraints $build/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_$suffix"
puts $out "set_load 3.898"
close $out
# With ABC_DELAY set, abc runs its own script, which maps for the 1000 ps
# target instead of for area.
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
if {[info exists ::env(ABC_DELAY)]} {
    set tag ${tag}_delay
    abc -D 1000 -constr $constraints -liberty $merged {*}$dont_use
} else {
    abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1000 -constr $constraints -liberty $merged {*}$dont_use
}
opt_clean -purge
tee -o $build/cells_$tag.txt stat -liberty $merged -liberty $sequential
splitnets
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $build/netlist_$tag.v
exec sed -i {s/ signed / /} $build/netlist_$tag.v
