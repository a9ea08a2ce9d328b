Release 1.0
===========

Release 1.0 is the layout of ``07-signoff.rst``, built from commit
``9355580`` in a clean clone. After that run the clone was brought to commit
``39c855a``, which adds the run's ``runs/signoff.csv`` and documents, and the
release bars were run on the same layout at eight cores
(``signoff run signoff/fseq.toml --release``, 40 minutes):

::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found every figure of the run within 2% of the recorded
one (a slack within 2% of the period); they were equal: setup +0.132 ns,
hold +0.067 ns, 156.4 mW, drop 0.61% on VSS. Nothing is open in
``signoff/pending``. As at the whole sign-off, the DRC ran without the kit's
extra rules and density, which a release of over 10,000 cells leaves out and
the run prints.

The hand-off views of this layout are recorded in ``08-views.rst``. They were
built again at commit ``594fc16``, whose view scripts name the driving cells
of the written SDC without a library; ``make check-views`` and its bad views
are recorded below.

::

   views: 0 failed, tolerance 10 ps
   (44 items passed; the written SDC has 140 set_driving_cell lines, none with a library)
   tests/cases/views_setup_arc.awk, views_feed_pin.awk and views_sdc_pin.awk fail as they should

Open at the release, each with its record: the DRC extra rules and density
(left out of a release of this size), the ``rtl`` check's 1,717 compare
points on random cycles, the clock trunk that the tree builder could not
build below (``06-clock-hold-ir.rst``), ``scan_out`` unknown after reset on
chains that end on registers without reset, the macros' idle power that an
activity-based estimate leaves low, mutant 95, and the written SDC's -0.0036
ns of fast-corner hold on ``fire_line[4]`` where the sign-off reads +0.102
ns (``08-views.rst``, ``doc/integration.rst``).
