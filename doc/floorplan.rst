Sigatoka-MUX floorplan
======================

Sigatoka-MUX is laid out as one flat ASAP7 block with a core of 122.688 x
185.760 um inside a die of 127.008 x 190.080 um. Requests flow from west to
east through the northern part of the core, where twelve ``fakeregfile_128x64``
macros stand in three columns against the north edge. Responses flow from
east to west through the south band, which holds the DRS staging, the packer
and the two ``fakeregfile_64x64`` NDR macros. Power comes from a 50 um bump
array on M9 and reaches the rows through straps on M8 down to M5.

The flow driver sources the scripts below in openroad sessions that already
hold the linked design. Each script finds its objects by master name,
instance name pattern or port prefix, so you do not have to edit it when the
netlist changes.

.. list-table:: Floorplan scripts
   :header-rows: 1

   * - Script
     - Stage
     - Result
   * - ``flow/floorplan.tcl``
     - floorplan
     - outline from ``scripts/outline.py``, rows and tracks
   * - ``flow/pins.tcl``
     - pins
     - ports by edge segment, with a count against the tracks
   * - ``flow/macros.tcl``
     - macro placement
     - macro places, halos, read register fences, channel blockages
   * - ``flow/pdn.tcl``
     - power grid, after the taps
     - grid from M1 to M9 and the macro grid
   * - ``flow/ir_floorplan.tcl``
     - after the power grid
     - static IR estimate against the bumps, database unchanged
   * - ``scripts/bumps.tcl``
     - from ``ir_floorplan.tcl`` or alone
     - bump list and feed points for sign-off

Outline
-------

``scripts/outline.py`` sizes the core from the synthesized standard-cell
area, which ``floorplan.tcl`` sums from the netlist, and the macro area of
12 x 280.9 + 2 x 234.1 = 3,838.9 um2. The core is sized for 48% utilization
at 1.5 times as tall as wide. Its width is then rounded up to 0.432 um (eight
sites and nine M4 or M5 tracks) and its height to 2.16 um (eight rows and
45 M4 tracks), so the utilization ends slightly below 48%. The die adds a
margin of 2.16 um on every side for the pins. You can fix the outline by
setting ``DIE_AREA`` and ``CORE_AREA``, and ``outline.py`` prints both lines
in that form.

A macro column must leave the south band. Each macro is placed on a 2.16 um
grid in y, so that it starts on a row boundary and its M4 pins lie on M4
tracks. A macro of 33.6 um therefore takes 34.56 um of column, and a column
of four needs 4 x 34.56 + 2.0 (halo) + 40.0 (south band) = 180.24 um of core
height. If the 48% core is shorter, ``outline.py`` tries columns of three
and then two. If those do not fit the width, it keeps columns of four and
makes the core taller and narrower at the same utilization. It stops with
``FAIL`` when neither fits.

.. list-table:: Outline from the synthesized netlist
   :header-rows: 1

   * - Item
     - Value
   * - standard-cell area
     - 6,941.0 um2
   * - core at 48%
     - 22,458 um2, 122.36 x 183.54 um before rounding
   * - core
     - 122.688 x 185.760 um, 22,791 um2, 47.3% utilization
   * - die
     - 127.008 x 190.080 um
   * - macro columns
     - three columns of four, south band 45.5 um tall

A change of the cell area by 10% moves the core width by about 3 um and
its height by about 4 um. Below about 6,400 um2 of cells the core falls
under 180.24 um and is stretched as described above.

Pins
----

The link-layer ports are on the west edge and the memory-controller ports
on the east edge, both on M4 and M6. The AXI, test, clock and reset ports
are on the south edge on M5 and M7. ``clk`` is fixed on the M5 track nearest
the middle of the south edge (x = 63.516 um), so that the clock root is
central. Fractions of the edge are measured from the south-west corner of
the die. ``pins.tcl`` stops with an error if a port lands outside its
segment.

.. list-table:: Pins by edge segment
   :header-rows: 1

   * - Segment
     - Ports
     - Pins
     - Tracks
     - Use
   * - west, northern 70%
     - ``link_rx_*``, ``link_up``
     - 515
     - 4,851 (M4, M6)
     - 10.6%
   * - west, southern 30%
     - ``link_tx_*``
     - 515
     - 2,079 (M4, M6)
     - 24.8%
   * - east, northern 60%
     - ``mc_req_*``
     - 592
     - 4,158 (M4, M6)
     - 14.2%
   * - east, southern 40%
     - ``mc_ndr_*``, ``mc_drs_*``, ``mc_idle``
     - 572
     - 2,772 (M4, M6)
     - 20.6%
   * - south
     - ``s_axi_*``, ``clk``, ``axi_phase``, resets, ``scan_*``, ``test_mode``
     - 145
     - 4,630 (M5, M7)
     - 3.1%

The west edge carries 1,030 pins on 6,930 tracks. Every segment stays
under 30% of its tracks.

Macros
------

The columns are filled in the order header banks (bank 0 low, bank 0 high,
bank 1 low, bank 1 high), then line words 0 to 7, from north to south and
from west to east. The first column starts 30% of the core width from the
west edge plus one channel, so the unpacker, crossbar and line assembler
have a west band of 37.2 um. Every macro is placed in R0, so its pins face
west into the channel beside it. MY would turn the pins east and was not
tried. The NDR pair stands on the south edge of the core, west of the
columns, with a channel west of each macro.

.. list-table:: Macro places (lower-left corner, um)
   :header-rows: 1

   * - Instance
     - x
     - y
   * - ``u_header_queue.u_bank0_low.u_macro``
     - 51.408
     - 153.360
   * - ``u_header_queue.u_bank0_high.u_macro``
     - 51.408
     - 118.800
   * - ``u_header_queue.u_bank1_low.u_macro``
     - 51.408
     - 84.240
   * - ``u_header_queue.u_bank1_high.u_macro``
     - 51.408
     - 49.680
   * - ``u_line_buffer.g_word[0..3].u_sram.u_macro``
     - 72.144
     - 153.360, 118.800, 84.240, 49.680
   * - ``u_line_buffer.g_word[4..7].u_sram.u_macro``
     - 92.880
     - 153.360, 118.800, 84.240, 49.680
   * - ``u_response_merger.u_ndr_even.u_macro``
     - 14.256
     - 2.160
   * - ``u_response_merger.u_ndr_odd.u_macro``
     - 34.992
     - 2.160

Columns step by 20.736 um in x, which leaves a channel of 12.376 um west of
each column. The east band is 23.6 um wide. Each macro has a halo of 2 um on
every side. The tap step must use the same 2 um row halo
(``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``).

Each channel, from 12 um west of its column to the column and from 2 um
below it to the core top, is both an inclusive fence region
(``read_channel_0`` to ``read_channel_2``) and a soft placement blockage.
The fence holds the read registers of its column. Those are the flops named
``read_entry`` in ``u_header_queue`` (channel 0) and ``read_line`` in
``u_line_buffer``, where bit ``i`` belongs to word ``i / 64`` and so to
channel 1 (words 0 to 3) or channel 2 (words 4 to 7). The soft blockage
keeps other logic out during global placement. Buffers that timing repair
adds later may still be legalized into the channel, which is where the hold
buffers of the macro inputs belong. ``macros.tcl`` stops with an error if it
finds no read register to fence.

.. list-table:: Read registers fenced at the synthesized netlist
   :header-rows: 1

   * - Region
     - Column
     - Registers
   * - ``read_channel_0``
     - header banks
     - 78
   * - ``read_channel_1``
     - line words 0 to 3
     - 256
   * - ``read_channel_2``
     - line words 4 to 7
     - 256

M4 is under the macro obstruction, and M5 and M7 run north to south, so an
east-west bus crosses a column on M6 only. A column is 137.28 um tall, which
is 2,145 M6 tracks at 0.064 um. The M6 straps cross it about 26 times, and
each pair of straps with its spacing takes about 12 tracks, which leaves
about 1,840. After the router's layer adjustment of 0.25, about 1,380 tracks
remain for signals.

.. list-table:: M6 track budget across the columns
   :header-rows: 1

   * - Column
     - Nets crossing (estimate)
     - Tracks available
     - Use
   * - header banks
     - about 650 (512 line write data, 78 header read data, line control)
     - about 1,380
     - 47%
   * - line words 0 to 3
     - about 610 (256 line write data, 256 line read data, 78 header read data)
     - about 1,380
     - 44%
   * - line words 4 to 7
     - about 590 (512 line read data, 78 header read data)
     - about 1,380
     - 43%

Power grid
----------

The grid has M1 and M2 rails under every row, straps on M5, M6 and M7 beside
the signal wires, and straps on M8 and M9, which carry power only. A macro
grid puts M5 straps across every macro, where they meet the macro's M4 supply
pins and the M6 straps of the core grid. Block pins for ``VDD`` and ``VSS``
are the M9 straps.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Notes
   * - M1, M2
     - east-west
     - 0.018
     - 0.54
     - rails under the rows
   * - M5
     - north-south
     - 0.12
     - 5.4
     - core straps, VSS 0.072 um from VDD
   * - M5 (macro grid)
     - north-south
     - 0.12
     - 1.44
     - over each macro, about five straps a net
   * - M6
     - east-west
     - 0.288
     - 5.4
     - VSS 0.096 um from VDD
   * - M7
     - north-south
     - 0.544
     - 10.8
     - VSS 0.096 um from VDD
   * - M8
     - east-west
     - 1.6
     - 10.0
     - aligned to the bump rows
   * - M9
     - north-south
     - 1.6
     - 10.0
     - aligned to the bump columns

Vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um, and vias between
M8 and M9 a cut pitch of 0.114 um, to meet the via spacing rules.

The M8 and M9 straps are sized from the power and the bump map. Sign-off
read 62.4 mW on the routed block (runs/16-signoff.rst), so the grid is sized
for 1.25 times that, 78 mW or 111 mA a rail at 0.70 V, against 3% (21 mV).
Six bumps a rail carry about 18.6 mA each. Same-rail bumps are 71 um apart
on the diagonal, so each bump feeds a cell of about 35 um radius from a
footprint of about 10 um radius. Half of the 21 mV is given to the M8 and M9
mesh. The spreading drop of a mesh of effective sheet resistance R is about
I R ln(35/10) / 2 pi, so R must stay below 2.8 ohm per square. M9 has 0.36
ohm per square (8.9 ohm/um at 0.040 um in the extraction rules), so each
net needs at least 13% of the layer. Straps of 1.6 um at a 10 um pitch per
net give 16% on both M8 and M9, 2.25 ohm per square. The 10 um pitch divides
the bump pitch, and the straps are offset so that every bump footprint
covers two straps of its own net.

The layers below take the current to the cells. M7 uses 0.544 um straps,
a width known to pass the kit's rules, and the M5 and M6 straps keep the
platform's widths and pitches. Each 128x64 macro
draws 2.9 mA a rail and is fed by about five M5 straps, each crossing six
or seven M6 straps.

Bumps
-----

The bumps form one array on a 50 um pitch with VDD and VSS alternating as a
checkerboard. A column stands on the die's vertical centre line, and the
rows stand half a pitch off its horizontal centre line. A site counts only
if its 20 um footprint lies wholly on the die, which gives three columns
and four rows, six bumps a rail. Rows are lettered from the south and
columns numbered from the west, and A1 is VDD. Coordinates are measured
from the south-west die corner, so the chip's bump map must put the array's
A1 site at (13.504, 20.040) um from the block's origin, on a 50 um pitch in
both directions.

With two columns, which a centred array with the die's centre between
sites gave, the south-west corner lay 80 um from its nearest VSS bump, and
sign-off read 2.75% on VSS there at 62.4 mW. With three columns no point of
the die lies more than about 67 um from a bump of each net.

.. list-table:: Bumps
   :header-rows: 1

   * - Bump
     - Net
     - x (um)
     - y (um)
   * - A1
     - VDD
     - 13.504
     - 20.040
   * - A2
     - VSS
     - 63.504
     - 20.040
   * - A3
     - VDD
     - 113.504
     - 20.040
   * - B1
     - VSS
     - 13.504
     - 70.040
   * - B2
     - VDD
     - 63.504
     - 70.040
   * - B3
     - VSS
     - 113.504
     - 70.040
   * - C1
     - VDD
     - 13.504
     - 120.040
   * - C2
     - VSS
     - 63.504
     - 120.040
   * - C3
     - VDD
     - 113.504
     - 120.040
   * - D1
     - VSS
     - 13.504
     - 170.040
   * - D2
     - VDD
     - 63.504
     - 170.040
   * - D3
     - VSS
     - 113.504
     - 170.040

The feed points of a bump are points on the M9 straps of its net that lie
inside its footprint, one every 2 um along each strap, which gives 20 points
a bump and 120 a net. ``scripts/bumps.tcl`` writes them to
``power_sources.toml`` in ``REPORTS_DIR`` as ``sources.VDD`` and
``sources.VSS`` entries for the ``[power]`` table of the sign-off
configuration, together with ``bumps.txt`` and the PSM source files. To
write them from a saved database, run ``read_db`` on it in openroad and then
``source scripts/bumps.tcl``, with ``REPORTS_DIR`` set. The feed points
follow the straps, so you must write them again whenever the outline
changes.

IR estimate at the floorplan
----------------------------

``ir_floorplan.tcl`` runs ``analyze_power_grid`` on VDD and VSS with the
bump feed points as sources. The Liberty switching power is set to zero for
the analysis, and the current comes from these figures instead:

* each ``fakeregfile_128x64`` draws 2.0 mW and each ``fakeregfile_64x64``
  1.2 mW, at its own supply pins (PSM adds the macro's Liberty leakage to the
  figure it is given, so the script gives the figure less the leakage);
* the remaining 51.6 mW of the 78 mW block (1.25 times the 62.4 mW that
  sign-off read) is spread evenly over the rows by temporary probe cells,
  one every 5 um on every fourth row, which are removed after the analysis.

M1 to M7 take the platform's resistances. M8 and M9 take those of the
extraction rules, which the platform does not set. Placed cells that are
not yet legal (the tie cells at this stage) are left out of the analysis
and restored after it. The script reads the worst terminal voltage of each
net from PSM's voltage report and stops with ``FAIL`` above 21.0 mV, which
is 3% of 0.70 V. The drop scales with the current, so the figure at the
workload power is the solved one over 1.25. You can scale the block power
with ``IR_BLOCK_MW`` to see the margin.

.. list-table:: IR estimate at the floorplan, 78 mW (``make flow-place``, log 2_pdn)
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of 0.70 V
     - Share at 62.4 mW
   * - VDD
     - 11.66 mV
     - 1.67%
     - 1.33%
   * - VSS
     - 12.89 mV
     - 1.84%
     - 1.47%
   * - limit
     - 21.0 mV
     - 3%
     - 2.4%

At ``IR_BLOCK_MW=150`` the script reports 35.7 mV on VDD and fails, as it
must. The estimate holds no placement, so a cluster of busy cells near the
middle of a bump cell draws more than the even spread assumes. The sign-off
``ir`` check on the routed block, with the feed points above as sources,
remains the judgement.

Not checked at the floorplan
----------------------------

The grid has not been through the design-rule deck. The M7 to M8 vias use
pdngen's default cut pitch, and the 1.6 um M8 and M9 straps rely on widths
that have passed on this kit before. The M6 budget is an estimate until the
global-route congestion map over the columns is read. The fences hold the
read registers only, because hold buffers do not exist until timing repair.

Clock tree and scan chains
--------------------------

The tree stage (``flow/stage_cts.tcl``) builds the trees that the back end
signs off; :doc:`../runs/11-clock-tree` gives the trials that led to them.

``clk`` enters on the south edge at x = 63.5 um and passes the clock mux.
A ``BUFx24_ASAP7_75t_SL`` source buffer beside the mux drives the wire to
the root buffer at (46.4, 104.5) um, the centre of the level-2 buffers
rather than of the core, since more registers sit in the west. The root
drives four level-3 buffers, each at the centre of four level-2 buffers.
With the root driving the 16 level-2 buffers on one net, three of them
arrived 27 to 78 ps after the rest at SS, which was most of the core skew
(:doc:`../runs/18-guided-eco`); with the level-3 buffers the level-2 inputs
spread by 25.7 ps at global route (:doc:`../runs/19-tree-balance`). Below
the root there are four levels: level-3 buffers, level-2 buffers, mid
buffers, and then either a leaf buffer or a clock gate, which drives the
registers. Every clock gate of the netlist is
cloned so that each copy clocks at most 20 registers within 24 um of half
perimeter and stands at their centre (1,430 gates after cloning, from 53),
and ungated registers are grouped by 20 under leaf buffers. Gates of the
fenced read registers clock at most eight a copy, because those registers
spread along their narrow channels when repair fills them. Each
register file has a leaf buffer of its own beside its clock pins. Gated and
ungated registers therefore see the same number of stages. The buffers are
``BUFx16f_ASAP7_75t_SL`` and the gates ``ICGx5_ASAP7_75t_SL``. The span
limit keeps the clock-pin slew of wide groups down (98 ps at TT with 20
registers over more than 30 um), and ``repair_design`` then buffers the
enables, each of which reaches every copy of its gate.

Once legalized, every cell of the tree is held ``FIRM``. Each later
legalization (repair, global route, the ECO) leaves it in place, and the
stage stops if a tree cell has moved. The last ECO without this moved leaf
buffers, and the core skew rose from 55.9 to 110.1 ps
(:doc:`../runs/16-signoff`). The ECO's legalization also holds the
registers and register files, and its route keeps the global-route guides
of every net that it did not change, the clock nets among them, so that
the clock wires stay as routed (:doc:`../runs/18-guided-eco`).

The AXI divider register is clocked early, from the source buffer's net
near the pin, by about the AXI tree's delay plus its own clock-to-output
delay, so that the AXI registers arrive with the core registers. The tree
builder builds the ``axi_clk`` tree below the AXI clock mux. The divider
register is a clock source, not a sink of the tree: ``scripts/clock_tree.py``
reports its arrival apart and leaves it out of insertion delay and skew, and
the sign-off configuration lists it under ``[[timing.offset]]``.

In shift mode both trees take ``scan_clk``, and the AXI registers reach it
through the divider's bypass, which skips the core tree down to the
divider. ``flow/stage_cts_shift.tcl`` puts delay cells on the bypass input
until the AXI registers' mean arrival meets the core registers' in shift
mode (four cells, 250 ps, at the placement estimate).

``scan_en`` reaches every scan flop's and clock gate's SE pin through a
buffer tree by region (``build_scan_enable_tree``): groups of 32 loads
under 512 ``BUFx4f_ASAP7_75t_R`` leaf buffers, groups of 16 of those under
32 ``BUFx12f_ASAP7_75t_R`` buffers, then levels of four, two, two and two
loads (``BACKEND_SCAN_ENABLE_FANOUTS``), and a root buffer beside the pin.
Both modes hold ``scan_en`` constant, so the resizer leaves the net alone.
One net to 209 SE pins read 0.48 ns of slew at SS before the tree was
built, and with eight buffers on each level-2 net the wire of one such net
(72 by 69 um) gave 0.36 ns at every corner (:doc:`../runs/19-tree-balance`).

Global routing keeps clock nets on M4 to M7, the layers that the tree's wire
estimate assumes (``set_wire_rc -clock -layer M5``).

The scan chains are cut from a Hilbert curve through the placement before
the tree exists (``flow/stage_chains.tcl``). Once the tree is built, each
chain is stitched again in the order of its flops' clock leaves
(``restitch_by_leaf``), so that most shift paths run between two flops of
one leaf, where they see no clock skew and no clock derate.
``build/backend/reports/chains.txt`` lists the final order, which the scan
flush check reads.
