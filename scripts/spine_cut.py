#!/usr/bin/env python3
"""Signal nets that cross each vertical cut of the top's spine.

The lanes block M1 to M6, so every net whose pins lie on both sides of a
cut x = X inside the spine's band runs east-west through the spine there.
For each cut, one micron apart, the script counts the nets whose pin
bounding box spans the cut and overlaps the spine's band, and divides by
the spine's height: the crossings per micron of spine, to set against the
horizontal tracks that M2, M4 and M6 give. Pin positions come from the
placed database, so the count is that of the placement, before routing
detours. It prints the peak, where it lies, and the worst cuts.

Run: python3 scripts/spine_cut.py build/merge_engine/4_place.odb [--profile]
"""

import argparse
import json
import os
import subprocess
import sys


def measure(path):
    """Count the crossings inside openroad -python."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        raise SystemExit(f"spine_cut: no block in {path}")
    dbu = block.getDbUnitsPerMicron()
    lanes = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getName().startswith("u_lane_"):
            lanes[inst.getName()] = inst.getBBox()
    if len(lanes) != 6:
        raise SystemExit(f"spine_cut: {len(lanes)} lanes in {path}, six expected")
    south = [lanes[f"u_lane_{k}"] for k in range(3)]
    north = [lanes[f"u_lane_{k}"] for k in range(3, 6)]
    band = (max(box.yMax() for box in south), min(box.yMin() for box in north))
    if band[1] <= band[0]:
        raise SystemExit("spine_cut: the lane rows overlap, no spine")
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) // dbu + 1
    counts = [0] * int(width)
    nets = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        if max(ys) < band[0] or min(ys) > band[1]:
            continue
        nets += 1
        first = int((min(xs) - die.xMin()) / dbu) + 1
        last = int((max(xs) - die.xMin()) / dbu)
        for x in range(max(first, 0), min(last, len(counts) - 1) + 1):
            counts[x] += 1
    height = (band[1] - band[0]) / dbu
    per_um = [count / height for count in counts]
    peak = max(range(len(per_um)), key=lambda x: per_um[x])
    return {"database": path, "spine": [band[0] / dbu, band[1] / dbu], "height": height,
            "nets": nets, "peak_x": peak + die.xMin() / dbu, "peak_per_um": per_um[peak],
            "peak_nets": counts[peak],
            "profile": [[x + die.xMin() / dbu, counts[x]] for x in range(0, len(counts), 10)]}


def main():
    if os.environ.get("SPINE_CUT_INNER"):
        result = measure(os.environ["SPINE_CUT_INNER"])
        print("SPINE_CUT " + json.dumps(result))
        return 0
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--profile", action="store_true", help="print the count every 10 um")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        print(f"spine_cut: FAIL, no database {args.odb}")
        return 1
    run = subprocess.run(["openroad", "-python", "-exit", "-no_init", os.path.abspath(__file__)],
                         env=dict(os.environ, SPINE_CUT_INNER=args.odb),
                         capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith("SPINE_CUT ")]
    if run.returncode != 0 or len(lines) != 1:
        sys.stdout.write(run.stdout[-2000:])
        sys.stderr.write(run.stderr[-2000:])
        print(f"spine_cut: FAIL, the measurement did not finish (exit {run.returncode})")
        return 1
    result = json.loads(lines[0][len("SPINE_CUT "):])
    print(f"spine_cut: {result['database']}")
    print(f"spine_cut: spine y {result['spine'][0]:.1f} to {result['spine'][1]:.1f} um "
          f"({result['height']:.1f} um), {result['nets']} signal nets over it")
    print(f"spine_cut: peak {result['peak_per_um']:.1f} crossings per um of spine "
          f"({result['peak_nets']} nets) at x = {result['peak_x']:.0f} um")
    if args.profile:
        for x, count in result["profile"]:
            print(f"  x {x:6.0f}  {count:5d}  {count / result['height']:5.1f}/um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
