#!/usr/bin/env python3
import json
import pathlib
import sys


# Sign-off takes at most twelve run lists, so the base runs are grouped more tightly to make room
# for the slip runs. The workload stays first, as the power check reads it.
BENCH_RUNS = [
    "+test=workload",
    "+test=restart,stall",
    "+test=core_reset,ring_reset",
    "+test=swap,takes",
    "+test=ring,engine_direct",
    "+test=isolated,rate",
    "+test=restart_edge,ring_busy,ring_reset_pending",
    "+test=restart_early,early_takes",
    "+test=sl_word55,sl_low_words,sl_before_e,sl_no_take",
    "+test=sl_word10_plan,sl_eight,sl_ninth,sl_boundary",
    "+test=sl_stream_start,sl_core_reset,sl_ring_reset",
    "+test=sl_close,sl_late",
]


def main():
    base, tree, output = map(pathlib.Path, sys.argv[1:4])
    design = json.loads(base.read_text())

    def moved(name):
        copy = tree / name
        return str(copy) if copy.is_file() else name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["plusargs"] = BENCH_RUNS
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
