#!/usr/bin/env python3
import statistics
import sys
from collections import defaultdict


def fail(message):
    print(f"CLOCK NET COMPARE FAIL: {message}")
    sys.exit(2)


def read(path):
    nets = {}
    sinks = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("# sinks "):
            sinks = tuple(float(x) for x in line.split()[2:4])
            continue
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 10:
            fail(f"{path}:{number}: expected 10 fields, found {len(fields)}")
        name, driver, cell = fields[0:3]
        try:
            loads = int(fields[3])
            values = [float(x) for x in fields[4:10]]
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
        nets[name] = dict(driver=driver, cell=cell, loads=loads, arrival=values[0], input=values[1],
                          wire=values[2], pins=values[3], slew=values[4])
    if sinks is None or not nets:
        fail(f"{path}: no sink line or no nets")
    return nets, sinks


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_net_compare.py ESTIMATE_TABLE EXTRACTED_TABLE")
    estimate, estimate_sinks = read(sys.argv[1])
    extracted, extracted_sinks = read(sys.argv[2])
    common = [name for name in estimate if name in extracted and estimate[name]["cell"] != "port"]
    missing = len(estimate) + len(extracted) - 2 * len(common) - 2
    if not common:
        fail("the tables share no net")
    print(f"nets in both tables: {len(common)}; in one only: {missing}")
    print(f"clk_core sinks at ss: estimate {estimate_sinks[0]:.3f} to {estimate_sinks[1]:.3f} ns "
          f"(skew {estimate_sinks[1] - estimate_sinks[0]:.3f}), extracted {extracted_sinks[0]:.3f} to "
          f"{extracted_sinks[1]:.3f} ns (skew {extracted_sinks[1] - extracted_sinks[0]:.3f})")
    shifts = [estimate[n]["arrival"] - extracted[n]["arrival"] for n in common]
    print(f"driver output arrival, estimate less extracted: mean {statistics.mean(shifts):+.3f} ns, "
          f"from {min(shifts):+.3f} to {max(shifts):+.3f}")
    by_cell = defaultdict(list)
    for name in common:
        by_cell[estimate[name]["cell"]].append(name)
    print()
    print(f"{'driver cell':34} {'nets':>5} {'wire fF est':>11} {'wire fF ext':>11} {'median ratio':>12} "
          f"{'cell delay est-ext ps':>21}")
    for cell in sorted(by_cell, key=lambda c: -len(by_cell[c])):
        names = by_cell[cell]
        ratios = [estimate[n]["wire"] / extracted[n]["wire"] for n in names if extracted[n]["wire"] > 0]
        delay = [(estimate[n]["arrival"] - estimate[n]["input"]) - (extracted[n]["arrival"] - extracted[n]["input"])
                 for n in names]
        print(f"{cell:34} {len(names):5d} {statistics.mean(estimate[n]['wire'] for n in names):11.1f} "
              f"{statistics.mean(extracted[n]['wire'] for n in names):11.1f} "
              f"{statistics.median(ratios) if ratios else float('nan'):12.2f} {1000 * statistics.mean(delay):21.1f}")


if __name__ == "__main__":
    main()
