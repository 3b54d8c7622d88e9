#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

HOLD_SHARE_MAX = 6.0           # percent of standard-cell area
SLVT_SHARE_MAX = 28.0          # percent of standard cells
UTILIZATION_TARGET = 62.0      # percent of the core
UTILIZATION_TOLERANCE = 3.0    # points either way

# The timing repair names every buffer that it adds for hold hold<N>.
HOLD_NAME = re.compile(r"hold\d+$")
PHYSICAL_ONLY = re.compile(r"(FILLER|DECAP|TAPCELL)")


def fail(message):
    print("  " + message)
    print("FAIL")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if not size or not kind:
                fail("%s: macro %s has no SIZE or CLASS" % (path, name))
            sizes[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail("%s: no UNITS line" % path)
    units = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, x + count_x * step_x, y + max(1, count_y) * max(step_y, 0)))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("%s: no COMPONENTS section" % path)
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            fail("%s: component not understood: %s" % (path, statement[:80]))
        if not re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\b", statement):
            fail("%s: component %s is not placed" % (path, match.group(1)))
        components.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(components) != int(section.group(1)):
        fail("%s: %d components read, the section gives %s" % (path, len(components), section.group(1)))
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--hold-max", type=float, default=HOLD_SHARE_MAX)
    parser.add_argument("--slvt-max", type=float, default=SLVT_SHARE_MAX)
    parser.add_argument("--utilization-target", type=float, default=UTILIZATION_TARGET)
    parser.add_argument("--utilization-tolerance", type=float, default=UTILIZATION_TOLERANCE)
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "fake*.lef")))
    if not lefs:
        fail("no LEF files under %s" % args.platform)
    sizes = read_lef_sizes(lefs)
    units, rows, components = read_def(args.def_file)
    if not rows:
        fail("%s: no ROW lines" % args.def_file)

    # The core is the box around the placement rows, whose height is taken
    # from the spacing of the rows.
    row_starts = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(row_starts, row_starts[1:])) if len(row_starts) > 1 else 0
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y0 = row_starts[0]
    core_y1 = row_starts[-1] + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2

    cells = slvt = hold = taps = macros = 0
    cell_area = hold_area = tap_area = macro_area = 0.0
    for name, master in components:
        if master not in sizes:
            fail("no LEF size for %s (%s)" % (master, name))
        area, kind = sizes[master]
        if kind == "BLOCK":
            macros += 1
            macro_area += area
        elif master.startswith("TAPCELL"):
            taps += 1
            tap_area += area
        elif PHYSICAL_ONLY.match(master):
            continue
        else:
            cells += 1
            cell_area += area
            if master.endswith("_ASAP7_75t_SL"):
                slvt += 1
            if HOLD_NAME.match(name):
                hold += 1
                hold_area += area
    if not cells:
        fail("no standard cells in %s" % args.def_file)

    hold_share = 100.0 * hold_area / cell_area
    slvt_share = 100.0 * slvt / cells
    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
    print("core_area_um2 %.1f" % core_area)
    print("standard_cells %d" % cells)
    print("standard_cell_area_um2 %.1f" % cell_area)
    print("tap_area_um2 %.1f" % tap_area)
    print("macros %d" % macros)
    print("macro_area_um2 %.1f" % macro_area)
    print("hold_buffers %d" % hold)
    print("hold_buffer_area_um2 %.1f" % hold_area)
    print("hold_buffer_share_pct %.2f" % hold_share)
    print("slvt_cells %d" % slvt)
    print("slvt_share_pct %.2f" % slvt_share)
    print("utilization_pct %.2f" % utilization)

    failures = []
    if hold_share > args.hold_max:
        failures.append("hold buffers %.2f%% of standard-cell area, limit %.2f%%" % (hold_share, args.hold_max))
    if slvt_share > args.slvt_max:
        failures.append("SLVT %.2f%% of cells, limit %.2f%%" % (slvt_share, args.slvt_max))
    if abs(utilization - args.utilization_target) > args.utilization_tolerance:
        failures.append("utilization %.2f%%, target %.1f%% +/- %.1f" % (utilization, args.utilization_target,
                                                                        args.utilization_tolerance))
    for failure in failures:
        print("  " + failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("  %s: %s" % (type(error).__name__, error))
        print("FAIL")
        sys.exit(1)
