#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from eco_budget import FILL, DefError, read_components

# one cluster of the specification's spare-cell plan (ECO revisions, Spare cells)
CLUSTER = {
    "flop": "sg13g2_sdfrbpq_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "nor4": "sg13g2_nor4_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv2": "sg13g2_inv_2",
    "inv4": "sg13g2_inv_4",
    "buf2": "sg13g2_buf_2",
    "buf4": "sg13g2_buf_4",
    "tielo0": "sg13g2_tielo",
    "tielo1": "sg13g2_tielo",
    "tielo2": "sg13g2_tielo",
    "tiehi0": "sg13g2_tiehi",
}
SPARE = re.compile(r"^spare_c(\d+)_(\w+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--clusters", type=int, required=True, help="clusters of the plan")
    args = parser.parse_args()

    try:
        components = read_components(args.def_file)
    except DefError as error:
        print(f"SPARE COUNT FAIL: {error}")
        return 1

    cells = {name: item for name, item in components.items() if not FILL.match(item[0])}
    clusters = collections.defaultdict(dict)
    faults = []
    for name, (master, location) in cells.items():
        match = SPARE.match(name)
        if not match:
            if name.startswith("spare_"):
                faults.append(f"{name}: not a cluster's name")
            continue
        kind = match.group(2)
        if CLUSTER.get(kind) != master:
            faults.append(f"{name}: {master}, the plan has {CLUSTER.get(kind, 'no such kind')}")
        if location is None:
            faults.append(f"{name}: not placed")
        clusters[int(match.group(1))][kind] = master
    for index in range(args.clusters):
        missing = sorted(set(CLUSTER) - set(clusters.get(index, {})))
        if missing:
            faults.append(f"cluster {index}: no {', '.join(missing)}")
    extra = sorted(index for index in clusters if index >= args.clusters)
    if extra:
        faults.append(f"clusters beyond the plan's {args.clusters}: {extra}")

    spares = sum(len(cluster) for cluster in clusters.values())
    print(f"instances {len(cells)} ({len(components) - len(cells)} fill cells left out)")
    print(f"spares    {spares} in {len(clusters)} clusters of {len(CLUSTER)}, "
          f"{100.0 * spares / len(cells):.2f}% of the instances; plan {args.clusters * len(CLUSTER)}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"SPARE COUNT FAIL: {len(faults)} faults")
        return 1
    print("SPARE COUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
