#!/usr/bin/env python3

import argparse
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSIONS = {
    "func": (os.path.join(ROOT, "constraints", "func.sdc"), ("clk_core", "clk_port", "clk_trunk", "clk_ring")),
    "shift": (os.path.join(ROOT, "constraints", "shift.sdc"), ("scan_clk",)),
}
CORNERS = ("ss", "tt", "ff")


def run_session(args, mode, corner):
    sdc, clocks = SESSIONS[mode]
    output = os.path.join(args.work, "%s_%s.txt" % (mode, corner))
    log = os.path.join(args.work, "%s_%s.log" % (mode, corner))
    if args.reuse:
        return mode, corner, read_sinks(output, clocks), None
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, PLATFORM_DIR=args.platform, CORNER=corner, NETLIST=args.netlist,
                       SPEF=args.spef, SDC=sdc, OUTPUT=output)
    with open(log, "w") as handle:
        try:
            code = subprocess.run([args.sta, "-no_splash", "-exit", args.script], env=environment, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return mode, corner, None, "timed out after %d s, see %s" % (args.timeout, log)
    if code != 0:
        return mode, corner, None, "timer exited %d, see %s" % (code, log)
    return mode, corner, read_sinks(output, clocks), None


def read_sinks(path, clocks):
    sinks = {clock: [] for clock in clocks}
    unreached = []
    finished = False
    if not os.path.exists(path):
        return {"error": "no output %s" % path}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "sink" and len(fields) == 5:
            clock, kind, pin, arrival = fields[1:]
            if clock in sinks:
                sinks[clock].append((kind, pin, float(arrival)))
        elif fields[0] == "unreached":
            unreached.append(" ".join(fields[1:]))
        elif fields[0] == "clock" or fields[0] == "end":
            finished = finished or fields[0] == "end"
        else:
            return {"error": "line not understood in %s: %s" % (path, line.strip())}
    if not finished:
        return {"error": "%s ends early" % path}
    return {"sinks": sinks, "unreached": unreached}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl"))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default=",".join(SESSIONS))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reuse", action="store_true", help="judge the sessions already in --work again")
    parser.add_argument("--skew-max", type=float, default=60.0)
    parser.add_argument("--insertion-max", type=float, default=380.0)
    parser.add_argument("--flop-window", type=float, default=25.0)
    parser.add_argument("--macro-early", type=float, default=20.0)
    parser.add_argument("--macro-window", type=float, default=10.0)
    parser.add_argument("--balance-max", type=float, default=15.0)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    sessions = [(mode, corner) for corner in args.corners.split(",") for mode in args.modes.split(",")]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session), sessions))

    failures = []
    means = {}
    for mode, corner, data, error in results:
        if error or "error" in data:
            failures.append("%s %s: %s" % (mode, corner, error or data["error"]))
            continue
        print("unclocked_sinks_%s_%s %d" % (mode, corner, len(data["unreached"])))
        if data["unreached"]:
            failures.append("%s %s: %d sinks without a clock arrival, first %s" %
                            (mode, corner, len(data["unreached"]), data["unreached"][0]))
        for clock, sinks in data["sinks"].items():
            tag = "%s_%s" % (clock, corner)
            registers = [arrival for kind, pin, arrival in sinks if kind in ("flop", "latch")]
            macros = [(pin, arrival) for kind, pin, arrival in sinks if kind == "macro"]
            gates = [arrival for kind, pin, arrival in sinks if kind == "gate"]
            if not registers:
                failures.append("%s: no register sinks" % tag)
                continue
            # A clock gate's pin sits a branch above its registers, so it is
            # early by design: it is listed but kept out of the skew limit.
            every = registers + [arrival for pin, arrival in macros]
            mean = statistics.fmean(registers)
            means[(clock, corner)] = mean
            skew = max(every) - min(every)
            spread = max(abs(arrival - mean) for arrival in registers)
            print("sinks_%s %d" % (tag, len(every) + len(gates)))
            print("insertion_mean_%s_ps %.1f" % (tag, mean))
            print("insertion_max_%s_ps %.1f" % (tag, max(every)))
            print("skew_%s_ps %.1f" % (tag, skew))
            print("register_offset_max_%s_ps %.1f" % (tag, spread))
            if gates:
                print("clock_gates_%s %d" % (tag, len(gates)))
                print("clock_gate_early_max_%s_ps %.1f" % (tag, mean - min(gates)))
                print("skew_with_gates_%s_ps %.1f" % (tag, max(every + gates) - min(every + gates)))
            if skew > args.skew_max:
                failures.append("%s: skew %.1f ps over %.0f" % (tag, skew, args.skew_max))
            if max(every) > args.insertion_max:
                failures.append("%s: insertion %.1f ps over %.0f" % (tag, max(every), args.insertion_max))
            if spread > args.flop_window:
                failures.append("%s: a register is %.1f ps from the mean, window %.0f" % (tag, spread, args.flop_window))
            if macros:
                early = [mean - arrival for pin, arrival in macros]
                print("macros_%s %d" % (tag, len(macros)))
                print("macro_early_mean_%s_ps %.1f" % (tag, statistics.fmean(early)))
                print("macro_early_min_%s_ps %.1f" % (tag, min(early)))
                print("macro_early_max_%s_ps %.1f" % (tag, max(early)))
                worst = max(macros, key=lambda entry: abs(mean - entry[1] - args.macro_early))
                if abs(mean - worst[1] - args.macro_early) > args.macro_window:
                    failures.append("%s: macro %s clocked %.1f ps early, %.0f +/- %.0f wanted" %
                                    (tag, worst[0], mean - worst[1], args.macro_early, args.macro_window))

    for corner in args.corners.split(","):
        if ("clk_core", corner) in means and ("clk_port", corner) in means:
            difference = means[("clk_port", corner)] - means[("clk_core", corner)]
            print("port_minus_core_%s_ps %.1f" % (corner, difference))
            if abs(difference) > args.balance_max:
                failures.append("%s: clk_port mean insertion %.1f ps from clk_core's, limit %.0f" %
                                (corner, difference, args.balance_max))

    for failure in failures[:40]:
        print("  " + failure)
    if len(failures) > 40:
        print("  and %d more" % (len(failures) - 40))
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("  %s: %s" % (type(error).__name__, error))
        print("FAIL")
        sys.exit(1)
