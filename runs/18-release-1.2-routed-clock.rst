Release 1.2's clock tree evened out on extracted wires
======================================================

The layout of commit ``cf0f349`` (run record *Release 1.2's clock power*)
signed off with 0.664 ns of routed ``clk`` skew at the slow corner and
33.64 mW of clock power at full load, against release 1.1's 0.532 ns and
32.96 mW (about 33.4 mW with the share of release 1.2's 241 added clock
pins). This record finds where routing moves the tree away from the tree that
was balanced, gives the runs that tried the mend, and the layout that the flow
now builds (commit ``4a5adbc``). The RTL and the constraints are unchanged.

Causes
------

The layout of ``cf0f349`` was read three times with the project's clock tables
(``scripts/clock_structure.tcl``) at the slow corner: on the tree's database
after its repair with the wire estimates that the flow uses from placement on
(extraction rules and the LEF's cut resistance), on the same database after
global routing as the flow runs it, with wires estimated from the global
routes, and on the routed layout with its extracted parasitics. The mean
arrival of the registers behind each root gate:

.. list-table::
   :header-rows: 1

   * - branch (root gate)
     - placement estimate
     - global routes
     - extracted
   * - pair 1 ``u_cg_width0``
     - 2.470 ns
     - 2.634 ns
     - 2.851 ns
   * - pair 2 ``u_cg_map0``
     - 2.493 ns
     - 2.704 ns
     - 2.873 ns
   * - pair 0 ``u_cg_map0``
     - 2.505 ns
     - 2.600 ns
     - 2.592 ns
   * - all 38 root gates and the ungated registers
     - 2.428 to 2.515 ns
     - 2.474 to 2.704 ns
     - 2.558 to 2.873 ns

1. Each branch moves by 0.09 to 0.38 ns from the estimate to extraction, and
   the branches that move most decide the routed skew (0.269 ns estimated,
   0.474 ns on global routes, 0.664 ns extracted). Global routes foretell
   part of it: from there to extraction the branches still move by -0.01 to
   +0.22 ns.
2. Along the latest register of pair 1's ``u_cg_width0`` the stages that move
   are wires. The net from ``clkbuf_0__000940_`` (a buffer of size 16 beside
   the root gate) to its five loads, which lie from x = 2,034 to 3,092 um, is
   routed over 2,757 um on Metal4 and Metal5 with 58 vias. Its wire to the far
   load takes 0.025 ns in the placement estimate, 0.117 ns on global routes
   and 0.200 ns extracted, while its wire capacitance is 0.310, 0.408 and
   0.415 pF: global routes find the capacitance but not the resistance along
   the routed path. The trunk net ahead of the root gate behaves alike
   (0.026, 0.087 and 0.145 ns). The buffers driven over such wires then see a
   slower input and add to the delay.
3. Such nets are where the tree's own estimate is least sure, and no bound on
   their length before routing held release 1.1's skew (run record *Clock
   power, skew and cells of release 1.0*, A20, A21, A26). The mend therefore
   evens out the tree once more where its wires are known: after detailed
   routing, on the slow corner's extraction.

Runs
----

Runs 28 to 31 start from the routed database of ``cf0f349`` in a script of
their own (slow corner alone, extraction with the slow corner's rules, the
changed nets placed and routed again and extracted), runs 32 to 35 are the
flow from the placement of ``cf0f349`` with the step in the routing stage.
Skew is that of the registers' clock pins at the slow corner; clock power is
the estimate of ``make clock-estimate`` with the activity of ``cf0f349``'s
sign-off at full load (``cf0f349``: 33.91 mW there, 33.64 mW in sign-off),
and, for runs 28 to 31, the same estimate on the slow corner's extraction
(``cf0f349``: 35.26 mW there).

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - run
     - change
     - result
   * - 28
     - tree buffers sized down on extracted wires, each step kept where the
       pins that it drives keep 0.21 ns of slew (0.22 ns at registers) and no
       register below it arrives later than the latest as routed
     - 1,084 steps down (850 buffers), registers 2.398 to 3.054 ns; routed
       again (1,273 nets), 2.399 to 3.068 ns, skew 0.669 ns; setup +0.192 to
       +0.025 ns. The earliest registers lie behind buffers of size 1 on
       short chains, which sizing cannot slow
   * - 29
     - run 28, then one round of buffers of size 2 ahead of register nets more
       than 0.50 ns before the latest (265 buffers)
     - 2.491 to 3.063 ns, skew 0.572 ns, setup +0.120 ns; clock 33.21 mW
       (slow-corner estimate)
   * - 30
     - as run 29 with 0.45 ns (467 buffers)
     - 2.491 to 3.065 ns, skew 0.574 ns; clock 33.55 mW (slow-corner
       estimate)
   * - 31
     - as run 30 in up to three rounds, each routed and extracted before the
       next (547, 162 and 8 buffers)
     - 2.618 to 3.069 ns, skew 0.450 ns, setup +0.150 ns before repair;
       register clock-pin slew 0.241 ns as before; clock 33.93 mW
       (slow-corner estimate)
   * - 32
     - in the flow: run 30's step ahead of the repairs after detailed routing
     - skew 0.574 ns, setup +0.124 ns, hold +0.070 ns
   * - 33
     - in the flow: run 31's step
     - skew 0.450 ns (2.615 to 3.065 ns), setup +0.152 ns, hold +0.070 ns,
       port registers within 0.236 ns; clock 32.50 mW
   * - 34
     - run 33, and no step taken where a register below it would keep less
       than 0.25 ns of setup slack on the paths that it launches; a register
       net is lifted only where its registers keep 0.25 ns of room beyond that
     - skew 0.524 ns (2.537 to 3.060 ns: six registers of one net, with
       0.48 ns of launch slack, were left early), setup +0.259 ns, hold
       +0.070 ns, port registers within 0.238 ns; clock 32.47 mW
   * - 35
     - run 34 with 0.15 ns of room for a lifted net (such a buffer delays its
       registers by about 0.1 ns)
     - skew 0.455 ns (2.605 to 3.060 ns; fast corner 0.341 ns), setup
       +0.259 ns, hold +0.070 ns, largest clock-pin slew 0.241 ns at the slow
       corner; port registers within 0.233 (``s_axis_``), 0.237 (``fire_``)
       and 0.176 ns (``sns_``) of the mean at the slow corner; 848 buffers
       sized down (1,079 steps) and 657 buffers ahead of early register nets
       (525, 129 and 3)
   * - 36
     - run 35, and no step that moves a port register later than the latest
       register of its interface as routed (``s_axis_`` 2.808, ``fire_``
       2.820, ``sns_`` 2.815 ns)
     - skew 0.493 ns (2.571 to 3.064 ns: ``fire_`` registers that a buffer
       would have taken past their interface's latest were left early),
       setup +0.259 ns, port registers within 0.195, 0.227 and 0.116 ns.
       Not taken: the mean arrival rises with the sizing (2.664 to 2.798 ns),
       so registers held at their interface's old latest end early against
       it, and the skew is worse than run 35's

The whole sign-off of run 35 (``make signoff``, 57 minutes) failed one check,
``clocks``, on one pin of 19,455::

   fail slew/func/typ_1p20V_25C: 154.83 ps (at most 150), g_pair[0].u_pair.u_bank1.a_rdata[17]$_DFFE_PP_/CLK; 1 of 19455 pins over
   SIGNOFF FAIL fseq (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The sizing had taken that register's buffer from size 16 to 8; it drives the
register alone over 1,120 um of wire, and its slew, 0.212 ns at the slow
corner (within the 0.22 ns allowed), is set by the wire, so the typical corner
reads 0.73 times it rather than the 0.6 times of a net whose slew the cell
sets. The run's other figures: clock power 32.20 mW and 151.05 mW at full
load, clock skew 0.466 ns, port skew 0.238 ns, setup +0.286 ns and hold
+0.025 ns (fast corner, ``scan_in[17]`` to a line buffer's read data register
``g_pair[2].u_pair.u_lb0.u_ram.rdata[22]``, whose clock arrives 0.13 ns
after the mean at that corner). Its figures were not kept in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - run
     - change
     - result
   * - 37
     - run 35 with 0.19 ns of slew allowed at register clock pins (slow
       corner), so that a net whose slew its wire sets stays under 150 ps at
       the typical corner
     - 950 steps down (723 buffers), 668 buffers ahead of early register nets
       (537, 128 and 3); skew 0.455 ns (2.605 to 3.060 ns; fast corner
       0.341 ns), setup +0.259 ns, hold +0.071 ns, largest clock-pin slew
       0.241 ns at the slow corner; port registers within 0.234
       (``s_axis_``), 0.239 (``fire_``) and 0.176 ns (``sns_``) of the mean.
       Sign-off's ``slack`` and ``clocks`` alone (``signoff run --only
       slack,clocks``): both pass, clock-pin slew 143.98 ps, setup
       +0.286 ns, hold +0.024 ns, clock skew 0.463 ns, port skew 0.238 ns

Runs 32 to 34 and 36 ran at six threads, runs 35 and 37 at fourteen, the
thread count of the layout of ``cf0f349``. Run 35 is the layout of commit
``eb20031`` (the flow at ``3b035cc``, its routing hook at ``eb20031``), and
run 37 is ``make final THREADS=14`` from the floorplan on with the files of
commit ``4a5adbc``. Its placement DEF equals that of ``cf0f349`` (sha256
``4bbda304...``; routed DEF ``154de772...``).

Result
------

``make signoff THREADS=8`` on the layout of ``4a5adbc`` (about an hour for
the sign-off and 72 minutes with the project's own checks, beside ``make
check-views`` and CI's dry run) ran the whole sign-off with
``--record``::

   PASS  slack        57 of 57 items passed, 626 s
   PASS  clocks       24 of 24 items passed, 1664 s
   PASS  power        4 of 4 items passed, 2019 s
   PASS  ir           2 of 2 items passed, 3110 s
   PASS  rtl          7 of 7 items passed, 3358 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS fseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.286 ns (func and mbist, slow: the BIST write enable into pair 3 bank 1's read-done register), hold +0.024 ns (fast, every mode:
``scan_in[17]`` to ``g_pair[2].u_pair.u_lb0.u_ram.rdata[22]``), clock-pin slew
143.98 ps at the typical corner (at most 150), port skew 0.238 ns at the slow
corner (at most 0.5), clock skew 0.463 ns, 151.14 mW at full load of which
32.28 mW in the clock, static drop 0.535% on VDD and 0.639% on VSS, and
the rtl check proves 17,771 of 19,475 registers' next states. ``runs/signoff.csv``
holds the run's record. The project's own checks (the rest of ``make
signoff``)::

   pass  timing/setup: worst 0.231 ns at the slow corner
   pass  timing/hold: worst 0.036 ns at the fast corner
   pass  gating/share: 19251 of 19455 flops behind clock gates, 99.0% (at least 90%)
   pass  power/idle: 10.9% of full load (at most 15%)
   pass  power/half: 54.3% of full load (at most 60%)
   pass  ports/slow/s_axis_: 206 registers on clk, farthest 0.234 ns off the mean (at most 0.300)
   pass  ports/slow/fire_: 1120 registers on clk, farthest 0.239 ns off the mean (at most 0.300)
   pass  ports/slow/sns_: 129 registers on clk, farthest 0.176 ns off the mean (at most 0.300)
   FAIL  outline/sizing: synthesized area 63.7% of the core (63%)
   steps: 24 passed, 1 failed

``make check-views`` passed all 77 items (every model path within 6.8 ps of
flat timing; the hand-off SDC meets hold at the fast corner by +0.071 ns in
each mode). ``make workloads``::

   workload  total mW  cells mW  clock mW  macros mW  VDD %   VSS %
   idle      10.33     10.29     5.29      0.04       0.068   0.061
   half-bar  79.29     52.09     18.44     27.20      0.363   0.395
   workload  151.14    96.76     32.28     54.38      0.535   0.639

The release bars then ran on the same layout (66 minutes on seven threads, beside ``make workloads``)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI's test command, ``bash .ci/run`` with an empty ``HOME`` in a fresh clone of
``4a5adbc``, beside the sign-off: 13 steps passed, 0 failed, 39 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ``cf0f349``
     - ``4a5adbc``
   * - ``clk`` skew, routed, slow and fast (flow's clock report)
     - 0.532, 0.341 ns
     - 0.664, 0.413 ns
     - 0.455, 0.341 ns
   * - ``clk`` skew, sign-off's figure
     -
     - 0.662 ns
     - 0.463 ns
   * - ``clk`` insertion, routed, slow
     - 2.70 to 3.23 ns
     - 2.39 to 3.06 ns
     - 2.61 to 3.06 ns
   * - port registers farthest from the mean, slow (``s_axis_``,
       ``fire_``, ``sns_``; flow's clock report)
     - within 0.21 ns
     - 0.144, 0.216, 0.151 ns
     - 0.234, 0.239, 0.176 ns
   * - port register farthest from the mean, sign-off (bar 0.5 ns)
     - 0.257 ns
     - 0.251 ns
     - 0.238 ns
   * - setup, worst, slow; hold, worst, fast
     - +0.188, +0.070 ns
     - +0.214, +0.057 ns
     - +0.286, +0.024 ns
   * - clock-pin slew, typical (limit 150 ps)
     - 141.7 ps
     - 144.1 ps
     - 143.98 ps
   * - clock power at full load
     - 32.96 mW
     - 33.64 mW
     - 32.28 mW
   * - total at full load; idle; half-bar
     - 150.75; 10.68; 79.12 mW
     - 152.48; 10.48; 79.72 mW
     - 151.14; 10.33; 79.29 mW
   * - static drop at full load, VDD and VSS
     - 0.479%, 0.575%
     - 0.538%, 0.641%
     - 0.535%, 0.639%
   * - static drop idle, VDD and VSS; half-bar
     -
     - 0.068%, 0.062%; 0.364%, 0.397%
     - 0.068%, 0.061%; 0.363%, 0.395%
   * - cells placed (sign-off's figure)
     - 132,741
     - 132,704
     - 133,722

Open
----

* Hold at the fast corner is +0.024 ns, against +0.057 ns on the layout of
  ``cf0f349``: an input port's path (``scan_in[17]`` to the first flop of
  its chain, ``g_pair[2].u_pair.u_lb0.u_ram.rdata[22]``), whose clock arrives
  0.13 ns after the fast corner's mean. The flow's final report reads
  +0.071 ns at the fast corner and the hand-off SDC, written with the fast
  corner alone, +0.071 ns too, so the flow's hold repair did not see the
  sign-off's reading of this path; the cause of the difference was not
  taken apart.
* The port registers of ``s_axis_``, ``fire_`` and ``sns_`` lie farther from
  the mean than on ``cf0f349`` (0.234, 0.239 and 0.176 ns against 0.144,
  0.216 and 0.151 ns at the slow corner), within the port budgets' 0.3 ns.
  The evening-out raises the mean arrival from 2.66 to 2.82 ns and brings
  some port registers up to the latest of their branch; run 36, which held
  them at their interface's old latest, left them early against the new
  mean instead.
* The evening-out adds 668 buffers to the tree and lengthens the routing
  stage: CI's dry run took 39 minutes, against 30.4 on ``cf0f349``, each
  beside another whole run.
* The targets of release 1.1 stay missed: clock power at most 30 mW (32.28),
  total at most 148 mW (151.14) and routed skew at most 0.35 ns (0.455).
* The outline's sizing (63.7% of a core sized for 63%), as before.
* The kit's extra DRC rules and density were not run on this layout.
