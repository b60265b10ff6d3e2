# Supply rail current bound

import bisect
import csv
import re
from collections import defaultdict

import signoff_files as files
from signoff_files import CannotRun, NETS, say

RAIL_LAYER = "Metal1"
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_COLUMNS = (2, 3, 4, 5)
DRAW_BIN_UM = 5.0

# The current table prints four digits, so a chain follows resistors within
# one percent of its current and allows five percent of it to branch off.
SAME_SHARE = 0.01
BRANCH_SHARE = 0.05
BALANCE_SLACK = 0.05


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_power(path):
    """Cell and total power in watts of every instance of the power table."""
    where = files.relative(path)
    power = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        first = next(reader, None)
        if first != POWER_HEADER:
            raise CannotRun(f"{where}: the header is {first}, expected {POWER_HEADER}")
        for line, row in enumerate(reader, 2):
            if len(row) != len(POWER_HEADER):
                raise CannotRun(f"{where}:{line}: {len(row)} fields, expected {len(POWER_HEADER)}")
            values = [files.number(row[index], f"{where}:{line}") for index in POWER_COLUMNS]
            if row[0] in power:
                raise CannotRun(f"{where}:{line}: {row[0]} is listed twice")
            # Count a negative total as nothing. Antenna diodes report a small
            # negative internal power, and subtracting it would loosen the bound.
            power[row[0]] = (row[1], max(values[-1], 0.0))
    if not power:
        raise CannotRun(f"{where} holds no instances")
    return power


class Rail:
    def __init__(self, y, width, low, high):
        self.y = y
        self.width = width
        self.low = low
        self.high = high
        self.feeds = []
        self.loads = []
        self.spans = []


class Span:
    def __init__(self, rail, low, high):
        self.rail = rail
        self.low = low
        self.high = high
        self.amperes = 0.0
        self.cells = 0
        self.fed = True

    def where(self, units):
        return f"{self.low / units:.3f}-{self.high / units:.3f},{self.rail.y / units:.3f}"


class Chain:
    def __init__(self, lines, ends, on_rail):
        self.lines = lines
        self.ends = ends
        self.on_rail = on_rail
        self.balanced = all(end["residual"] <= BALANCE_SLACK * end["amperes"] for end in ends)


def read_vias(text, technology, where):
    vias = {}
    for statement in files.def_statements(text, "VIAS"):
        name = statement[1]
        _, parts = files.clauses(statement[2:])
        params, rects = {}, defaultdict(list)
        for part in parts:
            key = part[0].upper()
            if key == "RECT":
                if "(" not in part:
                    raise CannotRun(f"{where}: via {name} has an unreadable RECT")
                first, index = files.read_point(part, part.index("("), None, f"{where} via {name}")
                second, _ = files.read_point(part, index, first, f"{where} via {name}")
                rects[part[1]].append((min(first[0], second[0]), min(first[1], second[1]),
                                       max(first[0], second[0]), max(first[1], second[1])))
            elif key in ("POLYGON", "MASK"):
                raise CannotRun(f"{where}: via {name} has a {key}, which is not read")
            else:
                params[key] = part[1:]
        vias[name] = (files.generated_via(name, params, 1.0) if "VIARULE" in params
                      else technology.fixed_via(name, rects))
    return vias


def special_wiring(statement, technology, vias, units, where):
    """Connections, wires (layer, width, shape, start, end) and vias (via, point) of a special net."""
    net = statement[1]
    connections, wires, placements = [], [], []
    index = 2
    while index < len(statement) and statement[index] == "(":
        if index + 3 >= len(statement) or statement[index + 3] != ")":
            raise CannotRun(f"{where}: unreadable connection in special net {net}")
        connections.append((statement[index + 1], statement[index + 2]))
        index += 4
    while index < len(statement):
        if statement[index] != "+" or index + 1 >= len(statement):
            raise CannotRun(f"{where}: unexpected {statement[index]!r} in special net {net}")
        key = statement[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += key == "SHIELD"
            while True:
                layer = statement[index]
                width = files.number(statement[index + 1], f"{where} {net}")
                index += 2
                shape = None
                while (index + 1 < len(statement) and statement[index] == "+"
                       and statement[index + 1] in ("SHAPE", "MASK", "STYLE")):
                    if statement[index + 1] == "SHAPE":
                        shape = statement[index + 2]
                    index += 3
                last = None
                while index < len(statement) and statement[index] not in ("NEW", "+"):
                    if statement[index] == "(":
                        point, index = files.read_point(statement, index, last, f"{where} {net}")
                        if last is not None:
                            wires.append((layer, width, shape, last, point))
                        last = point
                        continue
                    name = statement[index]
                    if last is None:
                        raise CannotRun(f"{where} {net}: via {name} has no point")
                    if index + 1 < len(statement) and statement[index + 1] in files.ORIENTS + ("DO",):
                        raise CannotRun(f"{where} {net}: via {name} is turned or repeated, which is not read")
                    placements.append((vias.get(name) or technology.via(name, units), last))
                    index += 1
                if index < len(statement) and statement[index] == "NEW":
                    index += 1
                    continue
                break
        elif key == "RECT":
            if statement[index] == RAIL_LAYER:
                raise CannotRun(f"{where}: special net {net} has a {RAIL_LAYER} RECT, "
                                "which the rail bound does not read")
            first, index = files.read_point(statement, index + 1, None, f"{where} {net} RECT")
            _, index = files.read_point(statement, index, first, f"{where} {net} RECT")
        elif key in ("POLYGON", "VIA"):
            raise CannotRun(f"{where}: special net {net} has a {key} statement, which is not read")
        else:
            while index < len(statement) and statement[index] != "+":
                index += 1
    return connections, wires, placements


class RailLayout:
    def __init__(self, output, technology):
        self.design = output.design
        layout = output.file("layout/final.def")
        power_path = output.file("power/instances.tsv")
        where = files.relative(layout)
        self.volts = output.supply_volts()
        say(f"{self.design}: reading the rails of {where} at {self.volts} V")
        power = read_power(power_path)
        units, texts = files.def_sections(layout)
        self.units = units
        vias = read_vias(texts["VIAS"], technology, where)

        # Read the rails and their feed vias
        self.rails = {net: [] for net in NETS}
        self.connections = {}
        self.stray_vias = {}
        for statement in files.def_statements(texts["SPECIALNETS"], "SPECIALNETS"):
            if statement[1] not in NETS:
                continue
            net = statement[1]
            connections, wires, placements = special_wiring(statement, technology, vias, units, where)
            self.connections[net] = connections
            self.rails[net] = self._rails(net, wires, where)
            self.stray_vias[net] = self._feeds(net, placements)
        for net in NETS:
            if net not in self.connections:
                raise CannotRun(f"{where} has no special net {net}")
            if not self.rails[net]:
                raise CannotRun(f"{where}: {net} has no {RAIL_LAYER} followpin rail")
        self._index_rails()

        # Read the placed cells and their masters
        components = {}
        for statement in files.def_statements(texts["COMPONENTS"], "COMPONENTS"):
            _, parts = files.clauses(statement[3:])
            placed = [part for part in parts if part[0] in ("PLACED", "FIXED", "COVER")]
            if not placed:
                raise CannotRun(f"{where}: component {statement[1]} is not placed")
            point, index = files.read_point(placed[0], 1, None, f"{where} component {statement[1]}")
            components[statement[1]] = (statement[2], point, placed[0][index])
        macros = files.read_masters({master for master, _, _ in components.values()}, output.input_lefs())

        # Match the power table to the layout
        names = {}
        for name in components:
            instance = unescape(name)
            if instance in names:
                raise CannotRun(f"{where}: {names[instance]} and {name} are one instance of the power table")
            names[instance] = name
        absent = sorted(power.keys() - names.keys())
        if absent:
            raise CannotRun(f"{files.relative(power_path)}: {len(absent)} instances are not in the layout, "
                            f"e.g. {', '.join(absent[:3])}")
        unpowered = sorted(names.keys() - power.keys())
        if unpowered:
            raise CannotRun(f"{files.relative(power_path)} gives no power for {len(unpowered)} placed instances, "
                            f"e.g. {', '.join(unpowered[:3])}")

        # Hang each cell on its rails
        self.blocks = []
        self.cells = {net: 0 for net in NETS}
        self.unplaced = {net: [] for net in NETS}
        self.pins = {net: defaultdict(list) for net in NETS}
        every = {net: {pin for instance, pin in self.connections[net] if instance == "*"} for net in NETS}
        own = {net: defaultdict(set) for net in NETS}
        for net in NETS:
            for instance, pin in self.connections[net]:
                if instance not in ("*", "PIN"):
                    own[net][instance].add(pin)
        for instance, name in names.items():
            master, point, orient = components[name]
            cell, watts = power[instance]
            if cell != master:
                raise CannotRun(f"{files.relative(power_path)} gives {instance} as {cell}, the layout as {master}")
            macro = macros[master]
            if macro.kind == "BLOCK":
                self.blocks.append((instance, master))
                continue
            for net in NETS:
                self._hang(net, instance, macro, point, orient, watts / self.volts, every[net] | own[net][name])

        # Split the rails at their feeds
        for net in NETS:
            for rail in self.rails[net]:
                self._spans(rail)
            feeds = sum(len(set(rail.feeds)) for rail in self.rails[net])
            say(f"{self.design} {net}: {self.cells[net]} cells on {len(self.rails[net])} rails "
                f"with {feeds} feed vias")

    def _rails(self, net, wires, where):
        bands = defaultdict(list)
        for layer, width, shape, start, end in wires:
            if layer != RAIL_LAYER or width == 0:
                continue
            if shape != "FOLLOWPIN":
                raise CannotRun(f"{where}: {net} has a {RAIL_LAYER} {shape or 'wire'} at {start}, "
                                "which the rail bound does not read")
            if start[1] != end[1]:
                raise CannotRun(f"{where}: the {net} rail from {start} to {end} is not horizontal")
            bands[start[1]].append((min(start[0], end[0]), max(start[0], end[0]), width))
        rails = []
        # Merge abutting followpins into one rail
        for y, pieces in sorted(bands.items()):
            pieces.sort()
            low, high, width = pieces[0]
            for piece_low, piece_high, piece_width in pieces[1:]:
                if piece_low <= high:
                    high = max(high, piece_high)
                    width = min(width, piece_width)
                else:
                    rails.append(Rail(y, width, low, high))
                    low, high, width = piece_low, piece_high, piece_width
            rails.append(Rail(y, width, low, high))
        return rails

    def _feeds(self, net, placements):
        stray = 0
        for via, (x, y) in placements:
            rects = via.metals.get(RAIL_LAYER)
            if not rects:
                continue
            hit = False
            for rect in rects:
                x1, y1, x2, y2 = rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y
                for rail in self.rails[net]:
                    if (rail.y - rail.width / 2 <= y2 and y1 <= rail.y + rail.width / 2
                            and rail.low <= x2 and x1 <= rail.high):
                        rail.feeds.append(min(max((x1 + x2) / 2, rail.low), rail.high))
                        hit = True
            stray += not hit
        return stray

    def _index_rails(self):
        self.reach = {}
        self.levels = {}
        for net, rails in self.rails.items():
            by_y = defaultdict(list)
            for rail in rails:
                by_y[rail.y].append(rail)
            self.levels[net] = (sorted(by_y), by_y)
            self.reach[net] = max(rail.width for rail in rails) / 2

    def touching(self, net, x1, y1, x2, y2):
        """Rails of a net that a rectangle touches."""
        ys, by_y = self.levels[net]
        reach = self.reach[net]
        found = []
        for index in range(bisect.bisect_left(ys, y1 - reach), bisect.bisect_right(ys, y2 + reach)):
            for rail in by_y[ys[index]]:
                if (rail.y - rail.width / 2 <= y2 and y1 <= rail.y + rail.width / 2
                        and rail.low <= x2 and x1 <= rail.high):
                    found.append(rail)
        return found

    def _hang(self, net, instance, macro, point, orient, amperes, pins):
        width, height = macro.size
        rects = []
        for pin in pins & macro.pins.keys():
            if pin in macro.unread:
                raise CannotRun(f"{macro.name} pin {pin} has a {macro.unread[pin]}, which is not read")
            for layer, x1, y1, x2, y2 in macro.pins[pin]:
                if layer != RAIL_LAYER:
                    continue
                corners = [files.place(corner_x + macro.origin[0], corner_y + macro.origin[1], width, height, orient)
                           for corner_x, corner_y in ((x1, y1), (x2, y2))]
                rects.append((min(c[0] for c in corners) * self.units + point[0],
                              min(c[1] for c in corners) * self.units + point[1],
                              max(c[0] for c in corners) * self.units + point[0],
                              max(c[1] for c in corners) * self.units + point[1]))
        touched = defaultdict(list)
        for rect in rects:
            for rail in self.touching(net, *rect):
                touched[id(rail)].append((rail, rect))
        if not touched:
            self.unplaced[net].append(instance)
            return
        if len(touched) > 1:
            raise CannotRun(f"{instance} ({macro.name}) joins {len(touched)} {net} rails, which the rail bound "
                            "does not model")
        shapes = next(iter(touched.values()))
        rail = shapes[0][0]
        low = max(min(rect[0] for _, rect in shapes), rail.low)
        high = min(max(rect[2] for _, rect in shapes), rail.high)
        rail.loads.append((low, high, amperes, instance))
        self.cells[net] += 1

        # Keep the pin shapes for the node balance
        size = DRAW_BIN_UM * self.units
        for rect in rects:
            for column in range(int(rect[0] // size), int(rect[2] // size) + 1):
                for row in range(int(rect[1] // size), int(rect[3] // size) + 1):
                    self.pins[net][(column, row)].append((rect, amperes, instance))

    def _spans(self, rail):
        feeds = sorted(set(rail.feeds))
        bounds = [rail.low] + [x for x in feeds if rail.low < x < rail.high] + [rail.high]
        rail.spans = [Span(rail, low, high) for low, high in zip(bounds, bounds[1:])]
        for span in rail.spans:
            span.fed = bool(feeds)
        # A cell is counted on every span its pin touches, even at a feed.
        for low, high, amperes, _ in rail.loads:
            first = max(bisect.bisect_left(bounds, low) - 1, 0)
            last = min(bisect.bisect_right(bounds, high) - 1, len(rail.spans) - 1)
            for span in rail.spans[first:last + 1]:
                span.amperes += amperes
                span.cells += 1

    def spans(self, net):
        return [span for rail in self.rails[net] for span in rail.spans]

    def draw(self, net, x, y, reach):
        """Summed current of the cells whose pins on a net lie within reach of a point (database units)."""
        size = DRAW_BIN_UM * self.units
        found = {}
        for column in range(int((x - reach) // size), int((x + reach) // size) + 1):
            for row in range(int((y - reach) // size), int((y + reach) // size) + 1):
                for rect, amperes, instance in self.pins[net].get((column, row), ()):
                    if rect[0] - reach <= x <= rect[2] + reach and rect[1] - reach <= y <= rect[3] + reach:
                        found[instance] = amperes
        return sum(found.values())

    def covers(self, net, x, y, slack=1.0):
        """Whether a point lies on a rail of a net or on the pin of a cell that the bound counts."""
        if self.touching(net, x - slack, y - slack, x + slack, y + slack):
            return True
        size = DRAW_BIN_UM * self.units
        return any(rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack
                   for rect, _, _ in self.pins[net].get((int(x // size), int(y // size)), ()))


def trace_chains(rows, over_lines, layout, net, reach, scale):
    """Chains of rail resistors around the over-limit ones, with the balance at both ends."""
    units = layout.units
    position = {row[0]: index for index, row in enumerate(rows)}
    adjacency = defaultdict(list)
    for index, (line, layer0, x0, y0, layer1, x1, y1, amperes) in enumerate(rows):
        adjacency[(layer0, x0, y0)].append(index)
        adjacency[(layer1, x1, y1)].append(index)

    def nodes(index):
        row = rows[index]
        return (row[1], row[2], row[3]), (row[4], row[5], row[6])

    def on_rail_layer(index):
        return rows[index][1] == RAIL_LAYER and rows[index][4] == RAIL_LAYER

    chains = []
    taken = set()
    for line in sorted(over_lines):
        start = position[line]
        if start in taken:
            continue
        taken.add(start)
        members = [start]
        ends = []

        # Walk both ways while the current runs on unbranched
        for node in nodes(start):
            previous = start
            while True:
                amperes = rows[previous][7]
                others = [index for index in adjacency[node] if index != previous]
                same = [index for index in others if on_rail_layer(index) and index not in taken
                        and abs(rows[index][7] - amperes) <= SAME_SHARE * amperes]
                branched = sum(rows[index][7] for index in others) - sum(rows[index][7] for index in same)
                if len(same) == 1 and branched <= BRANCH_SHARE * amperes:
                    previous = same[0]
                    taken.add(previous)
                    members.append(previous)
                    first, second = nodes(previous)
                    node = second if first == node else first
                    continue
                draw = scale * layout.draw(net, node[1] * units, node[2] * units, reach)
                elsewhere = sum(rows[index][7] for index in others)
                ends.append({"node": node, "amperes": amperes, "others": elsewhere, "draw": draw,
                             "residual": amperes - elsewhere - draw})
                break

        on_rail = all(layer == RAIL_LAYER and layout.covers(net, x * units, y * units)
                      for index in members for layer, x, y in nodes(index))
        chains.append(Chain([rows[index][0] for index in members], ends, on_rail))
    return chains
