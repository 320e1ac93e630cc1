import argparse
import fnmatch
import os
import re
import sys

import numpy


class BoundaryError(Exception):
    pass


# LEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                        raise BoundaryError(f"{path}: size of {macro} not understood: {line.strip()}")
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words == ["END", macro]:
                    macro = None
    if not sizes:
        raise BoundaryError(f"no macro size in {' '.join(paths)}")
    return sizes


# DEF
# Only the sections needed here are read: units, die, components, pins and
# nets. Names lose their escapes, as the timer prints them.
def unescape(name):
    return name.replace("\\", "")


def number(word, where):
    try:
        return int(word)
    except ValueError:
        raise BoundaryError(f"{where}: number expected, found {word}") from None


def section_statements(text, name, path):
    match = re.search(rf"^{name} (\d+) ;$(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise BoundaryError(f"{path} has no {name} section")
    statements = [part.split() for part in match.group(2).split(";")]
    statements = [words for words in statements if words]
    if len(statements) != int(match.group(1)):
        raise BoundaryError(f"{path}: {name} counts {match.group(1)}, {len(statements)} found")
    return statements


def transform(orient, dx, dy):
    table = {"N": (dx, dy), "S": (-dx, -dy), "FN": (-dx, dy), "FS": (dx, -dy), "W": (-dy, dx), "E": (dy, -dx)}
    if orient not in table:
        raise BoundaryError(f"orientation {orient} not handled")
    return table[orient]


def read_pin(words, path):
    pin = {"name": unescape(words[1]), "use": "SIGNAL", "direction": None, "net": None, "box": None}
    ports = []
    shapes = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            index += 2
            if keyword == "NET":
                pin["net"] = unescape(words[index])
                index += 1
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[index]
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                shapes = []
                ports.append({"shapes": shapes, "place": None})
            elif keyword == "LAYER":
                if shapes is None:
                    shapes = []
                    ports.append({"shapes": shapes, "place": None})
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                    raise BoundaryError(f"{path}: shape of pin {pin['name']} not understood")
                where = f"{path}: pin {pin['name']}"
                shapes.append([number(words[index + offset], where) for offset in (1, 2, 5, 6)])
                index += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if words[index] != "(" or words[index + 3] != ")":
                    raise BoundaryError(f"{path}: placement of pin {pin['name']} not understood")
                where = f"{path}: pin {pin['name']}"
                place = (number(words[index + 1], where), number(words[index + 2], where), words[index + 4])
                if not ports:
                    raise BoundaryError(f"{path}: pin {pin['name']} is placed before its shapes")
                ports[-1]["place"] = place
                index += 5
            else:
                raise BoundaryError(f"{path}: pin {pin['name']}: {keyword} not handled")
        else:
            raise BoundaryError(f"{path}: pin {pin['name']}: {word} not understood")
    corners = []
    for port in ports:
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        for x1, y1, x2, y2 in port["shapes"]:
            for dx, dy in ((x1, y1), (x2, y2)):
                tx, ty = transform(orient, dx, dy)
                corners.append((x + tx, y + ty))
    if corners:
        pin["box"] = (min(c[0] for c in corners), min(c[1] for c in corners),
                      max(c[0] for c in corners), max(c[1] for c in corners))
    return pin


def read_component(words, path):
    name = unescape(words[1])
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise BoundaryError(f"{path}: placement of {name} not understood")
            where = f"{path}: component {name}"
            return name, (words[2], number(words[index + 2], where), number(words[index + 3], where), words[index + 5])
    return name, (words[2], None, None, None)


WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = {"NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1}


def read_net(words, path):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        if close - index < 3:
            raise BoundaryError(f"{path}: connection of net {name} not understood")
        connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index = close + 1
    use = "SIGNAL"
    length = 0
    wiring = False
    last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            index += 2
            wiring = False
            if keyword == "USE":
                use = words[index]
                index += 1
            elif keyword in NET_OPTIONS:
                index += NET_OPTIONS[keyword]
            elif keyword in WIRE_STARTS:
                wiring = True
                last = None
                index += 1
            else:
                raise BoundaryError(f"{path}: net {name}: {keyword} not handled")
        elif not wiring:
            raise BoundaryError(f"{path}: net {name}: {word} not understood")
        elif word == "NEW":
            last = None
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise BoundaryError(f"{path}: net {name}: point not understood")
            x = last[0] if values[0] == "*" else number(values[0], f"{path}: net {name}")
            y = last[1] if values[1] == "*" else number(values[1], f"{path}: net {name}")
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            last = None
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif re.fullmatch(r"[A-Za-z_][\w\[\]\.\-]*", word):
            index += 1
        else:
            raise BoundaryError(f"{path}: net {name}: {word} not understood")
    return name, {"connections": connections, "use": use, "length": length}


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;$", text, re.M)
    if not units or not die or not design:
        raise BoundaryError(f"{path}: units, die area or design name not found")
    layout = {"path": path, "design": design.group(1), "units": int(units.group(1)),
              "die": tuple(int(value) for value in die.groups())}
    layout["components"] = dict(read_component(words, path) for words in section_statements(text, "COMPONENTS", path))
    layout["pins"] = {}
    for words in section_statements(text, "PINS", path):
        pin = read_pin(words, path)
        layout["pins"][pin["name"]] = pin
    layout["nets"] = dict(read_net(words, path) for words in section_statements(text, "NETS", path))
    layout["net_of"] = {}
    for name, net in layout["nets"].items():
        for connection in net["connections"]:
            layout["net_of"][connection] = name
    return layout


# GEOMETRY
# Centres and Manhattan distances as flow/common/ports.tcl takes them:
# the centre of a pin's box and of an instance's box.
def box_centre(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def component_box(layout, name, sizes):
    master, x, y, orient = layout["components"][name]
    if x is None:
        raise BoundaryError(f"{layout['path']}: {name} is not placed")
    if master not in sizes:
        raise BoundaryError(f"no LEF size for {master}")
    width, height = (round(size * layout["units"]) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def distance(first, second, units):
    return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / units


# TILE SIDE
# The port buffer of a signal pin: the pin's net joins the pin and exactly
# one instance, a buffer.
def port_buffers(tile, sizes):
    buffers = {}
    for name, pin in tile["pins"].items():
        if pin["use"] != "SIGNAL" or pin["net"] is None or pin["box"] is None:
            continue
        net = tile["nets"].get(pin["net"])
        if net is None or net["use"] != "SIGNAL":
            continue
        instances = [connection for connection in net["connections"] if connection[0] != "PIN"]
        if len(instances) != 1:
            continue
        instance = instances[0][0]
        if not tile["components"][instance][0].startswith("sg13g2_buf_"):
            continue
        centre = box_centre(component_box(tile, instance, sizes))
        buffers[name] = (instance, distance(box_centre(pin["box"]), centre, tile["units"]))
    if not buffers:
        raise BoundaryError(f"{tile['path']}: no port buffer found")
    return buffers


# TOP SIDE
# A tile pin's place in the top: the tile's pin box moved with its instance.
def tile_pin_centre(top, tile, instance, pin):
    master, x, y, orient = top["components"][instance]
    if master != tile["design"]:
        raise BoundaryError(f"{instance} is a {master}, not a {tile['design']}")
    if pin not in tile["pins"] or tile["pins"][pin]["box"] is None:
        raise BoundaryError(f"{tile['path']} has no placed pin {pin}")
    scale = top["units"] / tile["units"]
    die = tile["die"]
    px, py = box_centre(tile["pins"][pin]["box"])
    width, height = die[2] - die[0], die[3] - die[1]
    local = {"N": (px - die[0], py - die[1]), "S": (die[2] - px, die[3] - py),
             "FN": (die[2] - px, py - die[1]), "FS": (px - die[0], die[3] - py)}
    if orient not in local:
        raise BoundaryError(f"orientation {orient} of {instance} not handled")
    lx, ly = local[orient]
    if not (0 <= lx <= width and 0 <= ly <= height):
        raise BoundaryError(f"pin {pin} lies outside the die of {tile['design']}")
    return (x + round(lx * scale), y + round(ly * scale))


def place_of(top, name, sizes):
    if name in top["components"]:
        return box_centre(component_box(top, name, sizes))
    pin = top["pins"].get(name)
    if pin is None or pin["box"] is None:
        raise BoundaryError(f"{top['path']} has no placed {name}")
    return box_centre(pin["box"])


def top_side(top, tile, sizes, instance, pin, end):
    centre = tile_pin_centre(top, tile, instance, pin)
    net_name = top["net_of"].get((instance, pin))
    side = {"net": net_name, "length": None, "farthest": None, "end": end, "end_distance": None}
    if net_name is not None:
        net = top["nets"][net_name]
        side["length"] = net["length"] / top["units"]
        others = [connection for connection in net["connections"] if connection != (instance, pin)]
        places = [place_of(top, pin_name if owner == "PIN" else owner, sizes) for owner, pin_name in others]
        side["farthest"] = max((distance(centre, place, top["units"]) for place in places), default=0.0)
    if end is not None:
        side["end_distance"] = distance(centre, place_of(top, end, sizes), top["units"])
    return side


# SESSION TABLES
FLAT_COLUMNS = ["pin", "direction", "setup", "hold", "start", "end", "pin_arrival", "pin_slew", "driver_load",
                "end_arrival", "end_slew", "net", "net_pins", "net_wire", "net_total"]
BLOCK_COLUMNS = FLAT_COLUMNS + ["view_pin"]
TEXT_COLUMNS = ("pin", "direction", "start", "end", "net")


def read_session(path, columns):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise BoundaryError(f"{path}: header is not {' '.join(columns)}")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise BoundaryError(f"{path}: line not understood: {line}")
        row = dict(zip(columns, fields))
        for column in columns:
            if column in TEXT_COLUMNS:
                continue
            value = row[column]
            if value in ("untimed", "-"):
                row[column] = None
            else:
                try:
                    row[column] = float(value)
                except ValueError:
                    raise BoundaryError(f"{path}: {column} not understood: {line}") from None
        if row["direction"] not in ("input", "output"):
            raise BoundaryError(f"{path}: direction not understood: {line}")
        if row["pin"] in rows:
            raise BoundaryError(f"{path}: {row['pin']} twice")
        rows[row["pin"]] = row
    if not rows:
        raise BoundaryError(f"{path} holds no pin")
    return rows


def difference(view, design):
    return None if view is None or design is None else view - design


# The top-side end of the worst hold path: the endpoint behind an output
# pin and the startpoint ahead of an input, unless it lies inside a tile.
def top_end(row, tiles):
    point = row["end"] if row["direction"] == "output" else row["start"]
    if point in (None, "-"):
        return None
    owner = point.rsplit("/", 1)[0] if "/" in point else point
    if owner.split("/")[0] in tiles:
        return None
    return owner


def join_case(flat, block, buffers, top, tile, sizes):
    if set(flat) != set(block):
        missing = sorted(set(flat) ^ set(block))
        raise BoundaryError(f"the sessions time different pins, first {missing[0]}")
    tiles = {name for name, component in top["components"].items() if component[0] == tile["design"]}
    rows = []
    for name in sorted(flat, key=natural):
        design, view = flat[name], block[name]
        if design["direction"] != view["direction"]:
            raise BoundaryError(f"{name} is {design['direction']} flat and {view['direction']} as a view")
        instance, pin = name.split("/", 1)
        if instance not in tiles:
            raise BoundaryError(f"{name} is not on a tile instance of the top layout")
        side = top_side(top, tile, sizes, instance, pin, top_end(design, tiles))
        if side["net"] is not None and view["net"] is not None and side["net"] != view["net"]:
            raise BoundaryError(f"{name} is on {side['net']} in the layout and on {view['net']} in the timing")
        top_capacitance = None
        if view["net_total"] is not None:
            top_capacitance = view["net_total"] - (view["view_pin"] if view["direction"] == "output" else 0.0)
        buffer, buffer_distance = buffers.get(pin, (None, None))
        rows.append({
            "pin": name, "direction": design["direction"],
            "setup_view": view["setup"], "setup_design": design["setup"],
            "setup_difference": difference(view["setup"], design["setup"]),
            "hold_view": view["hold"], "hold_design": design["hold"],
            "hold_difference": difference(view["hold"], design["hold"]),
            "buffer": buffer, "buffer_distance": buffer_distance,
            "top_net": side["net"], "top_length": side["length"], "top_farthest": side["farthest"],
            "top_end": side["end"], "top_end_distance": side["end_distance"],
            "top_capacitance": top_capacitance, "view_pin": view["view_pin"],
            "flat_load": design["driver_load"], "view_load": view["driver_load"],
            "flat_pin_arrival": design["pin_arrival"], "view_pin_arrival": view["pin_arrival"],
            "flat_pin_slew": design["pin_slew"], "view_pin_slew": view["pin_slew"],
            "flat_end_arrival": design["end_arrival"], "view_end_arrival": view["end_arrival"],
            "flat_end_slew": design["end_slew"], "view_end_slew": view["end_slew"],
        })
    return rows


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# TABLE
TABLE_COLUMNS = [
    ("pin", None), ("direction", None),
    ("setup_view", 4), ("setup_design", 4), ("setup_difference", 4),
    ("hold_view", 4), ("hold_design", 4), ("hold_difference", 4),
    ("buffer", None), ("buffer_distance", 1),
    ("top_net", None), ("top_length", 1), ("top_farthest", 1), ("top_end", None), ("top_end_distance", 1),
    ("top_capacitance", 5), ("view_pin", 5), ("flat_load", 5), ("view_load", 5),
    ("flat_pin_arrival", 4), ("view_pin_arrival", 4), ("flat_pin_slew", 4), ("view_pin_slew", 4),
    ("flat_end_arrival", 4), ("view_end_arrival", 4), ("flat_end_slew", 4), ("view_end_slew", 4),
]


def cell(value, digits):
    if value is None:
        return "-"
    if digits is None:
        return value
    return f"{value:.{digits}f}"


def write_table(path, rows):
    lines = ["\t".join(name for name, digits in TABLE_COLUMNS)]
    for row in rows:
        lines.append("\t".join(cell(row[name], digits) for name, digits in TABLE_COLUMNS))
    return path, "\n".join(lines) + "\n"


# FITS
def fit(points):
    if len(points) < 3:
        return None
    x = numpy.array([point[0] for point in points])
    y = numpy.array([point[1] for point in points])
    if numpy.ptp(x) == 0:
        return None
    slope, intercept = numpy.polyfit(x, y, 1)
    correlation = float(numpy.corrcoef(x, y)[0, 1]) if numpy.ptp(y) > 0 else 0.0
    above = float((y - (slope * x + intercept)).max())
    return {"slope": float(slope), "intercept": float(intercept), "r": correlation, "n": len(points),
            "x_max": float(x.max()), "y_max": float(y.max()), "above": above}


def joint_fit(rows):
    if len(rows) < 4:
        return None
    matrix = numpy.array([[1.0, row["buffer_distance"], row["top_capacitance"]] for row in rows])
    values = numpy.array([row["hold_difference"] for row in rows])
    (constant, per_um, per_pf), *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
    residual = values - matrix @ numpy.array([constant, per_um, per_pf])
    return {"constant": float(constant), "per_um": float(per_um), "per_pf": float(per_pf),
            "above": float(residual.max()), "n": len(rows)}


def describe(result, x_unit, slope_unit="ps", y_unit="ns"):
    if result is None:
        return "too few points"
    return (f"slope {result['slope'] * 1000:+.4f} {slope_unit}/{x_unit}, intercept {result['intercept']:+.4f} {y_unit}, "
            f"r {result['r']:+.3f}, {result['n']} pins, {x_unit} up to {result['x_max']:.4g}, "
            f"largest point above the line {result['above']:+.4f} {y_unit}")


def skipped(row, patterns):
    return any(fnmatch.fnmatchcase(row["pin"].split("/", 1)[1], pattern) for pattern in patterns)


# SUMMARY
# The tile side may take what the top side leaves of the view check's
# optimism limit. The pins whose buffer stands at the pin give the top
# side's slope against its capacitance, and the largest top capacitance
# its share. The distance fit, raised by its largest point above the line
# so that the worst pin is covered, then bounds the buffer distance.
def summarize(case, rows, optimism, near, die_span, patterns):
    timed = [row for row in rows if row["hold_difference"] is not None]
    fitted = [row for row in timed if not skipped(row, patterns)]
    outputs = [row for row in fitted if row["direction"] == "output" and row["top_capacitance"] is not None]
    inputs = [row for row in fitted if row["direction"] == "input" and row["buffer_distance"] is not None]
    buffered = [row for row in outputs if row["buffer_distance"] is not None]
    near_rows = [row for row in buffered if row["buffer_distance"] <= near]
    largest = max(row["top_capacitance"] for row in outputs)

    by_distance = fit([(row["buffer_distance"], row["hold_difference"]) for row in buffered])
    by_view_pin = fit([(row["view_pin"], row["hold_difference"]) for row in buffered])
    view_pin_per_um = fit([(row["buffer_distance"], row["view_pin"]) for row in buffered])
    by_capacitance_all = fit([(row["top_capacitance"], row["hold_difference"]) for row in outputs])
    by_capacitance = fit([(row["top_capacitance"], row["hold_difference"]) for row in near_rows])
    by_end = fit([(row["top_end_distance"], row["hold_difference"])
                  for row in near_rows if row["top_end_distance"] is not None])
    by_input = fit([(row["buffer_distance"], row["hold_difference"]) for row in inputs])
    joint = joint_fit(buffered)

    lines = [f"case {case}"]
    for side in ("setup", "hold"):
        for label, group in (("", fitted), (f" of {' '.join(patterns)}", [row for row in rows if skipped(row, patterns)])):
            values = [row for row in group if row[f"{side}_difference"] is not None]
            if not values:
                if not label:
                    raise BoundaryError(f"{case}: no pin timed on both sides for {side}")
                continue
            high = max(values, key=lambda row: row[f"{side}_difference"])
            low = min(values, key=lambda row: row[f"{side}_difference"])
            lines.append(f"  {side} view less design{label}: most optimistic {high[f'{side}_difference']:+.4f} ns "
                         f"at {high['pin']}, most pessimistic {low[f'{side}_difference']:+.4f} ns at {low['pin']}")
    lines.append("  worst hold optimism:")
    lines.append("    pin\thold difference\tsetup difference\tbuffer\tbuffer um\ttop pF\tview pin pF\ttop end um")
    for row in sorted(fitted, key=lambda row: -row["hold_difference"])[:12]:
        lines.append("    " + "\t".join([row["pin"], cell(row["hold_difference"], 4), cell(row["setup_difference"], 4),
                                         cell(row["buffer"], None), cell(row["buffer_distance"], 1),
                                         cell(row["top_capacitance"], 4), cell(row["view_pin"], 4),
                                         cell(row["top_end_distance"], 1)]))
    lines.append(f"  fits over pins other than {' '.join(patterns)}, hold view less design:")
    lines.append(f"    against buffer distance, output pins: {describe(by_distance, 'um')}")
    lines.append(f"    against view pin capacitance, output pins: {describe(by_view_pin, 'pF')}")
    lines.append(f"    view pin capacitance against buffer distance: {describe(view_pin_per_um, 'um', 'fF', 'pF')}")
    lines.append(f"    against top capacitance, every output pin: {describe(by_capacitance_all, 'pF')}")
    lines.append(f"    against top capacitance, buffer within {near:g} um: {describe(by_capacitance, 'pF')}")
    if near_rows:
        lines.append(f"      those pins: hold difference up to {max(row['hold_difference'] for row in near_rows):+.4f} ns, "
                     f"top capacitance up to {max(row['top_capacitance'] for row in near_rows):.4f} pF")
    lines.append(f"    against top end distance, buffer within {near:g} um: {describe(by_end, 'um')}")
    lines.append(f"    against buffer distance, input pins: {describe(by_input, 'um')}")
    if joint:
        lines.append(f"    joint, output pins: {joint['constant']:+.4f} ns {joint['per_um'] * 1000:+.4f} ps/um "
                     f"{joint['per_pf'] * 1000:+.2f} ps/pF over {joint['n']} pins, "
                     f"largest point above {joint['above']:+.4f} ns")

    bound = None
    if by_distance and by_capacitance and by_distance["slope"] > 0:
        top_share = max(by_capacitance["slope"], 0.0) * largest
        tile_share = optimism - top_share
        fitted_bound = (tile_share - by_distance["intercept"]) / by_distance["slope"]
        bound = (tile_share - by_distance["intercept"] - by_distance["above"]) / by_distance["slope"]
        lines.append(f"  top share {top_share:.4f} ns: {by_capacitance['slope'] * 1000:+.2f} ps/pF times the largest "
                     f"top capacitance {largest:.4f} pF")
        lines.append(f"  tile share {tile_share:.4f} ns of {optimism:g} ns")
        lines.append(f"  buffer distance at most {bound:.1f} um: ({tile_share:.4f} {-by_distance['intercept']:+.4f} "
                     f"{-by_distance['above']:+.4f}) ns / {by_distance['slope'] * 1000:.4f} ps/um; "
                     f"{fitted_bound:.1f} um on the fitted line alone")
    else:
        lines.append("  no distance bound: the fits give no positive slope against the buffer distance")
    if joint and joint["per_um"] > 0:
        joint_bound = (optimism - joint["constant"] - max(joint["per_pf"], 0.0) * largest - joint["above"]) / joint["per_um"]
        lines.append(f"  joint fit: buffer distance at most {joint_bound:.1f} um with the largest top capacitance")
    if by_end:
        lines.append(f"  top end distance: {by_end['slope'] * 1000:+.4f} ps/um over the die's largest distance "
                     f"from a tile pin ({die_span:.1f} um) gives {by_end['slope'] * die_span:+.4f} ns")
    return "\n".join(lines), bound


def die_span(top, tile, sizes):
    die = top["die"]
    corners = [(die[0], die[1]), (die[0], die[3]), (die[2], die[1]), (die[2], die[3])]
    span = 0.0
    for instance, component in top["components"].items():
        if component[0] != tile["design"]:
            continue
        for pin in tile["pins"].values():
            if pin["use"] != "SIGNAL" or pin["box"] is None:
                continue
            centre = tile_pin_centre(top, tile, instance, pin["name"])
            span = max(span, max(distance(centre, corner, top["units"]) for corner in corners))
    return span


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--optimism", type=float, required=True)
    parser.add_argument("--near", type=float, required=True)
    parser.add_argument("--skip", nargs="+", default=[])
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "BLOCK"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sizes = read_lef_sizes(options.lef)
    tile = read_def(options.block_def)
    top = read_def(options.top_def)
    buffers = port_buffers(tile, sizes)
    span = die_span(top, tile, sizes)

    outputs = []
    summary = [f"top {options.top_def}", f"tile {options.block_def}",
               f"port buffers {len(buffers)}, farthest {max(d for b, d in buffers.values()):.1f} um from its pin"]
    for direction in ("INPUT", "OUTPUT"):
        farthest = sorted((item for item in buffers.items() if tile["pins"][item[0]]["direction"] == direction),
                          key=lambda item: -item[1][1])
        for name, buffer in farthest[:6]:
            summary.append(f"  {direction.lower()} {name}\t{buffer[0]}\t{buffer[1]:.1f} um")
    bounds = []
    for case, flat_path, block_path in options.case:
        rows = join_case(read_session(flat_path, FLAT_COLUMNS), read_session(block_path, BLOCK_COLUMNS),
                         buffers, top, tile, sizes)
        outputs.append(write_table(os.path.join(options.out, f"table_{case}.tsv"), rows))
        text, bound = summarize(case, rows, options.optimism, options.near, span, options.skip)
        summary.append(text)
        if bound is not None:
            bounds.append((bound, case))
    if bounds:
        bound, case = min(bounds)
        summary.append(f"buffer distance bound {bound:.1f} um, set by {case}")
    else:
        summary.append("no buffer distance bound in any case")
    outputs.append((os.path.join(options.out, "summary.txt"), "\n".join(summary) + "\n"))

    for path, text in outputs:
        with open(path + ".new", "w") as stream:
            stream.write(text)
    for path, text in outputs:
        os.replace(path + ".new", path)


if __name__ == "__main__":
    try:
        main()
    except (BoundaryError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"boundary table: {error}", file=sys.stderr)
        sys.exit(1)
