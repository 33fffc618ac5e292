#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
MUTATE = ROOT / "tests" / "negative" / "mutate_db.py"


class NotRun(Exception):
    pass


def require(path):
    if not pathlib.Path(path).is_file():
        raise NotRun(f"missing input {path}")
    return pathlib.Path(path)


def run(command, log, timeout, cwd=None, env=None):
    if shutil.which(command[0]) is None:
        raise NotRun(f"{command[0]} not found")
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=cwd, env=None if env is None else dict(os.environ, **env))
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        raise NotRun(f"{command[0]} timed out after {timeout:g} s (log {log})")
    log.write_text(result.stdout)
    return result.returncode, result.stdout, time.monotonic() - start


def line_of(text, match):
    """The line on which a match ends."""
    position = max(match.start(), match.end() - 1)
    end = text.find("\n", position)
    return text[text.rfind("\n", 0, position) + 1:end if end >= 0 else None].strip()


class Inputs:
    def __init__(self, args):
        self.args = args
        self.results = args.results.resolve()
        self.work = args.work.resolve()
        self.build = args.build.resolve()
        self.openroad = ["openroad", "-no_init", "-threads", str(args.threads)]

    def result(self, name):
        return require(self.results / name)

    def chains(self):
        return require(self.work / "scan_chains.txt")

    # BAD INPUTS
    def copy_without(self, folder, source, file_name, lines):
        """Copy of a source folder with lines taken out of one file, each of which must occur there exactly once."""
        copy = folder / source
        shutil.copytree(ROOT / source, copy)
        path = copy / file_name
        text = path.read_text()
        for line in lines:
            if text.count(line + "\n") != 1:
                raise NotRun(f"the line {line.strip()!r} is not in {source}/{file_name} exactly once")
            text = text.replace(line + "\n", "", 1)
        path.write_text(text)
        return copy

    def mutated_db(self, folder, source, mutation, *options):
        out = folder / f"{mutation}.odb"
        command = self.openroad + ["-python", "-exit", str(MUTATE), mutation, "--db", str(source), "--out", str(out)]
        command += [str(option) for option in options]
        code, output, _ = run(command, folder / "mutate.log", self.args.timeout)
        notes = [line for line in output.splitlines() if line.startswith("mutate:")]
        if code != 0 or not out.is_file():
            raise NotRun(f"mutation {mutation} failed: {' / '.join(notes[-3:]) or 'see ' + str(folder / 'mutate.log')}")
        return out, notes

    def chains_swapped(self, folder, chain, first, second):
        """Copy of the chain file with two flops of one chain listed in each other's place."""
        lines = self.chains().read_text().splitlines()
        start = lines.index(next(line for line in lines if re.fullmatch(rf"chain {chain} \S+ \d+", line)))
        positions = (start + first, start + second)
        for position in positions:
            if position >= len(lines) or not lines[position].startswith("  "):
                raise NotRun(f"chain {chain} has no flop {position - start}")
        lines[positions[0]], lines[positions[1]] = lines[positions[1]], lines[positions[0]]
        out = folder / "scan_chains.txt"
        out.write_text("\n".join(lines) + "\n")
        return out, [f"chain {chain}: flops {first} and {second} swapped "
                     f"({lines[positions[1]].strip()}, {lines[positions[0]].strip()})"]

    def config_with(self, folder, key, value):
        path = ROOT / "flow" / "config.mk"
        text = path.read_text()
        pattern = rf"^export {key} = \S+$"
        if len(re.findall(pattern, text, re.M)) != 1:
            raise NotRun(f"{key} is not set exactly once in {path}")
        out = folder / "config.mk"
        out.write_text(re.sub(pattern, f"export {key} = {value}", text, flags=re.M))
        return out

    def spef_without_net(self, folder):
        """Copy of the final parasitics without the section of the first net that has a load."""
        source = self.result("6_final.spef")
        out = folder / "6_final.spef"
        names = {}
        dropped = None
        with open(source) as reader, open(out, "w") as writer:
            section = []
            for line in reader:
                if dropped is None and line.startswith("*D_NET"):
                    section = [line]
                    continue
                if section:
                    section.append(line)
                    if line.startswith("*END"):
                        loads = [entry for entry in section if re.match(r"\*[IP] \S+ I\b", entry)]
                        if loads and dropped is None:
                            dropped = section[0].split()[1]
                        else:
                            writer.writelines(section)
                        section = []
                    continue
                match = re.match(r"(\*\d+) (\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2)
                writer.write(line)
        if dropped is None:
            raise NotRun(f"no net with a load in {source}")
        return out, [f"6_final.spef copy without the parasitics of net {names.get(dropped, dropped)}"]

    # CHECK COMMANDS
    def four_state(self, folder, rtl):
        return ["python3", str(ROOT / "tests" / "four_state" / "run.py"), "--rtl", str(rtl),
                "--build", str(folder / "four_state")]

    def scan_shift(self, folder, odb, chains):
        return ["python3", str(ROOT / "tests" / "scan_shift" / "scan_shift.py"), "--odb", str(odb),
                "--chains", str(chains), "--build", str(folder / "scan_shift")]

    def check_floorplan(self, placed, chains=None, config=None):
        return self.openroad + ["-python", "-exit", str(ROOT / "scripts" / "check_floorplan.py"),
                                "--synth-odb", str(self.result("1_synth.odb")),
                                "--placed-odb", str(placed),
                                "--floorplan", str(require(self.work / "floorplan" / "floorplan.json")),
                                "--chains", str(chains or self.chains()),
                                "--config", str(config or ROOT / "flow" / "config.mk")]

    def ci_checks(self, folder, db, constraints_folder=ROOT):
        """ci_checks.tcl reads constraints/MODE.sdc from its working folder and writes grid reports beside RESULTS."""
        (folder / "results").mkdir()
        command = self.openroad + ["-exit", str(ROOT / "flow" / "ci_checks.tcl")]
        environment = {"MODE": "func", "DB": str(db), "RESULTS": str(folder / "results")}
        return command, {"cwd": constraints_folder, "env": environment}

    def layout_checks(self, folder, db):
        return ["python3", str(ROOT / "scripts" / "layout_checks.py"), "--db", str(db),
                "--constraints", str(ROOT / "constraints"), "--out", str(folder / "layout_checks"),
                "--threads", str(self.args.threads), "--timeout", str(int(self.args.timeout))]


    def hold_share(self, folder, db):
        return ["python3", str(ROOT / "scripts" / "hold_reports.py"), "share", "--db", str(db), "--run", "negative",
                "--out", str(folder / "hold-share.txt")]

    def hold_typical(self, folder, spef):
        return ["python3", str(ROOT / "scripts" / "hold_reports.py"), "typical", "--db",
                str(self.result("6_final.odb")), "--spef", str(spef), "--run", "negative",
                "--out", str(folder / "hold-typical.txt"), "--work", str(folder / "work"),
                "--threads", str(max(1, self.args.threads // 2)), "--timeout", str(int(self.args.timeout))]

    def clock_segments(self, folder, db):
        """The slow corner only, since each corner takes a session of its own."""
        return ["python3", str(ROOT / "scripts" / "clock_segments.py"), "--db", str(db),
                "--spef", str(self.result("6_final.spef")), "--run", "negative", "--corners", "SS",
                "--out", str(folder / "clock-segments.txt"), "--work", str(folder / "work"),
                "--threads", str(min(3, self.args.threads)), "--timeout", str(int(self.args.timeout))]

    def segment_sessions(self, folder, corners, change):
        """The segment report's verdict on sessions rebuilt from the release 1.0 record, without OpenROAD."""
        return ["python3", str(ROOT / "tests" / "negative" / "segment_sessions.py"), "--corners", *corners,
                "--change", change, "--out", str(folder / "clock-segments.txt")]

    def scan_trace(self, folder, db):
        return self.openroad + ["-python", "-exit", str(ROOT / "scripts" / "scan_chains.py"), "--db", str(db),
                                "--out", str(folder / "scan_chains.txt"), "--record", str(self.chains())]


# CASES
# name, check, the good input's lines that show the item passing, the lines the check must print on its bad input,
# and the bad input
def bvalid_without_reset(inputs, folder):
    rtl = inputs.copy_without(folder, "rtl", "axil_slave.sv", ["      bvalid_q <= 1'b0;"])
    return inputs.four_state(folder, rtl), ["axil_slave.sv: bvalid_q left without reset"]


def tvalid_without_reset(inputs, folder):
    rtl = inputs.copy_without(folder, "rtl", "result_fifo.sv", ["      tvalid_q <= 1'b0;"])
    return inputs.four_state(folder, rtl), ["result_fifo.sv: tvalid_q left without reset"]


def chain_broken(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("3_3_place_gp.odb"), "break-chain",
                                  "--chains", inputs.chains(), "--chain", 2, "--position", 100)
    return inputs.scan_shift(folder, db, inputs.chains()), notes


def chain_order_swapped(inputs, folder):
    chains, notes = inputs.chains_swapped(folder, 6, 10, 11)
    return inputs.scan_shift(folder, inputs.result("3_3_place_gp.odb"), chains), notes


def core_narrowed(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("3_3_place_gp.odb"), "narrow-core", "--fraction", 0.1)
    return inputs.check_floorplan(db), notes


def clock_pin_moved(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("3_3_place_gp.odb"), "move-pin", "--port", "clk_adc")
    return inputs.check_floorplan(db), notes


def macro_turned(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("3_3_place_gp.odb"), "turn-macro", "--orient", "R180")
    return inputs.check_floorplan(db), notes


def chain_broken_floorplan(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("3_3_place_gp.odb"), "break-chain",
                                  "--chains", inputs.chains(), "--chain", 2, "--position", 100)
    return inputs.check_floorplan(db), notes


def chain_order_swapped_floorplan(inputs, folder):
    chains, notes = inputs.chains_swapped(folder, 6, 10, 11)
    return inputs.check_floorplan(inputs.result("3_3_place_gp.odb"), chains=chains), notes


def routing_on_supply_layers(inputs, folder):
    config = inputs.config_with(folder, "MAX_ROUTING_LAYER", "M9")
    return inputs.check_floorplan(inputs.result("3_3_place_gp.odb"), config=config), \
        ["config.mk: MAX_ROUTING_LAYER = M9"]


def stream_output_delay_removed(inputs, folder):
    constraints = inputs.copy_without(folder, "constraints", "func.sdc",
                                      ["set_output_delay {*}$host_outside -max 625 $stream_outputs",
                                       "set_output_delay {*}$host_outside -min 0 $stream_outputs"])
    return inputs.ci_checks(folder, inputs.result("3_3_place_gp.odb"), constraints.parent), \
        ["func.sdc: no output delay on the AXI4-Stream outputs"]


def macro_turned_ci(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("3_3_place_gp.odb"), "turn-macro", "--orient", "R180")
    return inputs.ci_checks(folder, db), notes


def supply_pin_dropped(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("3_3_place_gp.odb"), "drop-supply", "--pin", "VDD")
    return inputs.ci_checks(folder, db), notes


def no_clock_tree(inputs, folder):
    return inputs.layout_checks(folder, inputs.result("3_place.odb")), ["3_place.odb as it is, before the clock tree"]


def slvt_swapped(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("3_place.odb"), "slvt-share", "--share", 0.40)
    return inputs.layout_checks(folder, db), notes


def hold_buffers_added(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("3_place.odb"), "hold-buffers", "--share", 0.12)
    return inputs.layout_checks(folder, db), notes


def late_host_clock(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("4_cts.odb"), "late-clock",
                                  "--flop", "u_clock_reset/u_host_reset_sync/stage2_q$_DFF_P_", "--stages", 20)
    return inputs.layout_checks(folder, db), notes


def final_hold_buffers_added(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("6_final.odb"), "hold-buffers", "--share", 0.12)
    return inputs.hold_share(folder, db), notes


def final_hold_buffer_renamed(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("6_final.odb"), "rename-buffer", "--name", "spare_buffer_1")
    return inputs.hold_share(folder, db), notes


def final_net_unannotated(inputs, folder):
    spef, notes = inputs.spef_without_net(folder)
    return inputs.hold_typical(folder, spef), notes


def final_chain_broken(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("6_final.odb"), "break-chain",
                                  "--chains", inputs.chains(), "--chain", 2, "--position", 100)
    return inputs.scan_trace(folder, db), notes


# Every buffer of the clk_host tree above its gates takes the weakest delay cell. Swapped cells keep their nets,
# so the extracted parasitics still apply.
def final_host_tree_slowed(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("6_final.odb"), "swap-tree",
                                  "--inst", "u_clock_reset/u_host_root/u_cell", "--master", "HB1xp67_ASAP7_75t_L")
    return inputs.clock_segments(folder, db), notes


def final_host_tree_inverted(inputs, folder):
    db, notes = inputs.mutated_db(folder, inputs.result("6_final.odb"), "swap-cell",
                                  "--inst", "clkbuf_0_clk_host_root", "--master", "INVx11_ASAP7_75t_L")
    return inputs.clock_segments(folder, db), notes


def final_database_missing(inputs, folder):
    return inputs.clock_segments(folder, folder / "6_final.odb"), ["no 6_final.odb in the case folder"]


# The release 1.0 record's SS corner misses clk_adc insertion, which its TT and FF corners meet
def record_slow_corner(inputs, folder):
    return inputs.segment_sessions(folder, ["SS"], "none"), ["release 1.0 record, SS corner as recorded"]


def record_early_register(inputs, folder):
    return inputs.segment_sessions(folder, ["TT", "FF"], "early-register"), \
        ["release 1.0 record, TT and FF, the earliest clk_cfg arrival at TT 100 ps earlier"]


def record_unfinished(inputs, folder):
    return inputs.segment_sessions(folder, ["TT", "FF"], "unfinished"), \
        ["release 1.0 record, TT and FF, the TT session without its last line"]


def record_unparsed(inputs, folder):
    return inputs.segment_sessions(folder, ["TT", "FF"], "unparsed"), \
        ["release 1.0 record, TT and FF, the clk_adc gate line at TT without its pin"]


# GOOD INPUTS
# Each good input is checked once, and a case passes only if its item passes there and fails on its bad input.
REFERENCES = {
    "four_state": lambda inputs, folder: (inputs.four_state(folder, ROOT / "rtl"), []),
    "scan_shift": lambda inputs, folder: (inputs.scan_shift(folder, inputs.result("3_3_place_gp.odb"),
                                                           inputs.chains()), []),
    "floorplan": lambda inputs, folder: (inputs.check_floorplan(inputs.result("3_3_place_gp.odb")), []),
    "ci_checks": lambda inputs, folder: (inputs.ci_checks(folder, inputs.result("3_3_place_gp.odb")), []),
    "layout_clock_tree": lambda inputs, folder: (inputs.layout_checks(folder, inputs.result("4_cts.odb")), []),
    # The placed database before its clock tree is the bad input of one case and the good input of two
    "layout_no_clock_tree": no_clock_tree,
    "hold_share": lambda inputs, folder: (inputs.hold_share(folder, inputs.result("6_final.odb")), []),
    "hold_typical": lambda inputs, folder: (inputs.hold_typical(folder, inputs.result("6_final.spef")), []),
    "scan_trace": lambda inputs, folder: (inputs.scan_trace(folder, inputs.result("6_final.odb")), []),
    "clock_segments": lambda inputs, folder: (inputs.clock_segments(folder, inputs.result("6_final.odb")), []),
    # Rows over budget with every target met, so the report passes and lists them
    "segment_record": lambda inputs, folder: (inputs.segment_sessions(folder, ["TT", "FF"], "none"), []),
}


# ci_checks.tcl prints no line for a macro or supply pin that passes, so its good input must get through to the
# last supply check without a failing line of that kind
CI_COMPLETE_WITHOUT = r"\A(?![\s\S]*^ci: FAIL {})[\s\S]*^ci: pass supply VSS connected"


CASES = [
    ("four_state_bvalid", "four_state", ("four_state", r"^FOUR_STATE PASS"),
     [r"^four_state: s_axil_bvalid is x", r"^FOUR_STATE FAIL: \d+ unknown control values"], bvalid_without_reset),
    ("four_state_tvalid", "four_state", ("four_state", r"^FOUR_STATE PASS"),
     [r"^four_state: m_axis_tvalid is x", r"^FOUR_STATE FAIL: \d+ unknown control values"], tvalid_without_reset),
    ("scan_shift_broken", "scan_shift", ("scan_shift", r"^\s+2\s+clk_adc\s+\d+\s+\d+\s+PASS$"),
     [r"^\s+2\s+clk_adc\s+\d+\s+\S+\s+FAIL$", r"^\s+scan_out does not return the pattern after \d+ flops",
      r"^SCAN_SHIFT FAIL: \d+ failed checks over 8 chains"], chain_broken),
    ("scan_shift_order", "scan_shift", ("scan_shift", r"^\s+6\s+clk_cfg\s+\d+\s+\d+\s+PASS$"),
     [r"^\s+6\s+clk_cfg\s+\d+\s+\S+\s+FAIL$", r"^\s+flop 1[01] \(\S+\) holds [01], expected [01]$",
      r"^SCAN_SHIFT FAIL: \d+ failed checks over 8 chains"], chain_order_swapped),
    ("floorplan_utilization", "check_floorplan", ("floorplan", r"^PASS starting utilization"),
     [r"^FAIL starting utilization 0\.\d+", r"^FAIL check_floorplan: \d+ failures"], core_narrowed),
    ("floorplan_pin_side", "check_floorplan", ("floorplan", r"^PASS port clk_adc on the left edge"),
     [r"^FAIL port clk_adc on the left edge", r"^FAIL check_floorplan: \d+ failures"], clock_pin_moved),
    ("floorplan_macro_orientation", "check_floorplan", ("floorplan", r"^PASS \S+ orientation (R0|MY)$"),
     [r"^FAIL \S+ orientation R180$", r"^FAIL check_floorplan: \d+ failures"], macro_turned),
    ("floorplan_chain", "check_floorplan", ("floorplan", r"^PASS chain 2 stitched from scan_in\[2\]"),
     [r"^FAIL chain 2 stitched from scan_in\[2\] to scan_out\[2\], broken at",
      r"^FAIL check_floorplan: \d+ failures"], chain_broken_floorplan),
    ("floorplan_chain_order", "check_floorplan", ("floorplan", r"^PASS chain 6 stitched from scan_in\[6\]"),
     [r"^FAIL chain 6 stitched from scan_in\[6\] to scan_out\[6\], broken at",
      r"^FAIL check_floorplan: \d+ failures"], chain_order_swapped_floorplan),
    ("floorplan_routing_layers", "check_floorplan", ("floorplan", r"^PASS signal routing layers M\d to M\d within"),
     [r"^FAIL signal routing layers M\d to M9 within M1 to M7", r"^FAIL check_floorplan: \d+ failures"],
     routing_on_supply_layers),
    ("ci_output_delay", "ci_checks", ("ci_checks", r"^ci: pass func no outputs without delay"),
     [r"^ci: FAIL func outputs without delay"], stream_output_delay_removed),
    ("ci_macro_orientation", "ci_checks", ("ci_checks", CI_COMPLETE_WITHOUT.format("macro")),
     [r"^ci: FAIL macro \S+ R180 "], macro_turned_ci),
    ("ci_supply_pin", "ci_checks", ("ci_checks", CI_COMPLETE_WITHOUT.format("supply pin")),
     [r"^ci: FAIL supply pin \S+/VDD unconnected"], supply_pin_dropped),
    # Without a tree every insertion, skew and typical hold figure fails. Of these, only the clk_host figures pass
    # on the database with its tree.
    ("layout_no_clock_tree", "layout_checks",
     ("layout_clock_tree", [r"^PASS insertion_clk_host_SS\s", r"^PASS skew_clk_host_SS\s"]),
     [rf"^FAIL {item}_{clock}_SS\s" for item in ("insertion", "skew") for clock in ("clk_adc", "clk_cfg", "clk_host")]
     + [r"^FAIL skew_exchange_SS\s", r"^FAIL hold_typical_func\s", r"^FAIL hold_typical_shift\s",
        r"^layout: \d+ of \d+ pass, failing"], no_clock_tree),
    ("layout_slvt_share", "layout_checks", ("layout_no_clock_tree", r"^PASS slvt_share\s"),
     [r"^FAIL slvt_share\s", r"^layout: \d+ of \d+ pass, failing .*slvt_share"], slvt_swapped),
    ("layout_hold_buffers", "layout_checks", ("layout_no_clock_tree", r"^PASS hold_buffer_share\s"),
     [r"^FAIL hold_buffer_share\s", r"^layout: \d+ of \d+ pass, failing .*hold_buffer_share"], hold_buffers_added),
    ("layout_late_clock", "layout_checks",
     ("layout_clock_tree", [r"^PASS insertion_clk_host_SS\s", r"^PASS skew_clk_host_SS\s"]),
     [r"^FAIL insertion_clk_host_SS\s", r"^FAIL skew_clk_host_SS\s",
      r"^layout: \d+ of \d+ pass, failing .*insertion_clk_host_SS"], late_host_clock),
    ("hold_share_over", "hold_reports share", ("hold_share", r"^PASS hold buffers and delay cells"),
     [r"^FAIL hold buffers and delay cells .*: \d+\.\d+%, target under 10%"], final_hold_buffers_added),
    ("hold_share_name", "hold_reports share", ("hold_share", r"^PASS hold buffers and delay cells"),
     [r"^hold: FAIL 1 buffers of no known origin, prefixes \['spare_buffer'\]"], final_hold_buffer_renamed),
    ("hold_typical_parasitics", "hold_reports typical", ("hold_typical", r"^Parasitics: every loaded net annotated"),
     [r"^hold: FAIL .*1 loaded drivers without parasitics"], final_net_unannotated),
    ("scan_trace_broken", "scan_chains", ("scan_trace", r"^scan: PASS 8 chains"),
     [r"^scan: FAIL chain 2: after \S+ the chain reaches 2 scan inputs"], final_chain_broken),
    ("clock_segments_insertion", "clock_segments",
     ("clock_segments", r"^\s+clk_host\s+insertion, latest clock pin\s+\d+\.\d+\s+350\s+PASS$"),
     [r"^\s+clk_host\s+insertion, latest clock pin\s+\d+\.\d+\s+350\s+FAIL$", r"^FAIL \d+ of \d+ targets missed$",
      r"^\s+SS clk_host insertion \d+\.\d+ ps, limit 350$",
      r"^\s+cause: clk_host root mux output to gate clock pins \d+\.\d+ ps, budget 125$"], final_host_tree_slowed),
    ("clock_segments_inverted", "clock_segments",
     ("clock_segments", r"^\s+clk_host\s+gate output to register clock pins\s+\d+\s.*\swithin$"),
     [r"^segments: FAIL clock_segments\.tcl failed: Error: .* on the clk_host tree "
      r"(sees the falling edge|is no rising)"],
     final_host_tree_inverted),
    ("clock_segments_missing", "clock_segments", ("clock_segments", r"^Written by scripts/clock_segments\.py"),
     [r"^segments: FAIL \S*6_final\.odb does not exist$"], final_database_missing),
    # The verdict on recorded figures, without OpenROAD. The good input passes with its rows over budget listed.
    ("segments_record_insertion", "clock_segments verdict",
     ("segment_record", [r"^\s+clk_adc\s+insertion, latest clock pin\s+295\.89\s+350\s+PASS$",
                         r"^\s+TT clk_adc root mux output to gate clock pins 176\.68 ps, budget 155$",
                         r"^PASS 12 of 12 targets met$"]),
     [r"^\s+clk_adc\s+insertion, latest clock pin\s+384\.44\s+350\s+FAIL$", r"^FAIL 1 of 6 targets missed$",
      r"^\s+SS clk_adc insertion 384\.44 ps, limit 350$",
      r"^\s+cause: clk_adc root mux output to gate clock pins 232\.65 ps, budget 155$"], record_slow_corner),
    ("segments_record_skew", "clock_segments verdict",
     ("segment_record", r"^\s+clk_cfg\s+skew, latest less earliest clock pin\s+31\.89\s+80\s+PASS$"),
     [r"^\s+clk_cfg\s+skew, latest less earliest clock pin\s+131\.89\s+80\s+FAIL$",
      r"^FAIL 1 of 12 targets missed$", r"^\s+TT clk_cfg skew 131\.89 ps, limit 80$",
      r"^\s+cause: clk_cfg root mux output to gate clock pins 189\.43 ps, budget 155$"], record_early_register),
    ("segments_record_unfinished", "clock_segments verdict", ("segment_record", r"^PASS 12 of 12 targets met$"),
     [r"^segments: FAIL TT: the session did not finish"], record_unfinished),
    ("segments_record_unparsed", "clock_segments verdict", ("segment_record", r"^PASS 12 of 12 targets met$"),
     [r"^segments: FAIL TT: unparsed line in rebuilt TT session: segment clk_adc gate "], record_unparsed),
]


def main():
    parser = argparse.ArgumentParser(description="Runs each of the project's own checks on a bad input, where it "
                                                 "must fail for the expected reason.")
    parser.add_argument("--results", type=pathlib.Path, default=ROOT / "build/flow/results/asap7/uwb_analyzer/base",
                        help="flow results with 1_synth.odb, 3_3_place_gp.odb, 3_place.odb, 4_cts.odb and 6_final.*")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/flow",
                        help="flow folder with floorplan/floorplan.json and scan_chains.txt")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/negative", help="output folder")
    parser.add_argument("--only", nargs="+", metavar="CASE", help="cases to run, all by default")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for each tool run")
    args = parser.parse_args()

    names = [case[0] for case in CASES]
    for name in args.only or []:
        if name not in names:
            sys.exit(f"negative: no case {name}; cases are {' '.join(names)}")
    start = time.monotonic()
    inputs = Inputs(args)
    inputs.build.mkdir(parents=True, exist_ok=True)
    outputs = {}

    def execute(key, prepare):
        if key not in outputs:
            folder = inputs.build / key
            if folder.exists():
                shutil.rmtree(folder)
            folder.mkdir(parents=True)
            try:
                command, notes = prepare(inputs, folder)
                options = {}
                if isinstance(command, tuple):
                    command, options = command
                code, output, seconds = run(command, folder / "check.log", args.timeout, **options)
                outputs[key] = (code, output, seconds, notes, None)
            except NotRun as reason:
                outputs[key] = (None, "", 0.0, [], str(reason))
        return outputs[key]

    # RUNS
    verdicts = []
    for name, check, reference, expected, prepare in CASES:
        if args.only and name not in args.only:
            continue
        code, output, seconds, notes, problem = execute(name, prepare)
        lines = []
        for note in notes:
            print(f"negative: {name}: {note}")
        if problem is None and code == 0:
            problem = f"{check} passed on its bad input"
        if problem is None:
            for pattern in expected:
                match = re.search(pattern, output, re.M)
                if match is None:
                    problem = f"{check} exit code {code} without the line /{pattern}/"
                    break
                lines.append(line_of(output, match))
        for line in lines:
            print(f"negative: {name}: {check} printed: {line}")
        if problem is None:
            key, patterns = reference
            _, good_output, _, _, good_problem = execute(key, REFERENCES[key])
            if good_problem is not None:
                problem = f"good input not checked: {good_problem}"
            for pattern in [] if good_problem else [patterns] if isinstance(patterns, str) else patterns:
                match = re.search(pattern, good_output, re.M)
                if match is None:
                    problem = f"the good input ({key}) does not pass /{pattern}/ either"
                    break
                print(f"negative: {name}: on the good input: {line_of(good_output, match)}")
        if problem is None:
            print(f"negative: {name}: fails as expected ({seconds:.0f} s)")
        else:
            print(f"negative: {name}: NOT SHOWN: {problem} (log {inputs.build / name / 'check.log'})")
            for line in output.splitlines()[-12:]:
                print(f"    {line}")
        verdicts.append((name, problem is None))

    # SUMMARY
    shown = sum(ok for _, ok in verdicts)
    missed = [name for name, ok in verdicts if not ok]
    seconds = time.monotonic() - start
    if missed:
        print(f"NEGATIVE FAIL: {shown} of {len(verdicts)} cases fail as expected, not shown: {' '.join(missed)}, "
              f"{seconds:.0f} s")
        return 1
    print(f"NEGATIVE PASS: {shown} of {len(verdicts)} cases fail as expected"
          + (f", {len(CASES) - len(verdicts)} not selected" if len(verdicts) < len(CASES) else "")
          + f", {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
