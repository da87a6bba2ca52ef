#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
SRAM_GDS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/gds"
TOP = "edges"

# signoff's drc takes the kit's SRAMs as black boxes and does not judge their
# own shapes against their neighbours, so a band along each SRAM edge is cut
# out flat and run through the kit's main and maximal decks. A marker that
# touches the band's cut lines is left out, since cutting makes it.


def bands(box, inside, outside):
    return [
        db.DBox(box.left - outside, box.top - inside, box.right + outside, box.top + outside),
        db.DBox(box.left - outside, box.bottom - outside, box.right + outside, box.bottom + inside),
        db.DBox(box.left - outside, box.bottom - outside, box.left + inside, box.top + outside),
        db.DBox(box.right - inside, box.bottom - outside, box.right + outside, box.top + outside),
    ]


def cut_out(layout, macro, inside, outside, out_path):
    top = layout.top_cell()
    boxes = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == macro]
    windows = [band.to_itype(layout.dbu) for box in boxes for band in bands(box, inside, outside)]
    union = db.Region()
    for window in windows:
        union.insert(window)
    union.merge()

    result = db.Layout()
    result.dbu = layout.dbu
    cell = result.create_cell(TOP)
    shape_count = 0
    for index in layout.layer_indexes():
        region = db.Region()
        for window in windows:
            region += db.Region(top.begin_shapes_rec_overlapping(index, window)) & db.Region(window)
        region.merge()
        if region.is_empty():
            continue
        cell.shapes(result.layer(layout.get_info(index))).insert(region)
        shape_count += region.count()
    result.write(str(out_path))
    return boxes, union, shape_count


def run_decks(gds, run_dir, jobs):
    log = run_dir / "run_drc.log"
    command = ["python3", str(DECK_DIR / "run_drc.py"), f"--path={gds}",
               f"--topcell={TOP}", f"--run_dir={run_dir}", f"--mp={jobs}", "--run_mode=flat", "--no_density"]
    with open(log, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False)
    text = log.read_text(errors="replace")
    problems = []
    if "Traceback" in text:
        problems.append("run_drc.py raised an exception")
    if "KLayout DRC run for maximum ruleSet completed" not in text:
        problems.append("the maximal deck did not complete")
    if "Total DRC Run time" not in text:
        problems.append("run_drc.py did not finish")
    report = run_dir / f"{gds.stem}_{TOP}_full.lyrdb"
    if not report.exists():
        problems.append(f"no merged report {report.name}")
    return report, problems


def markers(report, union, inset, dbu):
    inner = union.sized(-round(inset / dbu))
    database = rdb.ReportDatabase("")
    database.load(str(report))
    counted = {}
    places = []
    unread = 0
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_string() or value.is_text():
                continue
            else:
                unread += 1
                continue
            probe = db.Region(box.to_itype(dbu).enlarged(1, 1))
            if (probe - inner).is_empty():
                counted[rule] = counted.get(rule, 0) + 1
                places.append((rule, box))
    return counted, places, unread


def pair_layout(macro, gap):
    layout = db.Layout()
    layout.read(str(SRAM_GDS / f"{macro}.gds"))
    sram = layout.cell(macro)
    height = sram.dbbox().top
    top = layout.create_cell("pair")
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(0, 0))))
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(0, 2 * height + gap))))
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in (top.cell_index(), sram.cell_index()) and cell.is_top():
            layout.delete_cell(cell.cell_index())
    return layout


def check(layout, args, run_dir, label):
    run_dir.mkdir(parents=True, exist_ok=True)
    gds = run_dir / "edges.gds"
    boxes, union, shape_count = cut_out(layout, args.macro, args.inside, args.outside, gds)
    print(f"macro edges: {label}: {len(boxes)} instances of {args.macro}, bands {union.area() * layout.dbu ** 2:.0f} um2, {shape_count} shapes")
    problems = []
    if len(boxes) != args.expect:
        problems.append(f"found {len(boxes)} instances of {args.macro}, expected {args.expect}")
    if shape_count == 0:
        problems.append("the bands hold no shapes")
    report, run_problems = run_decks(gds, run_dir, args.jobs)
    problems += run_problems
    counted, places = {}, []
    if not run_problems:
        counted, places, unread = markers(report, union, args.inset, layout.dbu)
        if unread:
            problems.append(f"{unread} markers of a kind that this script does not read")
    for rule, count in sorted(counted.items()):
        print(f"macro edges: {label}: {rule} {count} markers")
    for rule, box in places[:args.show]:
        print(f"macro edges: {label}:   {rule} at ({box.center().x:.3f}, {box.center().y:.3f}) um")
    for problem in problems:
        print(f"macro edges: {label}: cannot judge: {problem}")
    return counted, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--expect", type=int, default=12)
    parser.add_argument("--inside", type=float, default=6.0)
    parser.add_argument("--outside", type=float, default=6.0)
    parser.add_argument("--inset", type=float, default=1.5)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--show", type=int, default=12)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    run_dir = Path(args.run_dir)

    if args.self_test:
        # two SRAMs back to back must fail, and 2 um apart must pass
        args.expect = 2
        touching, touching_problems = check(pair_layout(args.macro, 0.0), args, run_dir / "touching", "touching pair")
        apart, apart_problems = check(pair_layout(args.macro, 2.0), args, run_dir / "apart", "pair 2 um apart")
        right = not touching_problems and not apart_problems and touching and not apart
        print(f"MACRO EDGES SELF-TEST {'PASS' if right else 'FAIL'}")
        return 0 if right else 1

    layout = db.Layout()
    layout.read(args.gds)
    counted, problems = check(layout, args, run_dir, args.gds)
    total = sum(counted.values())
    verdict = "PASS" if not problems and total == 0 else "FAIL"
    print(f"MACRO EDGES {verdict}: {total} markers in {len(counted)} rules on {args.gds}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
