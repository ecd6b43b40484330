#!/usr/bin/env python3
"""Global-route overflow by place, from the router's congestion report."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="the route stage's *_congestion.rpt")
parser.add_argument("--regions", default="",
                    help="accepted regions as the route stage takes them: 'x0 y0 x1 y1 tracks; ...'")
args = parser.parse_args()

regions = [tuple(float(value) for value in region.split()) for region in args.regions.split(";") if region.strip()]

places = []
kind = tracks = None
with open(args.report) as report:
    for line in report:
        match = re.match(r"violation type: (\w+) congestion", line)
        if match:
            kind = match.group(1)
            continue
        match = re.search(r"congestion:(\d+)", line)
        if match:
            tracks = int(match.group(1))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match and tracks is not None:
            box = tuple(float(value) for value in match.groups())
            inside = [index for index, region in enumerate(regions)
                      if box[0] >= region[0] and box[1] >= region[1] and box[2] <= region[2] and box[3] <= region[3]]
            places.append((kind, tracks, box, inside[0] if inside else None))
            kind = tracks = None

if not places:
    print("no overflow")
for kind, tracks, box, inside in places:
    where = f"accepted region {inside}" if inside is not None else "outside the accepted regions"
    print(f"{tracks} track(s) {kind.lower()} at ({box[0]:.1f}, {box[1]:.1f}) - ({box[2]:.1f}, {box[3]:.1f}), {where}")
outside = sum(tracks for _, tracks, _, inside in places if inside is None)
print(f"total {sum(place[1] for place in places)} tracks at {len(places)} places, {outside} outside the accepted regions")
sys.exit(0)
