# Cells, flops and area per top-level instance from Yosys' hierarchical statistics
import csv
import json
import sys


def main(path):
    modules = json.load(open(path))["modules"]
    # Each module is one instance, named after its path; counts are local, areas include children.
    leaves = {}
    for name, stat in modules.items():
        scope = name.lstrip("\\").split("$", 1)[1] if "$" in name else name.lstrip("\\")
        types = stat["num_cells_by_type"]
        flops = sum(count for cell, count in types.items() if cell.startswith(("DFF", "SDF")))
        macros = sum(count for cell, count in types.items() if cell.startswith("fakeram"))
        children = sum(modules["\\" + cell]["area"] * count for cell, count in types.items() if "\\" + cell in modules)
        leaves[scope] = (stat["num_cells"], flops, macros, stat["area"] - children)

    top = [scope for scope in leaves if "." not in scope][0]
    units = {}
    for scope, (cells, flops, macros, area) in leaves.items():
        parts = scope.split(".")
        unit = parts[1] if len(parts) > 1 else "(top level)"
        total = units.setdefault(unit, [0, 0, 0, 0.0])
        total[0] += cells
        total[1] += flops
        total[2] += macros
        total[3] += area

    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["unit", "cells", "flops", "macros", "area_um2"])
    for unit, (cells, flops, macros, area) in sorted(units.items(), key=lambda item: -item[1][0]):
        writer.writerow([unit, cells, flops, macros, f"{area:.1f}"])
    totals = [sum(values[i] for values in units.values()) for i in range(4)]
    writer.writerow([top, totals[0], totals[1], totals[2], f"{totals[3]:.1f}"])


if __name__ == "__main__":
    main(sys.argv[1])
