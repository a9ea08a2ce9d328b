Verification
============

The block is verified by one self-checking testbench (``tb/fseq_tb.sv``)
written from the specification, beside a cycle-exact reference model
(``model/``). The model is driven by the same stimulus and the stream
handshakes that the design accepts. Every cycle, the bench compares
``fire_data``, ``fire_addr``, ``fire_line``, ``s_axis_tready`` and
``sns_ready`` with the model, and it checks the register port by its
handshake and by the data of each transfer. The SRAM wrappers assert that a
macro is enabled only for a read or a write, that no macro is enabled in the
cycle before, of or after a change of its BIST enable, and that the two ports
of a bank never address one word in the same cycle. These assertions hold in
every run.

Runs
----

Every run is listed in ``design.json`` and ends with BENCH PASS or BENCH
FAIL. The eleven runs take about 13 s of simulation together on the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``test=workload``
     - full load: solid fill on all eight dies over 14 columns; prints
       ``FIGURE column_cycles`` and the window of the sustained columns
   * - ``test=half-bar``
     - solid fill with mask 0x0F
   * - ``test=idle``
     - no print data; temperatures decay from AMBIENT through idle steps
   * - ``test=random +seed=1``
     - random tables, coefficients, knots, staggers, masks, data and stream
       gaps; widths driven into saturation
   * - ``test=register``
     - reset values, every field, unused addresses, tables, write-one-to-clear,
       refused commands, table writes while printing
   * - ``test=resets``
     - each reset alone, both together, in mid-traffic, at 200 ns, in each
       cycle of a register transfer, a request in the first cycle after each
   * - ``test=sensor``
     - samples at the edge of a step's last cycle, saturated residuals
   * - ``test=bist``
     - BIST refused with columns buffered, run, tables read back as 0, its
       length bounded from 10,240 to 12,000 cycles, nothing printed or stepped
       until INIT
   * - ``test=underrun``
     - a late mid-page column, a late last column
   * - ``test=pages``
     - two pages with staggers 0 to 7 and a gap, the next page behind the
       last column with another mask
   * - ``test=latency``
     - single drops: the heat of phase p reaches the widths of phase p+2 and
       not those of phase p+1

Mutants and coverage
--------------------

The sign-off's mutants check catches 30 of 30 mutants over all modules and 19
of 20 in control logic. The survivor is a valid strobe in the pulse-width
datapath stuck at 1 (``rtl/pulse_width.v``), which rewrites the last zone's
widths with the same values until the slot ends. It differs only when DROOP,
a knot or CURVE_BASE is written while a step computes the widths, and the
interface leaves that outcome free, so no test within the specification can
catch it. Coverage reaches 98.8% of lines and 97.5% of branches.

Known weaknesses
----------------

- "At most once" for a transfer cut by a core reset is checked only through
  the outcome of idempotent registers, so a write performed twice is not
  seen.
- The unknown-value checks on ``reg_ack`` and ``reg_rdata`` can fire only in
  a four-state simulator.
- Concurrent accesses whose outcome the interface leaves free (a table write
  that overlaps its own read slot, a coefficient written during a step) are
  not tested.
- The bench cannot override ``LANES``, so the four-lane build is simulated by
  no bench run.
- ``scan_out`` is not checked by the bench, because the netlist drives it
  once the chains are stitched.
