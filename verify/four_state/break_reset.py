#!/usr/bin/env python3
"""Copy a flat netlist with the reset of one output broken, for the bad inputs of the four-state check."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
FLOP = re.compile(r"^(SDF|DFF)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


def read_case(path):
    settings = {}
    with open(path) as case:
        for line in case:
            line = line.split("#", 1)[0].strip()
            if line:
                key, value = (part.strip() for part in line.split(":", 1))
                settings[key] = value
    for key in ("mode", "output", "reset"):
        if key not in settings:
            sys.exit(f"{path}: no {key}")
    if settings["mode"] not in ("term", "pin"):
        sys.exit(f"{path}: mode is term or pin")
    return settings


def read_netlist(path):
    """Statements of the netlist, and its instances as (statement index, cell, name, pins)."""
    with open(path) as netlist:
        statements = []
        current = ""
        for line in netlist:
            current += line
            if current.rstrip().endswith(";") or current.strip().startswith("//") or not current.strip():
                statements.append(current)
                current = ""
        if current:
            statements.append(current)
    instances = []
    for index, text in enumerate(statements):
        found = INSTANCE.match(text)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(found.group(3))}
        instances.append((index, found.group(1), found.group(2), pins))
    return statements, instances


def inverting(cell):
    return cell.startswith(("INV", "CKINV"))


def reset_tree(instances, reset, inactive):
    """Nets reached from the reset port through buffers and inverters, with their inactive level."""
    loads = {}
    for instance in instances:
        for pin, net in instance[3].items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(instance)
    levels = {reset: inactive}
    queue = [reset]
    while queue:
        net = queue.pop()
        for _, cell, _, pins in loads.get(net, []):
            if PASS_THROUGH.match(cell) and "Y" in pins and pins["Y"] not in levels:
                levels[pins["Y"]] = levels[net] ^ inverting(cell)
                queue.append(pins["Y"])
    return levels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    settings = read_case(args.case)
    statements, instances = read_netlist(args.netlist)
    reset = settings["reset"]

    # reset-pin tie: every load of the reset port sees it inactive
    if settings["mode"] == "pin":
        tied = 0
        for index, cell, name, pins in instances:
            for pin, net in pins.items():
                if net == reset and pin not in OUTPUT_PINS:
                    pattern = re.compile(r"(\.%s\s*\(\s*)%s(\s*\))" % (pin, re.escape(net)))
                    statements[index] = pattern.sub(r"\g<1>1'b1\g<2>", statements[index])
                    tied += 1
        if tied == 0:
            sys.exit(f"{args.netlist}: nothing loads {reset}")
        print(f"tied {tied} loads of {reset} to 1'b1")

    # removed reset term: the register behind the output loses the reset input of its next-state logic
    else:
        drivers = {}
        for instance in instances:
            for pin, net in instance[3].items():
                if pin in OUTPUT_PINS:
                    drivers[net] = instance
        net = settings["output"]
        while net in drivers and PASS_THROUGH.match(drivers[net][1]):
            net = drivers[net][3]["A"]
        if net not in drivers or not FLOP.match(drivers[net][1]):
            sys.exit(f"{args.netlist}: no register drives {settings['output']}")
        flop = drivers[net]
        levels = reset_tree(instances, reset, True)

        cone = [flop[3]["D"]]
        seen = set(cone)
        change = None
        while cone and change is None:
            following = []
            for net in cone:
                driver = drivers.get(net)
                if driver is None or FLOP.match(driver[1]):
                    continue
                for pin, input_net in driver[3].items():
                    if pin in OUTPUT_PINS:
                        continue
                    if input_net in levels:
                        change = (driver, pin, input_net)
                        break
                    if input_net not in seen:
                        seen.add(input_net)
                        following.append(input_net)
                if change:
                    break
            cone = following
        if change is None:
            sys.exit(f"{args.netlist}: no reset input in the next-state logic of {flop[2]}")
        (index, cell, name, _), pin, net = change
        level = "1'b1" if levels[net] else "1'b0"
        pattern = re.compile(r"(\.%s\s*\(\s*)%s(\s*\))" % (pin, re.escape(net)))
        statements[index], count = pattern.subn(r"\g<1>%s\g<2>" % level, statements[index])
        if count != 1:
            sys.exit(f"{args.netlist}: could not rewrite pin {pin} of {name}")
        print(f"register {flop[2].strip()} drives {settings['output']}")
        print(f"tied pin {pin} of {cell} {name.strip()} from {net.strip()} to {level}")

    with open(args.out, "w") as out:
        out.write("".join(statements))


if __name__ == "__main__":
    main()
