Firing sequencer interface
==========================

This is what is seen at the ports and registers of ``fseq``. Behaviour behind
the registers (stepping, widths, page rules) is in the specification
(``doc/spec.rst``). All ``clk`` ports are timed against the mean clock arrival
at the port registers, and every output comes from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 20 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - image word
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - word valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - word accepted at an edge where valid and ready are both high
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last word of a column
   * - ``s_axis_tuser``
     - in
     - 2
     - clk
     - bit 0 first word of a page, bit 1 a word of the page's last column
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - transfer request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - transfer acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``fire_data``
     - out
     - 1,024
     - clk
     - fire word of die d on bits 128d+127 to 128d
   * - ``fire_addr``
     - out
     - 32
     - clk
     - phase address of die d on bits 4d+3 to 4d
   * - ``fire_line``
     - out
     - 64
     - clk
     - fire line z of die d on bit 8d+z
   * - ``sns_valid``
     - in
     - 1
     - clk
     - sensor sample valid
   * - ``sns_ready``
     - out
     - 1
     - clk
     - high from the first edge after the core's reset releases (cycle 1
       of the timebase)
   * - ``sns_data``
     - in
     - 16
     - clk
     - sample, unsigned, 2^-8 degree C
   * - ``sns_die``
     - in
     - 3
     - clk
     - die of the sample
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, also clock-gate test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: resets held released, macros disabled
   * - ``scan_in``
     - in
     - 32
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - clk
     - scan chain outputs (0 in the RTL, stitched in the layout)

Registers
---------

Addresses are word addresses on ``reg_addr``. An address that is not listed
reads 0 and ignores writes, as does a write to a read-only register. Fields
not listed read 0. Reset values apply at core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0xF5E0_0802
     - [31:16] 0xF5E0, [15:8] LANES, [7:0] release: 2 (1 in release 1.1)
   * - 0x001
     - CTRL
     - WO
     - 0
     - [0] INIT, [1] BIST_START; writing 1 issues the command
   * - 0x002
     - STATUS
     - RO, W1C
     - 0
     - [0] INIT_DONE, [1] PAGE_ACTIVE, [2] BIST_BUSY, [3] BIST_DONE (W1C),
       [4] BIST_FAIL, [5] CMD_REFUSED (W1C), [6] FRAMING (W1C),
       [15:8] UNDERRUN of die 0 to 7 (W1C), [16] INIT_PENDING
   * - 0x003
     - UNDERRUN_COUNT
     - RO, write clears
     - 0
     - [15:0] die-columns fired blank for a missing column, saturating
   * - 0x004
     - DIE_MASK
     - RW
     - 0xFF
     - [7:0] dies that print
   * - 0x005
     - STAGGER
     - RW
     - 0
     - [3d+2:3d] stagger of die d in columns; 7 acts as 6
   * - 0x006
     - SENSOR_ZONE
     - RW
     - 0
     - [3d+2:3d] zone of die d's sensor
   * - 0x007
     - AMBIENT
     - RW
     - 0x19_0000
     - [23:0] temperature written by INIT (25 degree C)
   * - 0x008
     - CURVE_BASE
     - RW
     - 0
     - [15:0] temperature of knot 0
   * - 0x009
     - DROOP
     - RW
     - 0
     - [7:0] droop coefficient
   * - 0x00A
     - TRIP_LIMIT
     - RW
     - 0xFFFF
     - [15:0] trip temperature, 2^-8 degree C (release 1.2)
   * - 0x00B
     - TRIP
     - RO, W1C
     - 0
     - [7:0] die d tripped: a step of die d gave a zone mean greater than
       TRIP_LIMIT; while set, the die's fire lines stay low (release 1.2)
   * - 0x010 + 8s
     - C_SELF[s]
     - RW
     - 0
     - [15:0], s = 0 print set, s = 1 idle set
   * - 0x011 + 8s
     - C_NBR[s]
     - RW
     - 0
     - [15:0]
   * - 0x012 + 8s
     - C_HEAT[s]
     - RW
     - 0
     - [15:0]
   * - 0x013 + 8s
     - C_RES[s]
     - RW
     - 0
     - [15:0]
   * - 0x014 + 8s
     - K[s]
     - RW
     - 0
     - [31:0]
   * - 0x020 + 3c + w
     - KNOT
     - RW
     - 0
     - curve c (0 precursor, 1 gap, 2 fire); byte b of word w is knot 4w+b,
       knots 0 to 8 (word 2 holds only knot 8 in [7:0])
   * - 0x030
     - BIST_RESULT
     - RO
     - 0
     - fail bit of each macro port: [7:0] line buffer of die d,
       [11:8] table of pair j, [19:12] bank of die d port A,
       [27:20] bank of die d port B
   * - 0x040 + d
     - SAMPLE[d]
     - RO
     - 0
     - [15:0] latest sample of die d, [16] a sample exists
   * - 0x048 + d
     - RESIDUAL[d]
     - RO
     - 0
     - [15:0] R_d, sign-extended to 32 bits
   * - 0x800 to 0xFFF
     - TABLE
     - RW
     -
     - table of pair (address - 0x800) / 512, word address mod 512

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - stream word and mapper at a line buffer
     - the mapper has priority; ``s_axis_tready`` is low in cycles 3 to 66
       of every slot of an active page, so no accepted word waits
   * - register table access and mapper at a table
     - the mapper has priority; the access waits for a free cycle of the
       table port, so ``reg_ack`` comes later. A table write while printing
       is used by every mapper read that starts after ``reg_ack`` rises;
       whether reads between the request and the acknowledge see the old or
       the new entry is free
   * - two ports of a thermal bank
     - never address one word in the same cycle: the write-back trails the
       read by at least one node, and init and BIST use one port at a time
   * - write of DIE_MASK or STAGGER while printing
     - stored at once, used from the next page's first word
   * - write of a coefficient, knot, CURVE_BASE, DROOP, SENSOR_ZONE or
       AMBIENT during a step
     - used from the cycle after the write; each node of that step may see
       the old or the new value, so these are written between steps
   * - INIT while a page is active or BIST runs
     - refused, CMD_REFUSED set; INIT is accepted while a page is being
       received but has not started. INIT while INIT is pending is accepted
       and changes nothing.
   * - INIT and BIST_START in one write
     - INIT is taken as usual and BIST_START is refused
   * - a command and the edge that performs it
     - a CTRL write takes effect one edge after the write is performed;
       BIST_BUSY rises there, and the BIST controller starts at the next
       slot boundary so that a step or INIT in progress completes
   * - INIT in idle
     - pending until phase 0 of the next column, INIT_PENDING high; written
       in that slot in place of that column's steps
   * - BIST_START while a page is active, with any word of a page accepted,
       with INIT pending or BIST running
     - refused, CMD_REFUSED set; a word accepted at the edge that performs
       the command, or at the next edge, counts as accepted
   * - table access during BIST
     - waits until BIST has ended
   * - a sample for a die at the edge that ends the die's step
     - used for the next residual, not this one (the residual takes the
       sample as it stands in the slot's last cycle)
   * - a register request in the first cycle after ``reg_rst_n`` ends
     - performed once the port's reset synchroniser has released and any
       acknowledge of the cut transfer has fallen (``reg_req`` is low during
       ``reg_rst_n``, because the requester shares that reset). A table
       access cut while it waits for BIST is performed when BIST ends, and a
       new request waits for it.
   * - a register transfer near the assertion of ``rst_n``
     - a request that the first or second ``reg_clk`` edge after ``rst_n``
       falls samples, before it is acknowledged, may be cut (acknowledged
       after the core is back, not performed, except that a cut table
       write may leave its word with the new value; a read or write so cut
       returns 0); a read completed in about the two
       ``reg_clk`` cycles before may also return 0. Outside these windows
       the outcome is exact
   * - a trip of die d and a clear of TRIP[d] at one edge
     - the trip wins, as below
   * - a write of TRIP_LIMIT during a step
     - used from the cycle after the write; each zone mean of that step is
       compared with the old or the new value
   * - an event at the edge that clears a sticky bit or UNDERRUN_COUNT
     - the event wins: the bit stays set, and the count restarts from the
       underruns at that edge
   * - a register request in the first cycle after ``rst_n`` ends
     - held until the core is out of reset, then performed
   * - a stream word in the first cycle after ``rst_n`` ends
     - not accepted: ``s_axis_tready`` stays low until INIT has completed
