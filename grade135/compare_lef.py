"""Compare the grade's abstract LEF with release 1.1's.

    python3 grade135/compare_lef.py RELEASE.lef GRADE.lef [--table OUT.rst]

Fails unless the two files are equal line for line once the ANTENNA* statements are set aside.
Prints one line a kind of antenna figure (pins changed, smallest and largest value in each) and
writes, with --table, every pin whose antenna figures differ as a reStructuredText list-table.
"""
import argparse
import re
import sys


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    plain = []
    antennas = {}
    pin = None
    for line in lines:
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*END (\S+)", line) and pin and line.split()[1] == pin:
            pin = None
        if line.strip().startswith("ANTENNA"):
            if pin is None:
                sys.exit(f"FAIL: {path}: antenna statement outside a pin: {line.strip()}")
            words = line.split()
            kind = words[0] + ("" if "LAYER" not in words else " " + words[words.index("LAYER") + 1])
            try:
                value = float(words[1])
            except ValueError:
                value = words[1]
            antennas.setdefault(pin, {})[kind] = value
        else:
            plain.append(line)
    return plain, antennas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release")
    parser.add_argument("grade")
    parser.add_argument("--table")
    args = parser.parse_args()
    release_plain, release_antennas = read(args.release)
    grade_plain, grade_antennas = read(args.grade)
    if release_plain != grade_plain:
        for number, (old, new) in enumerate(zip(release_plain, grade_plain)):
            if old != new:
                sys.exit(f"FAIL: beside antenna figures the LEFs differ, first at line {number + 1} "
                         f"of the rest: '{old.strip()}' against '{new.strip()}'")
        sys.exit(f"FAIL: beside antenna figures the LEFs differ in length "
                 f"({len(release_plain)} and {len(grade_plain)} lines)")
    rows = []
    kinds = {}
    for pin in sorted(set(release_antennas) | set(grade_antennas)):
        old = release_antennas.get(pin, {})
        new = grade_antennas.get(pin, {})
        for kind in sorted(set(old) | set(new)):
            if old.get(kind) == new.get(kind):
                continue
            rows.append((pin, kind, old.get(kind), new.get(kind)))
            kinds.setdefault(kind, []).append((old.get(kind), new.get(kind)))
    pins = len({row[0] for row in rows})
    print(f"PASS: the LEFs are equal but for antenna figures, which differ at {pins} pins")
    for kind, pairs in sorted(kinds.items()):
        olds = [old for old, _ in pairs if isinstance(old, float)]
        news = [new for _, new in pairs if isinstance(new, float)]
        span = lambda values: f"{min(values):g} to {max(values):g}" if values else "none"
        print(f"  {kind}: {len(pairs)} pins, release 1.1 {span(olds)}, grade {span(news)}")
    if args.table:
        with open(args.table, "w") as out:
            out.write(".. list-table::\n   :header-rows: 1\n\n   * - Pin\n     - Figure\n"
                      "     - Release 1.1\n     - 135 MHz grade\n")
            for pin, kind, old, new in rows:
                cell = lambda value: "" if value is None else f"{value:g}" if isinstance(value, float) else value
                out.write(f"   * - ``{pin}``\n     - {kind}\n     - {cell(old)}\n     - {cell(new)}\n")


if __name__ == "__main__":
    main()
