#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

# The static drops of the two levels add: a partition cell sees the top's drop at the partition's supply pins plus
# the partition's own drop from those pins. Both come from signoff's IR runs, one at each level.


def drops(path, net, supply, instance_pattern=None):
    """Worst drop in volts over the rows of one net's voltage table, optionally for matching instances only."""
    worst = {}
    rows = 0
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        for field in ("Instance", "Terminal", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"{path}: no column {field}")
        for row in reader:
            rows += 1
            instance = row["Instance"]
            if instance_pattern is not None:
                match = re.fullmatch(instance_pattern, instance)
                if not match:
                    continue
                instance = match.group(1)
            else:
                instance = "*"
            try:
                voltage = float(row["Voltage"])
            except ValueError:
                sys.exit(f"{path}: unreadable voltage {row['Voltage']!r}")
            drop = supply - voltage if net != "VSS" else voltage
            worst[instance] = max(worst.get(instance, 0.0), drop)
    if rows == 0:
        sys.exit(f"{path}: empty table")
    return worst


def copy_watts(path, copies):
    """Power in watts that the top's IR run gave each partition copy, read from the script that signoff wrote."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"{path}: {error}")
    if "::so::watts" not in text:
        sys.exit(f"{path}: no instance power list")
    watts = {}
    for name, value in re.findall(r'"(u_sad\d+)" "([^"]*)"', text):
        try:
            watts[name] = float(value)
        except ValueError:
            sys.exit(f"{path}: unreadable power {value!r} for {name}")
    if len(watts) != copies:
        sys.exit(f"{path}: power given for {len(watts)} partition copies, not {copies}")
    return watts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="signoff ir folder of the top")
    parser.add_argument("--partition", required=True, help="signoff ir folder of the partition")
    parser.add_argument("--supply", type=float, required=True, help="supply of the IR corner in volts")
    parser.add_argument("--limit", type=float, required=True, help="summed drop limit in percent")
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--partition-report", required=True, help="the partition's signoff report.json")
    parser.add_argument("--power-tolerance", type=float, default=2.0, help="percent")
    args = parser.parse_args()

    failures = 0
    # A top IR run without the partitions' currents shows only the top's own drop, which is far smaller. Each copy
    # must carry the power of the partition's own sign-off run.
    try:
        partition_mw = json.load(open(args.partition_report))["figures"]["power_mw"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"{args.partition_report}: no power_mw figure ({error})")
    for copy, watts in sorted(copy_watts(f"{args.top}/VDD.tcl", args.copies).items()):
        deviation = 100.0 * abs(1000.0 * watts - partition_mw) / partition_mw
        verdict = "PASS" if deviation <= args.power_tolerance else "FAIL"
        if verdict != "PASS":
            failures += 1
        print(f"power {copy}: {1000.0 * watts:.2f} mW in the top's IR run, {partition_mw:.2f} mW in the partition's "
              f"sign-off ({deviation:.1f}%, tolerance {args.power_tolerance:g}%) {verdict}")
    for net in ("VDD", "VSS"):
        top = drops(f"{args.top}/{net}.voltage.csv", net, args.supply, r"(u_sad\d+)")
        if len(top) != args.copies:
            print(f"{net}: the top's table holds {len(top)} partition copies, not {args.copies}")
            failures += 1
            continue
        inside = drops(f"{args.partition}/{net}.voltage.csv", net, args.supply)["*"]
        for copy in sorted(top):
            total = top[copy] + inside
            percent = 100.0 * total / args.supply
            verdict = "PASS" if percent <= args.limit else "FAIL"
            if verdict != "PASS":
                failures += 1
            print(f"{net} {copy}: top {1000 * top[copy]:.2f} mV at its pins + partition {1000 * inside:.2f} mV = "
                  f"{percent:.2f}% (limit {args.limit:g}%) {verdict}")
    print(f"ir-sum: {'PASS' if failures == 0 else f'FAIL, {failures} failures'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
