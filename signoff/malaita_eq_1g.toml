include = ["signoff/malaita_eq_1g.limits.toml", "signoff/grade.toml"]
design = "design_1g.json"
patience = 4

# -D final=FOLDER judges another copy of the final stage
[vars]
flow = "build/flow_1g"
final = "build/flow_1g/final"
func_sdc = "constraints/malaita_eq_1g.func.sdc"
