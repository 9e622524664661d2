#!/usr/bin/env python3
"""Static IR drop of the top and the partition added against the block's 3% limit."""
import json
import sys

LIMIT_PCT = 3.0


def drop(path):
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL: cannot read figures from {path}: {error}")
    value = figures.get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        sys.exit(f"FAIL: {path} has no ir_drop_pct figure")
    return float(value)


def main():
    top_path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/dtwa/report.json"
    part_path = sys.argv[2] if len(sys.argv) > 2 else "build/signoff/dtwa_part/report.json"
    top = drop(top_path)
    part = drop(part_path)

    # The worst rail of each level is added, which covers every rail
    total = top + part
    print(f"static drop: top {top:.3f}%, partition {part:.3f}%, sum {total:.3f}% (limit {LIMIT_PCT:.1f}%)")
    if total > LIMIT_PCT:
        sys.exit(f"FAIL: summed static drop {total:.3f}% is over {LIMIT_PCT:.1f}%")
    print("PASS: static drop of both levels")


if __name__ == "__main__":
    main()
