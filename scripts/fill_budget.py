"""Balance window of the justification at the client timing allowance, by allocation, from the figures of the
specification's FIFO fill budget; prints the lowest and highest balance and the margins to the run and write
limits, and fails where a margin is negative."""

import sys

from model.compiler import MAX_ALLOCATION, PROFILE_HIGH, PROFILE_LOW, TRAILING_HIGH
from model.fgm_model import CREDITED_ALLOCATION, JUSTIFY_THRESHOLDS, TIMING_ALLOWANCE

# a run needs this balance after it, and a write is taken below the top, at the allowance with whole-byte fills
RUN_LIMIT = 7.8
WRITE_LIMIT = 32.2
ALLOWANCE_BYTES = 8 * TIMING_ALLOWANCE
# production between a client's latest word and the data slot: a word early and the next one late
AGE_BYTES = 8 + 2 * ALLOWANCE_BYTES


def threshold(allocated):
    return next(level for most, level in JUSTIFY_THRESHOLDS if allocated <= most) / 256


def estimate_error(allocated):
    """Largest error of the estimate below and above the balance, in bytes. With production credited: the word's
    timing credited at N - 0.5 bytes per multiframe to a client above N - 1, the rate error of 0.5 byte per
    multiframe over the age and the trailing distance (under N bytes where no placement rule bounds it), and the
    age's step of two words, on either side. Without: the fill lags the balance by the client's word, its timing
    and the trailing distance, and leads it by the timing."""
    trailing = min(TRAILING_HIGH, allocated)
    if allocated < CREDITED_ALLOCATION:
        return AGE_BYTES - ALLOWANCE_BYTES + trailing, ALLOWANCE_BYTES
    rate = allocated - 0.5
    error = (ALLOWANCE_BYTES * rate + 0.5 * (AGE_BYTES + trailing)) / (allocated - 1) + rate / 256
    return error, error


def lowest_profile(allocated):
    """Lowest of the read profile at the client's own rate: the profile at N keeps the rule and, since the
    multiframe reads N bytes, lies above -N (1 - k / 256); a client at N - 1 has produced k / 256 bytes less."""
    return min(max(PROFILE_LOW, -allocated * (1 - k / 256)) - k / 256 for k in range(257))


def window(allocated):
    """The estimate crosses the threshold within its error of the balance; a decision moves the balance by up to a
    byte a multiframe, and a stuff decision whose slot follows the evaluation word acts a multiframe late."""
    below, above = estimate_error(allocated)
    lowest = threshold(allocated) - above - 1 + lowest_profile(allocated)
    highest = threshold(allocated) + below + 2 + min(PROFILE_HIGH, allocated)
    return max(below, above), lowest, highest


def main():
    print("N  threshold  error  lowest  highest  margin_low  margin_high")
    worst = None
    for allocated in range(2, MAX_ALLOCATION + 1):
        error, lowest, highest = window(allocated)
        low, high = lowest - RUN_LIMIT, WRITE_LIMIT - highest
        print(f"{allocated:2d} {threshold(allocated):10.4f} {error:6.3f} {lowest:7.3f} {highest:8.3f} {low:10.3f} "
              f"{high:11.3f}")
        if worst is None or min(low, high) < worst[0]:
            worst = (min(low, high), allocated)
    print(f"smallest margin {worst[0]:.3f} bytes at N = {worst[1]}")
    return 0 if worst[0] >= 0 else 1


if __name__ == "__main__":
    sys.exit(main())
