[tasks]
prove
line_unreset
hold_removed
flag_cover
cover

[options]
prove: mode prove
line_unreset: mode prove
flag_cover: mode cover
cover: mode cover
hold_removed: mode bmc
depth 6
flag_cover: depth 170
cover: depth 800
hold_removed: depth 520
multiclock on

[engines]
smtbmc yices

[script]
prove: read_slang --top stream_control stream_control.sv rake_smp_read.sv rake_tap_ctrl.sv rake_comb.sv rake_finger.sv rake_fwht.sv rake_regen.sv rake_sync.sv rake_clock_gate.sv slgcp_model.sv
line_unreset: read_slang -D LINE_UNRESET --top stream_control stream_control.sv rake_smp_read.sv rake_tap_ctrl.sv rake_comb.sv rake_finger.sv rake_fwht.sv rake_regen.sv rake_sync.sv rake_clock_gate.sv slgcp_model.sv
flag_cover: read_slang -D COVER -D FLAG_ONLY --top stream_control stream_control.sv rake_smp_read.sv rake_tap_ctrl.sv rake_comb.sv rake_finger.sv rake_fwht.sv rake_regen.sv rake_sync.sv rake_clock_gate.sv slgcp_model.sv
cover: read_slang -D COVER --top stream_control stream_control.sv rake_smp_read.sv rake_tap_ctrl.sv rake_comb.sv rake_finger.sv rake_fwht.sv rake_regen.sv rake_sync.sv rake_clock_gate.sv slgcp_model.sv
hold_removed: read_slang -D COVER -D FLAG_ONLY -D HOLD_REMOVED --top stream_control stream_control.sv rake_smp_read.sv rake_tap_ctrl.sv rake_comb.sv rake_finger.sv rake_fwht.sv rake_regen.sv rake_sync.sv rake_clock_gate.sv slgcp_model.sv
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
