# Floorplan figures of both levels, printed from their final DEFs

import collections
import glob
import os
import re
import statistics
import sys

build = sys.argv[1] if len(sys.argv) > 1 else "build"
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
partition_def = os.path.join(build, "cst_bank_group/6_final.def")
top_def = os.path.join(build, "cst_top/6_final.def")
route_log = os.path.join(build, "cst_top/5_1_grt.log")
crowding_report = os.path.join(build, "cst_top/5_1_grt.crowding.rpt")

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def split_tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_pin(design, statement):
    name = statement.split()[1]
    direction = re.search(r"DIRECTION (\S+)", statement).group(1)
    use = re.search(r"USE (\S+)", statement)
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    x, y = int(place.group(1)), int(place.group(2))
    shapes = []
    for match in re.finditer(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
        shapes.append((match.group(1), x + x1, y + y1, x + x2, y + y2))
    design["pins"][name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def read_net(design, statement, special):
    tokens = split_tokens(statement)
    name = tokens[1]
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    segments = []
    vias = []
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER") or not re.match(r"M\d+$", tokens[index + 1]):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        width = 0
        kind = ""
        if special and re.match(r"\d+$", tokens[index]):
            width = int(tokens[index])
            index += 1
        points = []
        while index < len(tokens) and tokens[index] not in ("NEW", ";"):
            token = tokens[index]
            if token == "+":
                if tokens[index + 1] == "SHAPE":
                    kind = tokens[index + 2]
                    index += 3
                    continue
                if tokens[index + 1] in ("MASK", "STYLE"):
                    index += 3
                    continue
                break
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
                continue
            if token in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index) + 1
                continue
            if token == "MASK":
                index += 2
                continue
            if points:
                vias.append((token, points[-1][0], points[-1][1]))
            index += 1
        for start, end in zip(points, points[1:]):
            segments.append((layer, width, kind, start[0], start[1], end[0], end[1]))
    if special:
        design["special"][name].extend(segments)
        design["vias"][name].extend(vias)
    else:
        design["nets"][name] = (connections, segments)


def read_def(path):
    print(f"reading {path}", flush=True)
    design = {"pins": {}, "components": {}, "special": collections.defaultdict(list),
              "vias": collections.defaultdict(list), "nets": {}, "tracks": collections.defaultdict(list), "rows": []}
    section = None
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE"):
                    design["dbu"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", text)]
                elif text.startswith("ROW "):
                    fields = text.split()
                    design["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
                elif text.startswith("TRACKS"):
                    fields = text.split()
                    design["tracks"][fields[8]].append((fields[1], int(fields[2]), int(fields[4]), int(fields[6])))
                elif text.split(" ")[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = text.split()[0]
                    lines = []
                continue
            if text.startswith("END " + section):
                section = None
                continue
            lines.append(text)
            if not text.endswith(";"):
                continue
            statement = " ".join(lines)
            lines = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL")):
                    design["components"][match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                            ORIENTATIONS[match.group(5)])
            elif section == "PINS":
                read_pin(design, statement)
            else:
                read_net(design, statement, section == "SPECIALNETS")
    return design


def read_lef(paths):
    outputs = collections.defaultdict(set)
    sizes = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                elif fields[0] == "SIZE" and master:
                    sizes[master] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and master and pin and fields[1] == "OUTPUT":
                    outputs[master].add(pin)
    return outputs, sizes


def um(value, design):
    return value / design["dbu"]


def core_box(design):
    x1 = min(row[0] for row in design["rows"])
    y1 = min(row[1] for row in design["rows"])
    row_height = min(abs(a[1] - b[1]) for a, b in zip(design["rows"], design["rows"][1:]) if a[1] != b[1])
    x2 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y2 = max(row[1] for row in design["rows"]) + row_height
    return x1, y1, x2, y2


def common_step(values):
    steps = [round(b - a, 3) for a, b in zip(values, values[1:]) if b - a > 1e-6]
    if not steps:
        return None, None
    return min(steps), collections.Counter(steps).most_common(1)[0][0]


def pin_edge(shape, die):
    layer, x1, y1, x2, y2 = shape
    if x1 <= die[0]:
        return "west", (y1 + y2) / 2
    if x2 >= die[2]:
        return "east", (y1 + y2) / 2
    if y1 <= die[1]:
        return "south", (x1 + x2) / 2
    return "north", (x1 + x2) / 2


def print_pin_groups(design, groups, origin_name):
    die = design["die"]
    print(f"  {'group':<28} {'pins':>5}  {'edge':<6} {'layers':<18} {'span (um from ' + origin_name + ')':<24} usual pitch (um)")
    claimed = set()
    for label, pattern in groups:
        names = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and re.match(pattern, name) and name not in claimed]
        claimed.update(names)
        edges = collections.Counter()
        places = collections.defaultdict(list)
        for name in names:
            shape = design["pins"][name]["shapes"][0]
            edge, place = pin_edge(shape, die)
            edges[edge] += 1
            places[shape[0]].append(um(place, design))
        every = sorted(value for values in places.values() for value in values)
        layers = ", ".join(f"{layer} {len(values)}" for layer, values in sorted(places.items()))
        pitch = ", ".join(f"{layer} {common_step(sorted(values))[1]}" for layer, values in sorted(places.items()))
        print(f"  {label:<28} {len(names):>5}  {','.join(edges):<6} {layers:<18} {every[0]:8.3f} to {every[-1]:8.3f}      {pitch}")
    left = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND") and name not in claimed]
    if left:
        print(f"  pins in no group: {len(left)}, e.g. {left[:5]}")


def print_supply_pins(design):
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = collections.defaultdict(list)
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            by_layer[layer].append((x1, y1, x2, y2))
        for layer, shapes in by_layer.items():
            vertical = (shapes[0][3] - shapes[0][1]) > (shapes[0][2] - shapes[0][0])
            width = um(min(shapes[0][2] - shapes[0][0], shapes[0][3] - shapes[0][1]), design)
            centres = sorted(um((s[0] + s[2]) / 2 if vertical else (s[1] + s[3]) / 2, design) for s in shapes)
            print(f"  {name}: {len(shapes)} {'vertical' if vertical else 'horizontal'} shapes on {layer}, {width:.3f} um wide, "
                  f"pitch {common_step(centres)[1]} um, centres {centres[0]:.3f} to {centres[-1]:.3f} um")


def print_grid(design, regions):
    core = core_box(design)
    print(f"  {'net':<4} {'layer':<5} {'kind':<9} {'dir':<4} {'width':>6} {'count':>6} {'pitch':>7}  first (um from core)  where")
    for net in sorted(design["special"]):
        groups = collections.defaultdict(list)
        for layer, width, kind, x1, y1, x2, y2 in design["special"][net]:
            if kind not in ("STRIPE", "FOLLOWPIN"):
                continue
            vertical = x1 == x2 and y1 != y2
            position = x1 if vertical else y1
            extent = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
            region = regions(layer, vertical, position, extent)
            groups[(int(layer[1:]), layer, kind, vertical, width, region)].append(position)
        for (_, layer, kind, vertical, width, region), positions in sorted(groups.items()):
            unique = sorted(set(positions))
            pitch = common_step([um(p, design) for p in unique])[1]
            first = um(unique[0] - (core[0] if vertical else core[1]), design)
            print(f"  {net:<4} {layer:<5} {kind.lower():<9} {'V' if vertical else 'H':<4} {um(width, design):6.3f} {len(unique):6d} "
                  f"{pitch if pitch else '-':>7}  {first:8.3f}              {region}")


def buffer_trees(design, outputs):
    # Join the nets on either side of every buffer and inverter, so that a
    # repaired wire is followed from its register or pin to its loads
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    pin_net = {}
    for net, (connections, _) in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    for instance, (master, *_) in design["components"].items():
        if re.match(r"(BUFx|HB\dx|INVx)", master) and (instance, "A") in pin_net and (instance, "Y") in pin_net:
            a, b = find(pin_net[(instance, "A")]), find(pin_net[(instance, "Y")])
            if a != b:
                parent[a] = b
    trees = collections.defaultdict(lambda: {"nets": [], "drivers": [], "loads": []})
    for net, (connections, _) in design["nets"].items():
        tree = trees[find(net)]
        tree["nets"].append(net)
        for instance, pin in connections:
            if instance == "PIN":
                driving = design["pins"].get(pin, {}).get("direction") == "INPUT"
                (tree["drivers"] if driving else tree["loads"]).append(("PIN", pin))
                continue
            master = design["components"].get(instance, ("",))[0]
            if re.match(r"(BUFx|HB\dx|INVx)", master):
                continue
            driving = pin in outputs.get(master, ())
            (tree["drivers"] if driving else tree["loads"]).append((instance, pin))
    return find, trees


PARTITION_PIN_CLASSES = [
    ("credit", r"(req_credit|rsp_credit)"),
    ("request", r"req_"),
    ("response", r"(rsp_|release_)"),
    ("control", r"."),
]


def partition_pin_class(pin):
    for label, pattern in PARTITION_PIN_CLASSES:
        if re.match(pattern, pin):
            return label


def endpoint_class(endpoint):
    instance, pin = endpoint
    if instance == "PIN":
        if re.match(r"sc\d_req", pin):
            return "request"
        if re.match(r"sc\d_rsp", pin):
            return "response"
        return "control"
    if instance.startswith("u_bank_group"):
        return partition_pin_class(pin)
    for label, pattern in (("request", r"(g_ingress|g_xbar|u_ownership)"), ("response", r"g_strip"),
                           ("control", r"(u_reg_|u_core_reset|u_fabric_reset)")):
        if re.match(pattern, instance):
            return label
    return None


def tree_class(tree):
    for endpoint in tree["drivers"] + tree["loads"]:
        if endpoint[0].startswith("u_bank_group"):
            return endpoint_class(endpoint)
    for endpoint in tree["drivers"] + tree["loads"]:
        label = endpoint_class(endpoint)
        if label:
            return label
    return "other"


def tree_length(design, tree):
    total = 0
    for net in tree["nets"]:
        for layer, _, _, x1, y1, x2, y2 in design["nets"][net][1]:
            total += abs(x2 - x1) + abs(y2 - y1)
    return um(total, design)


def tracks_between(design, layer, axis, low, high):
    count = 0
    for track_axis, start, number, step in design["tracks"].get(layer, []):
        if track_axis != axis:
            continue
        count += sum(1 for index in range(number) if low <= start + index * step <= high)
    return count


# Partition
partition = read_def(partition_def)
lef_files = sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeregfile_32x46", "fakeregfile_64x64")]
outputs, sizes = read_lef(lef_files)
die = partition["die"]
core = core_box(partition)
print(f"\nPartition cst_bank_group, {partition_def}")
print(f"  die {um(die[2], partition):.3f} x {um(die[3], partition):.3f} um, core {um(core[2] - core[0], partition):.3f} x "
      f"{um(core[3] - core[1], partition):.3f} um at ({um(core[0], partition):.3f}, {um(core[1], partition):.3f}), "
      f"{len({row[1] for row in partition['rows']})} rows")
for name, (master, x, y, orientation) in sorted(partition["components"].items()):
    if master in sizes and master.startswith("fake"):
        print(f"  macro {name} {master} at ({um(x, partition):.3f}, {um(y, partition):.3f}) {orientation}")

# Partition pins
print("  signal pins")
print_pin_groups(partition, [
    ("req_beat[107:0]", r"req_beat\[(\d|[1-9]\d|10[0-7])\]$"),
    ("req_beat[215:108]", r"req_beat\["),
    ("request header and credit", r"req_"),
    ("clock, reset, scan, ECC", r"(core_clk|rst_n|scan_|test_mode|ecc_)"),
    ("responses and release", r"(rsp_|release_)"),
], "die west")
print("  supply pins")
print_supply_pins(partition)

# Partition grid


def partition_region(layer, vertical, position, extent):
    if layer in ("M1", "M2"):
        return "rows"
    if vertical and extent[1] - extent[0] < (core[3] - core[1]) / 2:
        return f"y {um(extent[0], partition):.3f} to {um(extent[1], partition):.3f} only"
    return "core"


print("  power grid")
print_grid(partition, partition_region)

# Top
top = read_def(top_def)
die = top["die"]
core = core_box(top)
dbu = top["dbu"]
print(f"\nTop cst_top, {top_def}")
print(f"  die {um(die[2], top):.3f} x {um(die[3], top):.3f} um, aspect {die[2] / die[3]:.3f}, core {um(core[2] - core[0], top):.3f} x "
      f"{um(core[3] - core[1], top):.3f} um at ({um(core[0], top):.3f}, {um(core[1], top):.3f})")
partition_size = (partition["die"][2], partition["die"][3])
copies = {}
queues = {}
for name, (master, x, y, orientation) in sorted(top["components"].items()):
    if master == "cst_bank_group":
        copies[name] = (x, y, x + partition_size[0], y + partition_size[1], orientation)
    elif master == "fakeregfile_64x64":
        width, height = (round(value * dbu) for value in sizes[master])
        queues[name] = (x, y, x + width, y + height, orientation)

# Copies and their pin fields
field_pins = [pin for pin in partition["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
field_low = min(pin["shapes"][0][1] for pin in field_pins)
field_high = max(pin["shapes"][0][3] for pin in field_pins)
print("  partition copies (origin is the lower left corner)")
for name, (x1, y1, x2, y2, orientation) in copies.items():
    edge = "north edge" if orientation == "MX" else "south edge"
    offset_x, offset_y = um(x1 - core[0], top), um(y1 - core[1], top)
    print(f"  {name}: origin ({um(x1, top):.3f}, {um(y1, top):.3f}) {orientation}, ({offset_x:.3f}, {offset_y:.3f}) from the "
          f"core corner = ({offset_x / 0.432:.3f}, {offset_y / 0.54:.3f}) x (0.432, 0.54), pin field x {um(x1 + field_low, top):.3f} to "
          f"{um(x1 + field_high, top):.3f} on its {edge} at y {um(y1 if orientation == 'R0' else y2, top):.3f}")
for name, (x1, y1, x2, y2, orientation) in queues.items():
    print(f"  queue {name}: x {um(x1, top):.3f} to {um(x2, top):.3f}, y {um(y1, top):.3f} to {um(y2, top):.3f}, {orientation}")

# Channels
north = [box for box in copies.values() if box[4] == "R0"]
south = [box for box in copies.values() if box[4] == "MX"]
west = min(copies.values())
east = max(copies.values())
band_low = max(box[3] for box in south)
band_high = min(box[1] for box in north)
channels = [
    ("south channel, die edge to the south copies", min(box[1] for box in south) - die[1]),
    ("band, between the copies", band_high - band_low),
    ("north channel, north copies to the die edge", die[3] - max(box[3] for box in north)),
    ("middle channel, between the columns", east[0] - west[2]),
    ("west strip, die edge to the copies", west[0] - die[0]),
    ("east strip, copies to the die edge", die[2] - east[2]),
]
print("  channels")
for label, width in channels:
    print(f"  {label}: {um(width, top):.3f} um")
print(f"  band from y {um(band_low, top):.3f} to {um(band_high, top):.3f} um")

# Top pins
print("  signal pins")
groups = []
for port in range(4):
    groups.append((f"sc{port}_req_*", rf"sc{port}_req_"))
    groups.append((f"sc{port}_rsp_*", rf"sc{port}_rsp_"))
groups += [("AHB-Lite", r"ahb_"), ("scan", r"(scan_|test_mode)"), ("clocks and resets", r"(core_clk|hclk|core_rst_n|hresetn)")]
print_pin_groups(top, groups, "die corner")
print("  supply pins")
print_supply_pins(top)

# Top grid


def zone_x(x):
    if x < west[0]:
        return "west strip"
    if x <= west[2]:
        return "west column"
    if x < east[0]:
        return "middle channel"
    if x <= east[2]:
        return "east column"
    return "east strip"


def zone_y(y):
    if y < band_low - partition_size[1]:
        return "south channel"
    if y <= band_low:
        return "south copies"
    if y < band_high:
        return "band"
    if y <= band_high + partition_size[1]:
        return "north copies"
    return "north channel"


def zone_span(zone, low, high):
    first, last = zone(low), zone(high)
    return first if first == last else f"{first} to {last}"


def top_region(layer, vertical, position, extent):
    if layer in ("M1", "M2"):
        return "rows"
    if vertical:
        across = "over a column" if zone_x(position).endswith("column") else "in a strip or channel"
        return f"{across}, {zone_span(zone_y, *extent)}"
    if zone_x(extent[0]) == "west strip" and zone_x(extent[1]) == "east strip":
        return f"{zone_y(position)}, across the die"
    return f"{zone_y(position)}, in the strips and channel"


print("  power grid")
print_grid(top, top_region)

# Vias from the copies' M6 pins to M7
counts = collections.Counter()
for net in top["vias"]:
    for via, x, y in top["vias"][net]:
        if not via.startswith("via6_7"):
            continue
        for name, box in copies.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                counts[(name, net)] += 1
for name in copies:
    print(f"  {name}: {counts[(name, 'VDD')]} VDD and {counts[(name, 'VSS')]} VSS via arrays from M6 to M7 over the copy")

# Wire trees through buffers and inverters
print("tracing the top's wires through buffers and inverters", flush=True)
top_outputs = dict(outputs)
top_outputs["cst_bank_group"] = {name for name, pin in partition["pins"].items() if pin["direction"] == "OUTPUT"}
find_tree, trees = buffer_trees(top, top_outputs)

# Where the top's register groups were placed
print("  registers and clock gates of the top by group: count, median position (um), zones")
register_groups = collections.defaultdict(list)
for instance, (master, x, y, _) in top["components"].items():
    match = re.match(r"(g_\w+\\?\[\d\\?\]|u_ownership|u_reg_core|u_reg_slave)\.", instance)
    if match:
        register_groups[match.group(1).replace("\\", "")].append((x, y))
for group, places in sorted(register_groups.items()):
    zones = collections.Counter(f"{zone_x(x)} {zone_y(y)}" for x, y in places)
    print(f"  {group}: {len(places)}, ({um(statistics.median(x for x, _ in places), top):.1f}, "
          f"{um(statistics.median(y for _, y in places), top):.1f}), "
          f"{', '.join(f'{count} {zone}' for zone, count in zones.most_common(3))}")

# Wires across the band
cuts = [
    ("west end of the west copies", west[0] + 1),
    ("middle of the west pin field", west[0] + (field_low + field_high) // 2),
    ("die centre", (die[0] + die[2]) // 2),
    ("middle of the east pin field", east[0] + (field_low + field_high) // 2),
    ("east end of the east copies", east[2] - 1),
]
crossings = {cut: collections.Counter() for _, cut in cuts}
crossing_trees = {cut: collections.defaultdict(set) for _, cut in cuts}
for net, (connections, segments) in top["nets"].items():
    for layer, _, _, x1, y1, x2, y2 in segments:
        if y1 != y2 or x1 == x2 or not band_low <= y1 <= band_high:
            continue
        for _, cut in cuts:
            if min(x1, x2) < cut < max(x1, x2):
                kind = tree_class(trees[find_tree(net)])
                crossings[cut][(kind, layer)] += 1
                crossing_trees[cut][kind].add(find_tree(net))
print("  wires across vertical cuts of the band: wires on M2, M4, M6 / tracks in the band, and wire trees, by kind")
for label, cut in cuts:
    print(f"  x {um(cut, top):.3f} ({label})")
    tracks = [tracks_between(top, layer, "Y", band_low, band_high) for layer in ("M2", "M4", "M6")]
    for kind in sorted(crossing_trees[cut]) + ["all"]:
        wires = [sum(count for (wire_kind, wire_layer), count in crossings[cut].items()
                     if wire_layer == layer and kind in ("all", wire_kind)) for layer in ("M2", "M4", "M6")]
        trees_crossing = sum(len(members) for members in crossing_trees[cut].values()) if kind == "all" \
            else len(crossing_trees[cut][kind])
        print(f"    {kind:<9} " + ", ".join(f"{layer} {count:4d}/{total}" for layer, count, total in
                                          zip(("M2", "M4", "M6"), wires, tracks)) + f", trees {trees_crossing}")

# Wires up the middle channel
for label, box in (("south", south[0]), ("north", north[0])):
    cut = (box[1] + box[3]) // 2
    counted = collections.Counter()
    kinds = collections.defaultdict(set)
    for net, (connections, segments) in top["nets"].items():
        for layer, _, _, x1, y1, x2, y2 in segments:
            if x1 == x2 and west[2] <= x1 <= east[0] and min(y1, y2) < cut < max(y1, y2):
                counted[layer] += 1
                kinds[tree_class(trees[find_tree(net)])].add(find_tree(net))
    print(f"  middle channel beside the {label} copies, y {um(cut, top):.3f}: "
          f"{', '.join(f'{layer} {counted[layer]}' for layer in sorted(counted)) or 'none'}; "
          f"{', '.join(f'{kind} {len(members)}' for kind, members in sorted(kinds.items()))}")

# Wires in the north channel
north_top = max(box[3] for box in north)
north_wires = sum(1 for _, segments in top["nets"].values() for segment in segments if min(segment[4], segment[6]) > north_top)
print(f"  signal wire segments in the north channel: {north_wires}")

# Wires on the top's sub-core pins
print("  wires on the sub-core pins: count, routed length (median and longest, um) and distance of the far ends from the pin")
for port in range(4):
    for side in ("req", "rsp"):
        lengths = []
        distances = []
        ends = collections.Counter()
        count = 0
        for name, pin in top["pins"].items():
            if not name.startswith(f"sc{port}_{side}_"):
                continue
            count += 1
            layer, x1, y1, x2, y2 = pin["shapes"][0]
            tree = trees[find_tree(name)] if name in top["nets"] else None
            if tree is None:
                continue
            lengths.append(tree_length(top, tree))
            for instance, _ in tree["drivers"] + tree["loads"]:
                if instance == "PIN":
                    continue
                match = re.match(r"(g_\w+\\?\[\d\\?\]|u_\w+)", instance)
                ends[match.group(1).replace("\\", "") if match else "logic"] += 1
                x, y = top["components"][instance][1:3]
                distances.append(um(abs(x - (x1 + x2) // 2) + abs(y - (y1 + y2) // 2), top))
        print(f"  sc{port}_{side}_*: {count}, length {statistics.median(lengths):.1f} and {max(lengths):.1f}, distance "
              f"{statistics.median(distances):.1f} and {max(distances):.1f}; "
              f"{', '.join(f'{number} at {end}' for end, number in ends.most_common(3))}")

# Wires on each copy's pins
print("  wires on each copy's pins: count, routed length of the buffered wire (shortest, median and longest, um),")
print("  distance of its far ends from the pin (median and largest, um), and where the far ends are")
entry_layers = collections.Counter()
for name, box in copies.items():
    by_class = collections.defaultdict(list)
    for net, (connections, _) in top["nets"].items():
        for instance, pin in connections:
            if instance == name:
                by_class[(partition_pin_class(pin), partition["pins"][pin]["direction"])].append((pin, net))
    for (kind, direction), members in sorted(by_class.items()):
        if kind == "control":
            continue
        lengths = []
        distances = []
        ends = collections.Counter()
        odd = []
        for pin, net in members:
            tree = trees[find_tree(net)]
            lengths.append(tree_length(top, tree))
            layer, x1, y1, x2, y2 = partition["pins"][pin]["shapes"][0]
            pin_x = box[0] + (x1 + x2) // 2
            pin_y = box[1] + ((y1 + y2) // 2 if box[4] == "R0" else partition_size[1] - (y1 + y2) // 2)
            reaching = [(abs(x - pin_x) + abs(y - pin_y), segment[0]) for segment in top["nets"][net][1]
                        for x, y in (segment[3:5], segment[5:7])]
            entry_layers[min(reaching)[1] if reaching and min(reaching)[0] < 200 else "no wire"] += 1
            places = set()
            for instance, _ in (tree["drivers"] if direction == "INPUT" else tree["loads"]):
                if instance in (name, "PIN"):
                    continue
                match = re.match(r"(g_\w+\\?\[\d\\?\]|u_\w+)", instance)
                places.add(match.group(1).replace("\\", "") if match else "logic")
                x, y = top["components"][instance][1:3]
                distances.append(um(abs(x - pin_x) + abs(y - pin_y), top))
            signature = " and ".join(sorted(places)) or "no load"
            ends[signature] += 1
            if signature in ("logic", "no load"):
                odd.append(pin)
        print(f"  {name} {kind} {direction.lower()}s: {len(members)}, length {min(lengths):.1f}, {statistics.median(lengths):.1f} and "
              f"{max(lengths):.1f}, distance {statistics.median(distances):.1f} and {max(distances):.1f}; "
              f"{', '.join(f'{count} to {end}' for end, count in ends.most_common())}"
              f"{' (' + ', '.join(sorted(odd)) + ')' if odd else ''}")

print(f"  layer of the wire at the copies' pins: {', '.join(f'{layer} {count}' for layer, count in entry_layers.most_common())}")

# Global route
print("  global route")
with open(route_log) as handle:
    text = handle.read()
match = re.search(r"The tightest area, \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um, asks for (\d+)%[^\n]*", text)
if match:
    x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
    print(f"  {match.group(0)}")
    centre_x = (x1 + x2) / 2 * dbu
    centre_y = (y1 + y2) / 2 * dbu
    fields = [name for name, box in copies.items() if box[0] + field_low <= centre_x <= box[0] + field_high]
    nearest = min(register_groups, key=lambda group: abs(statistics.median(x for x, _ in register_groups[group]) - centre_x)
                  + abs(statistics.median(y for _, y in register_groups[group]) - centre_y))
    print(f"  tightest area in the {zone_x(centre_x)}, {zone_y(centre_y)}, centre {um(centre_y - band_low, top):.2f} um above "
          f"the band's south edge, {'over the pin field of ' + ', '.join(fields) if fields else 'beside the pin fields'}, "
          f"{um(centre_x - west[0] - field_high, top):+.2f} um east of the west pin field, nearest group by median {nearest}")
for line in re.findall(r"^M\d+\s+[\d.]+um\s+\d+%$", text, re.MULTILINE):
    print(f"  {line}")
with open(crowding_report) as handle:
    print(f"  {crowding_report}: {len(handle.readlines())} lines")
