Release 1.2: thermal trip as a functional ECO
============================================

Release 1.2 adds the thermal trip of the specification (section Thermal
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
       an event at the clearing edge wins); both readable; ID[7:0] = 2
     - new: ``trip_limit[15:0]`` (enabled by its write), ``trip[7:0]``
       (every cycle). Changed: none of the existing registers; the read data
       is combinational here and is captured in the register port
   * - ``reg_port``
     - none in the source; its read-data capture register takes the wider
       read multiplexer
     - changed: ``core_rdata`` bits whose read function changes (the ID's
       bits 1 and 0, bits 15 to 0 for the two new addresses)
   * - ``pulse_width`` (eight)
     - ``trip_event``: in the cycle after a zone is complete, the zone sum
       still holds its total, and its mean is compared there with
       TRIP_LIMIT, off the zone adder's path
     - new: ``trip_check`` and ``trip_event`` (every cycle, under the
       unit's root gate)
   * - ``fire_pulse`` (eight)
     - ``silent`` loaded from TRIP[d] when the widths are loaded (last
       cycle of a slot of a live die); the lines are ANDed with
       ``~silent``
     - new: ``silent`` (same enable, so the same leaf gate, as the width
       registers). Changed: ``fire_line[7:0]``
   * - ``thermal_lane`` (eight)
     - the heat of a node of a silent die is 0
     - changed: ``write_data[31:24]`` (the heat field of the write-back)

Widths in the specification's sense are applied as zero by gating the two
places where the applied widths act: the fire lines and the heat that the
step writes back. The width registers themselves keep W(k+1), so none of the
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
- ``silent`` to ``fire_line`` (one AND before the output register) and to the
  lane's heat write-back (one gate in the select of the heat field).

Clocks, gating and scan
^^^^^^^^^^^^^^^^^^^^^^^

Every new flop is a ``clk`` flop. ``trip_event`` hangs below the root gate of
its pulse-width unit, on a leaf net of that gate's tree; ``silent`` on a leaf
net below the leaf gate of its die's width registers, which has the same
enable; ``trip`` on a leaf net of the register file's registers that run
every cycle; ``trip_limit`` behind a leaf gate with its write enable, as
synthesis builds it, hung on the register file's clock. Each new flop becomes
a scan flop with ``scan_en`` as its enable and joins the ``clk`` chain of the
nearest flop of its clock, after that flop; the chain grows by one flop for
each that joins it, and no chain ends on a synchroniser's first stage.

Method
------

``make eco`` runs these stages, each saved as its own database under
``build/pnr/results/ihp-sg13g2/fseq/eco``:

1. patch: applies ``eco/rtl.patch`` to a copy of ``rtl/`` and synthesizes it
   with the release's synthesis script and constraints.
2. cones: compares the new netlist with release 1.1's routed netlist by
   random simulation of both from the same register, port and macro values,
   and lists the registers whose next state changed or that are new. For each,
   the fan-in cone of the new netlist is copied, except where a net of the
   cone computes the same function as a net of the routed netlist, which is
   then used in its place. The result is an edit list of cells, nets and pin
   connections, written by a script and read by the next stage.
3. edit: on a copy of release 1.1's routed database, removes the filler
   cells, applies the edit list, makes each new flop a scan flop in a chain,
   hangs it on its clock net and removes the cells that drive nothing.
4. place: puts each new cell at the centre of the pins that it connects and
   legalises with every other cell held in place.
5. repair: incremental global routing, then repair of slew, capacitance and
   timing on the new nets with the unchanged cells held.
6. route: incremental detailed routing of the new and changed nets, the
   flow's repair on extracted wires, filler cells.
7. final: the flow's final report and GDS, from the edited database, as for
   the release.

Equivalence of the ECO's netlist with the patched RTL is proved as for the
release, and the sign-off configuration ``signoff/fseq-eco.toml`` reads the
patched RTL, bench and model and the ECO's layout, with a ``[frozen]`` table
that starts from release 1.1's routed DEF.

Estimate
--------

The estimate is set before the first ECO run, from the change above, and the
sign-off's own goals for the ECO are set from it (section Review and
estimate of the design review).
