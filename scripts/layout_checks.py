#!/usr/bin/env python3
"""Clock tree, cell-share and typical-corner hold targets of the specification that sign-off does not measure."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_name("layout_figures.tcl")

# Targets from the specification, in ps and percent
INSERTION_PS = {"clk_adc": 350.0, "clk_cfg": 420.0, "clk_host": 350.0}
SKEW_PS = 80.0
HOLD_AREA_PCT = 10.0
SLVT_PCT = 35.0


def figures(args, corner, mode):
    environment = dict(os.environ, CORNER=corner, MODE=mode, DB=args.db, SPEF=args.spef or "",
                       SDC=str(pathlib.Path(args.constraints) / f"{mode}.sdc"))
    log = pathlib.Path(args.out) / f"{mode}_{corner}.log"
    command = ["openroad", "-no_init", "-exit", "-threads", str(args.threads), str(SCRIPT)]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        raise SystemExit(f"layout: {mode} at {corner} timed out after {args.timeout} s")
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "Error" in run.stdout + run.stderr:
        raise SystemExit(f"layout: {mode} at {corner} failed, see {log}")
    found = {}
    for line in run.stdout.splitlines():
        if line.startswith("figure "):
            match = re.fullmatch(r"figure (\w+) (-?[0-9.e+-]+|-?inf)", line.strip())
            if not match:
                raise SystemExit(f"layout: unparsed line in {log}: {line}")
            found[match.group(1)] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)
    for path in (args.db, args.spef):
        if path and not pathlib.Path(path).is_file():
            raise SystemExit(f"layout: {path} does not exist")

    checks = []
    notes = []

    def judge(key, value, limit, passed, unit):
        checks.append((key, value, limit, passed, unit))

    # CLOCK TREES AT EVERY CORNER
    for corner in ("SS", "TT", "FF"):
        found = figures(args, corner, "func")
        for clock, limit in INSERTION_PS.items():
            name = f"{clock}_insertion_ps"
            if name not in found or f"{clock}_skew_ps" not in found:
                raise SystemExit(f"layout: no clock figures for {clock} at {corner}")
            judge(f"insertion_{clock}_{corner}", found[name], limit, found[name] <= limit, "ps")
            skew = found[f"{clock}_skew_ps"]
            judge(f"skew_{clock}_{corner}", skew, SKEW_PS, skew <= SKEW_PS, "ps")
        if "exchange_skew_ps" not in found:
            raise SystemExit(f"layout: no skew between clk_adc and clk_cfg at {corner}")
        skew = found["exchange_skew_ps"]
        judge(f"skew_exchange_{corner}", skew, SKEW_PS, skew <= SKEW_PS, "ps")
        # Clock gating checks between the two clocks are reported beside it, not judged: the specification's limit
        # is on registers that exchange data, and the sign-off command times these paths as setup and hold checks
        for name in ("exchange_paths", "exchange_gating_paths", "exchange_gating_skew_ps"):
            if name not in found:
                raise SystemExit(f"layout: no {name} figure at {corner}")
        notes.append(f"INFO {corner}: {found['exchange_paths']:.0f} register paths between clk_adc and clk_cfg; "
                     f"{found['exchange_gating_paths']:.0f} clock gating paths, widest skew "
                     f"{found['exchange_gating_skew_ps']:.2f} ps (not judged)")

        # CELL SHARES
        if corner == "TT":
            for name in ("hold_area_pct", "slvt_pct", "cells"):
                if name not in found:
                    raise SystemExit(f"layout: no {name} figure")
            judge("hold_buffer_share", found["hold_area_pct"], HOLD_AREA_PCT,
                  found["hold_area_pct"] < HOLD_AREA_PCT, "%")
            judge("slvt_share", found["slvt_pct"], SLVT_PCT, found["slvt_pct"] <= SLVT_PCT, "%")
            if "hold_slack_ps" not in found:
                raise SystemExit("layout: no hold figure at TT in func")
            judge("hold_typical_func", found["hold_slack_ps"], 0.0, found["hold_slack_ps"] >= 0.0, "ps")

    # HOLD AT THE TYPICAL CORNER IN SHIFT
    found = figures(args, "TT", "shift")
    if "hold_slack_ps" not in found:
        raise SystemExit("layout: no hold figure at TT in shift")
    judge("hold_typical_shift", found["hold_slack_ps"], 0.0, found["hold_slack_ps"] >= 0.0, "ps")

    lines = []
    for key, value, limit, passed, unit in checks:
        lines.append(f"{'PASS' if passed else 'FAIL'} {key:28s} {value:10.2f} {unit:3s} limit {limit:g}")
    report = "\n".join(lines + notes) + "\n"
    (pathlib.Path(args.out) / "layout_checks.txt").write_text(report)
    sys.stdout.write(report)
    failed = [key for key, _, _, passed, _ in checks if not passed]
    print(f"layout: {len(checks) - len(failed)} of {len(checks)} pass" + (f", failing {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
