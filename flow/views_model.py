import argparse
import re
import sys

CONSTRAINTS = {"setup": "setup_rising", "hold": "hold_rising"}
SUPPLIES = ("VDD", "VSS")


def fail(message):
    sys.exit(f"views_model: {message}")


def read_arcs(path):
    settings, inputs, outputs = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind in ("area",):
                settings[kind] = float(fields[1])
            elif kind == "clock":
                settings[kind] = fields[1:]
            elif kind in ("clock_slews", "data_slews", "loads"):
                settings[kind] = [float(value) for value in fields[1:]]
            elif kind == "input" and len(fields) == 7:
                port, edge, row, column = fields[1], fields[2], int(fields[3]), int(fields[4])
                for bound, value in zip(("setup", "hold"), fields[5:7]):
                    inputs.setdefault(port, {}).setdefault((bound, edge), {})[row, column] = value
            elif kind == "output" and len(fields) == 9:
                port, edge, row, column = fields[1], fields[2], int(fields[3]), int(fields[4])
                for name, value in zip(("delay_max", "delay_min", "slew_max", "slew_min"), fields[5:9]):
                    outputs.setdefault(port, {}).setdefault((name, edge), {})[row, column] = value
            else:
                fail(f"{path}: line not understood: {line.strip()}")
    for key in ("area", "clock", "clock_slews", "data_slews", "loads"):
        if key not in settings:
            fail(f"{path} gives no {key}")
    return settings, inputs, outputs


def read_outline(path, top):
    with open(path) as handle:
        text = handle.read()
    nominal = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"\b{key}\s*:\s*([-0-9.]+)\s*;", text)
        if not match:
            fail(f"{path} has no {key}")
        nominal[key] = match.group(1)
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    if not cell:
        fail(f"{path} has no cell {top}")
    body = text[cell.end():]
    pins = {}
    # A pin's own attributes come before its first timing group or the next pin
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
        head = re.split(r"\b(?:timing|pin|pg_pin|bus)\s*\(", body[match.end():], maxsplit=1)[0]
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", head)
        capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.]+)\s*;", head)
        if not direction or not capacitance:
            fail(f"{path}: pin {match.group(1)} has no direction or capacitance")
        pins[match.group(1)] = (direction.group(1), float(capacitance.group(1)))
    for supply in SUPPLIES:
        if supply not in pins:
            fail(f"{path} has no supply pin {supply}")
        del pins[supply]
    buses = {}
    for name, msb, lsb in re.findall(
            r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)\s*;', text, re.S):
        buses[name] = (int(msb), int(lsb))
    tree = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{{\s*values\(\"([-0-9.]+)\"\);"
                          rf"\s*\}}\s*cell_fall\(scalar\)\s*\{{\s*values\(\"([-0-9.]+)\"\);", body)
        if not match:
            fail(f"{path} has no {kind} clock tree path")
        tree[kind] = (float(match.group(1)), float(match.group(2)))
    return nominal, pins, buses, tree


# The guard band moves every arc the pessimistic way, to cover reading a table between its points
def table(points, rows, columns, what, guard):
    values = []
    for row in range(rows):
        line = []
        for column in range(columns):
            if (row, column) not in points:
                fail(f"{what} has no value at table point ({row}, {column})")
            line.append(float(points[row, column]) + guard)
        values.append(line)
    return values


def arc_tables(arcs, names, rows, columns, port, guards):
    """The port's tables of each (name, edge) with its guard band, or None where no point has a path; a partial table
    stops."""
    tables = {}
    for name in names:
        for edge in ("rise", "fall"):
            points = arcs.get((name, edge), {})
            timed = {point: value for point, value in points.items() if value != "none"}
            if not timed:
                tables[name, edge] = None
            elif len(timed) != len(points):
                fail(f"{port} {name} {edge} is timed at some table points and not at others")
            else:
                tables[name, edge] = table(timed, rows, columns, f"{port} {name} {edge}", guards[name])
    present = [value is not None for value in tables.values()]
    if any(present) and not all(present):
        fail(f"{port} has arcs for some edges or checks and not for others")
    return tables if all(present) else None


def format_table(kind, template, values, indent):
    pad = " " * indent
    rows = ", \\\n".join(f'{pad}    "{", ".join(f"{value:.3f}" for value in row)}"' for row in values)
    return f"{pad}{kind}({template}) {{\n{pad}  values ( \\\n{rows} );\n{pad}}}\n"


# Pin limits stop at the largest slew or load that the arcs were measured at, so a top level never reads a table
# beyond its last point without a limit violation
def pin_group(name, direction, capacitance, limit, timing, clock, indent):
    pad = " " * indent
    text = f'{pad}pin ("{name}") {{\n{pad}  direction : {direction};\n{pad}  capacitance : {capacitance:.4f};\n'
    text += f"{pad}  {'max_transition' if direction == 'input' else 'max_capacitance'} : {limit:g};\n"
    text += f"{pad}  related_power_pin : VDD;\n{pad}  related_ground_pin : VSS;\n"
    if clock:
        text += f"{pad}  clock : true;\n"
    text += timing
    return text + f"{pad}}}\n"


def constraint_timing(tables, clock, indent):
    pad = " " * indent
    text = ""
    for bound, timing_type in CONSTRAINTS.items():
        text += f'{pad}timing () {{\n{pad}  related_pin : "{clock}";\n{pad}  timing_type : {timing_type};\n'
        for edge in ("rise", "fall"):
            text += format_table(f"{edge}_constraint", "constraint_template", tables[bound, edge], indent + 2)
        text += f"{pad}}}\n"
    return text


def delay_timing(tables, bound, clock, indent):
    pad = " " * indent
    text = f'{pad}timing () {{\n{pad}  related_pin : "{clock}";\n{pad}  timing_type : rising_edge;\n'
    for edge in ("rise", "fall"):
        text += format_table(f"cell_{edge}", "delay_template", tables[f"delay_{bound}", edge], indent + 2)
        text += format_table(f"{edge}_transition", "delay_template", tables[f"slew_{bound}", edge], indent + 2)
    return text + f"{pad}}}\n"


def tree_timing(tree, indent):
    pad = " " * indent
    text = ""
    for kind in ("min", "max"):
        rise, fall = tree[kind]
        text += (f"{pad}timing () {{\n{pad}  timing_type : {kind}_clock_tree_path;\n{pad}  timing_sense : positive_unate;\n"
                 f'{pad}  cell_rise (scalar) {{\n{pad}    values ("{rise:.3f}");\n{pad}  }}\n'
                 f'{pad}  cell_fall (scalar) {{\n{pad}    values ("{fall:.3f}");\n{pad}  }}\n{pad}}}\n')
    return text


def write_model(args, bound, settings, nominal, pins, buses, tree, inputs, outputs):
    # The func models keep the names they were released with, and a model of another mode carries the mode
    mode = "" if args.mode == "func" else f"_{args.mode}"
    name = f"{args.library}{mode}_{args.corner}_{bound}"
    stem = f"{args.top}{mode}_{args.corner}"
    clock = settings["clock"]
    if len(clock) != 1 or clock[0] not in pins:
        fail(f"the clock {clock} is not one pin of the outline model")
    clock = clock[0]
    rows, columns = len(settings["clock_slews"]), len(settings["loads"])
    if len(settings["data_slews"]) != columns:
        fail("data slews and loads must have the same number of points")
    check = "max (setup) analysis: late arcs" if bound == "max" else "min (hold) analysis: early arcs"
    scope = "" if args.mode == "func" else f"in the {args.mode} mode "
    text = [f"/* Timing model of {args.top}, grade {args.library}, {scope}at {args.corner} for {check}. Generated by\n"
            f"   flow/views_model.py from "
            f"flat timing of the routed block with its OCV derates; read it with {stem}_"
            f"{'min' if bound == 'max' else 'max'}.lib for the other analysis. Constraints and delays count from\n"
            f"   the clock port: time the block with a propagated clock. Every arc carries a guard band of {args.guard:g} ps. */\n"]
    text.append(f"library ({name}) {{\n")
    text.append('  delay_model : table_lookup;\n  time_unit : "1ps";\n  capacitive_load_unit (1, fF);\n'
                '  voltage_unit : "1V";\n  current_unit : "1mA";\n  pulling_resistance_unit : "1kohm";\n'
                '  leakage_power_unit : "1pW";\n')
    for kind in ("input_threshold_pct", "output_threshold_pct"):
        text.append(f"  {kind}_rise : 50;\n  {kind}_fall : 50;\n")
    text.append("  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;\n"
                "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;\n"
                "  slew_derate_from_library : 1.0;\n")
    for key, value in nominal.items():
        text.append(f"  {key} : {value};\n")
    text.append(f"  voltage_map (VDD, {nominal['nom_voltage']});\n  voltage_map (VSS, 0);\n")
    clock_index = ", ".join(f"{value:g}" for value in settings["clock_slews"])
    text.append(f"  lu_table_template (constraint_template) {{\n    variable_1 : related_pin_transition;\n"
                f"    variable_2 : constrained_pin_transition;\n    index_1 (\"{clock_index}\");\n"
                f"    index_2 (\"{', '.join(f'{value:g}' for value in settings['data_slews'])}\");\n  }}\n")
    text.append(f"  lu_table_template (delay_template) {{\n    variable_1 : input_net_transition;\n"
                f"    variable_2 : total_output_net_capacitance;\n    index_1 (\"{clock_index}\");\n"
                f"    index_2 (\"{', '.join(f'{value:g}' for value in settings['loads'])}\");\n  }}\n")
    for bus, (msb, lsb) in sorted(buses.items()):
        text.append(f"  type ({bus}) {{\n    base_type : array;\n    data_type : bit;\n"
                    f"    bit_width : {abs(msb - lsb) + 1};\n    bit_from : {msb};\n    bit_to : {lsb};\n  }}\n")
    text.append(f"  cell ({args.top}) {{\n    area : {settings['area']:.3f};\n    is_macro_cell : true;\n"
                f"    dont_touch : true;\n    dont_use : true;\n")
    text.append("    pg_pin (VDD) {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }\n"
                "    pg_pin (VSS) {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }\n")

    timed = 0

    def port_text(port, indent):
        nonlocal timed
        direction, capacitance = pins[port]
        timing = ""
        if port == clock:
            timing = tree_timing(tree, indent + 2)
        elif direction == "input":
            if port not in inputs:
                fail(f"input {port} has no measured arcs")
            tables = arc_tables(inputs[port], CONSTRAINTS, rows, columns, port, {"setup": args.guard, "hold": args.guard})
            if tables:
                timing = constraint_timing(tables, clock, indent + 2)
                timed += 1
        elif direction == "output":
            if port not in outputs:
                fail(f"output {port} has no measured arcs")
            # A constant output has slews but no delay, and gets no arc
            tables = arc_tables(outputs[port], ("delay_max", "delay_min"), rows, columns, port,
                                {"delay_max": args.guard, "delay_min": -args.guard})
            if tables:
                tables.update(arc_tables(outputs[port], ("slew_max", "slew_min"), rows, columns, port,
                                         {"slew_max": 0.0, "slew_min": 0.0}) or fail(
                    f"output {port} has delays but no slews"))
                timing = delay_timing(tables, bound, clock, indent + 2)
                timed += 1
        else:
            fail(f"{port} has direction {direction}")
        if port == clock:
            limit = max(settings["clock_slews"])
        else:
            limit = max(settings["data_slews"] if direction == "input" else settings["loads"])
        return pin_group(port, direction, capacitance, limit, timing, port == clock, indent)

    members = {}
    for port in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            if match.group(1) not in buses:
                fail(f"{port} belongs to no bus type")
            members.setdefault(match.group(1), []).append(port)
    for port in sorted(pins):
        if "[" not in port:
            text.append(port_text(port, 4))
    for bus, ports in sorted(members.items()):
        msb, lsb = buses[bus]
        if len(ports) != abs(msb - lsb) + 1:
            fail(f"bus {bus} has {len(ports)} pins for {abs(msb - lsb) + 1} bits")
        directions = {pins[port][0] for port in ports}
        if len(directions) != 1:
            fail(f"bus {bus} mixes directions {directions}")
        text.append(f"    bus ({bus}) {{\n      bus_type : {bus};\n      direction : {directions.pop()};\n")
        for port in sorted(ports, key=lambda port: -int(port.split("[")[1][:-1])):
            text.append(port_text(port, 6))
        text.append("    }\n")
    text.append("  }\n}\n")
    path = f"{args.out}/{stem}_{bound}.lib"
    with open(path, "w") as handle:
        handle.write("".join(text))
    print(f"views_model: {path}: {len(pins)} pins, {timed} with arcs, area {settings['area']:.3f} um2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True, choices=("func", "shift"), help="constraint mode that the arcs were measured in")
    parser.add_argument("--library", required=True, help="name of the speed grade, which the library names carry")
    parser.add_argument("--out", required=True)
    parser.add_argument("--guard", type=float, required=True, help="guard band in ps")
    args = parser.parse_args()
    settings, inputs, outputs = read_arcs(args.arcs)
    nominal, pins, buses, tree = read_outline(args.outline, args.top)
    for port in list(inputs) + list(outputs):
        if port not in pins:
            fail(f"{port} has arcs but is no pin of the outline model")
    for bound in ("max", "min"):
        write_model(args, bound, settings, nominal, pins, buses, tree, inputs, outputs)


if __name__ == "__main__":
    main()
