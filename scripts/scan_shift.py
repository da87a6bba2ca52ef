#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
HARNESS = os.path.join(ROOT, "tests", "scan")
SRAM_MODELS = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
SIMULATION_TIMEOUT = 900

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxzXZ_]+|\d+|\S")


class ChainError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(path):
    directions = {}
    module = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            directions[module] = {}
        elif words[0] in ("input", "output") and module is not None:
            for name in " ".join(words[1:]).rstrip(";").split(","):
                directions[module][name.split()[-1]] = words[0]
    return directions


def read_netlist(path):
    text = open(path).read()
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            while position < len(tokens) and tokens[position] not in (";", "endmodule"):
                position += 1
            position += 1
            continue
        if token in ("input", "output", "wire", "inout"):
            width = 1
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            if words and words[0] == "[":
                width = int(words[1]) - int(words[3]) + 1
                words = words[5:]
            for name in [w for w in words if w != ","]:
                if token != "wire":
                    ports[clean(name)] = (token, width)
            position = end + 1
            continue
        if token == "assign":
            raise ChainError(f"assign statement in the netlist near token {position}: not handled")
        master = token
        name = clean(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise ChainError(f"cannot parse instance {name} of {master}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ChainError(f"cannot parse the pins of {name}")
            pin = tokens[position + 1]
            position += 3
            depth = 0
            nets = []
            while depth > 0 or tokens[position] != ")":
                if tokens[position] == "{":
                    depth += 1
                elif tokens[position] == "}":
                    depth -= 1
                elif tokens[position] != ",":
                    nets.append(clean(tokens[position]))
                position += 1
            position += 1
            pins[pin] = nets[0] if len(nets) == 1 else (nets or None)
        position += 1
        if tokens[position] == ";":
            position += 1
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            pin_directions = directions.get(master)
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                direction = pin_directions.get(pin) if pin_directions else None
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.clock_roots = {}

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def scan_flops(self):
        return sorted(name for name, (master, _) in self.instances.items() if SCAN_FLOP.match(master))

    # scan pins and ports reached from a net through buffers and inverters
    def reach(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net, parity))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", name, parity))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.pin(name, "X"), parity))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.pin(name, "Y"), parity ^ 1))
        return found

    def clock_root(self, net):
        if net in self.clock_roots:
            return self.clock_roots[net]
        start = net
        path = []
        root = None
        while root is None:
            if net is None:
                root = "(unconnected)"
                break
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            path.append(net)
            if self.ports.get(net, ("", 0))[0] == "input":
                root = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                root = "(undriven)"
                break
            name, _ = driver
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin(name, "A")
            elif CLOCK_GATE.match(master):
                net = self.pin(name, "CLK")
            else:
                root = f"(logic {name})"
        for item in path:
            self.clock_roots[item] = root
        self.clock_roots[start] = root
        return root


def trace_chain(netlist, index, seen):
    in_port = f"scan_in[{index}]"
    out_port = f"scan_out[{index}]"
    net = in_port
    flops = []
    parity = 0
    while True:
        found = netlist.reach(net)
        targets = [item for item in found if item[0] == "flop"]
        ports = [item for item in found if item[0] == "port"]
        where = f"after {flops[-1]}" if flops else f"at {in_port}"
        if [item for item in ports if item[1] != out_port]:
            raise ChainError(f"chain {index} reaches {ports[0][1]} {where}")
        if len(targets) + len(ports) > 1:
            listed = ", ".join(item[1] for item in targets + ports)
            raise ChainError(f"chain {index} forks {where}: {listed}")
        if not targets and not ports:
            raise ChainError(f"chain {index} is cut {where} ({len(flops)} flops): no SI pin and not {out_port}")
        kind, name, step = (targets or ports)[0]
        parity ^= step
        if kind == "port":
            return flops, parity
        if name in seen:
            raise ChainError(f"chain {index} enters {name} a second time (first in chain {seen[name]})")
        seen[name] = index
        flops.append(name)
        net = netlist.pin(name, "Q")
        if net is None:
            raise ChainError(f"chain {index}: Q of {name} is unconnected")


def build_cells(liberty, folder):
    os.makedirs(folder, exist_ok=True)
    cells = os.path.join(folder, "cells_lib.v")
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; write_verilog -noattr {cells}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not os.path.exists(cells):
        raise ChainError(f"cell models from {liberty} failed: {result.stderr.strip()[-400:]}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-models", required=True, help="folder of the kit's SRAM Verilog")
    parser.add_argument("--chain-clocks", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", help="simulator command, with {files} for the file list")
    parser.add_argument("--spares", help="name pattern of spare flops, which stay out of the chains "
                        "if their clock, scan enable, scan input and data are tied")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)

    try:
        for path in [args.netlist, args.liberty] + [os.path.join(args.sram_models, f) for f in SRAM_MODELS]:
            if not os.path.isfile(path):
                raise ChainError(f"missing input {path}")
        for tool in ("yosys",) if args.simulate else ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise ChainError(f"{tool} is not on PATH")
        cells = build_cells(args.liberty, os.path.join(args.work, "cells"))
        directions = read_directions(cells)
        directions["sg13g2_slgcp_1"] = {"GATE": "input", "SCE": "input", "CLK": "input", "GCLK": "output"}
        netlist = Netlist(args.netlist, directions)
        missing = sorted({m for m, _ in netlist.instances.values() if m not in directions and not m.startswith("RM_")})
        if missing:
            raise ChainError(f"cells without a model: {' '.join(missing)}")

        # chains from the netlist
        seen = {}
        chains = []
        for index, clock in enumerate(args.chain_clocks):
            flops, parity = trace_chain(netlist, index, seen)
            roots = sorted({netlist.clock_root(netlist.pin(flop, "CLK")) for flop in flops})
            if roots != [clock]:
                raise ChainError(f"chain {index} should be on {clock}, its flops are clocked by {' '.join(roots)}")
            chains.append((index, clock, flops, parity))
        all_flops = netlist.scan_flops()
        unchained = [flop for flop in all_flops if flop not in seen]

        # spare flops, out of every chain, with their clock and scan pins held by tie cells
        spares = [flop for flop in unchained if args.spares and fnmatch.fnmatchcase(flop, args.spares)]
        for flop in spares:
            for pin in ("CLK", "SCE", "SCD", "D"):
                driver = netlist.drivers.get(netlist.pin(flop, pin))
                if driver is None or not TIE.match(netlist.master(driver[0])):
                    raise ChainError(f"spare flop {flop}: {pin} is not held by a tie cell")
        unchained = [flop for flop in unchained if flop not in spares]
    except ChainError as error:
        print(f"SCAN FAIL: {error}")
        return 1

    with open(os.path.join(args.work, "chains.txt"), "w") as listing:
        for index, clock, flops, parity in chains:
            listing.write(f"chain {index} {clock} {len(flops)} inverted={parity}\n")
            listing.writelines(f"  {flop}\n" for flop in flops)
    print(f"{'chain':>5s}  {'clock':8s} {'flops':>6s}  {'inverted':8s}  first and last flop")
    for index, clock, flops, parity in chains:
        print(f"{index:5d}  {clock:8s} {len(flops):6d}  {'yes' if parity else 'no':8s}  {flops[0]} ... {flops[-1]}")
    chained = sum(len(flops) for _, _, flops, _ in chains)
    print(f"{chained} flops in chains, {len(all_flops)} scan flops in the netlist, "
          f"{len(spares)} of them tied spares out of the chains")
    if unchained:
        print(f"SCAN FAIL: {len(unchained)} scan flops are in no chain, first {unchained[0]}")
        return 1

    # shift simulation, by the given simulator command or else by a model of its own
    sources = [os.path.join(HARNESS, "scan_tb.sv"), os.path.join(HARNESS, "sg13g2_slgcp_1.v"), cells, args.netlist]
    sources += [os.path.join(args.sram_models, f) for f in SRAM_MODELS]
    plusargs = [f"+seed={args.seed}"]
    plusargs.append("+lengths=" + ",".join(str(len(flops)) for _, _, flops, _ in chains))
    plusargs.append("+inverted=" + ",".join(str(parity) for _, _, _, parity in chains))
    if args.simulate:
        file_list = os.path.join(args.work, "scan.f")
        with open(file_list, "w") as listing:
            listing.write("-DFUNCTIONAL\n--timescale 1ns/1ps\n")
            listing.writelines(f"{line}\n" for line in sources + plusargs)
        command = shlex.split(args.simulate.replace("{files}", file_list))
    else:
        model_dir = os.path.join(args.work, "model")
        build = [
            "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
            "--top-module", "scan_tb", "-Mdir", model_dir, "-j", str(args.threads), "--threads", "1",
            "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
        ] + sources
        build_log = os.path.join(args.work, "build.log")
        with open(build_log, "w") as log:
            result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            print(f"SCAN FAIL: the simulation model did not build, see {build_log}")
            return 1
        print(f"model built in {time.time() - start:.0f} s")
        command = [os.path.join(model_dir, "Vscan_tb"), "+verilator+rand+reset+2",
                   f"+verilator+seed+{args.seed}"] + plusargs

    run_log = os.path.join(args.work, "run.log")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SIMULATION_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN FAIL: the simulation did not run to its end: {error}")
        return 1
    with open(run_log, "w") as log:
        log.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    print("\n".join(line for line in lines if line.startswith(("chain", "SCAN"))))

    # every bit of every chain must have been compared
    failed = result.returncode != 0 or "SCAN PASS" not in lines
    failed = failed or any(line.startswith("SCAN FAIL") for line in lines)
    for index, _, flops, _ in chains:
        expected = f"chain {index}: {len(flops)} flops, {len(flops) + 16} bits checked, 0 mismatches"
        if expected not in lines:
            failed = True
    print(f"scan shift: {len(chains)} chains, {chained} flops, {time.time() - start:.0f} s")
    if failed:
        print(f"SCAN FAIL: see {run_log}")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
