import random
import sys
from dataclasses import dataclass, field

LINE_BYTES = 64
REGISTERS = 32
ADDRESS_MASK = (1 << 48) - 1
COMPLETION_DELAY = 1
PARTITION = 0x00
STRIDED_ENABLE = 0x01
SLOTS = 128


@dataclass
class Load:
    base: int
    stride: int
    nf: int
    eew: int
    emul: int
    vl: int
    vd: int
    strided: bool
    id: int
    enable: bool = True

    @property
    def fields(self):
        return self.nf + 1

    @property
    def width(self):
        return 1 << self.eew

    @property
    def group(self):
        return 1 << self.emul

    @property
    def segment(self):
        return self.fields * self.width

    @property
    def refused(self):
        return self.strided and not self.enable

    @property
    def null(self):
        return self.vl == 0 or self.refused


@dataclass
class Descriptor:
    id: int
    address: int
    base: int
    e_lo: int
    s_lo: int
    e_hi: int
    s_hi: int
    last: bool
    null: bool

    def pack(self):
        layout = [
            (self.id, 5),
            (self.base, 6),
            (self.e_lo, 10),
            (self.s_lo, 6),
            (self.e_hi, 10),
            (self.s_hi, 6),
            (int(self.last), 1),
            (int(self.null), 1),
        ]
        word = 0
        shift = 0
        for value, width in layout:
            if not 0 <= value < (1 << width):
                raise ValueError(f"descriptor field {value} does not fit {width} bits")
            word |= value << shift
            shift += width
        return word


@dataclass
class Write:
    id: int
    register: int
    data: list
    enable: int

    def lanes(self):
        return [lane for lane in range(LINE_BYTES) if self.enable >> lane & 1]


@dataclass
class Pick:
    load: Load
    descriptor: Descriptor
    cycle: int
    writes: list = field(default_factory=lambda: [[], []])


def default_memory(address):
    value = (address * 0x9E3779B97F4A7C15 + 0x632BE59BD9B4E019) & ((1 << 64) - 1)
    value ^= value >> 29
    value = (value * 0xBF58476D1CE4E5B9) & ((1 << 64) - 1)
    value ^= value >> 32
    return value & 0xFF


def load_bytes(load, memory):
    result = {}
    if load.null:
        return result
    for f in range(load.fields):
        for e in range(load.vl):
            for i in range(load.width):
                if load.strided:
                    address = load.base + e * load.stride + f * load.width + i
                else:
                    address = load.base + (e * load.fields + f) * load.width + i
                destination = e * load.width + i
                register = load.vd + f * load.group + destination // LINE_BYTES
                result[(register, destination % LINE_BYTES)] = memory(address & ADDRESS_MASK)
    return result


def apply_direct(loads, memory, registers):
    result = [list(row) for row in registers]
    for load in loads:
        for (register, byte), value in load_bytes(load, memory).items():
            result[register][byte] = value
    return result


def descriptors(load):
    if load.null:
        return [Descriptor(load.id, 0, 0, 0, 0, 0, 0, True, True)]
    segment = load.segment
    lines = []

    if not load.strided:
        offset = load.base % LINE_BYTES
        total = load.vl * segment
        count = (offset + total + LINE_BYTES - 1) // LINE_BYTES
        rotate = -offset % LINE_BYTES
        for k in range(count):
            low = max(LINE_BYTES * k - offset, 0)
            high = min(LINE_BYTES * k + LINE_BYTES - offset, total)
            address = (load.base - offset + LINE_BYTES * k) & ADDRESS_MASK
            lines.append(Descriptor(load.id, address, rotate,
                                    low // segment, low % segment,
                                    high // segment, high % segment,
                                    k == count - 1, False))
        return lines

    for e in range(load.vl):
        start = (load.base + e * load.stride) & ADDRESS_MASK
        position = start % LINE_BYTES
        address = start - position
        rotate = (e * segment - position) % LINE_BYTES
        last = e == load.vl - 1
        if position + segment <= LINE_BYTES:
            lines.append(Descriptor(load.id, address, rotate, e, 0, e + 1, 0, last, False))
        else:
            split = LINE_BYTES - position
            lines.append(Descriptor(load.id, address, rotate, e, 0, e, split, False, False))
            lines.append(Descriptor(load.id, (address + LINE_BYTES) & ADDRESS_MASK, rotate,
                                    e, split, e + 1, 0, last, False))
    return lines


def line_requests(load):
    return [line.address for line in descriptors(load) if not line.null]


def register_reset():
    return {PARTITION: SLOTS, STRIDED_ENABLE: 1}


def register_write(registers, address, data):
    # the partition compares the whole 32-bit value, so 0x105 stores 128 and not 5
    if address == PARTITION:
        registers[PARTITION] = SLOTS if data == 0 or data > SLOTS else data
    elif address == STRIDED_ENABLE:
        registers[STRIDED_ENABLE] = data & 1


def field_window(load, descriptor, f):
    w = load.width

    def position(element, byte):
        return element * w + min(max(byte - f * w, 0), w)

    return position(descriptor.e_lo, descriptor.s_lo), position(descriptor.e_hi, descriptor.s_hi)


def rotate_and_gather(line, load, descriptor, f):
    w = load.width
    amount = (f * w - descriptor.base) % LINE_BYTES
    rotated = [line[(k + amount) % LINE_BYTES] for k in range(LINE_BYTES)]
    gathered = [0] * LINE_BYTES
    for m in range(LINE_BYTES // w):
        for i in range(w):
            gathered[m * w + i] = rotated[(m * load.segment + i) % LINE_BYTES]
    return gathered


class Accumulator:
    def __init__(self):
        self.data = [0] * LINE_BYTES
        self.enable = 0

    def add(self, lanes, low, high):
        for d in range(low, high):
            lane = d % LINE_BYTES
            self.data[lane] = lanes[lane]
            self.enable |= 1 << lane

    def take(self, load, register):
        write = Write(load.id, register, list(self.data), self.enable)
        self.enable = 0
        return write


def field_writes(load, descriptor, f, lanes, accumulator):
    low, high = field_window(load, descriptor, f)
    if not 0 <= high - low <= LINE_BYTES:
        raise AssertionError(f"window [{low}, {high}) of field {f} is longer than a line")
    start = low - low % LINE_BYTES
    held = sum(1 << (d % LINE_BYTES) for d in range(start, low))
    if accumulator.enable != held:
        raise AssertionError(f"accumulator of field {f} does not hold bytes {start} to {low - 1}")

    group = load.vd + f * load.group
    row = low // LINE_BYTES
    writes = []

    # accumulator rules
    if high > LINE_BYTES * (row + 1):
        accumulator.add(lanes, low, LINE_BYTES * (row + 1))
        writes.append(accumulator.take(load, group + row))
        accumulator.add(lanes, LINE_BYTES * (row + 1), high)
    elif high % LINE_BYTES == 0 and high > low:
        accumulator.add(lanes, low, high)
        writes.append(accumulator.take(load, group + high // LINE_BYTES - 1))
    else:
        accumulator.add(lanes, low, high)

    if descriptor.last and high % LINE_BYTES != 0:
        writes.append(accumulator.take(load, group + high // LINE_BYTES))
    return writes


def picks(loads, memory):
    result = []
    for load in loads:
        accumulators = [Accumulator() for _ in range(load.fields)]
        for descriptor in descriptors(load):
            if descriptor.null:
                result.append(Pick(load, descriptor, 0))
                continue
            line = [memory((descriptor.address + j) & ADDRESS_MASK) for j in range(LINE_BYTES)]
            for cycle in range((load.fields + 1) // 2):
                pick = Pick(load, descriptor, cycle)
                for pipe in range(2):
                    f = 2 * cycle + pipe
                    if f < load.fields:
                        lanes = rotate_and_gather(line, load, descriptor, f)
                        pick.writes[pipe] = field_writes(load, descriptor, f, lanes, accumulators[f])
                result.append(pick)
    return result


def hold_needed(spills, writes):
    for pipe in range(2):
        if spills[pipe] is not None and len(writes[pipe]) == 2:
            return True
    for full, other in ((0, 1), (1, 0)):
        if spills[full] is not None and spills[other] is None and writes[other]:
            if writes[other][0].register == spills[full].register:
                return True
    return False


def schedule(pick_list):
    spills = [None, None]
    outputs = []
    completions = []
    holds = 0
    cycle = 0
    writes_per_pick = []

    def drain():
        row = [spills[0], spills[1]]
        spills[0] = None
        spills[1] = None
        return row

    for index, pick in enumerate(pick_list):
        # hold rule
        while hold_needed(spills, pick.writes):
            outputs.append(drain())
            holds += 1
            cycle += 1

        # output register and spill
        row = [None, None]
        for pipe in range(2):
            writes = pick.writes[pipe]
            if spills[pipe] is not None:
                row[pipe] = spills[pipe]
                spills[pipe] = writes[0] if writes else None
            elif writes:
                row[pipe] = writes[0]
                spills[pipe] = writes[1] if len(writes) == 2 else None
        outputs.append(row)
        writes_per_pick.append((len(pick.writes[0]), len(pick.writes[1])))

        final = index + 1 == len(pick_list) or pick_list[index + 1].load is not pick.load
        if final:
            completions.append((pick.load.id, pick.load.refused, cycle + COMPLETION_DELAY))
        cycle += 1

    while spills[0] is not None or spills[1] is not None:
        outputs.append(drain())
    return {
        "outputs": outputs,
        "completions": completions,
        "holds": holds,
        "pick_cycles": cycle,
        "writes_per_pick": writes_per_pick,
    }


def line_rate_pct(loads, memory=default_memory):
    work = 0
    for load in loads:
        if not load.null:
            work += len(line_requests(load)) * ((load.fields + 1) // 2)
    cycles = schedule(picks(loads, memory))["pick_cycles"]
    return 100.0 * work / cycles if cycles else 0.0


def run(loads, memory, registers):
    pick_list = picks(loads, memory)
    timing = schedule(pick_list)
    result = [list(row) for row in registers]
    for row in timing["outputs"]:
        for write in row:
            if write is None:
                continue
            for lane in write.lanes():
                result[write.register][lane] = write.data[lane]
    return {
        "registers": result,
        "completions": [(identifier, int(error)) for identifier, error, _ in timing["completions"]],
        "requests": [line_requests(load) for load in loads],
        "picks": pick_list,
        "schedule": timing,
    }


def random_load(rng, identifier):
    fields = rng.randint(1, 8)
    eew = rng.randint(0, 3)
    emul = rng.randint(0, {1: 3, 2: 2, 3: 1, 4: 1}.get(fields, 0))
    group = 1 << emul
    longest = group * LINE_BYTES >> eew
    vl = rng.choice([0, 1, rng.randint(1, longest), longest, rng.randint(1, min(longest, 16))])
    vd = rng.choice([0, 1, rng.randint(0, REGISTERS - fields * group)])

    base = rng.getrandbits(48)
    alignment = rng.choice(["line", "element", "byte", "top"])
    if alignment == "line":
        base &= ~(LINE_BYTES - 1)
    elif alignment == "element":
        base &= ~((1 << eew) - 1)
    elif alignment == "top":
        base = ADDRESS_MASK - rng.randint(0, 300)

    stride = rng.choice([
        0,
        rng.randint(-8, 8),
        fields << eew,
        -(fields << eew),
        rng.randint(-200, 200),
        4096,
        -4096,
        rng.randint(-(1 << 31), (1 << 31) - 1),
        LINE_BYTES * rng.randint(-4, 4),
    ])
    strided = rng.random() < 0.5
    enable = rng.random() < 0.85
    return Load(base, stride, fields - 1, eew, emul, vl, vd, strided, identifier, enable)


def check_writes(loads, memory, pick_list, timing):
    expected = {load.id: load_bytes(load, memory) for load in loads}
    for cycle, row in enumerate(timing["outputs"]):
        if row[0] is not None and row[1] is not None and row[0].register == row[1].register:
            raise AssertionError(f"both ports write register {row[0].register} in cycle {cycle}")
        for write in row:
            if write is None:
                continue
            for lane in write.lanes():
                key = (write.register, lane)
                if expected[write.id].get(key) != write.data[lane]:
                    raise AssertionError(f"load {write.id} writes byte {key} that it does not own")

    last_write = {}
    for cycle, row in enumerate(timing["outputs"]):
        for write in row:
            if write is not None:
                last_write[write.id] = cycle
    for identifier, _, completion in timing["completions"]:
        if last_write.get(identifier, -1) > completion:
            raise AssertionError(f"load {identifier} completes before its last write")

    for pick in pick_list:
        if pick.load.fields <= 2 and max(len(w) for w in pick.writes) > 2:
            raise AssertionError("a pick makes more than two writes on one port")


def ordered_lines(load):
    # lines in the order of the load's bytes, each element of a strided load on its own
    if load.null:
        return []
    groups = []
    for e in range(load.vl):
        for f in range(load.fields):
            for i in range(load.width):
                if load.strided:
                    group = e
                    address = load.base + e * load.stride + f * load.width + i
                    offset = f * load.width + i
                else:
                    group = 0
                    offset = (e * load.fields + f) * load.width + i
                    address = load.base + offset
                groups.append((group, offset, (address & ADDRESS_MASK) & ~(LINE_BYTES - 1)))
    requests = []
    previous = None
    for group, _, line in sorted(groups):
        if (group, line) != previous:
            requests.append(line)
        previous = (group, line)
    return requests


def check_registers():
    cases = [(0, SLOTS), (1, 1), (64, 64), (128, 128), (129, SLOTS), (0x105, SLOTS),
             (0x180, SLOTS), (0xFFFFFF00, SLOTS), (0x80000040, SLOTS)]
    registers = register_reset()
    for data, stored in cases:
        register_write(registers, PARTITION, data)
        if registers[PARTITION] != stored:
            raise AssertionError(f"PARTITION write of {data:#x} stores {registers[PARTITION]}, expected {stored}")
    register_write(registers, STRIDED_ENABLE, 0xFFFFFFFE)
    if registers[STRIDED_ENABLE] != 0:
        raise AssertionError("STRIDED_ENABLE takes a bit other than bit 0")


def check_spec_claims(rng, memory):
    # loads of one or two fields that share no register with the load before them never hold
    loads = []
    previous = set()
    while len(loads) < 40:
        load = random_load(rng, len(loads) % 32)
        load.nf = rng.randint(0, 1)
        load.emul = rng.randint(0, 2)
        load.vl = min(load.vl, load.group * LINE_BYTES >> load.eew)
        load.vd = rng.randint(0, REGISTERS - load.fields * load.group)
        load.enable = True
        registers = set(range(load.vd, load.vd + load.fields * load.group))
        if registers & previous:
            continue
        previous = registers
        loads.append(load)
    timing = schedule(picks(loads, memory))
    if timing["holds"] != 0:
        raise AssertionError("loads of one or two fields with distinct registers were held")

    # consecutive loads that write one register on both ports hold once
    first = Load(0x1005, 0, 0, 0, 1, 100, 4, False, 1)
    second = Load(0x2000, 0, 1, 0, 0, 8, 4, False, 2)
    timing = schedule(picks([first, second], memory))
    if timing["holds"] != 1:
        raise AssertionError("a spill and a write to one register on the other port were not held apart")

    # a nine-line load of eight fields stays within the carry drain allowance
    load = Load(37, 0, 7, 0, 0, 64, 0, False, 0)
    rate = line_rate_pct([load], memory)
    if rate < 90.0:
        raise AssertionError(f"nine-line load of eight fields runs at {rate:.1f} percent")


def self_test(seed=1, trials=400):
    rng = random.Random(seed)
    memory = default_memory
    for trial in range(trials):
        count = rng.randint(1, 6)
        loads = [random_load(rng, rng.randrange(32)) for _ in range(count)]
        identifiers = rng.sample(range(32), count)
        for load, identifier in zip(loads, identifiers):
            load.id = identifier
        registers = [[rng.getrandbits(8) for _ in range(LINE_BYTES)] for _ in range(REGISTERS)]

        expected = apply_direct(loads, memory, registers)
        result = run(loads, memory, registers)
        if result["registers"] != expected:
            for load in loads:
                print(f"load {load}")
            raise AssertionError(f"trial {trial}: register file differs from the load semantics")
        if result["completions"] != [(load.id, int(load.refused)) for load in loads]:
            raise AssertionError(f"trial {trial}: completions out of order")
        for load, requests in zip(loads, result["requests"]):
            if any(address % LINE_BYTES for address in requests):
                raise AssertionError(f"trial {trial}: request not line-aligned")
            touched = sorted({address & ~(LINE_BYTES - 1) for address in byte_addresses(load)})
            if sorted(set(requests)) != touched:
                raise AssertionError(f"trial {trial}: requests do not cover the load's lines")
            if requests != ordered_lines(load):
                raise AssertionError(f"trial {trial}: requests are not in the order of the load's bytes")
        for pick in result["picks"]:
            pick.descriptor.pack()
        check_writes(loads, memory, result["picks"], result["schedule"])

    check_registers()
    check_spec_claims(rng, memory)


def byte_addresses(load):
    addresses = []
    if load.null:
        return addresses
    for f in range(load.fields):
        for e in range(load.vl):
            for i in range(load.width):
                if load.strided:
                    address = load.base + e * load.stride + f * load.width + i
                else:
                    address = load.base + (e * load.fields + f) * load.width + i
                addresses.append(address & ADDRESS_MASK)
    return addresses


if __name__ == "__main__":
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    try:
        self_test(seed)
    except AssertionError as failure:
        print(f"MODEL FAIL {failure}")
        sys.exit(1)
    print("MODEL PASS")
