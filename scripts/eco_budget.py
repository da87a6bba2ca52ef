#!/usr/bin/env python3
import argparse
import re
import sys

BUDGET_PCT = 4.0
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class DefError(Exception):
    pass


def read_components(path):
    components = {}
    declared = None
    units = None
    statement = ""
    inside = False
    try:
        source = open(path)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with source:
        for line in source:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-":
                raise DefError(f"{path}: cannot read component line '{' '.join(fields)[:80]}'")
            placement = PLACEMENT.search(" ".join(fields))
            location = None
            if placement:
                location = (int(placement.group(2)) / units, int(placement.group(3)) / units, placement.group(4))
            components[fields[1]] = (fields[2], location)
        else:
            raise DefError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared != len(components):
        raise DefError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


def place(location):
    if location is None:
        return "unplaced"
    return f"{location[0]:.3f} {location[1]:.3f} {location[2]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--list", help="file for the touched instances")
    args = parser.parse_args()

    try:
        base = read_components(args.base)
        eco = read_components(args.eco)
    except DefError as error:
        print(f"ECO BUDGET FAIL: {error}")
        return 1

    base_cells = {name: item for name, item in base.items() if not FILL.match(item[0])}
    eco_cells = {name: item for name, item in eco.items() if not FILL.match(item[0])}
    if not base_cells:
        print("ECO BUDGET FAIL: the base DEF has no instances")
        return 1

    touched = {"added": [], "resized": [], "moved": [], "removed": []}
    for name, (master, location) in eco_cells.items():
        if name not in base_cells:
            touched["added"].append(f"{name} {master}")
            continue
        base_master, base_location = base_cells[name]
        if master != base_master:
            touched["resized"].append(f"{name} {base_master} {master}")
        elif location != base_location:
            touched["moved"].append(f"{name} {master} {place(base_location)} to {place(location)}")
    for name, (master, _) in base_cells.items():
        if name not in eco_cells:
            touched["removed"].append(f"{name} {master}")

    # removed cells are listed, not counted, because the limit names added, resized and moved ones
    count = len(touched["added"]) + len(touched["resized"]) + len(touched["moved"])
    share = 100.0 * count / len(base_cells)
    fill_count = len(base) - len(base_cells)
    print(f"base   {args.base}: {len(base_cells)} instances, {fill_count} fill cells left out")
    print(f"eco    {args.eco}: {len(eco_cells)} instances")
    for kind in ("added", "resized", "moved", "removed"):
        print(f"{kind:8s} {len(touched[kind]):7d}")
    print(f"touched  {count:7d}  {share:.2f}% of {len(base_cells)}, budget {BUDGET_PCT:.1f}%")

    if args.list:
        with open(args.list, "w") as listing:
            for kind, items in touched.items():
                listing.writelines(f"{kind} {item}\n" for item in items)

    if share > BUDGET_PCT:
        print(f"ECO BUDGET FAIL: {count} instances touched, {share:.2f}% over {BUDGET_PCT:.1f}%")
        return 1
    print("ECO BUDGET PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
