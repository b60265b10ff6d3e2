# Sign-off output readers

import csv
import hashlib
import json
import math
import os
import re
import shutil
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUTPUT = ROOT / "build" / "supply"
NETS = ("VDD", "VSS")
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
TECH_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
KIT_LEF_FOLDERS = (FLOW_HOME / "platforms/ihp-sg13g2/lef", PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lef")

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CannotRun(Exception):
    pass


def say(text=""):
    print(text, flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise CannotRun(f"{where}: {text!r} is not a finite number")
    return value


def relative(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# Result file
class Results:
    def __init__(self, path):
        self.path = Path(path)
        self.lines = []

    def add(self, key, value):
        if isinstance(value, float):
            value = f"{value:.6g}"
        value = str(value)
        if not value or re.search(r"\s", value):
            raise ValueError(f"result {key} has no single-word value: {value!r}")
        self.lines.append(f"{key} {value}")

    def miss(self, key, value):
        """One missed item, in a form that the pending rows can name."""
        self.add(f"miss {key}", value)

    def write(self, verdict):
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("".join(line + "\n" for line in self.lines + [f"result {verdict}"]))


def finish(judge, results):
    try:
        passed = judge(results)
    except CannotRun as error:
        say(f"ERROR: {error}")
        results.write("ERROR")
        return 2
    # A crash must never read as a missed target.
    except Exception as error:
        say(f"ERROR: {type(error).__name__}: {error}")
        results.write("ERROR")
        return 2
    verdict = "PASS" if passed else "FAIL"
    results.write(verdict)
    say(f"{verdict}; figures in {relative(results.path)}")
    return 0 if passed else 1


def fresh_folder(path):
    path = Path(path)
    if not path.resolve().is_relative_to(OUTPUT.resolve()):
        raise CannotRun(f"{path} lies outside {relative(OUTPUT)}")
    if path.exists():
        shutil.rmtree(path)
    path.mkdir(parents=True)
    return path


# Sign-off output folder
class SignoffOutput:
    def __init__(self, folder, design):
        self.folder = Path(folder)
        self.design = design
        self._report = None

    def file(self, name):
        path = self.folder / name
        if not path.is_file():
            raise CannotRun(f"{relative(path)} is missing")
        return path

    def report(self):
        if self._report is None:
            path = self.file("report.json")
            try:
                report = json.loads(path.read_text())
            except json.JSONDecodeError as error:
                raise CannotRun(f"{relative(path)} is not JSON: {error}") from None
            if report.get("top") != self.design:
                raise CannotRun(f"{relative(path)} is a run of {report.get('top')!r}, not {self.design}")
            ir = report.get("checks", {}).get("ir")
            if not ir:
                raise CannotRun(f"{relative(path)} holds no ir check")
            if ir.get("status") not in ("pass", "fail"):
                raise CannotRun(f"the ir check of {self.design} ended with status {ir.get('status')!r}")
            self._report = report
        return self._report

    def supply_volts(self):
        values = {}
        for net in NETS:
            path = self.file(f"ir/{net}.tcl")
            found = re.findall(r'^set ::so::volts "([^"]*)"$', path.read_text(), re.M)
            if len(found) != 1:
                raise CannotRun(f"{relative(path)} sets ::so::volts {len(found)} times")
            values[net] = number(found[0], relative(path))
        if values["VDD"] != values["VSS"] or values["VDD"] <= 0:
            raise CannotRun(f"the ir scripts of {self.design} give the supplies {values}")
        volts = values["VDD"]
        path = self.file("ir/VDD.log")
        logged, net = [], None
        for line in path.read_text().splitlines():
            if match := re.fullmatch(r"Net\s*:\s*(\S+)", line.strip()):
                net = match[1]
            elif (match := re.fullmatch(r"Supply voltage\s*:\s*(\S+) V", line.strip())) and net == "VDD":
                logged.append(match[1])
        if not logged:
            raise CannotRun(f"{relative(path)} reports no supply voltage for VDD")
        for text in logged:
            if abs(number(text, relative(path)) - volts) > 0.005 * volts:
                raise CannotRun(f"{relative(path)} reports {text} V, the script {volts} V")
        return volts

    def rows(self, name, header):
        path = self.file(name)
        rows = []
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            first = next(reader, None)
            if first != header:
                raise CannotRun(f"{relative(path)}: the header is {first}, expected {header}")
            for line, row in enumerate(reader, 2):
                if len(row) != len(header):
                    raise CannotRun(f"{relative(path)}:{line}: {len(row)} fields, expected {len(header)}")
                rows.append((line, row))
        if not rows:
            raise CannotRun(f"{relative(path)} holds no rows")
        return path, rows

    def voltages(self, net):
        """(instance, terminal, layer, x, y, volts) of every pin node."""
        path, rows = self.rows(f"ir/{net}.voltage.csv", VOLTAGE_HEADER)
        where = relative(path)
        return [(row[0], row[1], row[2], number(row[3], f"{where}:{line}"), number(row[4], f"{where}:{line}"),
                 number(row[5], f"{where}:{line}")) for line, row in rows]

    def currents(self, net):
        """(line, layer0, x0, y0, layer1, x1, y1, amperes) of every resistor."""
        path, rows = self.rows(f"ir/{net}.current.csv", CURRENT_HEADER)
        where = relative(path)
        parsed = []
        for line, row in rows:
            values = [number(row[index], f"{where}:{line}") for index in (1, 2, 4, 5, 6)]
            if values[4] < 0:
                raise CannotRun(f"{where}:{line}: negative current {row[6]}")
            parsed.append((line, row[0], values[0], values[1], row[3], values[2], values[3], values[4]))
        return parsed

    def input_lefs(self):
        lefs = []
        for name, digest in self.report().get("inputs", {}).items():
            if not name.endswith(".lef"):
                continue
            path = ROOT / name
            if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
                raise CannotRun(f"{name} has changed since the sign-off run of {self.design}")
            lefs.append(path)
        return lefs


# LEF reading
def lef_tokens(path):
    text = Path(path).read_text(errors="replace")
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text) if not token.startswith("#")]


def _until_end(tokens, start, name):
    index = start
    while index + 1 < len(tokens):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
        index += 1
    raise CannotRun(f"the LEF block {name} has no END")


def _statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise CannotRun(f"the LEF statement {' '.join(statement[:6])} has no ';'")


class Via:
    def __init__(self, name, cut, metals):
        self.name = name
        self.cut = cut
        self.metals = metals
        self.cuts = []


def generated_via(name, params, scale):
    if "PATTERN" in params:
        raise CannotRun(f"via {name} has a cut PATTERN, which is not read")
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in params:
            raise CannotRun(f"via {name} has no {key}")
    width, height = (number(value, f"via {name}") * scale for value in params["CUTSIZE"])
    below, cut, above = params["LAYERS"]
    step_x, step_y = (number(value, f"via {name}") * scale for value in params["CUTSPACING"])
    enclosure = [number(value, f"via {name}") * scale for value in params["ENCLOSURE"]]
    rows, columns = (int(value) for value in params.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (number(value, f"via {name}") * scale for value in params.get("ORIGIN", ["0", "0"]))
    offset = [number(value, f"via {name}") * scale for value in params.get("OFFSET", ["0", "0", "0", "0"])]
    span_x = columns * width + (columns - 1) * step_x
    span_y = rows * height + (rows - 1) * step_y
    via = Via(name, cut, {})
    for row in range(rows):
        for column in range(columns):
            x = origin_x - span_x / 2 + column * (width + step_x)
            y = origin_y - span_y / 2 + row * (height + step_y)
            via.cuts.append((x, y, x + width, y + height))
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (below, enclosure[0:2], offset[0:2]), (above, enclosure[2:4], offset[2:4])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        via.metals[layer] = [(x - span_x / 2 - enclose_x, y - span_y / 2 - enclose_y,
                              x + span_x / 2 + enclose_x, y + span_y / 2 + enclose_y)]
    return via


class Technology:
    def __init__(self, path=TECH_LEF):
        self.path = Path(path)
        if not self.path.is_file():
            raise CannotRun(f"the technology LEF {self.path} is missing")
        self.order = []
        self.kind = {}
        self.pitch = {}
        self.density = {}
        self.via_text = {}
        tokens = lef_tokens(self.path)
        index = 0
        while index < len(tokens):
            word = tokens[index].upper()
            if word == "LAYER":
                name = tokens[index + 1]
                end = _until_end(tokens, index + 2, name)
                self._layer(name, tokens[index + 2:end])
                index = end + 2
            elif word == "VIA":
                name = tokens[index + 1]
                end = _until_end(tokens, index + 2, name)
                self.via_text[name] = tokens[index + 2:end]
                index = end + 2
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
                index = _until_end(tokens, index + 2, tokens[index + 1]) + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = _until_end(tokens, index + 1, tokens[index]) + 2
            elif word == "END":
                break
            else:
                index = tokens.index(";", index) + 1
        self.routing = [name for name in self.order if self.kind[name] == "ROUTING"]
        self.between = {}
        for lower, upper in zip(self.routing, self.routing[1:]):
            cuts = [name for name in self.order[self.order.index(lower) + 1:self.order.index(upper)]
                    if self.kind[name] == "CUT"]
            if len(cuts) != 1:
                raise CannotRun(f"{self.path.name}: {len(cuts)} cut layers between {lower} and {upper}")
            self.between[(lower, upper)] = cuts[0]
        self.vias = {}

    def _layer(self, name, body):
        self.order.append(name)
        for statement in _statements(body):
            key = statement[0].upper()
            if key == "TYPE":
                self.kind[name] = statement[1].upper()
            elif key == "PITCH":
                self.pitch[name] = min(number(value, f"{name} PITCH") for value in statement[1:])
            elif key == "DCCURRENTDENSITY":
                if len(statement) == 3 and statement[1].upper() == "AVERAGE":
                    self.density[name] = number(statement[2], f"{name} DCCURRENTDENSITY")
                else:
                    self.density[name] = "table"
        self.kind.setdefault(name, "")

    def limit(self, layer):
        """DC current limit in mA per um of width, or per cut."""
        if layer not in self.kind:
            raise CannotRun(f"the layer {layer} is not in {self.path.name}")
        value = self.density.get(layer)
        if value is None:
            raise CannotRun(f"{self.path.name} gives {layer} no DCCURRENTDENSITY AVERAGE")
        if value == "table" or value <= 0:
            raise CannotRun(f"{self.path.name}: the DCCURRENTDENSITY of {layer} is not one plain value")
        return value

    def via(self, name, scale):
        if name not in self.vias:
            if name not in self.via_text:
                raise CannotRun(f"the via {name} is neither in the DEF nor in {self.path.name}")
            body = [token for token in self.via_text[name] if token.upper() not in ("DEFAULT", "GENERATED")]
            params, rects, layer = {}, defaultdict(list), None
            for statement in _statements(body):
                key = statement[0].upper()
                if key == "LAYER":
                    layer = statement[1]
                elif key == "RECT":
                    values = [value for value in statement[1:] if value.upper() != "MASK"]
                    if layer is None or len(values) not in (4, 5):
                        raise CannotRun(f"via {name}: unreadable RECT {statement}")
                    x1, y1, x2, y2 = (number(value, f"via {name}") * scale for value in values[-4:])
                    rects[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif key == "POLYGON":
                    raise CannotRun(f"via {name} has a POLYGON, which is not read")
                elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
                    params[key] = statement[1:]
            if "VIARULE" in params:
                self.vias[name] = generated_via(name, params, scale)
            else:
                self.vias[name] = self.fixed_via(name, rects)
        return self.vias[name]

    def fixed_via(self, name, rects):
        cuts = [layer for layer in rects if self.kind.get(layer) == "CUT"]
        if len(cuts) != 1:
            raise CannotRun(f"via {name} has {len(cuts)} cut layers")
        via = Via(name, cuts[0], {})
        via.cuts = rects[cuts[0]]
        for layer in rects:
            if layer != cuts[0]:
                if self.kind.get(layer) != "ROUTING":
                    raise CannotRun(f"via {name} has shapes on {layer}, which is no routing layer")
                via.metals[layer] = rects[layer]
        return via


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.kind = ""
        self.pins = {}
        self.unread = {}


def read_macros(path, wanted):
    tokens = lef_tokens(path)
    found = {}
    index = 0
    while index < len(tokens):
        word = tokens[index].upper()
        if word == "MACRO":
            name = tokens[index + 1]
            end = _until_end(tokens, index + 2, name)
            if name in wanted:
                found[name] = _macro(name, tokens[index + 2:end], path)
            index = end + 2
        elif word in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            index = _until_end(tokens, index + 2, tokens[index + 1]) + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = _until_end(tokens, index + 1, tokens[index]) + 2
        elif word == "END":
            break
        else:
            index = tokens.index(";", index) + 1
    return found


def _macro(name, body, path):
    macro = Macro(name)
    index = 0
    while index < len(body):
        word = body[index].upper()
        if word == "PIN":
            pin = body[index + 1]
            end = _until_end(body, index + 2, pin)
            macro.pins[pin] = _pin(macro, pin, body[index + 2:end])
            index = end + 2
        elif word == "OBS":
            index = body.index("END", index) + 1
        else:
            end = body.index(";", index)
            statement = body[index:end]
            if word == "SIZE":
                if len(statement) != 4 or statement[2].upper() != "BY":
                    raise CannotRun(f"{path}: MACRO {name} has an unreadable SIZE")
                macro.size = (number(statement[1], name), number(statement[3], name))
            elif word == "ORIGIN":
                macro.origin = (number(statement[1], name), number(statement[2], name))
            elif word == "CLASS":
                macro.kind = statement[1].upper()
            index = end + 1
    if macro.size is None:
        raise CannotRun(f"{path}: MACRO {name} has no SIZE")
    return macro


def _pin(macro, pin, body):
    rects = []
    index = 0
    layer = None
    while index < len(body):
        word = body[index].upper()
        if word == "PORT":
            index += 1
            layer = None
            while body[index] != "END":
                end = body.index(";", index)
                statement = body[index:end]
                key = statement[0].upper()
                if key == "LAYER":
                    layer = statement[1]
                elif key == "RECT":
                    values = [value for value in statement[1:] if value.upper() != "MASK"]
                    if layer is None or len(values) not in (4, 5):
                        macro.unread[pin] = f"RECT {' '.join(statement[1:])}"
                    else:
                        x1, y1, x2, y2 = (number(value, macro.name) for value in values[-4:])
                        rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif key in ("POLYGON", "VIA"):
                    macro.unread[pin] = key
                index = end + 1
            index += 1
        else:
            index = body.index(";", index) + 1
    return rects


def place(x, y, width, height, orient):
    """A point of a master placed at the origin in the given orientation."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def turn(x, y, orient):
    """A point of a DEF pin shape turned about the pin's origin."""
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


# DEF reading
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")


def def_sections(path):
    texts = {name: [] for name in SECTIONS}
    units = None
    current = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current:
                if words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
                else:
                    texts[current].append(line)
            elif words[0] in SECTIONS:
                current = words[0]
            elif words[0] == "UNITS":
                if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise CannotRun(f"{relative(path)}: unreadable UNITS line")
                units = number(words[3], relative(path))
    if current:
        raise CannotRun(f"{relative(path)}: the section {current} has no END")
    if units is None:
        raise CannotRun(f"{relative(path)} has no UNITS")
    return units, {name: "".join(lines) for name, lines in texts.items()}


def def_statements(text, section):
    tokens = re.findall(r'"[^"]*"|[();]|[^\s();]+', text)
    statement = []
    for token in tokens:
        if token == ";":
            if not statement or statement[0] != "-":
                raise CannotRun(f"DEF {section}: a statement does not begin with '-': {' '.join(statement[:8])}")
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise CannotRun(f"DEF {section}: the last statement has no ';'")


def clauses(statement):
    parts = [[]]
    for token in statement:
        if token == "+":
            parts.append([])
        else:
            parts[-1].append(token)
    return parts[0], parts[1:]


def read_point(tokens, index, previous, where):
    if tokens[index] != "(" or ")" not in tokens[index:index + 5]:
        raise CannotRun(f"{where}: a point was expected at {' '.join(tokens[index:index + 4])}")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) != 2:
        raise CannotRun(f"{where}: the point ( {' '.join(values)} ) is not read")
    point = []
    for axis, value in enumerate(values):
        if value == "*":
            if previous is None:
                raise CannotRun(f"{where}: '*' in the first point")
            point.append(previous[axis])
        else:
            point.append(number(value, where))
    return tuple(point), end + 1


class RectIndex:
    def __init__(self, size):
        self.size = size
        self.rects = []
        self.bins = defaultdict(list)

    def add(self, rect):
        index = len(self.rects)
        self.rects.append(rect)
        size = self.size
        for column in range(int((rect[0] - 1) // size), int((rect[2] + 1) // size) + 1):
            for row in range(int((rect[1] - 1) // size), int((rect[3] + 1) // size) + 1):
                self.bins[(column, row)].append(index)

    def near(self, x, y):
        return self.bins.get((int(x // self.size), int(y // self.size)), ())

    def holds(self, x, y, slack=1.0):
        return any(rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack
                   for rect in (self.rects[index] for index in self.near(x, y)))

    def extent(self, x, y, axis, cap, slack=1.0):
        """Length of the metal through (x, y) along axis (0: x, 1: y), up to cap; None off the metal."""
        across = 1 - axis
        point = (x, y)
        hits = [rect for rect in (self.rects[index] for index in self.near(x, y))
                if rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack]
        if not hits:
            return None
        low = min(rect[axis] for rect in hits)
        high = max(rect[axis + 2] for rect in hits)
        line = point[across]
        while high - low < cap:
            grown = False
            first, last = int((low - 1) // self.size), int((high + 1) // self.size)
            for step in range(first, last + 1):
                key = (step, int(line // self.size)) if axis == 0 else (int(line // self.size), step)
                for index in self.bins.get(key, ()):
                    rect = self.rects[index]
                    if rect[across] - slack <= line <= rect[across + 2] + slack and rect[axis] <= high and rect[axis + 2] >= low:
                        if rect[axis] < low:
                            low, grown = rect[axis], True
                        if rect[axis + 2] > high:
                            high, grown = rect[axis + 2], True
            if not grown:
                break
        return min(high - low, cap)

    def edges(self, low_x, low_y, high_x, high_y, axis):
        found = set()
        size = self.size
        for column in range(int(low_x // size), int(high_x // size) + 1):
            for row in range(int(low_y // size), int(high_y // size) + 1):
                for index in self.bins.get((column, row), ()):
                    rect = self.rects[index]
                    if rect[0] <= high_x and rect[2] >= low_x and rect[1] <= high_y and rect[3] >= low_y:
                        found.add(rect[axis])
                        found.add(rect[axis + 2])
        return found


class Placement:
    def __init__(self, via, x, y):
        self.via = via
        self.x = x
        self.y = y
        self.cuts = len(via.cuts)


class Supply:
    def __init__(self, net, units, technology):
        self.net = net
        self.units = units
        self.technology = technology
        self.connections = []
        self.metal = {}
        self.wiring = {}
        self.cell_pins = {}
        self.placements = []
        self.cut_bin = 10 * units
        self.cut_centres = defaultdict(lambda: defaultdict(list))
        self.counts = defaultdict(int)

    def add_rect(self, layer, rect, source):
        if layer not in self.technology.kind:
            raise CannotRun(f"{self.net}: the layer {layer} is not in the technology LEF")
        indexes = [self.metal]
        if source in ("wires", "via enclosures", "block pins"):
            indexes.append(self.wiring)
        elif source == "cell pins":
            indexes.append(self.cell_pins)
        for index in indexes:
            if layer not in index:
                index[layer] = RectIndex(2 * self.units)
            index[layer].add(rect)
        self.counts[source] += 1

    def add_via(self, via, x, y):
        for layer, rects in via.metals.items():
            for rect in rects:
                self.add_rect(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), "via enclosures")
        identity = len(self.placements)
        self.placements.append(Placement(via, x, y))
        for rect in via.cuts:
            centre_x, centre_y = x + (rect[0] + rect[2]) / 2, y + (rect[1] + rect[3]) / 2
            key = (int(centre_x // self.cut_bin), int(centre_y // self.cut_bin))
            self.cut_centres[via.cut][key].append((centre_x, centre_y, identity))
        self.counts["vias"] += 1

    def cuts_near(self, cut, x, y, reach):
        bins = self.cut_centres.get(cut, {})
        found = []
        for column in range(int((x - reach) // self.cut_bin), int((x + reach) // self.cut_bin) + 1):
            for row in range(int((y - reach) // self.cut_bin), int((y + reach) // self.cut_bin) + 1):
                for centre in bins.get((column, row), ()):
                    if abs(centre[0] - x) <= reach and abs(centre[1] - y) <= reach:
                        found.append(centre)
        return found


def read_layout(path, technology, lefs):
    units, texts = def_sections(path)
    where = relative(path)
    # Read the via definitions
    vias = {}
    for statement in def_statements(texts["VIAS"], "VIAS"):
        name = statement[1]
        _, parts = clauses(statement[2:])
        params, rects = {}, defaultdict(list)
        for part in parts:
            key = part[0].upper()
            if key == "RECT":
                if "(" not in part:
                    raise CannotRun(f"{where}: via {name} has an unreadable RECT")
                first, index = read_point(part, part.index("("), None, f"{where} via {name}")
                second, _ = read_point(part, index, first, f"{where} via {name}")
                rects[part[1]].append((min(first[0], second[0]), min(first[1], second[1]),
                                       max(first[0], second[0]), max(first[1], second[1])))
            elif key in ("POLYGON", "MASK"):
                raise CannotRun(f"{where}: via {name} has a {key}, which is not read")
            else:
                params[key] = part[1:]
        vias[name] = generated_via(name, params, 1.0) if "VIARULE" in params else technology.fixed_via(name, rects)

    # Read the placements
    components = {}
    for statement in def_statements(texts["COMPONENTS"], "COMPONENTS"):
        _, parts = clauses(statement[3:])
        for part in parts:
            if part[0] in ("PLACED", "FIXED", "COVER"):
                point, index = read_point(part, 1, None, f"{where} component {statement[1]}")
                components[statement[1]] = (statement[2], point, part[index])

    # Read the supply wiring and pins
    supplies = {}
    for statement in def_statements(texts["SPECIALNETS"], "SPECIALNETS"):
        if statement[1] in NETS:
            supplies[statement[1]] = _special_net(statement, units, technology, vias, where)
    for net in NETS:
        if net not in supplies:
            raise CannotRun(f"{where} has no special net {net}")

    for statement in def_statements(texts["PINS"], "PINS"):
        _pin_shapes(statement, supplies, where)

    _instance_pins(supplies, components, lefs, units, where)
    return supplies


ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def _special_net(statement, units, technology, vias, where):
    net = statement[1]
    supply = Supply(net, units, technology)
    tokens = statement
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise CannotRun(f"{where}: unreadable connection in special net {net}")
        supply.connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise CannotRun(f"{where}: unexpected {tokens[index]!r} in special net {net}")
        key = tokens[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index = _paths(supply, tokens, index + (key == "SHIELD"), vias, where)
        elif key == "RECT":
            layer = tokens[index]
            first, index = read_point(tokens, index + 1, None, f"{where} {net} RECT")
            second, index = read_point(tokens, index, first, f"{where} {net} RECT")
            supply.add_rect(layer, (min(first[0], second[0]), min(first[1], second[1]),
                                    max(first[0], second[0]), max(first[1], second[1])), "wires")
        elif key in ("POLYGON", "VIA"):
            raise CannotRun(f"{where}: special net {net} has a {key} statement, which is not read")
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return supply


def _paths(supply, tokens, index, vias, where):
    while True:
        layer = tokens[index]
        width = number(tokens[index + 1], f"{where} {supply.net}")
        index += 2
        while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            if tokens[index] == "(":
                point, index = read_point(tokens, index, last, f"{where} {supply.net}")
                if last is not None:
                    _segment(supply, layer, width, last, point, where)
                last = point
                continue
            name = tokens[index]
            if last is None:
                raise CannotRun(f"{where} {supply.net}: via {name} has no point")
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS + ("DO",):
                raise CannotRun(f"{where} {supply.net}: via {name} is turned or repeated, which is not read")
            via = vias.get(name) or supply.technology.via(name, supply.units)
            supply.add_via(via, *last)
            index += 1
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


def _segment(supply, layer, width, start, end, where):
    half = width / 2
    if start[1] == end[1]:
        rect = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    elif start[0] == end[0]:
        rect = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    else:
        raise CannotRun(f"{where} {supply.net}: a diagonal wire from {start} to {end} is not read")
    supply.add_rect(layer, rect, "wires")


def _pin_shapes(statement, supplies, where):
    _, parts = clauses(statement[2:])
    net = next((part[1] for part in parts if part[0] == "NET"), statement[1])
    if net not in supplies:
        return
    ports = [{"rects": [], "at": None}]
    for part in parts:
        key = part[0]
        if key == "PORT":
            if ports[-1]["rects"] or ports[-1]["at"]:
                ports.append({"rects": [], "at": None})
        elif key == "LAYER":
            start = part.index("(")
            first, index = read_point(part, start, None, f"{where} pin {statement[1]}")
            second, _ = read_point(part, index, first, f"{where} pin {statement[1]}")
            ports[-1]["rects"].append((part[1], first, second))
        elif key in ("PLACED", "FIXED", "COVER"):
            point, index = read_point(part, 1, None, f"{where} pin {statement[1]}")
            ports[-1]["at"] = (point, part[index])
        elif key in ("POLYGON", "VIA"):
            raise CannotRun(f"{where}: pin {statement[1]} has a {key}, which is not read")
    for port in ports:
        if not port["rects"]:
            continue
        if port["at"] is None:
            raise CannotRun(f"{where}: pin {statement[1]} of {net} is not placed")
        (x, y), orient = port["at"]
        for layer, first, second in port["rects"]:
            corners = [turn(*first, orient), turn(*second, orient)]
            supplies[net].add_rect(layer, (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                                           max(c[0] for c in corners) + x, max(c[1] for c in corners) + y), "block pins")


def read_masters(masters, lefs):
    files = {}
    # The run's own LEF files come first, then the kit's.
    for path in lefs + sorted(file for folder in KIT_LEF_FOLDERS for file in Path(folder).glob("*.lef")):
        for name in re.findall(r"^\s*MACRO\s+(\S+)", Path(path).read_text(errors="replace"), re.M):
            if name in masters and name not in files:
                files[name] = path
    # Read only the masters that are placed
    missing = sorted(masters - files.keys())
    if missing:
        raise CannotRun(f"no LEF file defines the masters {', '.join(missing[:5])}")
    macros = {}
    for path in sorted(set(files.values()), key=str):
        wanted = {name for name, file in files.items() if file == path}
        macros.update(read_macros(path, wanted))
    return macros


def _instance_pins(supplies, components, lefs, units, where):
    macros = read_masters({master for master, _, _ in components.values()}, lefs)
    # Place each pin shape of the supply nets
    for net, supply in supplies.items():
        every = {pin for instance, pin in supply.connections if instance == "*"}
        own = defaultdict(set)
        for instance, pin in supply.connections:
            if instance not in ("*", "PIN"):
                own[instance].add(pin)
        for instance, (master, (x, y), orient) in components.items():
            macro = macros[master]
            for pin in (every | own.get(instance, set())) & macro.pins.keys():
                if pin in macro.unread:
                    raise CannotRun(f"{master} pin {pin} has a {macro.unread[pin]}, which is not read")
                width, height = macro.size
                for layer, x1, y1, x2, y2 in macro.pins[pin]:
                    corners = [place(corner_x + macro.origin[0], corner_y + macro.origin[1], width, height, orient)
                               for corner_x, corner_y in ((x1, y1), (x2, y2))]
                    supply.add_rect(layer, (min(c[0] for c in corners) * units + x, min(c[1] for c in corners) * units + y,
                                            max(c[0] for c in corners) * units + x, max(c[1] for c in corners) * units + y),
                                    "cell pins" if macro.kind == "CORE" else "macro pins")
