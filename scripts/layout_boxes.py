"""Writes the die, the macros and every placed cell, grouped by unit, as text for layout_picture.py."""
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


def line(kind, box):
    return f"{kind} {box.xMin() / scale:.3f} {box.yMin() / scale:.3f} {box.xMax() / scale:.3f} {box.yMax() / scale:.3f}\n"


# Flat synthesis keeps unit names on registers only, so other cells take the unit of a neighbour over their nets
physical = ("FILLER", "DECAP", "TAPCELL")
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE" and not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith(physical)]
unit = {inst.getName(): inst.getName().split(".")[0] for inst in cells if inst.getName().startswith("u_")}
for sweep in range(8):
    changed = 0
    for inst in cells:
        if inst.getName() in unit:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > 40:
                continue
            found = next((unit[other.getInst().getName()] for other in net.getITerms()
                          if other.getInst().getName() in unit), None)
            if found:
                unit[inst.getName()] = found
                changed += 1
                break
    if changed == 0:
        break

with open(sys.argv[2], "w") as out:
    out.write(line("die", block.getDieArea()))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            out.write(line("macro", inst.getBBox()))
    for inst in cells:
        kind = "spare" if inst.getName().startswith("spare_c") else unit.get(inst.getName(), "other")
        out.write(line(kind, inst.getBBox()))
