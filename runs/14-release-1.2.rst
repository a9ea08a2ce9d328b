Release 1.2
===========

Release 1.2 is release 1.1's routed layout with the thermal trip of the
specification (section Thermal trip) added by an ECO: ``make eco`` applies
the patches of ``eco/`` to copies of the RTL, the reference model and the
testbench, synthesizes the patched RTL, and edits a copy of release 1.1's
final database (``doc/eco.rst``). Release 1.1's sources, constraints and flow
are unchanged, and ``make final`` still rebuilds its routed DEF.

Review before the first ECO run
-------------------------------

The specification, the interface rows, the plan and the RTL patch were
reviewed before any edit of the layout (design review, Release 1.2: thermal
trip, rows T1 to T7), and the corrected edit list was looked at again before
the first ECO run (rows U1 to U8), which gave the estimate that bounds the
ECO's goals in ``signoff/fseq-eco.toml``: at most 2,850 cells added, 900
removed, 80 resized, 60 moved and 8,500 nets rerouted.

Bench
-----

The patched bench runs the eleven runs of release 1.1 and one trip run
(``+test=trip-all``: the four trip runs ``trip``, ``trip-idle``,
``trip-reset`` and ``trip-limit`` in turn, each from its own power-on reset),
since the sign-off takes at most twelve runs. Every trip run was seen to fail
on wrong copies of the patched RTL: the trip set one edge early or one edge
late, heat not zeroed while silent, a clear beating a trip event, ``>=`` in
place of ``>``, the line gate removed, and release 1.1's RTL with and without
its ID changed. ``signoff run signoff/fseq-eco.toml --only
lock,design,bench,coverage,mutants`` passed on the final patch (below).

ECO rounds
----------

Each round ran ``make eco`` from the stage that changed, on eight threads.
Timing is the flow's final report or the repair's own figure at the slow
corner (setup worst, ns).

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - round
     - change
     - result, cause and fix
   * - 1
     - edit list of 1,285 cells and 48 flops (the read multiplexer's 16
       bits copied whole, 682 cells); each new cell at the centre of its
       pins
     - global routing left 18,092 tracks of overflow at (2,635, 418) um;
       detailed routing stood at 22,000 to 27,000 violations after seven
       minutes and was stopped. The copied cones crowded the centre of the
       block.
   * - 2
     - the new logic spread by the placer with every other cell locked
     - no overflow; detailed routing converged in 11 minutes; setup -3.65
       routed, -1.66 after the flow's repair, on ``core_rdata``: the copied
       read multiplexer's x1 cells drove wires of 1 mm
   * - 3
     - repair of setup on the placement's estimates in the edit stage
     - -0.02 on the estimates, -2.61 routed; stopped
   * - 4 to 6
     - ``keep`` on the release's read multiplexer and line logic, so that
       the ECO reuses them (edit list 480, then 439 cells); inverter pairs
       of repeater trees taken as copies of a net
     - 23 routing violations left at (2,641, 418) um, closed by one more
       detailed route (``eco/close.tcl``); setup -0.73 on ``core_rdata``
       (two gates after the release's multiplexer, on a path of +0.225),
       ``trip_event`` (-0.66) and ``zone_waiting`` (-0.46: a new flop's
       0.19 pF branch on the held zone decode)
   * - 7
     - new flops beside the register nearest the pins of their data net;
       cells that drive a changed pin held beside it
     - setup -2.29 routed: the comparison of TRIP_LIMIT was a ripple of
       16 gates
   * - 8
     - synthesis budget of 2 ns on the comparison (``eco/synth.sdc``); a
       second repair on the global routes; the ECO's own repair on extracted
       wires with more rounds
     - setup -0.63 (``core_rdata``, ``trip_event``, registers fed by
       ``acc_wdata``)
   * - 9, 10
     - the trip's registers and the release number read through a mask
       that the register port captures with the read data and applies after
       capture, so the release's read path stays as it was; no global
       placement of the new logic; flops take the nearest copy of a repeated
       net (a lost list of held cells, fixed, made round 9 stop)
     - 23 violations after the first detailed route, closed by the close
       stage; setup -0.392 ns on 8 endpoints of one width unit
       (``g_pair[1].u_width0``: ``zone_waiting`` and five leaf gates' enables),
       where the new ``trip_check`` flop's branch loads the held zone decode
       (0.527 against 0.333 pF); ``core_rdata`` and ``trip_event`` met
   * - 11
     - a buffer beside the held driver for each new flop whose data comes
       from a held cell (six taps), in the close stage
     - two shorts at (2,644, 418) um stayed through four more routes of the
       nets named; taken back. The layout of round 10 is the one signed off

Rounds 12 to 21 followed the sign-off of round 10's layout (below), in the
next session; figures are the flow's final report at the slow corner unless
named otherwise. "Nets rerouted" is the [frozen] check's figure where a
sign-off run is named; in rounds 12 and 13 it was counted outside the flow,
by comparing each net's routing in the ECO's DEF with release 1.1's, new nets
included (on the layout of commit ``0135cff`` that count gave 10,861 where
the [frozen] check gave 10,978).

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - round
     - change
     - result, cause and fix
   * - 12
     - clock nets chosen once the flops stand on legal sites, the nearest
       with room; copies of leaf gates (over 100 um) and leaf buffers (over
       300 um) beside flops that no leaf near them has room for; the
       ``trip_check`` flops sample the zone decode through a buffer at its
       driver; no setup repair on the global routes
     - router DRC 0; setup +0.067, hold +0.075 (fast); but clock slew up to
       0.974 ns at the slow corner on register-file leaves of the smallest
       buffers that took six flops 100 to 250 um away. 11,952 nets
       rerouted (the goal is 8,500)
   * - 13
     - the route in two calls: first with every net of the start routed
       first and giving way last (an option of the router), then with
       every net free; the repair's routes alike
     - 7,632 nets rerouted after the route, against 10,128 in one call; but
       the ECO's nets detoured round the held ones (setup -2.9 ns after the
       route) and the repair's routes left 260 to 1,400 violations each;
       stopped and taken back
   * - 14
     - leaf-buffer copies beyond 60 um, of at least the fourth size; a
       copy's clock input on the nearest net with room of the same buffer
       tree, at its driver's level
     - setup +0.082, hold +0.073; ``signoff run --only
       frozen,parasitics,clocks,electrical,slack``: all pass but clocks (37
       pins over 150 ps at the typical corner, worst 202.9 ps on
       ``trip_limit[10]``); [frozen]: 1,535 cells added, 11,774 nets
       rerouted
   * - 15
     - each join judged by the net's clock-pin slew on the placement's
       estimates (at most 0.20 ns at the slow corner), copies' inputs too
     - setup -0.723 ns on the read path to ``core_rdata``: the read mask's
       decode loaded two held nets of the address decode (21 and 19 um of
       wire in release 1.1, 185 and 257 um here)
   * - 16
     - a buffer at the driver of every held net read by new cells more
       than 30 um away (282 buffers)
     - detailed routing did not converge (500 to 900 violations after 20
       minutes of new starts); stopped
   * - 17
     - such buffers only on held nets with less than 2 ns of slack before
       the edit (22 nets, and the eight ``trip_check`` taps)
     - setup +0.076, hold +0.060; ``--only`` run as round 14: all pass but
       clocks (12 pins over, worst 182.3 ps on a width unit's leaf that
       took ``trip_check`` and ``trip_event``, estimated 0.192 ns and
       routed 0.295 ns at the slow corner); [frozen]: 2,251 cells added,
       13,117 nets rerouted
   * - 18
     - joins judged at 0.14 ns (the routed slew came out about 1.5 times
       the estimate)
     - setup -0.701 ns on the same read path: the repair on the placement's
       estimates had removed the new buffers, among them the two of the
       address decode, whose nets were routed again at 169 and 240 um
   * - 19
     - the repairs keep those buffers (dont_touch until after the route's
       repair)
     - setup -0.403 ns on the read path to ``core_rdata``, whose held nets
       were now as in release 1.1: two copies' clock inputs, 78 and 185 um
       along a leaf net that feeds the address registers' gate, delayed
       their clock by 0.18 ns
   * - 20
     - a join must also leave the clock arrival at the net's other sinks
       within 15 ps of where it was before the edit
     - 53 copies; detailed routing did not converge (500 to 800 violations
       after 13 minutes of new starts); stopped
   * - 21
     - round 17's edit again (the code of rounds 18 to 20 taken back), for
       the whole sign-off in the time left
     - setup +0.076, hold +0.060 in the flow's final report, as round 17;
       the whole sign-off below

The signed-off layout is not reached. Round 10's layout (``make eco`` at
commit ``ed227a9``) is the one described next; round 21's, at the end of this
record.

Result of round 10
------------------

``scripts/eco_cones.py`` changed 64 fire-line registers, 16 bits of
``reg_rdata`` and 64 bank write-data pins, added 64 flops (TRIP_LIMIT, TRIP,
eight ``trip_check``, ``trip_event`` and ``silent``, and the 16-bit read
mask ``core_trip``) and two leaf gates, and copied 651 cells (17 of them
inverters for complements), taking 324 nets from the layout, each proved by
z3. The edit removed 140 cells that then drove nothing. The router's DRC
report is empty after the close stage, and the route check passes::

   pass  routing/drc: 0 router violations
   pass  timing/setup: worst 0.428 ns at the slow corner
   pass  timing/hold: worst 0.053 ns at the fast corner

The flow's final report, with the slow corner's extraction rules, reads
setup -0.392 ns at the slow corner (eight endpoints, -1.535 ns in all) and
hold +0.044 ns at the fast corner. The equivalence run of the ECO's netlist
against the patched RTL (``make equivalence-final``) passed::

   Verdict: EQUIVALENT (exit 0) ... clock_gates: as_enables ...
   equivalence: the netlist equals the RTL

The whole sign-off (``signoff run signoff/fseq-eco.toml -j 8 --record --out
build/signoff-full``, stopped after 43 minutes, with gatesim, rtl, mutants,
goals and record still to come) passed lock, design, size, placement,
structure, bench (16 items), antenna, grid, crossings (11), equiv (6),
macros (11), corners, coverage, exceptions, constrained, sdc, LVS (11 items),
DRC (3 items) and routing (6 items). Power and IR ended in an error, "the
parasitics do not fit the layout (instance
g_pair\[0\].u_pair.u_pulse1.silent$_DFFE_PP0P_:CLK not found)", and it
failed on:

* slack: setup -0.343 ns at the slow corner in func and mbist on six
  endpoints of ``g_pair[1].u_width0`` (``zone_waiting`` and leaf gates'
  enables), where the new ``trip_check`` flop's wire loads the held zone
  decode; hold -0.457 ns at the slow corner (-0.168 at fast) from
  ``silent`` to a bank's ``B_DIN[28]``, whose macro hold time is 0.98 ns and
  whose hold cells of release 1.1 the ECO removed with the old heat path;
  and two shift-mode hold misses of 19 and 7 ps on new scan joins.
* parasitics: 272 nets, among them the leaf clock nets that new flops
  joined (``_001265_``, the gate output of ``silent`` of pair 1, die 1),
  read as having no or partial parasitics. The cause was found after the
  run: the layout's own instances keep their brackets escaped in their
  names (``g_pair\[1\]...``), while the ECO created its new ones with plain
  brackets, so the DEF names them in another form and the sign-off's
  extraction and IR run could not join their pins. The edit now escapes the
  brackets (commit ``0135cff``); its layout was not signed off again in this
  session.
* electrical: two clock pins over the fanout limit of eight
  (``clkbuf_leaf_98_clk`` with 13 sinks, ``clockgate$_775`` with 9), where
  the new TRIP flops found no leaf with room near their data.
* clocks: clock-pin slew of up to 968 ps at the typical corner on 90 of
  19,278 pins (limit 150 ps), starting with ``u_reg_port.core_trip[9]``:
  the leaf nets that new flops joined, the same nets whose parasitics read
  as partly open.
* frozen: the table listed filler patterns that match no change (fillers
  come back under their own names); ``scripts/eco_frozen.py`` no longer
  writes them. Placement and clock tree otherwise pass with the 140
  removed cells and the 66 new flops and gates excepted.

Open
----

The sign-off of release 1.2 is open on the items above, and so are the
project's own checks, views, workloads and release run on the ECO's layout,
which wait for it. The next round would buffer each new flop's tap on a held
net beside its driver (round 11 tried it in the close stage and left two
shorts in the crowded channel at (2,644, 418) um, so it belongs in the edit
stage, before global routing), repair hold into the banks' write pins with
the macros' own hold times in view, and take the TRIP flops' leaf nets from
leaves with room. CI runs the ECO on its own routed layout with the route
check and the equivalence run; a dry run of it in a fresh clone was not made
in this session.

After the naming fix
--------------------

``make eco`` at commit ``0135cff`` gave the same edit (734 cells added, 140
removed, 1,760 nets), the same router result (DRC report empty) and the same
final report (setup -0.392 ns). ``signoff run signoff/fseq-eco.toml -j 8
--only parasitics,clocks,electrical,slack,frozen`` on it (``--out
build/signoff-eco-names``)::

   PASS  frozen       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   19 of 28 items passed   (clkbuf_leaf_98_clk 13 sinks, clockgate$_775 9, at most 8)
   FAIL  slack        55 of 57 items passed   (setup -0.355 ns, func and mbist, six endpoints of g_pair[1].u_width0)
   FAIL  clocks       21 of 24 items passed   (slew 1,094.7 ps at u_reg_port.core_trip[4]/CLK, 95 of 19,278 pins over 150 ps)

The names were the cause of the parasitics and hold misses; every hold check
now passes. The clock-pin slew is a fault of its own: the new flops that
joined leaf nets far from their data (the 16 ``core_trip`` flops among them)
hang on leaves that their drivers cannot carry, which the fanout check sees
at the two worst. These, the setup miss on the held zone decode, and the
project's own checks, views, workloads and release run stay open.

Result of round 21
------------------

``make eco`` at commit ``70d4dc2`` (eight threads, 10.5 minutes from the edit
on): 742 cells from the edit list, 26 copies of leaf gates and buffers, 30
buffers at held drivers of which the repair on the placement's estimates kept
8 (seven ``trip_check`` taps and one more), 140 cells removed; the router's
DRC report is empty; the flow's final report reads setup +0.076 ns at the
slow corner and hold +0.060 ns at the fast corner. The layout:

.. image:: 14-release-1.2-layout.png
   :alt: routed layout of release 1.2, the same outline and macros as release 1.1

``make signoff`` on it (``signoff run signoff/fseq-eco.toml -j 8 --record``,
47 minutes, then the project's own checks)::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 140 changes
           note: clock_tree: frozen.except allows 92 changes
   PASS  slack        57 of 57 items passed
   FAIL  clocks       21 of 24 items passed
           fail slew/func/typ_1p20V_25C: 182.28 ps (at most 150), g_pair[1].u_pair.u_width1.trip_event$_DFF_PP0_/CLK; 12 of 19278 pins over
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 95 (control): ... pulse_width.v:196: g_pair[2].u_pair.u_width1.curve_valid stuck at 1
   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 13117 (at most 8500)
   SIGNOFF FAIL fseq-eco (not signed off): 28 passed; failed: clocks, goals; not applicable: rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, placement, bench
(16), grid, antenna, crossings (11), equiv (6), macros (11), parasitics,
electrical (28), corners, coverage, exceptions, constrained, sdc, LVS (11),
DRC (3) and routing (6). ``runs/signoff.csv`` gains the run's 16 figures
under ``fseq-eco``.

The 12 clock pins are those of two nets: the leaf of ``g_pair[1].u_width1``
that took ``trip_check`` and ``trip_event`` (7 pins, 0.295 ns at the slow
corner, where the edit's estimate read 0.192 ns), and the output of
``clockgate$_807`` in the sensor input (6 pins), whose leaf took the clock
input of a leaf buffer's copy. The bound of the joins is too loose for the
routed wires (rounds 17 and 18), and a tighter one has so far cost the read
path's setup (rounds 18 to 20).

Nets rerouted exceed the review's bound of 8,500 (goal of
``signoff/fseq-eco.toml``) by half: the estimate counted the ECO's own nets,
but the router, making room for them in the crowded centre of the block
(where release 1.1's global routes already asked for up to 141% of what
detailed routing can fill), moved the wires of 10,749 nets of the start
(counted outside the flow by comparing the two DEFs that the [frozen] check
wrote; with the 2,251 new nets it gives 13,000, against the check's 13,117). A route in
which the start's nets give way last moved a third fewer (round 13) but cost
2.9 ns of setup. The goal is left as the review set it.

The project's own checks on this layout (steps of ``make signoff``):

* pass: ``check-route`` (router DRC 0, setup +0.449 / hold +0.074 on its
  own extraction), ``equivalence-final`` (the ECO's netlist against the
  patched RTL: EQUIVALENT), the floorplan and feed-point checks,
  ``check-eco-frozen``, ``check-scan`` (all 19,278 flops on the 32 chains,
  896 shifts, 0 mismatches, scan-enable timing clean), ``check-unknown``,
  ``check-gating`` (98.7% of flops behind clock gates), ``check-topmetal2``,
  and each check's bad input.
* ``check-outline`` stopped on a missing file, since it read the
  synthesized netlist from the flow's results, which the ECO does not write;
  it now reads the patched synthesis (``CHECKS_SYNTH``) and, run alone on
  the same layout, passes (synthesized area 63.4% of the core, 72.3%
  placed). ``make signoff`` reported 18 steps passed and 4 failed
  (``signoff-full``, ``check-outline``, ``check-power``,
  ``check-port-registers``), 55 minutes in all.
* fail: ``check-power``: the ratios read 11.7% (idle) and 54.3% (half-bar)
  of full load, but only 93.2% of the pins take their activity from the
  netlist's run (at least 95%), so the ratios are not signed off. Of the
  33,028 pins without activity (full-load run, read again with the
  unannotated pins listed), 2,004 are on the edit's cells and 16,225 on
  release 1.1's own repair buffers, so the new instances' names are not the
  whole cause; it was not found in this session.
* fail: ``check-port-registers``: the fire interface's 1,120 registers lie
  up to 0.403 ns off their mean clock arrival at the slow corner (at most
  0.300; release 1.1: within it), while the sign-off's own port-skew check
  passes.

Before and after
^^^^^^^^^^^^^^^^

Release 1.1 from its whole sign-off (run record *Release 1.1*), release 1.2
from the run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells added, removed, resized, moved
     - (start)
     - 2,251, 140, 0, 0
   * - nets rerouted
     - (start)
     - 13,117 (goal 8,500: missed)
   * - setup, slow corner, func and mbist
     - +0.188 ns
     - +0.140 ns
   * - hold, every mode
     - +0.070 ns
     - +0.061 ns
   * - power at full load, typical corner (clock)
     - 150.75 mW (32.96)
     - 152.51 mW (33.30)
   * - static drop, VDD and VSS
     - 0.479%, 0.575%
     - 0.483%, 0.579%
   * - clock-pin slew, typical (limit 150 ps)
     - 141.7 ps
     - 182.3 ps (12 pins over)

Setup moves the wrong way by 48 ps: the worst endpoint is now
``g_pair[1].u_width0.zone_waiting[0]`` (from ``stream_valid``), on the zone
decode that this unit's new ``trip_check`` samples through a buffer at the
held driver; the share of the buffer's input, of the rerouted net and of the
clock copies in the loss was not taken apart. Power grows by 1.76 mW (the
clock by 0.34 mW) with the ECO's 2,251 cells and 64 flops; the drop follows
the power. The clock-pin slew
is the failed check above. Idle and half-bar power are not given, since the
project's power check did not pass (above); ``make workloads``, the views
and the release run were not made on this layout.

CI's part of the ECO was run in a fresh clone of commit ``70d4dc2`` with
release 1.1's routed stages copied in (``make eco-ci ECO_FROM=route`` on four
threads): 16.5 minutes; the route check passes (router DRC 0, setup +0.449,
hold +0.074) and the equivalence run is EQUIVALENT.

Rounds 22 to 28
---------------

Rounds 22 and 23 tried to meet the nets-rerouted goal by holding the start's
wires, as the sign-off's notes on ECOs propose: in a scratch session read
from the DEF, every net with wires becomes a special net with the same
shapes, which the router keeps; it routes the ECO's nets alone, and their
wiring is spliced into the layout's DEF. The trial's scripts are in commit
``a56ccc5`` (``eco/held_route.tcl``, ``eco/repair.tcl``,
``scripts/def_splice.py``), taken out again in ``3b24bf0``. Each row names the edit that it ran on:
that of commit ``70d4dc2`` (round 21's) or of ``f68de8f`` (round 24's). Counts
of nets are made outside the flow by comparing each net's routing in the DEF
with release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - round
     - change
     - result, cause and fix
   * - 22
     - held route with every net that has wires held
     - (70d4dc2) the router found no access to 463 pins of the new cells:
       held wires on Metal1 and Metal2 cover them
   * - 22
     - held nets with Metal1 or Metal2 wires or vias within 1.2 um of a
       new cell's pin give way (2,479 nets)
     - (f68de8f) 57 violations after the first call, 5 after three more calls on the
       nets in violations, all in the crowded entries of the channel
       between ``g_pair[2]``'s banks (near 2,640, 420 um and 3,100, 720 um),
       where the global router counted 271 nets to cross 164 tracks. Start
       nets changed: 2,739, with 971 new nets (round 21: 10,749 and
       2,251). With 0.6 um, 1,459 nets gave way and 15 violations stayed
   * - 23
     - held nets within 10 um of the violations set free in the session
     - (70d4dc2, 93 violations after the first call) the global router
       still counts their old wires as blockages, so the 319 nets set free
       overflowed the channel: 1,057 violations
   * - 23
     - a new session with those 319 nets free from the start
     - (70d4dc2) 7,326 violations, and the router stopped at once
   * - 23
     - nets near the violations kept as ordinary nets with their wires;
       or global routes of every net before holding
     - (70d4dc2) 10,547 and 7,332 violations: the held wires and
       the global routes disagree
   * - 23
     - the last violations mended by the router on the spliced layout,
       read from its DEF
     - (f68de8f) violations rose from 131 to 2,438 in two passes: the layout read
       from DEF has no global routes for the held nets
   * - 23
     - timing of the spliced layout (round 22, five violations left),
       extracted as the flow's final report does
     - (f68de8f) setup -4.086 ns on the ``trip_limit`` fan-out, whose new wires
       detour round the held ones (a 0.571 pF net); hold -0.221 ns. The
       held clock nets lose the wider rule's spacing as special nets, so
       new wires pass them at the least spacing: the clock input's net,
       whose wires did not change, rose from 0.073 to 0.092 pF, and clock
       arrivals at the fast corner by 0.27 ns. Routing blockages for that
       spacing (46,000) left 104,711 violations
   * - 23
     - the trial's repair on that layout (setup margin 0.05 ns, hold
       0.02 ns, every held cell in place)
     - (f68de8f) 667 buffers for setup (-0.135 ns left) and 2,764 for hold at 168
       endpoints, against the goal of 2,850 cells added in all; the trial
       is taken out
   * - 24
     - (edit of ``f68de8f``, routed as round 21) joins bounded at 0.18 ns,
       judged over the net's sinks and those of the gates and buffers that
       it drives
     - 30 copies (round 21: 26); setup -0.635 ns in the flow's final report,
       on the register file's read path to ``core_rdata[22]``: its held nets
       were routed again round the new ones (an ``a221oi_1`` output from 211
       um of pin distance at 0.090 pF, slew 1.79 ns), and the repair, which
       keeps every held cell's size, stopped there after 18 rounds.
       ``check-port-registers`` passes on it (fire registers within 0.222 ns)
   * - 25
     - the buffers at held drivers kept through the edit's repair on the
       placement's estimates (it had taken out 22 of 30)
     - setup -0.625 ns, now on the register file's write data
       (``u_table.wdata[10]``, ``knots[114]``) and ``trip_event``
   * - 25b
     - as 25, and the 419 held nets with less than 0.3 ns of setup slack on
       the placement's estimates routed first and giving way last
     - setup -0.710 ns
   * - 26
     - round 21's edit again (commit ``f1889de``), and a new stage after the
       route's repair (``eco/clock_fix.tcl``): each clock net with a register
       pin over 0.240 ns at the slow corner, on extracted wires, is mended
       one by one
     - 2 nets over: the width unit's leaf (0.295 ns) gives its two new
       registers to a copy of its buffer (``sg13g2_buf_4``) beside them;
       the sensor gate's net (0.251 ns), which has no new register, only
       0.249 ns after the copy's input on its gate's input net moved one
       level up: its own wire is 85 um where release 1.1 has 75. Setup
       +0.074 ns, hold +0.060 ns (round 21: +0.076, +0.060)
   * - 27
     - (commit ``308c3de``) the clock fix also routes again a net of the
       start that is over the bound, and mends the route's last violations
       as the close stage does
     - the sensor gate's net routed again with the copy's input moved: 0
       clock nets over 0.240 ns at the slow corner; the route left 10
       violations near the crowded channel entry, mended in two more calls
       (router DRC 0). Setup +0.073 ns, hold +0.060 ns in the flow's final
       report
   * - 28
     - (commit ``7dc78e5``, taken out in ``1092530``) after round 27's
       layout, the clock fix also moves an edit's copy whose clock input
       sits on a trunk net down to the nearest leaf with room below it,
       for the port-register miss found below
     - the two copies so moved (``eco_clock_copy_13`` and ``_26``) went
       281 and 215 um from their new leaves' drivers, and the route left 10
       violations that the close stage could not mend; the layout was not
       finished, and round 27's stands

Result of round 27
------------------

``make eco`` at commit ``308c3de`` (eight threads; the clock fix and the
stages after it took 7.8 minutes), then ``make eco-frozen`` (the [frozen]
table gains the fix's copy) and ``make eco-picture``:

.. image:: 14-release-1.2-layout.png
   :alt: routed layout of release 1.2, the same outline and macros as release 1.1

``make signoff`` on it (``signoff run signoff/fseq-eco.toml -j 8 --record``,
47 minutes, then the project's own checks)::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 140 changes
           note: clock_tree: frozen.except allows 93 changes
   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 95 (control): ... pulse_width.v:196: g_pair[2].u_pair.u_width1.curve_valid stuck at 1
   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 13212 (at most 8500)
   SIGNOFF FAIL fseq-eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, placement, bench
(16), grid, antenna, macros (11), crossings (11), equiv (6), parasitics,
electrical (28), corners (15), coverage, exceptions, constrained (26), sdc
(33), LVS (11), routing (6) and DRC (3). Setup +0.125 ns and hold +0.063 ns
in every mode; clock-pin slew 144.1 ps at the typical corner (at most 150,
0 of 19,278 pins over, worst ``g_pair[0].u_width1.index_low[7]``, on a
leaf whose pins and wires are those of release 1.1); the [frozen]
figures: 2,252 cells added, 140 removed, 0 resized, 0 moved, 13,212 nets
rerouted. ``runs/signoff.csv`` takes the run's 16 figures under
``fseq-eco``. The only failure is the review's bound on nets rerouted, whose
cause is given under round 21; round 22's held route, which would meet it,
did not close (rounds 22 and 23). The goal is left as the review set it.

The project's own checks on this layout (steps of ``make signoff``, 62
minutes in all; 20 steps passed, 2 failed: ``signoff-full`` and
``check-port-registers``):

* pass: ``check-route`` (router DRC 0, setup +0.449 / hold +0.074 on its own
  extraction), ``equivalence-final`` (the ECO's netlist equals the patched
  RTL), the floorplan and feed-point checks, ``check-eco-frozen``,
  ``check-scan`` (all 19,278 flops on the 32 chains, 896 shifts, 0
  mismatches), ``check-unknown``, ``check-gating`` (98.7%),
  ``check-outline`` (63.4% sizing, 72.3% placed), ``check-topmetal2``, and
  each check's bad input.
* pass: ``check-power``: idle 11.4% and half-bar 54.1% of full load (at most
  15% and 60%), with 100.0% of the pins annotated. Round 21's 93.2% came
  from activity simulated on an older netlist: the check's activity rule
  named the patched bench through a variable that make had not yet read, so
  the rule named files under ``/`` and never ran (``Makefile``, commit
  ``1fa79e6``).
* fail: ``check-port-registers``: a fire register,
  ``g_pair[1].u_build1.fire_word[12]``, is 0.403 ns off the fire interface's
  mean clock arrival at the slow corner (at most 0.300; the sign-off's own
  port-skew check passes at 0.409 of 0.5 ns). Its branch is late by 0.30 ns
  at ``clkbuf_3_1__f_clk``: the edit's copy of a new clock gate
  (``eco_clock_copy_26``, beside ``u_reg_port.core_trip[8]``) took its clock
  input on ``clknet_2_1__f_clk``, a net of the tree's trunk 84 um off (the
  edit falls back to any level of the tree where no net at the copied
  gate's level takes the input), and the stub raised that net from 0.365 to
  0.423 pF. Moving such inputs down to a leaf after routing did not close
  the route (round 28); a copy's input on a leaf-level net from the edit
  on, or a buffer that isolates the stub on the trunk, was not tried. On round 24's layout, whose copies differ, the
  check passed (0.222 ns).

``make views`` and ``make check-views`` on this layout: 0 failed (the
timing models' port paths within 10 ps of flat timing). ``make workloads``:
the table below.

CI's part of the ECO, with the clock fix, ran in a fresh clone of commit
``aa7d659`` (whose flow files equal those of the last commit of this
session) with release 1.1's routed stages copied in (``make eco-ci
ECO_FROM=route`` on eight threads): 20.1 minutes; the clock fix found the
same two nets and left none over its bound, the route check passes (router
DRC 0) and the equivalence run is EQUIVALENT.

The release run on the same layout (``signoff run signoff/fseq-eco.toml
--release -j 8 --out build/signoff-release-r27``, 47 minutes)::

   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 13212 (at most 8500)
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL fseq-eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Every other check passed, as in the run above, and the release's record
check compares the run's figures with ``runs/signoff.csv`` and passes.

Before and after (round 27)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 from its whole sign-off and ``make workloads`` (run record
*Release 1.1*, integration notes), release 1.2 from the run above and from
``make workloads`` on the same layout (four threads, 12, 14 and 15 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells added, removed, resized, moved
     - (start)
     - 2,252, 140, 0, 0
   * - nets rerouted
     - (start)
     - 13,212 (goal 8,500: missed)
   * - setup, slow corner, func and mbist
     - +0.188 ns
     - +0.125 ns
   * - hold, every mode
     - +0.070 ns
     - +0.063 ns
   * - power, idle / half-bar / full load, typical corner
     - 10.68 / 79.12 / 150.75 mW
     - 11.10 / 80.14 / 152.50 mW
   * - clock power at full load
     - 32.96 mW
     - 33.30 mW
   * - static drop at full load, VDD and VSS
     - 0.479%, 0.575%
     - 0.482%, 0.579%
   * - clock-pin slew, typical (limit 150 ps)
     - 141.7 ps
     - 144.1 ps

Setup moves the wrong way by 63 ps: the worst endpoint is, as in round 21,
``g_pair[1].u_width0.zone_waiting[0]`` (from ``stream_valid``, +0.125 ns), on
the zone decode that this unit's new ``trip_check`` samples through a buffer
at the held driver; the shares of the buffer's input, of the rerouted nets
and of the clock copies in the loss were not taken apart. Power
grows with the ECO's 2,252 cells and 64 flops: 1.75 mW at full load, 0.34 mW
of it in the clock; the drop follows the power. The clock-pin slew grows by
2.4 ps on a leaf of release 1.1 whose pins and wires did not change; whether
its gate's input or its neighbours' wires moved it was not traced.

Rounds 29 to 37
---------------

A session after the release run looked for the causes of the two misses on
round 27's layout, the nets-rerouted goal and the port-register check, and
tried fixes in the ECO's scripts. Rounds 29 to 36 were taken out again, each
in the commit after its own; round 37 (commit ``96f90ba``) closed its route
and met setup with the port-register check passing, and its layout is
signed off below (Result of round 37). Figures are the flow's final report at the slow corner
unless named otherwise; counts of nets are made by comparing each net's
pins and wiring in the ECO's DEF with release 1.1's, as in rounds 12 and 13.

Where the rerouted nets come from. ``scripts/eco_restore.py`` (commit
``fd6eba1``, removed in the next one) takes each net of the start whose pins
are unchanged and whose wiring differs, and asks whether its start wiring
could be put back: only where no shape of a new or rewired net, no new cell
and no other rerouted net that stays lies within 0.6 um of it (more than
the largest spacing of the routing layers, the clock tree's wider rule
included). On round 27's DEF it counts 9,443 such nets, 2,252 new and 1,377
rewired. Of the 9,443, 7,985 lie within the spacing of a shape of the ECO
that stays, and 5,234 even under one (no spacing at all); 40 could take
their wiring back. The nets that the router moved are the neighbours whose
tracks the ECO's own wires now take, so no step after the route can give
them back. The count is made almost entirely by the first detailed route:
on round 29's stages (below), 8,671 start nets had moved after it and 8,813
at the end.

Where round 27's hold buffers come from. The route's repair in round 27
added 830 hold buffers, 719 of them in its one call on the fast corner's
extraction. ``scripts/hold_scan.tcl`` (commit ``41cabeb``, removed in the next one) lists the
endpoints under the repair's hold margin of 0.07 ns at the fast corner: 139
on release 1.1's final layout, 716 on round 27's stage after the ECO's
detailed route (187 of them below 0), of which 379 lie in
``g_pair[1].u_build1`` and ``g_pair[1].u_pulse1`` and 92 in ``g_pair[2]``.
On one of them, ``g_pair[2].u_width0.curve_value[10]``, the capture clock
reaches ``clkbuf_leaf_9_clk`` 0.31 ns later than in release 1.1 (its delay
from 0.180 to 0.489 ns at the fast corner), behind ``clkbuf_2_1__f_clk``,
whose net took the clock input of the edit's copy ``eco_clock_copy_26`` (the
cause of the port-register miss, Result of round 27). Both the port-register
miss and most of the hold buffers thus come from that one copy.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - round
     - change
     - result, cause and fix
   * - 29
     - (commit ``7818540``) a copy's clock input only on nets at its
       driver's level: leaf nets for a gate's copy, nets that feed leaf
       buffers for a leaf buffer's copy
     - ``eco_clock_copy_26`` on ``eco_clock_net_19`` (a leaf net, 146 um);
       port registers within 0.223 ns (check passes); the route's repair
       added 207 hold buffers; 1,240 new, 675 rewired and 8,813 rerouted nets
       (10,728, against 13,072 counted so on round 27). But a leaf
       buffer's copy (``eco_clock_copy_12``) moved from a leaf net 63 um off
       to ``clknet_7_0__f_clk`` 125 um off, and setup missed by 0.885 ns
       (``trip_event`` and ``core_rdata[22]``); the repair ended its rounds
       with no change
   * - 30
     - (commit ``40a69d6``) a copy's clock input on nets at its driver's
       level or below, never above: only ``eco_clock_copy_26`` differs from
       round 27's edit
     - setup -0.972 ns, on the register file's write data
       (``g_pair[3].u_table.wdata[10]``, ``u_reg_file.knots[114]``): the new
       write data mux of TRIP_LIMIT reads ``u_reg_port.acc_wdata[10]`` from
       about 1 mm away, so that net grew from 20 to 1,045 um and its
       ``sdfrbpq_1`` drives it with a slew of 1.7 ns. The repair ended its
       rounds with no change on that path. Hold buffers: 318. The port
       registers were not checked on this layout (the message of commit
       ``40a69d6`` gives round 29's figure)
   * - 31
     - (commit ``6badde8``) held cells on paths that miss setup after the
       route left free to change size in the repair (431 cells)
     - none resized; setup -0.977 ns
   * - 32
     - (commit ``0afe23f``) the repair may take 8 rounds (was 4)
     - its seventh round changed nothing and the rounds ended; setup
       -0.972 ns. Round 27 had met setup in its tenth round by a buffering
       step that came only after two undone rounds, at a miss of 0.763 ns;
       here the miss stayed at 0.90 ns, over a tenth of the period, where
       the repair does least
   * - 33
     - (commit ``9927e1d``) the repair prices slack at 20 times area
     - the same: 0.899 ns short at the repair's end, no change in its last
       round
   * - 34
     - (commit ``d51e59f``) a held net that new cells read from more than
       400 um off its driver feeds them through a buffer beside the driver,
       whatever its slack (140 buffers, kept through the repair on the
       placement's estimates; a first run without keeping them was stopped
       after its edit)
     - the write paths met; setup -0.342 ns on 34 endpoints (read data
       ``core_rdata[10]``, the zone decode ``zone_waiting[6]``, four
       ``trip_event``, clock gates' enables), hold +0.061 ns at the fast
       corner; 1,424 new, 734 rewired and 9,114 rerouted nets
   * - 35
     - (commit ``250d522``) as round 30, and a held net whose setup slack
       the new loads take under 0.3 ns, on the placement's estimates with
       the new cells where they stand, feeds them through a buffer at its
       driver
     - the estimates found no such net beyond the 22 that the old rule taps
       (the write data's loss appears only with the routed wires); stopped
       after the edit
   * - 36
     - (commit ``3c4df03``) round 27's routed layout, and in the clock fix a
       gate copy whose clock input sits above the leaf level takes it
       through a buffer beside the trunk net's driver
       (``eco_clock_isolate_1`` beside ``clkbuf_2_1__f_clk``, for
       ``eco_clock_copy_26``)
     - the clock stage's route left each of its 8 changed nets open at one
       pin (from 2,437 to 3,784 um in x, 444 to 671 um in y), and four more
       calls on them did not mend it ("the call before gave up on the same
       cells, pins and layers"); the final report stopped on the opens
   * - 37
     - (commit ``96f90ba``) round 30's rule for copies' clock inputs, and
       each new cell placed with the held drivers of the nets that it reads
       weighing four times more than its other pins, so that the long wires
       lie on new nets
     - the route's repair met setup in its tenth round (+0.095 ns on its
       own extraction; 319 hold buffers in the route's repair); the flow's
       final report reads setup +0.094 ns and hold +0.056 ns, router DRC 0,
       the clock fix left no clock net over its bound, and the port
       registers lie within 0.230 ns (check passes); 1,774 new, 878 rewired
       and 9,106 rerouted nets (11,758, against 13,072 counted so on round
       27). The whole sign-off follows

Rounds 29 to 36 fail on held nets that the ECO's new loads or the router's
detours lengthen (the write data bus, the read multiplexer's gates, the zone
decode). The repair changed none of their cells, even where they were left
free (round 31), and at misses of 0.86 to 0.98 ns, over a tenth of the
period, it took no buffering step, where round 27's came at a miss of 0.763
ns (rounds 29 to 33). Round 37 places the new logic that reads such nets
near their drivers rather than at the centre of all its pins, so that the
long wires lie on the new paths, which the repair may buffer.

Round 27's edit again, before round 37: ``make eco`` at commit ``c77b75c``,
whose flow files equal those of ``4940942`` and ``308c3de``, on eight threads
from the edit on (21.3 minutes), wrote a final DEF equal byte for byte to
round 27's (sha256 ``f20b3fab8d52519a...``); the flow's final report reads
setup +0.073 ns and hold +0.060 ns, and ``check-port-registers`` fails as
before (0.403 ns at the slow corner). The ECO repeats.

Result of round 37
------------------

``make eco`` at commit ``96f90ba`` (eight threads, 18.4 minutes from the edit
on), then ``make eco-frozen`` (the [frozen] table now lists 144 removed
cells) and ``make eco-picture``:

.. image:: 14-release-1.2-layout.png
   :alt: routed layout of release 1.2, round 37, the same outline and macros as release 1.1

``make signoff`` on it (``signoff run signoff/fseq-eco.toml -j 8 --record``,
then the project's own checks)::

   PASS  slack        57 of 57 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 144 changes
           note: clock_tree: frozen.except allows 93 changes
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 11902 (at most 8500)
   SIGNOFF FAIL fseq-eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, placement, bench
(16), grid, antenna, macros, crossings, equiv (6), parasitics, electrical
(28), corners (15), coverage, exceptions, constrained (26), sdc (33), LVS
(11), routing (6) and DRC (3). Setup +0.139 ns and hold +0.070 ns in every
mode; clock-pin slew 143.4 ps at the typical corner (0 of 19,278 pins over
150); the [frozen] figures: 1,774 cells added, 144 removed, 0 resized, 0
moved, 11,902 nets rerouted. ``runs/signoff.csv`` takes the run's 16 figures
under ``fseq-eco``. The only failure is the review's bound on nets rerouted,
whose cause is given above (Rounds 29 to 37): 1,412 fewer than round 27, for
478 fewer cells added, but the router still moves the neighbours of the
ECO's wires.

The project's own checks on this layout (steps of ``make signoff``):
(72 minutes in all; 21 steps passed, 1 failed: ``signoff-full``, on the
goal above):

* pass: ``check-route`` (router DRC 0), ``equivalence-final`` (the ECO's
  netlist equals the patched RTL), the floorplan and feed-point checks,
  ``check-eco-frozen``, ``check-scan`` (all 19,278 flops on the 32 chains,
  89 to 639 flops, 895 shifts, 0 mismatches), ``check-unknown``,
  ``check-gating`` (98.7%), ``check-outline`` (63.4% sizing, 72.1% placed),
  ``check-power`` (idle 11.4% and half-bar 54.1% of full load, 100.0% of the
  pins annotated), ``check-topmetal2``, ``check-port-registers`` (the fire
  interface's registers within 0.230 ns of its mean clock arrival at the
  slow corner, at most 0.300), and each check's bad input.

``make views`` and ``make check-views`` on this layout: 0 failed (the timing
models' port paths within 7.6 ps of flat timing). ``make workloads``, on four
threads beside the sign-off (15, 16 and 19 minutes): the table below. The
release run (``--release``) was not made on this layout; on round 27's it
failed only on the same goal (above).

CI's part of the ECO with round 37's edit ran in a fresh clone of commit
``96f90ba`` (whose flow files equal the last commit's) with release 1.1's routed stages copied in (``make eco-ci``, whose
ECO starts from the routed database, on four threads): 25.3 minutes; its
repair followed the same rounds as ``make eco`` (+0.464 ns at the end of its
hold pass), the route check passes (router DRC 0) and the equivalence run is
EQUIVALENT.

Before and after (round 37)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 from its whole sign-off and ``make workloads`` (run record
*Release 1.1*, integration notes), release 1.2 from the run above and from
``make workloads`` on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells added, removed, resized, moved
     - (start)
     - 1,774, 144, 0, 0
   * - nets rerouted
     - (start)
     - 11,902 (goal 8,500: missed)
   * - setup, slow corner, func and mbist
     - +0.188 ns
     - +0.139 ns
   * - hold, every mode
     - +0.070 ns
     - +0.070 ns
   * - power, idle / half-bar / full load, typical corner
     - 10.68 / 79.12 / 150.75 mW
     - 11.13 / 80.04 / 152.30 mW
   * - clock power at full load
     - 32.96 mW
     - 33.28 mW
   * - static drop at full load, VDD and VSS
     - 0.479%, 0.575%
     - 0.482%, 0.578%
   * - clock-pin slew, typical (limit 150 ps)
     - 141.7 ps
     - 143.4 ps

Setup moves the wrong way by 49 ps: the worst endpoint is now
``g_pair[3].g_two_lanes.u_lane0.write_data[30]`` (from ``sum_index[1]``,
+0.139 ns), in a lane whose write data the ECO's new write path to the
banks reads; the cause of the 49 ps on this path was not taken apart. Power grows with the ECO's 1,774 cells and 64 flops: 1.55 mW at
full load, 0.32 mW of it in the clock; the drop follows the power. The
clock-pin slew grows by 1.7 ps on a leaf of release 1.1
(``g_pair[0].u_width1.index_low[7]``, as in round 27) whose pins did not
change.
