#!/usr/bin/env python3
"""Summary of a global-routing congestion report by direction, capacity and 20 um band."""
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) overflow:(\d+)"
                   r".*?bbox = \(([\d.]+), ([\d.]+)\)", re.S)


def main():
    report, title = sys.argv[1], sys.argv[2]
    with open(report) as handle:
        entries = ENTRY.findall(handle.read())
    if not entries:
        print(f"FAIL: no congestion entries in {report}")
        return 1

    print(f"# Summary of {title}: {len(entries)} congested gcells listed (the report stops at 10,000)")
    print("# by direction:", dict(collections.Counter(entry[0] for entry in entries)))
    print("# listed overflow:", sum(int(entry[3]) for entry in entries),
          " capacity of the listed gcells:", dict(collections.Counter(int(entry[1]) for entry in entries)))

    bands = collections.Counter()
    for direction, _, _, overflow, _, y in entries:
        if direction == "Horizontal":
            bands[int(float(y) // 20) * 20] += int(overflow)
    print("# horizontal overflow by y (20 um bands):")
    for band in sorted(bands):
        print(f"  y {band:3d}-{band + 20:3d} um  {bands[band]:5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
