#!/usr/bin/env python3
"""Power of one level by cell role and by unit, from sign-off's instances.tsv and the final netlist.

A cell's unit is the first component of its hierarchical name (u_distance). A cell without one (synthesis's
_N_ cells, clockgate$_N and the cells that layout adds) takes the unit of the registers that it feeds,
found by walking forward through logic, buffers and clock gates to flop pins. If it feeds no register, it
takes the unit of the registers that feed it, walking backward the same way. Where the registers found lie
in several units, the unit holding most of them wins, and a tie goes to the name first in order.
"""
import argparse
import gzip
import math
import os
import re
import statistics
import sys
import tomllib

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")

# Layout's own cells by name prefix, longest first so that scan_out_buffer is not read as a plain prefix
LAYOUT_PREFIXES = [
    ("scan_out_buffer", "port buffers"),
    ("load_slew", "repair buffers"),
    ("rebuffer", "repair buffers"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("clkinv", "clock tree"),
    ("clock_balance", "clock tree"),
    ("output", "port buffers"),
    ("remap", "logic"),
    ("input", "port buffers"),
    ("split", "repair buffers"),
    ("hold", "hold buffers"),
    ("wire", "repair buffers"),
]

ROLE_ORDER = ["flops", "clock gates", "clock tree", "hold buffers", "repair buffers", "port buffers", "logic",
              "macros", "macro addition", "tiles", "fill, tap and decap"]
HISTOGRAM_BINS = [(1, 1), (2, 2), (3, 4), (5, 8), (9, 16), (17, 32), (33, 64), (65, None)]
OPEN_DUTY = 0.9
SIGNOFF_TABLE = "sign-off's power table at TT"


class BreakdownError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise BreakdownError(f"can't read {path} ({error.strerror})")


# sign-off's power table

def read_table(path):
    rows = {}
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise BreakdownError(f"{path}:1: header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise BreakdownError(f"{path}:{number}: unparsed line")
            try:
                figures = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line")
            if any(math.isnan(figure) or math.isinf(figure) for figure in figures):
                raise BreakdownError(f"{path}:{number}: power is not a finite number")
            # Liberty's internal power tables may hold values below zero, so a cell's internal power (and
            # with it, rarely, its total) can be slightly negative; switching and leakage power cannot.
            if figures[1] < 0 or figures[2] < 0:
                raise BreakdownError(f"{path}:{number}: switching or leakage power below zero")
            if abs(sum(figures[:3]) - figures[3]) > 1e-9 + 1e-6 * figures[3]:
                raise BreakdownError(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise BreakdownError(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], figures)
    if not rows:
        raise BreakdownError(f"{path}: empty table")
    return rows


# Liberty: pin directions, clock pins and the kind of each cell

LIBERTY_GROUP = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
LIBERTY_CLOCK = re.compile(r'^\s*clock\s*:\s*"?true"?')
LIBERTY_STATE = re.compile(r'^\s*(ff|latch)\s*\(')
LIBERTY_GATE = re.compile(r'^\s*clock_gating_integrated_cell\s*:')


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as liberty:
            depth = 0
            cell = pin = None
            cell_depth = pin_depth = 0
            for line in liberty:
                group = LIBERTY_GROUP.match(line)
                if group and group.group(1) == "cell":
                    cell = {"pins": {}, "clocks": set(), "kind": "combinational"}
                    cells[group.group(2)] = cell
                    cell_depth = depth
                elif group and cell is not None:
                    pin = re.sub(r"\[\d+\]$", "", group.group(2))
                    pin_depth = depth
                elif cell is not None:
                    if pin is not None and LIBERTY_DIRECTION.match(line):
                        cell["pins"][pin] = LIBERTY_DIRECTION.match(line).group(1)
                    elif pin is not None and LIBERTY_CLOCK.match(line):
                        cell["clocks"].add(pin)
                    elif LIBERTY_STATE.match(line) and cell["kind"] != "clock gate":
                        cell["kind"] = "register"
                    elif LIBERTY_GATE.match(line):
                        cell["kind"] = "clock gate"
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = pin = None
    return cells


# Verilog netlist of one flat module

VERILOG_TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][\w?]+|\d+)|([()\[\]{},;.=:])|(\S))")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []
        self.module = None
        with open_text(path) as source:
            self.text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " * len(match.group(0)), source.read(),
                               flags=re.S)
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            escaped, name, number, symbol, other = match.groups()
            if other is not None:
                self.fail(match.start(match.lastindex), f"unexpected '{other}'")
            if escaped is not None:
                self.tokens.append(("name", escaped, match.start(1)))
            elif name is not None:
                self.tokens.append(("name", name, match.start(2)))
            elif number is not None:
                self.tokens.append(("number", number, match.start(3)))
            else:
                self.tokens.append(("symbol", symbol, match.start(4)))
        if self.text[self.text.rfind(";") + 1:].strip() not in ("", "endmodule"):
            self.fail(len(self.text) - 1, "text after the last statement")
        self.position = 0
        self.parse()
        del self.text, self.tokens

    def fail(self, offset, reason):
        line = self.text.count("\n", 0, offset) + 1
        raise BreakdownError(f"{self.path}:{line}: unparsed statement ({reason})")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail(len(self.text) - 1, "file ends inside a statement")
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(token[2], f"'{token[1]}' where {value or kind} was expected")
        self.position += 1
        return token

    def parse(self):
        while self.position < len(self.tokens):
            keyword = self.take("name")[1]
            if keyword == "module":
                if self.module is not None:
                    self.fail(self.tokens[self.position][2], "more than one module")
                self.module = self.take("name")[1]
                self.skip_to(";")
            elif keyword == "endmodule":
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                target = self.expression()
                self.take("symbol", "=")
                source = self.expression()
                self.take("symbol", ";")
                if len(target) != len(source):
                    self.fail(self.tokens[self.position - 1][2], "assign of unequal widths")
                self.aliases.extend(zip(target, source))
            else:
                self.instance(keyword)
        if self.module is None:
            raise BreakdownError(f"{self.path}: no module")

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def range(self):
        self.take("symbol", "[")
        high = int(self.take("number")[1])
        self.take("symbol", ":")
        low = int(self.take("number")[1])
        self.take("symbol", "]")
        return high, low

    def declaration(self, keyword):
        bits = None
        if self.peek()[1] == "[":
            bits = self.range()
        while True:
            name = self.take("name")[1]
            if bits is not None:
                self.widths[name] = bits
            if keyword != "wire":
                self.ports[name] = keyword
            if self.take("symbol")[1] == ";":
                return

    # Nets of a connection, bit by bit; constants drive nothing here and are left out.
    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take("symbol")[1] == "}":
                    return nets
        if token[0] == "number":
            self.take()
            return [None]
        if token[0] != "name":
            return []
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number")[1])
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("number")[1])
            self.take("symbol", "]")
            return [f"{name}[{bit}]" for bit in bit_range(high, low)]
        if name in self.widths:
            return [f"{name}[{bit}]" for bit in bit_range(*self.widths[name])]
        return [name]

    def instance(self, cell):
        name = self.take("name")[1]
        self.take("symbol", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.take("name")[1]
            self.take("symbol", "(")
            pins[pin] = [net for net in self.expression() if net is not None]
            self.take("symbol", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        if name in self.instances:
            self.fail(self.tokens[self.position - 1][2], f"instance {name} twice")
        self.instances[name] = (cell, pins)


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# Connectivity: each instance's successors and predecessors among cells, registers apart

class Graph:
    def __init__(self, netlist, liberty, kinds):
        canonical = {}

        def root(net):
            while canonical.get(net, net) != net:
                net = canonical[net]
            return net

        for target, source in netlist.aliases:
            if target is not None and source is not None and root(target) != root(source):
                canonical[root(target)] = root(source)

        self.root = root
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        for name, (cell, pins) in netlist.instances.items():
            library = liberty.get(cell)
            if library is None:
                raise BreakdownError(f"{netlist.path}: no Liberty for cell {cell} of {name}")
            outputs = []
            for pin, nets in pins.items():
                direction = library["pins"].get(pin)
                if direction is None:
                    raise BreakdownError(f"{netlist.path}: cell {cell} has no pin {pin} in Liberty ({name})")
                for net in nets:
                    net = root(net)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(name)
                        outputs.append(net)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            self.outputs[name] = outputs
        self.kinds = kinds
        self.netlist = netlist
        self.liberty = liberty

    def passes(self, name):
        return self.kinds[name] in ("combinational", "clock gate")

    def forward(self, name):
        for net in self.outputs[name]:
            for load, _ in self.loads.get(net, ()):
                yield load

    def backward(self, name):
        cell, pins = self.netlist.instances[name]
        directions = self.liberty[cell]["pins"]
        for pin, nets in pins.items():
            if directions[pin] == "output":
                continue
            for net in nets:
                for driver in self.drivers.get(self.root(net), ()):
                    yield driver


# Registers reached from each cell, as a bit set over the register index, memoized. A loop through logic
# would end the walk where it closes; the final netlists have none.
def reach(graph, start, step, index, memo):
    if start in memo:
        return memo[start]
    found = {start: 0}
    stack = [(start, step(start))]
    on_path = {start}
    while stack:
        node, successors = stack[-1]
        descended = False
        for other in successors:
            if other in index:
                found[node] |= index[other]
            elif other in memo:
                found[node] |= memo[other]
            elif graph.passes(other) and other not in on_path:
                found[other] = 0
                on_path.add(other)
                stack.append((other, step(other)))
                descended = True
                break
        if not descended:
            stack.pop()
            on_path.discard(node)
            memo[node] = found.pop(node)
            if stack:
                found[stack[-1][0]] |= memo[node]
    return memo[start]


# roles

def role_of(name, cell, tile_cell, macro_cells, liberty):
    if PHYSICAL_CELL.match(cell):
        return "fill, tap and decap", "fill, tap and decap"
    if cell == tile_cell:
        return "tiles", cell
    if not STANDARD_CELL.match(cell):
        if cell in macro_cells:
            return "macros", cell
        return None, None
    kind = liberty[cell]["kind"] if cell in liberty else None
    base, vt = STANDARD_CELL.match(cell).groups()
    detail = f"{base} {VT_NAMES[vt]}"
    if kind == "register":
        return "flops", detail
    if kind == "clock gate":
        return "clock gates", detail
    if kind is None:
        return None, None
    for prefix, role in LAYOUT_PREFIXES:
        if name.startswith(prefix) and not name.startswith(prefix + "."):
            if role == "logic":
                return "logic", "remapped in layout"
            if role in ("clock tree",):
                return role, detail
            return role, prefix
    if SYNTHESIS_NAME.match(name) or "." in name:
        return "logic", "tie cells" if base.startswith("TIE") else "from synthesis"
    return None, None


def group_units(units):
    stems = {}
    for unit in units:
        match = re.match(r"^(.*?[A-Za-z_])(\d+)$", unit)
        if match:
            stems.setdefault(match.group(1), set()).add(unit)
    grouped = {}
    for unit in units:
        match = re.match(r"^(.*?[A-Za-z_])(\d+)$", unit)
        if match and len(stems[match.group(1)]) > 1:
            grouped[unit] = match.group(1) + "*"
        else:
            grouped[unit] = unit
    return grouped


# activity file: static probability of every pin that it names

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    probability = {}
    with open_text(path) as activity:
        for number, line in enumerate(activity, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise BreakdownError(f"{path}:{number}: unparsed line")
            try:
                probability[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(3))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line")
    if not probability:
        raise BreakdownError(f"{path}: no activity")
    return probability


# report

def milliwatts(value, digits=3):
    return "" if value is None else f"{value * 1e3:,.{digits}f}"


def list_table(title, header, rows, widths=None):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {field}" for field in row[1:])
    return lines + [""]


class Sums:
    def __init__(self):
        self.count = 0
        self.parts = [0.0, 0.0, 0.0, 0.0]
        self.leakage_ss = 0.0

    def add(self, figures, leakage_ss, count=1):
        self.count += count
        self.parts = [total + part for total, part in zip(self.parts, figures)]
        self.leakage_ss += leakage_ss


def power_rows(groups, order, level_total, with_ss):
    rows = []
    for key in order:
        if key not in groups:
            continue
        sums = groups[key]
        row = [key, f"{sums.count:,}"] + [milliwatts(part) for part in sums.parts[:2]]
        row += [milliwatts(sums.parts[2], 4), milliwatts(sums.parts[3])]
        row.append(f"{100 * sums.parts[3] / level_total:.1f}%" if level_total else "")
        if with_ss:
            row.append(milliwatts(sums.leakage_ss, 4))
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv (TT)")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--liberty", action="append", default=[], required=True,
                        help="Liberty of every cell of the netlist, for pin directions")
    parser.add_argument("--leakage-ss", help="instances.tsv of the same level at SS")
    parser.add_argument("--activity", help="activity file of sign-off's power run")
    parser.add_argument("--limits", help="the level's limits, for the power that sign-off adds per macro")
    parser.add_argument("--tile-cell", default="nlm_tile")
    parser.add_argument("--tile-mw", type=float, help="each tile's power as sign-off counts it")
    parser.add_argument("--tile-instances", help="the tile's own instances.tsv, for its parts")
    parser.add_argument("--tile-leakage-ss", help="the tile's own instances.tsv at SS")
    parser.add_argument("--table", default=SIGNOFF_TABLE, help="what the instances table is")
    parser.add_argument("--netlist-name", default="the final netlist", help="what the netlist is")
    parser.add_argument("--out", required=True)
    parser.add_argument("--figures", help="also write the level's leakage and cells per role to this file (TSV)")
    arguments = parser.parse_args()

    # A failed run leaves no figures behind, so that nothing reads those of an earlier run as this one's.
    if arguments.figures and os.path.exists(arguments.figures):
        os.remove(arguments.figures)
    try:
        report, figures = breakdown(arguments)
    except BreakdownError as error:
        print(f"power breakdown: FAIL ({error})")
        return 1
    with open(arguments.out, "w") as out:
        out.write("\n".join(report).rstrip() + "\n")
    print(f"power breakdown: {arguments.level} written to {arguments.out}")
    if arguments.figures:
        with open(arguments.figures + ".new", "w") as out:
            out.write("figure\tvalue\n")
            out.writelines(f"{key}\t{value}\n" for key, value in figures)
        os.replace(arguments.figures + ".new", arguments.figures)
        print(f"power breakdown: {arguments.level} figures written to {arguments.figures}")
    return 0


def breakdown(arguments):
    if arguments.figures and not arguments.leakage_ss:
        raise BreakdownError("the figures file needs the table at SS (--leakage-ss)")
    table = read_table(arguments.instances)
    liberty = read_liberty(arguments.liberty)
    macro_addition = {}
    if arguments.limits:
        try:
            with open(arguments.limits, "rb") as limits:
                macro_addition = tomllib.load(limits).get("power", {}).get("macro_mw", {})
        except OSError as error:
            raise BreakdownError(f"can't read {arguments.limits} ({error.strerror})")
        except tomllib.TOMLDecodeError as error:
            raise BreakdownError(f"{arguments.limits}: {error}")
    macro_cells = {cell for cell in liberty if not STANDARD_CELL.match(cell) and cell != arguments.tile_cell}

    # roles
    roles = {}
    for name, (cell, _) in table.items():
        role, detail = role_of(name, cell, arguments.tile_cell, macro_cells, liberty)
        if role is None:
            raise BreakdownError(f"no role for {name} ({cell})")
        roles[name] = (role, detail)

    # netlist and table must hold the same cells
    netlist = Netlist(arguments.netlist)
    for name, (cell, _) in netlist.instances.items():
        if name not in table:
            raise BreakdownError(f"{name} of the netlist is not in {arguments.instances}")
        if table[name][0] != cell:
            raise BreakdownError(f"{name} is {cell} in the netlist and {table[name][0]} in the table")
    for name, (role, _) in roles.items():
        if role != "fill, tap and decap" and name not in netlist.instances:
            raise BreakdownError(f"{name} of {arguments.instances} is not in the netlist")

    leakage_ss = {}
    if arguments.leakage_ss:
        slow = read_table(arguments.leakage_ss)
        for name in netlist.instances:
            if name not in slow:
                raise BreakdownError(f"{name} is not in {arguments.leakage_ss}")
        if len(slow) != len(netlist.instances):
            raise BreakdownError(f"{arguments.leakage_ss} holds cells that the netlist does not")
        leakage_ss = {name: figures[2] for name, (_, figures) in slow.items()}

    # tiles and the macros' addition
    tiles = [name for name, (role, _) in roles.items() if role == "tiles"]
    tile_parts = None
    tile_ss = 0.0
    if tiles:
        if arguments.tile_mw is None:
            raise BreakdownError("the level holds tiles, and no --tile-mw gives their power")
        if not arguments.tile_instances:
            raise BreakdownError("the level holds tiles, and no --tile-instances gives the parts of their power")
        tile_total = arguments.tile_mw * 1e-3
        own = read_table(arguments.tile_instances)
        tile_parts = [sum(figures[column] for _, figures in own.values()) for column in range(4)]
        if abs(tile_parts[3] - tile_total) > 1e-3 * tile_total:
            raise BreakdownError(f"{arguments.tile_instances} sums to {tile_parts[3] * 1e3:.3f} mW, "
                                 f"not the {arguments.tile_mw} mW given")
        tile_parts[3] = tile_total
        if arguments.leakage_ss:
            if not arguments.tile_leakage_ss:
                raise BreakdownError("the level holds tiles, and no --tile-leakage-ss gives their SS leakage")
            tile_ss = sum(figures[2] for _, figures in read_table(arguments.tile_leakage_ss).values())

    # register index and the kind of every cell in the walk
    kinds = {}
    for name, (cell, _) in netlist.instances.items():
        role = roles[name][0]
        if role in ("macros", "tiles"):
            kinds[name] = "macro"
        else:
            kinds[name] = liberty[cell]["kind"]
    graph = Graph(netlist, liberty, kinds)
    registers = sorted(name for name, kind in kinds.items() if kind == "register")
    index = {name: 1 << number for number, name in enumerate(registers)}

    def named_unit(name):
        if "." in name:
            return name.split(".", 1)[0]
        if roles[name][0] in ("flops", "tiles"):
            return name if roles[name][0] == "tiles" else f"{arguments.level} (own registers)"
        return None

    register_units = {}
    for name in registers:
        register_units.setdefault(named_unit(name), 0)
        register_units[named_unit(name)] |= index[name]
    unit_order = sorted(register_units)

    forward_memo = {}
    backward_memo = {}
    units = {}
    walked = {"forward": 0, "backward": 0, "none": 0}
    for name in netlist.instances:
        unit = named_unit(name)
        if unit is None:
            found = reach(graph, name, graph.forward, index, forward_memo)
            direction = "forward"
            if not found:
                found = reach(graph, name, graph.backward, index, backward_memo)
                direction = "backward"
            if not found:
                unit = "(no register either way)"
                walked["none"] += 1
            else:
                walked[direction] += 1
                best = max(unit_order, key=lambda candidate: ((found & register_units[candidate]).bit_count(),
                                                               -unit_order.index(candidate)))
                unit = best
        units[name] = unit
    grouped = group_units(set(units.values()))

    # sums by role, detail and unit
    by_role, by_unit, by_detail, by_vt = {}, {}, {}, {}
    for name, (cell, figures) in table.items():
        role, detail = roles[name]
        slow = leakage_ss.get(name, 0.0)
        if role == "tiles":
            figures = tile_parts
            slow = tile_ss
        by_role.setdefault(role, Sums()).add(figures, slow)
        by_detail.setdefault(role, {}).setdefault(detail, Sums()).add(figures, slow)
        unit = grouped[units[name]] if name in units else "(fill, tap and decap)"
        by_unit.setdefault(unit, Sums()).add(figures, slow)
        vt = STANDARD_CELL.match(cell)
        if role == "fill, tap and decap":
            continue
        threshold = VT_NAMES[vt.group(2)] if vt else role
        by_vt.setdefault(threshold, Sums()).add(figures, slow)
    addition = 0.0
    for cell, extra_mw in sorted(macro_addition.items()):
        count = sum(1 for name, (role, detail) in roles.items() if role == "macros" and detail == cell)
        if count:
            sums = by_role.setdefault("macro addition", Sums())
            sums.add([0.0, 0.0, 0.0, count * extra_mw * 1e-3], 0.0, count)
            by_unit.setdefault(f"{cell}, addition of the limits", Sums()).add(
                [0.0, 0.0, 0.0, count * extra_mw * 1e-3], 0.0, count)
            addition += count * extra_mw
    level_total = sum(sums.parts[3] for sums in by_role.values())
    with_ss = bool(arguments.leakage_ss)

    # report
    lines = [f"Power of {arguments.level}", "=" * len(f"Power of {arguments.level}"), "",
             "Written by verify/power/breakdown.py from:", "",
             f"- {arguments.table}: ``{arguments.instances}``",
             f"- {arguments.netlist_name}: ``{arguments.netlist}``"]
    if arguments.leakage_ss:
        lines.append(f"- the table at SS: ``{arguments.leakage_ss}``")
    if arguments.activity:
        lines.append(f"- the activity of sign-off's power run: ``{arguments.activity}``")
    if tiles:
        lines.append(f"- each tile at {arguments.tile_mw:.3f} mW, as sign-off counts it, with its parts from "
                     f"``{arguments.tile_instances}``")
        if arguments.leakage_ss:
            lines.append(f"- the tile's own table at SS: ``{arguments.tile_leakage_ss}``")
    lines += ["", f"The level draws {level_total * 1e3:,.3f} mW at TT in all."]
    if addition:
        lines[-1] += f" That includes {addition:.1f} mW that sign-off adds for the macros from the limits."
    lines.append("")

    header = ["role", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share"]
    if with_ss:
        header.append("leakage at SS (mW)")
    total = Sums()
    for sums in by_role.values():
        total.add(sums.parts, sums.leakage_ss, sums.count)
    role_rows = power_rows(by_role, ROLE_ORDER, level_total, with_ss)
    role_rows += power_rows({"total": total}, ["total"], level_total, with_ss)
    lines += list_table("By cell role", header, role_rows)

    unit_header = ["unit"] + header[1:]
    unit_keys = sorted(by_unit, key=lambda key: -by_unit[key].parts[3])
    lines += list_table("By unit", unit_header, power_rows(by_unit, unit_keys, level_total, with_ss))
    lines.append(f"Of the {len(units):,} cells of the netlist, {sum(walked.values()):,} carry no unit in "
                 f"their name. {walked['forward']:,} of them took one from the registers that they feed, "
                 f"{walked['backward']:,} from the registers that feed them, and {walked['none']:,} reach "
                 "no register either way.")
    lines.append("")

    for role, title in (("flops", "Flops by cell and threshold"), ("clock gates", "Clock gates by cell"),
                        ("clock tree", "Clock tree by cell"), ("repair buffers", "Repair buffers by kind"),
                        ("port buffers", "Port buffers by kind"), ("logic", "Logic by origin")):
        if role not in by_detail:
            continue
        details = by_detail[role]
        keys = sorted(details, key=lambda key: -details[key].parts[3])
        lines += list_table(title, [role] + header[1:], power_rows(details, keys, level_total, with_ss))

    leak_header = ["threshold", "cells", "leakage at TT (mW)", "share"]
    leak_rows = []
    leak_total = sum(sums.parts[2] for sums in by_vt.values())
    leak_total_ss = sum(sums.leakage_ss for sums in by_vt.values())
    if with_ss:
        leak_header += ["leakage at SS (mW)", "share at SS"]
    for key in ["RVT", "LVT", "SLVT", "macros", "tiles"]:
        if key not in by_vt:
            continue
        sums = by_vt[key]
        row = [key, f"{sums.count:,}", milliwatts(sums.parts[2], 4),
               f"{100 * sums.parts[2] / leak_total:.1f}%" if leak_total else ""]
        if with_ss:
            row += [milliwatts(sums.leakage_ss, 4),
                    f"{100 * sums.leakage_ss / leak_total_ss:.1f}%" if leak_total_ss else ""]
        leak_rows.append(row)
    total_row = ["total", f"{sum(sums.count for sums in by_vt.values()):,}", milliwatts(leak_total, 4), ""]
    if with_ss:
        total_row += [milliwatts(leak_total_ss, 4), ""]
    lines += list_table("Leakage by threshold", leak_header, leak_rows + [total_row])

    lines += gating(arguments, graph, roles, units, grouped, registers)
    lines += notes(arguments, tiles, macro_addition, roles, with_ss)
    return lines, level_figures(arguments, by_role, total, tiles)


# figures for the targets check
# The level's own cells are all but the tiles, so the top's include its line buffers. Leakage is in mW at
# full precision, from the sums of the tables above.
NOT_LOGIC = ("macros", "macro addition", "tiles", "fill, tap and decap")


def level_figures(arguments, by_role, total, tiles):
    own = Sums()
    for role, sums in by_role.items():
        if role != "tiles":
            own.add(sums.parts, sums.leakage_ss, sums.count)
    logic = sum(sums.count for role, sums in by_role.items() if role not in NOT_LOGIC)
    figures = [("level", arguments.level), ("logic_cells", logic), ("tiles", len(tiles)),
               ("leakage_tt_mw", f"{own.parts[2] * 1e3:.9g}"),
               ("leakage_ss_mw", f"{own.leakage_ss * 1e3:.9g}"),
               ("leakage_tt_with_tiles_mw", f"{total.parts[2] * 1e3:.9g}"),
               ("leakage_ss_with_tiles_mw", f"{total.leakage_ss * 1e3:.9g}")]
    for role in ROLE_ORDER:
        count = by_role[role].count if role in by_role else 0
        figures.append(("cells_" + re.sub(r"\W+", "_", role), count))
    return figures


def gating(arguments, graph, roles, units, grouped, registers):
    netlist, liberty = graph.netlist, graph.liberty
    gates = sorted(name for name in netlist.instances if roles[name][0] == "clock gates")
    if not gates:
        return ["Clock gating", "~~~~~~~~~~~~", "", "The level has no clock gate.", ""]
    probability = read_activity(arguments.activity) if arguments.activity else {}

    # flops and macros behind each gate, through the buffers of the gated clock
    behind = {}
    macros = {}
    other_loads = 0
    for gate in gates:
        cell, pins = netlist.instances[gate]
        nets = [graph.root(net) for pin, connected in pins.items() if liberty[cell]["pins"][pin] == "output"
                for net in connected]
        flops = set()
        clocked = set()
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in graph.loads.get(net, ()):
                kind = graph.kinds[load]
                load_cell = netlist.instances[load][0]
                if kind == "register" and pin in liberty[load_cell]["clocks"]:
                    flops.add(load)
                elif kind == "macro" and pin in liberty[load_cell]["clocks"]:
                    clocked.add(load)
                elif kind == "combinational" and is_repeater(netlist, load):
                    nets.extend(graph.outputs[load])
                else:
                    other_loads += 1
        behind[gate] = flops
        macros[gate] = clocked
    gated = set().union(*behind.values())
    flop_gates = [gate for gate in gates if behind[gate]]
    macro_gates = [gate for gate in gates if macros[gate] and not behind[gate]]
    empty_gates = [gate for gate in gates if not macros[gate] and not behind[gate]]
    counts = [len(behind[gate]) for gate in flop_gates]

    # enable sources: the enable net of each gate, back through buffers to the cell that drives it
    sources = {}
    for gate in gates:
        source = gate_enable_source(graph, gate)
        sources.setdefault(source, []).append(gate)

    duty = {}
    if arguments.activity:
        for gate in gates:
            key = f"{gate}.ENA"
            if key not in probability:
                raise BreakdownError(f"{arguments.activity} gives no activity for {key}")
            duty[gate] = probability[key]

    rows = [["clock gates", f"{len(gates):,}"],
            ["gates that clock flops", f"{len(flop_gates):,}"],
            ["flops behind a gate", f"{len(gated):,}"],
            ["flops not behind a gate", f"{len(registers) - len(gated):,}"]]
    if counts:
        rows += [["flops per gate, mean", f"{statistics.mean(counts):.1f}"],
                 ["flops per gate, median", f"{statistics.median(counts):g}"],
                 ["flops per gate, largest", f"{max(counts):,}"]]
    if macro_gates:
        rows.append(["gates that clock a macro alone", f"{len(macro_gates):,}"])
    rows.append(["gates with nothing behind them", f"{len(empty_gates):,}"])
    if other_loads:
        rows.append(["other loads on gated clocks", f"{other_loads:,}"])
    rows.append(["enable sources (after buffers)", f"{len(sources):,}"])
    rows.append(["gates on the most shared enable", f"{max(len(members) for members in sources.values()):,}"])
    if duty:
        rows.append(["mean enable duty", f"{statistics.mean(duty.values()):.3f}"])
        rows.append([f"gates open more than {OPEN_DUTY:g} of the time",
                     f"{sum(1 for value in duty.values() if value > OPEN_DUTY):,}"])
    lines = list_table("Clock gating", ["figure", "value"], rows)

    histogram = []
    for low, high in HISTOGRAM_BINS:
        members = [gate for gate in flop_gates
                   if len(behind[gate]) >= low and (high is None or len(behind[gate]) <= high)]
        label = f"{low}" if low == high else (f"{low} to {high}" if high else f"{low} and more")
        row = [label, f"{len(members):,}", f"{sum(len(behind[gate]) for gate in members):,}"]
        if duty:
            row.append(f"{statistics.mean(duty[gate] for gate in members):.3f}" if members else "")
        histogram.append(row)
    histogram_header = ["flops behind the gate", "gates", "flops"] + (["mean enable duty"] if duty else [])
    lines += list_table("Flops per gate", histogram_header, histogram)

    unit_gates = {}
    for gate in gates:
        unit_gates.setdefault(grouped[units[gate]], []).append(gate)
    unit_ungated = {}
    for register in registers:
        if register not in gated:
            unit = grouped[units[register]]
            unit_ungated[unit] = unit_ungated.get(unit, 0) + 1
    unit_rows = []
    for unit in sorted(set(unit_gates) | set(unit_ungated), key=lambda key: (-len(unit_gates.get(key, ())), key)):
        members = unit_gates.get(unit, [])
        flops = sum(len(behind[gate]) for gate in members)
        clocking = [gate for gate in members if behind[gate]]
        row = [unit, f"{len(members):,}", f"{len(set(gate_enable_source(graph, gate) for gate in members)):,}",
               f"{flops:,}", f"{flops / len(clocking):.1f}" if clocking else "",
               f"{unit_ungated.get(unit, 0):,}"]
        if duty:
            row.append(f"{statistics.mean(duty[gate] for gate in members):.3f}" if members else "")
        unit_rows.append(row)
    lines += list_table("Clock gates by unit", ["unit", "gates", "enable sources", "flops behind gates",
                                                "flops per gate", "flops not behind a gate"]
                        + (["mean enable duty"] if duty else []), unit_rows)

    if duty:
        wide_open = sorted((gate for gate in gates if duty[gate] > OPEN_DUTY), key=lambda gate: -duty[gate])
        title = f"Gates open more than {OPEN_DUTY:g} of the time"
        if wide_open:
            rows = [[f"``{gate}``", grouped[units[gate]], f"{len(behind[gate]):,}", f"{duty[gate]:.4f}"]
                    for gate in wide_open]
            lines += list_table(title, ["gate", "unit", "flops", "enable duty"], rows)
        else:
            lines += [title, "~" * len(title), "", "None.", ""]
    small = sorted((gate for gate in flop_gates if len(behind[gate]) <= 2),
                   key=lambda gate: (len(behind[gate]), gate))
    title = "Gates with one or two flops"
    if small:
        rows = [[f"``{gate}``", grouped[units[gate]], f"{len(behind[gate]):,}",
                 f"{duty[gate]:.4f}" if duty else ""] for gate in small]
        lines += list_table(title, ["gate", "unit", "flops", "enable duty"], rows)
    else:
        lines += [title, "~" * len(title), "", "None.", ""]
    if macro_gates:
        title = "Gates that clock a macro"
        rows = [[f"``{gate}``", ", ".join(sorted(macros[gate])), f"{duty[gate]:.4f}" if duty else ""]
                for gate in macro_gates]
        lines += list_table(title, ["gate", "macro", "enable duty"], rows)
    return lines


# A clock walk passes buffers and inverters alike, since a gated clock stays gated in either phase.
# An enable walk passes buffers only, because an inverted enable is another signal.
def is_repeater(netlist, name):
    cell, pins = netlist.instances[name]
    return len(pins) == 2 and cell.startswith(("BUF", "HB", "INV", "CKINV"))


def is_buffer(netlist, name):
    cell, pins = netlist.instances[name]
    return len(pins) == 2 and cell.startswith(("BUF", "HB"))


def gate_enable_source(graph, gate):
    netlist, liberty = graph.netlist, graph.liberty
    cell, pins = netlist.instances[gate]
    enable = [pin for pin in pins if pin == "ENA"]
    if not enable or len(pins[enable[0]]) != 1:
        raise BreakdownError(f"clock gate {gate} ({cell}) has no single ENA net")
    net = graph.root(pins["ENA"][0])
    while True:
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1 or not is_buffer(netlist, drivers[0]):
            return net
        driver_pins = netlist.instances[drivers[0]][1]
        inputs = [nets for pin, nets in driver_pins.items()
                  if liberty[netlist.instances[drivers[0]][0]]["pins"][pin] != "output"]
        net = graph.root(inputs[0][0])


def notes(arguments, tiles, macro_addition, roles, with_ss):
    lines = ["Notes", "~~~~~", ""]
    source = "sign-off's" if arguments.table == SIGNOFF_TABLE else f"that of {arguments.table}"
    lines.append(f"Power is {source}, at TT on the workload's activity, in the columns of its table. Fill, "
                 "tap and decap cells carry none. Share is of the level's total.")
    if any(role == "macros" for role, _ in roles.values()):
        lines.append("")
        lines.append("The line buffers have a typical view only, so every figure of theirs is an estimate, "
                     "at SS too, where the run reads the same view.")
    if macro_addition and any(role == "macros" for role, _ in roles.values()):
        lines.append("")
        lines.append("The macro addition is the power that sign-off adds per macro from the limits ("
                     + ", ".join(f"{mw} mW per {cell}" for cell, mw in sorted(macro_addition.items()))
                     + "). It has no parts and no SS figure.")
    if tiles:
        lines.append("")
        lines.append("Each tile counts at the power of the tile's own bench, as sign-off counts it, not at the "
                     "top's workload." + (" Its SS leakage is the sum of the tile's own SS table." if with_ss else ""))
    if with_ss:
        lines.append("")
        lines.append("The SS column is leakage at 0.63 V and 100 C from the libraries of all three thresholds, "
                     "with the same activity as sign-off's power run where one was given, so that the state "
                     "of each cell weighs its leakage.")
    return lines + [""]


if __name__ == "__main__":
    sys.exit(main())
