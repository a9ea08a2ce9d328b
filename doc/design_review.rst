Design review
=============

The plan of the block was reviewed before design work by working concrete
cases through it, and again after the specification had settled the page and
register-port rules. Each row is a fault that a case showed, with the fix that
the specification now carries and the test or run that covers it. Bench runs
are named by their plusargs (``test=pages``); CI and sign-off run all of them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Nothing marked a page's end. With staggers 0 and 6, the die with
       stagger 0 found no image column N at print column N, fired blank and
       flagged underrun through the gap between pages, so idle was never
       entered. The die with stagger 6 also flagged underrun for its first
       six print columns.
     - serious
     - ``s_axis_tuser[1]`` marks the last column. A die fires image columns
       0 to N-1 in print columns s to N-1+s and blank, unflagged, outside
       them. The page ends after print column N-1+smax, and mask and
       staggers are taken at the page's first word.
     - ``test=pages`` (two pages, staggers 0 to 6, a gap: first and last
       column of every die, no underrun, idle entry);
       ``test=underrun`` (one late mid-page column is flagged)
   * - R2
     - Idle steps reused the per-phase coefficients once a column, a step
       16 times too short. A die with a 1,000-step time constant kept 75% of
       its rise over a 10 ms gap instead of about 1%, so the next page began
       with widths for a far hotter die.
     - serious
     - A second coefficient set for column-length steps, with no heat term,
       for idle steps and for dies outside the mask, changed in the slot
       that changes the step rate.
     - ``test=pages`` and ``test=idle`` (temperatures and next-page widths
       against the model, which carries both sets)
   * - R3
     - Only the estimator started one slot before a page, so F(0) of the
       first column, its drop count and the droop of W(0) were never built,
       and up to 128 drops a die were lost each page. A fire word held but
       not cleared after a page also added heat at every idle step.
     - serious
     - Mapper, fire count, pulse width and estimator start together in the
       prestart slot (phase 15 of the column before the page). Fire words,
       halves and drop count are zero whenever a die is not printing.
     - ``test=pages`` (phase 0 of each page's first column; idle steps add
       no heat)
   * - R4
     - Row C held a bank, a table and a 60 um gap in each slice, 1,179 um of
       1,225, which left 45 um channels for about 260 crossing nets.
     - serious
     - Tables alternate between rows B and C (pairs 0 and 2 in B, 1 and 3 in
       C), so each row holds 3,645 um of macros and channels of at least
       150 um remain.
     - the floorplan script places macros by query; the CI floorplan check
       holds channel widths (254 um in rows B and C, 302 um in row A);
       global route and detailed routing without violations are recorded in
       ``runs/03-closure.rst``
   * - R5
     - BIST could start in idle while the stream had already filled line
       buffers for the next page and an idle step was running. The BIST
       enable then changed beside live accesses, and March C- overwrote the
       buffered columns, so the next page printed the test background.
     - serious
     - BIST starts only with no page active and no word of a page accepted.
       It holds ``s_axis_tready`` low and stops the estimator, keeps every
       macro quiet for a cycle on each side of a BIST enable change, and
       clears INIT_DONE at its end.
     - ``test=mbist`` (refused with columns buffered, then run on the RTL
       and on both netlists; nothing is accepted or stepped until INIT);
       the wrappers' quiet-cycle assertions
   * - R6
     - Broadcast BIST drove both ports of a two-port bank with one address,
       so both ports wrote one word in a cycle.
     - minor
     - The two ports of a bank are tested in separate passes.
     - the bank wrapper's same-word assertion in every run, ``test=mbist``
       on RTL and netlists
   * - R7
     - A core reset alone, after the core raised its acknowledge, cleared
       the core's acknowledge and read data while the acknowledge already in
       the ``reg_clk`` synchroniser still rose, so the requester took the
       reset value as read data.
     - minor
     - The core-side read-data register has no reset, so an acknowledge
       that is already on its way carries the data of the completed read.
       A transfer cut before completion is acknowledged after the core is
       back, not performed again, and reads 0.
     - ``test=resets`` (each reset alone in each cycle of a register
       transfer)
   * - R8
     - Nothing kept a fire-line pulse clear of the address and data change
       at the slot boundary, and the width sum had no bound, so a cold die
       with a full phase could pulse across the change.
     - minor
     - Pulses start LEAD cycles after the change and end at least TAIL
       cycles before the slot ends. Precursor, gap and fire saturate
       together to the slot less LEAD and TAIL.
     - every run checks each fire-line cycle against the model;
       ``test=random`` drives widths into saturation
   * - R9
     - The IR target of 2% at 1.25 times full load was never turned into a
       limit at the full-load workload, so 1.8% at full load (2.25% at 1.25
       times) would have passed.
     - minor
     - The limit is 1.6% at the full-load workload, whose power window
       covers only the sustained columns.
     - the sign-off IR check at the full-load workload
   * - C1
     - The next page's first word arrived while the current page was still
       printing its staggered columns. Taking the new mask at that word
       stopped dies 4 to 7 early, and holding the old mask routed the new
       page's 256-word columns as 512-word ones.
     - serious
     - ``s_axis_tready`` stays low from the acceptance of a page's last word
       until that page has ended; mask and staggers are then taken at the
       next page's first word.
     - ``test=pages`` (second page offered at once, with a different mask)
   * - C2
     - With N = 10 and every stagger 0, column 9 completed during print
       column 12. A sequencer comparing the print column with N-1+smax never
       matched and printed blanks forever, and column 9's slot was never
       freed, which blocked BIST and in the end the stream.
     - serious
     - A column that completes after its print column has begun is never
       read and its slot is reused. The page ends at the first decision
       point where its last column has arrived and print column N-1+smax
       has passed.
     - ``test=underrun`` (late last column)
   * - C3
     - A write request held through a core reset, after the core had
       performed it but before the acknowledge reached the requester, was
       either performed a second time after the reset or never
       acknowledged.
     - serious
     - The ``reg_clk`` side, which core reset does not clear, remembers that
       the request was passed to the core. After the core reset it
       acknowledges that request without passing it again.
     - ``test=resets`` (core reset in each cycle of a write transfer; the
       written register is checked for a single write)
   * - C4
     - A core reset asserted just before a ``reg_clk`` edge cleared the
       acknowledge and read data asynchronously inside the requester's
       setup window, which timing cannot see.
     - minor
     - Core reset reaches the ``reg_clk`` side only through a synchroniser,
       and no read-data register is cleared by core reset, so ``reg_ack``
       and ``reg_rdata`` change only on ``reg_clk`` edges.
     - the crossings check (no asynchronous clear from ``rst_n`` on a
       ``reg_clk`` flop); ``test=resets``

Leaf gates on registers enabled most of the time
------------------------------------------------

The clock power record of release 1.0 (run record *Clock power, skew and
cells of release 1.0*) found 1,330 leaf gates, holding 7,730 registers, that
pass 80% or more of the clock edges at full load, at 3.43 mW of their own
internal power. A change was proposed for release 1.1: synthesis gives these
registers no clock gate, their enable becomes a multiplexer on D, and their
root gate's tree clocks them. It was reviewed before it was built, against
the specification, the RTL and the activity and timing of release 1.0's
sign-off runs. One trial synthesis with the register list ran while the
review went on, only to see that synthesis matches the names (1,889 gates
against 3,219); nothing was laid out. Three findings block the change, so it
was not built, and the rows below stay open for a later release.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - finding
     - severity
     - disposition
     - test or run that settles it
   * - G1
     - The list holds the memories' read-capture registers (256 line-buffer
       ``rdata`` and 256 bank ``a_rdata`` bits), in front of which the
       specification (SRAM access budget) allows no logic. The bank capture
       had +0.154 ns of setup at the slow corner in release 1.0.
     - blocking
     - not built; these registers must stay off any such list
     - setup at slow in func and mbist on those endpoints
   * - G2
     - Idle power would rise. The stream unit's 14 leaf gates (82 registers)
       pass 98% of edges at full load and none in idle, while its root gate
       runs every idle cycle; ungated, they would add about 0.45 mW to idle
       (estimate), more than all 1,330 gates draw there (0.27 mW).
     - blocking
     - not built; a register qualifies only by its ratio in every workload
       in which its root gate runs
     - the power check on idle, half-bar and full load against release 1.0
   * - G3
     - Only 824 of the gates (4,824 registers, the lanes, the bank capture
       and the width sums) pass 16 of every 17 edges in all three workloads;
       the mapper's gates pass 0.83 to 0.85 or 1.0 and their roots never run
       in idle.
     - note
     - the proposal's claim was too broad
     - a table of pass ratio by unit and workload
   * - G4
     - The full-load saving was not shown: the multiplexers' own power, the
       leaf buffers that the 7,730 registers still need and the delay cells
       that balance them were left out. Even the proposal's -3.7 mW leaves
       clock power near 35 mW on release 1.0's tree.
     - must be tested
     - open
     - ``make clock-estimate`` and the power check on a trial build
   * - G5
     - Lane ``write_data`` (+0.145 ns) is the second-worst setup endpoint,
       and its enable would join its data logic; 73 listed endpoints have
       less than 0.6 ns.
     - must be tested
     - open
     - setup at slow on those endpoints in a routed trial
   * - G6
     - Scan chains are stitched by leaf clock net. Ungated registers would
       hang on root nets of 300 to 650 sinks and be chained by place alone;
       4,266 of them already have under 0.2 ns of hold at the fast corner.
     - must be tested
     - open
     - hold at fast in func and shift, hold cells against release 1.0's
       4,107, the scan shift simulation
   * - G7
     - 7,730 ``sg13g2_mux2_1`` take 0.140 mm2, 7.5% of the cell area, not 3%;
       a trial synthesis with the list gave 123,237 cells against 108,415.
     - must be tested
     - open
     - utilization in the floorplan check and the repair cell count
   * - G8
     - The list was drawn from one activity file of release 1.0 and from the
       leaf gates themselves, so a netlist built with it yields another
       list, and nothing checks that an entry still names a register.
     - blocking
     - not built; a committed list by RTL register with a check that fails
       on an entry that matches none or on a listed register that keeps a gate
     - that check in CI
   * - G9
     - Function should hold (a multiplexer feeding Q back acts as the gated
       clock, with asynchronous reset, in scan and in BIST), but that rests
       on reasoning.
     - must be tested
     - open
     - the equivalence proof of the routed netlist, the bench and BIST on the final
       netlist, the four-state check
   * - G10
     - The gating count would stay at 98.8% because every register stays
       behind a root gate, though the lane and width roots are open every
       cycle at full load.
     - note
     - the specification must say that the count is structural
     - the gating check on a trial netlist
   * - G11
     - The specification gives one leaf gate to every enabled register bank,
       3,181 leaf gates, and scan chains by leaf clock net; it would no
       longer match.
     - note
     - the specification changes with the design
     - this review of the specification's text
   * - G12
     - Where a root gate never runs, a gate has no pass ratio (the BIST
       unit's 9 gates at full load, the mapper in idle).
     - note
     - a generator must report such gates, not skip them
     - a generator run on the idle activity

A revised rule answered G1 and G2 in itself: a gate qualifies only if it
passes 90% or more of its clock edges in every workload in which its clock
runs, and no register that loads a memory's read data directly is listed.
It selects 260 register vectors, 4,952 bits behind 844 leaf gates (the lanes'
pipeline registers, the width units' ``zone_sum`` and the fire builders'
``line_word`` and ``line_late``). Its review, again before any build, found:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - finding
     - severity
     - disposition
     - test or run that settles it
   * - G13
     - The 844 gates draw 2.84 mW of internal power at full load, but one
       more clock edge on 4,586 flops costs about 0.7 to 1.1 mW and 4,952
       multiplexers about 1.1 mW (estimates from the typical library and the
       listed flops' measured toggles), leaving about 0.6 to 1 mW at full
       load, 0.4 mW at half-bar and 0.1 mW in idle: within the routed tree's
       run-to-run spread.
     - must be tested
     - not built
     - the power check on all three workloads against a rebuild of release
       1.0's flow
   * - G14
     - The gates' power leaves the clock group while the multiplexers' and
       the extra edges' land in other groups, so clock power falls by more
       than the total; even the whole 2.84 mW leaves the best tree above
       30 mW.
     - note
     - judge by standard-cell power per workload
     - the power-ratios check
   * - G15
     - ``write_data`` (+0.145 ns) and ``zone_sum`` (+0.371 ns, across two
       root gates) would gain a multiplexer on paths without margin to
       spare, and the rule sets no slack floor.
     - must be tested
     - keep them gated, or set a floor
     - setup at slow in func and mbist in a routed trial
   * - G16
     - About 0.064 mm2 more cell area on the fixed outline takes placed
       utilization from 72.8% to about 74% before repair.
     - must be tested
     - open
     - the floorplan check on a trial
   * - G17
     - The list can only come from release 1.0's layout and runs; a netlist
       built with it yields another list, a later enable change leaves an
       entry that still matches a name, and bracketed names may be read as
       patterns by synthesis.
     - must be tested
     - open
     - a CI check on the count of leaf-gated flops and on each listed
       enable's duty in the trial's workloads
   * - G18
     - The release criterion, no figure worse than release 1.0's, fails by
       construction on cell count and area, and slack, skew and clock power
       move from run to run by more than the expected saving.
     - blocking
     - not built
     - figures and margins named before a trial
   * - G19
     - During BIST the lane and map roots open while the listed registers'
       enables stay low, so the rule holds only because no BIST activity was
       given; the ratio of 1.0 for ``line_word`` comes from sustained
       windows that leave out page starts and ends.
     - note
     - say why BIST is outside the rule
     - the generator on BIST and ``test=pages`` activity

With a net saving of about 1 mW at full load by the review's estimate and a
release criterion that it cannot meet, the revised change was not built
either.

Clock tree of attempt A9 proposed for release 1.1
-------------------------------------------------

After twenty-four attempts (run record *Clock power, skew and cells of
release 1.0*), the best, A9, was proposed for release 1.1: each leaf gate
placed at the centre of its registers (``flow/place.tcl``), and a tree of
buffers alone aimed at 0.18 ns of slew at the slow corner, with the
non-default rule on every level above the registers' own nets. A rebuild
from an empty folder at eight threads gave the same placement, tree and
routed DEF as the trial. The proposal was reviewed before any release build.
The review found:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - finding
     - severity
     - disposition
     - test or run that settles it
   * - G20
     - A9 misses all three targets of release 1.1 and is worse than
       release 1.0 in setup at slow (+0.106 against +0.121 ns in the flow),
       routed skew at fast (0.341 against 0.219 ns) and clock-pin slew at
       slow (0.230 against 0.113 ns). The proposal named no release
       criterion ahead of the build (as G18 asks).
     - blocking
     - not built
     - figures and margins named before a build, then judged figure by
       figure against release 1.0
   * - G21
     - Clock-pin slew at the typical corner is 145 ps (the project's own
       reading of the trial's typical extraction) against the sign-off limit
       of 150 ps. The worst drivers are leaf gates driving their registers
       directly, and the gate has one size, so a miss can only be mended by
       a new tree.
     - blocking
     - not built
     - the sign-off ``clocks`` check on the build, with margin named
       beforehand
   * - G22
     - Moving leaf gates to their registers lengthens their enable wires
       (routed enable wire 955 to 1,076 mm by the review's reading of the
       DEF), and one leaf gate's gating check is the fourth-worst setup path
       (+0.134 ns, 1.2 ns of slew at its enable).
     - must be tested
     - open
     - slack and enable slew of every gating check at slow, func and mbist,
       against release 1.0
   * - G23
     - Insertion below the root gates rose by 0.17 to 0.19 ns while the
       root gates' enable flops sit on the late leaf-level clock, so the
       root enables lose margin.
     - must be tested
     - open
     - slack at the 38 root-gate enable pins in every mode and corner
   * - G24
     - The non-default rule keeps the minimum width and only widens the
       spacing, and the global router dropped it on at least 1,091 of 2,293
       nets (its message limit was reached), so the gain credited to the
       rule rests on a rule partly applied.
     - must be tested
     - the proposal's wording corrected here
     - a count of the nets routed with the rule in the build
   * - G25
     - Global-route overflow in the trial is about twice release 1.0's
       (10% of the die over capacity at the first route, up to 141%), and
       sign-off DRC, LVS and antenna checks never ran on the trial.
     - must be tested
     - open
     - the sign-off's drc, lvs, antenna and routing checks on the build
   * - G26
     - The trial's folder carried release 1.0's route-check and floorplan
       logs, copied with it, so neither check ran on the trial.
     - must be tested
     - open
     - ``make check-route`` and ``make check`` on the build
   * - G27
     - The flow times the func constraints alone; shift and mbist, BIST on
       the final netlist and the scan shift were never run on the trial, and
       the worst hold moved to memory capture registers and macro inputs.
     - must be tested
     - open
     - the whole sign-off and ``make check-scan`` on the build
   * - G28
     - Neither the clock report nor the sign-off reads slew at the 56 macro
       clock pins or the gates' clock pins; pins inside the tree reach
       0.46 ns at slow, and the specification's rule that the macro clock is
       not later than its capture clock is not measured.
     - must be tested
     - open
     - slew and arrival at every macro and gate clock pin by corner, and
       setup at the memory capture registers
   * - G29
     - Port registers move off the mean at slow (``fire_`` 0.144 to 0.214 ns,
       ``sns_`` 0.101 to 0.200 ns), 86 ps from the 300 ps bound, while
       routed skew moves by 0.18 ns or more between close runs.
     - must be tested
     - open
     - the clock report and the sign-off's port skew on the build
   * - G30
     - The idle and half-bar figures of the proposal are clock estimates
       alone; enable wire, scan-enable nets and repair changes are outside
       them.
     - must be tested
     - open
     - ``make workloads`` on the build against release 1.0's totals and
       standard-cell power
   * - G31
     - The proposal rested on a placement copied from an earlier trial.
     - must be tested
     - answered: the rebuild gave the same placement, tree and routed DEF
     - the rebuild's ``3_place.odb``, ``4_cts.odb`` and ``6_final.def``
       compared byte for byte
   * - G32
     - The specification's Clock distribution section describes release
       1.0's tree (a leaf driver below every leaf gate, 2.4 to 3.1 ns
       routed), not A9's.
     - note
     - to follow a build that is released
     - the section against the build's clock report
   * - G33
     - The placement code prints its count without the legalised offset,
       divides by zero on a gate without loads, and raises the legalisation
       displacement after global placement from 3,870 to 29,331 um.
     - note
     - open
     - the hook reporting displacement and failing on a gate without loads

With two blocking findings, A9 was not built as release 1.1. Rows G22 to
G30 name the tests that any later candidate must pass before its release
build, and G20 the criterion that it must meet figure by figure.

The whole sign-off then ran on A9's layout, rebuilt by the flow from an empty
folder, with the idle and half-bar power checks (run record *Release 1.1*,
section A9 before the release build). With those figures and a release
criterion named before any release build, a follow-up review of the rows
above, again by a reviewer with no part in the change, judged them:

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - row
     - disposition after the follow-up review
     - condition
   * - G20
     - resolved: setup +0.188 ns and hold +0.070 ns at sign-off (release
       1.0 +0.132 and +0.067); the criterion is named before the build
     - findings G34 to G38
   * - G21
     - resolved: 141.7 ps at the typical corner in every mode (limit 150)
     - the release layout is A9's, byte for byte (G34)
   * - G22, G23
     - resolved: every leaf-gate enable +0.191 ns or more at slow, every
       root-gate enable +3.42 ns or more; hold +0.149 and +0.617 ns at fast
     -
   * - G24
     - open: 2,294 nets carry the rule in the DEF, and global routing
       reports dropping it on over 1,000; the settings' comment now says so
     -
   * - G25
     - resolved: routing, antenna, main DRC deck and LVS pass
     - the extra rules and density on the release layout
   * - G26, G27
     - resolved: slack in every mode and corner, gatesim 22 of 22
     - ``make check-route``, ``make check``, ``make check-scan`` and
       ``make check-unknown`` on the release build
   * - G28
     - resolved: reads from the memories +0.309 ns at slow, writes +0.070 ns
       hold at fast
     - a table of macro and gate clock pins from the release build
   * - G29
     - resolved: functional port registers at most 0.214 ns off the mean
     - G37
   * - G30
     - resolved: idle 10.68 mW and half-bar 79.12 mW (11.89 and 82.49)
     - ``make check-power`` and ``make workloads`` on the release build
   * - G31
     - resolved: a second rebuild with the committed flow gave the same
       stage outputs
     -
   * - G32
     - resolved
     - specification, README and integration notes rewritten from the
       release build
   * - G33
     - resolved, with a note: the stop on a gate without loads has not been
       seen to fail on a bad input
     -

New findings of the follow-up review:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - finding
     - severity
     - disposition
     - test or run that settles it
   * - G34
     - ``make signoff`` records the release build's own figures, so the
       later release bars compare the build with itself; nothing ties the
       release to the layout that this review judged.
     - must be tested
     - the release build's routed DEF is compared with A9's (sha256
       ``62589d4f``) before its sign-off, and its figures with A9's after
     - DEF hash and figure comparison in the run record
   * - G35
     - ``make signoff`` runs neither the workloads, the routed clock report
       against the 0.35 ns target, nor the hand-off views.
     - must be tested
     - run on the release build
     - ``make workloads``, the flow's ``6_clock.rpt``, ``make views`` and
       ``make check-views``
   * - G36
     - Figures that the chip sees move: mean ``clk`` arrival at slow
       2.939 ns against 2.701 (typical 1.849 against 1.740), latest register
       3.233 ns (outside the 2.4 to 3.1 ns that the specification gave),
       skew at fast 0.341 against 0.219 ns, ``fire_`` registers spread over
       0.338 against 0.228 ns.
     - must be tested
     - accepted: these are the tree's figures, not targets of the
       specification; the specification, timing views and integration
       notes carry the new ones
     - views and integration tables rebuilt from the release build
   * - G37
     - Nothing checked the specification's 0.3 ns bound on port registers;
       sign-off's bar is 0.5 ns for ``clk`` (1.2 ns in shift), and its
       0.257 ns worst is a scan chain's head, not a functional port.
     - must be tested
     - ``make check-port-registers`` added to ``make signoff``, seen to fail
       on ``tests/cases/port_register_far.awk``
     - the check on the release build
   * - G38
     - Some per-corner figures are worse than release 1.0's while above the
       criterion's worst values: hold at slow +0.112 against +0.124 ns,
       shift setup at fast +7.504 against +7.520 ns, idle drop 0.073%
       against 0.072% at lower power.
     - note
     - listed in the run record
     -
   * - G39
     - Records and the branch were not ready when reviewed (working tree
       not clean, no record of A9's sign-off, dispositions still open).
     - note
     - committed before the release build
     -

Verdict of the follow-up review: build release 1.1 with the listed
conditions.

The release build met the conditions. Its routed DEF equals A9's (G34, and
its sign-off figures equal A9's run), ``make signoff`` passed every step
including the route, floorplan, scan, unknown-output, power and port
register checks (G26, G27, G30, G37), and ``make workloads``, the clock
report, ``make views`` and ``make check-views`` ran on it (G35). For G28,
the 28 macro clock pins see at most 0.100 ns of slew at the typical corner
and 0.160 ns at slow (release 1.0: 0.062 and 0.099 ns), and the 3,219 gate
clock pins at most 0.302 and 0.426 ns (0.209 and 0.255 ns), all within the
library limits that the sign-off's electrical check holds. A macro's clock
arrives up to 0.094 ns after its earliest capture register at slow (release
1.0: 0.074 ns), so the specification's sentence that the macro clock is not
later than the capture clock held for the tree's structure, not for routed
arrival; it now gives the measured figure, and the read paths meet setup by
+0.309 ns. G24 stays open (run record *Release 1.1*).

Release 1.2: thermal trip
-------------------------

The thermal trip (specification, section Thermal trip) changes the
architecture, so the specification, the interface rows and the ECO plan
(``doc/eco.rst``) with its RTL patch were reviewed before the patch was
applied to the layout. The review worked the trip and clear at every edge of a
slot, resets, INIT, BIST and an idle trip, a limit written during a step, the
timing of the new paths, the new flops' clocks and scan places and the cell
count through the specification and the patched RTL, and simulated the trip
cycle at eight and four lanes, the reset values and a trip and clear in a page
on the patched RTL. Cases that it found correct are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The first edit list matched nets by 512 random patterns, so signals
       that are almost never 1 (address decodes, the slot's last cycle) all
       looked equal: seven ``core_rdata`` bits were left unchanged (TRIP_LIMIT
       would read 0x83EB after reset), the STATUS and TRIP decodes were merged,
       every ``silent`` and ``trip_limit`` flop hung on die 0's fire-word gate,
       and the 40 new reset pins went to the root of the reset tree.
     - blocking
     - A register or macro pin counts as changed where 4,096 biased patterns
       (segments with ones at 1/2, 1/16, 15/16, 1/64 and 63/64) tell it apart
       or where it reads a new register; every layout net used in place of a
       new one is proved equal or complementary by z3. Clocks are found by
       name, reset, scan enable and scan place come from the nearest register
       clocked alike.
     - the equivalence of the ECO's netlist with the patched RTL; the trip
       runs of the bench on the ECO's netlist
   * - T2
     - A 16-bit comparison after the zone adder would sit on a path with
       +0.231 ns of slack at the slow corner (``mean_q``), which the ECO may
       not resize.
     - blocking
     - The comparison reads the zone sum, which holds the finished zone's
       total for one cycle, in the cycle after; TRIP is set one cycle later
       (the edge that ends cycle c_z + 2), still within the slot.
     - setup at the slow corner in the ECO's sign-off; the trip cycle in the
       bench at eight and four lanes
   * - T3
     - The AND of the fire lines and the heat gate sat on paths with +0.189
       and +0.370 ns, and the read multiplexer grows on bits with +0.229 ns.
     - should fix
     - The heat is zeroed at the bank's write port, after the write-back
       register. The line gate was first put on the fire word, but the ECO
       then had to copy each line's window logic, whose routed paths missed
       setup; the release's line logic is now kept whole and gated at its
       end, one AND on a path of +0.189 ns. The release's read path is left
       as it was: the new registers are read through a mask that the
       register port captures with the read data and applies on its way to
       ``reg_clk`` (run record *Release 1.2*).
     - setup and hold of ``fire_line``, the bank write data and
       ``core_rdata`` in the ECO's sign-off; ``make check-port-registers``
   * - T4
     - The plan named the new flops' clocks by description, and two banks
       fit "the width registers"; the wrong one cuts pulses mid-slot, and
       ``trip_event`` below a leaf gate would stick for a slot.
     - should fix
     - Each new flop joins the leaf net of a register that the new netlist
       clocks by the same leaf gate (``silent`` with its die's
       ``fire_pulse.width_q``), or by no leaf gate under the same root gate
       (``trip_event`` with its unit's every-cycle registers, ``trip`` with
       the register file's).
     - the equivalence run (clock gates proved as enables); the bench's trip
       and clear runs on the ECO's netlist
   * - T5
     - The method had no clock step: a new leaf gate and 40 clock loads, on
       leaves of up to 8 sinks, with clock-pin slew at 141.7 of 150 ps.
     - should fix
     - A new flop takes the nearest of sixteen leaf nets that has at most
       eight pins; TRIP_LIMIT gets a leaf gate for each eight flops, hung
       beside the nearest gate of the same clock.
     - the clock-pin slew of every pin and the sign-off's fanout and slew
       checks on the ECO's layout
   * - T6
     - The new long nets run about 3.5 mm, not 2.4 mm.
     - note
     - the plan's figure corrected; the nets are repaired as new nets
     - setup of ``trip_event`` at the slow corner
   * - T7
     - "Behaves as release 1.1" is false for the reads of ID and 0x00A; a
       read at the setting edge cannot be aimed from the ports; the heat
       shows only through later temperatures.
     - note
     - The specification says what stays as in release 1.1 and that the
       heat is seen through later steps; the bench probes the core edge
       where it checks the setting cycle.
     - the bench's trip runs

A second look at the corrected edit list, before the first ECO run, proved
all 208 edited pins equal to the new netlist with z3 (and saw the proof fail
on one swapped connection), found T1 resolved and T4 resolved as to the
registers offered, and gave the estimate of ``doc/eco.rst`` (Estimate). Its
findings:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - New flops were placed from their data pins before their clock was
       chosen, so they hung on leaf nets 75 um to 1.9 mm away (a silent flop
       1,924 um from its gate's other registers).
     - blocking
     - Each new flop stands beside the register whose leaf net it joins; a
       new gate stands beside the nearest gate of its clock, with its
       registers.
     - the clock-pin slew of every pin and the clock report of the ECO's
       layout
   * - U2
     - TRIP_LIMIT's flops could take their scan place from any ``clk``
       register, so shift paths crossed clock branches.
     - should fix
     - scan place and reset from a register of the same unit, where one is
       clocked alike
     - ``make check-scan`` on the ECO's layout; shift timing in the
       sign-off
   * - U3
     - Reused nets were the roots of repeater trees: decode nets went from
       7 to 32 loads on drivers the ECO may not resize.
     - should fix
     - an input whose net a buffer tree repeats takes the copy whose driver
       is nearest; repair buffers the nets whose load grew
     - the sign-off's slew, capacitance and fanout checks
   * - U4
     - Placement at the centre of all pins put copied cones up to 995 um
       from the registers that they feed.
     - should fix
     - the placer spreads the new logic with the other cells locked, from
       positions that weight the driven pins three times and leave out wide
       nets and the new registers' outputs
     - setup of ``fire_line``, ``core_rdata`` and the bank write data in
       the sign-off
   * - U5
     - The route stage's repair could resize or move unchanged cells.
     - should fix
     - the route stage holds every cell of the start, locked and
       untouchable, through the repair
     - the sign-off's frozen placement and cells resized
   * - U6
     - TRIP_LIMIT's flops store the complement of the register (reset 1 on
       a flop that resets to 0), as synthesis builds every such register.
     - note
     - none needed
     - the equivalence of the ECO's netlist
   * - U7
     - The new gates had no fanout test.
     - note
     - each new gate drives at most eight registers
     - the sign-off's fanout check
   * - U8
     - The plan described the heat gate as it was before T3.
     - note
     - the plan now gives the gate at the bank's write port
     -
