#!/usr/bin/env python3
"""Scan flush simulation of one level at gate level, in Icarus with the ASAP7 cell models.

The stitcher writes one chain file per level, build/<level>/scan_chains.txt, in this format:

    # comment
    chain <scan_in port bit> <scan_out port bit> <clock port> <flop count> [<lane scan input>]
    <flop instance nearest scan_in>
    ...
    <flop instance nearest scan_out>
    end

Port bits are written as in the netlist (scan_in[3]) and instances by their full names in the level's database
(u_tracker.entry_valid[3]$_SDFFE_PN0P_). A chain's flops are listed in shift order, and only flops appear there:
buffers and inverters between them are not listed. A backslash before a bracket, as the database prints it, is
dropped. The top's file lists only the top's own flops. The lane chains are taken from the lane's file and shifted
through the top's scan ports; a top chain whose line names a lane scan input (u_lane0/scan_in[3]) is the prefix of
top flops ahead of that lane chain, which it enters there, and the whole chain ends at the lane chain's port bit.
"""

import os
import random
import re
import subprocess
import sys

ROOT = os.environ.get("ROOT", os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"))
LEVEL = os.environ.get("LEVEL", "")
PERIOD_NS = 10
EXTRA_CYCLES = 8


def give_up(text):
    print(f"FAIL scan_flush: {text}")
    sys.exit(1)


def setting(name, default):
    return os.environ.get(name) or default


# Chain file
def read_chains(path):
    chains = []
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "chain":
                if current is not None or len(words) not in (5, 6) or not words[4].isdigit():
                    give_up(f"{path}:{number}: cannot parse '{line}'")
                current = {"in": words[1], "out": words[2], "clock": words[3], "count": int(words[4]), "flops": [],
                           "lane": words[5] if len(words) == 6 else None}
            elif words[0] == "end":
                if current is None or len(current["flops"]) != current["count"]:
                    give_up(f"{path}:{number}: chain ends with a flop count other than declared")
                chains.append(current)
                current = None
            elif current is not None and len(words) == 1:
                current["flops"].append(re.sub(r"\\(.)", r"\1", words[0]))
            else:
                give_up(f"{path}:{number}: cannot parse '{line}'")
    if current is not None:
        give_up(f"{path}: last chain has no end line")
    return chains


# Netlist: ports of the top module and the master of every instance, by module
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


def read_netlist(path):
    modules = {}
    text = open(path).read()
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        ports = []
        for direction, _, high, low, names in PORT.findall(body):
            width = abs(int(high) - int(low)) + 1 if high else 1
            for port in names.split(","):
                ports.append((direction, port.strip(), width, int(low or 0), int(high or 0)))
        masters = {}
        for master, instance in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            masters[instance.lstrip("\\")] = master
        modules[name] = {"ports": ports, "masters": masters}
    return modules


def reference(path):
    parts = []
    for part in path.split("/"):
        parts.append(part if re.fullmatch(r"[A-Za-z_][\w$]*", part) else "\\" + part + " ")
    return ".".join(parts)


# Run-time cell models
# The kit models only the RVT cells, so the LVT and SLVT names are made from them. Each flop gets 10 ps from clock to
# output. In zero delay, whether a flop behind more clock buffers than its neighbour still samples the old value is
# left to the simulator's event order, and a chain could lose a bit.
def write_models(path):
    model_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    sources = sorted(f for f in os.listdir(model_dir) if f.startswith("asap7sc7p5t_") and f.endswith(".v")) \
        if os.path.isdir(model_dir) else []
    if not sources:
        give_up(f"no cell models in {model_dir}")
    primitives = {}
    modules = []
    outputs = {}
    for source in sources + ["empty.v"]:
        text = open(os.path.join(model_dir, source)).read()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule\b", text, re.S):
            pins = set(re.findall(r"^\s*output\s+(\w+)", match.group(0), re.M))
            for flavour in ("R", "L", "SL"):
                outputs[re.sub(r"_R$", "_" + flavour, match.group(1))] = pins
            body = re.sub(r"\bbuf\s*\((QN?)\s*,", r"buf #0.01 (\1,", match.group(0)) if "SEQ" in source else match.group(0)
            modules.append(body)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        for body in modules:
            handle.write(body + "\n")
            for flavour in ("L", "SL"):
                handle.write(re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + flavour, body, count=1) + "\n")
    return outputs


def main():
    if LEVEL not in ("hdm_lane", "tresco_hdm"):
        give_up("LEVEL must be hdm_lane or tresco_hdm")
    chain_file = setting("SCAN_CHAINS", os.path.join(BUILD, LEVEL, "scan_chains.txt"))
    if not os.path.isfile(chain_file):
        give_up(f"not stitched (no chain file {chain_file})")
    netlist = setting("SCAN_NETLIST", os.path.join(BUILD, "signoff", LEVEL, "layout", "final.v"))
    netlists = [netlist]
    if LEVEL == "tresco_hdm":
        netlists.append(setting("SCAN_LANE_NETLIST", os.path.join(BUILD, "signoff", "hdm_lane", "layout", "final.v")))
    for path in netlists:
        if not os.path.isfile(path):
            give_up(f"missing netlist {path}")
    work = setting("CHECKS_DIR", os.path.join(BUILD, "checks"))
    work = os.path.join(work, f"scan_flush_{LEVEL}")
    os.makedirs(work, exist_ok=True)

    chains = read_chains(chain_file)
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if LEVEL not in modules:
        give_up(f"no module {LEVEL} in {netlist}")
    top = modules[LEVEL]
    ports = {name: (direction, width, low) for direction, name, width, low, _ in top["ports"]}

    models = os.path.join(work, "cells.v")
    cell_outputs = write_models(models)

    # At the top, each lane chain passes through on the top's scan ports: lane k takes bits LANE_SCAN_CHAINS * k on
    # (hdm_pkg). The top's own file lists only the top's chains.
    if LEVEL == "tresco_hdm":
        package = open(os.path.join(ROOT, "rtl", "hdm_pkg.sv")).read()
        width = re.search(r"LANE_SCAN_CHAINS\s*=\s*(\d+)", package)
        lanes = sorted((int(re.search(r"\d+", name).group()), name)
                       for name, master in top["masters"].items() if master == "hdm_lane")
        lane_file = setting("SCAN_LANE_CHAINS", os.path.join(BUILD, "hdm_lane", "scan_chains.txt"))
        if not width or len(lanes) != 4:
            give_up("cannot find LANE_SCAN_CHAINS in hdm_pkg or the four hdm_lane instances")
        if not os.path.isfile(lane_file):
            give_up(f"lane not stitched (no chain file {lane_file})")
        prefixes = {chain["in"]: chain for chain in chains if chain["lane"]}
        listed = {chain["in"] for chain in chains if not chain["lane"]}
        for number, lane in lanes:
            for chain in read_chains(lane_file):
                bit = int(width.group(1)) * number + int(re.search(r"\[(\d+)\]", chain["in"]).group(1))
                if f"scan_in[{bit}]" in listed:
                    give_up(f"scan_in[{bit}] is a lane port, but {chain_file} lists it")
                flops = [f"{lane}/{flop}" for flop in chain["flops"]]
                prefix = prefixes.pop(f"scan_in[{bit}]", None)
                if prefix is not None:
                    if prefix["lane"] != f"{lane}/{chain['in']}" or prefix["out"] != f"scan_out[{bit}]":
                        give_up(f"scan_in[{bit}]: the prefix enters {prefix['lane']} and ends at {prefix['out']}, "
                                f"but the lane chain starts at {lane}/{chain['in']} and leaves at scan_out[{bit}]")
                    prefix["count"] += chain["count"]
                    prefix["flops"] += flops
                    continue
                chains.append({"in": f"scan_in[{bit}]", "out": f"scan_out[{bit}]", "clock": chain["clock"],
                               "count": chain["count"], "flops": flops, "lane": None})
        if prefixes:
            give_up(f"prefixes that enter no lane chain: {sorted(prefixes)}")
    elif any(chain["lane"] for chain in chains):
        give_up(f"{chain_file}: a lane chain names a lane input")
    if not chains:
        give_up(f"{chain_file}: no chains")

    # Every listed flop must exist, and each one with only a QN output inverts the chain
    def master_of(path):
        module = top
        parts = path.split("/")
        for part in parts[:-1]:
            child = module["masters"].get(part)
            if child not in modules:
                return None
            module = modules[child]
        return module["masters"].get(parts[-1])

    seen = set()
    for chain in chains:
        chain["inverts"] = []
        for flop in chain["flops"]:
            master = master_of(flop)
            if master is None:
                give_up(f"chain {chain['in']}: no instance {flop} in the netlist")
            if not re.match(r"(SDF|DFF|ASYNC_DFF)", master):
                give_up(f"chain {chain['in']}: {flop} is a {master}, not a flop")
            if flop in seen:
                give_up(f"{flop} is on two chains")
            seen.add(flop)
            pins = cell_outputs.get(master)
            if pins is None:
                give_up(f"no cell model for {master}")
            chain["inverts"].append("QN" in pins and "Q" not in pins)

    # Every scan flop must be on a chain
    scan_flops = {name for name, master in top["masters"].items() if master.startswith("SDF")}
    for name, master in top["masters"].items():
        if master in modules and master != LEVEL:
            scan_flops |= {f"{name}/{inner}" for inner, cell in modules[master]["masters"].items() if cell.startswith("SDF")}
    off_chains = sorted(scan_flops - seen)

    def port_bit(text):
        match = re.fullmatch(r"([\w$]+)(?:\[(\d+)\])?", text)
        if not match or match.group(1) not in ports:
            give_up(f"no port {text} on {LEVEL}")
        name, bit = match.group(1), int(match.group(2) or 0)
        direction, width, low = ports[name]
        if bit - low >= width:
            give_up(f"no port {text} on {LEVEL}")
        return name, bit

    # Patterns and the expected results
    random.seed(7)
    longest = max(chain["count"] for chain in chains)
    cycles = 2 * longest + EXTRA_CYCLES
    for chain in chains:
        chain["pattern"] = [random.randint(0, 1) for _ in range(cycles)]
        parity = sum(chain["inverts"]) % 2
        chain["expected_out"] = [None] * chain["count"] + [bit ^ parity for bit in chain["pattern"][: cycles - chain["count"]]]
        expected = []
        inversions = 0
        for position, invert in enumerate(chain["inverts"], 1):
            inversions += invert
            expected.append(chain["pattern"][cycles - position] ^ (inversions % 2))
        chain["expected_flops"] = expected

    # Testbench: shift mode held, every clock port toggling, other inputs low
    lines = ["`timescale 1ns/10ps", "module scan_flush_tb;"]
    connections = []
    for direction, name, width, low, high in top["ports"]:
        vector = f"[{high}:{low}] " if width > 1 or high != low else ""
        if direction == "input":
            value = f"{width}'b" + "0" * width
            if name in ("scan_en", "test_mode"):
                value = f"{width}'b" + "1" * width
            lines.append(f"  reg {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    clocks = [name for direction, name, width, _, _ in top["ports"] if direction == "input" and name.endswith("clk")]
    if not clocks:
        give_up(f"no clock port on {LEVEL}")
    lines.append(f"  {LEVEL} dut ({', '.join(connections)});")
    lines.append("  reg shift_clock = 1'b0;")
    lines.append(f"  always #{PERIOD_NS / 2} shift_clock = ~shift_clock;")
    for clock in clocks:
        lines.append(f"  always @(shift_clock) {clock} = shift_clock;")
    for index, chain in enumerate(chains):
        pattern = "".join(str(b) for b in reversed(chain["pattern"]))
        lines.append(f"  reg [{cycles - 1}:0] pattern_{index} = {cycles}'b{pattern};")
        lines.append(f"  reg [{cycles - 1}:0] sampled_{index};")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      @(negedge shift_clock);")
    for index, chain in enumerate(chains):
        in_name, in_bit = port_bit(chain["in"])
        out_name, out_bit = port_bit(chain["out"])
        in_ref = f"{in_name}[{in_bit}]" if ports[in_name][1] > 1 else in_name
        out_ref = f"{out_name}[{out_bit}]" if ports[out_name][1] > 1 else out_name
        lines.append(f"      sampled_{index}[cycle] = {out_ref};")
        lines.append(f"      {in_ref} = pattern_{index}[cycle];")
    lines.append("    end")
    lines.append("    @(negedge shift_clock);")
    for index, chain in enumerate(chains):
        lines.append(f'    $write("OUT {index} "); for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) '
                     f'$write("%b", sampled_{index}[cycle]); $write("\\n");')
        for position, flop in enumerate(chain["flops"]):
            pin = "QN" if chain["inverts"][position] else "Q"
            lines.append(f'    $display("FLOP {index} {position} %b", dut.{reference(flop)}.{pin});')
    lines.append('    $display("DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    testbench = os.path.join(work, "scan_flush_tb.v")
    open(testbench, "w").write("\n".join(lines) + "\n")

    # Compile and run
    binary = os.path.join(work, "scan_flush.vvp")
    sram_models = sorted(os.path.join(ROOT, "models", name) for name in os.listdir(os.path.join(ROOT, "models"))
                         if name.endswith(".v"))
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb", models, *sram_models,
                                  *netlists, testbench],
                                 capture_output=True, text=True)
    open(os.path.join(work, "compile.log"), "w").write(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        print("\n".join(l for l in compile_run.stderr.splitlines() if "sorry" not in l)[-3000:])
        give_up("iverilog stopped")
    try:
        simulation = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        give_up("vvp ran past 1800 s")
    open(os.path.join(work, "run.log"), "w").write(simulation.stdout + simulation.stderr)
    if simulation.returncode != 0 or "DONE" not in simulation.stdout:
        print(simulation.stdout[-2000:] + simulation.stderr[-2000:])
        give_up(f"vvp ended with status {simulation.returncode}")

    # Verdict
    outputs = {}
    flops = {}
    for line in simulation.stdout.splitlines():
        words = line.split()
        if words[:1] == ["OUT"] and len(words) == 3:
            outputs[int(words[1])] = words[2]
        elif words[:1] == ["FLOP"] and len(words) == 4:
            flops[(int(words[1]), int(words[2]))] = words[3]
    failures = 0
    print(f"netlist: {', '.join(netlists)}")
    print(f"chains: {chain_file}, {len(chains)} chains, {cycles} shift cycles at {PERIOD_NS} ns")
    for index, chain in enumerate(chains):
        sampled = outputs.get(index)
        if sampled is None or len(sampled) != cycles:
            give_up(f"no output sample for chain {index}")
        wrong_out = sum(1 for cycle, bit in enumerate(chain["expected_out"])
                        if bit is not None and sampled[cycle] != str(bit))
        wrong_flops = []
        for position, bit in enumerate(chain["expected_flops"]):
            value = flops.get((index, position))
            if value is None:
                give_up(f"no value read for {chain['flops'][position]}")
            if value != str(bit):
                wrong_flops.append(chain["flops"][position])
        passed = wrong_out == 0 and not wrong_flops
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} chain {chain['in']} to {chain['out']} ({chain['clock']}): "
              f"{chain['count']} flops, {wrong_out} of {cycles - chain['count']} output bits wrong, "
              f"{len(wrong_flops)} flops hold a wrong bit")
        for flop in wrong_flops[:5]:
            print(f"  wrong bit at {flop}")
    print(f"{'FAIL' if off_chains else 'PASS'} {len(scan_flops) - len(off_chains)} of {len(scan_flops)} scan flops "
          f"on a chain" + (f", off the chains: {', '.join(off_chains[:3])}" if off_chains else ""))
    print(f"FIGURE scan_chains_failed {failures} (limit 0, of {len(chains)} chains, {len(seen)} flops)")
    print(f"FIGURE scan_flops_off_chains {len(off_chains)} (limit 0)")
    sys.exit(1 if failures or off_chains else 0)


if __name__ == "__main__":
    main()
