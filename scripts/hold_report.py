#!/usr/bin/env python3

import argparse
import glob
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import cell_shares

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
HOLD_ROLES = ("hold", "output hold")
AGREEMENT_PS = 0.05            # our sessions against the sign-off's own figures
REPORT_DIGITS_PS = 0.051       # hold.rpt prints slack to 0.1 ps
NEAR_SETUP_PS = 50.0           # a buffered path this close to setup at SS is counted

# One session a corner and mode: hold at FF in both modes, setup at SS.
SESSIONS = (("func", "FF", "min"), ("shift", "FF", "min"), ("func", "SS", "max"))

# Table order. An endpoint takes the first class that fits in the order of
# structural_class and functional_class: scan, macro inputs, macro outputs,
# then the clocks.
CLASSES = (
    ("ports", "clk_core and clk_port, across the two trees"),
    ("sram_in", "into the SRAM macros"),
    ("sram_out", "out of the SRAM macros"),
    ("scan", "scan chains through the four domains"),
    ("trunk_ring", "clk_trunk and clk_ring"),
    ("rest", "the rest"),
)


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return path if relative.startswith("..") else relative


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail("%s is not a number: %r" % (what, value))
    return float(value)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF FIGURES
def read_signoff(signoff, def_file):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        fail("no sign-off report %s" % path)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        fail("%s cannot be read: %s" % (path, error))
    for key in ("figures", "checks", "inputs", "verdict"):
        if key not in report:
            fail("%s has no %s" % (path, key))

    digest = sha256(def_file)
    if digest not in report["inputs"].values():
        fail("the sign-off in %s did not read %s (sha256 %s)" % (signoff, def_file, digest[:12]))

    items = {}
    for check in report["checks"].values():
        for item in check.get("items", []):
            items[item.get("name")] = item.get("text", "")

    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            key = "hold_slack_%s_%s_ns" % (mode, corner)
            if key not in report["figures"]:
                fail("%s has no figure %s" % (path, key))
            slack = number(report["figures"][key], "%s in %s" % (key, path)) * 1000.0
            start, end = item_path(items, "hold/%s/%s" % (mode, corner), slack, path)
            output_slack = item_slack(items, "output_hold/%s/%s" % (mode, corner), path)
            check_hold_report(os.path.join(signoff, "timing", mode, corner, "hold.rpt"), slack, end)
            rows[(mode, corner)] = {"slack": slack, "start": start, "end": end, "output": output_slack}

    # Our sessions read the constraints of the work tree, which may have moved on.
    changed = []
    for mode in MODES:
        name = "constraints/%s.sdc" % mode
        if report["inputs"].get(name) != sha256(os.path.join(ROOT, name)):
            changed.append(name)
    return report, digest, rows, changed


ITEM = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at least [^)]*\), (\S+) to (\S+)$")


def item_match(items, name, path):
    if name not in items:
        fail("%s has no check item %s" % (path, name))
    match = ITEM.match(items[name])
    if not match:
        fail("%s: check item %s cannot be read: %s" % (path, name, items[name]))
    return match


def item_slack(items, name, path):
    return float(item_match(items, name, path).group(1)) * 1000.0


def item_path(items, name, slack, path):
    match = item_match(items, name, path)
    if abs(float(match.group(1)) * 1000.0 - slack) > REPORT_DIGITS_PS:
        fail("%s: check item %s gives %s ns, the figure %.3f ps" % (path, name, match.group(1), slack))
    return match.group(2), match.group(3)


def check_hold_report(path, slack, end):
    if not os.path.isfile(path):
        fail("no hold report %s" % path)
    with open(path) as handle:
        text = handle.read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
        value = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not endpoint or not value:
            fail("%s: a path without endpoint or slack" % path)
        paths.append((endpoint.group(1), float(value.group(1)) * 1000.0))
    if not paths:
        fail("%s holds no path" % path)
    instance = end.rsplit("/", 1)[0]
    if not any(name in (end, instance) and abs(value - slack) <= REPORT_DIGITS_PS for name, value in paths):
        fail("%s has no path to %s with the figure's slack %.3f ps" % (path, end, slack))


def read_signoff_endpoints(signoff, mode, corner):
    # The sign-off's own facts file: its worst slacks and one slack line an endpoint.
    path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail("no sign-off timing facts %s" % path)
    worst = {}
    pins = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("worst\t"):
                fields = line.rstrip("\n").split("\t")
                worst[fields[1]] = float(fields[2]) * 1000.0
            elif line.startswith("slack\tmin\t"):
                fields = line.rstrip("\n").split("\t")
                if fields[2] in HOLD_ROLES:
                    pins.add(fields[5])
    if set(worst) != {"min", "max"}:
        fail("%s has no worst slack lines" % path)
    return worst, len(pins)


def signoff_libraries(signoff, mode, corner):
    path = os.path.join(signoff, "timing", mode, corner, "sta.tcl")
    if not os.path.isfile(path):
        fail("no sign-off timing script %s" % path)
    with open(path) as handle:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", handle.read(), re.M)
    if not match:
        fail("%s names no libraries" % path)
    libraries = shlex.split(match.group(1))
    missing = [library for library in libraries if not os.path.isfile(library)]
    if not libraries or missing:
        fail("%s: libraries missing: %s" % (path, ", ".join(missing) or "none named"))
    if any(("_%s_" % corner) not in os.path.basename(library) for library in libraries if "asap7sc7p5t" in library):
        fail("%s: a cell library of another corner than %s" % (path, corner))
    return libraries


# CELL SHARES
SHARE_KEYS = ("standard_cells", "standard_cell_area_um2", "hold_buffers", "hold_buffer_area_um2",
              "hold_buffer_share_pct", "slvt_cells", "slvt_share_pct")


def read_cell_shares(def_file, platform):
    script = os.path.join(ROOT, "scripts", "cell_shares.py")
    result = subprocess.run([sys.executable, script, "--def", def_file, "--platform", platform],
                            capture_output=True, text=True)
    figures = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in SHARE_KEYS:
            figures[fields[0]] = float(fields[1])
    missing = [key for key in SHARE_KEYS if key not in figures]
    if missing:
        fail("cell_shares.py gave no %s:\n%s%s" % (", ".join(missing), result.stdout, result.stderr))
    return figures


def hold_buffer_areas(def_file, platform):
    # The same LEF sizes and the same name rule as cell_shares.py.
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
    try:
        sizes = cell_shares.read_lef_sizes(lefs)
        components = cell_shares.read_def(def_file)[2]
    except SystemExit:
        fail("cell_shares.py cannot read the LEF files or %s" % def_file)
    areas = {}
    for name, master in components:
        if cell_shares.HOLD_NAME.match(name):
            if master not in sizes:
                fail("no LEF size for %s (%s)" % (master, name))
            areas[name] = sizes[master][0]
    return areas


# TIMING SESSIONS
def run_session(args, signoff_digest, mode, corner, check):
    tag = "%s_%s" % (mode, corner)
    output = os.path.join(args.work, tag + ".tsv")
    log = os.path.join(args.work, tag + ".log")
    stamp = os.path.join(args.work, tag + ".inputs")
    if args.reuse:
        if not os.path.isfile(stamp) or open(stamp).read() != signoff_digest:
            fail("--reuse: the session %s in %s was run on other inputs" % (tag, args.work))
        return mode, corner, output, 0.0
    for path in (output, stamp):
        if os.path.exists(path):
            os.remove(path)

    libraries = os.path.join(args.work, tag + ".libs")
    with open(libraries, "w") as handle:
        handle.write("\n".join(signoff_libraries(args.signoff, mode, corner)) + "\n")
    environment = dict(os.environ, LIBERTY_LIST=libraries, OUTPUT=output, CHECK=check,
                       LAYOUT_DB=os.path.join(args.signoff, "layout", "final.odb"),
                       SPEF=os.path.join(args.signoff, "parasitics", corner + ".spef"),
                       SDC=os.path.join(ROOT, "constraints", mode + ".sdc"),
                       CONES="1" if (mode, corner) == ("func", "FF") else "0")
    for key in ("LAYOUT_DB", "SPEF", "SDC"):
        if not os.path.isfile(environment[key]):
            fail("session %s: no %s" % (tag, environment[key]))
    started = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run([args.openroad, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
                                   args.script], env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  cwd=args.work, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail("session %s timed out after %d s, see %s" % (tag, args.timeout, log))
    if code != 0 or not os.path.isfile(output):
        fail("session %s ended with exit %d and no complete output, see %s" % (tag, code, log))
    with open(stamp, "w") as handle:
        handle.write(signoff_digest)
    return mode, corner, output, time.time() - started


def slack_value(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e9 else None


def read_session(path):
    data = {"worst": None, "endpoints": {}, "buffers": {}, "cones": {}}
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "worst" and len(fields) == 3:
                data["worst"] = slack_value(fields[2])
            elif kind == "endpoint" and len(fields) == 9:
                role, slack, end, end_cell, start, start_cell, launch, capture = fields[1:]
                value = slack_value(slack)
                if role not in HOLD_ROLES:
                    continue
                if value is None:
                    fail("%s: endpoint %s without a slack" % (path, end))
                known = data["endpoints"].get(end)
                if known is None or value < known["slack"]:
                    data["endpoints"][end] = {"slack": value, "end_cell": end_cell, "start": start,
                                              "start_cell": start_cell, "launch": launch, "capture": capture}
            elif kind == "buffer" and len(fields) == 3:
                data["buffers"][fields[1]] = slack_value(fields[2])
            elif kind == "cone" and len(fields) >= 2:
                data["cones"][fields[1]] = fields[2:]
            elif kind == "end":
                finished = True
            else:
                fail("%s: line not understood: %s" % (path, line.strip()[:120]))
    if not finished:
        fail("%s ends early" % path)
    if data["worst"] is None:
        fail("%s gives no worst slack" % path)
    return data


# CLASSES
def structural_class(end, end_cell, start, start_cell):
    pin = end.rsplit("/", 1)[-1]
    if end_cell == "port" and end.startswith("scan_out"):
        return "scan"
    if start_cell == "port" and start.startswith("scan_in"):
        return "scan"
    if end_cell != "port" and (pin == "SI" or end.startswith("scan_lockup_")):
        return "scan"
    if end_cell.startswith("fake"):
        return "sram_in"
    if start_cell.startswith("fake"):
        return "sram_out"
    return None


def functional_class(path):
    found = structural_class(path["end"], path["end_cell"], path["start"], path["start_cell"])
    if found:
        return found
    clocks = {path["launch"], path["capture"]}
    if clocks == {"clk_core", "clk_port"}:
        return "ports"
    if clocks & {"clk_trunk", "clk_ring"}:
        return "trunk_ring"
    return "rest"


def classify(sessions):
    functional = sessions[("func", "FF")]["endpoints"]
    classes = {}
    for end, path in functional.items():
        path["end"] = end
        classes[end] = functional_class(path)
    # In shift mode every path is on scan_clk, so an endpoint keeps the class
    # that its functional paths give it.
    for end, path in sessions[("shift", "FF")]["endpoints"].items():
        if end not in classes:
            classes[end] = structural_class(end, path["end_cell"], path["start"], path["start_cell"]) or "rest"
    return classes


def summarize(sessions, classes, areas):
    table = {key: {"endpoints": {mode: 0 for mode in MODES}, "worst": {mode: None for mode in MODES},
                   "buffers": 0, "area": 0.0, "setup": None, "near_setup": 0}
             for key, title in CLASSES}
    worst_at = {}
    for mode in MODES:
        for end, path in sessions[(mode, "FF")]["endpoints"].items():
            row = table[classes[end]]
            row["endpoints"][mode] += 1
            if row["worst"][mode] is None or path["slack"] < row["worst"][mode]:
                row["worst"][mode] = path["slack"]
            worst_at[end] = min(worst_at.get(end, path["slack"]), path["slack"])

    cones = sessions[("func", "FF")]["cones"]
    setup = sessions[("func", "SS")]["buffers"]
    missing = sorted(set(areas) ^ set(cones) | set(areas) ^ set(setup))
    if missing:
        fail("%d hold buffers differ between the layout's DEF and the timing sessions, first %s" %
             (len(missing), missing[0]))
    mixed = 0
    untimed = []
    untimed_pins = set()
    for buffer, area in areas.items():
        timed = [end for end in cones[buffer] if end in worst_at]
        if not timed:
            untimed.append(buffer)
            untimed_pins.update(end for end in cones[buffer] if "/" in end and not end.startswith("_"))
            found = {structural_class(end, "", "", "") for end in cones[buffer]} - {None}
            key = found.pop() if len(found) == 1 else "rest"
        else:
            if len({classes[end] for end in timed}) > 1:
                mixed += 1
            key = classes[min(timed, key=lambda end: (worst_at[end], end))]
        row = table[key]
        row["buffers"] += 1
        row["area"] += area
        if setup[buffer] is None:
            continue
        if row["setup"] is None or setup[buffer] < row["setup"]:
            row["setup"] = setup[buffer]
        if setup[buffer] < NEAR_SETUP_PS:
            row["near_setup"] += 1
    return table, mixed, (len(untimed), min(untimed_pins) if untimed_pins else "none")


# DOCUMENT
def ps(value):
    return "%+.1f" % value


def count(value):
    return "{:,}".format(int(value))


def plural(value, noun):
    return "%s %s%s" % (count(value), noun, "" if value == 1 else "s")


def list_table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines + [""]


def write_document(args, report, digest, rows, shares, table, mixed, untimed, agreement, changed):
    layout = shown(args.layout)
    signoff = shown(args.signoff)
    lines = [
        ".. Generated by scripts/hold_report.py (make hold_report) from the layout in",
        ".. %s (6_final.def, sha256 %s) and its sign-off reports in" % (layout, digest[:16]),
        ".. %s. Run the script again rather than editing this file." % signoff,
        "",
        "Hold report",
        "===========",
        "",
        "Amadora-ROB is timed for hold at SS, TT and FF in functional and scan shift",
        "mode. Hold is repaired at FF by buffers that the timing repair names",
        "``hold<N>``. The requirements limit them to 6% of standard-cell area and",
        "SLVT cells to 28% of all cells. This report is written by",
        "``scripts/hold_report.py`` from the layout in ``%s`` and from the" % layout,
        "sign-off of that layout in ``%s``, whose verdict is %s." % (signoff, report["verdict"]),
        "",
        "Hold slack by corner and mode",
        "-----------------------------",
        "",
        "The slacks are the sign-off's own, from its extraction and its timing",
        "with 5% OCV. Port output hold is the hold check at the output ports",
        "against each mode's port budgets.",
        "",
    ]
    body = []
    for corner in CORNERS:
        for mode in MODES:
            row = rows[(mode, corner)]
            body.append([corner, mode, ps(row["slack"]), ps(row["output"]), "``%s``" % row["end"]])
    lines += list_table("Worst hold slack", ["Corner", "Mode", "Hold (ps)", "Port output hold (ps)",
                                              "Endpoint of the worst hold path"], body)
    lines += list_table("Hold buffers and SLVT cells", [
        "Hold buffers", "Hold buffer area (um2)", "Standard-cell area (um2)", "Hold buffer share",
        "SLVT share of %s cells" % count(shares["standard_cells"])], [[
            count(shares["hold_buffers"]), "{:,.1f}".format(shares["hold_buffer_area_um2"]),
            "{:,.1f}".format(shares["standard_cell_area_um2"]),
            "%.2f%% (limit %.0f%%)" % (shares["hold_buffer_share_pct"], cell_shares.HOLD_SHARE_MAX),
            "%.2f%% (limit %.0f%%)" % (shares["slvt_share_pct"], cell_shares.SLVT_SHARE_MAX)]])
    lines += ["The buffer and SLVT figures are those of ``scripts/cell_shares.py`` on",
              "the layout's DEF.", ""]

    lines += [
        "Hold by path class",
        "------------------",
        "",
        "The requirements name four sources of hold risk. We time the routed",
        "layout again with the sign-off's libraries, its parasitics and the",
        "project's constraints, one corner and mode a session: FF in both modes",
        "for hold, SS in functional mode for setup. Each hold endpoint is counted",
        "once, with its worst path. An endpoint takes the first class that fits:",
        "",
        "* scan chains: scan inputs of flops, lockup latches and the scan ports,",
        "* into the SRAM macros: any input pin of the 45 macros,",
        "* out of the SRAM macros: paths that start at a macro, such as the bank",
        "  read mux of the reorder buffer,",
        "* clk_core and clk_port: paths launched on one of these clocks and",
        "  captured on the other,",
        "* clk_trunk and clk_ring: paths launched or captured on either clock,",
        "* the rest: paths within clk_core or within clk_port, and the port",
        "  interfaces on those clocks.",
        "",
        "In shift mode every path is on scan_clk, so an endpoint keeps the class",
        "of its functional paths. A hold buffer is counted in the class of the",
        "endpoint with the worst FF hold slack among those that its fanout",
        "reaches. The setup columns give the functional paths through the hold",
        "buffers of the class at SS.",
        "",
    ]
    body = []
    totals = {"func": 0, "shift": 0, "buffers": 0, "area": 0.0, "near": 0}
    for key, title in CLASSES:
        row = table[key]
        worst = [ps(row["worst"][mode]) if row["worst"][mode] is not None else "no endpoint" for mode in MODES]
        if row["setup"] is not None:
            setup = ps(row["setup"])
        else:
            setup = "no buffer" if not row["buffers"] else "unconstrained"
        body.append([title, count(row["endpoints"]["func"]), count(row["endpoints"]["shift"]), worst[0], worst[1],
                     count(row["buffers"]), "%.1f" % row["area"], setup, count(row["near_setup"])])
        totals["func"] += row["endpoints"]["func"]
        totals["shift"] += row["endpoints"]["shift"]
        totals["buffers"] += row["buffers"]
        totals["area"] += row["area"]
        totals["near"] += row["near_setup"]
    body.append(["all", count(totals["func"]), count(totals["shift"]),
                 ps(min(v["worst"]["func"] for v in table.values() if v["worst"]["func"] is not None)),
                 ps(min(v["worst"]["shift"] for v in table.values() if v["worst"]["shift"] is not None)),
                 count(totals["buffers"]), "%.1f" % totals["area"],
                 ps(min(v["setup"] for v in table.values() if v["setup"] is not None)), count(totals["near"])])
    lines += list_table("Hold at FF and setup at SS by path class",
                        ["Class", "Hold endpoints, func", "Hold endpoints, shift", "Worst hold at FF, func (ps)",
                         "Worst hold at FF, shift (ps)", "Hold buffers", "Buffer area (um2)",
                         "Worst setup at SS through the buffers (ps)",
                         "Buffers on paths under %.0f ps of setup slack" % NEAR_SETUP_PS], body)

    signoff_hold = {mode: rows[(mode, "FF")]["slack"] for mode in MODES}
    lines += [
        "Our sessions agree with the sign-off's own within %.2f ps. At FF they" % AGREEMENT_PS,
        "give a worst hold slack of %s ps in func and %s ps in shift (the" %
        (ps(agreement[("func", "FF")]), ps(agreement[("shift", "FF")])),
        "sign-off's %s and %s), at SS a worst setup slack of %s ps, and they" %
        (ps(signoff_hold["func"]), ps(signoff_hold["shift"]), ps(agreement[("func", "SS")])),
        "count as many hold endpoints as the sign-off's timing.",
        "",
    ]
    if changed:
        lines += ["The sessions read %s as it stands in the work tree, which" % " and ".join(
                      "``%s``" % name for name in changed),
                  "differs from the version that the sign-off read.", ""]
    if mixed:
        lines += ["%s reach%s endpoints of more than one class and %s counted once, in the" %
                  (plural(mixed, "hold buffer"), "es" if mixed == 1 else "", "is" if mixed == 1 else "are"),
                  "class of the worst of them.", ""]
    buffers, example = untimed
    if buffers:
        lines += ["%s reach%s only pins without a hold check (such as ``%s``) and %s" %
                  (plural(buffers, "hold buffer"), "es" if buffers == 1 else "", example,
                   "is" if buffers == 1 else "are"),
                  "counted by those pins, in the rest where none is a scan or macro pin.", ""]
    text = "\n".join(line.rstrip() for line in lines).rstrip() + "\n"
    with open(args.output + ".part", "w") as handle:
        handle.write(text)
    os.replace(args.output + ".part", args.output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", default=os.path.join(ROOT, "build", "amadora_rob"))
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff", "amadora_rob"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", default=os.path.join(ROOT, "doc", "hold_report.rst"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--script", default=os.path.join(ROOT, "scripts", "hold_report.tcl"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="read the sessions already in --work again")
    args = parser.parse_args()
    for key in ("layout", "signoff", "platform", "work", "output", "script"):
        setattr(args, key, os.path.abspath(getattr(args, key)))
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    def_file = os.path.join(args.layout, "6_final.def")
    if not os.path.isfile(def_file):
        fail("no final DEF %s" % def_file)
    report, digest, rows, changed = read_signoff(args.signoff, def_file)
    shares = read_cell_shares(def_file, args.platform)
    areas = hold_buffer_areas(def_file, args.platform)
    if len(areas) != shares["hold_buffers"] or abs(sum(areas.values()) - shares["hold_buffer_area_um2"]) > 0.1:
        fail("hold buffers by instance (%d, %.1f um2) differ from cell_shares.py (%d, %.1f um2)" %
             (len(areas), sum(areas.values()), shares["hold_buffers"], shares["hold_buffer_area_um2"]))

    # A session is reused only on the same layout, sign-off, constraints and script.
    signoff_digest = " ".join([digest] + [sha256(path) for path in (
        os.path.join(args.signoff, "report.json"), os.path.join(ROOT, "constraints", "func.sdc"),
        os.path.join(ROOT, "constraints", "shift.sdc"), args.script)])
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda session: run_session(args, signoff_digest, *session), SESSIONS))
    sessions = {}
    for mode, corner, output, seconds in runs:
        sessions[(mode, corner)] = read_session(output)
        if seconds:
            print("session %s %s: %.0f s" % (mode, corner, seconds))

    agreement = {}
    for mode, corner, check in SESSIONS:
        worst, endpoints = read_signoff_endpoints(args.signoff, mode, corner)
        ours = sessions[(mode, corner)]["worst"]
        if abs(ours - worst[check]) > AGREEMENT_PS:
            fail("session %s %s: worst %s slack %.3f ps, the sign-off's %.3f ps" % (mode, corner, check, ours,
                                                                                  worst[check]))
        if check == "min" and len(sessions[(mode, corner)]["endpoints"]) != endpoints:
            fail("session %s %s: %d hold endpoints, the sign-off's %d" %
                 (mode, corner, len(sessions[(mode, corner)]["endpoints"]), endpoints))
        agreement[(mode, corner)] = ours

    classes = classify(sessions)
    table, mixed, untimed = summarize(sessions, classes, areas)
    write_document(args, report, digest, rows, shares, table, mixed, untimed, agreement, changed)
    print("wrote %s in %.0f s" % (shown(args.output), time.time() - started))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print("hold_report: %s" % error, file=sys.stderr)
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("hold_report: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        sys.exit(1)
