#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]


def fail(message):
    print(f"FOUR_STATE FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log_path.write_text(output)
        fail(f"{command[0]} timed out after {timeout:g} s (log {log_path})")
    log_path.write_text(result.stdout)
    return result, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of uwb_analyzer in Icarus.")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the RTL files")
    parser.add_argument("--models", type=pathlib.Path, default=ROOT / "tests" / "models", help="kit cell and macro models")
    parser.add_argument("--bench", type=pathlib.Path, default=ROOT / "tests" / "four_state" / "four_state_tb.sv")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "four_state", help="output folder")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for each of compile and run")
    args = parser.parse_args()

    # SOURCES
    package = args.rtl / "uwb_pkg.sv"
    for path in (package, args.rtl / "uwb_analyzer.sv", args.bench):
        if not path.is_file():
            fail(f"missing file {path}")
    sources = [package] + sorted(path for path in args.rtl.glob("*.sv") if path.name != package.name)
    models = sorted(args.models.glob("*.v"))
    if not models:
        fail(f"no cell models in {args.models}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # COMPILE
    # The bench goes first so that its timescale also holds for the RTL and models, which have none.
    args.build.mkdir(parents=True, exist_ok=True)
    image = args.build / "four_state.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), str(args.bench)]
    command += [str(path) for path in sources + models]
    compiled, compile_seconds = run(command, args.build / "compile.log", args.timeout)
    problems = [line for line in compiled.stdout.splitlines() if re.search(r":\s*(syntax error|error|sorry)\b", line)]
    # Icarus only widens the sensitivity of such processes, which changes no result
    notes = [line for line in problems if "constant selects in always_* processes" in line]
    problems = [line for line in problems if line not in notes]
    if compiled.returncode != 0 or problems or not image.is_file():
        for line in problems[:40]:
            print(line)
        fail(f"iverilog exit code {compiled.returncode}, {len(problems)} error lines (log {args.build / 'compile.log'})")
    print(f"four_state: compiled {len(sources)} RTL files and {len(models)} models in {compile_seconds:.1f} s "
          f"({len(notes)} notes on always_* sensitivity)")

    # SIMULATE
    simulated, run_seconds = run(["vvp", "-n", str(image)], args.build / "run.log", args.timeout)
    lines = simulated.stdout.splitlines()
    for line in lines:
        if line.startswith("four_state:") or line.startswith("FOUR_STATE"):
            print(line)
    verdicts = [line for line in lines if line.startswith("FOUR_STATE")]
    print(f"four_state: simulation took {run_seconds:.1f} s (log {args.build / 'run.log'})")
    if simulated.returncode != 0:
        fail(f"vvp exit code {simulated.returncode}")
    if len(verdicts) == 1 and verdicts[0].startswith("FOUR_STATE FAIL"):
        sys.exit(1)
    if len(verdicts) != 1 or not verdicts[0].startswith("FOUR_STATE PASS"):
        fail("the bench gave no single pass line")


if __name__ == "__main__":
    main()
