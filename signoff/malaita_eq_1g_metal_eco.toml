include = ["signoff/malaita_eq_1g.limits.toml", "signoff/grade.toml"]
design = "design_1g.json"
patience = 4

# -D final=FOLDER names the ECO's final folder, and -D start=FOLDER the final folder that it started from
[vars]
flow = "build/flow_1g"
final = "build/flow_1g/metal_eco/trial_inverter_pair/final"
start = "build/flow_1g/final"
func_sdc = "constraints/malaita_eq_1g.func.sdc"

# The function may change, so logic and netlist are not kept
[frozen]
start = "$start/malaita_eq.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "a metal-only ECO: spare cells are wired in, and no cell, fill, pin or port of the start may change"
