#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py   Shift simulation through every scan chain
# ----------------------------------------------------------------------------

# Usage, from the repository root:
#   scripts/scan_shift_sim.py NETLIST.v|DATABASE.odb [--chains FILE] [--work DIR]

import argparse
import collections
import glob
import os
import re
import subprocess
import sys

CHAINS        = 9
PATTERN_BITS  = 256
DESIGN_TOP    = "shikoku_idu"
BENCH_TOP     = "scan_shift_tb"
BENCH_FILE    = "tb/scan/scan_shift_tb.sv"
MACRO_MODELS  = "rtl/macros/*.sv"
LIBERTY_GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")]
THRESHOLDS    = ["LVT", "RVT", "SLVT"]

# Pass-through cells followed when tracing, and whether each inverts
BUFFER_PATTERN   = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_PATTERN = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP_PATTERN = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
CLOCK_GATE_PATTERN = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

failures = 0


def report(passed, item, text):
    global failures
    if not passed:
        failures += 1
    print("%-5s %-28s %s" % ("PASS" if passed else "FAIL", item, text), flush=True)


def finish():
    if failures:
        print("SCAN SHIFT FAIL %d item(s) failed" % failures)
        sys.exit(1)
    print("SCAN SHIFT PASS")
    sys.exit(0)


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[^\s\w]",
                   re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.ports     = {}                           # name -> direction
        self.instances = {}                           # name -> (master, {pin: net})
        self.aliases   = {}


def read_netlist(path, top):
    text = open(path).read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
    netlist = Netlist()
    position = 0
    inside = False

    def net_name(start):
        name = tokens[start]
        end = start + 1
        if end < len(tokens) and tokens[end] == "[":
            close = tokens.index("]", end)
            select = "".join(tokens[end:close + 1])
            name = name + (" " if name.startswith("\\") else "") + select
            end = close + 1
        return name.rstrip(), end

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            inside = tokens[position + 1] == top
            position = tokens.index(";", position) + 1
            continue
        if not inside:
            position += 1
            continue
        if token == "endmodule":
            break
        if token in ("input", "output", "inout"):
            end = tokens.index(";", position)
            width = None
            names = []
            index = position + 1
            while index < end:
                if tokens[index] == "[":
                    close = tokens.index("]", index)
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index = close + 1
                    continue
                if tokens[index] != ",":
                    names.append(tokens[index])
                index += 1
            for name in names:
                if width is None:
                    netlist.ports[name] = token
                else:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        netlist.ports["%s[%d]" % (name, bit)] = token
            position = end + 1
            continue
        if token in KEYWORDS:
            if token == "assign":
                left, after = net_name(position + 1)
                right, after = net_name(after + 1)
                netlist.aliases[left] = right
            position = tokens.index(";", position) + 1
            continue

        # Cell instance: MASTER NAME ( .PIN(NET), ... );
        master = token
        name = tokens[position + 1].lstrip("\\")
        index = position + 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ".":
                pin = tokens[index + 1]
                if tokens[index + 3] == ")":
                    index += 4
                    continue
                net, after = net_name(index + 3)
                pins[pin] = net
                index = after + 1
            else:
                index += 1
        netlist.instances[name] = (master, pins)
        position = tokens.index(";", index) + 1
    return netlist


# ============================================================================
# Cell models
# ============================================================================

def module_directions(path):
    """Port directions of every module in a Verilog model file."""
    directions = collections.defaultdict(dict)
    module = None
    for line in open(path):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            continue
        match = re.match(r"\s*(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
        if match and module:
            directions[module][match.group(2)] = match.group(1)
    return directions


def write_models(work, masters):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libraries = []
    for vt in THRESHOLDS:
        for group, date in LIBERTY_GROUPS:
            libraries.append("%s/asap7sc7p5t_%s_%s_SS_nldm_%s.lib.gz" % (lib_dir, group, vt, date))
        libraries.append("%s/asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib" % (lib_dir, vt))
    missing = [lib for lib in libraries if not os.path.exists(lib)]
    if missing:
        report(False, "cell_models", "missing Liberty %s" % missing[0])
        finish()

    # Liberty gives every cell but the clock gate a function
    liberty_models = os.path.join(work, "liberty_models.v")
    script = "".join("read_liberty -ignore_miss_func -ignore_miss_dir %s; " % lib for lib in libraries)
    script += "write_verilog -noattr %s" % liberty_models
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        report(False, "cell_models", "yosys read_liberty failed: %s" % result.stderr.strip()[-300:])
        finish()
    directions = module_directions(liberty_models)
    for path in glob.glob(MACRO_MODELS):
        directions.update(module_directions(path))

    # The gate's latch is open while the clock is low
    extra_models = os.path.join(work, "extra_models.v")
    with open(extra_models, "w") as out:
        for master in sorted(masters):
            if CLOCK_GATE_PATTERN.match(master):
                out.write("module %s (output GCLK, input ENA, input SE, input CLK);\n" % master)
                out.write("  reg enable_latch;\n")
                out.write("  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;\n")
                out.write("  assign GCLK = CLK & enable_latch;\n")
                out.write("endmodule\n\n")
                directions[master] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
    return liberty_models, extra_models, directions


# ============================================================================
# Chain tracing
# ============================================================================

def read_chain_file(path):
    chains = collections.defaultdict(list)
    with open(path) as lines:
        header = lines.readline().split()
        if header[:3] != ["chain", "order", "instance"]:
            raise ValueError("header is '%s', not 'chain order instance'" % " ".join(header))
        for number, line in enumerate(lines, start=2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                raise ValueError("line %d has %d fields" % (number, len(fields)))
            chain, order, name = int(fields[0]), int(fields[1]), fields[2]
            if order != len(chains[chain]):
                raise ValueError("line %d: chain %d order %d out of sequence" % (number, chain, order))
            chains[chain].append(name.replace("\\", ""))
    return chains


def trace_chains(netlist, directions):
    loads = collections.defaultdict(list)
    def canonical(net):
        seen = 0
        while net in netlist.aliases and seen < 64:
            net = netlist.aliases[net]
            seen += 1
        return net
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "input":
                loads[canonical(net)].append((name, pin))
    port_of = collections.defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "output":
            port_of[canonical(port)].append(port)

    # Scan inputs and scan outputs reached from a net through buffers and inverters
    def reach(net):
        found = []
        queue = [(canonical(net), 0)]
        visited = set()
        while queue:
            current, inversions = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in port_of.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for instance, pin in loads.get(current, []):
                master, pins = netlist.instances[instance]
                if SCAN_FLOP_PATTERN.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif pin == "A" and "Y" in pins and BUFFER_PATTERN.match(master):
                    queue.append((canonical(pins["Y"]), inversions))
                elif pin == "A" and "Y" in pins and INVERTER_PATTERN.match(master):
                    queue.append((canonical(pins["Y"]), inversions + 1))
        return found

    traced = {}
    for chain in range(CHAINS):
        scan_in = "scan_in[%d]" % chain
        if netlist.ports.get(scan_in) != "input":
            traced[chain] = (None, "no input port %s" % scan_in)
            continue
        flops = []
        inversions = 0
        net = scan_in
        error = None
        while True:
            found = reach(net)
            if len(found) != 1:
                where = "scan_in[%d]" % chain if not flops else flops[-1] + "/QN"
                names = ", ".join(entry[1] for entry in found[:3])
                error = "%s reaches %d scan inputs or outputs%s" % (where, len(found), (": " + names) if names else "")
                break
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    error = "chain ends at %s" % name
                break
            if name in flops or len(flops) > len(netlist.instances):
                error = "loop at %s" % name
                break
            flops.append(name)
            net = netlist.instances[name][1].get("QN")
            if net is None:
                error = "%s has no QN net" % name
                break
        traced[chain] = (None, error) if error else ((flops, inversions), None)
    return traced


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift simulation through every scan chain")
    parser.add_argument("design", help="netlist (.v) or placed or routed database (.odb)")
    parser.add_argument("--chains", default="build/shikoku_idu/scan_chains.txt")
    parser.add_argument("--work", default="build/shikoku_idu/scan_shift")
    parser.add_argument("--pattern-bits", type=int, default=PATTERN_BITS)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    # Inputs
    for item, path in (("input_design", options.design), ("input_chains", options.chains),
                       ("input_bench", BENCH_FILE)):
        if not os.path.isfile(path):
            report(False, item, "missing %s" % path)
    if not glob.glob(MACRO_MODELS):
        report(False, "input_macro_models", "no files match %s" % MACRO_MODELS)
    if failures:
        finish()

    netlist_path = options.design
    if options.design.endswith(".odb"):
        netlist_path = os.path.join(options.work, "scan_netlist.v")
        script = os.path.join(options.work, "write_netlist.tcl")
        with open(script, "w") as out:
            out.write("read_db {%s}\nwrite_verilog {%s}\n" % (options.design, netlist_path))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(netlist_path):
            report(False, "netlist", "write_verilog failed: %s" % result.stdout.strip()[-300:])
            finish()
        report(True, "netlist", "written from %s" % options.design)

    netlist = read_netlist(netlist_path, DESIGN_TOP)
    if not netlist.instances:
        report(False, "netlist", "no instances in module %s of %s" % (DESIGN_TOP, netlist_path))
        finish()

    # Models for every master that has connections
    masters = {master for master, _ in netlist.instances.values()}
    liberty_models, extra_models, directions = write_models(options.work, masters)
    stubs = []
    unmodelled = []
    for master in sorted(masters - set(directions)):
        connected = any(pins for name, (cell, pins) in netlist.instances.items() if cell == master)
        if connected:
            unmodelled.append(master)
        else:
            stubs.append(master)
    with open(extra_models, "a") as out:
        for master in stubs:
            out.write("module %s ();\nendmodule\n\n" % master)
    report(not unmodelled, "cell_models",
           "%d masters modelled, %d without pins stubbed%s" %
           (len(masters) - len(stubs) - len(unmodelled), len(stubs),
            (", no model for " + " ".join(unmodelled[:5])) if unmodelled else ""))

    # Chains against the chain file
    try:
        listed = read_chain_file(options.chains)
        report(True, "chains_file", "%d chains, %d flops" % (len(listed), sum(len(v) for v in listed.values())))
    except (ValueError, IndexError) as error:
        report(False, "chains_file", "%s: %s" % (options.chains, error))
        listed = {}
    traced = trace_chains(netlist, directions)
    parities = {}
    on_chains = set()
    for chain in range(CHAINS):
        expected = listed.get(chain, [])
        result, error = traced[chain]
        parities[chain] = len(expected) % 2
        if error:
            report(False, "chain_%d_trace" % chain, error)
            continue
        flops, inversions = result
        on_chains.update(flops)
        parities[chain] = (len(flops) + inversions) % 2
        if not expected:
            report(False, "chain_%d_trace" % chain, "chain %d is not in %s" % (chain, options.chains))
        elif flops != expected:
            differ = next((i for i, pair in enumerate(zip(flops, expected)) if pair[0] != pair[1]),
                          min(len(flops), len(expected)))
            report(False, "chain_%d_trace" % chain,
                   "%d flops traced, %d listed, first difference at order %d" % (len(flops), len(expected), differ))
        else:
            report(True, "chain_%d_trace" % chain,
                   "%d flops as listed, %d inverters, output parity %d" % (len(flops), inversions, parities[chain]))
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP_PATTERN.match(master)}
    off_chains = sorted(scan_flops - on_chains)
    report(not off_chains, "scan_flops_on_chains",
           "%d of %d scan flops on a traced chain%s" %
           (len(scan_flops & on_chains), len(scan_flops), (", for example " + off_chains[0]) if off_chains else ""))
    extra = sorted(set(listed) - set(range(CHAINS)))
    if extra:
        report(False, "chains_file", "chains %s are beyond scan_in[%d:0]" % (extra, CHAINS - 1))

    # Simulation
    lengths = {chain: len(listed.get(chain, [])) for chain in range(CHAINS)}
    if min(lengths.values()) < 1:
        report(False, "simulation", "a chain has no listed length")
        finish()
    timescale = os.path.join(options.work, "timescale.v")
    with open(timescale, "w") as out:
        out.write("`timescale 1ns/1ps\n")
    executable = os.path.join(options.work, "scan_shift.vvp")
    sources = [timescale, liberty_models, extra_models] + sorted(glob.glob(MACRO_MODELS)) + [netlist_path, BENCH_FILE]
    result = subprocess.run(["iverilog", "-g2012", "-o", executable, "-s", BENCH_TOP] + sources,
                            capture_output=True, text=True)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    with open(os.path.join(options.work, "compile.log"), "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0 or errors:
        report(False, "compile", "iverilog failed: %s" % (errors[0] if errors else result.stderr.strip()[-300:]))
        finish()
    report(True, "compile", "iverilog, %d instances" % len(netlist.instances))

    arguments = ["+pattern_bits=%d" % options.pattern_bits]
    for chain in range(CHAINS):
        arguments.append("+chain_length_%d=%d" % (chain, lengths[chain]))
        arguments.append("+chain_parity_%d=%d" % (chain, parities[chain]))
    try:
        result = subprocess.run(["vvp", "-n", executable] + arguments, capture_output=True, text=True,
                                timeout=options.timeout)
        output = result.stdout
    except subprocess.TimeoutExpired:
        report(False, "simulation", "vvp ran past %d s" % options.timeout)
        finish()
    with open(os.path.join(options.work, "simulation.log"), "w") as out:
        out.write(output + result.stderr)
    lines = output.splitlines()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    bench_pass = verdicts == ["BENCH PASS"]
    report(bench_pass, "simulation",
           "%d shift cycles at 10 ns, scan_en 1, %s" % (max(lengths.values()) + options.pattern_bits,
                                                        verdicts[-1] if verdicts else "no verdict in the log"))
    seen = set()
    for line in lines:
        match = re.match(r"CHAIN (\d+) length (\d+) parity (\d+) compared (\d+) mismatches (\d+) "
                         r"first_mismatch_cycle (-?\d+)", line)
        if not match:
            continue
        chain, length, parity, compared, mismatches, first = map(int, match.groups())
        seen.add(chain)
        passed = mismatches == 0 and compared == options.pattern_bits
        text = "%d bits out after %d shifts, parity %d" % (compared, length, parity)
        if not passed:
            text += ", %d mismatches, first after shift %d" % (mismatches, first)
        report(passed, "chain_%d_shift" % chain, text)
    for chain in sorted(set(range(CHAINS)) - seen):
        report(False, "chain_%d_shift" % chain, "no result in the simulation log")
    finish()


if __name__ == "__main__":
    main()
