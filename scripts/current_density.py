#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import traceback
from collections import defaultdict, deque
from pathlib import Path

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
# The kit gives local interconnect no current limit, so li1 is reported without a ratio.
UNLIMITED = {"li1"}
BIN = 20000


class CheckError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CheckError(f"{where}: '{text}' is not a number")
    return value


# TECHNOLOGY LEF
# Each layer's DC and AC limits and capacitance per unit. A limit given as a table (by width, cut area or
# frequency) is not read, and stops the check rather than being skipped.
def read_lef(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    layers = {}
    order = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind:
            raise CheckError(f"{path}: LAYER {name} has no TYPE")
        layer = {"type": kind.group(1), "dc": None, "ac": None}
        for key, pattern in (("dc", r"\bDCCURRENTDENSITY\s+AVERAGE\b([^;]*);"),
                             ("ac", r"\bACCURRENTDENSITY\s+RMS\b([^;]*);")):
            found = re.findall(pattern, body)
            if len(found) > 1:
                raise CheckError(f"{path}: LAYER {name} has {len(found)} {key.upper()} current statements")
            if found:
                value = found[0].strip()
                if not re.fullmatch(NUMBER, value):
                    raise CheckError(f"{path}: LAYER {name} gives its {key.upper()} limit as a table, which is not read: '{value}'")
                layer[key] = float(value)
        width = re.search(rf"^\s*WIDTH\s+({NUMBER})\s*;", body, flags=re.M)
        layer["width"] = float(width.group(1)) if width else None
        area = re.search(rf"\bCAPACITANCE\s+CPERSQDIST\s+({NUMBER})\s*;", body)
        edge = re.search(rf"\bEDGECAPACITANCE\s+({NUMBER})\s*;", body)
        layer["area_cap"] = float(area.group(1)) if area else None
        layer["edge_cap"] = float(edge.group(1)) if edge else None
        layers[name] = layer
        order.append(name)
    if not layers:
        raise CheckError(f"{path}: no LAYER found")
    if not any(layer["dc"] is not None for layer in layers.values()):
        raise CheckError(f"{path}: no DCCURRENTDENSITY section on any layer")
    stack = [name for name in order if layers[name]["type"] in ("ROUTING", "CUT")]
    return layers, stack


def cut_between(stack, layers, lower, upper):
    if lower not in stack or upper not in stack:
        raise CheckError(f"layers {lower} and {upper} are not both in the technology LEF")
    low, high = sorted((stack.index(lower), stack.index(upper)))
    between = stack[low + 1:high]
    if len(between) != 1 or layers[between[0]]["type"] != "CUT":
        raise CheckError(f"{lower} and {upper} are not adjacent metals")
    return between[0]


def limit_of(layers, layer, key):
    if layer not in layers:
        raise CheckError(f"layer {layer} is not in the technology LEF")
    value = layers[layer][key]
    if value is None and layer not in UNLIMITED:
        statement = "DCCURRENTDENSITY AVERAGE" if key == "dc" else "ACCURRENTDENSITY RMS"
        raise CheckError(f"the technology LEF has no {statement} on {layer}")
    return value


# LIBERTY
def read_liberty(path):
    try:
        head = Path(path).read_text()[:20000]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    values = {}
    for key in ("nom_voltage", "slew_derate_from_library", "slew_lower_threshold_pct_rise",
                "slew_upper_threshold_pct_rise", "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall"):
        found = re.search(rf"\b{key}\s*:\s*({NUMBER})\s*;", head)
        if not found:
            raise CheckError(f"{path}: no {key} in the library header")
        values[key] = float(found.group(1))
    if abs(values["slew_derate_from_library"] - 1.0) > 1e-6:
        raise CheckError(f"{path}: slew_derate_from_library is {values['slew_derate_from_library']}, not 1")
    spans = [values[f"slew_upper_threshold_pct_{edge}"] - values[f"slew_lower_threshold_pct_{edge}"]
             for edge in ("rise", "fall")]
    return values["nom_voltage"], min(spans) / 100.0


# SPEF TOTALS
def wire_caps(arguments):
    totals = {}
    for spef in arguments.spef:
        corner = Path(spef).stem
        scale = None
        names = {}
        count = 0
        try:
            with open(spef) as file:
                for line in file:
                    if line.startswith("*D_NET"):
                        fields = line.split()
                        if len(fields) != 3 or scale is None:
                            raise CheckError(f"{spef}: unreadable line '{line.strip()}'")
                        name = names.get(fields[1], fields[1]).replace("\\", "")
                        farads = number(fields[2], spef) * scale
                        if name not in totals:
                            totals[name] = {}
                        totals[name][corner] = farads
                        count += 1
                    elif line.startswith("*C_UNIT"):
                        fields = line.split()
                        units = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}
                        if len(fields) != 3 or fields[2].upper() not in units:
                            raise CheckError(f"{spef}: unreadable line '{line.strip()}'")
                        scale = number(fields[1], spef) * units[fields[2].upper()]
                    elif line.startswith("*") and line[1:2].isdigit():
                        fields = line.split()
                        if len(fields) == 2:
                            names[fields[0]] = fields[1]
        except OSError as error:
            raise CheckError(f"cannot read {spef}: {error}")
        if count == 0:
            raise CheckError(f"{spef}: no *D_NET")
    corners = [Path(spef).stem for spef in arguments.spef]
    largest = defaultdict(int)
    with open(arguments.out, "w") as out:
        for name, by_corner in totals.items():
            if len(by_corner) != len(corners):
                raise CheckError(f"net {name} is missing from some of {', '.join(corners)}")
            corner = max(by_corner, key=by_corner.get)
            largest[corner] += 1
            out.write(f"{name}\t{by_corner[corner]:.6e}\t{corner}\n")
    with open(arguments.summary, "w") as out:
        for corner in corners:
            out.write(f"{corner}\t{largest[corner]}\n")


# SUPPLY NETS
def read_table(path, minimum):
    rows = []
    try:
        with open(path) as file:
            for number_, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) < minimum:
                    raise CheckError(f"{path}:{number_}: expected {minimum} fields, found {len(fields)}")
                rows.append(fields)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    return rows


def bins(x0, y0, x1, y1):
    for bx in range(x0 // BIN, x1 // BIN + 1):
        for by in range(y0 // BIN, y1 // BIN + 1):
            yield bx, by


def check_supply(arguments, layers, stack):
    shapes = defaultdict(list)
    for fields in read_table(Path(arguments.work) / "supply_shapes.tsv", 6):
        net, layer = fields[0], fields[1]
        x0, y0, x1, y1 = (int(value) for value in fields[2:6])
        for key in bins(x0, y0, x1, y1):
            shapes[(net, layer) + key].append((x0, y0, x1, y1))
    vias_at = {}
    vias_near = defaultdict(list)
    for fields in read_table(Path(arguments.work) / "supply_vias.tsv", 12):
        net, name, cut, bottom, top = fields[0:5]
        cuts = int(fields[5])
        x, y, x0, y0, x1, y1 = (int(value) for value in fields[6:12])
        via = {"net": net, "name": name, "cut": cut, "cuts": cuts, "x": x, "y": y, "current": 0.0, "rows": 0}
        vias_at[(net, cut, x, y)] = via
        for key in bins(x0, y0, x1, y1):
            vias_near[(net, cut) + key].append((x0, y0, x1, y1, via))

    results = []
    per_layer = defaultdict(lambda: {"rows": 0, "worst": None})
    unmatched = []
    for net, path in arguments.current:
        try:
            file = open(path, newline="")
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        with file:
            reader = csv.reader(file)
            header = next(reader, None)
            if header is None or len(header) != 7 or header[6].strip() != "Current":
                raise CheckError(f"{path}: unexpected header {header}")
            count = 0
            for number_, row in enumerate(reader, 2):
                where = f"{path}:{number_}"
                if len(row) != 7:
                    raise CheckError(f"{where}: expected 7 fields, found {len(row)}")
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (round(number(row[index], where) * arguments.dbu) for index in (1, 2, 4, 5))
                amperes = number(row[6], where)
                if layer0 not in layers or layer1 not in layers:
                    raise CheckError(f"{where}: layer {layer0} or {layer1} is not in the technology LEF")
                count += 1
                milliamps = abs(amperes) * 1e3
                if layer0 == layer1:
                    if x0 != x1 and y0 != y1:
                        raise CheckError(f"{where}: segment is not along an axis")
                    width = segment_width(shapes, net, layer0, x0, y0, x1, y1)
                    if width is None:
                        unmatched.append(f"{where}: {layer0} segment ({x0 / arguments.dbu}, {y0 / arguments.dbu}) "
                                         f"to ({x1 / arguments.dbu}, {y1 / arguments.dbu}) lies on no {net} shape")
                        continue
                    limit = limit_of(layers, layer0, "dc")
                    width_um = width / arguments.dbu
                    record = {"class": "supply", "net": net, "kind": "wire", "layer": layer0, "width": width_um,
                              "cuts": "", "x0": x0, "y0": y0, "x1": x1, "y1": y1, "measure": "average",
                              "current": milliamps,
                              "limit": None if limit is None else limit * width_um}
                    finish(record)
                    results.append(record)
                    tally(per_layer, record)
                else:
                    cut = cut_between(stack, layers, layer0, layer1)
                    via = find_via(vias_at, vias_near, net, cut, ((x0, y0), (x1, y1)))
                    if via is None:
                        unmatched.append(f"{where}: {layer0} to {layer1} via at ({x0 / arguments.dbu}, "
                                         f"{y0 / arguments.dbu}) matches no {net} via")
                        continue
                    via["current"] += milliamps
                    via["rows"] += 1
            if count == 0:
                raise CheckError(f"{path}: no rows")
    for via in vias_at.values():
        if via["rows"] == 0:
            continue
        limit = limit_of(layers, via["cut"], "dc")
        record = {"class": "supply", "net": via["net"], "kind": "via", "layer": via["cut"], "width": "",
                  "cuts": via["cuts"], "x0": via["x"], "y0": via["y"], "x1": via["x"], "y1": via["y"],
                  "measure": "average", "current": via["current"] / via["cuts"], "limit": limit,
                  "via": via["name"], "rows": via["rows"]}
        finish(record)
        results.append(record)
        tally(per_layer, record)
    shared = sum(1 for via in vias_at.values() if via["rows"] > 1)
    unused = sum(1 for via in vias_at.values() if via["rows"] == 0)
    return results, per_layer, unmatched, {"vias": len(vias_at), "shared": shared, "unused": unused}


# The segment takes the width of the widest shape that holds both its ends, across the segment. A segment that
# no single shape holds takes the narrowest shape under its middle.
def segment_width(shapes, net, layer, x0, y0, x1, y1):
    xm, ym = (x0 + x1) // 2, (y0 + y1) // 2
    candidates = shapes.get((net, layer, xm // BIN, ym // BIN), [])
    horizontal = y0 == y1 and x0 != x1
    vertical = x0 == x1 and y0 != y1
    best = None
    for left, bottom, right, top in candidates:
        if all(left <= x <= right and bottom <= y <= top for x, y in ((x0, y0), (x1, y1))):
            width = (top - bottom) if horizontal else (right - left) if vertical else min(top - bottom, right - left)
            best = width if best is None else max(best, width)
    if best is not None:
        return best
    for left, bottom, right, top in candidates:
        if left <= xm <= right and bottom <= ym <= top:
            width = (top - bottom) if horizontal else (right - left) if vertical else min(top - bottom, right - left)
            best = width if best is None else min(best, width)
    return best


# A solver via row joins a node on each metal. The via's origin is one of the two nodes, or where the strap
# of one node crosses that of the other, so a row is matched by origin first and by the via's extent after.
def find_via(vias_at, vias_near, net, cut, nodes):
    (x0, y0), (x1, y1) = nodes
    nodes = ((x0, y0), (x1, y1), (x0, y1), (x1, y0))
    for x, y in nodes:
        via = vias_at.get((net, cut, x, y))
        if via is not None:
            return via
    best = None
    for x, y in nodes:
        for left, bottom, right, top, via in vias_near.get((net, cut, x // BIN, y // BIN), []):
            if left <= x <= right and bottom <= y <= top:
                distance = abs(via["x"] - x) + abs(via["y"] - y)
                if best is None or distance < best[0]:
                    best = (distance, via)
    return None if best is None else best[1]


def finish(record):
    record["ratio"] = None if record["limit"] is None else record["current"] / record["limit"]


def tally(per_layer, record):
    key = (record["class"], record["layer"], record["measure"])
    entry = per_layer[key]
    entry["rows"] += 1
    if record["ratio"] is None:
        density = record["current"] / record["width"] if record["width"] else record["current"]
        if entry["worst"] is None or density > entry["worst"]["density"]:
            entry["worst"] = dict(record, density=density)
    elif entry["worst"] is None or record["ratio"] > entry["worst"]["ratio"]:
        entry["worst"] = record


# CLOCK AND SIGNAL NETS
def check_nets(arguments, layers, volts, ramp_fraction):
    nets = {}
    for fields in read_table(Path(arguments.work) / "nets.tsv", 8):
        name, net_class, clock = fields[0:3]
        nets[name] = {"class": net_class, "clock": clock, "rate": number(fields[3], name),
                      "driver": fields[4], "rise": number(fields[5], name), "fall": number(fields[6], name),
                      "wire_max": number(fields[7], name), "pins": [], "wires": [], "vias": []}
    if not nets:
        raise CheckError("no clock or signal nets were written")
    for fields in read_table(Path(arguments.work) / "pins.tsv", 4):
        name = fields[0]
        if name not in nets:
            raise CheckError(f"pin {fields[1]} of an unknown net {name}")
        shapes = fields[4:]
        if len(shapes) % 5:
            raise CheckError(f"pin {fields[1]}: unreadable shapes")
        nets[name]["pins"].append({"name": fields[1], "role": fields[2], "cap": number(fields[3], fields[1]),
                                   "shapes": [(shapes[i], *(int(v) for v in shapes[i + 1:i + 5]))
                                              for i in range(0, len(shapes), 5)]})
    for fields in read_table(Path(arguments.work) / "wires.tsv", 8):
        name = fields[0]
        if name not in nets:
            raise CheckError(f"wire of an unknown net {name}")
        if fields[1] == "wire":
            nets[name]["wires"].append((fields[2], *(int(v) for v in fields[3:8])))
        elif fields[1] == "via" and len(fields) == 10:
            nets[name]["vias"].append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]), fields[8], fields[9]))
        else:
            raise CheckError(f"unreadable wire line for {name}: {fields}")

    results = []
    per_layer = defaultdict(lambda: {"rows": 0, "worst": None})
    problems = []
    loops = 0
    for name, net in nets.items():
        graph = NetGraph(name, net, layers, arguments.dbu)
        if graph.unreached:
            problems.append(f"{name}: {len(graph.unreached)} pins not reached from the driver "
                            f"({', '.join(graph.unreached[:3])})")
            continue
        loops += graph.loops
        transition = min(net["rise"], net["fall"]) * 1e-9 / ramp_fraction
        for edge, down in graph.edge_charges():
            charge = down * volts
            average = charge * net["rate"] * 1e3
            rms = 2.0 * charge * math.sqrt(net["rate"] / (3.0 * transition)) * 1e3
            if edge["kind"] == "wire":
                width_um = edge["width"] / arguments.dbu
                measures = (("average", average, "dc"), ("rms", rms, "ac"))
                for measure, milliamps, key in measures:
                    limit = limit_of(layers, edge["layer"], key)
                    record = {"class": net["class"], "net": name, "kind": "wire", "layer": edge["layer"],
                              "width": width_um, "cuts": "", "x0": edge["x0"], "y0": edge["y0"],
                              "x1": edge["x1"], "y1": edge["y1"], "measure": measure, "current": milliamps,
                              "limit": None if limit is None else limit * width_um}
                    finish(record)
                    results.append(record)
                    tally(per_layer, record)
            else:
                limit = limit_of(layers, edge["layer"], "dc")
                record = {"class": net["class"], "net": name, "kind": "via", "layer": edge["layer"], "width": "",
                          "cuts": edge["cuts"], "x0": edge["x0"], "y0": edge["y0"], "x1": edge["x0"],
                          "y1": edge["y0"], "measure": "average", "current": average / edge["cuts"],
                          "limit": limit}
                finish(record)
                results.append(record)
                tally(per_layer, record)
    return results, per_layer, problems, nets, loops


class NetGraph:
    def __init__(self, name, net, layers, dbu):
        self.loops = 0
        self.unreached = []
        edges = []
        points = defaultdict(set)
        for layer, x0, y0, x1, y1, width in net["wires"]:
            if x0 != x1 and y0 != y1:
                raise CheckError(f"{name}: {layer} wire is not along an axis")
            points[layer].update(((x0, y0), (x1, y1)))
        for cut, x, y, cuts, bottom, top in net["vias"]:
            points[bottom].add((x, y))
            points[top].add((x, y))

        # PIN CONTACTS
        # A pin touches every node of its layer inside its shapes, or a wire that crosses them.
        contacts = defaultdict(list)
        wires = list(net["wires"])
        for pin in net["pins"]:
            for layer, left, bottom, right, top in pin["shapes"]:
                inside = [(x, y) for x, y in points.get(layer, ()) if left <= x <= right and bottom <= y <= top]
                if inside:
                    contacts[pin["name"]] += [(layer, x, y) for x, y in inside]
                    continue
                for wire_layer, x0, y0, x1, y1, width in wires:
                    if wire_layer != layer:
                        continue
                    if max(min(x0, x1), left) <= min(max(x0, x1), right) and \
                            max(min(y0, y1), bottom) <= min(max(y0, y1), top):
                        x = min(max(x0, x1), max(min(x0, x1), (left + right) // 2))
                        y = min(max(y0, y1), max(min(y0, y1), (bottom + top) // 2))
                        points[layer].add((x, y))
                        contacts[pin["name"]].append((layer, x, y))

        # SEGMENTS
        # Wires are cut at every point that lies on them, so junctions and vias in mid-wire become nodes. A piece
        # drawn twice is kept once, at the narrower width.
        pieces = {}
        for layer, x0, y0, x1, y1, width in wires:
            low, high = sorted(((x0, y0), (x1, y1)))
            on_wire = sorted({p for p in points[layer]
                              if low[0] <= p[0] <= high[0] and low[1] <= p[1] <= high[1]
                              and (p[0] == x0 if x0 == x1 else p[1] == y0)} | {low, high})
            for start, end in zip(on_wire, on_wire[1:]):
                key = (layer, start, end)
                pieces[key] = min(width, pieces.get(key, width))
        adjacency = defaultdict(list)
        for (layer, start, end), width in pieces.items():
            length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu
            per_um = layers[layer]["area_cap"] * width / dbu + 2.0 * layers[layer]["edge_cap"] \
                if layers[layer]["area_cap"] is not None and layers[layer]["edge_cap"] is not None else None
            if per_um is None:
                raise CheckError(f"the technology LEF has no CAPACITANCE CPERSQDIST or EDGECAPACITANCE on {layer}")
            edge = {"kind": "wire", "layer": layer, "width": width, "x0": start[0], "y0": start[1],
                    "x1": end[0], "y1": end[1], "cap": per_um * length * 1e-12}
            edges.append(edge)
            a, b = (layer, *start), (layer, *end)
            adjacency[a].append((b, edge))
            adjacency[b].append((a, edge))
        for cut, x, y, cuts, bottom, top in net["vias"]:
            edge = {"kind": "via", "layer": cut, "cuts": cuts, "x0": x, "y0": y, "cap": 0.0}
            edges.append(edge)
            a, b = (bottom, x, y), (top, x, y)
            adjacency[a].append((b, edge))
            adjacency[b].append((a, edge))
        for pin in net["pins"]:
            node = ("pin", pin["name"])
            for contact in contacts[pin["name"]]:
                edge = {"kind": "pin", "cap": 0.0}
                adjacency[node].append((contact, edge))
                adjacency[contact].append((node, edge))

        # CAPACITANCE SCALE
        # Wire capacitance is spread over the segments by the LEF's figures per unit, then scaled so that the
        # net's wire total is the largest extracted one.
        estimate = sum(edge["cap"] for edge in edges)
        scale = net["wire_max"] / estimate if estimate > 0 else 0.0
        for edge in edges:
            edge["cap"] *= scale

        # TREE FROM THE DRIVER
        drivers = [pin for pin in net["pins"] if pin["role"] == "driver"]
        if len(drivers) != 1:
            raise CheckError(f"{name} has {len(drivers)} drivers")
        root = ("pin", drivers[0]["name"])
        self.parent = {root: None}
        self.order = [root]
        queue = deque([root])
        tree_edges = set()
        while queue:
            node = queue.popleft()
            for other, edge in adjacency[node]:
                if other in self.parent:
                    continue
                self.parent[other] = (node, edge)
                tree_edges.add(id(edge))
                self.order.append(other)
                queue.append(other)
        self.unreached = [pin["name"] for pin in net["pins"] if ("pin", pin["name"]) not in self.parent]
        self.extra = [edge for edge in edges if id(edge) not in tree_edges]
        self.loops = sum(1 for edge in self.extra if edge["kind"] != "pin")
        self.pin_cap = {("pin", pin["name"]): pin["cap"] for pin in net["pins"]}

    # The charge through an edge is all capacitance beyond it, its own wire included. An edge outside the tree,
    # where the route closes a loop, takes the larger charge beyond its two ends.
    def edge_charges(self):
        below = defaultdict(float)
        for node in reversed(self.order):
            below[node] += self.pin_cap.get(node, 0.0)
            link = self.parent[node]
            if link is not None:
                parent, edge = link
                below[parent] += below[node] + edge["cap"]
        for node in self.order[1:]:
            parent, edge = self.parent[node]
            if edge["kind"] != "pin":
                yield edge, below[node] + edge["cap"]
        for edge in self.extra:
            if edge["kind"] == "pin":
                continue
            if edge["kind"] == "wire":
                ends = ((edge["layer"], edge["x0"], edge["y0"]), (edge["layer"], edge["x1"], edge["y1"]))
            else:
                ends = ()
            charge = max((below.get(end, 0.0) for end in ends), default=0.0)
            yield edge, charge + edge["cap"]


# REPORT
def location(record, dbu):
    if record["x0"] == record["x1"] and record["y0"] == record["y1"]:
        return f"({record['x0'] / dbu:.3f}, {record['y0'] / dbu:.3f})"
    return f"({record['x0'] / dbu:.3f}, {record['y0'] / dbu:.3f})-({record['x1'] / dbu:.3f}, {record['y1'] / dbu:.3f})"


def row_text(record, dbu):
    width = f"{record['width']:.3f}" if record["kind"] == "wire" else f"{record['cuts']} cuts"
    limit = "no limit" if record["limit"] is None else f"{record['limit']:.4f}"
    ratio = "no limit" if record["ratio"] is None else f"{record['ratio']:.3f}"
    return (f"{record['net'][:48]:<48} {record['kind']:<4} {record['layer']:<5} {width:>9} {record['measure']:<7} "
            f"{record['current']:>9.4f} {limit:>9} {ratio:>8}  {location(record, dbu)}")


def check(arguments):
    layers, stack = read_lef(arguments.lef)
    volts, ramp_fraction = read_liberty(arguments.liberty)
    supply, supply_layers, unmatched, via_counts = check_supply(arguments, layers, stack)
    signal, net_layers, problems, nets, loops = check_nets(arguments, layers, volts, ramp_fraction)
    records = supply + signal
    per_layer = dict(supply_layers)
    per_layer.update(net_layers)
    classes = ("supply", "clock", "signal")
    ranked = {name: sorted((r for r in records if r["class"] == name and r["ratio"] is not None),
                           key=lambda r: r["ratio"], reverse=True) for name in classes}
    dbu = arguments.dbu
    corners = [line.split("\t") for line in Path(arguments.corners).read_text().splitlines()]
    clock_nets = sum(1 for net in nets.values() if net["class"] == "clock")
    signal_nets = sum(1 for net in nets.values() if net["class"] == "signal")

    lines = []
    lines.append(f"technology LEF:  {arguments.lef}")
    lines.append(f"corner:          {Path(arguments.liberty).name} ({volts:.2f} V, driver transitions on the fast "
                 f"extraction); charge on the largest extracted wire capacitance per net "
                 f"({', '.join(f'{c} {n}' for c, n in corners)} nets)")
    lines.append(f"pulse:           triangle over the transition / {ramp_fraction:.2f} (the Liberty's slew thresholds)")
    lines.append(f"supply:          {len(supply)} segments and via arrays of VDD and VSS; each solver via row is one "
                 f"via array of the database (a stacked via one row per cut layer), shared evenly by its cuts; "
                 f"{via_counts['vias']} arrays, {via_counts['shared']} with more than one row, "
                 f"{via_counts['unused']} with none")
    lines.append(f"nets:            {clock_nets} clock nets, {signal_nets} signal nets, {loops} wire loops")
    lines.append("")
    lines.append("layer summary (worst of each class, layer and measure)")
    for key in sorted(per_layer, key=lambda k: (classes.index(k[0]), k[1], k[2])):
        entry = per_layer[key]
        worst = entry["worst"]
        if worst["ratio"] is None:
            lines.append(f"  {key[0]:<7} {key[1]:<5} {key[2]:<7} {entry['rows']:>7} rows, no limit in the LEF, "
                         f"worst {worst['density']:.4f} mA{'/um' if worst['kind'] == 'wire' else ' per cut'} "
                         f"on {worst['net']} at {location(worst, dbu)}")
        else:
            lines.append(f"  {key[0]:<7} {key[1]:<5} {key[2]:<7} {entry['rows']:>7} rows, worst ratio "
                         f"{worst['ratio']:.3f} ({worst['current']:.4f} of {worst['limit']:.4f} mA)")
    for name in classes:
        for layer in stack:
            if layers[layer]["dc"] is None and not any(key[:2] == (name, layer) for key in per_layer):
                lines.append(f"  {name:<7} {layer:<5} {'':<7} {0:>7} rows, no limit in the LEF")
    header = (f"{'net':<48} {'kind':<4} {'layer':<5} {'width_um':>9} {'measure':<7} {'mA':>9} {'limit_mA':>9} "
              f"{'ratio':>8}  location_um")
    for name in classes:
        lines.append("")
        lines.append(f"worst {name} segments")
        lines.append(header)
        for record in ranked[name][:arguments.listed]:
            lines.append(row_text(record, dbu))
    lines.append("")
    worst = {name: ranked[name][0] if ranked[name] else None for name in classes}
    for name in classes:
        if worst[name] is None:
            problems.append(f"no {name} segment was checked")
        else:
            lines.append(f"worst {name + ':':<8} {worst[name]['ratio']:.3f} on {worst[name]['net']} "
                         f"{worst[name]['layer']} {worst[name]['measure']}")
    overall = max((record for record in worst.values() if record), key=lambda r: r["ratio"], default=None)
    over = [record for record in records if record["ratio"] is not None and record["ratio"] > 1.0]

    with open(arguments.worst, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["class", "net", "kind", "layer", "width_um", "cuts", "x0_um", "y0_um", "x1_um", "y1_um",
                         "measure", "current_mA", "limit_mA", "ratio"])
        for name in classes:
            for record in ranked[name][:arguments.listed]:
                writer.writerow([record["class"], record["net"], record["kind"], record["layer"],
                                 f"{record['width']:.3f}" if record["kind"] == "wire" else "", record["cuts"],
                                 f"{record['x0'] / dbu:.3f}", f"{record['y0'] / dbu:.3f}",
                                 f"{record['x1'] / dbu:.3f}", f"{record['y1'] / dbu:.3f}", record["measure"],
                                 f"{record['current']:.5f}", f"{record['limit']:.5f}", f"{record['ratio']:.4f}"])

    for item in unmatched[:10] + problems[:10]:
        lines.append(f"not checked:     {item}")
    if unmatched or problems:
        lines.append(f"CURRENT DENSITY FAIL: {len(unmatched)} solver rows and {len(problems)} nets could not be "
                     f"checked")
        status = 2
    elif over:
        lines.append(f"worst overall:   {overall['ratio']:.3f} on {overall['net']} ({overall['class']})")
        lines.append(f"CURRENT DENSITY FAIL: {len(over)} segments over their limit, worst {overall['ratio']:.3f} on "
                     f"{overall['net']} {overall['layer']} {overall['measure']}")
        status = 1
    else:
        lines.append(f"worst overall:   {overall['ratio']:.3f} on {overall['net']} ({overall['class']})")
        lines.append(f"CURRENT DENSITY PASS: worst ratio {overall['ratio']:.3f} on {overall['net']} "
                     f"{overall['layer']} {overall['measure']}")
        status = 0
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("wire-caps")
    spef.add_argument("--out", required=True)
    spef.add_argument("--summary", required=True)
    spef.add_argument("spef", nargs="+")
    run = commands.add_parser("check")
    run.add_argument("--lef", required=True)
    run.add_argument("--liberty", required=True)
    run.add_argument("--work", required=True)
    run.add_argument("--corners", required=True)
    run.add_argument("--current", nargs=2, action="append", metavar=("NET", "CSV"), required=True)
    run.add_argument("--dbu", type=int, default=1000)
    run.add_argument("--listed", type=int, default=10)
    run.add_argument("--report", required=True)
    run.add_argument("--worst", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "wire-caps":
            wire_caps(arguments)
            return 0
        return check(arguments)
    except CheckError as error:
        print(f"CURRENT DENSITY FAIL: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("CURRENT DENSITY FAIL: the check stopped on an internal error")
        return 2


if __name__ == "__main__":
    sys.exit(main())
