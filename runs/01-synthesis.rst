Trial synthesis at eight and four lanes
=======================================

The first synthesis of the whole RTL (commit ``d2751d9``) was run at the slow
corner with ``constraints/func.sdc``, registers kept as written and clock
gates inferred (``make synth``). The same script was run once more with the top
parameter ``LANES`` set to 4.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - area with macros (um2)
     - flops behind a gate
   * - 8
     - 108,435
     - 19,214
     - 3,597,596
     - 18,990 (98.8%)
   * - 4
     - 85,202
     -
     -
     -

At eight lanes the count is 3% under the planned 112,000, so nothing was added
or cut. The split differs from the plan: a lane synthesized alone is about
6,500 cells against the plan's 9,500, and the pulse-width datapath about
4,000 a die, because each zone's three curves, droop and saturation are
pipelined over five stages. Flops are 0.94 mm2 of the 1.87 mm2 of cells.

Synthesis's own estimate of the layout met 8 ns with 0.32 ns to spare. Before
any repair, with ideal clocks, its worst path was -1.28 ns, inside a lane's
multiplier (``operand_nbr`` to ``nbr_high_part``):

::

   Note: [FLOW-040] 108435 cells, 19214 of them registers, area 3597595.8;
   the clock of 8.00 ns is met with 0.32 ns to spare, by an estimate of the
   layout (wires, clock tree, buffers at the ports)

The four-lane figure was taken with the same script and the parameter given on
the command line; its flops and gates were not recorded.
