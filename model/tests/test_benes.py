import random

import pytest

from model.fgm_model import LANES, STAGES, network, network_destinations, route_permutation


def test_straight_settings_are_identity():
    assert network_destinations([0] * STAGES) == list(range(LANES))


@pytest.mark.parametrize("name", ["identity", "reversal", "pair swap", "rotation"])
def test_fixed_permutations(name):
    destination = {
        "identity": list(range(LANES)),
        "reversal": list(reversed(range(LANES))),
        "pair swap": [lane ^ 1 for lane in range(LANES)],
        "rotation": [(lane + 37) % LANES for lane in range(LANES)],
    }[name]
    assert network_destinations(route_permutation(destination)) == destination


def test_random_permutations():
    generator = random.Random(11)
    for _ in range(500):
        destination = list(range(LANES))
        generator.shuffle(destination)
        settings = route_permutation(destination)
        assert all(0 <= bits < 1 << 64 for bits in settings)
        assert network_destinations(settings) == destination


def test_bytes_follow_destinations():
    generator = random.Random(12)
    destination = list(range(LANES))
    generator.shuffle(destination)
    lanes = [generator.randrange(256) for _ in range(LANES)]
    outputs = network(lanes, route_permutation(destination))
    for lane, value in enumerate(lanes):
        assert outputs[destination[lane]] == value


def test_not_a_permutation_is_refused():
    destination = list(range(LANES))
    destination[5] = 6
    with pytest.raises(ValueError):
        route_permutation(destination)


def test_wrong_setting_is_seen():
    generator = random.Random(13)
    destination = list(range(LANES))
    generator.shuffle(destination)
    settings = route_permutation(destination)
    settings[6] ^= 1 << 17
    assert network_destinations(settings) != destination
