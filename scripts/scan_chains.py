"""Scan chains traced on a database from each scan_in port to its scan_out port."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

import odb

BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
LATCH = re.compile(r"(DHL|DLL)")
SCAN_FLOP = re.compile(r"SDF")

# Clock roots of the shift-mode trees, by instance name
ROOTS = [("u_clock_reset/u_divider/", "clk_cfg"), ("u_clock_reset/u_adc_root/", "clk_adc"),
         ("u_clock_reset/u_host_root/", "clk_host")]


class Broken(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def next_stage(net, start):
    """The one scan input that a net reaches through buffers and inverters, with the cells passed and their
    inversions: (kind, iterm, buffers, inversions). Functional loads are passed by."""
    found = []
    waiting = [(net, 0, 0)]
    seen = {net.getId()}
    while waiting:
        current, buffers, inversions = waiting.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", iterm, buffers, inversions))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", iterm, buffers, inversions))
            elif plain(inst.getName()).startswith("scan_out_gate_"):
                found.append(("out", iterm, buffers, inversions))
            elif BUFFER.match(master) or INVERTER.match(master):
                after = output_net(inst)
                if after is not None and after.getId() not in seen:
                    seen.add(after.getId())
                    waiting.append((after, buffers + 1, inversions + bool(INVERTER.match(master))))
    if len(found) != 1:
        names = [f"{plain(item[1].getInst().getName())}/{item[1].getMTerm().getName()}" for item in found]
        raise Broken(f"after {start} the chain reaches {len(found)} scan inputs {names[:4]}")
    return found[0]


DOMAINS = {}


def clock_domain(iterm, limit=64):
    """The clock root that a clock pin hangs on, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    path = []
    for _ in range(limit):
        if net is None:
            break
        if net.getId() in DOMAINS:
            domain = DOMAINS[net.getId()]
            break
        path.append(net.getId())
        driver = driver_of(net)
        if driver is None:
            domain = None
            break
        name = plain(driver.getInst().getName())
        domain = next((clock for prefix, clock in ROOTS if name.startswith(prefix)), None)
        if domain is not None:
            break
        master = driver.getInst().getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if BUFFER.match(master) or INVERTER.match(master) else None
        if pin is None:
            domain = None
            break
        net = driver.getInst().findITerm(pin).getNet()
    else:
        domain = None
    for key in path:
        DOMAINS[key] = domain
    return domain


def pin_place(bterm, block):
    """Edge, layer and position of a port's pin in um."""
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            edges = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
            edge = min(edges, key=edges.get)
            return f"{edge:5s} {box.getTechLayer().getName():3s} x {x / scale:8.3f} y {y / scale:8.3f}"
    return "no pin"


def trace(block, index):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
        raise Broken(f"chain {index}: scan_in[{index}] or scan_out[{index}] is missing or unconnected")
    stages = []
    net = scan_in.getNet()
    start = f"scan_in[{index}]"
    buffers = 0
    inversions = 0
    while True:
        try:
            kind, iterm, passed, inverted = next_stage(net, start)
        except Broken as reason:
            raise Broken(f"chain {index}: {reason}")
        buffers += passed
        inversions += inverted
        inst = iterm.getInst()
        name = plain(inst.getName())
        if kind == "out":
            # The scan_out port may have a buffer of its own after the gate
            gate_out = output_net(inst)
            while gate_out is not None and gate_out.getId() != scan_out.getNet().getId():
                loads = [load for load in gate_out.getITerms() if load.isInputSignal()]
                if len(loads) != 1 or not BUFFER.match(loads[0].getInst().getMaster().getName()):
                    break
                gate_out = output_net(loads[0].getInst())
                buffers += 1
            if gate_out is None or gate_out.getId() != scan_out.getNet().getId():
                raise Broken(f"chain {index}: {name} does not drive scan_out[{index}]")
            return stages, buffers, inversions
        if any(stage[1] == name for stage in stages):
            raise Broken(f"chain {index}: {name} is reached twice")
        if kind == "flop":
            domain = clock_domain(inst.findITerm("CLK"))
            net = inst.findITerm("QN").getNet()
            inversions += 1
        else:
            domain = clock_domain(inst.findITerm("CLK"))
            net = inst.findITerm("Q").getNet()
        if domain is None:
            raise Broken(f"chain {index}: no clock root found for {name}")
        if net is None:
            raise Broken(f"chain {index}: {name} has no output net")
        stages.append((kind, name, domain))
        start = name


def read_record(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = []
        elif line.startswith("  ") and current is not None:
            chains[current].append(line.strip())
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--record", help="the flow's record of the chains, which must agree")
    args = parser.parse_args()

    if not Path(args.db).is_file():
        print(f"scan: FAIL {args.db} does not exist")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    digest = hashlib.sha256(Path(args.db).read_bytes()).hexdigest()

    chains = {}
    try:
        for index in range(args.chains):
            chains[index] = trace(block, index)
    except Broken as reason:
        print(f"scan: FAIL {reason}")
        return 1
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    chained = sum(1 for stages, _, _ in chains.values() for stage in stages if stage[0] == "flop")
    if chained != len(flops):
        print(f"scan: FAIL the chains hold {chained} of {len(flops)} scan flip-flops")
        return 1
    if args.record:
        record = read_record(args.record)
        for index, (stages, _, _) in chains.items():
            order = [stage[1] for stage in stages if stage[0] == "flop"]
            if record.get(index) != order:
                print(f"scan: FAIL chain {index} differs from the flow's record {Path(args.record).name}")
                return 1

    lines = [f"# Scan chains of {block.getName()}, traced on {Path(args.db).name} (sha256 {digest})",
             "# by scripts/scan_chains.py from each scan_in port through buffers and inverters to scan_out.",
             "# Shift mode: scan_mode = 1, scan_enable = 1, scan_clk at 10 ns through the root clock muxes.",
             "# Each scan flip-flop (SDFH) takes SI and drives QN, so every flop inverts the data it passes on.",
             "# scan_out[N] is scan_mode AND the last stage, so it stays low in functional mode.",
             "",
             "ports"]
    for name in ["scan_clk", "scan_mode", "scan_enable"] + [f"scan_in[{i}]" for i in range(args.chains)] \
            + [f"scan_out[{i}]" for i in range(args.chains)]:
        bterm = block.findBTerm(name)
        if bterm is None:
            print(f"scan: FAIL no port {name}")
            return 1
        lines.append(f"  {name:14s} {bterm.getIoType().lower():6s} {pin_place(bterm, block)}")
    lines.append("")
    lines.append("chains: index, clock tree, flops, lockup latches, buffers and inverters on the path, inversions "
                 "from scan_in to scan_out")
    for index, (stages, buffers, inversions) in chains.items():
        domains = sorted({stage[2] for stage in stages})
        latches = sum(1 for stage in stages if stage[0] == "latch")
        flop_count = sum(1 for stage in stages if stage[0] == "flop")
        lines.append(f"  chain {index} {'+'.join(domains):8s} flops {flop_count:5d} lockup_latches {latches} "
                     f"path_buffers {buffers:4d} inversions {inversions:5d} scan_in[{index}] to scan_out[{index}]")
    for index, (stages, _, _) in chains.items():
        lines += ["", f"chain {index}"]
        for position, (kind, name, domain) in enumerate(stages, 1):
            lines.append(f"  {position:5d} {kind:5s} {domain:8s} {name}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"scan: PASS {len(chains)} chains, {chained} scan flip-flops, "
          f"{sum(1 for stages, _, _ in chains.values() for stage in stages if stage[0] == 'latch')} lockup latches")
    return 0


sys.exit(main())
