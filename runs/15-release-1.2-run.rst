Release 1.2 as a new run
========================

Release 1.2 holds the thermal trip and the mends of four defects of releases
1.1 and 1.2, and is laid out by the flow from its own RTL (``make final``),
as release 1.1 was. The ECO that first added the trip to release 1.1's routed
layout (run record *Release 1.2*) missed its goal of at most 8,500 rerouted
nets, and the mends change the table port's registers, which an ECO on that
layout would have had to replace, so the block was laid out once more instead.
The ECO's scripts and patches stay in ``eco/``, outside the build and CI, and
run at commit ``508712b``.

The four defects
----------------

Each mend has a test that was seen to fail on the RTL before it (commit
``81343d1``, which is release 1.1's RTL with the trip) and passes after it.
The tests are in the testbench patch ``bench/tb.patch`` and were written from
the specification by another author than the RTL's.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - defect
     - mend
     - test, and what it printed before the mend
   * - a table write returned the data of the macro's last read
     - a table write reads its word first and returns that value, then writes
       it in the next free cycle; the read value is held beside the table
     - ``test=register`` checks every table write's acknowledge on every
       pair: ``ERROR write of 92c gave 11111111, expected one of abcd0000``
   * - the heat of phase 15 of a page's last print column reached no width
     - specification, model and RTL: the page's dies take a print step in
       phase 0 of the next column, which steps that heat in
     - ``test=page-end-heat`` (end of ``test=latency``) measures the pulses
       at ``fire_line``: ``ERROR die 0 in phase 0 of page B: widths
       100/10/100, expected 100/10/107 with the heat of phase 15 of page A``
   * - a core reset could change a table's pins inside the macro's window
     - the registers on a table's pins and the enables of the tables' root
       gates lose their asynchronous clear and are reset at clock edges,
       from a flop beside them; synthesis gives the pin registers no enable
       gate of their own; a write holds its address and data from its read
     - ``make check-table-reset`` on the netlist: 60 items failed
       (``me``, ``we``, ``addr`` and ``en_table`` of each pair); with the
       pin registers' clocks traced, the netlist of ``836d9f8``, whose pin
       registers still had enable gates, failed 104 items
   * - the wrappers' quiet-cycle assertions fired after a core reset in BIST
     - each assertion's history starts again after a reset
     - ``test=bist-reset`` (end of ``test=bist``): ``Assertion failed in
       ...g_pair[0].u_pair.u_table.u_ram.quiet_at_change`` at the first table
       write after a reset in the first pass; in four-state simulation the
       banks' ``a_quiet_at_change`` and ``b_quiet_at_change`` fired in the
       second and third

The mended assertions still fail on a macro enabled next to a change of its
BIST enable. With the BIST controller going from its enable state straight
to its run state (no settling cycles), ``test=bist`` stopped with::

   ERROR: rtl/sram_sp_512x32.v:118: fseq_tb.dut.g_pair[0].u_pair.u_lb0.u_ram.quiet_after_change:
   macro enabled in the cycle after a change of BIST enable

and the same assertion fired on every table and line buffer (48 times) and
on ports A and B of every bank (16 times each).

The wrappers' three assertions that a macro is enabled only to read or write
could not fail, because each read only the enable it judged, and were taken
out. In their place the SRAM schedule check (``make sram-schedule``) holds
every functional enable of every macro port to the schedule that asks for it
(verification plan, SRAM schedule). It passes all twelve bench runs on the
RTL, and each of its seven mutants fails with its own message, for example::

   pass  table_write_unread: table of pair 0, phase 5 cycle 260: write before the read of its word
   pass  line_read_late: line buffer of die 0, phase 15 cycle 69: read outside the mapper's words 0 to 63

The sign-off of the sources (``--only lock,design,bench,coverage,mutants``)
passed on the RTL of ``836d9f8``: bench 16 of 16 items, coverage 98.9% of
lines and 97.5% of branches, mutants 30 of 30 and 18 of 20. ``make
bench-lanes4`` gives 8,448 cycles a column, and the register, latency and
BIST runs pass at four lanes with the schedule check.

Layout runs
-----------

Each run is the flow from synthesis to GDS in a clone of the named commit,
with the change named, at six to eight threads (7 to 15 minutes). The
sign-off figures are those of ``signoff run --only slack,clocks,electrical``
on the run's final layout; the flow's own final report is given where no
sign-off was run. Release 1.1, rebuilt from ``17c1896`` as a reference, gave
its routed DEF again (sha256 ``62589d4f33ff0387...``), with a routed clock
skew of 0.532 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - run
     - sources and flow
     - result, cause and next step
   * - 1
     - ``508712b`` with the trip's RTL patch applied
     - flow: setup +0.106 ns, hold +0.070 ns; routed clock skew 2.31 ns
       at the slow corner (0.29 ns before routing)
   * - 2
     - ``ee85dde`` (the four mends)
     - sign-off: setup -1.046 ns, recovery -0.317 ns. Global placement's
       wire length came out 6% longer than run 1's, and detailed routing
       cost 1.2 ns of the slack that the repair before it saw, on the
       register read multiplexer (``acc_addr`` to ``core_rdata``) and on a
       lane's step flag, whose buffer tree went out to pair 0 and back to
       the centre. The table port's clock-edge reset had made the reset tree
       drive data inputs; it was moved to a flop beside the port
   * - 3
     - ``836d9f8``
     - sign-off: slack passes (setup +0.121 ns, hold +0.069 ns), clocks
       pass. Synthesis had put the table's pin registers behind enable gates
       of their own, whose enables come from flops that a reset clears at any
       time, so this netlist keeps a path from a reset to the table's pins
       (the table reset check with clocks traced fails 104 items). Synthesis
       then barred those gates (``17566d6``)
   * - 4
     - ``edbfe87``
     - sign-off: setup -0.780 ns on ``knots`` to ``core_rdata``, with 2.6 ns
       of hold cells on the path, output hold -0.140 ns, recovery -0.144 ns;
       the routed clock tree reached 4.5 ns
   * - 5
     - run 4 with clock nets on Metal3 to Metal5
     - flow: setup -1.101 ns, which routing took and the repair could not
       give back; the ``fire_`` registers within 0.204 ns of the mean
       clock arrival
   * - 6
     - run 4, the repairs before routing keeping 0.4 ns of setup in hand
     - sign-off: slack passes (setup +0.186 ns, hold +0.068 ns), clocks
       pass; electrical fails, ``reg_clk`` driving 14 first-level buffers
       (at most 8)
   * - 7
     - run 6 and one buffer at the ``reg_clk`` port
     - sign-off: slack passes; electrical fails, the new buffer driving 14
   * - 8
     - run 6 and the ports' loads behind buffers of at most eight
       (``a3b5995``)
     - sign-off: slack (setup +0.155 ns, hold +0.059 ns), clocks and
       electrical pass; the ``fire_`` registers lie up to 0.452 ns from the
       mean clock arrival at the slow corner. Taken for the release
   * - 9
     - run 8 with clock nets on Metal3 to Metal5
     - flow: setup +0.083 ns; the ``fire_`` registers up to 0.367 ns from
       the mean. Not signed off

Run 8's layout was taken into the build folder of ``a3b5995`` and ``make
final`` there reported every stage unchanged.

Result
------

``make signoff THREADS=8`` on the layout of ``a3b5995`` (65 minutes, the sign-off
itself 48, beside two workload runs) ran the
whole sign-off with ``--record``::

   PASS  electrical   28 of 28 items passed, 442 s
   PASS  slack        57 of 57 items passed, 489 s
   PASS  clocks       24 of 24 items passed, 757 s
   PASS  power        4 of 4 items passed, 1932 s
   PASS  ir           2 of 2 items passed, 2231 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS fseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.155 ns (func and mbist, slow), hold +0.059 ns (an
output port at the fast corner; +0.069 ns between registers), clock-pin slew
136.6 ps at the typical corner, port skew 0.460 ns at the slow corner (at most
0.5), 155.0 mW at full load, static drop 0.545% on VDD and 0.643% on VSS, and
the rtl check proves 17,775 of 19,475 registers' next states, resting the
rest on 64 random runs. ``runs/signoff.csv`` holds the run's record.

and the project's own checks, of which 22 passed and 3 failed::

   FAIL  timing/hold: worst -0.017 ns at the fast corner
   FAIL  outline/sizing: synthesized area 63.7% of the core (63%)
   FAIL  ports/slow/s_axis_: 206 registers on clk, farthest 0.331 ns off the mean (at most 0.300)
   FAIL  ports/slow/fire_: 1120 registers on clk, farthest 0.452 ns off the mean (at most 0.300)
   FAIL  ports/slow/sns_: 129 registers on clk, farthest 0.322 ns off the mean (at most 0.300)

The route check's hold item read the fast corner on the kit's nominal wires,
where the port budgets counted from another register than sign-off's. It
claims to read each corner as sign-off does, so it now extracts with the same
capacitance as sign-off (``0523b33``), and on the same layout it reads::

   pass  timing/setup: worst 0.074 ns at the slow corner
   pass  timing/hold: worst 0.028 ns at the fast corner

The other two stay open. The routed clock tree spreads to 1.26 ns of skew at
the slow corner from 0.29 ns before routing, and the ports' registers with
it; sign-off's port-skew bar (0.5 ns) passes at 0.460 ns. The outline is
release 1.0's, sized for 63% of its netlist, and the die-area goal leaves no
room to size it for release 1.2's.

The release bars then ran on the same layout, beside CI's dry run (61
minutes on six threads)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other own check passes: the floorplan and feed points, equivalence of
the final netlist with the RTL (EQUIVALENT), the SRAM schedule check with all
twelve runs and its seven mutants, scan (19,455 flops on 32 chains of 89 to
626, 882 shifts, 0 mismatches), four-state outputs, gating (99.0%), the power
ratios (idle 11.1%, half-bar 54.1% of full load, 100.0% of pins annotated),
TopMetal2 and the table reset check (38 items on the synthesized and the
final netlist), and each check's bad inputs.

``make workloads`` on the same layout, at the typical corner::

   workload  total mW  cells mW  clock mW  macros mW  VDD %   VSS %   VDD % x1.25  VSS % x1.25
   idle      11.05     11.01     5.86      0.04       0.062   0.075   0.078        0.094
   half-bar  81.41     54.20     20.23     27.21      0.353   0.418   0.442        0.522
   workload  154.97    100.58    35.46     54.39      0.545   0.643   0.681        0.803

``make views`` and ``make check-views``: the timing models lie within 9.2 ps
of flat timing at every corner, and 3 items fail, the hand-off SDC's hold at
the fast corner in each mode (worst -0.023 ns at ``fire_addr[11]``, whose
register's clock arrives 0.2 ns before the mean from which the file counts
the budget).

Before and after
----------------

.. list-table:: Release 1.1 (run record *Release 1.1*) and release 1.2
   (this run)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells, synthesis and placed
     - 108,415, 132,741
     - 109,913, 136,178
   * - setup, worst, slow (func and mbist; shift)
     - +0.188 ns; +6.691 ns
     - +0.155 ns; +5.624 ns
   * - hold, worst, fast
     - +0.070 ns
     - +0.059 ns (an output port; +0.069 ns between registers)
   * - power, idle, half-bar and full load
     - 10.68, 79.12, 150.75 mW
     - 11.05, 81.41, 154.97 mW
   * - clock power at full load
     - 32.96 mW
     - 35.46 mW
   * - static drop at full load, VDD and VSS
     - 0.479%, 0.575%
     - 0.545%, 0.643%
   * - ``clk`` insertion, routed, slow; skew slow and fast
     - 2.70 to 3.23 ns; 0.532, 0.341 ns
     - 3.29 to 4.54 ns; 1.257, 0.770 ns
   * - clock-pin slew, typical
     - 141.7 ps
     - 136.6 ps
   * - port register farthest from the mean, slow (sign-off)
     - 0.257 ns
     - 0.460 ns
   * - flops behind clock gates
     - 98.8%
     - 99.0%

CI's test command, ``bash .ci/run`` with an empty ``HOME`` in a fresh clone
of ``0523b33``, passed 13 of 13 steps in 19.3 minutes on eight threads; the
clone built the same layout and read the route check as above.

Not run on this layout: the kit's extra DRC rules and density (left out of
the sign-off for a release of this size). The rtl check rests 1,700 of its
63,876 compare points on random runs, as its note says.
