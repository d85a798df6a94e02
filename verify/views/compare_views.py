#!/usr/bin/env python3
"""Verdict of the views check: each view's pins against the ports of the package's final netlist."""

import argparse
import os
import re
import sys

SUPPLY = ("power", "ground")


class ViewError(Exception):
    pass


def split_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def netlist_ports(path, module):
    """{bit name: direction} of the module's ports, from its header and declarations."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^\s*module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not found:
        raise ViewError(f"{os.path.basename(path)} holds no module {module}")
    header = [name.strip() for name in found.group(1).split(",") if name.strip()]
    declared = {}
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            declared[name] = direction
            if msb == "":
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction
    if sorted(header) != sorted(declared):
        raise ViewError(f"module {module}: the header and the declarations name different ports")
    if not ports:
        raise ViewError(f"module {module} has no ports")
    return ports


def read_session(path):
    """Cells and {pin: direction} that one session of the timer wrote."""
    cells = []
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and len(fields) == 2:
                cells.append(fields[1])
            elif fields[0] == "pin" and len(fields) == 3:
                if fields[1] in pins:
                    raise ViewError(f"pin {fields[1]} twice")
                pins[fields[1]] = fields[2]
            else:
                raise ViewError(f"{os.path.basename(path)} line {number} is unreadable")
    return cells, pins


def bit_range(indices):
    return f"[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"[{indices[0]}]"


def compare_pins(ports, pins):
    """Differences between the netlist's ports and a view's signal pins, by port and bus."""
    problems = []
    wanted = {}
    for name, direction in ports.items():
        base, index = split_bit(name)
        wanted.setdefault(base, {})[index] = direction
    found = {}
    for name, direction in pins.items():
        base, index = split_bit(name)
        found.setdefault(base, {})[index] = direction

    for base in sorted(set(wanted) | set(found)):
        if base not in found:
            problems.append(f"{base} missing")
            continue
        if base not in wanted:
            problems.append(f"{base} not in the netlist")
            continue
        mine, theirs = set(found[base]), set(wanted[base])
        if mine != theirs:
            if None in mine or None in theirs:
                problems.append(f"{base} is {'a bus' if None not in mine else 'one bit'}, "
                                f"the netlist's {'a bus' if None not in theirs else 'one bit'}")
            else:
                problems.append(f"{base} has {len(mine)} bits {bit_range(sorted(mine))}, "
                                f"the netlist {len(theirs)} {bit_range(sorted(theirs))}")
            continue
        flipped = sorted((index for index in mine if found[base][index] != wanted[base][index]),
                         key=lambda index: -1 if index is None else index)
        if flipped:
            index = flipped[0]
            name = base if index is None else f"{base}[{index}]"
            more = f" and {len(flipped) - 1} more bits" if len(flipped) > 1 else ""
            problems.append(f"{name}{more} {found[base][index]}, the netlist's {wanted[base][index]}")
    return problems


def liberty_groups(path):
    """Types of the library and pin groups of each cell, from the Liberty text itself."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    types = {}
    cells = {}
    stack = []
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);')
    for match in token.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "pins": []}
            stack.append(group)
            continue
        if match.group(0) == "}":
            if not stack:
                raise ViewError(f"{os.path.basename(path)}: a brace closes no group")
            group = stack.pop()
            parent = stack[-1] if stack else None
            if group["kind"] == "type" and parent and parent["kind"] == "library":
                types[group["name"]] = group["attributes"]
            elif group["kind"] == "cell":
                cells[group["name"]] = group
            elif group["kind"] in ("pin", "bus") and parent and parent["kind"] in ("cell", "bus"):
                parent["pins"].append(group)
            continue
        if stack:
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
    if stack:
        raise ViewError(f"{os.path.basename(path)}: group {stack[-1]['kind']} ({stack[-1]['name']}) is not closed")
    return types, cells


def liberty_text_pins(path, design):
    """{pin: direction} of the cell's pin groups, with each bus held to its declared type."""
    types, cells = liberty_groups(path)
    if design not in cells:
        raise ViewError(f"{os.path.basename(path)} has no cell group {design}")
    pins = {}
    problems = []
    for group in cells[design]["pins"]:
        if group["kind"] == "pin":
            pins[group["name"]] = group["attributes"].get("direction", "")
            continue
        bus_type = types.get(group["attributes"].get("bus_type", ""))
        if bus_type is None:
            problems.append(f"bus {group['name']} has no declared type")
            continue
        try:
            low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            width = int(bus_type["bit_width"])
        except (KeyError, ValueError):
            raise ViewError(f"type of bus {group['name']} has no readable bit_width, bit_from and bit_to")
        if width != high - low + 1:
            problems.append(f"bus {group['name']}: bit_width {width} against bits [{high}:{low}]")
        members = {}
        for member in group["pins"]:
            members[member["name"]] = member["attributes"].get("direction", group["attributes"].get("direction", ""))
        expected = {f"{group['name']}[{index}]" for index in range(low, high + 1)}
        for name in sorted(expected - set(members), key=lambda name: split_bit(name)[1]):
            problems.append(f"{name} has no pin group")
        for name in sorted(set(members) - expected):
            problems.append(f"pin group {name} lies outside the type of bus {group['name']}")
        pins.update(members)
    return pins, problems


def check_session(label, path, status_path, design):
    """Signal pins of one session, or a reason why it gives none."""
    if not os.path.isfile(status_path):
        raise ViewError(f"{label}: the session did not run")
    with open(status_path) as handle:
        status = handle.read().strip()
    if status != "0":
        reason = ""
        log = status_path[:-len(".status")] + ".log"
        if os.path.isfile(log):
            errors = [line.strip() for line in open(log) if "ERROR" in line or line.startswith("Error")]
            reason = f": {errors[0]}" if errors else ""
        raise ViewError(f"{label}: the session failed (exit {status}){reason}")
    if not os.path.isfile(path):
        raise ViewError(f"{label}: the session wrote no pins")
    cells, pins = read_session(path)
    if cells != [design]:
        raise ViewError(f"{label}: cells {' '.join(cells) or 'none'}, not {design} alone")
    supplies = {direction for direction in pins.values() if direction in SUPPLY}
    for supply in SUPPLY:
        if supply not in supplies:
            raise ViewError(f"{label}: no {supply} pin")
    return {name: direction for name, direction in pins.items() if direction not in SUPPLY}


def read_pin_order(path):
    names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if len(names) != len(set(names)):
        raise ViewError("the pin order names a pin twice")
    return names


def read_pin_list(path):
    pins = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "pin":
            continue
        if len(fields) == 6:
            if fields[0] in pins:
                raise ViewError(f"the pin list names {fields[0]} twice")
            pins[fields[0]] = fields[1]
        elif len(fields) != 4:
            raise ViewError(f"pin list line {number} is unreadable")
    return pins


def check_level(level, package, run, corners):
    folder = os.path.join(package, level)
    problems = []
    netlist = os.path.join(folder, f"{level}.v")
    if not os.path.isfile(netlist):
        return [f"{level}: no netlist {level}.v in the package"], None
    try:
        ports = netlist_ports(netlist, level)
    except ViewError as error:
        return [f"{level}: {error}"], None
    counts = [f"netlist {len(ports)} port bits"]

    views = [("LEF", f"{level}_lef")] + [(f"{corner} Liberty", f"{level}_{corner}") for corner in corners]
    for label, stem in views:
        try:
            pins = check_session(f"{level} {label}", os.path.join(run, f"{stem}.tsv"),
                                 os.path.join(run, f"{stem}.status"), level)
        except ViewError as error:
            problems.append(str(error))
            continue
        found = [f"{level} {label}: {problem}" for problem in compare_pins(ports, pins)]
        if label.endswith("Liberty"):
            try:
                text_pins, text_problems = liberty_text_pins(os.path.join(folder, f"{stem}.lib"), level)
                found += [f"{level} {label}: {problem}" for problem in text_problems]
                missing = sorted(set(text_pins) - set(pins))
                extra = sorted(set(pins) - set(text_pins))
                if missing:
                    found.append(f"{level} {label}: the timer dropped {len(missing)} pin groups ({missing[0]} first)")
                if extra and not text_problems:
                    found.append(f"{level} {label}: the timer made {len(extra)} pins without pin groups ({extra[0]} first)")
            except (OSError, ViewError) as error:
                found.append(f"{level} {label}: {error}")
        problems += found
        counts.append(f"{label} {len(pins)}")

    pin_order = os.path.join(folder, f"{level}_pin_order.txt")
    pin_list = os.path.join(folder, f"{level}_pins.txt")
    if os.path.isfile(pin_order):
        try:
            # The pin order names the pins alone, so only names are compared.
            names = read_pin_order(pin_order)
            problems += [f"{level} pin order: {problem}"
                         for problem in compare_pins({name: "any" for name in ports},
                                                     {name: "any" for name in names})]
            counts.append(f"pin order {len(names)}")
        except (OSError, ViewError) as error:
            problems.append(f"{level} pin order: {error}")
    elif os.path.isfile(pin_list):
        again = os.path.join(run, f"{level}_pins.txt")
        status_path = os.path.join(run, f"{level}_pins.status")
        status = open(status_path).read().strip() if os.path.isfile(status_path) else "none"
        if status != "0":
            log = os.path.join(run, f"{level}_pins.log")
            reason = open(log).read().strip().splitlines()[-1:] if os.path.isfile(log) else []
            problems.append(f"{level} pin list: the package's DEF gives none (exit {status}{': ' + reason[0] if reason else ''})")
        elif open(again).read() != open(pin_list).read():
            problems.append(f"{level} pin list: differs from the one written again from the package's DEF")
        try:
            listed = read_pin_list(pin_list)
            problems += [f"{level} pin list: {problem}" for problem in compare_pins(ports, listed)]
            counts.append(f"pin list {len(listed)}")
        except (OSError, ViewError) as error:
            problems.append(f"{level} pin list: {error}")
    else:
        problems.append(f"{level}: no pin order or pin list in the package")
    return problems, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    problems = []
    for level in args.levels:
        found, counts = check_level(level, args.package, args.run, args.corners)
        if counts:
            print(f"{level}: {', '.join(counts)}")
        for problem in found:
            print(f"  FAIL {problem}")
        problems += found

    if problems:
        more = f"; {len(problems) - 1} more" if len(problems) > 1 else ""
        print(f"views: FAIL ({problems[0]}{more})")
        return 1
    print("views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
