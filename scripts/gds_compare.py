#!/usr/bin/env python3
# ------------------------------------------------------------------------------
#  gds_compare.py : layer by layer XOR of two block layouts
# ------------------------------------------------------------------------------
"""Compares the flattened top cell of two GDS files on every layer that either
holds, and lists the masks that change. Only Metal1 to Metal5 and Via1 to
Via4 may differ, on any datatype. Any other layer that differs, a layer that
the kit's layer map does not name, or an error fails the comparison. With
--free, a file of boxes (name and corners in um, a line each) where an
all-layer ECO may place cells, such as the fill cells of the start layout,
the other layers may differ inside those boxes and nowhere else.

    python3 scripts/gds_compare.py BEFORE.gds AFTER.gds --report report.txt
"""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

MAY_CHANGE = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
              "Via1", "Via2", "Via3", "Via4"}

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LAYER_MAP = Path(PDK_ROOT) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

TEXT_PROPERTY = "text"


class CompareError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

def read_layer_map(path):
    """{(layer, datatype): name} of the kit's layer properties file."""
    if not path.is_file():
        raise CompareError(f"no layer map {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        number, _, datatype = source.partition("/")
        if name and number.isdigit() and datatype.isdigit():
            names[(int(number), int(datatype))] = name
    if not names:
        raise CompareError(f"layer map {path} names no layer")
    return names


def read_layout(path, top_name):
    if not Path(path).is_file():
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}") from None
    if not layout.has_cell(top_name):
        raise CompareError(f"{path} has no cell {top_name}")
    return layout


def flat_counts(layout, top):
    """{layer index: shapes of the flattened top cell, texts included}."""
    multiplicity = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = multiplicity.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            multiplicity[child] = multiplicity.get(child, 0) + count * instance.size()

    counts = {}
    for layer in layout.layer_indexes():
        counts[layer] = sum(count * layout.cell(index).shapes(layer).size()
                            for index, count in multiplicity.items())
    return counts


# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------

def read_free(path, dbu):
    """Region of the free boxes, and their count."""
    region = db.Region()
    count = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise CompareError(f"{path}:{number}: not a name and four corners: {line}")
        x0, y0, x1, y1 = (round(float(value) / dbu) for value in fields[1:])
        region.insert(db.Box(x0, y0, x1, y1))
        count += 1
    if not count:
        raise CompareError(f"{path} holds no box")
    return region.merged(), count


def compare_layer(store, before, after, layer, free=None):
    """(XOR area in dbu^2, the part outside the free boxes, texts before,
    texts after, text differences)."""
    def shapes(side):
        layout, top, indexes = side
        index = indexes.get(layer)
        if index is None:
            return db.Region(), db.Texts()
        origin = top.begin_shapes_rec(index)
        return db.Region(origin, store), db.Texts(origin, store)

    region_before, texts_before = shapes(before)
    region_after, texts_after = shapes(after)
    difference = region_before ^ region_after
    area = difference.area()
    outside = area if free is None else (difference - free).area()

    # Texts become 2 x 2 dbu boxes that carry their string, so a text that
    # moved or was renamed is left over by one of the two NOT operations.
    # Orientation and size of a text are not compared.
    same = db.PropertyConstraint.SamePropertiesConstraint
    marks_before = texts_before.polygons(1, TEXT_PROPERTY)
    marks_after = texts_after.polygons(1, TEXT_PROPERTY)
    differences = (marks_before.not_(marks_after, same).count()
                   + marks_after.not_(marks_before, same).count())
    return area, outside, texts_before.count(), texts_after.count(), differences


def compare(arguments):
    names = read_layer_map(arguments.layer_map)

    start = time.monotonic()
    layouts = [read_layout(path, arguments.top) for path in (arguments.before, arguments.after)]
    if layouts[0].dbu != layouts[1].dbu:
        raise CompareError(f"database units differ ({layouts[0].dbu} and {layouts[1].dbu} um)")
    dbu = layouts[0].dbu
    read_time = time.monotonic() - start

    sides = []
    for layout in layouts:
        top = layout.cell(arguments.top)
        indexes = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
                   for index in layout.layer_indexes()}
        sides.append((layout, top, indexes))
    keys = sorted(set(sides[0][2]) | set(sides[1][2]))
    counts = [flat_counts(layout, top) for layout, top, _ in sides]

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    free, free_count = (None, 0)
    if arguments.free:
        free, free_count = read_free(arguments.free, dbu)

    rows = []
    for key in keys:
        area, outside, texts_before, texts_after, text_differences = compare_layer(store, sides[0], sides[1],
                                                                                   key, free)
        shapes_before = counts[0].get(sides[0][2].get(key), 0)
        shapes_after = counts[1].get(sides[1][2].get(key), 0)
        name = names.get(key)
        rows.append({"key": key, "name": name or "(not in layer map)",
                     "mask": name.split(".")[0] if name else None,
                     "area": area * dbu * dbu,
                     "outside": outside * dbu * dbu,
                     "shapes": (shapes_before, shapes_after),
                     "texts": (texts_before, texts_after),
                     "text_differences": text_differences,
                     "differs": area > 0 or text_differences > 0})

    other_tops = sorted({cell.name for layout in layouts for cell in layout.top_cells()} - {arguments.top})
    arguments.free_count = free_count
    return rows, other_tops, read_time, time.monotonic() - start


# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

def layer_label(row):
    return f"{row['name']} {row['key'][0]}/{row['key'][1]}"


def report_lines(arguments, rows, other_tops, read_time, total_time):
    lines = [f"gds_compare: flattened cell {arguments.top}, XOR of the merged shapes on every layer",
             f"before     {arguments.before}",
             f"after      {arguments.after}",
             f"layer map  {arguments.layer_map}",
             f"mode       deep (hierarchical) regions, {arguments.threads} threads",
             "texts      compared by string and position, orientation and size not compared",
             f"time       {read_time:.1f} s to read, {total_time:.1f} s in all",
             ""]

    if arguments.free:
        lines.insert(-1, f"free       {arguments.free_count} boxes from {arguments.free}; "
                         "other layers may differ inside them")

    changed = [row for row in rows if row["differs"]]
    header = (f"{'layer':<22} {'gds':>7}  {'class':<14} {'xor_um2':>14} {'outside_um2':>12} {'shapes_before':>14} "
              f"{'shapes_after':>13} {'texts_before':>13} {'texts_after':>12} {'text_diff':>10}")
    lines.append(header)
    lines.append("-" * len(header))
    for row in changed:
        allowed = row["mask"] in MAY_CHANGE
        lines.append(f"{row['name']:<22} {row['key'][0]:>3}/{row['key'][1]:<3}  "
                     f"{'may change' if allowed else 'must not':<14} {row['area']:>14.4f} "
                     f"{row['outside']:>12.4f} {row['shapes'][0]:>14} {row['shapes'][1]:>13} "
                     f"{row['texts'][0]:>13} {row['texts'][1]:>12} {row['text_differences']:>10}")
    if not changed:
        lines.append("(no layer differs)")
    lines.append("")

    lines.append(f"{len(rows)} layers compared, {len(changed)} differ")
    recounted = [row for row in rows if not row["differs"] and row["shapes"][0] != row["shapes"][1]]
    for row in recounted:
        lines.append(f"same shapes, other count: {layer_label(row)} "
                     f"({row['shapes'][0]} before, {row['shapes'][1]} after)")
    unnamed = [row for row in rows if row["mask"] is None]
    for row in unnamed:
        lines.append(f"not in the layer map: {row['key'][0]}/{row['key'][1]}, counted as must not change")
    for name in other_tops:
        lines.append(f"other top cell, not compared: {name}")

    masks = sorted({row["mask"] or f"{row['key'][0]}/{row['key'][1]}" for row in changed})
    lines.append("masks that change: " + (" ".join(masks) if masks else "none"))

    # With free boxes, a must-not layer passes when it differs only inside
    # them; a text difference on such a layer always fails
    inside = [row for row in changed if row["mask"] not in MAY_CHANGE and arguments.free
              and row["mask"] is not None and row["outside"] == 0 and row["text_differences"] == 0]
    refused = [row for row in changed if row["mask"] not in MAY_CHANGE and row not in inside]
    if refused:
        verdict = ("gds_compare: FAIL must-not-change layers differ: "
                   + ", ".join(layer_label(row) for row in refused))
    elif inside:
        verdict = (f"gds_compare: PASS other layers differ only inside the {arguments.free_count} free boxes: "
                   + ", ".join(layer_label(row) for row in inside))
    elif changed:
        verdict = ("gds_compare: PASS only Metal1 to Metal5 and Via1 to Via4 differ: "
                   + ", ".join(layer_label(row) for row in changed))
    else:
        verdict = "gds_compare: PASS no layer differs"
    lines.append(verdict)
    return lines, not refused


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="fcrx")
    parser.add_argument("--layer-map", type=Path, default=LAYER_MAP)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--free", type=Path, help="boxes in um where an all-layer ECO may change every layer")
    arguments = parser.parse_args()

    try:
        rows, other_tops, read_time, total_time = compare(arguments)
        lines, passed = report_lines(arguments, rows, other_tops, read_time, total_time)
    except Exception as error:
        lines, passed = [f"gds_compare: FAIL error: {error}"], False

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
