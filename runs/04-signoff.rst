First whole sign-off
====================

The layout of commit ``32afa56`` was built from a clean build folder with
``make final`` at eight threads, and the whole sign-off was run on it
(``signoff run signoff/fseq.toml --record``, started at commit ``d54aa2d``
with the same RTL, constraints and layout). The project's own checks ran on
the same layout (``make checks``).

A first attempt on the layout of commit ``75a44e5`` stopped at the power and
IR checks: the 32 chain-output buffers and their nets carried bracketed names
that the netlist and the parasitics wrote differently, so 64 loaded nets had
no parasitics and the typical SPEF could not be read:

::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 64 of 145203 loaded nets have no or partial
         parasitics (unrouted or open?): scan_out_port[0], ...
   ERROR power  the parasitics do not fit the layout
         (net scan_out_buffer\[13\] not found)

The scan stitch now drives each port from a net that carries the port's own
name, through a buffer with a plain name, and removes the tie and buffer that
drove the port before. With that, every loaded net is annotated at all three
corners, and power and IR read.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage
     - pass (104,844 logic cells of the 224,000 ceiling; coverage 98.8% of
       lines, 97.5% of branches)
   * - structure, crossings, equiv, rtl
     - pass (11 crossings, all of the register port and the resets)
   * - placement, macros, grid, antenna, routing
     - pass (no router violation, no open, short or antenna fault)
   * - parasitics, corners, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass (57 slack items over three modes and three corners)
   * - lvs
     - pass
   * - power, ir
     - pass: 155.2 mW at the typical corner over the sustained columns of
       the full-load run; static drop 1.41% on VDD and 1.58% on VSS against
       the limit of 1.6%
   * - gatesim
     - pass: every bench run, BIST included, on the synthesized and the
       final netlist from three random starts and from all ones (22 items)
   * - mutants
     - pass (30 of 30 over all modules, 19 of 20 in control)
   * - drc
     - the front-end, back-end and well decks and five of the six parts of
       the extra rules found no marker; see the last section

Worst slack by mode and corner, in ns, from the sign-off's own timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.117
     - +2.060
     - +2.588
     - +0.217
     - +0.129
     - +0.067
   * - mbist
     - +0.117
     - +2.060
     - +2.588
     - +0.217
     - +0.129
     - +0.067
   * - shift
     - +6.273
     - +6.995
     - +7.387
     - +0.267
     - +0.175
     - +0.090

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all 32 chains (``make check-scan``)
     - 874 shifts, no mismatch; chains of 616 to 618 ``clk`` flops and one
       of 89 ``reg_clk`` flops hold all 19,214 flops
   * - four-state run of the final netlist (``make check-unknown``)
     - no control output unknown in 43,061 samples after reset
   * - flops behind clock gates (``make check-gating``)
     - 18,990 of 19,214, 98.8%
   * - outline (``make check-outline``)
     - core 4,779.4 x 1,190.7 um, 4.01:1; synthesized area 63.2% of the
       core; 73.2% placed after routing
   * - power ratios (``make check-power``, typical corner)
     - idle 11.14 mW and half-bar 55.65 mW of standard-cell power against
       102.21 mW at full load: 10.9% and 54.4%
   * - TopMetal2 (``make check-topmetal2``)
     - no shape
   * - route check (``make check-route``)
     - no router violation, setup +0.167 ns slow, hold +0.035 ns fast

The scan chains end on data registers without reset in twelve chains, so
``scan_out`` stays unknown after reset in a four-state run until those
registers are loaded. ``scan_out`` is a test output and the check records it
without failing on it.

Open at the end of the session
------------------------------

The last part of the DRC deck's extra rules was still running after 75
minutes on one core when this record was written, so the drc, goals and record
verdicts of this run are not part of it, and the run has not given SIGNOFF
PASS. The project's CI (``bash .ci/run`` in a fresh clone) passed all nine of
its steps in about 20 minutes at commit ``8cf981c``.
