#!/usr/bin/env python3
# Prints the cycle model's step times on the bench's +test=workload job, for
# the comparison with the RTL in runs/sizing.rst.
import collections
import sys

import cycle_model

WORKLOAD_LETTERS = "abcdefghijkx0123. "
MASK = 0xFFFFFFFF


# the bench's stimulus generator, xorshift from +seed
class Stimulus:
    def __init__(self, seed):
        self.state = 0x2545F491 ^ ((seed * 0x9E3779B9) & MASK)
        if self.state == 0:
            self.state = 1

    def next(self):
        state = self.state
        state ^= (state << 13) & MASK
        state ^= state >> 17
        state ^= (state << 5) & MASK
        self.state = state
        return state

    def text(self, length, letters):
        return bytes(ord(letters[self.next() % len(letters)]) for _ in range(length))


# graph.workload(8, ...): 16 sources on any byte, each feeding two of 16 leaves
def bench_graph():
    graph = cycle_model.Graph()
    any_byte = graph.add_class(range(256))
    leaf_classes = [
        graph.add_class(b"e"),
        graph.add_class(range(ord("0"), ord("3") + 1)),
        graph.add_class(b"."),
        graph.add_class(b"x"),
        graph.add_class(range(ord("a"), ord("f") + 1)),
    ]
    for source in range(16):
        base = 0 if source < 8 else 8
        graph.node_class[source] = any_byte
        graph.successors[source] = [16 + source, 16 + base + (source + 1) % 8]
        graph.match[source] = False
    for leaf in range(16):
        kind = leaf % 8
        graph.node_class[16 + leaf] = leaf_classes[kind] if kind < 5 else any_byte
        graph.successors[16 + leaf] = []
        graph.match[16 + leaf] = kind < 4
    graph.start = list(range(8))
    return graph


# Two tags are drawn first. Verilator evaluates the arguments of source.pair()
# from the right, so the second job's payload is drawn before the first's.
def bench_payloads(seed):
    stimulus = Stimulus(seed)
    tags = set()
    while len(tags) < 2:
        tags.add(stimulus.next() & 0xFFFF)
    second = stimulus.text(1500, WORKLOAD_LETTERS)
    first = stimulus.text(1500, WORKLOAD_LETTERS)
    return [first, second]


class TimedEngine(cycle_model.Engine):
    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.starts = ([], [])
        self.ends = ([], [])
        self.issues = ([], [])

    def start_step(self, number):
        super().start_step(number)
        self.starts[number].append(self.cycle)
        self.issues[number].append(0)

    def pop_group(self, state):
        group = super().pop_group(state)
        number = self.contexts.index(state)
        if group:
            self.issues[number][-1] += 1
        return group

    def end_step(self, number):
        self.ends[number].append(self.cycle)
        super().end_step(number)


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    shown = [int(byte) for byte in sys.argv[2].split(",")] if len(sys.argv) > 2 else [0, 1, 2, 100, 101]
    engine = TimedEngine(bench_graph(), bench_payloads(seed), False, 4, 1)
    result = engine.run()
    print("cycle model on the bench's workload job, seed {}: {} cycles for {} bytes, {:.3f} cycles per byte".format(
        seed, result["cycles"], result["bytes"], result["cycles_per_byte"]))
    for number in (0, 1):
        steps = list(zip(engine.starts[number], engine.issues[number], engine.ends[number]))
        head = collections.Counter(after[0] - before[2] for before, after in zip(steps, steps[1:]))
        period = collections.Counter(after[0] - before[0] for before, after in zip(steps, steps[1:]))
        print("context {}: {} steps, step end to next issue {}, step {}".format(
            number, len(steps), sorted(head.items()), sorted(period.items())))
        for byte in shown:
            if byte < len(steps):
                start, issue, end = steps[byte]
                print("  byte {:>4}: first issue {:>5}, {} issue cycles, step end {:>5}".format(byte, start, issue, end))


if __name__ == "__main__":
    main()
