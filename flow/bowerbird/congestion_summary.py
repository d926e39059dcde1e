"""Summarize the global router's congestion report by region, direction and capacity."""
import collections
import re
import sys

PATTERN = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main(report, slice_width, die_width):
    text = open(report).read()
    items = PATTERN.findall(text)
    if text.count("violation type:") != len(items):
        sys.exit(f"{report}: {text.count('violation type:') - len(items)} entries not parsed")
    regions = collections.Counter()
    capacities = collections.Counter()
    nets = collections.Counter()
    for direction, sources, capacity, _usage, overflow, x0, _y0, _x1, _y1 in items:
        x = float(x0)
        region = "west slices" if x < slice_width else "east slices" if x >= die_width - slice_width else "spine"
        regions[(region, direction)] += int(overflow)
        capacities[(region, direction, int(capacity))] += 1
        for net in sources.split():
            nets[re.sub(r"\[\d+\]", "", net.removeprefix("net:"))] += 1
    print(f"{len(items)} gcells over capacity")
    for (region, direction), overflow in sorted(regions.items()):
        print(f"  {region:12s} {direction:10s} overflow {overflow}")
    print("gcells by capacity:")
    for (region, direction, capacity), count in sorted(capacities.items()):
        print(f"  {region:12s} {direction:10s} capacity {capacity:3d}: {count}")
    print("nets named:", ", ".join(f"{name} {count}" for name, count in nets.most_common(6)))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_summary.py REPORT SLICE_RIGHT_EDGE_UM DIE_WIDTH_UM")
    main(sys.argv[1], float(sys.argv[2]), float(sys.argv[3]))
