import random

import pytest

from model.cases import case_basic, case_run, case_full, case_maprule, case_switch
from model.fgm_model import (
    WORDS, Bank, ClientSource, Demapper, LineModel, bank_of, index_of, stream_byte,
)

SETTLED = 8 * WORDS


def run(slot_maps, nominal, multiframes, clients=None):
    line = LineModel(slot_maps)
    demapper = Demapper(slot_maps)
    clients = clients or ClientSource(nominal)
    for _ in range(multiframes * WORDS):
        demapper.take(line.step(clients.beat()))
    return line, demapper, clients


def assert_streams(demapper, clients, minimum):
    assert demapper.errors == []
    assert set(demapper.streams) == set(clients.rates)
    for trib, stream in demapper.streams.items():
        assert bytes(stream) == clients.expected(trib, len(stream)), f"tributary {trib}"
        assert len(stream) >= minimum(trib)


def test_full_map_demaps_to_client_streams():
    _, slot_map, allocated, nominal = case_full()[0]
    line, demapper, clients = run(slot_map, nominal, 12)
    assert_streams(demapper, clients, lambda trib: 8 * (allocated[trib] - 1))
    assert line.alarms.overflow == []
    assert line.alarms.protocol == []
    assert line.alarms.map_rule == []
    assert [alarm for alarm in line.alarms.underflow if alarm[0] >= SETTLED] == []
    settled = [entry for entry in demapper.justifications if entry[0] >= 4]
    assert sorted(trib for _, trib, _ in settled) == sorted(8 * list(allocated))


@pytest.mark.parametrize("case", ["basic", "run"])
def test_small_maps_demap(case):
    _, slot_map, allocated, nominal = {"basic": case_basic, "run": case_run}[case]()[0]
    line, demapper, clients = run(slot_map, nominal, 24)
    assert_streams(demapper, clients, lambda trib: 16 * (allocated[trib] - 1))
    assert line.alarms.overflow == []
    assert line.alarms.map_rule == []
    assert [alarm for alarm in line.alarms.underflow if alarm[0] >= SETTLED] == []


def test_maprule_case_sends_stuff():
    cases, broken = case_maprule()
    _, slot_map, allocated, nominal = cases[0]
    line, demapper, clients = run(slot_map, nominal, 12)
    assert line.alarms.map_rule == [(mf * WORDS + broken.word, broken.bank) for mf in range(12)]
    assert [(mf * WORDS + broken.word, broken.bank) for mf in range(12)] == [
        slot for slot in demapper.stuff_slots if slot[0] % WORDS == broken.word]
    assert_streams(demapper, clients, lambda trib: 8 * (allocated[trib] - 1))


def test_hitless_switch():
    (_, map_a, allocated, nominal), (_, map_b, _, _) = case_switch()

    def select(mf):
        return (1, map_b) if 10 <= mf < 20 else (0, map_a)

    line, demapper, clients = run(select, nominal, 30)
    assert_streams(demapper, clients, lambda trib: 24 * (allocated[trib] - 1))
    assert line.alarms.map_rule == []
    assert line.alarms.overflow == []
    assert [alarm for alarm in line.alarms.underflow if alarm[0] >= SETTLED] == []


class FeedbackClient:
    """Sends a tributary's next word at random cycles while its FIFO holds at most limit bytes."""

    def __init__(self, line, tributaries, probability, limit, seed):
        self.line = line
        self.rates = {trib: 1 for trib in tributaries}
        self.sent = {trib: 0 for trib in tributaries}
        self.generator = random.Random(seed)
        self.probability = probability
        self.limit = limit

    def beat(self):
        words = []
        banks = set()
        for trib in self.rates:
            bank = self.line.banks[bank_of(trib)]
            if bank.bank in banks:
                continue
            if bank.fill(index_of(trib)) <= self.limit and self.generator.random() < self.probability:
                banks.add(bank.bank)
                start = self.sent[trib]
                words.append((trib, bytes(stream_byte(trib, start + k) for k in range(8))))
                self.sent[trib] += 8
        return words

    def expected(self, trib, length):
        return bytes(stream_byte(trib, k) for k in range(length))


def feedback_run(slot_map, tributaries, multiframes, seed):
    line = LineModel(slot_map)
    demapper = Demapper(slot_map)
    clients = FeedbackClient(line, tributaries, 0.3, 0, seed)
    for _ in range(multiframes * WORDS):
        demapper.take(line.step(clients.beat()))
    return line, demapper, clients


def test_forwarding_keeps_streams():
    _, slot_map, allocated, _ = case_run()[0]
    line, demapper, clients = feedback_run(slot_map, list(allocated), 20, seed=21)
    assert sum(bank.forwards for bank in line.banks) > 0
    assert_streams(demapper, clients, lambda trib: 1)


class ScriptedClient:
    """Sends one word of a tributary at each listed word number of every multiframe."""

    def __init__(self, trib, words):
        self.trib = trib
        self.words = set(words)
        self.cycle = 0
        self.rates = {trib: 1}
        self.sent = 0

    def beat(self):
        word = self.cycle % WORDS
        self.cycle += 1
        if word not in self.words:
            return []
        data = bytes(stream_byte(self.trib, self.sent + k) for k in range(8))
        self.sent += 8
        return [(self.trib, data)]

    def expected(self, trib, length):
        return bytes(stream_byte(trib, k) for k in range(length))


def scripted_run():
    # writes land in the cycles of the preload and of the second data slot, each on the word being read
    _, slot_map, _, _ = case_run()[0]
    line = LineModel(slot_map)
    demapper = Demapper(slot_map)
    clients = ScriptedClient(341, [50, 52, 178, 180])
    for _ in range(8 * WORDS):
        demapper.take(line.step(clients.beat()))
    return line, demapper, clients


def test_same_cycle_write_is_forwarded():
    line, demapper, clients = scripted_run()
    assert line.banks[5].forwards > 0
    stream = demapper.streams[341]
    assert len(stream) >= clients.sent - 32
    assert bytes(stream) == clients.expected(341, len(stream))


def test_missing_forwarding_is_seen(monkeypatch):
    monkeypatch.setattr(Bank, "read", lambda self, address, write: self.sram[address])
    line, demapper, clients = scripted_run()
    stream = demapper.streams[341]
    assert bytes(stream) != clients.expected(341, len(stream))


def test_ingress_alarms():
    _, slot_map, _, _ = case_basic()[0]
    line = LineModel(slot_map)
    line.step([(3, bytes(range(1, 9))), (19, bytes(range(1, 9)))])
    assert line.alarms.protocol == [(0, 3)]
    assert line.alarms.drops == 2
    for k in range(5):
        line.step([(3, bytes(range(1, 9)))])
    assert line.alarms.overflow == [(5, 3)]
    assert line.banks[3].fill(0) == 32
