#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# KIT RULE TM2.bR
# A TopMetal2 line wider than 5 um keeps 5 um to any TopMetal2 shape that
# runs beside it for more than 50 um.
TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def read_layout(path, technology_file, lefs, top_name):
    layout = db.Layout()
    if path.endswith(".def"):
        if not technology_file:
            sys.exit("a DEF needs --tech and --lef")
        technology = db.Technology()
        technology.load(technology_file)
        options = technology.load_layout_options
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(lef) for lef in lefs]
        config.read_lef_with_def = False
        config.map_file = os.path.join(os.path.dirname(technology_file), config.map_file)
        layout.read(path, options)
    else:
        layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"{path} holds no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells, name one with --top")
    return layout, tops[0]


def top_metal2(layout, top):
    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def microns(value, dbu):
    return f"{value * dbu:.3f}"


def run_length(pair):
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low, high = sorted((first.x1, first.x2)), sorted((second.x1, second.x2))
    elif first.dx() == 0 and second.dx() == 0:
        low, high = sorted((first.y1, first.y2)), sorted((second.y1, second.y2))
    else:
        return None
    return min(low[1], high[1]) - max(low[0], high[0])


def violation_line(pair, dbu):
    box = pair.bbox()
    run = run_length(pair)
    return "\t".join([
        "violation",
        f"({microns(box.left, dbu)}, {microns(box.bottom, dbu)}) ({microns(box.right, dbu)}, {microns(box.top, dbu)})",
        f"space {microns(pair.distance(), dbu)} um",
        f"run {microns(run, dbu) if run is not None else 'oblique'} um",
    ])


# CHECK
# Every pair of TopMetal2 edges closer than the space whose projection on
# each other is longer than the run, kept where at least one edge lies on
# the outline of a part wider than the width. The wide parts are what an
# opening by half the width leaves, so a narrow strap that joins a wide
# ring stays narrow.
def check(args):
    layout, top = read_layout(args.layout, args.tech, args.lef, args.top)
    dbu = layout.dbu
    metal = top_metal2(layout, top)
    lines = [f"layout\t{args.layout}\t{top.name}"]

    if metal.is_empty():
        if not args.allow_empty:
            sys.exit(f"{args.layout} holds no TopMetal2 shape")
        lines.append("pass\tTopMetal2 spacing\tno TopMetal2 shape in the layout")
        lines.append("verdict\tpass")
        write_report(args.report, lines)
        return

    half = round(WIDE_UM / 2 / dbu)
    wide = (metal.sized(-half).sized(half) & metal).merged()
    wide_edges = wide.edges()
    pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                              round(RUN_UM / dbu) + 1, None)
    violations = []
    for pair in pairs.each():
        if any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)):
            violations.append(pair)
    violations.sort(key=lambda pair: (pair.bbox().bottom, pair.bbox().left))

    lines.append(f"figure\tTopMetal2 shapes\t{metal.count()}\tmerged")
    lines.append(f"figure\twide parts\t{wide.count()}\twider than {WIDE_UM} um")
    lines.append(f"figure\tclose pairs\t{pairs.count()}\tunder {SPACE_UM} um over a run of more than {RUN_UM} um")
    if violations:
        lines.append(f"miss\tTopMetal2 spacing\tviolations: {len(violations)}, under {SPACE_UM} um beside a line "
                     f"wider than {WIDE_UM} um over more than {RUN_UM} um")
        lines.extend(violation_line(pair, dbu) for pair in violations)
        lines.append("verdict\tmiss")
    else:
        lines.append(f"pass\tTopMetal2 spacing\tno pair under {SPACE_UM} um beside a line wider than "
                     f"{WIDE_UM} um over more than {RUN_UM} um")
        lines.append("verdict\tpass")
    write_report(args.report, lines)


def write_report(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# BAD LAYOUT
# Three lines beside the longest narrow TopMetal2 strap, 3 um from it: a
# wide one over 120 um, which must fail, a wide one over 40 um and a narrow
# one over 120 um, which must not. The expected violation is written out.
# Straps merge with the ring they join, so they are found as what is left
# of the metal without its wide parts.
def break_layout(args):
    layout, top = read_layout(args.layout, args.tech, args.lef, args.top)
    dbu = layout.dbu
    metal = top_metal2(layout, top)
    half = round(WIDE_UM / 2 / dbu)
    narrow_parts = (metal - metal.sized(-half).sized(half)).merged()
    straps = [polygon.bbox() for polygon in narrow_parts.each()
              if max(polygon.bbox().width(), polygon.bbox().height()) * dbu >= 400]
    if not straps:
        sys.exit(f"{args.layout} holds no narrow TopMetal2 strap of 400 um or more")
    strap = max(straps, key=lambda box: max(box.width(), box.height()))

    def um(value):
        return round(value / dbu)

    gap, wide, narrow = um(3.0), um(6.0), um(4.0)
    along = um(120.0)
    if strap.width() > strap.height():
        start = strap.center().x - along
        shapes = [
            db.Box(start, strap.top + gap, start + along, strap.top + gap + wide),
            db.Box(start + along + um(10.0), strap.top + gap, start + along + um(50.0), strap.top + gap + wide),
            db.Box(start, strap.bottom - gap - narrow, start + along, strap.bottom - gap),
        ]
        expected = db.Box(start, strap.top, start + along, strap.top + gap)
    else:
        start = strap.center().y - along
        shapes = [
            db.Box(strap.right + gap, start, strap.right + gap + wide, start + along),
            db.Box(strap.right + gap, start + along + um(10.0), strap.right + gap + wide, start + along + um(50.0)),
            db.Box(strap.left - gap - narrow, start, strap.left - gap, start + along),
        ]
        expected = db.Box(strap.right, start, strap.right + gap, start + along)

    index = layout.layer(*TOP_METAL2)
    for shape in shapes:
        top.shapes(index).insert(shape)
    layout.write(args.out)
    with open(args.expected, "w") as stream:
        stream.write(f"({microns(expected.left, dbu)}, {microns(expected.bottom, dbu)}) "
                     f"({microns(expected.right, dbu)}, {microns(expected.top, dbu)})\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "break"):
        command = commands.add_parser(name)
        command.add_argument("--layout", required=True, help="GDS, or DEF with --tech and --lef")
        command.add_argument("--tech", help="KLayout technology file for a DEF")
        command.add_argument("--lef", nargs="*", default=[])
        command.add_argument("--top", help="the layout's top cell, where it has several")
    commands.choices["check"].add_argument("--report", required=True)
    commands.choices["check"].add_argument("--allow-empty", action="store_true",
                                           help="a layout without TopMetal2 passes")
    commands.choices["break"].add_argument("--out", required=True)
    commands.choices["break"].add_argument("--expected", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.layout):
        sys.exit(f"{args.layout} is missing")
    if args.command == "check":
        check(args)
    else:
        break_layout(args)


if __name__ == "__main__":
    main()
