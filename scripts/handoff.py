#!/usr/bin/env python3
"""Hand-off folder for the top-level owner, from the final results of one run."""
import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
DESIGN = "uwb_analyzer"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = ("clk_adc", "clk_cfg", "clk_host")


class Failed(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode != 0:
        raise Failed("no commit: " + head.stderr.strip())
    changed = subprocess.run(["git", "status", "--porcelain", "--", "scripts", "constraints", "Makefile"],
                             cwd=ROOT, capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + ("+changes" if changed else "")


def tool(command, environment, log, timeout):
    try:
        run = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True, text=True,
                             timeout=timeout)
    except FileNotFoundError:
        raise Failed(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        raise Failed(f"{' '.join(command[-2:])} timed out after {timeout} s")
    text = run.stdout + run.stderr
    log.write_text(text)
    errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
    if run.returncode != 0 or errors:
        raise Failed(f"{log.name}: {errors[0] if errors else 'exit ' + str(run.returncode)} (log {log})")
    return run.stdout


def openroad(script, environment, log, timeout, python=False):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]
    command += ["-python", str(script)] + environment.pop("ARGS", []) if python else [str(script)]
    return tool(command, environment, log, timeout)


def figures(text):
    found = {}
    for line in text.splitlines():
        if line.startswith("figure "):
            match = re.fullmatch(r"figure (\w+) (-?[0-9.e+-]+|-?inf)", line.strip())
            if not match:
                raise Failed(f"unparsed line: {line}")
            found[match.group(1)] = float(match.group(2))
    return found


# CONSTRAINTS
# The constraints source the sign-off command's sdc.tcl for the port budgets' reference registers. The folder
# gets them with every sourced file written in place, so that nothing outside it is read.
SOURCED = re.compile(r"^\s*(source|read_sdc|include)\s+(\S+)\s*$")


def flattened(path, depth=0):
    if depth > 4:
        raise Failed(f"{path}: sources nest too deep")
    lines = []
    for line in pathlib.Path(path).read_text().splitlines():
        match = SOURCED.match(line)
        if match:
            target = pathlib.Path(os.path.expandvars(match.group(2)))
            if not target.is_absolute():
                target = ROOT / target
            if not target.is_file():
                raise Failed(f"{path}: sourced file {target} does not exist")
            lines.append(f"# {line.strip()}, written in place")
            lines += flattened(target, depth + 1)
            lines.append(f"# end of {target.name}")
        else:
            lines.append(line)
    return lines


def view_constraints(lines):
    """The functional constraints for the timing views: no driving cell and no derates."""
    kept = [line for line in lines if not re.match(r"\s*(set_driving_cell|set_timing_derate)\b", line)]
    if len(lines) - len(kept) < 2 or any(re.search(r"\bset_(driving_cell|timing_derate)\b", line) for line in kept):
        raise Failed("func.sdc: driving cell or derates not found on lines of their own")
    return kept


# SUMMARY
def summary(run, found):
    lines = [f"Timing of {DESIGN}, run {run}, on the routed database with its extracted parasitics", "",
             "Each corner and mode in a session of its own. Slack in ps; an endpoint counts once, at its worst.",
             "", f"{'mode':6s} {'corner':6s} {'setup WNS':>10s} {'TNS':>10s} {'failing':>8s} "
                 f"{'hold WNS':>10s} {'TNS':>10s} {'failing':>8s} {'outputs':>8s}"]
    for mode in MODES:
        for corner in CORNERS:
            f = found[(mode, corner)]
            lines.append(f"{mode:6s} {corner:6s} {f['setup_slack_ps']:10.1f} {f['setup_total_ps']:10.1f} "
                         f"{f['setup_failing_endpoints']:8.0f} {f['hold_slack_ps']:10.1f} {f['hold_total_ps']:10.1f} "
                         f"{f['hold_failing_endpoints']:8.0f} {f['hold_failing_ports']:8.0f}")
    lines += ["", "Clock insertion delay and skew in func, ps: latest arrival at a register or macro clock pin "
                  "from the clock port,", "and the spread of those arrivals, nominal (no derates) and, in "
                  "brackets, with the constraints' 5% derates.", "",
              f"{'clock':9s} {'corner':6s} {'sinks':>6s} {'insertion':>10s} {'':9s} {'earliest':>9s} {'':9s} "
              f"{'skew':>7s} {'':9s}"]
    for clock in CLOCKS:
        for corner in CORNERS:
            f = found[("func", corner)]
            lines.append(f"{clock:9s} {corner:6s} {f[clock + '_sinks']:6.0f} {f[clock + '_insertion_ps']:10.1f} "
                         f"({f[clock + '_insertion_derated_ps']:7.1f}) {f[clock + '_earliest_ps']:9.1f} "
                         f"({f[clock + '_earliest_derated_ps']:7.1f}) {f[clock + '_skew_ps']:7.1f} "
                         f"({f[clock + '_skew_derated_ps']:7.1f})")
    lines += ["", "Mean clock arrival at the registers, from which the port budgets count (derated, as the "
                  "constraints read it), ps:", "", f"{'clock':9s} " + " ".join(f"{corner:>8s}" for corner in CORNERS)]
    for clock, mode in [(clock, "func") for clock in CLOCKS] + [("scan_clk", "shift")]:
        lines.append(f"{clock:9s} " + " ".join(f"{found[(mode, corner)][clock + '_mean_ps']:8.1f}" for corner in CORNERS))
    lines.append("")
    for corner in CORNERS:
        f = found[("func", corner)]
        lines.append(f"{'exchange':9s} {corner:6s} {f['exchange_paths']:6.0f} paths between clk_adc and clk_cfg, "
                     f"skew {f['exchange_skew_ps']:.1f} ({f['exchange_skew_derated_ps']:.1f})")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder with 6_final.odb, .def, .gds, .v and .spef")
    parser.add_argument("--run", required=True, help="name of the run that made the results")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", help="the flow's record of the scan chains, which the traced chains must match")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if not re.fullmatch(r"[\w.-]+", args.run):
        print(f"handoff: run name {args.run!r} is not a plain name")
        return 2

    results = pathlib.Path(args.results).resolve()
    out = pathlib.Path(args.out).resolve()
    logs = out.parent / (out.name + "_logs")
    times = {}
    try:
        for suffix in ("odb", "def", "gds", "v", "spef"):
            if not (results / f"6_final.{suffix}").is_file():
                raise Failed(f"{results / f'6_final.{suffix}'} does not exist")
        for folder in (out, logs):
            if folder.exists():
                shutil.rmtree(folder)
        for folder in ("layout", "netlist", "parasitics", "constraints", "liberty", "reports"):
            (out / folder).mkdir(parents=True)
        logs.mkdir()
        version = commit()
        start = time.monotonic()

        # LAYOUT, NETLIST AND PARASITICS
        # ASAP7 has one set of extraction rules, so sign-off extracts the same parasitics for SS, TT and FF
        # and one SPEF serves all three corners
        copies = {"odb": "layout", "def": "layout", "gds": "layout", "v": "netlist", "spef": "parasitics"}
        for suffix, folder in copies.items():
            shutil.copyfile(results / f"6_final.{suffix}", out / folder / f"{DESIGN}.{suffix}")
        times["copies"] = time.monotonic() - start
        odb_path = str(out / "layout" / f"{DESIGN}.odb")
        spef_path = str(out / "parasitics" / f"{DESIGN}.spef")

        # CONSTRAINTS
        for mode in MODES:
            lines = flattened(ROOT / "constraints" / f"{mode}.sdc")
            (out / "constraints" / f"{mode}.sdc").write_text("\n".join(lines) + "\n")
            if mode == "func":
                view = view_constraints(lines)
                (out / "liberty" / "func_view.sdc").write_text("\n".join(view) + "\n")

        # SESSIONS
        # One corner and one mode each, all from the copies in the folder
        jobs = {"scan": ("python", SCRIPTS / "scan_chains.py",
                         {"ARGS": ["--db", odb_path, "--out", str(out / "netlist" / f"{DESIGN}_scan_chains.txt")]
                          + (["--record", args.record] if args.record else [])}),
                "lef": ("tcl", SCRIPTS / "write_views.tcl", {"DB": odb_path, "LEF": str(out / "layout" / f"{DESIGN}.lef")})}
        for corner in CORNERS:
            jobs[f"liberty_{corner}"] = ("tcl", SCRIPTS / "write_views.tcl",
                                         {"DB": odb_path, "SPEF": spef_path, "CORNER": corner,
                                          "SDC": str(out / "liberty" / "func_view.sdc"),
                                          "LIBERTY": str(out / "liberty" / f"{DESIGN}_func_{corner}.lib")})
            for mode in MODES:
                folder = out / "reports" / f"{mode}_{corner}"
                folder.mkdir()
                jobs[f"timing_{mode}_{corner}"] = ("tcl", SCRIPTS / "timing_report.tcl",
                                                   {"DB": odb_path, "SPEF": spef_path, "CORNER": corner, "MODE": mode,
                                                    "SDC": str(out / "constraints" / f"{mode}.sdc"), "OUT": str(folder),
                                                    "CLOCKS": "1",
                                                    "WRITE_SDC": str(out / "constraints" / f"{mode}_{corner}_as_read.sdc")})

        def session(name):
            kind, script, environment = jobs[name]
            begun = time.monotonic()
            text = openroad(script, dict(environment), logs / f"{name}.log", args.timeout, python=kind == "python")
            return text, time.monotonic() - begun

        found = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {name: pool.submit(session, name) for name in jobs}
            failures = []
            for name, future in futures.items():
                try:
                    text, seconds = future.result()
                except Failed as reason:
                    failures.append(f"{name}: {reason}")
                    continue
                times[name] = seconds
                if name.startswith("timing_"):
                    _, mode, corner = name.split("_")
                    found[(mode, corner)] = figures(text)
            if failures:
                raise Failed("; ".join(failures))
        for corner in CORNERS:
            view = out / "liberty" / f"{DESIGN}_func_{corner}.lib"
            if not view.is_file() or f"cell (\"{DESIGN}\")" not in view.read_text() \
                    and f"cell ({DESIGN})" not in view.read_text():
                raise Failed(f"{view.name} holds no cell {DESIGN}")
        needed = [f"{kind}_{item}" for kind in ("setup", "hold")
                  for item in ("slack_ps", "total_ps", "failing_endpoints", "failing_ports")]
        needed += [f"{clock}_{item}" for clock in CLOCKS
                   for item in ("sinks", "insertion_ps", "insertion_derated_ps", "earliest_ps", "earliest_derated_ps",
                                "skew_ps", "skew_derated_ps")]
        needed += ["exchange_paths", "exchange_skew_ps", "exchange_skew_derated_ps"]
        for (mode, corner), values in found.items():
            means = [f"{clock}_mean_ps" for clock in (CLOCKS if mode == "func" else ("scan_clk",))]
            for name in (needed if mode == "func" else needed[:8]) + means:
                if name not in values:
                    raise Failed(f"no figure {name} in {mode} at {corner}")
        (out / "reports" / "summary.txt").write_text(summary(args.run, found))

        # MANIFEST
        rows = []
        for path in sorted(p for p in out.rglob("*") if p.is_file()):
            rows.append(f"{path.relative_to(out)}\t{args.run}\t{version}\t{sha256(path)}")
        (out / "manifest.tsv").write_text("file\trun\tcommit\tsha256\n" + "\n".join(rows) + "\n")
        times["total"] = time.monotonic() - start
    except Failed as reason:
        print(f"handoff: FAIL {reason}")
        return 1

    with open(logs / "times.txt", "w") as stream:
        for name, seconds in times.items():
            stream.write(f"{name:20s} {seconds:7.0f} s\n")
    sys.stdout.write((out / "reports" / "summary.txt").read_text())
    print(f"handoff: PASS {len(rows)} files in {out}, {times['total']:.0f} s; times in {logs / 'times.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
