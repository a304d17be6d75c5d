import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).absolute().parent.parent
library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

preamble = [1, 1, 1, 1, 0, 0, 0, 0, 1, 0, 1, 1, 0, 1, 0, 0]
pattern_bits = 256
buffer_cell = re.compile(r"^(BUF|HB|INV|CKINV)")
inverter_cell = re.compile(r"^(INV|CKINV)")
output_pins = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"scan_shift: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


# netlist parsing

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits += expand(part, widths)
        return bits
    name = net_name(expression)
    select = re.fullmatch(r"([\w$]+)\[(\d+):(\d+)\]", name)
    if select:
        high, low = int(select.group(2)), int(select.group(3))
        return [f"{select.group(1)}[{index}]" for index in range(high, low - 1, -1)]
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
    return [name]


def parse_netlist(path):
    text = re.sub(r"//.*", "", Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        module = {"ports": {}, "widths": {}, "instances": [], "assigns": []}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire"):
                declaration = re.fullmatch(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                for item in declaration.group(3).split(","):
                    item = net_name(item)
                    if declaration.group(1) is not None:
                        module["widths"][item] = (int(declaration.group(1)), int(declaration.group(2)))
                    if keyword != "wire":
                        module["ports"][item] = keyword
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module["assigns"].append((expand(left, module["widths"]), expand(right, module["widths"])))
            else:
                instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
                if not instance:
                    continue
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*)\)", instance.group(3)):
                    if pin.group(2).strip():
                        pins[pin.group(1)] = pin.group(2)
                module["instances"].append((instance.group(1), net_name(instance.group(2)), pins))
        modules[name] = module
    return modules


class Graph:
    def __init__(self, module, children):
        self.module = module
        self.alias = {}
        for left, right in module["assigns"]:
            for a, b in zip(left, right):
                self.union(a, b)
        self.driver = {}
        self.loads = {}
        self.instances = {}
        for master, name, pins in module["instances"]:
            bits = {}
            for pin, expression in pins.items():
                if master in children:
                    ports = children[master]["ports"]
                    high, low = children[master]["widths"].get(pin, (0, 0))
                    nets = expand(expression, module["widths"])
                    labels = [f"{pin}[{index}]" for index in range(high, low - 1, -1)] if pin in children[master]["widths"] else [pin]
                    is_output = ports.get(pin) == "output"
                else:
                    nets = [net_name(expression)]
                    labels = [pin]
                    is_output = pin in output_pins
                for label, net in zip(labels, nets):
                    net = self.find(net)
                    bits[label] = net
                    if is_output:
                        self.driver[net] = (name, label)
                    else:
                        self.loads.setdefault(net, []).append((name, label))
            self.instances[name] = (master, bits)
        high, low = module["widths"].get("scan_out", (-1, 0))
        self.scan_outputs = {self.find(f"scan_out[{index}]"): f"scan_out[{index}]" for index in range(low, high + 1)}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b


def trace_clock(graph, net, memo):
    net = graph.find(net)
    if net in memo:
        return memo[net]
    memo[net] = "?"
    source = "?"
    if graph.module["ports"].get(net) == "input" or graph.module["ports"].get(net.split("[")[0]) == "input":
        source = net
    elif net in graph.driver:
        name, pin = graph.driver[net]
        master, bits = graph.instances[name]
        if master.startswith("ICG"):
            source = trace_clock(graph, bits["CLK"], memo)
        elif buffer_cell.match(master):
            source = trace_clock(graph, bits["A"], memo)
    memo[net] = source
    return source


# scan_out targets behind buffers and inverters, with the inversions on the way
def targets(graph, net, lane_masters):
    found = []
    queue = [(graph.find(net), 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in graph.scan_outputs:
            found.append(("out", graph.scan_outputs[net], inversions))
        for name, pin in graph.loads.get(net, []):
            master, bits = graph.instances[name]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inversions))
            elif master in lane_masters and pin.startswith("scan_in["):
                found.append(("lane", (name, pin), inversions))
            elif buffer_cell.match(master) and pin == "A" and "Y" in bits:
                queue.append((bits["Y"], inversions + bool(inverter_cell.match(master))))
    return found


def trace_chains(graph, chains, lane_chains, lane_masters):
    clock_memo = {}
    results = []
    on_chain = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        clocks = set()
        problem = ""
        visited = set()
        while True:
            found = targets(graph, net, lane_masters)
            if len(found) != 1:
                problem = f"{'fork' if found else 'open'} after {length} flops"
                break
            kind, item, steps = found[0]
            inversions += steps
            if kind == "out":
                if item != f"scan_out[{chain}]":
                    problem = f"ends at {item}"
                break
            if item in visited:
                problem = "loop"
                break
            visited.add(item)
            if kind == "flop":
                master, bits = graph.instances[item]
                length += 1
                inversions += 1
                on_chain.add(item)
                clocks.add(trace_clock(graph, bits["CLK"], clock_memo))
                net = bits["QN"]
            else:
                name, pin = item
                master, bits = graph.instances[name]
                inner = lane_chains[int(pin[8:-1])]
                length += inner["length"]
                inversions += inner["inversions"]
                for clock in inner["clocks"]:
                    clocks.add(trace_clock(graph, bits.get(clock, clock), clock_memo))
                if inner["problem"]:
                    problem = f"{name}: {inner['problem']}"
                    break
                net = bits.get("scan_out" + pin[7:], "")
                if not net:
                    problem = f"{name} scan_out unconnected"
                    break
        results.append({"length": length, "inversions": inversions, "clocks": sorted(clocks), "problem": problem})
    return results, on_chain


# cell models

def library_chunks():
    modules = {}
    primitives = {}
    for path in sorted(library.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule", text, re.S):
            modules[match.group(1)] = match.group(0)
    return modules, primitives


def sequential_model(cell, base):
    if base.startswith("SDFH") or base.startswith("SDFL"):
        edge = "posedge" if base.startswith("SDFH") else "negedge"
        return (f"module {cell} (output reg QN, input D, input SE, input SI, input CLK);\n"
                f"  always @({edge} CLK) QN <= #0.01 ~(SE ? SI : D);\nendmodule\n")
    if re.match(r"DFF[HL]QN", base):
        edge = "posedge" if base[3] == "H" else "negedge"
        return (f"module {cell} (output reg QN, input D, input CLK);\n"
                f"  always @({edge} CLK) QN <= #0.01 ~D;\nendmodule\n")
    if re.match(r"DFF[HL]Q", base):
        edge = "posedge" if base[3] == "H" else "negedge"
        return (f"module {cell} (output reg Q, input D, input CLK);\n"
                f"  always @({edge} CLK) Q <= #0.01 D;\nendmodule\n")
    if base.startswith("DFFASRHQN"):
        return (f"module {cell} (output reg QN, input D, input RESETN, input SETN, input CLK);\n"
                "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                "    if (!RESETN) QN <= #0.01 1'b1;\n"
                "    else if (!SETN) QN <= #0.01 1'b0;\n"
                "    else QN <= #0.01 ~D;\nendmodule\n")
    if base.startswith("DHL") or base.startswith("DLL"):
        level = "CLK" if base.startswith("DHL") else "!CLK"
        return (f"module {cell} (output reg Q, input D, input CLK);\n"
                f"  always @* if ({level}) Q <= #0.01 D;\nendmodule\n")
    if base.startswith("ICG"):
        return (f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                "  reg enable;\n  always @* if (!CLK) enable = ENA | SE;\n"
                "  assign GCLK = CLK & enable;\nendmodule\n")
    return None


def write_cells(masters, path):
    modules, primitives = library_chunks()
    text = ["`timescale 1ns/1ps\n"] + [primitives[name] + "\n" for name in sorted(primitives)]
    missing = []
    for cell in sorted(masters):
        flavored = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", cell)
        if not flavored:
            missing.append(cell)
            continue
        base = flavored.group(1)
        if re.match(r"TAPCELL|FILLER|DECAP", base):
            text.append(f"module {cell};\nendmodule\n")
            continue
        model = sequential_model(cell, base)
        if model is None and base in modules:
            # rvt model under the flavour's name
            model = modules[base].replace(f"{base}_ASAP7_75t_R", cell, 1) + "\n"
        if model is None:
            missing.append(cell)
            continue
        text.append(model)
    Path(path).write_text("".join(text))
    return missing


# testbench

def design_of(level):
    path = root / ("design.json" if level == "fhc_top" else f"designs/{level}.json")
    design = json.loads(path.read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
    return clocks, resets


def write_bench(level, module, chains, cycles, path):
    clocks, resets = design_of(level)
    connections = []
    for port, direction in module["ports"].items():
        if port in clocks:
            value = "clock"
        elif port in resets:
            value = "1'b1"
        elif port in ("test_mode", "scan_en"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    Path(path).write_text(
        "`timescale 1ns/1ps\n"
        "module scan_shift_tb;\n"
        "  reg clock = 1'b0;\n"
        f"  reg [{chains - 1}:0] scan_in;\n"
        f"  wire [{chains - 1}:0] scan_out;\n"
        f"  reg [{chains - 1}:0] stimulus [0:{cycles}];\n"
        "  integer cycle;\n\n"
        "  // one 100 MHz test clock on every clock port\n"
        "  always #5 clock = ~clock;\n\n"
        f"  {level} dut (\n" + ",\n".join(connections) + "\n  );\n\n"
        "  initial begin\n"
        "    $readmemb(\"stimulus.mem\", stimulus);\n"
        "    scan_in = stimulus[0];\n"
        "    #1 $display(\"shift 0 %b\", scan_out);\n"
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin\n"
        "      @(posedge clock);\n"
        "      #2 $display(\"shift %0d %b\", cycle, scan_out);\n"
        "      scan_in = stimulus[cycle];\n"
        "    end\n"
        "    $finish;\n"
        "  end\n\n"
        "endmodule\n")


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("fhc_lane", "fhc_top"):
        print("usage: scan_shift.py fhc_lane|fhc_top [NETLIST] [LANE_NETLIST]")
        sys.exit(2)
    level = sys.argv[1]
    netlist = Path(sys.argv[2] if len(sys.argv) > 2 else root / f"build/{level}/routed.v").resolve()
    lane_netlist = Path(sys.argv[3] if len(sys.argv) > 3 else root / "build/fhc_lane/routed.v").resolve()
    build = root / "build/scan_shift" / level
    build.mkdir(parents=True, exist_ok=True)
    if not netlist.exists():
        fail(f"netlist {netlist} not found")

    modules = parse_netlist(netlist)
    if level not in modules:
        fail(f"module {level} not in {netlist}")
    sources = [netlist]
    models = []
    children = {}
    if level == "fhc_top":
        if not lane_netlist.exists():
            fail(f"partition netlist {lane_netlist} not found")
        lane_modules = parse_netlist(lane_netlist)
        children = {"fhc_lane": lane_modules["fhc_lane"]}
        modules.pop("fhc_lane", None)
        sources.append(lane_netlist)
        models = sorted((root / "tests/models").glob("fakeram_*.sv"))

    # structure: chains, clocks, scan flop count
    top = modules[level]
    chains = top["widths"]["scan_in"][0] + 1
    lane_chains = {}
    flops = sum(1 for master, _, _ in top["instances"] if master.startswith("SDFH"))
    off_chain = []
    if children:
        lane_graph = Graph(children["fhc_lane"], {})
        lane_count = children["fhc_lane"]["widths"]["scan_in"][0] + 1
        results, on_chain = trace_chains(lane_graph, lane_count, {}, set())
        lane_chains = dict(enumerate(results))
        lane_flops = [name for master, name, _ in children["fhc_lane"]["instances"] if master.startswith("SDFH")]
        off_chain += [f"fhc_lane/{name}" for name in lane_flops if name not in on_chain]
        instances = sum(1 for master, _, _ in top["instances"] if master == "fhc_lane")
        flops += instances * len(lane_flops)
    graph = Graph(top, children)
    structure, on_chain = trace_chains(graph, chains, lane_chains, set(children))
    off_chain += [name for master, name, _ in top["instances"] if master.startswith("SDFH") and name not in on_chain]

    # cell models for every master that is not a module here
    masters = set()
    for module in [top] + list(children.values()):
        masters |= {master for master, _, _ in module["instances"]}
    masters -= set(children) | {"fakeram_256x128", "fakeram_256x64"}
    missing = write_cells(masters, build / "cells.v")
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # stimulus: preamble, then pseudo-random bits, on every chain at once
    longest = max([result["length"] for result in structure] + [1])
    cycles = longest + len(preamble) + pattern_bits
    generator = random.Random(7)
    stimulus = [[bit] * chains for bit in preamble]
    while len(stimulus) <= cycles:
        stimulus.append([generator.getrandbits(1) for _ in range(chains)])
    (build / "stimulus.mem").write_text(
        "".join("".join(str(row[chain]) for chain in reversed(range(chains))) + "\n" for row in stimulus))
    write_bench(level, top, chains, cycles, build / "scan_shift_tb.v")

    compile_command = ["iverilog", "-g2012", "-o", str(build / "scan_shift.vvp"), "-s", "scan_shift_tb",
                       str(build / "cells.v"), str(build / "scan_shift_tb.v")] + [str(source) for source in sources + models]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        fail(f"iverilog failed, see {build / 'compile.log'}:\n{compiled.stderr[-2000:]}")
    simulated = subprocess.run(["vvp", "-n", str(build / "scan_shift.vvp")], cwd=build, capture_output=True, text=True)
    (build / "simulate.log").write_text(simulated.stdout + simulated.stderr)
    samples = {}
    for line in simulated.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "shift":
            samples[int(fields[1])] = fields[2][::-1]
    if len(samples) != cycles + 1:
        fail(f"simulation gave {len(samples)} of {cycles + 1} samples, see {build / 'simulate.log'}")

    # length from the first known bit, then every bit against the stimulus
    passed = 0
    failed = 0
    total = 0
    print(f"{'chain':>5}  {'clock':<24} {'length':>6} {'traced':>6}  result")
    for chain in range(chains):
        output = [samples[cycle][chain] for cycle in range(cycles + 1)]
        known = [cycle for cycle, bit in enumerate(output) if bit in "01"]
        result = structure[chain]
        length = known[0] if known else None
        problems = [result["problem"]] if result["problem"] else []
        if length is None:
            problems.insert(0, "no data at scan_out")
        else:
            total += length
            mismatches = [cycle for cycle in range(length, cycles + 1)
                          if output[cycle] != str(stimulus[cycle - length][chain] ^ (length & 1))]
            if mismatches:
                problems.insert(0, f"{len(mismatches)} bits differ, first after {mismatches[0]} shifts")
            if length != result["length"]:
                problems.append(f"traced {result['length']} flops")
        if len(result["clocks"]) > 1:
            problems.append("clocks mixed")
        problem = "; ".join(problems)
        clock = ",".join(result["clocks"]) or "-"
        print(f"{chain:>5}  {clock:<24} {length if length is not None else '-':>6} {result['length']:>6}  "
              f"{problem or 'pass'}")
        if problem:
            failed += 1
        else:
            passed += 1

    # every scan flop on a chain
    count_problem = ""
    if off_chain:
        count_problem = f"{len(off_chain)} scan flops off the chains, first {off_chain[0]}"
    elif total != flops:
        count_problem = f"chain lengths add to {total}, netlist has {flops}"
    print(f"scan flops {flops}, on chains {total}: {count_problem or 'pass'}")
    if count_problem:
        failed += 1
    else:
        passed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
