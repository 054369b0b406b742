#!/usr/bin/env python3
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vcd_codes.py VCD")
    path = sys.argv[1]
    with open(path) as vcd:
        lines = vcd.read().split("\n")

    # DEFINITIONS
    end = next((i for i, line in enumerate(lines) if "$enddefinitions" in line), None)
    if end is None:
        sys.exit(f"vcd_codes: no $enddefinitions in {path}")
    codes = []
    for line in lines[:end]:
        fields = line.split()
        if fields and fields[0] == "$var":
            if len(fields) < 6:
                sys.exit(f"vcd_codes: unreadable declaration in {path}: {line.strip()}")
            codes.append(fields[3])
    if not codes:
        sys.exit(f"vcd_codes: no variables in {path}")

    # New codes are longer than every existing one, so they cannot meet one.
    width = max(len(code) for code in codes) + 1
    renamed = {code: code.rjust(width, "~") for code in codes if code.startswith("#")}
    if not renamed:
        print(f"vcd_codes: {path}: no code begins with '#'")
        return

    for index, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if index < end:
            if fields[0] == "$var" and fields[3] in renamed:
                fields[3] = renamed[fields[3]]
                lines[index] = line[: len(line) - len(line.lstrip())] + " ".join(fields)
            continue
        head = fields[0]
        if head[0] in "bBrR" and len(fields) == 2 and fields[1] in renamed:
            lines[index] = f"{head} {renamed[fields[1]]}"
        elif head[0] in "01xXzZ" and head[1:] in renamed:
            lines[index] = head[0] + renamed[head[1:]]

    with open(path, "w") as vcd:
        vcd.write("\n".join(lines))
    print(f"vcd_codes: {path}: {len(renamed)} codes that begin with '#' renamed")


if __name__ == "__main__":
    main()
