"""The 135 MHz grade's constraints against the release's: equal line for line, but for the title
line and the lines that carry the period.

    python3 grade135/sdc_match.py RELEASE_DIR GRADE_DIR

A line may differ only where it is a create_clock or set_max_delay line that becomes the
release's line once the grade's clk period is replaced by the release's. Every file of either
folder must have its counterpart. Prints PASS or FAIL lines and exits 1 on any difference.
"""

import pathlib
import re
import sys

PERIOD_LINE = re.compile(r"^\s*(create_clock|set_max_delay)\b")
CLK_PERIOD = re.compile(r"^\s*create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)\s")


def clk_period(folder):
    text = (folder / "func.sdc").read_text()
    for line in text.splitlines():
        found = CLK_PERIOD.match(line)
        if found:
            return found.group(1)
    raise SystemExit(f"FAIL: no clk period in {folder / 'func.sdc'}")


def compare(release, grade, release_period, grade_period):
    faults = []
    release_lines = release.read_text().splitlines()
    grade_lines = grade.read_text().splitlines()
    if len(release_lines) != len(grade_lines):
        faults.append(f"{grade}: {len(grade_lines)} lines against the release's {len(release_lines)}")
    for number, (ours, theirs) in enumerate(zip(release_lines, grade_lines), start=1):
        if ours == theirs:
            continue
        if number == 1 and ours.startswith("#") and theirs.startswith("#"):
            continue
        if PERIOD_LINE.match(theirs) and re.sub(rf"\b{re.escape(grade_period)}\b", release_period, theirs) == ours:
            continue
        faults.append(f"{grade}:{number}: '{theirs.strip()}' against the release's '{ours.strip()}'")
    return faults


def main():
    release_dir = pathlib.Path(sys.argv[1])
    grade_dir = pathlib.Path(sys.argv[2])
    release_period = clk_period(release_dir)
    grade_period = clk_period(grade_dir)
    if release_period == grade_period:
        print(f"FAIL: both folders give clk a period of {release_period} ns")
        return 1

    release_files = {path.name for path in release_dir.glob("*.sdc")}
    grade_files = {path.name for path in grade_dir.glob("*.sdc")}
    faults = [f"{name}: in one folder only" for name in sorted(release_files ^ grade_files)]
    for name in sorted(release_files & grade_files):
        faults += compare(release_dir / name, grade_dir / name, release_period, grade_period)

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print(f"PASS: {len(grade_files)} files of {grade_dir} equal those of {release_dir} "
          f"but for titles and the period ({grade_period} for {release_period} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
