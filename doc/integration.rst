Sikasso-ACQ integration notes
=============================

Sikasso-ACQ (top module ``acq``) is the burst acquisition engine of the
gateway receiver die. It takes the sample stream from the west, searches it
for beacon bursts and sends one time-stamped 64-bit report for each burst to
the cancellation engine. You place it as one hard block with 16 SRAM macros
inside, two clocks and one supply pair. These notes tell you what the block
needs from the chip around it. The interface specification gives the port
behaviour, and the specification gives the plan of the block.

Revisions
---------

The block comes in three revisions with the same ports.

.. table:: Revisions

   =====================  ============  =====================  ==========================================  =============
   Revision               Function of   ``clk``                Made by                                     Register 0x84
   =====================  ============  =====================  ==========================================  =============
   base                   release 1.2   8.6806 ns (115.2 MHz)  the flow, with the hold and pin ECO         reserved
   120 MHz revision       release 1.2   8.3333 ns (120 MHz)    a timing ECO on the routed base database    reserved
   energy floor revision  release 1.3   8.3333 ns (120 MHz)    a change in metal alone on the spare cells  energy floor
                                                               of the 120 MHz revision
   =====================  ============  =====================  ==========================================  =============

Release 1.3 hands off all three revisions from one build, so they share
their base layers. Its base and 120 MHz revision have release 1.2's netlist,
constraints and function, but they are a new layout of that netlist, with
other cells and wires than release 1.2's. The figures in these notes are
release 1.3's unless a table names another release.

The energy floor revision differs from the 120 MHz revision of the same
build in the metal and via masks only. No cell is added, removed, moved or resized, so
the base layers, the outline and the pins are the same, and a chip built with
the 120 MHz revision takes the energy floor revision with new metal and via
masks alone. Its one functional change is register 0x84, the energy floor,
which removes the reports that noise alone gives on a quiet channel (section
Energy floor). With the floor at its reset value of 0 it works as release
1.2. In the other two revisions a write to 0x84 is ignored and does not
restart the search.

Take the energy floor revision's metal and via masks only with the base
layers of the same build. The flow runs every layout step from fixed paths
in a clean environment, and two clones gave the same layout through global
routing. Final databases of two rebuilds have not been compared. Builds up to release 1.3 ran from the caller's folder and
shell, whose paths and variables changed the clock tree step's cell order,
and they cannot be repeated. If your chip has taped out such a build's base
layers, have the energy floor made on that build's own final database.

Outline and pins
----------------

The die is 1,954.07 um wide and 3,114.515 um tall, fixed at RTL freeze from
the measured cell area. The base and the 120 MHz revision have the same
outline, pins, SRAM places and power grid, since the 120 MHz revision is a
timing ECO on the base layout. The energy floor revision keeps the outline,
pins and SRAM places of the 120 MHz revision. The SRAM field fills
the north-east of the block above y = 1,051 um, and the logic sits in a strip
along the west edge and a band along the south edge. All signal pins are on
the west and south edges.

.. table:: Pins by edge

   =====  ======================================  =====  ======  ======================================
   Edge   Pins                                    Count  Layer   Position
   =====  ======================================  =====  ======  ======================================
   west   ``smp_valid``, ``smp_ready``,           12     Metal3  30 um to 240 um below the SRAM field
          ``smp_data``
   west   ``clk``, ``rst_n``                      2      Metal3  between the sample and report ports
   west   ``rpt_valid``, ``rpt_ready``,           66     Metal3  10 um to 330 um above the SRAM
          ``rpt_data``                                           field's south edge
   south  ``tb_clk``, ``tb_rst_n``, ``scan_en``,  20     Metal2  x = 40 um to 960 um
          ``test_mode``, ``scan_in``,
          ``scan_out``
   =====  ======================================  =====  ======  ======================================

The block routes its signals on Metal1 to Metal5 and draws its supply pins on
TopMetal1. Its abstract view blocks every layer that it uses over the whole
outline, so your routes cross the block on TopMetal2 only.

Clocks and resets
-----------------

.. table:: Clocks

   ==========  =====================  ================  ==========
   Clock       Base revision          120 MHz revision  Scan shift
   ==========  =====================  ================  ==========
   ``clk``     8.6806 ns (115.2 MHz)  8.3333 ns         40 ns
   ``tb_clk``  100 ns (10 MHz)        100 ns            40 ns
   ==========  =====================  ================  ==========

The energy floor revision runs at the clocks of the 120 MHz revision.

``tb_clk`` is asynchronous to ``clk``, and in scan shift the tester drives
both. The time base counts ``tb_clk`` edges in Gray code. The count crosses
into ``clk`` through three-flop synchronizers and its run flag through
two-flop synchronizers, and the block bounds this crossing in its own
constraints. Declare the two clocks asynchronous in the chip's constraints.

Both resets are active low. Each asserts asynchronously and is released
through a two-flop synchronizer on its own clock. Keep the clock running
during a reset, because the minimum length is counted in its cycles, and
assert a reset away from an edge of its clock.

.. table:: Resets

   ============  ===============================
   Reset         Minimum low time
   ============  ===============================
   ``rst_n``     4 ``clk`` cycles
   ``tb_rst_n``  2 ``tb_clk`` cycles (200 ns)
   ============  ===============================

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation. With
``test_mode`` at 1 both reset synchronizers are bypassed and the resets come
straight from their pins, so release them away from clock edges. ``scan_en``
selects the scan input of every flop and drives the test enable of every
clock gate, which opens all the gates while the chains shift.

Port timing
-----------

In its own mode every signal port is timed against the clock at the block's
pin, so the insertion delay inside the block comes out of the block's share.
The input delay in the table below is your share, from the clock edge at the
``clk`` pin to the signal at the block's pin, and the block uses the rest of
the period. The output delay is likewise your share after the signal leaves
the block. Every minimum delay is 0, so hold your inputs until the clock edge
at the block's pin. The block's outputs do not change before that edge.

.. table:: Port budgets, as a share of the clock period

   ====================================  =====  =====================  =================
   Ports                                 Mode   Clock                  Input and output
   ====================================  =====  =====================  =================
   ``smp_*``                             both   ``clk`` at the pin     65% each way
   ``rpt_*``                             both   ``clk`` at the pin     45% each way
   ``scan_in[6:0]``, ``scan_out[6:0]``   shift  ``clk`` at the pin     40% each way
   ``scan_in[7]``, ``scan_out[7]``       shift  ``tb_clk`` at the pin  40% each way
   ====================================  =====  =====================  =================

The sample and report ports keep their shares of the shift period in shift
mode, at the pin as in func mode. The scan ports keep 40% of their chain
clock's period in func mode too, because a scan flop checks setup on its scan
input whatever ``scan_en`` holds. There they are counted from the mean clock
arrival at their registers instead of the pin, since no budget at the pin
binds them in func mode.

The budgets assume that a ``sg13g2_buf_4`` drives each input and that each
output sees 20 fF. With a weaker driver or a heavier load, time the port
again with your own figures.

The registers on the sample and report ports hang on a short clock tree of
their own from the ``clk`` pin, so that the insertion delay leaves room in
their share.

The scan inputs pass through delay cells ahead of each chain's first
register, so that a scan input held until the clock edge at the pin meets
hold in shift mode.

The 120 MHz revision keeps every share. Its ECO resizes cells on data paths
only, so the clock arrivals below hold for both revisions.

Release 1.1 changed the clock tree inside the block, and release 1.2 the
scan order and the hold cells, and with them the slack that the block leaves
inside each share and its clock-to-output times. Release 1.3 is a new layout
of release 1.2's netlist. The tables give the base revision's figures in
func mode from the sign-off's timing of the final layout, which the hand-off
SDCs reproduce. Time the chip with the views of the release that you use.

.. table:: Worst port slack inside the shares, func mode, base revision (ns)

   =============  ======  ==========  ==========  ==========  ==========  ==========  ==========
   Ports          Check   Slow, 1.1   Slow, 1.2   Slow, 1.3   Fast, 1.1   Fast, 1.2   Fast, 1.3
   =============  ======  ==========  ==========  ==========  ==========  ==========  ==========
   ``smp_*``      setup   1.383       1.385       1.383       2.224       2.223       2.211
   ``smp_*``      hold    0.554       0.543       0.538       0.189       0.183       0.170
   ``rpt_*``      setup   1.585       2.147       2.010       3.440       3.587       3.595
   ``rpt_*``      hold    1.255       0.729       0.721       0.305       0.221       0.212
   ``scan_*``     setup   0.664       0.311       0.259       3.244       3.111       3.094
   ``scan_*``     hold    0.572       0.685       0.657       0.186       0.206       0.214
   =============  ======  ==========  ==========  ==========  ==========  ==========  ==========

At 8.3333 ns the energy floor revision leaves 1.244, 1.772 and 0.265 ns of
setup slack at the slow corner on the ``smp_*``, ``rpt_*`` and ``scan_*``
ports, against 1.262, 1.819 and 0.266 ns in the 120 MHz revision of the same
build, and its hold slack differs from the base's by at most 0.017 ns.

.. table:: Clock-to-output at the pins, base revision, latest and earliest (ns)

   ================  ============  ============  ============  ============  ============  ============
   Output            Slow, 1.1     Slow, 1.2     Slow, 1.3     Fast, 1.1     Fast, 1.2     Fast, 1.3
   ================  ============  ============  ============  ============  ============  ============
   ``smp_ready``     1.073, 1.037  1.071, 1.038  1.073, 1.039  0.442, 0.428  0.443, 0.430  0.455, 0.442
   ``rpt_valid``     1.165, 1.119  1.190, 1.144  1.122, 1.083  0.488, 0.470  0.505, 0.487  0.485, 0.470
   ``rpt_data[0]``   1.567, 1.544  1.716, 1.679  1.696, 1.661  0.670, 0.663  0.731, 0.719  0.730, 0.718
   ``rpt_data[63]``  1.726, 1.686  1.825, 1.776  1.814, 1.765  0.713, 0.699  0.763, 0.745  0.764, 0.746
   ================  ============  ============  ============  ============  ============  ============

The energy floor revision's clock-to-output times lie within 3 ps of the
base's of release 1.3.

.. table:: Clock arrival on the final base of release 1.3, slow corner, extracted

   ========================  ===================================================
   Pins                      Clock arrival
   ========================  ===================================================
   sample and report ports   by 1.29 ns, within the specification's 1.9 ns limit
   all ``clk`` registers     mean 2.52 ns, 0.60 ns to 3.40 ns
   SRAM clock pins           1.22 ns to 1.52 ns, 0.87 ns to 0.99 ns ahead of
                             their street's registers on average
   ``tb_clk`` registers      0.73 ns to 0.75 ns
   ========================  ===================================================

Against release 1.1, the latest ``clk`` registers are clocked 0.21 ns later,
the mean is 0.02 ns later, and the SRAM clock pins lead their street's
registers by up to 0.14 ns more. Release 1.2 gave the same figures within
0.03 ns. The 120 MHz revision's clock reports agree with the base's within
2 ps. In the energy floor revision every ``clk`` arrival is about 0.02 ns
later, with the port registers clocked by 1.30 ns, and the SRAM leads are
the same.

Views
-----

``make views`` writes the hand-off views of each revision, the base to
``build/handoff/base_eco``, the 120 MHz revision to ``build/handoff/base_120``
and the energy floor revision to ``build/handoff/base_floor``.

.. table:: Hand-off views of each revision

   ======================================  =====================================================
   File                                    Contents
   ======================================  =====================================================
   ``acq.gds``                             the final layout
   ``acq.lef``                             abstract view, with every layer used blocked over the
                                           outline and antenna values on each signal pin
   ``acq.v``                               the final netlist, with the scan chains and the
                                           antenna diodes, without fill
   ``acq_slow.lib`` and the others         timing view at the slow, typical and fast corners
   ``acq_slow.spef`` and the others        parasitics at each corner, extracted as sign-off does
   ``acq_func_slow.sdc`` and the others    the block's constraints in each mode at each corner
   ======================================  =====================================================

Each timing view is written in a session that has loaded its own corner alone,
with ideal clocks at the pins, no port drivers or loads, func mode held by
``scan_en`` and ``test_mode`` at 0, and no on-chip variation. Apply your own
drivers, loads and derates when you time the chip. ``scripts/check_views.tcl``
reads each view back and compares the clock-to-output times of four outputs
with the flat timing of the layout at that corner, and ``make views`` stops if
they differ by more than 0.02 ns.

Use the netlist and SPEF together for flat timing. The netlist carries the
234 antenna diodes of release 1.3 (249 in release 1.2), because the SPEF names them on their nets. A netlist
without them makes a timing tool drop the extracted wires of those nets, which
moved one scan output by 0.32 ns in a trial.

Constraints
~~~~~~~~~~~

Each SDC is self-contained. It sources nothing, names no file, and gives
times in ns and loads in pF, the units of the kit's Liberty. ``make views``
writes it from a timing session on the final layout with that corner's
parasitics, in which the block's own constraints are read as sign-off reads
them, and then writes them back out. There is one file for each mode and
corner, because in func mode the scan ports are counted from the register
whose clock arrival lies nearest the mean at that corner, and that register
differs by corner. The file names it with ``-reference_pin``, so read the SDC
with the netlist, not with the timing view alone.

``scripts/check_sdc.tcl`` then reads each SDC in a plain ``sta`` session with
``acq.v``, the Liberty of the kit and the SPEF of the corner. It compares the
worst slack of every sample, report and scan port, setup and hold, with the
sign-off's table of the same mode and corner, and ``make views`` stops if one
differs by more than 0.02 ns. In the release build all of them agree within
1 ps. The check was seen to fail when one budget was changed, scan_in[0]'s
setup budget from 3.472 ns to 3.600 ns, and on the flow's netlist without the
diodes.

The SDCs in ``constraints/`` are the sources that the flow and sign-off read.
They call the sign-off command's helper to find the mean clock arrival, so do
not hand them to a chip flow.

Hand-off package
~~~~~~~~~~~~~~~~

``make handoff RUN=NAME`` runs ``make views`` and adds the databases and
reports of the ``make signoff`` run named NAME, from the same build. It stops
if any file is missing.

.. table:: Hand-off package of each revision, beside the views

   ============================================  ==============================================
   File                                          Contents
   ============================================  ==============================================
   ``acq.odb``, ``acq.def``                      the final routed database and its DEF
   ``signoff/report.json``                       the sign-off command's report
   ``signoff/signoff_log_tail.txt``              the last 60 lines of its log, with the verdict
   ``checks/scan_shift_*.log``                   scan shift through every chain, gate level
   ``checks/four_state_*.log``                   four-state reset simulation
   ``checks/floorplan_*.log``                    floorplan and scan chains on the final layout
   ``checks/topmetal2_*.log``                    the TopMetal2 check
   ``checks/sources_*.log``                      the supply feed points against the grid
   ``checks/clock_*_slow.log`` and the others    clock insertion and skew at each corner
   ``checks/spares_*.log``                       the spare clusters' reach on the final layout
   ``checks/droop_*.log``                        the first-order droop of each region
   ``checks/eco_count.log``                      the ECO's cell count and frozen layout (120 MHz
                                                 revision)
   ``checks/eco_count_floor.log``                the same against the 120 MHz revision (energy
                                                 floor revision)
   ``spares.tsv``                                each spare cluster's middle and cells, and in
                                                 the energy floor revision the spares used and
                                                 those left
   ``checks/spares_list.log``                    the log of the run that wrote ``spares.tsv``
   ``MANIFEST.tsv``                              each file's size and SHA-256, the commit and
                                                 the sign-off run
   ============================================  ==============================================

The abstract view that OpenROAD writes has no antenna values, so a chip-level
antenna check would pass a long route into one of the block's inputs however
small the gate behind it. ``scripts/lef_antenna.py`` therefore adds them to
each signal pin from the final layout. ``ANTENNAGATEAREA`` is the gate area on
the pin's net inside the block, ``ANTENNADIFFAREA`` the diffusion area of its
driver or diodes, and ``ANTENNAPARTIALMETALAREA`` the block's own wire on that
net by layer. Run your antenna repair with these values. Most inputs reach a
single gate of 0.11 or 0.18 um2. At the kit's cumulative metal ratio of 200,
that allows about 22 to 36 um2 of metal on the net, the block's own wire
included, so a chip route of more than about 70 um into such an input needs a
diode beside the pin.

Supply and power grid
---------------------

The block has one supply pair, ``VDD`` and ``VSS``, and its SRAM array supply
joins ``VDD`` inside. The supply pins are the block's TopMetal1 straps. They
are 4 um wide and run north-south over the whole height of the core, one pair
every 75.6 um. The first ``VSS`` strap is centred at x = 23.68 um and each
``VDD`` strap lies 37.8 um east of a ``VSS`` strap, which gives 26 ``VSS``
and 25 ``VDD`` straps in the current outline. The block draws nothing on
TopMetal2.

The block assumes that the chip runs TopMetal2 straps east-west across it and
feeds it only where these straps cross a TopMetal1 pin of the same net.

.. table:: Assumed chip straps on TopMetal2

   ======================  ===========================================================
   Property                Value
   ======================  ===========================================================
   direction               east-west, across the whole block
   width                   10 um
   order                   ``VDD`` and ``VSS`` alternating
   pitch of each supply    100 um, so neighbouring straps lie 50 um apart centre to centre
   ``VDD`` centres         y = 25 um + n x 100 um from the block's south edge
   ``VSS`` centres         y = 75 um + n x 100 um from the block's south edge
   feed points             775 for ``VDD`` and 806 for ``VSS`` in the current outline
   ======================  ===========================================================

The static IR-drop figure of the sign-off rests on exactly these feed points.
Its list of feed points is generated from the block's grid at this strap
pitch. If your straps lie elsewhere or at another pitch, have the drop
analysed again with your feed points.

Keep the kit's recommended rule TM2.bR on all your TopMetal2 over the block.
Two TopMetal2 lines need 5 um of space where one of them is wider than 5 um
and they run side by side for more than 50 um, and this holds for power
straps and rings too. The assumed straps keep 40 um. They cover 20% of the block's area, so
the kit's minimum global TopMetal2 density of 25% must come from the rest of
the chip or from fill that keeps the same spacing.

Static IR drop is held to 3% per rail at the slow corner, which is 32.4 mV of
1.08 V. The block spends the whole budget itself, measured from the feed
points. Any drop in your grid up to the feed points is therefore outside this
budget and needs one of its own. The grid is frozen for the 120 MHz revision,
whose current is higher, so the base grid is sized to 2.85%.

Decoupling
~~~~~~~~~~

The block carries its own decap cells, ``sg13g2_decap_8`` and
``sg13g2_decap_4``, placed before detailed routing in each region's free
rows. Each region holds its first-order droop, the charge it switches in one
cycle at the slow corner over its decap capacitance, to 10% of the supply
where its free rows allow. Each SRAM's charge counts in the street that it
faces. The streets cannot hold enough decap for 10%, so they read about 12%. The
figures use the workload's power at 1.08 V and 115.2 MHz.

.. table:: Decoupling by region, base revision, slow corner (release 1.3)

   ============  ===========  ==========  ===========  ===========  ==========  =======
   Region        Charge (pC)  of it SRAM  ``decap_8``  ``decap_4``  Decap (pF)  Droop
   ============  ===========  ==========  ===========  ===========  ==========  =======
   south band    202.12       0.00        55,076       1,267        1,881.3     9.95%
   west strip    29.86        0.00        8,311        12           280.8       9.85%
   street 0      34.09        16.05       7,512        227          257.5       12.26%
   street 1      33.61        16.06       7,654        214          262.1       11.87%
   street 2      33.45        16.04       7,696        199          263.3       11.77%
   street 3      33.82        16.05       7,527        212          257.8       12.15%
   total         366.95       64.20       93,776       2,131        3,202.9     10.61%
   ============  ===========  ==========  ===========  ===========  ==========  =======

Release 1.2 gave the same droop within 0.02 points in every region. The
energy floor revision reads 9.96% in the south band and 9.91% in the west
strip, where its spares switch, and the same as the base in the streets.

The estimate counts the switched charge of the logic and the SRAMs and the
decap cells' capacitance. It leaves out the grid's resistance, the package
and the intrinsic capacitance of the cells that do not switch, so it does not
replace your dynamic drop analysis of the chip. Include the block in that
analysis, and give the streets' supply the most of your decoupling near the
block. ``scripts/droop_estimate.py`` gives these figures from the final
layout and the sign-off's per-instance power.

Spare cells
~~~~~~~~~~~

The block carries 71 clusters of spare cells for a change in metal alone.
Every logic cell lies within 250 um of a cluster, and the clusters within
500 um of it hold at least 8 spare flops and 30 spare gates. Every spare is
named ``spare_*``, its inputs are tied low through ``sg13g2_tielo`` cells
with at most 8 loads each, and its outputs are open. The spare flops'
clock and reset pins are tied low too, so they sit in reset, hold 0 and draw
no clock power. To use a spare, disconnect its inputs from the tie net, and
for a flop connect its clock to the nearest leaf buffer of the tree.

The energy floor revision uses some of these spares for the floor's logic,
and ``eco/floor/spare_map.tsv`` names them. In that revision they are
functional cells, and the eight flops among them sit on the scan chains. It
uses 4 flops and 15 gates of the south band and 4 flops and 38 gates of the
west strip, and leaves 86 flops and 285 gates in the south band, 38 flops
and 151 gates in the west strip and every spare of the streets. Near the
used clusters a logic cell then has as few as 5 spare flops and 18 spare
gates within 500 um, so plan a later change there with fewer spares than
the rule promises.

.. table:: Spare clusters by region

   ============  ========  ====================================================  ===========
   Region        Clusters  Each cluster                                          Tie cells
   ============  ========  ====================================================  ===========
   each street   5         4 ``sg13g2_sdfrbpq_1``, 3 NAND2, 2 each of inverter,  6
                           NOR2, XOR2 and buffer, 1 each of AND-OR, OR-AND,
                           multiplexer and delay cell
   west strip    21        2 flops, 1 each of the nine gates                     4
   south band    30        3 flops, 2 NAND2, 1 each of the other eight gates     5
   ============  ========  ====================================================  ===========

The gates are ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
``sg13g2_xor2_1``, ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd3_1``. The
hand-off package lists each cluster's middle and cells in ``spares.tsv``, and
``scripts/spare_cells.py --list`` writes the same list from any layout.

Each cluster's cells lie within about 30 um of its middle.

.. table:: Spare cluster middles, final base of releases 1.2 and 1.3

   ============  ========  ========  ============  ========  ========  ============  ========  ========
   Cluster       x (um)    y (um)    Cluster       x (um)    y (um)    Cluster       x (um)    y (um)
   ============  ========  ========  ============  ========  ========  ============  ========  ========
   south_00      100.9     146.7     south_01      299.8     140.9     south_02      490.6     147.3
   south_03      688.0     149.0     south_04      879.7     145.2     south_05      1072.8    147.0
   south_06      1266.7    145.2     south_07      1460.3    143.5     south_08      1654.2    144.1
   south_09      1848.2    145.5     south_10      104.1     411.6     south_11      299.0     407.5
   south_12      491.8     410.1     south_13      689.7     407.2     south_14      876.8     409.8
   south_15      1072.8    410.1     south_16      1267.1    411.6     south_17      1459.1    409.0
   south_18      1652.7    408.7     south_19      1846.3    409.0     south_20      103.1     675.9
   south_21      299.2     679.4     south_22      492.6     678.2     south_23      686.5     675.6
   south_24      877.9     675.6     south_25      1071.9    677.1     south_26      1262.9    679.1
   south_27      1459.1    679.7     south_28      1651.3    677.6     south_29      1848.3    675.0
   street0_00    705.0     1094.1    street0_01    978.8     1092.3    street0_02    1257.1    1091.1
   street0_03    1530.5    1093.3    street0_04    1804.4    1094.1    street1_00    704.9     1668.5
   street1_01    979.9     1671.5    street1_02    1256.1    1671.9    street1_03    1529.3    1668.3
   street1_04    1804.6    1668.9    street2_00    705.2     2242.6    street2_01    981.7     2244.0
   street2_02    1252.9    2246.0    street2_03    1529.5    2243.0    street2_04    1804.9    2243.2
   street3_00    704.9     2817.8    street3_01    980.0     2816.6    street3_02    1254.4    2819.2
   street3_03    1528.5    2814.6    street3_04    1804.4    2817.8    west_00       78.1      956.9
   west_01       218.6     954.8     west_02       358.5     953.8     west_03       499.3     954.5
   west_04       74.8      1240.0    west_05       218.5     1239.3    west_06       358.7     1241.4
   west_07       497.4     1238.6    west_08       76.7      1520.4    west_09       217.5     1520.1
   west_10       359.3     1520.4    west_11       496.7     1520.4    west_12       79.3      1804.6
   west_13       219.0     1804.9    west_14       359.1     1804.6    west_15       497.8     1804.3
   west_16       358.7     2088.8    west_17       497.9     2087.1    west_18       497.1     2372.0
   west_19       358.2     2655.4    west_20       498.8     2656.5
   ============  ========  ========  ============  ========  ========  ============  ========  ========

Fill and density
----------------

The block carries no fill shapes of its own on any layer. Its free rows hold
decap cells and plain filler cells, which draw only the supply rails. The chip
fills the block's area on every layer when it fills the rest of the die, and
the kit's density rules are met at chip level, not in the block. The sign-off
of the block therefore does not run the density rules.

.. table:: Who fills the block's area

   ==========================  ==========================================================
   Layers                      Filled by
   ==========================  ==========================================================
   Activ, GatPoly              the chip, in the block's free rows and channels
   Metal1 to Metal5            the chip, around the block's signal and supply wires
   TopMetal1                   the chip, between the block's supply straps
   TopMetal2                   the chip, which owns the layer over the block
   ==========================  ==========================================================

Plan the fill from the block's own density in the table below. It is read
from the base's final GDS of release 1.2, flattened with the
SRAMs and cells, over the whole die and over windows of 800 um stepped by
400 um. The limits are the kit's density rules as the SG13G2 Open Source
Layout Rules give them, in sections 5.6 (Activ:filler), 5.9
(GatPoly:filler), 5.16 to 5.18 (Metal1, Metal2 to Metal5 and their filler),
5.22 (TopMetal1) and 5.25 (TopMetal2). Windows of GatPoly and TopMetal have
no rule in the kit and use the same 800 um. The kit's own density deck, run
once on release 1.0's GDS, gave the same figures to 0.04 points and flagged
the same lowest windows. It was not run again on a later release.

.. table:: Layer density of the block, base revision

   ==========  ==========  ==============  =============  ==================  =================
   Layer       Whole die   Window min      Window max     Kit, whole chip     Kit, window
   ==========  ==========  ==============  =============  ==================  =================
   Activ       35.4%       27.5%           39.0%          35% to 55%          25% to 65%
   GatPoly     23.1%       19.6%           29.5%          at least 15%        none
   Metal1      32.7%       21.0%           37.9%          35% to 60%          25% to 75%
   Metal2      19.8%       8.5%            34.2%          35% to 60%          25% to 75%
   Metal3      23.0%       9.0%            40.1%          35% to 60%          25% to 75%
   Metal4      22.0%       5.6%            38.8%          35% to 60%          25% to 75%
   Metal5      12.3%       11.2%           15.4%          35% to 60%          25% to 75%
   TopMetal1   10.4%       10.4%           11.0%          25% to 70%          none
   TopMetal2   0%          0%              0%             25% to 70%          none
   ==========  ==========  ==============  =============  ==================  =================

The decap cells of release 1.2 raised Activ from 31.3% to 35.4%, GatPoly from
19.8% to 23.1% and Metal1 from 26.2% to 32.7% over the whole die, against
release 1.1. Activ and GatPoly now meet the kit's limits in the block alone.
Every metal layer lies below the kit's minimum over the whole die, and several
windows below the window minimum, so the chip's fill must add to each of them
over the block. The 120 MHz revision differs from the base only in a few
resized cells and the wires around them, and its figures agree to 0.01 points.
The three revisions of release 1.3 give the same figures as the table to 0.1
points, and the energy floor's wires add at most 0.02 points to any layer.
``scripts/layer_density.py`` gives them for any GDS.

Passes, coverage and replays
----------------------------

The cancellation engine sends each block of samples as a live pass followed
by replays, back to back at the full rate. A pass starts on a change of the
sample tag or on the restart command, a write to register 0x83. Two replays
of one block carry the same tag, so send the restart command between them.
Report bit 62 tells a live pass from a replayed one.

A pass of B samples finishes start times 0 to B - 2,048. It reports
unsaturated start times up to B - 2,050 and saturated runs up to B - 2,049,
because a peak needs the two start times after it and a run only one. To
cover every start time, consecutive blocks overlap by 2,079 samples. Accept
reports with start time 16 or more from every pass but the first, and reports
with start time B - 2,064 or less from every pass that another follows. Then
every unsaturated start time and every saturated run of up to 31 start times
is reported exactly once, at the start time that one pass over the whole
stream would give. The overlap is 28 samples longer than the 2,051 that the
unsaturated peaks need, so that a pass which cuts a run at the seam leaves its
report to the other pass. The specification, section Coverage and overlap,
shows why.

A saturated run longer than 31 start times gives one report for every 31 of
them. At a seam you keep at least one report of such a run, and no two less
than 16 start times apart, but the reports after the seam can lie up to 15
start times away from those of one pass.

Each pass advances the stream by B - 2,079 new samples, which the live
stream delivers in the time that the engine takes 4 (B - 2,079) samples. The
live pass and R replays need (R + 1) B samples, so R <= 3 - 8,316 / B. The
restart command between two replays costs the engine 4 cycles, so two full
replays need B of at least 8,317. The 120 MHz revision keeps the ratio of
engine rate to live rate and so the replay count.

.. table:: Worked example for B = 32,768

   =============================================  ============================
   Quantity                                       Value
   =============================================  ============================
   start times finished by a pass                 0 to 30,720
   accepted from a pass that another follows      0 to 30,704
   new samples per pass                           30,689
   first sample of pass k in the live stream      30,689 k
   first start time accepted from pass k + 1      16, which is 30,705 in pass k
   replay budget R                                2.75, so two full replays
   =============================================  ============================

A report at start time t from block k, live or replayed, lies at live stream
index 30,689 k + t. The start time field holds 16 bits, so with blocks longer
than 65,536 samples extend it from the position in the pass.

Energy floor
------------

Where the energy shift is set for strong bursts and the antenna is quiet, most
bin sums are 0, so the ranked bin of the threshold is 0 and any largest sum of
1 or more passes. The block then reports local peaks of noise with small
energies. Each report takes an entry of the report queue, and a frame starts
only while the queue can take every report that the frames in flight may
produce, so a quiet antenna can fill the queue and hold back the sample
stream. The canceller also spends a demodulation attempt on each report.

The energy floor revision removes these reports with the energy floor F at
register 0x84. An unsaturated start time is reported only if its largest bin
sum reaches 16 F, and a saturated one is reported as before. A write to 0x84
restarts the search, like a write to the energy shift. Write the floor where
you write the shift, ahead of a block. A packet from 0x80 can carry the
shift, rank, scale, restart command and floor in one, and the other two
revisions ignore its last byte.

The first table gives the reports over noise alone from the reference model
with seed 1. The noise is Gaussian on I and Q, rounded and clipped to the
4-bit range, under a random code, with the reset rank 3 and scale 4.0, over
4,001 start times. At the live rate there is one start time per sample, so the
rates assume 1.8 Msps for the base revision and 1.875 Msps for the 120 MHz
revisions. The last column gives a floor that removes every report at that
noise level and shift over seeds 1 to 2,000, by the second table's largest
energies.
``python3 model/noise_reports.py`` prints the first table.

.. table:: Reports over noise alone in 4,001 start times, floor 0, seed 1

   ===============  =====  =======  ===========  ==============  ===========
   Noise (LSB rms)  Shift  Reports  Per s, base  Per s, 120 MHz  Removed by
   ===============  =====  =======  ===========  ==============  ===========
   0.5              8      153      68,800       71,700          F = 1
   1.0              8      0        0            0               F = 4
   0.3              6      175      78,700       82,000          F = 1
   0.5              6      0        0            0               F = 4
   0.8              6      0        0            0               F = 8
   1.0              6      0        0            0               none needed
   ===============  =====  =======  ===========  ==============  ===========

Over seeds 1 to 2,000 the reports at 0.5 LSB rms and shift 8 and at 0.3 LSB
rms and shift 6 keep energies below 16, so F = 1 removes them. At higher noise
the threshold works on sums above 0, and a report passes it only by chance,
with a larger energy. F = 4 removes those at 1.0 LSB rms and shift 8 and at
0.5 LSB rms and shift 6. At 0.8 LSB rms and shift 6 a seed gives at most one
report, of energy up to 115, which passes F = 4 and not F = 8. ``python3
model/noise_reports.py --spread-seeds 2000`` prints the second table in about
30 minutes.

.. table:: Reports over noise alone in 4,001 start times, seeds 1 to 2,000

   ===============  =====  ================  ==============  ===========  ===========  ===========
   Noise (LSB rms)  Shift  Reports per seed  Largest energy  Most, F = 1  Most, F = 2  Most, F = 4
   ===============  =====  ================  ==============  ===========  ===========  ===========
   0.5              8      133 to 230        12              0            0            0
   1.0              8      0 to 4            45              4            2            0
   0.3              6      104 to 216        15              0            0            0
   0.5              6      0 to 2            61              2            2            0
   0.8              6      0 or 1            115             1            1            1
   1.0              6      0                 none            0            0            0
   ===============  =====  ================  ==============  ===========  ===========  ===========

Set 16 F to about one sixteenth of the expected peak sum of the weakest burst
that you must still detect. Every floor in the first table's last column
stays far below the sum of any planned burst, and even the highest floor,
F = 255, passes a planned burst at zero Doppler. The specification, section
Choosing the energy floor, derives these limits from the rule for the energy
shift.

Test and tie-offs
-----------------

Every flop is a scan flop, in 8 chains. Chains 0 to 6 run on ``clk`` and
chain 7 on ``tb_clk``. The chains are stitched by location in the layout, so
the RTL ties ``scan_out`` low and only the layout netlist carries the chains.

``scan_en`` and ``test_mode`` are held steady in both modes, so no timing
check of the block sees their own delay. ``scan_en`` reaches the scan enable
of 7,211 flops and the test enable of 202 clock gates, and ``test_mode``
reaches the 4 bypass gates of the two reset synchronizers, behind which lie
the reset pins of 7,207 flops. The energy floor revision adds its eight
flops to both counts. The table gives the time that each control
needs between its change at the block's pin and the next rising edge of
``clk`` or ``tb_clk`` at its pin, and how long it must then stay unchanged
after an edge. Each figure is the worst over every load, from the control's
latest (or earliest) arrival, the load's setup or recovery time (or hold or
removal time) and its clock insertion, at the slow and fast corners of the
three revisions' final layouts, with the sign-off's parasitics and derates.

.. table:: Test control timing at the pins, worst of the three revisions

   ===============  ============  ===========  ===========  ===========  ===========  ===========  ===========
   Control          Corner        Latest, 1.2  Latest, 1.3  Settle, 1.2  Settle, 1.3  Hold, 1.2    Hold, 1.3
   ===============  ============  ===========  ===========  ===========  ===========  ===========  ===========
   ``scan_en``      slow          6.50 ns      6.40 ns      5.98 ns      5.95 ns      0.77 ns      0.80 ns
   ``scan_en``      fast          2.33 ns      2.29 ns      2.07 ns      2.04 ns      0.50 ns      0.48 ns
   ``test_mode``    slow          6.58 ns      6.74 ns      5.59 ns      5.64 ns      0.33 ns      0.23 ns
   ``test_mode``    fast          2.37 ns      2.39 ns      1.94 ns      1.95 ns      0.34 ns      0.31 ns
   ===============  ============  ===========  ===========  ===========  ===========  ===========  ===========

The latest arrival of ``test_mode`` is at a flop's reset pin behind the
synchronizers' bypass gates.

Change ``scan_en`` and ``test_mode`` at least 6.2 ns before the next clock
edge and hold them at least 0.9 ns after the last one. In release 1.3 the
settle and hold figures of the base and the 120 MHz revision agree within
2 ps, and the energy floor revision's lie within 0.02 ns of theirs. Release 1.1 needed 5.80 ns
before an edge and 0.86 ns after it, and release 1.0 6.14 ns and 0.77 ns, so
the same tester program serves every release since 1.1. The figures count
from the input of the ``sg13g2_buf_4`` that the constraints assume at every
input, clocks included, and leave out clock uncertainty.
``scripts/control_arrival.tcl`` prints them for one layout and corner.

The SRAM macros are not reachable for test from outside. No pin of the block
reaches their BIST ports, and the arrays sit on no scan chain, so the banks
are exercised only through samples and reports. Inside the block each macro
is tied off as follows.

.. table:: SRAM tie-offs in each bank

   ==============================================  ======  =================================
   Pins                                            Tie     Reason
   ==============================================  ======  =================================
   ``A_BIST_EN``, ``B_BIST_EN``                    0       BIST off
   every other ``A_BIST_*`` and ``B_BIST_*`` pin   0       unused while BIST is off
   ``A_DLY``, ``B_DLY``                            1       required by the macro's datasheet
   ``A_WEN``, ``A_DIN``, ``A_BM``                  0       port A only reads
   ``B_REN``                                       0       port B only writes
   ``B_BM``                                        all 1   port B writes whole words
   ``B_DOUT``                                      open    port B only writes
   ==============================================  ======  =================================
