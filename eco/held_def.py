"""Holds or releases the wiring of the nets that an ECO did not touch.

    held_def.py hold DEF TOUCHED GUIDES OUT_DEF OUT_GUIDES HELD
    held_def.py release DEF HELD OUT_DEF

hold: in the NETS section of DEF, every routed net that is not named in
TOUCHED gets its wiring's status changed from ROUTED to FIXED, so that the
detailed router keeps it as it is, and the touched nets lose any wiring left.
The guides in GUIDES are cut down to the touched nets. The names of the held
nets go to HELD, one a line.

release: the nets named in HELD get back the status ROUTED.

A net in the NETS section is one record, from its '- NAME' line to the line
that ends in ';'. The wiring is the last part of a record. Anything that this
script does not expect (a net already FIXED or COVER, an attribute after the
wiring, a touched net that the DEF does not hold) stops it with an error.
"""

import sys


def records(lines):
    """Splits a DEF into the part before NETS, the net records and the rest."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise SystemExit("held_def: no NETS section")
    nets = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.lstrip().startswith("- "):
            raise SystemExit(f"held_def: unexpected line in NETS: {line.rstrip()}")
        current.append(line)
        if line.rstrip().endswith(";"):
            nets.append(current)
            current = []
    if current:
        raise SystemExit("held_def: the last net record has no end")
    return lines[:start + 1], nets, lines[end:]


def net_name(record):
    return record[0].split()[1]


def wiring_start(record):
    """The index of the line that opens the wiring, or None."""
    found = None
    for index, line in enumerate(record):
        words = line.split()
        for position, word in enumerate(words[:-1]):
            if word == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if words[position + 1] != "ROUTED":
                    raise SystemExit(f"held_def: {net_name(record)} has {words[position + 1]} wiring")
                if position != 0:
                    raise SystemExit(f"held_def: {net_name(record)} has its wiring inside a line")
                found = index
            elif word == "+" and found is not None:
                raise SystemExit(f"held_def: {net_name(record)} has an attribute after its wiring")
    return found


def hold(def_path, touched_path, guides_path, out_def, out_guides, held_path):
    with open(touched_path) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    with open(def_path) as handle:
        head, nets, tail = records(handle.readlines())
    out = []
    held = []
    seen = set()
    for record in nets:
        name = net_name(record)
        start = wiring_start(record)
        if name in touched:
            seen.add(name)
            if start is not None:
                record = record[:start]
                record[-1] = record[-1].rstrip("\n") + " ;\n"
        elif start is not None:
            line = record[start]
            record = record[:start] + [line.replace("+ ROUTED", "+ FIXED", 1)] + record[start + 1:]
            held.append(name)
        out.extend(record)
    missing = touched - seen
    if missing:
        raise SystemExit(f"held_def: {len(missing)} touched nets are not in the DEF, {sorted(missing)[:5]}")
    with open(out_def, "w") as handle:
        handle.writelines(head + out + tail)
    with open(held_path, "w") as handle:
        handle.write("".join(name + "\n" for name in held))

    # guides: a net's name, then its boxes between '(' and ')'
    with open(guides_path) as handle:
        lines = handle.read().split("\n")
    kept = []
    index = 0
    found = set()
    while index < len(lines):
        name = lines[index].strip()
        if not name:
            index += 1
            continue
        if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
            raise SystemExit(f"held_def: unexpected guide line {lines[index]}")
        close = lines.index(")", index + 2)
        if name in touched:
            kept.extend(lines[index:close + 1])
            found.add(name)
        index = close + 1
    if touched - found:
        raise SystemExit(f"held_def: {len(touched - found)} touched nets have no guides, {sorted(touched - found)[:5]}")
    with open(out_guides, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"held_def: {len(touched)} nets to route, {len(held)} held")


def release(def_path, held_path, out_def):
    with open(held_path) as handle:
        held = {line.strip() for line in handle if line.strip()}
    with open(def_path) as handle:
        head, nets, tail = records(handle.readlines())
    out = []
    released = 0
    for record in nets:
        name = net_name(record)
        if name in held:
            index = next((i for i, line in enumerate(record) if line.split()[:2] == ["+", "FIXED"]), None)
            if index is None:
                raise SystemExit(f"held_def: the held net {name} is no longer FIXED")
            record = list(record)
            record[index] = record[index].replace("+ FIXED", "+ ROUTED", 1)
            released += 1
        else:
            wiring_start(record)
        out.extend(record)
    if released != len(held):
        raise SystemExit(f"held_def: {len(held) - released} held nets are not in the routed DEF")
    with open(out_def, "w") as handle:
        handle.writelines(head + out + tail)
    print(f"held_def: {released} nets released")


if __name__ == "__main__":
    if len(sys.argv) == 8 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "release":
        release(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
