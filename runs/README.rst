Runs
====

Each run that decided something has a record in this folder. Slack is in ns at
the slow corner for setup and the fast corner for hold, with 5% OCV and the
specification's uncertainty. Area is the cell area without macros.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (mm2)
   * - ``01-synthesis.rst``
     - ``d2751d9``
     - synthesis
     - -1.28 (ideal)
     - -462.7 (ideal)
     -
     -
     -
     - 1.872
   * - ``02-first-route.rst``
     - ``599c65b``
     - detailed routing
     - -1.674
     - -24.99
     - +0.022
     - 4.4% of the die
     - 5
     - 2.419
   * - ``03-closure.rst``
     - ``369ba1a`` and work tree
     - GDS
     - +0.106
     - 0
     - +0.059
     - 0.3% of the die
     - 0
     - 2.433
   * - ``04-signoff.rst``
     - ``32afa56``
     - GDS, whole sign-off
     - +0.117
     - 0
     - +0.067
     - 0
     - 0
     - 2.441
   * - ``05-first-verdict.rst``
     - ``c6fe255`` (layout of ``32afa56``)
     - GDS, whole sign-off: FAIL on the die area goal
     - +0.117
     - 0
     - +0.067
     - 0
     - 0
     - 2.441
   * - ``06-clock-hold-ir.rst``
     - working tree of ``0fc0a42``
     - GDS, sign-off slack, clocks, power and IR
     - +0.118
     - 0
     - +0.005 (before the fast-corner hold pass)
     - 0
     - 0
     - -
   * - ``07-signoff.rst``
     - ``9355580``
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.132
     - 0
     - +0.067
     - 0
     - 0
     - 2.417
   * - ``08-views.rst``
     - ``12eacbf`` and ``9355580``
     - hand-off views and their read-back
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``09-release.rst``
     - ``39c855a`` (layout of ``9355580``)
     - GDS, release bars: SIGNOFF PASS
     - +0.132
     - 0
     - +0.067
     - 0
     - 0
     - 2.417
   * - ``10-clock-power.rst``
     - ``b31c413`` and later (layout of ``9355580`` and 28 trials)
     - clock record of release 1.0; trials to GDS in the flow (A11 failed
       global route), two on the routed layout; best trial A9: flow's report
     - +0.106 (A9)
     - 0
     - +0.073 (A9)
     - A11: 17% of the die over capacity
     - 0
     - -
   * - ``11-views-sdc.rst``
     - ``76fb9fa`` (layout of ``9355580``)
     - hand-off views, SDC per mode and corner
     -
     -
     -
     -
     -
     -
   * - ``12-drc-extra-rules.rst``
     - layout of ``9355580``
     - DRC with the kit's extra rules: pass, no marker
     -
     -
     -
     -
     - 0
     -
   * - ``13-release-1.1.rst``
     - ``17c1896`` (layout of A9)
     - release 1.1: A9's whole sign-off, the release build's whole sign-off
       and own checks (SIGNOFF PASS, 21 of 21 steps), workloads, views,
       release bars, DRC with the extra and density rules
     - +0.188
     - 0
     - +0.070
     - -
     - 0
     - 2.358
   * - ``14-release-1.2.rst``
     - ``ed227a9`` (ECO on ``17c1896``'s layout)
     - release 1.2: the thermal trip's ECO in 11 rounds, to GDS with the
       router's DRC clean and the ECO's netlist equal to the patched RTL;
       whole sign-off fails (slack, parasitics, clock slew, fanout)
     - -0.343
     - -1.153
     - -0.168
     - -
     - 0
     - -
   * - ``14-release-1.2.rst``
     - ``70d4dc2`` (ECO on ``17c1896``'s layout, round 21)
     - release 1.2: rounds 12 to 21 of the ECO; whole sign-off fails on
       clock-pin slew (12 pins) and the nets-rerouted goal (13,117 of
       8,500), 28 checks pass; own checks: power activity and fire port
       registers fail
     - +0.140
     - 0
     - +0.061
     - -
     - 0
     - 2.385
   * - ``14-release-1.2.rst``
     - ``308c3de`` (ECO on ``17c1896``'s layout, round 27)
     - release 1.2: rounds 22 to 27 (a held route tried and taken out; clock
       nets mended after routing); whole sign-off fails only on the
       nets-rerouted goal (13,212 of 8,500), 29 checks pass; own checks:
       fire port registers fail
     - +0.125
     - 0
     - +0.063
     - -
     - 0
     - 2.385
   * - ``14-release-1.2.rst``
     - ``7818540`` (ECO trial, round 29)
     - release 1.2: copies' clock inputs at their driver's level; port
       registers within 0.223 ns, 207 hold buffers, but setup missed;
       taken out
     - -0.885
     - -22.843
     - +0.071
     - -
     - 0
     - -
   * - ``14-release-1.2.rst``
     - ``40a69d6`` (ECO trial, round 30; rounds 31 to 33 alike)
     - release 1.2: copies' clock inputs at their driver's level or below;
       setup missed on the register file's write data, which the repair
       left unchanged; taken out
     - -0.972
     - -25.265
     - +0.053
     - -
     - -
     - -
   * - ``14-release-1.2.rst``
     - ``d51e59f`` (ECO trial, round 34)
     - release 1.2: as round 30, and buffers at the drivers of held nets
       read from over 400 um; setup missed on 34 endpoints; taken out
     - -0.342
     - -3.840
     - +0.061
     - -
     - 0
     - -
   * - ``14-release-1.2.rst``
     - ``96f90ba`` (ECO on ``17c1896``'s layout, round 37)
     - release 1.2: copies' clock inputs off the trunk, new logic beside the
       held drivers it reads; whole sign-off fails only on the nets-rerouted
       goal (11,902 of 8,500), 29 checks pass; every own check passes
     - +0.139
     - 0
     - +0.070
     - -
     - 0
     - 2.378
   * - ``15-release-1.2-run.rst``
     - ``edbfe87`` (run 4)
     - release 1.2 as a new run: the four mends, the table's pin registers
       without enable gates; setup missed on the register read
       multiplexer; taken out
     - -0.780
     - -
     - -0.140
     - -
     - 0
     - -
   * - ``15-release-1.2-run.rst``
     - ``a3b5995`` (run 8)
     - release 1.2: repairs before routing keep 0.4 ns in hand, clock ports'
       loads behind buffers of eight; whole sign-off passes (29 checks); own
       checks: port registers (0.452 ns) and outline sizing (63.7%) fail
     - +0.155
     - 0
     - +0.059
     - -
     - 0
     - 2.412
   * - ``16-release-1.2-clock-tree.rst``
     - ``6278caf`` (run 7)
     - release 1.2's clock tree: estimates from the extraction rules, the
       clock's global routes kept, far registers moved to their gate's
       others; whole sign-off passes (29 checks); own checks: outline sizing
       (63.7%) fails; port registers within 0.261 ns; skew 0.674 ns
     - +0.322
     - 0
     - +0.066
     - -
     - 0
     - 2.364
   * - ``17-release-1.2-clock-power.rst``
     - ``cf0f349`` (run 21)
     - release 1.2's clock power: tree buffers sized down where the tree has
       room, early register nets slowed; whole sign-off passes (29 checks);
       own checks: outline sizing (63.7%) fails; port registers within
       0.216 ns; skew 0.664 ns; clock 33.64 mW
     - +0.214
     - 0
     - +0.057
     - -
     - 0
     - 2.367
   * - ``18-release-1.2-routed-clock.rst``
     - ``4a5adbc`` (run 37)
     - release 1.2's clock tree evened out on extracted wires after routing:
       tree buffers sized down, early register nets lifted; whole sign-off
       passes (29 checks); own checks: outline sizing (63.7%) fails; port
       registers within 0.239 ns; skew 0.455 ns; clock 32.28 mW
     - +0.286
     - 0
     - +0.024
     - -
     - 0
     - 2.372
   * - ``19-release-1.2-listed-miss.rst``
     - ``c747aa5`` (layout of ``4a5adbc``, rebuilt)
     - release 1.2's outline sizing (63.7%) as a listed miss, so that
       ``make signoff`` ends with 0; whole sign-off passes (29 checks);
       layout rebuilt in an empty build folder, routed DEF equal to that of
       ``4a5adbc``
     - +0.286
     - 0
     - +0.024
     - -
     - 0
     - 2.372
   * - ``20-corner-timing-drc-density.rst``
     - ``95bed8b`` to ``a1c54d6`` (layout of ``4a5adbc``)
     - the flow's fast-corner hold (+0.071 ns) against the sign-off's
       (+0.024 ns) traced to the reference register fixed after the tree;
       ``make corner-timing`` reads +0.026 ns; the kit's extra DRC rules
       leave no marker, density fails without fill (77 markers)
     - +0.286
     - 0
     - +0.024
     - -
     - 0
     - 2.372
