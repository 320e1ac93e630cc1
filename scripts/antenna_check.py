#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# CUMULATIVE RATIOS
# The deck writes the ratio of each layer on its own to the gate's markers.
# A marker of Ant.b or Ant.e on a metal counts the metals up to it, and one
# of Ant.d or Ant.f on a via the vias up to it.
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
          ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"), ("TopVia1", "tv1"), ("TopVia2", "tv2")]
CUMULATIVE = {}
for rules, steps in ((("Ant.b", "Ant.e"), METALS), (("Ant.d", "Ant.f"), VIAS)):
    for index, (layer, _) in enumerate(steps):
        for rule in rules:
            CUMULATIVE[f"{rule}_{layer}"] = [f"{key}_ratio" for _, key in steps[:index + 1]]

# The last rule of the deck, whose log line shows that the run got through.
LAST_RULE = "Executing rule Ant.i"


def write_report(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def miss(path, lines, message):
    lines.append(f"miss\tantenna deck\t{message}")
    lines.append("verdict\tmiss")
    write_report(path, lines)
    sys.exit(f"antenna: {message}")


# PLACEMENT
# The top's instances from its DEF, with their sizes from the LEFs, to name
# the cell that holds a marker's gate.
def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
    return sizes


def read_placement(path, sizes):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ValueError(f"{path} has no units or no components")
    scale = float(units.group(1))
    boxes = []
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            raise ValueError(f"{path}: no LEF gives the size of {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        boxes.append((left, bottom, left + width, bottom + height, name.replace("\\", ""), master))
    boxes.sort()
    return boxes


class Placement:
    def __init__(self, boxes):
        self.boxes = boxes
        self.lefts = [box[0] for box in boxes]
        self.widest = max((box[2] - box[0] for box in boxes), default=0.0)

    # The smallest instance whose outline holds the point.
    def holder(self, x, y):
        found = None
        for index in range(bisect.bisect_right(self.lefts, x) - 1, -1, -1):
            left, bottom, right, top, name, master = self.boxes[index]
            if x - left > self.widest:
                break
            if left <= x <= right and bottom <= y <= top:
                if found is None or (right - left) * (top - bottom) < (found[2] - found[0]) * (found[3] - found[1]):
                    found = self.boxes[index]
        return found


# REPORT DATABASE
def read_markers(path):
    root = ElementTree.parse(path).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        description = category.findtext("description", "")
        match = re.search(r"[=:]\s*([\d.]+?)\.?\s*$", description)
        limits[name] = float(match.group(1)) if match else None
    markers = []
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path} has no items section")
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        shape = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif re.match(r"(polygon|box|edge-pair|edge): ", text):
                shape = text
        if shape is None:
            raise ValueError(f"{path}: a marker of {category} has no shape")
        markers.append({"category": category, "cell": cell, "shape": shape, "values": values,
                        "limit": limits.get(category)})
    return root.findtext("top-cell", ""), limits, markers


def centre(shape):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", shape.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def ratio_of(marker):
    keys = CUMULATIVE.get(marker["category"])
    if keys is None or any(key not in marker["values"] for key in keys):
        return None
    return sum(marker["values"][key] for key in keys)


# CHECK
# The deck runs under a wall time. A run that does not finish, or leaves a
# report that cannot be read, is a miss.
def check(args):
    lines = [f"layout\t{args.gds}\t{args.top}", f"deck\t{args.deck}"]
    for stale in (args.lyrdb, args.report):
        if os.path.exists(stale):
            os.remove(stale)
    for path in [args.gds, args.deck] + ([args.def_file] if args.def_file else []):
        if not os.path.isfile(path):
            miss(args.report, lines, f"{path} is missing")

    # KLayout reads a relative report path from the layout's folder, and a
    # report that it cannot write still ends with status 0.
    paths = [os.path.abspath(path) for path in (args.deck, args.gds, args.lyrdb, args.log)]
    command = [args.klayout, "-b", "-r", paths[0], "-rd", f"input={paths[1]}", "-rd", f"topcell={args.top}",
               "-rd", f"report={paths[2]}", "-rd", f"threads={args.threads}", "-rd", f"log={paths[3]}.deck"]
    start = time.time()
    try:
        with open(args.log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.wall).returncode
    except subprocess.TimeoutExpired:
        miss(args.report, lines, f"the deck did not finish within {args.wall} s")
    lines.append(f"figure\trun time\t{(time.time() - start) / 60:.1f} min\t{args.threads} threads")
    if status != 0:
        miss(args.report, lines, f"the deck ended with status {status}, see {args.log}")
    with open(args.log, errors="replace") as stream:
        if LAST_RULE not in stream.read():
            miss(args.report, lines, f"the deck's log does not reach its last rule, see {args.log}")
    judge(args, lines)


# JUDGEMENT
# A marker of a rule with a limit of 200 and a ratio up to 220 may stand,
# and is listed as such. Any other marker, or one whose ratio cannot be
# read, is a violation. The markers are gathered by the instance that holds
# the gate, inside a block where its DEF is given.
def judge(args, lines):
    if not os.path.isfile(args.lyrdb):
        miss(args.report, lines, f"the deck wrote no report {args.lyrdb}")
    try:
        top, limits, markers = read_markers(args.lyrdb)
    except (ElementTree.ParseError, ValueError, IndexError) as error:
        miss(args.report, lines, f"{args.lyrdb} cannot be read: {error}")
    if top != args.top:
        miss(args.report, lines, f"{args.lyrdb} is for top cell {top!r}")
    absent = [rule for rule in CUMULATIVE if rule.startswith(("Ant.b", "Ant.d")) and rule not in limits]
    if absent:
        miss(args.report, lines, f"{args.lyrdb} lacks the rules {', '.join(absent)}")

    placement = block_placement = None
    try:
        sizes = read_sizes(args.lef)
        if args.def_file:
            placement = Placement(read_placement(args.def_file, sizes))
        if args.block_def:
            block_placement = Placement(read_placement(args.block_def, sizes))
    except (OSError, ValueError) as error:
        miss(args.report, lines, f"the placement cannot be read: {error}")

    groups = {}
    for marker in markers:
        ratio = ratio_of(marker)
        standing = ratio is not None and marker["limit"] == args.limit and ratio <= args.allowance
        x, y = centre(marker["shape"])
        place = f"({x:.2f}, {y:.2f})"
        key = (marker["cell"], marker["shape"])
        if marker["cell"] != args.top:
            place += f" in cell {marker['cell']}"
        elif placement:
            found = placement.holder(x, y)
            if found is None:
                place += " in no instance"
            elif found[5] == args.block and block_placement:
                inner = block_placement.holder(x - found[0], y - found[1])
                name = f"{found[4]}/{inner[4]} ({inner[5]})" if inner else f"{found[4]} ({found[5]})"
                place += f" in {name}"
                key = name
            else:
                place += f" in {found[4]} ({found[5]})"
                key = f"{found[4]} ({found[5]})"
        layer = len(CUMULATIVE.get(marker["category"], []))
        rank = (not standing, ratio if ratio is not None else float("inf"), -layer)
        group = groups.setdefault(key, {"rank": None, "rules": set(), "gates": set()})
        group["rules"].add(marker["category"])
        group["gates"].add(marker["shape"])
        if group["rank"] is None or rank > group["rank"]:
            group.update(rank=rank, marker=marker, ratio=ratio, place=place, standing=standing)

    entries = []
    for group in groups.values():
        marker = group["marker"]
        kind = "standing" if group["standing"] else "violation"
        ratio = "not given" if group["ratio"] is None else f"{group['ratio']:.1f}"
        limit = "none" if marker["limit"] is None else f"{marker['limit']:g}"
        entries.append((kind, -group["rank"][1], "\t".join([
            kind, marker["category"], f"ratio {ratio}", f"limit {limit}", group["place"],
            f"{len(group['gates'])} gates", " ".join(sorted(group["rules"]))])))
    entries.sort()

    violations = [text for kind, _, text in entries if kind == "violation"]
    standing = [text for kind, _, text in entries if kind == "standing"]
    ratios = [group["ratio"] for group in groups.values() if group["ratio"] is not None]
    lines.append(f"figure\tmarkers\t{len(markers)}\ton {len(groups)} instances")
    lines.append(f"figure\tworst ratio\t{max(ratios):.1f}" if ratios else "figure\tworst ratio\tnone")
    lines.append(f"figure\tstanding\t{len(standing)}\tinstances whose worst ratio is over {args.limit:g} and up "
                 f"to {args.allowance:g}, which may stand")
    lines.append(f"figure\tviolations\t{len(violations)}\tinstances over {args.allowance:g}, or under another rule")
    lines.extend(violations)
    lines.extend(standing)
    lines.append("verdict\tmiss" if violations else "verdict\tpass")
    write_report(args.report, lines)
    print(f"antenna: {len(markers)} markers on {len(groups)} instances, {len(violations)} violations, "
          f"{len(standing)} standing")
    if violations:
        sys.exit(1)


# BAD INPUT
# A copy of the GDS without the diode instances of the top cell, so that
# the nets that need them show up.
def strip(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    diode = layout.cell(args.cell)
    if top is None or diode is None:
        sys.exit(f"{args.gds} holds no cell {args.top} or {args.cell}")
    removed = [instance for instance in top.each_inst() if instance.cell_index == diode.cell_index()]
    if not removed:
        sys.exit(f"{args.top} holds no instance of {args.cell}")
    for instance in removed:
        instance.delete()
    layout.write(args.out)
    print(f"antenna: {len(removed)} instances of {args.cell} removed from {args.top}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    shared = argparse.ArgumentParser(add_help=False)
    shared.add_argument("--top", required=True)
    shared.add_argument("--lyrdb", required=True)
    shared.add_argument("--report", required=True)
    shared.add_argument("--limit", type=float, default=200.0)
    shared.add_argument("--allowance", type=float, default=220.0)
    shared.add_argument("--def", dest="def_file")
    shared.add_argument("--lef", nargs="*", default=[])
    shared.add_argument("--block", default="pma_tile")
    shared.add_argument("--block-def")

    run = commands.add_parser("check", parents=[shared])
    run.add_argument("--gds", required=True)
    run.add_argument("--deck", required=True)
    run.add_argument("--log", required=True)
    run.add_argument("--klayout", default="klayout")
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--wall", type=int, default=5400, help="seconds")

    commands.add_parser("judge", parents=[shared])

    cut = commands.add_parser("strip")
    cut.add_argument("--gds", required=True)
    cut.add_argument("--top", required=True)
    cut.add_argument("--cell", default="sg13g2_antennanp")
    cut.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "check":
        check(args)
    elif args.command == "judge":
        judge(args, [f"report\t{args.lyrdb}"])
    else:
        strip(args)


if __name__ == "__main__":
    main()
