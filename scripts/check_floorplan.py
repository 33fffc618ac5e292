import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

import odb

# TARGETS
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
CHAIN_DOMAINS = {0: "clk_adc", 1: "clk_adc", 2: "clk_adc", 3: "clk_adc", 4: "clk_adc", 5: "clk_adc",
                 6: "clk_cfg", 7: "clk_host"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_PIN_LAYER = "M9"
MACRO_ORIENTATIONS = {"R0", "MY"}
CHANNEL_MAX = 20.0

failures = []


def result(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def stop(text):
    print("FAIL " + text)
    sys.exit(1)


def load(path):
    if not Path(path).is_file():
        stop(f"missing file {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"no design in {path}")
    return db, db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def union_area(boxes):
    """Area of a union of rectangles by coordinate compression."""
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, core):
    clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def read_settings(path):
    if not Path(path).is_file():
        stop(f"missing file {path}")
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*[:?]?=\s*(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            stop(f"{path} sets no {key}")
    return settings


def scan_area(master, db, scale):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
    if match:
        scan = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if scan is None:
            stop(f"no scan flop for {master.getName()}")
        master = scan
    return master.getWidth() * master.getHeight() / scale**2


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


SOURCES = {}


def source_net(net, limit=64):
    """The net above any buffers that the flow put on this one."""
    key = net.getId()
    if key not in SOURCES:
        SOURCES[key] = trace_source(net, limit)
    return SOURCES[key]


def trace_source(net, limit):
    for _ in range(limit):
        driver = driver_of(net)
        if driver is None:
            return net
        master = driver.getInst().getMaster().getName()
        if not re.match(r"(BUF|HB)", master):
            return net
        input_term = driver.getInst().findITerm("A")
        if input_term is None or input_term.getNet() is None:
            return net
        net = input_term.getNet()
    return net


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        return None
    return bterm.getNet()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth-odb", required=True)
    parser.add_argument("--placed-odb", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    if not Path(args.floorplan).is_file():
        stop(f"missing file {args.floorplan}")
    plan = json.loads(Path(args.floorplan).read_text())
    for key in ("halo_um", "pin_sides"):
        if key not in plan:
            stop(f"{args.floorplan} has no {key}")
    halo = float(plan["halo_um"])

    synth_db, synth = load(args.synth_odb)
    placed_db, block = load(args.placed_odb)
    scale = block.getDbUnitsPerMicron()

    # STARTING UTILIZATION
    cell_area = sum(scan_area(inst.getMaster(), synth_db, synth.getDbUnitsPerMicron())
                    for inst in synth.getInsts() if not inst.getMaster().isBlock())
    core_rect = block.getCoreArea()
    core = tuple(v / scale for v in (core_rect.xMin(), core_rect.yMin(), core_rect.xMax(), core_rect.yMax()))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 16:
        result(False, f"macros: {len(macros)} found, 16 planned")
    boxes = []
    macro_boxes = []
    for inst in macros:
        box = inst.getBBox()
        rect = tuple(v / scale for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        macro_boxes.append((inst, rect))
        keep = clip((rect[0] - halo, rect[1] - halo, rect[2] + halo, rect[3] + halo), core)
        if keep:
            boxes.append(keep)
    soft = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        rect = clip(tuple(v / scale for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())), core)
        if rect:
            boxes.append(rect)
            if blockage.isSoft():
                soft.append(rect)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placeable = core_area - union_area(boxes)
    utilization = cell_area / placeable
    result(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"starting utilization {utilization:.4f} ({cell_area:.1f} um2 of cells, scan flops counted, over "
           f"{placeable:.1f} um2 placeable), target {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / scale**2
                      for inst in block.getInsts()
                      if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL"))
    print(f"NOTE placed cell area {placed_area:.1f} um2, {placed_area / placeable:.4f} of the placeable area")

    # KEEP-OUTS
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append(tuple(v / scale for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for inst, rect in macro_boxes:
        name = plain(inst.getName())
        grown = (rect[0] - halo + 0.001, rect[1] - halo + 0.001, rect[2] + halo - 0.001, rect[3] + halo - 0.001)
        crossing = [r for r in rows if r[0] < grown[2] and r[2] > grown[0] and r[1] < grown[3] and r[3] > grown[1]]
        result(not crossing, f"halo {halo} um of rows cut around {name}")
        orient = inst.getOrient()
        pin_x = rect[0] if orient == "R0" else rect[2]
        band = [b for b in soft if min(abs(b[0] - pin_x), abs(b[2] - pin_x)) <= halo + 0.01
                and b[1] <= rect[1] + 0.01 and b[3] >= rect[3] - 0.01]
        result(bool(band), f"soft keep-out on the pin edge of {name}")

    # MACRO ORIENTATION AND CHANNELS
    for inst, rect in macro_boxes:
        name = plain(inst.getName())
        orient = inst.getOrient()
        result(orient in MACRO_ORIENTATIONS, f"{name} orientation {orient}")
        flush = abs(rect[1] - core[1]) < 0.001 or abs(rect[3] - core[3]) < 0.001
        result(flush, f"{name} flush with the north or south core edge")
        result(inst.isFixed(), f"{name} fixed")
        # pins of R0 face west; the partner across the channel must face east (MY) with nothing between
        facing = "MY" if orient == "R0" else "R0"
        partners = []
        for other, other_rect in macro_boxes:
            if other is inst or other.getOrient() != facing or abs(other_rect[1] - rect[1]) > 0.001:
                continue
            gap = rect[0] - other_rect[2] if orient == "R0" else other_rect[0] - rect[2]
            if 0 < gap <= CHANNEL_MAX:
                partners.append((gap, plain(other.getName())))
        result(len(partners) == 1,
               f"{name} pin edge faces {partners[0][1] if partners else 'no macro'} across a channel"
               + (f" of {partners[0][0]:.2f} um" if partners else ""))

    # PINS
    die = block.getDieArea()
    sides = {"left": lambda b: b.xMin() == die.xMin(), "right": lambda b: b.xMax() == die.xMax(),
             "bottom": lambda b: b.yMin() == die.yMin(), "top": lambda b: b.yMax() == die.yMax()}
    tech = placed_db.getTech()
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            result(False, f"port {name} has no pin")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
            result(layers == {SUPPLY_PIN_LAYER}, f"supply port {name} on {sorted(layers)}")
            continue
        wanted = [side for side, patterns in plan["pin_sides"].items()
                  if any(fnmatch.fnmatchcase(name, p.replace("[", "[[]")) for p in patterns)]
        if len(wanted) != 1:
            result(False, f"port {name} is in {len(wanted)} side lists")
            continue
        boxes_of = [box for pin in pins for box in pin.getBoxes()]
        on_side = all(sides[wanted[0]](box) for box in boxes_of)
        layers = {box.getTechLayer().getName() for box in boxes_of}
        placed = all(pin.getPlacementStatus() in ("PLACED", "FIRM", "FIXED", "LOCKED", "COVER") for pin in pins)
        result(on_side and placed and layers <= set(SIGNAL_LAYERS),
               f"port {name} on the {wanted[0]} edge on {sorted(layers)}")

    # ROUTING LAYERS
    order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    result(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and order.index(low) <= order.index(high),
           f"signal routing layers {low} to {high} within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    misplaced = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None and shape.getTechLayer().getName() in SUPPLY_LAYERS:
                    misplaced.append(net.getName())
    result(not misplaced, f"no signal shapes on {SUPPLY_LAYERS}" + (f": {misplaced[:5]}" if misplaced else ""))
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.getTechLayer() is not None:
                        supply_layers.add(shape.getTechLayer().getName())
    result(set(SUPPLY_LAYERS) <= supply_layers, f"supply straps on {sorted(supply_layers & set(order))}")

    # SCAN CHAINS
    if not Path(args.chains).is_file():
        stop(f"missing file {args.chains}")
    chains = {}
    current = None
    for number, line in enumerate(Path(args.chains).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        member = re.fullmatch(r"  (\S+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"domain": header.group(2), "length": int(header.group(3)), "flops": []}
        elif member and current is not None:
            chains[current]["flops"].append(member.group(1))
        else:
            stop(f"{args.chains} line {number} not understood: {line!r}")
    result(sorted(chains) == sorted(CHAIN_DOMAINS), f"scan chains {sorted(chains)}")
    scan_flops = {plain(inst.getName()): inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if re.match(r"DFF", inst.getMaster().getName())]
    result(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} left)")
    listed = [name for chain in chains.values() for name in chain["flops"]]
    result(sorted(listed) == sorted(scan_flops), f"chains hold {len(listed)} of {len(scan_flops)} scan flops once each")
    enable = port_net(block, "scan_enable")
    mode = port_net(block, "scan_mode")
    for index, chain in sorted(chains.items()):
        flops = chain["flops"]
        result(chain["domain"] == CHAIN_DOMAINS.get(index) and chain["length"] == len(flops) and flops,
               f"chain {index} on {chain['domain']} with {len(flops)} flops")
        if not flops or any(name not in scan_flops for name in flops):
            result(False, f"chain {index} names flops that are not in the database")
            continue
        result("stage1_q" not in flops[-1], f"chain {index} ends on {flops[-1]}, no first stage")
        previous = port_net(block, f"scan_in[{index}]")
        broken = []
        for name in flops:
            inst = scan_flops[name]
            si = inst.findITerm("SI").getNet()
            se = inst.findITerm("SE").getNet()
            if si is None or previous is None or source_net(si) != source_net(previous):
                broken.append(f"{name}/SI")
            if se is None or enable is None or source_net(se) != source_net(enable):
                broken.append(f"{name}/SE")
            previous = inst.findITerm("QN").getNet()
        out = port_net(block, f"scan_out[{index}]")
        gate = driver_of(source_net(out)) if out is not None else None
        gated = False
        if gate is not None and gate.getInst().getMaster().getName().startswith("AND2"):
            inputs = {source_net(t.getNet()) for t in gate.getInst().getITerms()
                      if t.isInputSignal() and t.getNet() is not None}
            gated = previous is not None and source_net(previous) in inputs and mode is not None \
                and source_net(mode) in inputs
        result(not broken and gated, f"chain {index} stitched from scan_in[{index}] to scan_out[{index}]"
               + (f", broken at {broken[:3]}" if broken else "") + ("" if gated else ", scan_out not gated"))
    for domain in sorted(set(CHAIN_DOMAINS.values())):
        lengths = [len(c["flops"]) for i, c in chains.items() if CHAIN_DOMAINS.get(i) == domain]
        if lengths:
            result(max(lengths) - min(lengths) <= 1, f"{domain} chains balanced, lengths {lengths}")

    print(f"{'FAIL' if failures else 'PASS'} check_floorplan: {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
