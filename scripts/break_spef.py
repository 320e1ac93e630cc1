#!/usr/bin/env python3
import argparse
import fnmatch
import sys


# A copy of a SPEF with the resistance of one net multiplied, for the bad
# runs of the clock checks. The net is the first whose name matches.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", required=True, help="glob on the net name")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.spef) as stream:
        lines = stream.read().split("\n")

    # NAME MAP
    names = {}
    section = None
    for line in lines:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif section == "map" and line.startswith("*") and " " in line:
            index, name = line.split(None, 1)
            if not index[1:].isdigit():
                break
            names[index] = name.strip()
        elif section == "map" and line.strip():
            break
    matches = [index for index, name in names.items() if fnmatch.fnmatchcase(name.replace("\\", ""), args.net)]
    if not matches:
        sys.exit(f"no net matches {args.net} in {args.spef}")
    target = sorted(matches, key=lambda index: int(index[1:]))[0]

    # RESISTANCES OF THE NET
    inside = in_res = False
    changed = 0
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = fields[1] == target
            in_res = False
        elif line.startswith("*END"):
            inside = in_res = False
        elif inside and line.startswith("*RES"):
            in_res = True
        elif inside and line.startswith("*"):
            in_res = False
        elif inside and in_res and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * args.scale:g}"
            lines[number] = " ".join(fields)
            changed += 1
    if not changed:
        sys.exit(f"{names[target]} has no resistance in {args.spef}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{names[target]}: {changed} resistances times {args.scale:g}")


if __name__ == "__main__":
    main()
