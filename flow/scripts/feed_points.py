# Feed points for the drop analysis: both ends of every M7 supply strap, as power.sources entries
import sys

from openroad import Design, Tech


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    lines = ["# M7 strap ends on the north and south edges, written by flow/scripts/feed_points.py", "[power]"]
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        points = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M7":
                    continue
                if box.yMin() != die.yMin() or box.yMax() != die.yMax():
                    sys.exit(f"feed_points: {net.getName()} strap at x {box.xMin() / dbu} does not span the die")
                x = (box.xMin() + box.xMax()) / 2 / dbu
                points.append(f'["M7", {x:.3f}, {box.yMin() / dbu:.3f}]')
                points.append(f'["M7", {x:.3f}, {box.yMax() / dbu:.3f}]')
        if not points:
            sys.exit(f"feed_points: no M7 straps on {net.getName()}")
        lines.append(f"sources.{net.getName()} = [" + ", ".join(points) + "]")
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"feed_points: wrote {target}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
