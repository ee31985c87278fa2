include = ["signoff/malaita_eq_compact.limits.toml", "signoff/grade.toml"]
design = "design.json"
patience = 4

# The run starts in the ECO root build/eco1/root, whose 900 MHz synthesis of the patched RTL is files.synth, and the
# derivative's layout lies two folders up. -D final=FOLDER names another.
[vars]
flow = "build/flow"
final = "../../flow_compact/final"
func_sdc = "constraints/malaita_eq.func.sdc"

[[allow]]
what = "constant_output"
names = ["dout_llr[1]"]
reason = "from ECO 1 the port carries sign and magnitude, and the magnitude 4r+3 is odd and at least 3, so its bits 1 and 0 are always 1"

# FAULTS
# ECO 1's faults, each reversing one fix of the patched RTL, which the bench must catch
[[fault]]
patch = "eco/faults/eco1_llr_twos_complement.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/eco1_unknown_command_closes.patch"
fails = "bench"
