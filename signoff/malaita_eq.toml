include = ["signoff/malaita_eq.limits.toml", "signoff/grade.toml"]
design = "design.json"
patience = 4

# -D final=FOLDER judges another copy of the final stage
[vars]
flow = "build/flow"
final = "build/flow/final"
func_sdc = "constraints/malaita_eq.func.sdc"
