Hand-off views
==============

The top-level owner receives the block as a set of views, built by
``make views`` from the final layout in ``build/pnr`` (the layout of the first
whole sign-off) into ``build/views``, and read back by ``make check-views``.
This run built them into a folder of its own at four threads and read them
back. Views, read-back and the bad-view case took 1 min 29 s together. No
view is committed.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - size
     - read back by
   * - ``fseq.gds``
     - the merged layout with the pin shapes, the file that sign-off reads
     - 169.3 MB
     - KLayout
   * - ``fseq.lef``
     - abstract of class BLOCK, 4,799.575 x 1,214.895 um
     - 0.5 MB
     - the layout tool
   * - ``fseq_slow.lib``, ``_typ``, ``_fast``
     - timing model of the functional mode, one corner a file
     - 3.8 to 3.9 MB
     - the layout tool's timer
   * - ``fseq.v``
     - netlist without supply pins, fill and decap cells left out
     - 20.1 MB
     - the layout tool's timer
   * - ``fseq_power.v``
     - netlist with supply pins and every cell, for LVS at the top
     - 28.4 MB
     - the layout tool, against the cells' LEF
   * - ``fseq_slow.spef``, ``_typ``, ``_fast``
     - parasitics of each corner
     - 260.9 MB each
     - the layout tool's timer
   * - ``fseq_func.sdc``, ``_shift``, ``_mbist``
     - constraints of each mode, self-contained
     - 0.6 MB each
     - the layout tool's timer

The abstract has the 1,327 signal pins on Metal4, 186 on the north edge and
1,141 on the south edge, each where the GDS has it. VDD and VSS have six
TopMetal1 feed pins each, three on each long edge, at the centres that
sign-off feeds in its IR analysis. Metal1 to Metal5 and TopMetal1 are
obstructed over the whole outline and TopMetal2 is left free. The GDS has no
shape on TopMetal2 or TopVia2.

The supply netlist links all 211,785 cells of the layout with no supply pin
open. The netlist without supplies holds 143,527 cells, which are the layout's
cells less its 68,258 fill and decap cells. Every driver is annotated from
each SPEF.

Views of release 1.0
--------------------

The same targets ran in the clean clone of commit ``9355580`` on the layout
that its whole sign-off passed (``07-signoff.rst``): ``make views``, ``make
check-views`` and ``make check-views-case`` at four threads. All 44 items
passed, and the four bad views failed as they should.

::

   pass  abstract/class: macro 'fseq' of class 'BLOCK', 4799.520 x 1213.380 um
   pass  netlist/supplies: 210694 cells linked of 210694 in the layout, 0 supply pins open
   pass  model/slow/paths: 2646 of 2646 port paths within 10 ps of flat timing, largest 8.1 ps (fire_line[28] setup)
   pass  model/typ/paths: 2646 of 2646 port paths within 10 ps of flat timing, largest 3.2 ps (fire_line[18] setup)
   pass  model/fast/paths: 2646 of 2646 port paths within 10 ps of flat timing, largest 2.4 ps (fire_line[18] setup)
   views: 0 failed, tolerance 10 ps

The GDS is 175.1 MB, the abstract 0.4 MB, each Liberty model 3.9 MB and each
SPEF 278.6 MB.

The written SDC of each mode reads the fast corner's hold at -0.0036 ns on
output ``fire_line[4]``, the same as the mode's own SDC in that session, and
the same again in a session that loads the fast corner alone. The written
file counts every port budget from one register clock pin, the one nearest
the mean arrival over the three corners, where the sign-off counts them from
each corner's own mean arrival and reads +0.067 ns as the worst hold. The
files also named the slow library in each ``set_driving_cell``, so that a
session without the slow corner could not read them; the script now names
the cells alone, and a fast-corner session reads the file.

Timing model
------------

Each model is written in a session that loads only its own corner, from the
final database, that corner's SPEF and the functional constraints as sign-off
reads them (scan enable held low). The constraints are a copy without
``set_driving_cell``, because the model would otherwise count the clock
port's driving cell into every arc. The typical corner reads
``6_final.spef``, the final report's extraction with the platform's only
rules file, which the project takes as nominal. The slow and fast SPEFs scale
its capacitance by 1.12 and 0.88 as sign-off does. The model carries the
area but no leakage, so the script adds the design's total leakage at that
corner to the cell.

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion, min to max (ns)
     - reg_clk insertion (ns)
     - clk minimum period (ns)
     - leakage (uW)
   * - slow
     - 2.292 to 2.875
     - 0.297 to 0.314
     - 7.928
     - 162.3
   * - typical
     - 1.457 to 1.816
     - 0.201 to 0.216
     - 4.837
     - 34.5
   * - fast
     - 0.966 to 1.214
     - 0.146 to 0.160
     - 3.165
     - 77.0

Insertion delays are read at a clock slew of 0. The area of the cell is
4,614,626 um2, the sum of all cells with fill and decap, not the outline of
5,830,980 um2.

Comparison with flat timing
---------------------------

The model is timed as the single instance of a top whose ports are the
block's, and the flat netlist with its SPEF at the same corner. Both read the
constraints that the model was written from, without the clock tree flag, so
that every port budget counts from the clock edge at the port, as the top
sees it. Every port path is compared, setup and hold, 2,646 at each corner
(1,323 ports, without the two clocks and the two test inputs under case
analysis). A path passes within 10 ps. The slack figures below count the
budgets from the clock port and are therefore not the sign-off's port slacks.

.. list-table::
   :header-rows: 1

   * - corner
     - paths within 10 ps
     - largest difference
   * - slow
     - 2,646 of 2,646
     - 7.2 ps (``fire_data[58]`` setup)
   * - typical
     - 2,646 of 2,646
     - 3.5 ps (``fire_line[13]`` setup)
   * - fast
     - 2,646 of 2,646
     - 2.5 ps (``fire_addr[10]`` setup)

.. list-table::
   :header-rows: 1

   * - path
     - check
     - corner
     - model (ns)
     - flat (ns)
     - difference (ps)
   * - ``s_axis_tdata[0]`` to register
     - setup
     - slow
     - +6.0279
     - +6.0279
     - 0.0
   * - ``s_axis_tdata[0]`` to register
     - hold
     - fast
     - -0.8537
     - -0.8537
     - 0.0
   * - ``sns_data[0]`` to register
     - hold
     - fast
     - -0.8847
     - -0.8847
     - 0.0
   * - ``reg_wdata[0]`` to register
     - hold
     - fast
     - +0.0355
     - +0.0355
     - 0.0
   * - register to ``fire_data[0]``
     - setup
     - slow
     - -0.4491
     - -0.4427
     - -6.4
   * - register to ``fire_data[0]``
     - hold
     - fast
     - +1.4085
     - +1.4084
     - +0.1
   * - register to ``fire_line[0]``
     - hold
     - fast
     - +1.3817
     - +1.3829
     - -1.2
   * - register to ``reg_rdata[0]``
     - setup
     - slow
     - +8.7181
     - +8.7188
     - -0.7
   * - register to ``reg_rdata[0]``
     - hold
     - fast
     - +0.5016
     - +0.5019
     - -0.3

Input paths agree exactly, because the ports have no driving cell and the
model's checks are read at their first slew point. Outputs differ by a few
ps, because their 20 fF load falls between the tables' load points. The
fast model's outputs agree with fast flat timing, so it does not carry the
slow clock-to-output.

The model holds the block's 5% on-chip variation in its setup and hold checks
but not in its delays, which take the derates of the session that reads it.
In a manual session at the slow corner without derates, the model's output
paths read 59 to 233 ps more slack than flat timing with them (24 to 97 ps at
the fast corner), while the inputs stayed within 2 ps. The top must therefore
time the model with the same early and late derates of 0.95 and 1.05.

The bad views fail as they should (``make check-views-case``)::

   FAIL  abstract/feed/VDD: 6 pins ... {TopMetal1 855.080 5.000} ; sign-off feeds at 6 places
   FAIL  gds/pins: 1329 labelled pins, 2 differ from the abstract VDD VDD
   FAIL  sdc/mbist/read: 1 warnings {[WARNING STA-0363] pin 'missing_u_mbist.bist_en_a$_DFFE_PP0P_/Q' not found.}, 0 check_setup lines
   FAIL  model/slow/s_axis_tdata[0]/setup: model +5.7279 ns, flat +6.0279 ns, -300.0 ps
   views: 4 failed, tolerance 10 ps

Constraints
-----------

Each mode's SDC is read in the layout tool on the final database with all
three corners and their SPEFs, and written out. The written files source
nothing and give every port budget as a number. Read back on the netlist and
SPEFs, each file names no missing object, leaves no gap in
``check_setup`` and gives the same worst slack at every corner as the mode's
own constraints on the layout. These figures rest on the flow's parasitics
and differ from the sign-off's, which come from its own extraction.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.074
     - +1.947
     - +2.507
     - +0.229
     - +0.126
     - +0.068
   * - mbist
     - +0.074
     - +1.947
     - +2.507
     - +0.229
     - +0.126
     - +0.068
   * - shift
     - +6.261
     - +6.988
     - +7.383
     - +0.238
     - +0.126
     - +0.073

Port budgets count from the clock pin of one register of the block
(``-reference_pin``), the one nearest the mean arrival at all three corners:
``g_pair[3].u_pair.g_two_lanes.u_lane1.product_t[22]`` for ``clk`` and
``u_reg_port.reg_rdata[17]`` for ``reg_clk``. These pins exist only in the
block's netlist. The driving cells of the written files name the slow
library, and the files carry no comments, so the reasons for the case
analysis and the crossing bounds stand only in ``constraints/``.

Open and unchecked
------------------

- Only the functional mode has a timing model. Shift and BIST timing at the
  top rests on the SDC and the flat netlist.
- The model is written and compared by the same timer, so a fault common to
  the model writer and the timer would not show. No second timer read the
  model.
- The layout tool warned that the model leaves out exceptions with
  ``-through`` or ``-to``, which here are the crossing bounds between
  ``clk`` and ``reg_clk``. Every port path agrees with flat timing, so no port
  path depends on them.
- The typical SPEF was not extracted afresh. It is the final report's
  extraction, and the platform has no rules file of its own for that corner.
- The netlist with supplies was linked against the cells' LEF but not run
  through LVS against the GDS.
- The GDS outline, netlist and SPEF items of the check have not been seen to
  fail on a bad view. The model, feed pin, pin shape and constraint items
  have.
- The views, the flow and sign-off read the platform's standard-cell Liberty.
  The kit's own copy differs, and on this layout gave -0.18 ns of setup slack
  at the slow corner (register to register) against +0.07 ns with the
  platform's. The route check reads the kit's copy.
