Clock distribution, hold repair and static drop
===============================================

The layout of commit ``32afa56`` met timing with little to spare, but its
clock reached the registers of ``clk`` over 2.40 to 2.96 ns at the slow
corner, its repairs added 8,115 hold cells, and VSS dropped 1.58% against the
limit of 1.6%. This record follows each of these to its cause. All runs
started from the same synthesis at eight threads; the clock figures are from
``scripts/clock_report.tcl`` (register clock pins, macros and gates left
out), after the tree with placement parasitics and after routing with each
corner's extraction.

Clock distribution
------------------

The tree builder balanced every gated branch against the rest of the tree.
The 38 root gates stood at the centre of the strip, beside the enable flops
in the phase sequencer, so the nets below them ran up to 2 mm to their
slices. A path to a lane register of pair 3 crossed five buffers to its root
gate (1.21 ns), seven more below it to a leaf gate (2.72 ns) and two
inverters to the register (2.96 ns)::

   1.214 ^ g_pair[3].u_pair.g_two_lanes.u_cg_lane0.u_cell/GCLK (sg13g2_slgcp_1)
   ...   (clkbuf_0 .. clkbuf_leaf_6 of _000936_, 7 stages)
   2.719 ^ clockgate$_2443/GCLK (sg13g2_slgcp_1)
   2.961 ^ g_pair[3].u_pair.g_two_lanes.u_lane0.sum_delta[4]$_DFFE_PP0P_/CLK

A trunk from the pin to the centre of each die-pair slice was drawn first
(matched buf_16 stages about 600 um apart, fixed before the tree), with the
sinks of each slice moved to its tap and the builder given only the nets
below. The builder does not build a net behind a clock gate unless it is
listed, and this design has 3,224 gated nets:

.. list-table:: trunk attempts, after the tree, placement parasitics
   :header-rows: 1

   * - attempt
     - outcome
   * - trunk, builder on the 4 taps and all 3,220 gated nets
     - the builder's memory reached 27.9 GB within a minute and the run was
       stopped; with its timing trials off it reached 22 GB in 29 s
   * - trunk, builder on the 4 taps, the 38 root nets and ``reg_clk``
     - leaf gates' nets left unbuilt: ``clk`` at 1.29 to 4.17 ns (slow), slew
       up to 1.7 ns, 6,118 hold cells at the tree
   * - trunk, builder from the pin without a list
     - the builder buffered the trunk again: 2.28 to 2.56 ns, no gain

The trunk was therefore dropped, and the structure was changed where the
path above shows the cost: each root gate now stands at the centre of the
sinks it drives, with its enable flop beside it (``flow/place.tcl``), and the
builder works from the pin. The enable flop's own input then crosses the
strip in a full cycle.

Hold repair
-----------

Of the 8,092 hold cells in the final netlist of ``32afa56``, 4,303 led to the
scan data input of a flop and 2,493 to a data input. The chains were
stitched by location alone, so neighbours in a chain hung on different leaf
gates, whose arrivals differ by the skew between branches and by 5% of
their uncommon tree, and every such shift path needed hold cells. The chains
now take the flops of one leaf clock net one after another
(``flow/scan_stitch.tcl``), so most shift paths start and end on one branch.

The repair after routing extracted with the slow corner's capacitance (1.12
times nominal) for both corners. It read hold at +0.059 ns, and the final
report with the fast corner's own extraction (0.88 times) read +0.007 ns. It
now repairs hold a second time on the fast corner's wires, to 0.07 ns
(``tools/route_repair.tcl``, ``flow/corner_rules.tcl``).

Static drop
-----------

The worst drop lay on the cells at x = 1,200 to 2,200 um, between the feed
pins at W/6 and W/2, nearly the same at every height, and 9 to 11 mV already
under the feed straps at the die edge. Each rail enters at six points, and
each feed pin sat on one 6 um TopMetal1 strap, so a sixth of the current ran
along that strap before it spread through Metal5. VSS read worse than VDD
because its Metal5 straps are 4% shorter (92.4 mm against 96.4 mm, cut more
often at macros) and its feed pins stand 38 um further from the worst region.
TopMetal1 carries no signals, so its straps are now 18 um wide; the via
stacks down to the rails stay 5.6 um wide, so Metal2 to Metal4 lose no
tracks (``flow/grid.tcl``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``32afa56``
     - chains by leaf net, old gates
     - chains by leaf net, gates at their sinks
   * - ``clk`` after the tree, slow (ns)
     - 2.224 to 2.452 (skew 0.228)
     - 2.130 to 2.353 (0.222)
     - 2.237 to 2.440 (0.202)
   * - ``clk`` after the tree, fast (ns)
     - 1.001 to 1.198 (0.197)
     - 0.958 to 1.174 (0.216)
     - 1.036 to 1.218 (0.182)
   * - ``clk`` routed, slow (ns)
     - 2.404 to 2.959 (0.554)
     - 2.387 to 3.031 (0.644)
     - 2.398 to 3.076 (0.679)
   * - ``clk`` routed, fast (ns)
     - 1.004 to 1.235 (0.230)
     - 1.014 to 1.314 (0.300)
     - 1.019 to 1.334 (0.315)
   * - hold cells: floorplan, tree, global route, routed
     - 23, 2,190, 3,944, 1,958
     - 23, 1,430, 3,071, 186
     - 23, 962, 1,432, 27
   * - cells without fill, of them clock buffers
     - 143,527; 10,656
     - 139,727; 9,575
     - 138,333; 9,598
   * - flow's final report: setup slow, hold fast (ns)
     - +0.074, +0.068
     - +0.071, +0.041 (hold pass at 0.04)
     - +0.060, +0.071
   * - sign-off setup slow, hold fast (ns)
     - +0.117, +0.067
     -
     - +0.118, +0.005 (before the fast-corner hold pass)
   * - power at typical, of it clock (mW)
     - 155.21, 37.58
     -
     - 154.65, 37.17
   * - static drop VDD, VSS
     - 1.41%, 1.58%
     -
     - 0.50%, 0.62%

The two right columns both have the 18 um straps. The sign-off figures of
the right column come from ``signoff run --only slack,clocks,electrical`` and
``--only power,ir`` on that layout.

Root gates at their sinks halve the hold cells once more and take 1,400
cells off the layout, but the routed tree is 0.12 ns longer at its latest
register than at ``32afa56``, and its skew is wider. That spread is found
after routing in all three layouts, the widest in the two with the chains by
leaf net: the latest registers sit in the shared units near the pin, which
the builder delays by up to 14 stages to match the gated branches, and those
delay stages gain most from the routed wires at the slow corner. The gates
at their sinks are kept, because the sign-off setup slack is the same and
hold, cells and power are better; the late shared units are an open point
of the tree.

Not run
-------

The trunk attempts were judged after the tree and not routed. The old gate
placement with the chains by leaf net was not signed off.
