#!/usr/bin/env python3
"""Writes a copy of a workload trace in which the outputs from one edge on come one cycle late."""
import sys

source, target, edge = sys.argv[1], sys.argv[2], int(sys.argv[3])
lines = open(source).read().split("\n")
rows = [line.split() for line in lines if line.strip()]
shifted = []
for index, fields in enumerate(rows):
    if int(fields[0]) > edge and index > 0:
        fields = fields[:6] + rows[index - 1][6:10] + fields[10:]
    shifted.append(" ".join(fields))
open(target, "w").write("\n".join(shifted) + "\n")
