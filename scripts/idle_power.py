#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import SRAM_MODELS, ChainError, build_cells

IDLE_LIMIT_PCT = 15.0
COVERAGE_PCT = 95.0
SCOPE = "power_tb/bench/dut/netlist"
RUN_TIMEOUT = 1800

# name, plusargs and window figures of each run
RUNS = [
    ("idle", "+test=idle", "idle_from_ns", "idle_to_ns"),
    ("workload", "+test=workload", "steady_from_ns", "steady_to_ns"),
]


class PowerError(Exception):
    pass


def digest(paths, extra):
    hasher = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as source:
            hasher.update(source.read())
    hasher.update(extra.encode())
    return hasher.hexdigest()


def build_model(args, bench, work):
    cells = build_cells(args.liberty, os.path.join(work, "cells"))

    # The bench instantiates og2deq, which here is the wrapper around the renamed netlist.
    netlist = os.path.join(work, "og2deq_netlist.v")
    with open(os.path.join(args.final, "og2deq.v")) as source, open(netlist, "w") as copy:
        for line in source:
            copy.write(re.sub(r"^module og2deq \(", "module og2deq_netlist (", line))

    sources = [os.path.join(ROOT, "tests", "power", "power_tb.sv")]
    sources += [os.path.join(ROOT, path) for path in bench["files"]]
    sources += [os.path.join(ROOT, "tests", "power", "og2deq_scan_low.v"),
                os.path.join(ROOT, "tests", "scan", "sg13g2_slgcp_1.v"), cells, netlist]
    sources += [os.path.join(args.sram_models, name) for name in SRAM_MODELS]
    model_dir = os.path.join(work, "model")

    # the trace code is large, and at -O0 it compiles in under a third of the time that -Os takes
    command = [
        "verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--top-module", "power_tb", "-Mdir", model_dir, "-j", str(args.threads), "--threads", "1",
        "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
        "--MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
    ] + sources
    stamp = os.path.join(model_dir, "inputs.sha256")
    inputs = digest(sources, " ".join(command))
    binary = os.path.join(model_dir, "Vpower_tb")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == inputs:
        print("simulation model is up to date")
        return binary
    start = time.time()
    log_path = os.path.join(work, "build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        raise PowerError(f"the simulation model did not build, see {log_path}")
    with open(stamp, "w") as output:
        output.write(inputs)
    print(f"simulation model built in {time.time() - start:.0f} s")
    return binary


def simulate(binary, plusargs, log_path):
    start = time.time()
    try:
        result = subprocess.run([binary] + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise PowerError(f"{' '.join(plusargs)} passed {RUN_TIMEOUT} s")
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    return result, time.time() - start


def simulate_runs(args, bench, period_ns, work):
    binary = build_model(args, bench, work)
    common = [f"+period_ns={period_ns}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]

    # each run whole, for its verdict and its window, then again over the window with activity
    activities = {}
    for name, plusarg, from_figure, to_figure in RUNS:
        result, seconds = simulate(binary, plusarg.split() + common, os.path.join(work, f"{name}.log"))
        lines = result.stdout.splitlines()
        failed = any(line.startswith("BENCH FAIL") for line in lines)
        if result.returncode != 0 or "BENCH PASS" not in lines or failed:
            raise PowerError(f"run {name} did not pass on the netlist, see {work}/{name}.log")
        figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", result.stdout, re.M))
        if from_figure not in figures or to_figure not in figures:
            raise PowerError(f"run {name} printed no {from_figure} and {to_figure}")
        window = (float(figures[from_figure]), float(figures[to_figure]))
        activity = os.path.join(work, f"{name}.saif")
        if os.path.exists(activity):
            os.remove(activity)
        plusargs = plusarg.split() + common + [f"+activity={activity}", f"+from_ns={window[0]:.0f}",
                                               f"+to_ns={window[1]:.0f}"]
        result, dump_seconds = simulate(binary, plusargs, os.path.join(work, f"{name}_activity.log"))
        reached = re.search(r"^ACTIVITY (\S+) (\S+)$", result.stdout, re.M)
        if result.returncode != 0 or not reached or not os.path.exists(activity):
            raise PowerError(f"run {name} wrote no activity over {window[0]:.0f} to {window[1]:.0f} ns")
        window = (float(reached.group(1)), float(reached.group(2)))

        # The SAIF duration counts from time 0 though its toggles start at the window, so it is set
        # to the length of the window.
        with open(activity) as source:
            text = source.read()
        text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {round((window[1] - window[0]) * 1000)})", text,
                              count=1)
        if count != 1 or "(TIMESCALE 1ps)" not in text:
            raise PowerError(f"{activity} has no DURATION in ps")
        with open(activity, "w") as output:
            output.write(text)
        activities[name] = (activity, window)
        print(f"{name}: bench passed on the netlist in {seconds:.0f} s, activity over {window[0]:.0f} to "
              f"{window[1]:.0f} ns in {dump_seconds:.0f} s")
    return activities


def reuse_activities(work):
    activities = {}
    for name, _, _, _ in RUNS:
        activity = os.path.join(work, f"{name}.saif")
        log_path = os.path.join(work, f"{name}_activity.log")
        if not os.path.exists(activity) or not os.path.exists(log_path):
            raise PowerError(f"no activity of {name} in {work}")
        reached = re.search(r"^ACTIVITY (\S+) (\S+)$", open(log_path).read(), re.M)
        if not reached:
            raise PowerError(f"{log_path} gives no window")
        activities[name] = (activity, (float(reached.group(1)), float(reached.group(2))))
        print(f"{name}: activity of an earlier run over {reached.group(1)} to {reached.group(2)} ns")
    return activities


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="folder of the final layout")
    parser.add_argument("--liberty", required=True, help="Liberty whose functions model the cells")
    parser.add_argument("--sram-models", required=True, help="folder of the kit's SRAM Verilog")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", default="typical", choices=["typical", "slow"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, help="clk_rd period, by default the one of design.json")
    parser.add_argument("--reuse-activity", action="store_true", help="measure the activity already in --work")
    args = parser.parse_args()
    start = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    try:
        layout = {name: os.path.join(args.final, name) for name in
                  ("og2deq.v", "og2deq.def", "og2deq_typical.spef", "og2deq_slow.spef")}
        sdc = os.path.join(ROOT, "constraints", "func.sdc")
        for path in list(layout.values()) + [sdc, args.liberty]:
            if not os.path.isfile(path):
                raise PowerError(f"missing input {path}")
        for tool in ("verilator", "yosys", "openroad"):
            if shutil.which(tool) is None:
                raise PowerError(f"{tool} is not on PATH")
        with open(os.path.join(ROOT, "design.json")) as source:
            design = json.load(source)
        bench = design["bench"]
        period_ns = args.period_ns or design["clocks"][0]["period_ns"]
        for _, plusarg, _, _ in RUNS:
            if plusarg not in bench["plusargs"]:
                raise PowerError(f"the bench has no run {plusarg}")

        if args.reuse_activity:
            activities = reuse_activities(work)
        else:
            activities = simulate_runs(args, bench, period_ns, work)

        # power of each run in a separate session
        sessions = {}
        session_threads = max(1, args.threads // len(activities))
        for name, (activity, _) in activities.items():
            env = dict(os.environ, DEF=layout["og2deq.def"], SPEF=layout[f"og2deq_{args.corner}.spef"], SDC=sdc,
                       ACTIVITY=activity, SCOPE=SCOPE, CORNER=args.corner, THREADS=str(session_threads),
                       CLK_RD_PERIOD=str(period_ns))
            log = open(os.path.join(work, f"{name}_power.log"), "w")
            command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "idle_power.tcl")]
            sessions[name] = (subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log)
        powers = {}
        failures = []
        for name, (process, log) in sessions.items():
            process.wait()
            log.close()
            text = open(log.name).read()
            power = re.search(r"^POWER (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)
            annotation = re.search(r"^ANNOTATED (\d+) (-?\d+)$", text, re.M)
            if process.returncode != 0 or not power or not annotation:
                failures.append(f"the power of {name} was not reported, see {log.name}")
                continue
            annotated, unannotated = int(annotation.group(1)), int(annotation.group(2))
            coverage = 100.0 * annotated / (annotated + unannotated) if unannotated >= 0 else 0.0
            powers[name] = [float(value) for value in power.groups()[1:]] + [coverage]
            if coverage < COVERAGE_PCT:
                failures.append(f"the activity of {name} covers {coverage:.1f}% of the pins, "
                                f"below {COVERAGE_PCT:.0f}%")
    except (PowerError, ChainError) as error:
        print(f"POWER FAIL: {error}")
        return 1

    print(f"{'run':10s} {'window ns':>17s} {'pins':>7s} {'total mW':>9s} {'cells mW':>9s} {'seq mW':>8s} "
          f"{'comb mW':>8s} {'clock mW':>9s} {'SRAM mW':>8s}")
    for name, values in powers.items():
        total, cells, sequential, combinational, clock, macro, coverage = values
        window = activities[name][1]
        print(f"{name:10s} {window[0]:8.0f} {window[1]:8.0f} {coverage:6.1f}% {total * 1e3:9.3f} {cells * 1e3:9.3f} "
              f"{sequential * 1e3:8.3f} {combinational * 1e3:8.3f} {clock * 1e3:9.3f} {macro * 1e3:8.3f}")
    if failures:
        for failure in failures:
            print(f"POWER FAIL: {failure}")
        return 1

    idle = powers["idle"][1]
    workload = powers["workload"][1]
    if workload <= 0.0:
        print("POWER FAIL: the workload gives no standard-cell power")
        return 1
    ratio = 100.0 * idle / workload
    print(f"standard-cell power at the {args.corner} corner and {period_ns} ns: idle {idle * 1e3:.3f} mW, "
          f"workload {workload * 1e3:.3f} mW, ratio {ratio:.1f}% (limit {IDLE_LIMIT_PCT:.0f}%), {time.time() - start:.0f} s")
    if ratio > IDLE_LIMIT_PCT:
        print(f"POWER FAIL: idle is {ratio:.1f}% of the workload, above {IDLE_LIMIT_PCT:.0f}%")
        return 1
    print("POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
