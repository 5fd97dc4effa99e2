import random
from dataclasses import dataclass, field as dataclass_field

from model.fgm_model import (
    Field, SlotMap, HALF_WORD_BYTES, LANES, MAX_RUN, MAX_SLOT, NUM_BANKS, OVERHEAD_BYTES,
    WORD_BYTES, WORDS, bank_of, capacity, index_of,
    network_destinations, payload_positions, route_permutation, tributary,
)


class MapRuleError(Exception):
    pass


CLIENT_OFFSET = 100e-6

# the last data slot before a tributary's evaluation word sits half a client word (4 bytes) before it, within
# one byte either way, for every tributary of at least this many bytes
PLACED_ALLOCATION = 5
TRAILING_LOW = 3
TRAILING_HIGH = 5

# a preload names the allocation less one in six bits
MAX_ALLOCATION = 64

# the bank's estimate of a data slot is ready for an evaluation this many words later
LATEST_SLOT = 4

# bytes a tributary's reads may run behind or ahead of its allocation, counted from its evaluation word
PROFILE_LOW = -5
PROFILE_HIGH = 12.5
PROFILE_FALL = 16.5


def allocation(nominal):
    """Bytes per multiframe for a client of nominal bytes per multiframe.

    The tributary carries N - 1 or N bytes, so the client with its offset must
    stay strictly between the two."""
    allocated = int(nominal) + 1
    if not allocated - 1 < nominal * (1 - CLIENT_OFFSET) or not nominal * (1 + CLIENT_OFFSET) < allocated:
        raise MapRuleError(f"client of {nominal} bytes per multiframe is too close to a whole number of bytes")
    return allocated


@dataclass
class Slot:
    word: int
    bank: int
    index: int
    count: int = 0
    preload: bool = False
    justification: bool = False
    allocation: int = 0


@dataclass
class Run:
    trib: int
    size: int
    justification: bool
    target: float
    counts: list = dataclass_field(default_factory=list)

    @property
    def data_slots(self):
        return 1 if self.size <= MAX_SLOT else 2

    @property
    def words(self):
        return 1 + self.data_slots


def trailing_distance(allocated):
    """Words from a tributary's last data slot to its evaluation word: half a client word at its rate."""
    return round(HALF_WORD_BYTES * WORDS / (allocated - 0.5))


def split_runs(trib, allocated, last_end=None):
    """Runs of one tributary, spaced evenly backwards from the one that ends before its evaluation word."""
    if allocated < 2:
        raise MapRuleError(f"tributary {trib}: {allocated} bytes leave no room for a justification slot of two bytes")
    number = -(-allocated // MAX_RUN)
    base, extra = divmod(allocated, number)
    evaluation = 4 * index_of(trib)
    if last_end is None:
        distance = trailing_distance(allocated) if allocated >= PLACED_ALLOCATION else WORDS // 2
        # banks are staggered by a word so that the runs of one index do not all aim at the same words
        last_end = evaluation - distance + bank_of(trib) % 4 - 2
    runs = []
    for k in range(number):
        size = base + (1 if k < extra else 0)
        run = Run(trib, size, k == 0, 0.0)
        end = last_end - round(k * WORDS / number)
        run.target = float((end - run.data_slots) % WORDS)
        runs.append(run)
    return runs


def slot_range(run):
    """Allowed byte counts of the first data slot of a run."""
    if run.data_slots == 1:
        return run.size, run.size
    last_minimum = 2 if run.justification else 1
    return max(1, run.size - MAX_SLOT), min(MAX_SLOT, run.size - last_minimum)


def schedule(rates, offsets=None, lookahead=2):
    """Places every run as a preload followed by its data slots in consecutive words.

    A run is aimed at its target word. The last run before a tributary's
    evaluation word ends half a client word before it, and offsets can name
    another end word for that run."""
    offsets = offsets or {}
    queues = [[] for _ in range(NUM_BANKS)]
    for trib, allocated in sorted(rates.items()):
        queues[bank_of(trib)].extend(split_runs(trib, allocated, offsets.get(trib)))
    for queue in queues:
        queue.sort(key=lambda run: (min(run.target, WORDS - 1 - run.words), run.trib))

    room = [capacity(word) for word in range(WORDS)] + [0]
    room[0] = 0
    free_at = [0] * NUM_BANKS
    slots = []
    for word in range(WORDS - 1):
        def must_start(bank):
            return word >= WORDS - sum(run.words for run in queues[bank])

        candidates = [bank for bank in range(NUM_BANKS) if free_at[bank] <= word and queues[bank]]
        chosen = []
        low_sum = high_sum = size_sum = 0
        for bank in sorted(candidates, key=lambda bank: (not must_start(bank), queues[bank][0].target)):
            run = queues[bank][0]
            if not must_start(bank) and run.target > word + lookahead:
                continue
            if word + run.data_slots > WORDS - 1:
                continue
            low, high = slot_range(run)
            if low_sum + low > room[word + 1]:
                continue
            rest = size_sum + run.size - min(room[word + 1], high_sum + high)
            if rest > room[word + 2]:
                continue
            chosen.append((bank, run, low, high))
            low_sum += low
            high_sum += high
            size_sum += run.size

        # front-load the first data slots, because word + 1 takes no later run
        spare = room[word + 1] - low_sum
        for bank, run, low, high in chosen:
            first = low + min(high - low, spare)
            spare -= first - low
            run.counts = [first] if run.data_slots == 1 else [first, run.size - first]
            queues[bank].pop(0)
            free_at[bank] = word + run.words
            index = index_of(run.trib)
            slots.append(Slot(word, bank, index, preload=True, allocation=rates[run.trib]))
            for k, count in enumerate(run.counts):
                room[word + 1 + k] -= count
                last = k == len(run.counts) - 1
                slots.append(Slot(word + 1 + k, bank, index, count, justification=run.justification and last))

    left = [run.trib for queue in queues for run in queue]
    if left:
        raise MapRuleError(f"{len(left)} runs could not be placed, first of tributary {left[0]}")
    return slots


def slot_totals(slots):
    """Bytes of each tributary's data slots, by bank and index; a preload without an allocation names this."""
    totals = {}
    for slot in slots:
        if not slot.preload:
            totals[slot.bank, slot.index] = totals.get((slot.bank, slot.index), 0) + slot.count
    return totals


def build(slots, seed=0, straight=False):
    """Makes a map from slots, placing each word's bytes on shuffled payload positions.

    With straight set, every lane that carries no byte keeps its own output
    where that is free, so words without data have all switches straight and
    the map image stays short."""
    generator = random.Random(seed)
    slot_map = SlotMap()
    by_word = [[] for _ in range(WORDS)]
    totals = slot_totals(slots)
    for slot in slots:
        entry = slot_map.entries[slot.word]
        if not entry.fields[slot.bank].idle:
            raise MapRuleError(f"word {slot.word} bank {slot.bank}: two slots in one field")
        if slot.preload:
            allocated = slot.allocation or totals.get((slot.bank, slot.index), 1)
            entry.fields[slot.bank] = Field.preload_of(slot.index, allocated)
        else:
            entry.fields[slot.bank] = Field(slot.index, slot.count, False, slot.justification)
        if slot.count and not slot.preload:
            by_word[slot.word].append(slot)

    for word, entry in enumerate(slot_map.entries):
        positions = payload_positions(word)
        generator.shuffle(positions)
        destination = [None] * LANES
        taken = set()
        for slot in sorted(by_word[word], key=lambda s: s.bank):
            for lane in range(min(slot.count, MAX_SLOT)):
                if not positions:
                    raise MapRuleError(f"word {word}: more bytes than payload positions")
                position = positions.pop(0)
                destination[8 * slot.bank + lane] = position
                taken.add(position)
        if straight:
            for lane in range(LANES):
                if destination[lane] is None and lane not in taken:
                    destination[lane] = lane
                    taken.add(lane)
        spare = [position for position in range(LANES) if position not in taken]
        generator.shuffle(spare)
        for lane in range(LANES):
            if destination[lane] is None:
                destination[lane] = spare.pop()
        entry.settings = route_permutation(destination)
    return slot_map


def trailing_state(slot_map, bank):
    """Window tributary, whether a run is open, and the run's bytes after word 255."""
    window, open_run, run_bytes = None, False, 0
    for entry in slot_map.entries:
        bank_field = entry.fields[bank]
        if bank_field.preload:
            window, open_run, run_bytes = bank_field.index, True, 0
        elif bank_field.data:
            if window != bank_field.index:
                window, open_run = bank_field.index, False
            run_bytes += bank_field.count
    return window, open_run, run_bytes


def check_map(slot_map, rates=None, active=None, strict=True):
    """Raises MapRuleError with every violation found."""
    errors = []

    # fields and word capacity
    for word, entry in enumerate(slot_map.entries):
        total = 0
        for bank, bank_field in enumerate(entry.fields):
            where = f"word {word} bank {bank}"
            if bank_field.preload:
                continue
            if bank_field.reserved:
                errors.append(f"{where}: reserved bit set")
            if bank_field.count > MAX_SLOT:
                errors.append(f"{where}: count {bank_field.count} above {MAX_SLOT}")
            if bank_field.justification and bank_field.count == 0:
                errors.append(f"{where}: justification bit without data")
            if strict and bank_field.justification and bank_field.count == 1:
                errors.append(f"{where}: justification slot of one byte")
            if bank_field.data:
                total += bank_field.count
        if total > capacity(word):
            errors.append(f"word {word}: {total} bytes above capacity {capacity(word)}")

    # line positions
    for word, entry in enumerate(slot_map.entries):
        destination = network_destinations(entry.settings)
        lowest = OVERHEAD_BYTES if word % 4 == 0 else 0
        for bank, bank_field in enumerate(entry.fields):
            if not bank_field.data:
                continue
            for lane in range(min(bank_field.count, MAX_SLOT)):
                position = destination[8 * bank + lane]
                if not lowest <= position < WORD_BYTES:
                    errors.append(f"word {word} bank {bank} lane {lane}: line position {position}")

    # gather rule, from the map's own word 255 and from the active map's
    for bank in range(NUM_BANKS):
        if strict:
            first = slot_map.entries[0].fields[bank]
            if first.data:
                errors.append(f"word 0 bank {bank}: data slot, so the map cannot follow every other map")
        starts = [("repeat", trailing_state(slot_map, bank))]
        if active is not None:
            starts.append(("switch", trailing_state(active, bank)))
        for name, (window, open_run, run_bytes) in starts:
            for word, entry in enumerate(slot_map.entries):
                bank_field = entry.fields[bank]
                if bank_field.preload:
                    window, open_run, run_bytes = bank_field.index, True, 0
                elif bank_field.data:
                    if not open_run or window != bank_field.index:
                        errors.append(f"{name}: word {word} bank {bank}: data slot of index {bank_field.index} without preload")
                        window, open_run, run_bytes = bank_field.index, True, 0
                    run_bytes += bank_field.count
                    if run_bytes > MAX_RUN:
                        errors.append(f"{name}: word {word} bank {bank}: run of {run_bytes} bytes")

    # allocation per tributary
    if rates is not None:
        if active is not None:
            errors.extend(switch_errors(active, slot_map, rates))
        totals = {}
        justifications = {}
        for entry in slot_map.entries:
            for bank, bank_field in enumerate(entry.fields):
                if bank_field.data:
                    trib = tributary(bank, bank_field.index)
                    totals[trib] = totals.get(trib, 0) + bank_field.count
                    justifications[trib] = justifications.get(trib, 0) + int(bank_field.justification)
        for word, entry in enumerate(slot_map.entries):
            for bank, bank_field in enumerate(entry.fields):
                trib = tributary(bank, bank_field.index)
                if bank_field.preload and bank_field.allocation != rates.get(trib):
                    errors.append(f"word {word} bank {bank}: preload names {bank_field.allocation} bytes for "
                                  f"tributary {trib}, allocated {rates.get(trib, 0)}")
        for trib in sorted(set(totals) | set(rates)):
            if rates.get(trib, 0) > MAX_ALLOCATION:
                errors.append(f"tributary {trib}: allocated {rates[trib]} bytes, above {MAX_ALLOCATION}")
            if totals.get(trib, 0) != rates.get(trib, 0):
                errors.append(f"tributary {trib}: {totals.get(trib, 0)} bytes, allocated {rates.get(trib, 0)}")
            if trib in rates and justifications.get(trib, 0) != 1:
                errors.append(f"tributary {trib}: {justifications.get(trib, 0)} justification slots")

        errors.extend(placement_errors(slot_map, rates))

    if errors:
        raise MapRuleError("\n".join(errors))


def trailing_slot(slot_map, trib):
    """Words from the tributary's last data slot to its evaluation word, or None without a data slot."""
    bank, index = bank_of(trib), index_of(trib)
    evaluation = 4 * index
    for distance in range(1, WORDS + 1):
        bank_field = slot_map.entries[(evaluation - distance) % WORDS].fields[bank]
        if bank_field.data and bank_field.index == index:
            return distance
    return None


def read_profile(slot_map, trib, allocated):
    """Lowest and highest allocation minus bytes read over the multiframe from the evaluation word, and the
    largest fall of that difference."""
    bank, index = bank_of(trib), index_of(trib)
    evaluation = 4 * index
    read = 0
    lowest = highest = 0.0
    fall = 0.0
    for step in range(WORDS):
        bank_field = slot_map.entries[(evaluation + step) % WORDS].fields[bank]
        allowed = allocated * step / WORDS
        highest = max(highest, allowed - read)
        if bank_field.data and bank_field.index == index:
            read += bank_field.count
        lowest = min(lowest, allowed - read)
        fall = max(fall, highest - (allowed - read))
    return lowest, highest, fall


def placement_errors(slot_map, rates):
    errors = []
    for trib, allocated in sorted(rates.items()):
        lowest, highest, fall = read_profile(slot_map, trib, allocated)
        if lowest < PROFILE_LOW or highest > PROFILE_HIGH:
            errors.append(f"tributary {trib}: reads run {-lowest:.2f} bytes ahead of and {highest:.2f} bytes behind "
                          f"its allocation from the evaluation word")
        if fall > PROFILE_FALL:
            errors.append(f"tributary {trib}: reads run {fall:.2f} bytes ahead of its allocation within the multiframe")
        distance = trailing_slot(slot_map, trib)
        if distance is None:
            continue
        if distance < LATEST_SLOT:
            errors.append(f"tributary {trib}: last data slot {distance} words before the evaluation word")
        if allocated < PLACED_ALLOCATION:
            continue
        if not TRAILING_LOW * WORDS <= allocated * distance <= TRAILING_HIGH * WORDS:
            errors.append(f"tributary {trib}: last data slot {distance} words before the evaluation word, "
                          f"{allocated * distance / WORDS:.2f} bytes of its client")
    return errors


def read_totals(slot_map, trib):
    """Bytes and justification slots of a tributary in a map."""
    bank, index = bank_of(trib), index_of(trib)
    fields = [entry.fields[bank] for entry in slot_map.entries]
    carried = [field for field in fields if field.data and field.index == index]
    return sum(field.count for field in carried), sum(int(field.justification) for field in carried)


def switch_window(active, slot_map, trib):
    """What a tributary reads between its evaluation words across a switch: the active map from the evaluation
    word to word 255, then the new map from word 0."""
    evaluation = 4 * index_of(trib)
    return SlotMap([active.entries[word] if word >= evaluation else slot_map.entries[word] for word in range(WORDS)])


def switch_errors(active, slot_map, rates):
    """Placement rules over the multiframe that spans a switch, for every tributary that both maps carry with the
    same allocation."""
    errors = []
    for trib, allocated in sorted(rates.items()):
        if read_totals(active, trib)[0] != allocated:
            continue
        window = switch_window(active, slot_map, trib)
        read, justifications = read_totals(window, trib)
        if read != allocated or justifications != 1:
            errors.append(f"switch: tributary {trib}: {read} bytes and {justifications} justification slots "
                          f"between its evaluation words, allocated {allocated}")
        errors.extend(f"switch: {error}" for error in placement_errors(window, {trib: allocated}))
    return errors


def compile_map(rates, active=None, seed=0, offsets=None, straight=False):
    slot_map = build(schedule(rates, offsets), seed, straight)
    check_map(slot_map, rates, active)
    return slot_map
