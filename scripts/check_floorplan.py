#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

MACRO_MASTERS = ("fakeram_256x64", "fakeram7_256x34", "fakeram7_256x32", "fakeregfile_64x64")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([^\s;#]+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            cell_class = re.search(r"CLASS (\w+(?: \w+)?)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": cell_class.group(1) if cell_class else "",
                "pins": pins,
            }
    return macros


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)
    pins = {}
    for statement in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        if name and place and layer and "USE POWER" not in statement and "USE GROUND" not in statement:
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units,
                                                     layer.group(1))
    nets = {}
    routed_layers = set()
    for statement in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", statement.split("+")[0])
        nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers}


class Checker:
    def __init__(self, quiet=False):
        self.failures = 0
        self.passes = 0
        self.quiet = quiet

    def check(self, name, ok, detail):
        if not self.quiet:
            print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/amadora_rob/3_place.def")
    parser.add_argument("--routed-def", default="")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--scan-pins", action="store_true",
                        help="judge only how far each chain end lies from its scan pin")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(args.platform, "lef", master + ".lef") for master in MACRO_MASTERS]
    library = read_lef_macros(lefs)
    layout = read_def(args.def_file)
    checker = Checker(quiet=args.scan_pins)
    components = layout["components"]

    # UTILIZATION
    margin = float(settings["core_margin"])
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, x, y, orientation in components.values():
        cell = library.get(master)
        if cell and not master.startswith(("FILLER", "DECAP")):
            used += cell["width"] * cell["height"]
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    utilization = used / core_area
    checker.check("utilization", abs(utilization - target) <= tolerance,
                  "%.1f%% of %.0f um2, target %.0f%% +/- %.0f%%" % (100 * utilization, core_area, 100 * target,
                                                                  100 * tolerance))
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    checker.check("aspect ratio", 1.7 <= aspect <= 1.9, "core %.2f x %.2f um, %.2f:1" % (
        core[2] - core[0], core[3] - core[1], aspect))

    # MACROS
    macros = {name: entry for name, entry in components.items() if entry[0] in MACRO_MASTERS}
    checker.check("macro count", len(macros) == 45, "%d macros" % len(macros))
    boxes = {}
    for name, (master, x, y, orientation) in macros.items():
        cell = library[master]
        boxes[name] = (x, y, x + cell["width"], y + cell["height"], orientation)
    # R0 and MX keep the pins west, MY and R180 east; no macro is turned.
    bad_orientation = [name for name, box in boxes.items() if box[4] not in ("N", "FN", "FS", "S")]
    checker.check("macro orientation", not bad_orientation,
                  "all R0, MY, MX or R180" if not bad_orientation else "turned: " + " ".join(bad_orientation[:4]))

    def off_track(box):
        offset = 0.024 if box[4] in ("FS", "S") else 0.0
        return abs((box[1] - offset) / 0.048 - round((box[1] - offset) / 0.048)) > 1e-3 or \
            abs(box[0] / 0.004 - round(box[0] / 0.004)) > 1e-3
    off_grid = [name for name, box in boxes.items() if off_track(box)]
    checker.check("macros on track", not off_grid, "%d off the M4 tracks or grid" % len(off_grid))

    # The pin edge must face an open channel
    # of at least the minimum width, never the back of another macro.
    channel_min = float(settings["rob_channel_min"])
    blocked = []
    for name, (x0, y0, x1, y1, orientation) in boxes.items():
        west = orientation in ("N", "FS")
        edge = x0 if west else x1
        for other, (u0, v0, u1, v1, other_orientation) in boxes.items():
            if other == name or v1 <= y0 or v0 >= y1:
                continue
            gap = edge - u1 if west else u0 - edge
            if 0 <= gap < channel_min:
                blocked.append(name)
    checker.check("macro pin channels", not blocked,
                  "every pin edge faces a channel of %.1f um or more" % channel_min if not blocked
                  else "pin edge blocked: " + " ".join(sorted(set(blocked))[:4]))

    halo = float(settings["macro_halo"])
    intruders = []
    macro_list = list(boxes.values())
    for name, (master, x, y, orientation) in components.items():
        cell = library.get(master)
        if not cell or master in MACRO_MASTERS or cell["class"].startswith("CORE WELLTAP"):
            continue
        right, top = x + cell["width"], y + cell["height"]
        for x0, y0, x1, y1, unused in macro_list:
            if x < x1 + halo - 1e-6 and right > x0 - halo + 1e-6 and y < y1 + halo - 1e-6 and top > y0 - halo + 1e-6:
                intruders.append(name)
                break
    checker.check("macro keep-outs", not intruders,
                  "no cell within %.1f um of a macro" % halo if not intruders
                  else "%d cells inside halos, such as %s" % (len(intruders), intruders[0]))

    # PINS
    pins = layout["pins"]
    tolerance_um = 0.5
    wrong_side = []
    trunk_order = []
    core_height = core[3] - core[1]
    for name, (x, y, layer) in pins.items():
        if name.startswith(("port_rx_", "port_tx_")):
            ok = abs(x - die_x1) < tolerance_um
        elif name.startswith("trunk_"):
            ok = abs(x - die_x0) < tolerance_um
            bus, bit = re.match(r"(\w+)\[(\d+)\]", name).groups()
            width = sum(1 for other in pins if other.startswith(bus + "["))
            trunk = int(bit) // (width // 4)
            top = core[3] - trunk * core_height / 4
            if not (top - core_height / 4 - tolerance_um <= y <= top + tolerance_um):
                trunk_order.append(name)
        else:
            ok = abs(y - die_y1) < tolerance_um
        if not ok:
            wrong_side.append(name)
    checker.check("pin sides", not wrong_side,
                  "port east, trunk west, the rest north" if not wrong_side
                  else "%d pins on the wrong edge, such as %s" % (len(wrong_side), wrong_side[0]))
    checker.check("trunk pin order", not trunk_order,
                  "each trunk beside its band, trunk 0 north" if not trunk_order
                  else "%d trunk pins outside their band, such as %s" % (len(trunk_order), trunk_order[0]))

    # ROUTING LAYERS
    top_signal = settings["signal_layers"].split("-")[-1]
    allowed = LAYER_ORDER[:LAYER_ORDER.index(top_signal) + 1]
    high_pins = [name for name, (x, y, layer) in pins.items() if layer not in allowed]
    checker.check("signal layers", top_signal == "M7" and not high_pins,
                  "signals on %s, pins on %s" % (settings["signal_layers"], " ".join(sorted({p[2] for p in pins.values()}))))
    if args.routed_def:
        routed = read_def(args.routed_def)
        high_wires = sorted(layer for layer in routed["routed_layers"] if layer not in allowed)
        checker.check("routed signal layers", not high_wires,
                      "signal wires on %s" % " ".join(sorted(routed["routed_layers"])))

    # SCAN CHAINS
    net_of = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def driver_of(net):
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                return None
            master = components.get(inst, ("",))[0]
            if library.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                return inst, master
        return None

    def clock_root(net):
        for unused in range(64):
            driver = driver_of(net)
            if driver is None:
                return net
            inst, master = driver
            if master.startswith("ICG"):
                net = net_of.get((inst, "CLK"), net)
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = net_of.get((inst, "A"), net)
            else:
                return net
        return net

    # Repair may buffer a chain link, so links are followed through buffers
    # and inverters to the next scan input, lockup latch or scan-out gate.
    def scan_loads(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in layout["nets"].get(current, []):
                if inst == "PIN":
                    continue
                master = components[inst][0]
                if pin == "SI" or (pin == "D" and inst.startswith("scan_lockup_")) or \
                        (pin == "B" and inst.startswith("scan_out_gate_")):
                    found.append((inst, pin))
                elif re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
                    pending.append(net_of.get((inst, "Y")))
        return found

    def source_port(net):
        for unused in range(64):
            connections = layout["nets"].get(net, [])
            ports = [pin for inst, pin in connections if inst == "PIN"]
            if ports:
                return ports[0]
            driver = driver_of(net)
            if driver is None or not re.match(r"(BUF|INV|CKINV|HB)", driver[1]):
                return None
            net = net_of.get((driver[0], "A"))
        return None

    def sink_ports(net):
        ports = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in layout["nets"].get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", components[inst][0]):
                    pending.append(net_of.get((inst, "Y")))
        return ports

    scan_chains = int(settings["scan_chains"])
    lengths = []
    problems = []
    scan_flops = sum(1 for entry in components.values() if entry[0].startswith("SDF"))
    stitched = 0
    reach = []
    for chain in range(scan_chains):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        if net is None:
            problems.append("chain %d: scan_in not connected" % chain)
            lengths.append(0)
            continue
        length = 0
        previous_root = None
        previous_latch = False
        last = None
        first = None
        for unused in range(scan_flops + 64):
            loads = scan_loads(net)
            if len(loads) != 1:
                problems.append("chain %d: %d scan loads on %s" % (chain, len(loads), net))
                break
            inst, pin = loads[0]
            master = components[inst][0]
            if master.startswith("AND"):
                enable = source_port(net_of.get((inst, "A")))
                output = sink_ports(net_of.get((inst, "Y")))
                if enable != "scan_en" or output != ["scan_out[%d]" % chain]:
                    problems.append("chain %d: scan_out gate not on scan_en and scan_out" % chain)
                if last and re.search(r"stage1", last):
                    problems.append("chain %d ends on a synchronizer's first stage" % chain)
                break
            if master.startswith("DLL"):
                previous_latch = True
                net = net_of.get((inst, "Q"))
                continue
            root = clock_root(net_of.get((inst, "CLK")))
            if previous_root is not None and root != previous_root and not previous_latch:
                problems.append("chain %d: no lockup latch between %s and %s" % (chain, previous_root, root))
            previous_root = root
            previous_latch = False
            length += 1
            last = inst
            first = first or inst
            net = net_of.get((inst, "QN"))
        lengths.append(length)
        stitched += length
        for port, end in (("scan_in[%d]" % chain, first), ("scan_out[%d]" % chain, last)):
            if end is None or port not in layout["pins"]:
                problems.append("chain %d: %s or its end flop not placed" % (chain, port))
                continue
            pin_x, pin_y = layout["pins"][port][:2]
            flop_x, flop_y = components[end][1:3]
            reach.append((abs(pin_x - flop_x) + abs(pin_y - flop_y), port, end))
    checker.check("scan chains", not problems and len(lengths) == scan_chains,
                  "%d chains" % scan_chains if not problems else "; ".join(problems[:3]))
    checker.check("scan coverage", stitched == scan_flops, "%d of %d scan flops stitched" % (stitched, scan_flops))
    spread = max(lengths) - min(lengths) if lengths else 0
    checker.check("scan balance", spread <= max(8, 0.01 * max(lengths or [0])),
                  "lengths %d to %d" % (min(lengths or [0]), max(lengths or [0])))

    # The scan pins stand on the north edge over the bands where the chains
    # start and end, so no chain end lies further than the core's height and
    # the wider of those two bands.
    core_width = float(settings["core_width"])
    band = max(float(settings["west_band_end"]), 1.0 - float(settings["rob_end"])) * core_width
    reach_max = float(settings["core_height"]) + band
    if args.scan_pins:
        farthest = max(reach) if reach else (0.0, "none", "none")
        checker = Checker()
        checker.check("scan pin reach", not problems and len(reach) == 2 * scan_chains and farthest[0] <= reach_max,
                      "longest pin-to-chain distance %.1f um (%s to %s), limit %.1f um" %
                      (farthest[0], farthest[1], farthest[2], reach_max))

    print("%d passed, %d failed" % (checker.passes, checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
