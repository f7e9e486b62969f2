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

``flow/eco.tcl`` now extracts the layout again after its route, buffers
every output still over 85% of its limit, routes the new nets, and extracts
once more. It stops with an error if the outputs are still over after that
round.

The sign-off's parasitics are the same extraction with every capacitance
scaled by 1.12 (its SPEF files give ``*C_UNIT 1.12 PF``), and the ratio was
1.120 on all 563 nets over 150 fF. An output under 85% of its limit on the
ECO's final wires therefore stays under 95.2% at sign-off. The reported
318.6 fF is 106%, so that net changed after the ECO's check.

The stage ran at commit 3f74efb on a base built from the working checkout
before the fixed paths, which is yet another layout. Its first pass buffered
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

What was not run
----------------

The second round found nothing to buffer on this build, so its buffering,
its route and its error have not run. One build from fixed paths, ``make
signoff-base-120`` with ``RECORD=1`` on a clean clone at 3f74efb with an
empty home folder, finished its base in 157 minutes (``5_2_route``
checksum ``b3cc2f13afacb7865523``) and was stopped in its hold ECO. The 120
MHz revision and the energy floor revision have not been built on the new
flow. The records in
``runs/signoff.csv`` are still signoff-17's. A clean ``make signoff`` at this
commit builds a new layout, so its record items are compared with another
layout's figures until a release run on the new flow writes its own.
