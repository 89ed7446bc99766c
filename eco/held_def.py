"""The DEF of an ECO's held route, and the splice of its result.

    held_def.py hold DEF TOUCHED GUIDES OUT_DEF OUT_GUIDES HELD
    held_def.py splice DEF ROUTED TOUCHED OUT_DEF

hold: DEF is the whole block after the ECO's edits, with the touched nets
(named in TOUCHED, one a line) unrouted. OUT_DEF is the window of it that
the detailed router needs: the box of the touched nets' cells and guides,
widened by MARGIN_UM on each side. It keeps the cells placed in the window
and the macros, the nets that reach the window, with their connections to
cells outside it left out, the block pins of those nets, and the supply
paths that cross the window. Every kept net that is not touched gets its
wiring's status changed from ROUTED to FIXED, so that the router keeps it
as it is. The guides in GUIDES are cut down to the touched nets
(OUT_GUIDES). The names of the held nets in the window go to HELD.

splice: the records of the touched nets in DEF are replaced by their
records in ROUTED, the routed window, and the whole block is written to
OUT_DEF. Nothing else of DEF changes.

A record runs from its '- NAME' line to the line that ends in ';'. Anything
that this script does not expect (a net that is FIXED or COVER already, an
attribute after the wiring, a touched net that a DEF does not hold or that
the route left unrouted) stops it with an error.
"""

import re
import sys

MARGIN_UM = 10.0
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def section(lines, name):
    """The index of a section's first and END lines."""
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None or end < start:
        raise SystemExit(f"held_def: no {name} section")
    return start, end


def records(lines):
    """Splits a section's body into records."""
    out = []
    current = []
    for line in lines:
        if not current and not line.lstrip().startswith("- "):
            raise SystemExit(f"held_def: unexpected line {line.rstrip()}")
        current.append(line)
        if line.rstrip().endswith(";"):
            out.append(current)
            current = []
    if current:
        raise SystemExit("held_def: the last record has no end")
    return out


def name_of(record):
    return record[0].split()[1]


def wiring_start(record):
    """The index of the line that opens a net's wiring, or None."""
    found = None
    for index, line in enumerate(record):
        words = line.split()
        for position, word in enumerate(words[:-1]):
            if word == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if words[position + 1] != "ROUTED":
                    raise SystemExit(f"held_def: {name_of(record)} has {words[position + 1]} wiring")
                if position != 0:
                    raise SystemExit(f"held_def: {name_of(record)} has its wiring inside a line")
                found = index
            elif word == "+" and found is not None:
                raise SystemExit(f"held_def: {name_of(record)} has an attribute after its wiring")
    return found


def connections(record, start):
    """The (cell, pin) pairs of a net record, from the lines before its wiring."""
    text = " ".join(line for line in record[:start])
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)


def path_boxes(line):
    """The boxes of one wiring path: its segments, and its points."""
    boxes = []
    x = y = None
    previous = None
    for match in POINT.finditer(line):
        if line[match.start() - 5:match.start()].strip().endswith("RECT"):
            continue
        px, py = match.group(1), match.group(2)
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        if previous is None:
            boxes.append((x, y, x, y))
        else:
            boxes.append((min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
        previous = (x, y)
    return boxes


def meets(box, window):
    return box[0] <= window[2] and box[2] >= window[0] and box[1] <= window[3] and box[3] >= window[1]


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def hold(def_path, touched_path, guides_path, out_def, out_guides, held_path):
    with open(touched_path) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    lines = read_lines(def_path)
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        raise SystemExit("held_def: no UNITS")
    margin = int(MARGIN_UM * units)

    # guides, by net: a name, then boxes between '(' and ')'
    guide_lines = open(guides_path).read().split("\n")
    guides = {}
    index = 0
    while index < len(guide_lines):
        name = guide_lines[index].strip()
        if not name:
            index += 1
            continue
        if index + 1 >= len(guide_lines) or guide_lines[index + 1].strip() != "(":
            raise SystemExit(f"held_def: unexpected guide line {guide_lines[index]}")
        close = guide_lines.index(")", index + 2)
        if name in touched:
            guides[name] = guide_lines[index:close + 1]
        index = close + 1
    if touched - set(guides):
        raise SystemExit(f"held_def: {len(touched - set(guides))} touched nets have no guides, {sorted(touched - set(guides))[:5]}")

    comp_start, comp_end = section(lines, "COMPONENTS")
    pin_start, pin_end = section(lines, "PINS")
    special_start, special_end = section(lines, "SPECIALNETS")
    net_start, net_end = section(lines, "NETS")
    if not comp_end < pin_start < pin_end < special_start < special_end < net_start < net_end:
        raise SystemExit("held_def: sections out of the expected order")

    # cells: name to origin and whether fixed (the macros)
    cells = {}
    for record in records(lines[comp_start + 1:comp_end]):
        text = " ".join(record)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not placed:
            raise SystemExit(f"held_def: {name_of(record)} is not placed")
        # a macro is kept wherever it lies, since its blockages may reach
        # into the window from an origin outside it
        macro = not re.search(r"_ASAP7_75t_S?[LR] ", text)
        cells[name_of(record)] = (int(placed.group(2)), int(placed.group(3)), macro, record)

    nets = records(lines[net_start + 1:net_end])
    seen = set()
    xs, ys = [], []
    for record in nets:
        name = name_of(record)
        if name not in touched:
            continue
        seen.add(name)
        start = wiring_start(record)
        for cell, _ in connections(record, len(record) if start is None else start):
            if cell in cells:
                xs.append(cells[cell][0])
                ys.append(cells[cell][1])
        for line in guides[name][2:-1]:
            x1, y1, x2, y2 = (int(value) for value in line.split()[:4])
            xs += [x1, x2]
            ys += [y1, y2]
    missing = touched - seen
    if missing:
        raise SystemExit(f"held_def: {len(missing)} touched nets are not in the DEF, {sorted(missing)[:5]}")
    window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    kept_cells = {name for name, (x, y, macro, _) in cells.items()
                  if macro or meets((x, y, x, y), window)}

    # nets: the touched ones whole, the others that reach the window held
    out_nets = []
    held = []
    kept_nets = set()
    for record in nets:
        name = name_of(record)
        start = wiring_start(record)
        body = record if start is None else record[:start]
        links = connections(record, len(body))
        if name in touched:
            record = list(body)
            record[-1] = record[-1].rstrip().rstrip(";").rstrip() + " ;\n"
            out_nets.append(record)
            kept_nets.add(name)
            continue
        reaches = any(cell in kept_cells for cell, _ in links)
        if not reaches and start is not None:
            reaches = any(meets(box, window) for line in record[start:] for box in path_boxes(line))
        if not reaches:
            continue
        # connections to cells outside the window are left out
        head = body[0].split("(")[0].rstrip()
        words = [f"( {cell} {pin} )" for cell, pin in links if cell == "PIN" or cell in kept_cells]
        attributes = ""
        for line in body:
            plus = line.find("+")
            if plus >= 0:
                attributes = line[plus:].strip()
        first = "    " + head.strip() + " " + " ".join(words) + (" " + attributes if attributes else "")
        if start is None:
            out_nets.append([first.rstrip(";").rstrip() + " ;\n"])
        else:
            wiring = [record[start].replace("+ ROUTED", "+ FIXED", 1)] + record[start + 1:]
            out_nets.append([first.rstrip() + "\n"] + wiring)
            held.append(name)
        kept_nets.add(name)

    # block pins of kept nets, supply pins always
    pins = []
    for record in records(lines[pin_start + 1:pin_end]):
        net = re.search(r"\+ NET (\S+)", " ".join(record))
        if net is None:
            raise SystemExit(f"held_def: pin {name_of(record)} names no net")
        if net.group(1) in kept_nets or "+ SPECIAL" in " ".join(record):
            pins.append(record)

    # supply paths that cross the window
    specials = []
    for record in records(lines[special_start + 1:special_end]):
        start = next((i for i, line in enumerate(record) if line.split()[:2] == ["+", "ROUTED"]), None)
        if start is None:
            specials.append(record)
            continue
        paths = []
        for line in record[start:]:
            text = line.strip().rstrip(";").strip()
            text = text[len("+ ROUTED"):] if text.startswith("+ ROUTED") else text[len("NEW"):]
            if any(meets(box, window) for box in path_boxes(line)):
                paths.append(text.strip())
        out = list(record[:start])
        for index, text in enumerate(paths):
            out.append(("      + ROUTED " if index == 0 else "      NEW ") + text + "\n")
        if not paths:
            out[-1] = out[-1].rstrip() + "\n"
        out.append("      ;\n")
        specials.append(out)

    components = [cells[name][3] for name in cells if name in kept_cells]
    body = (lines[:comp_start] + [f"COMPONENTS {len(components)} ;\n"] + [line for record in components for line in record]
            + lines[comp_end:pin_start] + [f"PINS {len(pins)} ;\n"] + [line for record in pins for line in record]
            + lines[pin_end:special_start] + [lines[special_start]] + [line for record in specials for line in record]
            + lines[special_end:net_start] + [f"NETS {len(out_nets)} ;\n"] + [line for record in out_nets for line in record]
            + lines[net_end:])
    with open(out_def, "w") as handle:
        handle.writelines(body)
    with open(held_path, "w") as handle:
        handle.write("".join(name + "\n" for name in held))
    with open(out_guides, "w") as handle:
        handle.write("\n".join(line for name in sorted(guides) for line in guides[name]) + "\n")
    print(f"held_def: window ({window[0] / units:.1f}, {window[1] / units:.1f}) to "
          f"({window[2] / units:.1f}, {window[3] / units:.1f}) um; {len(touched)} nets to route, "
          f"{len(held)} held, {len(components)} of {len(cells)} cells, {len(pins)} pins")


def splice(def_path, routed_path, touched_path, out_def):
    with open(touched_path) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    routed_lines = read_lines(routed_path)
    start, end = section(routed_lines, "NETS")
    routed = {}
    for record in records(routed_lines[start + 1:end]):
        if name_of(record) in touched:
            if wiring_start(record) is None:
                raise SystemExit(f"held_def: the route left {name_of(record)} unrouted")
            routed[name_of(record)] = record
    if touched - set(routed):
        raise SystemExit(f"held_def: {len(touched - set(routed))} touched nets are not in the routed DEF")
    lines = read_lines(def_path)
    start, end = section(lines, "NETS")
    out = []
    replaced = 0
    for record in records(lines[start + 1:end]):
        name = name_of(record)
        wiring_start(record)
        if name in touched:
            mine = sorted(connections(record, wiring_start(record) or len(record)))
            theirs = sorted(connections(routed[name], wiring_start(routed[name])))
            if mine != theirs:
                raise SystemExit(f"held_def: {name} has other connections in the routed DEF")
            record = routed[name]
            replaced += 1
        out.extend(record)
    if replaced != len(touched):
        raise SystemExit(f"held_def: {len(touched) - replaced} touched nets are not in the DEF")
    with open(out_def, "w") as handle:
        handle.writelines(lines[:start + 1] + out + lines[end:])
    print(f"held_def: {replaced} nets spliced")


if __name__ == "__main__":
    if len(sys.argv) == 8 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
