Verification
============

The block is verified by one self-checking testbench (``tb/fseq_tb.sv``)
written from the specification, beside a cycle-exact reference model
(``model/``). The model is driven by the same stimulus and the stream
handshakes that the design accepts. Every cycle, the bench compares
``fire_data``, ``fire_addr``, ``fire_line``, ``s_axis_tready`` and
``sns_ready`` with the model, and it checks the register port by its
handshake and by the data of each transfer. The SRAM wrappers assert that no
macro is enabled in the cycle before, of or after a change of its BIST enable,
and that the two ports of a bank never address one word in the same cycle.
These assertions hold in every run. The wrappers' clocks are gated and stop
in reset, so each quiet-cycle assertion starts its history again after a
reset.

The model and testbench are locked as of release 1.0. Release 1.2's changes
to them are the patches ``bench/model.patch`` and ``bench/tb.patch``, which
``make sources`` applies to copies in ``build/pnr/src``, and the sign-off's
bench runs those copies.

Runs
----

Every run is listed in ``design.json`` and ends with BENCH PASS or BENCH
FAIL. The sign-off takes at most twelve runs, and the twelve below take about
22 s of simulation together on the RTL (``rtl_simulation_s`` of the
sign-off's bench check).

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
       refused commands, table writes while printing; the data of every table
       write's acknowledge against the word's value before the write, on
       every pair, after a read of another word of the same table
   * - ``test=resets``
     - each reset alone, both together, in mid-traffic, at 200 ns, in each
       cycle of a register transfer, a request in the first cycle after each,
       an INIT write cut by a core reset at ten points of its transfer
   * - ``test=sensor``
     - samples at the edge of a step's last cycle, saturated residuals
   * - ``test=bist``
     - BIST refused with columns buffered, run, tables read back as 0, its
       length bounded from 10,240 to 12,000 cycles, nothing printed or stepped
       until INIT; then ``test=bist-reset``: a core reset in each of the three
       passes (2,000, 6,400 and 9,000 cycles after BIST starts), each followed
       by a table write to every pair, then tables, INIT and a two-column page
   * - ``test=underrun``
     - a late mid-page column, a late last column
   * - ``test=pages``
     - two pages with staggers 0 to 7 and a gap, the next page behind the
       last column with another mask
   * - ``test=latency``
     - single drops: the heat of phase p reaches the widths of phase p+2 and
       not those of phase p+1; then ``test=page-end-heat``: the heat of the
       last column's phase 15 (die 0) and phase 14 (die 1) in the widths of
       the next page's phase 0, measured at ``fire_line`` (fire pulse 107
       cycles for both, against 100 without that heat)
   * - ``test=trip-all``
     - the thermal trip (``test=trip``, ``trip-idle``, ``trip-reset`` and
       ``trip-limit`` in one run): the edge that sets each bit, the last pulse
       and the first silent slot, a trip at the end of a page and before a
       core reset, and TRIP_LIMIT written during an idle step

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

SRAM schedule
-------------

No macro may be enabled in a cycle without a read or write that the
schedule asks for. ``bench/sram_schedule_check.sv`` binds a checker to every
macro port and compares its functional enable, read or write and address with
the schedule in every cycle of its clock, outside BIST and from the first core
reset on. It reads the timebase, the slot's step and map flags, INIT, the
stream handshake and the register port's table requests, never a unit's own
enable logic.

.. list-table::
   :header-rows: 1

   * - port
     - expected access
   * - line buffer, read
     - die maps in the slot, cycles 5 to 68, word = cycle - 5; the word must
       stand in the fire logic three cycles later
   * - line buffer, write
     - a stream word accepted for the die two cycles before, at its column and
       word
   * - table, mapper read
     - die 2j in cycle 5+4t, die 2j+1 in cycle 6+4t, word {die, phase+1, t};
       the word must stand in the die's entry register three cycles later
   * - table, register access
     - only while the pair's table request is high: one read of the
       requested word, and for a write then one write
   * - bank, port A
     - the die steps in the slot, node n in cycle n (plus 256 for die 2j+1 at
       four lanes); the word must reach the lane three cycles later
   * - bank, port B
     - the step's write-back in cycles 7 to 262, or INIT writing each word
       once with {0, AMBIENT}

The sign-off's bench may not reach inside the design, so the check runs beside
it: ``make sram-schedule`` runs every run of ``design.json`` with it in the
simulator, and ``make sram-schedule-case`` applies each mutant of
``tests/cases/sram_schedule/`` (a macro enabled once outside its schedule: a
table or line-buffer read one cycle past the window, a second table read in a
register transfer, a table write without its read, an extra bank read or
write-back, an INIT word written twice) and passes only when the check fails
the run with its own message. Both run in CI. The check takes the slot flags
as given, so a fault that moves them moves the expectation too. It does not
judge the data of step write-backs and stream writes, the column bits of a
line-buffer read address, or enables behind a closed clock gate.

Table resets
------------

A core reset asserts at any time, and the tables' contents must survive it.
``make check-table-reset`` reads the synthesized and the final netlist and
traces every functional pin of each table macro, the enable of its root clock
gate, and the clocks of the registers on its pins back to their flops. It
fails on any of those flops with an asynchronous clear or preset in use, on
an A_BIST_EN that is not driven from one flop through buffers, and on
anything that it cannot resolve. The BIST pins act only while A_BIST_EN is 1,
whose flop resets to its idle value 0, and are reported as not checked. On
the netlist of the RTL before release 1.2's change it fails 60 items (``me``,
``we``, ``addr`` and ``en_table`` of each pair), and on the netlist
synthesized before the pin registers lost their own enable gates it fails
104 items, the gates' enables coming from ``slot_cycle``, ``map_die`` and
``table_busy``. ``make check-table-reset-case`` holds it to a small bad
netlist with three faulty tables and a clean one with four. CI runs it on the
synthesized netlist.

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

   pass  scan/shift: 882 shifts of 32 chains, 0 mismatches
   pass  scan/enable: 1 falls and 1 rises sampled, 0 setup and 0 hold violations

Mutants and coverage
--------------------

The sign-off's mutants check catches 30 of 30 mutants over all modules and 18
of 20 in control logic on release 1.2's RTL (sign-off of the sources at commit
``836d9f8``). One survivor is a valid strobe in the pulse-width datapath stuck
at 1 (``rtl/pulse_width.v``), which rewrites the last zone's widths with the
same values until the slot ends. It differs only when DROOP, a knot or
CURVE_BASE is written while a step computes the widths, and the interface
leaves that outcome free, so no test within the specification can catch it.
The other is the BIST controller's pass counter without its reset
(``rtl/mbist.v``). Every BIST start loads the counter before any use of it, so
no output differs and no test can catch it. Coverage reaches 98.9% of lines
(897 of 907) and 97.5% of branches (462 of 474).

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
- The page-end heat test cannot tell a print step from an idle step for a
  die outside the page's mask in the slot after the page, since both change
  nothing with its coefficients; only the model comparisons of other runs
  would. INIT or BIST taking that slot has no test of its own.
- No test cuts a table write with a core reset, and no simulation can show a
  reset inside a macro's timing window. The table reset check is structural:
  it stops at the flops that it finds, so it does not judge reset terms in
  their D inputs or that the table's gate is open during reset.
- The register, latency and BIST runs' new parts ran at four lanes only in
  the simulator, outside the sign-off.
