#!/usr/bin/env python3
"""Static IR drop of the top and the partition added per supply net: ir_sum.py [TOP_REPORT PART_REPORT]"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LIMIT_PCT = 2.5
MV = re.compile(r"(-?[0-9]+(?:\.[0-9]+)?)\s*mV")


def fail(message):
    print(f"CHECK ir_sum FAIL {message}")
    sys.exit(1)


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def level_drops(path):
    """Drop in mV for each supply net of one level, the supply in mV, and how the drops were read."""
    if not path.exists():
        fail(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    ir = report.get("checks", {}).get("ir")
    if ir is None:
        fail(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    if ir.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check did not run ({ir.get('status')})")

    # A check's own figures come as {"value": ...}, the run's as bare numbers.
    figures = dict(report.get("figures", {}))
    for name, value in ir.get("figures", {}).items():
        figures[name] = value.get("value") if isinstance(value, dict) else value
    worst_mv = figures.get("ir_drop_mv")
    worst_pct = figures.get("ir_drop_pct")
    if not number(worst_mv) or not number(worst_pct):
        fail(f"{path}: no ir_drop_mv and ir_drop_pct figures")
    supply_mv = 100.0 * worst_mv / worst_pct if worst_pct > 0 else None

    # Each item of the ir check names one supply net and states its drop in mV.
    drops = {}
    for item in ir.get("items", []):
        name = str(item.get("name", ""))
        text = str(item.get("text", ""))
        found = MV.search(text)
        if found is None:
            fail(f"{path}: ir item '{name}' gives no drop in mV: '{text}'")
        drops[name.split("/")[-1]] = float(found.group(1))
    if drops:
        return drops, supply_mv, worst_mv, "per net"
    return {}, supply_mv, worst_mv, "worst net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", nargs="?", default=str(ROOT / "build/signoff/fec_top/report.json"))
    parser.add_argument("part", nargs="?", default=str(ROOT / "build/signoff/fec_part/report.json"))
    parser.add_argument("--supply-v", type=float, help="supply in volts, else taken from the figures")
    args = parser.parse_args()

    top_drops, top_supply, top_worst, top_how = level_drops(Path(args.top))
    part_drops, part_supply, part_worst, part_how = level_drops(Path(args.part))

    if args.supply_v:
        supply_mv = 1000.0 * args.supply_v
    else:
        supply_mv = top_supply or part_supply
        if supply_mv is None:
            fail("the supply is not known from the figures, give --supply-v")
        if top_supply and part_supply and abs(top_supply - part_supply) > 0.01 * supply_mv:
            fail(f"the levels were run at different supplies ({top_supply:.0f} and {part_supply:.0f} mV)")

    # Nets
    # A level that gives only its worst net stands for every net with that figure, which can only
    # overstate the sum.
    if top_drops and part_drops and set(top_drops) != set(part_drops):
        fail(f"supply nets differ: top {sorted(top_drops)}, partition {sorted(part_drops)}")
    nets = sorted(set(top_drops) | set(part_drops)) or ["worst"]

    limit_mv = LIMIT_PCT / 100.0 * supply_mv
    print(f"supply {supply_mv:.0f} mV, limit {limit_mv:.1f} mV; top {top_how}, partition {part_how}")
    print(f"{'net':<10} {'top mV':>8} {'part mV':>8} {'sum mV':>8} {'sum %':>7}")
    worst_pct = 0.0
    worst_net = ""
    for net in nets:
        top_mv = top_drops.get(net, top_worst)
        part_mv = part_drops.get(net, part_worst)
        total = top_mv + part_mv
        pct = 100.0 * total / supply_mv
        print(f"{net:<10} {top_mv:8.2f} {part_mv:8.2f} {total:8.2f} {pct:7.3f}")
        if pct >= worst_pct:
            worst_pct = pct
            worst_net = net

    figure = f"ir_sum_pct={worst_pct:.3f} ({worst_net}, limit {LIMIT_PCT})"
    if worst_pct > LIMIT_PCT:
        print(f"CHECK ir_sum FAIL {figure}")
        sys.exit(1)
    print(f"CHECK ir_sum PASS {figure}")


if __name__ == "__main__":
    main()
