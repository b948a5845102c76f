#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CHAIN_LIMIT = 1000
FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")


class CheckFailed(Exception):
    pass


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# LEF
def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "outputs": set(), "class": ""}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF
def statements(text, section):
    start = re.search(r"^%s \d+ ;" % section, text, re.M)
    end = text.index("END %s" % section, start.end())
    body = text[start.end():end]
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        design["components"][unescape(words[1])] = {"master": words[2], "place": location}
    for item in statements(text, "PINS"):
        words = item.split()
        net = re.search(r"\+ NET (\S+)", item).group(1)
        layer = re.search(r"\+ LAYER (\w+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        design["pins"][unescape(words[1])] = {
            "net": unescape(net),
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }
    via_layers = {}
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for item in statements(text, "VIAS"):
            layers = re.search(r"\+ LAYERS (\w+) \w+ (\w+)", item)
            via_layers[item.split()[1]] = set(layers.groups() if layers else re.findall(r"\+ RECT (M\d|Pad)", item))
    design["supplies"] = {}
    design["supply_layers"] = {}
    for item in statements(text, "SPECIALNETS"):
        name = unescape(item.split()[1])
        design["supplies"][name] = {unescape(inst) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item) if inst != "PIN"}
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\w+) \d+", item))
        layers |= {layer for layer in re.findall(r"\+ (?:RECT|POLYGON) (\w+)", item) if not re.match(r"V\d", layer)}
        for via in set(re.findall(r"\) (?!\()([A-Za-z]\w*)", item)):
            if via in via_layers:
                layers |= via_layers[via]
                continue
            match = re.match(r"(?i)via(\d)_?(\d)", via)
            if not match:
                raise CheckFailed("supplies: cannot tell the layers of via %s on %s" % (via, name))
            layers |= {"M" + match.group(1), "M" + match.group(2)}
        design["supply_layers"][name] = layers
    for item in statements(text, "NETS"):
        name = unescape(item.split()[1])
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
    return design


# GEOMETRY
def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def point_on_outline(point, outline, tolerance=0.5):
    px, py = point
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1 and abs(px - x0) <= tolerance and min(y0, y1) - tolerance <= py <= max(y0, y1) + tolerance:
            return True
        if y0 == y1 and abs(py - y0) <= tolerance and min(x0, x1) - tolerance <= px <= max(x0, x1) + tolerance:
            return True
    return False


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def inside_polygon(x, y, points):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


# NETLIST TRACES
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.port_net = {name: pin["net"] for name, pin in design["pins"].items()}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    continue
                master = design["components"].get(inst, {}).get("master")
                if master and pin in self.masters.get(master, {}).get("outputs", ()):
                    self.driver[net] = (inst, pin)
        self.ports_by_net = {}
        for name, net in self.port_net.items():
            self.ports_by_net.setdefault(net, []).append(name)
        self.roots = {}

    def root(self, inst):
        if inst in self.roots:
            return self.roots[inst]
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                break
            ports = self.ports_by_net.get(net)
            if ports:
                self.roots[inst] = ports[0]
                return ports[0]
            driver = self.driver.get(net)
            if not driver:
                break
            net = self.net_of.get((driver[0], "CLK")) or self.net_of.get((driver[0], "A")) or self.net_of.get((driver[0], "A1"))
        self.roots[inst] = None
        return None

    def flops(self):
        return [name for name, comp in self.design["components"].items() if FLOP.match(comp["master"])]


# CHECKS
# PENDING
# As in the other own checks, a miss whose key stands in signoff/pending prints OPEN and does not
# fail the run, and a listed key whose check passes fails until its row is removed.
def read_pending(path):
    pending = {}
    if not os.path.exists(path):
        return pending
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*(#|$)", line):
                continue
            match = re.match(r"^(\S+)\s+(.+)$", line)
            if not match:
                raise CheckFailed("pending: cannot read the line '%s'" % line.rstrip())
            pending[match.group(1)] = match.group(2)
    return pending


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failures = []
        self.lines = []

    def note(self, text):
        self.lines.append("NOTE " + text)

    def check(self, ok, text, key=None):
        listed = key is not None and "%s.%s" % (self.level, key) in self.pending
        if ok and listed:
            self.lines.append("STALE %s (passes: remove the row %s.%s from signoff/pending)" % (text, self.level, key))
            self.failures.append(text)
        elif ok:
            self.lines.append("PASS " + text)
        elif listed:
            self.lines.append("OPEN " + text)
        else:
            self.lines.append("FAIL " + text)
            self.failures.append(text)


def ports_matching(patterns, names):
    return [name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]


def check_layers(report, settings, design, level_top):
    top = settings.get("MAX_ROUTING_LAYER")
    report.check(top == level_top, "routing layers: MAX_ROUTING_LAYER is %s, the target is %s" % (top, level_top))
    limit = LAYER_ORDER.index(level_top)
    high = sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > limit})
    signal = [name for name, pin in design["pins"].items() if pin["layer"] in high and name not in ("VDD", "VSS")]
    report.check(not signal, "routing layers: no signal pin above %s (%d found)" % (level_top, len(signal)))
    for net in ("VDD", "VSS"):
        layers = design["supply_layers"].get(net, set()) | {pin["layer"] for pin in design["pins"].values() if pin["net"] == net and pin["layer"]}
        unknown = sorted(layer for layer in layers if layer not in LAYER_ORDER)
        report.check(not unknown, "routing layers: every %s shape on a known layer%s" % (net, (" (" + ", ".join(unknown) + " found)") if unknown else ""))
        above = sorted((layer for layer in layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit), key=LAYER_ORDER.index)
        report.check(layers and not above, "routing layers: %s on %s, none above %s%s" % (
            net, " ".join(sorted((layer for layer in layers if layer in LAYER_ORDER), key=LAYER_ORDER.index)) or "no layer",
            level_top, (" (" + ", ".join(above) + " found)") if above else ""))


def check_utilization(report, settings, design, masters, target):
    setting = float(settings.get("CORE_UTILIZATION", "nan"))
    report.check(setting <= target, "utilization: CORE_UTILIZATION is %g, at most the target %g" % (setting, target))
    area = 0.0
    for comp in design["components"].values():
        if comp["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = masters[comp["master"]]["size"]
        area += width * height
    margin = 1.08
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    core = (max(xs) - min(xs) - 2 * margin) * (max(ys) - min(ys) - 2 * margin)
    placed = 100 * area / core
    report.check(abs(placed - target) <= 2, "utilization: %.1f%% in the layout (cells, taps and macros over the core), target %g%% within 2 points" % (placed, target))
    return placed


def check_keepouts(report, settings, design, masters):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    macros = [footprint(comp, masters) for comp in design["components"].values()
              if masters[comp["master"]]["class"] == "BLOCK" and comp["place"]]
    intruders = 0
    for name, comp in design["components"].items():
        if masters[comp["master"]]["class"] == "BLOCK" or not comp["place"]:
            continue
        x0, y0, x1, y1 = footprint(comp, masters)
        for mx0, my0, mx1, my1 in macros:
            if x0 < mx1 + halo_x - 1e-6 and x1 > mx0 - halo_x + 1e-6 and y0 < my1 + halo_y - 1e-6 and y1 > my0 - halo_y + 1e-6:
                intruders += 1
                break
    report.check(intruders == 0, "keep-outs: %d cells within the %.1f x %.1f um macro halos" % (intruders, halo_x, halo_y))
    overlaps = 0
    for index, (ax0, ay0, ax1, ay1) in enumerate(macros):
        for bx0, by0, bx1, by1 in macros[index + 1:]:
            if ax0 < bx1 - 1e-6 and ax1 > bx0 + 1e-6 and ay0 < by1 - 1e-6 and ay1 > by0 + 1e-6:
                overlaps += 1
    report.check(overlaps == 0, "keep-outs: %d overlapping macro pairs" % overlaps)
    outside = [name for name, comp in design["components"].items()
               if comp["place"] and not all(inside_polygon(x, y, design["die"]) for x, y in corners(footprint(comp, masters)))]
    report.check(not outside, "keep-outs: %d instances outside the outline%s" % (len(outside), (" (" + outside[0] + ")") if outside else ""))


def check_supplies(report, design):
    names = set(design["components"])
    for net in ("VDD", "VSS"):
        joined = design["supplies"].get(net, set())
        missing = set() if "*" in joined else names - joined
        report.check(not missing, "supplies: %d instances off %s%s" % (len(missing), net, (" (" + sorted(missing)[0] + ")") if missing else ""))


def corners(box):
    x0, y0, x1, y1 = box
    inset = 0.01
    return [(x0 + inset, y0 + inset), (x1 - inset, y0 + inset), (x0 + inset, y1 - inset), (x1 - inset, y1 - inset)]


def check_side(report, design, patterns, side, box, label):
    names = ports_matching(patterns, design["pins"])
    bad = []
    for name in names:
        place = design["pins"][name]["place"]
        if place is None or not side(place):
            bad.append(name)
    report.check(names and not bad, "pin sides: %d %s pins, %d elsewhere%s" % (len(names), label, len(bad), (" (" + bad[0] + ")") if bad else ""))


def check_pairs(report, design, masters, master, channel, pair_of):
    macros = {name: comp for name, comp in design["components"].items() if comp["master"] == master}
    groups = {}
    for name, comp in macros.items():
        key, side = pair_of(name)
        groups.setdefault(key, {})[side] = comp
    faults = []
    for key, pair in groups.items():
        left, right = pair.get(0), pair.get(1)
        if left is None:
            faults.append("%s has no mirrored macro" % (key,))
            continue
        if left["place"][2] != "FN":
            faults.append("%s left macro is %s, not MY" % (key, left["place"][2]))
        if right is None:
            continue
        if right["place"][2] != "N":
            faults.append("%s right macro is %s, not R0" % (key, right["place"][2]))
        gap = footprint(right, masters)[0] - footprint(left, masters)[2]
        if gap > channel + 1e-6 or gap < channel - 1.0:
            faults.append("%s pin channel %.2f um" % (key, gap))
    report.check(macros and not faults, "macro orientation: %d %s in %d facing groups, pin channels %.1f um%s"
                 % (len(macros), master, len(groups), channel, ("; " + faults[0]) if faults else ""))


# The first driver behind buffers and inverters: an instance pin, or ("PIN", port).
def trace_back(netlist, net):
    for _ in range(64):
        if net is None:
            return None
        driver = netlist.driver.get(net)
        if driver is None:
            ports = netlist.ports_by_net.get(net, [])
            return ("PIN", ports[0]) if ports else None
        inst, pin = driver
        if not BUFFER.match(netlist.design["components"][inst]["master"]):
            return driver
        net = netlist.net_of.get((inst, "A"))
    return None


def source(netlist, net):
    found = trace_back(netlist, net)
    if found and found[0] != "PIN" and not FLOP.match(netlist.design["components"][found[0]]["master"]):
        return None
    return found


def scan_width(design, port):
    return len([name for name in design["pins"] if re.match(r"%s\[\d+\]$" % port, name)])


def check_chains(report, settings, design, netlist, scan_in, scan_out, first_chain):
    plan = settings["SCAN_CHAINS"].split()
    wanted = list(zip(plan[0::2], [int(count) for count in plan[1::2]]))
    flops = set(netlist.flops())
    index = first_chain
    seen = set()
    faults = []
    lengths = []
    for root, count in wanted:
        for _ in range(count):
            chain = []
            found = source(netlist, netlist.port_net.get("%s[%d]" % (scan_out, index)))
            while found and found[0] != "PIN" and len(chain) <= len(flops):
                chain.append(found[0])
                found = source(netlist, netlist.net_of.get((found[0], "SI")))
            chain.reverse()
            if not chain or found != ("PIN", "%s[%d]" % (scan_in, index)):
                faults.append("chain %d does not run from %s[%d] to %s[%d]" % (index, scan_in, index, scan_out, index))
            roots = {netlist.root(inst) for inst in chain}
            if roots != {root}:
                faults.append("chain %d crosses roots %s" % (index, sorted(str(r) for r in roots)))
            if chain and is_first_stage(chain[-1], netlist):
                faults.append("chain %d ends on a synchronizer's first stage %s" % (index, chain[-1]))
            lengths.append(len(chain))
            if seen & set(chain):
                faults.append("chain %d shares flops with another chain" % index)
            seen.update(chain)
            index += 1
    loose = sorted(inst for inst in flops if inst not in seen)
    report.check(not faults and not loose, "chains: %d chains, %d of %d scan flops stitched%s"
                 % (index - first_chain, len(seen), len(flops), ("; " + faults[0]) if faults else (("; loose " + loose[0]) if loose else "")))

    # Chain length, as planned by the settings and as stitched
    on_root = {}
    for inst in flops:
        root = netlist.root(inst)
        on_root[root] = on_root.get(root, 0) + 1
    planned = {root: -(-on_root.get(root, 0) // count) for root, count in wanted if count > 0}
    over = sorted(root for root, length in planned.items() if length > CHAIN_LIMIT)
    report.check(not over, "chains: at most %s flops a chain as planned (%s)%s"
                 % (format(max(planned.values(), default=0), ","),
                    ", ".join("%s %d" % (root, length) for root, length in planned.items()),
                    ("; over %s on %s" % (format(CHAIN_LIMIT, ","), over[0])) if over else ""), "chain_flops")
    longest = max(lengths, default=0)
    report.check(lengths and longest <= CHAIN_LIMIT, "chains: the longest holds %s flops, at most %s"
                 % (format(longest, ","), format(CHAIN_LIMIT, ",")), "chain_flops")
    return index


# Chains of the hardened blocks, each wired straight to its own pair of the level's scan ports
def check_block_chains(report, design, netlist, block_master, first_chain):
    plan = read_settings("flow/%s/config.mk" % block_master)["SCAN_CHAINS"].split()
    per_block = sum(int(count) for count in plan[1::2])
    blocks = sorted((int(re.search(r"(\d+)$", name).group(1)), name)
                    for name, comp in design["components"].items() if comp["master"] == block_master)
    faults = []
    for number, name in blocks:
        width = len([1 for inst, pin in netlist.net_of if inst == name and pin.startswith("scan_out[")])
        if width != per_block:
            faults.append("%s has %d scan outputs, its plan %d chains" % (name, width, per_block))
        for chain in range(per_block):
            port = first_chain + per_block * number + chain
            found = trace_back(netlist, netlist.net_of.get((name, "scan_in[%d]" % chain)))
            if found != ("PIN", "scan_in[%d]" % port):
                faults.append("%s scan_in[%d] is not driven from scan_in[%d]" % (name, chain, port))
            found = trace_back(netlist, netlist.port_net.get("scan_out[%d]" % port))
            if found != (name, "scan_out[%d]" % chain):
                faults.append("scan_out[%d] is not driven from %s scan_out[%d]" % (port, name, chain))
    report.check(blocks and not faults, "chains: %d blocks of %d chains on scan ports %d to %d%s"
                 % (len(blocks), per_block, first_chain, first_chain + per_block * len(blocks) - 1,
                    ("; " + faults[0]) if faults else ""))
    return per_block * len(blocks)


def is_first_stage(inst, netlist):
    driver = source(netlist, netlist.net_of.get((inst, "D")))
    if not driver or driver[0] == "PIN":
        return False
    return netlist.root(driver[0]) != netlist.root(inst)


# LEVELS
def check_partition(report, settings, design, masters, netlist):
    check_layers(report, settings, design, "M6")
    check_utilization(report, settings, design, masters, 60.0)
    check_keepouts(report, settings, design, masters)
    check_supplies(report, design)
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    south = lambda place: abs(place[1] - min(ys)) < 0.5
    north = lambda place: abs(place[1] - max(ys)) < 0.5
    west = lambda place: abs(place[0] - min(xs)) < 0.5
    check_side(report, design, settings["SOUTH_PINS"].split(), south, None, "south (link)")
    check_side(report, design, settings["NORTH_PINS"].split(), north, None, "north (core)")
    check_side(report, design, settings["WEST_PINS"].split(), west, None, "west (scan)")
    names = sorted(ports_matching(["rx_data[*]"], design["pins"]), key=lambda n: int(re.search(r"\[(\d+)\]", n).group(1)))
    order = [design["pins"][name]["place"][0] for name in names]
    report.check(order == sorted(order), "pin sides: rx_data in bit order from the west")
    channel = float(settings["MACRO_CHANNEL"])
    regfiles = sorted((comp["place"][0], name) for name, comp in design["components"].items() if comp["master"] == "fakeregfile_64x64")
    position = {name: index for index, (_, name) in enumerate(regfiles)}
    check_pairs(report, design, masters, "fakeregfile_64x64", channel, lambda name: (position[name] // 2, position[name] % 2))
    rows = {comp["place"][1] for comp in design["components"].values() if comp["master"] == "fakeregfile_64x64"}
    report.check(len(rows) == 1, "macro orientation: the CDC macros stand in %d row(s)" % len(rows))
    chains = check_chains(report, settings, design, netlist, "scan_in", "scan_out", 0)
    width = scan_width(design, "scan_out")
    report.check(width == chains and scan_width(design, "scan_in") == chains,
                 "chains: %d scan port pairs for %d planned chains" % (width, chains))


def check_top(report, settings, design, masters, netlist):
    check_layers(report, settings, design, "M7")
    check_keepouts(report, settings, design, masters)
    check_supplies(report, design)
    die = design["die"]
    xs = [x for x, _ in die]
    width = max(xs) - min(xs)
    report.check(len(die) == 6, "outline: an L of %d corners" % len(die))
    notch = [point for point in die if min(xs) < point[0] < max(xs)]
    notch_x = min(x for x, _ in notch) if notch else width
    arm = min(y for _, y in notch) if notch else 0
    column = float(settings["COLUMN_WIDTH"])
    for port in range(4):
        lo, hi = port * column, (port + 1) * column
        check_side(report, design, ["rx%d_*" % port, "fc%d_*" % port, "pclk%d" % port, "pclk%d_rst_n" % port],
                   lambda place, lo=lo, hi=hi: abs(place[1]) < 0.5 and lo <= place[0] <= hi, None, "port %d south quarter" % port)
        if port >= 2:
            side = lambda place, lo=lo, hi=hi: abs(place[1] - arm) < 0.5 and max(lo, notch_x) <= place[0] <= hi
            label = "port %d notch south edge" % port
        else:
            side = lambda place: abs(place[0] - notch_x) < 0.5 and place[1] >= arm
            label = "port %d notch west edge" % port
        check_side(report, design, ["desc%d_*" % port, "rd%d_*" % port], side, None, label)
    check_side(report, design, ["apb_*", "scan_*"], lambda place: abs(place[0]) < 0.5, None, "west (APB and scan)")
    in_notch = [name for name, comp in design["components"].items()
                if comp["place"] and comp["place"][0] > notch_x + 0.01 and comp["place"][1] > arm + 0.01]
    report.check(not in_notch, "keep-outs: %d instances in the notch" % len(in_notch))
    channel = float(settings["BANK_CHANNEL"])
    report.check(channel <= 12.0, "keep-outs: bank pin channels of %.1f um, at most 12" % channel)
    pattern = re.compile(settings["BANK_PATTERN"])
    check_pairs(report, design, masters, "fakeram7_256x256", channel,
                lambda name: (lambda m: ((int(m.group(1)), int(m.group(2))), int(m.group(3))))(pattern.search(name)))
    blocks = [comp for comp in design["components"].values() if comp["master"] == settings["PORT_BLOCK"]]
    report.check(len(blocks) == 4 and all(comp["place"][2] == "N" for comp in blocks),
                 "macro orientation: %d partitions, all R0" % len(blocks))
    boxes = [footprint(comp, masters) for comp in design["components"].values()
             if masters[comp["master"]]["class"] == "BLOCK" and comp["place"]]
    gaps = []
    for ax0, ay0, ax1, ay1 in boxes:
        east = [bx0 - ax1 for bx0, by0, bx1, by1 in boxes if bx0 >= ax1 - 1e-6 and by0 < ay1 and by1 > ay0]
        north = [by0 - ay1 for bx0, by0, bx1, by1 in boxes if by0 >= ay1 - 1e-6 and bx0 < ax1 and bx1 > ax0]
        gaps.extend(min(side) for side in (east, north) if side)
    report.check(gaps and max(gaps) <= 12.0 + 1e-6,
                 "keep-outs: channels between neighbouring partitions and banks %.2f to %.2f um, at most 12" % (min(gaps), max(gaps)))
    macros = len([comp for comp in design["components"].values() if masters[comp["master"]]["class"] == "BLOCK"])
    report.check(macros == 36, "macros: %d placed (32 banks and 4 partitions; 36 CDC macros inside them)" % macros)
    chains = check_chains(report, settings, design, netlist, "scan_in", "scan_out", 0)
    chains += check_block_chains(report, design, netlist, settings["PORT_BLOCK"], chains)
    width = scan_width(design, "scan_out")
    report.check(width == chains and scan_width(design, "scan_in") == chains,
                 "chains: %d scan port pairs for %d chains of the top and its partitions" % (width, chains))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rxbuf_port", "rxbuf"])
    parser.add_argument("--settings", action="append", help="settings files, later ones override")
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()
    settings_files = args.settings or ["flow/%s/config.mk" % args.level]
    def_file = args.def_file or "build/%s/placed.def" % args.level
    report = Report(args.level, {})
    try:
        report.pending = read_pending(os.environ.get("PENDING", "signoff/pending"))
        settings = {}
        for settings_file in settings_files:
            settings.update(read_settings(settings_file))
        lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()
        masters = read_lefs(lefs)
        design = read_def(def_file)
        netlist = Netlist(design, masters)
        if args.level == "rxbuf_port":
            check_partition(report, settings, design, masters, netlist)
        else:
            check_top(report, settings, design, masters, netlist)
    except (CheckFailed, OSError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        report.check(False, "could not run: %s: %s" % (type(error).__name__, error))
    for line in report.lines:
        print(line)
    print("%s: %d passed, %d failed" % (args.level, len(report.lines) - len(report.failures), len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
