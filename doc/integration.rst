Firing sequencer integration notes
==================================

``fseq`` is delivered to the controller ASIC as one flat hard block in IHP
SG13G2: the thermal inkjet firing sequencer of an eight-die printbar, with 20
SRAM macros and its own power grid up to TopMetal1. It runs on a 125 MHz core
clock (``clk``) and a 50 MHz register port clock (``reg_clk``) that is
asynchronous to it. Its function, ports and registers are given in the
specification (*Firing sequencer specification*) and the interface
description (*Firing sequencer interface*). This manual gives what the chip
needs to place, connect, clock, test and power the block.

Release 1.2 adds a thermal trip (section *Thermal trip*) to release 1.1 and
mends four of its defects. It is a new layout, built by the flow from its own
RTL at commit ``4a5adbc`` and signed off by its whole sign-off (SIGNOFF PASS,
run record *Release 1.2's clock tree evened out on extracted wires*). Its outline, layers, grid, feed pins,
macros and pin windows are release 1.1's, from the same floorplan scripts;
its cells, clock tree, routes and scan chains are its own, and its pins lie
at other places within their windows than in the layout of ``a3b5995``
(1,149 of 1,327 pins), which an earlier state of this release shipped. Its
placement, pins and scan chains are those of ``6278caf`` and ``cf0f349``,
earlier states (their placement DEFs, rebuilt, equal its own); its clock
tree, routes and timing differ from theirs, so the chip takes these views in
place of earlier ones.

Each table of figures from a run names that run. Tables that name the layout
of ``17c1896`` (release 1.1) hold figures that the floorplan fixes and that
release 1.2 shares; the others are release 1.2's, from its whole sign-off,
``make workloads`` and ``make views`` on the layout of ``4a5adbc``. The
section *Updating the figures* lists the command that remakes each table
after the layout is rebuilt.

Outline and layers
------------------

The block is placed unrotated (R0), with its north edge toward the image
pipeline and its south edge toward the printhead interface and its pads. The
margin between core and outline is 10.08 um on the west and east sides and
11.34 um on the south and north sides, and the pins and the TopMetal1 straps
cross it to the outline. Coordinates below are in um from the lower-left
corner of the outline.

.. list-table:: Outline (final DEF of ``17c1896``)
   :header-rows: 1

   * - item
     - lower left
     - upper right
     - size
   * - outline
     - (0, 0)
     - (4,799.52, 1,213.38)
     - 5.824 mm2
   * - core
     - (10.08, 11.34)
     - (4,789.44, 1,202.04)
     - 4,779.36 x 1,190.70 um

Mirroring about the vertical axis (MY) keeps every pin on its edge but
reverses the die order from west to east. Any other orientation moves the
stream and register ports off the north edge.

.. list-table:: Layers (final DEF of ``17c1896``)
   :header-rows: 1

   * - layer
     - use in the block
   * - Metal1
     - cell pins, pin access and the supply rails of the cell rows
   * - Metal2 to Metal5
     - signal and clock routing. The SRAM macros use Metal1 to Metal4 inside
       their outlines.
   * - Metal4
     - every signal pin, 0.20 x 0.72 um, at the outline
   * - Metal5
     - supply straps along the strip, 6 um wide, and straps across every
       macro onto its Metal4 supply pins
   * - TopMetal1
     - vertical supply straps over the full height, 18 um wide at a pitch of
       75 um for each rail, and the feed pins. The straps are centred at
       x = 30.08 + 75k for VSS (k = 0 to 63, up to 4,755.08) and at
       x = 67.58 + 75k for VDD (k = 0 to 62, up to 4,717.58).
   * - TopVia2, TopMetal2
     - not used, left to the chip

The block draws on every layer up to TopMetal1, so the chip routes over it
on TopMetal2 alone. The project's TopMetal2 check
(``make check-topmetal2``) finds no TopVia2 or TopMetal2 shape in the GDS of
``4a5adbc``.

Pins
^^^^

Every signal pin sits on Metal4 at the north edge (y = 1,212.66 to 1,213.38)
or the south edge (y = 0 to 0.72). No pin is on the east or west edge. The
fire outputs of die d are ``fire_data[128d+127:128d]``, ``fire_addr[4d+3:4d]``
and ``fire_line[8d+7:8d]``, 140 pins under the die's half of its slice.

The floorplan script (``flow/floorplan.tcl``) gives each group a window,
derived from the die centre (x = 2,399.76) and the core width. The flow
places each pin again inside its window after placement. The pin columns below are the lowest and highest pin centres
of each group in the final DEF.

.. list-table:: Pin windows (``2_1_floorplan.log``) and pin spans (final
   DEF), layout of ``4a5adbc`` (the same as those of ``cf0f349``)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - window from
     - window to
     - pins from
     - pins to
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 66
     - 2,099.76
     - 2,239.76
     - 2,100.48
     - 2,239.68
   * - north
     - ``s_axis_*``
     - 37
     - 2,249.76
     - 2,374.76
     - 2,288.64
     - 2,374.08
   * - north
     - ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n`` (in that order)
     - 4
     - 2,384.76
     - 2,414.76
     - 2,385.60
     - 2,414.40
   * - north
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - 79
     - 2,424.76
     - 2,699.76
     - 2,424.96
     - 2,508.48
   * - south
     - fire outputs of die 0
     - 140
     - 30.08
     - 587.50
     - 292.80
     - 586.56
   * - south
     - fire outputs of die 1
     - 140
     - 627.50
     - 1,184.92
     - 639.36
     - 1,184.64
   * - south
     - fire outputs of die 2
     - 140
     - 1,224.92
     - 1,782.34
     - 1,630.08
     - 1,781.76
   * - south
     - fire outputs of die 3
     - 140
     - 1,822.34
     - 2,339.76
     - 1,954.56
     - 2,339.52
   * - south
     - ``sns_*``
     - 21
     - 2,359.76
     - 2,439.76
     - 2,360.64
     - 2,379.84
   * - south
     - fire outputs of die 4
     - 140
     - 2,459.76
     - 2,977.18
     - 2,785.92
     - 2,976.96
   * - south
     - fire outputs of die 5
     - 140
     - 3,017.18
     - 3,574.60
     - 3,274.56
     - 3,574.08
   * - south
     - fire outputs of die 6
     - 140
     - 3,614.60
     - 4,172.02
     - 3,957.12
     - 4,171.20
   * - south
     - fire outputs of die 7
     - 140
     - 4,212.02
     - 4,769.44
     - 4,212.48
     - 4,748.16

A rebuilt layout can move pins within their windows, and the pin columns must
then be read again from the new DEF. The windows change only with the die.

Supply
^^^^^^

``VDD`` and ``VSS`` enter through six TopMetal1 pins each, 18 x 10 um, three on
each long edge at about W/6, W/2 and 5W/6 of the outline. Each pin is the end
of a TopMetal1 strap of its rail. The chip must reach each of them from its
TopMetal2 grid through TopVia2. The static drop in *Power and IR drop* is
computed with these twelve points as ideal sources.

.. list-table:: Feed pins (centres, ``signoff/fseq.sources.toml``, as in the
   final DEF of ``17c1896``)
   :header-rows: 1

   * - rail
     - x
     - y, south edge
     - y, north edge
   * - VSS
     - 780.080
     - 5.000
     - 1,208.380
   * - VDD
     - 817.580
     - 5.000
     - 1,208.380
   * - VDD
     - 2,392.580
     - 5.000
     - 1,208.380
   * - VSS
     - 2,430.080
     - 5.000
     - 1,208.380
   * - VDD
     - 3,967.580
     - 5.000
     - 1,208.380
   * - VSS
     - 4,005.080
     - 5.000
     - 1,208.380

Every TopMetal1 strap runs the full height of the block, so the chip can also
drop TopVia2 onto straps between the feed pins. That lowers the drop, but it
is outside what the block was signed off with.

Keep-outs
^^^^^^^^^

Inside the block, every SRAM macro has a 40 um halo in which no standard cell
is placed, and the channels between macros in a row are at least 150 um
wide. The macro grid keeps a 2 um halo around each macro. Pins keep 50 um from
the corners. None of these extends past the outline, and the block asks for
no keep-out of its own outside it. The chip's cells and wiring next to the
block keep the kit's spacing to the pins and TopMetal1 straps at the outline.

Fill
^^^^

The block's GDS carries no fill on any layer. Its own density, read by the
kit's density rules on the layout of ``4a5adbc`` (run record *Timing a corner
a session, and the kit's extra DRC and density rules on release 1.2*), is:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - the kit's rules that the block alone misses
   * - Activ
     - 31.0%
     - AFil.g (global, 35% at least)
   * - GatPoly
     - 15.1%
     -
   * - Metal1
     - 29.3%
     - M1.j (global, 35% at least)
   * - Metal2
     - 18.8%
     - M2.j (global), M2Fil.h (33 windows of 800 x 800 um under 25%)
   * - Metal3
     - 26.3%
     - M3.j (global), M3Fil.h (10 windows)
   * - Metal4
     - 21.8%
     - M4.j (global), M4Fil.h (28 windows)
   * - Metal5
     - 41.0%
     -
   * - TopMetal1
     - 47.6%
     -
   * - TopMetal2
     - 0%
     - TM2.c (global, 25% at least)

The chip's fill must therefore reach into the block: Activ and GatPoly fill
in the free rows, and metal fill on Metal1 to Metal4 until every 800 x 800 um
window and the whole die meet the kit's density rules, and TopMetal2 fill
over the block, which holds no TopMetal2 of its own. Fill must keep the kit's
spacing to every shape of the block and stay out of the SRAM macros and their
40 um halos, where the block places no cell either.

Timing, power and static drop were signed off without fill. No fill run was
made, so its effect on timing is not known. Metal fill adds coupling
capacitance on every signal and clock wire of Metal1 to Metal5, which slows
setup paths and the clock tree, so the block should be extracted and timed
again at the chip with the fill in place. The setup slack at the slow corner
(see *Port timing* and the sign-off's figures) is the margin that the fill
may use.

Clocks
------

Both clock pins are on the north edge. Every flop, clock gate and macro is
clocked on the rising edge. In release 1.2 ``clk`` reaches 19,366 register
clock pins through 38 root gates and 3,191 leaf clock gates, and ``reg_clk``
reaches 89. Each root gate is placed near the centre of the sinks that it
drives, and each leaf gate near the centre of its registers. The tree is
built of buffers aimed at 0.21 ns of slew at the slow corner, then its
buffers are sized down where the tree has room and early register nets get a
buffer ahead of them, once as built and once more after routing, on
extracted wires (specification, *Clock distribution*); the clock-pin slew
reaches 144.0 ps at the typical corner (sign-off's limit 150 ps). A
clock port drives at most eight first-level buffers.

.. list-table:: Mean arrival at the register clock pins and the port register
   farthest from it in ns, the same in every mode (check ``clocks`` of the
   whole sign-off of release 1.2, layout of ``4a5adbc``)
   :header-rows: 1

   * - corner
     - ``clk`` mean
     - ``clk`` port register off the mean
     - ``reg_clk`` mean
     - ``reg_clk`` port register off the mean
   * - slow
     - 2.808
     - 0.238
     - 0.516
     - 0.082
   * - typical
     - 1.834
     - 0.152
     - 0.323
     - 0.054
   * - fast
     - 1.261
     - 0.130
     - 0.215
     - 0.037

The sign-off's farthest port register is a stream input register
(``u_stream_in.avail[3][5]``), late by 0.238 ns at the slow corner, within
its bar of 0.5 ns.

.. list-table:: Insertion delay and skew at the register clock pins in ns,
   macros and clock gates left out (flow's final report ``6_clock.rpt`` of
   ``4a5adbc``)
   :header-rows: 1

   * - corner
     - clock
     - least
     - mean
     - latest
     - skew
     - largest clock-pin slew
   * - slow
     - ``clk``
     - 2.605
     - 2.817
     - 3.060
     - 0.455
     - 0.241
   * - slow
     - ``reg_clk``
     - 0.440
     - 0.524
     - 0.591
     - 0.152
     - 0.177
   * - fast
     - ``clk``
     - 1.120
     - 1.263
     - 1.461
     - 0.341
     - 0.104
   * - fast
     - ``reg_clk``
     - 0.180
     - 0.218
     - 0.248
     - 0.068
     - 0.077

The flow's report has no typical corner, and it times the flow's own
extraction, so its means differ from the sign-off's by up to 0.02 ns. The
Liberty timing model carries the insertion delay at all three corners.

.. list-table:: Port registers by interface, farthest from the mean arrival
   of their clock in ns (same report)
   :header-rows: 1

   * - interface
     - registers
     - off the mean, slow
     - off the mean, fast
   * - ``s_axis_``
     - 206
     - 0.234
     - 0.097
   * - ``reg_``
     - 83
     - 0.085
     - 0.038
   * - ``fire_``
     - 1,120
     - 0.239
     - 0.083
   * - ``sns_``
     - 129
     - 0.176
     - 0.073

The specification's port budgets hold while every port register lies within
0.3 ns of the mean arrival (``make check-port-registers``), as all do.

Every port budget below counts from the mean clock arrival at the block's own
registers, not from the clock pin. The chip must deliver the edge at
``clk`` earlier than at its own interface registers by the ``clk`` mean
arrival of each corner (table *Mean arrival at the register clock pins and
the port register farthest from it*, under Clocks), or time the interfaces
with the timing model, which holds that delay. At the pin, the chip's
clocks must meet the conditions that the block was signed off with:

.. list-table::
   :header-rows: 1

   * - clock
     - period, func and mbist
     - period, shift
     - uncertainty (setup, hold)
     - drive assumed at the pin
   * - ``clk``
     - 8 ns
     - 40 ns
     - 0.25 ns, 0.05 ns
     - ``sg13g2_buf_8``
   * - ``reg_clk``
     - 20 ns
     - 40 ns
     - 0.6 ns, 0.05 ns
     - ``sg13g2_buf_8``

The constraints assume a 50% duty cycle. The sign-off keeps no margin for
jitter beyond this uncertainty, so the chip's jitter at the pin must fit
within it. ``reg_clk`` has no phase relation to ``clk`` in any mode.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register port. Both
are active low, assert asynchronously and release through two-stage
synchronisers, so neither needs to be synchronous to a clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone, it does this
   * - ``rst_n``
     - 200 ns (25 ``clk`` and 10 ``reg_clk`` periods), with both clocks
       running
     - resets every ``clk`` register and the configuration registers. Fire
       outputs go to 0, ``s_axis_tready`` and ``sns_ready`` go low, the page
       and INIT_DONE are cleared. Memory contents are kept, the banks'
       unusable until INIT, and a table write cut by the reset leaves its
       word with the old or the new value. The register port takes no new
       request until the core is out of reset. A transfer already passed to
       the core is acknowledged after the reset without being performed
       again, and a read or write so cut returns 0.
   * - ``reg_rst_n``
     - 200 ns, with both clocks running
     - sets ``reg_ack`` and ``reg_rdata`` to 0. The core goes on printing. A
       transfer in flight is performed at most once and never acknowledged.

The specification sets no order between the two. Either may be asserted
alone, or both together. The requester of the register port must share
``reg_rst_n``, so that ``reg_req`` is low while it is asserted.
``scan_mode`` holds both internal resets released.

A bring-up after both resets that keeps to the specification is:

#. Write the coefficients, knots, CURVE_BASE, DROOP, SENSOR_ZONE, AMBIENT and
   the address-primitive tables.
#. Write INIT (CTRL bit 0) and wait for INIT_DONE (STATUS bit 0).
#. Write DIE_MASK and STAGGER, then start the image stream.

``sns_ready`` is high from cycle 1 of the timebase, and
``s_axis_tready`` stays low until INIT has completed.

Port timing
-----------

Input delays are the time after the clock edge that the chip's logic takes
before the data reaches the pin. Output delays are the time before the next
edge that the chip's logic needs after the pin. Both count from the mean
arrival at the block's registers. Every minimum is 0 ns.

.. list-table:: Port budgets, maximum in ns (``constraints/interfaces.sdc``,
   ``constraints/shift.sdc``)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func and mbist
     - shift
   * - image stream, in
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - ``clk``
     - 3.2
     - 16.0
   * - image stream, out
     - ``s_axis_tready``
     - ``clk``
     - 3.2
     - 16.0
   * - register port, in
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rst_n``
     - ``reg_clk``
     - 9.0
     - 16.0
   * - register port, out
     - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 9.0
     - 16.0
   * - fire outputs
     - ``fire_data``, ``fire_addr``, ``fire_line``
     - ``clk``
     - 4.4
     - 16.0
   * - sensor stream, in
     - ``sns_valid``, ``sns_data``, ``sns_die``
     - ``clk``
     - 4.0
     - 16.0
   * - sensor stream, out
     - ``sns_ready``
     - ``clk``
     - 4.0
     - 16.0
   * - core reset and test, in
     - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[30:0]``
     - ``clk``
     - 3.2
     - 16.0
   * - test, out
     - ``scan_out[30:0]``
     - ``clk``
     - 3.2
     - 16.0
   * - test, register chain
     - ``scan_in[31]`` in, ``scan_out[31]`` out
     - ``reg_clk``
     - 8.0
     - 16.0

In func and mbist, ``scan_en`` and ``scan_mode`` are held at 0, and in shift
both are held at 1. Inputs are driven as by ``sg13g2_buf_4`` and every output
drives 20 fF. Timing is signed off with 5% OCV at the slow, typical and fast
corners, each corner in a session of its own. In the table below, setup is
the worst of the setup and output setup checks, and hold the worst of the
hold and output hold checks. In shift both resets are held released, so
recovery and removal are not timed there.

.. list-table:: Worst slack in ns (check ``slack`` of the whole sign-off of
   release 1.2, layout of ``4a5adbc``)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - recovery
     - removal
   * - func, mbist
     - slow
     - +0.286
     - +0.084
     - +0.862
     - +0.378
   * - func, mbist
     - typical
     - +1.892
     - +0.075
     - +3.236
     - +0.185
   * - func, mbist
     - fast
     - +2.468
     - +0.024
     - +3.683
     - +0.085
   * - shift
     - slow
     - +5.059
     - +0.084
     - not timed
     - not timed
   * - shift
     - typical
     - +6.297
     - +0.075
     - not timed
     - not timed
   * - shift
     - fast
     - +6.980
     - +0.024
     - not timed
     - not timed

The worst setup at the slow corner is the BIST write enable into a bank's
read-done register (``u_mbist.bist_wen`` to
``g_pair[3].u_bank1.a_read_done``), and the worst hold at the fast corner is a
scan input into the first flop of its chain (``scan_in[17]`` to
``g_pair[2].u_lb0.u_ram.rdata[22]``, whose clock arrives 0.13 ns after the
mean there); the worst output hold there is ``reg_rdata[12]`` at +0.174 ns.

Timing model
^^^^^^^^^^^^

The timing model is a Liberty model at the slow, typical and fast corners,
written from the routed design. It holds:

- setup and hold from each input port to its registers,
- delays from the registers to each output port,
- the clock pins with their insertion delay,
- area and leakage power.

Paths from register to register inside the block and the crossings between
``reg_clk`` and ``clk`` are not in the model. They are closed by the block's
own sign-off, and the chip's timing cannot see them.

Scan
----

Every flop is a scan flop, stitched by placement into 32 chains with
non-inverting paths from ``scan_in[n]`` to ``scan_out[n]``. The flops of one
leaf clock net follow each other in a chain. No chain ends on the first stage
of a synchroniser.

.. list-table:: Chains (``make check-scan`` on the layout of ``4a5adbc``)
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0, 2, 5, 8, 11, 16, 19, 22, 25, 28
     - ``clk``
     - 624
   * - 1, 3, 4, 6, 7, 9, 10, 12, 14, 15, 17, 18, 20, 21, 23, 24, 26, 27, 29, 30
     - ``clk``
     - 625
   * - 13
     - ``clk``
     - 626
   * - 31
     - ``reg_clk``
     - 89

In shift, ``scan_mode`` and ``scan_en`` are held at 1 and both clocks run at
25 MHz (40 ns) on their own pins. That opens every clock gate, holds the
resets released and disables the macros. The tester changes ``scan_in`` away
from the rising edge and reads ``scan_out`` after it, within the budgets of
*Port timing*. A full load of the longest chain takes 626 shifts (25.0 us).
The project's scan check (``make check-scan``) shifts a pattern through every
chain of the final netlist and compares it at ``scan_out``.

Memory BIST
-----------

Memory BIST runs March C- on every port of the 20 macros, in three passes:
the twelve 512-word macros, then port A of the eight banks, then port B. It is
started and read through the register port:

#. With no page active, no word of a page accepted and no INIT pending,
   write CTRL with bit 1 (BIST_START) set. Otherwise the command is refused
   and CMD_REFUSED (STATUS bit 5) is set.
#. STATUS bit 2 (BIST_BUSY) rises one edge after the write is performed, and
   the test starts at the next slot boundary. ``s_axis_tready`` is low and
   table accesses wait while it runs.
#. Wait for BIST_DONE (STATUS bit 3). BIST_FAIL (STATUS bit 4) is set if any
   port failed, and BIST_RESULT (0x030) holds one fail bit for each macro
   port.
#. BIST leaves every word of every macro at 0 and clears INIT_DONE, so the
   tables must be written and INIT issued again before printing.

A run takes at least 10,240 and fewer than 12,000 ``clk`` cycles (82 to 96 us
at 8 ns). The mbist mode is timed at 125 MHz.

Thermal trip
------------

Release 1.2 stops the fire lines of a die whose estimated temperature passes
a limit, in hardware, within the slot after the step that passed it. The
registers (interface description, Registers) are:

.. list-table::
   :header-rows: 1

   * - address
     - register
     - use
   * - 0x00A
     - TRIP_LIMIT, RW, reset 0xFFFF
     - [15:0] the limit on every zone mean, 2^-8 degree C; the reset value
       never trips
   * - 0x00B
     - TRIP, RO and W1C, reset 0
     - [7:0] one sticky bit for each die; write 1 to clear
   * - 0x000
     - ID
     - [7:0] reads 2 in release 1.2 (1 in release 1.1)

A bring-up that uses the trip is:

#. After INIT, write TRIP_LIMIT between steps, as for a coefficient (a write
   during a step is compared with the old or the new value, zone by zone).
#. Poll TRIP; no STATUS bit and no port report it. A set bit means that a
   step of that die gave a zone mean above the limit. From the next slot on
   that die's fire lines stay low, while ``fire_data`` and ``fire_addr`` run
   on and the page goes on to its end; its nodes take no heat, so the
   estimate cools.
#. Read the die's temperatures through the widths and residual as usual,
   and clear the bit by writing 1 to it once the die may fire again. The die
   fires from the slot after the first slot whose last cycle sees the bit
   clear, and trips again at its next step if it is still over the limit.

Core reset clears TRIP and sets TRIP_LIMIT to 0xFFFF; INIT and BIST leave
both as they are. The exact slots and cycles are in the specification
(Thermal trip).

Power and IR drop
-----------------

The power of each workload comes from the sign-off's own power and IR checks,
run on the final layout with that workload's bench run as activity
(``make workloads``). Power is taken over the sustained columns of each run.
Cells are the sequential, combinational and clock power of the standard
cells, and macros the 20 SRAMs. The static drop is the worst on each rail,
with the twelve feed pins as ideal sources, in percent of the 1.2 V supply.

.. list-table:: Power at the typical corner (mW) and static drop (% of the
   supply), runs ``idle``, ``half-bar`` and ``workload`` of ``make workloads``
   on the layout of ``4a5adbc``
   :header-rows: 1

   * - workload
     - total
     - cells
     - clock
     - macros
     - drop VDD
     - drop VSS
     - VDD at 1.25 x
     - VSS at 1.25 x
   * - idle
     - 10.33
     - 10.29
     - 5.29
     - 0.04
     - 0.068 (0.81 mV)
     - 0.061 (0.734 mV)
     - 0.084
     - 0.076
   * - half-bar
     - 79.29
     - 52.09
     - 18.44
     - 27.20
     - 0.363 (4.36 mV)
     - 0.395 (4.73 mV)
     - 0.454
     - 0.493
   * - full load
     - 151.14
     - 96.76
     - 32.28
     - 54.38
     - 0.535 (6.42 mV)
     - 0.639 (7.67 mV)
     - 0.669
     - 0.799

Clock is the part of the cells' power in the clock tree and the clock gates.
Against full load, idle draws 10.6% and half-bar 53.8% of the standard-cell
power, within the specification's 15% and 60% (``make check-power``, on its
own runs of the final netlist, gives 10.8% and 54.3% at ``c747aa5``). The runs took 19, 21
and 24 minutes on four cores, beside the whole sign-off and the release bars.
The whole sign-off's own power and IR checks, which run the full-load
workload, read the same 151.14 mW, 0.535% and 0.639%. Release 1.1 drew 10.68, 79.12 and 150.75 mW.

A static drop is linear in current, so the drop at 1.25 times a workload's
power is its measured drop times 1.25.

The specification's limit is 2% per rail at 1.25 times full-load power. At
that power the block's own grid drops 0.669% (8.03 mV) on VDD and 0.799%
(9.59 mV) on VSS, which is 33% and 40% of the limit. The drop of the chip's
grid from its supply to the feed pins adds to these, because the block's
figures take the feed pins as ideal sources. The block's sign-off limit of
1.6% at full load gives the block the whole 2%. If the 2% is the whole budget
from the chip's supply to the cells, the chip's grid is left 1.331% (16.0 mV)
on VDD and 1.201% (14.4 mV) on VSS. Feeding more of the TopMetal1 straps would
lower the block's share further.

Estimates
^^^^^^^^^

- Every power figure is an activity-based estimate from a gate-level run
  without cell delays, so glitch power is left out.
- The SRAM macros are the kit's, with Liberty views at all three corners. The
  fast view is characterised at -55 C and is used for the -40 C fast corner.
- The macro power of idle, and of the idle dies in half-bar, is understated.
  In the idle run the bank enables are high in 6.4% of the cycles, against
  94.1% at full load, so by access count the eight banks would draw about
  6.8% of their 53.68 mW at full load, about 3.6 mW, where the run reports
  0.04 mW for all 20 macros. In half-bar, the banks of the four idle dies
  would draw about 1.7 mW (1/16 of 6.71 mW each), where 0.02 mW is reported.
  Each bank is clocked through a root gate that is open only while its die
  steps, and the reported figures fit a clock-pin power taken as the gated
  clock's toggle rate times the probability of the enable, as if the two
  were independent. By that count, idle draws about 13.9 mW in total and
  half-bar about 81.0 mW. The standard-cell figures, which the targets use,
  are not affected.

Known weaknesses
^^^^^^^^^^^^^^^^

The verification document (*Verification*, section *Known weaknesses*) lists
these:

- "At most once" for a transfer cut by a core reset is checked only through
  idempotent registers, so a write performed twice is not seen.
- The unknown-value checks on ``reg_ack`` and ``reg_rdata`` fire only in a
  four-state simulator.
- Concurrent accesses whose outcome the interface leaves free are not tested.
- No bench run simulates the four-lane build.
- ``scan_out`` is not checked by the bench. The scan check covers it on the
  netlist.

These were found from the runs and constraints behind this manual:

- The idle run's power window holds 10 columns and 592 cycles, and with them
  11 idle steps, so the idle figures lean high by up to 9% of the part that
  the steps draw.
- No mode times a capture cycle (``scan_en`` low with ``scan_mode`` high).
  The func mode times the same data paths at 8 ns with ``scan_mode`` low.
- The flow's clock report has no typical corner. At that corner the
  sign-off gives the mean arrival and the port registers, and the least and
  latest insertion delay are known only from the timing model.
- The handed-off SDC files are written one mode and one corner at a time
  (``fseq_<mode>_<corner>.sdc``), with each port budget as a number against
  the clock's ideal edge at its pin: the budget plus that corner's mean
  register clock arrival for an input, less it for an output, as the
  specification counts them. Each file's header gives the two means. Read
  back alone on the final netlist with its corner's SPEF, each file is
  timed for setup and hold (``make check-views``, items
  ``sdc/<mode>/<corner>/met``). On the layout of ``4a5adbc`` the fast
  corner's files read +0.071 ns of hold in every mode. The session that
  writes them, which times the constraints from the register nearest the
  mean, reads +0.026 ns and the sign-off +0.024 ns, both on the input path
  from ``scan_in[17]``, which the files read with more slack because they
  count each budget from the mean itself (1.263 ns for ``clk`` in that
  session) and the sign-off from the early arrival of one register near the
  mean (1.198 ns). A session must load the file's own corner: the slow and
  fast corners' ``clk`` means differ by 1.55 ns.

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/views``:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the merged layout, with the block's pin shapes on the drawing datatype
   * - LEF
     - the abstract: outline, pins and obstructions
   * - Liberty
     - the timing model at slow, typical and fast
   * - netlists
     - the final Verilog netlist
   * - SPEF
     - the extracted parasitics of each corner
   * - SDC
     - the constraints of each mode (func, shift, mbist) at each corner (slow,
       typ, fast), ``fseq_<mode>_<corner>.sdc``

For the layout of ``4a5adbc``, ``make check-views`` read every view back,
and all 77 of its items passed. Every port path of the timing model lies
within 10 ps of flat timing at each corner, the largest difference being
6.8 ps at the slow corner (``fire_line[22]``, setup). Timed with the SDC
files, every mode meets setup and hold at every corner; at the fast corner
the worst hold is +0.071 ns.

Updating the figures
--------------------

After the layout is rebuilt, these commands remake the figures, and each
table above is replaced from the file named.

.. list-table::
   :header-rows: 1

   * - tables
     - command
     - read from
   * - outline, layers, pin spans
     - ``make final``
     - ``build/pnr/results/ihp-sg13g2/fseq/base/6_final.def``
   * - pin windows
     - ``make final``
     - ``build/pnr/logs/ihp-sg13g2/fseq/base/2_1_floorplan.log``
   * - feed pins
     - ``make feed-points``
     - ``signoff/fseq.sources.toml``
   * - insertion delay, skew, port registers by interface
     - ``make final``
     - ``build/pnr/reports/ihp-sg13g2/fseq/base/6_clock.rpt``
   * - mean arrival, port registers, worst slack
     - ``make signoff``
     - ``build/signoff-full/report.json``, checks ``clocks`` and ``slack``
   * - chains
     - ``make final``
     - ``build/pnr/results/ihp-sg13g2/fseq/base/scan_chains.txt``
   * - power and IR drop
     - ``make workloads``
     - its printed table, from ``report.json`` of each run
