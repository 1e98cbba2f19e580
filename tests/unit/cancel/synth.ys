read_verilog -lib sim/ICGx1_ASAP7_75t_R.v
read_verilog rtl/sic_multiplier.v rtl/sic_basis.v rtl/sic_input_stage.v
read_verilog rtl/sic_mac.v rtl/sic_coefficient_banks.v rtl/sic_output_stage.v rtl/sic_array.v
read_verilog rtl/sic_clock_gate.v rtl/sic_cancel_path.v
chparam -set TERMS 16 sic_cancel_path
synth -top sic_cancel_path
select -assert-none t:$dlatch t:$_DLATCH_* t:$sr t:$_SR_*
tee -o build/cancel/synth_stat.txt stat
