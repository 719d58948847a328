#!/usr/bin/env python3
# Writes the loop-heavy workload for the bench's loops run: the five
# placements of its seven rules, their payloads and the matches that the rules
# give on them.
import random
import re
import sys

RULES = ["a.*b", "c.*d", "e.*fg", "[0-9]+/", "b[a-z]+e", "h[0-9]+\\.", "/.*h"]
SEEDS = [21, 31, 41, 51, 61]
NODE_COUNT = 1024
BANKS = 8
JOB_BYTES = 1500
BYTES_PER_LINE = 32
OUTPUT = "tests/cases/loop_heavy_workload.txt"

# payload characters and their weights out of 50
WEIGHTS = [("a", 6), ("b", 4), ("c", 4), ("d", 4), ("e", 4), ("f", 3), ("g", 2), ("h", 3),
           ("0", 3), ("1", 3), ("2", 3), ("3", 3), (" ", 4), (".", 2), ("/", 2)]


def positions(rule):
    found = []
    i = 0
    while i < len(rule):
        if rule[i] == "[":
            end = rule.index("]", i)
            atom = rule[i:end + 1]
            members = frozenset(range(ord(rule[i + 1]), ord(rule[i + 3]) + 1))
            i = end + 1
        elif rule[i] == "\\":
            atom = rule[i:i + 2]
            members = frozenset([ord(rule[i + 1])])
            i += 2
        elif rule[i] == ".":
            atom = "."
            members = frozenset(range(256))
            i += 1
        else:
            atom = rule[i]
            members = frozenset([ord(rule[i])])
            i += 1
        loop = ""
        if i < len(rule) and rule[i] in "*+":
            loop = rule[i]
            i += 1
        found.append({"atom": atom, "members": members, "loop": loop})
    return found


def build_classes(rules):
    classes = []
    for rule in rules:
        for position in rule:
            if position["members"] not in classes:
                classes.append(position["members"])
    return classes


def place(rules, seed):
    permutation = list(range(NODE_COUNT))
    random.Random(seed).shuffle(permutation)
    used = set()

    def first_unused(bank=None):
        for node in permutation:
            if node not in used and (bank is None or node % BANKS == bank):
                used.add(node)
                return node
        raise SystemExit("no free node ID")

    ids = []
    for rule in rules:
        rule_ids = []
        for index in range(len(rule)):
            if index > 0 and rule[index - 1]["loop"]:
                rule_ids.append(first_unused(rule_ids[index - 1] % BANKS))
            else:
                rule_ids.append(first_unused())
        ids.append(rule_ids)
    return ids


def build_nodes(rules, ids, classes):
    nodes = []
    for number, rule in enumerate(rules, start=1):
        for index, position in enumerate(rule):
            successors = []
            if position["loop"]:
                successors.append(ids[number - 1][index])
            if index + 1 < len(rule):
                successors.append(ids[number - 1][index + 1])
                if rule[index + 1]["loop"] == "*" and index + 2 < len(rule):
                    successors.append(ids[number - 1][index + 2])
            last = index + 1 == len(rule)
            nodes.append({"id": ids[number - 1][index], "class": classes.index(position["members"]),
                          "match": int(last), "rule": number if last else 0, "successors": successors})
    return nodes


def payloads(seed):
    draw = random.Random(seed + 1)
    characters = [ord(character) for character, _ in WEIGHTS]
    weights = [weight for _, weight in WEIGHTS]
    return [[draw.choices(characters, weights)[0] for _ in range(JOB_BYTES)] for _ in range(2)]


# Matches from the rule text through Python's re: a match of a rule ends at
# offset k when the reversed rule matches the reversed payload from k.
def rule_matches(rules, text):
    reversed_text = bytes(reversed(text))
    found = []
    patterns = []
    for rule in rules:
        pattern = "".join(position["atom"] + (position["loop"] + "?" if position["loop"] else "")
                          for position in reversed(rule))
        patterns.append(re.compile(pattern.encode(), re.DOTALL))
    for offset in range(len(text)):
        for number, pattern in enumerate(patterns, start=1):
            if pattern.match(reversed_text, len(text) - 1 - offset):
                found.append((offset, number))
    return found


# the same matches as the engine finds them on the graph, for an unanchored job
def graph_matches(nodes, start, classes, text):
    by_id = {node["id"]: node for node in nodes}
    current = list(start)
    found = []
    for offset, value in enumerate(text):
        following = []
        for node_id in current:
            node = by_id[node_id]
            if value not in classes[node["class"]]:
                continue
            if node["match"]:
                found.append((offset, node["rule"]))
            following += [successor for successor in node["successors"] if successor not in following]
        current = following + [node_id for node_id in start if node_id not in following]
    return sorted(found)


def check(nodes):
    if len(nodes) != 21 or len({node["id"] for node in nodes}) != 21:
        raise SystemExit("placement does not hold 21 distinct nodes")
    by_id = {node["id"]: node for node in nodes}
    for node in nodes:
        if node["id"] in node["successors"]:
            for successor in node["successors"]:
                if successor % BANKS != node["id"] % BANKS:
                    raise SystemExit(f"loop node {node['id']} has successor {successor} in another bank")
        if len(node["successors"]) > 4 or any(successor not in by_id for successor in node["successors"]):
            raise SystemExit(f"node {node['id']} has a bad successor list")


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else OUTPUT
    rules = [positions(rule) for rule in RULES]
    classes = build_classes(rules)
    if len(classes) != 13:
        raise SystemExit(f"{len(classes)} classes, the specification has 13")

    lines = ["# generated by tests/cases/loop_heavy_workload.py; regenerate from the project root with "
             "python3 tests/cases/loop_heavy_workload.py"]
    lines.append(f"classes {len(classes)}")
    for index, members in enumerate(classes):
        low, high = min(members), max(members)
        if len(members) != high - low + 1:
            raise SystemExit(f"class {index} is not one range of bytes")
        lines.append(f"class {index} {low:02x} {high:02x}")

    for seed in SEEDS:
        ids = place(rules, seed)
        nodes = build_nodes(rules, ids, classes)
        check(nodes)
        start = [rule_ids[0] for rule_ids in ids]
        lines.append(f"placement {seed}")
        lines.append(f"nodes {len(nodes)}")
        for node in nodes:
            successors = " ".join(str(successor) for successor in node["successors"])
            lines.append(f"node {node['id']} {node['class']} {node['match']} {node['rule']} "
                         f"{len(node['successors'])} {successors}".rstrip())
        lines.append(f"start {len(start)} " + " ".join(str(node_id) for node_id in start))
        for context, text in enumerate(payloads(seed)):
            expected = rule_matches(rules, text)
            if expected != graph_matches(nodes, start, classes, text):
                raise SystemExit(f"placement {seed} context {context}: the graph and the rules match differently")
            lines.append(f"job {context} {len(text)}")
            for first in range(0, len(text), BYTES_PER_LINE):
                lines.append(" ".join(f"{value:02x}" for value in text[first:first + BYTES_PER_LINE]))
            lines.append(f"matches {len(expected)}")
            lines += [f"{offset} {rule}" for offset, rule in expected]
    lines.append("end")

    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
