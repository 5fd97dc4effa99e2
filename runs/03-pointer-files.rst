03 Pointer files and simulation speed
=====================================

The bench ran at about 14,000 clock edges per second, whatever the traffic.
A profile put half the time in trigger evaluation of about 1,100 gated
clocks, 1,024 of them the clock gates of single pointer-file entries. One run
(``+test=justify``) took 1.87 s with the gates and 0.23 s with the gates
passed through in a scratch copy.

The pointer-file entries now use enable multiplexers; the advance groups keep
their clock gates. The ten bench runs then took about 17 s together in the
sign-off command's bench check, under its 40 s limit, and synthesis grew from
75,782 to 86,254 cells (enable multiplexers in place of the gates).
