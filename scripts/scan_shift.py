#!/usr/bin/env python3

import argparse
import os
import random
import re
import sys

CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
VT_SUFFIXES = ("L", "SL", "R")
SCAN_PERIOD_NS = 10
FUNCTIONAL_NS = 400


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                fail("%s line %d not understood: %s" % (path, number, line.strip()))
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail("%s holds no chains, or their numbers have gaps" % path)
    return [chains[index] for index in range(len(chains))]


def read_ports(netlist, top):
    text = open(netlist).read(2_000_000)
    header = re.search(r"module\s+%s\s*\((.*?)\);(.*?)(?:^\s*wire|^\s*\w+_ASAP7)" % top, text, re.S | re.M)
    if not header:
        fail("no module %s in %s" % (top, netlist))
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


# CELL MODELS
# The kit's models are RVT only, and the same text serves LVT and SLVT under
# their names. Flop and latch outputs get 1 ns, because clock buffers without
# delay would otherwise let a late-clocked flop take its neighbour's new value.
def write_cells(platform, folder):
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as out:
        for name in CELL_FILES:
            source = os.path.join(platform, "verilog", "stdcell", name)
            if not os.path.exists(source):
                fail("cell models missing: %s" % source)
            text = open(source).read()
            if "SEQ" in name:
                text, delayed = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #1 (\1, \2);", text)
                if not delayed:
                    fail("no flop output found to delay in %s" % source)
            for vt in VT_SUFFIXES:
                out.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + vt))
                out.write("\n")
    return path


# PATTERNS
# A random flush measures each chain's length and inversion at scan_out. Then
# one pass a bit loads every flop with the bits of its chain number and
# position, so that the value read from each flop names the place where it
# really sits.
def code_width(chains):
    position_bits = max(1, (max(len(chain) for chain in chains) - 1).bit_length())
    chain_bits = max(1, (len(chains) - 1).bit_length())
    return position_bits, chain_bits


def patterns(chains, seed):
    generator = random.Random(seed)
    longest = max(len(chain) for chain in chains)
    position_bits, chain_bits = code_width(chains)
    words = [generator.getrandbits(len(chains)) for shift in range(2 * longest + 16)]
    dumps = []
    for bit in range(position_bits + chain_bits):
        for shift in range(longest):
            word = 0
            for index, chain in enumerate(chains):
                position = longest - 1 - shift
                if position < len(chain):
                    code = (index << position_bits) | position
                    word |= (((code >> bit) & 1) ^ ((position + 1) % 2)) << index
            words.append(word)
        dumps.append(len(words))
    return words, dumps


# TESTBENCH
def write_bench(ports, chains, folder, seed):
    count = len(chains)
    words, dumps = patterns(chains, seed)
    flush = 2 * max(len(chain) for chain in chains) + 16
    pattern_file = os.path.abspath(os.path.join(folder, "patterns.hex"))
    with open(pattern_file, "w") as out:
        for word in words:
            out.write("%x\n" % word)

    lines = ["`timescale 1ns/1ps", "module scan_tb;", ""]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append("  %s %s %s;" % (kind, width or "", name))
    lines += ["", "  amadora_rob dut (.*);", ""]
    lines.append("  logic [%d:0] pattern [0:%d];" % (count - 1, len(words) - 1))
    lines.append("")

    # Flop values in listed order, read while the clock rests.
    lines.append("  task automatic dump_flops(int pass);")
    lines.append("    string bits;")
    for index, chain in enumerate(chains):
        lines.append("    bits = \"\";")
        for flop in chain:
            lines.append("    bits = {bits, $sformatf(\"%%b\", dut.%s.QN)};" % escaped(flop))
        lines.append("    $display(\"SCAN_FLOPS %%0d %d %%s\", pass, bits);" % index)
    lines.append("  endtask")
    lines.append("")

    lines += [
        "  string out_bits [%d];" % count,
        "  string in_bits [%d];" % count,
        "  int pass;",
        "  int functional_samples;",
        "  int functional_faults;",
        "",
        "  initial begin",
        "    $readmemh(\"%s\", pattern);" % pattern_file,
        "    clk_core = 0;",
        "    clk_port = 0;",
        "    clk_trunk = 0;",
        "    clk_ring = 0;",
        "    scan_clk = 0;",
        "    test_mode = 1;",
        "    scan_en = 1;",
    ]
    for direction, width_text, name in ports:
        if direction == "input" and name not in ("clk_core", "clk_port", "clk_trunk", "clk_ring", "scan_clk",
                                                 "test_mode", "scan_en", "scan_in"):
            lines.append("    %s = '0;" % name)
    lines += [
        "    scan_in = '0;",
        "    pass = 0;",
        "    #(%d);" % SCAN_PERIOD_NS,
        "",
        "    // SHIFT",
        "    for (int shift = 0; shift < %d; shift++) begin" % len(words),
        "      scan_in = pattern[shift];",
        "      #(%g);" % (SCAN_PERIOD_NS / 2),
        "      scan_clk = 1;",
        "      #(%g);" % (SCAN_PERIOD_NS / 4),
        "      if (shift < %d)" % flush,
        "        for (int chain = 0; chain < %d; chain++) begin" % count,
        "          in_bits[chain] = {in_bits[chain], $sformatf(\"%b\", pattern[shift][chain])};",
        "          out_bits[chain] = {out_bits[chain], $sformatf(\"%b\", scan_out[chain])};",
        "        end",
        "      #(%g);" % (SCAN_PERIOD_NS / 4),
        "      scan_clk = 0;",
        "      if (shift + 1 inside {%s}) begin" % ", ".join(str(dump) for dump in dumps),
        "        #(%d);" % SCAN_PERIOD_NS,
        "        dump_flops(pass);",
        "        pass++;",
        "      end",
        "    end",
        "    $display(\"SCAN_SHIFTS %d %d\");" % (flush, len(dumps)),
        "    for (int chain = 0; chain < %d; chain++) begin" % count,
        "      $display(\"SCAN_IN %0d %s\", chain, in_bits[chain]);",
        "      $display(\"SCAN_OUT %0d %s\", chain, out_bits[chain]);",
        "    end",
        "",
        "    // FUNCTIONAL MODE",
        "    test_mode = 0;",
        "    scan_en = 0;",
        "    functional_samples = 0;",
        "    functional_faults = 0;",
        "    fork",
        "      repeat (%d) begin #0.4255 clk_core = ~clk_core; end" % int(FUNCTIONAL_NS / 0.4255),
        "      repeat (%d) begin #0.851 clk_port = ~clk_port; end" % int(FUNCTIONAL_NS / 0.851),
        "      repeat (%d) begin #0.4 clk_trunk = ~clk_trunk; end" % int(FUNCTIONAL_NS / 0.4),
        "      repeat (%d) begin #2.5 clk_ring = ~clk_ring; end" % int(FUNCTIONAL_NS / 2.5),
        "      repeat (%d) begin" % (FUNCTIONAL_NS * 4),
        "        #0.25;",
        "        scan_in = $urandom;",
        "        functional_samples++;",
        "        if (scan_out !== '0)",
        "          functional_faults++;",
        "      end",
        "    join",
        "    $display(\"SCAN_FUNCTIONAL %0d %0d\", functional_samples, functional_faults);",
        "    $display(\"SCAN_END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(folder, "scan_tb.sv")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def bench(args):
    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    ports = read_ports(args.netlist, "amadora_rob")
    names = [name for direction, width, name in ports]
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode", "scan_clk"):
        if needed not in names:
            fail("the netlist has no port %s" % needed)
    cells = write_cells(args.platform, args.out)
    testbench = write_bench(ports, chains, args.out, args.seed)
    with open(os.path.join(args.out, "files.f"), "w") as out:
        for path in [cells, os.path.abspath(args.netlist)] + [os.path.abspath(model) for model in args.model] + [testbench]:
            out.write(path + "\n")
    print("bench: %d chains, %d flops, %s" % (len(chains), sum(len(chain) for chain in chains), args.out))


# CHECK
def measured_length(inputs, outputs, longest):
    """Length and inversion that explain every known output bit, or None."""
    for length in range(1, longest + 1):
        first = length - 1
        if any(bit not in "01" for bit in outputs[first:]):
            continue
        for inversion in (0, 1):
            if all(int(outputs[time]) == int(inputs[time - first]) ^ inversion for time in range(first, len(outputs))):
                return length, inversion
    return None


def check(args):
    chains = read_chains(args.chains)
    position_bits, chain_bits = code_width(chains)
    inputs, outputs, flops = {}, {}, {}
    flush = passes = None
    functional = None
    ended = False
    for line in open(args.log, errors="replace"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SCAN_SHIFTS" and len(fields) == 3:
            flush, passes = int(fields[1]), int(fields[2])
        elif fields[0] in ("SCAN_IN", "SCAN_OUT") and len(fields) == 3:
            (inputs if fields[0] == "SCAN_IN" else outputs)[int(fields[1])] = fields[2]
        elif fields[0] == "SCAN_FLOPS" and len(fields) == 4:
            flops[(int(fields[1]), int(fields[2]))] = fields[3]
        elif fields[0] == "SCAN_FUNCTIONAL" and len(fields) == 3:
            functional = (int(fields[1]), int(fields[2]))
        elif fields[0] == "SCAN_END":
            ended = True

    failures = []
    if not ended or passes != position_bits + chain_bits or functional is None:
        errors = [line.strip() for line in open(args.log, errors="replace") if "rror" in line]
        for line in errors[:5]:
            print("  " + line[:200])
        fail("the simulation did not finish, or does not belong to this chain list (%s)" % args.log)

    matching = 0
    misplaced_total = 0
    foreign_total = 0
    for index, chain in enumerate(chains):
        expected = len(chain)
        if index not in inputs or index not in outputs:
            failures.append("chain %d: no shift result in the log" % index)
            continue
        found = measured_length(inputs[index], outputs[index], 2 * expected + 8)
        print("scan_chain_%d_length %d" % (index, found[0] if found else 0))
        length_ok = bool(found) and found[0] == expected and found[1] == expected % 2
        if not found:
            failures.append("chain %d: scan_out follows scan_in at no constant depth" % index)
        elif found[0] != expected:
            failures.append("chain %d: %d flops from scan_in to scan_out, %d listed" % (index, found[0], expected))
        elif found[1] != expected % 2:
            failures.append("chain %d: scan_out inverted %d, %d QN stages give %d" %
                            (index, found[1], expected, expected % 2))

        # Each flop's bits over the passes give its real chain and position.
        misplaced = []
        for position, flop in enumerate(chain):
            code = 0
            for bit in range(passes):
                value = flops.get((bit, index), "")
                if len(value) != expected or value[position] not in "01":
                    code = -1
                    break
                code |= int(value[position]) << bit
            if code != (index << position_bits) | position:
                misplaced.append((flop, code))
        elsewhere = [flop for flop, code in misplaced if code < 0 or code >> position_bits != index]
        print("scan_chain_%d_reordered %d" % (index, len(misplaced) - len(elsewhere)))
        print("scan_chain_%d_foreign %d" % (index, len(elsewhere)))
        misplaced_total += len(misplaced)
        foreign_total += len(elsewhere)
        if misplaced:
            flop, code = misplaced[0]
            where = "unknown" if code < 0 else "chain %d position %d" % (code >> position_bits,
                                                                        code & ((1 << position_bits) - 1))
            failures.append("chain %d: %d flops away from their listed place, first %s found at %s" %
                            (index, len(misplaced), flop, where))
        elif length_ok:
            matching += 1

    print("scan_chains %d" % len(chains))
    print("scan_flops %d" % sum(len(chain) for chain in chains))
    print("scan_chains_matching %d" % matching)
    print("scan_misplaced_flops %d" % misplaced_total)
    print("scan_foreign_flops %d" % foreign_total)
    print("scan_functional_samples %d" % functional[0])
    print("scan_functional_nonzero %d" % functional[1])
    if functional[1]:
        failures.append("scan_out not constant 0 in functional mode (%d of %d samples)" % (functional[1], functional[0]))

    for failure in failures[:20]:
        print("  " + failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def fail(message):
    print("  " + message)
    print("FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("bench")
    make.add_argument("--netlist", required=True)
    make.add_argument("--chains", required=True)
    make.add_argument("--platform", required=True)
    make.add_argument("--model", action="append", default=[])
    make.add_argument("--out", required=True)
    make.add_argument("--seed", type=int, default=1)
    judge = commands.add_parser("check")
    judge.add_argument("--chains", required=True)
    judge.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "bench":
        bench(args)
        return 0
    return check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("  %s: %s" % (type(error).__name__, error))
        print("FAIL")
        sys.exit(1)
