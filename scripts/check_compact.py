import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# Allowed differences and their reasons
ALLOWED = {
    "FLOW_DIE_WIDTH": "the outline of the 150 x 150 um slot",
    "FLOW_DIE_HEIGHT": "the outline of the 150 x 150 um slot",
    "FLOW_NETLIST": "ECO 1's patched source, synthesized in the ECO root",
    "FLOW_GPLACE_SCRIPT": "global placement leaves scan_en alone",
    "FLOW_PLACE_SCRIPT": "the placement stage builds the scan_en tree",
    "FLOW_PLACE_INPUTS": "the scripts of the scan_en stage",
    "FLOW_PLACE_SETTINGS": "the scan_en limits in the placement signature",
    "FLOW_SCAN_ENABLE_*": "a limit of the scan_en tree",
    "FLOW_CTS_SCRIPT": "the outline's survivor-bank branches span the macros, so leaf buffers move to their loads",
    "FLOW_CTS_INPUTS": "the released clock tree stage, which the derivative's script runs",
    "FLOW_CTS_SETTINGS": "the leaf-buffer reach in the clock tree signature",
    "FLOW_CTS_LEAF_REACH": "how far a leaf buffer may lie from its loads' centre",
}
VARS_ALLOWED = {"flow": "the build that holds the netlist", "final": "the derivative's layout",
                "start": "where the run starts"}
BASE_LIMITS = "signoff/malaita_eq.limits.toml"


def flow_settings(arguments):
    # A make that runs this script passes on its command line in MAKEFLAGS and exports its settings, which would
    # reach both runs, and a setting made with ?= would take the outer make's value
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL") and not key.startswith("FLOW_")}
    command = ["make", "-s", "--no-print-directory", "flow-settings", *arguments]
    run = subprocess.run(command, capture_output=True, text=True, env=environment)
    lines = run.stdout.splitlines()
    settings = dict(line.split("=", 1) for line in lines if re.match(r"FLOW_\w+=", line))
    if run.returncode or len(settings) != len(lines) or not settings.get("FLOW_BUILD"):
        print(f"FAIL {' '.join(command)} gave exit status {run.returncode}, {len(lines)} lines and {len(settings)} "
              f"settings\n{run.stderr.strip()}\ncheck_compact: FAIL, the flow settings can't be read")
        sys.exit(1)
    return settings


def repeat_lists(base, derivative):
    # The repeat check follows the netlist and the placement scripts, so its lists are derived from the grade's
    scripts = {base[name]: derivative[name] for name in ("FLOW_GPLACE_SCRIPT", "FLOW_PLACE_SCRIPT", "FLOW_CTS_SCRIPT")}
    stages = []
    for stage, previous, script in (entry.split(":") for entry in base["FLOW_REPEAT_STAGES"].split()):
        if not (stage == "synth" and derivative["FLOW_NETLIST"]):
            stages.append(f"{stage}:{previous}:{scripts.get(script, script)}")
    return {"FLOW_REPEAT_STAGES": stages, "FLOW_REPEAT_TARGETS": ["repeat-" + entry.split(":")[0] for entry in stages]}


def in_build(value, folder):
    return re.sub(rf"(?<![\w./-]){re.escape(folder)}(?![\w.-])", "$(FLOW_BUILD)", value)


def shown(value):
    text = "unset" if value is None else repr(value)
    return text if len(text) < 60 else text[:56] + " ..."


# Values are compared with each level's build folder as $(FLOW_BUILD), but FLOW_BASE_* name the 900 MHz grade's own
# files at every level
def compare_settings(base, derivative, allowed, failures):
    derived = repeat_lists(base, derivative)
    carried = 0
    for name in sorted(set(base) | set(derivative)):
        left, right = base.get(name), derivative.get(name)
        if not (name.startswith("FLOW_BASE_") or None in (left, right)):
            left, right = in_build(left, base["FLOW_BUILD"]), in_build(right, derivative["FLOW_BUILD"])
        reason = next((text for pattern, text in ALLOWED.items() if fnmatch.fnmatchcase(name, pattern)), None)
        if left == right:
            carried += base.get(name) != derivative.get(name)
        elif reason:
            allowed.append(f"{name} {shown(right)} against {shown(left)}: {reason}")
        elif name in derived and right and right.split() == derived[name]:
            allowed.append(f"{name}: follows FLOW_NETLIST and the stage scripts")
        else:
            failures.append(f"{name} is {shown(right)} against {shown(left)}")

    if derivative["FLOW_BUILD"] == base["FLOW_BUILD"]:
        failures.append(f"FLOW_BUILD {derivative['FLOW_BUILD']} is the 900 MHz grade's build folder")
    for name in ("FLOW_SDC", "FLOW_SHIFT_SDC"):
        if derivative.get(name) != base.get(name) or not Path(base.get(name, "")).is_file():
            failures.append(f"{name} {derivative.get(name)} is not the 900 MHz grade's file {base.get(name)}")
    return carried


def load(path, failures):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except FileNotFoundError:
        failures.append(f"{path} is missing")
    except (OSError, tomllib.TOMLDecodeError) as error:
        failures.append(f"{path} can't be read: {error}")


def compare_limits(base, derivative, allowed, failures):
    area = [[goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
            for limits in (base, derivative)]
    if [len(goals) for goals in area] != [1, 1]:
        failures.append(f"the limits files hold {' and '.join(str(len(goals)) for goals in area)} die_area_um2 goals")
        return
    for limits, goals in zip((base, derivative), area):
        limits["goal"].remove(goals[0])
    before, after = area[0][0], area[1][0]
    if {**before, "max": 0} != {**after, "max": 0}:
        failures.append(f"the die_area_um2 goal {after} differs from {before} beyond its maximum")
    elif before != after:
        allowed.append(f"die_area_um2 max {after.get('max')} against {before.get('max')}: the 150 x 150 um slot")
    failures.extend(f"the limits files differ in {key!r}" for key in sorted(set(base) | set(derivative))
                    if base.get(key) != derivative.get(key))


def compare_configs(base, derivative, eco, limits, allowed, failures):
    include = [[files] if isinstance(files, str) else files
               for files in (base.pop("include", []), derivative.pop("include", []))]
    if [limits[1] if entry == limits[0] else entry for entry in include[0]] != include[1]:
        failures.append(f"the configuration includes {include[1]} against {include[0]}")
    elif limits[0] != limits[1]:
        allowed.append(f"include {limits[1]} in place of {limits[0]}: the derivative's locked limits")

    base_vars, derivative_vars = base.pop("vars", {}), derivative.pop("vars", {})
    for name in sorted(set(base_vars) | set(derivative_vars)):
        left, right = base_vars.get(name), derivative_vars.get(name)
        line = f"[vars] {name} {shown(right)} against {shown(left)}"
        if left != right and name in VARS_ALLOWED:
            allowed.append(f"{line}: {VARS_ALLOWED[name]}")
        elif left != right:
            failures.append(line)

    allowances = derivative.pop("allow", [])
    constant = [entry for entry in allowances
                if entry.get("what") == "constant_output" and entry.get("names") == ["dout_llr[1]"]]
    if [entry for entry in allowances if entry not in constant] != base.pop("allow", []):
        failures.append("the configuration's [[allow]] list differs beyond the constant output dout_llr[1]")
    elif constant:
        allowed.append("[[allow]] constant_output dout_llr[1]: ECO 1's sign and magnitude hold bits 1 and 0 at 1")

    faults = derivative.pop("fault", [])
    if base.pop("fault", []) or faults != eco.get("fault"):
        failures.append("the configuration's [[fault]] list is not ECO 1's")
    else:
        allowed.append(f"[[fault]] list of {len(faults)}: ECO 1's faults")
    failures.extend(f"the configurations differ in {key!r}" for key in sorted(set(base) | set(derivative))
                    if base.get(key) != derivative.get(key))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/malaita_eq_compact.toml")
    parser.add_argument("--limits", default="signoff/malaita_eq_compact.limits.toml")
    parser.add_argument("overrides", nargs="*", help="make variables for the derivative's run alone")
    args = parser.parse_args()
    os.chdir(Path(__file__).resolve().parent.parent)
    allowed = []
    failures = []

    # Flow settings
    base = flow_settings(["GRADE=", "DERIVATIVE="])
    derivative = flow_settings(["GRADE=", *args.overrides, "DERIVATIVE=compact"])
    carried = compare_settings(base, derivative, allowed, failures)

    # Locked limits and sign-off configuration
    paths = (BASE_LIMITS, args.limits, "signoff/malaita_eq.toml", args.config, "signoff/malaita_eq_eco1.toml")
    tables = [load(path, failures) for path in paths]
    if None not in tables[:2]:
        compare_limits(tables[0], tables[1], allowed, failures)
    if None not in tables[2:]:
        compare_configs(*tables[2:], (BASE_LIMITS, args.limits), allowed, failures)

    # Report
    for line in allowed:
        print(f"allowed {line}")
    for line in failures:
        print(f"FAIL {line}")
    print(f"check_compact: {'FAIL' if failures else 'PASS'}, {len(failures)} not allowed, {len(allowed)} allowed, "
          f"{carried} of {len(derivative)} flow settings differ in the build folder alone")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
