The bench at four and eight lanes
=================================

The RTL is written for ``LANES`` = 2 to 8, and the block is built with two. Until this run the bench had only
run at two lanes. We ran every bench run of ``design.json`` at four and eight lanes, on the cases that the model
writes for each lane count, and applied the second mutant draw's six survivors to copies of the sources at both
lane counts. The sources are those of commit ``ad3b8d8``, which already holds the bench's lane changes, with
the generator changes and the new case below. ``rtl/`` did not change.

How the bench takes a lane count
--------------------------------

* The bench passes ``LANES`` to ``hae`` only when it is built with ``+define+HAE_LANES=N``, since a netlist of
  ``hae`` has no parameter. The default build (``make sim``, and the bench that signoff builds) is the two-lane
  design as before.
* ``+cases=DIR`` names the case folder. At four or eight lanes the bench stops if it is not given, because
  ``tests/cases`` holds the two-lane expectations.
* ``sh tests/lanes/run_lanes.sh LANES WORK`` writes the cases with ``python3 model/make_cases.py --lanes LANES``,
  builds the bench as ``make sim`` does with the define added, and runs every bench run of ``design.json``. The
  workload run must also give a hop interval of 2,500 cycles and no overrun.

The two-lane cases do not hold at the other lane counts. With ``+cases`` pointed at ``tests/cases``, the
four-lane bench fails three runs::

  ERROR 24700.500 ns: case edges record word 1: expected 000120fbffffb5df, got 0001210cffffb5e1
  ERROR 19796.500 ns: case minrepeat record word 1: expected 00006bd3fffe87e9, got 00006c18fffe8821
  ERROR 21518.317 ns: case runedge: SNAP_IGNORED is 00000002, expected 00000001

The templates advance at other hops, so the alignments and records differ, and ``minrepeat`` repeats at the
lane count's own shortest lossless repeat (2,257 cycles at two lanes, 2,084 at four and eight).

What had to change
------------------

``make_cases.py --lanes 4`` stopped on ``runedge``::

  ValueError: runedge: hop at 3948 overlaps another hop

The builder places the third hop so that the run end's flush comes one cycle after the last template read of
the seventh pass, which exists only at two lanes. It now takes the last pass but one (the seventh at two lanes,
so the two-lane files are unchanged). The model then gave another outcome for the trigger in the run end's
cycle::

  ValueError: runedge: outcomes ['added', 'added', 'cancelled', 'overrun', 'ignored'] differ from
  ['added', 'added', 'cancelled', 'cancelled', 'ignored']

From four lanes on a correlation (1,051 or 543 cycles) ends while its hop is still captured, so a trigger
during the cancelled hop's correlation meets that capture and is an overrun (interface, Triggers and hop
capture). The builder expects
an overrun wherever the third hop's capture reaches the run end. The counts stay exact, so the run end's cycle
is still tested: a run end one cycle early would make the trigger ignored, one cycle late would make the next
one an overrun.

The ABORT in a template update (``test=seed``) was written at stream cycle 5,070 of ``seed_b``, inside the
second hop's update at two lanes (4,968 to 5,249). At four and eight lanes that update runs from 3,978 to
4,259 and from 3,534 to 3,815, so the ABORT would have met only an accumulation and passed the same count
check without testing the update. It is now written 102 cycles into the update at each lane count. At four
and eight lanes the third hop has not been triggered by then, so one hop is cancelled instead of two.

Results
-------

Each row is one run of ``design.json``. The two-lane column is ``make sim SIM_WORK=/var/cache/hae-lanes/sim2``
with the bench of this run.

================  ==================================  =======  =======  =======
run               cases                               2 lanes  4 lanes  8 lanes
================  ==================================  =======  =======  =======
``workload``      workload                            pass     pass     pass
``edges``         edges                               pass     pass     pass
``fullscale``     fullscale, reject                   pass     pass     pass
``minrepeat``     minrepeat, pairs, queued            pass     pass     pass
``seed``          seed_a, seed_b, ABORT in update     pass     pass     pass
``freqoff``       freqoff, lagsweep                   pass     pass     pass
``runend``        runend, runedge, tagmask, sweep     pass     pass     pass
``gaps``          gaps (twice), chase                 pass     pass     pass
``core_reset``    resets in capture to readout        pass     pass     pass
``apb_reset``     APB resets, test mode, scan shift   pass     pass     pass
``resets``        both resets, command sweeps         pass     pass     pass
``registers``     registers and errors                pass     pass     pass
================  ==================================  =======  =======  =======

Every record (35 at each lane count) matched the model's word for word, with no counter left as don't care.
The workload gave the same throughput figures at every lane count::

  FIGURE hop_interval_cycles 2500
  FIGURE overrun_hops 0

Its last readout word came 34,089, 33,099 and 32,655 cycles after the start at two, four and eight lanes.
No run failed on the unchanged RTL at four or eight lanes, so this run found no RTL fault.

Survivors of the second mutant draw
-----------------------------------

We applied each survivor as a ``sed`` expression to a copy of ``rtl/`` and ran all twelve runs at four and
eight lanes (``sh tests/lanes/lane_mutants.sh``). Signoff's mutants are described by their netlist change, so
two copies imitate them: number 20 loads bit 0 inverted and toggles it in every cycle that the register holds,
because the inverted output is also what the register feeds back, and number 104 loads the shortfall at every
edge.

On the cases as they were, numbers 0 and 20 survived every run at both lane counts. Number 104 was not run on
them alone, but it failed only the new case below, and ``minrepeat`` and ``pairs`` passed ahead of it in the
same run. The reason lies in the schedule. At four and eight lanes an accepted hop is taken 1,437 or 993
cycles after its trigger at the earliest, and the hop before it frees the accumulator about 3,505 or 3,061
cycles after its own trigger. An aligned hop therefore waits for the accumulator only when its trigger follows
the one before within about 2,068 cycles, the shortest lossless repeat of the plan's schedule at both lane
counts. A capture takes 2,048 cycles. The closest cases were ``pairs`` (2,080 cycles) and ``minrepeat``
(2,084), and the model shows no wait in any case at any lane count.

The new case ``queued`` (written by ``make_cases.py``) has two trains of four hops 2,048 to 2,051 cycles
apart. At four and eight lanes each later hop of a train waits 20, 40 and 59 cycles, then 20, 38 and 53, and
four of them are taken 22 to 44 cycles before the last segment read of the hop before. The generator stops if
no wait is odd or no take comes that early, and it did so on a trial with the trains 2,070 cycles apart. At two
lanes a train has two hops and nothing waits. The case runs in ``test=minrepeat``.

============================  =================  =================  ================================
mutant (second draw)          before ``queued``  with ``queued``    failing run at 4 and at 8 lanes
============================  =================  =================  ================================
none                          pass               pass               none
0, head on an emptied slot    survived           caught             ``minrepeat`` (watchdog)
20, ``accum_cos[0]``          survived           caught             ``minrepeat`` (record)
104, ``shortfall`` enable     not caught         caught             ``minrepeat`` (record)
5, ``hop_active`` held        not run            survived           none
16, resample gate SE pin      not run            survived           none
28, ``abort`` in readout      not run            survived           none
============================  =================  =================  ================================

The lines that catch them at four lanes (eight lanes gives the same lines at other times)::

  number 0:   ERROR 150000.000 ns: watchdog: test minrepeat still running after 150000 ns
  number 20:  ERROR 63918.500 ns: case queued record word 1: expected ffff463ffffe80bf, got ffff4624fffe80ce
              ERROR 66854.500 ns: case queued: 2049 of 2049 words taken, 2046 differ from expect.hex
  number 104: ERROR 66815.500 ns: case queued record word 2020: expected 00019a51fffe798d, got 00019a51fffe798e
              ERROR 66854.500 ns: case queued: 2049 of 2049 words taken, 25 differ from expect.hex

With number 0 the head stays on the emptied slot beside the waiting hop, so that hop never starts and the run
never ends. With number 104 the last samples of a hop are filtered with the next hop's shortfall, and 25 words
near the end of the record differ. The copies of numbers 0, 20 and 104 also ran all twelve runs at two lanes
with ``queued`` included, and none failed, as the bound in the design review predicts. Numbers 5, 16 and 28
change no output at any lane count (design review), and no run at four or eight lanes caught them.

Times
-----

On this machine with Verilator 5.046 at ``-j 4``, one job at a time. The build is almost all of it, and it
peaked at 0.67 GB.

==========================================  =========================
step                                        time
==========================================  =========================
``run_lanes.sh 4``: cases, build, 12 runs   2 s, 60 to 67 s, 4 to 6 s
``run_lanes.sh 8``: cases, build, 12 runs   2 s, 61 s, 5 s
both lane counts, one after the other       130 and 139 s (two runs)
``lane_mutants.sh``, 7 copies x 2 counts    18 min 10 s (139 to 178 s a copy)
==========================================  =========================

Not run or unchecked
--------------------

* Signoff's own mutation draw runs at two lanes only. Its numbers 0, 20 and 104 stay survivors there, since
  ``queued`` cannot reach them at two lanes. Our copies imitate its mutants by ``sed``, and they were not
  compared with signoff's mutated netlists.
* Netlists, coverage, the four-state check and the scan flush were not run at four or eight lanes.
* The bench knows the ABORT's cycle in ``seed_b`` at two, four and eight lanes only, and stops at any other
  lane count. It takes the update's cycles from the model and does not observe the update in the design.
* The first pass of the mutant runner, on the cases before ``queued``, is quoted for the unmutated copy and
  numbers 0 and 20 only. Its lines for the other copies were lost when its work folder was cleared for the
  second pass.
