Whole sign-off of the rebuilt layout
====================================

A clean clone of commit ``9355580`` was built with ``make signoff
THREADS=8`` into an empty build folder: synthesis, the layout to GDS with the
root gates at their sinks, the chains by leaf net, the 18 um TopMetal1
straps, the new die and the fast-corner hold pass, then the whole sign-off
with ``--record`` and the project's own checks. The flow took 5 minutes to
GDS and the sign-off 43 minutes at eight cores.

::

   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage
     - pass; 104,844 logic cells; 98.8% of lines and 97.5% of branches
   * - structure, crossings, equiv, rtl
     - pass; 11 crossings. The rtl check notes that 1,717 of 63,153
       compare points rest on 20,000 random cycles, not a proof
   * - placement, macros, grid, antenna, routing
     - pass; 0 router violations
   * - parasitics, corners, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass; 57 slack items
   * - drc, lvs
     - pass; DRC without the extra rules and density, as the run prints
   * - power, ir
     - pass; 156.4 mW at the typical corner, drop 0.50% on VDD and 0.61% on
       VSS against 1.6%
   * - gatesim, mutants
     - pass; 22 runs on the synthesized and final netlists; mutants 100%,
       95% in control (survivor 95, as listed in the verification plan)
   * - goals
     - pass; die 5,823,642 um2 (at most 5,830,000), column 4,352 cycles

.. list-table:: worst slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, mbist
     - +0.132
     - +1.899
     - +2.481
     - +0.124
     - +0.104
     - +0.067
   * - shift
     - +6.636
     - +7.203
     - +7.520
     - +0.124
     - +0.104
     - +0.067

Clock at the slow corner: mean latency 2.701 ns, skew 0.517 ns, port skew
0.175 ns, clock-pin slew 73 ps. Power 156.4 mW: macros 54.4, clock 38.5,
sequential 46.8, combinational 16.7, leakage 0.03 mW. 140,381 placed cells,
2.417 mm2 of cells, 72.8% of the core; 10.38 m of wire and 1,144,903 vias.

Own checks
----------

On the same layout, ``make signoff`` ran the route check (no unmatched
constraint, no illegal macro, no open supply, no unrouted net, 0 router
violations, setup +0.323 ns and hold +0.026 ns on the routed database before
the final stage), equivalence of the final netlist to the RTL, the floorplan
and feed-point checks, and the project's checks with their bad inputs:

::

   pass  scan/shift: 874 shifts of 32 chains, 0 mismatches
   pass  scan/enable: 1 falls and 1 rises sampled, 0 setup and 0 hold violations
   pass  unknown/outputs: control outputs: 43061 samples after reset, 0 with an unknown bit
   pass  gating/share: 18990 of 19214 flops behind clock gates, 98.8% (at least 90%)
   pass  outline/aspect: core 4.014 to 1 (4 to 1)

Power and IR by workload
------------------------

``make workloads`` ran the sign-off's power and ir checks once per bench
workload on this layout, 41 minutes at four cores:

.. list-table:: typical corner; cells are sequential, combinational and clock power
   :header-rows: 1

   * - workload
     - total (mW)
     - cells (mW)
     - clock (mW)
     - macros (mW)
     - drop VDD
     - drop VSS
     - at 1.25 times, VDD
     - at 1.25 times, VSS
   * - idle
     - 11.89
     - 11.85
     - 6.62
     - 0.04
     - 0.072%
     - 0.063%
     - 0.089%
     - 0.079%
   * - half-bar
     - 82.49
     - 55.27
     - 21.84
     - 27.22
     - 0.351%
     - 0.422%
     - 0.438%
     - 0.527%
   * - full load
     - 156.37
     - 101.96
     - 38.46
     - 54.41
     - 0.497%
     - 0.607%
     - 0.621%
     - 0.759%

A static drop is linear in current, so the drop at 1.25 times a workload's
power is its measured drop times 1.25. The specification's 2% at 1.25 times
full load is therefore met with 1.24% of the supply left to the chip's grid
on VSS.
