import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal and via layers of the kit's layer names. V0 and everything below M1 are base layers.
METAL_NAME = re.compile(r"^(M[1-9]|V[1-9])\b")


# The layer properties name most layers, and the technology's layer map names the outline
def layer_names(properties_path, technology_path):
    names = {}
    for properties in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", properties.findtext("name") or "")
        if source and name:
            names[int(source.group(1)), int(source.group(2))] = name
    if technology_path:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(technology_path).read()):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def read_layout(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_masks: {path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"compare_masks: {path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_masks: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout, key):
    index = layout.find_layer(db.LayerInfo(*key))
    return index if index is not None else layout.layer(db.LayerInfo(*key))


# Layers drawn mostly in the top cell, such as the routing, are compared flat, in half the time of a deep XOR on M2.
# Layers drawn in the cells are compared deep, in a tenth of the flat time on V0.
def region(layout, top, index, store):
    local = sum(cell.shapes(index).size() for cell in layout.each_cell())
    iterator = top.begin_shapes_rec(index)
    return db.Region(iterator) if 2 * top.shapes(index).size() > local else db.Region(iterator, store)


def texts(layout, top, index):
    found = collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[text.string, text.x, text.y] += 1
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the released GDS")
    parser.add_argument("--eco", required=True, help="the ECO's GDS")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for the layer names")
    parser.add_argument("--lyt", help="the kit's technology file, for names that the layer properties lack")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    names = layer_names(args.lyp, args.lyt)
    base, base_top = read_layout(args.base)
    eco, eco_top = read_layout(args.eco)
    if base_top.name != eco_top.name:
        sys.exit(f"compare_masks: the top cells are {base_top.name} and {eco_top.name}")
    if abs(base.dbu - eco.dbu) > 1e-12:
        sys.exit(f"compare_masks: the database units are {base.dbu} and {eco.dbu} um")
    keys = sorted({(info.layer, info.datatype) for layout in (base, eco)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not keys:
        sys.exit("compare_masks: neither GDS holds a layer")
    print(f"compare_masks: {args.eco} against {args.base}, {len(keys)} layers, read in {time.time() - start:.0f} s")

    # LAYER BY LAYER
    # Both sides of a deep XOR go into one shape store, which works cell by cell and compares the standard cells once.
    # The XOR is flattened and merged, so that a difference counts once however the cells cut it.
    store = db.DeepShapeStore()
    store.threads = args.threads
    failures = []
    differing = []
    print(f"{'layer':8s} {'name':18s} {'class':5s} {'base_polygons':>13s} {'eco_polygons':>13s} {'base_texts':>10s} "
          f"{'eco_texts':>10s} {'xor_polygons':>12s} {'xor_um2':>9s} {'texts_differing':>15s}")
    for key in keys:
        name = names.get(key, "unnamed")
        kind = "metal" if METAL_NAME.match(name) else "base"
        try:
            base_index, eco_index = layer_index(base, key), layer_index(eco, key)
            base_region = region(base, base_top, base_index, store)
            eco_region = region(eco, eco_top, eco_index, store)
            if base_region.is_deep() != eco_region.is_deep():
                base_region = db.Region(base_top.begin_shapes_rec(base_index), store)
                eco_region = db.Region(eco_top.begin_shapes_rec(eco_index), store)
            difference = db.Region(list((base_region ^ eco_region).each())).merged()
            xor_count = difference.count()
            xor_area = difference.area() * base.dbu * base.dbu
            base_texts, eco_texts = texts(base, base_top, base_index), texts(eco, eco_top, eco_index)
            counts = (base_region.count(), eco_region.count(), sum(base_texts.values()), sum(eco_texts.values()))
            text_count = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
        except RuntimeError as error:
            failures.append(f"layer {key[0]}/{key[1]} ({name}) can't be compared: {error}")
            continue
        label = f"{key[0]}/{key[1]}"
        print(f"{label:8s} {name:18s} {kind:5s} {counts[0]:13d} {counts[1]:13d} {counts[2]:10d} {counts[3]:10d} "
              f"{xor_count:12d} {xor_area:9.4f} {text_count:15d}")
        if xor_count or text_count or counts[0] != counts[1]:
            differing.append((label, name, kind, counts, xor_count, xor_area, text_count))
            if kind == "base":
                failures.append(f"base layer {label} ({name}) differs: {counts[0]} and {counts[1]} polygons, "
                                f"{xor_count} XOR polygons, {xor_area:.4f} um2, {text_count} texts")

    # LAYERS THAT DIFFER
    # Polygons and texts are counted flat, as placed. The XOR does not see texts, so they are compared by string and
    # place, and a differing text counts once on each side that holds it.
    print()
    for label, name, kind, counts, xor_count, xor_area, text_count in differing:
        print(f"DIFFERS {label} {name} ({kind}): {xor_count} XOR polygons, {xor_area:.4f} um2, "
              f"polygons {counts[0]} -> {counts[1]}, {text_count} texts")
    print(f"FIGURE mask_layers_compared {len(keys)}")
    print(f"FIGURE mask_layers_differing {len(differing)}")
    print(f"FIGURE mask_base_layers_differing {sum(1 for entry in differing if entry[2] == 'base')}")
    for message in failures:
        print(f"FAIL {message}")
    elapsed = time.time() - start
    if failures:
        print(f"compare_masks: {len(failures)} failures in {elapsed:.0f} s")
        return 1
    changed = ", ".join(entry[0] for entry in differing) or "none"
    print(f"compare_masks: every base layer equal, {len(differing)} metal and via layers differ ({changed}), "
          f"{elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
