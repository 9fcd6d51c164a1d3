#!/usr/bin/env python3
"""Per-stage table of worst setup slack, from scripts/stage_paths.tcl.

    python3 scripts/stage_table.py RULES PATHS [PATHS ...]

RULES is grade/stages.txt. PATHS are outputs of scripts/stage_paths.tcl
(slack, endpoint, startpoint a line); with several, one column each. The
table gives, for each stage, the worst slack, the endpoints below zero and
the worst path's start and end. It fails on an endpoint that no rule
places and on a line it cannot read.
"""
import re
import sys


def load_rules(path):
    rules = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"stage_table: {path}:{number}: not three tab-separated fields")
            rules.append((re.compile(fields[0]), fields[1], fields[2]))
    return rules


def place(rules, end, start):
    name = start if re.match(r"_\d+_/", end) else end
    for pattern, key, _ in rules:
        if pattern.search(name):
            return key
    return None


def load_paths(rules, path):
    stages = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"stage_table: {path}:{number}: unread line: {line.rstrip()}")
            slack, end, start = float(fields[0]), fields[1], fields[2]
            key = place(rules, end, start)
            if key is None:
                sys.exit(f"stage_table: {path}:{number}: no stage for endpoint {end} (from {start})")
            worst, failing, example = stages.get(key, (None, 0, None))
            if worst is None or slack < worst:
                worst, example = slack, (start, end)
            stages[key] = (worst, failing + (slack < 0), example)
    return stages


def short(pin):
    return re.sub(r"\$_\w+", "", pin)


def main():
    rules = load_rules(sys.argv[1])
    tables = [load_paths(rules, path) for path in sys.argv[2:]]
    keys = []
    for _, key, description in rules:
        if key not in [k for k, _ in keys]:
            keys.append((key, description))
    header = ["stage", "work"]
    for path in sys.argv[2:]:
        header += [f"worst ps ({path.rsplit('/', 1)[-1]})", "below 0"]
    header.append("worst path (last column)")
    print(" | ".join(header))
    for key, description in keys:
        row = [key, description]
        example = ""
        for table in tables:
            if key in table:
                worst, failing, (start, end) = table[key]
                row += [f"{worst:.1f}", str(failing)]
                example = f"{short(start)} -> {short(end)}"
            else:
                row += [">200", "0"]
                example = ""
        row.append(example)
        print(" | ".join(row))


if __name__ == "__main__":
    main()
