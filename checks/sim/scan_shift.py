#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py          Scan chain shift simulation of the netlist
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
MARGIN = 32
FLOPS = {"SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4", "DFFHQNx1", "DFFHQNx2", "DFFHQNx3"}
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
HERE = os.path.dirname(os.path.abspath(__file__))
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
CELL = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(?:SL|L|R)(\s)")


class CheckError(Exception):
    pass


def invert(bit):
    return {"0": "1", "1": "0"}.get(bit, "x")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain file {path}")
    chains = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if line.startswith("chain "):
                if len(fields) != 6 or not fields[1].isdigit() or not fields[5].isdigit():
                    raise CheckError(f"{path}:{number}: bad chain line: {line.strip()}")
                chains.append({"index": int(fields[1]), "clock": fields[2], "scan_in": fields[3],
                               "scan_out": fields[4], "length": int(fields[5]), "flops": []})
            elif line.startswith("  ") and len(fields) == 1 and chains:
                chains[-1]["flops"].append(fields[0])
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")

    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {[chain['index'] for chain in chains]}, expected 0 to {CHAINS - 1}")
    for chain in chains:
        index = chain["index"]
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            raise CheckError(f"{path}: chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise CheckError(f"{path}: chain {index} gives length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        raise CheckError(f"{path}: {len(listed) - len(set(listed))} flops are listed twice")
    return chains


def write_netlist(odb, netlist, log):
    if not os.path.isfile(odb):
        raise CheckError(f"no database {odb}")
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    environment = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=netlist)
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-threads", "1", "-exit", "-no_init", "-no_splash",
                                 os.path.join(HERE, "write_netlist.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(netlist):
        raise CheckError(f"netlist not written from {odb}, see {log}")


def instances(text):
    found = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) != "module":
            found[match.group(2).lstrip("\\")] = match.group(1)
    return found


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def reference(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def si_span(text, name):
    found = re.search(r"\s" + re.escape(reference(name)) + r"\s*\(", text)
    if found is None:
        raise CheckError(f"fault: instance {name} not in the netlist")
    end = text.find(";", found.end())
    match = re.search(r"\.SI\(([^()]*)\)", text[found.end():end])
    if match is None:
        raise CheckError(f"fault: {name} has no SI connection")
    return found.end() + match.start(1), found.end() + match.end(1)


def plant(text, fault, chains):
    if fault == "swap":
        first = chains[1]["flops"][len(chains[1]["flops"]) // 2]
        second = chains[5]["flops"][len(chains[5]["flops"]) // 2]
        spans = sorted([si_span(text, first), si_span(text, second)])
        (a0, a1), (b0, b1) = spans
        text = text[:a0] + text[b0:b1] + text[a1:b0] + text[a0:a1] + text[b1:]
        return text, f"SI nets of {first} (chain 1) and {second} (chain 5) swapped"
    if fault == "cut":
        flop = chains[3]["flops"][len(chains[3]["flops"]) // 2]
        start, end = si_span(text, flop)
        return text[:start] + "1'b0" + text[end:], f"SI of {flop} (chain 3) tied low"
    raise CheckError(f"unknown fault {fault}")


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def simulation_netlist(text):
    lines = []
    for line in text.splitlines():
        match = CELL.match(line)
        if match:
            indent, base, space = match.groups()
            cell = f"{base}_delayed" if base in FLOPS else f"{base}_ASAP7_75t_R"
            line = indent + cell + space + line[match.end():]
        lines.append(line)
    return "\n".join(lines) + "\n"


def write_dumps(path, chains):
    with open(path, "w") as output:
        for task, pin, tag in (("dump_state", "QN", "Q"), ("dump_data", "D", "D")):
            output.write(f"task automatic {task}(input integer file);\n")
            for chain in chains:
                pins = ", ".join(f"dut.{reference(flop)}.{pin}" for flop in chain["flops"])
                output.write(f'  $fdisplay(file, "{tag} {chain["index"]} %b", {{{pins}}});\n')
            output.write("endtask\n\n")


def stimulus(chains, seed):
    generator = random.Random(seed)
    load = max(chain["length"] for chain in chains) + MARGIN
    operations = []

    def shift(cycles):
        for _ in range(cycles):
            operations.append(("S", [generator.choice("01") for _ in range(CHAINS)]))

    # Load, unload that load while loading a second pattern, capture, unload
    shift(load)
    operations.append(("P", None))
    shift(load)
    operations.append(("P", None))
    operations.append(("C", [generator.choice("01") for _ in range(CHAINS)]))
    operations.append(("P", None))
    shift(load)
    return operations


# ----------------------------------------------------------------------------
# Prediction and comparison
# ----------------------------------------------------------------------------

def read_trace(path):
    if not os.path.isfile(path):
        raise CheckError(f"no trace {path}")
    outputs, states, data = [], [], []
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if fields == ["END"]:
                ended = True
            elif len(fields) == 2 and fields[0] == "O" and len(fields[1]) == CHAINS:
                outputs.append(fields[1].lower()[::-1])
            elif len(fields) == 3 and fields[0] in ("Q", "D") and fields[1].isdigit():
                target = states if fields[0] == "Q" else data
                if int(fields[1]) == 0:
                    target.append({})
                target[-1][int(fields[1])] = fields[2].lower()
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        raise CheckError(f"{path}: the simulation did not finish")
    return outputs, states, data


def compare(chain, operations, outputs, states, data):
    index = chain["index"]
    length = chain["length"]
    state = ["x"] * length
    stream_errors = []
    state_errors = []
    cycle = 0
    peek = 0
    capture = 0

    def observe():
        expected = state[-1]
        got = outputs[cycle][index]
        if got != expected:
            stream_errors.append((cycle, got, expected))

    for operation, bits in operations:
        if operation == "P":
            dumped = states[peek][index]
            if len(dumped) != length:
                raise CheckError(f"chain {index}: {len(dumped)} flops dumped, {length} expected")
            for position in range(length):
                if dumped[position] != state[position]:
                    state_errors.append((peek, position, dumped[position], state[position]))
            peek += 1
            continue

        observe()
        if operation == "S":
            state = [invert(bits[index])] + [invert(bit) for bit in state[:-1]]
        else:
            state = [invert(bit) for bit in data[capture][index]]
            capture += 1
        cycle += 1
    observe()
    return stream_errors, state_errors


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def run(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    chains = read_chains(arguments.chains)

    # Netlist
    if arguments.odb:
        netlist = os.path.join(out, "netlist.v")
        write_netlist(arguments.odb, netlist, os.path.join(out, "netlist.log"))
    else:
        netlist = arguments.netlist
    if not netlist or not os.path.isfile(netlist):
        raise CheckError(f"no netlist {netlist}")
    with open(netlist) as source:
        text = source.read()

    cells = instances(text)
    for chain in chains:
        for flop in chain["flops"]:
            cell = cells.get(flop)
            if cell is None or not cell.startswith("SDFH"):
                raise CheckError(f"chain {chain['index']}: {flop} is not a scan flop of the netlist")

    if arguments.fault:
        text, planted = plant(text, arguments.fault, chains)
        print(f"fault planted: {planted}")

    # Bench
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    libraries = []
    for name in KIT_FILES:
        path = os.path.join(kit, name)
        if not os.path.isfile(path):
            raise CheckError(f"no kit model {path}")
        libraries += ["-l", path]

    with open(os.path.join(out, "netlist_sim.v"), "w") as output:
        output.write(simulation_netlist(text))
    write_dumps(os.path.join(out, "scan_flops.vh"), chains)
    operations = stimulus(chains, arguments.seed)
    with open(os.path.join(out, "stimulus.txt"), "w") as output:
        for operation, bits in operations:
            output.write(operation + ("" if bits is None else " " + "".join(reversed(bits))) + "\n")

    started = time.time()
    compile_log = os.path.join(out, "compile.log")
    with open(compile_log, "w") as output:
        status = subprocess.run(
            ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", out, "-o", os.path.join(out, "scan_shift.vvp"),
             os.path.join(HERE, "scan_shift_tb.sv"), os.path.join(out, "netlist_sim.v"),
             os.path.join(HERE, "asap7_flops_delayed.v"), os.path.join(HERE, "fakeram_256x128.v")] + libraries,
            stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"compile failed, see {compile_log}")

    trace = os.path.join(out, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    simulation_log = os.path.join(out, "simulation.log")
    with open(simulation_log, "w") as output:
        status = subprocess.run(
            ["vvp", "-n", os.path.join(out, "scan_shift.vvp"),
             f"+stimulus={os.path.join(out, 'stimulus.txt')}", f"+trace={trace}"],
            stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    with open(simulation_log) as output:
        complaints = [line.strip() for line in output if re.search(r"error|fail|warning", line, re.IGNORECASE)]
    if status != 0 or complaints:
        raise CheckError(f"simulation exited {status} with {len(complaints)} error lines, see {simulation_log}")
    seconds = time.time() - started

    # Comparison
    outputs, states, data = read_trace(trace)
    cycles = sum(1 for operation, _ in operations if operation != "P") + 1
    peeks = sum(1 for operation, _ in operations if operation == "P")
    if len(outputs) != cycles or len(states) != peeks or len(data) != 1:
        raise CheckError(f"trace holds {len(outputs)} cycles, {len(states)} dumps and {len(data)} captures, "
                         f"expected {cycles}, {peeks} and 1")

    failed = 0
    for chain in chains:
        stream_errors, state_errors = compare(chain, operations, outputs, states, data)
        index = chain["index"]
        parity = "odd" if chain["length"] % 2 else "even"
        known = sum(1 for cycle_bits in outputs if cycle_bits[index] in "01")
        captured = sum(1 for bit in data[0][index] if bit in "01")
        summary = (f"chain {index} ({chain['clock']}, {chain['length']} flops, {parity} inversion): "
                   f"{cycles} bits at {chain['scan_out']} ({known} known), "
                   f"{peeks} x {chain['length']} flop states, {captured} known captures")
        if not stream_errors and not state_errors:
            print(f"PASS {summary}")
            continue
        failed += 1
        print(f"FAIL {summary}")
        if stream_errors:
            cycle, got, expected = stream_errors[0]
            print(f"    {len(stream_errors)} output bits differ, first before edge {cycle + 1}: "
                  f"got {got}, expected {expected}")
        if state_errors:
            peek, position, got, expected = state_errors[0]
            print(f"    {len(state_errors)} flop states differ, first in dump {peek + 1} at "
                  f"position {position + 1} ({chain['flops'][position]}): got {got}, expected {expected}")

    print(f"simulated {cycles} cycles of {sum(len(chain['flops']) for chain in chains)} chain flops "
          f"in {seconds:.0f} s")
    if failed:
        print(f"RESULT FAIL scan_shift: {failed} of {len(chains)} chains failed")
        return 1
    print(f"RESULT PASS scan_shift: {len(chains)} of {len(chains)} chains")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to use instead of a database")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=["swap", "cut"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan_shift: {error}")
        print("RESULT FAIL scan_shift: not run to the end")
        return 1


if __name__ == "__main__":
    sys.exit(main())
