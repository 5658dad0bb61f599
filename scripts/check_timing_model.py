#!/usr/bin/env python3
# Timing model of the tile views

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = (("ss", "slow"), ("tt", "typical"), ("ff", "fast"))
PERIOD_PS = {"clk_core": 909.0, "clk_ring": 10000.0}
SETUP_UNCERTAINTY_PS = 27.0
HOLD_UNCERTAINTY_PS = 8.0
OUTPUT_LOAD_FF = 5.0
OCV = 0.05
RESET_CLOCKS = {"rst_core_n": "clk_core", "rst_ring_n": "clk_ring"}

# Port groups and their budgets outside the tile, as the functional SDC sets them
BUDGETS = (
    ("NoC", "clk_core", 364.0),
    ("broadcast", "clk_core", 455.0),
    ("ring", "clk_ring", 4500.0),
    ("core scan", "clk_core", 0.4 * 909),
    ("ring scan", "clk_ring", 0.4 * 10000),
)
BUDGET_OF = {group: budget for group, _, budget in BUDGETS}


class CheckError(Exception):
    pass


def group_of(port):
    if port.startswith("noc_"):
        return "NoC"
    if port.startswith("bcast_"):
        return "broadcast"
    if port.startswith("ring_"):
        return "ring"
    if port in ("scan_in[0]", "scan_out[0]"):
        return "ring scan"
    if port == "scan_en" or port.startswith("scan_"):
        return "core scan"
    return None


# Liberty reader

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(tokens, position):
    """Parse the body of a group after its '{'; return (attributes, groups, next position)."""
    attributes = {}
    groups = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, groups, position + 1
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            attributes[name] = unquote(tokens[position + 2])
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = tokens.index(")", position + 2)
            arguments = [unquote(t) for t in tokens[position + 2:end] if t != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                inner_attributes, inner_groups, position = parse_group(tokens, position + 1)
                groups.append({"type": name, "args": arguments, "attributes": inner_attributes,
                               "groups": inner_groups})
            else:
                attributes.setdefault(name, []).append(arguments)
        else:
            raise CheckError(f"cannot read Liberty at '{name} {following}'")
    raise CheckError("Liberty ends inside a group")


def read_liberty(path):
    tokens = tokenize(Path(path).read_text())
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(" or tokens[4] != "{":
        raise CheckError("no library group at the start")
    attributes, groups, _ = parse_group(tokens, 5)
    return {"type": "library", "args": [unquote(tokens[2])], "attributes": attributes, "groups": groups}


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]


def table_value(table, load):
    """Look up a one-dimensional table in load, straight-line beyond its ends."""
    values = numbers(table["attributes"]["values"][0])
    if "index_1" not in table["attributes"]:
        if len(values) != 1:
            raise CheckError("a table without index has more than one value")
        return values[0]
    index = numbers(table["attributes"]["index_1"][0])
    if len(index) != len(values) or len(index) < 2:
        raise CheckError("a table's index and values differ in length")
    upper = next((i for i in range(1, len(index)) if index[i] >= load), len(index) - 1)
    lower = upper - 1
    share = (load - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def model_pins(library, problems):
    """Return each pin's direction, capacitance and arcs as {timing type: {related pin: group}}."""
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != ["spt_tile"]:
        raise CheckError("expected one cell spt_tile")
    pins = {}

    def add(group):
        arcs = {}
        for timing in (g for g in group["groups"] if g["type"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            related = timing["attributes"].get("related_pin", "")
            if kind in arcs and related in arcs[kind]:
                problems.append(f"{group['args'][0]}: two {kind} arcs from {related or 'itself'}")
            arcs.setdefault(kind, {})[related] = {g["type"]: g for g in timing["groups"]}
        pins[group["args"][0]] = {
            "direction": group["attributes"].get("direction"),
            "capacitance": float(group["attributes"].get("capacitance", "nan")),
            "arcs": arcs,
        }

    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            add(group)
        elif group["type"] == "bus":
            for pin in (g for g in group["groups"] if g["type"] == "pin"):
                add(pin)
    return pins


# Expected ports and budgets

def expected_ports(doc):
    """Every port bit with its direction and clock, from the port table of the interface."""
    text = Path(doc).read_text()
    match = re.search(r"\nPorts\n-+\n(.*?)\n\n[A-Z]", text, re.S)
    if not match:
        raise CheckError(f"no Ports section in {doc}")
    ports = {}
    for line in match.group(1).splitlines():
        row = re.match(r"``(\w+)``\s+(in|out)\s+(\d+)\s+(clk_core|clk_ring|both)?", line)
        if not row:
            continue
        name, direction, width, clock = row.group(1), row.group(2), int(row.group(3)), row.group(4)
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            bit_clock = clock or RESET_CLOCKS.get(name)
            if clock == "both":
                bit_clock = "clk_ring" if bit in ("scan_in[0]", "scan_out[0]") else "clk_core"
            ports[bit] = {"direction": direction, "clock": bit_clock}
    if not ports:
        raise CheckError(f"no port rows in the Ports table of {doc}")
    return ports


def check_sdc(sdc):
    """Stop unless the SDC sets the periods, uncertainty, load and budgets that this check assumes."""
    text = Path(sdc).read_text()
    wanted = [
        rf"create_clock -name clk_core -period {PERIOD_PS['clk_core']:g}\b",
        rf"create_clock -name clk_ring -period {PERIOD_PS['clk_ring']:g}\b",
        rf"set_clock_uncertainty -setup {SETUP_UNCERTAINTY_PS:g} ",
        rf"set_clock_uncertainty -hold {HOLD_UNCERTAINTY_PS:g} ",
        rf"set_load {OUTPUT_LOAD_FF:g} \[all_outputs\]",
        r"set_(input|output)_delay \{\*\}\$core_clock -max 364 \$noc_(inputs|outputs)",
        r"set_(input|output)_delay \{\*\}\$core_clock -max 455 \$bcast_(inputs|outputs)",
        r"set_(input|output)_delay \{\*\}\$ring_clock -max 4500 \$ring_(inputs|outputs)",
        r"set_(input|output)_delay \{\*\}\$core_clock -max \[expr \{0\.4 \* 909\}\] \$core_(inputs|outputs)",
        r"set_(input|output)_delay \{\*\}\$ring_clock -max \[expr \{0\.4 \* 10000\}\] \[get_ports \{scan_(in|out)\[0\]\}\]",
    ]
    missing = []
    for pattern in wanted:
        found = {m.group(0) for m in re.finditer(pattern, text)}
        if len(found) < (2 if "delay" in pattern else 1):
            missing.append(pattern)
    for line in re.findall(r"^\s*set_(?:input|output)_delay .*-min (\S+)", text, re.M):
        if line != "0":
            missing.append(f"a -min delay of {line}, where 0 is assumed")
    return missing


# Judgement

def constraint(arcs, kind, clock):
    tables = arcs.get(kind, {}).get(clock)
    if tables is None:
        return None
    values = {}
    for edge in ("rise", "fall"):
        if f"{edge}_constraint" in tables:
            values[edge] = table_value(tables[f"{edge}_constraint"], 0.0)
    return values


def delay(arcs, clock, load):
    tables = arcs.get("rising_edge", {}).get(clock)
    if tables is None:
        return None
    return {edge: table_value(tables[f"cell_{edge}"], load) for edge in ("rise", "fall") if f"cell_{edge}" in tables}


def show(value, width):
    return f"{value:{width}.1f}" if value is not None else " " * width


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_corner(tag, library, clocks, ports, problems):
    """List every port's arcs against its budget; return the pins for the hop check."""
    corner = dict(CORNERS)[tag]
    pins = model_pins(library, problems)
    unit = library["attributes"].get("time_unit")
    if unit != "1ps":
        raise CheckError(f"time unit is {unit}, not 1ps")
    if library["attributes"].get("capacitive_load_unit") != [["1", "fF"]]:
        raise CheckError("capacitive load unit is not 1 fF")
    mean = clocks["mean_arrival_ps"]

    # Check the clock pins
    for clock in PERIOD_PS:
        arcs = pins.get(clock, {}).get("arcs", {})
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if "" not in arcs.get(kind, {}):
                problems.append(f"{tag}: {clock} has no {kind} arc")
        if clock not in mean:
            problems.append(f"{tag}: no mean arrival recorded for {clock}")

    # List every port
    print(f"{tag}: {'port':24} {'clock':8} {'setup':>8} {'hold':>8} {'clk-out':>8} "
          f"{'budget':>7} {'setup margin':>12} {'hold margin':>11}")
    judged = {"setup": [], "hold": []}
    for name in sorted(ports, key=natural_key):
        expected = ports[name]
        if name not in pins:
            problems.append(f"{tag}: {name} is missing from the model")
            continue
        pin = pins[name]
        clock = expected["clock"]
        if name in PERIOD_PS:
            continue
        wanted_direction = "input" if expected["direction"] == "in" else "output"
        if pin["direction"] != wanted_direction:
            problems.append(f"{tag}: {name} is {pin['direction']}, not {wanted_direction}")
            continue
        for kind, related in ((k, r) for k, by_pin in pin["arcs"].items() for r in by_pin):
            if related != clock:
                problems.append(f"{tag}: {name} has a {kind} arc from {related}, not {clock}")
        budget = BUDGET_OF.get(group_of(name))
        period = PERIOD_PS.get(clock)
        setup = hold = out_delay = setup_margin = hold_margin = None

        if name == "scan_en":
            # Held at 0 by case analysis in the functional mode, so it has no arcs.
            pass
        elif name in RESET_CLOCKS:
            setup_values = constraint(pin["arcs"], "setup_rising", clock)
            if not setup_values:
                problems.append(f"{tag}: {name} has no setup arc to {clock}")
            else:
                setup = max(setup_values.values())
        elif wanted_direction == "input":
            setup_values = constraint(pin["arcs"], "setup_rising", clock)
            hold_values = constraint(pin["arcs"], "hold_rising", clock)
            if not setup_values:
                problems.append(f"{tag}: {name} has no setup arc to {clock}")
            if not hold_values:
                problems.append(f"{tag}: {name} has no hold arc to {clock}")
            if setup_values and hold_values:
                setup = max(setup_values.values())
                hold = max(hold_values.values())
                setup_margin = period - SETUP_UNCERTAINTY_PS - budget - (setup + mean[clock])
                hold_margin = mean[clock] - hold - HOLD_UNCERTAINTY_PS
        else:
            delays = delay(pin["arcs"], clock, OUTPUT_LOAD_FF)
            if not delays:
                problems.append(f"{tag}: {name} has no clock-to-output arc from {clock}")
            else:
                out_delay = max(delays.values())
                setup_margin = period - SETUP_UNCERTAINTY_PS - budget - (out_delay - mean[clock])
                hold_margin = min(delays.values()) - mean[clock] - HOLD_UNCERTAINTY_PS

        print(f"{tag}: {name:24} {clock or '':8} {show(setup, 8)} {show(hold, 8)} {show(out_delay, 8)} "
              f"{show(budget, 7)} {show(setup_margin, 12)} {show(hold_margin, 11)}")
        if setup_margin is not None:
            judged["setup"].append((setup_margin, name))
        if hold_margin is not None:
            judged["hold"].append((hold_margin, name))

    # Judge setup at SS and hold at FF
    for kind, judged_corner in (("setup", "slow"), ("hold", "fast")):
        if not judged[kind]:
            problems.append(f"{tag}: no {kind} margin could be computed")
            continue
        worst, port = min(judged[kind])
        failing = [name for margin, name in judged[kind] if margin < 0]
        verdict = "judged" if corner == judged_corner else "listed only"
        print(f"{tag}: worst {kind} margin {worst:.1f} ps at {port}, {len(failing)} ports below zero ({verdict})")
        if corner == judged_corner:
            problems.extend(f"{tag}: {name} misses its {kind} budget" for name in failing)
    return pins


def check_hop(ss_pins, ff_pins, problems):
    """Broadcast from one tile's bcast_out to the bcast_in of the tile below."""
    pairs = [(name, name.replace("bcast_out", "bcast_in")) for name in ss_pins if name.startswith("bcast_out")]
    if len(pairs) != 129:
        problems.append(f"hop: {len(pairs)} bcast_out pins in the SS model, 129 expected")
    period = PERIOD_PS["clk_core"]

    # The model holds no derate, so 5% OCV is allowed on the launch clock and
    # data out of one tile and on the data and capture clock into the next.
    # With the capture latency at the tree's longest and the register's own
    # setup or hold left out, that is 5% of clk-out + setup + 2 * latency, or
    # of clk-out - hold + 2 * latency. Note that the model gives each output's
    # latest clock-to-output at its corner, so the hold figure is a little
    # better than the earliest launch would give.
    for tag, pins, kind in (("ss", ss_pins, "setup"), ("ff", ff_pins, "hold")):
        latency = longest_tree_latency(pins)
        worst = None
        for out_name, in_name in pairs:
            if out_name not in pins or in_name not in pins:
                problems.append(f"hop: {tag} model lacks {out_name} or {in_name}")
                continue
            load = pins[in_name]["capacitance"]
            delays = delay(pins[out_name]["arcs"], "clk_core", load)
            checks = constraint(pins[in_name]["arcs"], f"{kind}_rising", "clk_core")
            if not delays or not checks:
                problems.append(f"hop: {tag} has no arcs for {out_name} to {in_name}")
                continue
            for edge in ("rise", "fall"):
                if edge not in delays or edge not in checks:
                    problems.append(f"hop: {tag} lacks the {edge} arc of {out_name} or {in_name}")
                    continue
                if kind == "setup":
                    slack = period - SETUP_UNCERTAINTY_PS - (delays[edge] + checks[edge])
                    allowance = OCV * (delays[edge] + checks[edge] + 2 * latency)
                else:
                    slack = delays[edge] - checks[edge] - HOLD_UNCERTAINTY_PS
                    allowance = OCV * (delays[edge] - checks[edge] + 2 * latency)
                entry = (slack - allowance, slack, allowance, delays[edge], checks[edge], out_name, edge, load)
                if worst is None or entry < worst:
                    worst = entry
        if worst is None:
            problems.append(f"hop: no {kind} could be computed at {tag}")
            continue
        margin, slack, allowance, out_delay, check, out_name, edge, load = worst
        label = "909 - 27 - (clk-out + setup)" if kind == "setup" else "clk-out - hold - 8"
        print(f"hop: {tag} {kind}, worst {out_name} ({edge}, {load:.2f} fF): clock-to-output {out_delay:.1f}, "
              f"{kind} {check:.1f}, {label} = {slack:.1f} ps, less {allowance:.1f} for 5% OCV = {margin:.1f} ps")
        if margin < 0:
            problems.append(f"hop: the broadcast hop misses {kind} at {tag} by {-margin:.1f} ps")


def longest_tree_latency(pins):
    tables = pins.get("clk_core", {}).get("arcs", {}).get("max_clock_tree_path", {}).get("")
    if not tables or "cell_rise" not in tables:
        raise CheckError("clk_core has no max_clock_tree_path arc")
    return max(table_value(tables[f"cell_{edge}"], 0.0) for edge in ("rise", "fall") if f"cell_{edge}" in tables)


def main():
    parser = argparse.ArgumentParser(description="List the tile model's port arcs against the budgets and check the broadcast hop.")
    parser.add_argument("views", help="folder with spt_tile_{ss,tt,ff}.lib and their _clocks.json records")
    parser.add_argument("--lib", action="append", default=[], metavar="TAG=FILE",
                        help="read this Liberty for one corner (ss, tt or ff) in place of the folder's")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "spt_tile_func.sdc"))
    parser.add_argument("--doc", default=str(ROOT / "doc" / "interface.rst"))
    args = parser.parse_args()
    problems = []
    views = Path(args.views)
    libraries = {tag: views / f"spt_tile_{tag}.lib" for tag, _ in CORNERS}
    for override in args.lib:
        tag, _, path = override.partition("=")
        if tag not in libraries or not path:
            print(f"timing model: --lib {override} is not TAG=FILE with TAG ss, tt or ff")
            print("TIMING MODEL FAIL")
            return 1
        libraries[tag] = Path(path)

    # Read the budgets and the ports
    try:
        missing = check_sdc(args.sdc)
        ports = expected_ports(args.doc)
    except (OSError, CheckError) as error:
        print(f"timing model: {error}")
        print("TIMING MODEL FAIL")
        return 1
    for pattern in missing:
        problems.append(f"the SDC does not set what this check assumes: {pattern}")
    print(f"timing model: {len(ports)} port bits from {args.doc}, budgets checked against {args.sdc}")
    for group, clock, budget in BUDGETS:
        print(f"timing model: {group} budget {budget:g} ps outside, {clock} at {PERIOD_PS[clock]:g} ps")
    print("timing model: port margins are the model's own, which carries no derate; "
          "the hop between two tiles adds 5% OCV")

    # List each corner
    models = {}
    for tag, corner in CORNERS:
        path = libraries[tag]
        record = views / f"spt_tile_{tag}_clocks.json"
        try:
            clocks = json.loads(record.read_text())
            library = read_liberty(path)
            if library["args"] != [f"spt_tile_{tag}"]:
                raise CheckError(f"library is {library['args']}, not spt_tile_{tag}")
            if clocks.get("corner") != corner:
                raise CheckError(f"{record} is for corner {clocks.get('corner')}, not {corner}")
            print(f"{tag}: {path}, mean arrival " +
                  ", ".join(f"{clock} {value:.2f} ps" for clock, value in clocks["mean_arrival_ps"].items()) +
                  f", {clocks.get('parasitics')} parasitics")
            if clocks.get("parasitics") != "extracted":
                print(f"{tag}: note: the model comes from {clocks.get('parasitics')} parasitics and is not for hand-off")
            models[tag] = check_corner(tag, library, clocks, ports, problems)
        except (OSError, ValueError, KeyError, CheckError) as error:
            problems.append(f"{tag}: cannot read {path} or {record}: {error}")

    # Check the broadcast hop between two tiles
    if "ss" in models and "ff" in models:
        try:
            check_hop(models["ss"], models["ff"], problems)
        except CheckError as error:
            problems.append(f"hop: {error}")
    else:
        problems.append("hop: needs both the SS and the FF model")

    # Report
    for problem in problems:
        print(f"timing model: {problem}")
    if problems:
        print(f"TIMING MODEL FAIL: {len(problems)} problems")
        return 1
    print("TIMING MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
