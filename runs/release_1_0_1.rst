Release 1.0.1
=============

Release 1.0.1 hands over the layouts of release 1.0 as chip integration can
take them. It changes no file that ``make signoff`` reads: its commits touch
the ``views``, ``handoff`` and ``readings`` targets of the Makefile, which
``make signoff`` does not run, and add scripts, records and documents. The
layouts, reports and figures of run signoff-12 therefore stand, and no new
``make signoff`` was run.

Hand-off constraints
--------------------

``make views`` copied the SDCs of ``constraints/`` into the hand-off. Their
func mode sources the sign-off command's helper from its install path to find
the mean clock arrival of the scan ports, so a chip's timing tool could not
read them. ``scripts/handoff_sdc.tcl`` now reads each mode's constraints on
the final layout with that corner's parasitics, as sign-off does, and writes
them back out. Each scan port's budget then names the register that the
helper chose at that corner, which differs by corner::

   handoff_sdc: wrote build/handoff/base_eco/acq_func_slow.sdc, func mode, slow corner, 32 budgets at a register's clock pin

The written file of the base's func mode at the slow corner equals the
sign-off's own effective SDC of that mode and corner, line for line, apart
from the number format and the load unit.

``scripts/check_sdc.tcl`` reads each file again in plain ``sta`` with the
hand-off netlist, the kit's Liberty and the hand-off SPEF, times each
endpoint's worst path, and compares the worst setup and hold slack of every
sample, report and scan port with the slack rows of the sign-off's table of
that mode and corner. Its first run failed on the base's func mode at the
slow corner::

   check_sdc: FAIL scan_out[3] max: hand-off 3.388, sign-off 3.066 ns
   check_sdc: FAIL scan_out[3] min: hand-off 1.321, sign-off 1.595 ns

The flow's netlist leaves out the 245 antenna diodes with the fill, while the
SPEF names them on their nets. ``sta`` then dropped the extracted wires of
every net with a diode, and the 75 fF net from ``window_sample[5]`` to
``scan_out[3]`` was timed with 50 fF. ``scripts/handoff_netlist.tcl`` now
writes the hand-off netlist from the database without the fill alone. With
it, all 12 checks of both revisions passed, 187 or 188 port figures each, and
every figure equalled the sign-off's to 0.1 ps. The check was seen to fail
once more with scan_in[0]'s setup budget changed from 3.472 to 3.600 ns::

   check_sdc: FAIL scan_in[0] max: hand-off 0.517, sign-off 0.626 ns

Hand-off package
----------------

``make handoff RUN=signoff-12`` ran on the release build, the clone of
release 1.0 that signoff-12 built, in 18 minutes at commit b7ab8f0. Later
commits of this release change only documents. For each revision it wrote
the views and copied the final database and DEF, the sign-off command's
report and the last 60 lines of its log, the logs of the project's own checks
and, for the 120 MHz revision, the ECO count. ``MANIFEST.tsv`` gives each
file's size and SHA-256 with the commit and the run. Each folder holds about
640 MB. The Liberty checks passed, 48 of 48 figures within 2 ps as in release
1.0. Run with the sign-off's folder missing, ``make handoff`` stopped at the
first missing report::

   cp: cannot stat '.../full/report.json': No such file or directory
   make: *** [Makefile:174: handoff] Error 1

Readings
--------

``make readings`` gives the figures that the integration notes quote, from the
release build with the sign-off's parasitics, in 11 minutes: the settling time of the test
controls, the layer density, the decoupling figures, and the classification
of the nets that the 120 MHz round routed again (record "Timing ECO at 120
MHz"). Each of its scripts was seen to fail on a bad input: a missing SPEF
and a false path on one load of ``scan_en``, a kit copy without
``sg13g2_decap_8`` and a database without fill, an empty GDS, and an ECO
database with one SRAM moved.

Decoupling
----------

``flow/config.mk`` leaves the kit's decap cells out of the fill with no reason
in any record. The flow places fill after detailed routing, where the
sign-off command's notes on this kit say that decap cells are not clean, and
clean only when placed before detailed routing. That explains why they are
not in the fill step, not why the block has none. The missing decoupling and
the missing dynamic drop analysis therefore stand as an open item in the
README, with the figures that the block would need in the integration notes.
The base layout is unchanged in this release.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of b7ab8f0 with an empty home folder, 6 of
6 steps in 11 minutes.

Not run
-------

No ``make signoff`` ran for this release, since nothing that it reads changed.
The density rules of the kit remain unrun in the block, as the integration
notes explain.
