#!/usr/bin/env python3
# Tallies the step times that tests/cases/step_probe.sv prints, over one job
# pair from its first descriptor to its last close record.
import collections
import sys


def read(path, closes):
    events = []
    for line in open(path):
        fields = line.split()
        if len(fields) > 2 and fields[0] == "P":
            events.append((fields[1], int(fields[2]), fields[3:]))
    first = next(cycle for kind, cycle, _ in events if kind == "DESC")
    ends = [cycle for kind, cycle, _ in events if kind == "CLOSE" and cycle > first]
    last = ends[closes - 1]
    return first, last, [event for event in events if first <= event[1] <= last]


def steps(events):
    found = {0: [], 1: []}
    current = {0: None, 1: None}
    for kind, cycle, rest in events:
        if kind == "SWAP":
            context = int(rest[0])
            if current[context] is not None and current[context]["issues"]:
                current[context]["swap"] = cycle
                found[context].append(current[context])
            current[context] = {"issues": [], "nodes": 0, "late_class": False}
        elif kind == "ISSUE" and current[int(rest[0])] is not None:
            current[int(rest[0])]["issues"].append(cycle)
            current[int(rest[0])]["nodes"] += int(rest[1])
        elif kind == "CLASS" and current[int(rest[0])] is not None and rest[1] == "0":
            current[int(rest[0])]["late_class"] = True
    return found


def main():
    path = sys.argv[1]
    closes = int(sys.argv[2]) if len(sys.argv) > 2 else 2
    shown = [int(byte) for byte in sys.argv[3].split(",")] if len(sys.argv) > 3 else [0, 1, 2, 100, 101]
    first, last, events = read(path, closes)
    found = steps(events)
    total = sum(len(found[context]) for context in found)
    print("first descriptor {}, last close {}: {} cycles for {} bytes, {:.3f} cycles per byte".format(
        first, last, last - first, total, (last - first) / total))
    counts = collections.Counter(kind for kind, _, _ in events)
    print("cycles with E0 held by the reservation or a close {}, hold {}, refused grant {}".format(
        counts["BLOCK"], counts["HOLD"], counts["NOGRANT"]))
    for context in (0, 1):
        rows = found[context]
        if not rows:
            continue
        tail = collections.Counter(row["swap"] - row["issues"][-1] for row in rows)
        head = collections.Counter(after["issues"][0] - before["swap"] for before, after in zip(rows, rows[1:]))
        period = collections.Counter(after["issues"][0] - before["issues"][0] for before, after in zip(rows, rows[1:]))
        late = sum(row["late_class"] for row in rows)
        print("context {}: {} steps, last issue to swap {}, swap to next issue {}, step {}, class word after the swap {}".format(
            context, len(rows), sorted(tail.items()), sorted(head.items()), sorted(period.items()), late))
        for byte in shown:
            if byte < len(rows):
                row = rows[byte]
                print("  byte {:>4}: first issue {:>5}, {} issue cycles, {:>2} nodes, swap {:>5}".format(
                    byte, row["issues"][0] - first, len(row["issues"]), row["nodes"], row["swap"] - first))


if __name__ == "__main__":
    main()
