Release 1.2's clock power
=========================

The layout of commit ``6278caf`` (run record *Release 1.2's clock tree*)
signed off with 35.11 mW of clock power at full load and 0.674 ns of routed
``clk`` skew at the slow corner, against release 1.1's 32.96 mW and
0.532 ns. This record finds where the clock's power goes on that layout,
gives the runs that tried each mend, and the layout that the flow now builds
(commit ``cf0f349``). The RTL is unchanged.

Causes
------

Release 1.1's layout (rebuilt from commit ``17c1896``) and that of ``6278caf``
were read with the project's clock tables (``scripts/clock_structure.tcl``).
Their routed clock wire is alike (root level 55.69 and 55.70 pF, leaf level
45.84 and 44.84 pF, trunk 8.34 and 9.59 pF), and so are their leaf gates
(3,002 under root gates and 217 and 219 on the trunk) and their number of
tree buffers (3,512 and 3,484). The leaf gates of ``6278caf`` pass fewer
clock edges at full load, not more (824 of 3,183 pass 80% or more, 1,781
pass 5% or fewer; release 1.0's record gave 1,330 and 1,771). What differs
is the size of the buffers: ``6278caf`` has 113 buffers of size 16 at the
root level against 48, and 34 against 21 on the trunk, because its tree was
built on wires estimated as extraction finds them, with a slew aim of
0.21 ns, where release 1.1's was built on the platform's lighter estimates.

1. The tree drives most clock nets well inside its slew aim. On the routed
   layout of ``6278caf``, extracted at the slow corner, every tree buffer was
   taken one size down, repeatedly, wherever every pin that it drives kept
   0.21 ns of slew or less, and the timer read the result without routing it
   again: 1,534 steps down, and the clock power estimate (``make
   clock-estimate``, full-load activity) fell from 35.37 to 30.91 mW. The
   tree then arrived unevenly: skew 0.940 ns, setup -0.102 ns, hold at the
   fast corner -0.082 ns.
2. With a second bound, that no register below a buffer arrives later than
   the latest register of the tree, the same reading took 1,238 steps down
   and gave 31.96 mW and 0.632 ns of skew (setup +0.072 ns); with the bound
   0.1 ns higher, 1,398 steps, 31.38 mW and 0.597 ns. Slowing early branches
   toward the latest saves power and narrows the spread from below.
3. From the tree to routing, whole branches move: the mean arrival of the
   registers behind each root gate grows by 0.02 to 0.36 ns (on
   the layout of ``cf0f349``: pair 1's ``u_cg_width0`` by 0.357 ns, pair
   0's ``u_cg_map0`` by 0.018 ns). The routed spread follows those shifts
   more than the tree's own spread.

Runs
----

Each run is the flow from the placement of ``6278caf`` at five to fourteen
threads, with the changes named. Figures are from the flow's reports (slow
corner; hold at the fast corner) and, for clock power, from ``make
clock-estimate`` on the routed layout with the activity of ``6278caf``'s
sign-off at full load (``6278caf`` reads 35.37 mW there and 35.11 mW in
sign-off).

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - run
     - change
     - result
   * - 12
     - the layout tool's own repair of a standing clock tree on the routed
       layout of ``6278caf``, with a skew bound of 0.45 ns, judged by worst
       slack, by total slack, or without timing
     - each round undone by the repair itself: 705.2 ps of skew by its own
       measure before and after (443 cells changed); without timing 857.0 ps,
       setup -0.049 ns, hold -0.168 ns
   * - 13
     - tree buffers sized down after the tree is built (flow/clock_power.tcl),
       bound: slew 0.21 ns and the latest arrival of any clock
     - skew 0.684 ns, clock-pin slew 0.250 ns, setup +0.054 ns, clock
       33.29 mW; ``reg_clk``'s registers were slowed to ``clk``'s latest
       (their spread 0.244 ns), and ``fire_``'s registers 0.302 ns from the
       mean
   * - 14
     - as run 13, slew bound 0.20 ns
     - skew 0.740 ns, slew 0.263 ns, clock 33.20 mW
   * - 15
     - the bound of each clock its own; after detailed routing, on extracted
       wires, the tree sized down again and a buffer put ahead of each
       register net more than 0.45 ns before the latest, and the 1,345 nets
       that these touched routed again
     - skew 0.682 ns (2.525 to 3.207 ns): the nets routed again lost their
       non-default rule in congestion and the latest registers moved 0.2 ns
       later; setup -0.206 ns. Not taken
   * - 16
     - as run 15 without sizing at the tree
     - skew 0.695 ns, setup -0.621 ns, hold -1.699 ns. Not taken
   * - 17
     - run 15's sizing at the tree alone
     - skew 0.733 ns, slew 0.261 ns, setup +0.103 ns, clock 33.27 mW
   * - 18
     - run 17, and after sizing a buffer ahead of each register net whose
       registers all arrive more than 0.25 ns before the latest (109 buffers)
     - spread after the tree 0.249 ns (0.360 before); routed skew 0.551 ns,
       setup -0.365 ns on the read data of pair 2's bank 1, whose memory's
       clock the sizing had slowed; slew 0.259 ns
   * - 19
     - as run 18 with 0.30 ns (22 buffers)
     - skew 0.624 ns, setup -0.570 ns, slew 0.352 ns
   * - 20
     - run 17, buffers that drive registers keeping their size
     - skew 0.569 ns, setup -0.230 ns (the same read data), slew 0.262 ns,
       clock 33.50 mW
   * - 21
     - run 20, and the buffers above a memory's clock pin keep their size,
       a buffer that drives registers takes one size up where their clock
       pins have more than 0.20 ns of slew (27 buffers), and run 18's
       buffers ahead of early register nets, of size 2 (113 buffers)
     - skew 0.664 ns (2.391 to 3.056 ns: the registers of pair 1's
       ``u_cg_width0`` moved 0.357 ns from the tree to routing), slew
       0.240 ns, setup +0.192 ns, hold +0.071 ns, ports within 0.216 ns,
       clock 33.91 mW
   * - 22
     - run 21, buffers that drive registers sized down within 0.20 ns, and
       clock pins allowed 0.10 ns later than the latest as built
     - skew 0.631 ns, setup +0.125 ns, clock 33.18 mW; slew 0.274 ns at a
       delay buffer placed between two registers far apart
   * - 23
     - run 21 with clock pins allowed 0.10 ns later
     - skew 0.647 ns, setup +0.178 ns, clock 33.33 mW, slew 0.299 ns (the
       same kind of delay buffer)
   * - 24
     - run 22 without the later bound
     - skew 0.572 ns, setup +0.107 ns, clock 33.80 mW, slew 0.285 ns
   * - 25
     - run 22 with 0.05 ns later; delay buffers only for registers within
       150 um of each other, and a new delay buffer one size up while its
       registers' clock pins have more than 0.20 ns of slew
     - skew 0.540 ns (2.391 to 2.931 ns), setup +0.063 ns, clock 33.27 mW;
       slew 0.290 ns at a register of pair 3's bank 1 that one buffer
       drives alone
   * - 26
     - run 25 with 0.10 ns later
     - skew 0.703 ns (late end 3.146 ns), slew 0.235 ns, setup +0.060 ns,
       clock 33.27 mW
   * - 27
     - run 26 with the buffers that drive registers keeping their size
     - lost: the build folder's disk filled during detailed routing

Runs 22 to 26 saved 0.6 to 0.7 mW more than run 21 and some of them narrowed
the spread, but each left a register clock pin at 0.27 to 0.29 ns of slew at
the slow corner, where sign-off's limit of 150 ps at the typical corner
stands at about 0.25 ns (``6278caf``: 0.239 ns at the slow corner, 144.0 ps
at the typical one): the delay buffers of runs 22 to 24 stood between
registers far apart, and in run 25 a register hung alone on a long wire.
Run 26 kept the slew (0.235 ns) but spread the arrivals further (0.703 ns).
Run 27, which would have kept the slew by run 21's rule, did not finish, and
a second try had not finished its first detailed routing after 15 minutes
(1,025 violations left at its sixth iteration, on 14 threads; run 21's took 175 s), so it
was stopped.

Run 21 is commit ``cf0f349``: ``make final`` at that commit keeps run
21's stages (every stage's inputs unchanged; routed DEF sha256
``cb09ce2f157f3180...``).

Result
------

``make signoff THREADS=8`` on the layout of ``cf0f349`` (about an hour, beside
``make workloads`` and ``make check-views``) ran the whole sign-off with
``--record``::

   PASS  slack        57 of 57 items passed, 598 s
   PASS  clocks       24 of 24 items passed, 1025 s
   PASS  power        4 of 4 items passed, 1808 s
   PASS  ir           2 of 2 items passed, 2182 s
   PASS  rtl          7 of 7 items passed, 3302 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS fseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.214 ns (func and mbist, slow: pair 3's bank 1 read
data), hold +0.057 ns (fast, every mode: a sensor sample register's data from
``sns_data``), clock-pin slew 144.1 ps at the typical corner (at most 150),
port skew 0.251 ns at the slow corner (at most 0.5), clock skew 0.662 ns,
152.48 mW at full load of which 33.64 mW in the clock, static drop 0.538% on
VDD and 0.641% on VSS, and the rtl check proves 17,771 of 19,475 registers'
next states, resting the rest on 64 random runs. ``runs/signoff.csv`` holds
the run's record. The project's own checks (the rest of ``make signoff``): 24
passed and one failed, the outline's sizing as before::

   pass  timing/setup: worst 0.197 ns at the slow corner
   pass  timing/hold: worst 0.070 ns at the fast corner
   pass  power/idle: 10.8% of full load (at most 15%)
   pass  power/half: 54.0% of full load (at most 60%)
   port registers: passed
   FAIL  outline/sizing: synthesized area 63.7% of the core (63%)
   steps: 24 passed, 1 failed

``make check-views`` passed all 77 items (every model path within 6.5 ps of
flat timing; the hand-off SDC meets hold at the fast corner by +0.071 ns in
each mode). ``make workloads``::

   workload  total mW  cells mW  clock mW  macros mW  VDD %   VSS %
   idle      10.48     10.44     5.44      0.04       0.068   0.062
   half-bar  79.72     52.52     18.88     27.20      0.364   0.397
   workload  152.48    98.10     33.64     54.38      0.538   0.641

The clock record (``make clock-record``) of the new layout: 33.58 mW in the
tree's cells and nets at full load (``6278caf``: 35.00 mW), of which the
root level's buffers 16.57 mW (17.76) and the trunk's 3.03 mW (3.29); the
buffers below the leaf gates, with the 113 delay buffers, 3.55 mW (3.42).
The tree has 3,597 buffers (3,484), 82 of size 16 at the root level (113).
Routed clock wire is 9.41, 55.72 and 45.21 pF on the trunk, root and leaf
levels (9.59, 55.70 and 44.84).

The release bars then ran on the same layout (67 minutes on seven threads,
beside the project's own checks and CI's dry run)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI's test command, ``bash .ci/run`` with an empty ``HOME`` in a fresh clone of
``cf0f349``, beside the release bars: 13 steps passed, 0 failed, 30.4 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ``6278caf``
     - ``cf0f349``
   * - ``clk`` skew, routed, slow and fast (flow's clock report)
     - 0.532, 0.341 ns
     - 0.674, 0.402 ns
     - 0.664, 0.413 ns
   * - ``clk`` insertion, routed, slow
     - 2.70 to 3.23 ns
     - 2.25 to 2.92 ns
     - 2.39 to 3.06 ns
   * - port registers farthest from the mean, slow (``s_axis_``,
       ``fire_``, ``sns_``; flow's clock report)
     - within 0.21 ns
     - 0.109, 0.249, 0.261 ns
     - 0.144, 0.216, 0.151 ns
   * - setup, worst, slow; hold, worst, fast
     - +0.188, +0.070 ns
     - +0.322, +0.066 ns
     - +0.214, +0.057 ns
   * - clock-pin slew, typical (limit 150 ps)
     - 141.7 ps
     - 144.0 ps
     - 144.1 ps
   * - clock power at full load
     - 32.96 mW
     - 35.11 mW
     - 33.64 mW
   * - total at full load; idle; half-bar
     - 150.75; 10.68; 79.12 mW
     - 153.85; 10.86; 80.55 mW
     - 152.48; 10.48; 79.72 mW
   * - static drop at full load, VDD and VSS
     - 0.479%, 0.575%
     - 0.549%, 0.646%
     - 0.538%, 0.641%
   * - static drop idle, VDD and VSS; half-bar
     -
     - 0.081%, 0.062%; 0.366%, 0.399%
     - 0.068%, 0.062%; 0.364%, 0.397%
   * - cells placed (sign-off's figure)
     - 132,741
     - 132,207
     - 132,704

Open
----

* Routed ``clk`` skew is 0.664 ns at the slow corner, against release 1.1's
  0.532 ns. Sizing and delay buffers bring the tree's spread to 0.25 ns as
  built (0.36 before), but from the tree to routing whole branches move by
  0.02 to 0.36 ns, and the latest registers (pair 1's ``u_cg_width0``,
  3.06 ns) are those of the branch that moved most. The sizing lets early
  branches come up to the latest arrival as built, so a branch that routing
  then delays most ends later than before.
* Clock power is 33.64 mW at full load, 0.25 mW over release 1.1's
  32.96 mW with the share of the 241 added clock pins (about 33.4 mW). Runs
  22 to 26 sized further and saved up to 0.7 mW more by the estimate, but
  left a register clock pin over sign-off's slew limit.
* Figures worse than ``6278caf``'s, within their limits: setup +0.214
  against +0.322 ns, hold +0.057 against +0.066 ns, clock-pin slew 144.1
  against 144.0 ps.
* The outline's sizing (63.7% of a core sized for 63%), as before.
* The kit's extra DRC rules and density were not run on this layout.
