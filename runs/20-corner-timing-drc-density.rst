Timing a corner a session, and the kit's extra DRC and density rules on release 1.2
===================================================================================

Both parts ran on the layout of ``4a5adbc``, as built in the run record
*Release 1.2's outline sizing as a listed miss* (routed DEF sha256
``154de772...``). Nothing in the layout changed.

Fast-corner hold: flow against sign-off
---------------------------------------

The flow's final report read +0.071 ns of hold at the fast corner, and the
whole sign-off +0.024 ns on one input port's path (``scan_in[17]`` to
``g_pair[2].u_pair.u_lb0.u_ram.rdata[22]``). On that path the capture clock
(1.461 ns) and the data path (0.251 ns after the input) agree within 2 ps in
every session, and the difference lies in the register that the port delay
counts from:

.. list-table::
   :header-rows: 1

   * - session, fast corner
     - register the port delays count from
     - its early clock arrival
     - hold, ``scan_in[17]``
     - hold, worst
   * - sign-off
     - ``g_pair[0].u_pair.u_width0.g_width[3].width_q[19]``
     - 1.198 ns
     - +0.024 ns
     - +0.024 ns
   * - flow's extraction, both corners, ``6_final.sdc`` as the flow reads it
     - ``g_pair[2].u_pair.g_two_lanes.u_lane1.product_index[2]``
     - 1.254 ns
     - +0.080 ns
     - +0.071 ns
   * - flow's extraction, both corners, ``constraints/func.sdc`` read afresh
     - ``g_pair[2].u_pair.u_width0.part_base[22]``
     - 1.199 ns
     - +0.025 ns
     - +0.025 ns
   * - ``make corner-timing``, fast alone, read afresh
     - ``g_pair[1].u_pair.u_width1.g_mean[3].mean_q[0]``
     - 1.200 ns
     - +0.026 ns
     - +0.026 ns

The flow writes the constraints after the clock tree with each port delay's
reference register fixed, and every later stage (global route, the repairs
after routing, the routed evening-out and the final report) reads that
written file: ``4_cts.sdc``, ``5_route.sdc`` and ``6_final.sdc`` all name
``product_index[2]`` for ``clk`` and ``u_reg_port.hold_addr[6]`` for
``reg_clk``. That register lay nearest the mean on the tree's estimated
wires. Routing and the routed evening-out raised the mean, and it now arrives
about 0.05 ns later than the one nearest the routed mean. Read afresh, the
constraints pick a register near the routed mean whether one corner or both
are loaded, and the flow's extraction then reads within 2 ps of the
sign-off. The cause is the stale reference register, not the number of
corners loaded. The repairs after routing see the input ports through the
same file, so at the fast corner those ports keep about 0.05 ns less of the
0.1 ns hold margin than the flow reads.

``make corner-timing`` (new, ``scripts/corner_timing.tcl``) times the routed
layout with one corner and one mode a session on the flow's extraction, the
constraints read afresh, and takes about 30 seconds for all nine:

.. code-block:: text

   func setup slow: worst 0.259 ns, total 0.000 ns
   func hold slow: worst 0.099 ns, total 0.000 ns
   func setup typ: worst 1.718 ns, total 0.000 ns
   func hold typ: worst 0.084 ns, total 0.000 ns
   func setup fast: worst 2.352 ns, total 0.000 ns
   func hold fast: worst 0.026 ns, total 0.000 ns

The shift and mbist modes read the same hold figures, with setup +5.059 ns
(shift) and +0.264 ns (mbist) at the slow corner. The sign-off's own
extraction gives +0.286 ns of setup at the slow corner and +0.075 and
+0.084 ns of hold at the typical and slow corners. A missing parasitics file
stops the session with an error, as seen once.

The hand-off SDC files count each budget from the mean itself rather than
from a register, and ``make check-views`` on the same layout reads +0.071 ns
of hold at the fast corner in every mode, against +0.026 ns in the session
that writes them (mean 1.2628 ns for ``clk``). The integration notes now give
these figures.

A trial in a separate build folder sourced the constraints again in the
repair hook after the routed evening-out, before the repairs after routing,
and rebuilt the layout from routing (``make final THREADS=8``, 9.6 minutes).
It gained nothing:

.. list-table::
   :header-rows: 1

   * - reading, fast corner
     - ``4a5adbc``
     - trial
   * - flow's final report (``6_final.sdc``)
     - +0.071 ns
     - -0.034 ns (total -0.269 ns)
   * - ``make corner-timing``, hold
     - +0.026 ns
     - +0.026 ns
   * - ``make corner-timing``, setup at the slow corner
     - +0.259 ns
     - +0.259 ns

The hold figure read afresh did not move, and the written ``6_final.sdc``
still named ``product_index[2]``, since re-sourcing inside a hook does not
change the file that the flow writes. Why the repairs did not lift the input
paths was not taken apart, and the trial did not land.

Kit's extra DRC rules and density
---------------------------------

The two configurations that run them beside the main deck ran side by side
at four jobs each, from ``95bed8b``::

   signoff run signoff/fseq-drc.toml --only drc -j 4 --out build/signoff-drc-extra
   signoff run signoff/fseq-density.toml --only drc -j 4 --out build/signoff-density

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6165 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

   FAIL  drc          3 of 12 items passed, 6226 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M2Fil.h: 33 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M3Fil.h: 10 of '5.18. M3Fil.h: ...'
           fail rule/M4Fil.h: 28 of '5.18. M4Fil.h: ...'
           (and M1.j, M2.j, M3.j, M4.j, TM2.c, one global marker each)

No part of the deck left a marker in either run (the density run also ran
the extra rules):

.. list-table::
   :header-rows: 1

   * - part
     - markers
     - time, ``build/signoff-drc-extra``
   * - front end, back end, wells (main deck)
     - 0
     - 673, 702 and 436 s
   * - extra rules, parts 0 to 5
     - 0
     - 5,740 s (part 0, one core), 537 to 1,804 s (parts 1 to 5)

The density rules fail with 77 markers, against 79 on release 1.1, because
the GDS carries no fill:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.1
     - release 1.2, ``4a5adbc``
     - minimum
   * - Activ
     - 31.0%
     - 31.00%
     - 35%
   * - Metal1
     - 29.3%
     - 29.33%
     - 35%
   * - Metal2
     - 18.4%
     - 18.77%
     - 35%
   * - Metal3
     - 25.7%
     - 26.25%
     - 35%
   * - Metal4
     - 21.7%
     - 21.79%
     - 35%
   * - Metal5
     - 41.2%
     - 41.02%
     - 35%
   * - TopMetal1
     - 47.6%
     - 47.63%
     - 25%
   * - TopMetal2
     - 0%
     - 0.00%
     - 25%

Fill stays with the chip, as the integration notes say. The memories stay
black boxes in both runs.

CI
--

CI's dry run in a fresh clone of ``a1c54d6`` with an empty ``HOME`` passed
14 of 14 steps in 31.8 minutes (1,906 s), beside the two DRC runs.

Open
----

* The repairs after routing count the input ports from the register chosen
  after the tree, as above. The one trial of reading the constraints again
  gained nothing, and its cause is not known.
* Density fails without fill, which the block leaves to the chip.
