"""DRC of the supply rail repair: the kit's KLayout deck on clips of the layout around every join and stitch
that flow/pdn_repair.py reports, before and after the repair.

Each window of the repair report (a joined strap with its rail, or a stitched stretch of rail with the rails
beside it) is clipped out of both GDS files, and the deck runs on each set of clips. A marker of the repaired
layout that the layout before the repair does not have, in the same rule at the same place, is the repair's.
It fails the check when the layout before the repair breaks that rule nowhere in the windows; where it does
(the grid's own via stacks break the deck's via-width rules V2.M3.AUX.2 and V4.M5.AUX.2 at every crossing,
and the strap joins copy those stacks), the new markers are counted and listed apart. A missing file, an empty
window list and a deck that writes no report fail as well.

Run with the KLayout Python module:
  python3 flow/pdn_drc.py --before BEFORE.gds --after AFTER.gds --repair-report 5_5_pdn_repair.txt \
      --deck asap7.lydrc --work DIR --out REPORT
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

MARGIN = 1.0  # um around each join or stitched stretch


def windows_of(report):
    out = []
    with open(report) as handle:
        for line in handle:
            joined = re.match(r"joined: \S+ rail y ([\d.]+) um .*strap x ([\d.]+), strap extended from ([\d.]+) to ([\d.]+) um", line)
            stitched = re.match(r"stitched: \S+ rail y ([\d.]+) um, x ([\d.]+) to ([\d.]+) um: (\d+) stitches", line)
            if joined:
                y, x, a, b = map(float, joined.groups())
                out.append((x - MARGIN, min(a, b, y) - MARGIN, x + MARGIN, max(a, b, y) + MARGIN))
            elif stitched and int(stitched.group(4)) > 0:
                y, a, b, _count = map(float, stitched.groups())
                out.append((a - MARGIN, y - 0.54 - MARGIN, b + MARGIN, y + 0.54 + MARGIN))
    return out


def clip(gds, windows, path):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    holder = layout.create_cell("PDN_CLIPS")
    for x1, y1, x2, y2 in windows:
        box = kdb.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
        part = layout.clip(top.cell_index(), box)
        holder.insert(kdb.CellInstArray(part, kdb.Trans()))
    holder.flatten(True)
    options = kdb.SaveLayoutOptions()
    options.select_cell(holder.cell_index())
    layout.write(path, options)


def markers(deck, gds, report, log):
    # the deck takes a relative report path from the layout's folder
    gds, report = os.path.abspath(gds), os.path.abspath(report)
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-zz", "-rd", f"in_gds={gds}", "-rd", f"report_file={report}",
                                 "-r", deck], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"pdn_drc: the deck failed on {gds} (log {log})")
    found = set()
    root = ElementTree.parse(report).getroot()
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = " ".join(v.text or "" for v in item.iter("value"))
        numbers = [round(float(n), 3) for n in re.findall(r"-?\d+\.\d+|-?\d+", values)]
        # a marker is known by its rule and its bounding box, since the deck may list a polygon's or an edge
        # pair's points in another order on another run
        xs, ys = numbers[0::2], numbers[1::2]
        found.add((category, (min(xs), min(ys), max(xs), max(ys)) if xs and ys else ()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--repair-report", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.before, args.after, args.repair_report, args.deck):
        if not os.path.exists(path):
            sys.exit(f"pdn_drc: {path} is missing")
    windows = windows_of(args.repair_report)
    if not windows:
        sys.exit("pdn_drc: the repair report names no join or stitch")  # the check script passes a repair that added none
    os.makedirs(args.work, exist_ok=True)
    result = {}
    for name, gds in (("before", args.before), ("after", args.after)):
        clipped = os.path.join(args.work, f"{name}_clips.gds")
        clip(gds, windows, clipped)
        result[name] = markers(args.deck, clipped, os.path.join(args.work, f"{name}.lyrdb"),
                               os.path.join(args.work, f"{name}.log"))
    new = sorted(result["after"] - result["before"])
    gone = result["before"] - result["after"]
    broken_before = {category for category, _ in result["before"]}
    by_rule = {}
    for category, _ in new:
        by_rule[category] = by_rule.get(category, 0) + 1
    failing = {rule: count for rule, count in by_rule.items() if rule not in broken_before}
    lines = [f"pdn drc: {len(windows)} windows; {len(result['before'])} markers before the repair, "
             f"{len(result['after'])} after; {len(new)} new ({sum(failing.values())} in rules that the layout "
             f"before the repair keeps), {len(gone)} gone"]
    for rule, count in sorted(by_rule.items()):
        before = sum(1 for category, _ in result["before"] if category == rule)
        lines.append(f"new marker: {rule}: {count}" + (" (FAIL: no marker of it before the repair)"
                                                      if rule in failing else f" ({before} before the repair)"))
    lines += [f"  {category} at {box}" for category, box in new if category in failing][:40]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:20]))
    if failing:
        sys.exit(1)


main()
