#!/usr/bin/env python3
import argparse
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_statements(path):
    """Statements of each section, keyed by name, as lists of tokens."""
    statements = {section: {} for section in SECTIONS}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] in SECTIONS:
                    section = tokens[0]
                elif tokens[0] == "DIEAREA":
                    statements["DIEAREA"] = tokens
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                section = None
                continue
            if current is None:
                if tokens[0] != "-":
                    raise ValueError(f"{path}: unexpected line in {section}: {line.strip()}")
                current = tokens
            else:
                current.extend(tokens)
            if current[-1] == ";":
                statements[section][current[1]] = current
                current = None
    if current is not None or section is not None:
        raise ValueError(f"{path}: the file ends inside a statement or section")
    for required in SECTIONS:
        if not statements[required]:
            raise ValueError(f"{path}: no {required} section")
    return statements


def split_net(tokens):
    """The connections and the wiring of a net statement, and whether it is a clock net."""
    connections = []
    wiring = []
    clock = False
    index = 2
    in_wiring = False
    while index < len(tokens) - 1:
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            in_wiring = keyword in ROUTING_KEYWORDS
            if keyword == "USE" and tokens[index + 2] == "CLOCK":
                clock = True
            if in_wiring:
                wiring.append(keyword)
                index += 2
                continue
        if in_wiring:
            wiring.append(token)
        elif token == "(":
            connections.append(" ".join(tokens[index + 1:index + 3]))
            index += 3
        index += 1
    return sorted(connections), wiring, clock


def wiring_items(wiring):
    """Segments, vias and patches of a wiring, with absolute coordinates, in a sorted list.

    Each path starts at a layer after ROUTED or NEW. A point holds x y and an optional extension, and a star repeats
    the coordinate of the point before. A via moves the path to the via's other layer, so the segments after it are
    keyed by the via's name.
    """
    items = []
    index = 0
    layer = None
    point = None
    while index < len(wiring):
        token = wiring[index]
        if token in ROUTING_KEYWORDS or token == "NEW":
            layer = wiring[index + 1]
            point = None
            index += 2
            continue
        if token == "TAPER":
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            layer += f" {token} {wiring[index + 1]}"
            index += 2
            continue
        if token == "(":
            close = wiring.index(")", index)
            values = wiring[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) > 2 else ""
            new = (x, y)
            if point is not None and new != point:
                first, second = sorted([point, new])
                items.append(f"S {layer} {first[0]} {first[1]} {second[0]} {second[1]} {extension}")
            point = new
            index = close + 1
            continue
        if token == "RECT":
            x1, y1, x2, y2 = [int(value) for value in wiring[index + 2:index + 6]]
            items.append(f"R {layer} {point[0] + x1} {point[1] + y1} {point[0] + x2} {point[1] + y2}")
            index += 7
            continue
        if token == "VIRTUAL":
            point = (int(wiring[index + 2]), int(wiring[index + 3]))
            index += 5
            continue
        items.append(f"V {token} {point[0]} {point[1]}")
        layer = f"after {token}"
        index += 1
    return sorted(items)


def read_list(path):
    if not path:
        return set()
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--patched", required=True, help="nets that the patch changed, one a line")
    parser.add_argument("--freed", help="nets that the stage let the router take up beyond the patch, one a line")
    parser.add_argument("--out", required=True, help="list of the changes")
    parser.add_argument("--force", action="store_true", help="report changed cells without failing")
    args = parser.parse_args()

    before = read_statements(args.before)
    after = read_statements(args.after)
    patched = read_list(args.patched)
    freed = read_list(args.freed)
    lines = []
    failures = []

    # BASE LAYERS, PINS AND SUPPLIES
    for section, label in (("COMPONENTS", "cells"), ("PINS", "pins"), ("SPECIALNETS", "supply nets")):
        old = before[section]
        new = after[section]
        changed = sorted(name for name in old.keys() | new.keys() if old.get(name) != new.get(name))
        for name in changed:
            lines.append(f"{section} {name}: {' '.join(old.get(name, ['absent']))} -> {' '.join(new.get(name, ['absent']))}")
        print(f"compare_def_wiring: {len(old)} {label} before, {len(new)} after, {len(changed)} changed")
        if changed and not (section == "COMPONENTS" and args.force):
            failures.append(f"{len(changed)} {label} changed, first {changed[0]}")
    if before.get("DIEAREA") != after.get("DIEAREA"):
        failures.append("the die area changed")

    # SIGNAL WIRING
    old_nets = before["NETS"]
    new_nets = after["NETS"]
    counts = {"patched": 0, "freed": 0, "other": 0}
    clock_others = 0
    others = []
    for name in sorted(old_nets.keys() | new_nets.keys()):
        old = split_net(old_nets[name]) if name in old_nets else ([], [], False)
        new = split_net(new_nets[name]) if name in new_nets else ([], [], False)
        if old[0] != new[0] and name not in patched:
            failures.append(f"net {name} changed its connections but is not in the patch")
        if wiring_items(old[1]) == wiring_items(new[1]):
            continue
        kind = "patched" if name in patched else "freed" if name in freed else "other"
        counts[kind] += 1
        if kind == "other":
            others.append(name)
            clock_others += old[2] or new[2]
        lines.append(f"NET {name}: wiring changed ({kind}{', clock' if old[2] or new[2] else ''})")
    print(f"compare_def_wiring: {len(old_nets)} nets before, {len(new_nets)} after; wiring changed on "
          f"{counts['patched']} of {len(patched)} patched nets, {counts['freed']} of {len(freed)} freed nets and "
          f"{counts['other']} other nets ({clock_others} of them clock nets)")
    if others:
        print(f"compare_def_wiring: other nets rerouted, first ones: {' '.join(others[:10])}")
    print(f"FIGURE nets_rerouted_patched {counts['patched']}")
    print(f"FIGURE nets_rerouted_beyond_patch {counts['other'] + counts['freed']}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        for failure in failures:
            print(f"compare_def_wiring: FAIL {failure}")
        sys.exit(1)
    if changed_cells := sum(line.startswith("COMPONENTS ") for line in lines):
        print(f"compare_def_wiring: pass only because of --force, {changed_cells} cells changed")
    else:
        print("compare_def_wiring: pass, no cell, pin or supply wire changed")


if __name__ == "__main__":
    main()
