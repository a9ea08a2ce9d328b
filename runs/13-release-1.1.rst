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
