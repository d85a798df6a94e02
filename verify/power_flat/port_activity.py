"""Duty and toggle rates at the tiles' ports, read from a simulation's SAIF."""

import argparse
import re
import sys

# port groups of nlm_tile, in the order of the table
PORT_GROUPS = [
    "strip_valid",
    "strip_first",
    "strip_mono",
    "strip_last",
    "strip_data",
    "hold",
    "cfg_valid",
    "cfg_addr",
    "cfg_data",
    "result_valid",
    "result_data",
]

NET_LINE = re.compile(r"^\((\S+)\s+(.*)\)$")
STATE = re.compile(r"\((T0|T1|TX|TC|IG)\s+(\d+)\)")
TIME_UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_scopes(path, scopes):
    """Nets of the given instances, as {path: {net: {T0, T1, TX, TC}}}, the duration and the file's unit in ps.

    The file is read a line at a time, as the simulator writes one net a line, and the instances are
    tracked by their parentheses.
    """
    wanted = {tuple(scope.split("/")): scope for scope in scopes}
    nets = {scope: {} for scope in scopes}
    found = set()
    instances = []
    depth = 0
    duration = None
    unit_ps = None
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
                if not match or match.group(2) not in TIME_UNITS_PS:
                    raise ValueError(f"cannot read the time scale: {text}")
                unit_ps = int(match.group(1)) * TIME_UNITS_PS[match.group(2)]
            elif text.startswith("(INSTANCE"):
                words = text.split(None, 2)
                instances.append((unescape(words[1]) if len(words) > 1 else "", depth))
                path_now = tuple(name for name, _ in instances)
                if path_now in wanted:
                    found.add(wanted[path_now])
            else:
                path_now = tuple(name for name, _ in instances)
                if path_now in wanted:
                    match = NET_LINE.match(text)
                    if match:
                        states = dict((key, int(value)) for key, value in STATE.findall(match.group(2)))
                        if "TC" in states:
                            nets[wanted[path_now]][unescape(match.group(1))] = states
            bare = re.sub(r"\\.", "_", text)
            depth += bare.count("(") - bare.count(")")
            while instances and instances[-1][1] >= depth:
                instances.pop()
    if duration is None or unit_ps is None:
        raise ValueError("the SAIF has no DURATION or TIMESCALE")
    missing = [scope for scope in scopes if scope not in found]
    if missing:
        raise ValueError(f"the SAIF has no instance {' '.join(missing)}")
    return nets, duration, unit_ps


def port_rows(nets, duration, unit_ps, period_ps):
    cycles = duration * unit_ps / period_ps
    rows = []
    for group in PORT_GROUPS:
        pattern = re.compile(re.escape(group) + r"(\[\d+\])?")
        bits = [states for name, states in nets.items() if pattern.fullmatch(name)]
        if not bits:
            raise ValueError(f"no net {group} at the tile's ports")
        scale = len(bits) * duration
        duty = sum(states.get("T1", 0) for states in bits) / scale
        unknown = sum(states.get("TX", 0) for states in bits) / scale
        toggles = sum(states["TC"] for states in bits) / len(bits) / cycles
        rows.append((group, len(bits), duty, toggles, unknown))
    return rows, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--instance", action="append", required=True,
                        help="LABEL=PATH, such as u_tile0=nlm_top_tb/dut/u_tile0")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    labels = dict(item.split("=", 1) for item in args.instance)
    try:
        nets, duration, unit_ps = read_scopes(args.saif, list(labels.values()))
        duration_ps = duration * unit_ps
        tables = {label: port_rows(nets[path], duration, unit_ps, args.period_ns * 1000.0)
                  for label, path in labels.items()}
    except (OSError, ValueError) as error:
        print(f"port_activity: FAIL ({error})")
        return 1

    with open(args.tsv, "w") as out:
        out.write("instance\tport\tbits\tduty\ttoggles_per_cycle\tunknown_share\tcycles\n")
        for label, (rows, cycles) in tables.items():
            for group, bits, duty, toggles, unknown in rows:
                out.write(f"{label}\t{group}\t{bits}\t{duty:.4f}\t{toggles:.4f}\t{unknown:.4f}\t{cycles:.0f}\n")
    print(f"port_activity: {len(labels)} instances of {args.saif}, {duration_ps / args.period_ns / 1000.0:.0f} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
