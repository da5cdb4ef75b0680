#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_sum.py : static IR drop of slice and top added per rail
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0


class NoReport(Exception):
    pass


# Drop of each supply net in one level's sign-off report. A level whose
# report gives only its worst net counts that figure on every rail, which
# can only overstate the sum.
def level_drops(path):
    if not os.path.exists(path):
        raise NoReport(f"no report: {path}")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise NoReport(f"no report of the IR check in {path}")
    if check.get("status") not in ("pass", "fail"):
        texts = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise NoReport(f"the IR check did not run in {path}: {texts}")

    drops = {}
    for item in check.get("items", []):
        net = item.get("name", "").split("/")[-1]
        match = re.search(r"(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if net and match:
            drops[net] = max(drops.get(net, 0.0), float(match.group(1)))
    for key, value in check.get("figures", {}).items():
        match = re.fullmatch(r"ir_drop_(\w+)_pct", key)
        if match:
            drops[match.group(1)] = max(drops.get(match.group(1), 0.0), float(value))
    run = f"{report.get('name', '?')} ({report.get('verdict', 'no verdict')})"
    if drops:
        return drops, f"{run}, per rail"

    worst = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if worst is None:
        raise NoReport(f"no IR drop figure in {path}")
    return {"*": float(worst)}, f"{run}, worst rail"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        slice_drops, slice_kind = level_drops(args.slice)
        top_drops, top_kind = level_drops(args.top)
    except NoReport as failure:
        print(f"IR SUM FAIL: {failure}")
        sys.exit(1)

    # Rails named at either level; a level given as its worst rail covers all
    rails = sorted((set(slice_drops) | set(top_drops)) - {"*"}) or ["*"]
    print(f"slice {slice_kind}")
    print(f"top   {top_kind}")
    print(f"{'rail':8} {'slice_pct':>10} {'top_pct':>10} {'sum_pct':>10} {'limit_pct':>10}")
    misses = []
    for rail in rails:
        slice_drop = slice_drops.get(rail, slice_drops.get("*"))
        top_drop = top_drops.get(rail, top_drops.get("*"))
        if slice_drop is None or top_drop is None:
            misses.append(f"rail {rail} is missing from the {'slice' if slice_drop is None else 'top'}")
            continue
        total = slice_drop + top_drop
        label = "each" if rail == "*" else rail
        print(f"{label:8} {slice_drop:10.3f} {top_drop:10.3f} {total:10.3f} {LIMIT_PCT:10.1f}")
        if total > LIMIT_PCT:
            misses.append(f"rail {label} drops {total:.3f}%, over {LIMIT_PCT}%")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"IR SUM {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
