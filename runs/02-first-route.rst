First route
===========

The first run through detailed routing (commit ``599c65b``, ``make route`` at
eight threads, about nine minutes) placed 70.5% of the core and built a clock
tree of 1.92 to 2.21 ns latency. Detailed routing ended after 14 iterations
with five violations, and global routing had left 4.4% of the die over
capacity. The flow had no final stage, so the routed database was timed here
afresh: extracted with the kit's rules and the LEF's cut resistance, with the
capacitance scaled to 1.12 at the slow corner and 0.88 at the fast corner.

Router violations
-----------------

All five are Metal5 spacing between VDD and VSS at x = 3739.4 um, 37.8 um
apart in y, beside the west edge of pair 3's first line buffer:

::

   violation type: Metal Spacing
       srcs: net:VDD net:VSS
       bbox = (3739.3800, 1013.8200) - (3739.5800, 1014.4800) on Layer Metal5

The macro grid stretches a macro's Metal5 strap past the macro's edge to take
the whole of a TopMetal1 strap that overhangs it, by up to 6 um (5.8 um here).
The grid script cut the straps along the strip 6 um short of every macro, so a
VSS strap ended 0.2 um from the end of a VDD macro strap, against 0.21 um of
the rule. Both grids have a pitch of 37.8 um, so the clash repeats on five
rows. ``flow/grid.tcl`` now also stops each strap along the strip 0.6 um (the
widest Metal5 spacing) short of every Metal5 shape that the macro grid drew.

Timing
------

Global routing had reported -0.048 ns. The extracted layout missed by far more:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup, slow
     - total
     - failing ends
     - hold, fast
   * - nominal
     - -1.246
     - -8.69
     - 20
     - +0.008
   * - slow 1.12, fast 0.88
     - -1.674
     - -24.99
     - 70
     - +0.022

Of the 70 failing ends, 42 lie in lane 0 of pair 0. Their paths run from a
register at the core's north-west corner (x 10, y 1081) through a buffer that
drives 570 fF and 0.79 ns of wire to logic in band B (y 665). The corner west of pair 0's
line buffers (x < 160 um, y > 870 um) held 2,094 cells, and its 171 registers
all belonged to that lane and to bank 0's read capture. Row B fills slice 0 to the core's edge (bank 0 starts 7.8 um from
it), so that corner touches band B only across bank 0, and the first global
placement had already put 1,639 cells there. The line buffers of the end
slices now stand against the core's edge (``flow/macros.tcl``), which turns
the corner into a gap beside the channel.

The other failing ends lay on long nets left at weak drivers after routing:
the pulse-width index registers (to -0.47 ns), bank 0's read data in the same
corner, and register-port read-back from pair 3's table. The 12% of extra
capacitance at the slow corner cost these wire-bound paths 0.2 to 0.47 ns.
A repair on extracted wires was added after detailed routing, extracting with
the slow corner's capacitance (``tools/route_repair.tcl``).

Not checked
-----------

The record of the run is its logs and reports under ``build/pnr``. KLayout's
DRC and sign-off were not run on this layout.
