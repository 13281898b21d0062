#!/usr/bin/env python3
"""Checks of the hand-off views against the RTL ports, the pin edges and the layout."""
import argparse
import fnmatch
import re
import sys

# PIN EDGES
# Pattern, edge, layer and, on the west edge, the half of it.
EDGES = [
    ("hid_*", "west", "M4", "south"),
    ("wgt_*", "west", "M4", "north"),
    ("grad_*", "east", "M4", None),
    ("link_*", "north", "M5", None),
    ("clk", "south", "M5", None),
    ("rst_n", "south", "M5", None),
    ("ring_*", "south", "M5", None),
    ("scan_*", "south", "M5", None),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = {"clk", "ring_clk"}
EDGE_REACH = 1.0  # um from the die edge


def rtl_ports(path):
    """{bit name: direction} of the top module's ANSI port list."""
    text = open(path).read()
    header = text[text.index("module xent_shard"):]
    header = header[:header.index(");")]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        sys.exit(f"no ports found in {path}")
    return ports


def base_name(bit):
    return bit.split("[")[0]


def bit_index(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found.group(1)) if found else None


# LEF
def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for name, body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", text, re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            word = line.split()
            if word[:1] == ["LAYER"]:
                layer = word[1]
            elif word[:1] == ["RECT"]:
                shapes.append((layer, *map(float, word[1:5])))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    edges = []
    if x1 <= EDGE_REACH:
        edges.append("west")
    if x2 >= width - EDGE_REACH:
        edges.append("east")
    if y1 <= EDGE_REACH:
        edges.append("south")
    if y2 >= height - EDGE_REACH:
        edges.append("north")
    return edges


# LANE BAND
# The band ends at the east side of the easternmost weight bank, as in
# flow/lanes8/pins.tcl, which holds the link pins 1 um beyond it.
BANK_MACRO = "fakeram_256x64"
LINK_PINS = "link_*"


def lane_band_east(def_path, bank_lef):
    """East edge of the lane band (um from the die's west edge) in a placed layout."""
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(bank_lef).read())
    if not size:
        sys.exit(f"lane band: no SIZE in {bank_lef}")
    bank_width, bank_height = float(size.group(1)), float(size.group(2))
    dbu = die_west = None
    east = []
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die_west = int(line.split()[2])
            elif f" {BANK_MACRO} " in line:
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not place:
                    sys.exit(f"lane band: unparsed bank in {def_path}: {line.strip()}")
                across = bank_width if place.group(3) in ("N", "S", "FN", "FS") else bank_height
                east.append((int(place.group(1)), across))
            elif line.startswith("END COMPONENTS"):
                break
    if dbu is None or die_west is None or not east:
        sys.exit(f"lane band: no units, die area or {BANK_MACRO} banks in {def_path}")
    return max((x - die_west) / dbu + across for x, across in east), len(east)


def lef_faults(lef_path, rtl_path, band=None):
    ports = rtl_ports(rtl_path)
    width, height, pins = read_lef(lef_path)
    faults = []
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    for name in sorted(set(ports) - set(signals)):
        faults.append(f"{name}: port without a pin")
    for name in sorted(set(signals) - set(ports)):
        faults.append(f"{name}: pin that is no port")
    for supply, use in SUPPLIES.items():
        if supply not in pins or pins[supply]["use"] != use or not pins[supply]["shapes"]:
            faults.append(f"{supply}: no {use.lower()} pin with shapes")

    positions = {}
    for name in sorted(set(ports) & set(signals)):
        pin = signals[name]
        if pin["direction"] != ports[name]:
            faults.append(f"{name}: direction {pin['direction']}, port is {ports[name]}")
        rule = next((rule for rule in EDGES if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            faults.append(f"{name}: no edge rule")
            continue
        _, edge, layer, half = rule
        if len(pin["shapes"]) != 1:
            faults.append(f"{name}: {len(pin['shapes'])} shapes")
            continue
        shape = pin["shapes"][0]
        if edge not in edge_of(shape, width, height):
            faults.append(f"{name}: not on the {edge} edge")
        if shape[0] != layer:
            faults.append(f"{name}: on {shape[0]}, not {layer}")
        centre_x = (shape[1] + shape[3]) / 2
        centre_y = (shape[2] + shape[4]) / 2
        if half == "south" and centre_y > height / 2 or half == "north" and centre_y < height / 2:
            faults.append(f"{name}: not on the {half} half of the edge")
        along = centre_y if edge in ("west", "east") else centre_x
        positions.setdefault(base_name(name), []).append((bit_index(name), along))

    # Buses keep their bit order along the edge.
    for bus, bits in positions.items():
        if len(bits) < 2 or bits[0][0] is None:
            continue
        order = [along for _, along in sorted(bits)]
        if order != sorted(order) and order != sorted(order, reverse=True):
            faults.append(f"{bus}: bits out of order along the edge")

    summary = f"{len(signals)} signal pins and {len(SUPPLIES)} supplies on a {width} x {height} um outline"
    if band is not None:
        band_east, banks = band
        links = {name: pin for name, pin in signals.items() if fnmatch.fnmatchcase(name, LINK_PINS)}
        if not links:
            faults.append(f"no {LINK_PINS} pins to hold east of the lane band")
        west_edges = []
        for name, pin in sorted(links.items()):
            for shape in pin["shapes"]:
                west_edges.append(shape[1])
                if shape[1] <= band_east:
                    faults.append(f"{name}: west edge at {shape[1]} um, not east of the lane band ({band_east:.3f} um)")
        if west_edges:
            summary += (f", {len(links)} link pins from {min(west_edges)} um, east of the lane band's "
                        f"{band_east:.3f} um ({banks} weight banks)")
    return faults, summary


def lane_band(args):
    if (args.lane_band is None) != (args.bank_lef is None):
        sys.exit("--lane-band and --bank-lef go together")
    return lane_band_east(args.lane_band, args.bank_lef) if args.lane_band else None


def check_lef(args):
    faults, summary = lef_faults(args.lef, args.rtl, lane_band(args))
    report("LEF", args.lef, faults, summary)


# A copy of the LEF with one link pin moved west into the lane band must fail
# on that pin alone, so that the band rule is seen to bite.
def check_lef_band_test(args):
    band = lane_band(args)
    if band is None:
        sys.exit("LEF band test: needs --lane-band and --bank-lef")
    text = open(args.lef).read()
    pin = re.search(rf"\n\s*PIN {re.escape(args.pin)}\n.*?RECT\s+([\d.]+) \S+ ([\d.]+)", text, re.S)
    if not pin:
        sys.exit(f"LEF band test: no pin {args.pin} in {args.lef}")
    shift = float(pin.group(1)) - (band[0] - args.inside)
    west, east = (f"{float(pin.group(index)) - shift:.3f}" for index in (1, 2))
    start, end = pin.span(1)[0], pin.span(2)[1]
    moved = text[:start] + west + text[pin.span(1)[1]:pin.span(2)[0]] + east + text[end:]
    with open(args.out, "w") as copy:
        copy.write(moved)
    faults, _ = lef_faults(args.out, args.rtl, band)
    for fault in faults:
        print(f"LEF {args.out}: {fault}")
    band_faults = [fault for fault in faults if "lane band" in fault]
    caught = len(band_faults) == 1 and band_faults[0].startswith(f"{args.pin}:")
    print(f"LEF band test: {args.pin} moved to {west} um, {len(faults)} faults, "
          f"{'pass, the check fails on it' if caught else 'FAIL, the band rule did not catch it'}")
    if not caught:
        sys.exit(1)


# LIBERTY
def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children), comments removed."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);')
    root = ("root", "", {}, [])
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
        else:
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
    return root


def read_liberty(path):
    root = liberty_groups(open(path).read())
    cells = [child for library in root[3] for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        return None, {}
    pins = {}
    members = [group for group in cells[0][3] if group[0] == "pin"]
    members += [pin for group in cells[0][3] if group[0] == "bus" for pin in group[3] if pin[0] == "pin"]
    for _, name, attributes, children in members:
        arcs = {(timing[2].get("related_pin"), timing[2].get("timing_type", "combinational"))
                for timing in children if timing[0] == "timing"}
        pins[name] = {"direction": attributes.get("direction"), "arcs": arcs}
    return cells[0][1], pins


def unread_inputs(path, ports):
    """Input bits that no cell of the netlist reads; the model has no arc for them."""
    text = open(path).read()
    used = set(re.findall(r"\.\w+\s*\(\s*([^()\s]+)\s*\)", text))
    for line in re.findall(r"\bassign\b[^;]*;", text):
        used.update(re.findall(r"[\w$]+(?:\[\d+\])?", line))
    return {name for name, direction in ports.items() if direction == "input" and name not in used}


def check_liberty(args):
    ports = rtl_ports(args.rtl)
    cell, pins = read_liberty(args.liberty)
    faults = []
    if cell != "xent_shard":
        faults.append(f"cell is {cell}, not xent_shard")
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"{name}: port without a pin")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"{name}: pin that is no port")
    no_hold = set(args.no_hold)
    untimed = set(args.untimed) | unread_inputs(args.netlist, ports)
    for name in sorted(set(ports) & set(pins)):
        pin = pins[name]
        kinds = {kind for related, kind in pin["arcs"] if related in CLOCKS}
        if pin["direction"] != ports[name]:
            faults.append(f"{name}: direction {pin['direction']}, port is {ports[name]}")
        if name in CLOCKS:
            own = {kind for related, kind in pin["arcs"]}
            for kind in ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                if kind not in own:
                    faults.append(f"{name}: no {kind}")
        elif name in untimed or base_name(name) in untimed:
            continue
        elif ports[name] == "output":
            if "rising_edge" not in kinds:
                faults.append(f"{name}: no clock-to-output arc")
        else:
            if "setup_rising" not in kinds:
                faults.append(f"{name}: no setup check")
            if "hold_rising" not in kinds and name not in no_hold:
                faults.append(f"{name}: no hold check")
    arcs = sum(len(pin["arcs"]) for pin in pins.values())
    report("Liberty", args.liberty, faults, f"{len(pins)} pins, {arcs} arc groups, "
           f"untimed: {' '.join(sorted(untimed)) or 'none'}")


# SPEF
def unescape(name):
    return name.replace("\\", "")


def check_spef(args):
    names, nets = {}, set()
    with open(args.spef) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = unescape(value.strip())
                continue
            if line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                nets.add(names.get(key, unescape(key)))

    # Nets of the layout with wires or with two pins or more need parasitics.
    wired, current, pins, routed = set(), None, 0, False
    with open(args.def_file) as layout:
        inside = False
        for line in layout:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                current, pins, routed = unescape(text.split()[1]), 0, False
            if current is None:
                continue
            if not routed:
                pins += len(re.findall(r"\(\s*(?:PIN\s+)?\S+\s+\S+\s*\)", text.split("ROUTED")[0]))
            routed = routed or "ROUTED" in text
            if text.endswith(";"):
                if routed or pins >= 2:
                    wired.add(current)
                current = None

    missing = sorted(wired - nets)
    faults = [f"{name}: no parasitics" for name in missing[:20]]
    if len(missing) > 20:
        faults.append(f"and {len(missing) - 20} more nets without parasitics")
    report("SPEF", args.spef, faults, f"{len(nets)} nets, {len(wired)} wired nets in the layout")


# GDS
def check_gds(args):
    import klayout.db

    width, height, _ = read_lef(args.lef)
    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    faults = []
    if tops != ["xent_shard"]:
        faults.append(f"top cells {' '.join(tops)}, not xent_shard alone")
    else:
        box = layout.top_cells()[0].dbbox()
        if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 \
                or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
            faults.append(f"extent {box}, the LEF outline is {width} x {height} um")
    report("GDS", args.gds, faults, f"{len(layout.cells('*'))} cells")


# SDC
def check_sdc(args):
    faults = []
    for number, line in enumerate(open(args.sdc), 1):
        if line.lstrip().startswith("#"):
            continue
        for word in ("source", "at_mean_arrival", "mean_clock_arrival", "::env", "clock_tree_built"):
            if re.search(rf"(^|[\s\[]){re.escape(word)}\b", line):
                faults.append(f"line {number}: {word}")
    report("SDC", args.sdc, faults, "plain constraints")


def report(kind, path, faults, summary):
    for fault in faults[:40]:
        print(f"{kind} {path}: {fault}")
    if len(faults) > 40:
        print(f"{kind} {path}: and {len(faults) - 40} more")
    print(f"{kind} {path}: {'FAIL' if faults else 'pass'}, {summary}, {len(faults)} faults")
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-band", metavar="DEF", help="layout whose weight banks end the lane band; "
                        "the LEF's link pins must stand east of it")
    parser.add_argument("--bank-lef", help="LEF of the weight bank macro, for its width")
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--rtl", required=True)
    lef.set_defaults(check=check_lef)
    band_test = views.add_parser("lef-band-test", help="moves one link pin into the lane band and expects a fault")
    band_test.add_argument("lef")
    band_test.add_argument("--rtl", required=True)
    band_test.add_argument("--out", required=True, help="the edited copy")
    band_test.add_argument("--pin", default="link_tx_data[0]")
    band_test.add_argument("--inside", type=float, default=10.0, help="um west of the band's east edge")
    band_test.set_defaults(check=check_lef_band_test)
    liberty = views.add_parser("liberty")
    liberty.add_argument("liberty")
    liberty.add_argument("--rtl", required=True)
    liberty.add_argument("--netlist", required=True, help="netlist whose unread inputs need no arc")
    liberty.add_argument("--no-hold", nargs="*", default=[], help="inputs without a hold check")
    liberty.add_argument("--untimed", nargs="*", default=[], help="ports without arcs, by bit or bus")
    liberty.set_defaults(check=check_liberty)
    spef = views.add_parser("spef")
    spef.add_argument("spef")
    spef.add_argument("--def", dest="def_file", required=True)
    spef.set_defaults(check=check_spef)
    gds = views.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--lef", required=True)
    gds.set_defaults(check=check_gds)
    ports = views.add_parser("ports", help="prints the number of port bits")
    ports.add_argument("rtl")
    ports.set_defaults(check=lambda args: print(len(rtl_ports(args.rtl))))
    sdc = views.add_parser("sdc")
    sdc.add_argument("sdc")
    sdc.set_defaults(check=check_sdc)
    args = parser.parse_args()
    args.check(args)


if __name__ == "__main__":
    main()
