include = "signoff/vpc_slice.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/ihp-sg13g2/vpc_slice/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vpc_slice/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vpc_slice/base/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
[power]
mode = "func"
