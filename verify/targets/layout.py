"""LEF and DEF reading for the target check: sizes, classes, pins, rows, tracks, cells and ports."""
import re


class LayoutError(Exception):
    pass


class Rect:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0 = min(x0, x1), min(y0, y1)
        self.x1, self.y1 = max(x0, x1), max(y0, y1)

    @property
    def centre(self):
        return ((self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2)


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.kind = None
        self.signal_pins = {}
        self.supply_pins = []


# The eight DEF orientations as linear maps of (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def read_lefs(paths, units):
    """Macros and sites of the given LEFs, in database units."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error}")
        macro = site = pin = None
        pin_use = None
        pin_rects = []
        in_port = False
        layer = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            if head == "SITE" and macro is None:
                site = words[1]
            elif site and head == "SIZE":
                sites[site] = (to_units(words[1], units), to_units(words[3], units))
            elif site and words[:2] == ["END", site]:
                site = None
            elif head == "MACRO":
                macro = Macro(words[1])
                if macro.name in macros:
                    raise LayoutError(f"{path}:{number}: macro {macro.name} defined twice")
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif head == "CLASS" and pin is None:
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif head == "SIZE" and pin is None:
                macro.size = (to_units(words[1], units), to_units(words[3], units))
            elif head == "PIN" and pin is None:
                pin, pin_use, pin_rects = words[1], "SIGNAL", []
            elif pin and head == "USE":
                pin_use = words[1]
            elif pin and head == "PORT":
                in_port = True
            elif pin and in_port and head == "LAYER":
                layer = words[1]
            elif pin and in_port and head == "RECT":
                values = [to_units(word, units) for word in words[1:5]]
                pin_rects.append((layer, Rect(*values)))
            elif pin and in_port and head == "END" and len(words) == 1:
                in_port = False
            elif pin and words[:2] == ["END", pin]:
                if pin_use in ("POWER", "GROUND"):
                    macro.supply_pins.append(pin)
                else:
                    macro.signal_pins[pin] = pin_rects
                pin = None
            elif pin is None and words[:2] == ["END", macro.name]:
                if macro.size is None:
                    raise LayoutError(f"{path}: macro {macro.name} has no SIZE")
                macro = None
    return macros, sites


def to_units(word, units):
    try:
        return round(float(word) * units)
    except ValueError:
        raise LayoutError(f"not a number: {word}")


class Component:
    def __init__(self, name, master, source, status, location, orientation):
        self.name = name
        self.master = master
        self.source = source
        self.status = status
        self.location = location
        self.orientation = orientation


class Port:
    def __init__(self, name, use):
        self.name = name
        self.use = use
        self.shapes = []


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = []
        self.ports = {}


def statements(stream):
    """DEF statements up to each ';', as word lists, with the line each began on."""
    words = []
    start = None
    for number, line in enumerate(stream, 1):
        for word in line.replace(";", " ; ").split():
            if start is None:
                start = number
            if word == ";":
                yield start, words
                words, start = [], None
            else:
                words.append(word)
        # Section ends carry no semicolon.
        if len(words) == 2 and words[0] == "END":
            yield start, words
            words, start = [], None


def read_def(path, need=("COMPONENTS", "PINS")):
    """Header, rows, tracks, components and ports of a DEF; nets and special nets are not read."""
    design = Design(path)
    section = None
    seen = set()
    try:
        stream = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error}")
    with stream:
        for number, words in statements(stream):
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "DESIGN":
                    design.name = words[1]
                elif head == "UNITS":
                    design.units = int(words[3])
                elif head == "DIEAREA":
                    points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(points) != 4:
                        raise LayoutError(f"{path}:{number}: DIEAREA is not a rectangle")
                    design.die = Rect(*points)
                elif head == "ROW":
                    design.rows.append(parse_row(path, number, words))
                elif head == "TRACKS":
                    parse_tracks(design, path, number, words)
                elif head in ("COMPONENTS", "PINS"):
                    section = head
                    seen.add(head)
                elif head in ("SPECIALNETS", "NETS") and seen >= set(need):
                    break
            elif words == ["END", section]:
                section = None
                if seen >= set(need):
                    break
            elif head == "-" and section == "COMPONENTS":
                design.components.append(parse_component(path, number, words))
            elif head == "-" and section == "PINS":
                port = parse_port(path, number, words)
                if port.name in design.ports:
                    raise LayoutError(f"{path}:{number}: port {port.name} appears twice")
                design.ports[port.name] = port
    missing = [name for name in need if name not in seen]
    if design.units is None or design.die is None or missing:
        raise LayoutError(f"{path}: no {' '.join(missing) or 'UNITS or DIEAREA'} section")
    return design


def parse_row(path, number, words):
    try:
        x, y = int(words[3]), int(words[4])
        columns, lines = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
    except (IndexError, ValueError):
        raise LayoutError(f"{path}:{number}: cannot read row {' '.join(words[:3])}")
    return {"site": words[2], "x": x, "y": y, "columns": columns, "lines": lines, "step": (step_x, step_y)}


def parse_tracks(design, path, number, words):
    try:
        axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
        layers = words[words.index("LAYER") + 1:]
    except (IndexError, ValueError):
        raise LayoutError(f"{path}:{number}: cannot read tracks")
    for layer in layers:
        design.tracks.setdefault((layer, axis), []).append((start, count, step))


def parse_component(path, number, words):
    name, master = words[1], words[2]
    source = "NETLIST"
    status, location, orientation = None, None, None
    index = 3
    while index < len(words):
        word = words[index]
        if word == "SOURCE":
            source = words[index + 1]
        elif word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise LayoutError(f"{path}:{number}: cannot read the place of {name}")
            status = word
            location = (int(words[index + 2]), int(words[index + 3]))
            orientation = words[index + 5]
            index += 5
        index += 1
    return Component(name, master, source, status, location, orientation)


def parse_port(path, number, words):
    name = words[1]
    use = "SIGNAL"
    if "USE" in words:
        use = words[words.index("USE") + 1]
    port = Port(name, use)
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "PORT":
            if pending:
                raise LayoutError(f"{path}:{number}: port {name} has shapes without a place")
        elif word == "LAYER":
            layer = words[index + 1]
            values = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            if len(values) != 4:
                raise LayoutError(f"{path}:{number}: cannot read a shape of port {name}")
            pending.append((layer, values))
            index += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            transform = ORIENTATIONS.get(words[index + 5])
            if transform is None:
                raise LayoutError(f"{path}:{number}: port {name} has orientation {words[index + 5]}")
            for layer, (x0, y0, x1, y1) in pending:
                ax, ay = transform(x0, y0)
                bx, by = transform(x1, y1)
                port.shapes.append((layer, Rect(ax + x, ay + y, bx + x, by + y)))
            pending = []
            index += 5
        index += 1
    if pending:
        raise LayoutError(f"{path}:{number}: port {name} has shapes without a place")
    return port


def placed_box(component, macro):
    """Bounding box of a placed component and a map from master to die coordinates."""
    transform = ORIENTATIONS.get(component.orientation)
    if transform is None or component.location is None:
        raise LayoutError(f"{component.name} is not placed")
    width, height = macro.size
    corners = [transform(x, y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    shift_x = component.location[0] - min(x for x, _ in corners)
    shift_y = component.location[1] - min(y for _, y in corners)

    def to_die(rect):
        ax, ay = transform(rect.x0, rect.y0)
        bx, by = transform(rect.x1, rect.y1)
        return Rect(ax + shift_x, ay + shift_y, bx + shift_x, by + shift_y)

    return to_die(Rect(0, 0, width, height)), to_die


def sides_touched(rect, box):
    """Edges of box that rect reaches."""
    sides = []
    if rect.y0 <= box.y0:
        sides.append("south")
    if rect.y1 >= box.y1:
        sides.append("north")
    if rect.x0 <= box.x0:
        sides.append("west")
    if rect.x1 >= box.x1:
        sides.append("east")
    return sides
