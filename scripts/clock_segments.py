#!/usr/bin/env python3
import argparse
import concurrent.futures
import dataclasses
import pathlib
import re
import sys

from hold_reports import Failed, commit, openroad, require, sha256

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "clock_segments.tcl"

# BUDGET
# The specification's nominal latency budget at SS in ps, as built with SLVT in the trees. An ungated register
# group takes an equal-delay stage in place of a gate, so root to register is held to the root-to-gate, gate and
# gate-to-register figures together.
CLOCKS = ("clk_adc", "clk_cfg", "clk_host")
ROOT_PS = {"clk_adc": 92.0, "clk_cfg": 92.0, "clk_host": 60.0}
ROOT_TO_GATE_PS = {"clk_adc": 155.0, "clk_cfg": 155.0, "clk_host": 125.0}
GATE_PS = {"clk_adc": 35.0, "clk_cfg": 35.0, "clk_host": 35.0}
GATE_TO_REGISTER_PS = {"clk_adc": 60.0, "clk_cfg": 60.0, "clk_host": 90.0}
UNGATED_PS = {clock: ROOT_TO_GATE_PS[clock] + GATE_PS[clock] + GATE_TO_REGISTER_PS[clock] for clock in CLOCKS}
TOTAL_PS = {clock: ROOT_PS[clock] + UNGATED_PS[clock] for clock in CLOCKS}
MACRO_LEAD_PS = 25.0
MACROS = 16

# TARGETS
INSERTION_PS = {"clk_adc": 350.0, "clk_cfg": 420.0, "clk_host": 350.0}
SKEW_PS = 80.0

NUMBER = r"-?\d+(?:\.\d+)?"
SEGMENT = re.compile(rf"segment (\w+) (\w+) (?:(0) - - - -|(\d+) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+))")
EARLIEST = re.compile(rf"earliest (\w+) ({NUMBER}) (\S+)")
COUNT = re.compile(r"count (\w+) (\w+) (\d+)")
GATE_CELL = re.compile(r"gate_cell (\w+) (\S+) (\d+)")
MACRO = re.compile(rf"macro (\S+) (\w+) ({NUMBER}) (\d+) ({NUMBER})")


# SESSION
def parse_session(text, corner, source):
    """Figures of one corner's session output; source names the log in messages."""
    if "timing: parasitics on every loaded net" not in text or not re.search(r"^segments: done", text, re.M):
        raise Failed(f"{corner}: the session did not finish ({source})")
    found = {"segment": {}, "earliest": {}, "count": {}, "gate_cell": {}, "macro": {}}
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
        elif keyword == "earliest":
            match = EARLIEST.fullmatch(line.strip())
            if match:
                found["earliest"][match.group(1)] = {"time": float(match.group(2)), "pin": match.group(3)}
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
            raise Failed(f"{corner}: unparsed line in {source}: {line}")
    return found


def session(args, corner, work):
    environment = {"CORNER": corner, "DB": str(pathlib.Path(args.db).resolve()),
                   "SPEF": str(pathlib.Path(args.spef).resolve()),
                   "SDC": str((pathlib.Path(args.constraints) / "func.sdc").resolve())}
    log = work / f"{corner}.log"
    text = openroad(SCRIPT, environment, log, args.threads, args.timeout)
    return parse_session(text, corner, f"log {log}")


def measured(found, corner, clock, key, empty_allowed=False):
    value = found["segment"].get((clock, key))
    if value is None:
        raise Failed(f"{corner}: no {key} figure for {clock}")
    if value["count"] == 0 and not empty_allowed:
        raise Failed(f"{corner}: no sink measured for {key} on {clock}")
    return value


# ROWS
# A row's result is "within", "over", "none" (no sinks) or a note. It feeds the targets named by (clock, kind)
# pairs of the same corner, which is where a row over its budget is given as the cause of a miss.
@dataclasses.dataclass
class Row:
    clock: str
    text: str
    value: dict
    budget: float = None
    result: str = ""
    feeds: tuple = ()


@dataclasses.dataclass
class Target:
    clock: str
    kind: str
    figure: float
    limit: float
    pin: str

    @property
    def met(self):
        return self.figure <= self.limit


def rows_of(corner, found):
    rows = []

    def row(clock, text, value, budget, feeds=(), note=None, side="max"):
        if note is not None:
            result = note
        elif value["count"] == 0:
            result = "none"
        else:
            result = "within" if value[side] <= budget else "over"
        rows.append(Row(clock, text, value, budget, result, feeds))

    for clock in CLOCKS:
        both = ((clock, "insertion"), (clock, "skew"))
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
            # The clk_adc root is the clk_cfg root as well
            fed = [(clock, "insertion")] + [("clk_cfg", "insertion")] * (clock == "clk_adc")
            row(clock, "clock pin to root mux output", measured(found, corner, clock, "root"), ROOT_PS[clock],
                tuple(fed))
        row(clock, "root mux output to gate clock pins", measured(found, corner, clock, "root_to_gate"),
            ROOT_TO_GATE_PS[clock], both)
        row(clock, "clock gate, CLK to GCLK", measured(found, corner, clock, "gate"), GATE_PS[clock], both)
        nested = found["count"].get((clock, "nested_gates"))
        if nested is None:
            raise Failed(f"{corner}: no count of gates below gates on {clock}")
        rows.append(Row(clock, "gates below another gate", {"count": nested}, 0.0,
                        "within" if nested == 0 else "over", both))
        row(clock, "gate output to register clock pins", measured(found, corner, clock, "gate_to_register"),
            GATE_TO_REGISTER_PS[clock], both)
        row(clock, "ungated registers, root to register", measured(found, corner, clock, "ungated", True),
            UNGATED_PS[clock], both)
        if clock == "clk_adc":
            lead = measured(found, corner, clock, "macro_lead")
            if lead["count"] != MACROS or len(found["macro"]) != MACROS:
                raise Failed(f"{corner}: {lead['count']} macro leads measured, {MACROS} macros expected")
            others = [name for name, macro in found["macro"].items() if macro["clock"] != "clk_adc"]
            if others:
                raise Failed(f"{corner}: macros off the clk_adc tree, {others[0]}")
            row(clock, "macro clock pin lead over its registers", lead, MACRO_LEAD_PS, ((clock, "skew"),))
        row(clock, "insertion, against the budget total", nominal, TOTAL_PS[clock])
        row(clock, "insertion with the derates", derated, None, note="derated")
    return rows


def targets_of(corner, found):
    targets = []
    for clock in CLOCKS:
        nominal = measured(found, corner, clock, "insertion")
        earliest = found["earliest"].get(clock)
        if earliest is None:
            raise Failed(f"{corner}: no earliest arrival for {clock}")
        # The early arrival can never lie after the late one at the same pin
        if earliest["time"] > nominal["min"] + 0.01:
            raise Failed(f"{corner}: {clock} earliest arrival {earliest['time']:.2f} ps is later than the earliest "
                         f"late arrival {nominal['min']:.2f} ps")
        targets.append(Target(clock, "insertion", nominal["max"], INSERTION_PS[clock], nominal["pin"]))
        targets.append(Target(clock, "skew", nominal["max"] - earliest["time"], SKEW_PS, earliest["pin"]))
    return targets


# REPORT
TARGET_TEXT = {"insertion": "insertion, latest clock pin", "skew": "skew, latest less earliest clock pin"}


def number(value, key):
    return f"{value[key]:8.2f}" if key in value else f"{'':8s}"


def figure(row):
    if "max" in row.value:
        return f"{row.value['max']:.2f} ps"
    return f"{row.value['count']}"


def corner_lines(corner, found, rows, targets):
    lines = [f"{corner}, nominal arrivals in ps", "",
             f"  {'clock':9s} {'segment':41s} {'sinks':>6s} {'min':>8s} {'mean':>8s} {'max':>8s} "
             f"{'budget':>7s}  result"]
    for row in rows:
        limit = f"{row.budget:7g}" if row.budget is not None else f"{'':7s}"
        lines.append(f"  {row.clock:9s} {row.text:41s} {row.value['count']:6d} {number(row.value, 'min')} "
                     f"{number(row.value, 'mean')} {number(row.value, 'max')} {limit}  {row.result}")
    lines += ["", f"  {'clock':9s} {'target':41s} {'figure':>8s} {'limit':>7s}  result"]
    for target in targets:
        lines.append(f"  {target.clock:9s} {TARGET_TEXT[target.kind]:41s} {target.figure:8.2f} "
                     f"{target.limit:7g}  {'PASS' if target.met else 'FAIL'}")
    lines += ["", "  Latest sink of each row:"]
    for row in rows:
        if "pin" in row.value and (row.value["count"] > 1 or "insertion" in row.text):
            lines.append(f"  {row.clock:9s} {row.text:41s} {row.value['pin']}")
    lines += ["", "  Earliest sink of each clock, for the skew:"]
    for target in targets:
        if target.kind == "skew":
            lines.append(f"  {target.clock:9s} {found['earliest'][target.clock]['time']:8.2f}  {target.pin}")
    lines += ["", "  Gate cells:"]
    for clock in CLOCKS:
        cells = ", ".join(f"{count} {master}" for master, count in found["gate_cell"].get(clock, []))
        lines.append(f"  {clock:9s} {cells or 'none'}")
    lines += ["", f"  {'macro':58s} {'clock pin':>9s} {'registers':>9s} {'mean':>8s} {'lead':>7s}"]
    for name, macro in sorted(found["macro"].items()):
        lines.append(f"  {name:58s} {macro['arrival']:9.2f} {macro['registers']:9d} {macro['mean']:8.2f} "
                     f"{macro['mean'] - macro['arrival']:7.2f}")
    return lines


def judge(corners, results):
    """Report lines below the header from each corner's parsed session, and whether a target missed."""
    rows = {corner: rows_of(corner, results[corner]) for corner in corners}
    targets = {corner: targets_of(corner, results[corner]) for corner in corners}
    lines = []
    for corner in corners:
        lines += corner_lines(corner, results[corner], rows[corner], targets[corner]) + [""]

    judged = [(corner, row) for corner in corners for row in rows[corner] if row.result in ("within", "over")]
    over = [(corner, row) for corner, row in judged if row.result == "over"]
    lines.append(f"Segment rows over budget, listed as misses: {len(over)} of {len(judged)}")
    lines += [f"  {corner} {row.clock} {row.text} {figure(row)}, budget {row.budget:g}" for corner, row in over]

    missed = [(corner, target) for corner in corners for target in targets[corner] if not target.met]
    count = sum(len(targets[corner]) for corner in corners)
    if not missed:
        lines.append(f"PASS {count} of {count} targets met")
        return lines, False
    lines.append(f"FAIL {len(missed)} of {count} targets missed")
    for corner, target in missed:
        lines.append(f"  {corner} {target.clock} {target.kind} {target.figure:.2f} ps, limit {target.limit:g}")
        causes = [row for row in rows[corner] if row.result == "over" and (target.clock, target.kind) in row.feeds]
        lines += [f"    cause: {row.clock} {row.text} {figure(row)}, budget {row.budget:g}" for row in causes]
        if not causes:
            lines.append("    no row that feeds it is over its budget")
    return lines, True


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
and the macro lead on its largest value.

The segment budget of clk_adc and clk_cfg is the one built with SLVT in the trees: 92 ps from the clock pin to the
root mux output, 155 ps from there to the gate clock pins, 35 ps in the gate and 60 ps from the gate to its
registers, 342 ps in all. clk_host is held to 60, 125, 35 and 90 ps, 310 ps in all. Ungated registers are held to
the root-to-gate, gate and gate-to-register figures together. Every row is reported and marked over or within its
budget. The rows guide the build, so a row over its budget is listed as a miss and does not fail the report by
itself.

The report is judged on the specification's targets, with nominal arrivals: the insertion delay of each clock
(350 ps on clk_adc and clk_host, 420 ps on clk_cfg) and the skew within each domain (80 ps). Insertion is the
latest arrival at a register or macro clock pin of the clock. Skew is the insertion less the earliest early
arrival at those pins, as the layout checks take it. The budget and the limits are stated at SS, and TT and FF
are held to the same figures. A missed target fails the report and names as its cause each row of that clock and
corner that is over its budget and feeds it. Every segment row feeds the insertion (the clk_adc root feeds the
clk_cfg insertion too), the rows below the root mux output feed the skew, and the macro lead feeds the clk_adc
skew. The macro lead is held to the specification's 25 ps, but it is no part of the insertion, so a lead over it
is listed as a miss and does not fail the report by itself. The skew between clk_adc and clk_cfg registers that
exchange data is not measured here, since the layout checks judge it. A session that does not finish, a
missing figure and a line that is not understood fail the report."""


def main():
    parser = argparse.ArgumentParser(description="Clock arrivals per segment of the specification's tree budget, "
                                                 "with insertion and skew against their targets, on a routed "
                                                 "database, one corner a session.")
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
        body, failed = judge(args.corners, results)
        lines = [f"Clock tree segments against the specification's budget, run {args.run}",
                 f"Written by scripts/clock_segments.py at commit {commit()} from:"]
        lines += [f"  {pathlib.Path(path).name}  sha256 {sha256(path)}" for path in (args.db, args.spef)]
        lines += [f"Corners: {', '.join(args.corners)}, mode func", "", METHOD, ""] + body
    except Failed as reason:
        print(f"segments: FAIL {reason}")
        return 2
    report = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(report)
    sys.stdout.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
