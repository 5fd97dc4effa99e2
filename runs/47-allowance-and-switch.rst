47 Timing allowance at the rule ends, and the switch rule
=========================================================

Timing allowance
----------------

Tributary 404 (40 bytes, evaluated at word 100) with its last data slot 3.1
bytes of the client before the evaluation word keeps every placement rule. A
client at 39.0088 bytes per multiframe that sends each word within 0.1 of a
word time of when it is due underflows long after start-up. The sweep's
``run_case`` on the reference model, 800 multiframes, 20 seeds at 39.0088,
39.0088 plus and minus 100 ppm and 39.0098 bytes, gave underflows after
multiframe 30 in 55 of 80 runs.

Cause. The engine's estimate is the larger of the fill at the evaluation word
and the fill left by the latest data slot plus 4 bytes. Each sample misses the
part of the client's next word that is not yet written, and a word sent early
or late moves that by up to 0.8 bytes. With the slot ``d`` bytes before the
evaluation word the estimate lies between ``min(0, d - 4) - 0.8`` and
``max(4, d) + 0.8`` bytes below the balance, so from 1.8 above to 5.8 below
it for ``d`` of 3 to 5. The decision then holds the balance at the
evaluation word only to within one byte beyond that range, two where the
justification slot follows the evaluation word. A run needs 7.8 bytes of
balance after it and a write at most 32.2 before it at the allowance. Summed,
the terms need 29.1 bytes of room for the read profile's -5 to +12.5 bytes,
where there are 24.4. Even with the slot exactly 4 bytes before the
evaluation word, 16-byte runs need 25.6 bytes where the justification slot
follows the evaluation word (23.6 where it precedes it). Index 0 is evaluated
at word 0, so its justification slot always follows.

At commit 798fcac, ``python3 -m scripts.justify_sweep --edges 100 --spread 0.1 --multiframes 800
--jobs 14 --seed 1`` took 50 maps at each end of every placement rule, each
with one client just above ``N - 1`` and one just below ``N``:

.. list-table::
   :header-rows: 1

   * - maps at
     - runs
     - runs with a drop or underflow after multiframe 30
     - last underflow
   * - trailing distance 3 bytes
     - 100
     - 3
     - multiframe 39
   * - trailing distance 5 bytes
     - 100
     - 1
     - multiframe 71
   * - profile near -5
     - 100
     - 3
     - multiframe 382
   * - profile near +12.5
     - 100
     - 3 (one with three underflows)
     - multiframe 741
   * - fall near 16.5
     - 100
     - 5 (two with a drop)
     - multiframe 188

An exploration with a copy of the sweep, not kept, tried a trailing distance
of 4 to 5 bytes, of 4 to 4.5 bytes, and a trailing bound of 12 bytes; each
still failed at the profile ends, and the bound of 12 dropped words at the
top. Maps drawn with runs of at most 14 bytes, a trailing distance of 4 to
4.375 bytes and a profile of -4.4 to +10 bytes, which are the budget's own
limits with no margin, still underflowed (one map 36 times, the last in
multiframe 793). By the budget above, a mend in the rules alone needs runs of at most 14
bytes and a trailing distance within about 0.4 bytes, and a bank of 32
tributaries with two runs each would then carry at most 28 bytes per
tributary; whether the compiler can place such maps with the sixteen banks
sharing each evaluation word was not tried. A mend in the design needs a finer
estimate (more fill samples per multiframe) or evaluation words staggered by
bank. Neither was made, so no layout was run. The model's test of case C is
kept as an expected failure and the README lists the miss.

Map switch
----------

Tributary 342 (13 bytes, evaluated at word 84) with its run at words 21 to 23
in map A and at 240 to 242 in map B: both maps keep the rules, and the
checker accepted the switch, but between the two evaluation words that span
it the tributary reads nothing one way and both runs the other way. The bank
model with an exactly paced client at 12.5 bytes per multiframe dropped a word
after the switch to B and underflowed after the switch back to A.

The checker now reads, for each tributary that both maps carry with the same
allocation, the active map from the evaluation word to word 255 followed by
the new map up to the evaluation word, and requires the tributary's bytes, one
justification slot and the placement rules there. It refuses the pair in both
directions and accepts a map B that keeps the run before word 84; that switch
loses nothing in the bank model. The compiler's switch cases keep the rule
unchanged.

Not checked
-----------

The project's testbench has no run of case C or case D; both are in the
model's tests only. Line stalls were not swept.
