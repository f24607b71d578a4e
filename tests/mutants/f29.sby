[tasks]
prove
hold_scan
enable_unreset
cover

[options]
prove: mode prove
hold_scan: mode prove
enable_unreset: mode prove
cover: mode cover
depth 12
cover: depth 20
multiclock on

[engines]
smtbmc yices

[script]
prove: read_slang --top rake_regen rake_regen.sv rake_clock_gate.sv slgcp_model.sv
hold_scan: read_slang -D HOLD_SCAN --top rake_regen rake_regen.sv rake_clock_gate.sv slgcp_model.sv
enable_unreset: read_slang -D ENABLE_UNRESET --top rake_regen rake_regen.sv rake_clock_gate.sv slgcp_model.sv
cover: read_slang -D COVER --top rake_regen rake_regen.sv rake_clock_gate.sv slgcp_model.sv
prep -top rake_regen

[files]
rake_regen.sv
rake_clock_gate.sv
slgcp_model.sv
