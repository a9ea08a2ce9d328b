Whole sign-off to a verdict
===========================

The layout of commit ``32afa56`` (the one of ``04-signoff.rst``, still in the
build folder) was signed off again at commit ``c6fe255``, which took the
locked outline goal and leaves the DRC deck's extra rules out, as a release of
over 10,000 cells does. The run took 51 minutes at seven cores
(``signoff run signoff/fseq.toml -j 7 --record``).

::

   FAIL  goals        1 of 2 items passed, 0 s
         fail die_area_um2: 5.831e+06 (at most 5.83e+06)
   SIGNOFF FAIL fseq (not signed off): 28 passed; failed: goals;
     not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, DRC included (front-end, back-end and well decks,
no marker; the extra rules and density not run, as the run prints).

Cause
-----

The flow sized the core from the utilization and aspect ratio and added the
10 um margin to the height that the utilization gives, 1,194.9 um. The rows
then filled only 315 whole rows, 1,190.7 um, so the die came out 4,799.575 x
1,214.895 um, 5,830,980 um2, with 12.9 um above the core instead of 10. The
outline goal of the specification is 5,830,000 um2.

Fix
---

The floorplan now gives the core and die as coordinates
(``flow/config.mk``): the same core of 9,957 sites by 315 rows, and a margin
of 10.08 um at the sides and 11.34 um at the top and bottom, the first grid
points at or above 10 um. The die is 4,799.52 x 1,213.38 um, 5,823,641 um2.
The floorplan check now holds each margin between 10 um and one row above it.

Slack by mode and corner
------------------------

.. list-table:: worst slack (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, mbist
     - +0.117
     - +2.060
     - +2.588
     - +0.217
     - +0.129
     - +0.067
   * - shift
     - +6.273
     - +6.995
     - +7.387
     - +0.267
     - +0.175
     - +0.089

Other figures: power 155.2 mW at the typical corner (clock 37.6 mW, macros
54.4 mW); static drop 1.41% on VDD and 1.58% on VSS against 1.6%; clock
latency 2.576 ns mean and skew 0.545 ns at the slow corner; 0 router and 0
DRC violations; 143,507 placed cells, 2.441 mm2 of cells.
