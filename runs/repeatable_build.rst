Repeatable builds and loads after the ECO route
================================================

A clean ``make signoff`` at commit f8ecf52 failed on two machines with three
kinds of item that ``signoff/pending`` does not cover::

   acq:electrical:capacitance/func/slow_1p08V_125C: 1 pins over; worst u_energy/g_bin[7].level[8]$_DFF_PN0_/Q 318.6 fF (at most 300)
   acq:record:excepted_endpoints: 14566, recorded as 14564 (within 0.02)
   acq_eco:record:eco_cells_pct: 0.012797, recorded as 0.0091414 (within 0.000183)

The capacitance item stood in all three revisions, in both modes. The
excepted endpoints differed by two in all three revisions, and the 120 MHz
ECO changed 7 cells where the recorded run changed 5. This record gives the
cause of each and the fixes.

A build depended on its path and environment
--------------------------------------------

Run signoff-16 had shown that the clock tree step wrote another database
checksum on a second run from the same placement, and the records took that
for a random cell order. The step was run here from one placed database at
f8ecf52, in copies of the build's variant folder, with 8 threads unless the
table says otherwise. Placement up to ``3_5_place_dp`` gave the same
checksums in every build.

.. table:: Checksum of ``4_1_cts`` from one placed database

   ==================================================  ========================
   Run of the step                                     Checksum
   ==================================================  ========================
   working checkout, login shell, twice                ``045216014b249c2cebf2``
   the same, address randomization off                 ``045216014b249c2cebf2``
   the same, 1 thread                                  ``c459a8311611170f68c3``
   one extra variable of 62 characters                 ``d36fa13d37a334c7cd70``
   a variant folder name 13 characters longer          ``94c69e7bf977c3fed1b4``
   clean environment, a link as the fixed path         ``adbcd0b649fca4558b1d``
   the same link to a second clone                     ``045216014b249c2cebf2``
   clean environment, checkout and build bind-mounted  ``6816e5b7c75713384d09``
   the same mounts of a second clone                   ``6816e5b7c75713384d09``
   ==================================================  ========================

The step repeats exactly within one environment, also with four copies
running at once, so its cell order is not random. It follows the layout of the process's memory, which the
environment's size and the checkout's path move, and the hold repair and
scan order follow the cell order. Each of signoff-15, signoff-16 and
signoff-17 ran from another folder or shell and so made another layout. A
link at a fixed path, with the shell's working folder set to it, still gave
two checksums for two clones. The mounts gave one.

``scripts/fixed_paths.sh`` now runs every layout goal. It mounts the checkout
at ``/tmp/sikasso-acq/source`` and the build folder at
``/tmp/sikasso-acq/build`` in a private mount namespace, clears the
environment to a fixed list, and starts make there, where the Makefile
includes ``flow/layout.mk``. The mounts are private to the run, so two
checkouts can build at once. It stops with a message when a tool setting is
missing or the namespace is refused, and was seen to::

   fixed_paths: PDK_ROOT is not set

Two clean clones with the change, one started from a login shell and one
from a clean environment with an empty home folder, gave the same checksums
at every step through global routing at commit fbb1289::

   4_1_cts    d36fa13d37a334c7cd70   both clones
   5_1_grt    108a1cf8e14bb70faf2e   both clones

That commit still let the caller's folder through as ``OLDPWD``. Commit
ec050bf clears it, and both clones were built again from their placement.
The clock tree step gave ``adbcd0b649fca4558b1d`` in both, and the first
652 lines of the detailed routing log, through the first route and the
antenna check that follows it, were equal apart from run times. The global
routing databases differ in 951 bytes, while their DEF and their route
guides are equal byte for byte. The second clone was stopped there to free
the machine, so the final databases of two clones have not been compared.

Excepted endpoints follow the antenna diodes
--------------------------------------------

The command counts the pins that each exception covers. In shift mode
``set_max_delay`` and ``set_false_path -hold`` from ``rst_n`` each cover
every clk register's reset pin, 7,155 on the clock tree step's database. On
the same build after global routing they covered 7,162, and on its final
base 7,164. The new pins are the inputs of antenna diodes that the router's
repair put on the reset nets::

   rst_n    ANTENNA_35/A
   rst_n    ANTENNA_36/A
   ...
   rst_n    ANTENNA_167/A

Each diode on those nets adds two excepted endpoints, one for each
exception, so the figure follows the routing. With the 68 pins of func mode
and the 168 of the other shift exceptions, nine diodes give 14,564, the
recorded figure, and the reported layout's 14,566 means ten. No exception
widened, and with repeatable builds the figure repeats.

The 120 MHz ECO's cell count follows the base's slacks in the same way, so
it too repeats only with the base.

Capacitance after the ECO's route
---------------------------------

The hold and pin ECO buffers every flop and gate output over 85% of its
capacitance limit, on the parasitics extracted from the routed base before
it starts. It then removes surplus hold delay cells, which moves their loads
onto the net ahead of them, and routes every touched net again. Neither
change is in the parasitics that it checked, so a net could leave the ECO
over its limit.

``flow/eco.tcl`` now checks the loads again after its route. It writes the
routed database to a file, a second openroad session extracts that file
(``flow/eco_extract.tcl``), and the ECO reads the parasitics. It buffers
every output still over 85% of its limit, routes the new nets, and checks
once more. It stops with an error if outputs are still over after that
round.

The extraction runs in a session of its own because ``extract_parasitics``
reorders every net's wires in place. At commit 3f74efb the ECO extracted in
its own session. A probe on that ECO's database, which lowered the limit of
the second round to 80% so that the round had outputs to buffer, stopped in
detailed routing on 74 reordered wires::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1613.28, 1156.26) end=(1613.985, 1156.81), layer Metal2 on net net715

The extraction had joined net715's five segments into one path with an end
extension at a corner, which the router reads as a diagonal. The DEF of that
database still draws net715's segments where they were, but the ECO at
3f74efb wrote the reordered wires of every net into its database, and no DRC
ran on it. The stock flow writes its final database before its extraction
for the same reason.

The same probe at 07377e6, on the routed base of the working checkout before
its hold ECO, extracted in the second session and buffered 13 outputs of
248.7 to 297.9 fF in its second round. It routed the 26 nets that they touch
with no violation. Antenna repair then took two more routes, with 4 diodes
and then 1, and ended with no fault. The third check found one output over
80%, the flop output of the reported item, under 80% in the second round and
now at 280.8 fF, and the stage stopped with its error::

   eco: u_energy/g_bin[7].level[8]$_DFF_PN0_/Q loaded with 280.8 fF of 300, buffered by eco_load_101410744, shift setup slack 34.718 to 34.760 ns
   Error: probe2.tcl, 230 eco: 1 outputs still over 85% of their capacitance limit after round 2

The message names 85%, the stage's limit, since the probe changed only the
comparison. So the second round's buffering, route and antenna repair and
the error have each run once. A net can still grow in the last round's
route, which is why the stage stops there rather than writing a database
that it has not checked.

The sign-off's parasitics are the same extraction with every capacitance
scaled by 1.12 (its SPEF files give ``*C_UNIT 1.12 PF``), and the ratio was
1.120 on all 563 nets over 150 fF. An output under 85% of its limit on the
ECO's final wires therefore stays under 95.2% at sign-off. The reported
318.6 fF is 106%, so that net changed after the ECO's check.

The stage ran at commit 3f74efb on a base built from the working checkout
before the fixed paths, which is yet another layout. Its database holds the
wires that the extraction reordered, and no DRC ran on it. Its first pass buffered
9 flop outputs of 256.6 to 297.9 fF, 30 bank outputs and 7 bank inputs. One
antenna fault was left after the first repair round and none after the
second. The check on the routed wires then printed::

   eco: extracting the routed layout, round 2
   eco: no output over 85% of its capacitance limit on the routed wires

The command's electrical check on that ECO's database passed::

   PASS  electrical   19 of 19 items passed, 266 s
   capacitance/func/slow_1p08V_125C: 0 pins over; worst g_street[1].u_street/g_bank[3].u_bank/u_sram/A_DOUT[11] 51.33 fF (at most 64)

.. table:: The reported capacitance item before and after

   ==============================  ============================  ============================
   Figure                          f8ecf52, reported build       3f74efb, working checkout
   ==============================  ============================  ============================
   Outputs over their limit, slow  1, 318.6 fF of 300 fF         0
   Worst pin that the check names  a flop output, 106%           a bank output, 51.33 fF, 80%
   Outputs buffered after routing  --                            0, none over 85%
   ==============================  ============================  ============================

The release run on the new flow
-------------------------------

Run signoff-18 is ``make signoff`` with ``RECORD=1``, in one call, on a clean
clone moved to commit 07377e6, with an empty home folder. Its base had been built
from fixed paths at 3f74efb, and make found nothing to redo there, since
07377e6 changes only the hold ECO. The run took 220 minutes from the hold
ECO on, of which the hold ECO took 86. The ECO's second check
found no output over 85%::

   eco: extracting the routed layout, round 2
   eco: no output over 85% of its capacitance limit on the routed wires

The command gave::

   SIGNOFF PASS acq: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS acq_eco: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS acq_floor: 30 passed; not applicable: lock, levels, faults, record

The record item is not applicable in a run that writes the record. All
43 own checks of ``scripts/signoff.sh`` passed. Every figure that the
run wrote to ``runs/signoff.csv`` equals signoff-17's, so the file did not
change. The layouts themselves were not compared, since signoff-17's
databases are not kept.

.. table:: The reported items in signoff-18

   ==============================  ============================  ============================
   Item                            f8ecf52, reported build       signoff-18, 07377e6
   ==============================  ============================  ============================
   Outputs over their capacitance  1 in each revision, 318.6 fF  0 in each revision
   limit, slow                     of 300 fF
   Worst capacitance pin           a flop output, 106%           a bank output, 50.94 fF of
                                                                 64 fF, 80%
   Excepted endpoints, base        14,566                        14,564
   Excepted endpoints, floor       14,582                        14,580
   ECO cell share, 120 MHz         0.012797%                     0.0091414%, 4 resized and 1
                                                                 moved
   ==============================  ============================  ============================

What was not run
----------------

The final databases of two clones have not been compared, since the second
clone's detailed route did not finish. Signoff-18 is one build, and its
figures equal signoff-17's, so the record holds figures that this flow has
made once. ``signoff run --release`` and ``make handoff`` have not run on
signoff-18's build. The lock check was not applicable in the clone, as in
signoff-17. It passed on the three configurations when run alone in the
working checkout at 07377e6.
