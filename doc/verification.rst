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
FAIL. The eleven runs take about 12 s of simulation together on the RTL
(``rtl_simulation_s`` of the sign-off's bench check).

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
       cycle of a register transfer, a request in the first cycle after each,
       an INIT write cut by a core reset at ten points of its transfer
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

Transfers cut by a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A core reset clears INIT_PENDING and INIT_DONE, so an INIT write that the core
performs a second time after the reset shows at the register port. In
``test=resets`` an INIT write is cut by a core reset at ten points, 22.0 ns to
87.7 ns after its request rises. Every cut write must be acknowledged, with
read data 0 (the value of CTRL), and the STATUS read that follows must show
neither INIT_PENDING nor INIT_DONE. After the last cut the bench waits past the
phase 0 slot of the next column and reads STATUS again, and ``s_axis_tready``
is compared with the model in every cycle, so an INIT completed by a second
performance also fails. At least one cut write must be acknowledged while the
core is in reset, which the port does only for a transfer that the core had
completed, or the run fails as a bench schedule error.

On the RTL the first four points are acknowledged after the reset and the last
six during it. A probe of the command strobe inside the design, used for this
record and not kept in the bench, showed the write performed before the reset
from 43.9 ns on, so the point at 43.9 ns is a write that the core completed
while the port had not yet seen its acknowledge.

The check was seen to fail once. ``tests/cases/reg_port_replay.awk`` changes the
register port so that a transfer cut by a core reset is passed to the core again
when the core is back, in place of its acknowledge. With that port in place of
``rtl/reg_port.v``, and the bench built as the sign-off builds it,
``test=resets`` ends with BENCH FAIL. Its first errors are the STATUS read
against the model and the bench's own check::

   436320.0 ns, column 0 phase 0 cycle 40: ERROR read of 002 gave 00010000,
   expected one of 00000000
   436340.0 ns, column 0 phase 0 cycle 43: ERROR INIT cut by core reset 22.0 ns
   into it was performed after the core came back (STATUS 00010000)

and the points at 22.0 ns to 51.2 ns fail in the same way, among them the one
at 43.9 ns, where the probe showed the write performed twice. The cuts of
AMBIENT earlier in the run pass with that port.

Four lanes
^^^^^^^^^^

The sign-off bench keeps the design at its own ``LANES``, so the four-lane
build runs outside it. ``make -f Makefile -f scripts/bench.mk bench-lanes4``
defines ``BENCH_LANES`` as 4 for the testbench, which passes it to the design
and the model, and runs ``test=workload`` in the simulator against the model.
It fails unless the run passes and ``FIGURE column_cycles`` is 8,448 (16 slots
of 2,048 / 4 + 16 cycles). It stays out of the sign-off and of CI. The first
run printed ``FIGURE column_cycles 8448`` and BENCH PASS, and took 14 s in all
with 4 threads.

Scan shift simulation
---------------------

The scan shift simulation (``make check-scan``) runs on the routed netlist.
It makes eight shifts, one capture edge with ``scan_en`` low and then the
checked shifts, so that ``scan_en`` falls and rises around a capture edge as
the specification (Implementation, Scan) allows. ``scan_en`` changes at the
falling edge, 20 ns after a rising one, and the clock stays low for 40 ns
before the capture edge and before the next shift edge. Only bits shifted in
after the capture are compared at ``scan_out``. Two assertions in
``scripts/scan_shift_tb.sv`` hold every change of ``scan_en`` to that protocol.
``scan_enable_setup`` fails when it changes less than 40 ns before the ``clk``
edge that first samples the new value, and ``scan_enable_hold`` when it changes
less than 3.2 ns after the edge before it. The run fails unless both edges of
``scan_en`` were sampled.

``make check-scan-setup-case`` moves the change to 52 ns after an edge, 8 ns
(one core period) before the next, and ``make check-scan-hold-case`` to 1 ns
after an edge. Each passes only when the chains still shift and the scan enable
item fails on its own assertion. On the final netlist of the current layout
both failed as they should, with lines such as::

   scan_enable_setup: scan_en changed 8.0 ns before the edge at 360.0 ns that sampled it
   scan_enable_hold: scan_en changed 1.0 ns after the edge at 300.0 ns

while ``make check-scan`` printed::

   pass  scan/shift: 874 shifts of 32 chains, 0 mismatches
   pass  scan/enable: 1 falls and 1 rises sampled, 0 setup and 0 hold violations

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

- "At most once" for a transfer cut by a core reset is seen only through
  INIT. The cuts of AMBIENT accept either outcome of the write, because the
  reset restores AMBIENT, and they pass a port that performs a cut write again.
- A cut CTRL write is acknowledged with 0 whether or not the core performed
  it, so the data of that acknowledge cannot show which of the two happened.
- The points of the INIT cuts are timed from the request. A change of the
  port's latency can move them off the window between the edge that performs
  the write and its acknowledge, and the run then fails only if no cut is
  acknowledged during the reset.
- The unknown-value checks on ``reg_ack`` and ``reg_rdata`` can fire only in
  a four-state simulator.
- Concurrent accesses whose outcome the interface leaves free (a table write
  that overlaps its own read slot, a coefficient written during a step) are
  not tested.
- Only the workload runs at four lanes, outside the sign-off, so the
  four-lane build has no gate-level, coverage or mutant check. The watchdogs
  of ``test=random``, ``test=underrun`` and ``test=pages`` are sized for eight
  lanes and stop those runs at four.
- The scan shift simulation has one capture edge and checks none of the
  values captured there. Its assertions check its own stimulus, not a tester's
  program.
- The hold side of the scan enable protocol takes 3.2 ns, the largest input
  delay of ``scan_en``. The functional constraints time its hold from a least
  input delay of 0 ns, so the protocol is stricter than the timing it protects.
- ``scan_out`` is not checked by the bench, because the netlist drives it
  once the chains are stitched.
