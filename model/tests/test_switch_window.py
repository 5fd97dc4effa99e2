import pytest

from model.compiler import MapRuleError, Slot, build, check_map
from model.fgm_model import WORDS, Bank, bank_of, index_of

# tributary 342 lies in bank 6 at index 21 and is evaluated at word 84
TRIBUTARY = 342
ALLOCATED = 13
BANK = bank_of(TRIBUTARY)
INDEX = index_of(TRIBUTARY)


def run_map(preload):
    return build([
        Slot(preload, BANK, INDEX, preload=True),
        Slot(preload + 1, BANK, INDEX, 7),
        Slot(preload + 2, BANK, INDEX, 6, justification=True),
    ], straight=True)


MAPS = {"early": run_map(21), "late": run_map(240), "earlier": run_map(7)}


def switched_run(schedule, multiframes, rate=12.5):
    """An exactly paced client under the map that schedule names for each multiframe; drops and underflows by
    multiframe."""
    bank = Bank(BANK)
    word_time = 8 * WORDS / rate
    drops, underflows = [], []
    sent = 0
    for cycle in range(multiframes * WORDS):
        word, multiframe = cycle % WORDS, cycle // WORDS
        write = None
        if cycle >= (sent + 1) * word_time:
            sent += 1
            if bank.accepts(INDEX):
                write = (4 * INDEX + bank.wp[INDEX] % 4, bytes(8))
            else:
                drops.append(multiframe)
        if word == 0:
            bank.apply_decisions()
        if word == 4 * INDEX:
            bank.evaluate(INDEX)
        field = MAPS[schedule(multiframe)].entries[word].fields[BANK]
        if bank.gather(field, write, word)[1] == "underflow":
            underflows.append(multiframe)
        if write is not None:
            bank.write(INDEX, write[1])
    return drops, underflows


@pytest.mark.parametrize("name", sorted(MAPS))
def test_each_map_keeps_rules(name):
    check_map(MAPS[name], {TRIBUTARY: ALLOCATED})


@pytest.mark.parametrize("active, new", [("early", "late"), ("late", "early")])
def test_switch_moving_a_run_across_the_evaluation_word_is_refused(active, new):
    with pytest.raises(MapRuleError, match=r"switch: tributary 342: (0|26) bytes"):
        check_map(MAPS[new], {TRIBUTARY: ALLOCATED}, active=MAPS[active])


def test_switch_keeping_reads_before_the_evaluation_word_is_accepted():
    check_map(MAPS["earlier"], {TRIBUTARY: ALLOCATED}, active=MAPS["early"])
    check_map(MAPS["early"], {TRIBUTARY: ALLOCATED}, active=MAPS["earlier"])


def test_refused_switches_lose_words():
    # the pair that the switch rule refuses drops a word one way and underflows the other way
    drops, underflows = switched_run(lambda mf: "late" if 20 <= mf < 40 else "early", 60)
    assert [mf for mf in drops if mf >= 10] and [mf for mf in underflows if mf >= 10]


def test_accepted_switches_are_hitless():
    drops, underflows = switched_run(lambda mf: "earlier" if 20 <= mf < 40 else "early", 60)
    assert drops == []
    assert [mf for mf in underflows if mf >= 10] == []
