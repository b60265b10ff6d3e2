#!/usr/bin/env python3
# Supply electromigration check

import argparse
import os
import re
import shutil
import sys
from collections import defaultdict

import signoff_files as files
import supply_rails as rails
from signoff_files import CannotRun, say
from supply_rails import RAIL_LAYER

CURRENT_SCALE = 1.25
LIMIT_SHARE = 0.35
WIDTH_CAP_UM = 200.0
BAD_RATIO = 1.5
TAP_BALANCE = 0.02
TAP_LISTED = 12


class Item:
    def __init__(self, layer, amperes, allowed_ma, size, where, line):
        self.layer = layer
        self.amperes = amperes
        self.allowed_ma = allowed_ma
        self.size = size
        self.where = where
        self.line = line
        self.link = False
        self.handed = False
        self.ratio = CURRENT_SCALE * amperes * 1e3 / allowed_ma


def merge_reach(technology, layer, units):
    # The analysis merges the nodes of one shape that lie within half the
    # lesser of 10 um and ten track pitches, so a via row's end can sit that
    # far (in database units) from the cut it stands for.
    if layer not in technology.pitch:
        raise CannotRun(f"{technology.path.name} gives {layer} no PITCH")
    return min(10 * units, 10 * round(technology.pitch[layer] * units)) // 2 + 1


def wire_width(supply, layer, start, end, caches):
    """Width of a resistor in um, and whether it runs onto a cell's pin."""
    units = supply.units
    metal = supply.metal[layer]
    wiring = supply.wiring.get(layer)
    cells = supply.cell_pins.get(layer)
    cap = WIDTH_CAP_UM * units
    if start == end:
        raise CannotRun(f"a resistor of zero length at {start}")

    def extent(index, point, axis):
        key = (id(index), round(point[0], 1), round(point[1], 1), axis)
        if key not in caches:
            caches[key] = index.extent(point[0], point[1], axis, cap)
        return caches[key]

    for point in (start, end):
        if not metal.holds(*point):
            raise CannotRun(f"the node at ({point[0] / units:.4f}, {point[1] / units:.4f}) lies on no {layer} of the net")
    axis = 0 if abs(end[0] - start[0]) > abs(end[1] - start[1]) else 1
    across = 1 - axis
    low, high = sorted((start[axis], end[axis]))
    box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    stops = sorted({low, high} | {edge for edge in metal.edges(*box, axis) if low < edge < high})
    samples = [start[axis], end[axis]] + [(first + second) / 2 for first, second in zip(stops, stops[1:])]
    points = []
    for sample in samples:
        share = (sample - start[axis]) / (end[axis] - start[axis])
        point = [0.0, 0.0]
        point[axis] = sample
        point[across] = start[across] + share * (end[across] - start[across])
        points.append((point, wiring is not None and wiring.holds(*point)))

    # Links onto cell pins
    # The analysis chains the nodes of a rail through the pin centres of the
    # cells on it, so rail current appears in resistors that end inside pin
    # fingers. Such a resistor is judged against the narrowest side of the
    # wiring that it crosses, since the current stays in the rail.
    ends_on_cells = [not on and cells is not None and cells.holds(*point) for point, on in points[:2]]
    crossed = [point for point, on in points if on]
    if any(ends_on_cells) and crossed:
        return min(min(extent(wiring, point, 0), extent(wiring, point, 1)) for point in crossed) / units, True

    # Narrowest cross-section along the resistor
    widths = []
    for point, on in points:
        width = extent(wiring if on else metal, point, across)
        if width is not None:
            widths.append(width)
    return min(widths) / units, False


def judge_net(supply, rows, technology, where):
    units = supply.units
    order = {layer: index for index, layer in enumerate(technology.routing)}
    items = defaultdict(list)
    caches = defaultdict(dict)
    via_rows = []
    # Judge the wires
    for line, layer0, x0, y0, layer1, x1, y1, amperes in rows:
        for layer in (layer0, layer1):
            if layer not in order:
                raise CannotRun(f"{where}:{line}: {layer} is no routing layer of {technology.path.name}")
        start = (round(x0 * units, 1), round(y0 * units, 1))
        end = (round(x1 * units, 1), round(y1 * units, 1))
        if layer0 == layer1:
            if layer0 not in supply.metal:
                raise CannotRun(f"{where}:{line}: the layout has no {layer0} on {supply.net}")
            try:
                width, link = wire_width(supply, layer0, start, end, caches[layer0])
            except CannotRun as error:
                raise CannotRun(f"{where}:{line}: {error}") from None
            allowed = LIMIT_SHARE * technology.limit(layer0) * width
            item = Item(layer0, amperes, allowed, width, f"{x0:.3f},{y0:.3f}-{x1:.3f},{y1:.3f}", line)
            item.link = link
            items[layer0].append(item)
        else:
            via_rows.append((line, layer0, start, layer1, end, amperes))

    # Vias, summed over each array
    # The analysis splits a via array into a few resistors and moves their
    # ends onto merged nodes, so a row cannot be given a cut count of its
    # own. Rows are traced back to the arrays whose cuts lie within the merge
    # reach of both ends, and each array (or cluster of arrays that share
    # rows) is judged with its summed current over all its cuts.
    parent = {}

    def root(identity):
        while parent.setdefault(identity, identity) != identity:
            parent[identity] = parent[parent[identity]]
            identity = parent[identity]
        return identity

    # Trace each row to its arrays
    traced = []
    for line, layer0, start, layer1, end, amperes in via_rows:
        (lower, bottom), (upper, top) = sorted(((layer0, start), (layer1, end)), key=lambda pair: order[pair[0]])
        cut = technology.between.get((lower, upper))
        if cut is None:
            raise CannotRun(f"{where}:{line}: a resistor from {layer0} to {layer1} joins no adjacent layers")
        reach_top = merge_reach(technology, upper, units)
        found = [centre for centre in supply.cuts_near(cut, *bottom, merge_reach(technology, lower, units))
                 if abs(centre[0] - top[0]) <= reach_top and abs(centre[1] - top[1]) <= reach_top]
        if not found:
            raise CannotRun(f"{where}:{line}: the {cut} resistor at ({bottom[0] / units:.3f}, {bottom[1] / units:.3f}) "
                            f"lies near no {cut} cut of the layout, so its cut count is unknown")
        identities = {centre[2] for centre in found}
        first = root(next(iter(identities)))
        for identity in identities:
            parent[root(identity)] = first
        traced.append((line, cut, amperes, first))

    # Sum each cluster
    groups = defaultdict(lambda: {"amperes": 0.0, "lines": [], "cut": None})
    for line, cut, amperes, identity in traced:
        group = groups[root(identity)]
        group["amperes"] += amperes
        group["lines"].append(line)
        group["cut"] = cut
    members = defaultdict(set)
    for identity in parent:
        members[root(identity)].add(identity)
    for key, group in groups.items():
        placements = [supply.placements[identity] for identity in members[key]]
        cuts = sum(placement.cuts for placement in placements)
        x = sum(placement.x for placement in placements) / len(placements) / units
        y = sum(placement.y for placement in placements) / len(placements) / units
        allowed = LIMIT_SHARE * technology.limit(group["cut"]) * cuts
        items[group["cut"]].append(Item(group["cut"], group["amperes"], allowed, cuts,
                                        f"{x:.3f},{y:.3f}", group["lines"][0]))
    return items


def balance_rails(design, net, rows, items, layout, technology):
    # Trace the rail resistors over their allowance
    rail_items = {item.line: item for item in items.get(RAIL_LAYER, [])}
    over = [line for line, item in rail_items.items() if item.ratio > 1]
    if not over:
        return []
    say(f"{design} {net}: balancing the end nodes of {len(over)} {RAIL_LAYER} resistors over their allowance")
    reach = merge_reach(technology, RAIL_LAYER, layout.units)
    chains = rails.trace_chains(rows, over, layout, net, reach, CURRENT_SCALE)

    # Hand the unbalanced chains on the rails to the rail bound
    for chain in chains:
        chain.items = [rail_items[line] for line in chain.lines]
        chain.worst = max(chain.items, key=lambda item: item.ratio)
        if not chain.balanced and chain.on_rail:
            for item in chain.items:
                item.handed = True
    return chains


def judge_level(output, technology, only_net=None, rail_layout=None):
    report = output.report()
    layout = output.file("layout/final.def")
    say(f"{output.design}: reading {files.relative(layout)}")
    supplies = files.read_layout(layout, technology, output.input_lefs())
    power = report.get("figures", {}).get("power_mw")
    if power is not None:
        say(f"{output.design}: the analysis ran at {power:.4g} mW")
    judged, chains, taps = {}, {}, {}
    for net in files.NETS if only_net is None else (only_net,):
        supply = supplies[net]
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(supply.counts.items()))
        say(f"{output.design} {net}: layout holds {counts}")
        rows = output.currents(net)
        where = files.relative(output.folder / f"ir/{net}.current.csv")
        say(f"{output.design} {net}: judging {len(rows)} resistors of {where}")
        judged[net] = judge_net(supply, rows, technology, where)
        if rail_layout is not None:
            chains[net] = balance_rails(output.design, net, rows, judged[net], rail_layout, technology)
            taps[net] = tap_currents(output, net, rows, supply.units)
    return judged, chains, taps


def describe_end(end):
    node = end["node"]
    return (f"({node[1]:.3f}, {node[2]:.3f}) {end['amperes'] * 1e3:.4f} mA against "
            f"{end['others'] * 1e3:.4f} mA elsewhere and {end['draw'] * 1e3:.4f} mA that its cells can draw")


def record_chains(key, chains, results):
    unbalanced = [chain for chain in chains if not chain.balanced]
    balanced = [chain for chain in chains if chain.balanced]
    say(f"  {'':10} {len(chains):7d} chains over the allowance: {len(unbalanced)} unbalanced "
        f"(the analysis' own currents do not balance), {len(balanced)} balanced")
    results.add(f"{key}.over_limit_chains", len(chains))
    results.add(f"{key}.unbalanced_chains", len(unbalanced))
    results.add(f"{key}.balanced_chains", len(balanced))

    # Show the worst of each kind
    for name, group in (("unbalanced", unbalanced), ("balanced", balanced)):
        if not group:
            continue
        top = max(group, key=lambda chain: chain.worst.ratio)
        end = max(top.ends, key=lambda end: end["residual"])
        say(f"  {'':10} {'':7} {name} worst {top.worst.ratio:.3f} at {top.worst.where} (line {top.worst.line}), "
            f"{len(top.lines)} resistors; end {describe_end(end)}")
        results.add(f"{key}.{name}_worst_ratio", top.worst.ratio)
        results.add(f"{key}.{name}_worst_current_ma", top.worst.amperes * 1e3)
        results.add(f"{key}.{name}_worst_at", top.worst.where)

    # Report the chains handed to the rail bound
    off_rail = [chain for chain in unbalanced if not chain.on_rail]
    handed = len(unbalanced) - len(off_rail)
    if handed:
        resistors = sum(len(chain.lines) for chain in unbalanced if chain.on_rail)
        say(f"  {'':10} {'':7} {handed} unbalanced chains on the rails and their cells' pins ({resistors} resistors) "
            f"are judged by the rail bound instead")
        results.add(f"{key}.handed_chains", handed)
        results.add(f"{key}.handed_resistors", resistors)
    if off_rail:
        say(f"  {'':10} {'':7} {len(off_rail)} unbalanced chains leave the rails and stay judged")
        results.add(f"{key}.unbalanced_off_rail_chains", len(off_rail))


def record(design, judged, chains, technology, results):
    order = {layer: index for index, layer in enumerate(technology.order)}
    worst = 0.0
    for net, layers in judged.items():
        say(f"\n{design} {net}")
        say(f"  {'layer':10} {'items':>7} {'worst':>7} {'I mA':>9} {'limit mA':>9} {'size':>9}  at")
        if not layers:
            raise CannotRun(f"{design} {net}: no resistor was judged")
        for layer in sorted(layers, key=order.get):
            items = layers[layer]
            top = max(items, key=lambda item: item.ratio)
            size = f"{top.size} cuts" if technology.kind[layer] == "CUT" else f"{top.size:.3f} um"
            say(f"  {layer:10} {len(items):7d} {top.ratio:7.3f} {top.amperes * 1e3:9.4f} {top.allowed_ma:9.4f} "
                f"{size:>9}  {top.where} (line {top.line})")
            key = f"{design}.{net}.{layer}"
            results.add(f"{key}.items", len(items))
            results.add(f"{key}.worst_ratio", top.ratio)
            results.add(f"{key}.worst_current_ma", top.amperes * 1e3)
            results.add(f"{key}.worst_allowed_ma", top.allowed_ma)
            if technology.kind[layer] == "CUT":
                results.add(f"{key}.worst_cuts", top.size)
            else:
                results.add(f"{key}.worst_width_um", top.size)
            results.add(f"{key}.worst_at", top.where)
            links = sum(item.link for item in items)
            if links:
                results.add(f"{key}.cell_pin_links", links)
                say(f"  {'':10} {links:7d} of them run onto cell pins and are judged against their rail")
            if layer == RAIL_LAYER and net in chains:
                record_chains(key, chains[net], results)

            # Judge the resistors left to this check
            kept = [item for item in items if not item.handed]
            if len(kept) < len(items):
                if kept:
                    top = max(kept, key=lambda item: item.ratio)
                    size = f"{top.size:.3f} um"
                    say(f"  {'the rest':10} {len(kept):7d} {top.ratio:7.3f} {top.amperes * 1e3:9.4f} "
                        f"{top.allowed_ma:9.4f} {size:>9}  {top.where} (line {top.line})")
                    results.add(f"{key}.judged_worst_ratio", top.ratio)
                    results.add(f"{key}.judged_worst_at", top.where)
                else:
                    results.add(f"{key}.judged_worst_ratio", 0.0)
            if kept:
                worst = max(worst, max(item.ratio for item in kept))
    results.add(f"{design}.resistor_worst_ratio", worst)
    return worst


def source_boxes(output, net, units):
    """(layer, x0, y0, x1, y1) in um of every source of the analysis."""
    path = output.file(f"ir/{net}.tcl")
    where = files.relative(path)
    found = re.findall(r"^set ::so::sources \[list (.*)\]$", path.read_text(), re.M)
    if len(found) != 1:
        raise CannotRun(f"{where} sets ::so::sources {len(found)} times")
    # The script gives its sources in the database units of the layout,
    # which the DEF's UNITS line states.
    boxes = [(layer, *(int(value) / units for value in corners))
             for layer, *corners in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                               found[0])]
    if not boxes or found[0].count("[list") != 2 * len(boxes):
        raise CannotRun(f"{where}: the sources are unreadable")
    return boxes


def tap_currents(output, net, rows, units):
    """The current that enters or leaves the grid at each source of the analysis."""
    boxes = source_boxes(output, net, units)
    currents = [0.0] * len(boxes)
    joined = [0] * len(boxes)

    def inside(box, layer, x, y):
        return layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4]

    for _, layer0, x0, y0, layer1, x1, y1, amperes in rows:
        for index, box in enumerate(boxes):
            if inside(box, layer0, x0, y0) != inside(box, layer1, x1, y1):
                currents[index] += amperes
                joined[index] += 1
    unjoined = [index for index, count in enumerate(joined) if count == 0]
    if unjoined:
        box = boxes[unjoined[0]]
        raise CannotRun(f"{output.design} {net}: no resistor of the current table crosses the edge of the source "
                        f"at ({box[1]:.2f}, {box[2]:.2f}) on {box[0]}, one of {len(unjoined)}")
    return [(box, amperes) for box, amperes in zip(boxes, currents)]


def record_taps(output, judged_taps, results):
    """Each tap's current at 1.25 x, and the taps' sum against the analysis' power."""
    design = output.design
    power = output.report().get("figures", {}).get("power_mw")
    if power is None:
        raise CannotRun(f"the sign-off report of {design} has no power_mw figure")
    volts = output.supply_volts()
    expected = power * 1e-3 / volts
    balanced = True
    say(f"\n{design} taps: the current of each source of the analysis, at {CURRENT_SCALE} x")
    for net, taps in judged_taps.items():
        total = sum(amperes for _, amperes in taps)
        error = total / expected - 1
        key = f"{design}.{net}.taps"
        results.add(f"{key}.count", len(taps))
        results.add(f"{key}.total_ma", CURRENT_SCALE * total * 1e3)
        results.add(f"{key}.expected_ma", CURRENT_SCALE * expected * 1e3)
        listed = taps if len(taps) <= TAP_LISTED else sorted(taps, key=lambda tap: -tap[1])[:1]
        for box, amperes in listed:
            centre = ((box[1] + box[3]) / 2, (box[2] + box[4]) / 2)
            name = f"{key}.at_{centre[0]:.2f}_{centre[1]:.2f}_ma"
            results.add(name, CURRENT_SCALE * amperes * 1e3)
            say(f"  {net} {box[0]:10} ({centre[0]:9.2f}, {centre[1]:8.2f}) {CURRENT_SCALE * amperes * 1e3:9.3f} mA")
        if len(listed) < len(taps):
            say(f"  {net}: {len(taps)} sources, the busiest listed")
        say(f"  {net}: {len(taps)} sources carry {CURRENT_SCALE * total * 1e3:.3f} mA, the analysis' "
            f"{power:.4g} mW at {volts} V gives {CURRENT_SCALE * expected * 1e3:.3f} mA ({error:+.2%})")
        if abs(error) > TAP_BALANCE:
            balanced = False
    return balanced


def record_rails(design, layout, technology, results):
    say(f"\n{design} rail bound: each span between feed vias carries at most its cells' current")
    if layout.blocks:
        say(f"  {len(layout.blocks)} blocks draw from the grid above the rails and are left out: "
            + ", ".join(instance for instance, _ in layout.blocks[:4]) + (" ..." if len(layout.blocks) > 4 else ""))
    results.add(f"{design}.blocks", len(layout.blocks))
    say(f"  {'net':6} {'rails':>6} {'spans':>6} {'cells':>6} {'worst':>7} {'I mA':>9} {'limit mA':>9} {'cells':>6}  at")

    # The two-sided bound peaks at the feeds with this same total, so each span is judged by its total.
    def ratio(span):
        allowed = LIMIT_SHARE * technology.limit(RAIL_LAYER) * span.rail.width / layout.units
        return CURRENT_SCALE * span.amperes * 1e3 / allowed, allowed

    worst, faults = 0.0, 0
    for net in files.NETS:
        key = f"{design}.{net}.rail"
        spans = layout.spans(net)
        unfed = [span for span in spans if not span.fed and span.amperes > 0]
        unplaced = layout.unplaced[net]

        # Judge every span
        top = max(spans, key=lambda span: ratio(span)[0])
        top_ratio, top_allowed = ratio(top)
        say(f"  {net:6} {len(layout.rails[net]):6d} {len(spans):6d} {layout.cells[net]:6d} {top_ratio:7.3f} "
            f"{top.amperes * 1e3:9.4f} {top_allowed:9.4f} {top.cells:6d}  {top.where(layout.units)}")
        results.add(f"{key}.rails", len(layout.rails[net]))
        results.add(f"{key}.spans", len(spans))
        results.add(f"{key}.cells", layout.cells[net])
        results.add(f"{key}.worst_ratio", top_ratio)
        results.add(f"{key}.worst_current_ma", top.amperes * 1e3)
        results.add(f"{key}.worst_allowed_ma", top_allowed)
        results.add(f"{key}.worst_cells", top.cells)
        results.add(f"{key}.worst_at", top.where(layout.units))
        over = sum(ratio(span)[0] > 1 for span in spans)
        if over:
            say(f"  {'':6} spans over their allowance: {over}")
        results.add(f"{key}.over_limit_spans", over)
        if layout.stray_vias[net]:
            say(f"  {'':6} {layout.stray_vias[net]} {RAIL_LAYER} vias touch no rail and feed nothing counted")
        worst = max(worst, top_ratio)

        # Fail on cells or rails the bound cannot cover
        if unfed:
            say(f"  {'':6} {len(unfed)} rails carry cells but have no feed via, e.g. at {unfed[0].where(layout.units)}")
            results.add(f"{key}.unfed_rails", len(unfed))
            faults += len(unfed)
        if unplaced:
            say(f"  {'':6} {len(unplaced)} cells touch no {net} rail, e.g. {', '.join(unplaced[:3])}")
            results.add(f"{key}.unplaced_cells", len(unplaced))
            faults += len(unplaced)
    results.add(f"{design}.rail_worst_ratio", worst)
    return worst, faults


def damage(level, technology, target):
    design, folder = level
    judged = judge_level(files.SignoffOutput(folder, design), technology, only_net="VDD")[0]["VDD"]

    # Pick the strap nearest its limit on the top layer
    wires = [layer for layer in judged if technology.kind[layer] == "ROUTING"]
    if not wires:
        raise CannotRun(f"{design} VDD has no wire to damage")
    strap_layer = max(wires, key=technology.routing.index)
    carrying = [item for item in judged[strap_layer] if item.amperes > 0]
    if not carrying:
        raise CannotRun(f"no {strap_layer} strap of {design} VDD carries current")
    strap = max(carrying, key=lambda item: item.ratio)
    factor = BAD_RATIO / strap.ratio

    # Write the damaged table in place of its link
    path = target / "ir" / "VDD.current.csv"
    source = os.path.realpath(path)
    path.unlink()
    with open(source) as reader, open(path, "w") as writer:
        for line, text in enumerate(reader, 1):
            if line == strap.line:
                fields = text.rstrip("\n").split(",")
                fields[-1] = f"{strap.amperes * factor:.3e}"
                text = ",".join(fields) + "\n"
            writer.write(text)
    say(f"bad input: {design} VDD {strap_layer} strap at {strap.where} (line {strap.line}) carries "
        f"{strap.amperes * 1e3:.4f} mA, raised {factor:.4g} times")


def damage_power(level, technology, target):
    design, folder = level
    output = files.SignoffOutput(folder, design)
    layout = rails.RailLayout(output, technology)

    # Pick the VDD span nearest its limit and its busiest cell
    span = max(layout.spans("VDD"), key=lambda span: span.amperes / span.rail.width)
    allowed = LIMIT_SHARE * technology.limit(RAIL_LAYER) * span.rail.width / layout.units
    loads = [load for load in span.rail.loads if load[0] <= span.high and load[1] >= span.low and load[2] > 0]
    if not loads:
        raise CannotRun(f"no cell on the worst VDD span of {design} draws current")
    _, _, amperes, instance = max(loads, key=lambda load: load[2])
    wanted = BAD_RATIO * allowed * 1e-3 / CURRENT_SCALE
    factor = max((amperes + wanted - span.amperes) / amperes, 1.0)

    # Write the damaged power table
    source = output.file("power/instances.tsv")
    path = target / "power" / "instances.tsv"
    written = 0
    with open(source) as reader, open(path, "w") as writer:
        for text in reader:
            fields = text.rstrip("\n").split("\t")
            if fields[0] == instance:
                for index in rails.POWER_COLUMNS:
                    fields[index] = repr(float(fields[index]) * factor)
                text = "\t".join(fields) + "\n"
                written += 1
            writer.write(text)
    if written != 1:
        raise CannotRun(f"{files.relative(source)} lists {instance} {written} times")
    say(f"bad input: {design} {instance} on the VDD span {span.where(layout.units)} draws "
        f"{amperes * 1e3:.4f} mA of the span's {span.amperes * 1e3:.4f} mA, its power raised {factor:.4g} times")


def damage_tap(level, target):
    design, folder = level
    output = files.SignoffOutput(folder, design)
    units = files.def_sections(output.file("layout/final.def"))[0]
    boxes = source_boxes(output, "VSS", units)

    # Pick the busiest resistor that crosses a source's edge
    crossing = []
    for row in output.currents("VSS"):
        _, layer0, x0, y0, layer1, x1, y1, amperes = row
        for box in boxes:
            ends = [layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4]
                    for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1))]
            if ends[0] != ends[1]:
                crossing.append(row)
    if not crossing:
        raise CannotRun(f"no resistor of {design} VSS crosses a source's edge")
    busiest = max(crossing, key=lambda row: row[-1])
    line, amperes = busiest[0], busiest[-1]

    # Write the damaged table in place of its link
    path = target / "ir" / "VSS.current.csv"
    source = os.path.realpath(path)
    path.unlink()
    with open(source) as reader, open(path, "w") as writer:
        for number, text in enumerate(reader, 1):
            if number == line:
                fields = text.rstrip("\n").split(",")
                fields[-1] = f"{2 * amperes:.3e}"
                text = ",".join(fields) + "\n"
            writer.write(text)
    say(f"bad input: {design} VSS resistor at a source's edge (line {line}) carries {amperes * 1e3:.4f} mA, doubled")


def bad_copies(levels, technology):
    base = files.fresh_folder(files.OUTPUT / "bad_input" / "em")
    copies = []
    for design, folder in levels:
        source = files.SignoffOutput(folder, design)
        target = base / design
        for name in ("ir", "layout", "power"):
            (target / name).mkdir(parents=True)
        shutil.copy(source.file("report.json"), target / "report.json")
        # The layout and the untouched tables are linked, never copied or written.
        linked = ["layout/final.def"]
        linked += [f"ir/{net}.{kind}" for net in files.NETS for kind in ("current.csv", "tcl", "log")]
        if design != levels[0][0]:
            linked.append("power/instances.tsv")
        for name in linked:
            os.symlink(source.file(name).resolve(), target / name)
        copies.append((design, target))
    damage(levels[0], technology, copies[0][1])
    damage_power(levels[0], technology, copies[0][1])
    damage_tap(levels[-1], copies[-1][1])
    return copies


def main():
    parser = argparse.ArgumentParser(description="Supply electromigration of both levels against the technology LEF.")
    parser.add_argument("--part", default=str(files.ROOT / "build/signoff/pae_part"), help="sign-off output of pae_part")
    parser.add_argument("--top", default=str(files.ROOT / "build/signoff/pae_top"), help="sign-off output of pae_top")
    parser.add_argument("--level", choices=("both", "part", "top"), default="both")
    parser.add_argument("--bad-input", action="store_true",
                        help="judge a copy with one strap and one rail span over their limits")
    parser.add_argument("--lef", default=str(files.TECH_LEF), help="technology LEF")
    options = parser.parse_args()

    levels = [(design, folder) for name, design, folder in
              (("part", "pae_part", options.part), ("top", "pae_top", options.top))
              if options.level in ("both", name)]
    base = files.OUTPUT / "bad_input" if options.bad_input else files.OUTPUT
    results = files.Results(base / "em.txt")

    def judge(results):
        # Read the limits
        technology = files.Technology(options.lef)
        say(f"limits from {technology.path}:")
        for layer in technology.order:
            if layer in technology.density:
                unit = "mA/cut" if technology.kind[layer] == "CUT" else "mA/um"
                say(f"  {layer:10} {technology.density[layer]} {unit}")
        say(f"a resistor or rail span passes at {CURRENT_SCALE} times its current within {LIMIT_SHARE} "
            f"times the LEF limit")

        # Judge each level
        judged_levels = bad_copies(levels, technology) if options.bad_input else levels
        resistor_worst, rail_worst, faults, handed = 0.0, 0.0, 0, 0
        taps_balanced = True
        for design, folder in judged_levels:
            output = files.SignoffOutput(folder, design)
            layout = rails.RailLayout(output, technology)
            judged, chains, taps = judge_level(output, technology, rail_layout=layout)
            level_resistors = record(design, judged, chains, technology, results)
            level_taps = record_taps(output, taps, results)
            taps_balanced = level_taps and taps_balanced
            level_rails, level_faults = record_rails(design, layout, technology, results)

            # List this level's misses by item
            if level_resistors > 1.0:
                results.miss(f"{design}.resistor_worst_ratio", level_resistors)
            if level_rails > 1.0:
                results.miss(f"{design}.rail_worst_ratio", level_rails)
            if level_faults:
                results.miss(f"{design}.rail_faults", level_faults)
            if not level_taps:
                results.miss(f"{design}.taps_unbalanced", 1)
            results.add(f"{design}.worst_ratio", max(level_resistors, level_rails))
            resistor_worst = max(resistor_worst, level_resistors)
            rail_worst = max(rail_worst, level_rails)
            faults += level_faults
            handed += sum(not chain.balanced and chain.on_rail for net in chains for chain in chains[net])

        # Give the verdict
        results.add("resistor_worst_ratio", resistor_worst)
        results.add("rail_worst_ratio", rail_worst)
        results.add("worst_ratio", max(resistor_worst, rail_worst))
        results.add("handed_chains", handed)
        say(f"\nresistors: worst ratio {resistor_worst:.3f} (at most 1)"
            + (f", without {handed} unbalanced rail chains, which the rail bound judges instead" if handed else ""))
        say(f"rail bound: worst ratio {rail_worst:.3f} (at most 1)"
            + (f", {faults} cells or rails it cannot cover" if faults else ""))
        say(f"taps: the sources' sum {'agrees' if taps_balanced else 'does not agree'} with the analysis' power "
            f"within {TAP_BALANCE:.0%}")
        verdicts = (("resistors", resistor_worst <= 1.0), ("rail bound", rail_worst <= 1.0 and not faults),
                    ("taps", taps_balanced))
        for name, passed in verdicts:
            say(f"{name}: {'PASS' if passed else 'FAIL'}")
        return all(passed for _, passed in verdicts)

    sys.exit(files.finish(judge, results))


if __name__ == "__main__":
    main()
