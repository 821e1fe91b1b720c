#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

# 2% per rail at 1.25 times the workload's power, shared equally by engine and top
FACTOR = 1.25
SHARE_PCT = 1.0

DROP = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


class ReportError(Exception):
    pass


def fail(message):
    print(f"ir-check: {message}")
    print("IR FAIL")
    sys.exit(1)


def read_drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")

    # drop of each supply net
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ReportError("the report holds no ir check")
    drops = {}
    texts = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ReportError(f"{name} gives no drop: {item.get('text', '')}")
        drops[name[len("drop/"):]] = float(match.group(1))
        texts[name[len("drop/"):]] = item["text"]
    if not drops:
        raise ReportError("the ir check reports no supply net")

    # the level's figure
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, bool) or not isinstance(figure, (int, float)) or not math.isfinite(figure):
        raise ReportError(f"the figure ir_drop_pct is missing (got {figure!r})")
    return drops, figure, texts


def main():
    parser = argparse.ArgumentParser(description="hold a level's static drop to its share of the supply budget")
    parser.add_argument("report", help="report.json of the level's sign-off run")
    arguments = parser.parse_args()

    try:
        drops, figure, _ = read_drops(arguments.report)
    except ReportError as error:
        fail(str(error))

    print(f"{'net':<8} {'drop %':>10} {'x ' + str(FACTOR):>10} {'share %':>8}")
    failures = 0
    for net, drop in sorted(drops.items()):
        scaled = FACTOR * drop
        passed = scaled <= SHARE_PCT
        failures += not passed
        print(f"{net:<8} {drop:>10.4f} {scaled:>10.4f} {SHARE_PCT:>8.2f}  {'pass' if passed else 'FAIL'}")
    passed = FACTOR * figure <= SHARE_PCT
    failures += not passed
    print(f"{'figure':<8} {figure:>10.4f} {FACTOR * figure:>10.4f} {SHARE_PCT:>8.2f}  {'pass' if passed else 'FAIL'}")

    if failures:
        print("IR FAIL")
        return 1
    print("IR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
