#!/usr/bin/env python3
# Workload switching activity

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WRAPPER = "activity_top"

WRAPPER_SOURCE = """\
// Bench wrapper that writes the tile's activity
module activity_top;
  spt_tile_tb tb ();

  string  path;
  longint from_ps = -1;
  longint to_ps = 0;

  initial begin
    if (!$value$plusargs("saif=%s", path)) path = "activity.saif";
    void'($value$plusargs("from_ps=%d", from_ps));
    void'($value$plusargs("to_ps=%d", to_ps));
    if (from_ps >= 0) begin
      #(from_ps * 1ps);
      $dumpfile(path);
      $dumpvars(0, tb.dut);
      if (to_ps > from_ps) begin
        #((to_ps - from_ps) * 1ps);
        $display("activity: window closed at %0t", $time);
        $finish;
      end
    end
  end
endmodule
"""

MODEL_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "kit_standins.v")

MARK = re.compile(r"^tb: (\d+): workload: (.*)$")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")


class Failed(Exception):
    pass


def progress(message):
    print(message, flush=True)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    with open(log_path) as log:
        text = log.read()
    if result.returncode:
        tail = "".join(text.splitlines(True)[-15:])
        raise Failed(f"{os.path.basename(command[0])} failed (exit {result.returncode}), see {log_path}:\n{tail}")
    return text


def build(design, build_dir, threads):
    sources = os.path.join(build_dir, "src")
    os.makedirs(sources, exist_ok=True)
    wrapper = os.path.join(sources, f"{WRAPPER}.sv")
    models = MODEL_FILE
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER_SOURCE)
    files = [os.path.join(ROOT, path) for path in design["files"] + design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--top-module", WRAPPER,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", str(threads), "--build-jobs", str(threads),
               "--Mdir", os.path.join(build_dir, "obj"), "-o", "activity_sim"]
    run(command + files + [models, wrapper], os.path.join(build_dir, "verilator.log"))
    return os.path.join(build_dir, "obj", "activity_sim")


def check_bench(text, log_path):
    lines = text.splitlines()
    if any("BENCH FAIL" in line for line in lines) or not any(line.strip() == "BENCH PASS" for line in lines):
        raise Failed(f"the workload run did not pass, see {log_path}")
    marks = []
    for line in lines:
        found = MARK.match(line.strip())
        if found:
            marks.append((int(found[1]), found[2]))
    if not marks:
        raise Failed(f"no workload marks in {log_path}")
    return marks


def pick_mark(marks, text, default):
    if text is None:
        return default
    chosen = [time_ps for time_ps, name in marks if text in name]
    if not chosen:
        raise Failed(f"no workload mark contains '{text}'; marks: " + "; ".join(name for _, name in marks))
    return chosen[0]


def parse_saif(path):
    with open(path) as handle:
        tokens = TOKEN.findall(COMMENT.sub(" ", handle.read()))
    root = []
    stack = [root]
    for token in tokens:
        if token == "(":
            node = []
            stack[-1].append(node)
            stack.append(node)
        elif token == ")":
            stack.pop()
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not root or not isinstance(root[0], list) or root[0][0] != "SAIFILE":
        raise Failed(f"{path} is not a SAIF file")
    return root[0]


def find_instance(node, path):
    for name in path:
        children = [child for child in node if isinstance(child, list) and child[:2] == ["INSTANCE", name]]
        if not children:
            raise Failed(f"no instance {'/'.join(path)} in the simulator's SAIF")
        node = children[0]
    return node


def count_nets(node):
    total = 0
    for child in node:
        if isinstance(child, list) and child and child[0] == "NET":
            total += len(child) - 1
        elif isinstance(child, list) and child and child[0] == "INSTANCE":
            total += count_nets(child)
    return total


def escape(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def write_instance(out, node, name, window, depth):
    pad = " " * depth
    out.write(f"{pad}(INSTANCE {escape(name)}\n")
    for child in node:
        if not isinstance(child, list) or not child:
            continue
        if child[0] == "NET":
            out.write(f"{pad} (NET\n")
            for net in child[1:]:
                values = {item[0]: int(item[1]) for item in net[1:] if isinstance(item, list) and len(item) == 2}
                high = values.get("T1", 0)
                if high > window or values.get("TX", 0) or values.get("TZ", 0):
                    raise Failed(f"net {net[0]} holds {values} in a window of {window} ps")
                out.write(f"{pad}  ({escape(net[0])} (T0 {window - high}) (T1 {high}) (TX 0) (TC {values.get('TC', 0)}))\n")
            out.write(f"{pad} )\n")
        elif child[0] == "INSTANCE":
            write_instance(out, child[2:], child[1], window, depth + 1)
    out.write(f"{pad})\n")


def write_saif(raw, path, scope, start_ps, end_ps, test):
    tree = parse_saif(raw)
    header = {item[0]: item[1:] for item in tree[1:] if isinstance(item, list) and item and item[0] != "INSTANCE"}
    if header.get("TIMESCALE") != ["1ps"]:
        raise Failed(f"the simulator's SAIF has timescale {header.get('TIMESCALE')}, expected 1ps")
    duration = int(header["DURATION"][0])
    if end_ps is None:
        end_ps = duration
    elif duration != end_ps:
        raise Failed(f"the simulator's SAIF ends at {duration} ps, the window at {end_ps} ps")

    # Verilator counts toggles and high time from the dump but T0 and the duration from zero,
    # so both are rebuilt for the window
    window = end_ps - start_ps
    tile = find_instance(tree, scope)
    partial = path + ".partial"
    with open(partial, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"spt_tile\")\n")
        out.write(f"(PROGRAM_NAME \"scripts/workload_activity.py, Verilator, +test={test}\")\n")
        out.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {window})\n")
        out.write("(INSTANCE spt_tile_tb\n")
        write_instance(out, tile[2:], "dut", window, 1)
        out.write(")\n)\n")
    os.replace(partial, path)
    return count_nets(tile), end_ps


def main():
    parser = argparse.ArgumentParser(
        description="Simulate the bench's workload run on the RTL and write the tile's switching activity "
                    "as SAIF (scope spt_tile_tb/dut), for scripts/check_hot_spot.py --saif")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/activity"), help="build folder")
    parser.add_argument("--threads", type=int, default=3, help="Verilator build threads (default 3)")
    parser.add_argument("--test", default="workload", help="bench run (default workload)")
    parser.add_argument("--from-mark", help="start at the workload mark containing this text "
                                            "(default the first mark, after reset and set-up)")
    parser.add_argument("--to-mark", help="stop at the workload mark containing this text (default the end of the run)")
    parser.add_argument("--output", help="SAIF file (default BUILD/workload.saif)")
    args = parser.parse_args()
    build_dir = os.path.abspath(args.build)
    output = os.path.abspath(args.output or os.path.join(build_dir, "workload.saif"))
    os.makedirs(build_dir, exist_ok=True)
    started = time.time()

    try:
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = json.load(handle)
        period_ns = design["clocks"][0]["period_ns"]

        # Build the bench with SAIF tracing
        progress(f"Building the bench with Verilator ({args.threads} threads) in {build_dir}")
        binary = build(design, build_dir, args.threads)
        progress(f"  built in {time.time() - started:.0f} s")

        # Run once to check the bench and find the phase marks
        plusargs = [f"+test={args.test}", f"+period_ns={period_ns}"]
        log_path = os.path.join(build_dir, f"{args.test}.log")
        progress(f"Running +test={args.test} at {period_ns} ns")
        marks = check_bench(run([binary] + plusargs, log_path, cwd=ROOT), log_path)
        for time_ps, name in marks:
            progress(f"  {time_ps / 1000:9.1f} ns  {name}")
        progress("  BENCH PASS")

        # Run again and trace the window
        start_ps = pick_mark(marks, args.from_mark, marks[0][0])
        end_ps = pick_mark(marks, args.to_mark, None)
        if end_ps is not None and end_ps <= start_ps:
            raise Failed(f"the window {start_ps}-{end_ps} ps is empty")
        raw = os.path.join(build_dir, "simulator.saif")
        progress(f"Tracing from {start_ps / 1000:.1f} ns to "
                 + (f"{end_ps / 1000:.1f} ns" if end_ps else "the end of the run"))
        window_args = [f"+saif={raw}", f"+from_ps={start_ps}"] + ([f"+to_ps={end_ps}"] if args.to_mark else [])
        text = run([binary] + plusargs + window_args, os.path.join(build_dir, "trace.log"), cwd=ROOT)
        if not args.to_mark:
            check_bench(text, os.path.join(build_dir, "trace.log"))

        # Keep the tile's nets only
        nets, end_ps = write_saif(raw, output, [WRAPPER, "tb", "dut"], start_ps, end_ps, args.test)
        os.remove(raw)
        cycles = (end_ps - start_ps) / (period_ns * 1000)
        progress(f"Wrote {output}: {nets} net bits of spt_tile_tb/dut over {start_ps / 1000:.1f} to "
                 f"{end_ps / 1000:.1f} ns ({cycles:.0f} core cycles)")
    except (Failed, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}", flush=True)
        return 1
    progress(f"PASS: workload activity written in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
