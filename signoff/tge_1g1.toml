include = ["signoff/tge_1g1.limits.toml", "signoff/tge_common.toml"]
design = "signoff/tge_1g1.json"
patience = 4

[[mode]]
name = "func"
sdc = ["flow/constraints/tge_1g1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tge_shift.sdc"]
