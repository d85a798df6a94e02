#!/usr/bin/env python3
"""Floorplan, pin, threshold and power targets of the final tile and top layouts."""
import argparse
import math
import re
import sys
import traceback

from layout import LayoutError, placed_box, read_def, read_lefs, sides_touched

# Limits of the specification (Floorplan and SLVT)
SLVT_MAX_PCT = 25.0
# Utilization is the synthesized cells' area at their final masters over the row area, which is what the
# floorplan sizes. One point either way covers the snap of the core to whole sites and rows and the resizing
# of those cells in layout; the cells that layout adds are reported beside it.
TILE_UTILIZATION_PCT = 58.0
TILE_UTILIZATION_TOLERANCE = 1.0
TILE_ASPECT_MAX = 1.4
TILE_PIN_LAYERS = ("M3", "M5")
# About 2:1 is taken as within 10%, which holds the planned 480 by 250 um.
TOP_ASPECT = (1.8, 2.2)
TILE_CHANNEL_MAX_UM = 10.0
SPINE_MIN_UM = 45.0
PIN_CHANNEL_MIN_UM = 8.0
# Planned placed cells and their bands (specification, section Sizes and margins). The tile's band is half
# the step that one change of the window-column count makes; the top's holds the layout's additions to a
# count that was taken at synthesis.
TILE_PLANNED_CELLS = 26000
TILE_PLANNED_BAND = 3011
TOP_PLANNED_CELLS = 38046
TOP_PLANNED_BAND_PCT = 20.0

# Release 1.2 holds these at release 1.1's figures. Leakage (mW) and hold buffers are those of the run
# record "Where the power goes in release 1.1", from its tables by cell role and its Leakage table. The SLVT
# counts are those of the record "Release 1.1": the tile's from the ECO's log, and the top's one SLVT cell
# of 44,303 placed logic cells from its table of figures.
# Release 1.4 holds leakage to release 1.3's instead, from the breakdowns of its release build (run record
# "Release 1.3"), to the digits that they give.
TILE_LEAKAGE_1_3 = {"TT": 0.04795, "SS": 0.33180}
BLOCK_LEAKAGE_1_3 = {"TT": 3.48796, "SS": 5.87622}
HOLD_BUFFERS_1_1 = {"tile": 1664, "top": 3095}
TILE_SLVT_1_1 = (4307, 27433)
TOP_SLVT_1_1 = (1, 44303)
# No 1.1 record gives the share over the whole block, so it is computed from the counts above with eight
# tiles: 34,457 of 263,767 logic cells, 13.063%.
BLOCK_TILES = 8

VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_KINDS = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


class Target:
    def __init__(self, name, figure, limit, passed, notes=(), measured=True):
        self.name = name
        self.figure = figure
        self.limit = limit
        self.passed = passed
        self.notes = list(notes)
        self.measured = measured


def um(value, units):
    return value / units


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


# cell counts

def standard_cells(design, macros):
    """Logic cells (with a signal pin) and physical-only cells of one level; macros are left out."""
    logic, physical, unknown = [], [], set()
    for component in design.components:
        macro = macros.get(component.master)
        if macro is None:
            unknown.add(component.master)
            continue
        if (macro.kind or "").startswith("BLOCK"):
            continue
        if macro.signal_pins:
            logic.append((component, macro))
        elif (macro.kind or "").startswith(PHYSICAL_KINDS) or macro.kind == "CORE":
            physical.append((component, macro))
        else:
            unknown.add(component.master)
    if unknown:
        raise LayoutError(f"{design.path}: no LEF view or unknown class for {', '.join(sorted(unknown)[:5])}")
    return logic, physical


def slvt_counts(design, macros):
    logic, physical = standard_cells(design, macros)
    counts = {"SL": 0, "L": 0, "R": 0}
    for component, _ in logic:
        match = VT.search(component.master)
        if not match:
            raise LayoutError(f"{design.path}: threshold of {component.master} ({component.name}) is unknown")
        counts[match.group(1)] += 1
    if not logic:
        raise LayoutError(f"{design.path}: no logic cells")
    return counts["SL"], len(logic), len(physical)


def slvt_target(level, counts, extra=""):
    slvt, total, physical = counts
    share = 100.0 * slvt / total
    figure = (f"{slvt:,} SLVT of {total:,} logic cells ({share:.3f}%), "
              f"{physical:,} fill, decap and tap cells not counted{extra}")
    return Target(f"{level} SLVT share", figure, f"at most {SLVT_MAX_PCT:g}%", share <= SLVT_MAX_PCT)


def size_target(level, counts, planned, band):
    _, total, _ = counts
    low, high = planned - band, planned + band
    figure = f"{total:,} placed logic cells, {100.0 * (total - planned) / planned:+.1f}% against the planned {planned:,}"
    return Target(f"{level} placed cells", figure, f"{low:,} to {high:,}", low <= total <= high)


def whole_block(tile_counts, top_counts, tiles):
    slvt = top_counts[0] + tiles * tile_counts[0]
    total = top_counts[1] + tiles * tile_counts[1]
    return f"; {100.0 * slvt / total:.3f}% over the whole block with its {tiles} tiles"


def release_slvt_targets(tile_counts, top_counts, tiles):
    tile_share = 100.0 * tile_counts[0] / tile_counts[1]
    tile_limit = 100.0 * TILE_SLVT_1_1[0] / TILE_SLVT_1_1[1]
    slvt = top_counts[0] + tiles * tile_counts[0]
    total = top_counts[1] + tiles * tile_counts[1]
    block_share = 100.0 * slvt / total
    old_slvt = TOP_SLVT_1_1[0] + BLOCK_TILES * TILE_SLVT_1_1[0]
    old_total = TOP_SLVT_1_1[1] + BLOCK_TILES * TILE_SLVT_1_1[1]
    block_limit = 100.0 * old_slvt / old_total
    top_share = 100.0 * top_counts[0] / top_counts[1]
    top_limit = 100.0 * TOP_SLVT_1_1[0] / TOP_SLVT_1_1[1]
    return [
        Target("tile SLVT share against release 1.1",
               f"{tile_counts[0]:,} SLVT of {tile_counts[1]:,} logic cells ({tile_share:.3f}%)",
               f"at most {tile_limit:.3f}%, release 1.1's {TILE_SLVT_1_1[0]:,} of {TILE_SLVT_1_1[1]:,}",
               tile_share <= tile_limit),
        Target("top SLVT share against release 1.1",
               f"{top_counts[0]:,} SLVT of {top_counts[1]:,} logic cells ({top_share:.4f}%), the top's own",
               f"at most {top_limit:.4f}%, release 1.1's {TOP_SLVT_1_1[0]:,} of {TOP_SLVT_1_1[1]:,}",
               top_share <= top_limit),
        Target("block SLVT share against release 1.1",
               f"{slvt:,} SLVT of {total:,} logic cells ({block_share:.3f}%), the top with its {tiles} tiles",
               f"at most {block_limit:.3f}%, release 1.1's {old_slvt:,} of {old_total:,}",
               block_share <= block_limit),
    ]


# power figures of each level, from the power report

class FiguresError(Exception):
    pass


class Figures:
    """One level's figures file, held to the layout that the other targets read.

    A file that can't be read or parsed, or whose level, tile count or logic-cell count differs from the
    layout's, keeps its fault, and every figure asked of it fails with that fault.
    """

    def __init__(self, path, level, logic_cells, tiles):
        self.path = path
        self.values = {}
        self.fault = None
        try:
            self.read(level)
            found = self.number("logic_cells", int)
            if found != logic_cells:
                raise FiguresError(f"{path} counts {found:,} logic cells and the layout {logic_cells:,}, "
                                   "so the figures are of another build")
            found = self.number("tiles", int)
            if found != tiles:
                raise FiguresError(f"{path} counts {found} tiles and the layout {tiles}")
        except FiguresError as error:
            self.fault = str(error)

    def read(self, level):
        try:
            lines = open(self.path).read().splitlines()
        except OSError as error:
            raise FiguresError(f"cannot read {self.path} ({error.strerror})")
        if not lines:
            raise FiguresError(f"{self.path} is empty")
        if lines[0].split("\t") != ["figure", "value"]:
            raise FiguresError(f"{self.path}:1: not the header of a figures file")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1].strip():
                raise FiguresError(f"{self.path}:{number}: unparsed line")
            if fields[0] in self.values:
                raise FiguresError(f"{self.path}:{number}: {fields[0]} given twice")
            self.values[fields[0]] = fields[1].strip()
        if self.values.get("level") != level:
            raise FiguresError(f"{self.path} holds figures of {self.values.get('level', 'no level')}, not {level}")

    def number(self, key, kind=float):
        if self.fault:
            raise FiguresError(self.fault)
        if key not in self.values:
            raise FiguresError(f"{self.path} gives no {key}")
        try:
            value = kind(self.values[key])
        except ValueError:
            raise FiguresError(f"{self.path}: {key} is not a {'count' if kind is int else 'number'} ({self.values[key]})")
        if not math.isfinite(value) or value < 0:
            raise FiguresError(f"{self.path}: {key} is out of range ({self.values[key]})")
        return value


def unmeasured(name, limit, error):
    return Target(name, "not measured", limit, False, [str(error)], measured=False)


def leakage_target(name, figures, key, corner, limit, what):
    limit_text = f"at most {limit} mW, release 1.3's"
    try:
        value = figures.number(key)
    except FiguresError as error:
        return unmeasured(name, limit_text, error)
    condition = " at 0.63 V and 100 C" if corner == "SS" else ""
    return Target(name, f"{value:.5f} mW, {what}{condition}", limit_text, value <= limit)


def hold_target(level, figures):
    old = HOLD_BUFFERS_1_1[level]
    limit = old // 2
    limit_text = f"at most {limit:,}, half of release 1.1's {old:,}"
    try:
        count = figures.number("cells_hold_buffers", int)
    except FiguresError as error:
        return unmeasured(f"{level} hold buffers", limit_text, error)
    owner = "the tile's" if level == "tile" else "the top's own"
    return Target(f"{level} hold buffers", f"{count:,} among {owner} cells, as the power report counts them",
                  limit_text, count <= limit)


def power_targets(tile_figures, top_figures):
    targets = []
    if tile_figures is not None:
        for corner in ("TT", "SS"):
            targets.append(leakage_target(f"tile leakage at {corner}", tile_figures, f"leakage_{corner.lower()}_mw",
                                          corner, TILE_LEAKAGE_1_3[corner], "the tile's own cells"))
    if top_figures is not None:
        for corner in ("TT", "SS"):
            targets.append(leakage_target(f"block leakage at {corner}", top_figures,
                                          f"leakage_{corner.lower()}_with_tiles_mw", corner, BLOCK_LEAKAGE_1_3[corner],
                                          "the top with its line buffers and tiles"))
    if tile_figures is not None:
        targets.append(hold_target("tile", tile_figures))
    if top_figures is not None:
        targets.append(hold_target("top", top_figures))
    return targets


# tile shape and utilization

def core_box(design, sites):
    """Bounding box of the placement rows."""
    if not design.rows:
        raise LayoutError(f"{design.path}: no rows")
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for row in design.rows:
        if row["site"] not in sites:
            raise LayoutError(f"{design.path}: no LEF view of site {row['site']}")
        width, height = sites[row["site"]]
        step_x, step_y = row["step"]
        extent_x = (row["columns"] - 1) * step_x + width if row["columns"] > 1 else width
        extent_y = (row["lines"] - 1) * step_y + height if row["lines"] > 1 else height
        x0, y0 = min(x0, row["x"]), min(y0, row["y"])
        x1, y1 = max(x1, row["x"] + extent_x), max(y1, row["y"] + extent_y)
    return x0, y0, x1, y1


def aspect(width, height):
    return max(width, height) / min(width, height)


def tile_aspect_target(design, sites):
    units = design.units
    die_width, die_height = design.die.x1 - design.die.x0, design.die.y1 - design.die.y0
    x0, y0, x1, y1 = core_box(design, sites)
    die_ratio = aspect(die_width, die_height)
    core_ratio = aspect(x1 - x0, y1 - y0)
    figure = (f"die {um(die_width, units):.3f} x {um(die_height, units):.3f} um, {die_ratio:.3f}:1; "
              f"core {um(x1 - x0, units):.3f} x {um(y1 - y0, units):.3f} um, {core_ratio:.3f}:1")
    passed = die_ratio <= TILE_ASPECT_MAX and core_ratio <= TILE_ASPECT_MAX
    return Target("tile aspect ratio", figure, f"square to {TILE_ASPECT_MAX}:1, die and core", passed)


def tile_utilization_target(design, macros, sites):
    units = design.units
    x0, y0, x1, y1 = core_box(design, sites)
    core_area = um(x1 - x0, units) * um(y1 - y0, units)
    logic, physical = standard_cells(design, macros)
    if not any(component.source == "TIMING" for component, _ in logic):
        raise LayoutError(f"{design.path}: no cell is marked as added by the layout, so synthesized cells can't be told apart")

    def area(cells):
        return sum(um(macro.size[0], units) * um(macro.size[1], units) for _, macro in cells)

    synthesized = [cell for cell in logic if cell[0].source == "NETLIST"]
    taps = [cell for cell in physical if cell[1].kind.startswith(("CORE WELLTAP", "ENDCAP"))]
    share = 100.0 * area(synthesized) / core_area
    routed = 100.0 * area(logic) / core_area
    with_taps = 100.0 * (area(logic) + area(taps)) / core_area
    figure = (f"{share:.1f}% of the {core_area:,.1f} um2 core in {len(synthesized):,} synthesized cells "
              f"({area(synthesized):,.1f} um2); {routed:.1f}% with the layout's {len(logic) - len(synthesized):,} "
              f"added cells, {with_taps:.1f}% with taps too")
    low, high = TILE_UTILIZATION_PCT - TILE_UTILIZATION_TOLERANCE, TILE_UTILIZATION_PCT + TILE_UTILIZATION_TOLERANCE
    return Target("tile utilization", figure, f"{low:g}% to {high:g}% of the core in synthesized cells",
                  low <= share <= high)


# tile pins

def port_side(design, port):
    sides = set()
    for _, rect in port.shapes:
        sides.update(sides_touched(rect, design.die))
    return sides


def signal_ports(design):
    return [port for port in design.ports.values() if port.use not in ("POWER", "GROUND")]


def read_order(path):
    order = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LayoutError(f"cannot read pin order {path}: {error}")
    for line in lines:
        line = line.strip()
        if line and not line.startswith("#"):
            order.append(line)
    return order


def on_tracks(design, layer, values):
    """Values that lie on no vertical track of the layer."""
    grids = design.tracks.get((layer, "X"))
    if not grids:
        raise LayoutError(f"{design.path}: no tracks on {layer}")
    off = []
    for value in values:
        if not any(start <= value <= start + (count - 1) * step and (value - start) % step == 0
                   for start, count, step in grids):
            off.append(value)
    return off


def tile_side_target(design):
    ports = signal_ports(design)
    if not ports:
        raise LayoutError(f"{design.path}: no signal ports")
    notes = []
    by_layer = {}
    for port in ports:
        sides = port_side(design, port)
        layers = {layer for layer, _ in port.shapes}
        if len(port.shapes) != 1:
            notes.append(f"{port.name} has {len(port.shapes)} pin shapes")
        if sides != {"south"}:
            notes.append(f"{port.name} is on the {' and '.join(sorted(sides)) or 'no'} edge")
        if not layers <= set(TILE_PIN_LAYERS):
            notes.append(f"{port.name} is on {' '.join(sorted(layers))}")
        for layer, rect in port.shapes:
            by_layer.setdefault(layer, []).append((rect.x0 + rect.x1, port.name))

    # Pins use every other track, so same-layer neighbours keep a free track between them.
    for layer, entries in by_layer.items():
        if layer not in TILE_PIN_LAYERS:
            continue
        grids = design.tracks.get((layer, "X"))
        if not grids:
            raise LayoutError(f"{design.path}: no tracks on {layer}")
        step = grids[0][2]
        centres = sorted(entries)
        for twice, name in centres:
            if twice % 2:
                notes.append(f"{name} is not centred on a database unit")
        off = on_tracks(design, layer, [twice // 2 for twice, _ in centres])
        notes.extend(f"a pin on {layer} at x = {um(value, design.units):.3f} um is off its tracks" for value in off[:3])
        for (left, left_name), (right, right_name) in zip(centres, centres[1:]):
            if right - left < 2 * 2 * step:
                notes.append(f"{left_name} and {right_name} on {layer} are closer than two tracks")
    south = sum(1 for port in ports if port_side(design, port) == {"south"})
    figure = f"{south} of {len(ports)} signal ports on the south edge, on {'/'.join(sorted(by_layer))}"
    return Target("tile pin side", figure, "every port on the south edge, on M3 or M5, every other track",
                  not notes, notes)


def tile_order_target(design, order_path):
    order = read_order(order_path)
    ports = signal_ports(design)
    notes = []
    names = {port.name for port in ports}
    if len(order) != len(set(order)):
        notes.append("the pin order lists a port twice")
    missing = sorted(names - set(order))
    extra = sorted(set(order) - names)
    if missing:
        notes.append(f"the pin order leaves out {', '.join(missing[:5])}")
    if extra:
        notes.append(f"the pin order names {', '.join(extra[:5])}, which the layout lacks")

    # The strip bus runs in its bit order along the edge.
    strip = [int(name[len("strip_data["):-1]) for name in order if name.startswith("strip_data[")]
    if strip != sorted(strip):
        notes.append("the pin order does not keep strip_data in bit order")

    placed = sorted((min(rect.x0 + rect.x1 for _, rect in port.shapes), port.name) for port in ports if port.shapes)
    built = [name for _, name in placed]
    for (left, left_name), (right, right_name) in zip(placed, placed[1:]):
        if left == right:
            notes.append(f"{left_name} and {right_name} share a place")
    if built != order and not missing and not extra:
        index = next(index for index, (a, b) in enumerate(zip(built, order)) if a != b)
        notes.append(f"place {index} holds {built[index]} where {order[index]} belongs")
    in_order = sum(1 for a, b in zip(built, order) if a == b)
    figure = f"{in_order} of {len(order)} ports in the order of the pin-order file, west to east"
    return Target("tile pin order", figure, "exactly that order, strip bits ascending", not notes, notes)


# top floorplan

def top_aspect_target(design):
    units = design.units
    width, height = design.die.x1 - design.die.x0, design.die.y1 - design.die.y0
    ratio = width / height
    low, high = TOP_ASPECT
    figure = f"die {um(width, units):.3f} x {um(height, units):.3f} um, {ratio:.3f}:1"
    return Target("top aspect ratio", figure, f"about 2:1, taken as {low} to {high} wide to 1 high",
                  low <= ratio <= high)


def top_macros(design, macros):
    tiles, color, mono = [], [], []
    for component in design.components:
        macro = macros.get(component.master)
        if macro is None:
            raise LayoutError(f"{design.path}: no LEF view of {component.master}")
        if component.master == "nlm_tile":
            box, to_die = placed_box(component, macro)
            tiles.append((component, macro, box, to_die))
        elif component.master == "fakeram_256x64":
            box, to_die = placed_box(component, macro)
            if "color" in component.name:
                color.append((component, macro, box, to_die))
            elif "mono" in component.name:
                mono.append((component, macro, box, to_die))
            else:
                raise LayoutError(f"{design.path}: line buffer {component.name} belongs to no camera")
    if len(tiles) != 8 or len(color) != 12 or len(mono) != 12:
        raise LayoutError(f"{design.path}: {len(tiles)} tiles, {len(color)} color and {len(mono)} mono line buffers, "
                          "not 8, 12 and 12")
    middle = (design.die.y0 + design.die.y1) / 2
    north = sorted((tile for tile in tiles if tile[2].centre[1] > middle), key=lambda tile: tile[2].x0)
    south = sorted((tile for tile in tiles if tile[2].centre[1] <= middle), key=lambda tile: tile[2].x0)
    if len(north) != 4 or len(south) != 4:
        raise LayoutError(f"{design.path}: {len(north)} tiles north and {len(south)} south of the middle, not 4 and 4")
    return north, south, color, mono


def extent(group):
    return (min(item[2].x0 for item in group), min(item[2].y0 for item in group),
            max(item[2].x1 for item in group), max(item[2].y1 for item in group))


def tile_channel_target(design, north, south):
    units = design.units
    widths = []
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            widths.append((right[2].x0 - left[2].x1, left[0].name, right[0].name))
    notes = [f"{a} to {b}: {um(width, units):.3f} um" for width, a, b in widths
             if width > TILE_CHANNEL_MAX_UM * units or width <= 0]
    figure = ", ".join(f"{um(width, units):.3f}" for width, _, _ in widths) + " um between neighbouring tiles"
    return Target("top tile channels", figure, f"at most {TILE_CHANNEL_MAX_UM:g} um", not notes, notes)


def spine_target(design, north, south):
    units = design.units
    height = min(tile[2].y0 for tile in north) - max(tile[2].y1 for tile in south)
    figure = f"{um(height, units):.3f} um between the tile rows"
    return Target("top feeder spine", figure, f"at least {SPINE_MIN_UM:g} um", height >= SPINE_MIN_UM * units)


def columns(group):
    found = {}
    for item in group:
        found.setdefault((item[2].x0, item[2].x1), []).append(item)
    return [found[key] for key in sorted(found)]


def buffer_channel_target(design, north, south, color, mono):
    units = design.units
    tiles_west = min(tile[2].x0 for tile in north + south)
    tiles_east = max(tile[2].x1 for tile in north + south)
    notes = []
    gaps = []
    for name, group in (("color", color), ("mono", mono)):
        stacks = columns(group)
        if len(stacks) != 3:
            notes.append(f"{name} line buffers stand in {len(stacks)} columns, not 3")
            continue
        edges = [(stack[0][2].x0, stack[0][2].x1) for stack in stacks]
        if name == "color":
            edges.append((tiles_west, None))
        else:
            edges.insert(0, (None, tiles_east))
        for (_, left_east), (right_west, _) in zip(edges, edges[1:]):
            gaps.append((name, right_west - left_east))
    for name, gap in gaps:
        if gap < PIN_CHANNEL_MIN_UM * units:
            notes.append(f"a {name} pin channel is {um(gap, units):.3f} um")
    figure = "; ".join(f"{name} " + ", ".join(f"{um(gap, units):.3f}" for other, gap in gaps if other == name)
                       for name in ("color", "mono")) + " um beside the buffer columns, tiles included"
    return Target("top buffer pin channels", figure, f"at least {PIN_CHANNEL_MIN_UM:g} um beside every column",
                  not notes, notes)


def macro_side_target(design, north, south, color, mono):
    notes = []
    wanted = [(north, "south"), (south, "north"), (color, "east"), (mono, "west")]
    for group, side in wanted:
        for component, macro, box, to_die in group:
            sides = set()
            for rects in macro.signal_pins.values():
                for _, rect in rects:
                    sides.update(sides_touched(to_die(rect), box))
            if sides != {side}:
                notes.append(f"{component.name} ({component.orientation}) has its pins on the "
                             f"{' and '.join(sorted(sides)) or 'no'} edge, not the {side}")
    facing = 32 - len(notes)
    figure = f"{facing} of 32 macros with their pins toward the spine and the tiles"
    return Target("top macro pin sides", figure, "tile rows face the spine, line buffers face the tiles", not notes, notes)


def stream(prefix, width, direction):
    if direction == "in":
        return bits(f"{prefix}_tdata", width) + [f"{prefix}_tuser", f"{prefix}_tlast", f"{prefix}_tvalid", f"{prefix}_tready"]
    return [f"{prefix}_tready", f"{prefix}_tvalid", f"{prefix}_tlast", f"{prefix}_tuser"] + bits(f"{prefix}_tdata", width)


# Port orders of the Savanna-NLM integration notes (Pin orders): south edge west to east, west edge north to south
SOUTH_ORDER = stream("color", 40, "in") + stream("disp", 8, "in") + stream("luma", 40, "out") + stream("mono", 40, "in")
REGISTER_ORDER = (["reg_clk", "reg_rst_n", "reg_req", "reg_write"] + bits("reg_addr", 8) + bits("reg_wdata", 32)
                  + ["reg_ack"] + bits("reg_rdata", 32) + ["scan_in[15]", "scan_out[15]"])
CHIP_ORDER = ["clk", "rst_n", "scan_en", "scan_mode"] + [name for chain in range(15)
                                                          for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]


def first_difference(built, wanted):
    for index, (a, b) in enumerate(zip(built, wanted)):
        if a != b:
            return f"place {index} holds {a} where {b} belongs"
    return f"{len(built)} ports where {len(wanted)} belong"


def top_side_target(design):
    ports = signal_ports(design)
    wanted = {name: "south" for name in SOUTH_ORDER}
    wanted.update({name: "west" for name in REGISTER_ORDER + CHIP_ORDER})
    notes = []
    for port in ports:
        sides = port_side(design, port)
        if port.name not in wanted:
            notes.append(f"{port.name} has no side in the specification")
        elif sides != {wanted[port.name]}:
            notes.append(f"{port.name} is on the {' and '.join(sorted(sides)) or 'no'} edge, not the {wanted[port.name]}")
    missing = sorted(set(wanted) - {port.name for port in ports})
    if missing:
        notes.append(f"no port {', '.join(missing[:5])}")
    right = sum(1 for port in ports if port.name in wanted and port_side(design, port) == {wanted[port.name]})
    figure = f"{right} of {len(ports)} signal ports on their edge (streams south; clock, resets, register port and scan west)"
    return Target("top pin sides", figure, "streams on the south edge, the rest on the west edge", not notes, notes)


def top_order_target(design, color, mono, south_tiles):
    units = design.units
    ports = {port.name: port for port in signal_ports(design)}
    notes = []
    south = sorted((min(rect.x0 + rect.x1 for _, rect in port.shapes), name)
                   for name, port in ports.items() if port_side(design, port) == {"south"})
    west = sorted((-max(rect.y0 + rect.y1 for _, rect in port.shapes), name)
                  for name, port in ports.items() if port_side(design, port) == {"west"})
    south_names = [name for _, name in south]
    west_names = [name for _, name in west]
    if south_names != SOUTH_ORDER:
        notes.append(f"south edge: {first_difference(south_names, SOUTH_ORDER)}")
    if west_names != REGISTER_ORDER + CHIP_ORDER:
        notes.append(f"west edge: {first_difference(west_names, REGISTER_ORDER + CHIP_ORDER)}")

    # Color enters under the color buffers, mono under the mono buffers, disparity and luma in the south
    # row's middle channel. The register port sits above the color buffers, the rest below them.
    def span(names, axis):
        values = [rect.centre[axis] for name in names if name in ports for _, rect in ports[name].shapes]
        return min(values), max(values)

    color_box, mono_box = extent(color), extent(mono)
    channel = (south_tiles[1][2].x1, south_tiles[2][2].x0)
    places = [("color", stream("color", 40, "in"), (color_box[0], color_box[2])),
              ("mono", stream("mono", 40, "in"), (mono_box[0], mono_box[2])),
              ("disparity and luma", stream("disp", 8, "in") + stream("luma", 40, "out"), channel)]
    for label, names, (low, high) in places:
        first, last = span(names, 0)
        if first < low or last > high:
            notes.append(f"{label} ports span x = {um(first, units):.3f} to {um(last, units):.3f} um, "
                         f"outside {um(low, units):.3f} to {um(high, units):.3f} um")
    lowest_register, _ = span(REGISTER_ORDER, 1)
    _, highest_chip = span(CHIP_ORDER, 1)
    if lowest_register <= color_box[3]:
        notes.append(f"the register port reaches down to y = {um(lowest_register, units):.3f} um, "
                     f"below the color buffers' top at {um(color_box[3], units):.3f} um")
    if highest_chip >= color_box[1]:
        notes.append(f"clock, reset and scan ports reach up to y = {um(highest_chip, units):.3f} um, "
                     f"above the color buffers' bottom at {um(color_box[1], units):.3f} um")
    figure = (f"south edge {len(south_names)} ports color, disparity, luma, mono; "
              f"west edge {len(west_names)} ports register port above the color buffers, clock, reset and scan below")
    return Target("top pin order", figure, "the order and places of the specification", not notes, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="kit, line-buffer and tile LEFs")
    parser.add_argument("--pin-order", required=True, help="the tile's pin-order file")
    parser.add_argument("--tile-figures", help="the tile's figures from the power report")
    parser.add_argument("--top-figures", help="the top's figures from the power report")
    parser.add_argument("--report", help="also write the lines to this file")
    args = parser.parse_args()

    lines = []
    try:
        tile = read_def(args.tile_def)
        top = read_def(args.top_def)
        if tile.name != "nlm_tile" or top.name != "nlm_top":
            raise LayoutError(f"the layouts are {tile.name} and {top.name}, not nlm_tile and nlm_top")
        if tile.units != top.units:
            raise LayoutError("the two layouts use different database units")
        macros, sites = read_lefs(args.lef, tile.units)
        north, south, color, mono = top_macros(top, macros)
        tile_counts, top_counts = slvt_counts(tile, macros), slvt_counts(top, macros)
        tile_figures = top_figures = None
        if args.tile_figures is not None:
            tile_figures = Figures(args.tile_figures, "nlm_tile", tile_counts[1], 0)
        if args.top_figures is not None:
            top_figures = Figures(args.top_figures, "nlm_top", top_counts[1], len(north + south))
        targets = [
            slvt_target("tile", tile_counts),
            slvt_target("top", top_counts, whole_block(tile_counts, top_counts, len(north + south))),
            *release_slvt_targets(tile_counts, top_counts, len(north + south)),
            size_target("tile", tile_counts, TILE_PLANNED_CELLS, TILE_PLANNED_BAND),
            size_target("top", top_counts, TOP_PLANNED_CELLS, round(TOP_PLANNED_CELLS * TOP_PLANNED_BAND_PCT / 100)),
            tile_utilization_target(tile, macros, sites),
            tile_aspect_target(tile, sites),
            tile_side_target(tile),
            tile_order_target(tile, args.pin_order),
            top_aspect_target(top),
            tile_channel_target(top, north, south),
            spine_target(top, north, south),
            buffer_channel_target(top, north, south, color, mono),
            macro_side_target(top, north, south, color, mono),
            top_side_target(top),
            top_order_target(top, color, mono, south),
            *power_targets(tile_figures, top_figures),
        ]
    except LayoutError as error:
        lines.append(f"targets: FAIL (could not run: {error})")
        emit(lines, args.report)
        return 1
    except Exception:
        # A crash is a failure of the check, with the trace kept above the verdict.
        lines.extend(traceback.format_exc().strip().splitlines())
        lines.append("targets: FAIL (could not run: the check crashed)")
        emit(lines, args.report)
        return 1

    for target in targets:
        result = "pass" if target.passed else "FAIL"
        lines.append(f"{target.name}: {target.figure}; limit {target.limit}: {result}")
        lines.extend(f"    {note}" for note in target.notes[:8])
        if len(target.notes) > 8:
            lines.append(f"    and {len(target.notes) - 8} more")
    lines.append(verdict(targets))
    emit(lines, args.report)
    return 0 if all(target.passed for target in targets) else 1


# signoff/pending waives failed targets by the names that this line gives, so a target that could not be
# measured turns the whole verdict into a could-not-run, which no row waives.
def verdict(targets):
    missing = [target.name for target in targets if not target.measured]
    failed = [target.name for target in targets if target.measured and not target.passed]
    if missing:
        also = f"; {', '.join(failed)} failed" if failed else ""
        return f"targets: FAIL (could not run: {', '.join(missing)} not measured{also})"
    if failed:
        return f"targets: FAIL ({', '.join(failed)})"
    return "targets: pass"


def emit(lines, report):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if report:
        with open(report, "w") as stream:
            stream.write(text)


if __name__ == "__main__":
    sys.exit(main())
