import json
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).absolute().parent.parent
settle_cycles = 3000
framed_settle_cycles = 140000
lone_cycles = 1000
reset_cycles = 5


def fail(message):
    print(f"xprop: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def ports_of(path, top):
    text = re.sub(r"//.*", "", path.read_text())
    header = re.search(rf"\bmodule\s+{top}\b(.*?)\);", text, re.S)
    if not header:
        fail(f"module {top} not found in {path}")
    ports = []
    for match in re.finditer(r"\b(input|output)\s+logic\s*((?:\[[^\]]*\]\s*)*)(\w+)", header.group(1)):
        ports.append((match.group(1), match.group(2).strip(), match.group(3)))
    return ports


# control outputs, and data outputs with the signal that qualifies them
def checks_of(ports):
    outputs = {name: width for direction, width, name in ports if direction == "output"}
    checks = []
    for name, width in outputs.items():
        if re.search(r"(valid|ready|sop|eop)$", name) or name in ("lane_up", "mac_empty"):
            checks.append((name, ""))
        elif name == "lane_pos" and "lane_up" in outputs:
            checks.append((name, "lane_up"))
        elif name.startswith("ring") and name.endswith("_data") and name[:-5] + "_valid" in outputs:
            checks.append((name, name[:-5] + "_valid"))
    return checks


def clock_of(reset, clocks):
    name = "clk_" + reset[len("rst_"):-len("_n")]
    return name if name in clocks else max(clocks, key=clocks.get)


# lane inputs carry cpri framing from the reference model, so that the lanes reach sync
def lane_inputs(ports, clocks, resets, build):
    sys.path.insert(0, str(root / "model"))
    from fhc_model.cpri import LaneStream
    lone_ns = sum(lone_cycles * clocks["clk_core"] + reset_cycles * clocks[clock_of(reset, clocks)] for reset in resets)
    total_ns = reset_cycles * max(clocks.values()) + framed_settle_cycles * clocks["clk_core"] + lone_ns
    sources = {}
    for direction, width, name in ports:
        match = re.fullmatch(r"rx_data|lane(\d)_rxd", name)
        if direction == "input" and match:
            clock = f"clk_lane{match.group(1)}" if match.group(1) else "clk_lane"
            lane = int(match.group(1) or 0)
            words = int(total_ns / clocks[clock]) + 100
            stream = LaneStream(lane, start_bfn=100 * lane, start_hfn=14 + lane, start_x=255,
                                start_cycle=24 - 3 * lane, bit_offset=7 + 4 * lane)
            (build / f"{name}.mem").write_text("".join(f"{word:010x}\n" for word in stream.rx_words(words)))
            sources[name] = (clock, lane, words)
    return sources


def write_bench(top, ports, clocks, resets, checks, sources, path):
    lines = ["`timescale 1ns/1ps", "module xprop_tb;", "  import fhc_pkg::*;", ""]
    for direction, width, name in ports:
        initial = " = 1'b0" if name in clocks else (" = 1'b0" if name in resets else "")
        lines.append(f"  logic {width + ' ' if width else ''}{name}{initial};")
    lines += ["  logic checking = 1'b0;", "  integer cycles = 0;", ""]
    for name, qualifier in checks:
        lines.append(f"  integer unknown_{name} = 0;")
        lines.append(f"  integer seen_{name} = 0;")
        lines.append(f"  integer high_{name} = 0;")
        lines.append(f"  real first_{name} = -1.0;")
    lines += ["", f"  {top} dut (.*);", ""]

    # clocks, lane clocks a little apart in phase
    lines.append("  // clocks at their periods")
    for index, (name, period) in enumerate(clocks.items()):
        offset = 0.137 * index
        lines.append(f"  initial begin #{offset:.3f}; forever #{period / 2:.4f} {name} = ~{name}; end")
    lines.append("")

    # recorded lane streams, one word per lane cycle
    for name, (clock, lane, words) in sources.items():
        lines += [f"  logic [39:0] stream_{name} [0:{words - 1}];",
                  f"  integer word_{name} = 0;",
                  f'  initial $readmemh("{name}.mem", stream_{name});',
                  f"  always @(negedge {clock}) begin",
                  f"    {name} <= stream_{name}[word_{name}];",
                  f"    if (word_{name} < {words - 1}) word_{name} = word_{name} + 1;",
                  "  end"]
    lines.append("")

    # random known inputs, changed between core edges; ring flits all read requests, so that
    # no random write stops the lanes
    core = "clk_core"
    randomized = [(width, name) for direction, width, name in ports
                  if direction == "input" and name not in clocks and name not in resets
                  and name not in sources and name not in ("test_mode", "scan_en", "scan_in")]
    lines += ["  // random known inputs", f"  always @(negedge {core}) begin"]
    for width, name in randomized:
        if name.startswith("ring") and name.endswith("_data"):
            lines.append(f"    {name} <= {{2'b10, 14'($urandom)}};")
        else:
            lines.append(f"    {name} <= {{$urandom, $urandom, $urandom, $urandom, $urandom}};")
    lines += ["  end", ""]

    # checks at every core edge once the resets have been released
    lines += ["  // no unknown control output", f"  always @(negedge {core}) if (checking) begin", "    cycles = cycles + 1;"]
    for name, qualifier in checks:
        condition = f"{qualifier} === 1'b1" if qualifier else "1'b1"
        lines += [f"    if ({condition}) seen_{name} = seen_{name} + 1;",
                  f"    if ({condition} && (|{name}) === 1'b1) high_{name} = high_{name} + 1;",
                  f"    if ({condition} && (^{name}) === 1'bx) begin",
                  f"      if (unknown_{name} == 0) first_{name} = $realtime;",
                  f"      unknown_{name} = unknown_{name} + 1;",
                  "    end"]
    lines += ["  end", ""]

    # resets: all together, then each alone with the others running
    slowest = max(clocks.values())
    lines += ["  initial begin",
              "    test_mode = 1'b0;", "    scan_en = 1'b0;", "    scan_in = '0;"]
    lines += [f"    {name} = 1'b0;" for name in resets]
    lines += [f"    #{reset_cycles * slowest + 0.31:.3f};"]
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += ["    checking = 1'b1;", '    $display("XPROP phase all_resets released at %0t", $realtime);',
              f"    repeat ({framed_settle_cycles if sources else settle_cycles}) @(posedge {core});"]
    for name in resets:
        clock = clock_of(name, clocks)
        lines += [f"    #0.21 {name} = 1'b0;",
                  f"    repeat ({reset_cycles}) @(posedge {clock});",
                  f"    #0.21 {name} = 1'b1;",
                  f'    $display("XPROP phase {name} released at %0t", $realtime);',
                  f"    repeat ({lone_cycles}) @(posedge {core});"]
    for name, qualifier in checks:
        lines.append(f'    $display("XPROP check {name} {qualifier or "-"} %0d %0d %0d %0.3f", '
                     f"seen_{name}, high_{name}, unknown_{name}, first_{name});")
    lines += ['    $display("XPROP cycles %0d", cycles);', "    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("fhc_lane", "fhc_top"):
        print("usage: xprop.py fhc_lane|fhc_top [SOURCE_ROOT]")
        sys.exit(2)
    level = sys.argv[1]
    source_root = Path(sys.argv[2]).absolute() if len(sys.argv) > 2 else root
    design_path = root / ("design.json" if level == "fhc_top" else f"designs/{level}.json")
    design = json.loads(design_path.read_text())
    build = root / "build/xprop" / level
    build.mkdir(parents=True, exist_ok=True)

    files = [source_root / name for name in design["files"]]
    models = sorted((root / "tests/models").glob("*.sv"))
    top_file = next((path for path in files if path.stem == design["top"]), None)
    if top_file is None:
        fail(f"no file for {design['top']}")
    ports = ports_of(top_file, design["top"])
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
    checks = checks_of(ports)
    sources = lane_inputs(ports, clocks, resets, build)
    write_bench(design["top"], ports, clocks, resets, checks, sources, build / "xprop_tb.sv")

    # assertions are left out: Icarus has no $past, and the benches check the assertions
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", str(build / "xprop.vvp"), "-s", "xprop_tb"]
    command += [str(path) for path in files + models] + [str(build / "xprop_tb.sv")]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        fail(f"iverilog could not build {level}, see {build / 'compile.log'}")
    simulated = subprocess.run(["vvp", "-n", str(build / "xprop.vvp")], cwd=build, capture_output=True, text=True)
    (build / "simulate.log").write_text(simulated.stdout + simulated.stderr)

    phases = [line.split()[2] for line in simulated.stdout.splitlines() if line.startswith("XPROP phase")]
    results = [line.split()[2:] for line in simulated.stdout.splitlines() if line.startswith("XPROP check")]
    cycles = [line.split()[2] for line in simulated.stdout.splitlines() if line.startswith("XPROP cycles")]
    if len(results) != len(checks) or not cycles:
        fail(f"simulation ended early, see {build / 'simulate.log'}")
    print(f"{level}: {cycles[0]} core cycles checked, resets released: {', '.join(phases)}")
    print(f"{'output':<16} {'while':<16} {'cycles':>7} {'nonzero':>7} {'unknown':>7}  result")
    passed = 0
    failed = 0
    for name, qualifier, seen, high, unknown, first in results:
        if int(unknown):
            result = f"fail, first x at {float(first):.3f} ns"
            failed += 1
        else:
            result = "pass"
            passed += 1
        print(f"{name:<16} {qualifier:<16} {seen:>7} {high:>7} {unknown:>7}  {result}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
