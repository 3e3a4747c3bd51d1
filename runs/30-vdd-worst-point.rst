Release 2.0's worst VDD point
=============================

Release 2.0 (``f0b496c``) was signed off with a static VDD drop of 2.31%
(16.15 mV) at the workload, against 2.4% at that power, where release 1.1
read 1.77% (12.39 mV). Both worst points lie on the same kind of rail
stub, in the channel east of the header queue's register files. This
record gives the two points and the grid and bumps around them, and
traces the difference to its cause. Nothing in the design, the flow or
the builds was changed.

Method
------

The sessions read release 2.0's release build (``build/`` of the clean
clone of ``f0b496c``, run 28) and release 1.1's (run 24), in their
sign-off folders ``build/signoff/sigatoka`` (2.0) and
``build/signoff/sigatoka-eco1`` (1.1):

* ``ir/VDD.log``, ``ir/VDD.voltage.csv``, ``ir/VDD.current.csv``,
  ``ir/VSS.voltage.csv``, ``ir/VSS.log``, and the layer resistances in
  ``ir/VDD.tcl``
* ``power/instances.tsv``, the Liberty list in ``power/power.tcl``,
  ``activity/activity.tcl``, ``parasitics/TT.spef``, ``layout/final.odb``
  and ``report.json``
* ``build/flow/reports/asap7/sigatoka/base/bumps.txt`` and ``VDD.vsrc`` of
  each build, and ``build/backend/logs/asap7/sigatoka/base/4_cts.log``
* ``build/backend/db/4_cts.odb`` of 2.0, and ``flow/pdn.tcl``,
  ``scripts/bumps.tcl``, ``signoff/bumps.toml``, ``flow/backend_procs.tcl``,
  ``doc/power.rst``, ``doc/floorplan.rst`` and ``doc/release.rst``

2.0's ``layout/final.odb`` is equal byte for byte to its
``build/backend/db/6_final.odb`` (``cmp``). The readings were made with
scratch scripts in OpenROAD and Python on one core, which are not
committed. One loaded the power session's Liberty files, the final
database and ``TT.spef``, reported each named cell's nets with
``report_net`` and dumped every instance and supply shape. Another solved
VDD with ``analyze_power_grid`` on the instance power of
``instances.tsv``, the specification's 2.0 and 1.2 mW for each register
file, the bump feed points of ``VDD.vsrc`` and sign-off's layer
resistances, with cell moves, power changes or an added strap held in
memory only. On both builds as built, its voltage and current files
equal sign-off's ``VDD.voltage.csv`` and ``VDD.current.csv`` byte for byte
(``cmp``), so every figure below is on sign-off's scale. Rail profiles
were read from the voltage files with ``sort`` and ``awk``, and strap and
bump distances from the shape dumps.

The worst point of 2.0
----------------------

.. code-block:: text

   Worstcase IR drop: 1.61e-02 V
   Percentage drop  : 2.31 %
   core_clock_root,VDD,M1,62.6940,98.0100,0.683851

(``ir/VDD.log`` and the lowest line of ``ir/VDD.voltage.csv``.) The
deepest point is the supply node of the core clock's root buffer. The
tree stage placed it there and held it ``FIRM`` (``4_cts.odb`` has it at
the same place). Its figures, from the shape dump, ``instances.tsv`` and
``activity.tcl``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``core_clock_root`` (2.0)
   * - Master, drive
     - ``BUFx24_ASAP7_75t_SL``, x24
   * - Box, orientation
     - (61.884, 97.740) to (63.504, 98.010) um, R0
   * - Row
     - ``ROW_354_2``, x = 61.776 to 70.092 um, the channel between the
       header queue's ``u_bank1_low`` register file (x to 59.768 um, 2 um
       halo) and the line buffer's ``g_word[2]`` (from x = 72.144 um)
   * - Input
     - ``core_clock_source_net`` from ``core_clock_source`` at (66, 4) um
   * - Load at TT
     - four ``A`` pins of the level-3 buffers, pins 7.9 to 10.2 fF, wire
       38.8 fF, total 46.8 to 49.0 fF
   * - Toggle rate
     - ``{2e+09 0.5}`` on ``A`` and ``Y``, two transitions per 1.0 ns cycle
   * - Power
     - 39.87 uW (internal 15.79, switching 24.01, leakage 0.07)
   * - Current
     - 56.96 uA (power over 0.70 V)
   * - Other powered cells within 2.7 um
     - none (39.9 uW in the 5.4 um square, from ``instances.tsv``)

The switching share is the load itself, since 24.01 uW is 49.0 fF at
0.70 V and 1 GHz. The rail next to the root carries M1 22.57 uA and M2
34.39 uA at x = 64.0 um (``VDD.current.csv``), which adds up to the root's
56.96 uA. The root's VSS node reads 7.41 mV (``ir/VSS.voltage.csv``).

The root aims at the centre of its four level-3 buffers. In 2.0 that
centre is (55.74, 97.94) um, over ``u_bank1_low``, and the free place that
the stage found for it lies east of the halo, in the channel. In 1.1 it
was (49.76, 102.87) um, and the root stood just west of the same register
file. The tree stage's log gives 22 level-2 buffers and 20 spare leaves in
2.0, where 1.1's base had 16 level-2 buffers and none. Why the level-3
buffers moved was not traced further.

Grid and bumps around it
------------------------

The grid of 2.0 is equal to 1.1's shape for shape on both nets (sorted
dumps, ``cmp``). Distances are from the root's supply
node (62.694, 98.010) to the nearest edge:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, pitch (um)
     - Nearest VDD shapes
   * - M1, M2 rails
     - 0.018, 0.54
     - under the node, a segment from x = 61.776 to 70.092 um, M1 and M2
       joined by a via row over the whole length
   * - M5 core straps
     - 0.12, 5.4
     - x = 67.200 to 67.320, 4.51 um east, the only VDD strap that reaches
       the channel's rails. The pattern's strap at x = 61.800 stops at
       y = 47.273 um where the register-file column begins, while the VSS
       straps at x = 61.992 and 67.392 run on.
   * - M5 over the register file
     - 0.12, 1.44
     - x = 59.240 to 59.360, 3.33 um west, on the register file's own grid
       and not joined to the channel's rails
   * - M6
     - 0.288, 5.4
     - y = 99.729 to 100.017, 1.72 um north, and y = 94.329 to 94.617,
       3.39 um south
   * - M7
     - 0.544, 10.8
     - x = 67.688 to 68.232, 4.99 um east, and x = 56.888 to 57.432,
       5.26 um west
   * - M8
     - 1.6, 10.0
     - y = 96.740 to 98.340, over the node
   * - M9
     - 1.6, 10.0
     - x = 65.204 to 66.804, 2.51 um east

The nearest VDD bump is ``B2`` at (63.504, 70.040) um, 27.98 um south. Its
nearest feed point, on the M9 strap at x = 66.004 um and y = 79.040 um, is
19.26 um away. The next VDD bumps, ``C1`` and ``C3``, are 53.90 and
55.38 um away. The nearest bump of either net is ``C2`` (VSS) at 22.04 um.

So the root's rail is a stub 5.42 um long, fed only from its east end at
the M5 strap, and the root stands at its far end.

Release 1.1 on the same scale
-----------------------------

1.1's worst VDD point is the level-3 buffer ``core_clock_level3_3`` on the
channel's west stub of a row 46.4 um further north (``ROW_526_2``, beside
``u_bank0_high`` and ``g_word[1]``). 1.1's root, on the stub west of
``u_bank1_low``, is given as well, since it is the same cell as 2.0's
worst.

.. list-table::
   :header-rows: 1

   * - Item
     - 2.0 ``core_clock_root``
     - 1.1 ``core_clock_level3_3``
     - 1.1 ``core_clock_root``
   * - VDD drop at the cell
     - 16.15 mV (worst)
     - 12.39 mV (worst)
     - 11.73 mV
   * - Master
     - ``BUFx24_ASAP7_75t_SL``
     - ``BUFx24_ASAP7_75t_SL``
     - ``BUFx24_ASAP7_75t_SL``
   * - Supply node (um), orientation
     - (62.694, 98.010), R0
     - (64.314, 144.450), R0
     - (48.438, 102.870), MX
   * - Row segment (um)
     - 61.776 to 70.092
     - 61.776 to 70.092
     - 2.160 to 49.356
   * - Load at TT (pin, wire, total in fF)
     - 7.9 to 10.2, 38.8, 46.8 to 49.0 (four level-3 buffers)
     - 7.9 to 10.2, 26.7, 34.6 to 36.8 (four level-2 buffers)
     - 7.9 to 10.2, 38.0, 45.9 to 48.2 (four level-3 buffers)
   * - Toggle rate
     - 2e9 per s
     - 2e9 per s
     - 2e9 per s
   * - Power (uW)
     - 39.87
     - 35.64
     - 41.10
   * - Current (uA)
     - 56.96
     - 50.91
     - 58.72
   * - VDD M5 strap feeding the rail, and distance from its centre
     - x = 67.26, 4.57 um
     - x = 67.26, 2.95 um
     - x = 45.66, 2.78 um
   * - Nearest VDD bump, and feed point
     - ``B2``, 27.98 um (feed point 19.26 um)
     - ``D2``, 25.60 um (feed point 16.68 um)
     - ``B2``, 36.12 um (feed point 25.00 um)
   * - Other clock cells within 5.4 um
     - none
     - ``core_clock_level2_14`` at (69.17, 141.62), east of the strap
     - none

The cell, its drive and its activity are the same in every column. The
2.0 root draws 12% more current than 1.1's worst cell and stands 1.55
times as far out on its stub.

Where the drop comes from
-------------------------

The drop at each cell splits into the drop at the rail's node under the
strap and the drop along the stub (``ir/VDD.voltage.csv``, nearest filler
node under the strap):

.. list-table::
   :header-rows: 1

   * - Point
     - At the cell
     - At the strap's foot
     - Along the stub
     - Estimate, current times length times 27.9 ohm per um
   * - 2.0 ``core_clock_root``
     - 16.15 mV
     - 8.92 mV (x = 67.23)
     - 7.23 mV
     - 7.26 mV
   * - 1.1 ``core_clock_level3_3``
     - 12.39 mV
     - 8.08 mV (x = 67.23)
     - 4.31 mV
     - 4.19 mV
   * - 1.1 ``core_clock_root``
     - 11.73 mV
     - 8.13 mV (x = 45.52)
     - 3.60 mV
     - 4.56 mV

The 27.9 ohm per um of the estimate is M1 (1.268 ohm per square) and M2
(0.832 ohm per square) in parallel at 0.018 um, sign-off's values. Of the
3.76 mV that 2.0 adds over 1.1, 2.92 mV lies along the stub and 0.84 mV at
its foot.

Solves of 2.0's final database with the scratch solver, as built and with
one change each held in memory, give the rest. They are estimates of
layouts that were not built.

.. list-table::
   :header-rows: 1

   * - Change
     - Worst VDD drop
     - Worst cell
     - Root's drop
   * - none (sign-off reproduced)
     - 16.15 mV (2.31%)
     - ``core_clock_root``
     - 16.15 mV
   * - root's power set to zero
     - 11.25 mV (1.61%)
     - ``core_clock_leaf_75``
     - 7.34 mV
   * - root moved beside the M5 strap, (66.474, 97.740) R0
     - 11.27 mV (1.61%)
     - ``core_clock_leaf_75``
     - 9.01 mV
   * - root moved to 1.1's place, (47.628, 102.870) MX
     - 11.26 mV (1.61%)
     - ``core_clock_leaf_75``
     - 10.78 mV
   * - VDD M5 strap added at x = 61.800 to 61.920 um from y = 47.273 to
       187.673 um, with 260 via stacks to the rails and 26 vias to M6
     - 11.18 mV (1.60%)
     - ``core_clock_leaf_68``
     - 9.37 mV

Both places that the root was moved to hold only filler decaps in 2.0.
Without the root's current the strap's foot reads 7.34 mV, so the root
itself adds 1.58 mV at the foot, through the one via stack and the grid
above it.

The higher drop therefore comes from where the root stands. It is the same
cell with nearly the same load and current as in 1.1, but the tree stage
put it at the far end of a 5.4 um VDD rail stub that one M5 strap feeds.
With the root at either place tried, or with the missing strap, 2.0's
worst VDD point would be about 11.2 mV (1.6%), below 1.1's 1.77%. A
smaller root would not help much, since 24.0 of its 39.9 uW is the charge
of its 49 fF load, which any driver draws.

Fix for the next base layer
---------------------------

Release 2.1 changes no base layer and leaves the grid as it is, so
nothing is changed for this drop now. The next base layer should make two
changes:

* Give the channel's west stub its own VDD M5 strap. The strap at
  x = 61.800 um is missing only where the register-file column begins,
  which points to the register files' 2 um halo. The grid stage should
  put a VDD strap within about 1 um of each channel edge. The estimate
  above gives 11.18 mV with the strap.
* Keep the root and level-3 buffers (``BUFx24_ASAP7_75t_SL``, 48 to
  57 uA each in 2.0) within about 1 um of a VDD M5 strap in
  ``clock_buffer_spot``, or keep them out of the channels. The estimate
  gives 11.27 mV with the root beside the strap.

Not checked
-----------

- None of the changes was built, legalized, routed or run through
  sign-off. The added strap was not checked against the design rules,
  the spacing to the register-file halo, or the signal wires on M5 in the
  channel. Why pdngen left out the strap at x = 61.800 um was not traced.
- Beside 1.1's root (MX), the rail at x = 47.0 um carries 45.45 uA in
  ``VDD.current.csv`` (M1 18.01 and M2 27.44 uA), while the solve's netlist
  (``write_pg_spice``) puts a 58.72 uA source on that cell's node alone.
  The same happened with 2.0's root moved to that place (38.8 uA). So that
  column's drop along the stub may be low. This was not resolved.
- The currents are power over 0.70 V, as the solve takes them. The
  activity has no glitches, as in sign-off.
- VSS was not traced. Its worst point is elsewhere (2.16%), and both VSS
  straps reach the channel's rails.
