#!/usr/bin/env python3
# Static IR drop of both levels

import argparse
import json
import re
import shutil
import sys

import signoff_files as files
from signoff_files import CannotRun, say

DROP_SCALE = 1.25
LIMIT_PCT = 2.0
AGREEMENT = 0.01
BAD_DROP_SHARE = 0.03


def worst_drop(output, net, volts):
    rows = output.voltages(net)
    if net == "VDD":
        row = min(rows, key=lambda row: row[5])
        drop = volts - row[5]
    else:
        row = max(rows, key=lambda row: row[5])
        drop = max(row[5], 0.0)
    return drop, row, len(rows)


def reported_drop(report, net, design):
    items = [item for item in report["checks"]["ir"].get("items", []) if item.get("name") == f"drop/{net}"]
    if len(items) != 1:
        raise CannotRun(f"report.json of {design} has {len(items)} items drop/{net}")
    found = re.findall(r"([-+0-9.eE]+) mV at ", items[0].get("text", ""))
    if len(found) != 1:
        raise CannotRun(f"report.json of {design}: drop/{net} gives no drop in mV: {items[0].get('text')!r}")
    return files.number(found[0], f"report.json of {design} drop/{net}")


def reported_figure(report, design):
    figures = report["checks"]["ir"].get("figures") or report.get("figures", {})
    if "ir_drop_mv" not in figures:
        raise CannotRun(f"report.json of {design} has no figure ir_drop_mv")
    figure = figures["ir_drop_mv"]
    # The check's own figures carry their value in a small record.
    if isinstance(figure, dict):
        figure = figure.get("value")
    return files.number(str(figure), f"report.json of {design} ir_drop_mv")


def agree(measured, reported):
    return abs(measured - reported) <= AGREEMENT * max(abs(reported), 1e-9)


def measure_level(output):
    report = output.report()
    volts = output.supply_volts()
    say(f"{output.design}: supply {volts:g} V from {files.relative(output.folder / 'ir/VDD.tcl')} and its log")
    power = report.get("figures", {}).get("power_mw")
    if power is not None:
        say(f"{output.design}: the analysis ran at {power:.4g} mW")
    drops = {}
    # Check each rail against report.json
    for net in files.NETS:
        drop, row, count = worst_drop(output, net, volts)
        stated = reported_drop(report, net, output.design)
        say(f"{output.design} {net}: {count} pin nodes, worst drop {drop * 1e3:.4f} mV at {row[0]} "
            f"({row[3]:g}, {row[4]:g}); report.json says {stated:g} mV")
        if not agree(drop * 1e3, stated):
            raise CannotRun(f"{output.design} {net}: the voltage table gives {drop * 1e3:.4f} mV and report.json "
                            f"{stated:g} mV, more than {AGREEMENT:.0%} apart")
        drops[net] = (drop, row)
    figure = reported_figure(report, output.design)
    larger = max(drop for drop, _ in drops.values()) * 1e3
    if not agree(larger, figure):
        raise CannotRun(f"{output.design}: the worst rail drops {larger:.4f} mV, report.json's ir_drop_mv is {figure:g}")
    return volts, drops


def judge(part, top, results):
    # Measure both levels
    levels = {}
    for design, folder in (("pae_part", part), ("pae_top", top)):
        levels[design] = measure_level(files.SignoffOutput(folder, design))
    supplies = {volts for volts, _ in levels.values()}
    if len(supplies) != 1:
        raise CannotRun(f"the levels were analysed at different supplies: {sorted(supplies)}")
    volts = supplies.pop()

    # Add the levels per rail
    limit_mv = LIMIT_PCT / 100 * volts * 1e3
    results.add("supply_v", volts)
    results.add("limit_mv", limit_mv)
    say(f"\nsum of both levels at {DROP_SCALE} times the drop, limit {LIMIT_PCT}% of {volts:g} V = {limit_mv:.2f} mV")
    say(f"  {'rail':5} {'part mV':>9} {'top mV':>9} {'sum mV':>9} {'sum %':>7}  verdict")
    passed = True
    for net in files.NETS:
        part_mv = levels["pae_part"][1][net][0] * 1e3
        top_mv = levels["pae_top"][1][net][0] * 1e3
        total_mv = DROP_SCALE * (part_mv + top_mv)
        share = 100 * total_mv / (volts * 1e3)
        verdict = "PASS" if total_mv <= limit_mv else "FAIL"
        passed &= verdict == "PASS"
        say(f"  {net:5} {part_mv:9.4f} {top_mv:9.4f} {total_mv:9.4f} {share:7.3f}  {verdict}")
        results.add(f"{net}.part_drop_mv", part_mv)
        results.add(f"{net}.top_drop_mv", top_mv)
        results.add(f"{net}.sum_mv", total_mv)
        results.add(f"{net}.sum_pct", share)
        results.add(f"{net}.verdict", verdict)
        if verdict == "FAIL":
            results.miss(f"{net}.sum_pct", share)
    return passed


def bad_copies(part, top):
    # Copy both levels
    base = files.fresh_folder(files.OUTPUT / "bad_input" / "ir")
    copies = []
    for design, folder in (("pae_part", part), ("pae_top", top)):
        source = files.SignoffOutput(folder, design)
        target = base / design
        (target / "ir").mkdir(parents=True)
        shutil.copy(source.file("report.json"), target / "report.json")
        for net in files.NETS:
            for name in (f"{net}.tcl", f"{net}.voltage.csv"):
                shutil.copy(source.file(f"ir/{name}"), target / "ir" / name)
        shutil.copy(source.file("ir/VDD.log"), target / "ir" / "VDD.log")
        copies.append(target)

    # Lower the partition's worst VDD node by 3% of the supply
    output = files.SignoffOutput(copies[0], "pae_part")
    volts = output.supply_volts()
    _, row, _ = worst_drop(output, "VDD", volts)
    lowered = row[5] - BAD_DROP_SHARE * volts
    path = copies[0] / "ir" / "VDD.voltage.csv"
    lines = path.read_text().splitlines(keepends=True)
    for index, text in enumerate(lines[1:], 1):
        fields = text.rstrip("\n").split(",")
        if fields[0] == row[0] and fields[1] == row[1] and float(fields[5]) == row[5]:
            fields[5] = f"{lowered:.6f}"
            lines[index] = ",".join(fields) + "\n"
            break
    path.write_text("".join(lines))
    say(f"bad input: pae_part VDD node {row[0]} lowered from {row[5]:.6f} V to {lowered:.6f} V")

    # Keep report.json in step with the table, as a run on such a layout would write it.
    drop_mv = (volts - lowered) * 1e3
    report_path = copies[0] / "report.json"
    report = json.loads(report_path.read_text())
    ir = report["checks"]["ir"]
    for item in ir["items"]:
        if item.get("name") == "drop/VDD":
            item["text"] = re.sub(r"[-+0-9.eE]+ mV at ", f"{drop_mv:.3g} mV at ", item["text"])
    for figures in (ir.setdefault("figures", {}), report.setdefault("figures", {})):
        figure = figures.get("ir_drop_mv")
        if isinstance(figure, dict):
            figure["value"] = max(figure["value"], drop_mv)
        elif figure is not None:
            figures["ir_drop_mv"] = max(figure, drop_mv)
    report_path.write_text(json.dumps(report, indent=1))
    return copies


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top added.")
    parser.add_argument("--part", default=str(files.ROOT / "build/signoff/pae_part"), help="sign-off output of pae_part")
    parser.add_argument("--top", default=str(files.ROOT / "build/signoff/pae_top"), help="sign-off output of pae_top")
    parser.add_argument("--bad-input", action="store_true", help="judge a copy with one node dropped by 3%%")
    options = parser.parse_args()
    base = files.OUTPUT / "bad_input" if options.bad_input else files.OUTPUT
    results = files.Results(base / "ir.txt")

    def run(results):
        part, top = bad_copies(options.part, options.top) if options.bad_input else (options.part, options.top)
        return judge(part, top, results)

    sys.exit(files.finish(run, results))


if __name__ == "__main__":
    main()
