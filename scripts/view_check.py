#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "view_check.tcl")
DESIGN = "amadora_rob"
GROUPS = ("port_rx", "port_tx", "trunk", "ring")
CHECKS = (("setup", "ss", "max"), ("hold", "ff", "min"), ("hold", "ss", "min"), ("setup", "ff", "max"))


def top_verilog(netlist, path):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif ports:
                break
    if not ports:
        raise ValueError("no ports found in %s" % netlist)
    with open(path, "w") as handle:
        handle.write("module view_top (%s);\n" % ", ".join(name for _, _, name in ports))
        for direction, width, name in ports:
            handle.write("  %s %s%s;\n" % (direction, width + " " if width else "", name))
        handle.write("  %s block (%s);\n" % (DESIGN, ", ".join(".%s(%s)" % (name, name) for _, _, name in ports)))
        handle.write("endmodule\n")


# The chip applies the hand-off SDC at the block's pins. It leaves out the
# block as current design and the derates named on the block's own SRAM
# cells, since neither is found in the chip.
def budgets(sdc, path):
    with open(sdc) as source, open(path, "w") as target:
        for line in source:
            if not line.startswith("current_design") and "get_lib_cells" not in line:
                target.write(line)


def shown(value):
    return "missing" if value is None else "%.1f" % value


def run(args, name, tool, environment):
    output = os.path.join(args.work, name + ".txt")
    log = os.path.join(args.work, name + ".log")
    if os.path.exists(output):
        os.remove(output)
    command = [tool, "-no_splash", "-exit", SCRIPT]
    environment = dict(os.environ, PLATFORM_DIR=args.platform, OUTPUT=output, **environment)
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return name, None, "timed out after %d s, see %s" % (args.timeout, log)
    if code != 0:
        return name, None, "%s exited %d, see %s" % (tool, code, log)
    return name, read_session(output), None


def read_session(path):
    result = {"figures": {}, "periods": {}, "problems": [], "ended": False}
    if not os.path.exists(path):
        result["problems"].append("no output %s" % path)
        return result
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "figure" and len(fields) == 5:
            group, direction, side, value = fields[1:]
            result["figures"][(group, direction, side)] = None if value == "none" else float(value)
        elif fields[0] == "period" and len(fields) == 3:
            result["periods"][fields[1]] = float(fields[2])
        elif fields[0] in ("sdc_error", "sdc_message", "view_mismatch"):
            result["problems"].append(line.strip())
        elif fields[0] == "end":
            result["ended"] = True
        else:
            result["problems"].append("line not understood: %s" % line.strip())
    if not result["ended"]:
        result["problems"].append("%s ends early" % path)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--netlist", required=True, help="routed netlist of the block")
    parser.add_argument("--parasitics", required=True, help="folder of the sign-off's SS.spef and FF.spef")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    top = os.path.join(args.work, "view_top.v")
    top_verilog(args.netlist, top)
    sessions = []
    for corner in ("ss", "ff"):
        spef = os.path.join(args.parasitics, corner.upper() + ".spef")
        handoff_sdc = os.path.join(args.views, "%s_func_%s.sdc" % (DESIGN, corner))
        top_sdc = os.path.join(args.work, "budgets_%s.sdc" % corner)
        budgets(handoff_sdc, top_sdc)
        sessions.append(("block_" + corner, "sta", dict(ROLE="block", CORNER=corner, NETLIST=args.netlist,
                                                       SPEF=spef, SDC=args.sdc)))
        sessions.append(("flat_" + corner, "sta", dict(ROLE="flat", CORNER=corner, NETLIST=args.netlist,
                                                      SPEF=spef, SDC=handoff_sdc)))
        sessions.append(("views_" + corner, "openroad", dict(ROLE="views", CORNER=corner, VIEWS=args.views,
                                                            TOP=top, SDC=top_sdc)))
    # Every other hand-off SDC must also read alone.
    for mode, corner in (("func", "tt"), ("shift", "ss"), ("shift", "tt"), ("shift", "ff")):
        sdc = os.path.join(args.views, "%s_%s_%s.sdc" % (DESIGN, mode, corner))
        sessions.append(("read_%s_%s" % (mode, corner), "sta", dict(ROLE="read", CORNER=corner,
                                                                   NETLIST=args.netlist, SDC=sdc)))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = {name: (data, error) for name, data, error in
                   pool.map(lambda session: run(args, *session), sessions)}

    failures = []
    for name, (data, error) in sorted(results.items()):
        if error:
            failures.append("%s: %s" % (name, error))
            continue
        for problem in data["problems"]:
            failures.append("%s: %s" % (name, problem))

    print("%-8s %-3s %-9s %10s %10s %8s %10s" % ("group", "dir", "check", "views", "block", "diff", "flat_sdc"))
    for group in GROUPS:
        for direction in ("in", "out"):
            for check, corner, side in CHECKS:
                key = (group, direction, side)
                figures = {}
                for source in ("views", "block", "flat"):
                    data, error = results[source + "_" + corner]
                    figures[source] = None if error else data["figures"].get(key)
                views, block, flat = figures["views"], figures["block"], figures["flat"]
                label = "%s_%s" % (check, corner)
                difference = None if views is None or block is None else views - block
                print("%-8s %-3s %-9s %10s %10s %8s %10s" % (group, direction, label, shown(views), shown(block),
                                                             shown(difference), shown(flat)))
                for source, value in figures.items():
                    if value is None:
                        failures.append("%s %s %s: no figure from the %s session" % (group, direction, label, source))
                if difference is not None and abs(difference) > args.tolerance:
                    failures.append("%s %s %s: views %.1f ps against the block's %.1f, %.1f apart (tolerance %.1f)"
                                    % (group, direction, label, views, block, difference, args.tolerance))
                if flat is not None and block is not None and abs(flat - block) > args.tolerance:
                    failures.append("%s %s %s: hand-off SDC on the block %.1f ps against its own constraints' %.1f"
                                    % (group, direction, label, flat, block))

    # The view's minimum period per clock, against the block's own between
    # its registers; a view written with the wrong corner loaded shows here.
    print()
    print("%-9s %-6s %10s %10s %8s" % ("clock", "corner", "views", "block", "diff"))
    for corner in ("ss", "ff"):
        views, _ = results["views_" + corner]
        block, _ = results["block_" + corner]
        clocks = sorted(set((views or {}).get("periods", {})) | set((block or {}).get("periods", {})))
        if not clocks:
            failures.append("%s: no minimum period from either session" % corner)
        for clock in clocks:
            view_period = (views or {}).get("periods", {}).get(clock)
            block_period = (block or {}).get("periods", {}).get(clock)
            if view_period is None or block_period is None:
                failures.append("%s %s: minimum period missing from the %s" %
                                (clock, corner, "views" if view_period is None else "block"))
                continue
            difference = view_period - block_period
            print("%-9s %-6s %10.1f %10.1f %8.1f" % (clock, corner, view_period, block_period, difference))
            if abs(difference) > args.tolerance:
                failures.append("%s %s: the view's minimum period %.1f ps against the block's %.1f"
                                % (clock, corner, view_period, block_period))

    for failure in failures[:40]:
        print("  " + failure)
    if len(failures) > 40:
        print("  and %d more" % (len(failures) - 40))
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("  %s: %s" % (type(error).__name__, error))
        print("FAIL")
        sys.exit(1)
