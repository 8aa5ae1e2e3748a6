"""Compares two GDS files of the same top cell mask layer by mask layer.

Both top cells are flattened and, for every layer/datatype pair present in
either file, the drawn shapes are compared as geometry (XOR of the merged
shapes) and the texts as (string, position) pairs. A layer is changed when the
XOR has area or any text differs; a different shape count with an empty XOR is
noted but is the same mask. Layer names come from the kit's layer files
(layer properties, technology file with its LEF/DEF layer map, or a plain map);
pin, label, net and blockage datatypes are entries of their own, named
NAME.PIN, NAME.LABEL, NAME.NET and NAME.BLK.

The verdict is PASS (exit 0) when every changed layer is in the allowed list
(a name covers all its datatypes) and FAIL (exit 1) otherwise. It is also a
FAIL when a GDS can't be read, the top cell is missing, a layer with shapes
has no name in the map, an allowed name is unknown, or nothing was compared.
Optionally one or more instances of the 'after' top cell are moved first
(found by their instance name property), to make a bad case without a new
DEF-to-GDS merge.
"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSE_SUFFIXES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET",
                    "blockage": ".BLK", "blk": ".BLK"}
BOX_COUNT = 5
TEXT_EXAMPLES = 3


class Failure(Exception):
    """A condition that makes the comparison a FAIL regardless of the layers."""


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True, help="GDS of the previous release")
    parser.add_argument("--after", required=True, help="GDS of this release")
    parser.add_argument("--top", help="top cell (default: the single top cell of each file)")
    parser.add_argument("--layers", action="append", required=True,
                        help="layer properties (.lyp), technology (.lyt) or plain layer map; may be repeated, "
                             "the first file that names a layer/datatype wins")
    parser.add_argument("--allow", action="append", default=[],
                        help="layer allowed to change: a name (all its datatypes) or LAYER/DATATYPE; may be repeated")
    parser.add_argument("--report", required=True, help="text report, one line per layer")
    parser.add_argument("--move-instance", nargs=2, action="append", default=[], metavar=("NAME", "DX_UM"),
                        help="move this instance of the 'after' top cell by DX_UM in x before comparing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=20.0, help="tile size of the XOR")
    return parser.parse_args()


# LAYER NAMES

def purpose_name(base, purpose):
    base = "_".join(base.split())
    return base + PURPOSE_SUFFIXES[purpose.lower()]


def read_layer_properties(path):
    """Names from a layer properties file: entries like '19 / 251 M1 pin' with source '19/251@1'."""
    names = {}
    root = ElementTree.parse(path).getroot()
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = re.match(r"^(\d+)/(\d+)(@\d+)?$", source)
        if not match:
            continue
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSE_SUFFIXES:
            name = purpose_name(" ".join(words[:-1]), words[-1])
        else:
            name = "_".join(words)
        names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def parse_layer_map_entries(text):
    """Entries 'NAME : L/D' of a layer_map(...) expression."""
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read_technology(path):
    """Names from the LEF/DEF layer map of a technology file (the map that wrote the routing layers)."""
    root = ElementTree.parse(path).getroot()
    names = {}
    for lefdef in root.iter("lefdef"):
        names.update(parse_layer_map_entries(lefdef.findtext("layer-map") or ""))
    return names


def read_plain_map(path):
    """Names from a plain map: 'NAME PURPOSE LAYER DATATYPE', 'NAME LAYER DATATYPE' or 'NAME L/D' lines."""
    names = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split("#")[0].split()
            if len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit():
                purpose = fields[1].lower()
                name = purpose_name(fields[0], purpose) if purpose in PURPOSE_SUFFIXES else f"{fields[0]}.{fields[1]}"
                key = (int(fields[2]), int(fields[3]))
            elif len(fields) == 3 and fields[1].isdigit() and fields[2].isdigit():
                name, key = fields[0], (int(fields[1]), int(fields[2]))
            elif len(fields) == 2 and re.fullmatch(r"\d+/\d+", fields[1]):
                name, key = fields[0], tuple(int(x) for x in fields[1].split("/"))
            else:
                continue
            names.setdefault(key, name)
    return names


def read_layer_names(paths):
    names, sources, notes = {}, {}, []
    for path in paths:
        try:
            if path.endswith(".lyp"):
                found = read_layer_properties(path)
            elif path.endswith(".lyt"):
                found = read_technology(path)
            else:
                found = read_plain_map(path)
        except (OSError, ElementTree.ParseError) as error:
            raise Failure(f"cannot read layer file {path}: {error}")
        if not found:
            raise Failure(f"layer file {path} names no layer")
        for key, name in sorted(found.items()):
            if key not in names:
                names[key], sources[key] = name, os.path.basename(path)
            elif names[key].upper() != name.upper():
                notes.append(f"{key[0]}/{key[1]} is {names[key]} in {sources[key]} "
                             f"but {name} in {os.path.basename(path)}; using {names[key]}")
    return names, notes


def base_name(name):
    return name.split(".")[0].upper()


# LAYOUTS

def read_layout(path, label):
    if not os.path.isfile(path):
        raise Failure(f"{label} GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {label} GDS {path}: {error}")
    return layout


def find_top(layout, name, label):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise Failure(f"top cell {name} is not in the {label} GDS")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"the {label} GDS has {len(tops)} top cells; name one with --top")
    return tops[0]


def move_instances(layout, top, moves):
    """Moves instances of the top cell, found by their instance name property, by DX um in x."""
    wanted = {name: float(dx) for name, dx in moves}
    found = collections.defaultdict(list)
    for instance in top.each_inst():
        if not instance.has_prop_id():
            continue
        for value in instance.properties().values():
            if isinstance(value, str) and value in wanted:
                found[value].append(instance)
    for name, dx in wanted.items():
        if len(found[name]) != 1:
            raise Failure(f"instance {name} is found {len(found[name])} times in the 'after' top cell "
                          f"(instance name properties)")
        steps = dx / layout.dbu
        if abs(steps - round(steps)) > 1e-6:
            raise Failure(f"move of {name} by {dx} um is not on the database unit grid")
        instance = found[name][0]
        before = instance.dcplx_trans
        instance.transform(db.Trans(db.Vector(round(steps), 0)))
        print(f"moved instance {name} ({instance.cell.name}) by {dx:g} um in x: "
              f"{before.disp} -> {instance.dcplx_trans.disp}")


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def text_layers(layout):
    """Layer indexes that hold texts in any cell (a cheap look before flattening texts)."""
    found = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if index not in found and next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None:
                found.add(index)
    return found


def texts_of(top, index, with_texts):
    texts = collections.Counter()
    if index not in with_texts:
        return texts
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        texts[(text.string, text.x, text.y)] += 1
    return texts


def compare(before, top_before, after, top_after, keys, threads, tile_um):
    """Per layer: shape and text counts, XOR region (um units via dbu) and text differences."""
    started = time.time()
    dbu = before.dbu
    indexes_before, indexes_after = layer_keys(before), layer_keys(after)
    with_texts_before, with_texts_after = text_layers(before), text_layers(after)
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = dbu
    results = {}
    for number, key in enumerate(keys):
        index_before = indexes_before.get(key)
        index_after = indexes_after.get(key)
        if index_before is None:
            index_before = before.layer(*key)
        if index_after is None:
            index_after = after.layer(*key)
        region_before = db.Region(top_before.begin_shapes_rec(index_before))
        region_after = db.Region(top_after.begin_shapes_rec(index_after))
        texts_before = texts_of(top_before, index_before, with_texts_before)
        texts_after = texts_of(top_after, index_after, with_texts_after)
        result = {
            "shapes": (region_before.count(), region_after.count()),
            "texts": (sum(texts_before.values()), sum(texts_after.values())),
            "text_diff": (texts_before - texts_after, texts_after - texts_before),
            "xor": db.Region(),
        }
        results[key] = result
        if result["shapes"] == (0, 0):
            continue
        processor.input(f"b{number}", top_before.begin_shapes_rec(index_before))
        processor.input(f"a{number}", top_after.begin_shapes_rec(index_after))
        processor.output(f"x{number}", result["xor"])
        # The tile is nil when the layout fits in one tile.
        processor.queue(f"var x = b{number} ^ a{number}; _output(x{number}, _tile ? x & _tile : x, false)")
    counted = time.time()
    try:
        processor.execute("layer XOR")
    except RuntimeError as error:
        raise Failure(f"the layer XOR did not complete: {error}")
    print(f"counted shapes and texts in {counted - started:.1f} s, XOR of {len(keys)} layers in "
          f"{time.time() - counted:.1f} s ({threads} threads, {tile_um:g} um tiles)")
    for result in results.values():
        xor = result["xor"].merged()
        result["xor"] = xor
        result["area"] = xor.area() * dbu * dbu
        result["text_diffs"] = sum(result["text_diff"][0].values()) + sum(result["text_diff"][1].values())
        result["changed"] = not xor.is_empty() or result["text_diffs"] > 0
    return results


def describe_differences(result, dbu):
    lines = []
    xor = result["xor"]
    if not xor.is_empty():
        boxes = sorted((polygon.bbox() for polygon in xor.each()), key=lambda box: -box.area())
        extent = xor.bbox().to_dtype(dbu)
        lines.append(f"    XOR: {xor.count()} polygons within {extent}")
        for box in boxes[:BOX_COUNT]:
            lines.append(f"    box {box.to_dtype(dbu)}")
    for label, diff in (("only before", result["text_diff"][0]), ("only after", result["text_diff"][1])):
        examples = sorted(diff)[:TEXT_EXAMPLES]
        if examples:
            shown = ", ".join(f"'{s}' at ({x * dbu:g},{y * dbu:g})" for s, x, y in examples)
            lines.append(f"    texts {label}: {sum(diff.values())}, e.g. {shown}")
    return lines


def main():
    arguments = parse_arguments()
    start = time.time()
    report_lines = []
    try:
        names, notes = read_layer_names(arguments.layers)
        known_bases = {base_name(name) for name in names.values()}
        allowed_names, allowed_keys = set(), set()
        for entry in arguments.allow:
            match = re.fullmatch(r"(\d+)/(\d+)", entry.strip())
            if match:
                allowed_keys.add((int(match.group(1)), int(match.group(2))))
            elif base_name(entry) in known_bases:
                allowed_names.add(base_name(entry))
            else:
                raise Failure(f"allowed layer {entry} is not a layer name in {', '.join(arguments.layers)}")

        before = read_layout(arguments.before, "before")
        after = read_layout(arguments.after, "after")
        top_before = find_top(before, arguments.top, "before")
        top_after = find_top(after, arguments.top, "after")
        if top_before.name != top_after.name:
            notes.append(f"top cells differ in name: {top_before.name} and {top_after.name}")
        if abs(before.dbu - after.dbu) > 1e-12:
            notes.append(f"database units differ ({before.dbu} and {after.dbu}); "
                         f"the after layout is compared in {before.dbu} um")
        print(f"read both layouts in {time.time() - start:.1f} s")
        if arguments.move_instance:
            move_instances(after, top_after, arguments.move_instance)

        keys = sorted(set(layer_keys(before)) | set(layer_keys(after)))
        if not keys:
            raise Failure("neither GDS has a layer: nothing to compare")
        results = compare(before, top_before, after, top_after, keys,
                          arguments.threads, arguments.tile_um)
        for label, side in (("before", 0), ("after", 1)):
            if not any(r["shapes"][side] or r["texts"][side] for r in results.values()):
                raise Failure(f"the {label} top cell {arguments.top or ''} has no shapes: nothing to compare")

        failures = []
        header = (f"{'layer':<12} {'gds':>7} {'shapes_before':>13} {'shapes_after':>13} {'texts_before':>12} "
                  f"{'texts_after':>12} {'xor_um2':>12} {'text_diffs':>10} {'changed':>7} {'allowed':>7}")
        report_lines.append(header)
        details = []
        changed_layers = []
        for key in keys:
            result = results[key]
            name = names.get(key)
            number = f"{key[0]}/{key[1]}"
            empty = result["shapes"] == (0, 0) and result["texts"] == (0, 0)
            if name is None and not empty:
                failures.append(f"layer {number} has shapes but no name in the layer files")
            allowed = key in allowed_keys or (name is not None and base_name(name) in allowed_names)
            changed = result["changed"]
            report_lines.append(
                f"{name or '(unnamed)':<12} {number:>7} {result['shapes'][0]:>13} {result['shapes'][1]:>13} "
                f"{result['texts'][0]:>12} {result['texts'][1]:>12} {result['area']:>12.6f} "
                f"{result['text_diffs']:>10} {'yes' if changed else 'no':>7} {'yes' if allowed else 'no':>7}")
            if changed:
                changed_layers.append(f"{name or number}({number})")
                details.append(f"  {name or number} ({number}) changed:")
                details.extend(describe_differences(result, before.dbu))
                if not allowed:
                    failures.append(f"layer {name or number} ({number}) changed and is not allowed")
            elif result["shapes"][0] != result["shapes"][1]:
                notes.append(f"{name or number} ({number}): shape counts differ "
                             f"({result['shapes'][0]} and {result['shapes'][1]}) but the merged geometry is the same")
    except Failure as failure:
        line = f"FAIL: {failure}"
        print(line)
        write_report(arguments, report_lines + [line], start)
        return 1

    for line in report_lines:
        print(line)
    if details:
        print("differences (um):")
        for line in details:
            print(line)
    for note in notes:
        print(f"note: {note}")
    compared = (f"{len(keys)} layer/datatype pairs compared, {len(changed_layers)} changed"
                + (f": {' '.join(changed_layers)}" if changed_layers else ""))
    print(compared)
    if failures:
        verdict = "FAIL: " + "; ".join(failures)
    else:
        verdict = f"PASS: only allowed layers changed ({len(changed_layers)} of {len(keys)})"
    print(verdict)
    elapsed = time.time() - start
    print(f"comparison time {elapsed:.1f} s")
    write_report(arguments, report_lines + ["differences (um):"] + details
                 + [f"note: {note}" for note in notes] + [compared, verdict], start)
    return 1 if failures else 0


def write_report(arguments, lines, start):
    preamble = [f"# before: {arguments.before}", f"# after: {arguments.after}",
                f"# top: {arguments.top or '(single top cell)'}",
                f"# layer files: {' '.join(arguments.layers)}",
                f"# allowed: {' '.join(arguments.allow) or '(none)'}"]
    if arguments.move_instance:
        preamble.append("# moved in 'after': " + " ".join(f"{n} {dx} um" for n, dx in arguments.move_instance))
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(preamble + lines + [f"# time {time.time() - start:.1f} s"]) + "\n")


if __name__ == "__main__":
    sys.exit(main())
