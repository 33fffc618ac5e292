#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import sys

from hold_reports import Failed, commit, openroad, require, sha256

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "clock_segments.tcl"

# BUDGET
# The specification's nominal latency budget at SS in ps. An ungated register group takes an equal-delay stage in
# place of a gate, so root to register is held to the root-to-gate, gate and gate-to-register figures together.
ROOT_PS = {"clk_adc": 90.0, "clk_cfg": 90.0, "clk_host": 60.0}
ROOT_TO_GATE_PS = 125.0
GATE_PS = 35.0
GATE_TO_REGISTER_PS = 90.0
UNGATED_PS = ROOT_TO_GATE_PS + GATE_PS + GATE_TO_REGISTER_PS
TOTAL_PS = {"clk_adc": 340.0, "clk_cfg": 340.0, "clk_host": 310.0}
INSERTION_PS = {"clk_adc": 350.0, "clk_cfg": 420.0, "clk_host": 350.0}
MACRO_LEAD_PS = 25.0
MACROS = 16

CLOCKS = ("clk_adc", "clk_cfg", "clk_host")
NUMBER = r"-?\d+(?:\.\d+)?"
SEGMENT = re.compile(rf"segment (\w+) (\w+) (?:(0) - - - -|(\d+) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+))")
COUNT = re.compile(r"count (\w+) (\w+) (\d+)")
GATE_CELL = re.compile(r"gate_cell (\w+) (\S+) (\d+)")
MACRO = re.compile(rf"macro (\S+) (\w+) ({NUMBER}) (\d+) ({NUMBER})")


# SESSION
def session(args, corner, work):
    environment = {"CORNER": corner, "DB": str(pathlib.Path(args.db).resolve()),
                   "SPEF": str(pathlib.Path(args.spef).resolve()),
                   "SDC": str((pathlib.Path(args.constraints) / "func.sdc").resolve())}
    log = work / f"{corner}.log"
    text = openroad(SCRIPT, environment, log, args.threads, args.timeout)
    if "timing: parasitics on every loaded net" not in text or not re.search(r"^segments: done", text, re.M):
        raise Failed(f"{corner}: the session did not finish (log {log})")
    found = {"segment": {}, "count": {}, "gate_cell": {}, "macro": {}}
    for line in text.splitlines():
        keyword = line.split(" ", 1)[0]
        if keyword not in found:
            continue
        if keyword == "segment":
            match = SEGMENT.fullmatch(line.strip())
            if match:
                clock, key = match.group(1), match.group(2)
                if match.group(3):
                    value = {"count": 0}
                else:
                    value = {"count": int(match.group(4)), "min": float(match.group(5)),
                             "mean": float(match.group(6)), "max": float(match.group(7)), "pin": match.group(8)}
                found["segment"][(clock, key)] = value
        elif keyword == "count":
            match = COUNT.fullmatch(line.strip())
            if match:
                found["count"][(match.group(1), match.group(2))] = int(match.group(3))
        elif keyword == "gate_cell":
            match = GATE_CELL.fullmatch(line.strip())
            if match:
                found["gate_cell"].setdefault(match.group(1), []).append((match.group(2), int(match.group(3))))
        else:
            match = MACRO.fullmatch(line.strip())
            if match:
                found["macro"][match.group(1)] = {"clock": match.group(2), "arrival": float(match.group(3)),
                                                  "registers": int(match.group(4)), "mean": float(match.group(5))}
        if not match:
            raise Failed(f"{corner}: unparsed line in {log}: {line}")
    return found


def measured(found, corner, clock, key, empty_allowed=False):
    value = found["segment"].get((clock, key))
    if value is None:
        raise Failed(f"{corner}: no {key} figure for {clock}")
    if value["count"] == 0 and not empty_allowed:
        raise Failed(f"{corner}: no sink measured for {key} on {clock}")
    return value


# ROWS
# Each row: clock, segment text, figures, budget or None, verdict ("PASS", "FAIL" or a note), latest pin
def rows_of(corner, found):
    rows = []

    def row(clock, text, value, budget, side="max", note=None):
        if note is not None:
            verdict = note
        elif value["count"] == 0:
            verdict = "none"
        else:
            verdict = "PASS" if value[side] <= budget else "FAIL"
        rows.append((clock, text, value, budget, verdict))

    for clock in CLOCKS:
        nominal = measured(found, corner, clock, "insertion")
        derated = measured(found, corner, clock, "insertion_derated")
        if not nominal["max"] < derated["max"]:
            raise Failed(f"{corner}: {clock} insertion {nominal['max']:.2f} ps nominal is not below the derated "
                         f"{derated['max']:.2f} ps, so the derates did not come off")
        if clock == "clk_cfg":
            root = measured(found, corner, "clk_adc", "root")
            row(clock, "clock pin to root mux output", root, ROOT_PS[clock], note="shared")
            row(clock, "divider gate, CLK to GCLK", measured(found, corner, clock, "divider_gate"), None,
                note="in root-to-gate")
            row(clock, "divider buffer", measured(found, corner, clock, "divider_buffer"), None, note="in root-to-gate")
        else:
            row(clock, "clock pin to root mux output", measured(found, corner, clock, "root"), ROOT_PS[clock])
        row(clock, "root mux output to gate clock pins", measured(found, corner, clock, "root_to_gate"),
            ROOT_TO_GATE_PS)
        row(clock, "clock gate, CLK to GCLK", measured(found, corner, clock, "gate"), GATE_PS)
        nested = found["count"].get((clock, "nested_gates"))
        if nested is None:
            raise Failed(f"{corner}: no count of gates below gates on {clock}")
        rows.append((clock, "gates below another gate", {"count": nested}, 0.0,
                     "PASS" if nested == 0 else "FAIL"))
        row(clock, "gate output to register clock pins", measured(found, corner, clock, "gate_to_register"),
            GATE_TO_REGISTER_PS)
        row(clock, "ungated registers, root to register", measured(found, corner, clock, "ungated", True),
            UNGATED_PS)
        if clock == "clk_adc":
            lead = measured(found, corner, clock, "macro_lead")
            if lead["count"] != MACROS or len(found["macro"]) != MACROS:
                raise Failed(f"{corner}: {lead['count']} macro leads measured, {MACROS} macros expected")
            others = [name for name, macro in found["macro"].items() if macro["clock"] != "clk_adc"]
            if others:
                raise Failed(f"{corner}: macros off the clk_adc tree, {others[0]}")
            row(clock, "macro clock pin lead over its registers", lead, MACRO_LEAD_PS)
        row(clock, "insertion, against the budget total", nominal, TOTAL_PS[clock])
        row(clock, "insertion, against the limit", nominal, INSERTION_PS[clock])
        rows.append((clock, "insertion with the derates", derated, None, "derated"))
    return rows


# REPORT
def number(value, key):
    return f"{value[key]:8.2f}" if key in value else f"{'':8s}"


def corner_lines(corner, found, rows):
    lines = [f"{corner}, nominal arrivals in ps", "",
             f"  {'clock':9s} {'segment':41s} {'sinks':>6s} {'min':>8s} {'mean':>8s} {'max':>8s} "
             f"{'budget':>7s}  result"]
    for clock, text, value, budget, verdict in rows:
        limit = f"{budget:7g}" if budget is not None else f"{'':7s}"
        lines.append(f"  {clock:9s} {text:41s} {value['count']:6d} {number(value, 'min')} {number(value, 'mean')} "
                     f"{number(value, 'max')} {limit}  {verdict}")
    lines += ["", "  Latest sink of each row:"]
    for clock, text, value, _, _ in rows:
        if "pin" in value and (value["count"] > 1 or "insertion" in text):
            lines.append(f"  {clock:9s} {text:41s} {value['pin']}")
    lines += ["", "  Gate cells:"]
    for clock in CLOCKS:
        cells = ", ".join(f"{count} {master}" for master, count in found["gate_cell"].get(clock, []))
        lines.append(f"  {clock:9s} {cells or 'none'}")
    lines += ["", f"  {'macro':58s} {'clock pin':>9s} {'registers':>9s} {'mean':>8s} {'lead':>7s}"]
    for name, macro in sorted(found["macro"].items()):
        lines.append(f"  {name:58s} {macro['arrival']:9.2f} {macro['registers']:9d} {macro['mean']:8.2f} "
                     f"{macro['mean'] - macro['arrival']:7.2f}")
    return lines


METHOD = """\
Each corner is timed in a session of its own in functional mode, with that corner's libraries alone, the
extracted parasitics read before and after the constraints, and clocks propagated. The arrivals are those of
the rising edge, from the clock's source port (clk_adc for clk_cfg, through the divider gate). The constraints'
derates (5% on cells and nets, 10% on the macros) are taken off with unset_timing_derate once the insertion has
been measured with them, and the timing graph is updated before any nominal arrival is read. Each nominal
insertion is checked to lie below its derated figure.

The trees are walked from the root mux outputs through their buffers and inverters. Every load must be a tree
cell, a clock gate or a clock pin, and every register and macro of the design must be reached. A register's gate
is the last clock gate above it; the divider gate starts clk_cfg and counts as no gate. Root to gate is taken
from the root mux output, so for clk_cfg it contains the divider gate and its buffer, as the budget allows. The
macro lead is the mean arrival at the registers that drive the macro's inputs (through buffers and the inverter
after a scan flop's output) less the arrival at its clock pin. Rows with a spread are judged on their maximum,
and the macro lead on its largest value. Ungated registers are held to the root-to-gate, gate and
gate-to-register figures together. The budget is stated at SS; the TT and FF rows are held to the same figures."""


def main():
    parser = argparse.ArgumentParser(description="Clock arrivals per segment of the specification's tree budget "
                                                 "on a routed database, one corner a session.")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the database")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--work", required=True, help="folder for the session logs")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once, about 2 GB each")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if not re.fullmatch(r"[\w.-]+", args.run):
        print(f"segments: run name {args.run!r} is not a plain name")
        return 2
    try:
        require(args.db, args.spef, pathlib.Path(args.constraints) / "func.sdc")
        work = pathlib.Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {corner: pool.submit(session, args, corner, work) for corner in args.corners}
            results = {corner: future.result() for corner, future in futures.items()}
        rows = {corner: rows_of(corner, found) for corner, found in results.items()}
        lines = [f"Clock tree segments against the specification's budget, run {args.run}",
                 f"Written by scripts/clock_segments.py at commit {commit()} from:"]
        lines += [f"  {pathlib.Path(path).name}  sha256 {sha256(path)}" for path in (args.db, args.spef)]
        lines += [f"Corners: {', '.join(args.corners)}, mode func", "", METHOD, ""]
        for corner in args.corners:
            lines += corner_lines(corner, results[corner], rows[corner]) + [""]
        failed = [(corner, clock, text) for corner in args.corners for clock, text, _, _, verdict in rows[corner]
                  if verdict == "FAIL"]
        judged = sum(verdict in ("PASS", "FAIL") for corner in args.corners for *_, verdict in rows[corner])
        if failed:
            lines.append(f"FAIL {len(failed)} of {judged} rows over budget")
            lines += [f"  {corner} {clock} {text}" for corner, clock, text in failed]
        else:
            lines.append(f"PASS {judged} of {judged} rows within budget")
    except Failed as reason:
        print(f"segments: FAIL {reason}")
        return 2
    report = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(report)
    sys.stdout.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
