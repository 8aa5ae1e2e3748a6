#!/usr/bin/env python3

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict

SRAM_MASTER = "fakeregfile_128x64"
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLOP = re.compile(r"^(DFF|SDF)")
MACRO_GRID = 0.432


class MeasureError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise MeasureError(message)


# LIBRARY

def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    size = (float(words[1]), float(words[3].rstrip(";")))
                    (sizes if kind == "MACRO" else sites)[name] = size
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    kind = name = None
    return sizes, sites


# DEF

def read_def(path):
    units = None
    rows = []
    components = []
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "ROW":
                    rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] == "COMPONENTS":
                    section = "components"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if parts[0] != "-":
                continue
            for index, word in enumerate(parts):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(parts[index + 2]), int(parts[index + 3]), parts[index + 5]
                    components.append((parts[1], parts[2], x, y, orient))
                    break
    require(units, f"{path}: no UNITS line")
    require(rows, f"{path}: no ROW lines")
    require(components, f"{path}: no placed components")
    return units, rows, components


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def floorplan(args, sizes, sites, out):
    units, rows, components = read_def(args.def_file)

    row_boxes = []
    for site, x, y, count, step in rows:
        require(site in sites, f"site {site} is in no LEF")
        height = sites[site][1]
        row_boxes.append((x / units, y / units, x / units + count * step / units, y / units + height))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    srams = []
    cells = []
    taps = []
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        if master == SRAM_MASTER:
            srams.append((name, orient, box))
        elif TAP.match(master):
            taps.append(box)
        elif not FILL.match(master):
            cells.append(box)
    require(not missing, f"masters without a LEF size: {sorted(missing)[:5]}")
    require(len(srams) == 8, f"{args.def_file}: {len(srams)} {SRAM_MASTER} instances, 8 expected")
    require(cells, f"{args.def_file}: no standard cells")

    # Tiles pair the two SRAMs at each height, the low one (MY) to the west.
    by_row = defaultdict(list)
    for sram in srams:
        by_row[round(sram[2][1], 3)].append(sram)
    require(len(by_row) == 4 and all(len(pair) == 2 for pair in by_row.values()),
            "the SRAMs do not form four tiles of two")
    tiles = []
    for bottom in sorted(by_row):
        low, high = sorted(by_row[bottom], key=lambda sram: sram[2][0])
        require("_low" in low[0] and "_high" in high[0], f"tile at y {bottom}: {low[0]} is not west of {high[0]}")
        tiles.append((low[2], high[2]))
    column = (min(s[2][0] for s in srams), min(s[2][1] for s in srams),
              max(s[2][2] for s in srams), max(s[2][3] for s in srams))

    bands = [("west band", (core[0], core[1], column[0], core[3])),
             ("east band", (column[2], core[1], core[2], core[3])),
             ("south band", (column[0], core[1], column[2], column[1]))]
    if core[3] - column[3] > 0:
        bands.append(("north band", (column[0], column[3], column[2], core[3])))
    for index, (low, high) in enumerate(tiles):
        bands.append((f"channel {index}", (low[2], low[1], high[0], low[3])))
    for index in range(len(tiles) - 1):
        bands.append((f"gap {index}-{index + 1}", (column[0], tiles[index][0][3], column[2], tiles[index + 1][0][1])))
    bands.append(("SRAM sides", None))

    cell_area_total = sum((b[2] - b[0]) * (b[3] - b[1]) for b in cells)
    tap_area_total = sum((b[2] - b[0]) * (b[3] - b[1]) for b in taps)
    row_area_total = sum((b[2] - b[0]) * (b[3] - b[1]) for b in row_boxes)

    out.append(f"core: x {core[0]:.3f} to {core[2]:.3f} um, y {core[1]:.3f} to {core[3]:.3f} um, "
               f"{core_width:.3f} x {core_height:.3f} um, {core_width * core_height:.1f} um2, rows {row_area_total:.1f} um2")
    out.append(f"tile column: x {column[0]:.3f} to {column[2]:.3f} um ({column[2] - column[0]:.3f} um wide), "
               f"y {column[1]:.3f} to {column[3]:.3f} um")
    centred_west = (core_width - (column[2] - column[0])) / 2
    out.append(f"tile column offset from centred: {column[0] - core[0] - centred_west:+.3f} um")
    out.append(f"standard cells: {len(cells)}, {cell_area_total:.1f} um2 without taps; taps {len(taps)}, "
               f"{tap_area_total:.1f} um2; fill and decap excluded")
    out.append("band: width x height um, band area um2, keep-out um2, rows um2, cells um2 (with taps), "
               "density of rows (with taps)")

    covered = [0.0, 0.0, 0.0]
    figures = {}
    for name, box in bands:
        if box is None:
            cells_in = cell_area_total - covered[0]
            taps_in = tap_area_total - covered[1]
            rows_in = row_area_total - covered[2]
            if abs(cells_in) < 1e-6 and abs(rows_in) < 1e-6:
                continue
            out.append(f"{name}: rest of the column, rows {rows_in:.1f}, cells {cells_in:.1f} ({cells_in + taps_in:.1f})")
            continue
        band_area = (box[2] - box[0]) * (box[3] - box[1])
        rows_in = sum(overlap(box, b) for b in row_boxes)
        cells_in = sum(overlap(box, b) for b in cells)
        taps_in = sum(overlap(box, b) for b in taps)
        covered[0] += cells_in
        covered[1] += taps_in
        covered[2] += rows_in
        figures[name] = (box, band_area, rows_in, cells_in, taps_in)
        density = f"{100 * cells_in / rows_in:.1f}% ({100 * (cells_in + taps_in) / rows_in:.1f}%)" if rows_in else "-"
        out.append(f"{name}: {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f}, {band_area:.1f}, "
                   f"{band_area - rows_in:.1f}, {rows_in:.1f}, {cells_in:.1f} ({cells_in + taps_in:.1f}), {density}")
    channels = [figures[name] for name in figures if name.startswith("channel")]
    channel_rows = sum(f[2] for f in channels)
    channel_cells = sum(f[3] for f in channels)
    channel_taps = sum(f[4] for f in channels)
    out.append(f"channels together: rows {channel_rows:.1f}, cells {channel_cells:.1f} ({channel_cells + channel_taps:.1f}), "
               f"density {100 * channel_cells / channel_rows:.1f}% ({100 * (channel_cells + channel_taps) / channel_rows:.1f}%)")
    out.append(f"core density: {100 * cell_area_total / row_area_total:.1f}% "
               f"({100 * (cell_area_total + tap_area_total) / row_area_total:.1f}% with taps)")

    # Column position that balances the west and east densities with taps,
    # with the cells of each band and the keep-outs beside the SRAMs kept.
    _, west_area, west_rows, west_cells, west_taps = figures["west band"]
    _, east_area, east_rows, east_cells, east_taps = figures["east band"]
    west_load = west_cells + west_taps
    east_load = east_cells + east_taps
    sides = core_width - (column[2] - column[0])
    west_keepout = west_area - west_rows
    east_keepout = east_area - east_rows
    west_width = (west_load * (sides * core_height - east_keepout) + east_load * west_keepout) / \
        (core_height * (west_load + east_load))
    snapped = MACRO_GRID * round(west_width / MACRO_GRID)
    balanced_west = (west_load / (snapped * core_height - west_keepout),
                     east_load / ((sides - snapped) * core_height - east_keepout))
    out.append(f"west and east density with taps: {100 * west_load / west_rows:.1f}% and {100 * east_load / east_rows:.1f}%")
    out.append(f"balanced column: west band {west_width:.3f} um wide, offset {west_width - sides / 2:+.3f} um from centred; "
               f"on the {MACRO_GRID} um grid {snapped:.3f} um (column west edge at x {core[0] + snapped:.3f} um, "
               f"offset {snapped - sides / 2:+.3f} um), giving {100 * balanced_west[0]:.1f}% and {100 * balanced_west[1]:.1f}%")
    return cell_area_total


# SPARE CELLS

def read_spare_settings(path):
    text = open(path).read()

    def block(name):
        match = re.search(r"^set " + name + r" \{(.*?)^\}", text, re.M | re.S)
        require(match, f"{path}: no {name} block")
        return match.group(1).split()

    def value(name):
        match = re.search(r"^set " + name + r" (\S+)", text, re.M)
        require(match, f"{path}: no {name}")
        return match.group(1)

    words = block("spare_group")
    require(len(words) % 3 == 0, f"{path}: spare_group is not kind, cell, count")
    group = [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]
    return group, int(value("spare_groups_planned")), value("spare_prefix"), float(value("spare_distance_bound"))


def spare_nets(path, prefix):
    """The nets on the pins of each spare, from the DEF's NETS section, special nets aside."""
    nets = defaultdict(set)
    section = False
    statement = ""
    found = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "NETS":
                    section = True
                    found = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if parts[0] != "-":
                continue
            net = parts[1]
            for index, word in enumerate(parts[:-3]):
                if word == "(" and parts[index + 1].startswith(prefix):
                    nets[parts[index + 1]].add(net)
    require(found, f"{path}: no NETS section")
    return nets


def spares(args, sizes, out):
    import numpy
    group, expected_groups, prefix, bound = read_spare_settings(args.spare_settings)
    units, _, components = read_def(args.def_file)
    name_pattern = re.compile(re.escape(prefix) + r"(.+)_([a-z0-9]+)_([0-9]+)$")
    # A spare is used once one of its pins is on a net other than its group's tie net.
    connections = spare_nets(args.def_file, prefix)
    tie_net = re.compile(re.escape(prefix) + r".+_tie$")
    used = {name for name, nets in connections.items() if any(not tie_net.match(net) for net in nets)}

    kinds = {kind: (cell, count) for kind, cell, count in group}
    found = defaultdict(list)
    free = defaultdict(list)
    used_by_kind = defaultdict(list)
    groups = set()
    others = []
    for name, master, x, y, orient in components:
        if master == SRAM_MASTER or FILL.match(master) or TAP.match(master):
            continue
        width, height = sizes[master]
        centre = (x / units + width / 2, y / units + height / 2)
        match = name_pattern.match(name)
        if name.startswith(prefix):
            require(match and match.group(2) in kinds, f"spare {name} has no kind of the group")
            require(master == kinds[match.group(2)][0], f"spare {name} is a {master}, not a {kinds[match.group(2)][0]}")
            found[match.group(2)].append(centre)
            groups.add(match.group(1))
            if name in used:
                used_by_kind[match.group(2)].append(name)
            else:
                free[match.group(2)].append(centre)
        else:
            others.append(centre)
    require(others, f"{args.def_file}: no standard cells")
    out.append(f"layout: {args.def_file}, {len(groups)} groups found, {expected_groups} planned")

    points = numpy.array(others)
    total_cells = 0
    total_area = 0.0
    faults = []
    out.append("kind      cell                   count  planned  area (um2)  used  free  largest distance to a standard "
               "cell from a free spare (um)")
    for kind, cell, count in group:
        planned = count * expected_groups
        area = len(found[kind]) * sizes[cell][0] * sizes[cell][1]
        total_cells += len(found[kind])
        total_area += area
        distance = float("inf")
        if free[kind]:
            spare_points = numpy.array(free[kind])
            nearest = numpy.full(len(points), numpy.inf)
            for spare in spare_points:
                nearest = numpy.minimum(nearest, numpy.abs(points - spare).sum(axis=1))
            distance = float(nearest.max())
        out.append(f"{kind:9s} {cell:22s} {len(found[kind]):5d}  {planned:7d}  {area:10.2f}  {len(used_by_kind[kind]):4d}  "
                   f"{len(free[kind]):4d}  {distance:8.2f}")
        if len(found[kind]) != planned:
            faults.append(f"{kind}: {len(found[kind])} spares, {planned} planned")
        if distance > bound:
            faults.append(f"{kind}: a standard cell lies {distance:.2f} um from the nearest spare, over {bound:.1f} um")
    out.append(f"spares: {total_cells} cells, {total_area:.2f} um2, {len(used)} used; Manhattan distances between "
               f"cell centres, bound {bound:.1f} um")
    by_group = defaultdict(list)
    for name in used:
        match = name_pattern.match(name)
        by_group[match.group(1)].append(f"{match.group(2)}_{match.group(3)}")
    for group_name in sorted(by_group):
        out.append(f"  used in group {group_name}: {', '.join(sorted(by_group[group_name]))}")
    if len(groups) != expected_groups:
        faults.append(f"{len(groups)} groups, {expected_groups} planned")
    require(not faults, "; ".join(faults))
    return total_area


# HOLD BUFFERS

def read_tsv(path):
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    require(rows, f"{path}: no rows")
    return rows


def read_figures(path):
    figures = {}
    with open(path) as text:
        for line in text:
            key, _, value = line.strip().partition(" ")
            figures[key] = value
    return figures


def spread(values):
    if not values:
        return "none"
    return (f"min {min(values):.1f}, median {statistics.median(values):.1f}, max {max(values):.1f}, "
            f"mean {statistics.fmean(values):.1f} (n {len(values)})")


def scan_view(out, fixed, plain, view, suffix, uncertainty, margin):
    def column(rows, name):
        return [float(row[name + suffix]) for row in rows]

    label = f"scan, {view}"
    out.append(f"{label}: skew (launch minus capture clock arrival, mean of early and late, ps), fixed pairs: "
               f"{spread(column(fixed, 'skew_ps'))}")
    out.append(f"{label}: skew, pairs without buffers: {spread(column(plain, 'skew_ps'))}")
    out.append(f"{label}: skew seen by the hold check (early launch minus late capture plus pessimism removal, ps), "
               f"fixed pairs: {spread(column(fixed, 'check_skew_ps'))}")
    out.append(f"{label}: skew seen by the hold check, pairs without buffers: {spread(column(plain, 'check_skew_ps'))}")
    out.append(f"{label}: fixed pairs with the capture clock later by the mean skew: "
               f"{sum(1 for skew in column(fixed, 'skew_ps') if skew < 0)} of {len(fixed)}")
    out.append(f"{label}: SI hold time (library, ps), fixed pairs: {spread(column(fixed, 'hold_time_ps'))}")
    out.append(f"{label}: QN to SI delay, pairs without buffers (wire, ps): {spread(column(plain, 'qn_to_si_ps'))}")
    out.append(f"{label}: QN to SI delay, fixed pairs (ps): {spread(column(fixed, 'qn_to_si_ps'))}")
    out.append(f"{label}: hold slack, fixed pairs (ps): {spread(column(fixed, 'slack_ps'))}")
    out.append(f"{label}: hold slack, pairs without buffers (ps): {spread(column(plain, 'slack_ps'))}")

    # What each fix needs, from the slack it would have without its buffers.
    # The added delay is the QN to SI delay less the median wire of the pairs
    # without buffers. The intrinsic slack is the slack at zero skew and no
    # uncertainty (derated clock to QN and wire against the SI hold time).
    # The derate part of the skew is the check's skew less the mean skew.
    wire = statistics.median(column(plain, "qn_to_si_ps"))
    added_total = 0.0
    needs = Counter()
    zero_skew_free = 0
    values = defaultdict(list)
    for row in fixed:
        added = float(row["qn_to_si_ps" + suffix]) - wire
        without = float(row["slack_ps" + suffix]) - added
        check_skew = float(row["check_skew_ps" + suffix])
        derate = check_skew - float(row["skew_ps" + suffix])
        intrinsic = without - check_skew + uncertainty
        values["without"].append(without)
        values["intrinsic"].append(intrinsic)
        values["derate"].append(derate)
        added_total += added
        needs["the SI hold time alone"] += max(0.0, -intrinsic)
        needs["uncertainty at zero skew"] += max(0.0, uncertainty - intrinsic)
        needs["margin at zero skew, no uncertainty"] += max(0.0, margin - intrinsic)
        needs["uncertainty and margin at zero skew"] += max(0.0, uncertainty + margin - intrinsic)
        needs["uncertainty and the derate part of the skew"] += max(0.0, uncertainty - derate - intrinsic)
        needs["uncertainty and the check's skew, no margin"] += max(0.0, -without)
        needs["uncertainty, the check's skew and margin"] += max(0.0, margin - without)
        if intrinsic >= uncertainty + margin:
            zero_skew_free += 1
    out.append(f"{label}: derate part of the check's skew (ps), fixed pairs: {spread(values['derate'])}")
    out.append(f"{label}: slack without buffers (ps), fixed pairs: {spread(values['without'])}; "
               f"below 0: {sum(1 for v in values['without'] if v < 0)}, "
               f"below the {margin:g} ps margin: {sum(1 for v in values['without'] if v < margin)}")
    short = [row for row, value in zip(fixed, values["without"]) if value < 0]
    out.append(f"{label}: fixed pairs short of hold without buffers and margin: {len(short)}, which hold "
               f"{sum(int(row['hold_buffers']) for row in short)} buffers; the other "
               f"{len(fixed) - len(short)} pairs and {sum(int(row['hold_buffers']) for row in fixed) - sum(int(row['hold_buffers']) for row in short)} "
               f"buffers are there for the margin")
    out.append(f"{label}: slack without buffers at zero skew and no uncertainty (ps), fixed pairs: "
               f"{spread(values['intrinsic'])}")
    out.append(f"{label}: delay added by hold buffers: {added_total:.1f} ps over {len(fixed)} pairs, "
               f"{added_total / len(fixed):.1f} ps a pair (QN to SI delay less the {wire:.1f} ps median wire)")
    for name, value in needs.items():
        out.append(f"{label}: delay needed for {name}: {value:.1f} ps, {100 * value / added_total:.1f}% of the added delay")
    out.append(f"{label}: fixed pairs that would need no buffer at zero skew with the {uncertainty:g} ps uncertainty "
               f"and the {margin:g} ps margin: {zero_skew_free} of {len(fixed)}")


def hold_buffers(args, out):
    figures = read_figures(f"{args.timing}/layout_figures.txt")
    buffers = read_tsv(f"{args.timing}/hold_buffers.tsv")
    pairs = read_tsv(f"{args.timing}/scan_pairs.tsv")
    uncertainty = float(figures["hold_uncertainty_ps"])
    margin = float(figures["hold_margin_ps"])

    area = sum(float(b["area_um2"]) for b in buffers)
    logic_area = float(figures["logic_cell_area_um2"])
    chains = {b["chain_head"] for b in buffers}
    out.append(f"database: {figures['database']}, parasitics {figures['parasitics']}, timing at {figures['scene']}")
    out.append(f"hold buffers (instance name {figures['hold_buffer_pattern']}): {len(buffers)}, {area:.1f} um2, "
               f"{100 * area / logic_area:.1f}% of {logic_area:.1f} um2 of cells (taps, fill and SRAMs aside), "
               f"in {len(chains)} chains")
    for master, count in sorted(Counter(b["master"] for b in buffers).items(), key=lambda item: -item[1]):
        out.append(f"hold buffer master {master}: {count}")
    by_class = defaultdict(list)
    for b in buffers:
        by_class[b["class"]].append(b)
    for name, members in sorted(by_class.items(), key=lambda item: -len(item[1])):
        chain_count = len({b["chain_head"] for b in members})
        through = sum(1 for b in members if "through logic" in b["start_kind"])
        out.append(f"hold class {name}: {len(members)} buffers ({100 * len(members) / len(buffers):.1f}%), "
                   f"{sum(float(b['area_um2']) for b in members):.1f} um2, {chain_count} chains"
                   + (f", {through} buffers with the start found through logic" if through else ""))
    scan_buffers = len(by_class.get("scan Q to SI", []))
    require(scan_buffers > 0, "no hold buffer on a scan path")

    # scan pairs
    fixed = [p for p in pairs if int(p["hold_buffers"]) > 0]
    plain = [p for p in pairs if int(p["hold_buffers"]) == 0]
    require(fixed, "no scan pair with hold buffers")
    require(plain, "no scan pair without hold buffers")
    require(sum(int(p["hold_buffers"]) for p in fixed) == scan_buffers,
            "scan pairs and scan-class buffers disagree")
    out.append(f"scan pairs (consecutive flops of all chains): {len(pairs)}, {len(fixed)} with hold buffers "
               f"({100 * len(fixed) / len(pairs):.1f}%), {scan_buffers} buffers, "
               f"{statistics.fmean(int(p['hold_buffers']) for p in fixed):.2f} a fixed pair")
    for name, rows in (("fixed pairs", fixed), ("pairs without buffers", plain)):
        shared = sum(1 for row in rows if row["shared_leaf"] == "1")
        out.append(f"scan {name} whose two flops hang on the same leaf clock net: {shared} of {len(rows)} "
                   f"({100 * shared / len(rows):.1f}%)")
    for view, suffix in (("extracted", ""), ("placement estimate", "_estimate")):
        scan_view(out, fixed, plain, view, suffix, uncertainty, margin)

    return figures


# PORT REGISTER CLOCKS

def port_clocks(args, out):
    rows = read_tsv(f"{args.timing}/port_registers.tsv")
    require(rows, "no register captures an input port")
    by_clock = defaultdict(list)
    for row in rows:
        by_clock[row["clock"]].append(row)
    for clock, members in sorted(by_clock.items()):
        for corner in ("ss", "ff"):
            values = [float(row[f"arrival_{corner}_ps"]) for row in members]
            out.append(f"port registers on {clock}, {corner}: {len(values)}, mean clock arrival {min(values):.1f} "
                       f"to {max(values):.1f} ps, spread {max(values) - min(values):.1f} ps")
        gates = defaultdict(list)
        for row in members:
            gates[row["gate"]].append(row)
        for gate, group in sorted(gates.items()):
            spans = []
            for corner in ("ss", "ff"):
                values = [float(row[f"arrival_{corner}_ps"]) for row in group]
                spans.append(f"{corner} {min(values):.1f} to {max(values):.1f}")
            out.append(f"  {'ungated' if gate == '-' else gate}: {len(group)} registers, {', '.join(spans)} ps")


# POLARITY INVERTERS

def read_netlist(path):
    instances = []
    statement = ""
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    head = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    with open(path) as text:
        for line in text:
            statement += line.split("//")[0]
            if ";" not in line:
                continue
            for part in statement.split(";")[:-1]:
                match = head.match(part)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                    pins = {pin: net.strip() for pin, net in connection.findall(part)}
                    instances.append((match.group(1), match.group(2), pins))
            statement = statement.split(";")[-1]
    require(instances, f"{path}: no instances")
    return instances


def polarity(path, sizes):
    instances = read_netlist(path)
    flop_outputs = {}
    inverters = defaultdict(list)
    flops = 0
    for master, name, pins in instances:
        if FLOP.match(master):
            flops += 1
            if pins.get("QN"):
                flop_outputs[pins["QN"]] = name
        elif master.startswith("INV") and pins.get("A"):
            inverters[pins["A"]].append(master)
    found = [(net, masters) for net, masters in inverters.items() if net in flop_outputs]
    count = sum(len(masters) for _, masters in found)
    area = sum(sizes[master][0] * sizes[master][1] for _, masters in found for master in masters)
    return flops, len(found), count, area


# PLACED CELLS BY GROUP

REPAIR_BUFFER = re.compile(r"^(load_slew|rebuffer|split|wire|max_\w*?)\d+$")
GROUPS = [
    ("flops", lambda master, name: FLOP.match(master)),
    ("hold buffers", lambda master, name: re.match(r"^hold\d+$", name)),
    ("clock tree buffers", lambda master, name: "clkbuf" in name or name.endswith("_clock_buffer")),
    ("port buffers", lambda master, name: re.match(r"^(input|output)\d+$", name)),
    ("tie cells", lambda master, name: master.startswith("TIE")),
    ("clock gates", lambda master, name: master.startswith("ICG")),
    ("logic remapped by setup repair", lambda master, name: re.match(r"^remap\d+$", name)),
]


def cell_groups(path, sizes, scan_enable, expected):
    instances = read_netlist(path)
    drivers = {}
    flop_outputs = set()
    for master, name, pins in instances:
        if FLOP.match(master) and pins.get("QN"):
            flop_outputs.add(pins["QN"])
        for pin in ("Y", "QN", "Q", "H", "L", "GCLK"):
            if pins.get(pin):
                drivers[pins[pin]] = (master, name, pins)

    # Follows a repair buffer's input up through other repair buffers and the port buffer.
    def root(pins):
        net = pins.get("A")
        for _ in range(256):
            driver = drivers.get(net)
            if driver is None or not (REPAIR_BUFFER.match(driver[1]) or re.match(r"^input\d+$", driver[1])):
                return net
            net = driver[2].get("A")
        return net

    counts = Counter()
    areas = Counter()
    for master, name, pins in instances:
        if master == SRAM_MASTER or FILL.match(master) or TAP.match(master):
            continue
        require(master in sizes, f"{path}: no LEF size for {master}")
        group = next((label for label, test in GROUPS if test(master, name)), None)
        if group is None and REPAIR_BUFFER.match(name.lstrip("\\")):
            kind = REPAIR_BUFFER.match(name.lstrip("\\")).group(1)
            group = f"repair buffers ({kind}) on the scan enable" if root(pins) == scan_enable \
                else f"repair buffers ({kind})"
        if group is None and master.startswith("INV") and pins.get("A") in flop_outputs:
            group = "inverters on a flop's QN"
        group = group or "other logic"
        counts[group] += 1
        areas[group] += sizes[master][0] * sizes[master][1]
    total = sum(counts.values())
    require(total == expected, f"{path}: {total} cells in the groups, {expected} placed in the database")
    lines = [f"{'group':48s} {'cells':>7s} {'share':>7s} {'area um2':>9s}"]
    for group, count in counts.most_common():
        lines.append(f"{group:48s} {count:7d} {100.0 * count / total:6.1f}% {areas[group]:9.1f}")
    lines.append(f"{'total':48s} {total:7d} {100.0:6.1f}% {sum(areas.values()):9.1f}")
    return lines


FLAVOUR = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def flavours(netlist, figures):
    counts = Counter()
    with open(netlist) as text:
        for line in text:
            match = FLAVOUR.match(line)
            if match and not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
                counts[match.group(2)] += 1
    total = sum(counts.values())
    require(total > 0, f"{netlist}: no standard cell of a known flavour")
    lines = [f"netlist: {netlist}, taps, fill and SRAMs aside"]
    for flavour in ("R", "L", "SL"):
        lines.append(f"{FLAVOUR_NAMES[flavour]:5s} {counts[flavour]:7d} {100 * counts[flavour] / total:6.1f}%")
    groups = ("sequential", "combinational", "clock", "macro", "total")
    corners = sorted({key.split("_")[1] for key in figures if key.startswith("leakage_")})
    require(corners, "no leakage figures from the layout tool")
    lines.append("leakage (mW)  " + " ".join(f"{group:>13s}" for group in groups) + "    standard cells")
    for corner in corners:
        values = [float(figures[f"leakage_{corner}_{group}_mw"]) for group in groups]
        lines.append(f"{corner:13s} " + " ".join(f"{value:13.4f}" for value in values)
                     + f" {values[-1] - values[3]:13.4f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--timing", required=True, help="folder of the layout tool's measurements")
    parser.add_argument("--netlist", action="append", default=[], help="netlists for the polarity count")
    parser.add_argument("--scan-enable", default="scan_en", help="port whose repair buffers are counted apart")
    parser.add_argument("--spare-settings", help="settings of the spare groups, whose placement is then measured")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = []
    try:
        sizes, sites = read_lef_sizes(args.lef)
        require(SRAM_MASTER in sizes, f"no LEF for {SRAM_MASTER}")

        out.append("HOLD BUFFERS")
        figures = hold_buffers(args, out)

        out.append("")
        out.append("PORT REGISTER CLOCKS")
        port_clocks(args, out)

        out.append("")
        out.append("POLARITY INVERTERS")
        out.append(f"final database: {figures['polarity_inverters']} inverters on the QN of "
                   f"{figures['flops_with_polarity_inverter']} of {figures['flops']} flops, "
                   f"{float(figures['polarity_inverter_area_um2']):.1f} um2")
        require(int(figures["polarity_inverters"]) > 0, "no polarity inverter in the database")
        for path in args.netlist:
            flops, driving, count, area = polarity(path, sizes)
            require(flops > 0 and count > 0, f"{path}: {flops} flops, {count} polarity inverters")
            out.append(f"{path}: {count} inverters on the QN of {driving} of {flops} flops, {area:.1f} um2")

        out.append("")
        out.append("PLACED CELLS BY GROUP")
        require(args.netlist, "no netlist for the cell groups")
        out.append(f"netlist: {args.netlist[0]}, taps, fill and SRAMs aside")
        out.extend(cell_groups(args.netlist[0], sizes, args.scan_enable, int(figures["logic_cells"])))

        out.append("")
        out.append("THRESHOLD VOLTAGES AND LEAKAGE")
        out.extend(flavours(args.netlist[0], figures))

        out.append("")
        out.append("FLOORPLAN OCCUPANCY")
        out.append(f"layout: {args.def_file}")
        cell_area = floorplan(args, sizes, sites, out)

        if args.spare_settings:
            out.append("")
            out.append("SPARE CELLS")
            spare_area = spares(args, sizes, out)
            out.append(f"standard-cell area with the spares {cell_area:.1f} um2, of which spares {spare_area:.2f} um2 "
                       f"({100 * spare_area / (cell_area - spare_area):.2f}% of the rest)")
    except (MeasureError, OSError, KeyError, ValueError) as error:
        print("\n".join(out))
        print(f"measure: FAIL: {error}", file=sys.stderr)
        return 1

    text = "\n".join(out) + "\n"
    with open(args.out, "w") as report:
        report.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
