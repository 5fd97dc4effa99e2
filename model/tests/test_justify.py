import pytest

from model.cases import case_justify
from model.compiler import Slot, build, compile_map
from model.fgm_model import WORDS, Bank, ClientSource, Demapper, LineModel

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
