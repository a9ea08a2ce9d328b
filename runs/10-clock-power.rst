Clock power, skew and cells of release 1.0, and the attempts on them
=====================================================================

Where the clock network's power and skew go in the signed-off layout of
release 1.0 (commit ``9355580``, runs/07-signoff.rst), and what each attempt
to recover them changed. No attempt met the targets of release 1.1. The
best, A9, became release 1.1 after two reviews and a whole sign-off (see
Decision, and the run record *Release 1.1*).

How the figures were made
-------------------------

The tables of section 1 are the output of ``make clock-record
BUILD=<release 1.0 build> CLOCK_SIGNOFF=<its sign-off folder>`` (scripts/clock.mk)
on the layout that release 1.0's sign-off judged:

- ``scripts/clock_structure.tcl`` walks ``clk`` from its pin through buffers,
  inverters and clock gates down to every register and memory clock pin, on
  the layout after the tree (``4_cts.odb``, wires estimated from placement)
  and after routing (``6_final.odb`` with the slow corner's extracted
  parasitics). Levels: *trunk* is the pin down to the 38 root gates (the
  ``u_cg_*`` gates of the RTL), with the registers and the 179 leaf gates that
  no root gate drives; *root* is a root gate's net down to its leaf gates;
  *leaf* is a leaf gate's net down to its registers.
- ``scripts/clock_power.py`` joins those tables with the power of each
  instance from the sign-off's power check (typical corner, full-load workload,
  38.46 mW of clock power), the routed DEF for wire by layer and the
  synthesized netlist for the cells that the layout adds. A cell's switching
  power is that of the net it drives, split between pins and wire by their
  capacitance.

The attempts of section 2 were judged before the whole sign-off by ``make
clock-estimate`` (``scripts/clock_power_estimate.tcl``): the same typical
corner and the activity of release 1.0's workload run, with every cell of the
clock tree given the activity of the gate output (or of ``clk``) above it, so
that a new tree is priced by the gates' measured activity. On release 1.0's
routed layout it reads 38.86 mW against the sign-off's 38.46 mW; after the tree
it reads 36.39 mW. Skew is the project's clock report (range of register
arrivals at the slow corner, ``4_clock.rpt`` after the tree and
``6_clock.rpt`` after routing); slack is the flow's final report.

1. Release 1.0
--------------

Clock power by level and kind
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

mW, typical corner, full-load workload. A root or leaf gate stands at the level
of its clock input and drives the level below.

=====  =========  =====  ========  ====  =====  =====
level  cell kind  cells  internal  pins  wire   total
=====  =========  =====  ========  ====  =====  =====
trunk  buffer     276    1.64      0.48  1.33   3.45 
trunk  inverter   22     0.05      0.07  0.24   0.35 
trunk  root_gate  38     0.12      0.05  0.01   0.19 
trunk  leaf_gate  179    0.33      0.00  0.00   0.33 
root   buffer     1484   5.03      2.63  4.56   12.23
root   inverter   712    0.82      1.56  2.98   5.36 
root   leaf_gate  3002   6.52      0.49  0.19   7.21 
leaf   buffer     74     0.12      0.06  0.19   0.37 
leaf   inverter   7451   1.74      4.32  2.80   8.87 
all               13238  16.39     9.67  12.30  38.36
=====  =========  =====  ========  ====  =====  =====

- The 3,181 leaf gates and the 7,525 buffers and inverters below them cost
  16.8 mW together; the 2,196 buffers and inverters of the root level
  17.6 mW; the trunk's 298 and the root gates 4.0 mW.
- Wire is 12.3 mW and pins 9.7 mW of switching power; the cells' internal
  power is 16.4 mW, 7.0 mW of it in the gates.
- Of the leaf gates, 1,330 pass 80% or more of the clock edges in the
  full-load workload and 1,771 pass 5% or fewer (from the same run's
  activity). The 1,330 cost 3.43 mW of internal power while gating almost
  nothing at full load; the others pay for themselves.

Buffers and inverters by level and role
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A cell that drives one load over less than 10 fF of wire (about 60 um) only
delays its branch; over more, it repeats a long wire.

=====  ========  ==========================================  =====
level  kind      role                                        cells
=====  ========  ==========================================  =====
trunk  buffer    drives 2 or more                            121  
trunk  buffer    drives 1 over a long wire (repeater)        18   
trunk  buffer    drives 1 buffer or inverter nearby (delay)  85   
trunk  buffer    drives 1 clock gate nearby (delay)          22   
trunk  buffer    drives 1 register or memory nearby (delay)  30   
trunk  inverter  drives 2 or more                            7    
trunk  inverter  drives 1 over a long wire (repeater)        14   
trunk  inverter  drives 1 buffer or inverter nearby (delay)  1    
root   buffer    drives 2 or more                            851  
root   buffer    drives 1 over a long wire (repeater)        85   
root   buffer    drives 1 buffer or inverter nearby (delay)  238  
root   buffer    drives 1 clock gate nearby (delay)          177  
root   buffer    drives 1 register or memory nearby (delay)  133  
root   inverter  drives 2 or more                            341  
root   inverter  drives 1 over a long wire (repeater)        104  
root   inverter  drives 1 buffer or inverter nearby (delay)  170  
root   inverter  drives 1 clock gate nearby (delay)          97   
leaf   buffer    drives 2 or more                            50   
leaf   buffer    drives 1 over a long wire (repeater)        13   
leaf   buffer    drives 1 register or memory nearby (delay)  11   
leaf   inverter  drives 2 or more                            4291 
leaf   inverter  drives 1 over a long wire (repeater)        233  
leaf   inverter  drives 1 buffer or inverter nearby (delay)  2566 
leaf   inverter  drives 1 register or memory nearby (delay)  361  
all                                                          10019
=====  ========  ==========================================  =====

Of the 10,019 cells, 3,891 only delay their branch: 138 on the trunk, 815 at
the root level, where the root gates' branches are matched, and 2,938 below
the leaf gates, where each gated net was built as an inverter pair (an
``inv_1`` driving one ``inv_2`` or ``inv_4`` beside it) whatever its size:

=========  ==========  =====================
registers  leaf gates  registers behind them
=========  ==========  =====================
1-2        0           0                    
3-4        50          190                  
5-8        3131        17933                
9-16       0           0                    
17-32      0           0                    
over 32    0           0                    
all        3181        18123                
=========  ==========  =====================

7525 buffers and inverters stand between the 3181 leaf gates and their registers; 3181 of these gates drive 8 registers or fewer, within the kit's fanout limit, and 7525 of the cells (7451 inverters, 74 buffers) stand below them.
Registers by the level that drives them: trunk 135, root 867, leaf 18123.
Deepest clock cell: 18 cells below the pin.

Every leaf gate drives 3 to 8 registers, within the kit's fanout limit of 8,
yet each got its own tree of at least two inverters. The release tree reached
72.7 ps of clock-pin slew at the typical corner (sign-off's clocks check),
against the limit of 150 ps: it is driven about twice as hard as sign-off
asks.

Clock wires
^^^^^^^^^^^

=====  ======  ======  ======  ======  ======
level  Metal2  Metal3  Metal4  Metal5  all   
=====  ======  ======  ======  ======  ======
trunk  1384    4094    20314   31425   57217 
root   13734   28437   105770  185663  333604
leaf   100925  120033  37884   82906   341748
all    116043  152564  163968  299994  732569
=====  ======  ======  ======  ======  ======

Clock nets by level and routing rule

=====  =========  =====
level  rule       nets 
=====  =========  =====
leaf   -          10706
root   -          2182 
root   CTS_NDR_0  52   
trunk  -          220  
trunk  CTS_NDR_0  79   
=====  =========  =====

Clock net capacitance by level (pF, slow corner extraction)

=====  =====  =====
level  pins   wire 
=====  =====  =====
trunk  3.17   9.48 
root   29.63  56.46
leaf   92.23  60.69
=====  =====  =====

The root level carries 334 mm of wire for 3,002 leaf gates, because a unit's
registers are spread: the 90th percentile of the distance of a root gate's
registers from their median point is 0.27 to 2.16 mm (after the tree), over
1 mm for 17 of the 38 (1,097 um for pair 0's map0, 2,158 um for its width0),
where the specification expects each unit within about 300 um of its centre.
The placer spreads them along the logic that they connect to; the record does
not separate those pulls. The 38 trees overlap.

The tree builder gave a non-default rule only to 131 nets at the top. The
routed clock wires carry more capacitance than the tree's estimate: summed over
the nets of each level, the extracted wire capacitance (slow corner, 1.12
times nominal) is 1.27 times the estimate at the leaf level, 1.47 times at the
root level and 1.44 times on the trunk.

Latency after the tree and after routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=======================================  =========  ==========  =====  ======  ============  =====  ======  ==========
branch                                   registers  tree least  mean   latest  routed least  mean   latest  mean shift
=======================================  =========  ==========  =====  ======  ============  =====  ======  ==========
g_pair[0].u_pair.u_cg_fire0              484        2.299       2.345  2.404   2.571         2.611  2.701   +0.266    
u_cg_stream                              296        2.252       2.333  2.403   2.514         2.620  2.807   +0.287    
g_pair[0].u_pair.g_two_lanes.u_cg_lane0  653        2.284       2.336  2.414   2.554         2.622  2.831   +0.286    
g_pair[3].u_pair.u_cg_fire1              484        2.326       2.367  2.409   2.586         2.628  2.684   +0.262    
g_pair[3].u_pair.u_cg_fire0              484        2.312       2.357  2.405   2.593         2.635  2.685   +0.277    
g_pair[3].u_pair.u_cg_map1               406        2.311       2.356  2.426   2.596         2.644  2.725   +0.288    
g_pair[3].u_pair.u_cg_width1             642        2.279       2.349  2.408   2.579         2.649  2.746   +0.300    
g_pair[0].u_pair.u_cg_map1               406        2.294       2.332  2.398   2.575         2.653  2.839   +0.321    
g_pair[2].u_pair.u_cg_fire1              484        2.274       2.360  2.416   2.558         2.654  2.727   +0.293    
g_pair[0].u_pair.u_cg_fire1              484        2.262       2.339  2.397   2.579         2.665  2.763   +0.326    
g_pair[1].u_pair.u_cg_fire0              484        2.295       2.365  2.410   2.577         2.668  2.775   +0.303    
g_pair[2].u_pair.u_cg_fire0              484        2.283       2.337  2.397   2.614         2.672  2.763   +0.335    
g_pair[0].u_pair.u_cg_map0               374        2.301       2.350  2.390   2.631         2.674  2.740   +0.324    
g_pair[1].u_pair.g_two_lanes.u_cg_lane0  653        2.256       2.327  2.379   2.610         2.679  2.841   +0.352    
g_pair[2].u_pair.u_cg_width0             642        2.285       2.347  2.415   2.580         2.680  2.909   +0.333    
g_pair[2].u_pair.u_cg_map1               406        2.306       2.381  2.429   2.616         2.681  2.806   +0.300    
g_pair[1].u_pair.u_cg_fire1              484        2.302       2.350  2.417   2.624         2.686  2.786   +0.336    
registers without a root gate            1076       2.275       2.348  2.432   2.548         2.691  2.975   +0.344    
g_pair[3].u_pair.u_cg_width0             642        2.263       2.343  2.395   2.625         2.699  2.915   +0.356    
g_pair[0].u_pair.u_cg_width0             642        2.270       2.347  2.409   2.545         2.704  2.874   +0.357    
g_pair[1].u_pair.u_cg_map1               406        2.299       2.368  2.413   2.618         2.704  2.801   +0.336    
g_pair[2].u_pair.u_cg_map0               374        2.323       2.393  2.450   2.652         2.709  2.807   +0.315    
g_pair[0].u_pair.g_two_lanes.u_cg_lane1  653        2.267       2.350  2.430   2.602         2.711  2.929   +0.362    
g_pair[0].u_pair.u_cg_width1             642        2.256       2.348  2.397   2.609         2.716  2.819   +0.368    
g_pair[1].u_pair.u_cg_map0               374        2.313       2.346  2.397   2.666         2.716  2.941   +0.370    
g_pair[3].u_pair.u_cg_map0               374        2.314       2.353  2.423   2.657         2.719  2.817   +0.367    
g_pair[2].u_pair.g_two_lanes.u_cg_lane0  653        2.291       2.351  2.418   2.616         2.729  3.060   +0.377    
g_pair[1].u_pair.u_cg_width1             642        2.257       2.352  2.412   2.620         2.730  2.867   +0.378    
g_pair[1].u_pair.g_two_lanes.u_cg_lane1  653        2.260       2.338  2.397   2.645         2.734  2.878   +0.396    
g_pair[1].u_pair.u_cg_table              82         2.318       2.370  2.423   2.667         2.742  2.821   +0.372    
u_cg_bist                                73         2.287       2.366  2.411   2.632         2.749  2.859   +0.383    
g_pair[1].u_pair.u_cg_width0             642        2.260       2.342  2.404   2.683         2.757  2.912   +0.415    
g_pair[3].u_pair.g_two_lanes.u_cg_lane1  653        2.279       2.348  2.406   2.671         2.767  2.908   +0.419    
g_pair[2].u_pair.u_cg_width1             642        2.284       2.350  2.416   2.687         2.771  2.919   +0.421    
g_pair[2].u_pair.u_cg_table              82         2.309       2.380  2.417   2.675         2.778  2.864   +0.398    
g_pair[3].u_pair.u_cg_table              82         2.296       2.369  2.401   2.687         2.796  2.856   +0.427    
g_pair[3].u_pair.g_two_lanes.u_cg_lane0  653        2.288       2.361  2.433   2.670         2.822  3.024   +0.461    
g_pair[2].u_pair.g_two_lanes.u_cg_lane1  653        2.276       2.343  2.416   2.752         2.831  3.030   +0.488    
g_pair[0].u_pair.u_cg_table              82         2.290       2.350  2.384   2.721         2.831  2.966   +0.481    
all                                      19125      2.252       2.350  2.450   2.514         2.702  3.060   +0.352    
=======================================  =========  ==========  =====  ======  ============  =====  ======  ==========

Skew after the tree 0.199 ns, after routing 0.546 ns.
Of the mean shift of the 38 gated branches from the tree to routing, the way from the pin to the root gate takes +0.151 to +0.256 ns (mean +0.217), and the way below the root gate +0.042 to +0.285 ns (mean +0.137).
Spread of the branch means after routing: 2.611 to 2.831 ns; widest spread inside one branch 0.444 ns.

Routing adds 0.35 ns to the mean latency and spreads it: the branches' means,
within 0.07 ns of each other after the tree, lie 0.22 ns apart after routing,
and the latest registers (3.06 ns) are those of pair 2's lane 0. Between the
pin and the root gates the shift is 0.15 to 0.26 ns, below them 0.04 to
0.29 ns, so the skew grows from 0.20 to 0.55 ns. Two differences between the
tree's estimate and the extraction are known: the wire capacitance above, and
the cut resistance, 2 ohms in the platform's estimates against the LEF's 20
ohms below Metal5 in extraction (``flow/via_resistance.tcl``), on nets that
climb to Metal5. This record does not split the shift between them.

Cells that the layout adds
^^^^^^^^^^^^^^^^^^^^^^^^^^

=========================================  =====
kind                                       cells
=========================================  =====
timing repair                              16505
clock tree                                 10039
hold repair                                4107 
design repair (slew, capacitance, fanout)  2997 
tie cells                                  2717 
port buffers                               1285 
scan output buffers                        32   
antenna diodes                             14   
all but fill                               37696
=========================================  =====

The synthesized netlist has 108,415 cells and 20 memories; the placed layout
140,381 cells and the memories. The difference of 31,966 is the 37,696 cells
above less 5,730 synthesized cells that timing repair removed (mostly buffers
and logic that it rebuilt). Timing repair is the largest part, then the clock
tree and hold repair. The tie cells hold the reset pins of scan flops whose
registers have no reset.

2. Attempts
-----------

Each attempt started from release 1.0's placement (``3_place.odb`` of commit
``9355580``) and changed only what its line says. The hooks were in
``flow/trials/`` and ``tools/trials/`` (not part of the flow, and removed
after release 1.1; commit ``b14f580`` holds them), and the tree builder's settings of
each attempt, with the commands that ran them, are listed in tools/README.rst
(Clock tree trials). From A3 to A10, each leaf gate stands at the centre of
its registers (``flow/trials/place_leaf_centre.tcl`` in the place stage); A11
was placed anew and A12 and A13 on release 1.0's placement. Clock power is the
estimate described above (mW); skew and slew are at the slow corner (ns);
slack is the flow's final report (setup at slow, hold at fast).

.. list-table::
   :header-rows: 1

   * - attempt
     - cause it aims at
     - tree cells
     - clock after tree
     - skew / slew after tree
     - clock routed
     - skew / slew routed
     - setup / hold
   * - release 1.0
     -
     - 10,019
     - 36.39
     - 0.202 / 0.087
     - 38.86
     - 0.546 / 0.113
     - +0.121 / +0.070
   * - A1: tree on the clock pins' and root gates' nets only (``-clk_nets``); leaf gates drive their registers
     - inverter pairs below leaf gates
     - 2,384
     -
     - 2.916 / 2.673
     - not routed
     -
     -
   * - A2: leaf gates whose registers and wire come to 26 fF or less end the tree and drive their registers (532 gates)
     - the same, where the gate can drive its registers
     - 8,949
     - 37.48
     - 0.230 / 0.191
     - not routed
     -
     -
   * - A3: A2 with every leaf gate placed at the centre of its registers (553 gates qualify)
     - the same, with shorter leaf nets
     - 9,030
     - 37.13
     - 0.229 / 0.177
     - not routed
     -
     -
   * - A4: A3 with the tree's slew aim at 0.18 ns
     - a tree driven twice as hard as the slew limit asks
     - 5,639
     - 33.07
     - 0.296 / 0.185
     - 35.12
     - 0.665 / 0.221
     - +0.085 / +0.072
   * - A5: gates centred, slew aim 0.18 ns, no gate ends the tree
     - the over-driven tree
     - 8,636
     - 31.88
     - 0.296 / 0.181
     - 33.85
     - 0.703 / 0.214
     - +0.137 / +0.102
   * - A6: A5 with a copy of each root gate in every other slice that holds 8 or more of its sinks (28 copies, 933 sinks)
     - overlapping root trees
     - 4,487
     - 31.62
     - 0.299 / 0.192
     - not routed
     -
     -
   * - A7: A5 built of buffers alone
     - the inverter pairs
     - 3,512
     - 31.79
     - 0.285 / 0.199
     - 33.89
     - 0.633 / 0.216
     - +0.175 / +0.071
   * - A8: release 1.0's tree settings on the centred leaf gates, clock wires estimated at 1.4 times the platform's capacitance (``set_wire_rc -clock``)
     - the estimate's low wire capacitance
     - 9,825
     - 36.81
     - 0.194 / 0.088
     - 39.42
     - 0.722 / 0.120
     - +0.138 / +0.070
   * - A9: A7 with ``-apply_ndr full``
     - wire capacitance and spread after routing
     - 3,512
     - 31.79
     - 0.285 / 0.199
     - 33.20
     - 0.532 / 0.230
     - +0.106 / +0.073
   * - A10: A9 with the slew aim at 0.16 ns
     - slew margin at the typical corner
     - 5,911
     - 33.57
     - 0.300 / 0.166
     - 35.20
     - 1.130 / 0.206
     - +0.082 / +0.072

   * - A11: A9's tree settings, with each die pair's cells held to its slice in global placement (a 200 um band at the centre left to the shared units), on a netlist whose cells carry their module's path
     - root trees spread over 1 to 2.5 mm
     - 3,227
     - not comparable
     - 0.272 / 0.205
     - failed global route
     -
     -
   * - A12: A9's tree settings with the LEF's cut resistance in the estimates before the tree, on release 1.0's placement (leaf gates not moved)
     - the estimate's low cut resistance
     - 3,253
     - 39.17
     - 0.265 / 0.198
     - 40.49
     - 1.494 / 0.222
     - +0.110 / +0.072
   * - A13: A9's tree settings with a sink slew limit of 0.2 ns beside the slew aim of 0.18 ns, on release 1.0's placement
     - slew margin at the registers alone
     - 5,867
     - 46.75
     - 0.279 / 0.169
     - 47.84
     - 0.773 / 0.190
     - +0.067 / +0.074

   * - A14: A9 with a ``sg13g2_buf_16`` at the root of the tree
     - A9's weak trunk: its root cell drove 147 fF with 0.25 ns of slew and each trunk stage took about 0.39 ns
     - 3,785
     - 32.66
     - 0.283 / 0.194
     - 34.25
     - 0.688 / 0.219
     - +0.072 / +0.071

What each decided:

- A1: with only the clock pins' and root gates' nets named, the builder built
  no tree below any leaf gate, and leaf gates whose registers lie up to
  2.2 mm apart (1% of them span over 555 um) drove them unbuffered: 2.7 ns of
  slew. Rejected.
- A2, A3: letting a leaf gate drive its registers itself costs more than the
  inverter pair it saves (+1.1 and +0.7 mW): the ``slgcp_1`` gate's own
  internal power grows with the load. Centring the gates qualified only 21
  more, because the registers' own spread sets the net. Rejected.
- A4, A5: aiming the tree at 0.18 ns of slew at the slow corner saves 4.5 mW
  after the tree and 5.0 mW routed (A5), but the routed slew reaches
  0.21 to 0.23 ns at the slow corner, about 0.14 to 0.15 ns at the typical one
  by release 1.0's ratio (0.113 to 72.7 ps), at sign-off's 150 ps limit, and
  the routed skew grows to 0.67 to 0.70 ns.
- A6: copies of the root gates by slice saved 0.26 mW for 28 new gates and
  enables that cross slices. Rejected.
- A7: buffers alone build the same power with 5,124 fewer cells than A5.
- A8: the clock wire setting did not change the tree at all (A7 with it built
  the identical tree), so the builder does not take its estimate from it. A8
  also shows how far routed skew moves with a small change: release 1.0's tree
  settings on leaf gates moved by a median of 23 um give 0.722 ns against
  0.546.
- A9: the non-default rule on every level above the registers gives the best
  routed power (33.20 mW, 5.66 mW below release 1.0 by the same estimate) and
  skew (0.532 ns), but 0.230 ns of routed slew at the slow corner.
- A10: a slew aim of 0.16 to keep margin at the typical corner built a tree
  with one late branch (3.49 ns) and 1.13 ns of skew.
- The router's repair of a routed clock tree, with a skew bound of 0.3 ns on
  A5's routed layout, undid its only round: its own measure of skew rose from 790 to 934 ps, with
  setup at -35.7 ps and hold at -161 ps in its trial.
- Placement regions for the four die pairs, to keep each unit in its slice,
  could not be placed at first (GPL-0303): a region takes its members alone,
  and the flat netlist's 80,000 cells without a hierarchical name cannot be
  given to a pair; regions that cover the core leave the others no room.
- A11 synthesized the same RTL with every cell named after its module's path
  (109,220 cells, area +0.08%), so that each pair's 25,594 cells could be
  held to its slice, with the 6,864 cells of the shared units in a 200 um band
  at the centre, under their pins, and the regions removed after global
  placement. Global routing failed with congestion (GRT-0116): 17% of the die
  asked for more than detailed routing can fill, up to 232% near the sensor
  pins at the south centre, where 2,425 nets had to cross one edge. The
  clock estimate is not comparable there, because the new cell names miss the
  activity file's. Rejected; the units' spread follows their connections to
  the shared units and across pairs.
- A12: the LEF's 20 ohms a cut in the estimates made the tree larger (39.17 mW
  after the tree) and its routed skew 1.49 ns. Rejected.
- A13: a separate slew limit at the registers made the tree buffer far more
  (46.75 mW after the tree). Rejected.
- A14: a strong root cell cut the insertion after the tree from 2.59 to
  2.28 ns, but routed, the skew rose to 0.688 ns and setup fell to +0.072 ns.
  Rejected.
- A15: telling global placement not to spread registers along long late
  paths, to test whether that spreads the units, gave a placement identical
  byte for byte to release 1.0's (and to A3's with the leaf gates centred),
  so the units' spread does not come from that step. The same runs show that
  the placement rebuilds exactly.

3. Causes of the routed skew, and attempts A16 to A28
------------------------------------------------------

The routed skew of every attempt was read path by path on its latest
register, with the tree's estimate (``4_cts.odb``) beside the extraction
(``6_final.odb``, slow corner):

- A19's latest register (3.35 ns routed, 2.30 ns after the tree) sits
  behind a root-level net of pair 2's map 0: a ``sg13g2_buf_16`` driving five
  loads spread over 0.8 x 0.9 mm. The router took that net down to the die's
  south edge and back in a staircase of short Metal4 and Metal5 steps,
  3,539 um in all, and its far load saw 1.20 ns of slew against 0.17 ns in
  the estimate. A22's latest register has the same kind of net, 5,283 um
  routed, 1.58 ns of slew.
- A21's latest register (4.22 ns) sits behind ten stages below pair 0's
  lane 0 gate, five of them weak (``inv_1``, ``inv_2``, ``buf_2``). Their
  nets, 130 to 310 um, were routed at their bounding box, but carried 1.6 to
  2.6 times the estimated capacitance (0.016 pF estimated, 0.041 pF
  extracted on one ``inv_1`` net), and each of those five stages came 0.05 to
  0.15 ns later than estimated.
- Over all of release 1.0's clock nets, the extracted wire capacitance
  (typical) is 1.05 times the estimate on nets under 50 um of bounding box,
  1.30 at 100 to 200 um, 1.36 at 400 to 800 um and 1.47 at 800 to 1,600 um.
  Routed length is 1.11 to 1.19 times the bounding box on average. Release
  1.0 has 88 clock nets routed over 1 mm, A9 127.

The tree is therefore balanced on estimates that are right for short nets
and low for long ones, and a few long nets, routed with detours, decide the
latest registers. Which nets those are changes with small changes of
placement or settings, so routed skew moves by 0.4 ns or more between
attempts whose trees differ little (A9 and A22, A19 and release 1.0).

.. list-table::
   :header-rows: 1

   * - attempt
     - cause it aims at
     - tree cells
     - clock after tree
     - skew / slew after tree
     - clock routed
     - skew / slew routed
     - setup / hold
   * - A16: A9 with estimates taken from the extraction rules from placement on (``LAYER_PARASITICS_FILE=tools/trials/estimates.tcl``), placed anew
     - low capacitance in the estimate
     -
     - 34.41
     - 0.311 / 0.196
     - not estimated
     - 0.603 / 0.297
     - +0.119 / +0.071
   * - A17: A9 with a price on power in placement and repair (``tools/trials/power_place.tcl``, 1% of power worth 1% of area), placed anew
     - root trees over units spread 1 to 2.5 mm
     -
     - 31.25
     - 0.270 / 0.191
     - not estimated
     - 1.118 / 0.225
     - -0.783 / +0.070
   * - A18: A16 and A17 together
     - both
     -
     -
     - 0.384 / 0.185
     -
     - 1.130 / 0.330
     - +0.093 / +0.072
   * - A19: release 1.0's tree settings with estimates from the extraction rules, placed anew
     - low capacitance in the estimate
     -
     -
     - 0.251 / 0.096
     -
     - 0.947 / 0.126
     - +0.063 / +0.071
   * - A20: A9 with at most 300 um between tree cells, on A9's placement
     - long tree nets
     - 5,573
     -
     - 0.227 / 0.208
     - 44.48
     - 0.572 / 0.231
     - -0.296 / +0.071
   * - A21: release 1.0's tree settings with at most 300 um between tree cells
     - long tree nets
     -
     -
     - 0.186 / 0.086
     -
     - 0.778 / 0.111
     - +0.046 / +0.071
   * - A22: A9 without ``sg13g2_buf_1`` in the tree, on A9's placement
     - weak cells on nets with more capacitance than estimated
     - 5,621
     -
     - 0.317 / 0.180
     -
     - 1.180 / 0.231
     - +0.126 / +0.071
   * - A23: A9's tree settings on release 1.0's placement (leaf gates where the placer left them)
     - whether A9 needs its leaf gates moved
     - 3,439
     -
     - 0.265 / 0.199
     - 33.76
     - 0.969 / 0.254
     - +0.130 / +0.071
   * - A24: the router's routed clock repair on A9's routed layout, judged by skew alone
     - routed skew, mended with extracted wires
     -
     -
     -
     -
     - 0.615 before, 0.769 after its round, which it undid
     - -0.072 / -0.060 in its round

   * - A25: release 1.0's routed layout, extracted at the slow corner, with the tree's buffers and inverters resized (larger only where their row has room) until the registers fit a 0.28 ns window, then legalised and routed again (``flow/trials/clock_eco.tcl``)
     - routed skew, mended on extracted wires
     - 204 resized
     -
     -
     -
     - late arrivals 2.639 to 3.213 ns before, 2.752 to 3.197 ns after
     - -0.034 / -0.038 before repair

   * - A26: A9, with each of the tree's 2,291 own nets (those that reach no register) held to 1.25 times its bounding box, or 40 um more, in routing (``tools/trials/clock_routes.tcl`` before global routing)
     - detoured tree nets
     - 3,512
     - 31.79
     - 0.285 / 0.199
     - 33.20
     - 0.529 / 0.230
     - +0.105 / +0.071
   * - A27: A26, with those nets held to Metal4 and Metal5 as well
     - tree nets on the layers that the estimate assumes
     - 3,512
     - 31.79
     - 0.285 / 0.199
     - not estimated
     - 0.605 / 0.235
     - -0.824 / +0.071
   * - A28: A10 (slew aim 0.16 ns), with its 4,511 own nets held in length as in A26
     - A10's late branch; slew margin at the typical corner
     - 5,911
     - 33.57
     - 0.300 / 0.166
     - 35.16
     - 0.846 / 0.203
     - +0.056 / +0.071

What each decided:

- A16, A19: estimates from the extraction rules made the trees larger and
  their routed skew no better (0.60 and 0.95 ns); the detoured and long nets
  remain. Rejected.
- A17, A18: a price on power in placement pulled registers of a clock
  together but cost 0.78 ns of setup and a hard detailed route (23,688
  violations at its third pass before it converged). Rejected.
- A20, A21: cells every 300 um at most make the tree 1 ns deeper, and the
  routed skew no better (0.57 and 0.78 ns); A20 also missed setup by 0.3 ns and
  drew 44.5 mW. Rejected.
- A22: without the weakest buffer the tree drove harder and one long net
  decided the skew (1.18 ns). Rejected.
- A23: A9's settings without the leaf gates at their registers gave 0.97 ns
  of skew, 160 ps of slew at the typical corner (over the 150 ps limit) and a
  fire-port register 0.35 ns off the mean (over 0.3). A9 needs its leaf gates
  moved.
- A24: the repair changed 709 cells of the tree; rerouted and extracted,
  its own measure of skew rose from 615 to 769 ps, and it undid the round.

- A25: sizing alone, on extracted wires, cannot reach the late end. The
  early registers were brought up from 2.64 to 2.75 ns, but the cells above
  the latest registers (3.19 ns) had no room to grow in rows at 73%
  placement density; a first version without the room test reached 3.08 ns
  before legalising, and then moved 202 of 549 resized cells more than
  10 um, which undid it (2.716 to 3.285 ns routed). Slack also fell below
  zero (setup -0.034 ns, hold -0.038 ns, before any repair). The skew it
  leaves, about 0.44 ns, is not worth a layout that needs its slack
  repaired again. Rejected.

- A26: with no tree net allowed a detour, A9 routed almost as before
  (0.529 ns against 0.532), so A9's latest registers are not set by detours.
- A27: with the tree nets on Metal4 and Metal5 alone, setup fell to
  -0.82 ns (the paths were not traced). Rejected.
- A28: the bound took A10's skew from 1.13 to 0.85 ns, still far over
  release 1.0's, and setup fell to +0.056 ns. Rejected.

Clock power estimates (routed, full load) are those of ``make clock-estimate``;
A16 to A19, A22 and A27 were judged on skew and slack before any estimate.
Attempts A16 to A19 started from release 1.0's floorplan, A20, A22 and A26 to
A28 from A9's placement, A21 and A23 from release 1.0's, and A24 and A25 from
a routed layout.

Decision
--------

No attempt met a target of release 1.1 (clock power at most 30 mW, total at
most 148 mW, routed skew at most 0.35 ns). Each target was missed by three
or more attempts aimed at different causes:

- Clock power, best 33.20 mW (A9 and A26, estimate), after the slew aim
  (A4, A5), buffers alone (A7), the rule on every level (A9), a power price in
  placement (A17) and bounded tree nets (A26). What remains is the leaf gates'
  own internal power (7.0 mW in release 1.0, 3.43 mW of it in the 1,330 gates
  that pass 80% or more of the edges at full load) and the root level's trees
  over units spread across 1 to 2.5 mm. Both are causes in the clocking that
  the specification describes, and the change to the leaf gates was stopped
  by its reviews (*Design review*, Leaf gates on registers enabled most of
  the time).
- Total power, best about 150.7 mW (release 1.0's 156.37 mW less A9's
  5.66 mW).
- Routed skew, best 0.529 ns (A26), after better estimates (A8, A12, A16,
  A19), shorter tree nets (A20, A21, A26 to A28), a stronger trunk (A14), the
  router's clock repair (A24) and resizing on extracted wires (A25). Routing
  adds 0.25 to 1.23 ns that the tree does not see, decided by a few long or
  detoured nets and by weak cells on nets that carry twice their estimated
  capacitance (section 3); which nets those are changes from run to run, and
  the cells above the latest registers have no room to grow at 73% placed
  density.

The best attempt, A9, was proposed for release 1.1 and reviewed before a
release build (*Design review*, Clock tree of attempt A9 proposed for release
1.1, rows G20 to G33). A rebuild from an empty folder at eight threads gave
the same placement, tree and routed DEF as the trial (``3_place.odb`` and
``4_cts.odb`` equal byte for byte, ``6_final.def`` equal). The review found
two blocking faults: A9 is worse than release 1.0 in setup at slow
(+0.106 against +0.121 ns), routed skew at fast (0.341 against 0.219 ns) and
clock-pin slew, and its slew at the typical corner (145 ps) sits 5 ps under
the sign-off limit with no repair but a new tree. The whole sign-off of A9's
layout then read setup +0.188 ns, hold +0.070 ns and 141.7 ps of slew, and a
follow-up review (rows G34 to G39) allowed a release build under named
conditions. A9 is release 1.1 (run record *Release 1.1*).
