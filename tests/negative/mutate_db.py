import argparse
import re
import sys
from pathlib import Path

import odb


def stop(text):
    print(f"mutate: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def find_inst(block, name):
    inst = block.findInst(name)
    if inst is None:
        for other in block.getInsts():
            if plain(other.getName()) == name:
                return other
        stop(f"no instance {name}")
    return inst


def read_chain(path, index):
    flops = []
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        if header:
            current = int(header.group(1))
        elif current == index and line.startswith("  "):
            flops.append(line.strip())
    if not flops:
        stop(f"{path} lists no chain {index}")
    return flops


HOLD_NAME = re.compile(r"hold[0-9]+")


def leaf(name):
    """The last part of a hierarchical name; a divider escaped with a backslash belongs to the name."""
    return re.findall(r"(?:[^/\\]|\\.)+", name)[-1]


def signal_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]


def area(master):
    return master.getWidth() * master.getHeight()


# MUTATIONS
def narrow_core(db, block, args):
    core = block.getCoreArea()
    cut = int((core.xMax() - core.xMin()) * args.fraction)
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() - cut, core.yMax()))
    scale = block.getDbUnitsPerMicron()
    print(f"mutate: core x from {core.xMax() / scale:.3f} to {(core.xMax() - cut) / scale:.3f} um")


def move_pin(db, block, args):
    bterm = block.findBTerm(args.port)
    if bterm is None or not bterm.getBPins():
        stop(f"no pin on port {args.port}")
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
        status = bpin.getPlacementStatus()
        odb.dbBPin.destroy(bpin)
        moved = odb.dbBPin.create(bterm)
        for layer, x_min, y_min, x_max, y_max in boxes:
            # Mirror the pin about the die's vertical centre line, so a west pin lands on the east edge
            odb.dbBox.create(moved, layer, die.xMin() + die.xMax() - x_max, y_min, die.xMin() + die.xMax() - x_min,
                             y_max)
        moved.setPlacementStatus(status)
        print(f"mutate: {args.port} pin moved from x {boxes[0][1]} to x {die.xMin() + die.xMax() - boxes[0][3]}")


def turn_macro(db, block, args):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda i: i.getName())
    if not macros:
        stop("no macros")
    inst = macros[0]
    before = inst.getOrient()
    status = inst.getPlacementStatus()
    box = inst.getBBox()
    left, bottom = box.xMin(), box.yMin()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(args.orient)

    # Turned in place: the same outline, with the pin edge on the other side
    x, y = inst.getLocation()
    box = inst.getBBox()
    inst.setLocation(x + left - box.xMin(), y + bottom - box.yMin())
    inst.setPlacementStatus(status)
    print(f"mutate: {plain(inst.getName())} turned from {before} to {inst.getOrient()}")


def break_chain(db, block, args):
    flops = read_chain(args.chains, args.chain)
    if not 1 < args.position <= len(flops):
        stop(f"position {args.position} is outside chain {args.chain} of {len(flops)} flops")
    skipped = find_inst(block, flops[args.position - 2])
    target = find_inst(block, flops[args.position - 1])
    source = skipped.findITerm("SI").getNet()
    if source is None:
        stop(f"{flops[args.position - 2]}/SI is unconnected")
    scan_in = target.findITerm("SI")
    scan_in.disconnect()
    scan_in.connect(source)
    print(f"mutate: chain {args.chain} flop {args.position} ({flops[args.position - 1]}) SI now on "
          f"{source.getName()}, so flop {args.position - 1} ({flops[args.position - 2]}) is left out of the shift")


def slvt_share(db, block, args):
    cells = signal_cells(block)
    target = int(args.share * len(cells)) + 1
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    swapped = 0
    for inst in cells:
        if slvt >= target:
            break
        name = inst.getMaster().getName()
        if not name.endswith("_L"):
            continue
        twin = db.findMaster(name[:-2] + "_SL")
        if twin is None:
            continue
        inst.swapMaster(twin)
        slvt += 1
        swapped += 1
    if slvt < target:
        stop(f"only {slvt} of {len(cells)} cells could be SLVT")
    print(f"mutate: {swapped} cells swapped to SLVT, {slvt} of {len(cells)} ({100.0 * slvt / len(cells):.1f}%)")


def hold_buffers(db, block, args):
    buffer = db.findMaster(args.buffer)
    if buffer is None:
        stop(f"no master {args.buffer}")
    cells = signal_cells(block)
    cell_area = sum(area(inst.getMaster()) for inst in cells)
    hold_area = sum(area(inst.getMaster()) for inst in cells if HOLD_NAME.fullmatch(leaf(inst.getName())))
    flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
    if not flops:
        stop("no scan flops")

    # Each buffer goes in front of a flop's D pin, beside the flop, as hold repair would put it
    added = 0
    while hold_area < args.share * cell_area:
        flop = flops[added % len(flops)]
        data = flop.findITerm("D")
        net = data.getNet()
        if net is None:
            stop(f"{flop.getName()}/D is unconnected")
        # Named as hold repair names its cells
        name = f"hold{9000000 + added}"
        if block.findInst(name) is not None:
            stop(f"{name} is taken")
        inst = odb.dbInst.create(block, buffer, name)
        delayed = odb.dbNet.create(block, f"hold_negative_net_{added}")
        data.disconnect()
        data.connect(delayed)
        inst.findITerm("A").connect(net)
        inst.findITerm("Y").connect(delayed)
        x, y = flop.getLocation()
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        added += 1
        hold_area += area(buffer)
        cell_area += area(buffer)
    print(f"mutate: {added} {args.buffer} in front of D pins, hold buffers {100.0 * hold_area / cell_area:.1f}% "
          f"of cell area")


def rename_buffer(db, block, args):
    for inst in sorted(signal_cells(block), key=lambda i: i.getName()):
        if HOLD_NAME.fullmatch(leaf(inst.getName())):
            before = inst.getName()
            inst.rename(args.name)
            print(f"mutate: hold buffer {plain(before)} renamed {args.name}")
            return
    stop("no hold buffer")


def late_clock(db, block, args):
    buffer = db.findMaster(args.buffer)
    if buffer is None:
        stop(f"no master {args.buffer}")
    flop = find_inst(block, args.flop)
    clock = flop.findITerm("CLK")
    net = clock.getNet()
    if net is None:
        stop(f"{args.flop}/CLK is unconnected")
    x, y = flop.getLocation()
    clock.disconnect()
    for stage in range(args.stages):
        # Named as the tree builder names its buffers, since they stand in the clock tree
        inst = odb.dbInst.create(block, buffer, f"clkbuf_negative_{stage}")
        inst.findITerm("A").connect(net)
        net = odb.dbNet.create(block, f"late_clock_negative_net_{stage}")
        net.setSigType("CLOCK")
        inst.findITerm("Y").connect(net)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
    clock.connect(net)
    print(f"mutate: {args.stages} {args.buffer} in front of {args.flop}/CLK")


def drop_supply(db, block, args):
    for inst in sorted(signal_cells(block), key=lambda i: i.getName()):
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() == args.pin and iterm.getNet() is not None:
                iterm.disconnect()
                print(f"mutate: {plain(inst.getName())}/{args.pin} disconnected")
                return
    stop(f"no cell with a connected {args.pin} pin")


def swap_cell(db, block, args):
    master = db.findMaster(args.master)
    if master is None:
        stop(f"no master {args.master}")
    inst = find_inst(block, args.inst)
    before = inst.getMaster().getName()
    inst.swapMaster(master)
    if inst.getMaster().getName() != args.master:
        stop(f"{args.inst} kept {before}")
    print(f"mutate: {args.inst} {before} swapped for {args.master}")


def swap_tree(db, block, args):
    """Every buffer below the output of one cell, down to the next cells that are no buffers, takes the master."""
    master = db.findMaster(args.master)
    if master is None:
        stop(f"no master {args.master}")
    start = find_inst(block, args.inst)
    nets = [iterm.getNet() for iterm in start.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if len(nets) != 1:
        stop(f"{args.inst} drives {len(nets)} nets, not one")
    swapped = []
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not inst.getMaster().getName().startswith("BUF"):
                continue
            before = inst.getMaster().getName()
            inst.swapMaster(master)
            if inst.getMaster().getName() != args.master:
                stop(f"{plain(inst.getName())} kept {before}")
            swapped.append(plain(inst.getName()))
            output = inst.findITerm("Y").getNet()
            if output is not None:
                nets.append(output)
    if not swapped:
        stop(f"no buffer below {args.inst}")
    print(f"mutate: {len(swapped)} buffers below {args.inst} swapped for {args.master}, first {swapped[0]}")


MUTATIONS = {
    "narrow-core": narrow_core,
    "move-pin": move_pin,
    "turn-macro": turn_macro,
    "break-chain": break_chain,
    "slvt-share": slvt_share,
    "hold-buffers": hold_buffers,
    "rename-buffer": rename_buffer,
    "late-clock": late_clock,
    "drop-supply": drop_supply,
    "swap-cell": swap_cell,
    "swap-tree": swap_tree,
}


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a database with one scripted defect.")
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fraction", type=float, default=0.1)
    parser.add_argument("--port", default="clk_adc")
    parser.add_argument("--pin", default="VDD")
    parser.add_argument("--orient", default="R180")
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--share", type=float, default=0.4)
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--flop")
    parser.add_argument("--inst")
    parser.add_argument("--master")
    parser.add_argument("--name", default="spare_buffer_1")
    parser.add_argument("--stages", type=int, default=20)
    args = parser.parse_args()

    if not Path(args.db).is_file():
        stop(f"missing file {args.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        stop(f"no design in {args.db}")
    MUTATIONS[args.mutation](db, block, args)
    odb.write_db(db, args.out)
    print(f"mutate: wrote {args.out}")


main()
