import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

from xprop_sim import PHYSICAL_ONLY, kit_models, used_masters

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SHIFT_PERIOD_NS = 10.0
EXTRA_CYCLES = 100


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.DOTALL)
        if not modules:
            raise ValueError("no module found")
        self.ports = {}
        self.alias = {}
        if len(modules) > 1:
            raise ValueError(f"{len(modules)} modules, and the trace needs a flat netlist")
        self.top = net_name(modules[0][0])
        self.instances = self.parse(modules[0][2])
        self.sinks = {}
        self.driver = {}
        for index, (master, _, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                net = self.find(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (index, pin)
                else:
                    self.sinks.setdefault(net, []).append((index, pin))
        self.output_bits = {}
        for port, (direction, width) in self.ports.items():
            if direction == "output":
                for bit in self.bits(port, width):
                    self.output_bits.setdefault(self.find(bit), []).append(bit)

    def parse(self, body):
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.DOTALL)
            if declared:
                width = None if declared.group(2) is None else (int(declared.group(2)), int(declared.group(3)))
                for port in declared.group(4).split(","):
                    self.ports[net_name(port)] = (declared.group(1), width)
                continue
            if re.match(r"(wire|reg|supply0|supply1|tri)\b", statement):
                continue
            assigned = re.match(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.DOTALL)
            if assigned:
                self.union(net_name(assigned.group(1)), net_name(assigned.group(2)))
                continue
            found = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.DOTALL)
            if not found:
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found.group(3)):
                if net.strip():
                    pins[pin] = net_name(net)
            instances.append((net_name(found.group(1)), net_name(found.group(2)), pins))
        return instances

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second

    @staticmethod
    def bits(port, width):
        if width is None:
            return [port]
        low, high = sorted(width)
        return [f"{port}[{bit}]" for bit in range(low, high + 1)]

    def output(self, index, pin):
        net = self.instances[index][2].get(pin)
        return None if net is None else self.find(net)


def is_scan_flop(master):
    return re.match(r"SDF[HL]x", master) is not None


def passes(master):
    # buffers keep the value, inverters flip it, and a lockup latch passes it within the cycle
    if re.match(r"(BUF|HB)", master):
        return "A", "Y", 0
    if re.match(r"(INV|CKINV)", master):
        return "A", "Y", 1
    if re.match(r"(DLL|DHL)x", master):
        return "D", "Q", 0
    return None


# the input port that a net follows through buffers and inverters, with the parity on the way
def source_port(netlist, net):
    parity = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return net, parity
        master, _, pins = netlist.instances[driver[0]]
        path = passes(master)
        if path is None or driver[1] != path[1]:
            return None, parity
        net = netlist.find(pins.get(path[0], ""))
        parity ^= path[2]
    return None, parity


# the stitch gates each scan_out with the scan enable, which is 1 while shifting
def gated_by_scan_enable(netlist, index, pin):
    master, _, pins = netlist.instances[index]
    if not re.match(r"AND2x", master) or pin not in ("A", "B"):
        return False
    other = netlist.find(pins.get("B" if pin == "A" else "A", ""))
    return source_port(netlist, other) == ("scan_en", 0)


# the scan_out bit that a net reaches through buffers and inverters alone
def scan_out_behind(netlist, net):
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        ports = [bit for bit in netlist.output_bits.get(net, []) if bit.startswith("scan_out")]
        if ports:
            return ports[0]
        for index, pin in netlist.sinks.get(net, []):
            path = passes(netlist.instances[index][0])
            if path and pin == path[0]:
                queue.append(netlist.output(index, path[1]))
    return None


# a scan_out gate on the net that scan_en does not open, for the failure message
def closed_gate(netlist, net):
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for index, pin in netlist.sinks.get(net, []):
            master, name, _ = netlist.instances[index]
            path = passes(master)
            if path and pin == path[0]:
                queue.append(netlist.output(index, path[1]))
            elif re.match(r"AND2x", master):
                port = scan_out_behind(netlist, netlist.output(index, "Y"))
                if port:
                    return name, port
    return None


def next_stages(netlist, net, parity):
    stages = []
    seen = set()
    queue = [(net, parity)]
    while queue:
        net, parity = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for bit in netlist.output_bits.get(net, []):
            if bit.startswith("scan_out"):
                stages.append(("port", bit, parity))
        for index, pin in netlist.sinks.get(net, []):
            master = netlist.instances[index][0]
            if pin == "SI" and is_scan_flop(master):
                stages.append(("flop", index, parity))
                continue
            path = passes(master)
            if path and pin == path[0]:
                queue.append((netlist.output(index, path[1]), parity ^ path[2]))
            elif gated_by_scan_enable(netlist, index, pin):
                queue.append((netlist.output(index, "Y"), parity))
    return stages


def clock_root(netlist, index, cache):
    net = netlist.find(netlist.instances[index][2].get("CLK", ""))
    trail = []
    while net not in cache:
        trail.append(net)
        driver = netlist.driver.get(net)
        if driver is None:
            cache[net] = net
            break
        master, _, pins = netlist.instances[driver[0]]
        if master.startswith("ICG"):
            net = netlist.find(pins.get("CLK", ""))
        elif passes(master):
            net = netlist.find(pins.get(passes(master)[0], ""))
        else:
            cache[net] = f"{net} (driven by {master})"
            break
    for step in trail:
        cache[step] = cache[net]
    return cache[net]


def trace_chains(netlist):
    scan_in = netlist.ports.get("scan_in")
    if scan_in is None or scan_in[0] != "input":
        raise ValueError("no scan_in input port")
    chains = []
    in_chain = set()
    clocks = {}
    for bit in netlist.bits("scan_in", scan_in[1]):
        flops = []
        stages = next_stages(netlist, netlist.find(bit), 0)
        where = bit
        while True:
            if not stages:
                gate = closed_gate(netlist, netlist.find(bit) if not flops else netlist.output(flops[-1], "QN"))
                if gate:
                    raise ValueError(f"chain from {bit} ends at {gate[0]} to {gate[1]}, which scan_en does not open")
                raise ValueError(f"chain from {bit} breaks after {len(flops)} flops: "
                                 f"{where} reaches no scan input and no scan_out")
            if len(stages) > 1:
                targets = [str(target) if kind == "port" else netlist.instances[target][1]
                           for kind, target, _ in stages]
                raise ValueError(f"chain from {bit} forks after {where} to {', '.join(targets[:4])}")
            kind, target, parity = stages[0]
            if kind == "port":
                break
            if target in in_chain:
                raise ValueError(f"chain from {bit} reaches {netlist.instances[target][1]} a second time")
            in_chain.add(target)
            flops.append(target)
            where = netlist.instances[target][1]
            stages = next_stages(netlist, netlist.output(target, "QN"), parity ^ 1)
        roots = sorted({clock_root(netlist, index, clocks) for index in flops})
        chains.append({"scan_in": bit, "scan_out": target, "length": len(flops), "parity": parity,
                       "clocks": roots})
    ends = [chain["scan_out"] for chain in chains]
    if len(set(ends)) != len(ends):
        raise ValueError("two chains end at one scan_out")
    outside = [name for index, (master, name, _) in enumerate(netlist.instances)
               if is_scan_flop(master) and index not in in_chain]
    return chains, outside


def bench_text(netlist, cycles, pattern_file, clocks):
    width = len(netlist.bits("scan_in", netlist.ports["scan_in"][1]))
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];",
             "  logic shift_clock = 1'b0;"]
    connections = []
    for port, (direction, port_width) in netlist.ports.items():
        vector = "" if port_width is None else f"[{port_width[0]}:{port_width[1]}] "
        if direction == "output":
            lines.append(f"  wire {vector}{port};")
            connections.append(f".{port}({port})")
        elif port in clocks:
            connections.append(f".{port}(shift_clock)")
        else:
            value = {"test_mode": "'1", "scan_en": "'1", "rst_n": "'1", "presetn": "'1"}.get(port, "'0")
            lines.append(f"  logic {vector}{port} = {value};")
            connections.append(f".{port}({port})")
    lines += ["", f"  {netlist.top} dut ("]
    lines += [f"    {connection}," for connection in connections[:-1]] + [f"    {connections[-1]}", "  );", ""]
    half = SHIFT_PERIOD_NS / 2
    lines += [f"  always #{half} shift_clock = ~shift_clock;", "",
              "  // drive on the falling edge, look after the rising one",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      @(negedge shift_clock);",
              "      scan_in = pattern[cycle];",
              "      @(posedge shift_clock);",
              f"      #{half - 1};",
              "      $display(\"shift %0d %b\", cycle, scan_out);",
              "    end",
              "    $display(\"shift done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/ownchecks/scan")
    parser.add_argument("--macros", default="sim")
    parser.add_argument("--clocks", default="clk,pclk,tck")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    if not path.is_file():
        fail(f"{path} not found, nothing traced")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        netlist = Netlist(path)
        chains, outside = trace_chains(netlist)
    except ValueError as error:
        fail(str(error))
    for number, chain in enumerate(chains):
        print(f"scan shift: chain {number} {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops, "
              f"{'inverting' if chain['parity'] else 'not inverting'}, clock {', '.join(chain['clocks'])}")
    flops = sum(chain["length"] for chain in chains)
    if len(chains) != arguments.chains:
        fail(f"{len(chains)} chains traced, {arguments.chains} expected")
    if outside:
        fail(f"{len(outside)} scan flops are in no chain, for example {outside[0]}")
    empty = [chain["scan_in"] for chain in chains if chain["length"] == 0]
    if empty:
        fail(f"{empty[0]} reaches its scan_out through no flop")
    trace_seconds = time.time() - started

    # random pattern, long enough to flush the longest chain and look at 100 bits behind it
    longest = max(chain["length"] for chain in chains)
    cycles = longest + EXTRA_CYCLES
    width = len(chains)
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = work / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    bench = work / "scan_shift_tb.sv"
    clocks = [name for name in arguments.clocks.split(",") if name in netlist.ports]
    bench.write_text(bench_text(netlist, cycles, pattern_file.resolve(), clocks))

    masters = used_masters(path)
    flavors = {found.group(1) for master in masters
               for found in [re.search(r"_ASAP7_75t_(\w+)$", master)] if found}
    model_files, model_names = kit_models(work, flavors)
    macro_files = sorted(Path(arguments.macros).glob("*.sv"))
    for macro in macro_files:
        model_names.update(re.findall(r"^module\s+(\w+)", macro.read_text(), re.MULTILINE))
    stubs = [master for master in masters if master not in model_names and master.startswith(PHYSICAL_ONLY)]
    missing = [master for master in masters if master not in model_names and master not in stubs]
    if missing:
        fail(f"no simulation model for {', '.join(sorted(missing))}")
    stub_file = work / "physical_cells.v"
    stub_file.write_text("".join(f"module {name};\nendmodule\n" for name in stubs))

    binary = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(bench),
               *map(str, macro_files), *map(str, model_files), str(stub_file), str(path)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        fail(f"iverilog stopped: {errors[0] if errors else 'see ' + str(work / 'compile.log')}")
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    samples = {}
    for line in run.stdout.splitlines():
        found = re.match(r"shift (\d+) ([01xzXZ]+)$", line)
        if found:
            samples[int(found.group(1))] = found.group(2)[::-1]
    if run.returncode != 0 or "shift done" not in run.stdout or len(samples) != cycles:
        fail(f"the simulation did not finish, see {work / 'run.log'}")

    # after edge k the chain's end shows the bit driven L edges earlier, complemented on an odd parity
    outputs = netlist.bits("scan_out", netlist.ports["scan_out"][1])
    bad = 0
    for number, chain in enumerate(chains):
        column = outputs.index(chain["scan_out"])
        mismatches = []
        for cycle in range(chain["length"] - 1, cycles):
            expected = str(pattern[cycle + 1 - chain["length"]][number] ^ chain["parity"])
            seen = samples[cycle][column]
            if seen != expected:
                mismatches.append((cycle, expected, seen))
        if mismatches:
            bad += 1
            cycle, expected, seen = mismatches[0]
            print(f"scan shift: chain {number} to {chain['scan_out']}: {len(mismatches)} of "
                  f"{cycles - chain['length'] + 1} bits wrong, first in cycle {cycle} ({seen} for {expected})")
    seconds = time.time() - started
    lengths = [chain["length"] for chain in chains]
    figure = (f"{len(chains)} chains, {flops} flops, lengths {min(lengths)} to {max(lengths)}, "
              f"{cycles} shift cycles, {bad} of {len(chains)} chains wrong, trace {trace_seconds:.0f} s, {seconds:.0f} s in all")
    if bad:
        fail(figure)
    print(f"SCAN SHIFT PASS: {figure}")


if __name__ == "__main__":
    main()
