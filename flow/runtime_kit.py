#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
ANTENNA_GATE_AREA = "0.06"


def liberty_without_pin_limit(text):
    # The 0.04 ns pin limit lies below any driver's slew and stops repair_design at the slow corner.
    # The SDC's max transition replaces it, and the pins are listed as macro pins in sign-off.
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s+max_transition\s*:\s*0\.04\s*;", line)]
    if len(lines) - len(kept) == 0:
        raise SystemExit("no 0.04 ns max_transition found: the kit's view has changed")
    return "".join(kept)


def lef_with_antenna_area(text):
    # The kit's LEF has no antenna values, so check_antennas would pass nets that break the rule in the GDS.
    count = 0

    def add(match):
        nonlocal count
        count += 1
        return f"{match.group(0)}\n{match.group(1)}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;"

    text = re.sub(r"^(\s+)DIRECTION INPUT ;", add, text, flags=re.M)
    if count == 0:
        raise SystemExit("no input pin found in the LEF")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.ref/sky130_sram_macros"
    if not kit.is_dir():
        sys.exit(f"{kit} not found: set PDK_ROOT")
    args.out.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        liberty = kit / "lib" / f"{macro}_TT_1p8V_25C.lib"
        lef = kit / "lef" / f"{macro}.lef"
        (args.out / liberty.name).write_text(liberty_without_pin_limit(liberty.read_text()))
        (args.out / lef.name).write_text(lef_with_antenna_area(lef.read_text()))
        print(f"wrote {args.out / liberty.name} and {args.out / lef.name}")


if __name__ == "__main__":
    main()
