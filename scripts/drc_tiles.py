#!/usr/bin/env python3
# ------------------------------------------------------------------------------
#  drc_tiles.py : overlapping layout tiles and their DRC markers
# ------------------------------------------------------------------------------
"""Cuts a layout into tiles for the kit's DRC runner, and counts the markers
of each tile's reports that touch the tile's own area (its core).

    python3 scripts/drc_tiles.py cut GDS TOP FOLDER --tile 400 --halo 40
    python3 scripts/drc_tiles.py count FOLDER LU.c LU.c1

Each tile holds its core and a halo around it. A marker that touches no
core comes from the cut and is listed, but never counted. The runner must
run flat, so that every marker lies in the top cell's coordinates.
"""

import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# Lines that each deck writes to its log at its end
FINISHED = {"main": "KLayout DRC run for tables 'main' completed",
            "sg13g2_maximal": "KLayout DRC run for maximum ruleSet completed"}

POINT = re.compile(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?),(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)")


# ------------------------------------------------------------------------------
#  Cut
# ------------------------------------------------------------------------------

def cut(gds, top, folder, tile_um, halo_um):
    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(top):
        sys.exit(f"drc_tiles: {gds} has no cell {top}")
    cell = layout.cell(top)
    extent = cell.bbox()
    if extent.empty():
        sys.exit(f"drc_tiles: {top} is empty")

    columns = max(1, math.ceil(extent.width() * layout.dbu / tile_um))
    rows = max(1, math.ceil(extent.height() * layout.dbu / tile_um))
    halo = round(halo_um / layout.dbu)
    folder.mkdir(parents=True, exist_ok=True)

    lines = []
    for row in range(rows):
        for column in range(columns):
            core = db.Box(extent.left + extent.width() * column // columns,
                          extent.bottom + extent.height() * row // rows,
                          extent.left + extent.width() * (column + 1) // columns,
                          extent.bottom + extent.height() * (row + 1) // rows)
            name = f"tile_{row:02d}_{column:02d}"
            clipped = layout.clip(cell.cell_index(), core.enlarged(halo, halo))

            piece = db.Layout()
            piece.dbu = layout.dbu
            piece.create_cell(top).copy_tree(layout.cell(clipped))
            piece.write(str(folder / f"{name}.gds"))
            layout.prune_cell(clipped, -1)

            core_um = core.to_dtype(layout.dbu)
            lines.append(f"{name} {core_um.left:.3f} {core_um.bottom:.3f} {core_um.right:.3f} {core_um.top:.3f}")

    (folder / "tiles.txt").write_text("\n".join(lines) + "\n")
    print(f"drc_tiles: {len(lines)} tiles ({columns} x {rows}) of {gds}, halo {halo_um} um")


# ------------------------------------------------------------------------------
#  Count
# ------------------------------------------------------------------------------

def read_report(report, top):
    """(rules declared, [(rule, box or None)]) of one merged report."""
    root = ElementTree.parse(report).getroot()
    if root.find("items") is None or root.find("categories") is None:
        raise ValueError("no categories or items")
    rules = {category.findtext("name", "").strip("'\"") for category in root.iterfind(".//categories/category")}
    markers = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        cell = (item.findtext("cell") or top).split(":")[0]
        points = [tuple(map(float, point)) for value in item.iterfind("values/value")
                  for point in POINT.findall(value.text or "")]
        if cell != top or not points:
            markers.append((rule, None))
            continue
        xs, ys = zip(*points)
        markers.append((rule, db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return rules, markers


def count(folder, required):
    problems, core_found, halo_found = [], Counter(), Counter()
    declared = None
    tiles = [line.split() for line in (folder / "tiles.txt").read_text().split("\n") if line.strip()]
    if not tiles:
        problems.append("tiles.txt lists no tile")

    top = (folder / "top.txt").read_text().strip()

    print(f"{'tile':<14}{'exit':>6}{'core':>8}{'halo':>8}  state")
    for name, *box in tiles:
        core = db.DBox(*map(float, box))
        run = folder / name
        exit_file = run / "exit"
        exit_code = exit_file.read_text().strip() if exit_file.exists() else "none"

        state = []
        if exit_code in ("124", "137"):
            state.append("timed out")
        elif exit_code not in ("0", "1"):
            state.append(f"runner exit {exit_code}")
        for deck, line in FINISHED.items():
            log = run / f"{name}_{top}_{deck}.log"
            if not log.exists() or line not in log.read_text(errors="replace"):
                state.append(f"{deck} did not end")

        found = Counter()
        try:
            rules, markers = read_report(run / f"{name}_{top}_full.lyrdb", top)
            if missing := sorted(set(required) - rules):
                state.append("rules not run: " + " ".join(missing))
            if declared is None:
                declared = rules
            elif rules != declared:
                state.append(f"declares {len(rules)} rules, the first tile {len(declared)}")
            for rule, marker in markers:
                found[rule, "halo" if marker and not marker.touches(core) else "core"] += 1
            if unread := sum(marker is None for rule, marker in markers):
                state.append(f"{unread} markers outside the top cell or unread")
        except (OSError, ElementTree.ParseError, ValueError) as error:
            state.append(f"no readable report ({error.__class__.__name__})")

        core_markers = sum(number for (rule, where), number in found.items() if where == "core")
        halo_markers = sum(number for (rule, where), number in found.items() if where == "halo")
        for (rule, where), number in found.items():
            (core_found if where == "core" else halo_found)[rule] += number
        if core_markers:
            state.append("markers in the core")
        problems += [f"{name}: {text}" for text in state]
        print(f"{name:<14}{exit_code:>6}{core_markers:>8}{halo_markers:>8}  {'; '.join(state) or 'ended'}")

    print()
    print(f"{'rule':<14}{'core':>8}{'halo':>8}")
    for rule in sorted(set(core_found) | set(halo_found)):
        print(f"{rule:<14}{core_found[rule]:>8}{halo_found[rule]:>8}")
    print()
    print(f"drc_tiles: {len(tiles)} tiles, {len(declared or ())} rules, "
          f"{sum(core_found.values())} markers in cores, {sum(halo_found.values())} in halos only")
    if problems:
        print(f"drc_tiles: FAIL ({len(problems)} problems)")
        return 1
    print("drc_tiles: PASS")
    return 0


# ------------------------------------------------------------------------------
#  Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layout tiles for the kit's DRC runner")
    commands = parser.add_subparsers(dest="command", required=True)
    cutting = commands.add_parser("cut")
    cutting.add_argument("gds")
    cutting.add_argument("top")
    cutting.add_argument("folder", type=Path)
    cutting.add_argument("--tile", type=float, default=400.0)
    cutting.add_argument("--halo", type=float, default=40.0)
    counting = commands.add_parser("count")
    counting.add_argument("folder", type=Path)
    counting.add_argument("required", nargs="*")
    args = parser.parse_args()

    if args.command == "cut":
        cut(args.gds, args.top, args.folder, args.tile, args.halo)
        (args.folder / "top.txt").write_text(args.top + "\n")
        return 0
    return count(args.folder, args.required)


if __name__ == "__main__":
    sys.exit(main())
