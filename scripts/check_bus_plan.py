# Bus plan check

import glob
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

PLAN = os.environ.get("BUS_PLAN", os.path.join(os.path.dirname(os.path.abspath(sys.argv[0])), "bus_plan.json"))
LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
RC_SCRIPT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "setRC.tcl")
MACRO_LIBRARIES = ("fakeram7_256x32.lib", "fakeram_256x128.lib")
FLOP_DATA_PINS = {"D", "ENA"}


class Checker:
    def __init__(self):
        self.failures = 0

    def item(self, bus, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {bus:9s} {name:36s} {detail}", flush=True)
        if not passed:
            self.failures += 1


def stop(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def sta_pattern(pattern):
    return pattern.replace("[", "?").replace("]", "?")


def is_clock_gate(master):
    return master.findMTerm("GCLK") is not None


def is_endpoint_master(master):
    return master.isBlock() or master.isSequential()


def is_data_pin(iterm):
    master = iterm.getInst().getMaster()
    name = iterm.getMTerm().getName()
    if master.isBlock():
        return iterm.getMTerm().getSigType() != "CLOCK" and name != "clk"
    return name in FLOP_DATA_PINS


class Netlist:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.instances = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if is_endpoint_master(master) and not is_clock_gate(master):
                self.instances.append((inst.getName().replace("\\", ""), inst))
        self.ports = {bterm.getName(): bterm for bterm in block.getBTerms()}

    def members(self, stage):
        if "ports" in stage:
            regexes = [pattern_regex(pattern) for pattern in stage["ports"]]
            return {name for name in self.ports if any(regex.match(name) for regex in regexes)}
        regexes = [pattern_regex(pattern) for pattern in stage["cells"]]
        return {name for name, _ in self.instances if any(regex.match(name) for regex in regexes)}

    def instance(self, name):
        return self.block.findInst(name) or self.block.findInst(re.sub(r"([\[\]])", r"\\\1", name))

    def fanout(self, stage, names):
        nets = []
        if "ports" in stage:
            nets = [self.ports[name].getNet() for name in names]
        else:
            for name in names:
                inst = self.instance(name)
                nets += [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        reached = set()
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net.getSigType() in ("POWER", "GROUND") or net.getId() in seen:
                continue
            seen.add(net.getId())
            # Skip the scan outputs, since a chain may end on any flop
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and not bterm.getName().startswith("scan_out"):
                    reached.add(bterm.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if is_endpoint_master(inst.getMaster()):
                    if is_data_pin(iterm):
                        reached.add(inst.getName().replace("\\", ""))
                    continue
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
        return reached


def box_text(box):
    return "({:.1f} {:.1f} {:.1f} {:.1f})".format(*box)


def check_regions(checker, netlist, bus, stage, names):
    if "region" in stage:
        boxes = {name: stage["region"] for name in names}
    elif "regions" in stage:
        index = re.compile(stage["index"])
        boxes = {}
        for name in names:
            found = index.search(name)
            if not found or found[1] not in stage["regions"]:
                checker.item(bus, f"{stage['name']} region", False, f"{name} has no planned region")
                return
            boxes[name] = stage["regions"][found[1]]
    else:
        return
    outside = []
    for name, box in sorted(boxes.items()):
        bbox = netlist.instance(name).getBBox()
        x = (bbox.xMin() + bbox.xMax()) / 2 / netlist.dbu
        y = (bbox.yMin() + bbox.yMax()) / 2 / netlist.dbu
        if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            outside.append((name, x, y, box))
    detail = f"{len(boxes) - len(outside)} of {len(boxes)} inside"
    if "region" in stage:
        detail += " " + box_text(stage["region"])
    else:
        missed = {index.search(name)[1] for name, _, _, _ in outside}
        detail += f", {len(stage['regions']) - len(missed)} of {len(stage['regions'])} groups whole"
    if outside:
        name, x, y, box = outside[0]
        detail += f", first outside {name} at ({x:.1f} {y:.1f}) for {box_text(box)}"
    checker.item(bus, f"{stage['name']} region", not outside, detail)


def check_segment(checker, netlist, bus, stages, members, index, segment):
    source = stages[index]
    target = stages[index + 1]
    label = f"{source['name']} > {target['name']}"
    reached = netlist.fanout(source, members[index])
    hit = reached & members[index + 1]
    cover = len(hit) / len(members[index + 1])
    later = set().union(*members[index + 2:]) & reached
    earlier_or_own = set().union(*members[:index + 1]) & reached
    allowed = [pattern_regex(pattern) for pattern in segment.get("also", [])]
    other = reached - hit - later - earlier_or_own
    stray = {name for name in other if not any(regex.match(name) for regex in allowed)}
    passed = bool(hit) and cover >= segment.get("cover", 0.0) and not later
    detail = f"reaches {len(hit)} of {len(members[index + 1])}"
    if later:
        detail += f", bypass to {sorted(later)[0]}"
    if segment.get("only"):
        passed = passed and not stray
        detail += f", {len(stray)} elsewhere" + (f" ({sorted(stray)[0]})" if stray else "")
    else:
        detail += f", {len(other)} side endpoints"
    checker.item(bus, f"stage {label}", passed, detail)


def sta_objects(stage):
    if "ports" in stage:
        return "[get_ports -quiet {%s}]" % " ".join(stage["ports"])
    return "[get_cells -quiet {%s}]" % " ".join(sta_pattern(pattern) for pattern in stage["cells"])


def check_timing(checker, design, netlist, bus, stages, index, segment):
    label = f"{stages[index]['name']} > {stages[index + 1]['name']}"
    result = design.evalTclString(
        "bus_segment_path %s %s" % (sta_objects(stages[index]), sta_objects(stages[index + 1])))
    if not result:
        checker.item(bus, f"delay {label}", False, "no timed path")
        return
    launch, arrival, slack, start, end = result.split(" ", 4)
    slack = float(slack)

    # Count from the clock edge for a register start and from the input delay for a port.
    # Clocks stay ideal because the SDC propagates them only after the clock tree is built.
    delay = float(arrival) - (float(launch) if start.strip("{}") in netlist.ports else 0.0)
    budget = segment["budget_ps"]
    passed = delay <= budget
    checker.item(bus, f"delay {label}", passed,
                 f"{delay:.0f} ps of {budget} ps, slack {slack:.0f} ps, {start} > {end}")


# Read the plan
if len(sys.argv) not in (3, 4):
    stop("usage: openroad -python -exit scripts/check_bus_plan.py DATABASE SDC [SPEF]")
database, sdc = sys.argv[1], sys.argv[2]
spef = sys.argv[3] if len(sys.argv) == 4 else None
for path in [PLAN, database, sdc] + ([spef] if spef else []):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
try:
    with open(PLAN) as plan_file:
        plan = json.load(plan_file)
    buses = plan["buses"]
except (ValueError, KeyError) as error:
    stop(f"cannot parse {PLAN}: {error}")
print(f"Plan {PLAN}: {len(buses)} buses", flush=True)

# Load libraries and the database
tech = Tech()
libraries = [path for path in sorted(glob.glob(os.path.join(LIBRARY_DIR, "asap7sc7p5t_*_SS_nldm_*.lib*")))
             if re.search(r"_(LVT|SLVT)_SS_nldm_\d+\.lib", path)]
libraries += [os.path.join(LIBRARY_DIR, name) for name in MACRO_LIBRARIES]
for path in libraries:
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    tech.readLiberty(path)
print(f"Read {len(libraries)} SS libraries", flush=True)
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    stop(f"no block in {database}")
netlist = Netlist(block)
print(f"Read {database}: {len(netlist.instances)} registers and macros", flush=True)

# Set up timing at SS
design.evalTclString(f"read_sdc {{{sdc}}}")
if spef:
    design.evalTclString(f"read_spef {{{spef}}}")
    print(f"Parasitics from {spef}", flush=True)
else:
    design.evalTclString(f"source {{{RC_SCRIPT}}}")
    design.evalTclString("estimate_parasitics -placement")
    print("Parasitics estimated from placement", flush=True)
design.evalTclString("""
proc bus_segment_path {from to} {
  if {![llength $from] || ![llength $to]} {
    return ""
  }
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  return [list [get_property $first arrival] [get_property $last arrival] [get_property $end slack] \
    [get_full_name [get_property $first pin]] [get_full_name [get_property $last pin]]]
}
""")
clocks = design.evalTclString("llength [all_clocks]").strip()
if not clocks.isdigit() or int(clocks) == 0:
    stop(f"no clock after reading {sdc}")
print(f"Read {sdc}: {clocks} clocks", flush=True)

# Check every bus
checker = Checker()
for bus in buses:
    name = bus["name"]
    stages = bus["stages"]
    segments = bus["segments"]
    if len(segments) != len(stages) - 1:
        checker.item(name, "plan", False, f"{len(stages)} stages need {len(stages) - 1} segments, not {len(segments)}")
        continue

    # Find the stage members
    members = [netlist.members(stage) for stage in stages]
    empty = [stage["name"] for stage, found in zip(stages, members) if not found]
    if empty:
        checker.item(name, "patterns", False, f"nothing matches {', '.join(empty)}")
        continue

    # Count the stations
    stations = [stage["name"] for stage in stages if stage.get("station")]
    checker.item(name, "stations", len(stations) == bus["stations"],
                 f"{len(stations)} planned ({', '.join(stations) or 'none'}), {bus['stations']} required, "
                 f"{len(stages) - 2} register stages between the endpoints")

    # Check station regions
    for stage, found in zip(stages, members):
        check_regions(checker, netlist, name, stage, found)

    # Check each segment's stages and delay
    for index, segment in enumerate(segments):
        check_segment(checker, netlist, name, stages, members, index, segment)
        check_timing(checker, design, netlist, name, stages, index, segment)

if checker.failures:
    print(f"Bus plan check FAILED: {checker.failures} items", flush=True)
    sys.exit(1)
print("Bus plan check passed", flush=True)
