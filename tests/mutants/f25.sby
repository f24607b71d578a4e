[tasks]
prove
free_scan
write_unreset
cover

[options]
prove: mode prove
free_scan: mode prove
write_unreset: mode prove
cover: mode cover
depth 8
cover: depth 16
multiclock on

[engines]
smtbmc yices

[script]
prove: read_slang --top rake_tracker rake_tracker.sv rake_clock_gate.sv slgcp_model.sv
free_scan: read_slang -D FREE_SCAN --top rake_tracker rake_tracker.sv rake_clock_gate.sv slgcp_model.sv
write_unreset: read_slang -D WRITE_UNRESET --top rake_tracker rake_tracker.sv rake_clock_gate.sv slgcp_model.sv
cover: read_slang -D COVER --top rake_tracker rake_tracker.sv rake_clock_gate.sv slgcp_model.sv
prep -top rake_tracker

[files]
rake_tracker.sv
rake_clock_gate.sv
slgcp_model.sv
