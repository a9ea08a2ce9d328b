Routed, timed and streamed
==========================

This run carries the fixes of the first route (``02-first-route.rst``) and the
final stage. It started from commit ``369ba1a`` with the flow changes in the
work tree, and ran from synthesis to GDS at eight threads in 6 min 58 s
(``make final``). The floorplan check passed.

Changes
-------

- ``flow/grid.tcl``: the Metal5 straps along the strip stop 0.6 um short of
  every macro strap.
- ``flow/macros.tcl``: the line buffers of the end slices stand against the
  core's edge.
- ``tools/route_repair.tcl``: a repair on extracted wires after detailed
  routing, at the slow corner's capacitance and the LEF's cut resistance, with
  0.05 ns of setup and hold in hand.
- Final stage: fill cells without decap cells, ``6_final.odb``, ``.def``,
  ``.v`` and ``.spef`` from the layout tool, the GDS merged by KLayout with the
  block's pin shapes also on the drawing datatype, and the flow's own timing at
  both corners, each with its own SPEF (``reports/.../6_timing_summary.rpt``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - this run
   * - placed, share of the core
     - 70.5%
     - 70.8%
   * - cells at x < 160 um, y > 870 um
     - 2,094 (171 registers)
     - 56 (no register), in band A under the line buffers
   * - global route: Metal3 use
     - 75.9%
     - 60.0%
   * - global route: die over capacity
     - 4.4%
     - 0.3%
   * - global route: setup after repair
     - -0.048
     - +0.511
   * - router violations
     - 5 (Metal5, VDD to VSS)
     - 0
   * - extracted setup before the repair
     - -1.674 (70 ends)
     - -0.547 (18 ends)
   * - setup, slow
     - -1.674
     - +0.106
   * - total negative setup, slow
     - -24.99
     - 0
   * - hold, fast
     - +0.022
     - +0.059
   * - cells and macros over the core, routed
     - 73%
     - 74%
   * - whole flow
     - about 9 min to routing
     - 6 min 58 s to GDS

The repair kept its first round and stopped. Routed, before the repair, its
log read setup -0.547 ns (total -4.912 ns), hold -0.021 ns and 4 pins at or
over their limits; after the first round, setup +0.106 ns, hold +0.069 ns and
no pin over a limit.

It resized 19 cells for setup, and 175 cells and 2,783 hold buffers for hold,
although only 51 ends missed the hold margin. The 2,170 nets that changed were
routed again, without violations after six iterations. The flow's final
report then read:

::

   setup slow: worst 0.106 ns, total 0.000 ns
   hold slow: worst 0.224 ns, total 0.000 ns
   setup fast: worst 2.337 ns, total 0.000 ns
   hold fast: worst 0.059 ns, total 0.000 ns

The worst setup path is BIST's expected data to pair 0's bank 1 comparator
(+0.106 ns), and the worst hold ends are SRAM inputs (+0.059 ns at a line
buffer's address).

Clock tree
----------

``scripts/clock_report.tcl`` ran in the final report. Arrivals are the middle
of the early and late arrival, at the clock pins of registers (macros and clock
gates left out).

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - insertion delay (ns)
     - skew (ns)
     - largest clock-pin slew (ns)
   * - slow
     - ``clk``
     - 2.311 to 2.926
     - 0.615
     - 0.098
   * - slow
     - ``reg_clk``
     - 0.456 to 0.467
     - 0.011
     - 0.046
   * - fast
     - ``clk``
     - 1.000 to 1.288
     - 0.288
     - 0.040
   * - fast
     - ``reg_clk``
     - 0.195 to 0.202
     - 0.007
     - 0.020

.. list-table:: Port registers, farthest from their clock's mean arrival (ns)
   :header-rows: 1

   * - interface
     - registers
     - skew, slow
     - off the mean, slow
     - skew, fast
     - off the mean, fast
   * - ``s_axis_``
     - 206
     - 0.273
     - 0.170
     - 0.086
     - 0.056
   * - ``reg_``
     - 83
     - 0.011
     - 0.006
     - 0.007
     - 0.004
   * - ``fire_``
     - 1,120
     - 0.415
     - 0.255
     - 0.221
     - 0.141
   * - ``sns_``
     - 129
     - 0.170
     - 0.190
     - 0.059
     - 0.077

The tree builder reported 300 ps of skew against ``-max_skew 0.25`` and
10,384 clock buffers, most of them inverter pairs below the 3,181 leaf clock
gates.

A second run after a change of the SRAM wrappers' RTL rebuilt every stage, and
a third rebuilt the floorplan onwards in 5 min 54 s after a comment changed in
the grid script. Both gave the same figures at every stage.

Not checked
-----------

KLayout's DRC and LVS, antennas by the kit's deck, and sign-off were not run on
this layout. The flow times the ``func`` constraints only; ``shift`` and
``mbist`` are left to sign-off. The flow's report reads the SDC written after
the tree, whose port delays refer to the registers chosen then. The merged GDS
already held every pin shape on the drawing datatype (no area of datatype 2 was
left uncovered), so the copy adds no metal on this kit. Typical-corner clock
slew, which sign-off limits to 150 ps, was not measured; it lies below the
slow corner's 98 ps.
