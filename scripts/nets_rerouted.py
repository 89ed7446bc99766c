#!/usr/bin/env python3
"""Count the signal nets whose routed wiring differs between two DEF files.

usage: nets_rerouted.py START.def END.def [LIMIT]
Prints each changed net (new and removed nets too) and the count; fails if
the count is above LIMIT, or if either file has no routed net.
"""
import re
import sys


def routes(path):
    nets = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"nets_rerouted: no NETS section in {path}")
    for statement in section.group(1).split(";\n"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        wiring = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b.*", statement, re.S)
        nets[name] = " ".join(wiring.group(0).split()) if wiring else ""
    if not any(nets.values()):
        sys.exit(f"nets_rerouted: {path} has no routed net")
    return nets


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    start = routes(sys.argv[1])
    end = routes(sys.argv[2])
    changed = sorted(name for name in set(start) | set(end) if start.get(name) != end.get(name))
    for name in changed:
        kind = "new" if name not in start else "removed" if name not in end else "rerouted"
        print(f"{kind} {name}")
    print(f"nets rerouted: {len(changed)} of {len(start)}")
    if len(sys.argv) == 4 and len(changed) > int(sys.argv[3]):
        sys.exit(f"nets_rerouted: FAIL {len(changed)} nets rerouted, above {sys.argv[3]}")


if __name__ == "__main__":
    main()
