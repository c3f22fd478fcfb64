#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = [-50, -40, -30, -20, -10, 0, 5, 10, 15, 20]
END_LINE = re.compile(r"^(\S+)(?: \([^)]*\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")


def read_ends(path):
    slacks = {}
    group = None
    with open(path) as report:
        for line in report:
            heading = re.match(r"^min_delay/hold group (\S+)", line)
            if heading:
                group = heading.group(1)
                continue
            match = END_LINE.match(line)
            if match and group is not None:
                pin, slack = match.group(1), float(match.group(2))
                slacks[pin] = min(slack, slacks.get(pin, slack))
    return slacks


def bin_labels(edges):
    labels = [f"<{edges[0]}"]
    labels += [f"{low}..{high}" for low, high in zip(edges, edges[1:])]
    labels.append(f">{edges[-1]}")
    return labels


def bin_index(slack, edges):
    for index, edge in enumerate(edges):
        if slack < edge:
            return index
    return len(edges)


def main():
    parser = argparse.ArgumentParser(description="Hold slack of a report_checks -format end report, binned by ps")
    parser.add_argument("report")
    parser.add_argument("--edges", default=",".join(map(str, EDGES)), help="bin edges in ps, ascending")
    args = parser.parse_args()
    edges = [float(edge) if "." in edge else int(edge) for edge in args.edges.split(",")]

    counts = {"scan": [0] * (len(edges) + 1), "functional": [0] * (len(edges) + 1)}
    for pin, slack in read_ends(args.report).items():
        kind = "scan" if pin.endswith("/SI") else "functional"
        counts[kind][bin_index(slack, edges)] += 1

    labels = bin_labels(edges)
    width = max(8, *map(len, labels))
    sys.stdout.write(f"{'slack ps':<{width}} {'scan SI':>8} {'functional':>10}\n")
    for index, label in enumerate(labels):
        sys.stdout.write(f"{label:<{width}} {counts['scan'][index]:>8} {counts['functional'][index]:>10}\n")
    sys.stdout.write(f"{'total':<{width}} {sum(counts['scan']):>8} {sum(counts['functional']):>10}\n")


if __name__ == "__main__":
    main()
