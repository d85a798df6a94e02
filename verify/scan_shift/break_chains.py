#!/usr/bin/env python3
"""Writes a copy of a netlist with scan links swapped or broken, as a bad input of the scan shift check."""

import argparse
import re
import sys

from trace_chains import case_lines, trace_netlist


def statement_span(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    if instance.startswith("\\"):
        pattern = re.escape(instance) + r"\s+\("
    else:
        pattern = r"(?<![\w$\\])" + re.escape(instance) + r"\s*\("
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        raise SystemExit(f"instance {instance} found {len(matches)} times in the netlist text")
    start = matches[0].start()
    return start, text.index(";", matches[0].end())


def pin_span(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.compile(r"\." + pin + r"\s*\(([^()]*)\)").search(text, start, end)
    if not match:
        raise SystemExit(f"{instance} has no pin {pin} in the netlist text")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, submodules included")
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--case", required=True,
                        help="lines 'swap CHAIN POSITION CHAIN POSITION', 'break CHAIN POSITION' and 'gate INDEX'")
    parser.add_argument("--edit", required=True, help="the netlist file that holds the top, copied with the change")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    result, elements = trace_netlist(arguments.netlist, arguments.model, arguments.top, arguments.chains)
    if result["errors"]:
        raise SystemExit(f"the netlist to break is already broken: {result['errors'][0]}")

    def element(chain, position):
        name = elements[int(chain)][int(position)]
        if ":" in name and not name.startswith("\\"):
            raise SystemExit(f"chain {chain} position {position} is a block's chain, not a flop")
        return name

    with open(arguments.edit) as handle:
        text = handle.read()

    # Edits go from the end of the text backwards, so earlier spans stay valid.
    edits = []
    gates = re.findall(r"^\s*ICGx\w+\s+(\S+)\s*\(", text, re.MULTILINE)
    for words in case_lines(arguments.case, {"swap", "break", "gate"}):
        if words[0] == "swap" and len(words) == 5:
            first, second = element(words[1], words[2]), element(words[3], words[4])
            first_span, second_span = pin_span(text, first, "SI"), pin_span(text, second, "SI")
            edits.append((first_span, text[second_span[0]:second_span[1]]))
            edits.append((second_span, text[first_span[0]:first_span[1]]))
            print(f"swapped the scan inputs of {first} (chain {words[1]}) and {second} (chain {words[3]})")
        elif words[0] == "break" and len(words) == 3:
            flop = element(words[1], words[2])
            edits.append((pin_span(text, flop, "SI"), ""))
            print(f"left the scan input of {flop} (chain {words[1]}) open")
        elif words[0] == "gate" and len(words) == 2:
            gate = gates[int(words[1])]
            edits.append((pin_span(text, gate, "SE"), "1'b0"))
            print(f"tied the test enable of clock gate {gate} low")
        else:
            raise SystemExit(f"{arguments.case}: unreadable line: {' '.join(words)}")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
