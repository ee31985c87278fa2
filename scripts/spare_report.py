import argparse
import gzip
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

import numpy
import odb

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
LIBRARY_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# LEAKAGE FROM LIBERTY
def leakage_table(lib_dir, flavour, corner):
    table = {}
    for group, date in LIBRARY_GROUPS:
        path = Path(lib_dir) / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
        if not path.exists():
            path = path.with_suffix(".lib.gz")
        if not path.exists():
            sys.exit(f"spare_report: no Liberty file {path}")
        text = (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)).read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        scale = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0}[unit.group(1)]
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*(\w+)\s*\)", text)]
        for match, following in zip(starts, starts[1:] + [None]):
            body = text[match.end():following.start() if following else len(text)]
            total = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", body)
            states = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.eE+-]+)", body)]
            if total:
                table[match.group(1)] = float(total.group(1)) * scale
            elif states:
                table[match.group(1)] = sum(states) / len(states) * scale
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--manifest", required=True, help="the spare stage's list of spare cells")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a cell to a spare, um")
    parser.add_argument("--patch", help="the layout patch of a metal-only ECO, whose spares may be connected")
    args = parser.parse_args()

    for path in (args.odb, args.manifest) + ((args.patch,) if args.patch else ()):
        if not os.path.isfile(path):
            sys.exit(f"spare_report: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # SPARES AGAINST THE MANIFEST
    planned = {}
    for line in open(args.manifest):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"spare_report: unparsed manifest line: {line.rstrip()}")
        name, master, x, y, orient = fields
        planned[name] = (master, round(float(x) * dbu), round(float(y) * dbu), orient)
    if not planned:
        sys.exit("spare_report: the manifest lists no spare")

    patch = read_patch(args.patch) if args.patch else None
    patch_cells, patch_nets = patch if patch else (set(), set())
    used = {}
    spares = []
    for name, (master, x, y, orient) in sorted(planned.items()):
        inst = block.findInst(name)
        if inst is None:
            fail(f"spare {name} ({master}) is missing")
            continue
        spares.append(inst)
        if inst.getMaster().getName() != master:
            fail(f"spare {name} is {inst.getMaster().getName()}, planned as {master}")
        if tuple(inst.getLocation()) != (x, y) or inst.getOrient() != orient:
            fail(f"spare {name} moved to {inst.getLocation()} {inst.getOrient()}")
        if inst.getPlacementStatus() != "LOCKED" or not inst.isDoNotTouch():
            fail(f"spare {name} is {inst.getPlacementStatus()}, dont_touch {inst.isDoNotTouch()}")
        if "TIE" in master:
            continue
        connections = spare_connections(inst, planned)
        if patch is None:
            for message in connections:
                fail(message)
        elif name not in patch_cells:
            for message in connections:
                fail(f"{message}, and the patch does not name {name}")
        elif not connections:
            fail(f"spare {name} is named by the patch but left unconnected")
        else:
            used[name] = inst
            for message in used_spare_inputs(inst):
                fail(message)
            if re.match(r"(S?DFF|ASYNC_DFF|DHL|DLL)", inst.getMaster().getName()):
                flag_spare_flop(inst)
    extra = [inst.getName() for inst in block.getInsts()
             if inst.getName().startswith("spare_c") and inst.getName() not in planned]
    if extra:
        fail(f"{len(extra)} cells named as spares are not in the manifest, such as {extra[0]}")
    if patch is not None:
        used.update(used_ties(spares, planned, patch_cells, patch_nets))

    # TYPES, AREA AND LEAKAGE
    leakage = {corner: {} for corner in ("TT", "SS")}
    for corner in leakage:
        for suffix, flavour in FLAVOURS.items():
            leakage[corner].update(leakage_table(args.lib_dir, flavour, corner))
    counts = Counter(inst.getMaster().getName() for inst in spares)
    print(f"{'cell':24s} {'count':>6s} {'area_um2':>9s} {'leak_TT_nW':>11s} {'leak_SS_nW':>11s}")
    totals = [0, 0.0, 0.0, 0.0]
    for master_name in sorted(counts):
        master = db.findMaster(master_name)
        count = counts[master_name]
        area = count * master.getWidth() * master.getHeight() / dbu / dbu
        figures = []
        for corner in ("TT", "SS"):
            if master_name not in leakage[corner]:
                sys.exit(f"spare_report: no leakage for {master_name} at {corner}")
            figures.append(count * leakage[corner][master_name] * 1e3)
        print(f"{master_name:24s} {count:6d} {area:9.2f} {figures[0]:11.2f} {figures[1]:11.2f}")
        totals = [totals[0] + count, totals[1] + area, totals[2] + figures[0], totals[3] + figures[1]]
    print(f"{'total':24s} {totals[0]:6d} {totals[1]:9.2f} {totals[2]:11.2f} {totals[3]:11.2f}")

    # UTILIZATION
    core = block.getCoreArea()
    core_area = float(core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu
    logic = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES
             and not is_tap(inst)]
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in block.getInsts() if inst.getMaster().isBlock()) / dbu / dbu
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic) / dbu / dbu
    print(f"standard cells {len(logic)}, of them {len(spares)} spares ({100.0 * len(spares) / len(logic):.2f}%)")
    print(f"utilization {100.0 * (cell_area + macro_area) / core_area:.2f}% of the core with spares, "
          f"{100.0 * (cell_area - totals[1] + macro_area) / core_area:.2f}% without")

    # REACH
    # Over the free spares only, since a used one serves no further fix
    clusters = {}
    for inst in spares:
        if inst.getName() in used:
            continue
        box = inst.getBBox()
        clusters.setdefault(inst.getName().split("_")[1], []).append(
            ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    points = numpy.array([point for members in clusters.values() for point in members])
    cells = [inst for inst in logic if not inst.getName().startswith("spare_c")]
    centres = numpy.array([((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 / dbu,
                            (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / dbu) for inst in cells])
    nearest = numpy.concatenate([
        numpy.min(numpy.hypot(chunk[:, None, 0] - points[None, :, 0], chunk[:, None, 1] - points[None, :, 1]), axis=1)
        for chunk in numpy.array_split(centres, max(1, len(centres) // 2000))])
    index = int(numpy.argmax(nearest))
    worst = (float(nearest[index]), cells[index].getName(), *centres[index])
    print(f"clusters {len(clusters)}; largest distance from a standard cell to a free spare {worst[0]:.2f} um "
          f"({worst[1]} at {worst[2]:.2f}, {worst[3]:.2f})")
    if worst[0] > args.reach:
        fail(f"{worst[1]} is {worst[0]:.2f} um from the nearest spare, beyond {args.reach} um")

    # USED AND FREE SPARES
    if patch is not None:
        report_use(used, spares)

    if failures:
        print(f"spare_report: {len(failures)} failures")
        return 1
    if patch is not None:
        print(f"spare_report: all {len(planned)} spares in place, {len(used)} used by the patch and "
              f"{len(spares) - len(used)} free")
        return 0
    print(f"spare_report: all {len(planned)} spares in place")
    return 0


# PATCH
# The cells and nets that a layout patch names, in the edit language of the ECO stage
EDIT_ARGUMENTS = {"net": 1, "connect": 3, "disconnect": 2, "resize": 2, "move": 3}


def read_patch(path):
    cells, nets = set(), set()
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] not in EDIT_ARGUMENTS or len(words) != EDIT_ARGUMENTS[words[0]] + 1:
            sys.exit(f"spare_report: line {number} of {path} is not an edit: {line.rstrip()}")
        if words[0] == "net":
            nets.add(words[1])
        else:
            cells.add(words[1])
        if words[0] == "connect":
            nets.add(words[3])
    if not cells:
        sys.exit(f"spare_report: {path} names no cell")
    return cells, nets


# CONNECTIONS
# A free spare has every input on a net that a spare tie cell drives and its outputs open
def spare_connections(inst, planned):
    messages = []
    name = inst.getName()
    for iterm in signal_pins(inst):
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None:
                messages.append(f"spare output {name}/{iterm.getMTerm().getName()} drives {net.getName()}")
            continue
        drivers = [other.getInst().getName() for other in (net.getITerms() if net else [])
                   if other.isOutputSignal()]
        if len(drivers) != 1 or drivers[0] not in planned or "TIE" not in planned[drivers[0]][0]:
            messages.append(f"spare input {name}/{iterm.getMTerm().getName()} is not tied by a spare tie cell")
    return messages


# Every input of a used spare needs a driver, a tie cell's or the logic's
def used_spare_inputs(inst):
    messages = []
    for iterm in signal_pins(inst):
        if iterm.isOutputSignal():
            continue
        net = iterm.getNet()
        pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        if net is None:
            messages.append(f"used spare input {pin} is open")
        elif not any(other.isOutputSignal() for other in net.getITerms()) and not any(
                port.getIoType() == "INPUT" for port in net.getBTerms()):
            messages.append(f"used spare input {pin} is on {net.getName()}, which nothing drives")
    return messages


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


# A used spare flop joins no scan chain, and its clock pin loads whatever net it is given, so each is flagged for the
# scan and clock reports to be read
def flag_spare_flop(inst):
    for iterm in signal_pins(inst):
        if iterm.getMTerm().getName() in ("CLK", "CLKN"):
            net = iterm.getNet()
            print(f"FLAG used spare flop {inst.getName()} ({inst.getMaster().getName()}) is on no scan chain, and its "
                  f"clock pin {iterm.getMTerm().getName()} is on {net.getName() if net else 'no net'}")


# A tie cell is used when its net reaches a pin other than a spare's, which the patch must name by the tie or the net
def used_ties(spares, planned, patch_cells, patch_nets):
    used = {}
    for inst in spares:
        if "TIE" not in inst.getMaster().getName():
            continue
        for iterm in signal_pins(inst):
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None:
                continue
            loads = [f"{other.getInst().getName()}/{other.getMTerm().getName()}" for other in net.getITerms()
                     if not other.isOutputSignal() and other.getInst().getName() not in planned]
            loads += [port.getName() for port in net.getBTerms()]
            if not loads:
                continue
            if inst.getName() in patch_cells or net.getName() in patch_nets:
                used[inst.getName()] = inst
            else:
                others = f" and {len(loads) - 1} other pins" if len(loads) > 1 else ""
                fail(f"spare tie {inst.getName()} drives {loads[0]}{others} beyond the spares, and the patch names "
                     f"neither the tie nor {net.getName()}")
    return used


def report_use(used, spares):
    print(f"{'cluster':>7s} {'spare':16s} {'master':24s} {'drives':32s} inputs")
    for name in sorted(used, key=lambda name: (int(name.split("_")[1][1:]), name)):
        inst = used[name]
        outputs, inputs = [], []
        for iterm in signal_pins(inst):
            net = iterm.getNet()
            if iterm.isOutputSignal():
                if net is not None:
                    loads = sum(1 for other in net.getITerms() if not other.isOutputSignal()) + len(net.getBTerms())
                    outputs.append(f"{net.getName()} ({loads} loads)")
            else:
                inputs.append(f"{iterm.getMTerm().getName()}={net.getName() if net else 'open'}")
        print(f"{name.split('_')[1][1:]:>7s} {name:16s} {inst.getMaster().getName():24s} "
              f"{', '.join(outputs) or 'nothing':32s} {' '.join(inputs) or '-'}")
    print(f"used spares {len(used)}")
    total = Counter(inst.getMaster().getName() for inst in spares)
    free = Counter(inst.getMaster().getName() for inst in spares if inst.getName() not in used)
    print(f"{'cell':24s} {'free':>6s} {'of':>6s}")
    for master_name in sorted(total):
        print(f"{master_name:24s} {free[master_name]:6d} {total[master_name]:6d}")
    print(f"{'total free':24s} {sum(free.values()):6d} {sum(total.values()):6d}")


def is_tap(inst):
    return inst.getMaster().getName().startswith("TAPCELL")


if __name__ == "__main__":
    sys.exit(main())
