import math
import random
from multiprocessing import Pool

import pytest

from model.cases import case_justify, case_steady
from model.compiler import Slot, build, check_map, compile_map
from model import fgm_model
from model.fgm_model import (
    JUSTIFY_THRESHOLDS, TIMING_ALLOWANCE, WORDS, Bank, ClientSource, Demapper, LineModel, bank_of, stream_byte,
)
from scripts.justify_sweep import EDGES, breaks_start_bound, draw_edge_cases, run_case, with_delays

MULTIFRAMES = 80
SETTLED = 8


def justify_run(ppm):
    _, slot_map, allocated, nominal = case_justify()[0]
    line = LineModel(slot_map)
    demapper = Demapper(slot_map)
    clients = ClientSource(nominal, ppm=ppm)
    for _ in range(MULTIFRAMES * WORDS):
        demapper.take(line.step(clients.beat()))
    return line, demapper, clients, allocated


@pytest.mark.parametrize("ppm", [0, 100, -100])
def test_justification_follows_clients(ppm):
    line, demapper, clients, allocated = justify_run({5: ppm, 22: ppm})
    assert demapper.errors == []
    assert line.alarms.overflow == []
    assert [alarm for alarm in line.alarms.underflow if alarm[0] >= SETTLED * WORDS] == []

    for trib, stream in demapper.streams.items():
        assert bytes(stream) == clients.expected(trib, len(stream))
        assert clients.sent[trib] - len(stream) <= 32 + 8

    data = {trib: 0 for trib in allocated}
    counted = {trib: 0 for trib in allocated}
    for mf, trib, carries_data in demapper.justifications:
        if mf >= SETTLED:
            counted[trib] += 1
            data[trib] += int(carries_data)
    assert counted == {trib: MULTIFRAMES - SETTLED for trib in allocated}

    # client 5 runs near N - 1 and client 22 near N
    assert data[5] / counted[5] < 0.25
    assert data[22] / counted[22] > 0.75


def test_stuck_decision_is_seen(monkeypatch):
    monkeypatch.setattr(Bank, "evaluate", lambda self, index: None)
    line, demapper, clients, allocated = justify_run({})
    assert line.alarms.overflow
    assert all(not carries_data for _, _, carries_data in demapper.justifications)


def test_run_after_evaluation_word_underflows():
    # index 0 is evaluated at word 0, so a run at words 1 and 2 sees the top of the fill swing
    allocated = {6: 16}
    early = build([Slot(0, 6, 0, preload=True), Slot(1, 6, 0, 8), Slot(2, 6, 0, 8, justification=True)], straight=True)
    centred = compile_map(allocated, straight=True)
    late = {}
    for name, slot_map in (("early", early), ("centred", centred)):
        line = LineModel(slot_map)
        clients = ClientSource({6: 16 * 256 - 128})
        for _ in range(40 * WORDS):
            line.step(clients.beat())
        late[name] = [alarm for alarm in line.alarms.underflow if alarm[0] >= SETTLED * WORDS]
    assert late["early"]
    assert late["centred"] == []


SETTLED_MULTIFRAMES = 8
# clients that deliver early or late words take longer to settle from an empty fifo
JITTER_SETTLED_MULTIFRAMES = 30


class JitteredClients(ClientSource):
    """Clients whose every word is sent up to a fraction of a word time before or after it is due."""

    def __init__(self, nominal, spread, seed):
        super().__init__(nominal)
        generator = random.Random(seed)
        self.due = {}
        for trib, rate in self.rates.items():
            word_time = 8 * 256 * WORDS / rate
            phase = generator.random() * word_time
            times = []
            for k in range(4096):
                due = (k + 1) * word_time - phase + generator.uniform(-spread, spread) * word_time
                times.append(max(0, math.ceil(due)))
            self.due[trib] = sorted(times)
        self.cycle = 0

    def beat(self):
        for trib, times in self.due.items():
            while times and times[0] <= self.cycle:
                times.pop(0)
                self.queue.append(trib)
        self.cycle += 1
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


def settled_alarms(line, multiframes=SETTLED_MULTIFRAMES):
    start = multiframes * WORDS
    return ([alarm for alarm in line.alarms.overflow if alarm[0] >= start],
            [alarm for alarm in line.alarms.underflow if alarm[0] >= start])


@pytest.mark.parametrize("name", ["steady_a", "steady_b"])
@pytest.mark.parametrize("phase", [0, 1, 2, 3])
def test_steady_client_is_held(name, phase):
    _, slot_map, allocated, nominal = {case[0]: case for case in case_steady()}[name]
    line = LineModel(slot_map)
    demapper = Demapper(slot_map)
    threshold = 8 * 256 * WORDS * 1000000
    clients = ClientSource(nominal, phase={trib: phase * threshold // 4 for trib in nominal})
    for _ in range(100 * WORDS):
        demapper.take(line.step(clients.beat()))
    assert settled_alarms(line) == ([], [])
    assert demapper.errors == []
    for trib, stream in demapper.streams.items():
        assert bytes(stream) == clients.expected(trib, len(stream))


@pytest.mark.parametrize("name", ["steady_a", "steady_b"])
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_steady_client_within_timing_allowance_is_held(name, seed):
    _, slot_map, allocated, nominal = {case[0]: case for case in case_steady()}[name]
    line = LineModel(slot_map)
    clients = JitteredClients(nominal, TIMING_ALLOWANCE, seed)
    for _ in range(100 * WORDS):
        line.step(clients.beat())
    assert settled_alarms(line, JITTER_SETTLED_MULTIFRAMES) == ([], [])


@pytest.mark.parametrize("seed", [1, 2])
def test_clients_within_timing_allowance_are_held(seed):
    # six tributaries of each size in one map, clients 3/256 of a byte inside either end of the range
    allocated = {}
    nominal = {}
    for size_number, size in enumerate((10, 16, 20, 24, 30, 40)):
        for k in range(6):
            trib = 14 * (6 * size_number + k)
            allocated[trib] = size
            nominal[trib] = 256 * size - 3 if k % 2 else 256 * (size - 1) + 3
    slot_map = compile_map(allocated, seed=seed, straight=True)
    line = LineModel(slot_map)
    demapper = Demapper(slot_map)
    clients = JitteredClients(nominal, TIMING_ALLOWANCE, seed)
    for _ in range(120 * WORDS):
        demapper.take(line.step(clients.beat()))
    assert settled_alarms(line, JITTER_SETTLED_MULTIFRAMES) == ([], [])
    assert demapper.errors == []
    for trib, stream in demapper.streams.items():
        assert bytes(stream) == clients.expected(trib, len(stream))


def test_clients_beyond_timing_allowance_are_not_held():
    # the same clients a whole word time early or late lose words, as the fill budget says
    allocated = {3: 16, 35: 30, 68: 40}
    slot_map = compile_map(allocated, straight=True)
    nominal = {trib: 256 * size - 128 for trib, size in allocated.items()}
    line = LineModel(slot_map)
    clients = JitteredClients(nominal, 1.0, 5)
    for _ in range(60 * WORDS):
        line.step(clients.beat())
    overflow, underflow = settled_alarms(line, JITTER_SETTLED_MULTIFRAMES)
    assert overflow or underflow


def case_c_slots():
    # tributary 404 (bank 4, index 25, evaluated at word 100), last data slot 3.1 bytes of its client before it
    bank, index = bank_of(404), 25
    slots = []
    for preload, counts in ((78, (7, 7)), (151, (7, 6)), (237, (7, 6))):
        slots.append(Slot(preload, bank, index, preload=True))
        for offset, count in enumerate(counts):
            slots.append(Slot(preload + 1 + offset, bank, index, count))
    slots[-1].justification = True
    return slots


def test_case_c_keeps_placement_rules():
    slots = case_c_slots()
    check_map(build(slots, straight=True), {404: 40})


@pytest.mark.parametrize("rate", [39.0088, 39.0098])
def test_case_c_client_at_timing_allowance_is_held(rate):
    results = [run_case((case_c_slots(), 404, rate, TIMING_ALLOWANCE, 800, 30, seed)) for seed in range(4)]
    assert all(drops == 0 and underflows == 0 for drops, underflows, _, _ in results)


# maps at both ends of every placement rule, clients next to both ends of their range at the timing allowance,
# starting up to 4 multiframes after enabling
EDGE_RUNS = 12
EDGE_SEED = 5


def edge_results(seed):
    cases = draw_edge_cases(EDGE_RUNS, TIMING_ALLOWANCE, 800, 30, seed)
    assert sorted(cases) == sorted(EDGES) and all(len(found) >= EDGE_RUNS for found in cases.values())
    delayed = [case for edge in EDGES for case in with_delays(cases[edge], 4, seed)]
    with Pool(4) as pool:
        return delayed, pool.map(run_case, delayed)


def test_rule_ends_keep_start_bound():
    cases, results = edge_results(EDGE_SEED)
    assert any(case[7] >= 2 * WORDS for case in cases)
    assert [result[3] for result in results if breaks_start_bound(result)] == []
    assert all(result[3]["first_word"] is not None for result in results)


def test_start_bound_check_sees_a_low_threshold(monkeypatch):
    # thresholds two bytes low leave the balance too low for the runs at the low end of the profile
    lowered = tuple((most, level - 512) for most, level in JUSTIFY_THRESHOLDS)
    monkeypatch.setattr(fgm_model, "JUSTIFY_THRESHOLDS", lowered)
    _, results = edge_results(EDGE_SEED)
    assert any(breaks_start_bound(result) for result in results)


def start_overshoot_slots():
    # tributary 19 (bank 3, index 1, evaluated at word 4), 32 bytes in runs of 8 and 8 bytes at words 92 and 93 and
    # at words 231 and 232, the last with the justification bit; the map keeps every placement rule
    slots = []
    for preload, justification in ((91, False), (230, True)):
        slots.append(Slot(preload, 3, 1, preload=True))
        slots.append(Slot(preload + 1, 3, 1, 8))
        slots.append(Slot(preload + 2, 3, 1, 8, justification=justification))
    return slots


def test_start_overshoot_map_keeps_placement_rules():
    check_map(build(start_overshoot_slots(), straight=True), {19: 32})


@pytest.mark.xfail(strict=True, reason="listed miss: a start-up underflow of a slot whose fill is short only by the "
                                       "client's next word leaves the balance above the fill budget's window, and "
                                       "a client near N then drops a word")
def test_start_underflow_leaves_balance_inside_window():
    # a client exactly paced at 31.5 or 31.9 bytes per multiframe, or at the timing allowance, from enabling on
    cases = [(31.5, 0.0, 512, 0), (31.9, 0.0, 586, 6), (31.5, TIMING_ALLOWANCE, 228, 60)]
    results = [run_case((start_overshoot_slots(), 19, rate, spread, 60, 0, seed, delay))
               for rate, spread, seed, delay in cases]
    assert [result[3] for result in results if breaks_start_bound(result)] == []
