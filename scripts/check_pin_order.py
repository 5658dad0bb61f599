#!/usr/bin/env python3
# Pin order of the tile abstract

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DOC = ROOT / "doc" / "interface.rst"
TABLE_BEGIN = ".. pin table begin"
TABLE_END = ".. pin table end"
EDGES = ("west", "north", "south", "east")


class LefError(Exception):
    pass


def parse_lef(path):
    """Return the macro name, its size and pins in database units, and the units per um."""
    text = Path(path).read_text()
    units = 1000
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ").split()
        keyword = words[0]
        if section == "units":
            if keyword == "DATABASE":
                units = int(words[2])
            elif keyword == "END":
                section = None
            continue
        if keyword == "UNITS":
            section = "units"
        elif keyword == "MACRO":
            if macro is not None:
                raise LefError(f"line {number}: a second macro {words[1]}")
            macro = words[1]
        elif keyword == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif section == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(round(float(value) * units) for value in words[1:5])
                pin["shapes"].append((layer, box))
            elif keyword in ("PORT", "SHAPE"):
                pass
            elif keyword == "END" and len(words) == 1:
                layer = None
            elif keyword == "END" and words[1] == pin["name"]:
                section = None
                pin = None
            else:
                raise LefError(f"line {number}: cannot read '{line}' in pin {pin['name']}")
        elif section == "obs":
            if keyword == "END" and len(words) == 1:
                section = None
    if macro is None or size is None:
        raise LefError("no MACRO with a SIZE")
    return macro, size, units, pins


def edge_of(box, size):
    """Return the one die edge that a shape touches, or None."""
    width, height = size
    x1, y1, x2, y2 = box
    touched = []
    if x1 == 0:
        touched.append("west")
    if x2 == width:
        touched.append("east")
    if y1 == 0:
        touched.append("south")
    if y2 == height:
        touched.append("north")
    return touched[0] if len(touched) == 1 else None


def place_pins(pins, size, problems):
    """Give each signal pin its edge, layer, position along the edge and order."""
    placed = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"{name}: {len(pin['shapes'])} shapes, expected one")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, size)
        if edge is None:
            problems.append(f"{name}: shape {box} is not on exactly one die edge")
            continue
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        placed[name] = {"edge": edge, "layer": layer, "along": along, "box": box}
    for edge in EDGES:
        names = sorted((entry["along"], name) for name, entry in placed.items() if entry["edge"] == edge)
        for order, (_, name) in enumerate(names, 1):
            placed[name]["order"] = order
    return placed


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table_rows(placed, units):
    rows = []
    for edge in EDGES:
        for name in sorted((n for n in placed if placed[n]["edge"] == edge), key=lambda n: placed[n]["order"]):
            entry = placed[name]
            rows.append((name, edge, entry["layer"], entry["order"], f"{entry['along'] / units:.3f}"))
    return rows


def format_table(rows):
    header = ("Port", "Edge", "Layer", "Order", "Position (um)")
    cells = [header] + [(f"``{r[0]}``", r[1], r[2], str(r[3]), r[4]) for r in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)

    def line(row):
        return "  ".join(value.ljust(w) for value, w in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in cells[1:]] + [rule])


def read_table(doc):
    text = doc.read_text()
    if TABLE_BEGIN not in text or TABLE_END not in text:
        raise LefError(f"{doc} has no pin table between '{TABLE_BEGIN}' and '{TABLE_END}'")
    block = text.split(TABLE_BEGIN, 1)[1].split(TABLE_END, 1)[0]
    rows = []
    for line in block.splitlines():
        if not line.strip() or set(line.strip()) <= set("= ") or line.startswith("Port "):
            continue
        match = re.fullmatch(r"``(\S+)``\s+(west|north|south|east)\s+(\S+)\s+(\d+)\s+(-?\d+\.\d{3})\s*", line)
        if not match:
            raise LefError(f"cannot read table line '{line}'")
        name, edge, layer, order, position = match.groups()
        rows.append((name, edge, layer, int(order), position))
    return rows


def write_table(doc, rows):
    text = doc.read_text()
    if TABLE_BEGIN not in text or TABLE_END not in text:
        raise LefError(f"{doc} has no pin table between '{TABLE_BEGIN}' and '{TABLE_END}'")
    before, rest = text.split(TABLE_BEGIN, 1)
    _, after = rest.split(TABLE_END, 1)
    doc.write_text(f"{before}{TABLE_BEGIN}\n\n{format_table(rows)}\n\n{TABLE_END}{after}")


def twin_of(name):
    """bcast_out_data[3] pairs with bcast_in_data[3], scan_in[0] with scan_out[0]."""
    match = re.match(r"^([a-z]+)_(in|out)(_.*|\[.*)?$", name)
    if not match:
        return None
    other = "out" if match.group(2) == "in" else "in"
    return f"{match.group(1)}_{other}{match.group(3) or ''}"


def touches_edge(box, size, edge):
    width, height = size
    return {"west": box[0] == 0, "east": box[2] == width, "south": box[1] == 0, "north": box[3] == height}[edge]


def edge_shapes(pins, size, edge):
    return [(name, layer, box) for name, pin in pins.items() for layer, box in pin["shapes"]
            if touches_edge(box, size, edge)]


def facing(pins, size, edge, other_edge):
    """Pairs of shapes where this tile's edge meets the facing edge of the next tile."""
    width, height = size
    shift_x, shift_y = {"north": (0, height), "east": (width, 0)}[edge]
    touches = []
    for name, layer, box in edge_shapes(pins, size, edge):
        for other_name, other_layer, other_box in edge_shapes(pins, size, other_edge):
            if other_layer != layer:
                continue
            x1, y1, x2, y2 = (other_box[0] + shift_x, other_box[1] + shift_y,
                              other_box[2] + shift_x, other_box[3] + shift_y)
            if edge == "north" and x1 < box[2] and box[0] < x2:
                touches.append((name, other_name, layer))
            if edge == "east" and y1 < box[3] and box[1] < y2:
                touches.append((name, other_name, layer))
    return touches


def check_twins(placed, units, problems):
    """Match each output with its input twin and say how the pair crosses the tile."""
    crossing = {"column": [], "row": [], "same edge": []}
    for name in sorted(placed, key=natural_key):
        twin = twin_of(name)
        if not twin or "_out" not in name:
            continue
        if twin not in placed:
            problems.append(f"{name}: no twin {twin}")
            continue
        out_pin, in_pin = placed[name], placed[twin]
        edges = {out_pin["edge"], in_pin["edge"]}
        if edges == {"north", "south"}:
            crossing["column"].append((name, twin))
        elif edges == {"west", "east"}:
            crossing["row"].append((name, twin))
        elif len(edges) == 1:
            crossing["same edge"].append((name, twin))
        else:
            problems.append(f"{name} on the {out_pin['edge']} edge and {twin} on the {in_pin['edge']} edge cannot meet")
    for name, twin in crossing["column"] + crossing["row"]:
        out_pin, in_pin = placed[name], placed[twin]
        if out_pin["layer"] != in_pin["layer"] or out_pin["along"] != in_pin["along"]:
            problems.append(f"{name} ({out_pin['layer']} at {out_pin['along'] / units:.3f}) does not meet {twin} "
                            f"({in_pin['layer']} at {in_pin['along'] / units:.3f}) in the next tile")
    return crossing


def check_abutment(pins, placed, size, crossing, kind):
    """Every shape that meets the neighbour's must be its twin or the same supply net."""
    edge, other_edge = ("north", "south") if kind == "column" else ("east", "west")
    wanted = {(in_name, out_name) for out_name, in_name in crossing[kind]}
    wanted |= {(out_name, in_name) for out_name, in_name in crossing[kind]}
    met = set()
    shorts = []
    for name, other_name, layer in facing(pins, size, edge, other_edge):
        if name == other_name and pins[name]["use"] in ("POWER", "GROUND"):
            continue
        if (name, other_name) in wanted:
            met.add((name, other_name))
        else:
            shorts.append(f"{name} meets {other_name} of the next tile on {layer}")
    missing = [pair for pair in wanted if pair[0] in placed and placed[pair[0]]["edge"] == edge and pair not in met]
    return shorts, missing


def main():
    parser = argparse.ArgumentParser(description="Hold the abstract LEF's pins to the table in doc/interface.rst.")
    parser.add_argument("lef", help="abstract LEF of spt_tile")
    parser.add_argument("--doc", default=str(DOC), help="document that holds the pin table")
    parser.add_argument("--write-table", action="store_true", help="write the table from the LEF instead of checking")
    args = parser.parse_args()
    doc = Path(args.doc)
    problems = []

    # Read the abstract
    try:
        macro, size, units, pins = parse_lef(args.lef)
    except (OSError, LefError, ValueError, IndexError) as error:
        print(f"pin order: cannot read {args.lef}: {error}")
        print("PIN ORDER FAIL")
        return 1
    supplies = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    placed = place_pins(pins, size, problems)
    print(f"pin order: {macro} is {size[0] / units:.3f} x {size[1] / units:.3f} um with "
          f"{len(placed)} signal pins and supply pins {', '.join(sorted(supplies))}")
    for edge in EDGES:
        on_edge = [name for name in placed if placed[name]["edge"] == edge]
        layers = sorted({placed[name]["layer"] for name in on_edge})
        print(f"pin order: {edge} edge holds {len(on_edge)} pins on {', '.join(layers) or 'no layer'}")

    # Write the table on request
    rows = table_rows(placed, units)
    if args.write_table:
        if problems:
            for problem in problems:
                print(f"pin order: {problem}")
            print("PIN ORDER FAIL: no table written")
            return 1
        try:
            write_table(doc, rows)
        except (OSError, LefError) as error:
            print(f"pin order: {error}")
            print("PIN ORDER FAIL")
            return 1
        print(f"pin order: wrote {len(rows)} rows into {doc}")
        return 0

    # Hold the pins to the table
    try:
        table = read_table(doc)
    except (OSError, LefError) as error:
        print(f"pin order: {error}")
        print("PIN ORDER FAIL")
        return 1
    print(f"pin order: {doc} lists {len(table)} ports")
    listed = {row[0]: row for row in table}
    found = {row[0]: row for row in rows}
    for name in sorted(set(listed) - set(found), key=natural_key):
        problems.append(f"{name}: in the table but not in the LEF")
    for name in sorted(set(found) - set(listed), key=natural_key):
        problems.append(f"{name}: in the LEF but not in the table")
    differ = 0
    for name in sorted(set(found) & set(listed), key=natural_key):
        if found[name] != listed[name]:
            differ += 1
            _, edge, layer, order, position = listed[name]
            _, lef_edge, lef_layer, lef_order, lef_position = found[name]
            problems.append(f"{name}: table has {edge} {layer} #{order} at {position}, "
                            f"LEF has {lef_edge} {lef_layer} #{lef_order} at {lef_position}")
    print(f"pin order: {len(set(found) & set(listed)) - differ} of {len(table)} rows match the LEF")

    # Check abutment in a column
    crossing = check_twins(placed, units, problems)
    column = crossing["column"]
    aligned = [pair for pair in column if placed[pair[0]]["along"] == placed[pair[1]]["along"]
               and placed[pair[0]]["layer"] == placed[pair[1]]["layer"]]
    print(f"column: {len(aligned)} of {len(column)} south outputs lie at the x and layer of their north twins")
    if not any(name.startswith("bcast_out") for name, _ in column):
        problems.append("no bcast_out pin crosses the tile north to south")
    shorts, missing = check_abutment(pins, placed, size, crossing, "column")
    problems.extend(f"column: {short}" for short in shorts)
    problems.extend(f"column: {a} does not meet {b} of the tile above" for a, b in sorted(missing))
    print(f"column: {len(shorts)} other pins meet a pin of the tile above or below")

    # Check abutment in a row, if any port crosses east to west
    row = crossing["row"]
    same = crossing["same edge"]
    if row:
        shorts, missing = check_abutment(pins, placed, size, crossing, "row")
        problems.extend(f"row: {short}" for short in shorts)
        problems.extend(f"row: {a} does not meet {b} of the tile to the east" for a, b in sorted(missing))
        print(f"row: {len(row)} pairs cross east to west, {len(shorts)} other pins meet")
    else:
        groups = sorted({name.split("_")[0] for name, _ in same})
        would_meet = [pair for pair in facing(pins, size, "east", "west")
                      if not (pair[0] == pair[1] and pins[pair[0]]["use"] in ("POWER", "GROUND"))]
        print(f"row: no port crosses east to west, and {len(same)} in and out pairs ({', '.join(groups)}) "
              f"stay on one edge")
        print(f"row: tiles in a row do not abut; if they did, {len(would_meet)} east pins would meet "
              f"west pins of the next tile")

    # Check the NoC order on the west edge
    noc_table = [row[0] for row in sorted((r for r in table if r[0].startswith("noc_")),
                                          key=lambda r: (EDGES.index(r[1]), r[3]))]
    noc_off_west = [name for name in placed if name.startswith("noc_") and placed[name]["edge"] != "west"]
    west = sorted((placed[name]["along"], name) for name in placed if placed[name]["edge"] == "west")
    west_names = [name for _, name in west]
    problems.extend(f"{name}: a NoC pin off the west edge" for name in noc_off_west)
    problems.extend(f"{name}: not a NoC pin, on the west edge" for name in west_names if not name.startswith("noc_"))
    if west_names != noc_table:
        first = next((i for i, pair in enumerate(zip(west_names, noc_table)) if pair[0] != pair[1]),
                     min(len(west_names), len(noc_table)))
        problems.append(f"NoC order on the west edge departs from the table at position {first + 1}")
    print(f"noc: {len(west_names)} pins on the west edge, {len(noc_table)} NoC ports in the table, "
          f"{'same order' if west_names == noc_table else 'order differs'}")

    # Report
    for problem in problems:
        print(f"pin order: {problem}")
    if problems:
        print(f"PIN ORDER FAIL: {len(problems)} problems")
        return 1
    print("PIN ORDER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
