Firing sequencer specification
==============================

The firing sequencer (``fseq``) turns halftoned image columns into fire data,
addresses and fire-line pulses for a printbar of eight thermal inkjet dies of
2,048 nozzles each. It keeps a thermal estimate of every die and sets each
fire-line pulse from the local temperature. The block is one flat level in
IHP SG13G2 at 125 MHz with 20 SRAM macros and about 112,000 cells at eight
estimator lanes.

This document is the specification that the RTL, the reference model and the
testbench are written from. The ports and registers are listed in the
interface description (``doc/interface.rst``), which also gives the outcome of
every access that can meet another on one resource.

Printbar geometry
-----------------

.. list-table::
   :header-rows: 1

   * - object
     - count per die
     - contents
   * - nozzle
     - 2,048
     - numbered 0 to 2,047 along the die
   * - primitive p
     - 128
     - nozzles 16p to 16p+15
   * - thermal node n
     - 256
     - nozzles 8n to 8n+7; primitive p covers nodes 2p and 2p+1
   * - zone z
     - 8
     - nodes 32z to 32z+31 (primitives 16z to 16z+15), driven by fire line z

A column is printed in 16 phases. In phase k every primitive fires at most one
nozzle, so a node receives 0 or 1 drop a phase.

Timebase
--------

Every timing figure follows from the lane count L (the top-level parameter
``LANES``, 8 or 4; the block is built at 8).

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - L = 8
     - L = 4
   * - slot (one phase)
     - 2,048 / L + 16 cycles
     - 272
     - 528
   * - column
     - 16 slots
     - 4,352 cycles, 28.7 kHz
     - 8,448 cycles, 14.8 kHz
   * - pulse budget B
     - slot - LEAD - TAIL
     - 256
     - 512

LEAD and TAIL are both 8 cycles.

The timebase runs from the end of core reset and never stops. A cycle counter
counts 0 to slot-1 and a phase counter 0 to 15. If ``rst_n`` rises between
clock edges e0 and e1, the reset synchroniser releases at e2 and the cycle
starting at e2 is cycle 0 of phase 0 of the first column. Columns of the
timebase are counted whether or not a page is printing.

A *decision point* is the edge that begins cycle 0 of phase 15. Page start,
page end, the choice of image column for each die and underrun are decided
there, from the state as it stood in the cycle before that edge. A word
accepted on the stream at an edge before the decision point counts there; a
word accepted at the decision point itself does not.

Image data
----------

The stream carries each column as 64 words for every die in the die mask, in
ascending die order. Nozzle 32w+b of a die is bit b of that die's word w.
``s_axis_tlast`` marks the last word of a column, ``s_axis_tuser[0]`` the
first word of a page and ``s_axis_tuser[1]`` the words of a page's last
column.

The first word accepted while no page is being received opens a page. The
staggers (STAGGER) are taken at that word, and the die mask (DIE_MASK) as it
stood one cycle before it, because ``s_axis_tready`` is a register that
already depends on the mask. Both hold until the page has ended. Words are routed by count: word i of a column goes
to the die that is set bit i / 64 of the mask, as its word i mod 64. A column
has 64 times the number of set mask bits words. The page's last column is the
one whose last word carries ``s_axis_tuser[1]``, and its column count N is
then known. ``s_axis_tlast`` on any other word, a missing ``s_axis_tlast`` on
the last word, or ``s_axis_tuser[0]`` that differs from "first word of a page"
set the sticky FRAMING status bit and have no other effect.

After the last word of a page is accepted, ``s_axis_tready`` stays low until
that page has ended. Consecutive pages are therefore separated by at least
the time to receive the next page's first column, and a page never changes the
mask or staggers of the one before it.

Line buffers
^^^^^^^^^^^^

Each die has a line buffer of eight column slots of 64 words. Image column c
of a page uses slot c mod 8. For die d the buffer holds column f_d, the one
being read or read next, and up to seven after it. Here f_d is 0 until the
page's first decision point and max(0, P - s_d) from the decision point that
begins print column P (``s_d`` is the die's stagger, below). A word of column
c for die d is accepted only when c <= f_d + 7.

Column c is *complete* for die d once the die's 64th word of it has been
accepted. A column that completes after its print column has begun is never
read, and its slot is reused as though it had been read.

``s_axis_tready`` is high exactly when all of these hold:

* the core is out of reset, the thermal banks are initialised (INIT_DONE) and
  memory BIST is not running,
* a page is being received, or DIE_MASK is not zero,
* the last word of the page being received has not been accepted, or the page
  has ended,
* if a page is active, the cycle is not one of cycles 3 to 66 of a slot (the
  mapper reads the line buffers then),
* the next word's column c satisfies c <= f_d + 7 for its die d.

Printing
--------

Page start
^^^^^^^^^^

At a decision point where no page is active, a page starts if its column 0 is
complete for every die in its mask, the banks are initialised and BIST is not
running. Phase 15 of that column is the *prestart slot*: the mapper, fire
count, pulse width and estimator of the page's dies run in it, so that F(0),
its drop count and W(0) of print column 0 are ready. Print column 0 begins at
the next column. The page is *active* from the decision point of the prestart
slot until it ends.

Stagger
^^^^^^^

A die d with stagger s_d (0 to 6; a register value of 7 acts as 6) fires image
column c in print column c + s_d. At the decision point that begins print
column P (for P = 0, the one of the prestart slot), for each die in the mask
the image column c = P - s_d is chosen:

* c < 0, or N is known and c >= N: the die fires blank, and nothing is
  flagged.
* otherwise, if column c is complete for the die: the die prints it.
* otherwise: the die fires blank for print column P, the die's sticky
  UNDERRUN status bit is set and UNDERRUN_COUNT counts one. While N is not
  yet known, every missing column counts as an underrun.

Page end
^^^^^^^^

At the decision point in print column P the page ends if N is known and
P >= N - 1 + smax, where smax is the largest stagger of a die in the mask.
Print column P is then the page's last. The page ends at that decision point:
PAGE_ACTIVE falls and the stream may resume there, while phase 15 of column P
still fires and its estimator still steps. The mapper does not run in that
phase, and the block is idle from the next column. A page whose last column
arrives late ends at the first decision point after it has arrived.

Fire words
^^^^^^^^^^

The address-primitive table of die pair j (dies 2j and 2j+1) is a 512 x 32
memory. The entry of die d, phase k, primitive p is the nibble
``4(p mod 8) + 3 .. 4(p mod 8)`` of word ``256 (d mod 2) + 16k + p / 8``.
Writing a for that entry:

* F(k)[p] = bit 16p + a of the die's image column, for a die printing that
  column, else 0,
* h(k)[p] = bit 3 of a (the half of the primitive),
* node n receives a drop in phase k exactly when F(k)[n/2] = 1 and
  h(k)[n/2] = n mod 2,
* count(k) is the number of set bits of F(k), 0 to 128.

In slot k the fire outputs of a die drive F(k) and the address k; the mapper
builds F(k+1), h(k+1) and count(k+1) of the same print column, or F(0) of the
next one in phase 15.

Fire outputs
^^^^^^^^^^^^

For die d, ``fire_data[128d+127:128d]`` is F(k) with primitive p on bit
128d+p, and ``fire_addr[4d+3:4d]`` is k. Both change at the edge that begins a
slot and hold for the whole slot. They are F(k) and k in every slot of print
columns 0 to the page's last for a die in the mask, and 0 otherwise (idle, a
die outside the mask, BIST, reset).

Fire line z of die d is ``fire_line[8d+z]``. With W(k) = (pre, gap, fire) for
the zone and c the cycle within slot k, the line is 1 exactly when any of
F(k)[16z .. 16z+15] is set and

* LEAD <= c < LEAD + pre, or
* LEAD + pre + gap <= c < LEAD + pre + gap + fire.

Because the widths saturate to B, every pulse ends at least TAIL cycles before
the slot does, and none overlaps a change of address or data.

Thermal estimator
-----------------

Each die's estimator keeps, for each node n, a temperature T_n and the heat
H_n of the node's last phase, in word n of the die's thermal bank as
``{H_n[7:0], T_n[23:0]}``.

Formats
^^^^^^^

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit of one LSB
   * - T_n
     - 24-bit unsigned
     - 2^-16 degree C
   * - T16, zone mean M, sensor sample, AMBIENT[23:8]
     - 16-bit unsigned
     - 2^-8 degree C
   * - residual R
     - 16-bit two's complement
     - 2^-8 degree C
   * - H_n
     - 8-bit unsigned
     - one cycle of pulse width
   * - C_SELF, C_NBR, C_HEAT, C_RES
     - 16-bit two's complement
     - product scaled by 2^-7 into T (below)
   * - K
     - 32-bit two's complement
     - scaled by 2^-7 into T
   * - widths pre, gap, fire
     - 9-bit unsigned
     - one cycle

Step
^^^^

A step of die d takes the values of every node as they stood at its start.
With coefficient set s, for each node n:

::

   T16_n = T_n[23:8]
   L     = T16_(n-1) for n > 0,   else T16_n
   R'    = T16_(n+1) for n < 255, else T16_n
   S     = (L + R') >> 1
   Hin   = H_n in a print step, 0 in an idle step
   acc   = C_SELF[s]*T16_n + C_NBR[s]*S + C_HEAT[s]*Hin + C_RES[s]*R_d + K[s]
   dT    = (acc + 64) >>> 7            (floor)
   T'_n  = min(max(T_n + dT, 0), 2^24 - 1)

The products and the sum are exact (acc needs 36 bits). The step writes
``{H'_n, T'_n}`` back, where H'_n is the heat of the current phase:
min(255, pre + fire) of the node's zone in W(k) if the node receives a drop
in phase k, else 0. An idle step writes H'_n = 0.

Step schedule
^^^^^^^^^^^^^

A die steps in a slot in one of two ways:

* print step, coefficient set 0, in every slot from its page's prestart slot
  to phase 0 of the column after the page's last print column, for each die
  in the mask;
* idle step, coefficient set 1, in phase 0 of any other column for a die
  that is not printing (between pages, or outside the page's mask).

The heat of phase p is written in slot p and stepped in slot p+1, whose
temperatures set W(p+2). The widths applied in phase p+2 therefore include
the heat of every drop fired through phase p, and those of phase p+1 do not
include phase p. The print step in phase 0 after the page's last print column
steps in the heat of its phase 15, fires nothing and writes H'_n = 0.

No step runs before the banks are initialised, nor while BIST runs. The INIT
command writes ``{0, AMBIENT}`` to every word of every bank in phase 0 of the
next column in which no page is active, in place of that column's steps,
and sets INIT_DONE at the end of that slot.

At L = 8 each die has its own lane, which reads node n of a print step in
cycle n of the slot. At L = 4 one lane serves a die pair, die 2j in cycles 0 to
255 and die 2j+1 in cycles 256 to 511. The last node's write-back follows its
read by at most 8 cycles, and its zone's widths are ready 7 cycles later,
within the slot.

Residual
^^^^^^^^

Sensor samples arrive on the ``sns_`` stream, each tagged with its die. The
latest sample S_d of a die is kept, with a flag that it exists (cleared by core
reset). At the edge that ends a slot in which die d stepped, R_d is loaded with
sat16(S_d - M_d), or 0 if the die has no sample yet. S_d is the sample as it
stands in the slot's last cycle, and M_d is the step's new mean of the die's
sensor zone (SENSOR_ZONE). R_d is used from the next step. sat16 clamps to
-32,768 .. 32,767. INIT leaves R_d as it is.

Pulse widths
------------

In every step the pulse-width datapath of the die turns each zone's new mean
temperature into the widths W(k+1) that fire line z applies in the next slot.

::

   M_z  = (sum of T'16_n over the zone's 32 nodes) >> 5
   u    = min(max(M_z - CURVE_BASE, 0), 16383)
   i    = u >> 11,  f = (u >> 3) mod 256
   y_c  = KNOT[c][i] + floor((KNOT[c][i+1] - KNOT[c][i]) * f / 256)
   D    = (DROOP * count(k+1)) >> 7
   pre  = min(y_0, B)
   gap  = min(y_1, B - pre)
   fire = min(y_2 + D, B - pre - gap)

Curve 0 is the precursor, curve 1 the gap and curve 2 the fire pulse, each
with nine 8-bit knots. count(k+1) is the drop count of the fire word that W(k+1)
will be applied with, so it is 0 in an idle step, in phase 15 of a page's
last print column and in the step that follows it. W(k+1) is taken by the fire lines at the edge that begins
slot k+1.

Thermal trip
------------

Release 1.2 adds a hardware stop for a die whose estimated temperature passes
a programmable limit, so that a die whose nozzles overheat (when they run dry,
for example) stops firing before software can react. Release 1.1 has no trip:
there TRIP_LIMIT and TRIP read 0 and ID[7:0] reads 1.

TRIP_LIMIT (0x00A) holds a temperature in the format of the zone mean M
(2^-8 degree C), reset 0xFFFF. TRIP (0x00B) holds one sticky bit for each die.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - a step of die d (print or idle) whose new mean M_z of any zone z is
       greater than TRIP_LIMIT
     - TRIP[d] is set at the edge that ends cycle c_z + 2 of the slot, where
       c_z is the cycle in which zone z's mean is complete: c_z = 32z + 38
       at eight lanes, and at four lanes 32z + 38 for die 2j and 32z + 294
       for die 2j+1. A read performed at that edge still returns the bit as
       0. The comparison is strict, so the reset value 0xFFFF never trips
       (M is at most 0xFFFF). A block that never writes TRIP_LIMIT prints,
       steps and fires exactly as release 1.1 does; only the reads of ID and
       of the two new addresses differ.
   * - TRIP[d] is 1 in the last cycle of slot k
     - the widths that die d applies in slot k+1 are (0, 0, 0) in every
       zone, in place of W(k+1): no fire line of die d pulses in slot k+1,
       and the heat H' that the step of slot k+1 writes for die d's nodes is
       0, since it is that of the widths applied. The heat is seen at the
       ports only through the temperatures of later steps (the widths that
       they give and the residual)
   * - TRIP[d] is 0 in the last cycle of slot k
     - die d applies W(k+1), as without the trip
   * - a write of TRIP with bit d set
     - clears TRIP[d] at the edge that performs the write, unless a trip
       event of die d is at the same edge: the event wins, as for every
       sticky bit
   * - core reset
     - clears TRIP and TRIP_LIMIT to their reset values, and the widths
       applied in the first slots are 0 as before
   * - INIT, BIST
     - leave TRIP and TRIP_LIMIT as they are; no step runs in the INIT slot
       or during BIST, so neither sets a bit
   * - a write of TRIP_LIMIT during a step
     - used from the cycle after the write; each zone mean of that step is
       compared with the old or the new value, as for a coefficient write
       (written between steps)

A trip therefore follows the step: the step of slot k computes the zone means
that set TRIP[d] within slot k (by the edge that ends cycle 264 at eight
lanes, since the last zone is complete in cycle 262), so slot k is the last in which die d's fire
lines pulse, with W(k), and slot k+1 is the first silent slot. The rule of
the step schedule holds unchanged: the heat that a step takes in is that of
the pulses actually applied, so the p+2 rule still gives the heat in the
widths of phase p+2. After a clear that leaves TRIP[d] at 0 in the last cycle
of slot j, die d applies W(j+1) in slot j+1; that width was computed in slot
j from temperatures that had taken in no heat while the die was silent. A die
that is still over the limit trips again in the step of slot j+1 and is silent
from slot j+2.

``fire_data`` and ``fire_addr`` are unchanged by a trip: the fire word and the
address of a silent die are driven as usual, and only its fire lines stay
low. Stepping, the residual, the mapper and the page rules are unchanged.

Register port and resets
------------------------

The register port runs on ``reg_clk`` (50 MHz), asynchronous to ``clk``. A
transfer is a four-phase handshake. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``
rises, then lowers ``reg_req``. ``reg_ack`` falls at the first ``reg_clk``
edge that sees ``reg_req`` low. ``reg_rdata`` is valid while ``reg_ack`` is
high. It carries the register's value for a read, and the register's value
before the write for a write. The core performs each transfer once, at one
clock edge for a register, and for a table word in the free cycles of the
table port: a read of the word, followed for a write by the write.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - every ``clk`` register to its reset value: page, line-buffer status and
       INIT_DONE cleared, configuration registers to their reset values, fire
       outputs 0, ``s_axis_tready`` and ``sns_ready`` low. Memory contents
       are kept, the banks' unusable until INIT. A table write cut by the
       reset leaves its word with the old or the new value, and every other
       table word as it was. The register port accepts no new request until
       the core is out of reset.
   * - ``reg_rst_n`` low
     - ``reg_ack`` and ``reg_rdata`` to 0. The core goes on printing. A
       transfer in flight is performed at most once and never acknowledged.
       The requester shares this reset, so ``reg_req`` is low while
       ``reg_rst_n`` is low, and a request raised after it is a new one.
   * - core reset during a transfer
     - the core's reset reaches the ``reg_clk`` side through a synchroniser,
       so ``reg_ack`` and ``reg_rdata`` change only on ``reg_clk`` edges. A
       transfer that had been passed to the core is acknowledged once the
       core is out of reset, and is not performed again; a read or write so
       cut returns 0. A transfer that the core had completed before its reset is
       acknowledged with its own data.

Both resets assert asynchronously and release through two-stage synchronisers.
Each must be held low for at least 200 ns (25 ``clk`` and 10 ``reg_clk``
periods) with both clocks running. That covers the synchronisers of both
domains, the handover of a cut transfer and the core's pipelines. ``scan_mode``
holds both internal resets released.

Memory BIST
-----------

The BIST command starts a March C- test (w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; r0) on every macro port through the macros' BIST pins, in three
passes: the twelve 512-word macros, then port A of the eight banks, then port
B. Each macro is quiet for a cycle on each side of a change of its BIST enable.
BIST runs from the edge at which BIST_BUSY rises to the edge at which BIST_DONE
is set; a step or INIT slot in progress when it rises completes. The command
is refused (CMD_REFUSED) unless no page is active, no word of a page has been
accepted, no INIT is pending and BIST is not already running; a word accepted
at the edge that performs the command, or at the next edge, counts as
accepted. While BIST runs, ``s_axis_tready`` is low, no step runs and a table
access waits. At the end BIST_DONE is set,
BIST_RESULT holds one fail bit for each macro port, and INIT_DONE is cleared,
because BIST destroys every macro's contents. March C- ends by reading zeros,
so every word of every macro is 0 when BIST ends. Tables must then be written
and the banks initialised again, as after a core reset while BIST runs. March C- makes ten accesses a word, so a BIST
run takes at least 10,240 cycles (5,120 for the 512-word macros and 2,560 for
each bank port), and it takes fewer than 12,000.

Clocks, gating and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
   * - ``clk``
     - 8 ns (func, mbist), 40 ns (shift)
     - 0.25 ns, 0.05 ns
   * - ``reg_clk``
     - 20 ns (func, mbist), 40 ns (shift)
     - 0.6 ns, 0.05 ns

The modes are ``func``, ``shift`` (``scan_en`` and ``scan_mode`` at 1) and
``mbist`` (the BIST enable register at 1). Root clock gates, one for each unit
group of each die and one for each shared unit, are enabled by flops in the
phase sequencer that are set one cycle ahead, with no logic between flop and
gate. Synthesis adds leaf gates on every register bank with an enable. Clock
gates take ``scan_en`` as test enable. Every macro enable is a read or a
write.

Full scan replaces every flop with a scan flop after the floorplan and
stitches at most 32 chains by placement, with the ``reg_clk`` flops in their
own chain and no chain ending on a synchroniser's first stage.

Workloads
---------

.. list-table::
   :header-rows: 1

   * - workload
     - definition
   * - full load
     - solid fill (every fire bit set) on all eight dies, sustained at one
       column each 4,352 cycles
   * - half-bar
     - solid fill on four dies (mask 0x0F), the others idle
   * - idle
     - no print data; one idle step a column

The figure ``column_cycles`` is the number of cycles between the starts of
phase 0 of consecutive print columns at the fire outputs, measured over the
sustained columns of the full-load run.

Implementation
--------------

Lanes and size
^^^^^^^^^^^^^^

The block is built at eight lanes, because only eight lanes give the 4,352-cycle
column that defines full load. Synthesis at the slow corner gives the counts
below, at eight lanes for release 1.2 and at four for the trial netlist (run
record *Trial synthesis at eight and four lanes*). The estimator lanes came out smaller and the pulse-width
datapaths larger than the plan's estimates, and the total is within 2% of the
planned 112,000 cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - flops behind a clock gate
   * - 8
     - 109,913
     - 19,455
     - 99.0%
   * - 4
     - 85,202
     -
     -

Mapper schedule
^^^^^^^^^^^^^^^

In every slot of an active page, each die's mapper reads line-buffer word w
of its column in cycle 5+w and table word t in cycle 5+4t (die 2j) or 6+4t
(die 2j+1). Read data is registered at the macro's pins two cycles after the
read and moved into a transfer register beside the fire logic one cycle later.
Two primitives a cycle are built in cycles 8 to 71 (9 to 72 for the second die
of a pair), so count(k+1) is final by cycle 74. A stream word accepted at the
end of cycle t is written in cycle t+2. The stream is stalled in cycles 3 to 66,
so its writes fall outside the reads in cycles 5 to 68, and an assertion in
the line buffer holds that. Register accesses to a table use the cycles that
the mapper leaves free.

Estimator and width pipeline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Node n is read in cycle n and its data arrive two cycles later. Each 16 x 16
product is split into two 16 x 8 halves in one stage and summed in the next,
and the write-back of node n and its entry on the node stream to the pulse
width follow in cycle n+7. The last node (255) is therefore written in cycle
262, one cycle inside the budget of 8. Zones wait for count(k+1) from cycle 80
and then pass five stages of curves, droop and saturation. The widths of the
last zone are complete in cycle 268, within the slot's 16 spare cycles (the
budget ends at cycle 271). At four lanes the second die runs 256 cycles later,
with the same margins.

SRAM access budget
^^^^^^^^^^^^^^^^^^

The 512 x 32 macros take 6.4 ns and the 256 x 32 banks 5.3 ns from clock to
read data at the slow corner, of the 8 ns period. Read data is therefore
captured by a register at the macro's pins with no logic in front of it, and
the capture register loads only after a read. The macros are clocked from the
same root-gated clock as their capture registers, and a macro's clock arrives
at most about 0.1 ns after the earliest of its capture registers at the slow
corner (0.094 ns in release 1.1), which the read path's setup covers.

The registers that drive a table's macro pins, and the enable of the table's
root clock gate, have no asynchronous reset. They are reset at clock edges,
with the gate open while the core is in reset, so that an assertion of
``rst_n`` changes a table's pins only just after a clock edge and never inside
the macro's setup and hold window. A table write holds its address and data
from its read until the write, so that a write enable taken at the edge where
the reset asserts comes with its own word.

Clock gating
^^^^^^^^^^^^

Each die pair has root gates for the mapper of each die, the table, each lane,
the pulse width of each die and the fire outputs of each die; the stream input
and the BIST controller have their own. That is 38 root gates at eight lanes.
Their enables come from flops in the phase sequencer, set one cycle ahead, and
the layout places each flop beside its gate. Synthesis adds leaf gates on the
register banks with an enable. While BIST runs, every gate in front of a
memory is open.

Clock distribution
^^^^^^^^^^^^^^^^^^

``clk`` enters at the north centre of the strip and reaches 19,366 registers
and 20 macros through the 38 root gates, 3,191 leaf gates and the 160
registers that no gate holds (``make check-gating``). A root gate drives one
unit of one slice, whose sinks lie within about 300 um of their centre, so
the layout places each root gate at the centre of the sinks that it drives
and its enable flop beside it. The flop's input then crosses up to 2.2 mm of
the strip, with a whole cycle to do it.

The tree is built from the pin in buffers alone, aimed at 0.21 ns of slew at
the register clock pins at the slow corner, with leaves of at most eight
sinks within 60 um (the kit's fanout limit) and a skew bound of 0.25 ns, and
it balances every gated branch against the rest. Every stage of the layout
estimates wires from the slow corner's extraction rules and the LEF's cut
resistance, so that the tree is balanced on the wires that it will have once
routed, and the repairs at global routing are left out, so that the clock's
global routes stay as they were first laid. Each leaf gate stands at the
centre of the registers that it clocks, and a register that placement leaves
alone more than 300 um from its gate's other registers is moved among them.
Where they lie close enough, the gate drives them itself, and the others have
a buffer below them. Every level above the registers' own nets asks for a
non-default rule with wider spacing, which global routing drops where it
needs the room. A clock port drives at most eight first-level buffers; where
the tree builder hangs more on it, they go behind buffers of eight at the
centre of each group.

Once built, the tree's buffers are sized down where it has room: a buffer
takes the next smaller size, in passes, larger cells and those nearer the
pin first, wherever every pin that it drives keeps 0.21 ns of slew at the
slow corner and no clock pin below it then arrives later than the latest of
its clock as built. Early branches are thus slowed toward the latest, at
less power. Buffers that drive registers keep their size, and take one size
up where their registers' clock pins see more than 0.20 ns; so do the
buffers above a memory, whose read path ends at registers that would not
follow. A register net whose registers all arrive more than 0.25 ns before
the latest clock pin gets a buffer ahead of them at their centre.

Routing then moves whole branches from the wire estimates that the tree was
balanced on, most where a large buffer drives a net over 1 to 3 mm, so after
detailed routing the tree is evened out once more on the slow corner's
extraction. Its buffers are sized down in the same way, bound by the latest
arrival as routed, with 0.19 ns of slew allowed at register clock pins and
with no register below a buffer left with less than 0.25 ns of setup slack
on the paths that it launches; then, in up to three rounds, each routed and
extracted before the next, a register net whose registers arrive more than
0.45 ns before the latest, and keep 0.15 ns of setup room beyond that slack,
gets a buffer ahead of them. In release 1.2 the tree gives 2.20 to 2.56 ns
of insertion at the slow corner as built, 2.31 to 2.56 ns once sized, and,
routed and evened out, 2.61 to 3.06 ns at the slow corner and 1.12 to
1.46 ns at the fast one, with a skew of 0.46 and 0.34 ns (release 1.1: 2.70
to 3.23 ns and 1.08 to 1.42 ns, 0.53 and 0.34 ns). The registers of each
port lie within 0.3 ns of the mean arrival, as the port budgets require (at
most 0.24 ns, the ``fire_`` registers at the slow corner; 0.10 ns at the
fast one).
``reg_clk`` has its own tree of 89 registers at the register port, about
0.6 ns deep. The clock-pin slew reaches 144.0 ps at the typical corner,
against the sign-off limit of 150 ps, so a change that moves the tree must be
signed off again for it. The run records *Release 1.2's clock tree*,
*Release 1.2's clock power* and *Release 1.2's clock tree evened out on
extracted wires* give the causes of the earlier spread and power, and the
runs.

A trunk drawn from the pin to the centre of each slice, with the tree below
it only, would cut the insertion by about 0.3 ns, but the tree builder then
needed every one of release 1.0's 3,220 gated nets named, which it could not
build in the memory of this machine. The runs are recorded in the run
records (Clock distribution, hold repair and static drop).

Scan chains take the flops of one leaf clock net one after another, so that
most shift paths begin and end on one branch of the tree and need no hold
cells.

Floorplan
^^^^^^^^^

The core is a 4:1 strip sized from release 1.0's synthesized area at 63%
utilization. The macros cover 1.726 mm2 (twelve 416.6 x 191.3 um and eight
702.8 x 137.0 um) and the cells 1.872 mm2, 3,597,596 um2 together, so the core
is 5.71 mm2 at 63%. In whole sites and rows it is 4,779.36 x 1,190.70 um
(9,957 sites by 315 rows), 5.69 mm2. The die adds a margin of 10 um, rounded
up to the site and row grid (10.08 um at the sides, 11.34 um at the top and
bottom), so it is 4,799.52 x 1,213.38 um, 5,823,641 um2, within the outline
limit of 5,830,000 um2. The strip is cut into four die-pair slices of about
1,195 um, pair 0 at the west.

Release 1.2's netlist, 3,623,099 um2 with the macros, fills 63.7% of this
core. This misses the 63% target by more than the 0.5% that the outline check
allows, and no 4:1 core within the outline limit brings it under 63.5%.

.. list-table::
   :header-rows: 1

   * - row, north to south
     - contents
   * - A
     - line buffers of both dies of each pair, pins facing south
   * - band A
     - line-buffer control and read capture; stream and configuration buses
   * - B
     - bank of die 2j, pins facing south; tables of pairs 0 and 2
   * - band B
     - the thermal lanes and the heat write path
   * - C
     - bank of die 2j+1, mirrored with pins facing north; tables of pairs 1
       and 3
   * - band C
     - fire build, fire count, pulse width and fire outputs of each die, above
       its own pins

Tables alternate between rows B and C, so each of these rows holds 3,645 um of
macros and the channels between slices are 254 um wide in rows B and C and
302 um in row A. Every macro has a 40 um halo. The shared units sit at the
north centre beside their pins, and the sensor input at the south centre.
Signals route on Metal2 to Metal5. The grid has Metal1 rails, Metal5
horizontal straps that cross every macro and join its Metal4 supply pins, and
TopMetal1 vertical straps, 18 um wide at a pitch of 75 um for each rail. Each
rail enters through six TopMetal1 pins, three on each long edge at about W/6,
W/2 and 5W/6, so a sixth of the block's current runs along the strap under
each pin. TopMetal1 carries no signals, and at 18 um those straps hold the
static drop to about 0.6% at full load, against 1.6% with 6 um straps. The
via stacks from the rails to TopMetal1 stay 5.6 um wide, so that Metal2 to
Metal4 keep their tracks. TopMetal2 is left to the chip.

Scan
^^^^

Every flop is replaced by a scan flop after the floorplan and the chains are
stitched by placement into 32 chains, the flops of one leaf clock net
together. Chains 0 to 30 hold the ``clk`` flops,
624 to 626 each, and chain 31 the 89 ``reg_clk`` flops. No chain ends on a
synchroniser's first stage.

Shift runs at 25 MHz on both clocks with ``scan_en`` high. Around a capture
edge the tester lets ``scan_en`` settle over at least five core periods. It
changes no sooner than 3.2 ns after a ``clk`` edge (its largest input delay in
the functional constraints) and at least 40 ns before the ``clk`` edge that
first samples the new value. The edges on either side of a change are
therefore at least 43.2 ns apart, longer than a shift period, so the tester
stretches the clock before the capture edge and before the first shift edge
after it. The edge before a change still samples the old value and the new
value has five core periods to arrive, which is what the functional
constraints assume when they time ``scan_en`` as a multicycle path of five
periods for setup and four for hold.

RTL freeze
^^^^^^^^^^

The RTL was frozen as of commit ``8813171`` for releases 1.0 and 1.1.
Release 1.2's RTL, with the thermal trip and the mends of four defects, is
frozen as of commit ``836d9f8``. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, and the commit that makes it names
that reason.
