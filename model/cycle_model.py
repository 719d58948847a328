#!/usr/bin/env python3
import math
import random

BANKS = 8
QUEUE_DEPTH = 4
LIST_SIZE = 32
APPEND_WIDTH = 8
START_MERGE_WIDTH = 4
CONTEXT_BUFFER_WORDS = 64
SEGMENT_BYTES = 256
JOB_BYTES = 1500
PREFETCH_CYCLES = 2
RATED_ACTIVE = 16
WORKER_COUNTS = (3, 4, 5, 6)
LOOP_SEEDS = (21, 31, 41, 51, 61)


def bank_of(node):
    return node & 7


class Graph:
    def __init__(self):
        self.classes = []
        self.node_class = {}
        self.successors = {}
        self.match = {}
        self.start = []

    def add_class(self, members):
        table = bytearray(256)
        for value in members:
            table[value] = 1
        self.classes.append(table)
        return len(self.classes) - 1

    def fires(self, node, byte):
        return self.classes[self.node_class[node]][byte] == 1


# rated workload graph

def rated_graph(seed):
    rng = random.Random(seed)
    graph = Graph()
    residue_classes = [graph.add_class(b for b in range(256) if b % 4 == k) for k in range(4)]

    layers = 1024 // RATED_ACTIVE
    rows = list(range(128))
    rng.shuffle(rows)
    layer_nodes = []
    for layer in range(layers):
        # two quartets cover the eight banks once, so every layer holds two nodes per bank
        nodes = []
        for half in range(2):
            banks = list(range(BANKS))
            rng.shuffle(banks)
            row = rows[(2 * layer + half) % 128]
            nodes.extend(row * 8 + bank for bank in banks)
        layer_nodes.append(nodes)

    for layer in range(layers):
        following = layer_nodes[(layer + 1) % layers]
        for position, node in enumerate(layer_nodes[layer]):
            residue = position // 4
            member = position % 4
            graph.node_class[node] = residue_classes[residue]
            quartet = following[4 * member:4 * member + 4]
            graph.successors[node] = quartet
            graph.match[node] = (position == 0)

    graph.start = list(layer_nodes[0])
    return graph


# loop-heavy graph

def char_set(text):
    return [ord(c) for c in text]


LOOP_ALPHABET = "abcdefgh0123 ./"

LOOP_RULES = [
    [("a", "1"), ("any", "*"), ("b", "1")],
    [("c", "1"), ("any", "*"), ("d", "1")],
    [("e", "1"), ("any", "*"), ("f", "1"), ("g", "1")],
    [("digit", "+"), ("/", "1")],
    [("b", "1"), ("lower", "+"), ("e", "1")],
    [("h", "1"), ("digit", "+"), (".", "1")],
    [("/", "1"), ("any", "*"), ("h", "1")],
]

LOOP_CLASSES = {
    "any": list(range(256)),
    "digit": char_set("0123456789"),
    "lower": char_set("abcdefghijklmnopqrstuvwxyz"),
}


def loop_graph(seed):
    rng = random.Random(seed)
    graph = Graph()
    class_index = {}

    def class_for(name):
        if name not in class_index:
            members = LOOP_CLASSES.get(name, char_set(name))
            class_index[name] = graph.add_class(members)
        return class_index[name]

    free_ids = list(range(1024))
    rng.shuffle(free_ids)

    def take_id(bank=None):
        for index, node in enumerate(free_ids):
            if bank is None or bank_of(node) == bank:
                return free_ids.pop(index)
        raise RuntimeError("no free node in bank")

    for rule in LOOP_RULES:
        count = len(rule)
        nullable = [quantifier == "*" for _, quantifier in rule]

        def first_from(index):
            positions = []
            while index < count:
                positions.append(index)
                if not nullable[index]:
                    break
                index += 1
            return positions

        follow = []
        for index, (_, quantifier) in enumerate(rule):
            positions = []
            if quantifier in "*+":
                positions.append(index)
            positions.extend(first_from(index + 1))
            follow.append(positions)

        # a loop position and its successors share one bank, the worst case that random placement allows
        ids = [None] * count
        for index, (_, quantifier) in enumerate(rule):
            if ids[index] is None:
                ids[index] = take_id()
            if quantifier in "*+":
                for successor in follow[index]:
                    if ids[successor] is None:
                        ids[successor] = take_id(bank_of(ids[index]))

        for index, (name, _) in enumerate(rule):
            node = ids[index]
            graph.node_class[node] = class_for(name)
            graph.successors[node] = [ids[s] for s in follow[index]][:4]
            graph.match[node] = all(nullable[index + 1:])
        graph.start.extend(ids[p] for p in first_from(0))
    return graph


# sixteen nodes active at every byte, each with four successors among them in
# distinct banks

def sixteen_graph(nodes, successors):
    graph = Graph()
    every_byte = graph.add_class(range(256))
    for index, node in enumerate(nodes):
        graph.node_class[node] = every_byte
        graph.successors[node] = [nodes[other] for other in successors(index)]
        graph.match[node] = index == 0
    graph.start = list(nodes)
    return graph


def sixteen_graphs():
    return [
        ("A", sixteen_graph(list(range(100, 116)), lambda j: [j, (j + 5) % 16, (j + 10) % 16, (j + 15) % 16])),
        ("B", sixteen_graph([8 * row + bank for row in range(1, 5) for bank in range(4)],
                            lambda i: [(i + k) % 16 for k in range(4)])),
        ("C", sixteen_graph(list(range(16)), lambda i: [(i + k) % 16 for k in range(4)])),
    ]


# sixteen successors for one bank

def burst_graph():
    graph = Graph()
    every_byte = graph.add_class(range(256))
    spread = [row * 8 + bank for row in range(2) for bank in range(BANKS)]
    one_bank = [(row + 2) * 8 for row in range(RATED_ACTIVE)]
    for node, successor in zip(spread, one_bank):
        graph.node_class[node] = every_byte
        graph.successors[node] = [successor]
        graph.match[node] = False
        graph.node_class[successor] = every_byte
        graph.successors[successor] = [node]
        graph.match[successor] = True
    graph.start = list(spread)
    return graph


# payload and segments

def rated_payload(seed):
    rng = random.Random(seed)
    return [bytes(rng.randrange(256) for _ in range(JOB_BYTES)) for _ in range(2)]


def loop_payload(seed):
    rng = random.Random(seed)
    weights = [6, 4, 4, 4, 4, 3, 2, 3, 3, 3, 3, 3, 4, 2, 2]
    letters = [ord(c) for c in LOOP_ALPHABET]
    return [bytes(rng.choices(letters, weights)[0] for _ in range(JOB_BYTES)) for _ in range(2)]


def interleaved_segments(jobs):
    per_job = []
    for context, payload in enumerate(jobs):
        segments = []
        for offset in range(0, len(payload), SEGMENT_BYTES):
            segments.append((context, offset, min(SEGMENT_BYTES, len(payload) - offset)))
        per_job.append(segments)
    order = []
    for index in range(max(len(s) for s in per_job)):
        for segments in per_job:
            if index < len(segments):
                order.append(segments[index])
    return order


# engine

class Context:
    def __init__(self, payload, anchored):
        self.payload = payload
        self.anchored = anchored
        self.byte_index = 0
        self.available_bytes = 0
        self.available_at = []
        self.free_words = CONTEXT_BUFFER_WORDS
        self.in_step = False
        self.issue_done = True
        self.pending = []
        self.current = []
        self.next_list = []
        self.visited = set()
        self.queues = [[] for _ in range(BANKS)]
        self.start_left = []
        self.start_ready_cycle = 0
        self.append_register = []
        self.in_flight = 0
        self.done = False
        self.steps = 0
        self.active_total = 0
        self.issue_cycles = 0
        self.overflows = 0


class Engine:
    def __init__(self, graph, jobs, anchored, workers, check_ports):
        self.graph = graph
        self.workers = workers
        self.check_ports = check_ports
        self.contexts = [Context(payload, anchored) for payload in jobs]
        self.segments = interleaved_segments(jobs)
        self.segment_index = 0
        self.beats_left = 0
        self.receiving = None
        self.front = [None, None, None]
        self.held = None
        self.owner = None
        self.last_owner = 1
        self.rotation = 0
        self.cycle = 0
        self.held_cycles = 0
        self.peak_queue = 0
        self.grant_conflicts = 0

    # payload stream, one beat per cycle, a descriptor first
    def ingress(self):
        if self.receiving is None and self.segment_index < len(self.segments):
            context, offset, length = self.segments[self.segment_index]
            words = math.ceil(length / 8)
            if self.contexts[context].free_words >= words:
                self.contexts[context].free_words -= words
                self.receiving = (context, offset, length)
                self.beats_left = 1 + words
                self.segment_index += 1
        if self.receiving is not None:
            self.beats_left -= 1
            if self.beats_left == 0:
                context, offset, length = self.receiving
                state = self.contexts[context]
                state.available_bytes = offset + length
                state.available_at.append((offset + length, self.cycle + 1 + PREFETCH_CYCLES))
                self.receiving = None

    def byte_ready(self, state):
        if state.byte_index >= state.available_bytes:
            return False
        for end, ready in state.available_at:
            if state.byte_index < end:
                return self.cycle >= ready
        return False

    def release(self, state, index):
        last_of_word = index % 8 == 7
        last_of_segment = (index + 1) % SEGMENT_BYTES == 0 or index + 1 == len(state.payload)
        if last_of_word or last_of_segment:
            state.free_words += 1

    def start_step(self, number):
        state = self.contexts[number]
        if state.byte_index == 0:
            state.current = list(self.graph.start)
        else:
            state.current = state.next_list
        state.next_list = []
        state.visited = set()
        state.pending = list(state.current)
        state.in_step = True
        state.issue_done = len(state.pending) == 0
        state.steps += 1
        state.active_total += len(state.current)
        if not state.anchored and state.byte_index + 1 < len(state.payload):
            state.start_left = list(self.graph.start)
            state.start_ready_cycle = self.cycle + 4
        else:
            state.start_left = []

    def end_step(self, number):
        state = self.contexts[number]
        self.check_next_list(state)
        state.in_step = False
        self.release(state, state.byte_index)
        state.byte_index += 1
        if state.byte_index == len(state.payload):
            state.done = True

    # the pipeline must give the same next list as a plain set step
    def check_next_list(self, state):
        byte = state.payload[state.byte_index]
        expected = set()
        for node in state.current:
            if self.graph.fires(node, byte):
                expected.update(self.graph.successors[node])
        if not state.anchored and state.byte_index + 1 < len(state.payload):
            expected.update(self.graph.start)
        appended = set(state.next_list)
        if len(appended) != len(state.next_list):
            raise RuntimeError("node appended twice at cycle {}".format(self.cycle))
        if state.overflows == 0 and appended != expected:
            raise RuntimeError("next list differs at cycle {}".format(self.cycle))

    # e0: up to one entry per bank, rotating bank priority
    def pop_group(self, state):
        by_bank = {}
        for position, node in enumerate(state.pending):
            by_bank.setdefault(bank_of(node), position)
        chosen = []
        for offset in range(BANKS):
            bank = (self.rotation + offset) % BANKS
            if bank in by_bank and len(chosen) < self.workers:
                chosen.append(by_bank[bank])
        if chosen:
            self.rotation = (bank_of(state.pending[chosen[-1]]) + 1) % BANKS
        group = [state.pending[p] for p in chosen]
        for position in sorted(chosen, reverse=True):
            del state.pending[position]
        return group

    def crossbar(self, group):
        granted = set()
        for _, node in group[1]:
            if bank_of(node) in granted:
                self.grant_conflicts += 1
            granted.add(bank_of(node))

    def choose_owner(self):
        if self.owner is not None and not self.contexts[self.owner].issue_done:
            return
        self.owner = None
        order = [1 - self.last_owner, self.last_owner]
        for number in order:
            state = self.contexts[number]
            if not state.done and not state.in_step and self.byte_ready(state):
                self.start_step(number)
                self.owner = number
                self.last_owner = number
                return

    def step(self):
        contexts = self.contexts

        # e6 append
        for state in contexts:
            for node in state.append_register:
                if len(state.next_list) < LIST_SIZE:
                    state.next_list.append(node)
                else:
                    state.overflows += 1
                state.in_flight -= 1
            state.append_register = []

        # e5 check and set
        for state in contexts:
            passed = []
            for port in range(self.check_ports):
                for bank in range(BANKS):
                    queue = state.queues[bank]
                    if not queue or len(passed) >= APPEND_WIDTH:
                        continue
                    node = queue.pop(0)
                    if node in state.visited:
                        state.in_flight -= 1
                    else:
                        state.visited.add(node)
                        passed.append(node)
            state.append_register = passed

        # e4 successor network into the filter queues
        offered = {0: set(), 1: set()}

        def offer(number, nodes):
            state = contexts[number]
            left = []
            for node in nodes:
                if node in offered[number]:
                    continue
                queue = state.queues[bank_of(node)]
                if len(queue) < QUEUE_DEPTH:
                    queue.append(node)
                    offered[number].add(node)
                    state.in_flight += 1
                else:
                    left.append(node)
            return left

        if self.held is not None:
            number, remaining = self.held
            left = [offer(number, nodes) for nodes in remaining]
            if any(left):
                self.held = (number, left)
                self.held_cycles += 1
            else:
                contexts[number].in_flight -= len(remaining)
                self.held = None

        # the start table joins the network with the step's first group, after held successors
        for number, state in enumerate(contexts):
            if state.start_left and self.cycle >= state.start_ready_cycle:
                batch = state.start_left[:START_MERGE_WIDTH]
                left = offer(number, batch)
                state.start_left = left + state.start_left[START_MERGE_WIDTH:]

        for state in contexts:
            occupancy = max(len(queue) for queue in state.queues)
            self.peak_queue = max(self.peak_queue, occupancy)

        # e0 to e3 advance only behind an empty e4
        advance = self.held is None
        if advance:
            arriving = self.front[2]
            if arriving is not None:
                number, members = arriving
                state = contexts[number]
                byte = state.payload[state.byte_index]
                # a node that does not fire leaves the count here, one that fires stays until its successors are queued
                successor_lists = []
                for _, node in members:
                    if self.graph.fires(node, byte):
                        successor_lists.append(list(self.graph.successors[node]))
                    else:
                        state.in_flight -= 1
                if successor_lists:
                    self.held = (number, successor_lists)
            self.front[2] = self.front[1]
            self.front[1] = self.front[0]
            self.front[0] = None
            if self.front[1] is not None:
                self.crossbar(self.front[1])

            self.choose_owner()
            if self.owner is not None:
                state = contexts[self.owner]
                group = self.pop_group(state)
                state.issue_cycles += 1
                if group:
                    state.in_flight += len(group)
                    self.front[0] = (self.owner, [(worker, node) for worker, node in enumerate(group)])
                if not state.pending:
                    state.issue_done = True

        # step barrier
        for number, state in enumerate(contexts):
            if state.in_step and state.issue_done and self.owner_released(number):
                if state.in_flight == 0 and not state.start_left and not state.append_register:
                    self.end_step(number)

        self.ingress()
        self.cycle += 1

    def owner_released(self, number):
        return self.owner != number or self.contexts[number].issue_done

    def run(self):
        while not all(state.done for state in self.contexts):
            self.step()
            if self.cycle > 10_000_000:
                raise RuntimeError("model did not finish")
        total_bytes = sum(len(state.payload) for state in self.contexts)
        steps = sum(state.steps for state in self.contexts)
        return {
            "cycles": self.cycle,
            "bytes": total_bytes,
            "cycles_per_byte": self.cycle / total_bytes,
            "active": sum(state.active_total for state in self.contexts) / steps,
            "issue": sum(state.issue_cycles for state in self.contexts) / steps,
            "held": self.held_cycles / total_bytes,
            "peak_queue": self.peak_queue,
            "overflows": sum(state.overflows for state in self.contexts),
            "conflicts": self.grant_conflicts,
        }


def formula(workers):
    issue = math.ceil(RATED_ACTIVE / workers)
    return max(2 * issue, issue + 6) / 2


def average(runs, key):
    return sum(run[key] for run in runs) / len(runs)


def main():
    workloads = [("rated", [(rated_graph(11), rated_payload(12))], True)]
    placements = [(loop_graph(seed), loop_payload(seed + 1)) for seed in LOOP_SEEDS]
    workloads.append(("loop-heavy", placements, False))

    results = {}
    for name, cases, anchored in workloads:
        for ports in (1, 2):
            for workers in WORKER_COUNTS:
                results[(name, ports, workers)] = [
                    Engine(graph, jobs, anchored, workers, ports).run() for graph, jobs in cases]

    print("cycles per byte, two interleaved 1,500-byte jobs in 256-byte segments")
    print("loop-heavy: mean and worst of {} random placements".format(len(LOOP_SEEDS)))
    print()
    header = "{:>7}  {:>7}  {:>7}  {:>7}  {:>11}  {:>11}".format(
        "workers", "formula", "rated", "rated", "loop-heavy", "loop-heavy")
    print(header)
    print("{:>7}  {:>7}  {:>7}  {:>7}  {:>11}  {:>11}".format(
        "", "", "1 port", "2 ports", "1 port", "2 ports"))
    print("-" * len(header))
    for workers in WORKER_COUNTS:
        cells = ["{:.2f}".format(formula(workers))]
        for ports in (1, 2):
            cells.append("{:.2f}".format(results[("rated", ports, workers)][0]["cycles_per_byte"]))
        for ports in (1, 2):
            runs = results[("loop-heavy", ports, workers)]
            worst = max(run["cycles_per_byte"] for run in runs)
            cells.append("{:.2f} {:.2f}".format(average(runs, "cycles_per_byte"), worst))
        print("{:>7}  {:>7}  {:>7}  {:>7}  {:>11}  {:>11}".format(workers, *cells))
    print()
    header = "{:<10}  {:>5}  {:>7}  {:>11}  {:>10}  {:>9}  {:>10}  {:>9}".format(
        "workload", "ports", "workers", "active/step", "issue/step", "held/byte", "peak queue", "overflows")
    print(header)
    print("-" * len(header))
    for name, _, _ in workloads:
        for ports in (1, 2):
            for workers in WORKER_COUNTS:
                runs = results[(name, ports, workers)]
                print("{:<10}  {:>5}  {:>7}  {:>11.2f}  {:>10.2f}  {:>9.3f}  {:>10}  {:>9}".format(
                    name, ports, workers, average(runs, "active"), average(runs, "issue"),
                    average(runs, "held"), max(run["peak_queue"] for run in runs),
                    sum(run["overflows"] for run in runs)))
    print()
    print("sixteen nodes with four successors each, 1 port: cycles per byte")
    print("{:>7}  {:>7}  {:>7}  {:>7}".format("workers", "A", "B", "C"))
    for workers in WORKER_COUNTS:
        cells = ["{:.2f}".format(Engine(graph, rated_payload(12), True, workers, 1).run()["cycles_per_byte"])
                 for _, graph in sixteen_graphs()]
        print("{:>7}  {:>7}  {:>7}  {:>7}".format(workers, *cells))
    burst = Engine(burst_graph(), rated_payload(12), True, 4, 1).run()
    print()
    print("burst into one bank, 4 workers, 1 port: {:.2f} cycles per byte, held {:.2f} per byte, peak queue {}".format(
        burst["cycles_per_byte"], burst["held"], burst["peak_queue"]))
    conflicts = sum(run["conflicts"] for runs in results.values() for run in runs)
    print()
    print("crossbar grant conflicts: {}".format(conflicts))
    print("next lists checked against a set step: every step of every run")


if __name__ == "__main__":
    main()
