Shortest lossless repeat at every alignment
===========================================

The plan gave 2,068 cycles as the shortest trigger repeat that loses no hop at four and eight lanes, bound by
the accumulation's 2,066 cycles. That holds at i0 = 0 only. An accumulation lasts 2,063 to 2,068 cycles from
its start to its last write-back, depending on the hop's i0, and the next one starts 2 cycles after that
write-back, so at i0 = 2, 4 and 6 the accumulator needs 2,070 cycles a hop. At a shorter repeat each hop waits
for the accumulator a little longer than the one before, the coefficient register holds the next take, and
segments are freed later and later until a trigger finds none free. The two-lane figure of 2,241 stands, but
its segment is free 4,482 cycles after its trigger, not the 4,494 of the last write-back that the plan gave.

``tests/lanes/repeat_sweep.py`` (new) runs 1,200 hops with every hop after the first at one i0, ``ddc_valid``
and ``dma_ready`` always 1, finds each i0's shortest lossless repeat with the model (lossless: 1,200 hops added
and OVERRUNS, REJECTED, CANCELLED, IGNORED and TAG_MISSES at 0), and with ``--bench`` runs the RTL bench at seven
alignments and each lane count, at that repeat and one cycle below. The stock bench holds 262,144 stream lines
and stops at 150 us, so the sweep builds its own copy with both raised and a monitor on ``hae_control``
(``tests/lanes/repeat_probe.sv``) that prints the pipeline's events. The bench compares the record and every
``SNAP_*`` register with the model, and the sweep compares the events hop by hop.

``python3 tests/lanes/repeat_sweep.py --work build/repeat/sweep --bench`` at ``9af820d`` (the RTL of release
2.1; first run at ``964fde5`` gave the same tables), 7 min 33 s::

  LANES     -8    -7    -6    -5    -4    -3    -2    -1     0     1     2     3     4     5     6  worst  binding i0
      2   2241  2241  2241  2241  2241  2241  2241  2241  2241  2241  2241  2240  2240  2239  2239   2241  -8 ... 2
      4   2065  2065  2065  2065  2065  2065  2066  2067  2068  2069  2070  2069  2070  2069  2070   2070  2, 4, 6
      8   2065  2065  2065  2065  2065  2065  2066  2067  2068  2069  2070  2069  2070  2069  2070   2070  2, 4, 6
  bench: 42 passed, 0 failed

The bench runs (i0 = -8, -3, 0, 1, 2, 4, 6) were lossless at the repeat and lost a hop one cycle below, with
every event equal to the model's. Eight-lane lines at i0 = 2::

  8    2    2070  pass   match    994   17   2052   2068    2  none
  8    2    2069  pass   match   1098   17   2052   2068    2  trigger 1,095, 1,092 hops added

=======  ========================  ========================================================================
i0       start to last write-back  cause
=======  ========================  ========================================================================
<= -3    2,063                     four or more leading positions lie below hop sample 0 and need no read,
                                   which hides the 4 cycles of the first read issued after the start
-2 to 1  2,064 to 2,067            3 + i0 cycles of that wait go idle (bench at 0 and 1, model at -2, -1)
2, 4, 6  2,068                     as at 1, and the first position is odd, so its sample comes from the
                                   holding register a cycle later
3, 5     2,067                     model only
=======  ========================  ========================================================================

The report that raised this gave, at 2,068 cycles, eight lanes and i0 = 1, an overrun after 1,101 hops added.
The sweep finds the first overrun at trigger 1,093 with 1,090 hops added, in the model and on the bench; we did
not find where 1,101 comes from. Its other figures (losses at 2,069 with i0 = 2 and 4, none at 2,070 with i0
= 2 to 6, none at 2,068 with i0 = 0 and -3) agree.

Not checked: the other eight alignments on the bench (model only), runs that mix alignments (model only, four
random runs a lane count at the worst repeat, all lossless), gaps in ``ddc_valid`` or rejected hops within the
run, and runs longer than 1,200 hops, which rest on the wait being constant in the second half of each run at
the binding repeat.
