#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).absolute().parents[2]
SESSION = Path(__file__).absolute().parent / "flat_timing.tcl"

DEFAULTS = {
    "part_netlist": "build/signoff/pae_part/layout/final.v",
    "top_netlist": "build/signoff/pae_top/layout/final.v",
    "part_spef": "build/signoff/pae_part/parasitics/{corner}.spef",
    "top_spef": "build/signoff/pae_top/parasitics/{corner}.spef",
    "constraints": "constraints/pae_top",
    "out": "build/flat",
}
MODES = ["func", "shift", "mbist"]
CORNERS = ["slow", "fast"]

# Sign-off names its SPEF files after the kit's corners
SPEF_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Kit views by corner
# The SRAM's fast view is characterised at -55 C and the cells' at -40 C.
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LIBERTY = {
    "slow": [("FLOW_HOME", "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
             ("PDK_ROOT", f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib")],
    "fast": [("FLOW_HOME", "platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"),
             ("PDK_ROOT", f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_fast_1p32V_m55C.lib")],
}

INSERTION_LIMIT_NS = 5.1
SKEW_LIMIT_NS = 0.8

PASS = 0
FAIL = 1
BROKEN = 2

printing = threading.Lock()


class Broken(Exception):
    pass


def say(message):
    with printing:
        print(f"flat: {message}", flush=True)


def shown(path):
    path = Path(path).absolute()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def need_file(kind, path):
    if not Path(path).is_file():
        raise Broken(f"missing {kind} {shown(path)}")
    if Path(path).stat().st_size == 0:
        raise Broken(f"empty {kind} {shown(path)}")


def liberty_files(corner):
    files = []
    for variable, relative in LIBERTY[corner]:
        base = os.environ.get(variable)
        if not base:
            raise Broken(f"{variable} is not set")
        path = Path(base) / relative
        need_file(f"{corner} Liberty", path)
        files.append(str(path))
    return files


# Session inputs

def session_inputs(arguments, corners):
    inputs = {}
    for mode in arguments.mode_list:
        need_file(f"{mode} constraints", Path(arguments.constraints) / f"{mode}.sdc")
    need_file("port constraints", Path(arguments.constraints) / "ports.sdc")
    need_file("partition netlist", arguments.part_netlist)
    need_file("top netlist", arguments.top_netlist)
    for corner in corners:
        part_spef = arguments.part_spef.format(corner=SPEF_CORNER[corner])
        top_spef = arguments.top_spef.format(corner=SPEF_CORNER[corner])
        need_file(f"partition {corner} SPEF", part_spef)
        need_file(f"top {corner} SPEF", top_spef)
        inputs[corner] = {
            "FLAT_CORNER": corner,
            "FLAT_LIBERTY": ",".join(liberty_files(corner)),
            "FLAT_PART_NETLIST": str(Path(arguments.part_netlist).absolute()),
            "FLAT_TOP_NETLIST": str(Path(arguments.top_netlist).absolute()),
            "FLAT_PART_SPEF": str(Path(part_spef).absolute()),
            "FLAT_TOP_SPEF": str(Path(top_spef).absolute()),
            "FLAT_CONSTRAINTS": str(Path(arguments.constraints).absolute()),
        }
    return inputs


# Damaged parasitics
# Every tenth net of the partition's SPEF is dropped, which leaves loaded
# nets without parasitics in every partition.
def make_bad_input(spef, work):
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "pae_part_damaged.spef"
    dropped = 0
    count = 0
    skipping = False
    with open(spef, errors="replace") as source, open(copy, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                count += 1
                skipping = count % 10 == 0
                dropped += skipping
            if not skipping:
                target.write(line)
            if line.startswith("*END"):
                skipping = False
    if not dropped:
        raise Broken(f"{shown(spef)} holds no *D_NET to drop")
    say(f"bad input: {shown(copy)} lacks {dropped} of the partition's {count} nets")
    return copy


# One session for each mode and corner

def run_session(mode, corner, environment, work, timeout):
    result = work / "sessions" / f"{mode}_{corner}.txt"
    log = work / "logs" / f"{mode}_{corner}.log"
    if result.exists():
        result.unlink()
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    env = dict(os.environ, **environment, FLAT_MODE=mode, FLAT_RESULT=str(result))
    say(f"{mode}/{corner}: starting, log {shown(log)}")
    start = time.monotonic()
    errors = []
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, text=True, errors="replace",
                                   cwd=ROOT, env=env)
        expired = threading.Event()
        timer = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
        timer.start()
        try:
            for line in process.stdout:
                out.write(line)
                text = line.rstrip()
                if text.startswith(("flat ", "Warning", "Error", "  no parasitics", "  partial parasitics")):
                    with printing:
                        print(f"  {text}", flush=True)
                if text.startswith("flat ") and ": ERROR " in text:
                    errors.append(text.split(": ERROR ", 1)[1])
                elif text.startswith("Error"):
                    errors.append(text)
            status = process.wait()
        finally:
            timer.cancel()
    elapsed = time.monotonic() - start
    if expired.is_set():
        raise Broken(f"{mode}/{corner}: timed out after {timeout} s, see {shown(log)}")
    if errors:
        raise Broken(f"{mode}/{corner}: {errors[0]}")
    if status != 0:
        raise Broken(f"{mode}/{corner}: sta exited with status {status}, see {shown(log)}")
    if not result.is_file():
        raise Broken(f"{mode}/{corner}: sta wrote no result, see {shown(log)}")
    figures = read_figures(result)
    say(f"{mode}/{corner}: finished in {elapsed:.0f} s")
    return figures


NUMBERS = {"setup_slack_ns", "hold_slack_ns", "insertion_ns", "skew_ns"}
NAMES = {"setup_endpoint", "setup_startpoint", "hold_endpoint", "hold_startpoint",
         "insertion_pin", "earliest_pin"}


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        match = re.match(r"^(\S+) (\S.*)$", line.rstrip("\n"))
        if not match:
            raise Broken(f"{shown(path)} line {number} is unreadable: {line.rstrip()}")
        key, value = match.groups()
        if key in NUMBERS or re.match(r"^(insertion|earliest)_\w+_ns$", key):
            try:
                value = float(value)
            except ValueError:
                raise Broken(f"{shown(path)} line {number}: {key} is not a number")
        elif key.startswith("sinks_"):
            value = int(value)
        elif key not in NAMES:
            raise Broken(f"{shown(path)} line {number}: unknown figure {key}")
        figures[key] = value
    missing = (NUMBERS | NAMES) - set(figures)
    if missing:
        raise Broken(f"{shown(path)} lacks {', '.join(sorted(missing))}")
    return figures


# Targets

def judge(results, corners, modes):
    lines = []
    misses = []
    for corner in corners:
        for mode in modes:
            figures = results[(mode, corner)]
            for kind in ("setup", "hold"):
                slack = figures[f"{kind}_slack_ns"]
                endpoint = figures[f"{kind}_endpoint"]
                lines.append(f"{corner}.{mode}.{kind}_slack_ns {slack:.3f}")
                lines.append(f"{corner}.{mode}.{kind}_endpoint {endpoint}")
                if slack < 0:
                    misses.append(f"{kind} slack {slack:.3f} ns in {mode} at {corner}, at {endpoint}")
            lines.append(f"{corner}.{mode}.insertion_ns {figures['insertion_ns']:.3f}")
            lines.append(f"{corner}.{mode}.skew_ns {figures['skew_ns']:.3f}")

        # The clock figures are the worst over the modes
        worst_insertion = max(modes, key=lambda mode: results[(mode, corner)]["insertion_ns"])
        worst_skew = max(modes, key=lambda mode: results[(mode, corner)]["skew_ns"])
        insertion = results[(worst_insertion, corner)]["insertion_ns"]
        pin = results[(worst_insertion, corner)]["insertion_pin"]
        skew = results[(worst_skew, corner)]["skew_ns"]
        lines.append(f"{corner}.insertion_ns {insertion:.3f}")
        lines.append(f"{corner}.insertion_pin {pin}")
        lines.append(f"{corner}.skew_ns {skew:.3f}")
        if insertion > INSERTION_LIMIT_NS:
            misses.append(f"clk insertion {insertion:.3f} ns at {corner} ({worst_insertion}) exceeds "
                          f"{INSERTION_LIMIT_NS} ns, at {pin}")
        if skew > SKEW_LIMIT_NS:
            misses.append(f"clk skew across the hierarchy {skew:.3f} ns at {corner} ({worst_skew}) "
                          f"exceeds {SKEW_LIMIT_NS} ns")
    return lines, misses


def write_result(path, lines, verdict):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        for line in lines:
            out.write(line + "\n")
        out.write(f"result {verdict}\n")


def main():
    parser = argparse.ArgumentParser(
        description="Time pae_top flat, with every partition by its own netlist and parasitics.",
        epilog="Exit status: 0 every target met, 1 a target missed, 2 the check could not run.")
    parser.add_argument("--part-netlist", default=DEFAULTS["part_netlist"],
                        help=f"partition netlist, default {DEFAULTS['part_netlist']}")
    parser.add_argument("--top-netlist", default=DEFAULTS["top_netlist"],
                        help=f"top netlist, default {DEFAULTS['top_netlist']}")
    parser.add_argument("--part-spef", default=DEFAULTS["part_spef"],
                        help=f"partition SPEF, {{corner}} replaced, default {DEFAULTS['part_spef']}")
    parser.add_argument("--top-spef", default=DEFAULTS["top_spef"],
                        help=f"top SPEF, {{corner}} replaced, default {DEFAULTS['top_spef']}")
    parser.add_argument("--constraints", default=DEFAULTS["constraints"],
                        help=f"folder of the top's MODE.sdc and ports.sdc, default {DEFAULTS['constraints']}")
    parser.add_argument("--modes", default=",".join(MODES), help="modes to time (default all)")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners to time (default slow,fast)")
    parser.add_argument("--out", default=DEFAULTS["out"], help=f"work folder, default {DEFAULTS['out']}")
    parser.add_argument("--jobs", type=int, default=3, choices=range(1, 4),
                        help="sessions run at once, one thread each (default 3)")
    parser.add_argument("--timeout", type=int, default=3600,
                        help="seconds allowed for each session (default 3600)")
    parser.add_argument("--bad-input", action="store_true",
                        help="time func at slow with a copy of the partition SPEF that lacks some nets")
    arguments = parser.parse_args()

    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    work = Path(arguments.out)
    if arguments.bad_input:
        work = work / "bad_input"
        modes, corners = ["func"], ["slow"]
    arguments.mode_list = modes
    result_file = work / "flat_timing.txt"
    if result_file.exists():
        result_file.unlink()
    for mode in modes:
        if mode not in MODES:
            parser.error(f"unknown mode {mode}")
    for corner in corners:
        if corner not in CORNERS:
            parser.error(f"unknown corner {corner}")
    start = time.monotonic()

    try:
        if shutil.which("sta") is None:
            raise Broken("sta is not on PATH")
        if not SESSION.is_file():
            raise Broken(f"missing {shown(SESSION)}")
        inputs = session_inputs(arguments, corners)
        if arguments.bad_input:
            inputs["slow"]["FLAT_PART_SPEF"] = str(make_bad_input(inputs["slow"]["FLAT_PART_SPEF"], work).absolute())
        (work / "sessions").mkdir(parents=True, exist_ok=True)
        (work / "logs").mkdir(parents=True, exist_ok=True)
        for corner in corners:
            for key in ("FLAT_PART_NETLIST", "FLAT_TOP_NETLIST", "FLAT_PART_SPEF", "FLAT_TOP_SPEF"):
                say(f"{corner}: {key[5:].lower()} {shown(inputs[corner][key])}")

        sessions = [(mode, corner) for corner in corners for mode in modes]
        say(f"{len(sessions)} sessions, {arguments.jobs} at once")
        results = {}
        failures = []
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {pool.submit(run_session, mode, corner, inputs[corner], work, arguments.timeout):
                       (mode, corner) for mode, corner in sessions}
            for future, key in futures.items():
                try:
                    results[key] = future.result()
                except Broken as problem:
                    failures.append(str(problem))
        if failures:
            raise Broken("; ".join(failures))

        lines, misses = judge(results, corners, modes)
    except Broken as problem:
        write_result(result_file, [f"error {problem}"], "ERROR")
        say(f"ERROR {problem}")
        say(f"FLAT TIMING ERROR after {time.monotonic() - start:.0f} s, {shown(result_file)}")
        return BROKEN

    write_result(result_file, lines, "FAIL" if misses else "PASS")
    for line in lines:
        if not line.split()[0].endswith(("_endpoint", "_pin")):
            say(line)
    for miss in misses:
        say(f"target missed: {miss}")
    verdict = "FAIL" if misses else "PASS"
    say(f"FLAT TIMING {verdict} after {time.monotonic() - start:.0f} s, {shown(result_file)}")
    return FAIL if misses else PASS


if __name__ == "__main__":
    sys.exit(main())
