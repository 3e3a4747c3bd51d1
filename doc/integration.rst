Integration notes
=================

Sigatoka-MUX is a hard block of 127.008 x 190.080 um, placed flat with its
14 register files and routed on M2 to M7. M8 and M9 carry the power grid,
and the chip connects to it through bumps on M9. The ports and registers are
specified in :doc:`interface`. This page gives what you must provide around
the block and what its views show.

The views in ``views/`` are release 3.0's, built from the final database of
the build in ``runs/33-release-3-0-quiet-exit.rst``, whose ``--release``
sign-off found them equal to the views that it built (``rebuilt``, 6 of
6). Release 3.0 passes sign-off on that build, and its release run from a clean
clone has not been made (:doc:`release`). The signed-off release 2.0's views
are ``views/`` at ``f0b496c``, release 2.1's are in ``views/2.1/``,
release 1.1's in ``views/1.1/``, and release 1.0's are ``views/`` at
``d2b94c7``. Every release keeps 1.1's outline, pins, pin order, layers,
bumps and power pins, and ``views/sigatoka.lef`` is unchanged since 2.0.
What changes for the chip is in Release 3.0 below, with 3.0's figures;
the sections on releases 2.1 and 2.0 keep theirs, and every other figure
on this page is release 1.0's or 1.1's, as marked. A figure marked "run
21" comes from that run's sign-off, own checks or views. A figure marked
"run 19" was read on the build of ``runs/19-tree-balance.rst`` and not
read again for run 21, and a figure marked "final run" on the final
database of ``runs/17-closure.rst``; placement and routing differ, so
each stands as that run's figure only.

.. list-table:: Views
   :header-rows: 1

   * - View
     - Built by ``make views`` in ``build/backend/``
     - Committed copy
   * - GDS
     - ``results/asap7/sigatoka/base/6_final.gds``
     - none
   * - LEF abstract
     - ``views/sigatoka.lef``
     - ``views/sigatoka.lef``
   * - Liberty at SS, TT and FF
     - ``views/sigatoka_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``views/sigatoka_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - Verilog netlist, without fill and taps
     - ``views/sigatoka.v``
     - none
   * - SPEF for each corner
     - ``views/sigatoka_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - none
   * - SDC, functional and shift mode
     - ``views/sigatoka.sdc``, ``views/sigatoka_shift.sdc``
     - ``views/sigatoka_func.sdc``, ``views/sigatoka_shift.sdc``

``make views-commit`` copies the reviewed views into ``views/``, each headed
with the target that made it, and sign-off compares them with the last build
(``[[rebuilt]]``).

Release 3.0
-----------

Release 3.0 has release 2.1's ``STATUS`` bits (Release 2.1 below) and
mends three behaviours at the ports (:doc:`interface`): the quiet state's
exit waits until every request that the core took before it became quiet
has been issued and for an ``mc_idle`` sample taken after the last request
handshake, for any low time of ``link_up``, an AXI transfer whose valids are low at the edge of the
readies is neither performed nor answered, and a flit carries every DRS
taken two or more edges before its beat 0 is first offered, up to three.
It is a new base layer, so every cell and wire differs from 2.0's and
2.1's, and its figures are those of the sign-off and ``make
checks-final`` of the build in ``runs/33-release-3-0-quiet-exit.rst``:

- Clock arrival after the ``clk`` pin, with the port budgets counted from
  the means. The block's own port registers sit within 24.2 ps of the
  mean at SS (6,221 registers; 50 ps allowed), the AXI port registers
  within 3.1 ps (104 registers).

  .. list-table:: Clock arrival after the block's clock pin, ps (3.0)
     :header-rows: 1

     * - Corner
       - Liberty ``min_clock_tree_path``, rise
       - Liberty ``max_clock_tree_path``, rise
       - ``core_clk`` mean
       - ``axi_clk`` mean
       - ``scan_clk`` mean after ``scan_clk``, shift
     * - SS
       - 49.9
       - 302.1
       - 268.9
       - 250.6
       - 327.5
     * - TT
       - 38.2
       - 246.7
       - 216.5
       - 179.1
       - 256.1
     * - FF
       - 31.9
       - 218.1
       - 189.1
       - 139.9
       - 218.2

  The falling-edge figures of ``max_clock_tree_path`` are 327.5, 267.2
  and 235.5 ps. The core clock pins, register files included, run from
  242.6 to 309.5 ps at SS (66.9 ps of skew), the AXI clock pins from
  257.5 to 263.4 ps.
- Power at the workload is 63.66 mW (TT, functional mode). Static IR drop
  at 1.25 times that power is 1.65% on VDD and 2.11% on VSS, against 3%.
- 720 spare cells stand in the logic area, all unused (Spare cells
  below). The scan chains are 16 chains of 103 to 858 flops of 3.0's
  netlist, so test patterns must be generated from it.

Release 2.1
-----------

Release 2.1 is a metal-only change of release 2.0. Every cell, its place and
the fill are 2.0's, and only the wires of 58 nets on M1 to M7 differ, so the
outline, pins, pin order, power grid, bumps and LEF are 2.0's. Its views are
in ``views/2.1/``, and ``views/2.1/sigatoka.lef`` equals
``views/sigatoka.lef`` but for its first line. Its timing is 2.0's in every
class (below), so the clock arrivals and port budgets of Release 2.0 hold
for 2.1 too.

The register change is in ``STATUS`` (:doc:`interface`, Registers and Link
state):

.. list-table:: ``STATUS`` (0x004, read only, reset by ``rst_n``)
   :header-rows: 1

   * - Bit
     - Meaning
     - 2.0
     - 2.1
   * - 0
     - core active (not quiet)
     - yes
     - yes
   * - 1
     - ``link_up`` as last sampled
     - yes
     - yes
   * - 2
     - ``link_up`` has been low since the core became quiet
     - reads 0
     - yes
   * - 3
     - ``mc_idle`` as last sampled
     - reads 0
     - yes

All four bits are sampled at one core edge, so a read returns them from the
same edge. Firmware that finds the core quiet after a link retrain can tell
from bits 1 to 3 which exit condition holds it. Firmware written for 2.0
that masks bits 31:2 works unchanged. Firmware that compares the whole word
with 0x3 or 0x1 must mask it first, because bit 3 reads 1 whenever
``mc_idle`` was sampled high.

The two status bits are held in two spare scan flops of cluster 11, which
keep their names (``spare_11_sdfh_0`` holds bit 2 and ``spare_11_sdfh_1``
bit 3), their places in the scan chains and ``SE`` on ``scan_en``. Nine
spare gates of clusters 5 and 11 make their data and the read terms. The
list of used spares, with their functions and nets, is in
:doc:`release` (Release 2.1). The scan chains keep their order and length,
but these two flops now capture the status bits, so test patterns must be
generated again from 2.1's netlist.

Release 2.0
-----------

Figures from the sign-off and ``make checks-final`` of 2.0's release run
(``runs/28-release-2-0-slew.rst``), equal to its sixth build's:

- Clock arrival after the ``clk`` pin: the port budgets count from the
  means below, so clock the neighbours' port registers at them. The
  block's own port registers sit within 16.6 ps of the mean at SS (6,222
  registers; 50 ps allowed), the AXI port registers within 2.9 ps (52
  registers).

  .. list-table:: Clock arrival after the block's clock pin, ps (2.0, release run)
     :header-rows: 1

     * - Corner
       - Liberty ``min_clock_tree_path``, rise
       - Liberty ``max_clock_tree_path``, rise
       - ``core_clk`` mean
       - ``axi_clk`` mean
       - ``scan_clk`` mean after ``scan_clk``, shift
     * - SS
       - 48.5
       - 273.2
       - 251.9
       - 256.5
       - 324.8
     * - TT
       - 36.8
       - 217.5
       - 200.6
       - 182.3
       - 248.4
     * - FF
       - 30.6
       - 188.4
       - 173.6
       - 142.0
       - 207.5

  The falling-edge figures of ``max_clock_tree_path`` are 294.8, 232.3
  and 199.9 ps. The core clock pins, register files included, run from
  237.4 to 280.3 ps at SS (42.9 ps of skew), the AXI clock pins from
  262.4 to 268.1 ps.
- ``axi_clk`` is created on ``u_clock_divider.u_select/Y``, a kit cell
  that keeps its name (see Clocks).
- Power at the workload is 63.7 mW (TT, functional mode): 8.98 mW in the
  clock network, 11.67 mW in registers, 16.42 mW in logic and 26.63 mW in
  the register files' fixed figure. Static IR drop at 1.25 times that
  power is 2.31% on VDD and 2.16% on VSS, against 3%. The bump array and
  power pins are 1.1's.
- 720 spare cells stand in the logic area (Spare cells below).
- The Liberty views in ``views/`` carry the AXI arcs as 1.1's do (AXI arcs
  in the Liberty); their figures are 2.0's.

What the chip must provide
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
     - Figure
     - Source
   * - Bump array
     - Three columns and four rows on a 50 um pitch, 20 um footprint,
       landing on the M9 power pins
     - First site at (13.504, 20.040) um from the south-west die corner
     - ``scripts/bumps.tcl``
   * - Supply
     - VDD and VSS at 0.70 V, six bumps a rail
     - 66.6 mW at the workload, TT
     - run 21 (``runs/21-vt-swap.rst``)
   * - IR share
     - The block's own static drop from the bumps, per rail
     - 2.4% at the workload (3% at 1.25 times it). Measured VDD 1.77%
       (12.4 mV), VSS 2.30% (16.1 mV)
     - ``signoff/sigatoka.limits.toml``, run 21 (``runs/21-vt-swap.rst``)
   * - Core clock
     - ``clk`` from the root that also clocks the link layer's and the
       memory controller's port registers, at 1000 ps
     - Port registers of both neighbours clocked at 270.4 ps (SS) after
       ``clk``
     - run 21 (``runs/21-vt-swap.rst``)
   * - AXI clock
     - The master divides ``clk`` by a register that loads the block's own
       ``axi_phase`` net
     - Master's AXI registers clocked at 248.2 ps (SS) after ``clk``
     - run 21 (``runs/21-vt-swap.rst``)
   * - Resets
     - ``rst_n`` and ``axi_rst_n`` low with the clocks running
     - 3 cycles of ``clk``, 3 of ``axi_clk``
     - :doc:`interface`
   * - Link and controller state
     - ``link_up`` and ``mc_idle`` as described below
     - 350 ps budget on ``link_up``, 500 ps on ``mc_idle``
     - ``constraints/func.sdc``
   * - Port timing
     - Outside delays within the budgets below
     - 350 ps link, 500 ps controller, 900 ps AXI
     - ``constraints/func.sdc``
   * - Scan
     - ``scan_clk``, ``test_mode``, ``scan_en`` and 16 chain ends
     - 850 shift cycles at 10 ns
     - ``build/backend/reports/chains.txt``
   * - Routing over the block
     - None on M1 to M9
     - LEF obstruction over the whole block
     - ``views/sigatoka.lef``

Bumps and power
---------------

The bump array has a 50 um pitch and a 20 um footprint, with VDD and VSS
alternating as a checkerboard and VDD at the south-west site. Columns stand
on the die's centre line (x = 63.504 um) and rows half a pitch off its centre
(y = 95.040 um), and a site counts only if its footprint lies wholly on the
die (``scripts/bumps.tcl``). This gives three columns and four rows, six
bumps a rail. Coordinates are measured from the south-west die corner.
Rows are lettered from the south and columns numbered from the west.

.. list-table:: Bumps
   :header-rows: 1

   * - Row
     - y (um)
     - x = 13.504
     - x = 63.504
     - x = 113.504
   * - A
     - 20.040
     - VDD
     - VSS
     - VDD
   * - B
     - 70.040
     - VSS
     - VDD
     - VSS
   * - C
     - 120.040
     - VDD
     - VSS
     - VDD
   * - D
     - 170.040
     - VSS
     - VDD
     - VSS

The block's power pins are M9 straps 1.6 um wide on a 10 um pitch per net
(``views/sigatoka.lef``). VDD straps are centred at x = 6.004 + 10k um and
run from y = 2.151 to 188.340 um, and VSS straps at x = 11.004 + 10k um from
y = 2.151 to 187.929 um, for k = 0 to 11. Every footprint covers two straps
of its own net and two of the other, 5 um apart, so the bump's vias must
land on its own net's straps only. A VDD bump in column 1 lands on the
straps at 6.004 and 16.004 um, and a VSS bump there on 11.004 and 21.004 um.
Each die corner lies 24.2 um from the nearest bump and 66.6 um from the
nearest bump of the other net.

Power at the workload is 66.6 mW (run 21, ``runs/21-vt-swap.rst``, TT,
functional mode, 1580 to 2780 ns of the workload test; :doc:`power`). Of
this, 14.3 mW is in registers, 16.0 mW in combinational cells, 9.7 mW in
the clock network and 26.6 mW in the register files, whose figure is an
estimate. Leakage is 0.15 mW. The block may drop 3% per rail from its bumps
to its cells at 1.25 times this power, which is 2.4% at the workload. Run
21 measured 1.77% (12.4 mV) on VDD and 2.30% (16.1 mV) on VSS with the
array above. An
earlier array of two columns gave 2.75% on VSS, over the limit, so the
array must keep all three columns. The rest of the supply budget belongs
to the chip.

Pins
----

Every signal pin sits on the die edge (``flow/pins.tcl``). The west edge is
split at 57.024 um (30% of the height) and the east edge at 76.032 um
(40%). ``clk`` is fixed on the M5 track nearest the middle of the south
edge. No pin is on the north edge.

.. list-table:: Pins by edge (``views/sigatoka.lef``)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
   * - West, north part
     - ``link_rx_*``, ``link_up``
     - 515
     - M4, M6
     - y 82.272 to 112.440
   * - West, south part
     - ``link_tx_*``
     - 515
     - M4, M6
     - y 26.784 to 56.992
   * - East, north part
     - ``mc_req_*``
     - 592
     - M4, M6
     - y 76.032 to 113.592
   * - East, south part
     - ``mc_ndr_*``, ``mc_drs_*``, ``mc_idle``
     - 572
     - M4, M6
     - y 39.168 to 75.960
   * - South
     - ``s_axi_*``, ``axi_phase``, ``rst_n``, ``axi_rst_n``, ``scan_*``,
       ``test_mode``
     - 144
     - M5, M7
     - x 0.768 to 69.536
   * - South
     - ``clk``
     - 1
     - M5
     - x 63.504 to 63.528

M4 pins are 0.024 um wide and 0.084 um deep, M6 pins 0.032 by 0.069 um,
M5 pins 0.024 by 0.084 um and M7 pins 0.032 by 0.069 um. The ``clk`` pin is
0.024 by 0.288 um.

Layers
------

Signals use M2 to M7 (wire length 604,124 um in run 21; 600,355 um in the
final run, of which 14,440 um was on M7 and none on M8 and M9). The power grid uses M1 and M2
rails, straps on M5 to M7 and the 1.6 um straps on M8 and M9
(``flow/pdn.tcl``). The LEF obstructs M1 to M9 and the threshold-voltage
layers over the rectangle from (0, 0) to (127.008, 189.554) um, so the
block leaves no metal layer free to the chip. A strip 0.526 um high along
the north edge lies outside that obstruction. The M9 obstruction also
covers the VDD and VSS pins, and the M4 to M7 obstructions cover the signal
pins.

Clocks
------

Drive ``clk`` from the root that also clocks the port registers of the link
layer and of the memory controller. The port budgets count from the mean
clock arrival at this block's registers, so those neighbours' port registers
must be clocked at that arrival, measured from this block's ``clk`` pin.
Run 21 (``runs/21-vt-swap.rst``) measured the block's own port
registers within 32.1 ps of the mean of 270.4 ps at SS (3,849 registers;
28.7 ps around 218.5 ps at TT and 27.3 ps around 191.3 ps at FF), within
the 50 ps limit, and the AXI port registers within 3.8 ps of 248.2 ps
(52 registers).

.. list-table:: Clock arrival after the block's clock pin, ps (run 21)
   :header-rows: 1

   * - Corner
     - Liberty ``min_clock_tree_path``, rise
     - Liberty ``max_clock_tree_path``, rise
     - ``core_clk`` mean
     - ``axi_clk`` mean
     - ``scan_clk`` mean after ``scan_clk``, shift
   * - SS
     - 48.6
     - 313.5
     - 270.4
     - 248.2
     - 330.1
   * - TT
     - 37.1
     - 254.8
     - 218.5
     - 178.2
     - 258.8
   * - FF
     - 30.9
     - 224.3
     - 191.3
     - 140.1
     - 221.0

The falling-edge figures of ``max_clock_tree_path`` are 341.3, 276.3 and
242.1 ps. The means are sign-off's, and the Liberty figures come from the
committed views. The block's own clock-tree check on run 21's final
database (``make checks-final``, ``scripts/clock_tree.py`` on routed
parasitics) puts the core clock pins, register files included, at 245.6
to 320.6 ps at SS (74.9 ps of skew; 62.8 ps at TT, 56.4 ps at FF), within
the 350 ps and 80 ps targets, and the AXI registers at 255.0 to 262.1 ps,
within their 420 ps target. No ECO delay is on a register-file clock in
run 21.

The block divides ``clk`` by two with a register that loads ``axi_phase`` on
every rising edge of ``clk``, and ``axi_clk`` is high in the core cycle after
a cycle in which ``axi_phase`` was high. Divide your AXI master's clock with
a register that loads the same ``axi_phase`` net on the same edge, for
example from one toggle register beside both blocks. ``axi_phase`` must
toggle while ``clk`` runs, in reset too. It is timed to ``clk`` with the
500 ps budget. Clock the master's AXI registers at the block's mean
``axi_clk`` arrival (248.2 ps at SS in run 21), because the AXI budgets count from it.
A master whose divider restarts on its own reset release can come up a core
cycle away from the block, and then the AXI paths get 1 ns instead of 2.

Create the clocks in the chip's SDC as below, with the chip's own names for
the root and the master's divider register. When the block is read as its
netlist with SPEF, also create ``axi_clk`` inside it on the divider's
select output. In releases 1.0 and 1.1 that is a cell without a wrapper
name, ``_75241_`` in their netlists. From release 2.0 on it is the kit cell
``u_clock_divider.u_select``, on whose ``Y`` pin ``constraints/func.sdc``
creates the clock. Release 1.0's committed Liberty views have no AXI arcs.
Release 1.1's views (``views/1.1/``, from ``eco/views.tcl`` at ``a720f92``)
give the AXI ports arcs to ``clk`` (see AXI arcs in the Liberty), as the
main views stage does from release 2.0 on, and the multicycle paths below
give them the AXI cycle.

.. code-block:: tcl

   # Functional mode
   create_clock -name core_clk -period 1000 [get_ports chip_clk]
   create_generated_clock -name master_axi_clk -source [get_ports chip_clk] \
       -divide_by 2 [get_pins u_axi_divider/Q]
   set_case_analysis 0 [get_pins u_sigatoka/test_mode]
   set_case_analysis 0 [get_pins u_sigatoka/scan_en]

   # Only with the block's netlist and SPEF, on its divider's select output
   # (release 1.1: u_sigatoka/_75241_/Y)
   create_generated_clock -name axi_clk -source [get_ports chip_clk] \
       -divide_by 2 [get_pins u_sigatoka/u_clock_divider.u_select/Y]

   # Only with the block's Liberty view, one AXI cycle on its AXI ports
   set axi_inputs [get_pins u_sigatoka/s_axi_* -filter "direction == input"]
   set axi_outputs [get_pins u_sigatoka/s_axi_* -filter "direction == output"]
   set_multicycle_path -setup -end 2 -from [get_clocks master_axi_clk] \
       -through $axi_inputs -to [get_clocks core_clk]
   set_multicycle_path -hold -end 1 -from [get_clocks master_axi_clk] \
       -through $axi_inputs -to [get_clocks core_clk]
   set_multicycle_path -setup -start 2 -from [get_clocks core_clk] \
       -through $axi_outputs -to [get_clocks master_axi_clk]
   set_multicycle_path -hold -start 1 -from [get_clocks core_clk] \
       -through $axi_outputs -to [get_clocks master_axi_clk]

   # Shift mode
   create_clock -name scan_clk -period 10000 [get_ports chip_scan_clk]
   set_case_analysis 1 [get_pins u_sigatoka/test_mode]
   set_case_analysis 1 [get_pins u_sigatoka/scan_en]

AXI arcs in the Liberty
-----------------------

The Liberty views of release 1.1 (``views/1.1/``, built by
``eco/views.tcl`` from the ECO's final database) give the AXI ports the same
kinds of arc as the other ports, all related to the rising edge of ``clk``:
setup and hold arcs on the inputs and clock-to-output arcs on the outputs.
Each arc counts the whole AXI clock path from the ``clk`` pin through the
divider register and the divider mux to the AXI registers.

An AXI arc applies only at the ``clk`` edges on which ``axi_clk`` rises.
These are the edges at which the divider register loads a high
``axi_phase``, that is, the edges that end a core cycle in which
``axi_phase`` was high. At the other edges the AXI registers are not
clocked, so an AXI input need not be stable there and an AXI output does not
change.

The Liberty cannot say which edges these are, so your timing takes them from
your own divider. Because your divider and the block's load the same
``axi_phase`` net on the same edge, the rising edges of your master's AXI
clock are exactly the block's AXI edges. STA puts them at 0, 2000, 4000 ps
and so on, and without further constraints it times each path between your
AXI registers and an ``s_axi_*`` pin from one ``clk`` edge to the next, which
gives 1000 ps instead of the 2000 ps AXI cycle. The multicycle paths in the
SDC above restore the AXI cycle:

.. list-table:: AXI multicycle paths
   :header-rows: 1

   * - Paths
     - Setup
     - Hold
   * - Master's AXI registers to ``s_axi_*`` inputs
     - ``-end 2``, so the ``clk`` edge 2000 ps after the launch captures
     - ``-end 1``, so hold is checked at the launching edge
   * - ``s_axi_*`` outputs to the master's AXI registers
     - ``-start 2``, so the capture comes 2000 ps after the launching
       ``clk`` edge
     - ``-start 1``, so hold is checked at the launching edge

Set the hold multicycles too, because with the setup multicycles alone STA
checks the input hold against the ``clk`` edge 1000 ps after the launch.
The multicycles are right only while both dividers load the same
``axi_phase`` net (see Clocks above). STA cannot show a divider that runs a
core cycle off.

The margins of the AXI arcs follow the formulas of Port budgets below, with a
cycle of 2000 ps and with M the mean ``axi_clk`` arrival (248.3 ps at SS and
140.1 ps at FF in release 1.1's sign-off, 248.2 and 140.1 in 1.0's). For an input they are 2000 - 30 - M - B - S and
M - 10 - H, and for an output 2000 + M - B - 30 - D and D - M - 10.

.. Generated part: the table below was printed by
   ``python3 scripts/liberty_budgets.py views/1.1/sigatoka_slow.lib views/1.1/sigatoka_fast.lib 270.5 191.4 248.3 140.1``
   on release 1.1's committed views, with the mean arrivals of its sign-off.

.. list-table:: AXI arcs against the 900 ps budget (``views/1.1/``, ``scripts/liberty_budgets.py``), ps
   :header-rows: 1

   * - Ports
     - Budget
     - Worst setup or delay, SS
     - Setup margin, SS
     - Worst hold or least delay, FF
     - Hold margin, FF
   * - ``s_axi_*`` inputs (33)
     - 900
     - -30.9 (``s_axi_rready``)
     - 852.6
     - 94.2 (``s_axi_bready``)
     - 35.9
   * - ``s_axi_*`` outputs (24)
     - 900
     - 707.2 (``s_axi_wready``)
     - 611.1
     - 221.0 (``s_axi_rresp[1]``)
     - 70.9

The same arcs from views that ``eco/views.tcl`` wrote from release 1.0's
final database gave the same delays (margins 852.7, 35.9, 611.0 and 70.9
ps with 1.0's mean arrivals).

Like the other arcs, these carry no derate. The other 49 ``s_axi_*`` ports
have no arc, because no logic is behind them:

.. list-table:: AXI ports without an arc
   :header-rows: 1

   * - Ports
     - Reason
   * - ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wdata[31:8]``,
       ``s_axi_wstrb[3:0]``
     - Unused input, with no load
   * - ``s_axi_bresp[0]``, ``s_axi_rresp[0]``, ``s_axi_rdata[31:22]``,
       ``s_axi_rdata[20:16]``
     - Output tied low

These views also give ``axi_rst_n`` a setup arc without a hold arc, as
``rst_n`` has, and ``scan_in[3]``, which starts the AXI chain, setup and hold
arcs. Both belong to the AXI edges like the ``s_axi_*`` arcs.

Resets, link_up and mc_idle
---------------------------

Hold ``rst_n`` low for at least 3 cycles of ``clk`` and ``axi_rst_n`` for at
least 3 cycles of ``axi_clk`` (6 of ``clk``), with the clocks running
(:doc:`interface`). Each reset passes a two-stage synchronizer of its own
domain, so it takes effect two to three cycles after the pin changes. Each
pin loads only the first synchronizer stage, which it must reach within
1000 ps from ``rst_n`` and 2000 ps from ``axi_rst_n``, with no hold check
(``constraints/func.sdc``).
At power-on, hold the neighbours in reset until this block's resets have
taken effect, because its outputs are undefined until then.

Lower ``link_up`` whenever the host's credit counters are reset or lost, and
raise it when the host is ready to receive an initial grant. The block
grants no credit after its own reset until it has seen ``link_up`` low and
then high, so the link layer must take the link down and up again whenever
it resets this block with ``rst_n``. A flit that was on its way in either
direction when ``link_up`` fell must not be delivered after the next rise.

Drive ``mc_idle`` high only when the memory controller holds no request from
this block and has no response left to send. It may be low at other times,
and a quiet core then stays quiet. After a reset or a fall of ``link_up`` the
block discards responses and grants no credit until ``mc_idle`` is high and
its own queues are empty.

Both inputs are timed like the other inputs of their edge. The full write
rate needs the credit loop to close within 42 cycles, of which about 12 are
inside the block (:doc:`interface`).

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. Inputs see a ``BUFx4_ASAP7_75t_R`` driver
and outputs a 10 fF load. Uncertainty is 30 ps for setup and 10 ps for hold,
and cell and net delays are derated by 5% (10% on the register files).

.. list-table:: Budgets as timed (``constraints/func.sdc``, ``constraints/shift.sdc``)
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input max, min (ps)
     - Output max, min (ps)
   * - func
     - ``link_*``
     - ``core_clk``
     - 350, 0
     - 350, 0
   * - func
     - ``mc_*``
     - ``core_clk``
     - 500, 0
     - 500, 0
   * - func
     - ``s_axi_*``
     - ``axi_clk``
     - 900, 0
     - 900, 0
   * - func
     - ``axi_phase``, ``scan_in``
     - ``core_clk``
     - 500, 0
     -
   * - func
     - ``scan_out``
     - ``core_clk``
     -
     - 500, 0
   * - shift
     - every port but the clocks, ``test_mode`` and ``scan_en``
     - ``scan_clk``
     - 4000, 0
     - 4000, 0

.. Generated part: the table below was printed by
   ``python3 scripts/liberty_budgets.py views/sigatoka_slow.lib views/sigatoka_fast.lib 270.4 191.3 248.2 140.1``
   on the committed views of run 21, with M from that run's sign-off. It
   stops after these rows, because those views have no AXI arcs.

The Liberty arcs are referred to the ``clk`` pin. For an input with budget
B, setup S and hold H, the margins are 1000 - 30 - M - B - S and M - 10 - H,
where M is the mean ``core_clk`` arrival (270.4 ps at SS and 191.3 ps at FF
in run 21). For an output with delay D at 10 fF they are 1000 + M - B - 30 - D
and D - M - 10. The worst ports give:

.. list-table:: Liberty against the budgets (the committed views and M of run 21, ``scripts/liberty_budgets.py``), ps
   :header-rows: 1

   * - Ports
     - Budget
     - Worst setup or delay, SS
     - Setup margin, SS
     - Worst hold or least delay, FF
     - Hold margin, FF
   * - ``link_*`` inputs (516)
     - 350
     - 172.6 (``link_tx_ready``)
     - 177.0
     - 144.0 (``link_rx_data[80]``)
     - 37.3
   * - ``link_*`` outputs (514)
     - 350
     - 661.8 (``link_tx_data[14]``)
     - 228.6
     - 254.6 (``link_tx_data[336]``)
     - 53.3
   * - ``mc_*`` inputs (571)
     - 500
     - 144.4 (``mc_req_ready``)
     - 55.2
     - 147.2 (``mc_drs_data[174]``)
     - 34.1
   * - ``mc_*`` outputs (593)
     - 500
     - 602.1 (``mc_req_data[470]``)
     - 138.3
     - 266.3 (``mc_req_data[360]``)
     - 65.0
   * - ``axi_phase``
     - 500
     - -10.3
     - 209.9
     - 28.8
     - 152.5
   * - ``scan_in``, 15 of 16
     - 500
     - 61.0 (``scan_in[4]``)
     - 138.6
     - 112.6 (``scan_in[11]``)
     - 68.7

Every margin in the table is positive; TT was not read. The views carry
no derate and count from the mean arrival, while sign-off derates cell and
net delays by 5% and times each input from the register nearest the mean
(292.3 ps at SS in run 21, derated): ``mc_req_ready`` has 55.2 ps of setup
margin in the table and 2.4 ps in sign-off, whose path to the head
register's clock-gate enables is the worst of the design at SS. The
chip's own timing on the netlist and SPEF sees the derated figure.

``rst_n`` has a setup arc of -70.5 ps at SS. The ``s_axi_*`` ports,
``axi_rst_n``, ``scan_in[3]`` (the AXI chain), ``scan_out``, ``scan_en``,
``test_mode`` and ``scan_clk`` have no arc, so the AXI budget of 900 ps
cannot be checked from the Liberty. Views built by ``eco/views.tcl`` have
the AXI arcs (see AXI arcs in the Liberty).

Scan test
---------

The scan flops form 16 chains, stitched by placement. Each flop inverts, because the SDFH flop has
only QN, so a chain of odd length delivers the complement of what was
shifted in. ``scan_out`` is the last flop of its chain ANDed with
``test_mode``.

.. list-table:: Chains (``build/backend/reports/chains.txt``)
   :header-rows: 1

   * - Chains
     - Clock in function
     - Length
     - At ``scan_out``
   * - 0 to 2, 4 to 10, 13 to 15
     - ``core_clk``
     - 850
     - as shifted in
   * - 11, 12
     - ``core_clk``
     - 849
     - complemented
   * - 3
     - ``axi_clk``
     - 103
     - complemented

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, 12,851 flops in
all. To test the block:

#. Stop ``clk`` and ``scan_clk``, then raise ``test_mode``. The clock muxes
   are plain muxes, so a change while a clock runs can clip a pulse.
   ``test_mode`` selects ``scan_clk`` for both trees and passes ``rst_n``
   and ``axi_rst_n`` straight to the registers.
#. Hold ``rst_n`` and ``axi_rst_n`` high.
#. Raise ``scan_en`` and shift 850 cycles of ``scan_clk`` at 10 ns or
   longer. ``scan_en`` also opens every clock gate.
#. Lower ``scan_en`` for the capture cycle and raise it again to unload.
#. To leave, lower ``scan_en``, stop ``scan_clk``, lower ``test_mode`` and
   reset both domains with the minimum lengths above.

In shift mode the AXI registers reach ``scan_clk`` through the divider's
bypass and arrive after the core reference register, so the timing ECO
puts delay cells behind the port buffers of the AXI inputs and the resets
where shift-mode hold is short. Run 21 (``runs/21-vt-swap.rst``) met
shift-mode hold at every corner (+15.8, +16.9 and +2.3 ps at SS, TT and
FF), outputs included.

Spare cells
-----------

From release 2.0 on, the block carries 720 spare cells in 48 clusters for
fixes in the metal layers alone. The kinds and the rules that they keep are
in the specification (:doc:`plan`, Test). Every cluster holds two
``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``, ``AOI22x1``,
``OAI21x1``, ``OAI22x1``, ``AO22x1`` and ``BUFx2``, two ``INVx2``, two
``SDFHx1`` scan flops and one ``TIELOx1``, all LVT, which gives 576 gates,
96 flops and 48 tie cells, 94.5 um2 in all. The flow places them in its own
stage between the scan swap and global placement (``flow/stage_spares.tcl``,
settings ``SPARE_*`` in ``flow/config.mk``). It spreads the cluster centres
over the logic area by k-means on a 2 um grid of free points, then puts each
cluster in two rows at the free sites nearest its centre and fixes it
(``FIRM``), so that placement and legalization leave it in place.

.. table:: Cluster centres from the die's south-west corner (``make flow-place``, ``build/flow/reports/2_spares.txt``)

   =======  ========  ========  =======  ========  ========  =======  ========  ========
   Cluster  x (um)    y (um)    Cluster  x (um)    y (um)    Cluster  x (um)    y (um)
   =======  ========  ========  =======  ========  ========  =======  ========  ========
   0        7.155     9.180     16       29.781    43.200    32       12.717    117.180
   1        110.889   9.180     17       13.581    51.030    33       29.673    121.230
   2        89.721    10.260    18       113.913   53.730    34       113.157   126.090
   3        55.971    12.960    19       29.781    54.270    35       12.879    131.760
   4        28.107    13.230    20       11.475    63.180    36       29.673    135.540
   5        72.711    13.500    21       29.295    66.150    37       113.157   141.210
   6        114.939   24.030    22       112.833   68.580    38       9.639     147.420
   7        7.155     24.030    23       13.203    75.600    39       20.925    150.120
   8        96.741    24.570    24       29.835    79.380    40       32.751    151.470
   9        26.865    32.130    25       113.157   83.160    41       113.157   155.250
   10       58.509    34.020    26       12.609    89.100    42       12.069    164.430
   11       74.493    34.560    27       29.511    93.150    43       29.187    166.860
   12       90.423    38.880    28       113.157   97.200    44       113.157   169.290
   13       11.529    38.880    29       12.609    103.140   45       12.393    180.090
   14       110.511   39.150    30       29.511    107.190   46       29.403    181.440
   15       44.847    39.150    31       113.157   111.240   47       113.157   182.250
   =======  ========  ========  =======  ========  ========  =======  ========  ========

The south band holds 17 clusters around the NDR register files, the west
band 21 and the east band 10. None stands between the macro columns, which
the read channels fill.

Each spare gate has every input on its cluster's tie net
``spare_<cluster>_low`` and its output open. The gates and the tie cells
are marked dont-touch, so that the resizer neither removes nor resizes
them. Each spare flop has D on the tie net, SE on ``scan_en`` and its SI
and QN in a scan chain. Its CLK is on the nearest leaf buffer of ungated
registers, or, where no such leaf lies within 20 um of its cluster, on a
small leaf buffer of the cluster's own. The spare flops are therefore part
of the chains in ``build/backend/reports/chains.txt`` and of the scan
flush, and each capture cycle loads a 0 into them. In a build of the spare
stage on the sources before the output-queue change, ``make
backend-chains`` cut 15 core chains of 856 or 857 flops and the AXI chain
of 103, 12,947 scan flops in all, and every core chain held 2 to 12 spare
flops; the placed design at this commit has 12,963 scan flops. The chain
lengths in Scan test above are release 1.1's, which had no spares.

To use a spare cell in a metal-only fix:

#. Clear the dont-touch flag of a spare gate in the database
   (``setDoNotTouch 0``), because odb refuses to connect or disconnect its
   pins while the flag is set.
#. Disconnect the inputs that the fix needs from the tie net and connect
   them to the new signals. Leave the unused inputs on the tie net.
#. Connect the output to its loads. For a spare flop, rewire D and add the
   loads to the net of QN, which also feeds the next flop of its chain, so
   the chain stays whole. SDFH has only QN, so take a true output through a
   spare inverter of the same cluster.
#. Route only the changed nets and keep every cell in place, so that the
   base layers stay as they are.

A spare flop is clocked on every cycle, because it hangs on the ungated
clock. A register that must hold its value therefore needs a feedback path
through the cluster's ``AO22x1`` and an inverter. A fix changes what the
spare flops capture, so the test patterns must be generated again from the
fixed netlist.

What the views show
-------------------

The views were rebuilt by ``make views`` from the final database, and in
run 21 (``runs/21-vt-swap.rst``) sign-off found all 6 committed views
equal to that build (``[[rebuilt]]``). The findings below apply to
these views.

.. list-table::
   :header-rows: 1

   * - View
     - Finding
   * - ``sigatoka.lef``
     - Obstruction from (0, 0) to (127.008, 189.554) um on every layer, over
       the pins, against a die of 190.080 um
   * - ``sigatoka_*.lib``
     - No arc at 106 ``s_axi_*`` ports, ``axi_rst_n`` and ``scan_in[3]``,
       which are timed by the internal ``axi_clk``
   * - ``sigatoka_*.lib``
     - ``VDD`` and ``VSS`` are plain input pins of 0 fF, which the netlist
       does not have
   * - ``sigatoka_*.spef``
     - The three files are copies of one extraction (110.7 pF of wire at
       every corner in the final run)
   * - ``sigatoka_func.sdc``, ``sigatoka_shift.sdc``
     - Every port delay refers to an internal register clock pin
       (``u_ld_scheduler.g_buffer[1].stored[140]`` for ``core_clk``,
       ``u_axi_registers.read_response`` for ``axi_clk``,
       ``u_line_buffer.write_pointer[1][4]`` for ``scan_clk``), and
       ``axi_clk`` is created on the internal pin ``_75241_/Y``, so the files
       apply only to the block's own netlist
   * - ``sigatoka_func.sdc``, ``sigatoka_shift.sdc``
     - The functional file uses the reference registers that sign-off chose
       at SS. The shift file's register differs from sign-off's at SS
       (``u_ld_scheduler.g_buffer[3].stored[119]``)
   * - ``sigatoka_shift.sdc``
     - The register-file derates appear three times, once for each corner's
       copy of their Liberty
