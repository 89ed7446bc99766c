import re
import sys
import tomllib
from pathlib import Path

import odb

UTILIZATION = 0.46
ASPECT_RATIO = 1.6
FROZEN_DIE_UM = (222.048, 138.780)
MIN_CHANNEL_UM = 6.0
ROW_ORDER = ["fakeregfile_128x64"] * 4 + ["fakeregfile_32x46"] * 4 + ["fakeregfile_128x64"] * 4
SUPPLY_PIN_LAYER = "M9"
VCLK_CHAINS = 8

# site width and M4 track pitch in database units, since a macro whose
# origin is a multiple of the pitch has its M4 pins on tracks
SITE_WIDTH = 54
M4_PITCH = 48

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def load(path):
    if not path.exists():
        fail(f"{path} does not exist")
        return None
    db = odb.dbDatabase.create()
    return odb.read_db(db, str(path)).getChip().getBlock()


def overlap(first, second):
    """Whether two (x0, y0, x1, y1) boxes share some area."""
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def settings():
    values = {}
    for line in Path("flow/settings.tcl").read_text().splitlines():
        match = re.match(r"set (\w+) (\S+)$", line.strip())
        if match:
            values[match[1]] = match[2]
    return values


def layer_number(name):
    return int(name[1:])


def check_settings(values, top_layer):
    if float(values["core_utilization"]) != UTILIZATION:
        fail(f"settings: core_utilization {values['core_utilization']}, the specification's start is {UTILIZATION}")
    if float(values["aspect_ratio"]) != ASPECT_RATIO:
        fail(f"settings: aspect_ratio {values['aspect_ratio']}, the specification's outline is {ASPECT_RATIO}:1")
    if float(values["macro_channel"]) < MIN_CHANNEL_UM:
        fail(f"settings: macro_channel {values['macro_channel']} um, under {MIN_CHANNEL_UM} um")
    for key in ("signal_layers", "clock_layers"):
        highest = values[key].split("-")[-1]
        if layer_number(highest) > layer_number(top_layer):
            fail(f"settings: {key} {values[key]} reach above {top_layer}")
    if values["top_signal_layer"] != top_layer:
        fail(f"settings: top_signal_layer {values['top_signal_layer']}, the limit is {top_layer}")
    if values["supply_pin_layer"] != SUPPLY_PIN_LAYER:
        fail(f"settings: supply_pin_layer {values['supply_pin_layer']}, the supply pins belong on {SUPPLY_PIN_LAYER}")
    if int(values["vclk_chains"]) != VCLK_CHAINS:
        fail(f"settings: vclk_chains {values['vclk_chains']}, the interface has {VCLK_CHAINS}")


def check_outline(block):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    if abs(ratio / ASPECT_RATIO - 1) > 0.01:
        fail(f"outline: {um(block, die.dx()):.3f} x {um(block, die.dy()):.3f} um is {ratio:.3f}:1, not {ASPECT_RATIO}:1 with the long side north")
    size = (round(um(block, die.dx()), 3), round(um(block, die.dy()), 3))
    if size != FROZEN_DIE_UM:
        fail(f"outline: die {size[0]:.3f} x {size[1]:.3f} um is not the outline fixed at RTL freeze, {FROZEN_DIE_UM[0]:.3f} x {FROZEN_DIE_UM[1]:.3f} um")


def check_utilization(netlist, floorplan):
    """Synthesized cells, each flip-flop at its scan twin's size, and macros over the core."""
    db = floorplan.getDataBase()
    area = 0
    for master_name, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", netlist.read_text(), re.M):
        if master_name == "module":
            continue
        master = db.findMaster(master_name)
        if master is None:
            fail(f"utilization: {master_name} of the netlist is not in the library")
            continue
        twin = re.sub(r"^DFFHQN", "SDFH", master_name)
        if twin != master_name and not re.search(r"\.(stage1|sync_out)(\[\d+\])?\$_DFF", name):
            master = db.findMaster(twin)
        area += master.getWidth() * master.getHeight()
    core = floorplan.getCoreArea()
    utilization = area / (core.dx() * core.dy())
    print(f"utilization {100 * utilization:.2f}% of a {um(floorplan, core.dx()):.3f} x {um(floorplan, core.dy()):.3f} um core")
    if abs(utilization - UTILIZATION) > 0.005:
        fail(f"utilization: {100 * utilization:.2f}%, the start is {100 * UTILIZATION:.0f}%")


def check_macros(block, values):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macros.sort(key=lambda inst: inst.getBBox().xMin())
    names = [inst.getMaster().getName() for inst in macros]
    if names != ROW_ORDER:
        fail(f"macros: west to east {names}, expected four line buffer slices, four descriptor macros, four slices")
    slices = [inst.getName() for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"]
    descriptors = [inst.getName() for inst in macros if inst.getMaster().getName() == "fakeregfile_32x46"]
    for group in (slices, descriptors):
        indices = [[int(number) for number in re.findall(r"\d+", name)] for name in group]
        if indices != sorted(indices):
            fail(f"macros: not in index order from west to east: {group}")
    halo_x = float(values["macro_halo_x"])
    halo_y = float(values["macro_halo_y"])
    west_neighbour = core.xMin()
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if inst.getOrient() != "R0":
            fail(f"macro {name}: orientation {inst.getOrient()}, every macro keeps R0 so that its pins face west")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name}: placement status {inst.getPlacementStatus()}, not fixed")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            fail(f"macro {name}: outside the core")
        if box.yMin() != core.yMin():
            fail(f"macro {name}: {um(block, box.yMin() - core.yMin()):.3f} um above the south core edge, not flush with it")
        if box.xMin() % SITE_WIDTH or box.yMin() % M4_PITCH:
            fail(f"macro {name}: at ({um(block, box.xMin())}, {um(block, box.yMin())}), off the site or M4 track grid")
        channel = um(block, box.xMin() - west_neighbour)
        if channel < MIN_CHANNEL_UM:
            fail(f"macro {name}: west channel {channel:.3f} um, under {MIN_CHANNEL_UM} um")
        west_neighbour = box.xMax()
        dbu = block.getDbUnitsPerMicron()
        keep_out = (box.xMin() - round(halo_x * dbu), box.yMin(), box.xMax() + round(halo_x * dbu), box.yMax() + round(halo_y * dbu))
        for row in block.getRows():
            bounds = row.getBBox()
            if overlap((bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()), keep_out):
                fail(f"macro {name}: row {row.getName()} runs into its keep-out")
                break
    for first, second in zip(macros, macros[1:]):
        if first.getBBox().xMax() > second.getBBox().xMin():
            fail(f"macros {first.getName()} and {second.getName()} overlap")


def pin_boxes(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"pins: port {name} does not exist")
        return []
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"pins: port {name} is not placed")
    return boxes


def side(block, box):
    die = block.getDieArea()
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    return "inside"


def check_pins(block, top_layer):
    die = block.getDieArea()
    half = die.xMin() + die.dx() / 2
    expected = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name.startswith(("vrf0_", "vrf1_")):
            expected.append((name, "north", {"M5", "M7"}))
        elif name.startswith("l1_"):
            expected.append((name, "east", {"M4", "M6"}))
        elif name.startswith(("vi_", "cfg")):
            expected.append((name, "west", None))
        elif name.startswith(("scan_", "vclk", "vrst_n")):
            expected.append((name, "south", None))
        else:
            fail(f"pins: port {name} has no place in the pin plan")
    centres = {}
    for name, wanted, layers in expected:
        for box in pin_boxes(block, name):
            layer = box.getTechLayer().getName()
            if side(block, box) != wanted:
                fail(f"pins: {name} on the {side(block, box)} edge, planned for the {wanted} edge")
            if layers and layer not in layers:
                fail(f"pins: {name} on {layer}, planned for {' or '.join(sorted(layers))}")
            if layer_number(layer) > layer_number(top_layer):
                fail(f"pins: {name} on {layer}, above {top_layer}")
            centres[name] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    for port, west_half in (("vrf0", True), ("vrf1", False)):
        positions = []
        for byte in range(64):
            bits = [centres.get(f"{port}_wr_data[{bit}]") for bit in range(8 * byte, 8 * byte + 8)]
            if None in bits:
                return
            positions.append(sum(x for x, _ in bits) / 8)
            if any((x < half) != west_half for x, _ in bits):
                fail(f"pins: {port} byte {byte} outside the {'west' if west_half else 'east'} half of the north edge")
        if positions != sorted(positions):
            fail(f"pins: {port} data bytes are not in byte order from west to east")
    fill = [y for name, (_, y) in centres.items() if name.startswith("l1_fill_")]
    request = [y for name, (_, y) in centres.items() if name.startswith("l1_req_")]
    if fill and request and max(fill) > min(request):
        fail("pins: line fill pins are not all south of the line request pins on the east edge")
    if "vclk" in centres and centres["vclk"][0] - die.xMin() > 10000:
        fail(f"pins: vclk {um(block, centres['vclk'][0]):.3f} um from the south-west corner")
    if "vclk" in centres and "vrst_n" in centres and abs(centres["vrst_n"][0] - centres["vclk"][0]) > 5000:
        fail("pins: vrst_n is not beside vclk")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    """The net at the head of a run of buffers and inverters."""
    while net is not None:
        source = driver(net)
        if source is None:
            return net
        master = source.getInst().getMaster().getName()
        if not master.startswith(("BUF", "HB", "INV", "CKINV")):
            return net
        net = source.getInst().findITerm("A").getNet()
    return None


def clock_port(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "HB", "INV", "CKINV")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDFH", "DFFH", "DFFASRHQN"))


def check_scan(block):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
    if not scan:
        fail("scan: the design has no scan flip-flops")
        return
    domain = {inst.getName(): clock_port(inst.findITerm("CLK")) for inst in flops}

    # synchronizer stages are flip-flops on an ungated clock whose data comes
    # from flip-flops of the other clock, straight or through one gate (the
    # register port's request is ANDed with its side's synchronized reset),
    # and the ones after them. A register on a gated clock that copies data
    # across is qualified by its gate and belongs in a chain.
    def source_flop(inst):
        data = inst.findITerm("D")
        net = through_buffers(data.getNet()) if data.getNet() else None
        source = driver(net) if net else None
        return source.getInst() if source and is_flop(source.getInst()) else None

    def source_flops(inst):
        direct = source_flop(inst)
        if direct:
            return [direct]
        data = inst.findITerm("D")
        net = through_buffers(data.getNet()) if data.getNet() else None
        gate = driver(net) if net else None
        if gate is None:
            return []
        sources = []
        for iterm in gate.getInst().getITerms():
            if not iterm.isInputSignal():
                continue
            head = through_buffers(iterm.getNet()) if iterm.getNet() else None
            source = driver(head) if head else None
            if source is None or not is_flop(source.getInst()):
                return []
            sources.append(source.getInst())
        return sources

    def ungated(inst):
        source = driver(inst.findITerm("CLK").getNet())
        return source is None or not source.getInst().getMaster().getName().startswith("ICG")

    first = set()
    for inst in flops:
        sources = source_flops(inst)
        if sources and ungated(inst) and all(domain[source.getName()] != domain[inst.getName()] for source in sources):
            first.add(inst.getName())
    second = set()
    for inst in flops:
        source = source_flop(inst)
        if source and ungated(inst) and source.getName() in first:
            second.add(inst.getName())
    synchronizers = first | second

    for inst in flops:
        name = inst.getName()
        master = inst.getMaster().getName()
        if master.startswith("DFFHQN") and name not in synchronizers:
            fail(f"scan: {name} ({master}) is neither a scan flip-flop nor a synchronizer stage")
        if master.startswith("SDFH") and name in synchronizers:
            fail(f"scan: synchronizer stage {name} is a scan flip-flop")

    enable = block.findBTerm("scan_en").getNet()
    for inst in scan:
        net = inst.findITerm("SE").getNet()
        if net is None or through_buffers(net) != enable:
            fail(f"scan: {inst.getName()} has its scan enable off scan_en")

    # walk each chain from its scan_in port to its scan_out port
    chained = {}
    lengths = {}
    for chain in range(VCLK_CHAINS + 1):
        clock = "vclk" if chain < VCLK_CHAINS else "cfgclk"
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        end = block.findBTerm(f"scan_out[{chain}]").getNet()
        length = 0
        while True:
            loads = []
            pending = [net]
            while pending:
                for iterm in pending.pop().getITerms():
                    inst = iterm.getInst()
                    master = inst.getMaster().getName()
                    if iterm.getMTerm().getName() == "SI":
                        loads.append(inst)
                    elif master.startswith(("BUF", "HB")) and iterm.isInputSignal():
                        pending.append(inst.findITerm("Y").getNet())
            if not loads:
                break
            if len(loads) > 1:
                fail(f"scan: chain {chain} forks after {length} stages")
                break
            inst = loads[0]
            if inst.getName() in chained:
                fail(f"scan: {inst.getName()} is in chains {chained[inst.getName()]} and {chain}")
                break
            chained[inst.getName()] = chain
            if domain[inst.getName()] != clock:
                fail(f"scan: chain {chain} takes {inst.getName()}, clocked by {domain[inst.getName()]}, not {clock}")
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths[chain] = length
        if through_buffers(end) != net:
            fail(f"scan: chain {chain} does not end at scan_out[{chain}]")
        namesake = block.findNet(f"scan_out[{chain}]")
        if namesake is not None and namesake != end:
            fail(f"scan: a net named scan_out[{chain}] is left beside the port's own net")
    unchained = [inst.getName() for inst in scan if inst.getName() not in chained]
    if unchained:
        fail(f"scan: {len(unchained)} scan flip-flops are in no chain, such as {unchained[0]}")
    vclk_lengths = [lengths[chain] for chain in range(VCLK_CHAINS)]
    if max(vclk_lengths) - min(vclk_lengths) > 1:
        fail(f"scan: vclk chains are not balanced: {vclk_lengths}")
    print(f"scan chains: {lengths}")


def check_supply(block):
    nets = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
    for kind, net in nets.items():
        if net is None or not net.isSpecial():
            fail(f"supply: no special {kind.lower()} net")
            return
        layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {SUPPLY_PIN_LAYER}:
            fail(f"supply: {net.getName()} has block pins on {sorted(layers) or 'no layer'}, not {SUPPLY_PIN_LAYER}")
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in nets and iterm.getNet() != nets[kind]:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if loose:
        fail(f"supply: {len(loose)} supply pins are off their net, such as {loose[0]}")


def check_density(block, values):
    """The pipes' meeting region, the middle quarter of the core above the macros, keeps its cap."""
    core = block.getCoreArea()
    top = max(inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().isBlock())
    middle = (core.xMin() + core.xMax()) / 2
    region = (middle - core.dx() / 8, top, middle + core.dx() / 8, core.yMax())
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        x, y = inst.getLocation()
        if region[0] <= x < region[2] and region[1] <= y < region[3]:
            area += master.getWidth() * master.getHeight()
    density = area / ((region[2] - region[0]) * (region[3] - region[1]))
    cap = float(values["pipe_density"])
    print(f"density where the pipes meet: {density:.3f} (cap {cap})")
    if density > cap + 0.05:
        fail(f"placement: density {density:.3f} where the pipes meet, over the cap of {cap}")


def main():
    build = Path(sys.argv[1])
    top_layer = tomllib.loads(Path("signoff/vlu.limits.toml").read_text())["routing"]["top_layer"]
    values = settings()
    check_settings(values, top_layer)
    placed = load(build / "3_2_placed.odb")
    if placed:
        check_utilization(build / "synth.v", placed)
    if placed:
        check_outline(placed)
        check_macros(placed, values)
        check_pins(placed, top_layer)
        check_scan(placed)
        check_supply(placed)
        check_density(placed, values)
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


main()
