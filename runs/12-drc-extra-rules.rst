DRC with the kit's extra rules
==============================

The release configuration leaves the DRC deck's extra rules out
(``signoff/fseq.toml``), because one part of them runs on a single core and
had not ended after 75 and 100 minutes in earlier whole runs. They ran once,
alone, on the signed-off layout of release 1.0 (commit ``9355580``; no
release 1.1 layout was built), from ``signoff/fseq-drc.toml``, which differs
from the release configuration only in ``extra_rules = true``, a longer
patience and the one mode that the drc check needs::

   signoff run signoff/fseq-drc.toml --only drc -j 4 \
     -D layout=<release 1.0 build>/results/ihp-sg13g2/fseq/base/6_final \
     -D synthesis=<release 1.0 build>/synth/synth.v --out build/signoff-drc-extra-r10

Result
------

::

   PASS  drc          3 of 3 items passed, 5585 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 rules and left no marker in any of its nine parts:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - markers
     - time
   * - front end (main deck)
     - activ to thickgateox tables
     - 0
     - 564 s
   * - back end (main deck)
     - main table
     - 0
     - 609 s
   * - wells (main deck)
     - nwell, nbulay
     - 0
     - 317 s
   * - extra rules, part 0
     - 179 (fill, active, contact and more)
     - 0
     - 5,226 s, one core
   * - extra rules, parts 1 to 4
     - LU.a, LU.d, LU.d1, LU.c and LU.c1 (latch-up)
     - 0
     - 424, 1,299, 1,313 and 1,356 s
   * - extra rules, part 5
     - 88 (metal width, spacing and fill)
     - 0
     - 791 s

The whole run took 93 minutes at four jobs; part 0 alone took 87 minutes.
Density was not checked, as in every run of the project, and the memories
are black boxes. The extra rules have not run on any other layout.
