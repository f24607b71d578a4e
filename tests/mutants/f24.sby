[tasks]
prove

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top stream_control stream_control.sv rake_smp_read.sv rake_tap_ctrl.sv rake_comb.sv rake_finger.sv rake_fwht.sv rake_regen.sv rake_sync.sv rake_clock_gate.sv slgcp_model.sv
read_verilog -formal clock_toggle.v
prep -flatten -top clock_toggle
setundef -undriven -anyseq
setattr -unset keep
cutpoint w:u_model.u_smp_read.chip_count w:u_model.u_smp_read.context_symbol w:u_model.u_smp_read.symbol w:u_model.u_smp_read.maximum_delay w:u_model.u_tap_ctrl.pin_data w:u_model.u_tap_ctrl.pin_valid
opt_clean -purge

[files]
clock_toggle.v
stream_control.sv
rake_smp_read.sv
rake_tap_ctrl.sv
rake_comb.sv
rake_finger.sv
rake_fwht.sv
rake_regen.sv
rake_sync.sv
rake_clock_gate.sv
slgcp_model.sv
