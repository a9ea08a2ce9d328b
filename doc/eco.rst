Release 1.2: thermal trip as a functional ECO
=============================================

This page describes the engineering change that first added the thermal trip
to release 1.1's routed layout. It did not meet its goal of at most 8,500
rerouted nets, and release 1.2 is now laid out by the flow from its own RTL,
which holds the trip and the mends of four defects (README). The ECO's
scripts and patches stay in ``eco/`` and ``scripts/eco_*.py``, outside the
build and CI, and run at commit ``508712b`` (``make eco`` there); the page
tells the state of that commit.

The ECO adds the thermal trip of the specification (section Thermal
trip) to release 1.1 by an engineering change on release 1.1's routed layout.
Release 1.1's RTL, testbench, reference model, constraints and flow scripts
stay as they are, so that ``make final`` still rebuilds release 1.1's routed
database. The change lives in ``eco/``: patches to the RTL, the reference model
and the testbench that make applies to copies under the build folder, and the
ECO script that edits a copy of release 1.1's routed database.

RTL change
----------

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - registers
   * - ``reg_file``
     - TRIP_LIMIT at 0x00A (reset 0xFFFF) and TRIP at 0x00B (sticky, W1C,
       an event at the clearing edge wins); both readable; ID[7:0] = 2. The
       release's read multiplexer stays as it was, and a second, small one
       gives a 16-bit mask: the ID's change at 0x000, TRIP_LIMIT and TRIP at
       their addresses, 0 elsewhere
     - new: ``trip_limit[15:0]`` (enabled by its write), ``trip[7:0]``
       (every cycle). Changed: none of the existing registers; the read data
       is combinational here and is captured in the register port
   * - ``reg_port``
     - captures the mask with the read data and applies it (exclusive OR)
       as the read data passes to ``reg_clk``, where the crossing has time
     - new: ``core_trip[15:0]`` (beside ``core_rdata``, same enable).
       Changed: ``reg_rdata[15:0]``
   * - ``pulse_width`` (eight)
     - ``trip_event``: in the cycle after a zone is complete, the zone sum
       still holds its total, and its mean is compared there with
       TRIP_LIMIT, off the zone adder's path
     - new: ``trip_check`` and ``trip_event`` (every cycle, under the
       unit's root gate)
   * - ``fire_pulse`` (eight)
     - ``silent`` loaded from TRIP[d] when the widths are loaded (last
       cycle of a slot of a live die); the release's line logic is kept (a
       ``keep`` on its result) and ANDed with ``~silent``
     - new: ``silent`` (same enable, so the same leaf gate, as the width
       registers). Changed: ``fire_line[7:0]``
   * - ``thermal_lane`` (eight)
     - the heat field of the bank's write data is 0 for a silent die, after
       the write-back register
     - changed: none; the banks' ``B_DIN[31:24]`` pins take the gated
       field

Widths in the specification's sense are applied as zero by gating the two
places where the applied widths act: the fire lines and the heat that the
step writes back to the bank. The width registers themselves keep W(k+1), so none of the
1,728 width flops changes. A die's lines are low and its heat is 0 exactly
when the widths it applies are (0, 0, 0): a zero width makes no pulse, and
min(255, 0 + 0) = 0.

Timing of the new paths
^^^^^^^^^^^^^^^^^^^^^^^

- zone sum to ``trip_event``: a 16-bit comparison of the registered zone sum
  with TRIP_LIMIT, which comes from a register in the register file about
  3.5 mm away along the routes; one cycle. The zone adder's own path to the
  mean registers, with 0.23 ns of slack in release 1.1, is left as it is.
- ``trip_event`` (band C) to ``trip`` (register file at the north centre):
  register to register across up to 2.4 mm; one cycle.
- ``trip`` to ``silent`` (band C of every die): register to register, one
  cycle; ``silent`` loads only in a slot's last cycle, but no multicycle
  path is declared for it.
- ``silent`` to ``fire_line`` (one AND after the release's line logic, on a
  path with +0.189 ns of slack at the slow corner in release 1.1) and to the
  bank's write data (one AND after the write-back register).

The ECO's synthesis reads ``eco/synth.sdc``, the functional constraints with
a budget of 2 ns from TRIP_LIMIT to each ``trip_event``: with a whole period
to spare, synthesis built each comparison as a ripple of 16 gates, which
missed setup by up to 1.46 ns once TRIP_LIMIT had crossed the routed block
from a late leaf gate. The budget acts at synthesis only; the sign-off times
the path against the period.

The ``keep`` on the line logic makes synthesis build the release's logic as
it was, so that the ECO finds it in the layout and adds a gate in front of
each changed register, rather than a copy of the whole cone placed anew. The
read path of release 1.1 had 0.225 ns of slack at the slow corner, too little
for any gate after its multiplexer, so the new registers are read through
the mask after capture (run record *Release 1.2*, rounds 1 to 9).

Clocks, gating and scan
^^^^^^^^^^^^^^^^^^^^^^^

Every new flop is a ``clk`` flop. ``trip_event`` hangs below the root gate of
its pulse-width unit, on a leaf net of that gate's tree; ``silent`` on a leaf
net below the leaf gate of its die's width registers, which has the same
enable; ``trip`` and ``trip_limit`` on leaf nets of the register file's
registers; ``core_trip`` behind leaf gates with the enable of
``core_rdata``. Each new flop becomes a scan flop with ``scan_en`` as its
enable and joins the ``clk`` chain of the nearest flop of its clock, after
that flop; the chain grows by one flop for each that joins it, and no chain
ends on a synchroniser's first stage.

The leaf net is chosen once the flop stands on a legal site: among the clock
nets of the registers clocked alike, the one whose driver is nearest and
that has room within the kit's fanout limit of eight. Where the nearest such
driver is a leaf gate more than 100 um away (a leaf gate's output is weak), a
leaf buffer more than 60 um away (most leaf buffers are of the smallest
sizes, sized for the wire they had), or no net has room, a copy of the driver
(the same enable and test enable for a gate; a leaf buffer's copy of at least
the fourth size) stands beside the flop. Its clock input joins the nearest
net with room of the buffer tree that feeds the driver's peers, at the level
of the driver's own input where one lies within 100 um (a leaf net for a
gate, a net that feeds leaf buffers for a leaf buffer), so that its clock
arrives as the driver's does; else the nearest at that level or below, never
a net above it, which feeds a whole branch of the tree (in round 27 of the
run record a gate's copy on a trunk net delayed a branch by 0.31 ns at the
fast corner). A copy's input takes no copy in turn. The layout of commit
``0135cff``, which hung each flop on the leaf of a register beside which it
was first put, and which the legaliser then moved up to 415 um away in the
crowded centre, had clock-pin slews up to 1,095 ps and two leaves of 13 and 9
sinks (run record *Release 1.2*).

A join is judged by the worst clock-pin slew of the net at the slow corner,
on the placement's estimates: it stands where that stays within 0.20 ns, or
grows by 5 ps at most on a net that was over it before; otherwise the next
net in reach is tried, and then a copy. An edit that judged by distance alone
left 37 clock pins over the limit (worst 202.9 ps at the typical corner),
on leaves of the smallest buffers and gates that took one or more new flops.
The bound is loose: routed, 12 pins of two nets stayed over the limit (worst
182.3 ps; run record *Release 1.2*, round 21). Tighter bounds, and a bound
that also reads the sinks of the gates that a net drives, cost setup on the
register file's read and write paths (rounds 18 to 20, 24 and 25), so the
nets over the limit are mended after routing (stage 7 below).

A new flop that samples a net of the layout (``trip_check``, from the zone
decode) does so through a buffer at that net's driver, and so do new cells
that read a net of the layout with less than 2 ns of setup slack before the
edit (on the placement's estimates) more than 30 um from its driver: the held
net grows by one input and a short stub. A buffer that the legaliser moves
more than 30 um off its driver is taken back. The repair that follows, on the
placement's estimates, may remove such a buffer as one that serves no timing
it sees; an edit that kept them all (run record *Release 1.2*, round 18)
gave a worse layout than the one signed off, so they are left to it.

Method
------

``make eco`` runs these stages, each saved as its own database under
``build/pnr/results/ihp-sg13g2/fseq/eco``:

1. patch: applies ``eco/rtl.patch`` to a copy of ``rtl/`` and synthesizes it
   with the release's synthesis script and constraints.
2. cones (``scripts/eco_cones.py``): simulates the new netlist and release
   1.1's routed netlist from the same random values on register, port and
   macro outputs, in 4,096 patterns whose segments are biased so that rare
   values of an address or a count occur. A register or macro pin counts as
   changed where the two differ or where it reads a new register. For each,
   the fan-in cone of the new netlist is copied, except where a net of the
   cone equals a routed net or its complement, which z3 proves before the
   routed net is used. New registers take their clock from a routed register
   that the new netlist clocks by the same leaf gate, or by no leaf gate under
   the same root gate. The result is an edit list of cells, nets and pin
   connections, read by the next stage.
3. edit (``eco/edit.tcl``): on a copy of release 1.1's routed database,
   removes the filler cells, starts incremental global routing, applies the
   edit list, puts each new flop beside the nearest routed register clocked
   alike, makes it a scan flop after that register in its chain with its
   reset, and removes the cells that drive nothing.
4. place: with every other cell locked, the placer spreads the new logic
   from the centre of the pins that it drives and reads, the held drivers of
   the nets that it reads weighing four times more, so that long wires lie
   on new nets rather than on held ones, then legalises it;
   each new flop and gate then joins its clock net as above, and the copies
   of leaf drivers take their sites.
5. repair: slew, capacitance and fanout of the new and reloaded nets, and
   setup on the placement's estimates, with every unchanged cell and net
   marked untouchable; incremental global routing of every net whose pins
   changed ends the session. Setup on the global routes is reported, not
   repaired: it reads several tenths of a nanosecond worse than on extracted
   wires, and a repair there added 166 buffers in the crowded centre.
6. route (``eco/route.tcl``): detailed routing of those nets, the flow's
   repair on extracted wires with every unchanged cell held.
7. clock (``eco/clock_fix.tcl``): on extracted wires at the slow corner, each
   clock net with a register pin over 0.240 ns (about 150 ps at the typical
   corner, the limit) is mended: new registers on it move to a copy of its
   driver beside them, whose input joins the driver's own input net; where
   it has none, a copy's clock input on the input net of its driver moves one
   level up. Only the changed clock nets are routed again. A tighter bound in
   the edit's joins moved many joins and copies at once and cost setup on the
   register file's paths (run record *Release 1.2*, rounds 24 and 25).
8. close (``eco/close.tcl``): a last detailed route where violations stay,
   and filler cells.
9. final: the flow's final report and GDS, from the edited database, as for
   the release.

Equivalence of the ECO's netlist with the patched RTL is proved as for the
release, and the sign-off configuration ``signoff/fseq-eco.toml`` reads the
patched RTL, bench and model and the ECO's layout, with a ``[frozen]`` table
that starts from release 1.1's routed DEF.

Estimate
--------

The review gave the estimate before the first ECO run, from the edit list of
stage 2, and ``signoff/fseq-eco.toml`` bounds each figure at the upper end of
its range (design review, Release 1.2: thermal trip).

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - range, and the goal's bound
   * - cells added
     - 2,000
     - 1,600 to 2,850
   * - cells removed
     - 879
     - 760 to 900
   * - cells resized
     - 15
     - 0 to 80
   * - cells moved
     - 0
     - 0 to 60
   * - nets rerouted
     - 5,000
     - 3,500 to 8,500

The layout of commit ``70d4dc2`` added 2,251 cells, removed 140, resized and
moved none, and rerouted 13,117 nets, over the goal: the estimate counted
the ECO's own nets, not the nets of the start that the router moves to make
room for them in the crowded centre (run record *Release 1.2*, Result of
round 21). The layout of commit ``96f90ba`` (round 37) added 1,774 cells,
removed 144, resized and moved none, and rerouted 11,902 nets, still over
the goal: on round 27's layout, 7,985 of the 9,443 rerouted nets of the start
lie within spacing of the ECO's own new wires and cells (Rounds 29 to 37).
