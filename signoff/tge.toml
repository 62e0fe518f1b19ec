include = ["signoff/tge.limits.toml", "signoff/tge_common.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["flow/constraints/tge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tge_shift.sdc"]

# In func the chains are idle (scan_en held low), so the core chains keep the shader port's 400 ps.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

