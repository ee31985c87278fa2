import argparse
import os
import sys

import odb

# OUTLINES
# The released levels keep the outline fixed at RTL freeze. The derivative's slot and its utilization at the
# floorplan, counted on ECO 1's scan netlist, come from its floorplan note (doc/compact_floorplan.rst).
OUTLINES = {
    "released": {"utilization": 54.0, "width": 182.304, "height": 140.234, "area_max": 25566.0, "aspect": 1.3,
                 "source": "the outline fixed at RTL freeze"},
    "compact": {"utilization": 61.35, "width": 150.0, "height": 150.0, "area_max": 22500.0, "aspect": 1.0,
                "source": "the derivative's slot"},
}
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_TOLERANCE = 0.01
CHAIN_COUNT = 16
CHAIN_MAX_LENGTH = 450
BANK_CHANNEL_MIN_UM = 8.0
ROW_MIN_WIDTH_UM = 14.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
PIN_FACING = {"fakeram7_64x256": "east", "fakeregfile_128x64": "east", "fakeram_256x64": "west"}
MACRO_COUNT = {"fakeram7_64x256": 1, "fakeregfile_128x64": 1, "fakeram_256x64": 4}
PASS_THROUGH = ("BUF", "INV", "HB", "CKINV")

failures = []
outline = OUTLINES["released"]


def fail(message):
    failures.append(message)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no database at {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(box):
    return float(box.xMax() - box.xMin()) * float(box.yMax() - box.yMin())


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def macros(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())


# SETTINGS
def check_settings():
    settings = {}
    for name in ("FLOW_DIE_WIDTH", "FLOW_DIE_HEIGHT", "FLOW_SCAN_CHAINS", "FLOW_SCAN_MAX_LENGTH",
                 "FLOW_MIN_ROUTING_LAYER", "FLOW_MAX_ROUTING_LAYER", "FLOW_BANK_CHANNEL", "FLOW_ROW_MIN_WIDTH"):
        if name not in os.environ:
            fail(f"setting {name} is not given")
            continue
        settings[name] = os.environ[name]
    if len(settings) < 8:
        return
    for name, value in (("FLOW_DIE_WIDTH", outline["width"]), ("FLOW_DIE_HEIGHT", outline["height"])):
        if abs(float(settings[name]) - value) > 1e-9:
            fail(f"{name} is {settings[name]}, {outline['source']} is {value}")
    if int(settings["FLOW_SCAN_CHAINS"]) != CHAIN_COUNT:
        fail(f"FLOW_SCAN_CHAINS is {settings['FLOW_SCAN_CHAINS']}, the plan sets {CHAIN_COUNT}")
    if int(settings["FLOW_SCAN_MAX_LENGTH"]) > CHAIN_MAX_LENGTH:
        fail(f"FLOW_SCAN_MAX_LENGTH is {settings['FLOW_SCAN_MAX_LENGTH']}, above {CHAIN_MAX_LENGTH}")
    for name in ("FLOW_MIN_ROUTING_LAYER", "FLOW_MAX_ROUTING_LAYER"):
        if settings[name] not in SIGNAL_LAYERS:
            fail(f"{name} is {settings[name]}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    if settings["FLOW_MAX_ROUTING_LAYER"] != SIGNAL_LAYERS[-1]:
        fail(f"FLOW_MAX_ROUTING_LAYER is {settings['FLOW_MAX_ROUTING_LAYER']}, the plan routes signals up to {SIGNAL_LAYERS[-1]}")
    if float(settings["FLOW_BANK_CHANNEL"]) < BANK_CHANNEL_MIN_UM:
        fail(f"FLOW_BANK_CHANNEL is {settings['FLOW_BANK_CHANNEL']} um, under {BANK_CHANNEL_MIN_UM}")
    if float(settings["FLOW_ROW_MIN_WIDTH"]) < ROW_MIN_WIDTH_UM:
        fail(f"FLOW_ROW_MIN_WIDTH is {settings['FLOW_ROW_MIN_WIDTH']} um, under {ROW_MIN_WIDTH_UM}")


# UTILIZATION AND OUTLINE
def check_utilization(block):
    core = block.getCoreArea()
    cells = sum(float(inst.getMaster().getWidth()) * inst.getMaster().getHeight()
                for inst in block.getInsts() if not is_tap(inst.getMaster()))
    utilization = 100.0 * cells / box_area(core)
    print(f"utilization at the floorplan: {utilization:.2f}% of the core")
    if abs(utilization - outline["utilization"]) > UTILIZATION_TOLERANCE_PCT:
        fail(f"utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE_PCT} of {outline['utilization']}%")


def check_outline(block):
    die = block.getDieArea()
    aspect = (die.xMax() - die.xMin()) / (die.yMax() - die.yMin())
    print(f"die {microns(block, die.xMax() - die.xMin()):.3f} x {microns(block, die.yMax() - die.yMin()):.3f} um, aspect {aspect:.3f}")
    if abs(aspect - outline["aspect"]) > ASPECT_TOLERANCE:
        fail(f"die aspect {aspect:.3f} is not {outline['aspect']}")
    width = microns(block, die.xMax() - die.xMin())
    height = microns(block, die.yMax() - die.yMin())
    if abs(width - outline["width"]) > 0.001 or abs(height - outline["height"]) > 0.001:
        fail(f"die {width:.3f} x {height:.3f} um is not {outline['source']}, {outline['width']} x {outline['height']} um")
    if width * height > outline["area_max"]:
        fail(f"die area {width * height:.1f} um2 is above {outline['area_max']}")


# MACROS
def pin_side(inst):
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, _ = iterm.getAvgXY()
        if found:
            xs.append(x)
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    return "west" if mean - box.xMin() < box.xMax() - mean else "east"


def check_macros(block):
    core = block.getCoreArea()
    found = {}
    for inst in macros(block):
        master = inst.getMaster().getName()
        found[master] = found.get(master, 0) + 1
        side = pin_side(inst)
        if master in PIN_FACING and side != PIN_FACING[master]:
            fail(f"{inst.getName()} ({master}, {inst.getOrient()}) has its pins facing {side}, not {PIN_FACING[master]}")
        halo = inst.getHalo()
        if halo is None:
            fail(f"{inst.getName()} has no halo")
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            fail(f"{inst.getName()} lies outside the core")
    for master, count in MACRO_COUNT.items():
        if found.get(master, 0) != count:
            fail(f"{found.get(master, 0)} instances of {master}, {count} expected")

    by_master = {}
    for inst in macros(block):
        by_master.setdefault(inst.getMaster().getName(), []).append(inst.getBBox())
    if len(by_master.get("fakeram7_64x256", [])) == 1:
        box = by_master["fakeram7_64x256"][0]
        if box.xMin() != core.xMin() or box.yMax() != core.yMax():
            fail("the tap context SRAM is not flush with the north-west corner of the core")
    if len(by_master.get("fakeregfile_128x64", [])) == 1:
        box = by_master["fakeregfile_128x64"][0]
        if box.xMin() != core.xMin() or box.yMax() > (core.yMin() + core.yMax()) / 2:
            fail("the sample buffer is not flush with the west edge in the south-west")
    banks = by_master.get("fakeram_256x64", [])
    if len(banks) == 4:
        columns = sorted({box.xMin() for box in banks})
        rows = sorted({box.yMin() for box in banks})
        if len(columns) != 2 or len(rows) != 2:
            fail("the survivor banks do not form a 2 x 2 group")
        else:
            west = [box for box in banks if box.xMin() == columns[0]]
            channel = microns(block, columns[1] - west[0].xMax())
            print(f"survivor bank channel {channel:.3f} um")
            if channel < BANK_CHANNEL_MIN_UM:
                fail(f"the channel between the survivor bank columns is {channel:.3f} um, under {BANK_CHANNEL_MIN_UM}")
            if max(box.xMax() for box in banks) != core.xMax() or max(box.yMax() for box in banks) != core.yMax():
                fail("the survivor banks are not flush with the north-east corner of the core")


# KEEP-OUTS AND ROWS
def check_keepouts(block, legalized):
    zones = []
    for inst in macros(block):
        box = inst.getBBox()
        halo = inst.getHalo()
        if halo is None:
            continue
        zones.append((inst.getName(), box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                      box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
    for row in block.getRows():
        row_box = row.getBBox()
        width = microns(block, row_box.xMax() - row_box.xMin())
        if width < ROW_MIN_WIDTH_UM:
            fail(f"row {row.getName()} is {width:.3f} um wide, under {ROW_MIN_WIDTH_UM}")
        for name, x0, y0, x1, y1 in zones:
            if row_box.xMin() < x1 and row_box.xMax() > x0 and row_box.yMin() < y1 and row_box.yMax() > y0:
                fail(f"row {row.getName()} enters the halo of {name}")
    if not legalized:
        return
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                break
    if intruders:
        fail(f"{intruders} standard cells lie inside a macro halo")


# PINS
def check_pins(block):
    die = block.getDieArea()
    banks = [inst.getBBox() for inst in macros(block) if inst.getMaster().getName() == "fakeram_256x64"]
    context = [inst.getBBox() for inst in macros(block) if inst.getMaster().getName() == "fakeram7_64x256"]
    sample = [inst.getBBox() for inst in macros(block) if inst.getMaster().getName() == "fakeregfile_128x64"]
    for bterm in block.getBTerms():
        name = bterm.getName()
        box = bterm.getBBox()
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.yMin() == die.yMin():
            side = "south"
        elif box.yMax() == die.yMax():
            side = "north"
        else:
            side = "inside"
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name.startswith("din_"):
            expected = "west"
        elif name.startswith("dout_"):
            expected = "east"
        else:
            expected = "south"
        if side != expected:
            fail(f"pin {name} is on the {side} edge, not the {expected}")
            continue
        y = (box.yMin() + box.yMax()) / 2
        if expected == "west" and context and sample and not (sample[0].yMax() < y < context[0].yMin()):
            fail(f"pin {name} is not between the sample buffer and the tap context SRAM")
        if expected == "east" and banks and y > min(bank.yMin() for bank in banks):
            fail(f"pin {name} is not south of the survivor banks")
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() not in SIGNAL_LAYERS:
                    fail(f"pin {name} is on {shape.getTechLayer().getName()}, above the signal layers")


# LAYERS
def check_layers(block):
    for net in block.getNets():
        sig_type = net.getSigType()
        if sig_type in ("POWER", "GROUND"):
            for bterm in net.getBTerms():
                layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
                if layers and SUPPLY_PIN_LAYER not in layers:
                    fail(f"supply pin {bterm.getName()} is on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                fail(f"net {net.getName()} is routed on {layer.getName()}")
                break


# SCAN CHAINS
def next_loads(net, seen):
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            loads.append(("flop", inst))
        elif master.startswith(PASS_THROUGH) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    loads.extend(next_loads(output.getNet(), seen))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            loads.append(("port", bterm))
    return loads


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    on_chain = set()
    chains = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_in["):
            continue
        index = name[len("scan_in["):-1]
        net = bterm.getNet()
        length = 0
        end = None
        while net is not None:
            loads = [load for load in next_loads(net, set()) if load[0] == "port" or load[1].getName() not in on_chain]
            flops_next = [load for load in loads if load[0] == "flop"]
            ports = [load for load in loads if load[0] == "port" and load[1].getName().startswith("scan_out[")]
            if len(flops_next) > 1:
                fail(f"chain {index} forks after {length} flops")
                break
            if flops_next:
                inst = flops_next[0][1]
                on_chain.add(inst.getName())
                length += 1
                net = inst.findITerm("QN").getNet()
                continue
            end = ports[0][1].getName() if ports else None
            break
        if end != f"scan_out[{index}]":
            fail(f"chain from {name} ends at {end}, not scan_out[{index}]")
        if length > CHAIN_MAX_LENGTH:
            fail(f"chain {index} holds {length} flops, above {CHAIN_MAX_LENGTH}")
        if length == 0:
            fail(f"chain {index} holds no flop")
        chains += 1
        print(f"scan chain {index}: {length} flops")
    if chains != CHAIN_COUNT:
        fail(f"{chains} scan chains, {CHAIN_COUNT} expected")
    if len(on_chain) != len(flops):
        fail(f"{len(flops) - len(on_chain)} of {len(flops)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and the scan chains to the plan.")
    parser.add_argument("--floorplan", required=True, help="database after the scan swap, before placement")
    parser.add_argument("--placed", help="database after scan stitching or later; without it the floorplan database "
                        "is checked alone, with no placed cell and no chain")
    parser.add_argument("--unlegalized", action="store_true",
                        help="the placed database is only globally placed, so cells are not held out of the halos")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="released")
    arguments = parser.parse_args()
    global outline
    outline = OUTLINES[arguments.outline]

    check_settings()
    _, floorplan = load(arguments.floorplan)
    check_utilization(floorplan)
    if arguments.placed:
        _, placed = load(arguments.placed)
    else:
        placed = floorplan
    check_outline(placed)
    check_macros(placed)
    check_keepouts(placed, arguments.placed and not arguments.unlegalized)
    check_pins(placed)
    check_layers(placed)
    if arguments.placed:
        check_chains(placed)
    else:
        print("scan chains not checked: the floorplan database has no stitched chain")

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print(f"check_floorplan: {'floorplan and scan chains match' if arguments.placed else 'floorplan matches'} the plan "
          f"({arguments.outline} outline)")


main()
