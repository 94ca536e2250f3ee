#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import collections
import re
import sys

# At most a quarter of the cells may be SLVT (Specification of
# Bishkek-Dslash, section Power and layers)
SLVT_LIMIT_PERCENT = 25.0

CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class Unreadable(Exception):
    pass


def read_components(path):
    """Count the masters of the COMPONENTS section of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    masters = collections.Counter()
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unread component statement: {' '.join(words)[:80]}")
        masters[words[2]] += 1
    if sum(masters.values()) != declared:
        raise Unreadable(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


def sort_cells(path, masters, blocks):
    """Split the components into cells by flavor, physical cells and blocks."""
    flavors = collections.Counter()
    physical = 0
    found_blocks = collections.Counter()
    for master, count in masters.items():
        if master in blocks:
            found_blocks[master] += count
        elif PHYSICAL.match(master):
            physical += count
        elif CELL.match(master):
            flavors[FLAVORS[CELL.match(master).group(1)]] += count
        elif master.startswith("fakeram"):
            found_blocks[master] += count
        else:
            raise Unreadable(f"{path}: master {master} is neither a cell of the kit nor a known block")
    return flavors, physical, found_blocks


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of the top and its tiles")
    parser.add_argument("--top", required=True, help="DEF of dslash_top")
    parser.add_argument("--tile", required=True, help="DEF of dslash_tile")
    parser.add_argument("--tiles", type=int, required=True, help="tile instances that the top must hold")
    arguments = parser.parse_args()

    try:
        print(f"cell-share: reading {arguments.tile}")
        tile, tile_physical, tile_blocks = sort_cells(arguments.tile, read_components(arguments.tile), set())
        print(f"cell-share: reading {arguments.top}")
        top, top_physical, top_blocks = sort_cells(arguments.top, read_components(arguments.top), {"dslash_tile"})
    except (OSError, Unreadable) as error:
        print(f"FAIL cell-share: {error}")
        return 1

    copies = top_blocks.pop("dslash_tile", 0)
    if copies != arguments.tiles:
        print(f"FAIL cell-share: the top holds {copies} tile instances, {arguments.tiles} expected")
        return 1
    if tile_blocks:
        print(f"FAIL cell-share: the tile holds blocks {dict(tile_blocks)}")
        return 1

    # Add the top's own cells to a copy of the tile's for each instance
    total = collections.Counter(top)
    for flavor, count in tile.items():
        total[flavor] += copies * count

    print(f"cell-share: {'flavor':8} {'tile':>9} {'top':>9} {'all':>9}")
    for flavor in ("LVT", "SLVT", "RVT", "SRAM"):
        print(f"cell-share: {flavor:8} {tile[flavor]:9d} {top[flavor]:9d} {total[flavor]:9d}")
    cells = sum(total.values())
    print(f"cell-share: {'cells':8} {sum(tile.values()):9d} {sum(top.values()):9d} {cells:9d}"
          f"  ({copies} tiles and the top's own cells)")
    print(f"cell-share: left out: {tile_physical} tap, fill and decap cells a tile, {top_physical} at the top,"
          f" and the blocks {dict(top_blocks)}")
    if cells == 0:
        print("FAIL cell-share: no cells were found")
        return 1

    share = 100.0 * total["SLVT"] / cells
    verdict = "PASS" if share <= SLVT_LIMIT_PERCENT else "FAIL"
    print(f"{verdict} SLVT share: {share:.2f} % of {cells} cells, limit at most {SLVT_LIMIT_PERCENT:g} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
