include = ["signoff/tge_1g1.limits.toml", "signoff/tge_common.toml"]
design = "signoff/tge_1g1.json"
patience = 4

[[mode]]
name = "func"
sdc = ["flow/constraints/tge_1g1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tge_shift.sdc"]

# In func the chains are idle (scan_en held low), so the core chains keep the shader port's 364 ps.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
