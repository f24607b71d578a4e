include = "signoff/milonga_rake.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/milonga_rake/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/milonga_rake/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/milonga_rake/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# shift mode: the functional budgets again, and the scan ports' own
[[timing.port]]
name = ["smp_valid", "smp_data*"]
modes = ["shift"]
input_ns = [2.0, 20.0]

[[timing.port]]
name = ["seed_valid", "seed_addr*", "seed_data*"]
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["dec_valid", "dec_data*", "dec_quality*"]
modes = ["shift"]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update", "ring_out"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]
