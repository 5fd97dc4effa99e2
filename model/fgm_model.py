from dataclasses import dataclass, field

NUM_BANKS = 16
LANES = 8 * NUM_BANKS
STAGES = 13
SWITCHES = LANES // 2
TRIBUTARIES = 512
TRIBS_PER_BANK = TRIBUTARIES // NUM_BANKS
WORDS = 256
WORD_BYTES = 64
CELLS = WORDS // 4
FIFO_WORDS = 4
FIFO_BYTES = 8 * FIFO_WORDS
FULL_LEVEL = 24
HALF_WORD_BYTES = 4
# balance estimate, in 1/256 byte: decision thresholds by allocation, and the most production credited to the time
# since a tributary's latest word (a word early and the next late, plus the trailing distance)
JUSTIFY_THRESHOLDS = ((3, 3584), (7, 4256), (11, 4160), (64, 4112))
PRODUCTION_LIMIT = 3840
# below this allocation a client word can take longer than the write stamps reach, and the estimate is the fill
CREDITED_ALLOCATION = 4
# word time in the bank: four multiframes of words, write stamps in steps of two words
WORD_TIME = 4 * 256
# client words may be sent this fraction of a word time before or after they are due
TIMING_ALLOWANCE = 0.1
OVERHEAD_BYTES = 8
MAX_SLOT = 8
MAX_RUN = 16
LATENCY = 9


def capacity(word):
    if word % 4 == 0:
        return WORD_BYTES - OVERHEAD_BYTES
    return WORD_BYTES


def payload_positions(word):
    first = OVERHEAD_BYTES if word % 4 == 0 else 0
    return list(range(first, WORD_BYTES))


def tributary(bank, index):
    return NUM_BANKS * index + bank


def bank_of(trib):
    return trib % NUM_BANKS


def index_of(trib):
    return trib // NUM_BANKS


# map entry fields

@dataclass
class Field:
    index: int = 0
    count: int = 0
    preload: bool = False
    justification: bool = False
    reserved: int = 0

    @classmethod
    def preload_of(cls, index, allocated):
        """A preload, which names its tributary's allocation less one in bits 11:10 and 8:5."""
        code = allocated - 1
        return cls(index, code & 0xF, True, bool((code >> 4) & 1), (code >> 5) & 1)

    @property
    def allocation(self):
        return 1 + self.count + 16 * int(self.justification) + 32 * self.reserved

    def encode(self):
        value = self.index & 0x1F
        value |= (self.count & 0xF) << 5
        value |= int(self.preload) << 9
        value |= int(self.justification) << 10
        value |= (self.reserved & 1) << 11
        return value

    @classmethod
    def decode(cls, value):
        return cls(index=value & 0x1F,
                   count=(value >> 5) & 0xF,
                   preload=bool((value >> 9) & 1),
                   justification=bool((value >> 10) & 1),
                   reserved=(value >> 11) & 1)

    @property
    def idle(self):
        return self.count == 0 and not self.preload and not self.justification

    @property
    def data(self):
        return self.count > 0 and not self.preload


@dataclass
class Entry:
    fields: list = field(default_factory=lambda: [Field() for _ in range(NUM_BANKS)])
    settings: list = field(default_factory=lambda: [0] * STAGES)

    def encode(self):
        slices = [0, 0, 0, 0]
        for bank, bank_field in enumerate(self.fields):
            slices[0] |= bank_field.encode() << (12 * bank)
        slices[0] |= self.settings[0] << 192
        for stage in range(1, STAGES):
            slice_number = (stage + 3) // 4
            first = 4 * slice_number - 3
            slices[slice_number] |= self.settings[stage] << (64 * (stage - first))
        return slices

    @classmethod
    def decode(cls, slices):
        mask = (1 << 64) - 1
        fields = [Field.decode((slices[0] >> (12 * bank)) & 0xFFF) for bank in range(NUM_BANKS)]
        settings = [(slices[0] >> 192) & mask]
        for stage in range(1, STAGES):
            slice_number = (stage + 3) // 4
            first = 4 * slice_number - 3
            settings.append((slices[slice_number] >> (64 * (stage - first))) & mask)
        return cls(fields=fields, settings=settings)


class SlotMap:
    def __init__(self, entries=None):
        self.entries = entries if entries is not None else [Entry() for _ in range(WORDS)]
        self._routes = {}

    def route(self, word):
        if word not in self._routes:
            self._routes[word] = network_destinations(self.entries[word].settings)
        return self._routes[word]

    def window_words(self):
        for word, entry in enumerate(self.entries):
            for slice_number, value in enumerate(entry.encode()):
                for part in range(8):
                    yield word, slice_number, part, (value >> (32 * part)) & 0xFFFFFFFF


def window_address(word, slice_number, part):
    return (word << 7) | (slice_number << 5) | (part << 2)


# benes network

def network(lanes, settings):
    x = list(lanes)
    for stage in range(STAGES):
        bits = settings[stage]
        for switch in range(SWITCHES):
            if (bits >> switch) & 1:
                x[2 * switch], x[2 * switch + 1] = x[2 * switch + 1], x[2 * switch]
        if stage <= 5:
            x = unshuffle(x, LANES >> stage)
        elif stage <= 11:
            x = shuffle(x, LANES >> (11 - stage))
    return x


def unshuffle(x, size):
    result = list(x)
    half = size // 2
    for base in range(0, LANES, size):
        for j in range(half):
            result[base + j] = x[base + 2 * j]
            result[base + half + j] = x[base + 2 * j + 1]
    return result


def shuffle(x, size):
    result = list(x)
    half = size // 2
    for base in range(0, LANES, size):
        for j in range(half):
            result[base + 2 * j] = x[base + j]
            result[base + 2 * j + 1] = x[base + half + j]
    return result


def network_destinations(settings):
    outputs = network(range(LANES), settings)
    destination = [0] * LANES
    for position, lane in enumerate(outputs):
        destination[lane] = position
    return destination


def route_permutation(destination):
    if sorted(destination) != list(range(LANES)):
        raise ValueError("destination is not a permutation of the lanes")
    settings = [0] * STAGES
    _route(list(destination), 0, 0, settings)
    return settings


def _route(destination, depth, base, settings):
    size = len(destination)
    first = base // 2
    if size == 2:
        if destination[0] == 1:
            settings[depth] |= 1 << first
        return

    # looping: inputs of one switch, and outputs of one switch, go to different halves
    source = [0] * size
    for lane, output in enumerate(destination):
        source[output] = lane
    half = [None] * size
    for start in range(0, size, 2):
        if half[start] is not None:
            continue
        lane = start
        while half[lane] is None:
            half[lane] = 0
            half[lane ^ 1] = 1
            partner = source[destination[lane ^ 1] ^ 1]
            if half[partner] is not None:
                break
            lane = partner

    upper = [0] * (size // 2)
    lower = [0] * (size // 2)
    for switch in range(size // 2):
        if half[2 * switch] == 1:
            settings[depth] |= 1 << (first + switch)
    for lane, output in enumerate(destination):
        if half[lane] == 0:
            upper[lane >> 1] = output >> 1
        else:
            lower[lane >> 1] = output >> 1
    for switch in range(size // 2):
        if half[source[2 * switch]] == 1:
            settings[STAGES - 1 - depth] |= 1 << (first + switch)

    _route(upper, depth + 1, base, settings)
    _route(lower, depth + 1, base + size // 2, settings)


# overhead

def overhead(cell, copy, mf, justification_bits):
    header = [0] * OVERHEAD_BYTES
    header[0] = (cell & 0x3F) | (0x40 if cell == 0 else 0) | ((copy & 1) << 7)
    header[1] = justification_bits & 0xFF
    header[2] = (justification_bits >> 8) & 0xFF
    header[3] = mf & 0xFF
    check = 0
    for value in header[:7]:
        check ^= value
    header[7] = check
    return header


# bank, fifo and justification

class Bank:
    def __init__(self, bank):
        self.bank = bank
        self.sram = [bytes(8)] * (FIFO_WORDS * TRIBS_PER_BANK)
        self.wp = [0] * TRIBS_PER_BANK
        self.rp = [0] * TRIBS_PER_BANK
        self.window_index = None
        self.window_allocation = 0
        self.window = bytes(8)
        self.current = [False] * TRIBS_PER_BANK
        self.pending = [False] * TRIBS_PER_BANK
        self.estimate_high = [False] * TRIBS_PER_BANK
        self.justify_ahead = [False] * TRIBS_PER_BANK
        self.stamp = [0] * TRIBS_PER_BANK
        self.frames = 0
        self.time = 0
        self.forwards = 0

    def fill(self, index):
        return (8 * self.wp[index] - self.rp[index]) % 64

    def address(self, index, word_offset=0):
        return FIFO_WORDS * index + (self.rp[index] // 8 + word_offset) % FIFO_WORDS

    def read(self, address, write):
        if write is not None and write[0] == address:
            self.forwards += 1
            return write[1]
        return self.sram[address]

    def estimate(self, index, word, fill):
        """Balance estimate at the tributary's next evaluation word, in 1/256 byte, from the fill that a data slot
        leaves and the client's production since its latest word at N - 0.5 bytes per multiframe."""
        if self.window_allocation < CREDITED_ALLOCATION:
            return 256 * fill
        distance = (4 * index - word) % WORDS or WORDS
        age = (self.time // 2 - self.stamp[index]) % (WORD_TIME // 2) + (distance + word % 2) // 2
        produced = min((2 * self.window_allocation - 1) * age, PRODUCTION_LIMIT)
        return 256 * fill + produced

    def threshold(self, pending):
        """The decision threshold; a data decision whose justification slot is still ahead raises it by a byte,
        because the estimate does not yet hold the byte that slot will read."""
        level = next(level for most, level in JUSTIFY_THRESHOLDS if self.window_allocation <= most)
        return level + 256 * int(pending)

    def gather(self, bank_field, write, word):
        """Returns (lanes, alarm) for one word; lanes holds the slot's bytes."""
        self.time = (self.frames * WORDS + word) % WORD_TIME
        count = bank_field.count
        if bank_field.preload:
            index = bank_field.index
            self.window_index = index
            self.window_allocation = bank_field.allocation
            self.window = self.read(self.address(index), write)
            return [], None
        # a justification slot reads its decision's byte itself, so it leaves none pending
        justification_slot = 1 <= count <= MAX_SLOT and bank_field.justification
        ahead = self.justify_ahead[bank_field.index] and not justification_slot
        if justification_slot:
            self.justify_ahead[bank_field.index] = False
        if self.window_index is None:
            return [0] * min(count, MAX_SLOT), "map_rule" if count or bank_field.justification else None
        if count == 0:
            self.window = self.read(self.address(self.window_index), write)
            return [], "map_rule" if bank_field.justification else None
        if count > MAX_SLOT:
            self.window = self.read(self.address(self.window_index), write)
            return [0] * MAX_SLOT, "map_rule"

        index = bank_field.index
        if index != self.window_index:
            self.window = self.read(self.address(self.window_index), write)
            return [0] * count, "map_rule"
        stuff = bank_field.justification and not self.current[index]
        need = count - 1 if stuff else count
        fill = self.fill(index)
        if word >= 4 * index:
            pending = self.pending[index]
        else:
            pending = self.current[index] and ahead
        left = fill if fill < need else fill - need
        self.estimate_high[index] = self.estimate(index, word, left) >= self.threshold(pending)
        if fill < need:
            self.window = self.read(self.address(index), write)
            return [0] * count, "underflow"
        if need == 0:
            self.window = self.read(self.address(index), write)
            return [0], None

        following = self.read(self.address(index, 1), write)
        offset = self.rp[index] % 8
        window = self.window + following
        lanes = list(window[offset:offset + need])
        if stuff:
            lanes.append(0)
        old_word = self.rp[index] // 8
        self.rp[index] = (self.rp[index] + need) % 64
        if self.rp[index] // 8 != old_word:
            self.window = following
        return lanes, None

    def accepts(self, index):
        return self.fill(index) <= FULL_LEVEL

    def write(self, index, data):
        address = FIFO_WORDS * index + self.wp[index] % FIFO_WORDS
        self.sram[address] = bytes(data)
        self.wp[index] = (self.wp[index] + 1) % (2 * FIFO_WORDS)
        self.stamp[index] = self.time // 2

    def evaluate(self, index):
        self.pending[index] = self.estimate_high[index]

    def apply_decisions(self):
        self.current = list(self.pending)
        self.justify_ahead = [True] * TRIBS_PER_BANK
        self.frames += 1


@dataclass
class Alarms:
    overflow: list = field(default_factory=list)
    protocol: list = field(default_factory=list)
    map_rule: list = field(default_factory=list)
    underflow: list = field(default_factory=list)
    drops: int = 0


class LineModel:
    """Word-level model of the packer with line_ready held high.

    maps is a SlotMap, or a function of the multiframe number that returns
    (copy, SlotMap)."""

    def __init__(self, maps):
        if isinstance(maps, SlotMap):
            self.select = lambda mf: (0, maps)
        else:
            self.select = maps
        self.banks = [Bank(bank) for bank in range(NUM_BANKS)]
        self.cycle = 0
        self.alarms = Alarms()

    def step(self, client_words=()):
        """Advances one line word; client_words holds (tributary, 8 bytes) written in this cycle."""
        word = self.cycle % WORDS
        mf = (self.cycle // WORDS) % 256
        copy, slot_map = self.select(self.cycle // WORDS)
        entry = slot_map.entries[word]
        cell = word // 4

        # ingress steering
        writes = [None] * NUM_BANKS
        per_bank = [[] for _ in range(NUM_BANKS)]
        for trib, data in client_words:
            per_bank[bank_of(trib)].append((trib, data))
        for bank, words in enumerate(per_bank):
            if len(words) > 1:
                self.alarms.protocol.append((self.cycle, bank))
                self.alarms.drops += len(words)
            elif words:
                trib, data = words[0]
                index = index_of(trib)
                if self.banks[bank].accepts(index):
                    address = FIFO_WORDS * index + self.banks[bank].wp[index] % FIFO_WORDS
                    writes[bank] = (address, bytes(data), index)
                else:
                    self.alarms.overflow.append((self.cycle, trib))
                    self.alarms.drops += 1

        # justification
        if word == 0:
            for bank in self.banks:
                bank.apply_decisions()
        if word % 4 == 0 and cell < TRIBS_PER_BANK:
            for bank in self.banks:
                bank.evaluate(cell)
        decisions = 0
        for bank in self.banks:
            if bank.pending[cell % TRIBS_PER_BANK]:
                decisions |= 1 << bank.bank

        # gather
        lanes = [0] * LANES
        for bank in self.banks:
            write = writes[bank.bank]
            forward = (write[0], write[1]) if write else None
            slot, alarm = bank.gather(entry.fields[bank.bank], forward, word)
            if alarm == "map_rule":
                self.alarms.map_rule.append((self.cycle, bank.bank))
            elif alarm == "underflow":
                self.alarms.underflow.append((self.cycle, bank.bank))
            for lane, value in enumerate(slot):
                lanes[8 * bank.bank + lane] = value

        # pointer and sram updates after the edge
        for bank in self.banks:
            write = writes[bank.bank]
            if write:
                bank.write(write[2], write[1])

        outputs = network(lanes, entry.settings)
        line = outputs[:WORD_BYTES]
        if word % 4 == 0:
            line[:OVERHEAD_BYTES] = overhead(cell, copy, mf, decisions)
        self.cycle += 1
        return bytes(line)


class Demapper:
    """Recovers each tributary's bytes from line words, starting at word 0 of multiframe 0.

    Client bytes are taken to be non-zero, so a slot of zeros is a stuff slot
    (underflow or map-rule) and is skipped."""

    def __init__(self, maps):
        self.maps = maps
        self.streams = {}
        self.stuff_slots = []
        self.justifications = []
        self.current = [[False] * TRIBS_PER_BANK for _ in range(NUM_BANKS)]
        self.pending = [[False] * TRIBS_PER_BANK for _ in range(NUM_BANKS)]
        self.position = 0
        self.errors = []

    def take(self, line):
        word = self.position % WORDS
        mf = self.position // WORDS
        cell = word // 4
        if word == 0:
            self.current = [list(bits) for bits in self.pending]
        if word % 4 == 0:
            header = list(line[:OVERHEAD_BYTES])
            expected_cell = (cell & 0x3F) | (0x40 if cell == 0 else 0)
            check = 0
            for value in header[:7]:
                check ^= value
            if header[0] & 0x7F != expected_cell or header[3] != mf % 256 or check != header[7] or any(header[4:7]):
                self.errors.append((self.position, "overhead"))
            bits = header[1] | (header[2] << 8)
            for bank in range(NUM_BANKS):
                self.pending[bank][cell % TRIBS_PER_BANK] = bool((bits >> bank) & 1)

        copy, slot_map = self.maps(mf) if callable(self.maps) else (0, self.maps)
        entry = slot_map.entries[word]
        destination = slot_map.route(word)
        for bank, bank_field in enumerate(entry.fields):
            if not bank_field.data:
                continue
            trib = tributary(bank, bank_field.index)
            slot = [line[destination[8 * bank + lane]] for lane in range(bank_field.count)]
            if not any(slot):
                self.stuff_slots.append((self.position, bank))
                continue
            stream = self.streams.setdefault(trib, bytearray())
            if bank_field.justification:
                stuff = not self.current[bank][bank_field.index]
                self.justifications.append((mf, trib, not stuff))
                if stuff:
                    if slot[-1] != 0:
                        self.errors.append((self.position, "justification", trib))
                    slot = slot[:-1]
            if 0 in slot:
                self.errors.append((self.position, "zero byte", trib))
            stream.extend(slot)
        self.position += 1


def stream_byte(trib, k):
    return (trib * 131 + k * 7 + (k >> 8)) % 255 + 1


class ClientSource:
    """Clients paced at nominal bytes per 256 multiframes, one line word per cycle.

    A beat carries at most eight words and at most one word per bank, oldest first."""

    def __init__(self, nominal, ppm=None, phase=None):
        self.rates = {trib: rate for trib, rate in nominal.items() if rate}
        ppm = ppm or {}
        phase = phase or {}
        self.step = {trib: round(rate * (1e6 + ppm.get(trib, 0))) for trib, rate in self.rates.items()}
        self.level = {trib: phase.get(trib, 0) for trib in self.rates}
        self.threshold = 8 * 256 * WORDS * 1000000
        self.sent = {trib: 0 for trib in self.rates}
        self.queue = []

    def beat(self):
        for trib, step in self.step.items():
            self.level[trib] += step
            if self.level[trib] >= self.threshold:
                self.level[trib] -= self.threshold
                self.queue.append(trib)
        words = []
        banks = set()
        for trib in list(self.queue):
            if len(words) == 8:
                break
            if bank_of(trib) in banks:
                continue
            banks.add(bank_of(trib))
            self.queue.remove(trib)
            start = self.sent[trib]
            words.append((trib, bytes(stream_byte(trib, start + k) for k in range(8))))
            self.sent[trib] += 8
        return words

    def expected(self, trib, length):
        return bytes(stream_byte(trib, k) for k in range(length))
