import argparse
import json
import math
import re
import sys
from pathlib import Path

import odb

# OUTLINE
DIE = (239.76, 159.84)
CORE = (1.458, 2.16, 238.302, 157.68)
SITE_WIDTH = 0.054

# KEEP-OUTS
# The hard halo cuts the rows around each macro. The soft band on the pin edge keeps global placement out
# and leaves room for about five hold buffers an input, which legalization and hold repair may still use.
HALO = 1.08
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
BAND_FILL = 0.5
CHANNEL_MIDDLE = 4.32

# MACRO GROUPS
# Each group is a bank set, found by master and instance pattern, and placed as pairs whose pin edges face a
# shared channel. A group's pairs are spread with equal gaps over its span of the core width: capture in the
# west half, CIR east of centre, soft symbols near the east edge.
GROUPS = [
    {"name": "capture", "master": "fakeram_256x64", "pattern": r"u_capture_buffer\b", "pairs": 2, "span": (0.0, 0.5)},
    {"name": "cir", "master": "fakeram_256x64", "pattern": r"u_cir_buffer\b", "pairs": 1, "span": (0.5, 0.76)},
    {"name": "soft", "master": "fakeram7_256x32", "pattern": r"u_soft_buffer\b", "pairs": 1, "span": (0.76, 1.0)},
]

# PINS
PIN_SIDES = {
    "left": ["clk_adc", "rst_adc_n", "adc_data[*]", "adc_valid", "adc_trigger"],
    "right": ["clk_host", "rst_host_n", "s_axil_*", "m_axis_*"],
    "bottom": ["scan_clk", "scan_mode", "scan_enable", "scan_in[*]", "scan_out[*]"],
}


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def bank_index(name):
    numbers = re.findall(r"\d+", name)
    return [int(n) for n in numbers]


def flop_scan_area(master, db, scale):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
    if not match:
        return None
    scan = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if scan is None:
        sys.exit(f"floorplan: no scan flop for {master.getName()}")
    return scan.getWidth() * scan.getHeight() / scale**2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth-odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.synth_odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    # CELL AREA
    cell_area = 0.0
    flops = 0
    cells = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        area = flop_scan_area(master, db, scale)
        if area is None:
            area = master.getWidth() * master.getHeight() / scale**2
        else:
            flops += 1
        cell_area += area
        cells += 1

    # MACROS BY QUERY
    placed = []
    for group in GROUPS:
        members = [m for m in macros
                   if m.getMaster().getName() == group["master"] and re.search(group["pattern"], m.getName())]
        members.sort(key=lambda m: bank_index(m.getName()))
        pairs = group["pairs"]
        if len(members) != 4 * pairs:
            sys.exit(f"floorplan: {group['name']} has {len(members)} macros, the plan places {4 * pairs}")
        group["members"] = members
        placed.extend(members)
    unplanned = [m.getName() for m in macros if m not in placed]
    if unplanned:
        sys.exit(f"floorplan: macros outside the plan: {unplanned}")

    buffer = db.findMaster(HOLD_BUFFER)
    buffer_area = buffer.getWidth() * buffer.getHeight() / scale**2

    # KEEP-OUT SIZES
    shapes = {}
    for master in {m.getMaster() for m in macros}:
        width = master.getWidth() / scale
        height = master.getHeight() / scale
        inputs = sum(1 for term in master.getMTerms()
                     if term.getIoType() == "INPUT" and term.getSigType() in ("SIGNAL", "CLOCK"))
        band = snap_up(HOLD_BUFFERS_PER_INPUT * inputs * buffer_area / (height * BAND_FILL), SITE_WIDTH)
        # flush with a core edge, the halo there lies outside the core
        keepout = 2 * HALO * height + (width + 2 * HALO) * HALO + band * height
        shapes[master.getName()] = {"width": width, "height": height, "inputs": inputs, "band": band,
                                    "keepout": keepout}
    macro_area = sum(shapes[m.getMaster().getName()]["width"] * shapes[m.getMaster().getName()]["height"]
                     for m in macros)
    keepout_area = sum(shapes[m.getMaster().getName()]["keepout"] for m in macros)

    # CORE SIZE
    # The outline is fixed at RTL freeze: the one that 56% starting utilization gave the frozen RTL in run full-3,
    # 1.5:1 with the core height a multiple of 2.16 um. The utilization is reported against it.
    die_width, die_height = DIE
    core = CORE
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    placeable = core_width * core_height - macro_area - keepout_area

    # MACRO PLACEMENT
    macro_lines = []
    keepout_lines = []
    bands = []
    for group in GROUPS:
        shape = shapes[group["master"]]
        width = shape["width"]
        height = shape["height"]
        band = shape["band"]
        channel = 2 * (HALO + band) + CHANNEL_MIDDLE
        pair_width = 2 * width + channel
        members = group["members"]
        span_left = core[0] + group["span"][0] * core_width
        span_width = (group["span"][1] - group["span"][0]) * core_width
        gap = (span_width - group["pairs"] * pair_width) / (group["pairs"] + 1)
        if gap < 2 * HALO:
            sys.exit(f"floorplan: {group['name']} pairs do not fit their span")
        for pair in range(group["pairs"]):
            left = snap(span_left + gap + pair * (pair_width + gap), SITE_WIDTH)
            right_macro = left + width + channel
            # north row takes banks 2p, 2p+1 of the first half, south row the second half
            half = len(members) // 2
            rows = [(members[2 * pair:2 * pair + 2], core[3] - height),
                    (members[half + 2 * pair:half + 2 * pair + 2], core[1])]
            for (west, east), y in rows:
                # west macro mirrored about y so its pins face east into the channel
                macro_lines.append(f"place_macro -macro_name {{{west.getName()}}} "
                                   f"-location {{{left:.3f} {y:.3f}}} -orientation MY")
                macro_lines.append(f"place_macro -macro_name {{{east.getName()}}} "
                                   f"-location {{{right_macro:.3f} {y:.3f}}} -orientation R0")
                low = y
                high = y + height
                bands.append((left + width + HALO, low, left + width + HALO + band, high))
                bands.append((right_macro - HALO - band, low, right_macro - HALO, high))
    bands.sort()
    for box in bands:
        keepout_lines.append("set band [odb::dbBlockage_create $block "
                             + " ".join(f"[expr {{round({v:.3f} * $dbu)}}]" for v in box) + "]")
        keepout_lines.append("$band setSoft")

    # OVERLAP CHECK
    boxes = []
    for line in macro_lines:
        name = re.search(r"-macro_name \{(\S+)\}", line).group(1)
        x, y = map(float, re.search(r"-location \{(\S+) (\S+)\}", line).groups())
        inst = block.findInst(name)
        shape = shapes[inst.getMaster().getName()]
        boxes.append((x - HALO, y, x + shape["width"] + HALO, y + shape["height"], name))
    boxes.sort(key=lambda box: (box[1], box[0]))
    for first, second in zip(boxes, boxes[1:]):
        if second[1] == first[1] and second[0] < first[2] - 1e-6:
            sys.exit(f"floorplan: {first[4]} and {second[4]} overlap with their halos")

    # WRITE
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        "# generated by flow/floorplan.py\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
        f"export MACRO_ROWS_HALO_X = {HALO}\n"
        f"export MACRO_ROWS_HALO_Y = {HALO}\n")
    (out / "macros.tcl").write_text("# generated by flow/floorplan.py\n" + "\n".join(macro_lines) + "\n")
    (out / "keepouts.tcl").write_text(
        "# generated by flow/floorplan.py\n"
        "set block [ord::get_db_block]\n"
        "set dbu [$block getDbUnitsPerMicron]\n"
        + "\n".join(keepout_lines) + "\n")
    pin_lines = [f"set_io_pin_constraint -region {side}:* -pin_names {{{' '.join(names)}}}"
                 for side, names in PIN_SIDES.items()]
    (out / "pins.tcl").write_text("# generated by flow/floorplan.py\n" + "\n".join(pin_lines) + "\n")
    summary = {
        "cells": cells,
        "flops": flops,
        "cell_area_um2": round(cell_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "keepout_area_um2": round(keepout_area, 3),
        "die_um": [round(die_width, 3), round(die_height, 3)],
        "core_um": [round(v, 3) for v in core],
        "placeable_area_um2": round(placeable, 3),
        "utilization": round(cell_area / placeable, 4),
        "halo_um": HALO,
        "macros": {name: {k: round(v, 3) if isinstance(v, float) else v for k, v in shape.items()}
                   for name, shape in shapes.items()},
        "pin_sides": PIN_SIDES,
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(json.dumps(summary, indent=2))


main()
