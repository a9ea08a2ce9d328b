Release 1.2's clock tree
========================

Release 1.2's first layout (commit ``a3b5995``, run record *Release 1.2 as a
new run*) left the routed ``clk`` tree with 1.257 ns of skew at the slow
corner against 0.276 ns after the tree was built, and the registers of the
``fire_``, ``s_axis_`` and ``sns_`` ports up to 0.452, 0.331 and 0.322 ns
from the mean clock arrival, beyond the 0.3 ns that the port budgets count
from. Release 1.1 had 0.532 ns of routed skew and its port registers within
0.21 ns. This record finds the causes on that layout, gives the runs that
tried each mend, and the layout that the flow now builds (commit ``6278caf``).
The RTL is unchanged.

Causes
------

The layout of ``a3b5995`` was rebuilt with ``make final`` at ``4933b40`` (the
same routed DEF) and read with the project's clock tables
(``scripts/clock_structure.tcl``) after the tree and after routing, and with
the same tables on other wire estimates of the same databases.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - wires of the ``clk`` tree
     - trunk (pF)
     - root level (pF)
     - registers' arrivals, spread (ns)
   * - after the tree, the platform's wire values (the flow's estimate)
     - 6.63
     - 44.96
     - 0.273
   * - after the tree, estimated from the slow corner's extraction rules
     - 8.72
     - 58.34
     - 0.439
   * - global routes after the repairs at global routing, same rules
     - 9.93
     - 63.79
     - 0.935
   * - routed, extracted (slow corner)
     - 9.49
     - 61.42
     - 1.257

Three causes stand out.

1. The flow estimated every wire from the platform's values, which price a
   clock wire at about two thirds of the capacitance that extraction finds
   (the trunk 6.63 against 9.49 pF), and each cut at 2 ohms against the
   LEF's 20. The tree was balanced on those estimates. From the extraction
   rules the same placement's trunk reads 8.72 pF.
2. Global routing took the long clock nets round the crowded centre of the
   strip, where the Metal3 and Metal5 tracks along the strip are full (Metal3
   84% used): the root gate net ``clknet_0__000941_`` spans 1,776 um between
   its pins and was routed over 2,937 um, down to the die's south margin and
   back, in a staircase of 69 Metal4 to Metal5 cuts. Its extracted
   resistance is 3,110 ohms against 1,462 estimated on its global route, the
   cuts making most of the difference. Arrivals on the global routes already
   follow the routed ones (correlation 0.97 over the 39 branches). A plain
   global route of the same tree, without the repairs that follow it in the
   flow, spread the arrivals over 0.70 ns; after those repairs, which reroute
   the nets that they touch and the nets around them, 0.935 ns.
3. Where the rows near a register are full, the tree builder leaves it at
   the end of a long wire: ``u_lane0.operand_k[31]`` of pair 3, placed
   1.3 mm from the other seven registers of its leaf gate, was driven over
   1,096 um of wire by a buffer that stood where the rows had room, with
   0.28 ns of clock-pin slew at the slow corner (232 ps at the typical
   corner in sign-off's clock check of run 1 below, limit 150 ps).

Runs
----

Each run is the flow at seven or five threads, in a clone of ``4933b40`` with
the changes named (runs 6 to 10 start from run 1's placement, which those
changes leave as it is). Figures are from the flow's clock and timing reports
(slow corner; hold at the fast corner) and, for clock power, from
``make clock-estimate`` on the routed layout with the activity of the
sign-off's full-load run of ``a3b5995`` (that layout reads 35.72 mW there and
35.46 mW in sign-off).

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - run
     - change
     - result
   * - 0
     - ``a3b5995`` as it is
     - skew 1.257 ns; ports 0.331, 0.452, 0.322 ns (``s_axis_``,
       ``fire_``, ``sns_``); clock 35.72 mW
   * - 1
     - every stage estimates wires from the slow corner's extraction rules
       and the LEF's cut resistance (``tools/parasitics.tcl``)
     - skew 0.804 ns, ports 0.173, 0.133, 0.186 ns, setup +0.199, hold
       +0.071 ns; 4,735 tree buffers (3,825 before), clock 38.06 mW.
       Sign-off's slack and electrical checks pass, its clock check fails
       on the slew of 9 register clock pins at the typical corner (232 ps,
       limit 150) at registers far from their gate's others (cause 3). Two
       branches end 0.3 ns late behind root gate nets that global routing
       took round the centre (``clknet_0__000946_``: 2,363 um between its
       pins, 4,995 um routed)
   * - \-
     - global routing alone of run 1's tree, read with the same rules
     - 0.383 ns before the repairs at global routing, 0.705 ns in the
       flow after them; routed without regard to timing, 0.659 ns
   * - \-
     - the layout tool's own repair of a standing clock tree, on
       ``a3b5995``'s routed layout and on global routes; length bounds on
       the clock nets above the registers' own
     - each round undone by the repair itself, by its own skew figure:
       routed 1.286 ns before a round, 1.255 ns (setup -0.351 ns) and,
       judged by skew alone, 1.555 ns after it; on global routes 0.788 ns
       before and 1.000 ns after. The length bounds left global routing
       unchanged (the same total wire length to the micron)
   * - 2
     - cuts at most 300 um apart in the tree (platform values)
     - skew 0.710 ns, ports pass, setup -0.664 ns: 6,216 tree buffers and
       4.05 to 4.76 ns of insertion
   * - 3
     - run 1 and cuts at most 600 um apart
     - skew 0.737 ns, clock-pin slew 0.344 ns, 5,628 tree buffers
   * - 4
     - run 1 without the repairs at global routing
     - skew 0.443 ns, ports 0.163, 0.175, 0.177 ns, setup +0.112, hold
       +0.059 ns, clock 37.93 mW, clock-pin slew up to 0.287 ns at the
       far registers
   * - 5
     - run 4, slew aim 0.21 ns, a buffer beside each register more than
       300 um from its clock driver (after the tree)
     - skew 0.693 ns, clock 35.03 mW; the buffered registers become the
       latest sinks
   * - 6
     - as run 5, slew aim 0.22 ns
     - skew 0.698 ns, clock 35.61 mW, hold +0.024 ns
   * - 7
     - run 4, slew aim 0.21 ns, far registers moved to their gate's others
       at placement
     - skew 0.674 ns, ports 0.109, 0.249, 0.261 ns, setup +0.318, hold
       +0.070 ns, clock 35.37 mW, slew up to 0.239 ns. Sign-off's slack,
       clocks and electrical checks pass (setup +0.322, hold +0.066 ns).
       Taken
   * - 8
     - as run 7, slew aim 0.18 ns
     - skew 0.602 ns, ports 0.073, 0.153, 0.123 ns, clock 37.81 mW
   * - 9
     - as run 7, slew aim 0.20 ns
     - skew 0.708 ns, clock 35.86 mW, slew up to 0.285 ns
   * - 10
     - ``6278caf`` with no non-default rule on any clock net (run after the
       sign-off, from its placement)
     - skew 0.593 ns, ports 0.153, 0.156, 0.149 ns, setup +0.224, hold
       +0.080 ns, clock 36.40 mW (35.37 for ``6278caf`` in the same
       estimate); no clock net then loses a rule in the repairs after
       routing. Not taken: more clock power
   * - 11
     - ``6278caf`` with a skew bound of 0.15 ns in the tree (same)
     - skew 0.673 ns, clock-pin slew up to 0.325 ns at a bank's read-data
       register. Not taken

With the estimates from the extraction rules, a slew aim of 0.18 ns (the
earlier aim, set when the estimates were light) takes a third more tree
buffers and about 2.5 mW more clock power; at 0.21 ns the routed tree's
clock-pin slews stay under sign-off's limit (run 7). The registers that end
the spread are few: in run 7, 1% of the 19,366 registers lie outside 2.37 to
2.77 ns, and the extremes are the read-data registers beside a bank macro
(2.25 ns) and register-file knots (2.92 ns).

Run 7 is commit ``6278caf``: ``make final`` there, in an empty build folder,
gave run 7's routed DEF again (sha256 ``37fe243212037a8c...``).

Result
------

``make signoff THREADS=8`` on the layout of ``6278caf`` (65 minutes, beside
``make workloads`` and ``make check-views``) ran the whole sign-off with
``--record``::

   PASS  slack        57 of 57 items passed, 459 s
   PASS  clocks       24 of 24 items passed, 760 s
   PASS  power        4 of 4 items passed, 1676 s
   PASS  ir           2 of 2 items passed, 2264 s
   PASS  rtl          7 of 7 items passed, 2394 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS fseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.322 ns (func and mbist, slow), hold +0.066 ns (fast,
a line buffer's write data), clock-pin slew 144.0 ps at the typical corner
(at most 150), port skew 0.264 ns at the slow corner (at most 0.5), clock
skew 0.679 ns, 153.85 mW at full load of which 35.11 mW in the clock, static
drop 0.549% on VDD and 0.646% on VSS, and the rtl check proves 17,770 of
19,475 registers' next states, resting the rest on 64 random runs.
``runs/signoff.csv`` holds the run's record. The project's own checks: 24
passed and one failed, the outline's sizing as before::

   pass  timing/setup: worst 0.356 ns at the slow corner
   pass  timing/hold: worst 0.035 ns at the fast corner
   port registers: passed
   FAIL  outline/sizing: synthesized area 63.7% of the core (63%)

``make check-views`` passed all 77 items (every model path within 5.5 ps of
flat timing; the hand-off SDC meets hold at the fast corner by +0.070 ns in
each mode). ``make workloads``::

   workload  total mW  cells mW  clock mW  macros mW  VDD %   VSS %
   idle      10.86     10.82     5.85      0.04       0.081   0.062
   half-bar  80.55     53.35     19.79     27.20      0.366   0.399
   workload  153.85    99.47     35.11     54.38      0.549   0.646

The clock record (``make clock-record``) of the new layout: from the tree to
routing, the way from the pin to the root gates shifts by -0.064 to +0.070 ns
(``a3b5995``: +0.623 to +1.135 ns) and the way below them by +0.023 to
+0.227 ns; the branch means lie from 2.485 to 2.715 ns. Routed clock wire is
9.59, 55.70 and 44.84 pF on the trunk, root and leaf levels (9.49, 61.42 and
49.11), with 3,515 tree cells (3,863). The repairs add 1,807 hold cells
(4,651) and 17,649 timing cells (18,011).

The release bars then ran on the same layout (49 minutes on eight
threads)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI's test command, ``bash .ci/run`` with an empty ``HOME`` in a fresh clone of
``3f977b6``, beside the release bars: 13 steps passed, 0 failed, 20.0 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ``a3b5995``
     - ``6278caf``
   * - ``clk`` skew, routed, slow and fast (flow's clock report)
     - 0.532, 0.341 ns
     - 1.257, 0.770 ns
     - 0.674, 0.402 ns
   * - ``clk`` insertion, routed, slow
     - 2.70 to 3.23 ns
     - 3.29 to 4.54 ns
     - 2.25 to 2.92 ns
   * - port registers farthest from the mean, slow (``s_axis_``,
       ``fire_``, ``sns_``)
     - within 0.21 ns
     - 0.331, 0.452, 0.322 ns
     - 0.109, 0.249, 0.261 ns
   * - setup, worst, slow; hold, worst, fast
     - +0.188, +0.070 ns
     - +0.155, +0.059 ns
     - +0.322, +0.066 ns
   * - clock-pin slew, typical (limit 150 ps)
     - 141.7 ps
     - 136.6 ps
     - 144.0 ps
   * - clock power at full load
     - 32.96 mW
     - 35.46 mW
     - 35.11 mW
   * - total at full load; idle; half-bar
     - 150.75; 10.68; 79.12 mW
     - 154.97; 11.05; 81.41 mW
     - 153.85; 10.86; 80.55 mW
   * - static drop at full load, VDD and VSS
     - 0.479%, 0.575%
     - 0.545%, 0.643%
     - 0.549%, 0.646%
   * - static drop idle, VDD and VSS; half-bar
     - 
     - 0.062%, 0.075%; 0.353%, 0.418%
     - 0.081%, 0.062%; 0.366%, 0.399%
   * - cells placed (sign-off's figure)
     - 132,741
     - 136,178
     - 132,207

Open
----

The layout meets the port budgets and every check that passed before, but
not every figure that the release was held to:

* Routed ``clk`` skew is 0.674 ns at the slow corner, against release 1.1's
  0.532 ns. The tree spreads by 0.36 ns as built and by 0.53 ns on its
  global routes; detailed routing and the repairs after it, whose
  incremental global routing drops the non-default rule of about 1,000 clock
  nets, add the rest. Repairing after routing without first moving late
  nets onto faster layers gave the same routed DEF. Without the rule on any
  clock net (run 10) the skew came to 0.593 ns, for about 1 mW more clock
  power.
* Clock power is 35.11 mW at full load, against release 1.1's 32.96 mW and
  the share of release 1.2's 241 added clock pins (about 33.4 mW). With
  estimates that foretell extraction, the tree's slew aim decides the buffer
  count: 0.18 ns gave a tighter tree (run 8, 0.602 ns) but 37.8 mW.
* Figures that are worse than ``a3b5995``'s, within their limits: the
  clock-pin slew at the typical corner (144.0 against 136.6 ps, limit 150),
  the static drop on VDD at full load (0.549% against 0.545%), idle (0.081%
  against 0.062%) and half-bar (0.366% against 0.353%). The drop's worst
  point moved to the clock buffers near (1,618, 234) um.
* The outline's sizing (63.7% of a core sized for 63%), as before.
* The kit's extra DRC rules and density were not run on this layout.
