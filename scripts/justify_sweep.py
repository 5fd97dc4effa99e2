"""Sweeps the justification over random single-tributary maps that keep the placement rules."""

import argparse
import math
import random
import sys
from multiprocessing import Pool

from model.compiler import (
    PROFILE_FALL, PROFILE_HIGH, PROFILE_LOW, TRAILING_HIGH, TRAILING_LOW, Slot, placement_errors, read_profile,
    slot_totals, trailing_slot,
)
from model.fgm_model import MAX_RUN, MAX_SLOT, TRIBUTARIES, WORDS, Bank, Field, SlotMap, bank_of, index_of


def draw_slots(generator, trib, allocated):
    """Runs of nearly any size up to 16 bytes at random words, or None when they do not fit."""
    runs = -(-allocated // MAX_RUN) + generator.choice([0, 0, 1])
    if 2 * runs > allocated:
        runs = -(-allocated // MAX_RUN)
    sizes = []
    left = allocated
    for k in range(runs):
        low = max(2, left - MAX_RUN * (runs - k - 1))
        high = min(MAX_RUN, left - 2 * (runs - k - 1))
        if low > high:
            return None
        size = left if k == runs - 1 else generator.randint(low, high)
        sizes.append(size)
        left -= size
    bank, index = bank_of(trib), index_of(trib)
    taken = set()
    slots = []
    for size in sizes:
        counts = [size] if size <= MAX_SLOT else [MAX_SLOT, size - MAX_SLOT]
        start = generator.randrange(1, WORDS - len(counts))
        words = list(range(start, start + len(counts) + 1))
        if taken & set(words):
            return None
        taken |= set(words)
        slots.append(Slot(words[0], bank, index, preload=True))
        for word, count in zip(words[1:], counts):
            slots.append(Slot(word, bank, index, count))
    data = [slot for slot in slots if slot.count >= 2]
    generator.choice(data).justification = True
    return slots


def draw_at_distance(generator, trib, allocated, distance):
    """Like draw_slots, with the last data slot before the evaluation word the given number of words before it."""
    slots = draw_slots(generator, trib, allocated)
    if slots is None:
        return None
    bank, index = bank_of(trib), index_of(trib)
    # move the run that holds the trailing slot so that it ends exactly there
    slot_map = fields_only(slots)
    last = (4 * index - trailing_slot(slot_map, trib)) % WORDS
    run = [slot for slot in slots if last - 2 <= slot.word <= last]
    start = min(slot.word for slot in run if slot.preload) if any(slot.preload for slot in run) else None
    if start is None:
        return None
    shift = (4 * index - distance) - last
    moved = [Slot((slot.word + shift) % WORDS, bank, index, slot.count, slot.preload, slot.justification)
             if start <= slot.word <= last else slot for slot in slots]
    if len({slot.word for slot in moved}) != len(moved) or any(slot.word == 0 for slot in moved):
        return None
    return moved


EDGES = ("trailing low", "trailing high", "profile low", "profile high", "fall")


def draw_edge_cases(per_edge, spread, multiframes, settle, seed):
    """Maps at each end of every placement rule, with clients next to either end of the rate range."""
    generator = random.Random(seed)
    cases = {edge: [] for edge in EDGES}
    while any(len(found) < per_edge for found in cases.values()):
        edge = generator.choice([edge for edge, found in cases.items() if len(found) < per_edge])
        trib = generator.randrange(TRIBUTARIES)
        allocated = generator.randint(5, 48)
        if edge.startswith("trailing"):
            bound = TRAILING_LOW if edge.endswith("low") else TRAILING_HIGH
            words = math.ceil(bound * WORDS / allocated) if edge.endswith("low") else bound * WORDS // allocated
            slots = draw_at_distance(generator, trib, allocated, words)
        else:
            slots = draw_slots(generator, trib, allocated)
        if slots is None or placement_errors(fields_only(slots), {trib: allocated}):
            continue
        lowest, highest, fall = read_profile(fields_only(slots), trib, allocated)
        near = {"profile low": lowest < PROFILE_LOW + 0.3, "profile high": highest > PROFILE_HIGH - 0.3,
                "fall": fall > PROFILE_FALL - 0.3}
        if not near.get(edge, True):
            continue
        for fraction in (generator.uniform(0.0002, 0.002), generator.uniform(0.998, 0.9998)):
            cases[edge].append((slots, trib, allocated - 1 + fraction, spread, multiframes, settle,
                                generator.randrange(10**6)))
    return cases


def fields_only(slots):
    """A map with the slots' fields and no network settings, which the bank alone does not need."""
    slot_map = SlotMap()
    totals = slot_totals(slots)
    for slot in slots:
        if slot.preload:
            allocated = slot.allocation or totals.get((slot.bank, slot.index), 1)
            bank_field = Field.preload_of(slot.index, allocated)
        else:
            bank_field = Field(slot.index, slot.count, False, slot.justification)
        slot_map.entries[slot.word].fields[slot.bank] = bank_field
    return slot_map


def client_times(generator, rate, spread, multiframes, delay=0):
    """Cycles at which each word is sent: due at the client's rate from delay on, moved by up to spread word
    times."""
    word_time = 8 * WORDS / rate
    phase = generator.random() * word_time
    times = []
    k = 0
    while True:
        due = delay + (k + 1) * word_time - phase
        if due >= multiframes * WORDS:
            break
        moved = due + generator.uniform(-spread, spread) * word_time
        times.append(max(0, math.ceil(moved)))
        k += 1
    return sorted(times)


def run_case(case):
    """One tributary from an empty fifo; the client's first word is due up to a word time after delay.

    Returns the drops and the underflows from multiframe settle on, the multiframe of the last underflow, and a
    dict with the multiframes of the client's first word and of the first data decision, the underflows after that
    decision, the bytes of every underflowed slot, the slots and bytes that underflowed from the client's first word
    on, and the drops at any time."""
    slots, trib, rate, spread, multiframes, settle, seed, *rest = case
    delay = rest[0] if rest else 0
    generator = random.Random(seed)
    slot_map = fields_only(slots)
    bank = Bank(bank_of(trib))
    index = index_of(trib)
    times = client_times(generator, rate, spread, multiframes, delay)
    drops = underflows = 0
    last_underflow = -1
    stats = {"first_word": None, "first_data": None, "late_underflows": 0, "underflow_bytes": 0, "started_slots": 0,
             "started_bytes": 0, "all_drops": 0}
    sent = 0
    byte = 0
    for cycle in range(multiframes * WORDS):
        word = cycle % WORDS
        multiframe = cycle // WORDS
        write = None
        while sent < len(times) and times[sent] <= cycle:
            sent += 1
            if write is not None or not bank.accepts(index):
                drops += multiframe >= settle
                stats["all_drops"] += 1
                continue
            data = bytes((byte + k) % 255 + 1 for k in range(8))
            byte += 8
            write = (4 * index + bank.wp[index] % 4, data)
            if stats["first_word"] is None:
                stats["first_word"] = multiframe
        if word == 0:
            bank.apply_decisions()
        if word == 4 * index:
            bank.evaluate(index)
            if bank.pending[index] and stats["first_data"] is None:
                stats["first_data"] = multiframe
        lanes, alarm = bank.gather(slot_map.entries[word].fields[bank_of(trib)], write, word)
        if alarm == "underflow":
            last_underflow = multiframe
            underflows += multiframe >= settle
            stats["underflow_bytes"] += len(lanes)
            if stats["first_word"] is not None:
                stats["started_slots"] += 1
                stats["started_bytes"] += len(lanes)
            if stats["first_data"] is not None:
                stats["late_underflows"] += 1
        if write is not None:
            bank.write(index, write[1])
    return drops, underflows, last_underflow, stats


def draw_cases(count, spread, multiframes, settle, seed):
    generator = random.Random(seed)
    sizes = list(range(2, 41)) + [47, 48, 56, 63, 64]
    cases = []
    while len(cases) < count:
        trib = generator.randrange(TRIBUTARIES)
        allocated = generator.choice(sizes)
        slots = draw_slots(generator, trib, allocated)
        if slots is None:
            continue
        if placement_errors(fields_only(slots), {trib: allocated}):
            continue
        fraction = generator.choice([generator.uniform(0.0002, 0.01), generator.uniform(0.99, 0.9998),
                                     generator.random()])
        cases.append((slots, trib, allocated - 1 + fraction, spread, multiframes, settle, generator.randrange(10**6)))
    return cases


# the specification's start-up bound: bytes of underflowed slots from the client's first word on
START_BYTES = 40


def breaks_start_bound(result):
    """A drop at any time, an underflow after the first data decision, or START_BYTES underflowed after the first
    word."""
    stats = result[3]
    return stats["all_drops"] > 0 or stats["late_underflows"] > 0 or stats["started_bytes"] >= START_BYTES


def with_delays(cases, most, seed):
    """The cases with a start delay of up to most multiframes each."""
    generator = random.Random(seed)
    return [case + (generator.randrange(most * WORDS + 1),) for case in cases]


def summary(results):
    started = max(result[3]["started_bytes"] for result in results)
    undecided = sum(result[3]["first_data"] is None for result in results)
    return (f"at most {started} bytes underflowed from the first word on; {undecided} made no data decision; "
            f"last underflow in multiframe {max(result[2] for result in results)}")


def edge_sweep(arguments):
    cases = draw_edge_cases(arguments.edges, arguments.spread, arguments.multiframes, arguments.settle,
                            arguments.seed)
    failed = 0
    with Pool(arguments.jobs) as pool:
        for edge, found in cases.items():
            found = with_delays(found, arguments.start_delay, arguments.seed + 1)
            results = pool.map(run_case, found)
            failing = [(case[1], round(case[2], 4), result) for case, result in zip(found, results)
                       if breaks_start_bound(result)]
            failed += len(failing)
            print(f"{edge}: {len(found)} runs, spread {arguments.spread} word times, {arguments.multiframes} "
                  f"multiframes, start up to {arguments.start_delay} multiframes late: {len(failing)} beyond the "
                  f"start-up bound; {summary(results)}")
            for trib, rate, result in failing[:5]:
                print(f"  tributary {trib} at {rate} bytes per multiframe: {result[3]}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Single-tributary sweep of the justification over legal maps.")
    parser.add_argument("--cases", type=int, default=1000)
    parser.add_argument("--spread", type=float, default=0.0, help="early or late, in word times")
    parser.add_argument("--multiframes", type=int, default=300)
    parser.add_argument("--settle", type=int, default=30)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--start-delay", type=int, default=0, help="clients start up to this many multiframes late")
    parser.add_argument("--edges", type=int, default=0, help="maps at each end of every rule instead, this many each")
    arguments = parser.parse_args()
    if arguments.edges:
        return edge_sweep(arguments)
    cases = draw_cases(arguments.cases, arguments.spread, arguments.multiframes, arguments.settle, arguments.seed)
    cases = with_delays(cases, arguments.start_delay, arguments.seed + 1)
    with Pool(arguments.jobs) as pool:
        results = pool.map(run_case, cases)
    failing = [(case[1], len(case[0]), round(case[2], 4), result) for case, result in zip(cases, results)
               if breaks_start_bound(result)]
    print(f"{len(cases)} maps, spread {arguments.spread} word times, {arguments.multiframes} multiframes, start up "
          f"to {arguments.start_delay} multiframes late: {len(failing)} beyond the start-up bound; {summary(results)}")
    for trib, slots, rate, result in failing[:10]:
        print(f"  tributary {trib} at {rate} bytes per multiframe: {result[3]}")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
