read_verilog -lib sim/ICGx1_ASAP7_75t_R.v sim/fakeram7_256x32.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v
read_verilog rtl/sic_refit.v rtl/sic_capture.v rtl/sic_term_generator.v rtl/sic_gram.v rtl/sic_lane.v rtl/sic_lane_select.v
read_verilog rtl/sic_clock_gate.v rtl/sic_sram_256x32.v rtl/sic_sram_256x128.v rtl/sic_regfile_128x64.v
read_verilog rtl/sic_solver.v rtl/sic_solver_norm.v rtl/sic_solver_round.v
chparam -set TERMS 16 sic_refit
synth -top sic_refit
check -assert
select -assert-none t:$dlatch t:$_DLATCH_* t:$sr t:$_SR_*
tee -o build/refit/synth_stat.txt stat
