#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

SCALE = 1.12
LAYERS = ["met1", "met2", "met3"]
CUT_LAYERS = ["mcon", "via", "via2", "via3", "via4"]
# OpenRCX numbers the routing layers from li1, so met1 to met3 are its metals 2 to 4.
RCX_METALS = {2: "met1", 3: "met2", 4: "met3"}
RCX_LAYER_COUNT = 6
CORNERS = ["min", "nom", "max"]
BANNED = [
    r"sky130_fd_sc_hd__dlygate4sd\d+_\d+",
    r"sky130_fd_sc_hd__dlymetal6s\d+s_\d+",
    r"sky130_fd_sc_hd__clkdlybuf4s\d+_\d+",
    r"sky130_fd_sc_hd__xor2_1",
    r"sky130_fd_sc_hd__xnor2_1",
    r"sky130_fd_sc_hd__xor3_1",
    r"sky130_fd_sc_hd__mux4_1",
]
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class KitError(Exception):
    pass


def scaled(text):
    try:
        value = float(text)
    except ValueError:
        raise KitError(f"'{text}' is not a number")
    return value, f"{value * SCALE:.6g}"


# TECHNOLOGY LEF
def update_lef(path, changes):
    text = path.read_text()
    for layer in LAYERS:
        block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, flags=re.M | re.S)
        if not block:
            raise KitError(f"{path}: no LAYER {layer} block")
        if not re.search(r"^\s*TYPE ROUTING\s*;", block.group(1), flags=re.M):
            raise KitError(f"{path}: LAYER {layer} is not a routing layer")
        body = block.group(1)
        for entry in ["CAPACITANCE CPERSQDIST", "EDGECAPACITANCE"]:
            pattern = rf"^(\s*{entry}\s+)({NUMBER})(\s*;)"
            found = re.findall(pattern, body, flags=re.M)
            if len(found) != 1:
                raise KitError(f"{path}: LAYER {layer} has {len(found)} {entry} entries, not one")
            old, new = scaled(found[0][1])
            body = re.sub(pattern, lambda match: match.group(1) + new + match.group(3), body, flags=re.M)
            changes.append((path.name, layer, entry, found[0][1], new))
        text = text[:block.start(1)] + body + text[block.end(1):]
    return text


# CUT RESISTANCE
# The flow's technology LEF gives no resistance for its cut layers. Sign-off's IR analysis then takes the
# database's layer estimate (0.0058 ohm for a via4 cut against the kit's 0.38), so the updated LEF carries the
# kit's own figures, which the update leaves unchanged.
def add_cut_resistance(text, kit_path, changes):
    kit = kit_path.read_text()
    for layer in CUT_LAYERS:
        block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, flags=re.M | re.S)
        kit_block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", kit, flags=re.M | re.S)
        if not block or not kit_block:
            raise KitError(f"no LAYER {layer} block in {kit_path.name} or the flow's LEF")
        if not re.search(r"^\s*TYPE CUT\s*;", block.group(1), flags=re.M):
            raise KitError(f"LAYER {layer} is not a cut layer")
        if re.search(r"^\s*RESISTANCE\b", block.group(1), flags=re.M):
            raise KitError(f"LAYER {layer} already has a resistance in the flow's LEF")
        found = re.findall(rf"^\s*RESISTANCE\s+({NUMBER})\s*;", kit_block.group(1), flags=re.M)
        if len(found) != 1:
            raise KitError(f"{kit_path.name}: LAYER {layer} has {len(found)} RESISTANCE entries, not one")
        body = block.group(1).rstrip("\n") + f"\n  RESISTANCE {found[0]} ;\n"
        text = text[:block.start(1)] + body + text[block.end(1):]
        changes.append((kit_path.name, layer, "RESISTANCE (added)", "-", found[0]))
    return text


# OPENRCX RULES
# Each table line holds distance, coupling, fringe and resistance. Coupling and fringe of every met1 to met3
# table are scaled. The RESOVER tables carry resistance alone and stay as they are.
def update_rules(path, changes):
    lines = path.read_text().splitlines(keepends=True)
    counts = [line for line in lines if line.startswith("LayerCount")]
    if len(counts) != 1 or counts[0].split()[1:] != [str(RCX_LAYER_COUNT)]:
        raise KitError(f"{path}: expected 'LayerCount {RCX_LAYER_COUNT}', found {[line.strip() for line in counts]}")
    tables = {layer: 0 for layer in LAYERS}
    values = {layer: 0 for layer in LAYERS}
    metal = None
    kind = None
    index = 0
    while index < len(lines):
        line = lines[index]
        heading = re.match(r"^Metal (\d+) ([A-Z]+)", line)
        if heading:
            metal = int(heading.group(1))
            kind = heading.group(2)
        dist = re.match(r"^DIST count (\d+) width (" + NUMBER + r")\s*$", line)
        if dist:
            if metal is None:
                raise KitError(f"{path}:{index + 1}: a DIST table outside any Metal heading")
            count = int(dist.group(1))
            end = index + 1 + count
            if end >= len(lines) or lines[end].strip() != "END DIST":
                raise KitError(f"{path}:{index + 1}: table of {count} lines does not end with END DIST")
            layer = RCX_METALS.get(metal)
            for row in range(index + 1, end):
                fields = lines[row].split()
                if len(fields) != 4:
                    raise KitError(f"{path}:{row + 1}: expected 4 fields, found '{lines[row].strip()}'")
                for field in fields:
                    try:
                        scaled(field)
                    except KitError as error:
                        raise KitError(f"{path}:{row + 1}: {error}")
                if layer and kind != "RESOVER":
                    fields[1] = scaled(fields[1])[1]
                    fields[2] = scaled(fields[2])[1]
                    lines[row] = " ".join(fields) + "\n"
                    values[layer] += 2
            if layer and kind != "RESOVER" and count > 0:
                tables[layer] += 1
            index = end
        index += 1
    for layer in LAYERS:
        if tables[layer] == 0:
            raise KitError(f"{path}: no capacitance table for {layer}")
        changes.append((path.name, layer, f"coupling and fringe in {tables[layer]} tables", f"{values[layer]} values", "x1.12"))
    return "".join(lines)


# FLOW ESTIMATE
def update_set_rc(path, changes):
    text = path.read_text()
    for layer in LAYERS:
        pattern = rf"^(set_layer_rc -layer {layer} -capacitance )({NUMBER})( .*)$"
        found = re.findall(pattern, text, flags=re.M)
        if len(found) != 1:
            raise KitError(f"{path}: {len(found)} set_layer_rc capacitance lines for {layer}, not one")
        old, new = scaled(found[0][1])
        text = re.sub(pattern, lambda match: match.group(1) + new + match.group(3), text, flags=re.M)
        changes.append((path.name, layer, "set_layer_rc -capacitance", found[0][1], new))
    return text


# BANNED CELLS
def banned_cells(path):
    masters = re.findall(r"^MACRO (\S+)", path.read_text(), flags=re.M)
    if not masters:
        raise KitError(f"{path}: no MACRO found")
    cells = []
    for family in BANNED:
        matched = sorted(name for name in masters if re.fullmatch(family, name))
        if not matched:
            raise KitError(f"{path}: no cell matches the banned family {family}")
        cells += matched
    return cells


def main():
    flow = Path(os.environ.get("FLOW_HOME", "")) / "platforms/sky130hd"
    pdk = Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.tech/openlane"
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--tech-lef", type=Path, default=flow / "lef/sky130_fd_sc_hd.tlef")
    parser.add_argument("--kit-lef", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef")
    parser.add_argument("--cell-lef", type=Path, default=flow / "lef/sky130_fd_sc_hd_merged.lef")
    parser.add_argument("--set-rc", type=Path, default=flow / "setRC.tcl")
    parser.add_argument("--flow-rules", type=Path, default=flow / "rcx_patterns.rules")
    parser.add_argument("--rules-dir", type=Path, default=pdk)
    args = parser.parse_args()

    rules = [args.rules_dir / f"rules.openrcx.sky130A.{corner}.calibre" for corner in CORNERS]
    sources = [args.tech_lef, args.kit_lef, args.cell_lef, args.set_rc, args.flow_rules] + rules
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        sys.exit("kit update: missing " + ", ".join(missing) + " (check FLOW_HOME and PDK_ROOT)")

    changes = []
    outputs = {}
    try:
        outputs[args.tech_lef.name] = add_cut_resistance(update_lef(args.tech_lef, changes), args.kit_lef, changes)
        for path in rules + [args.flow_rules]:
            outputs[path.name] = update_rules(path, changes)
        outputs[args.set_rc.name] = update_set_rc(args.set_rc, changes)
        banned = banned_cells(args.cell_lef)
    except KitError as error:
        sys.exit(f"kit update: {error}")

    # Files are written only once every source has been read and changed.
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in outputs.items():
        (args.out / name).write_text(text)
    (args.out / "banned_cells.txt").write_text("\n".join(banned) + "\n")
    report = [f"{file:36} {layer:5} {entry:40} {old:>14} -> {new}" for file, layer, entry, old, new in changes]
    report.append(f"banned_cells.txt: {len(banned)} cells in {len(BANNED)} families")
    (args.out / "changes.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"kit update written to {args.out}")


if __name__ == "__main__":
    main()
