Release 1.1
===========

Release 1.1 is release 1.0's design with a new clock tree: each leaf gate
placed at the centre of its registers, and a tree of buffers alone aimed at
0.18 ns of slew at the slow corner, with the non-default rule asked for on
every level above the registers' own nets (attempt A9 of the run record
*Clock power, skew and cells of release 1.0*). The RTL, constraints,
floorplan, pins, scan chains and macros are those of release 1.0.

A9 before the release build
---------------------------

A9's layout was rebuilt by the flow from an empty folder at eight threads
(``3_place.odb`` and ``4_cts.odb`` equal to the trial's byte for byte,
``6_final.def`` equal, sha256 ``62589d4f33ff0387...``), and a second rebuild
with the committed release flow at six threads gave the same stage outputs.
The whole sign-off ran on it without ``--record``::

   signoff run signoff/fseq.toml -j 8 -D layout=<A9>/6_final -D synthesis=<A9>/synth.v --out build/signoff-a9
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 2.3585e+06, recorded as 2.4173e+06 (within 4.83e+04)
           fail power_mw: 150.75, recorded as 156.37 (within 3.13)
   SIGNOFF FAIL fseq (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but ``record``, which held A9's figures to release 1.0's
runs/signoff.csv and failed on power and cell area, as a new layout must. The
power and IR checks then ran on the idle and half-bar workloads
(``--only power,ir -D workload=test=idle`` and ``test=half-bar``, four
cores, about 15 minutes each).

.. list-table:: A9 against release 1.0, sign-off figures (typical corner
   for power)
   :header-rows: 1

   * - figure
     - release 1.0
     - A9
   * - power, full load
     - 156.37 mW
     - 150.75 mW
   * - clock power, full load
     - 38.46 mW
     - 32.96 mW
   * - idle total, cells, clock
     - 11.89, 11.85, 6.62 mW
     - 10.68, 10.64, 5.43 mW
   * - half-bar total, cells, clock
     - 82.49, 55.27, 21.84 mW
     - 79.12, 51.90, 18.63 mW
   * - setup, worst, slow (func, mbist)
     - +0.132 ns
     - +0.188 ns
   * - hold, worst, fast (every mode)
     - +0.067 ns
     - +0.070 ns
   * - hold at slow (func, mbist)
     - +0.124 ns
     - +0.112 ns
   * - shift setup at fast
     - +7.520 ns
     - +7.504 ns
   * - static drop at full load, worst rail
     - 0.607%
     - 0.575%
   * - static drop in idle, VDD and VSS
     - 0.072%, 0.063%
     - 0.073%, 0.066%
   * - clock skew (sign-off's figure)
     - 0.517 ns
     - 0.529 ns
   * - port register farthest from the mean (sign-off, any mode)
     - 0.175 ns
     - 0.257 ns (a scan chain's head)
   * - clock-pin slew, typical
     - 72.7 ps
     - 141.7 ps (limit 150)
   * - mean ``clk`` arrival, slow and typical
     - 2.701, 1.740 ns
     - 2.939, 1.849 ns
   * - placed cells, cell area
     - 140,381, 2.417 mm2
     - 132,741, 2.358 mm2
   * - column period
     - 4,352 cycles
     - 4,352 cycles

The review of A9 as release 1.1 and its follow-up are rows G20 to G39 of
the design review (*Clock tree of attempt A9 proposed for release 1.1*). The
follow-up allowed the release build under conditions, which the release
build below meets or lists.

Release criterion
-----------------

Named before the release build. Release 1.1 is the layout of the committed
flow from a clean checkout, which must equal A9's routed DEF. It is released
only if its whole sign-off passes with ``--record``, the release bars pass,
the project's own checks pass, and no figure of the specification is worse
than release 1.0's: setup and hold in every mode (at least +0.132 and
+0.067 ns at their worst), total power in each workload (at most 11.89,
82.49 and 156.37 mW), the idle and half-bar shares of standard-cell power
(``make check-power``), flops behind clock gates, static drop at full load,
the column period, the outline, DRC and LVS. Sign-off's bars on clock skew,
port skew and clock-pin slew must pass, and their figures are reported beside
release 1.0's. The release targets (clock power at most 30 mW, total at most
148 mW, routed skew at most 0.35 ns) are reported with their best figures
and causes.

Release build
-------------

A clean clone of commit ``17c1896`` was built with ``make final THREADS=8``
into an empty build folder (8 minutes). Its routed DEF equals A9's (sha256
``62589d4f33ff0387...``), so the release layout is the one that the review
judged. ``make signoff THREADS=8`` then ran the whole sign-off with
``--record`` and the project's own checks (54 minutes)::

   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ...
   pass  power/idle: 11.2% of full load (at most 15%)
   pass  power/half: 54.0% of full load (at most 60%)
   port registers: passed
   steps: 21 passed, 0 failed

Every figure of the sign-off equals A9's run above, and ``runs/signoff.csv``
is this run's record. ``make workloads`` on the same build gave, at the
typical corner:

::

   workload  total mW  cells mW  clock mW  macros mW  VDD %             VSS %             VDD % x1.25  VSS % x1.25  minutes
   idle      10.68     10.64     5.43      0.04       0.073 (0.875 mV)  0.066 (0.797 mV)  0.091        0.083        11
   half-bar  79.12     51.90     18.63     27.22      0.348 (4.17 mV)   0.408 (4.9 mV)    0.435        0.511        13
   workload  150.75    96.34     32.96     54.40      0.479 (5.74 mV)   0.575 (6.9 mV)    0.598        0.719        14

Against the criterion
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure of the specification
     - release 1.0
     - release 1.1
   * - setup, worst, every mode
     - +0.132 ns
     - +0.188 ns
   * - hold, worst, every mode
     - +0.067 ns
     - +0.070 ns
   * - total power, idle, half-bar, full load
     - 11.89, 82.49, 156.37 mW
     - 10.68, 79.12, 150.75 mW
   * - idle and half-bar share of standard-cell power (``make check-power``)
     - 11.7%, 54.3%
     - 11.2%, 54.0%
   * - flops behind clock gates
     - 98.8%
     - 98.8%
   * - static drop at full load, worst rail
     - 0.607%
     - 0.575%
   * - column period
     - 4,352 cycles
     - 4,352 cycles
   * - outline
     - 5,823,642 um2
     - 5,823,642 um2
   * - DRC (main deck) and LVS
     - pass
     - pass

No figure of the specification is worse. Figures that are not the
specification's and that moved the other way (design review, G36 and G38):
mean ``clk`` arrival at slow 2.939 against 2.701 ns, skew at the fast corner
0.341 against 0.219 ns (flow's report), sign-off's skew figure 0.529
against 0.517 ns, its port skew 0.257 against 0.175 ns (a scan chain's
head; every interface is within 0.214 ns, ``make check-port-registers``),
clock-pin slew 141.7 against 72.7 ps, hold at slow +0.112 against +0.124 ns,
removal at fast +0.110 against +0.115 ns, shift setup at fast +7.504 against
+7.520 ns, and idle drop 0.073% against 0.072%.

Targets of release 1.1
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - release 1.1
     - status
   * - clock power, full load
     - 30 mW
     - 38.46 mW
     - 32.96 mW
     - missed
   * - total power, full load
     - 148 mW
     - 156.37 mW
     - 150.75 mW
     - missed
   * - ``clk`` skew, slow, routed (clock report)
     - 0.35 ns
     - 0.546 ns
     - 0.532 ns
     - missed
   * - idle and half-bar totals
     - 11.89 and 82.49 mW
     - 11.89, 82.49 mW
     - 10.68, 79.12 mW
     - met

Each missed target was missed by three or more attempts aimed at different
causes; the causes are in the Decision of the run record *Clock power, skew
and cells of release 1.0*.

Release bars
^^^^^^^^^^^^

``signoff run signoff/fseq.toml --release -j 8`` on the same build (47
minutes), with ``record`` now holding the run to this build's
``runs/signoff.csv``::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hand-off views
^^^^^^^^^^^^^^

``make views`` and ``make check-views`` on the same build read every view
back with no failed item (77 items): every SDC file, one a mode and corner,
meets setup and hold read alone (worst hold +0.0677 ns at the fast corner),
and every port path of the timing model lies within 10 ps of flat timing
(largest 7.6 ps at the slow corner). ``make check-views-case`` saw its four
bad cases fail. The views are one corner a session, and the timing model is
written from constraints without ``set_driving_cell``.

Clock pins
^^^^^^^^^^

``scripts/clock_pins.tcl`` at the typical and slow corners (release 1.0 in
parentheses)::

   corner typ: 28 macro clock pins, worst slew 0.100 ns; 3219 clock gate CLK pins, worst slew 0.302 ns; macro clock later than its earliest capture register by at most 0.052 ns
   corner slow: 28 macro clock pins, worst slew 0.160 ns; 3219 clock gate CLK pins, worst slew 0.426 ns; macro clock later than its earliest capture register by at most 0.094 ns

(0.062, 0.209 and 0.032 ns at typical; 0.099, 0.255 and 0.074 ns at slow.)

DRC with the extra and density rules
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/fseq-density.toml --only drc -j 4`` on the release
layout ran the main deck, the kit's extra rules and its density rules, 862
rules in all, in 105 minutes beside the other runs; the single-core part of
the extra rules was the last to end. No rule of the main deck or the extra
rules left a marker. The density rules left 79, because the block's GDS
holds no fill::

   PASS  deck: ran 862 KLayout rules, density
   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
   fail rule/M1.j, M2.j, M3.j, M4.j: 1 each, min. global Metal1 to Metal4 density 35%
   fail rule/M2Fil.h: 33, M3Fil.h: 13, M4Fil.h: 27 (Metal2 to Metal4 under 25% in an 800 x 800 um window)
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF FAIL fseq-density (not signed off): 0 passed; failed: drc

The deck's density table gives Activ 31.0%, GatPoly 15.1%, Metal1 29.3%,
Metal2 18.4%, Metal3 25.7%, Metal4 21.7%, Metal5 41.2%, TopMetal1 47.6% and
TopMetal2 0%. Release 1.0's layout, in a run on the same configuration that
was stopped after its density part, read within 0.4 points of these
(GatPoly 14.9%). The cause is the missing fill, not the clock
change: Activ, GatPoly and metal fill in the block's GDS, in tiles, would
clear it, and TopMetal2, which the block leaves to the chip, is filled at
the chip. The fill is not built; the release configuration leaves density
out, and this result is listed as open.

CI
^^

``bash .ci/run`` with an empty HOME in a fresh clone of commit ``198759f``
(the release flow and checks; later commits change documents and records):
9 of 9 steps passed in 13.4 minutes.
