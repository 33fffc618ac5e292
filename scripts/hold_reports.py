#!/usr/bin/env python3
"""Hold-buffer share of standard-cell area and hold at TT in both modes, on a routed database."""
import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"

# Target from the specification, in percent
HOLD_AREA_PCT = 10.0


class Failed(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    """The checkout's commit, marked when the scripts or constraints differ from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "scripts", "constraints", "Makefile"],
                                 cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failed(f"no commit: {error}")
    return head + (" with uncommitted changes to the scripts" if changed else "")


def openroad(script, environment, log, threads, timeout):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)]
    try:
        run = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True, text=True,
                             timeout=timeout)
    except FileNotFoundError:
        raise Failed("openroad not found")
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        raise Failed(f"{script.name} timed out after {timeout} s")
    text = run.stdout + run.stderr
    log.write_text(text)
    errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
    if run.returncode != 0 or errors:
        raise Failed(f"{script.name} failed: {errors[0] if errors else 'exit ' + str(run.returncode)} (log {log})")
    return run.stdout


def figures(text, log):
    found = {}
    for line in text.splitlines():
        if line.startswith("figure "):
            match = re.fullmatch(r"figure (\w+) (-?[0-9.e+-]+|-?inf)", line.strip())
            if not match:
                raise Failed(f"unparsed line in {log}: {line}")
            found[match.group(1)] = float(match.group(2))
    return found


def header(title, run, sources):
    lines = [f"{title}, run {run}",
             f"Written by scripts/hold_reports.py at commit {commit()} from:"]
    lines += [f"  {pathlib.Path(path).name}  sha256 {sha256(path)}" for path in sources]
    return lines


def require(*paths):
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise Failed(f"{path} does not exist")


# HOLD-BUFFER SHARE
CLASS_TEXT = {
    "hold": "hold buffers (named hold<N> by hold repair)",
    "delay": "delay cells (the kit's HB cells)",
    "logic": "logic, flip-flops and clock gates",
    "clock_tree": "clock tree buffers and inverters",
    "repair": "repair buffers (slew, load, setup, port buffers)",
    "rtl": "buffers instantiated in the RTL",
    "synthesis": "buffers from synthesis",
}


def share(args):
    require(args.db)
    out = pathlib.Path(args.out)
    with tempfile.TemporaryDirectory() as scratch:
        log = pathlib.Path(scratch) / "hold_share.log"
        try:
            text = openroad(SCRIPTS / "hold_share.tcl", {"DB": str(pathlib.Path(args.db).resolve())}, log,
                            1, args.timeout)
        except Failed:
            sys.stdout.write(log.read_text()[-3000:] if log.exists() else "")
            raise
    rows = []
    for line in text.splitlines():
        if not line.startswith("cells "):
            continue
        match = re.fullmatch(r"cells (\w+) (\S+) (\S+) (\d+) ([0-9.]+)", line.strip())
        if not match:
            raise Failed(f"unparsed line: {line}")
        rows.append((match.group(1), match.group(2), match.group(3), int(match.group(4)), float(match.group(5))))
    if not rows:
        raise Failed("no cells read")
    unknown = [row for row in rows if row[0] == "unknown_buffer"]
    if unknown:
        raise Failed(f"{sum(row[3] for row in unknown)} buffers of no known origin, prefixes "
                     f"{sorted({row[1] for row in unknown})}: a hold buffer may stand among them")

    def total(select):
        chosen = [row for row in rows if select(row)]
        return sum(row[3] for row in chosen), sum(row[4] for row in chosen)

    cell_count, cell_area = total(lambda row: row[0] not in ("macro", "physical"))
    hold_count, hold_area = total(lambda row: row[0] in ("hold", "delay"))
    physical_count, physical_area = total(lambda row: row[0] == "physical")
    macro_count, macro_area = total(lambda row: row[0] == "macro")
    percent = 100.0 * hold_area / cell_area
    passed = percent < HOLD_AREA_PCT

    lines = header("Hold-buffer share of standard-cell area", args.run, [args.db])
    lines += [
        "",
        f"{'PASS' if passed else 'FAIL'} hold buffers and delay cells {hold_area:,.1f} um2 ({hold_count:,} cells) "
        f"over {cell_area:,.1f} um2 of standard cells ({cell_count:,} cells): {percent:.2f}%, target under "
        f"{HOLD_AREA_PCT:g}%",
        "",
        "Standard-cell area is every cell but the macros and the physical-only cells. Taps, fill and decap are",
        "out: they carry no logic, and fill and decap take whatever room routing leaves, so counting them would",
        "make the share depend on the die size rather than the design. With them in, the share would read "
        f"{100.0 * hold_area / (cell_area + physical_area):.2f}%.",
        "A hold buffer is an instance whose name, below any wrapper's hierarchy, is hold followed by a number:",
        "hold repair names every cell it inserts so, in the hold stage before global routing and the ECO on the",
        "routed database alike, so the name does not tell the stages apart. Repair buffers carry the names place,",
        "wire, load_slew, rebuffer, split, clone, fanout, input and output, the scan ports' buffers port_buffer_, and",
        "clock tree buffers clkbuf, clkload, delaybuf, trimbuf (branch trims) and landbuf (the clk_host landing",
        "chain in shift mode). A delay cell is a cell of the kit's HB family, whatever its name. A buffer under any other",
        "name fails the report.",
        "",
        "By class:",
        f"  {'class':52s} {'cells':>8s} {'area um2':>10s} {'share':>7s}",
    ]
    for name in ("hold", "delay", "logic", "clock_tree", "repair", "rtl", "synthesis"):
        count, area = total(lambda row: row[0] == name)
        lines.append(f"  {CLASS_TEXT[name]:52s} {count:8,d} {area:10.1f} {100.0 * area / cell_area:6.2f}%")
    lines.append(f"  {'standard cells':52s} {cell_count:8,d} {cell_area:10.1f}")
    lines.append(f"  {'taps, fill and decap (out)':52s} {physical_count:8,d} {physical_area:10.1f}")
    lines.append(f"  {'macros (out)':52s} {macro_count:8,d} {macro_area:10.1f}")
    lines += ["", "Cell types counted:", f"  {'class':6s} {'master':28s} {'cells':>8s} {'area um2':>10s}"]
    counted = {}
    for row in rows:
        if row[0] in ("hold", "delay"):
            key = (row[0], row[2])
            count, area = counted.get(key, (0, 0.0))
            counted[key] = (count + row[3], area + row[4])
    for (kind, master), (count, area) in sorted(counted.items(), key=lambda item: -item[1][1]):
        lines.append(f"  {kind:6s} {master:28s} {count:8,d} {area:10.1f}")
    lines += ["", "Buffers by name, counted or not:", f"  {'name':16s} {'class':10s} {'cells':>8s} {'area um2':>10s}"]
    origins = {}
    for row in rows:
        if row[1] != "-":
            key = (row[1], row[0])
            count, area = origins.get(key, (0, 0.0))
            origins[key] = (count + row[3], area + row[4])
    for (origin, kind), (count, area) in sorted(origins.items(), key=lambda item: -item[1][1]):
        lines.append(f"  {origin:16s} {kind:10s} {count:8,d} {area:10.1f}")
    lines.append("hold_in_wrapper counts the hold buffers that stand under a wrapper's hierarchy (u_bank0/hold9178).")
    report = "\n".join(lines) + "\n"
    out.write_text(report)
    sys.stdout.write(report)
    return 0 if passed else 1


# HOLD AT TT
def signoff_endpoints(folder, mode):
    """Failing hold endpoints of the sign-off command's TT session: {pin: slack in ps}."""
    facts = pathlib.Path(folder) / "timing" / mode / "TT" / "sta.tsv"
    if not facts.is_file():
        raise Failed(f"no sign-off timing at {facts}")
    failing = {}
    worst = None
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min" and float(fields[4]) < 0:
            slack = float(fields[4]) * 1000.0
            failing[fields[5]] = min(slack, failing.get(fields[5], slack))
        elif fields[0] == "worst" and fields[1] == "min":
            worst = float(fields[2]) * 1000.0
    if worst is None:
        raise Failed(f"no worst hold slack in {facts}")
    return worst, failing


def typical_session(args, mode, folder):
    folder.mkdir(parents=True, exist_ok=True)
    environment = {"CORNER": "TT", "MODE": mode, "DB": str(pathlib.Path(args.db).resolve()),
                   "SPEF": str(pathlib.Path(args.spef).resolve()),
                   "SDC": str((pathlib.Path(args.constraints) / f"{mode}.sdc").resolve()),
                   "OUT": str(folder.resolve()), "CLOCKS": "0"}
    log = folder / "session.log"
    text = openroad(SCRIPTS / "timing_report.tcl", environment, log, args.threads, args.timeout)
    if "timing: parasitics on every loaded net" not in text:
        raise Failed(f"{mode}: no parasitics check in {log}")
    found = figures(text, log)
    for name in ("hold_slack_ps", "hold_failing_endpoints", "hold_failing_ports", "hold_total_ps", "setup_slack_ps"):
        if name not in found:
            raise Failed(f"no {name} figure in {mode} (log {log})")
    failing = {}
    for line in (folder / "hold_failing.txt").read_text().splitlines():
        slack, pin = line.split(" ", 1)
        failing[pin] = float(slack)
    if len(failing) != found["hold_failing_endpoints"]:
        raise Failed(f"{mode}: {len(failing)} endpoints listed against {found['hold_failing_endpoints']:g} counted")
    return found, failing


def typical(args):
    require(args.db, args.spef, *(pathlib.Path(args.constraints) / f"{mode}.sdc" for mode in ("func", "shift")))
    work = pathlib.Path(args.work)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {mode: pool.submit(typical_session, args, mode, work / mode) for mode in ("func", "shift")}
        results = {mode: future.result() for mode, future in futures.items()}

    lines = header("Hold at TT in both modes", args.run, [args.db, args.spef])
    lines += [
        "",
        "Each mode is timed in a session of its own with the TT libraries alone, the extracted parasitics read",
        "before and after the constraints, clocks propagated and clock gating checks on. In shift mode a case value",
        "of 0 on every clock gate's test enable lets scan_clk through the gates, so the registers behind them are",
        "timed as sign-off times them. Slack is in ps; an endpoint counts once, at its worst.",
        "",
        "Parasitics: every loaded net annotated in both sessions.",
        "",
        f"  {'mode':6s} {'hold WNS':>9s} {'failing':>8s} {'outputs':>8s} {'hold TNS':>10s} {'setup WNS':>10s}",
    ]
    verdicts = []
    for mode, (found, _) in results.items():
        lines.append(f"  {mode:6s} {found['hold_slack_ps']:9.2f} {found['hold_failing_endpoints']:8.0f} "
                     f"{found['hold_failing_ports']:8.0f} {found['hold_total_ps']:10.1f} {found['setup_slack_ps']:10.2f}")
        verdicts.append((mode, found["hold_slack_ps"] >= 0.0, found["hold_slack_ps"]))
    lines.append("")
    for mode, passed, slack in verdicts:
        lines.append(f"{'PASS' if passed else 'FAIL'} hold at TT in {mode}: {slack:.2f} ps, target 0 or more")

    if args.signoff:
        lines += ["", f"Against the sign-off command's TT sessions of the same database (timing/MODE/TT/sta.tsv):", "",
                  f"  {'mode':6s} {'WNS here':>9s} {'sign-off':>9s} {'failing':>8s} {'sign-off':>9s} "
                  f"{'both':>6s} {'only here':>10s} {'only sign-off':>14s}"]
        apart = []
        for mode, (found, failing) in results.items():
            worst, theirs = signoff_endpoints(args.signoff, mode)
            both = set(failing) & set(theirs)
            lines.append(f"  {mode:6s} {found['hold_slack_ps']:9.2f} {worst:9.2f} {len(failing):8d} {len(theirs):9d} "
                         f"{len(both):6d} {len(set(failing) - both):10d} {len(set(theirs) - both):14d}")
            spread = max((abs(failing[pin] - theirs[pin]) for pin in both), default=0.0)
            lines.append(f"         largest slack difference on an endpoint failing in both: {spread:.2f} ps")
            for pin in sorted(set(failing) ^ set(theirs))[:10]:
                apart.append(f"  {mode:6s} {pin}  here {failing.get(pin, float('nan')):.2f}  "
                             f"sign-off {theirs.get(pin, float('nan')):.2f}")
        if apart:
            lines += ["", "Endpoints failing on one side only (first ten a mode):"] + apart

    for mode, (_, failing) in results.items():
        lines += ["", f"Worst failing hold endpoints in {mode}:"]
        for pin, slack in sorted(failing.items(), key=lambda item: item[1])[:10]:
            lines.append(f"  {slack:9.2f}  {pin}")
    report = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(report)
    sys.stdout.write(report)
    return 0 if all(passed for _, passed, _ in verdicts) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("share", "typical"):
        command = commands.add_parser(name)
        command.add_argument("--db", required=True)
        command.add_argument("--run", required=True, help="name of the run that made the database")
        command.add_argument("--out", required=True, help="report file")
        command.add_argument("--timeout", type=int, default=1800)
        if name == "typical":
            command.add_argument("--spef", required=True)
            command.add_argument("--constraints", default=str(ROOT / "constraints"))
            command.add_argument("--work", required=True, help="folder for the session logs and paths")
            command.add_argument("--signoff", help="the sign-off command's run folder on the same database")
            command.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if not re.fullmatch(r"[\w.-]+", args.run):
        print(f"hold: run name {args.run!r} is not a plain name")
        return 2
    try:
        return share(args) if args.command == "share" else typical(args)
    except Failed as reason:
        print(f"hold: FAIL {reason}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
