[tasks]
prove
decision_unreset
cover

[options]
prove: mode prove
decision_unreset: mode prove
cover: mode cover
depth 8
cover: depth 20
multiclock on

[engines]
smtbmc yices

[script]
prove: read_slang --top rake_smp_read rake_smp_read.sv rake_fwht.sv rake_sync.sv rake_clock_gate.sv slgcp_model.sv
decision_unreset: read_slang -D DECISION_UNRESET --top rake_smp_read rake_smp_read.sv rake_fwht.sv rake_sync.sv rake_clock_gate.sv slgcp_model.sv
cover: read_slang -D COVER --top rake_smp_read rake_smp_read.sv rake_fwht.sv rake_sync.sv rake_clock_gate.sv slgcp_model.sv
prep -top rake_smp_read

[files]
rake_smp_read.sv
rake_fwht.sv
rake_sync.sv
rake_clock_gate.sv
slgcp_model.sv
