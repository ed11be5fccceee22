# Macro band, set memory, channels, halos and rows on OpenDB
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

CHANNEL_UM = float(os.environ["MACRO_CHANNEL"])
HALO_UM = float(os.environ["MACRO_HALO"])
SET_RAM_OFFSET_UM = 5.0
ROW_MIN_SITES = 10


def um(value):
    return value / 1000.0


def plain(inst):
    """Instance name without the escapes that flattened names carry in OpenDB."""
    return inst.getName().replace("\\", "")


def index_of(inst):
    return int(re.search(r"_(\d+)/", plain(inst)).group(1))


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    rows = list(block.getRows())
    site = rows[0].getSite()
    site_width = site.getWidth()
    row_height = site.getHeight()

    def to_dbu(value_um):
        return int(round(value_um * dbu))

    def snap_up(x):
        return core.xMin() + math.ceil((x - core.xMin()) / site_width) * site_width

    # Macros by role
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    stats = sorted([m for m in macros if plain(m).startswith("u_stats_ram_")], key=index_of)
    matrix = sorted([m for m in macros if plain(m).startswith("u_matrix_ram_")], key=index_of)
    set_ram = [m for m in macros if plain(m).startswith("u_set_ram/")]
    if len(stats) != 4 or len(matrix) != 6 or len(set_ram) != 1 or len(macros) != 11:
        sys.exit(f"place_macros: unexpected macros {[plain(m) for m in macros]}")
    set_ram = set_ram[0]

    channel = to_dbu(CHANNEL_UM)
    halo = to_dbu(HALO_UM)
    keepouts = []
    channels = []

    # South band
    # Each pair faces one channel: the west macro is mirrored so that its pin edge (the
    # macro's left edge in R0) faces east. Pairs stand back to back, flush with the core's
    # south edge, whose height is on the M4 track grid.
    band = stats + matrix
    x = core.xMin()
    y = core.yMin()
    for west, east in zip(band[0::2], band[1::2]):
        width = west.getMaster().getWidth()
        height = west.getMaster().getHeight()
        west.setOrient("MY")
        west.setLocation(snap_up(x), y)
        east_x = snap_up(west.getBBox().xMax() + channel)
        east.setOrient("R0")
        east.setLocation(east_x, y)
        channels.append((west.getBBox().xMax(), y, east_x, y + height))
        x = east.getBBox().xMax()
        for inst in (west, east):
            box = inst.getBBox()
            keepouts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax() + halo))
    band_top = y + band[0].getMaster().getHeight()
    last = band[-1].getBBox()
    keepouts.append((last.xMax(), last.yMin(), last.xMax() + halo, last.yMax() + halo))

    # Set memory
    # North edge, just east of the centre, pins (left edge in R0) facing west to the solver
    # and former. Its y is a multiple of 2.16 um, so its M4 pins sit on tracks and it keeps
    # to the row grid; the sliver above it is cut with its halo.
    grid = to_dbu(2.16)
    set_height = set_ram.getMaster().getHeight()
    set_x = snap_up((core.xMin() + core.xMax()) // 2 + to_dbu(SET_RAM_OFFSET_UM))
    set_y = ((core.yMax() - set_height) // grid) * grid
    set_ram.setOrient("R0")
    set_ram.setLocation(set_x, set_y)
    box = set_ram.getBBox()
    keepouts.append((box.xMin(), box.yMin() - halo, box.xMax() + halo, core.yMax()))

    for inst in macros:
        inst.setPlacementStatus("FIRM")

    # Channel blockages
    # Soft: global placement keeps logic out of the channels, while repair and hold buffers
    # may still sit next to the macro pins.
    for x1, y1, x2, y2 in channels:
        blockage = odb.dbBlockage_create(block, x1, y1, x2, y2)
        blockage.setSoft()

    # Halos
    for x1, y1, x2, y2 in keepouts:
        odb.dbBlockage_create(block, x1, y1, x2, y2)

    # Rows
    # Each row is cut around the macros and their halos; pieces shorter than ten sites go.
    count = 0
    for row in rows:
        box = row.getBBox()
        spans = [(box.xMin(), box.xMax())]
        for x1, y1, x2, y2 in keepouts:
            if y1 >= box.yMax() or y2 <= box.yMin():
                continue
            cut = []
            for left, right in spans:
                if x2 <= left or x1 >= right:
                    cut.append((left, right))
                    continue
                if x1 > left:
                    cut.append((left, x1))
                if x2 < right:
                    cut.append((x2, right))
            spans = cut
        if spans == [(box.xMin(), box.xMax())]:
            continue
        name = row.getName()
        origin_y = row.getOrigin()[1]
        orient = row.getOrient()
        odb.dbRow_destroy(row)
        for part, (left, right) in enumerate(spans):
            start = snap_up(left)
            sites = (right - start) // site_width
            if sites < ROW_MIN_SITES:
                continue
            odb.dbRow_create(block, f"{name}_{part}", site, start, origin_y, orient, "HORIZONTAL", sites, site_width)
            count += 1

    for inst in macros:
        box = inst.getBBox()
        print(f"place_macros: {plain(inst):24s} {inst.getOrient():3s} "
              f"({um(box.xMin()):8.3f}, {um(box.yMin()):8.3f}) - ({um(box.xMax()):8.3f}, {um(box.yMax()):8.3f})")
    print(f"place_macros: band {um(band[0].getBBox().xMin()):.3f} to {um(last.xMax()):.3f} um, "
          f"top {um(band_top):.3f} um, {len(channels)} channels, {count} row pieces")
    design.writeDb(target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
