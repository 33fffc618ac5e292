#!/usr/bin/env python3
import argparse
import glob
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIBERTY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
CELL_LIBERTY = [str(KIT_LIBERTY / f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*")
                for family in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ") for vt in ("LVT", "RVT", "SLVT")]
MACRO_LIBERTY = [str(KIT_LIBERTY / "fakeram*.lib")]
PATTERN_MARGIN = 64
SCAN_PORTS = ("scan_clk", "scan_mode", "scan_enable", "scan_in", "scan_out")


class CheckFailure(Exception):
    pass


def fail(message):
    raise CheckFailure(message)


def require_file(path, what):
    if not pathlib.Path(path).is_file():
        fail(f"missing {what}: {path}")


def run(command, log_path, timeout):
    if shutil.which(command[0]) is None:
        fail(f"{command[0]} not found")
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log_path.write_text(output)
        fail(f"{command[0]} timed out after {timeout:g} s (log {log_path})")
    log_path.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        fail(f"{command[0]} exit code {result.returncode} (log {log_path})\n{tail}")
    return result.stdout, time.monotonic() - start


# INPUTS
def write_netlist(odb, build, timeout):
    netlist = build / "scan_netlist.v"
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    netlist.unlink(missing_ok=True)
    _, seconds = run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)], build / "write_netlist.log",
                     timeout)
    require_file(netlist, "netlist from openroad")
    print(f"scan_shift: wrote {netlist} from {odb} in {seconds:.1f} s")
    return netlist


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 4 and fields[1].isdigit() and fields[3].isdigit():
            current = int(fields[1])
            if current in chains:
                fail(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"domain": fields[2], "length": int(fields[3]), "flops": []}
        elif line.startswith(" ") and len(fields) == 1 and current is not None:
            # The database escapes brackets and the hierarchy separator; the netlist names are the plain text
            chains[current]["flops"].append(fields[0].replace("\\", ""))
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index}: {len(chain['flops'])} flops listed, length {chain['length']} stated")
        if chain["length"] == 0:
            fail(f"chain {index} is empty")
    return chains


def read_netlist(path, top):
    text = pathlib.Path(path).read_text()
    match = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        fail(f"{path}: no module found")
    if top and match.group(1) != top:
        fail(f"{path}: top module is {match.group(1)}, not {top}")
    body = match.group(3)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;",
                                                 body, re.M):
        ports[name] = (direction, 1 if msb == "" else abs(int(msb) - int(lsb)) + 1)
    instances = {}
    masters = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    for master, name, pins in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body,
                                         re.S | re.M):
        if master in keywords:
            continue
        name = name[1:] if name.startswith("\\") else name
        instances[name] = master
        masters.setdefault(master, set()).update(re.findall(r"\.(\w+)\s*\(", pins))
    return match.group(1), ports, instances, masters


# CELL MODELS
# Liberty gives every logic cell and flop. The integrated clock gate is written here because read_liberty
# leaves such cells out, and cells without signal pins (taps, fill) get empty modules.
ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def write_models(build, cell_liberty, macro_liberty, masters, timeout):
    cells = sorted({path for pattern in cell_liberty for path in glob.glob(pattern)})
    macros = sorted({path for pattern in macro_liberty for path in glob.glob(pattern)})
    if not cells:
        fail(f"no cell Liberty matches {' '.join(cell_liberty)}")
    library = build / "cells_from_liberty.v"
    blackboxes = build / "macros_from_liberty.v"
    commands = [f"read_liberty -ignore_miss_func {path}" for path in cells]
    commands.append(f"write_verilog -noattr {library}")
    commands += [f"read_liberty -lib {path}" for path in macros]
    commands.append(f"write_verilog -noattr -blackboxes {blackboxes}")
    script = build / "cells_from_liberty.ys"
    script.write_text("\n".join(commands) + "\n")
    _, seconds = run(["yosys", "-q", "-s", str(script)], build / "cells_from_liberty.log", timeout)
    defined = set()
    for path in (library, blackboxes):
        defined |= set(re.findall(r"^module\s+(\S+?)\s*\(", path.read_text(), re.M))

    extra = []
    missing = []
    for master in sorted(masters):
        if master in defined:
            continue
        if master.startswith("ICG") and masters[master] <= {"CLK", "ENA", "SE", "GCLK"}:
            extra.append(ICG_MODEL.format(name=master))
        elif not masters[master]:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        fail(f"no model for cells {' '.join(missing)}")
    models = build / "cells_extra.v"
    models.write_text("".join(extra))
    print(f"scan_shift: {len(defined)} cell models from {len(cells)} Liberty files and {len(macros)} macro views "
          f"in {seconds:.1f} s, {len(extra)} written here")
    return [library, blackboxes, models]


# BENCH
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_bench(path, top, ports, chains, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  reg scan_clk = 1'b0;")
    lines.append("  reg scan_mode = 1'b0;")
    lines.append("  reg scan_enable = 1'b0;")
    lines.append(f"  reg [{ports['scan_in'][1] - 1}:0] scan_in = 0;")
    lines.append(f"  wire [{ports['scan_out'][1] - 1}:0] scan_out;")
    for index in sorted(chains):
        lines.append(f"  reg [0:{cycles - 1}] pattern_{index} = {cycles}'b{patterns[index]};")
        lines.append(f"  reg [0:{cycles - 1}] observed_{index};")
    lines.append("  integer cycle;")
    lines.append("")

    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in SCAN_PORTS:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'b0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # Both scan controls rise with the clock low, so every clock gate latch opens before the first edge
    lines.append("  initial begin")
    lines.append("    #1;")
    lines.append("    scan_mode = 1'b1;")
    lines.append("    scan_enable = 1'b1;")
    lines.append("    #9;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index in sorted(chains):
        lines.append(f"      scan_in[{index}] = pattern_{index}[cycle];")
    lines.append("      #5 scan_clk = 1'b1;")
    lines.append("      #4;")
    for index in sorted(chains):
        lines.append(f"      observed_{index}[cycle] = scan_out[{index}];")
    lines.append("      #1 scan_clk = 1'b0;")
    lines.append("    end")
    for index in sorted(chains):
        lines.append(f"    $display(\"scan_out {index} %b\", observed_{index});")
    for index in sorted(chains):
        flops = ", ".join(f"dut.{escaped(flop)}.QN" for flop in chains[index]["flops"])
        lines.append(f"    $display(\"chain {index} %b\", {{{flops}}});")
    lines.append("    #10;")
    lines.append("    scan_enable = 1'b0;")
    lines.append("    scan_mode = 1'b0;")
    lines.append("    #10;")
    lines.append("    $display(\"functional scan_out %b\", scan_out);")
    lines.append("    $display(\"scan_shift_tb done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def simulate(simulator, build, bench, netlist, models, timeout):
    sources = [str(bench), str(netlist)] + [str(path) for path in models]
    if simulator == "icarus":
        image = build / "scan_shift.vvp"
        _, compile_seconds = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + sources,
                                 build / "compile.log", timeout)
        output, run_seconds = run(["vvp", "-n", str(image)], build / "run.log", timeout)
    else:
        # Unoptimised C++ in small files builds in a third of the time, and the run is short either way
        objects = build / "verilator"
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                   "--output-split", "20000", "--output-split-cfuncs", "2000", "-CFLAGS", "-O0",
                   "--top-module", "scan_shift_tb", "-Mdir", str(objects), "-o", "scan_shift"] + sources
        _, compile_seconds = run(command, build / "compile.log", timeout)
        output, run_seconds = run([str(objects / "scan_shift")], build / "run.log", timeout)
    print(f"scan_shift: {simulator} compile {compile_seconds:.1f} s, run {run_seconds:.1f} s")
    if "scan_shift_tb done" not in output:
        fail(f"the bench did not finish (log {build / 'run.log'})")
    results = {}
    for kind, index, bits in re.findall(r"^(scan_out|chain) (\d+) ([01xzXZ]+)$", output, re.M):
        results[(kind, int(index))] = bits.lower()
    functional = re.search(r"^functional scan_out ([01xzXZ]+)$", output, re.M)
    results["functional"] = functional.group(1).lower() if functional else None
    return results


# ANALYSIS
# After rising edge c + 1, flop k of a chain holds pattern bit c + 1 - k, inverted k times, so scan_out sampled
# in cycle c carries pattern bit c + 1 - length, inverted when the length is odd.
def shift_matches(observed, pattern, delay):
    inversion = delay % 2
    return all(observed[cycle] == str(int(pattern[cycle + 1 - delay]) ^ inversion)
               for cycle in range(delay - 1, len(observed)))


def check_chain(index, chain, pattern, observed, snapshot):
    length = chain["length"]
    problems = []
    if observed is None or snapshot is None or len(observed) != len(pattern):
        return None, ["the bench printed no result"]
    measured = [delay for delay in range(1, len(pattern) - PATTERN_MARGIN + 1)
                if shift_matches(observed, pattern, delay)]
    if measured != [length]:
        unknown = sum(bit not in "01" for bit in observed[length - 1:])
        problems.append(f"scan_out does not return the pattern after {length} flops "
                        f"(delays that match: {measured or 'none'}, {unknown} unknown bits after {length})")
    cycles = len(pattern)
    for position, flop in enumerate(chain["flops"], 1):
        expected = str(int(pattern[cycles - position]) ^ (position % 2))
        if snapshot[position - 1] != expected:
            problems.append(f"flop {position} ({flop}) holds {snapshot[position - 1]}, expected {expected}")
            break
    return (measured[0] if len(measured) == 1 else None), problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=pathlib.Path, help="placed database with scan, written out by openroad")
    source.add_argument("--netlist", type=pathlib.Path, help="scan-stitched Verilog netlist")
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="chain order file of the scan insertion")
    parser.add_argument("--top", default="uwb_analyzer")
    parser.add_argument("--expect-chains", type=int, default=8, help="number of chains the design must have")
    parser.add_argument("--liberty", nargs="+", default=CELL_LIBERTY, help="cell Liberty files or patterns")
    parser.add_argument("--macro-liberty", nargs="*", default=MACRO_LIBERTY, help="macro Liberty, read as blackboxes")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "scan_shift", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for each tool run")
    args = parser.parse_args()

    start = time.monotonic()
    args.build.mkdir(parents=True, exist_ok=True)
    require_file(args.chains, "chain file")
    if args.odb:
        require_file(args.odb, "database")
        netlist = write_netlist(args.odb.resolve(), args.build.resolve(), args.timeout)
    else:
        require_file(args.netlist, "netlist")
        netlist = args.netlist

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(args.expect_chains)):
        fail(f"chains {sorted(chains)} listed, 0 to {args.expect_chains - 1} expected")
    top, ports, instances, masters = read_netlist(netlist, args.top)
    for name in SCAN_PORTS:
        if name not in ports:
            fail(f"{netlist}: no port {name}")
    if ports["scan_in"][1] < args.expect_chains or ports["scan_out"][1] < args.expect_chains:
        fail("scan_in or scan_out is narrower than the chain count")
    for index, chain in chains.items():
        for flop in chain["flops"]:
            if not instances.get(flop, "").startswith("SDFH"):
                fail(f"chain {index}: {flop} is {instances.get(flop, 'not in the netlist')}, not an SDFH scan flop")
    listed = sum(chain["length"] for chain in chains.values())
    scan_flops = sum(1 for master in instances.values() if master.startswith("SDF"))
    print(f"scan_shift: {netlist}: {len(instances)} instances, {scan_flops} scan flops, {listed} in the chain file")

    models = write_models(args.build, args.liberty, args.macro_liberty, masters, args.timeout)
    cycles = max(chain["length"] for chain in chains.values()) + PATTERN_MARGIN
    generator = random.Random(args.seed)
    patterns = {}
    for index, chain in chains.items():
        bits = [generator.choice("01") for _ in range(cycles)]
        # Each chain ends with its last QN at 1, so a missing scan_mode gate shows in functional mode
        bits[cycles - chain["length"]] = str(1 ^ (chain["length"] % 2))
        patterns[index] = "".join(bits)
    bench = args.build / "scan_shift_tb.v"
    write_bench(bench, top, ports, chains, patterns, cycles)
    results = simulate(args.simulator, args.build, bench, netlist, models, args.timeout)

    print(f"{'chain':>5} {'domain':>8} {'length':>7} {'measured':>8}  result")
    failed = 0
    for index in sorted(chains):
        chain = chains[index]
        measured, problems = check_chain(index, chain, patterns[index], results.get(("scan_out", index)),
                                         results.get(("chain", index)))
        verdict = "PASS" if not problems else "FAIL"
        failed += bool(problems)
        print(f"{index:>5} {chain['domain']:>8} {chain['length']:>7} {measured if measured else '-':>8}  {verdict}")
        for problem in problems:
            print(f"        {problem}")
    # With scan_mode low, the gates at the chain ends must hold every scan_out at 0
    functional = results["functional"]
    if functional is None or set(functional) != {"0"}:
        print(f"scan_shift: scan_out is {functional} with scan_mode low, all zeros expected")
        failed += 1
    if scan_flops != listed:
        print(f"scan_shift: {scan_flops - listed} scan flops of the netlist are in no chain")
        failed += 1
    seconds = time.monotonic() - start
    if failed:
        fail(f"{failed} failed checks over {len(chains)} chains, {cycles} shift cycles, {seconds:.0f} s")
    print(f"SCAN_SHIFT PASS: {len(chains)} chains, {listed} flops, {cycles} shift cycles, {seconds:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"SCAN_SHIFT FAIL: {failure}")
        sys.exit(1)
