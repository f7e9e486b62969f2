Release 1.0
===========

Release 1.0 is commit 0db006b. A clean clone of that commit, run with an
empty home folder, rebuilt both revisions from the RTL to GDS and signed them
off, and the release runs of the sign-off command then passed on that build.

Clean build and sign-off
------------------------

Run signoff-12 is ``make signoff`` with ``JOBS=6 NUM_CORES=8 RECORD=1`` on
the clone. It took 154 minutes. The flow to the base's GDS took 69 minutes,
the hold and pin ECO 26 and the 120 MHz ECO 19. The two sign-off runs then
ran side by side with the project's own checks for the last 50 minutes::

   SIGNOFF PASS acq: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS acq_eco: 30 passed; not applicable: lock, levels, faults, record
   signoff: 20 passed, 0 failed

The record check was not applicable because the run wrote its figures, and
it left the acq and acq_eco rows of ``runs/signoff.csv`` unchanged. The lock
was not compared in the clone, which has no locked limits beside it. In the
working checkout ``signoff lock`` gave LOCK PASS, with no locked file missing
or changed.

The clean build equals the working build that signoff-9 to signoff-11 judged.
``scripts/eco_count.py`` found no cell added, resized or moved between the two
builds of either revision, and both final netlists are byte for byte the same.
The 120 MHz ECO again resized 7 cells and moved 3 of them::

   eco_count: base 55509 standard cells, fill and taps aside
   eco_count: added 0, resized 7, moved 3, removed 0
   eco_count: 7 distinct cells touched, 0.01% of the base (limit 4.0%)
   eco_count: 102 pins compared
   eco_count: 16 macros compared
   eco_count: 86414 grid shapes compared
   eco_count: PASS

.. table:: Figures of signoff-12

   ===================================  ======================  ======================
   Figure                               Base, 8.6806 ns         120 MHz, 8.3333 ns
   ===================================  ======================  ======================
   Setup, func, slow / typical / fast   +0.219 / +1.899 /       +0.050 / +1.778 /
                                        +2.214 ns               +2.093 ns
   Hold, func, slow / typical / fast    +0.108 / +0.078 /       +0.107 / +0.078 /
                                        +0.039 ns               +0.039 ns
   Setup, shift, slow                   +1.269 ns               +1.269 ns
   Hold, shift, slow / fast             +0.108 / +0.039 ns      +0.108 / +0.039 ns
   Port skew                            0.430 ns                0.429 ns
   Power, slow                          54.8 mW                 57.1 mW
   Static IR drop, VDD                  1.32 mV (0.12%)         1.38 mV (0.13%)
   Standard cells, fill aside           55,509                  55,509
   Cell area                            995,670 um2             995,690 um2
   Router violations, DRC markers       0, 0                    0, 0
   ECO share, command's formula         --                      0.018%
   Nets routed again                    --                      339
   ===================================  ======================  ======================

The own checks passed on both layouts: scan shift through the 8 chains,
four-state reset, floorplan and scan, TopMetal2, the feed points, and the
clock reports at three corners. The port registers are clocked by 1.30 ns at
the slow corner, and the bank clock leads 0.73, 0.74, 0.75 and 0.72 ns by
street, in both revisions.

Release runs
------------

Runs release-1.0-base and release-1.0-120 are ``signoff run --release`` on
``signoff/acq.toml`` and ``signoff/acq_eco.toml``, side by side on the same
build with 6 jobs each. They took 35 and 37 minutes::

   SIGNOFF PASS acq: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS acq_eco: 31 passed; not applicable: lock, levels, faults

Each compared its figures with the committed rows of ``runs/signoff.csv``
(17 and 18 items) and passed. The goals passed too, 2 of 2 for the base and
4 of 4 for the ECO, which include the period of 8.3333 ns and the ECO share
of at most 4%. In the ECO's run the frozen check passed on logic, pins and
outline, and equivalence with the frozen netlist passed. Neither
configuration lists a pending item.

Hand-off views
--------------

``make views`` on the release build took 8 minutes, with the scripts of
commit 7f0e9f0. That commit adds ``scripts/lef_antenna.py``, which writes each
signal pin's antenna values into the abstract LEF, and changes nothing that
``make signoff`` reads. Every Liberty view matched the flat timing of its
layout, 48 of 48 figures within 2 ps, and each LEF got antenna values on its
100 signal pins::

   check_views: the fast view matches the flat timing
   lef_antenna: 100 signal pins
   lef_antenna: largest gate area 2.9016 um2 at clk
   lef_antenna: largest wire area 264.6520 um2 at scan_in[5] Metal4

The largest wire, on ``scan_in[5]``, runs 1.3 mm north from its pin on the
south edge to its input buffer, and an antenna diode of 2.02 um2 sits beside
that buffer. ``scripts/lef_antenna.py`` was
seen to fail on a LEF with one pin renamed::

   lef_antenna: pin smp_bogus has no net in build/flow/results/ihp-sg13g2/acq/base_eco/6_final.odb

Not run
-------

DRC ran the kit's main decks without the extra rules and without the density
rules, as in every sign-off run of this block. Two tiles of the extra rules
did not finish within 100 minutes on route-3, and the block has no metal fill
of its own. The two surviving mutants, lost resets on two valid bits that no
legal port stimulus can expose, stand as the record "Project history"
explains.
