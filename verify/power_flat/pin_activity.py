"""Moves a simulation's net activity onto the pins of the netlists' cells, as a SAIF for the timer."""

import argparse
import re
import sys

from port_activity import read_scopes

# The simulator writes the nets of each module and no scope for a library cell, while the timer takes
# activity only at cell pins. Each pin here gets the activity of the net that it is wired to.

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def net_names(expression):
    """Bits of a connection, most significant first, as plain names ('' where nothing is wired)."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    return [identifier(part).replace(" ", "") if part else "" for part in parts]


def read_cells(path, module):
    """Ports and instances of one module, as [port bit] and [(type, name, [(pin, net)])]."""
    ports = []
    cells = []
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path} holds no module {module}")
    for statement in match.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.fullmatch(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            for name in declaration.group(4).split(","):
                name = identifier(name)
                if declaration.group(1):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    ports.extend(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    ports.append(name)
            continue
        if keyword in KEYWORDS:
            continue
        head, _, body = statement.partition("(")
        words = head.split()
        if len(words) < 2:
            raise ValueError(f"cannot read the statement '{statement[:80]}' of {module}")
        cell_type = words[0]
        name = identifier(" ".join(words[1:]))
        pins = []
        for pin, expression in CONNECTION.findall("(" + body):
            bits = net_names(expression)
            if len(bits) == 1:
                pins.append((pin, bits[0]))
            else:
                width = len(bits)
                pins.extend((f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(bits))
        cells.append((cell_type, name, pins))
    return ports, cells


def escape(name):
    # The timer unescapes net and pin names but not instance names, so dots and dollars stay bare.
    return re.sub(r"([\[\]()])", r"\\\1", name)


def states_text(states):
    return f"(T0 {states.get('T0', 0)}) (T1 {states.get('T1', 0)}) (TX {states.get('TX', 0)}) (TC {states['TC']})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="net activity from the simulator")
    parser.add_argument("--netlist", action="append", required=True, help="MODULE=FILE")
    parser.add_argument("--scope", action="append", required=True,
                        help="PATH=MODULE, the SAIF instance that simulated a module, such as nlm_top_tb/dut=nlm_top")
    parser.add_argument("--hierarchical", action="append", default=[], help="cell types that are not leaves")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    try:
        netlists = dict(item.split("=", 1) for item in args.netlist)
        scopes = dict(item.split("=", 1) for item in args.scope)
        cells = {module: read_cells(path, module) for module, path in netlists.items()}
        unknown = set(scopes.values()) - set(cells)
        if unknown:
            raise ValueError(f"no netlist for {' '.join(sorted(unknown))}")
        nets, duration, unit_ps = read_scopes(args.saif, list(scopes))
    except (OSError, ValueError) as error:
        print(f"pin_activity: FAIL ({error})")
        return 1

    # The scopes nest, so the SAIF is written as one tree from the first scope down.
    root = min(scopes, key=lambda path: path.count("/"))
    counts = []
    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        scale = f"{round(unit_ps)} ps" if unit_ps >= 1 and unit_ps == round(unit_ps) else f"{round(unit_ps * 1000)} fs"
        out.write(f"(TIMESCALE {scale})\n(DURATION {duration})\n")
        opened = root.split("/")
        for name in opened:
            out.write(f"(INSTANCE {escape(name)}\n")
        for path in sorted(scopes, key=lambda path: (path.count("/"), path)):
            module = scopes[path]
            inner = path.split("/")[len(opened):]
            for name in inner:
                out.write(f"(INSTANCE {escape(name)}\n")
            pins = 0
            missing = 0
            unwired = 0
            scope_nets = nets[path]
            ports, module_cells = cells[module]
            if path == root:
                lines = [f"({escape(port)} {states_text(scope_nets[port])})\n" for port in ports if port in scope_nets]
                missing += len(ports) - len(lines)
                pins += len(lines)
                out.write("(NET\n")
                out.writelines(lines)
                out.write(")\n")
            for cell_type, name, cell_pins in module_cells:
                if cell_type in args.hierarchical:
                    continue
                lines = []
                for pin, net in cell_pins:
                    if not net:
                        unwired += 1
                        continue
                    states = scope_nets.get(net)
                    if states is None:
                        missing += 1
                        continue
                    lines.append(f"({escape(pin)} {states_text(states)})\n")
                    pins += 1
                if lines:
                    out.write(f"(INSTANCE {escape(name)}\n(NET\n")
                    out.writelines(lines)
                    out.write(")\n)\n")
            for _ in inner:
                out.write(")\n")
            counts.append((path, module, pins, missing, unwired))
        for _ in opened:
            out.write(")\n")
        out.write(")\n")

    with open(args.tsv, "w") as out:
        out.write("scope\tmodule\tpins\tno_net_activity\tunwired\n")
        for row in counts:
            out.write("\t".join(str(value) for value in row) + "\n")
    for path, module, pins, missing, unwired in counts:
        print(f"pin_activity: {path} ({module}) {pins} pins, {missing} without net activity, {unwired} unwired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
