#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
MAX_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
SOC_LAYER = "TopMetal2"
CHANNEL_DENSITY = 60.0
# the kit's NW.b1, since each SRAM's NWell reaches its back edge
BACK_GAP_MIN = 1.80
SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SCAN_CLOCKS = ["clk_rd"] * 8 + ["clk_cfg"]

# row from the south, column, owner scope and store
SRAM_SITES = [
    (1, "west", "g_lane[0]", "u_wb"), (2, "west", "g_lane[0]", "u_fma"),
    (1, "east", "g_lane[0]", "u_fmb"), (2, "east", "g_soft[0]", ""),
    (3, "west", "g_lane[1]", "u_wb"), (4, "west", "g_lane[1]", "u_fma"),
    (3, "east", "g_lane[1]", "u_fmb"), (4, "east", "g_soft[1]", ""),
    (5, "west", "g_lane[2]", "u_wb"), (6, "west", "g_lane[2]", "u_fma"),
    (5, "east", "g_lane[2]", "u_fmb"), (6, "east", "u_out", "u_rob"),
]

PIN_SIDES = [
    ("west", re.compile(r"^(clk_rd|rst_rd_n|smp_.*)$")),
    ("east", re.compile(r"^dec_.*$")),
    ("south", re.compile(r"^(clk_cfg|rst_cfg_n|cfg_.*|scan_.*)$")),
]

GROUPS = ["settings", "outline", "macros", "pins", "layers", "scan", "density"]

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


class Report:
    def __init__(self):
        self.misses = []

    def measure(self, name, value, passed, target):
        state = "ok" if passed else "MISS"
        print(f"{state:4s}  {name:38s} {value:>24s}   target {target}")
        if not passed:
            self.misses.append(f"{name}: {value}, target {target}")

    def miss(self, message):
        print(f"MISS  {message}")
        self.misses.append(message)


def clean(name):
    return name.replace("\\", "")


def read_settings(path):
    script = (
        "source [lindex $argv 0]\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || [string match tcl* $name] || $name in {argv argv0 argc auto_path errorCode errorInfo}} continue\n"
        "  puts \"$name=[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"settings {path} could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings


def tcl_list(text):
    return re.findall(r"\S+", text.replace("{", " ").replace("}", " "))


def read_lef(paths):
    macros = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    current = {"size": None, "pins": {}, "class": None}
                    macros[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and current["class"] is None and pin is None:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {"path": path, "rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {},
              "special_layers": set(), "route_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise RuntimeError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale))
        design["site"] = site

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else None

    components = section("COMPONENTS")
    if components is None:
        raise RuntimeError(f"{path} has no COMPONENTS")
    for words in statements(components):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "placed": None, "orient": None, "status": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["placed"] = (int(words[i + 2]) / scale, int(words[i + 3]) / scale)
                entry["orient"] = words[i + 5]
        design["components"][clean(words[1])] = entry

    pins = section("PINS")
    for words in statements(pins or ""):
        if words[0] != "-":
            continue
        entry = {"direction": None, "layers": set(), "placed": None, "use": None}
        for i, word in enumerate(words):
            if word == "DIRECTION":
                entry["direction"] = words[i + 1]
            elif word == "USE":
                entry["use"] = words[i + 1]
            elif word == "LAYER":
                entry["layers"].add(words[i + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["placed"] = (int(words[i + 2]) / scale, int(words[i + 3]) / scale)
        design["pins"].setdefault(clean(words[1]), entry)
        design["pins"][clean(words[1])]["layers"] |= entry["layers"]

    blockages = section("BLOCKAGES")
    for words in statements(blockages or ""):
        if words[:2] == ["-", "PLACEMENT"] and "RECT" in words and "+" not in words[2:words.index("RECT")]:
            i = words.index("RECT")
            box = [int(words[i + k]) / scale for k in (2, 3, 6, 7)]
            design["blockages"].append(tuple(box))

    nets = section("NETS")
    if nets is None:
        raise RuntimeError(f"{path} has no NETS")
    for words in statements(nets):
        if words[0] != "-":
            continue
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((clean(words[i + 1]), words[i + 2]))
            i += 4
        design["nets"][clean(words[1])] = connections
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words):
                design["route_layers"].add(words[j + 1])

    special = section("SPECIALNETS")
    for words in statements(special or ""):
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words):
                design["special_layers"].add(words[j + 1])
    return design


def core_box(design):
    if not design["rows"]:
        raise RuntimeError(f"{design['path']} has no rows")
    lx = min(row[0] for row in design["rows"])
    ly = min(row[1] for row in design["rows"])
    ux = max(row[0] + row[2] * row[4] for row in design["rows"])
    uy = max(row[1] + row_height(design) for row in design["rows"])
    return lx, ly, ux, uy


def row_height(design):
    return design["row_height"]


def box_of(design, name, lef):
    entry = design["components"][name]
    width, height = lef[entry["master"]]["size"]
    x, y = entry["placed"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def intersect(a, b):
    return max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])


def row_boxes(design):
    height = row_height(design)
    return [(x, y, x + count * step, y + height) for x, y, count, _, step, _ in design["rows"]]


def srams(design):
    return sorted(name for name, entry in design["components"].items() if entry["master"] == SRAM_MASTER)


def sram_rows(design, lef, report):
    names = srams(design)
    if len(names) != 12:
        report.miss(f"{len(names)} instances of {SRAM_MASTER}, expected 12")
        return None
    if any(design["components"][name]["placed"] is None for name in names):
        report.miss("an SRAM is not placed")
        return None
    bottoms = sorted({round(box_of(design, name, lef)[1], 3) for name in names})
    lefts = sorted({round(box_of(design, name, lef)[0], 3) for name in names})
    if len(bottoms) != 6 or len(lefts) != 2:
        report.miss(f"SRAMs stand in {len(bottoms)} rows and {len(lefts)} columns, expected 6 and 2")
        return None
    layout = {}
    for name in names:
        box = box_of(design, name, lef)
        row = bottoms.index(round(box[1], 3)) + 1
        column = "west" if round(box[0], 3) == lefts[0] else "east"
        layout[name] = (row, column, box)
    return layout


def check_settings(settings, report):
    report.measure("settings utilization", settings.get("utilization", "none"),
                   settings.get("utilization") is not None and abs(float(settings["utilization"]) * 100 - UTILIZATION) < 1e-6,
                   f"{UTILIZATION / 100:.2f}")
    report.measure("settings aspect ratio", settings.get("aspect_ratio", "none"),
                   settings.get("aspect_ratio") is not None and abs(float(settings["aspect_ratio"]) - ASPECT) < 1e-6,
                   f"{ASPECT}")
    report.measure("settings max signal layer", settings.get("max_signal_layer", "none"),
                   settings.get("max_signal_layer") == MAX_SIGNAL_LAYER, MAX_SIGNAL_LAYER)
    top = settings.get("signal_layers", "").split("-")[-1]
    report.measure("settings signal layers", settings.get("signal_layers", "none"), top == MAX_SIGNAL_LAYER,
                   f"up to {MAX_SIGNAL_LAYER}")
    clocks = tcl_list(settings.get("scan_chain_clocks", ""))
    chain_counts = " ".join(f"{clock}x{clocks.count(clock)}" for clock in sorted(set(clocks)))
    report.measure("settings scan chain clocks", chain_counts, clocks == SCAN_CLOCKS, "8 on clk_rd then 1 on clk_cfg")
    for name in ("halo_pin_edge", "halo_side"):
        value = float(settings.get(name, 0))
        report.measure(f"settings {name}", f"{value:g} um", value > 0, "present")


def check_outline(floorplan, placed, lef, report):
    if floorplan is None:
        report.miss("outline: no floorplan DEF given, utilization at the floorplan cannot be measured")
    else:
        core = core_box(floorplan)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells = macros = 0.0
        for name, entry in floorplan["components"].items():
            master = lef.get(entry["master"])
            if master is None or master["size"] is None:
                report.miss(f"outline: {name} is a {entry['master']}, which no LEF describes")
                return
            area = master["size"][0] * master["size"][1]
            if master["class"] == "BLOCK":
                macros += area
            else:
                cells += area
        utilization = 100.0 * (cells + macros) / core_area
        report.measure("utilization at the floorplan", f"{utilization:.2f} %",
                       abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"{UTILIZATION} +- {UTILIZATION_TOLERANCE} points")
        print(f"      cells {cells:.0f} um2, SRAMs {macros:.0f} um2, core {core_area:.0f} um2")
    design = placed or floorplan
    core = core_box(design)
    die = design["die"]
    for name, box in (("core", core), ("die", die)):
        width, height = box[2] - box[0], box[3] - box[1]
        aspect = width / height
        report.measure(f"{name} aspect ratio", f"{aspect:.4f} ({width:.2f} x {height:.2f})",
                       abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"{ASPECT} +- {ASPECT_TOLERANCE:.0%}")


def check_macros(design, lef, settings, report):
    layout = sram_rows(design, lef, report)
    if layout is None:
        return None
    core = core_box(design)
    wrong = []
    for name, (row, column, _) in sorted(layout.items()):
        expected = "FS" if row % 2 else "N"
        if design["components"][name]["orient"] != expected:
            wrong.append(f"{name} in row {row} is {design['components'][name]['orient']}")
    report.measure("SRAM orientation by row", f"{12 - len(wrong)} of 12 right", not wrong,
                   "odd rows MX (FS), even rows R0 (N)")
    for item in wrong:
        print(f"      {item}")

    misplaced = []
    for row, column, scope, store in SRAM_SITES:
        found = [name for name, site in layout.items() if site[:2] == (row, column)]
        if len(found) != 1 or not found[0].startswith(scope + ".") or (store and f".{store}." not in found[0] + "."):
            misplaced.append(f"row {row} {column} holds {found}, expected {scope} {store}".strip())
    report.measure("SRAM assignment to rows and columns", f"{12 - len(misplaced)} of 12 right", not misplaced,
                   "channel assignment of the plan")
    for item in misplaced:
        print(f"      {item}")

    boxes = {row: box for _, (row, column, box) in layout.items()}
    flush = abs(boxes[1][1] - core[1]) < 0.01 and abs(boxes[6][3] - core[3]) < 0.01
    report.measure("rows 1 and 6 on the core edges", f"{abs(boxes[1][1] - core[1]):.3f} / {abs(core[3] - boxes[6][3]):.3f} um",
                   flush, "0")
    gap = float(settings.get("sram_back_gap", 0))
    gaps = (boxes[3][1] - boxes[2][3], boxes[5][1] - boxes[4][3])
    apart = gap >= BACK_GAP_MIN and all(abs(value - gap) < 0.001 for value in gaps)
    report.measure("rows 2-3 and 4-5 back edges apart", f"{gaps[0]:.3f} / {gaps[1]:.3f} um", apart,
                   f"sram_back_gap {gap:g} um, at least {BACK_GAP_MIN:.2f} um (NW.b1)")

    west = sorted({box[0] for _, (_, column, box) in layout.items() if column == "west"})
    east = sorted({box[0] for _, (_, column, box) in layout.items() if column == "east"})
    width = lef[SRAM_MASTER]["size"][0]
    channels = [boxes[2][1] - boxes[1][3], boxes[4][1] - boxes[3][3], boxes[6][1] - boxes[5][3]]
    print(f"      west {west[0] - core[0]:.2f}, spine {east[0] - west[0] - width:.2f}, "
          f"east {core[2] - east[0] - width:.2f}, channels {', '.join(f'{channel:.2f}' for channel in channels)} um")

    side = float(settings.get("halo_side", 0))
    pin_edge = float(settings.get("halo_pin_edge", 0))
    rows = row_boxes(design)
    missing = []
    crowded = []
    for name, (row, column, box) in sorted(layout.items()):
        keep_out = (box[0] - side, box[1] - side, box[2] + side, box[3] + side)
        if any(overlap(keep_out, row_box) > 0 for row_box in rows):
            crowded.append(name)
        if design["components"][name]["orient"] == "FS":
            strip = (box[0] - side, box[3], box[2] + side, box[3] + pin_edge)
        else:
            strip = (box[0] - side, box[1] - pin_edge, box[2] + side, box[1])
        covered = sum(overlap(strip, blockage) for blockage in design["blockages"])
        if covered < 0.999 * (strip[2] - strip[0]) * (strip[3] - strip[1]):
            missing.append(name)
    report.measure("rows cut around each SRAM", f"{12 - len(crowded)} of 12", not crowded, f"{side:g} um clear")
    report.measure("pin-edge placement blockages", f"{12 - len(missing)} of 12", not missing, f"{pin_edge:g} um deep")

    intruders = 0
    keep_outs = [(sram[0] - side, sram[1] - side, sram[2] + side, sram[3] + side) for _, (_, _, sram) in layout.items()]
    keep_outs += design["blockages"]
    for name, entry in design["components"].items():
        master = lef.get(entry["master"])
        if entry["placed"] is None or master is None or master["class"] == "BLOCK":
            continue
        cell = box_of(design, name, lef)
        if any(overlap(cell, keep_out) > 0 for keep_out in keep_outs):
            intruders += 1
    report.measure("cells inside the keep-outs", str(intruders), intruders == 0, "0")
    return layout


def check_pins(design, layout, lef, report):
    die = design["die"]
    core = core_box(design)
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["placed"] is None:
            report.miss(f"pin {name} is not placed")
            continue
        x, y = pin["placed"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = min(distance, key=distance.get)
    wrong = []
    for name, side in sorted(sides.items()):
        rules = [s for s, pattern in PIN_SIDES if pattern.match(name)]
        if rules != [side]:
            wrong.append(f"{name} on the {side} edge, rule {rules or 'none'}")
    report.measure("pin sides", f"{len(sides) - len(wrong)} of {len(sides)} right", not wrong and sides,
                   "samples west, decisions east, register port and test south")
    for item in wrong[:20]:
        print(f"      {item}")
    if layout is None or not sides:
        return
    boxes = {row: box for _, (row, _, box) in layout.items()}
    middle = (core[1] + core[3]) / 2
    samples = [design["pins"][name]["placed"][1] for name in sides if PIN_SIDES[0][1].match(name)]
    clock = design["pins"].get("clk_rd", {}).get("placed")
    near = clock is not None and abs(clock[1] - middle) < 0.05 * (core[3] - core[1]) \
        and all(abs(y - clock[1]) < 60 for y in samples)
    report.measure("samples at mid-height beside clk_rd",
                   f"clk_rd {clock[1] - middle:+.1f} um from middle" if clock else "no clk_rd", near,
                   "within 5% of the height, samples within 60 um")
    decisions = [design["pins"][name]["placed"][1] for name in sides if PIN_SIDES[1][1].match(name)]
    inside = all(boxes[5][3] <= y <= boxes[6][1] for y in decisions)
    report.measure("decisions at channel 3", f"{min(decisions):.1f} to {max(decisions):.1f} um", inside,
                   f"{boxes[5][3]:.1f} to {boxes[6][1]:.1f} um")
    west = min(box[0] for _, (_, column, box) in layout.items() if column == "west")
    spine = (max(box[2] for _, (_, column, box) in layout.items() if column == "west"),
             min(box[0] for _, (_, column, box) in layout.items() if column == "east"))
    register = [design["pins"][name]["placed"][0] for name in sides if re.match(r"^(clk_cfg|rst_cfg_n|cfg_.*)$", name)]
    test = [design["pins"][name]["placed"][0] for name in sides if name.startswith("scan_")]
    report.measure("register port under the west region", f"{min(register):.1f} to {max(register):.1f} um",
                   max(register) <= west, f"below {west:.1f} um")
    report.measure("test pins under the spine", f"{min(test):.1f} to {max(test):.1f} um",
                   spine[0] <= min(test) and max(test) <= spine[1], f"{spine[0]:.1f} to {spine[1]:.1f} um")


def check_layers(design, report):
    used = design["route_layers"] | design["special_layers"]
    for pin in design["pins"].values():
        used |= pin["layers"]
    report.measure(f"shapes on {SOC_LAYER}", "yes" if SOC_LAYER in used else "none", SOC_LAYER not in used, "none")
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    signal = set(design["route_layers"])
    for pin in design["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            signal |= pin["layers"]
    high = [layer for layer in signal if layer in order and order.index(layer) > order.index(MAX_SIGNAL_LAYER)]
    report.measure("signal layers", ", ".join(sorted(signal)) or "none", not high, f"up to {MAX_SIGNAL_LAYER}")
    supply = set()
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            supply |= pin["layers"]
    report.measure("supply pin layers", ", ".join(sorted(supply)) or "none", supply == {SUPPLY_PIN_LAYER},
                   SUPPLY_PIN_LAYER)


def check_scan(design, lef, settings, report):
    scan_masters = set(tcl_list(settings.get("scan_cells", ""))[1::2])
    if not scan_masters:
        report.miss("scan: settings list no scan cells")
        return
    components = design["components"]
    flops = {name for name, entry in components.items() if entry["master"] in scan_masters}
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                (drivers if direction == "INPUT" else loads).setdefault(net, []).append((inst, pin))
                continue
            master = lef.get(components.get(inst, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin)
            if direction is None:
                raise RuntimeError(f"scan: pin {pin} of {inst} has no direction in the LEF")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def stage(inst):
        master = components[inst]["master"]
        if master.startswith("sg13g2_buf_"):
            return "X", 0
        if master.startswith("sg13g2_inv_"):
            return "Y", 1
        return None, 0

    def clock_root(flop):
        inst, pin = flop, "CLK"
        for _ in range(100):
            net = net_of.get((inst, pin))
            if net is None or not drivers.get(net):
                raise RuntimeError(f"scan: clock of {flop} has no driver")
            source, output = drivers[net][0]
            if source == "PIN":
                return output
            master = components[source]["master"]
            if master.startswith("sg13g2_buf_"):
                inst, pin = source, "A"
            elif re.match(r"sg13g2_s?lgcp_", master):
                inst, pin = source, "CLK"
            else:
                raise RuntimeError(f"scan: clock of {flop} passes through {source} ({master})")
        raise RuntimeError(f"scan: clock of {flop} runs in a loop")

    roots = {flop: clock_root(flop) for flop in flops}

    # the D cone back to flops, SRAMs and ports, where a flop of the other
    # clock or a constant alone makes a first synchronizer stage
    def first_stage(flop):
        nets = [net_of.get((flop, "D"))]
        seen = set()
        constant = timed = False
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for source, output in drivers.get(net, []):
                if source == "PIN":
                    timed = True
                    continue
                if source in roots:
                    if roots[source] != roots[flop]:
                        return True
                    timed = True
                    continue
                master = components[source]["master"]
                if lef.get(master, {}).get("class") == "BLOCK":
                    timed = True
                    continue
                if master.startswith("sg13g2_tie"):
                    constant = True
                for pin, direction in lef[master]["pins"].items():
                    if direction == "INPUT" and (source, pin) in net_of:
                        nets.append(net_of[(source, pin)])
        return constant and not timed

    # follows buffers and inverters, which repair puts on the Q nets
    def next_links(net, seen, parity=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin, parity))
            elif pin == "SCD" and inst in flops:
                found.append((inst, pin, parity))
            elif pin == "A" and stage(inst)[0] is not None and inst not in seen:
                seen.add(inst)
                output, inverts = stage(inst)
                out = net_of.get((inst, output))
                if out is not None:
                    found.extend(next_links(out, seen, parity ^ inverts))
        return found

    chained = {}
    lengths = []
    for index, clock in enumerate(SCAN_CLOCKS):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        net = net_of.get(("PIN", start))
        chain = []
        inversions = 0
        problem = None
        while problem is None:
            links = [link for link in next_links(net, set()) if link[0] != "PIN" or link[1].startswith("scan_out")]
            if not links:
                problem = f"breaks after {chain[-1] if chain else start}"
            elif len(links) > 1:
                problem = f"forks after {chain[-1] if chain else start} into {links[:3]}"
            elif links[0][0] == "PIN":
                inversions += links[0][2]
                if links[0][1] != end:
                    problem = f"ends on {links[0][1]}"
                break
            else:
                flop = links[0][0]
                inversions += links[0][2]
                if flop in chained:
                    problem = f"meets {flop} of chain {chained[flop]} again"
                    break
                chained[flop] = index
                chain.append(flop)
                net = net_of.get((flop, "Q"))
                if net is None:
                    problem = f"breaks at {flop}, whose Q is open"
        if problem:
            report.miss(f"scan chain {index} {problem}")
            lengths.append(len(chain))
            continue
        clocks = sorted({roots[f] for f in chain})
        lengths.append(len(chain))
        report.measure(f"scan chain {index}", f"{len(chain)} flops on {' '.join(clocks) or 'none'}",
                       clocks == [clock] and len(chain) > 0, f"{clock} flops only")
        if inversions:
            print(f"      chain {index} inverts {inversions} times between flops")
        if chain and first_stage(chain[-1]):
            report.miss(f"scan chain {index} ends on the first synchronizer stage {chain[-1]}")
    rd = [lengths[i] for i, clock in enumerate(SCAN_CLOCKS) if clock == "clk_rd" and i < len(lengths)]
    if rd:
        report.measure("clk_rd chain balance", f"{min(rd)} to {max(rd)} flops", max(rd) - min(rd) <= 1,
                       "within 1 flop")
    loose = sorted(flops - set(chained))
    report.measure("scan flops outside the chains", str(len(loose)), not loose, "0")
    for flop in loose[:5]:
        print(f"      {flop}")
    firsts = sum(1 for flop in flops if first_stage(flop))
    print(f"      {len(flops)} scan flops, {firsts} first synchronizer stages")


def check_density(design, layout, lef, report):
    if layout is None:
        report.miss("density: the SRAM rows are not known")
        return
    core = core_box(design)
    boxes = {row: box for _, (row, _, box) in layout.items()}
    columns_lx = min(box[0] for _, (_, _, box) in layout.items())
    columns_ux = max(box[2] for _, (_, _, box) in layout.items())
    regions = [("west region", (core[0], core[1], columns_lx, core[3]), None),
               ("east region", (columns_ux, core[1], core[2], core[3]), None)]
    for channel in (1, 2, 3):
        regions.append((f"channel {channel}", (columns_lx, boxes[2 * channel - 1][3], columns_ux, boxes[2 * channel][1]),
                        CHANNEL_DENSITY))
    cells = []
    for name, entry in design["components"].items():
        master = lef.get(entry["master"])
        if entry["placed"] is None:
            report.miss(f"density: {name} is not placed")
            return
        if master["class"] in ("BLOCK",) or entry["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cells.append(box_of(design, name, lef))
    rows = row_boxes(design)
    for name, region, limit in regions:
        free = 0.0
        for row in rows:
            piece = intersect(row, region)
            if piece[2] <= piece[0] or piece[3] <= piece[1]:
                continue
            free += overlap(piece, piece)
            free -= sum(overlap(piece, blockage) for blockage in design["blockages"])
        used = sum(overlap(cell, region) for cell in cells)
        density = 100.0 * used / free if free > 0 else math.inf
        if limit is None:
            print(f"      {name}: {used:.0f} of {free:.0f} um2, {density:.1f} %")
        else:
            report.measure(f"{name} cell density", f"{density:.1f} %", density <= limit, f"{limit:.0f} % at most")


def run(args):
    report = Report()
    settings = read_settings(args.settings)
    lef = read_lef([settings["tech_lef"], settings["cell_lef"], settings["sram_lef"]])
    if SRAM_MASTER not in lef:
        raise RuntimeError(f"no LEF describes {SRAM_MASTER}")
    groups = args.only.split(",") if args.only else GROUPS
    for group in groups:
        if group not in GROUPS:
            raise RuntimeError(f"unknown group {group}")
    floorplan = read_def(args.floorplan) if args.floorplan else None
    placed = read_def(args.placed) if args.placed else None
    design = placed or floorplan
    if design is None:
        raise RuntimeError("no DEF given")
    for d in (floorplan, placed):
        if d is not None:
            site = lef.get(d.get("site"))
            if site is None or site["size"] is None:
                raise RuntimeError(f"{d['path']}: the site of its rows is not in the LEF")
            d["row_height"] = site["size"][1]
    print(f"floorplan check of {design['path']}")
    layout = None
    if "settings" in groups:
        check_settings(settings, report)
    if "outline" in groups:
        check_outline(floorplan, placed, lef, report)
    if {"macros", "pins", "density"} & set(groups):
        layout = check_macros(design, lef, settings, report) if "macros" in groups else sram_rows(design, lef, report)
    if "pins" in groups:
        check_pins(design, layout, lef, report)
    if "layers" in groups:
        check_layers(design, report)
    if "scan" in groups:
        if placed is None:
            report.miss("scan: no placed DEF given")
        else:
            check_scan(placed, lef, settings, report)
    if "density" in groups:
        if placed is None:
            report.miss("density: no placed DEF given")
        else:
            check_density(placed, layout, lef, report)
    if report.misses:
        print(f"floorplan check FAILED: {len(report.misses)} misses")
        for miss in report.misses:
            print(f"  {miss}")
        return 1
    print("floorplan check passed")
    return 0


def self_test(args):
    cases = [
        ("sram_rows.def", 0, None),
        ("sram_rows_flipped.def", 1, "SRAM orientation by row"),
        ("sram_rows_touching.def", 1, "rows 2-3 and 4-5 back edges apart"),
    ]
    failures = 0
    for case, expected, message in cases:
        command = [sys.executable, os.path.abspath(__file__), "--settings", args.settings,
                   "--placed", os.path.join(CASES, case), "--only", "macros"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        seen = result.stdout + result.stderr
        passed = result.returncode == expected and (message is None or f"MISS  {message}" in seen)
        print(f"{'ok' if passed else 'FAILED'}  {case}: exit {result.returncode}, expected {expected}"
              + (f" with '{message}'" if message else ""))
        if not passed:
            print(seen)
            failures += 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed layout and the flow settings")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"))
    parser.add_argument("--floorplan", help="DEF written by the floorplan step")
    parser.add_argument("--placed", help="DEF written by the placement step")
    parser.add_argument("--only", help="comma-separated groups: " + ",".join(GROUPS))
    parser.add_argument("--self-test", action="store_true", help="run the check on the committed cases")
    args = parser.parse_args()
    try:
        return self_test(args) if args.self_test else run(args)
    except (OSError, RuntimeError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"floorplan check FAILED: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
