from pathlib import Path

import pytest

from model.cases import case_maprule, case_switch, generate
from model.compiler import MapRuleError, Slot, allocation, build, check_map, compile_map, schedule
from model.fgm_model import (
    TRIBUTARIES, WORDS, Entry, Field, LineModel, SlotMap, capacity, network_destinations, route_permutation,
)


@pytest.fixture(scope="module")
def full_map():
    rates = {trib: 30 for trib in range(TRIBUTARIES)}
    return rates, compile_map(rates, seed=7)


def test_full_map_keeps_rules(full_map):
    rates, slot_map = full_map
    check_map(slot_map, rates)
    for word, entry in enumerate(slot_map.entries):
        total = sum(field.count for field in entry.fields if field.data)
        assert total <= capacity(word)
        if word == 0:
            assert all(not field.data for field in entry.fields)
    assert sum(rates.values()) == 15360


def test_full_map_gather_rule_in_banks(full_map):
    # the bank model raises a map-rule alarm for any data slot whose window is elsewhere
    rates, slot_map = full_map
    line = LineModel(slot_map)
    for _ in range(2 * WORDS):
        line.step()
    assert line.alarms.map_rule == []


def test_image_round_trip(full_map):
    _, slot_map = full_map
    slices = [[0] * 4 for _ in range(WORDS)]
    for word, slice_number, part, value in slot_map.window_words():
        slices[word][slice_number] |= value << (32 * part)
    copy = SlotMap([Entry.decode(entry_slices) for entry_slices in slices])
    assert [entry.encode() for entry in copy.entries] == [entry.encode() for entry in slot_map.entries]


def test_switch_pair_in_both_directions():
    (_, map_a, allocated, _), (_, map_b, _, _) = case_switch()
    check_map(map_b, allocated, active=map_a)
    check_map(map_a, allocated, active=map_b)
    starts_b = [bank for bank, field in enumerate(map_b.entries[0].fields) if field.preload]
    assert starts_b and all(map_b.entries[1].fields[bank].data for bank in starts_b)


def small_slots():
    return [
        Slot(190, 3, 1, preload=True),
        Slot(191, 3, 1, 8),
        Slot(192, 3, 1, 6, justification=True),
    ]


def test_preload_names_allocation():
    for allocated in (1, 5, 16, 17, 33, 64):
        field = Field.preload_of(7, allocated)
        assert Field.decode(field.encode()).allocation == allocated
    assert build(small_slots()).entries[190].fields[3].allocation == 14


def test_small_map_passes():
    check_map(build(small_slots()), {19: 14})


@pytest.mark.parametrize("fault, message", [
    ("data without preload", "without preload"),
    ("idle then other tributary", "index 2 without preload"),
    ("run above 16 bytes", "run of 22 bytes"),
    ("word over capacity", "above capacity"),
    ("justification twice", "2 justification slots"),
    ("data at word 0", "data slot, so the map cannot follow"),
    ("preload naming another allocation", "preload names 16 bytes for tributary 19, allocated 14"),
    ("allocation above 64", "allocated 65 bytes, above 64"),
    ("last data slot next to the evaluation word", "last data slot 2 words before the evaluation word"),
    ("count above 8", "count 9 above 8"),
    ("justification of one byte", "justification slot of one byte"),
])
def test_checker_rejects(fault, message):
    slots = small_slots()
    rates = {19: 14}
    if fault == "data without preload":
        slots = slots[1:]
    elif fault == "idle then other tributary":
        slots.append(Slot(194, 3, 2, 4))
        rates[35] = 4
    elif fault == "run above 16 bytes":
        slots.append(Slot(193, 3, 1, 8))
        rates[19] = 22
    elif fault == "word over capacity":
        for bank in range(8):
            slots.append(Slot(127, bank + 4, 0, preload=True))
            slots.append(Slot(128, bank + 4, 0, 8, justification=True))
            rates[bank + 4] = 8
    elif fault == "justification twice":
        slots[1].justification = True
    elif fault == "data at word 0":
        slots = [Slot(255, 3, 1, preload=True), Slot(0, 3, 1, 8), Slot(1, 3, 1, 6, justification=True)]
    elif fault == "preload naming another allocation":
        slots[0].allocation = 16
    elif fault == "allocation above 64":
        slots += [Slot(100 + 2 * k, 3, 1, 8 if k < 6 else 3) for k in range(7)]
        rates[19] = 65
    elif fault == "last data slot next to the evaluation word":
        # tributary 19 is evaluated at word 4
        slots = [Slot(0, 3, 1, preload=True), Slot(1, 3, 1, 8), Slot(2, 3, 1, 6, justification=True)]
    elif fault == "count above 8":
        slots[2].count = 9
        rates[19] = 17
    elif fault == "justification of one byte":
        slots[2].count = 1
        rates[19] = 9
    slot_map = build(slots) if fault != "word over capacity" else build_over_capacity(slots)
    with pytest.raises(MapRuleError, match=message):
        check_map(slot_map, rates)


def build_over_capacity(slots):
    # word 128 has 64 bytes, above the 56 of an overhead word; route lanes by hand
    slot_map = build([slot for slot in slots if slot.word != 128])
    for slot in slots:
        if slot.word == 128:
            field = slot_map.entries[128].fields[slot.bank]
            field.index, field.count, field.justification = slot.index, slot.count, slot.justification
    return slot_map


def test_line_position_in_overhead_is_rejected():
    slot_map = build(small_slots())
    entry = slot_map.entries[192]
    destination = network_destinations(entry.settings)
    lane = 8 * 3
    other = destination.index(0)
    destination[other], destination[lane] = destination[lane], 0
    entry.settings = route_permutation(destination)
    with pytest.raises(MapRuleError, match="line position 0"):
        check_map(slot_map, {19: 14})


def test_switch_boundary_rule():
    # index 16 is evaluated at word 64, so a slot at word 0 is its last before the evaluation word
    active = build([Slot(250, 3, 16, preload=True), Slot(251, 3, 16, 8), Slot(252, 3, 16, 4, justification=True)])
    own_run = [Slot(186, 3, 16, preload=True), Slot(187, 3, 16, 8), Slot(188, 3, 16, 4, justification=True)]
    continuing = build([Slot(0, 3, 16, 4)] + own_run)
    check_map(continuing, {259: 16}, active=active, strict=False)
    with pytest.raises(MapRuleError, match="word 0 bank 3: data slot"):
        check_map(continuing, {259: 16}, active=active, strict=True)
    other = build([Slot(0, 3, 17, 4)] + [Slot(s.word, s.bank, 17, s.count, s.preload, s.justification) for s in own_run])
    check_map(other, {275: 16}, strict=False)
    with pytest.raises(MapRuleError, match="switch: word 0 bank 3"):
        check_map(other, {275: 16}, active=active, strict=False)


def test_maprule_case_is_rejected():
    cases, broken = case_maprule()
    _, slot_map, allocated, _ = cases[0]
    with pytest.raises(MapRuleError, match=f"word {broken.word} bank {broken.bank}"):
        check_map(slot_map, allocated)


def test_schedule_refuses_overload():
    rates = {trib: 32 for trib in range(TRIBUTARIES)}
    with pytest.raises(MapRuleError):
        schedule(rates)


def test_allocation_keeps_client_inside():
    assert allocation(29.5) == 30
    assert allocation(19.1) == 20
    assert allocation(0.5) == 1
    for nominal in (29.0, 29.9999, 30.0001):
        with pytest.raises(MapRuleError):
            allocation(nominal)


def test_cases_are_current(tmp_path):
    generate(tmp_path)
    committed = Path(__file__).resolve().parents[2] / "tests" / "cases"
    for path in sorted(tmp_path.iterdir()):
        assert path.read_bytes() == (committed / path.name).read_bytes(), path.name
