import argparse
import itertools
import os
import re
import sys

SUPPLIES = {"VDD": "power", "VSS": "ground"}
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
BUILD_PATHS = re.compile(r"(/var/cache/|/work/|/tmp/|/root/|/home/|/opt/)")

failures = []


def fail(message):
    failures.append(message)


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"check_views: no file at {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# LEF
def lef_ports(text, top):
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        fail(f"LEF has no macro {top}")
        return {}, {}
    signals, supplies = {}, {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        direction = direction.group(1).lower() if direction else "none"
        use = use.group(1).lower() if use else "signal"
        if use in ("power", "ground"):
            supplies[name] = (use, re.findall(r"LAYER (\S+)", body))
        else:
            signals[name] = direction
    return signals, supplies


# The obstructions must cover the whole outline on every routing layer, so that no top route enters the block
def lef_obstructions(text, top):
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.S | re.M)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", macro.group(1), re.M) if macro else None
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.S | re.M) if macro else None
    if not size or not obstructions:
        fail("LEF macro has no SIZE or no OBS")
        return
    width, height = float(size.group(1)), float(size.group(2))
    covered = set()
    for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]+;)*)", obstructions.group(1)):
        for rect in re.findall(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", rects):
            x0, y0, x1, y1 = map(float, rect)
            if x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height:
                covered.add(layer)
    for layer in ROUTING_LAYERS:
        if layer not in covered:
            fail(f"LEF obstruction on {layer} does not cover the outline {width} x {height}")


# LIBERTY
def liberty_ports(text, top):
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    if not cell:
        fail(f"Liberty has no cell {top}")
        return {}, {}
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        msb = int(re.search(r"bit_from\s*:\s*(\d+)", body).group(1))
        lsb = int(re.search(r"bit_to\s*:\s*(\d+)", body).group(1))
        widths[name] = (msb, lsb)
    body = text[cell.end():]
    signals, supplies = {}, {}
    for kind, name in re.findall(r'\b(pg_pin|bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)', body):
        if kind == "pg_pin":
            supplies[name] = "pg_pin"
            continue
        match = re.search(rf'\b{kind}\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{\s*(?:bus_type\s*:\s*"?(\w+)"?\s*;\s*)?direction\s*:\s*(\w+)', body)
        if not match:
            fail(f"Liberty {kind} {name} has no direction")
            continue
        bus_type, direction = match.groups()
        if kind == "bus":
            if bus_type not in widths:
                fail(f"Liberty bus {name} has an unknown type {bus_type}")
                continue
            for bit in bits(name, *widths[bus_type]):
                signals[bit] = direction
        elif "[" not in name:
            if name in SUPPLIES:
                supplies[name] = f"signal pin ({direction})"
            else:
                signals[name] = direction
    return signals, supplies


# Every input needs a max_transition and every output a max_capacitance at the last point of its tables
def liberty_limits(text, top, model):
    indexes = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]+)"\s*\)', body):
            indexes[name, int(number)] = max(float(value) for value in values.split(","))
    needed = {("constraint_template", 1), ("constraint_template", 2), ("delay_template", 1), ("delay_template", 2)}
    if not needed <= set(indexes):
        fail(f"{model} Liberty lacks the constraint or delay template indexes")
        return 0
    ranges = {
        "clock": min(indexes["constraint_template", 1], indexes["delay_template", 1]),
        "input": indexes["constraint_template", 2],
        "output": indexes["delay_template", 2],
    }
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    body = text[cell.end():] if cell else ""
    limited = 0
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
        name = match.group(1)
        head = re.split(r"\b(?:timing|pin|pg_pin|bus)\s*\(", body[match.end():], maxsplit=1)[0]
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", head)
        direction = direction.group(1) if direction else "none"
        kind = "clock" if re.search(r"\bclock\s*:\s*true\s*;", head) else direction
        attribute = "max_capacitance" if direction == "output" else "max_transition"
        limit = re.search(rf"\b{attribute}\s*:\s*([-0-9.eE+]+)\s*;", head)
        if kind not in ranges:
            fail(f"{model} Liberty pin {name} has direction {direction}")
        elif not limit:
            fail(f"{model} Liberty {kind} pin {name} has no {attribute}")
        elif float(limit.group(1)) != ranges[kind]:
            fail(f"{model} Liberty pin {name} has {attribute} {limit.group(1)}, not the tables' last point {ranges[kind]:g}")
        else:
            limited += 1
    return limited


# The arcs of each pin, by timing type
def liberty_arcs(text, top):
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    body = text[cell.end():] if cell else ""
    starts = list(re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body))
    arcs = set()
    for match, following in zip(starts, starts[1:] + [None]):
        segment = body[match.end():following.start() if following else len(body)]
        for timing_type in re.findall(r"\btiming_type\s*:\s*(\w+)\s*;", segment):
            arcs.add((match.group(1), timing_type))
    return arcs


# NETLIST
def netlist_ports(text, top):
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"netlist has no module {top}")
        return {}
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  module.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            for bit in bits(name, int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = direction
    return ports


def compare(reference_name, reference, other_name, other):
    for port in sorted(set(reference) | set(other)):
        if port not in other:
            fail(f"{port} is in the {reference_name} but not in the {other_name}")
        elif port not in reference:
            fail(f"{port} is in the {other_name} but not in the {reference_name}")
        elif reference[port] != other[port]:
            fail(f"{port} is {reference[port]} in the {reference_name} and {other[port]} in the {other_name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--library", required=True, help="name of the speed grade, which the library names carry")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()
    prefix = os.path.join(arguments.views, arguments.top)

    lef_text = read(prefix + ".lef")
    netlist_text = read(prefix + ".v")
    power_text = read(prefix + ".pg.v")
    lef_signals, lef_supplies = lef_ports(lef_text, arguments.top)
    netlist = netlist_ports(netlist_text, arguments.top)
    print(f"LEF: {len(lef_signals)} signal pins, supplies {sorted(lef_supplies)}")
    compare("LEF", lef_signals, "netlist", netlist)
    lef_obstructions(lef_text, arguments.top)

    # SUPPLIES
    for name, use in SUPPLIES.items():
        if name not in lef_supplies:
            fail(f"LEF has no {use} pin {name}")
        elif lef_supplies[name][0] != use or set(lef_supplies[name][1]) != {"M9"}:
            fail(f"LEF pin {name} is {lef_supplies[name][0]} on {lef_supplies[name][1]}, not {use} on M9")
    power_ports = netlist_ports(power_text, arguments.top)
    for name in SUPPLIES:
        if name not in power_ports:
            fail(f"the netlist with supplies has no port {name}")
    compare("netlist", netlist, "netlist with supplies", {k: v for k, v in power_ports.items() if k not in SUPPLIES})

    # Each corner has a model for max analysis and one for min analysis in each mode. The func models' names carry no
    # mode, and a top that reads models of both modes needs every library name to differ.
    arcs = {}
    for mode, corner, bound in itertools.product(arguments.modes, arguments.corners, ("max", "min")):
        model = f"{corner}_{bound}" if mode == "func" else f"{mode}_{corner}_{bound}"
        text = read(f"{prefix}_{model}.lib")
        arcs.setdefault(mode, {})[model] = liberty_arcs(text, arguments.top)
        library = re.search(r'^library\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
        if not library or library.group(1) != f"{arguments.library}_{model}":
            fail(f"{model} Liberty names its library {library.group(1) if library else 'nowhere'}, "
                 f"not {arguments.library}_{model}")
        signals, supplies = liberty_ports(text, arguments.top)
        limited = liberty_limits(text, arguments.top, model)
        print(f"Liberty {model}: library {library.group(1) if library else None}, {len(signals)} signal pins, "
              f"{limited} with pin limits at the tables' ends, supplies {supplies}")
        compare("LEF", lef_signals, f"{model} Liberty", signals)
        for name in SUPPLIES:
            if name not in supplies:
                fail(f"{model} Liberty has no supply {name}")
        for name, kind in supplies.items():
            if kind != "pg_pin":
                fail(f"{model} Liberty gives supply {name} as a {kind}, not a pg_pin")

    # A top level reads a corner's max and min models together, and OpenSTA takes an arc that one of them lacks from
    # the other with only a warning. Every model of a mode must therefore carry the same arcs.
    for mode, models in arcs.items():
        reference, *others = models
        print(f"Liberty {mode} models: {len(models[reference])} arcs in {reference}")
        for model in others:
            for pin, timing_type in sorted(models[reference] - models[model]):
                fail(f"{model} Liberty has no {timing_type} arc on {pin}, which {reference} has")
            for pin, timing_type in sorted(models[model] - models[reference]):
                fail(f"{model} Liberty has a {timing_type} arc on {pin}, which {reference} lacks")

    # BUILD PATHS
    for name in sorted(os.listdir(arguments.views)):
        path = os.path.join(arguments.views, name)
        if not os.path.isfile(path) or not name.startswith(arguments.top) or name.endswith(".gds"):
            continue
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if BUILD_PATHS.search(line):
                    fail(f"{name}:{number} names a path of the build machine")
                    break

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"check_views: {len(failures)} failures")
        sys.exit(1)
    print("check_views: LEF, Liberty and netlists agree on every port, every model names its grade, mode and corner, "
          "gives each pin a limit at the end of its tables and carries the arcs of the other models of its mode, the LEF "
          "obstructs the whole outline, and no view names a build path")


if __name__ == "__main__":
    main()
