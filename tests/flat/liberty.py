# Liberty reader for timing views

import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    words = []
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word[0].isspace() or word.startswith("/*") or word == "\\\n":
            continue
        words.append(word[1:-1] if word.startswith('"') else word)
    return words


def parse(text):
    words = tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise LibertyError("the file ends inside a group")
        word = words[position]
        if expected is not None and word != expected:
            raise LibertyError(f"expected {expected!r}, found {word!r}")
        position += 1
        return word

    def arguments():
        take("(")
        found = []
        while words[position] != ")":
            word = take()
            if word != ",":
                found.append(word)
        take(")")
        return found

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            if words[position] == ":":
                take(":")
                value = []
                while words[position] != ";":
                    value.append(take())
                take(";")
                group.attributes[name] = " ".join(value)
            elif words[position] == "(":
                args = arguments()
                if words[position] == "{":
                    take("{")
                    group.groups.append(body(Group(name, args)))
                else:
                    if words[position] == ";":
                        take(";")
                    group.complex[name] = args
            else:
                raise LibertyError(f"unexpected {words[position]!r} after {name!r}")

    take("library")
    library = Group("library", arguments())
    take("{")
    return body(library)


def cell_pins(cell):
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(cell_pins(group))
    return pins


def scalar(group, kind):
    tables = group.find(kind)
    if len(tables) != 1 or "values" not in tables[0].complex:
        return None
    values = tables[0].complex["values"]
    if len(values) != 1 or "," in values[0]:
        return None
    return float(values[0])


def read_view(path, cell_name):
    """Arcs of one cell: {(pin, timing_type, related_pin): timing group}."""
    with open(path, errors="replace") as source:
        library = parse(source.read())
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells named {cell_name}")
    pins = {}
    arcs = {}
    for pin in cell_pins(cells[0]):
        name = pin.args[0]
        pins[name] = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            arcs[(name, kind, related)] = timing
    return pins, arcs
