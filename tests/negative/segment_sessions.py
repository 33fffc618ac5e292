#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from clock_segments import Failed, judge, parse_session  # noqa: E402

RECORD = ROOT / "runs" / "clock-segments-release-1.0.txt"

# The record's row texts and the session keys they were printed from. The limit row repeats the insertion, and
# the clk_cfg root row repeats the clk_adc root.
KEYS = {
    "clock pin to root mux output": "root",
    "divider gate, CLK to GCLK": "divider_gate",
    "divider buffer": "divider_buffer",
    "root mux output to gate clock pins": "root_to_gate",
    "clock gate, CLK to GCLK": "gate",
    "gate output to register clock pins": "gate_to_register",
    "ungated registers, root to register": "ungated",
    "macro clock pin lead over its registers": "macro_lead",
    "insertion, against the budget total": "insertion",
    "insertion with the derates": "insertion_derated",
}
PINS = {
    ("clk_adc", "root"): "u_clock_reset/u_adc_root/u_cell/Y",
    ("clk_host", "root"): "u_clock_reset/u_host_root/u_cell/Y",
    ("clk_cfg", "divider_gate"): "u_clock_reset/u_divider/u_gate/u_cell/GCLK",
}
EARLY_SHIFT_PS = 100.0


# RECORD
def sections(text):
    """Each corner's lines of a report in the release 1.0 layout."""
    found = {}
    corner = None
    for line in text.splitlines():
        header = re.fullmatch(r"(SS|TT|FF), nominal arrivals in ps", line)
        if header:
            corner = header.group(1)
            found[corner] = []
        elif corner and line and not line.startswith(" "):
            corner = None
        elif corner:
            found[corner].append(line)
    return found


def session_text(lines):
    """The session output that the corner's lines were printed from. The record gives no early arrival, so each
    clock's earliest sink is put at the earliest late arrival, and pins the record does not name are left
    unrecorded."""
    rows = []
    latest = {}
    gate_cells = []
    macros = []
    part = "rows"
    for line in lines:
        if not line.strip():
            continue
        if line.strip() == "Latest sink of each row:":
            part = "pins"
        elif line.strip() == "Gate cells:":
            part = "cells"
        elif line.strip().startswith("macro "):
            part = "macros"
        elif line.strip().startswith("clock "):
            continue
        elif part == "rows":
            rows.append((line[2:11].strip(), line[12:53].strip(), line[53:].split()))
        elif part == "pins":
            latest[(line[2:11].strip(), line[12:53].strip())] = line[53:].strip()
        elif part == "cells":
            clock, cells = line.split(None, 1)
            gate_cells += [f"gate_cell {clock} {master} {count}"
                           for count, master in re.findall(r"(\d+) (\S+?)(?:,|$)", cells)]
        else:
            name, arrival, registers, mean, _ = line.split()
            macros.append(f"macro {name} clk_adc {arrival} {registers} {mean}")

    out = ["timing: parasitics on every loaded net, rebuilt from the record"]
    earliest = {}
    for clock, text, figures in rows:
        if text == "gates below another gate":
            out.append(f"count {clock} nested_gates {figures[0]}")
            continue
        key = KEYS.get(text)
        if key is None or (clock, key) == ("clk_cfg", "root"):
            continue
        count, least, mean, most = figures[:4]
        pin = latest.get((clock, text), PINS.get((clock, key), "unrecorded"))
        out.append(f"segment {clock} {key} {count} {least} {mean} {most} {pin}")
        if key == "insertion":
            earliest[clock] = least
    out += gate_cells + macros
    out += [f"earliest {clock} {time} unrecorded" for clock, time in earliest.items()]
    out.append("segments: done")
    return "\n".join(out) + "\n"


# CHANGES
# Each applies to the first corner given
def early_register(text):
    match = re.search(r"^earliest clk_cfg (\S+) ", text, re.M)
    early = float(match.group(1)) - EARLY_SHIFT_PS
    return text[:match.start(1)] + f"{early:.2f}" + text[match.end(1):]


def unfinished(text):
    return text.replace("segments: done\n", "")


def unparsed(text):
    return re.sub(r"^(segment clk_adc gate \d+ \S+ \S+ \S+) \S+$", r"\1", text, count=1, flags=re.M)


CHANGES = {"none": lambda text: text, "early-register": early_register, "unfinished": unfinished,
           "unparsed": unparsed}


def main():
    parser = argparse.ArgumentParser(description="The segment report's verdict on sessions rebuilt from a "
                                                 "recorded report, with one change to the first corner.")
    parser.add_argument("--record", type=pathlib.Path, default=RECORD)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--change", choices=sorted(CHANGES), default="none")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    found = sections(args.record.read_text())
    try:
        results = {}
        for position, corner in enumerate(args.corners):
            if corner not in found:
                raise Failed(f"{corner}: not in {args.record.name}")
            text = session_text(found[corner])
            if position == 0:
                text = CHANGES[args.change](text)
            results[corner] = parse_session(text, corner, f"rebuilt {corner} session")
        body, failed = judge(args.corners, results)
    except Failed as reason:
        print(f"segments: FAIL {reason}")
        return 2
    lines = [f"Clock tree segments from sessions rebuilt from {args.record.name}, change {args.change}",
             f"Corners: {', '.join(args.corners)}, mode func", ""] + body
    report = "\n".join(lines) + "\n"
    args.out.write_text(report)
    sys.stdout.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
