Hand-off constraints by corner
==============================

The layout of release 1.0 (commit ``9355580``, rebuilt in a copy of its build
folder), with the views of this commit: ``make views check-views
check-views-case THREADS=4``.

Cause
-----

Release 1.0 wrote one SDC per mode with all three corners loaded, so every
port budget counted from one register's clock pin chosen for all corners
(runs/08-views.rst: -0.0036 ns of hold at the fast corner on
``fire_line[4]``). Written with the fast corner alone, the file still read
-0.0021 ns in the layout tool's timer, while OpenSTA (``sta``) read the same
file, netlist and SPEF at +0.1043 ns there, as the sign-off does (+0.102 ns).
The reference pin has an early and a late clock arrival 0.12 ns apart at the
fast corner (1.15 and 1.27 ns), and the two timers take different ones for
an output's hold. A file that leans on a reference pin therefore reads
differently in different timers.

Change
------

- ``flow/views/constraints.tcl`` writes one file per mode and corner
  (``fseq_<mode>_<corner>.sdc``) with that corner alone loaded, and rewrites
  each port delay as a number against the clock's ideal edge: budget plus the
  corner's mean register clock arrival for an input, less it for an output. No
  reference pin is left (the script stops if one is).
- ``scripts/views_sdc.tcl`` reads each file back alone, on the final netlist
  with its corner's SPEF.
- ``scripts/check_views.tcl`` checks, for each of the nine files: no helper
  or sourced file, a clean read, port delays written against the means
  (``budgets``), and worst setup and hold slack of zero or more (``met``).
- ``make check-views-case`` adds ``tests/cases/views_sdc_hold.awk``, which
  appends 2 ns of hold uncertainty on ``clk`` to the fast func file.

Result
------

``check-views``: 77 items pass, none fails. The nine files::

   pass  sdc/func/slow/met: worst setup 0.1205 ns, worst hold 0.1244 ns
   pass  sdc/func/typ/met: worst setup 1.8187 ns, worst hold 0.1042 ns
   pass  sdc/func/fast/met: worst setup 2.4257 ns, worst hold 0.0445 ns
   pass  sdc/shift/slow/met: worst setup 6.6295 ns, worst hold 0.1245 ns
   pass  sdc/shift/typ/met: worst setup 7.1989 ns, worst hold 0.1042 ns
   pass  sdc/shift/fast/met: worst setup 7.5177 ns, worst hold 0.0445 ns
   pass  sdc/mbist/slow/met: worst setup 0.1205 ns, worst hold 0.1244 ns
   pass  sdc/mbist/typ/met: worst setup 1.8187 ns, worst hold 0.1042 ns
   pass  sdc/mbist/fast/met: worst setup 2.4257 ns, worst hold 0.0445 ns
   pass  sdc/func/fast/budgets: 2650 port delays written against the mean clock arrival of clk 1.2060 ns and reg_clk 0.1968 ns

The fast corner's worst hold, +0.0445 ns, is ``fire_line[4]`` counted from
the mean arrival (1.206 ns), 0.056 ns more cautious than the sign-off's
reading from the reference register's early arrival. The timing model is
unchanged: 2,646 of 2,646 port paths within 8.1, 3.2 and 2.4 ps of flat
timing at slow, typical and fast.

``check-views-case``: the four bad views fail as they should, the new one as::

   FAIL  sdc/func/fast/met: worst setup 2.4257 ns, worst hold -1.9055 ns
   views: 5 failed, tolerance 10 ps
