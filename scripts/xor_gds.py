#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_KLAYOUT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")

# asap7sc7p5t site width
SITE_WIDTH_UM = 0.054

SAMPLES_PER_LAYER = 5


class CheckError(Exception):
    pass


# LAYER MAP
def read_layer_map(properties_path, technology_path):
    if not os.path.isfile(properties_path):
        raise CheckError(f"layer properties {properties_path} not found")
    if not os.path.isfile(technology_path):
        raise CheckError(f"technology {technology_path} not found")

    try:
        root = ElementTree.parse(properties_path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot parse {properties_path}: {error}")

    names = collections.OrderedDict()
    unnamed = []
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)@1", source)
        if not match:
            raise CheckError(f"{properties_path}: unparsed layer source '{source}'")
        key = (int(match.group(1)), int(match.group(2)))
        text = (entry.findtext("name") or "").strip()
        if not text:
            unnamed.append(key)
            names[key] = None
            continue
        match = re.fullmatch(r"(\d+)\s*/\s*(\d+)\s+(\S.*)", text)
        if not match or (int(match.group(1)), int(match.group(2))) != key:
            raise CheckError(f"{properties_path}: unparsed layer name '{text}' for {source}")
        names[key] = match.group(3).strip()
    if not names:
        raise CheckError(f"{properties_path}: no layers")

    # The properties leave a few layers without a name; the technology's
    # LEF/DEF map names them (235/0 is DIEAREA).
    try:
        tech_root = ElementTree.parse(technology_path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot parse {technology_path}: {error}")
    lefdef_names = {}
    for map_text in tech_root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", map_text.text or ""):
            lefdef_names.setdefault((int(layer), int(datatype)), name)
    for key in unnamed:
        names[key] = lefdef_names.get(key, "unnamed")
    return names


def is_above_m1(name):
    match = re.match(r"([MV])(\d+)\b", name)
    if not match:
        return False
    level = int(match.group(2))
    return level >= 2 if match.group(1) == "M" else level >= 1


# LAYOUTS
def read_gds(path, label):
    if not os.path.isfile(path):
        raise CheckError(f"{label} GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {label} GDS {path}: {error}")
    return layout


def find_top(layout, label, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"{label} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        listed = ", ".join(cell.name for cell in tops) or "none"
        raise CheckError(f"{label} has {len(tops)} top cells ({listed}); name one with --top")
    return tops[0]


def placements(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += count * instance.cell_inst.size()
    return counts


def flat_counts(layout, top):
    counts = {}
    multiples = placements(layout, top)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = texts = 0
        for cell_index, count in multiples.items():
            cell_shapes = layout.cell(cell_index).shapes(index)
            if cell_shapes.is_empty():
                continue
            cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            shapes += count * (cell_shapes.size() - cell_texts)
            texts += count * cell_texts
        if shapes or texts:
            counts[(info.layer, info.datatype)] = [shapes, texts]
    return counts


# XOR
class XorTally(db.TileOutputReceiver):
    def __init__(self):
        self.polygons = 0
        self.area = 0
        self.tiles = 0
        self.covered = db.Box()
        self.samples = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        region = obj & db.Region(tile) if clip else obj
        self.tiles += 1
        self.covered += tile
        if region.is_empty():
            return
        self.polygons += region.count()
        self.area += region.area()
        for polygon in region.each():
            if len(self.samples) >= SAMPLES_PER_LAYER:
                break
            self.samples.append(polygon.bbox().to_dtype(dbu))


def tiled_xor(layouts, tops, layers, tile_um, threads):
    # A tile runs the boolean only on the shapes that are not in the other
    # file with the same geometry: the XOR lies inside them, and an exact
    # match costs a sort where the boolean costs a scan of every edge.
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layouts[0].dbu
    processor.tile_size(tile_um, tile_um)

    tallies = {}
    for number, key in enumerate(layers):
        inputs = []
        for side, (layout, top) in enumerate(zip(layouts, tops)):
            index = layout.layer(db.LayerInfo(*key))
            name = f"{'ab'[side]}{number}"
            processor.input(name, layout.begin_shapes(top, index))
            inputs.append(name)
        tallies[key] = XorTally()
        processor.output(f"o{number}", tallies[key])
        a, b = inputs
        processor.queue(
            f"{a}.merged_semantics = false; {b}.merged_semantics = false; "
            f"var only_{a} = {a}.not_in({b}); var only_{b} = {b}.not_in({a}); "
            f"{a}.merged_semantics = true; {b}.merged_semantics = true; "
            f"_output(o{number}, only_{a}.is_empty && only_{b}.is_empty ? only_{a} : "
            f"(only_{a} - {b}) + (only_{b} - {a}))")
    processor.execute("XOR")

    extent = db.Box()
    for layout, top in zip(layouts, tops):
        for key in layers:
            extent += top.bbox_per_layer(layout.layer(db.LayerInfo(*key)))
    tile_counts = {tally.tiles for tally in tallies.values()}
    if len(tile_counts) != 1 or not all(tally.covered.contains(extent.p1) and tally.covered.contains(extent.p2)
                                        for tally in tallies.values()):
        raise CheckError("the tiles of the XOR do not cover every layer")
    return tallies


def text_keys(layout, top, key):
    texts = db.Texts(layout.begin_shapes(top, layout.layer(db.LayerInfo(*key))))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


# REPORT
def format_box(box):
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


def compare(arguments):
    start = time.monotonic()
    for label, path in (("A0", arguments.a0), ("A1", arguments.a1)):
        if not os.path.isfile(path):
            raise CheckError(f"{label} GDS {path} does not exist")
    layer_names = read_layer_map(arguments.layer_properties, arguments.technology)
    layouts = [read_gds(arguments.a0, "A0"), read_gds(arguments.a1, "A1")]
    tops = [find_top(layout, label, arguments.top) for layout, label in zip(layouts, ("A0", "A1"))]
    read_seconds = time.monotonic() - start

    lines = [f"A0   {arguments.a0}", f"A1   {arguments.a1}",
             f"layer map   {arguments.layer_properties}, unnamed layers from {arguments.technology}"]
    failures = []

    # TOP CELLS
    if layouts[0].dbu != layouts[1].dbu:
        raise CheckError(f"database units differ: A0 {layouts[0].dbu} um, A1 {layouts[1].dbu} um")
    boxes = [format_box(top.dbbox()) for top in tops]
    for label, top, box in zip(("A0", "A1"), tops, boxes):
        lines.append(f"top cell {label}   {top.name} {box} um")
    if tops[0].name != tops[1].name:
        failures.append(f"top cell names differ ({tops[0].name}, {tops[1].name})")
    if tops[0].bbox() != tops[1].bbox():
        failures.append(f"top cell bounding boxes differ ({boxes[0]}, {boxes[1]})")

    # LAYERS
    counts = [flat_counts(layout, top) for layout, top in zip(layouts, tops)]
    present = set(counts[0]) | set(counts[1])
    known = [key for key in layer_names if key in present]
    layers = known + sorted(present - set(known))

    xor_start = time.monotonic()
    tallies = tiled_xor(layouts, tops, layers, arguments.tile, arguments.threads)
    xor_seconds = time.monotonic() - xor_start

    text_start = time.monotonic()
    text_differences = {}
    for key in layers:
        if counts[0].get(key, [0, 0])[1] or counts[1].get(key, [0, 0])[1]:
            keys = [text_keys(layout, top, key) for layout, top in zip(layouts, tops)]
            text_differences[key] = sum(((keys[0] - keys[1]) + (keys[1] - keys[0])).values())
        else:
            text_differences[key] = 0
    text_seconds = time.monotonic() - text_start

    dbu = layouts[0].dbu
    lines.append("")
    lines.append(f"{'LAYER':<18} {'GDS':<8} {'RULE':<8} {'SHAPES A0':>10} {'SHAPES A1':>10} "
                 f"{'TEXTS A0':>9} {'TEXTS A1':>9} {'XOR POLYGONS':>12} {'XOR AREA UM2':>13} "
                 f"{'TEXTS DIFF':>10}  RESULT")
    differing = {"frozen": [], "open": []}
    samples = []
    for key in layers:
        name = layer_names.get(key) or "unmapped"
        rule = "open" if key in layer_names and is_above_m1(name) else "frozen"
        shapes = [count.get(key, [0, 0]) for count in counts]
        tally = tallies[key]
        missing = [label for label, count in zip(("A0", "A1"), counts) if key not in count]
        if missing:
            result = f"only in {'A1' if missing == ['A0'] else 'A0'}"
        elif tally.polygons or text_differences[key]:
            result = "differs"
        else:
            result = "same"
        if result != "same":
            differing[rule].append(name)
            if rule == "frozen":
                result = "FAIL " + result
                failures.append(f"{name} {key[0]}/{key[1]} {result[5:]}")
            for box in tally.samples:
                samples.append(f"  {name:<18} {format_box(box)}")
        lines.append(f"{name:<18} {key[0]}/{key[1]:<{7 - len(str(key[0]))}} {rule:<8} "
                     f"{shapes[0][0]:>10} {shapes[1][0]:>10} {shapes[0][1]:>9} {shapes[1][1]:>9} "
                     f"{tally.polygons:>12} {tally.area * dbu * dbu:>13.4f} {text_differences[key]:>10}  {result}")

    lines.append("")
    lines.append("Frozen layers are M1, every layer below it and any layer unmapped in the kit's layer map; open "
                 "layers are V1 and above. XOR polygons are counted per tile.")
    lines.append(f"layers that differ above M1: {', '.join(differing['open']) or 'none'}")
    lines.append(f"layers that differ at or below M1: {', '.join(differing['frozen']) or 'none'}")
    if samples:
        lines.append("first XOR polygons, um:")
        lines.extend(samples)
    lines.append(f"run time {time.monotonic() - start:.1f} s (read {read_seconds:.1f} s, tiled XOR "
                 f"{xor_seconds:.1f} s on {arguments.threads} threads in {arguments.tile:g} um tiles, "
                 f"texts {text_seconds:.1f} s)")

    level = tops[1].name
    if failures:
        lines.append(f"FAIL xor {level}: " + "; ".join(failures))
    else:
        listed = ", ".join(differing["open"]) or "none"
        lines.append(f"PASS xor {level}: nothing at or below M1 differs; above M1 differs: {listed}")
    print("\n".join(lines))
    return 1 if failures else 0


# DERIVED COPIES
def derive(arguments):
    layout = read_gds(arguments.source, "source")
    top = find_top(layout, "source", arguments.top)
    inner = top.bbox().enlarged(-top.bbox().width() // 4, -top.bbox().height() // 4)

    if arguments.change == "move-cell":
        step = int(round(SITE_WIDTH_UM / layout.dbu))
        for instance in top.each_inst():
            name = instance.cell.name
            if ("_ASAP7_" in name and not name.startswith(("FILLER", "DECAP", "TAPCELL"))
                    and inner.contains(instance.bbox().center())):
                before = instance.dcplx_trans
                instance.transform(db.Trans(step, 0))
                print(f"moved {name} by one site from {before} to {instance.dcplx_trans}")
                break
        else:
            raise CheckError(f"no standard cell instance in the middle of {top.name}")
    else:
        names = read_layer_map(arguments.layer_properties, arguments.technology)
        key = next(key for key, name in names.items() if name == "M3 drawing")
        shapes = top.shapes(layout.layer(db.LayerInfo(*key)))
        step = int(round(2 * SITE_WIDTH_UM / layout.dbu))
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPaths | db.Shapes.SPolygons):
            if inner.contains(shape.bbox().center()):
                before = shape.dbbox()
                shape.transform(db.Trans(step, 0))
                print(f"moved M3 shape {format_box(before)} by {2 * SITE_WIDTH_UM:g} um")
                break
        else:
            raise CheckError(f"no M3 shape in the middle of {top.name}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    layout.write(arguments.out)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files of one level.")
    parser.add_argument("--layer-properties", default=os.path.join(KIT_KLAYOUT, "asap7.lyp"))
    parser.add_argument("--technology", default=os.path.join(KIT_KLAYOUT, "asap7.lyt"))
    parser.add_argument("--top", help="top cell name, else each file's only top cell")
    commands = parser.add_subparsers(dest="command", required=True)

    compare_parser = commands.add_parser("compare", help="XOR A1 against A0")
    compare_parser.add_argument("a0")
    compare_parser.add_argument("a1")
    compare_parser.add_argument("--tile", type=float, default=25.0, help="tile size, um")
    compare_parser.add_argument("--threads", type=int, default=2)

    derive_parser = commands.add_parser("derive", help="write a copy with one change, for the check's tests")
    derive_parser.add_argument("change", choices=("move-cell", "move-m3"))
    derive_parser.add_argument("source")
    derive_parser.add_argument("out")

    arguments = parser.parse_args()
    try:
        return compare(arguments) if arguments.command == "compare" else derive(arguments)
    except (CheckError, RuntimeError) as error:
        print(f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
