#!/usr/bin/env python3
"""Slack of two sign-off runs side by side, as an RST table, from their report.json files."""

import argparse
import json
import re
import sys

KINDS = ("setup", "hold", "recovery", "removal")


def slack_items(path):
    report = json.load(open(path))
    items = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in KINDS:
            continue
        value = re.match(r"(-?\d+\.?\d*) ns", item["text"])
        if value is None:
            sys.exit(f"slack_compare: cannot read '{item['text']}' in {path}")
        path_text = item["text"].split("), ", 1)[-1]
        items[(mode, corner.split("_")[0], kind)] = (float(value.group(1)), path_text)
    if not items:
        sys.exit(f"slack_compare: no slack items in {path}")
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, after = slack_items(args.before), slack_items(args.after)
    if set(before) != set(after):
        sys.exit("slack_compare: the runs have different slack items")

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Mode, corner, check\n     - Release 1.0 (ns)\n     - ECO (ns)\n     - Change (ps)\n"
          "     - Worst path after the ECO")
    order = {"slow": 0, "typ": 1, "fast": 2}
    for key in sorted(before, key=lambda k: (k[0], order.get(k[1], 9), KINDS.index(k[2]))):
        (old, _), (new, path_text) = before[key], after[key]
        print(f"   * - {key[0]}, {key[1]}, {key[2]}\n     - {old:+.3f}\n     - {new:+.3f}\n"
              f"     - {1000 * (new - old):+.0f}\n     - {path_text}")


if __name__ == "__main__":
    main()
