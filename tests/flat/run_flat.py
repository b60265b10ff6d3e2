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

import liberty

ROOT = Path(__file__).absolute().parents[2]
HERE = Path(__file__).absolute().parent
FLAT_SESSION = HERE / "flat_timing.tcl"
SDC_SESSION = HERE / "sdc_timing.tcl"

LEVELS = ["pae_part", "pae_top"]
MODES = ["func", "shift", "mbist"]
SDC_MODES = ["flow"] + MODES
CORNERS = ["slow", "fast"]
VIEW_CORNERS = ["slow", "fast", "typ"]
PARTS = ["u_part0", "u_part1", "u_part2", "u_part3"]

# Kit corners
# {kit_corner} in a path names sign-off's SPEF files. The SRAM's fast view
# is characterised at -55 C and the cells' at -40 C.
KIT_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LIBERTY = {
    "slow": [("FLOW_HOME", "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
             ("PDK_ROOT", f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib")],
    "fast": [("FLOW_HOME", "platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"),
             ("PDK_ROOT", f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_fast_1p32V_m55C.lib")],
    "typ": [("FLOW_HOME", "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
            ("PDK_ROOT", f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM}_typ_1p20V_25C.lib")],
}
LEFS = [("FLOW_HOME", "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
        ("FLOW_HOME", "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        ("PDK_ROOT", f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef")]

DEFAULTS = {
    "views": "build/views",
    "part_netlist": "{views}/pae_part/pae_part.v",
    "top_netlist": "{views}/pae_top/pae_top.v",
    "part_spef": "{views}/pae_part/pae_part_{corner}.spef",
    "top_spef": "{views}/pae_top/pae_top_{corner}.spef",
    "sdc": "{views}/{level}/{level}_{mode}.sdc",
    "part_view": "{views}/pae_part/pae_part_{corner}.lib",
    "part_lef": "{views}/pae_part/pae_part.lef",
    "out": "build/flat",
}

INSERTION_LIMIT_NS = 5.1
SKEW_LIMIT_NS = 0.8
VIEW_TOLERANCE_NS = 0.050
SDC_TOLERANCE_NS = 0.001

# Commands that a resolved SDC may hold
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_input_delay",
    "set_output_delay", "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis",
    "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_clock_groups", "set_disable_timing", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_clock_gating_check", "set_sense",
}
SDC_QUERIES = {"current_design", "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells"}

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
    return str(Path(path).absolute())


def kit_files(kind, entries):
    files = []
    for variable, relative in entries:
        base = os.environ.get(variable)
        if not base:
            raise Broken(f"{variable} is not set")
        files.append(need_file(kind, Path(base) / relative))
    return files


class Inputs:
    """Paths of the hand-off files, with {views}, {level}, {mode}, {corner} and {kit_corner} filled in."""

    def __init__(self, arguments):
        self.arguments = arguments

    def path(self, key, **fields):
        pattern = getattr(self.arguments, key)
        values = {"views": self.arguments.views}
        values.update(fields)
        if "corner" in fields:
            values["kit_corner"] = KIT_CORNER[fields["corner"]]
        return pattern.format(**values)

    def file(self, kind, key, **fields):
        return need_file(kind, self.path(key, **fields))


# Sessions

def run_session(label, command, environment, result, log, timeout):
    if result.exists():
        result.unlink()
    log.parent.mkdir(parents=True, exist_ok=True)
    result.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, **environment, FLAT_RESULT=str(result.absolute()), SDC_RESULT=str(result.absolute()))
    say(f"{label}: starting, log {shown(log)}")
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
                if text.startswith(("flat ", "sdc ", "Warning", "Error", "  no parasitics",
                                    "  partial parasitics")):
                    with printing:
                        print(f"  {text}", flush=True)
                if text.startswith(("flat ", "sdc ")) and ": ERROR " in text:
                    errors.append(text.split(": ERROR ", 1)[1])
                elif text.startswith("Error"):
                    errors.append(text)
            status = process.wait()
        finally:
            timer.cancel()
    elapsed = time.monotonic() - start
    if expired.is_set():
        raise Broken(f"{label}: timed out after {timeout} s, see {shown(log)}")
    if errors:
        raise Broken(f"{label}: {errors[0]}")
    if status != 0:
        raise Broken(f"{label}: exited with status {status}, see {shown(log)}")
    if not result.is_file():
        raise Broken(f"{label}: wrote no result, see {shown(log)}")
    say(f"{label}: finished in {elapsed:.0f} s")
    return result


def flat_command():
    return ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(FLAT_SESSION)]


def sdc_command():
    return ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SDC_SESSION)]


def flat_environment(inputs, corner, mode, sdc):
    return {
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_LIBERTY": ",".join(kit_files(f"{corner} Liberty", LIBERTY[corner])),
        "FLAT_PART_NETLIST": inputs.file("partition netlist", "part_netlist"),
        "FLAT_TOP_NETLIST": inputs.file("top netlist", "top_netlist"),
        "FLAT_PART_SPEF": inputs.file(f"partition {corner} SPEF", "part_spef", corner=corner),
        "FLAT_TOP_SPEF": inputs.file(f"top {corner} SPEF", "top_spef", corner=corner),
        "FLAT_SDC": sdc,
    }


def read_lines(path):
    lines = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) < 2:
            raise Broken(f"{shown(path)} line {number} is unreadable: {line.rstrip()}")
        lines.append(words)
    return lines


# Flat figures of each mode

NUMBERS = {"setup_slack_ns", "hold_slack_ns", "insertion_ns", "skew_ns"}
NAMES = {"setup_endpoint", "setup_startpoint", "hold_endpoint", "hold_startpoint",
         "insertion_pin", "earliest_pin"}


def read_figures(path):
    figures = {}
    for number, words in enumerate(read_lines(path), 1):
        key, value = words[0], " ".join(words[1:])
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


def judge_flat(results, corners, modes):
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


# Hand-off SDC

def sdc_statements(path):
    """Logical lines of an SDC, with continuations joined."""
    statements = []
    pending = ""
    first = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        text = line.rstrip("\n")
        if first is None:
            first = number
        if text.endswith("\\"):
            pending += text[:-1] + " "
            continue
        pending += text
        statements.append((first, pending.strip()))
        pending = ""
        first = None
    if pending.strip():
        statements.append((first, pending.strip()))
    return statements


def check_sdc_text(path):
    """Reasons why the SDC can't be read away from this machine."""
    problems = []
    count = 0
    for number, statement in sdc_statements(path):
        if not statement or statement.startswith("#"):
            continue
        count += 1
        command = statement.split()[0]
        if command not in SDC_COMMANDS:
            problems.append(f"line {number} runs {command}")

        # Look at the words outside braces, which quote object names
        bare = re.sub(r"\{[^{}]*\}", "{}", statement)
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in SDC_QUERIES:
                problems.append(f"line {number} calls {query}")
        if "$" in bare:
            problems.append(f"line {number} reads a variable")
        if re.search(r"(^|\s)/\w", bare):
            problems.append(f"line {number} names an absolute path")
    if not count:
        problems.append("it holds no command")
    return problems


def sdc_sessions(inputs, levels, modes, work):
    """(label, environment, result, log) for every constraint session."""
    sessions = []
    lefs = kit_files("LEF", LEFS)
    for level in levels:
        if level == "pae_part":
            netlist = inputs.file("partition netlist", "part_netlist")
            level_lefs = lefs
            liberty_files = {corner: kit_files(f"{corner} Liberty", LIBERTY[corner]) for corner in CORNERS}
            spefs = {corner: inputs.file(f"partition {corner} SPEF", "part_spef", corner=corner)
                     for corner in CORNERS}
        else:
            netlist = inputs.file("top netlist", "top_netlist")
            level_lefs = lefs + [inputs.file("partition LEF", "part_lef")]
            liberty_files = {corner: kit_files(f"{corner} Liberty", LIBERTY[corner]) +
                             [inputs.file(f"partition {corner} view", "part_view", corner=corner)]
                             for corner in CORNERS}
            spefs = {corner: inputs.file(f"top {corner} SPEF", "top_spef", corner=corner) for corner in CORNERS}
        for mode in modes:
            sources = {
                "constraints": [need_file("constraints", ROOT / "constraints" / level / f"{mode}.sdc"),
                                need_file("constraints", ROOT / "constraints" / level / "ports.sdc")],
                "handoff": [inputs.file(f"{level} {mode} SDC", "sdc", level=level, mode=mode)],
            }
            for source, files in sources.items():
                label = f"{level}/{mode}/{source}"
                environment = {
                    "SDC_LEVEL": level,
                    "SDC_LABEL": label,
                    "SDC_LEFS": ",".join(level_lefs),
                    "SDC_LIBERTY_SLOW": ",".join(liberty_files["slow"]),
                    "SDC_LIBERTY_FAST": ",".join(liberty_files["fast"]),
                    "SDC_NETLIST": netlist,
                    "SDC_SPEF_SLOW": spefs["slow"],
                    "SDC_SPEF_FAST": spefs["fast"],
                    "SDC_FILES": ",".join(files),
                }
                result = work / "sdc" / f"{level}_{mode}_{source}.txt"
                log = work / "logs" / f"sdc_{level}_{mode}_{source}.log"
                sessions.append((label, environment, result, log))
    return sessions


def read_sdc_figures(path):
    figures = {}
    for words in read_lines(path):
        figures[" ".join(words[:-1])] = words[-1]
    if not any(key.startswith("port ") for key in figures):
        raise Broken(f"{shown(path)} records no port")
    return figures


def judge_sdc(inputs, levels, modes, work):
    lines = []
    misses = []
    for level in levels:
        for mode in modes:
            path = inputs.path("sdc", level=level, mode=mode)
            problems = check_sdc_text(path)
            lines.append(f"sdc.{level}.{mode}.file {shown(path)}")
            if problems:
                misses.append(f"sdc {level} {mode}: {shown(path)} can't be read alone: {'; '.join(problems[:5])}")
            original = read_sdc_figures(work / "sdc" / f"{level}_{mode}_constraints.txt")
            handoff = read_sdc_figures(work / "sdc" / f"{level}_{mode}_handoff.txt")
            differences = []
            for key in sorted(set(original) | set(handoff)):
                first = original.get(key)
                second = handoff.get(key)
                if first == second:
                    continue
                try:
                    if abs(float(first) - float(second)) <= SDC_TOLERANCE_NS:
                        continue
                except (TypeError, ValueError):
                    pass
                differences.append(f"{key}: {first} from constraints/, {second} from the hand-off")
            lines.append(f"sdc.{level}.{mode}.compared {len(original)}")
            lines.append(f"sdc.{level}.{mode}.differences {len(differences)}")
            if differences:
                misses.append(f"sdc {level} {mode}: the hand-off SDC times {len(differences)} figures apart from "
                              f"constraints/, first {differences[0]}")
    return lines, misses


# Partition view against flat timing

def read_arcs(path):
    """Figures of one arc session, keyed by their words."""
    figures = {}
    for words in read_lines(path):
        value = words[-1]
        figures[tuple(words[:-1])] = None if value == "none" else float(value)
    return figures


def view_arcs(path):
    try:
        pins, arcs = liberty.read_view(path, "pae_part")
    except (liberty.LibertyError, OSError) as problem:
        raise Broken(f"can't read the view {shown(path)}: {problem}")
    known = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path",
             "combinational"}
    for (pin, kind, related) in arcs:
        if kind not in known:
            raise Broken(f"{shown(path)}: {pin} has a {kind} arc, which this check does not compare")
        if kind not in ("min_clock_tree_path", "max_clock_tree_path", "combinational") and related != "clk":
            raise Broken(f"{shown(path)}: {pin} has a {kind} arc from {related}, not from clk")
    return pins, arcs


def compare_views(corner, view_path, flat, hier):
    """Rows (category, part, pin, detail, view, flat equivalent, difference) and the pins left out."""
    pins, arcs = view_arcs(view_path)
    rows = []
    left_out = []
    for part in PARTS:
        # Clock tree paths
        for kind, side in (("min_clock_tree_path", "early"), ("max_clock_tree_path", "late")):
            arc = arcs.get(("clk", kind, ""))
            if arc is None:
                raise Broken(f"{shown(view_path)} has no {kind}")
            for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                view = liberty.scalar(arc, table)
                flat_time = flat.get(("clock", part, edge, side))
                pin_time = hier.get(("clock", part, edge, side))
                if view is None or flat_time is None or pin_time is None:
                    raise Broken(f"{corner}: no {kind} {edge} figure for {part}")
                equivalent = flat_time - pin_time
                rows.append((kind, part, "clk", edge, view, equivalent, view - equivalent))

        # Setup and hold at every input
        for pin, direction in sorted(pins.items()):
            if direction != "input" or pin == "clk":
                continue
            for kind, arc_kind in (("setup", "setup_rising"), ("hold", "hold_rising")):
                arc = arcs.get((pin, arc_kind, "clk"))
                for edge, table in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                    view = liberty.scalar(arc, table) if arc is not None else None
                    at_pin = hier.get((kind, part, pin, edge))
                    inside = flat.get((kind, part, pin, edge))
                    if (kind, part, pin, edge) not in flat and view is None:
                        continue
                    if view is None and at_pin is None and inside is None:
                        continue
                    if at_pin is None and inside is None:
                        left_out.append(f"{part}/{pin} {kind} {edge}: no path at the top")
                        continue
                    if view is None or at_pin is None or inside is None:
                        rows.append((kind, part, pin, edge, view, None, None))
                        continue
                    # A view arc that is too small leaves the top's slack too large
                    difference = at_pin - inside
                    slew = hier.get(("slew", part, pin, edge))
                    detail = edge if slew is None else f"{edge}, slew at the pin {slew:.3f} ns"
                    rows.append((kind, part, pin, detail, view, view + difference, -difference))

        # Clock to output, at every load outside the partition
        for pin, direction in sorted(pins.items()):
            if direction != "output":
                continue
            arc = arcs.get((pin, "rising_edge", "clk"))
            flat_loads = {key[3] for key in flat if key[0] == "late" and key[1] == part and key[2] == pin}
            hier_loads = {key[3] for key in hier if key[0] == "late" and key[1] == part and key[2] == pin}
            if flat_loads != hier_loads:
                rows.append(("clock_to_output", part, pin, "loads differ between the sessions", None, None, None))
                continue
            if not flat_loads:
                left_out.append(f"{part}/{pin}: no load at the top")
                continue
            if arc is None:
                rows.append(("clock_to_output", part, pin, "no arc in the view", None, None, None))
                continue
            for load in sorted(flat_loads):
                for side in ("late", "early"):
                    for edge in ("rise", "fall"):
                        at_top = hier.get((side, part, pin, load, edge))
                        flat_time = flat.get((side, part, pin, load, edge))
                        if at_top is None and flat_time is None:
                            continue
                        if at_top is None or flat_time is None:
                            rows.append(("clock_to_output", part, pin, f"{load} {side} {edge}", None, None, None))
                            continue
                        rows.append(("clock_to_output", part, pin, f"{load} {side} {edge}", None, None,
                                     at_top - flat_time))

        # Paths that cross without a register
        crossing = flat.get(("through", part))
        if crossing is None:
            raise Broken(f"{corner}: no count of the paths through {part}")
        combinational = [key for key in arcs if key[1] == "combinational"]
        if crossing and not combinational:
            rows.append(("combinational", part, "-", f"{int(crossing)} paths cross without a register",
                         None, None, None))
        elif combinational and not crossing:
            rows.append(("combinational", part, "-", f"{len(combinational)} arcs in the view, no path flat",
                         None, None, None))
    return rows, left_out


def judge_views(corner, rows, left_out, work):
    lines = []
    misses = []
    table = work / "views" / f"arcs_{corner}.tsv"
    table.parent.mkdir(parents=True, exist_ok=True)
    with open(table, "w") as out:
        out.write("category\tinstance\tpin\tdetail\tview_ns\tflat_ns\tview_minus_flat_ps\n")
        for category, part, pin, detail, view, equivalent, difference in rows:
            fields = [category, part, pin, detail,
                      "-" if view is None else f"{view:.4f}",
                      "-" if equivalent is None else f"{equivalent:.4f}",
                      "-" if difference is None else f"{difference * 1000:+.1f}"]
            out.write("\t".join(fields) + "\n")
    categories = ["min_clock_tree_path", "max_clock_tree_path", "setup", "hold", "clock_to_output", "combinational"]
    for category in categories:
        chosen = [row for row in rows if row[0] == category]
        if not chosen and category != "combinational":
            raise Broken(f"{corner}: no {category} arc was compared")
        unmatched = [row for row in chosen if row[6] is None]
        over = [row for row in chosen if row[6] is not None and abs(row[6]) > VIEW_TOLERANCE_NS]
        measured = [row for row in chosen if row[6] is not None]
        worst = max(measured, key=lambda row: abs(row[6])) if measured else None
        lines.append(f"{corner}.view.{category}.compared {len(chosen)}")
        lines.append(f"{corner}.view.{category}.over_tolerance {len(over)}")
        if worst is not None:
            lines.append(f"{corner}.view.{category}.worst_ps {worst[6] * 1000:+.1f}")
        if over:
            where = f"{worst[1]}/{worst[2]} ({worst[3]})"
            misses.append(f"view {corner} {category}: {len(over)} of {len(chosen)} differ from flat timing by more "
                          f"than {VIEW_TOLERANCE_NS * 1000:.0f} ps, worst {worst[6] * 1000:+.1f} ps at {where}")
        if unmatched:
            row = unmatched[0]
            misses.append(f"view {corner} {category}: {len(unmatched)} without a match in flat timing, "
                          f"first {row[1]}/{row[2]} ({row[3]})")
    lines.append(f"{corner}.view.left_out {len(left_out)}")
    for text in left_out:
        lines.append(f"{corner}.view.left_out_pin {text}")
    lines.append(f"{corner}.view.table {shown(table)}")
    return lines, misses


# Damaged inputs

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
    return str(copy.absolute())


# A stale view
# The clock tree inside the partition is taken 0.4 ns shorter, as in a view
# written without the routed wires: the clock tree paths and clock-to-output
# arcs lose 0.4 ns, setup arcs gain it and hold arcs lose it.
STALE_SHIFT_NS = 0.4


def make_stale_view(view, work):
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "pae_part_stale.lib"
    text = open(view, errors="replace").read()
    shifted = 0

    def shift(block, amount):
        nonlocal shifted

        def values(match):
            numbers = [float(value) + amount for value in match.group(1).split(",")]
            return 'values("' + ",".join(f"{value:.5f}" for value in numbers) + '")'
        result, count = re.subn(r'values\("([^"]*)"\)', values, block)
        shifted += count
        return result

    def timing(match):
        block = match.group(0)
        kind = re.search(r"timing_type : (\w+);", block)
        kind = kind.group(1) if kind else ""
        if kind in ("min_clock_tree_path", "max_clock_tree_path", "hold_rising"):
            return shift(block, -STALE_SHIFT_NS)
        if kind == "setup_rising":
            return shift(block, STALE_SHIFT_NS)
        if kind == "rising_edge":
            return re.sub(r"(cell_(rise|fall)\([^)]*\) \{.*?\})", lambda part: shift(part.group(1), -STALE_SHIFT_NS),
                          block, flags=re.S)
        return block

    text = re.sub(r"timing\(\) \{.*?\n      \}", timing, text, flags=re.S)
    if not shifted:
        raise Broken(f"{shown(view)} holds no arc to shift")
    copy.write_text(text)
    say(f"stale view: {shown(copy)}, {shifted} tables shifted by {STALE_SHIFT_NS} ns")
    return str(copy.absolute())


# A hand-off SDC that still sources the sign-off tool's script and has one budget changed
def make_bad_sdc(sdc, work):
    work.mkdir(parents=True, exist_ok=True)
    copy = work / "pae_part_func_damaged.sdc"
    lines = open(sdc, errors="replace").read().split("\n")
    changed = False
    for index, line in enumerate(lines):
        if line.startswith("set_input_delay 5.0000 ") and "-max" in line:
            lines[index] = line.replace("set_input_delay 5.0000 ", "set_input_delay 4.5000 ", 1)
            changed = True
            break
    if not changed:
        raise Broken(f"{shown(sdc)} has no 5.0 ns input budget to change")
    lines.insert(0, "source /opt/signoff/sdc.tcl")
    copy.write_text("\n".join(lines))
    say(f"bad SDC: {shown(copy)} sources the sign-off tool's script and has one budget at 4.5 ns")
    return str(copy.absolute())


def write_result(path, lines, misses, verdict):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        for line in lines:
            out.write(line + "\n")
        for miss in misses:
            out.write(f"miss {miss}\n")
        out.write(f"result {verdict}\n")


def main():
    parser = argparse.ArgumentParser(
        description="Time pae_top flat, with every partition by its own netlist and parasitics, compare the "
                    "partition's views with it, and check the hand-off SDC.",
        epilog="Paths may hold {views}, {level}, {mode}, {corner} and {kit_corner}. "
               "Exit status: 0 every target met, 1 a target missed, 2 the check could not run.")
    for key, text in (("views", "hand-off folder"), ("part_netlist", "partition netlist"),
                      ("top_netlist", "top netlist"), ("part_spef", "partition SPEF"), ("top_spef", "top SPEF"),
                      ("sdc", "hand-off SDC of each level and mode"), ("part_view", "partition Liberty view"),
                      ("part_lef", "partition LEF")):
        parser.add_argument("--" + key.replace("_", "-"), dest=key, default=DEFAULTS[key],
                            help=f"{text}, default {DEFAULTS[key]}")
    parser.add_argument("--modes", default=",".join(MODES), help="modes to time flat (default all)")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners to time flat (default slow,fast)")
    parser.add_argument("--view-corners", default=",".join(VIEW_CORNERS),
                        help="corners of the partition's views to compare (default slow,fast,typ)")
    parser.add_argument("--out", default=DEFAULTS["out"], help=f"work folder, default {DEFAULTS['out']}")
    parser.add_argument("--jobs", type=int, default=3, choices=range(1, 4),
                        help="sessions run at once, one thread each (default 3)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each session (default 3600)")
    damage = parser.add_mutually_exclusive_group()
    damage.add_argument("--bad-input", action="store_true",
                        help="time func at slow with a copy of the partition SPEF that lacks some nets")
    damage.add_argument("--stale-view", action="store_true",
                        help="compare a copy of the slow view whose clock tree is 0.4 ns short")
    damage.add_argument("--bad-sdc", action="store_true",
                        help="check a copy of the partition's func SDC that sources the sign-off tool's script")
    arguments = parser.parse_args()

    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    view_corners = arguments.view_corners.split(",") if arguments.view_corners else []
    sdc_levels, sdc_modes = LEVELS, SDC_MODES
    work = Path(arguments.out)
    for mode in modes:
        if mode not in MODES:
            parser.error(f"unknown mode {mode}")
    for corner in corners:
        if corner not in CORNERS:
            parser.error(f"unknown corner {corner}")
    for corner in view_corners:
        if corner not in VIEW_CORNERS:
            parser.error(f"unknown view corner {corner}")
    if arguments.bad_input:
        work = work / "bad_input"
        modes, corners, view_corners, sdc_levels = ["func"], ["slow"], [], []
    elif arguments.stale_view:
        work = work / "stale_view"
        modes, view_corners, sdc_levels = [], ["slow"], []
    elif arguments.bad_sdc:
        work = work / "bad_sdc"
        modes, view_corners, sdc_levels, sdc_modes = [], [], ["pae_part"], ["func"]
    if not modes:
        corners = []
    result_file = work / "flat_timing.txt"
    if result_file.exists():
        result_file.unlink()
    inputs = Inputs(arguments)
    start = time.monotonic()

    try:
        for tool in ("sta", "openroad"):
            if shutil.which(tool) is None:
                raise Broken(f"{tool} is not on PATH")
        for session in (FLAT_SESSION, SDC_SESSION):
            if not session.is_file():
                raise Broken(f"missing {shown(session)}")

        # Gather every session
        sessions = []
        part_spef = {}
        for corner in set(corners) | set(view_corners):
            part_spef[corner] = inputs.file(f"partition {corner} SPEF", "part_spef", corner=corner)
        if arguments.bad_input:
            part_spef["slow"] = make_bad_input(part_spef["slow"], work)
        for corner in corners:
            for mode in modes:
                environment = flat_environment(inputs, corner, mode,
                                               inputs.file(f"top {mode} SDC", "sdc", level="pae_top", mode=mode))
                environment["FLAT_PART_SPEF"] = part_spef[corner]
                result = work / "sessions" / f"{mode}_{corner}.txt"
                sessions.append((f"{mode}/{corner}", flat_command(), environment, result,
                                 work / "logs" / f"{mode}_{corner}.log"))
        views = {}
        for corner in view_corners:
            views[corner] = inputs.file(f"partition {corner} view", "part_view", corner=corner)
            if arguments.stale_view:
                views[corner] = make_stale_view(views[corner], work)
            sdc = inputs.file("top flow SDC", "sdc", level="pae_top", mode="flow")
            environment = flat_environment(inputs, corner, "flow", sdc)
            environment["FLAT_PART_SPEF"] = part_spef[corner]
            environment["FLAT_ARCS"] = "1"
            sessions.append((f"ports/{corner}/flat", flat_command(), environment,
                             work / "views" / f"flat_{corner}.txt", work / "logs" / f"ports_flat_{corner}.log"))
            sessions.append((f"ports/{corner}/view", flat_command(), dict(environment, FLAT_VIEW=views[corner]),
                             work / "views" / f"view_{corner}.txt", work / "logs" / f"ports_view_{corner}.log"))
        if sdc_levels:
            if arguments.bad_sdc:
                bad = make_bad_sdc(inputs.file("pae_part func SDC", "sdc", level="pae_part", mode="func"), work)
                arguments.sdc = bad
            for label, environment, result, log in sdc_sessions(inputs, sdc_levels, sdc_modes, work):
                sessions.append((label, sdc_command(), environment, result, log))
        for corner in corners:
            say(f"{corner}: partition SPEF {shown(part_spef[corner])}")
        say(f"{len(sessions)} sessions, {arguments.jobs} at once")

        # Run them
        failures = []
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [(pool.submit(run_session, label, command, environment, result, log, arguments.timeout), label)
                       for label, command, environment, result, log in sessions]
            for future, label in futures:
                try:
                    future.result()
                except Broken as problem:
                    failures.append(str(problem))
        if failures:
            raise Broken("; ".join(failures))

        # Judge them
        lines = []
        misses = []
        if sdc_levels:
            found, missed = judge_sdc(inputs, sdc_levels, sdc_modes, work)
            lines += found
            misses += missed
        if modes:
            results = {(mode, corner): read_figures(work / "sessions" / f"{mode}_{corner}.txt")
                       for corner in corners for mode in modes}
            found, missed = judge_flat(results, corners, modes)
            lines += found
            misses += missed
        for corner in view_corners:
            flat = read_arcs(work / "views" / f"flat_{corner}.txt")
            hier = read_arcs(work / "views" / f"view_{corner}.txt")
            rows, left_out = compare_views(corner, views[corner], flat, hier)
            found, missed = judge_views(corner, rows, left_out, work)
            lines += [f"{corner}.view.file {shown(views[corner])}"] + found
            misses += missed
    except Broken as problem:
        write_result(result_file, [f"error {problem}"], [], "ERROR")
        say(f"ERROR {problem}")
        say(f"FLAT TIMING ERROR after {time.monotonic() - start:.0f} s, {shown(result_file)}")
        return BROKEN

    verdict = "FAIL" if misses else "PASS"
    write_result(result_file, lines, misses, verdict)
    for line in lines:
        if not line.split()[0].endswith(("_endpoint", "_pin", ".file", ".table")):
            say(line)
    for miss in misses:
        say(f"target missed: {miss}")
    say(f"FLAT TIMING {verdict} after {time.monotonic() - start:.0f} s, {shown(result_file)}")
    return FAIL if misses else PASS


if __name__ == "__main__":
    sys.exit(main())
