#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCAN_FLOP = re.compile(r"SDFH")
WINDOW = 96  # pattern bits compared after each chain has filled
SLACK = 64  # extra clocks, so that a chain up to this much longer than stated is still measured
PARTITIONS = 4
PARTITION_CHAINS = 4
FAULT_SWAP = {"bank_partition": (0, 1), "cancrinite_bf": (16, 17)}


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "").strip()


# ORDER FILE
def read_order(path, expected):
    if not os.path.exists(path):
        raise CheckError(f"no chain order file {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] != "chain" or len(words) % 2 != 0 or not words[1].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            fields = dict(zip(words[2::2], words[3::2]))
            for key in ("length", "first", "last"):
                if key not in fields:
                    raise CheckError(f"{path}:{number}: no {key} field")
            if not fields["length"].isdigit() or int(fields["length"]) < 1:
                raise CheckError(f"{path}:{number}: bad length {fields['length']}")
            index = int(words[1])
            if index in chains:
                raise CheckError(f"{path}:{number}: chain {index} listed twice")
            fields["length"] = int(fields["length"])
            fields["first"] = unescape(fields["first"])
            fields["last"] = unescape(fields["last"])
            chains[index] = fields
    if sorted(chains) != sorted(expected):
        raise CheckError(f"{path} lists chains {sorted(chains)}, expected {sorted(expected)}")
    return chains


# NETLIST
def read_netlist(path, module):
    if not os.path.exists(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"module {module} not found in {path}")
    body = match.group(1)
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[unescape(name)] = cell
    return ports, instances


def swap_scan_outputs(source, target, pair):
    with open(source) as handle:
        text = handle.read()
    a, b = (f"scan_out[{index}]" for index in pair)
    if a not in text or b not in text:
        raise CheckError(f"fault: {a} or {b} not found in {source}")
    text = text.replace(a, "@SWAP@").replace(b, a).replace("@SWAP@", b)
    with open(target, "w") as handle:
        handle.write(text)


# CELL MODELS
def write_cell_models(path):
    libraries = sorted(glob.glob(os.path.join(ROOT, "build/kit/lib/asap7sc7p5t_*_TT_*.lib")))
    libraries = [lib for lib in libraries if "_SRAM_" not in lib]
    if not libraries:
        raise CheckError("no Liberty files in build/kit/lib (make build/kit/lib.done)")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libraries)
    script += f"write_verilog -noattr {path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        raise CheckError(f"yosys could not write cell models: {result.stderr.strip()[-400:]}")
    with open(path) as handle:
        if re.search(r"^module\s+ICG", handle.read(), re.M):
            raise CheckError("yosys wrote an ICG model, which would clash with tests/scan/icg_cells.v")


# TESTBENCH
def hierarchical(prefix, name):
    return f"{prefix}.\\{name} .QN"


def write_testbench(path, dump, module, ports, phases):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = 1 if name in ("rst_n", "apb_reset_n", "scan_en") else 0
            lines.append(f"  reg {vector}{name} = {width}'d{value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {module} dut ({', '.join(connections)});", "", "  integer dump;", ""]

    lines.append("  initial begin")
    lines.append(f'    dump = $fopen("{dump}", "w");')
    lines.append("    #10;")
    for phase in phases:
        clock = phase["clock"]
        lines.append(f"    // {clock.upper()} PHASE")
        lines.append(f"    repeat ({phase['cycles']}) begin")
        for chain in phase["chains"]:
            lines.append(f"      scan_in[{chain['index']}] = pattern_{chain['index']}[0];")
            lines.append(f"      pattern_{chain['index']} = pattern_{chain['index']} >> 1;")
        lines.append(f"      #5 {clock} = 1'b1;")
        lines.append(f"      #5 {clock} = 1'b0;")
        lines.append("      #1;")
        fields = []
        for chain in phase["chains"]:
            fields += [f"scan_out[{chain['index']}]", chain["first_probe"], chain["last_probe"]]
        lines.append(f'      $fdisplay(dump, "{clock}{" %b" * len(fields)}", {", ".join(fields)});')
        lines.append("      #4;")
        lines.append("    end")
    lines += ["    $fclose(dump);", "    $finish;", "  end", ""]

    declarations = []
    for phase in phases:
        for chain in phase["chains"]:
            size = len(chain["pattern"])
            bits = "".join(str(bit) for bit in reversed(chain["pattern"]))
            declarations.append(f"  reg [{size - 1}:0] pattern_{chain['index']} = {size}'b{bits};")
    lines[4:4] = declarations + [""]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ANALYSIS
def measure(outputs, pattern, lowest):
    # The smallest delay and polarity under which every output from that delay on
    # repeats the pattern, with at least WINDOW bits compared.
    cycles = len(outputs)
    for delay in range(lowest, cycles - WINDOW + 2):
        for polarity in (0, 1):
            if all(outputs[p - 1] == str(pattern[p - delay] ^ polarity) for p in range(delay, cycles + 1)):
                return delay, polarity
    return None, None


def analyse(dump, phases):
    results = []
    rows = {}
    with open(dump) as handle:
        for line in handle:
            words = line.split()
            if words:
                rows.setdefault(words[0], []).append(words[1:])
    for phase in phases:
        got = rows.get(phase["clock"], [])
        if len(got) != phase["cycles"]:
            raise CheckError(f"{phase['clock']} phase dumped {len(got)} of {phase['cycles']} cycles")
        for position, chain in enumerate(phase["chains"]):
            outputs = [row[3 * position] for row in got]
            firsts = [row[3 * position + 1] for row in got]
            lasts = [row[3 * position + 2] for row in got]
            pattern = chain["pattern"]
            length = chain["length"]
            delay, polarity = measure(outputs, pattern, 1)
            problems = []
            if delay is None:
                unknown = sum(1 for value in outputs if value not in "01")
                constant = len(set(outputs)) == 1
                problems.append("pattern never seen at scan_out" +
                                (f", held at {outputs[0]}" if constant else "") +
                                (f", {unknown} unknown samples" if unknown and not constant else ""))
                for other in phase["chains"]:
                    if other is chain or constant:
                        continue
                    other_delay, _ = measure(outputs, other["pattern"], 1)
                    if other_delay is not None:
                        problems.append(f"pattern of chain {other['index']} seen after {other_delay} clocks")
            # Every flop inverts, and so does the inverter between a synchronizer's two stages, which
            # the order file counts. A chain without that count is expected to invert once a flop.
            stated = chain.get("inversions")
            expected = int(stated) % 2 if stated is not None else length % 2
            if delay is not None:
                if delay != length:
                    problems.append(f"measured length {delay}, order file {length}")
                if polarity != expected:
                    problems.append(f"polarity {'inverted' if polarity else 'true'}, expected "
                                    f"{'inverted' if expected else 'true'} for {length} flops and "
                                    f"{stated if stated is not None else length} inversions")
            first_bad = sum(1 for p in range(1, len(got) + 1) if firsts[p - 1] != str(1 - pattern[p - 1]))
            if first_bad:
                problems.append(f"first flop {chain['first']} disagrees on {first_bad} cycles")
            last_bad = sum(1 for p in range(length, len(got) + 1)
                           if lasts[p - 1] != str(pattern[p - length] ^ expected))
            if last_bad:
                problems.append(f"last flop {chain['last']} disagrees on {last_bad} cycles")
            compared = len(got) - length + 1
            results.append((chain["index"], phase["clock"], length, delay, polarity, compared, problems))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", choices=["bank_partition", "cancrinite_bf"])
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--fault", action="store_true",
                        help="swap two scan outputs in a copy of the netlist, which must fail")
    parser.add_argument("--out")
    args = parser.parse_args()
    label = f"SCAN {args.block}"

    try:
        block = args.block
        out = os.path.abspath(args.out or os.path.join(ROOT, "build/own_sim/scan", block + ("_fault" if args.fault else "")))
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)

        # SNAPSHOT
        # The flow may rewrite its outputs during a run, so the inputs are copied first.
        partition_netlist = args.partition_netlist or os.path.join(ROOT, "build/bank_partition/6_final.v")
        partition_chains = args.partition_chains or os.path.join(ROOT, "build/bank_partition/scan_chains.txt")
        sources = {"partition.v": partition_netlist, "partition_chains.txt": partition_chains}
        if block == "cancrinite_bf":
            sources["top.v"] = args.netlist or os.path.join(ROOT, "build/cancrinite_bf/6_final.v")
            sources["top_chains.txt"] = args.chains or os.path.join(ROOT, "build/cancrinite_bf/scan_chains.txt")
        elif args.netlist or args.chains:
            sources["partition.v"] = args.netlist or partition_netlist
            sources["partition_chains.txt"] = args.chains or partition_chains
        for name, source in sources.items():
            if not os.path.exists(source):
                raise CheckError(f"missing input {source}")
            shutil.copy(source, os.path.join(out, name))
            print(f"input {name}: {os.path.relpath(source, ROOT)}")
        netlist = os.path.join(out, "top.v" if block == "cancrinite_bf" else "partition.v")
        if args.fault:
            shutil.move(netlist, netlist + ".orig")
            swap_scan_outputs(netlist + ".orig", netlist, FAULT_SWAP[block])
            print(f"fault: scan_out[{FAULT_SWAP[block][0]}] and scan_out[{FAULT_SWAP[block][1]}] swapped in the copy")

        # CHAINS
        part_order = read_order(os.path.join(out, "partition_chains.txt"), range(PARTITION_CHAINS))
        part_ports, part_instances = read_netlist(os.path.join(out, "partition.v"), "bank_partition")
        part_flops = sum(1 for cell in part_instances.values() if SCAN_FLOP.match(cell))
        part_total = sum(chain["length"] for chain in part_order.values())
        print(f"bank_partition: {part_flops} scan flops, order file chains hold {part_total}")
        if part_flops != part_total:
            raise CheckError(f"bank_partition has {part_flops} scan flops, its chains hold {part_total}")
        for chain in part_order.values():
            for end in ("first", "last"):
                if chain[end] not in part_instances:
                    raise CheckError(f"bank_partition has no instance {chain[end]}")

        clock_chains = {"clk": [], "apb_clk": []}
        if block == "bank_partition":
            module, ports = "bank_partition", part_ports
            for index, chain in part_order.items():
                clock_chains["clk"].append(dict(chain, index=index, prefix="dut"))
        else:
            module = "cancrinite_bf"
            ports, top_instances = read_netlist(netlist, module)
            top_order = read_order(os.path.join(out, "top_chains.txt"), range(16, 21))
            top_flops = sum(1 for cell in top_instances.values() if SCAN_FLOP.match(cell))
            top_total = sum(chain["length"] for chain in top_order.values())
            print(f"cancrinite_bf: {top_flops} scan flops of its own, order file chains hold {top_total}")
            if top_flops != top_total:
                raise CheckError(f"cancrinite_bf has {top_flops} scan flops of its own, its chains hold {top_total}")
            for partition in range(PARTITIONS):
                name = f"u_partition{partition}"
                if top_instances.get(name) != "bank_partition":
                    raise CheckError(f"cancrinite_bf has no bank_partition instance {name}")
                for index, chain in part_order.items():
                    clock_chains["clk"].append(dict(chain, index=PARTITION_CHAINS * partition + index,
                                                    prefix=f"dut.{name}"))
            for index, chain in top_order.items():
                for end in ("first", "last"):
                    if chain[end] not in top_instances:
                        raise CheckError(f"cancrinite_bf has no instance {chain[end]}")
                clock_chains["apb_clk" if index == 20 else "clk"].append(dict(chain, index=index, prefix="dut"))

        phases = []
        for clock, chains in clock_chains.items():
            if not chains:
                continue
            for chain in chains:
                if chain.get("clock", clock) != clock:
                    raise CheckError(f"order file puts chain {chain['index']} on {chain['clock']}, expected {clock}")
            cycles = max(chain["length"] for chain in chains) + WINDOW + SLACK
            for chain in sorted(chains, key=lambda item: item["index"]):
                generator = random.Random(f"{block}:{chain['index']}")
                chain["pattern"] = [generator.randint(0, 1) for _ in range(cycles)]
                chain["first_probe"] = hierarchical(chain["prefix"], chain["first"])
                chain["last_probe"] = hierarchical(chain["prefix"], chain["last"])
            phases.append({"clock": clock, "cycles": cycles, "chains": sorted(chains, key=lambda item: item["index"])})
        names = [name for _, name, _ in ports]
        for needed in ["scan_en", "scan_in", "scan_out"] + [phase["clock"] for phase in phases]:
            if needed not in names:
                raise CheckError(f"{module} has no port {needed}")

        # SIMULATION
        cells = os.path.join(out, "cells.v")
        write_cell_models(cells)
        testbench = os.path.join(out, "scan_shift_tb.v")
        dump = os.path.join(out, "shift.dump")
        write_testbench(testbench, dump, module, ports, phases)
        verilog = [cells, os.path.join(ROOT, "tests/scan/icg_cells.v"),
                   os.path.join(ROOT, "models/fakeram_256x128.v"), os.path.join(ROOT, "models/fakeregfile_128x64.v"),
                   os.path.join(out, "partition.v")]
        if block == "cancrinite_bf":
            verilog.append(netlist)
        verilog.append(testbench)
        image = os.path.join(out, "sim.vvp")
        with open(os.path.join(out, "compile.log"), "w") as log:
            result = subprocess.run(["iverilog", "-g2005", "-o", image, "-s", "scan_shift_tb"] + verilog,
                                    stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            with open(os.path.join(out, "compile.log")) as log:
                print("".join(log.readlines()[-15:]), end="")
            raise CheckError("compile failed")
        try:
            with open(os.path.join(out, "sim.log"), "w") as log:
                result = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT,
                                        timeout=3600)
        except subprocess.TimeoutExpired:
            raise CheckError("simulation timed out after 3600 s")
        if result.returncode != 0:
            raise CheckError(f"simulation ended with status {result.returncode}")

        # RESULTS
        results = analyse(dump, phases)
        failures = 0
        bits = 0
        for index, clock, length, delay, polarity, compared, problems in sorted(results):
            bits += compared
            state = "ok" if not problems else "FAIL " + "; ".join(problems)
            measured = "none" if delay is None else f"{delay} {'inverted' if polarity else 'true'}"
            print(f"chain {index:2d} {clock:7s} length {length:5d} measured {measured:14s} "
                  f"{compared} bits compared, {state}")
            failures += bool(problems)
        if failures:
            print(f"{label} FAIL: {failures} of {len(results)} chains wrong")
            return 1
        print(f"{label} PASS: {len(results)} chains shift exactly their stated length with the polarity "
              f"that their inversions give, {bits} bits compared")
        return 0
    except CheckError as error:
        print(f"{label} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
