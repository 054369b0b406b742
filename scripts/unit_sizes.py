#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

UNIT_NAMES = {
    "u_ingress": "ingress",
    "u_mapper": "mapper",
    "u_ifft": "ifft",
    "u_shaper": "shaper",
    "u_dpd": "dpd",
    "u_conv_fifo": "conv_fifo",
    "u_obs_fifo": "obs_fifo",
    "u_adapt": "adapt",
}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_sizes.py SYNTH_STAT")
    text = open(sys.argv[1]).read()
    sections = re.split(r"^=== (.+) ===$", text, flags=re.M)
    if len(sections) < 3:
        sys.exit(f"unit_sizes: no module sections in {sys.argv[1]}")
    cells = defaultdict(int)
    flops = defaultdict(int)
    macros = defaultdict(int)
    seen_top = False
    for header, body in zip(sections[1::2], sections[2::2]):
        if header == "design hierarchy":
            continue
        count = re.search(r"^\s+(\d+)\s+\S+\s+cells$", body, flags=re.M)
        if not count:
            sys.exit(f"unit_sizes: no cell count for {header}")
        if header == "moire_tx":
            unit = "top"
            seen_top = True
        else:
            if "$" not in header:
                sys.exit(f"unit_sizes: module {header} carries no instance path")
            path = header.split("$", 1)[1].split(".")
            if path[0] != "moire_tx":
                sys.exit(f"unit_sizes: unexpected path in {header}")
            unit = UNIT_NAMES.get(path[1], "top") if len(path) > 1 else "top"
        module_cells = 0
        for line in body.splitlines():
            match = re.match(r"^\s+(\d+)\s+\S+\s+(sky130_\S+)$", line)
            if not match:
                continue
            number, cell = int(match.group(1)), match.group(2)
            if cell.startswith("sky130_sram"):
                macros[unit] += number
                continue
            module_cells += number
            if re.search(r"__(s?df|sedf|dlx)", cell):
                flops[unit] += number
        cells[unit] += module_cells
    if not seen_top:
        sys.exit("unit_sizes: no statistics for the top module")

    order = list(UNIT_NAMES.values()) + ["top"]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    print("     - Cells")
    print("     - Flops")
    print("     - SRAMs")
    for unit in order:
        print(f"   * - ``{unit}``")
        print(f"     - {cells[unit]:,}")
        print(f"     - {flops[unit]:,}")
        print(f"     - {macros[unit]}")
    print("   * - Total")
    print(f"     - {sum(cells.values()):,}")
    print(f"     - {sum(flops.values()):,}")
    print(f"     - {sum(macros.values())}")


if __name__ == "__main__":
    main()
