#!/usr/bin/env python3
"""Cell count of a synthesized level, from the hierarchy totals of the Yosys statistics."""

import re
import sys


def main():
    text = open(sys.argv[1]).read()
    totals = text.split("=== design hierarchy ===")[-1]
    counts = {}
    for count, area, cell in re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\S+|fake\S+)$", totals, re.M):
        counts[cell] = (int(count), float(area))

    def total(test):
        return sum(n for cell, (n, _) in counts.items() if test(cell))

    def area(test):
        return sum(a for cell, (_, a) in counts.items() if test(cell))

    def is_sram(cell):
        return cell.startswith("fake")

    def is_flop(cell):
        return cell.startswith(("DFF", "SDF"))

    def is_gate(cell):
        return cell.startswith("ICG")

    cells = total(lambda cell: True)
    logic = cells - total(is_sram)
    print(f"cells {cells}")
    print(f"standard_cells {logic}")
    print(f"flops {total(is_flop)}")
    print(f"clock_gates {total(is_gate)}")
    print(f"srams {total(is_sram)}")
    print(f"standard_cell_area_um2 {area(lambda cell: not is_sram(cell)):.1f}")
    print(f"sram_area_um2 {area(is_sram):.1f}")
    for flavour, suffix in (("lvt", "_L"), ("rvt", "_R"), ("slvt", "_SL")):
        share = total(lambda cell: cell.endswith(suffix)) / max(logic, 1)
        print(f"{flavour}_pct {100 * share:.1f}")


if __name__ == "__main__":
    main()
