#!/usr/bin/env python3
"""Worst setup slack by class of path, from sign-off's timing table of one mode and corner."""
import argparse
import re
import sys

# First match wins; each pattern is tried on "START -> END" with the pins' instance names
CLASSES = [
    ("SRAM read into the read-data registers", r"g_macro\.u_macro/\S+ -> "),
    ("Into the SRAMs' inputs", r" -> \S*g_macro\.u_macro/"),
    ("Lanes' tap multiply (into product_q)", r" -> \S*\.product_q"),
    ("Lanes' sum (product_q into sum_q)", r"\.product_q\S* -> \S*\.sum_q"),
    ("Round (into pixel_q)", r" -> \S*\.pixel_q"),
    ("Blend (into blend_q)", r" -> \S*\.blend_q"),
    ("Control broadcast to the lanes (ctl_word_q, ctl_entry_q, operand_q)",
     r"(ctl_word_q\S* -> |-> \S*ctl_entry_q|-> \S*operand_q)"),
    ("Kernel taps (into tap_q)", r" -> \S*\.tap_q"),
    ("Accumulator loop (acc_sum_q)", r"acc_sum_q\S* -> |-> \S*acc_sum_q"),
    ("Row fetch (into fetch_*_q)", r" -> \S*\.fetch_\w*_q"),
    ("Ports", r"(^[^/ ]+ -> |-> [^/ ]+$)"),
    ("Other", r".*"),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("tables", nargs="+", help="LABEL=sta.tsv of sign-off's timing folder (func, slow corner)")
parser.add_argument("--rst", action="store_true", help="print a list-table")
args = parser.parse_args()

columns = []
for item in args.tables:
    label, _, path = item.partition("=")
    worst = {}
    count = 0
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup" or len(fields) < 7:
                continue
            count += 1
            slack = float(fields[4])
            key = f"{fields[6]} -> {fields[5]}"
            for name, pattern in CLASSES:
                if re.search(pattern, key):
                    if name not in worst or slack < worst[name][0]:
                        worst[name] = (slack, key)
                    break
    if not count:
        sys.exit(f"FAIL: {path} holds no setup slack rows")
    columns.append((label, worst))

if args.rst:
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Class (slow corner, func)")
    for label, _ in columns:
        print(f"     - {label} (ns)")
    for name, _ in CLASSES:
        print(f"   * - {name}")
        for _, worst in columns:
            print(f"     - {worst[name][0]:+.3f}" if name in worst else "     - none")
else:
    for name, _ in CLASSES:
        cells = [f"{worst[name][0]:+.3f}" if name in worst else "none" for _, worst in columns]
        print(f"{name:70s} " + "  ".join(cells))
    for label, worst in columns:
        print(f"\n{label}, worst path of each class:")
        for name, _ in CLASSES:
            if name in worst:
                print(f"  {worst[name][0]:+.3f}  {name}: {worst[name][1]}")
