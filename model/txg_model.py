"""TXG reference model"""

from dataclasses import dataclass, field

SLICES = 4
LINE_BYTES = 64
COUNTER_MAX = 0xFFFF
MAX_CREDITS = 2047

# register addresses
CTRL = 0x000
ENGINE = 0x004
STATUS = 0x008
ID = 0x00C
DROP_QUEUE = 0x010
DROP_LONG = 0x014
DROP_EMPTY = 0x018
DROP_ENGINE = 0x01C
DROP_STRAY = 0x020
RETRIES = 0x024
PACKETS = 0x028

COUNTERS = {
    DROP_QUEUE: "drop_queue",
    DROP_LONG: "drop_long",
    DROP_EMPTY: "drop_empty",
    DROP_ENGINE: "drop_engine",
    DROP_STRAY: "drop_stray",
    RETRIES: "retries",
    PACKETS: "packets",
}


@dataclass(frozen=True)
class Sizes:
    queues_per_slice: int = 8

    def __post_init__(self):
        if not 4 <= self.queues_per_slice <= 10:
            raise ValueError("QUEUES_PER_SLICE must be 4 to 10")

    @property
    def queues(self):
        return SLICES * self.queues_per_slice

    @property
    def ring(self):
        return 256 // self.queues_per_slice

    @property
    def depth(self):
        return 256 // self.queues

    @property
    def max_descriptors(self):
        return self.depth + 1


@dataclass(frozen=True)
class Descriptor:
    address: int
    length: int
    queue: int
    eop: bool = True
    dest: int = 0

    def encode(self):
        return (
            (self.address & ((1 << 46) - 1))
            | (self.length & 0xFFFF) << 48
            | (self.queue & 0x3F) << 64
            | int(self.eop) << 72
            | (self.dest & 0xF) << 76
        )

    @classmethod
    def decode(cls, word):
        return cls(
            address=word & ((1 << 46) - 1),
            length=(word >> 48) & 0xFFFF,
            queue=(word >> 64) & 0x3F,
            eop=bool((word >> 72) & 1),
            dest=(word >> 76) & 0xF,
        )


@dataclass
class Beat:
    data: bytes
    keep: int
    last: bool
    dest: int


@dataclass
class Packet:
    queue: int
    dest: int
    buffers: list
    reads: list = field(default_factory=list)
    tags: list = field(default_factory=list)

    @property
    def length(self):
        return sum(buffer.length for buffer in self.buffers)


# figures

def line_count(address, length):
    if length == 0:
        return 0
    return ((address & 63) + length + 63) // 64


def line_addresses(address, length):
    first = address & ~63
    return [first + 64 * i for i in range(line_count(address, length))]


def lines_per_packet(buffers):
    return sum(line_count(buffer.address, buffer.length) for buffer in buffers)


def beats_per_packet(length):
    return (length + 63) // 64


def line_rate_gbps(frequency_hz):
    return LINE_BYTES * frequency_hz / 1e9


def single_queue_fraction(ring=32, round_trip=200):
    return min(1.0, ring / round_trip)


def single_queue_gbps(frequency_hz, ring=32, round_trip=200):
    return single_queue_fraction(ring, round_trip) * line_rate_gbps(frequency_hz)


def one_line_buffer_gbps(frequency_hz):
    return line_rate_gbps(frequency_hz) / 2


def default_data(address):
    return (address ^ (address >> 8) ^ (address >> 16) ^ 0x5A) & 0xFF


def keep_of(byte_count):
    return (1 << byte_count) - 1


def frames(packet, data=default_data):
    payload = bytearray()
    for buffer in packet.buffers:
        payload += bytes(data(buffer.address + i) for i in range(buffer.length))
    beats = []
    count = beats_per_packet(len(payload))
    for i in range(count):
        chunk = bytes(payload[64 * i:64 * i + 64])
        beats.append(Beat(
            data=chunk + bytes(64 - len(chunk)),
            keep=keep_of(len(chunk)),
            last=i == count - 1,
            dest=packet.dest,
        ))
    return beats


def tag_of(engine, queue, ring_index, sizes=Sizes()):
    slot = (queue // SLICES) * sizes.ring + ring_index
    return (engine & 3) << 10 | (queue % SLICES) << 8 | slot


# counters

class Counter:
    def __init__(self):
        self.value = 0

    def cycle(self, events=0, clear=False):
        if clear:
            self.value = 0
        else:
            self.value = min(COUNTER_MAX, self.value + events)

    def add(self, events=1):
        self.cycle(events)


# engine

class Engine:
    def __init__(self, sizes=Sizes(), engine=0, enable=True):
        self.sizes = sizes
        self.counters = {name: Counter() for name in COUNTERS.values()}
        self.reset()
        self.engine = engine
        self.enable = enable

    def reset(self):
        self.enable = False
        self.engine = 0
        self.credits = 0
        for counter in self.counters.values():
            counter.value = 0
        queues = self.sizes.queues
        self.open = [[] for _ in range(queues)]
        self.discarding = [False] * queues
        self.waiting = [[] for _ in range(queues)]
        self.ring_index = [0] * queues
        self.outstanding = {}
        self.packets = []
        self.order = [[] for _ in range(queues)]

    def count(self, name, events=1):
        self.counters[name].add(events)

    # descriptors
    def descriptor(self, descriptor):
        if isinstance(descriptor, int):
            descriptor = Descriptor.decode(descriptor)
        q = descriptor.queue
        if q >= self.sizes.queues:
            self.count("drop_queue")
            return "drop_queue"
        if self.discarding[q]:
            if descriptor.eop:
                self.discarding[q] = False
            return "discard"

        if descriptor.length == 0 and not descriptor.eop:
            self.count("drop_empty")
            return "drop_empty"

        # without end of packet, the (D + 1)th descriptor already makes the
        # packet too long
        buffers = self.open[q] + [descriptor]
        descriptor_limit = self.sizes.max_descriptors - (0 if descriptor.eop else 1)
        if (len(buffers) > descriptor_limit
                or lines_per_packet(buffers) > self.sizes.ring):
            self.count("drop_long")
            self.open[q] = []
            self.discarding[q] = not descriptor.eop
            return "drop_long"

        if not descriptor.eop:
            self.open[q] = buffers
            return "stored"

        self.open[q] = []
        if lines_per_packet(buffers) == 0:
            self.count("drop_empty")
            return "drop_empty"
        self.waiting[q].append(Packet(q, buffers[0].dest, buffers))
        self.start()
        return "packet"

    def descriptors(self, sequence):
        return [self.descriptor(d) for d in sequence]

    # packets start in descriptor order per queue while enabled
    def start(self):
        if not self.enable:
            return
        for q, waiting in enumerate(self.waiting):
            while waiting:
                packet = waiting.pop(0)
                for buffer in packet.buffers:
                    for address in line_addresses(buffer.address, buffer.length):
                        packet.reads.append(address)
                        packet.tags.append(
                            tag_of(self.engine, q, self.ring_index[q], self.sizes))
                        self.ring_index[q] = (self.ring_index[q] + 1) % self.sizes.ring
                self.order[q].append(len(self.packets))
                self.packets.append(packet)
                self.count("packets")

    def set_enable(self, enable):
        self.enable = enable
        self.start()

    @property
    def lines_read(self):
        return sum(len(packet.reads) for packet in self.packets)

    def frames(self, data=default_data):
        return [frames(packet, data) for packet in self.packets]

    # H2D responses, with the packet's reads all outstanding
    def response(self, tag, retry=False):
        if (tag >> 10) & 3 != self.engine:
            self.count("drop_engine")
            return "drop_engine"
        if tag & 0x3FF not in self.outstanding:
            if retry:
                return "ignored"
            self.count("drop_stray")
            return "drop_stray"
        if retry:
            self.count("retries")
            return "reissue"
        del self.outstanding[tag & 0x3FF]
        return "data"

    def issue(self, packet):
        for tag, address in zip(packet.tags, packet.reads):
            self.outstanding[tag & 0x3FF] = address

    # credits
    def credit_return(self, count=1):
        self.credits = min(MAX_CREDITS, self.credits + count)

    def send(self):
        if self.credits == 0:
            return False
        self.credits -= 1
        return True

    @property
    def idle(self):
        return not self.outstanding

    # registers, returning read data and the error flag
    def read(self, address):
        if address == CTRL:
            return int(self.enable), False
        if address == ENGINE:
            return self.engine, False
        if address == STATUS:
            return int(self.idle) | self.credits << 16, False
        if address == ID:
            sizes = self.sizes
            return sizes.queues_per_slice | sizes.ring << 8 | sizes.depth << 16, False
        if address in COUNTERS:
            return self.counters[COUNTERS[address]].value, False
        return 0, True

    def write(self, address, value):
        if address == CTRL:
            self.set_enable(bool(value & 1))
            return False
        if address == ENGINE:
            if self.enable or not self.idle:
                return True
            self.engine = value & 3
            return False
        if address in COUNTERS:
            self.counters[COUNTERS[address]].cycle(clear=True)
            return False
        return True
