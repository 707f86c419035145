Cell count against the lane count
=================================

The plan estimates 38,000 cells a slice and lets ``LANES`` be chosen from 2 to
8 to come nearest that figure. The slice was synthesized at four lane counts
with the same script and constraints (``make synth BLOCK=rbf_slice``, with the
``RBF_LANES`` define changed for each count), every register kept one for one
with the RTL.

=======  ======
LANES    Cells
=======  ======
4        37,783
6        44,180
7        45,346
8        39,990
=======  ======

Six and seven lanes came out larger than eight. We take this to be the word
stream's alignment: when L does not divide 16, every lane can take any word of
either line register, so the select network grows, while at eight lanes each
lane takes one of two fixed words. Four lanes come nearest 38,000, but the
latency run gave 18 cycles at four lanes against the goal of 17 (the first
beat leaves later), and the line rate halves, so the design keeps eight lanes,
1,990 cells (5%) above the estimate. At eight lanes the slice has 12,465
registers. The counts are from synthesis before scan and repair.

The top's own logic came to 28,417 cells (11,520 registers) against the
plan's 20,000. Most of the difference is registers: the beat stages of the
spine (ingress and transport beside each of the eight slices, crossbar and
output for each of the four channels) hold about 320 bits each, some 7,700
registers together.
