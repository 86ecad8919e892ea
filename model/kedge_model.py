#!/usr/bin/env python3
"""Kedge-ESP reference model: CRC, map, configuration, page packing, frames, credits and throughput."""

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

# sizes
PARTS = 8
DESTS_PER_PART = 16
DESTS = PARTS * DESTS_PER_PART
MAP_ENTRIES = 128
PAGES = 32
PAGE_BEATS = 32
BEAT_BYTES = 16
PAGE_BYTES = PAGE_BEATS * BEAT_BYTES
PAGE_CAP = PAGES - (DESTS_PER_PART - 1)
ROW_BEATS_MAX = 16
CREDIT_MAX = 255
SEQUENCE_MOD = 1 << 16
BEAT_MASK = (1 << (8 * BEAT_BYTES)) - 1

# configuration opcodes
OP_NOP = 0
OP_MAP = 1
OP_THRESHOLD = 2
OP_TIMEOUT = 3
OP_PRESCALER = 4

# clocks
CORE_MHZ = 800
REF_MHZ = 100


# CRC-32C

CRC32C_POLY = 0x82F63B78


def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ CRC32C_POLY if value & 1 else value >> 1
        table.append(value)
    return table


CRC32C_TABLE = _crc_table()


def crc32c_update(state, data):
    """Run the CRC register over data without the initial value or final XOR."""
    for byte in data:
        state = CRC32C_TABLE[(state ^ byte) & 0xFF] ^ (state >> 8)
    return state


def crc32c(data):
    return crc32c_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def beat_bytes(beat):
    return beat.to_bytes(BEAT_BYTES, "little")


def key_hash(key):
    return crc32c((key & ((1 << 64) - 1)).to_bytes(8, "little"))


def map_index(key):
    return key_hash(key) & (MAP_ENTRIES - 1)


# settings and destination map

@dataclass
class Settings:
    threshold: int = PAGE_BYTES
    timeout: int = 0
    prescaler: int = 99
    dest_map: list = field(default_factory=lambda: [i % DESTS for i in range(MAP_ENTRIES)])

    def apply(self, beat):
        """Apply one configuration beat and return the opcode name that took effect, or None."""
        opcode = beat & 0xFF
        index = (beat >> 8) & 0x7F
        value = (beat >> 32) & 0xFFFF
        if opcode == OP_MAP:
            if value >= DESTS:
                return None
            self.dest_map[index] = value
            return "map"
        if opcode == OP_THRESHOLD:
            self.threshold = value if 0 < value <= PAGE_BYTES else PAGE_BYTES
            return "threshold"
        if opcode == OP_TIMEOUT:
            self.timeout = value
            return "timeout"
        if opcode == OP_PRESCALER:
            self.prescaler = value
            return "prescaler"
        return None

    def destination(self, key):
        return self.dest_map[map_index(key)]


def config_beat(opcode, value=0, index=0):
    return (opcode & 0xFF) | ((index & 0x7F) << 8) | ((value & 0xFFFF) << 32)


# rows

def row_user(beats, last_bytes=BEAT_BYTES, cfg=False):
    return (beats - 1) | ((last_bytes - 1) << 4) | (int(cfg) << 8)


@dataclass
class Row:
    key: int
    beats: list
    byte_count: int
    cfg: bool
    port: int = 0
    tag: object = None

    @property
    def length(self):
        return len(self.beats)


class RowParser:
    """Cuts one ingress port's beats into rows by the declared length."""

    def __init__(self, port):
        self.port = port
        self.beats = None
        self.user = 0
        self.dropping = False

    def push(self, tdata, tuser, tlast):
        """Take one beat and return the row that it completes, or None."""
        if self.dropping:
            self.dropping = not tlast
            return None

        if self.beats is None:
            self.beats = []
            self.user = tuser
        self.beats.append(tdata & BEAT_MASK)
        declared = (self.user & 0xF) + 1

        if tlast and len(self.beats) < declared:
            self.beats.extend([0] * (declared - len(self.beats)))
        elif len(self.beats) == declared and not tlast:
            self.dropping = True
        if len(self.beats) < declared:
            return None

        last_bytes = ((self.user >> 4) & 0xF) + 1
        row = Row(key=self.beats[0] & ((1 << 64) - 1),
                  beats=self.beats,
                  byte_count=BEAT_BYTES * (declared - 1) + last_bytes,
                  cfg=bool((self.user >> 8) & 1),
                  port=self.port)
        self.beats = None
        return row


def row_beats(row_data, last_bytes=BEAT_BYTES, cfg=False):
    """Beats (tdata, tuser, tlast) that send row_data, a list of beat values."""
    user = row_user(len(row_data), last_bytes, cfg)
    return [(data, user if i == 0 else 0, i == len(row_data) - 1) for i, data in enumerate(row_data)]


# pages and partitions

@dataclass
class Page:
    number: int
    dest: int
    beats: list = field(default_factory=list)
    byte_count: int = 0
    rows: int = 0
    row_starts: int = 0
    age: int = 0
    sequence: int = 0
    reason: str = ""
    tags: list = field(default_factory=list)

    @property
    def fill(self):
        return len(self.beats)


@dataclass
class Destination:
    open_page: Page = None
    sealed: deque = field(default_factory=deque)
    held: int = 0
    sequence: int = 0


class Partition:
    """Pages, free list and seal rules of one partition, one row at a time."""

    def __init__(self, index, settings):
        self.index = index
        self.settings = settings
        self.free = deque(range(PAGES))
        self.dests = [Destination() for _ in range(DESTS_PER_PART)]

    def global_dest(self, local):
        return self.index * DESTS_PER_PART + local

    def seal(self, local, reason):
        dest = self.dests[local]
        page = dest.open_page
        page.reason = reason
        page.sequence = dest.sequence
        dest.sequence = (dest.sequence + 1) % SEQUENCE_MOD
        dest.sealed.append(page)
        dest.open_page = None
        return page

    def place(self, local, row):
        """Write row to the destination's open page; return False when it must wait."""
        dest = self.dests[local]
        page = dest.open_page
        if page is not None and page.fill + row.length > PAGE_BEATS:
            self.seal(local, "fit")

        if dest.open_page is None:
            if not self.free or dest.held >= PAGE_CAP:
                return False
            dest.open_page = Page(self.free.popleft(), self.global_dest(local))
            dest.held += 1

        page = dest.open_page
        page.row_starts |= 1 << page.fill
        page.beats.extend(row.beats)
        page.byte_count += row.byte_count
        page.rows += 1
        page.tags.append(row.tag)

        if page.fill == PAGE_BEATS:
            self.seal(local, "full")
        elif page.byte_count >= self.settings.threshold:
            self.seal(local, "threshold")
        return True

    def tick(self):
        for local, dest in enumerate(self.dests):
            page = dest.open_page
            if page is None:
                continue
            page.age += 1
            if self.settings.timeout and page.age >= self.settings.timeout:
                self.seal(local, "timeout")

    def scan(self):
        """Seal pages that meet a threshold or timeout set after they were opened."""
        for local, dest in enumerate(self.dests):
            page = dest.open_page
            if page is None:
                continue
            if page.byte_count >= self.settings.threshold:
                self.seal(local, "threshold")
            elif self.settings.timeout and page.age >= self.settings.timeout:
                self.seal(local, "timeout")

    def read(self, local):
        """Take the destination's oldest sealed page, free it and return it."""
        dest = self.dests[local]
        page = dest.sealed.popleft()
        dest.held -= 1
        self.free.append(page.number)
        return page


# frames

def header_beat(dest, sequence, byte_count, beats, rows, row_starts):
    return ((dest & 0xFFFF)
            | ((sequence & 0xFFFF) << 16)
            | ((byte_count & 0xFFFF) << 32)
            | ((beats & 0xFF) << 48)
            | ((rows & 0xFF) << 56)
            | ((row_starts & 0xFFFFFFFF) << 64))


def decode_header(beat):
    return {
        "dest": beat & 0xFFFF,
        "sequence": (beat >> 16) & 0xFFFF,
        "byte_count": (beat >> 32) & 0xFFFF,
        "beats": (beat >> 48) & 0xFF,
        "rows": (beat >> 56) & 0xFF,
        "row_starts": (beat >> 64) & 0xFFFFFFFF,
        "zero": beat >> 96,
    }


def frame_crc(header, payload):
    state = crc32c_update(0xFFFFFFFF, beat_bytes(header))
    for beat in payload:
        state = crc32c_update(state, beat_bytes(beat))
    return state ^ 0xFFFFFFFF


def frame_beats(page):
    header = header_beat(page.dest, page.sequence, page.byte_count, page.fill, page.rows, page.row_starts)
    return [header] + list(page.beats) + [frame_crc(header, page.beats)]


def check_frame(beats):
    """Return the decoded header of a frame after checking its counts and trailer."""
    header = decode_header(beats[0])
    payload = beats[1:-1]
    assert header["zero"] == 0
    assert header["beats"] == len(payload)
    assert bin(header["row_starts"]).count("1") == header["rows"]
    assert header["row_starts"] & 1
    assert beats[-1] == frame_crc(beats[0], payload)
    return header


# credits

class CreditCounter:
    """8-bit saturating page credit of one destination."""

    def __init__(self):
        self.value = 0

    def update(self, added=0, grant=False):
        if grant and self.value == 0:
            raise ValueError("grant without credit")
        self.value = min(CREDIT_MAX, self.value + added - int(grant))
        return self.value


def credit_beat(dest, pages):
    return (dest & 0xFF) | ((pages & 0xFF) << 8)


# tick unit

class TickUnit:
    """Counts ref_clk periods and makes one tick every prescaler + 1 of them."""

    def __init__(self, settings):
        self.settings = settings
        self.count = 0

    def ref_period(self):
        self.count += 1
        if self.count > self.settings.prescaler:
            self.count = 0
            return True
        return False


# whole block

class KedgeModel:
    """Transaction model of kedge_esp: rows and credits in, frames out."""

    def __init__(self):
        self.settings = Settings()
        self.parsers = [RowParser(0), RowParser(1)]
        self.partitions = [Partition(p, self.settings) for p in range(PARTS)]
        self.credits = [CreditCounter() for _ in range(DESTS)]
        self.waiting = [None, None]
        self.arrivals = 0
        self.ticks = TickUnit(self.settings)
        self.dropped_cfg_rows = 0

    def locate(self, dest):
        return self.partitions[dest // DESTS_PER_PART], dest % DESTS_PER_PART

    def push_beat(self, port, tdata, tuser, tlast):
        """Offer one beat on row port 0 or 1; return False while the port waits."""
        if self.waiting[port] is not None:
            return False
        row = self.parsers[port].push(tdata, tuser, tlast)
        if row is not None:
            self.push_row(port, row)
        return True

    def push_row(self, port, row):
        row.port = port
        if row.cfg:
            if port != 0:
                self.dropped_cfg_rows += 1
                return
            for beat in row.beats:
                if self.settings.apply(beat) in ("threshold", "timeout"):
                    for partition in self.partitions:
                        partition.scan()
            return
        dest = self.settings.destination(row.key)
        self.waiting[port] = (self.arrivals, dest, row)
        self.arrivals += 1
        self.retry()

    def retry(self):
        """Place waiting rows in lane order; a row that waits holds its partition's lane."""
        blocked = set()
        for port in sorted((p for p in (0, 1) if self.waiting[p]), key=lambda p: self.waiting[p][0]):
            _, dest, row = self.waiting[port]
            partition, local = self.locate(dest)
            if partition.index in blocked:
                continue
            if partition.place(local, row):
                self.waiting[port] = None
            else:
                blocked.add(partition.index)

    def push_credit(self, tdata):
        dest = tdata & 0xFF
        if dest >= DESTS:
            return False
        self.credits[dest].update(added=(tdata >> 8) & 0xFF)
        return True

    def tick(self):
        for partition in self.partitions:
            partition.tick()

    def sealed(self, dest):
        partition, local = self.locate(dest)
        return len(partition.dests[local].sealed)

    def grant(self, dest):
        """Grant the destination's oldest sealed page and return its frame beats."""
        partition, local = self.locate(dest)
        self.credits[dest].update(grant=True)
        page = partition.read(local)
        frame = frame_beats(page)
        self.retry()
        return frame

    def drain(self):
        """Grant every sealed page that has a credit, destinations in turn."""
        frames = []
        progress = True
        while progress:
            progress = False
            for dest in range(DESTS):
                if self.sealed(dest) and self.credits[dest].value:
                    frames.append((dest, self.grant(dest)))
                    progress = True
        return frames


# throughput estimates

def random_row_length(rng):
    return rng.randint(1, ROW_BEATS_MAX)


def crossbar_ceiling(cycles=200000, seed=1):
    """Beats per cycle of the 2x8 ingress crossbar with row-held lanes and head-of-line blocking."""
    rng = random.Random(seed)
    owner = [None] * PARTS
    last_winner = [1] * PARTS
    head = [(rng.randrange(PARTS), random_row_length(rng)) for _ in range(2)]
    sending = [None, None]
    beats = 0

    for _ in range(cycles):
        requests = {}
        for port in (0, 1):
            if sending[port] is None:
                requests.setdefault(head[port][0], []).append(port)

        # round robin when both heads want one free lane
        for lane, ports in requests.items():
            if owner[lane] is not None:
                continue
            winner = ports[0]
            if len(ports) == 2:
                winner = 1 - last_winner[lane]
            last_winner[lane] = winner
            owner[lane] = winner
            sending[winner] = [lane, head[winner][1]]
            head[winner] = (rng.randrange(PARTS), random_row_length(rng))

        # the lane is free again in the cycle after the last beat
        for port in (0, 1):
            if sending[port] is None:
                continue
            beats += 1
            sending[port][1] -= 1
            if sending[port][1] == 0:
                owner[sending[port][0]] = None
                sending[port] = None

    return beats / cycles


def mean_fill(threshold=PAGE_BYTES, rows=200000, seed=1, last_bytes=BEAT_BYTES):
    """Mean payload beats per page of one destination with the timeout off."""
    rng = random.Random(seed)
    fill = 0
    byte_count = 0
    total = 0
    pages = 0
    for _ in range(rows):
        length = random_row_length(rng)
        if fill and fill + length > PAGE_BEATS:
            total += fill
            pages += 1
            fill = 0
            byte_count = 0
        fill += length
        byte_count += BEAT_BYTES * (length - 1) + last_bytes
        if fill == PAGE_BEATS or byte_count >= threshold:
            total += fill
            pages += 1
            fill = 0
            byte_count = 0
    return total / pages


def transport_ceiling(fill):
    return 2 * fill / (fill + 2)


def mean_fill_timeout(rate, age_min, age_max, pages=20000, seed=1):
    """Mean fill with a timeout sealing each page between age_min and age_max cycles after its first row.

    Rows reach one destination as a Poisson stream at rate / DESTS beats per cycle.
    """
    rng = random.Random(seed)
    row_rate = rate / DESTS / ((1 + ROW_BEATS_MAX) / 2)
    now = 0.0
    deadline = 0.0
    fill = 0
    total = 0
    sealed = 0
    while sealed < pages:
        now += rng.expovariate(row_rate)
        if fill and now >= deadline:
            total += fill
            sealed += 1
            fill = 0
        length = random_row_length(rng)
        if fill and fill + length > PAGE_BEATS:
            total += fill
            sealed += 1
            fill = 0
        if fill == 0:
            deadline = now + rng.uniform(age_min, age_max)
        fill += length
        if fill == PAGE_BEATS:
            total += fill
            sealed += 1
            fill = 0
    return total / sealed


def timeout_estimate(ticks, tick_us, ceiling, pages=20000, seed=1, rounds=6):
    """Ingress rate where the timeout-limited transport ceiling meets the offered load."""
    tick_cycles = tick_us * CORE_MHZ
    rate = ceiling
    fill = 0.0
    for _ in range(rounds):
        fill = mean_fill_timeout(rate, (ticks - 1) * tick_cycles, ticks * tick_cycles, pages, seed)
        rate = min(ceiling, transport_ceiling(fill))
    return fill, rate


def ceilings(cycles=200000, rows=200000, seed=1):
    crossbar = crossbar_ceiling(cycles, seed)
    fill = mean_fill(PAGE_BYTES, rows, seed)
    fill_192 = mean_fill(192, rows, seed)
    fill_1us, rate_1us = timeout_estimate(10, 0.1, crossbar, seed=seed)
    fill_2us, rate_2us = timeout_estimate(20, 0.1, crossbar, seed=seed)
    return {
        "crossbar": crossbar,
        "fill": fill,
        "transport": transport_ceiling(fill),
        "estimate": min(crossbar, transport_ceiling(fill)),
        "fill_192": fill_192,
        "transport_192": transport_ceiling(fill_192),
        "fill_timeout_1us": fill_1us,
        "estimate_timeout_1us": rate_1us,
        "fill_timeout_2us": fill_2us,
        "estimate_timeout_2us": rate_2us,
    }


def print_ceilings(args):
    result = ceilings(args.cycles, args.rows, args.seed)
    print(f"workload: two ports, rows of 1 to {ROW_BEATS_MAX} full beats, uniform hashing, credits available")
    print(f"seed {args.seed}, {args.cycles} crossbar cycles, {args.rows} rows per fill estimate")
    print()
    print("setting                         fill (beats)  transport  crossbar  estimate")
    print(f"threshold 512 B, timeout off    {result['fill']:12.2f}  {result['transport']:9.3f}"
          f"  {result['crossbar']:8.3f}  {result['estimate']:8.3f}")
    print(f"threshold 192 B, timeout off    {result['fill_192']:12.2f}  {result['transport_192']:9.3f}"
          f"  {result['crossbar']:8.3f}  {min(result['crossbar'], result['transport_192']):8.3f}")
    for label, key in (("1 us", "1us"), ("2 us", "2us")):
        fill = result[f"fill_timeout_{key}"]
        print(f"threshold 512 B, timeout {label}   {fill:12.2f}  {transport_ceiling(fill):9.3f}"
              f"  {result['crossbar']:8.3f}  {result[f'estimate_timeout_{key}']:8.3f}")
    print()
    print("The timeout rows use ticks of 0.1 us (prescaler 9) with 10 and 20 ticks.")


def print_crc(args):
    data = args.text.encode()
    print(f"crc32c({args.text!r}) = {crc32c(data):08x}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("ceilings", help="throughput ceilings for the budget workload")
    command.add_argument("--cycles", type=int, default=200000)
    command.add_argument("--rows", type=int, default=200000)
    command.add_argument("--seed", type=int, default=1)
    command.set_defaults(run=print_ceilings)

    command = commands.add_parser("crc", help="CRC-32C of a string")
    command.add_argument("text", nargs="?", default="123456789")
    command.set_defaults(run=print_crc)

    args = parser.parse_args(argv)
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
