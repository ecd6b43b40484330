"""Copy a block's Liberty with every arc of the named pins made later by DELTA ns.

Usage: break_liberty.py IN.lib OUT.lib DELTA PIN...
"""

import re
import sys

TABLES = re.compile(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*values\s*\()([^;]*?)(\)\s*;)", re.S)


def shifted(match, delta):
    numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                     lambda number: f"{float(number.group(0)) + delta:.5f}", match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    source, target, delta, pins = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4:]
    text = open(source).read()
    for pin in pins:
        start = text.find(f'pin("{pin}")')
        if start < 0:
            sys.exit(f"no pin {pin} in {source}")
        end = text.find("\n    pin(", start + 1)
        end = len(text) if end < 0 else end
        block, count = TABLES.subn(lambda match: shifted(match, delta), text[start:end])
        if not count:
            sys.exit(f"pin {pin} has no timing table in {source}")
        text = text[:start] + block + text[end:]
        print(f"{pin}: {count} tables {delta:+g} ns")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
