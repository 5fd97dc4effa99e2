"""Balance window of the justification at the client timing allowance, by allocation, from the figures of the
specification's FIFO fill budget; prints the lowest and highest balance and the margins to the run and write
limits."""

import sys

from model.compiler import MAX_ALLOCATION
from model.fgm_model import JUSTIFY_THRESHOLD

THRESHOLD = JUSTIFY_THRESHOLD / 256
# a run needs this balance after it, and a write is taken below the top, at the allowance with whole-byte fills
RUN_LIMIT = 7.8
WRITE_LIMIT = 32.2
PROFILE_LOW = -5.0
PROFILE_HIGH = 12.5
ALLOWANCE_BYTES = 0.8
# production that one age can cover: a word early and the next one late
AGE_BYTES = 9.6


def estimate_error(allocated):
    """Largest error of the estimate on either side, in bytes: the word's timing credited at N - 0.5 bytes per
    multiframe to a client above N - 1, the rate error of 0.5 byte per multiframe over the age, and the age's step
    of two words."""
    rate = allocated - 0.5
    return (ALLOWANCE_BYTES * rate + 0.5 * AGE_BYTES) / (allocated - 1) + rate / 256


def lowest_profile(allocated):
    """Lowest of the read profile at the client's own rate: the profile at N keeps the rule and, since the
    multiframe reads N bytes, lies above -N (1 - k / 256); a client at N - 1 has produced k / 256 bytes less."""
    return min(max(PROFILE_LOW, -allocated * (1 - k / 256)) - k / 256 for k in range(257))


def window(allocated):
    error = estimate_error(allocated)
    lowest = THRESHOLD - error - 1 + lowest_profile(allocated)
    highest = THRESHOLD + error + 2 + min(PROFILE_HIGH, allocated)
    return error, lowest, highest


def main():
    print("N  error  lowest  highest  margin_low  margin_high")
    worst = None
    for allocated in range(5, MAX_ALLOCATION + 1):
        error, lowest, highest = window(allocated)
        low, high = lowest - RUN_LIMIT, WRITE_LIMIT - highest
        print(f"{allocated:2d} {error:6.3f} {lowest:7.3f} {highest:8.3f} {low:10.3f} {high:11.3f}")
        if worst is None or min(low, high) < worst[0]:
            worst = (min(low, high), allocated)
    print(f"smallest margin {worst[0]:.3f} bytes at N = {worst[1]}")
    # a line that runs D words behind or ahead of its even pace moves the balance and the estimate by N D / 256
    pacing = min(min(window(n)[1] - RUN_LIMIT, WRITE_LIMIT - window(n)[2]) * 256 / (2 * n) for n in range(5, MAX_ALLOCATION + 1))
    print(f"line pacing held: within {pacing:.2f} words of an even pace")
    return 0 if worst[0] >= 0 else 1


if __name__ == "__main__":
    sys.exit(main())
