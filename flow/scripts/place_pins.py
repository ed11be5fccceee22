# Top-level pins by edge on OpenDB
import bisect
import os
import re
import sys

import odb
from openroad import Design, Tech

PIN_LENGTH_UM = 0.5
PIN_PITCH_UM = 0.384
SCAN_CHAINS = int(os.environ["SCAN_CHAINS"])


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    horizontal = block.getTech().findLayer("M4")
    vertical = block.getTech().findLayer("M5")
    tracks = {
        "y": sorted(block.findTrackGrid(horizontal).getGridY()),
        "x": sorted(block.findTrackGrid(vertical).getGridX()),
    }

    def to_dbu(value_um):
        return int(round(value_um * dbu))

    length = to_dbu(PIN_LENGTH_UM)
    pitch = to_dbu(PIN_PITCH_UM)

    terms = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
    west = sorted([n for n in terms if n.startswith("pix_in_")], key=bit_key)
    east = sorted([n for n in terms if n.startswith("pix_out_")], key=bit_key)
    scan = [n for n in terms if n.startswith(("scan_in[", "scan_out["))]
    north = [n for n in terms if n not in west + east + scan]

    def legalize(wanted, axis, low, high):
        """Keep the wanted order and put each pin on the first track at least a pitch past the last."""
        grid = tracks[axis]
        placed = []
        last = None
        for name, position in sorted(wanted, key=lambda item: item[1]):
            position = max(position, low if last is None else last + pitch)
            position = grid[bisect.bisect_left(grid, position)]
            if position > high:
                sys.exit(f"place_pins: {name} does not fit on its edge")
            placed.append((name, position))
            last = position
        return placed

    def spread(names, low, high):
        step = (high - low) / max(len(names), 1)
        return [(name, int(low + (i + 0.5) * step)) for i, name in enumerate(names)]

    def make_pin(name, layer, x1, y1, x2, y2):
        pin = odb.dbBPin_create(terms[name])
        odb.dbBox_create(pin, layer, x1, y1, x2, y2)
        pin.setPlacementStatus("FIRM")

    half = horizontal.getWidth() // 2

    # West edge: pixel input, above the macro band
    band_top = max(inst.getBBox().yMax() for inst in block.getInsts()
                   if inst.getMaster().isBlock() and inst.getBBox().yMin() == core.yMin())
    low = band_top + to_dbu(5.0)
    for name, y in legalize(spread(west, low, core.yMax()), "y", low, core.yMax()):
        make_pin(name, horizontal, die.xMin(), y - half, die.xMin() + length, y + half)

    # East edge: pixel output, centred on the edge
    span = len(east) * 2 * pitch
    low = (core.yMin() + core.yMax() - span) // 2
    for name, y in legalize(spread(east, low, low + span), "y", core.yMin(), core.yMax()):
        make_pin(name, horizontal, die.xMax() - length, y - half, die.xMax(), y + half)

    # North edge
    # AXI write channels west of the centre, clock, resets and test pins at the centre (clk
    # in the middle, under the root buffer), read channels, irq and axi_phase east of it.
    # scan_in[i] and scan_out[i] stand side by side over the i-th sixteenth of the width,
    # where chain i is stitched.
    centre = (core.xMin() + core.xMax()) // 2
    control = sorted([n for n in north if not n.startswith("s_axi_") and n not in ("irq", "axi_phase")])
    control.remove("clk")
    control.insert(len(control) // 2, "clk")
    write_side = sorted([n for n in north if re.match(r"s_axi_(aw|w|b)", n)], key=bit_key)
    read_side = sorted([n for n in north if re.match(r"s_axi_(ar|r)", n)], key=bit_key) + ["irq", "axi_phase"]
    ordered = write_side + control + read_side
    clock_index = ordered.index("clk")
    wanted = [(name, centre + (i - clock_index) * 2 * pitch) for i, name in enumerate(ordered)]
    width = core.xMax() - core.xMin()
    for chain in range(SCAN_CHAINS):
        x = core.xMin() + (2 * chain + 1) * width // (2 * SCAN_CHAINS)
        wanted += [(f"scan_in[{chain}]", x), (f"scan_out[{chain}]", x + 1)]
    half = vertical.getWidth() // 2
    for name, x in legalize(wanted, "x", core.xMin(), core.xMax()):
        make_pin(name, vertical, x - half, die.yMax() - length, x + half, die.yMax())

    unplaced = [name for name, term in terms.items() if not list(term.getBPins())]
    if unplaced:
        sys.exit(f"place_pins: no edge for {unplaced}")
    print(f"place_pins: west {len(west)}, east {len(east)}, north {len(north) + len(scan)}")
    design.writeDb(target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
