#!/usr/bin/env python3
import argparse
import csv
import sys


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return {row["endpoint"]: row for row in rows}


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", help="dump at the stage's estimate")
    parser.add_argument("final", help="dump of the extracted top")
    parser.add_argument("--by", choices=["end", "start"], default="end")
    args = parser.parse_args()
    stage = read(args.stage)
    final = read(args.final)
    common = sorted(set(stage) & set(final))
    if not common:
        sys.exit("the dumps share no endpoint")
    losses = {}
    for name in common:
        row = final[name]
        key = row["end_class"] if args.by == "end" else f'{row["start_class"]} to {row["end_class"]}'
        losses.setdefault(key, []).append(float(stage[name]["slack_ps"]) - float(row["slack_ps"]))
    print(f"{'class':<20} {'endpoints':>9} {'median':>7} {'p90':>7} {'p99':>7} {'max':>7}  (ps lost, stage minus final)")
    for key in sorted(losses):
        values = losses[key]
        print(f"{key:<20} {len(values):>9} {percentile(values, 0.5):>7.1f} {percentile(values, 0.9):>7.1f} "
              f"{percentile(values, 0.99):>7.1f} {max(values):>7.1f}")
    print(f"endpoints in both dumps: {len(common)} of {len(stage)} and {len(final)}")


if __name__ == "__main__":
    main()
