Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each finding below has its failing case, its severity, the fix that was
made or the reason for none, and the test or run that covers it. Rows R1 to
R12 come from the review of the first plan, rows R13 to R18 from a second
review of the plan against the requirements, rows R19 to R21 from the
review of release 1.1's change to the NDR fetch and count
(``eco/ndr_packing.patch`` at ``a720f92``), which found no fault in its RTL,
and rows R22 to R25 from the review of the plan for release 2.0. Rows R26
and R27 are the base-layer fixes of release 2.0, rows R28 to R30 its
power and clock-tree fixes and rows R31 and R32 its slew and clock-divider
fixes, each found in a report. Rows R33 to R37 come from the review of the
plan for release 2.1, a metal-only ECO that adds two ``STATUS`` bits from
spare cells, and row R38 is a fault of its route found in a run. Rows R39
and R40, with R20, are faults at the ports of release 2.1's sources, mended
in release 3.0, where R39 also covers a case that the first mend left, and
rows R41 and R42 are faults of release 3.0's flow found
in its builds. The status of each test or run
is in :doc:`verification` and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - R1
     - Slot 0 carries all fifteen codes, so every DRS of a flit must be held
       when beat 0 leaves. Two staging lines allow two DRS a flit, 0.5 a
       cycle against the 0.75 needed.
     - serious
     - Four DRS staging lines. ``mc_drs_ready`` rises as a line's last slot
       leaves.
     - bench ``workload``: ``tx_cycles_per_flit`` at most 4.0 with three DRS
       and the NDRs in each flit
   * - R2
     - Eight headers in slots 8 to 15 and then eight in slots 1 to 8 bring
       4, 4, 3 and 4 headers on consecutive edges against two writes a
       cycle, and ``link_rx_`` has no ready. Bank waits add more.
     - serious
     - 32-entry staging FIFO counted in the header credit rule, so it cannot
       overflow whatever the bank waits (see R13).
     - bench ``staging``; model ``header_write``; model ``credit_loop``
   * - R3
     - At 16 LDs each LD has 8 lines, too few for a loop of about 12 cycles
       inside the block at 0.75 lines a cycle. At 8 LDs the outside may add
       only 9 cycles.
     - serious
     - ``LD_COUNT`` is 4 (see R15). The loop budget and the round trip are
       stated in :doc:`interface`.
     - bench ``workload``: ``rx_cycles_per_flit`` with the host model's
       26-cycle round trip
   * - R4
     - An LD with an in-flight limit of 0 is never picked, fills its share,
       and the min-free rule then stops credits to every LD.
     - serious
     - Limits run from 1 to 255, and a write of 0 reads back as 1.
     - bench ``limit1`` and ``axi``
   * - R5
     - Eight-header flits bring two headers a cycle, but the east port issues
       one a cycle, so such flits cannot be taken at the flit rate for long.
     - serious
     - The east port's rate is the stated bound: the flit rate while credits
       last, then one request a cycle or the credit loop's rate, whichever
       is lower.
     - bench ``headers8``: accept and east-port rates
   * - R6
     - The host keeps 10 data credits through a core reset and the pool
       grants its full 16 again, so 26 lines can reach a share of 16.
     - serious
     - ``link_up`` input. No credit is granted until ``link_up`` has been
       seen low and then high.
     - bench ``link``, with and without a ``link_up`` cycle; model
       ``credit_loop``
   * - R7
     - A ready from a synchronously reset flop stays high one edge into reset
       and retires a message that is then lost. With both resets asserted a
       divider that stops leaves AXI outputs unknown.
     - serious
     - Every ready and valid output is gated by its domain's synchronized
       reset in the same cycle as the logic behind it. The AXI divider
       follows ``axi_phase`` and never stops (see R17, R18).
     - bench ``resets`` with its handshake assertion; four-state reset
       simulation
   * - R8
     - The fakeregfile Liberty charges 1.345 pJ on every clock edge, so
       sign-off would add the required macro power on top of it.
     - serious
     - The flow and sign-off read run-time Liberty copies without power
       tables, made by ``macros/liberty_copy``.
     - sign-off power report; the IR report states the figures used
   * - R9
     - Bump sites started at a die corner left the east edge without a
       footprint and the top row off the die.
     - serious
     - One checkerboard array centred on the die; only footprints wholly on
       the die count. Strap widths derived from the power and the bump map.
     - IR estimate at the floorplan; sign-off ``ir``
   * - R10
     - M4 is under the macros' obstruction and M5 and M7 run north-south,
       so east-west buses cross a column on M6 only.
     - minor
     - M6 is the crossing layer and each crossing is budgeted in tracks in
       :doc:`floorplan`.
     - global-route congestion over the columns
   * - R11
     - Columns of four macros with halos need 138.4 um, more than three
       quarters of a 180 um core.
     - minor
     - Bands in um and a core at least 175 um tall, or more columns. The
       64x64 pair sits outside the columns' x span.
     - ``scripts/check_placed``: macro positions and band heights
   * - R12
     - A soft blockage over a whole channel pushes the 512 read registers
       out of it, so the hop after the macro crosses a column.
     - minor
     - Read registers are fenced into the channel, and the blockage keeps
       out other logic only.
     - placed-design check of register positions; read path slack at
       placement
   * - R13
     - With the emptier-bank rule LD 0 gets h0 in A and h1 in B, h0 issues,
       h2 and h3 go to A, h1 issues: A holds 2 and B none. The host then
       sends 30 headers, two a cycle, always split, and the 17th header of A
       overwrites a queued one while B has room.
     - serious
     - Strict alternation of each LD's headers between the banks, and the
       staging FIFO counted in the header credits (R2).
     - bench ``staging`` (drift pattern); model ``header_write`` shows the
       old rule's counterexample
   * - R14
     - A line freed at the pick counts as free before its macro read. A
       stall of ``mc_req_ready`` then lets the host refill it, and the
       request reads the new data.
     - serious
     - No stall between pick and output queue: a pick reserves one of five
       output queue entries, and entries and lines are released at their
       macro read.
     - bench ``backpressure`` (full LD, ``mc_req_ready`` falls, host
       refills)
   * - R15
     - At ``LD_COUNT`` = 8 the loop leaves one cycle for both PHYs, FEC,
       both link layers and the host once the two flit times are counted,
       so the write rate cannot be met, while the bench passes with the 9
       cycles that the plan allowed.
     - serious
     - ``LD_COUNT`` = 4 regardless of the cell count, allowing 30 cycles
       outside. The bench's host answers in a stated 26 cycles. The real
       round trip of the link and host is not known to this project and is
       an integration item.
     - bench ``workload``; :doc:`plan` LD count
   * - R16
     - After ``rst_n`` alone the controller still holds old reads. Their
       responses can reach the restarted host and answer new reads that
       reuse the tags.
     - serious
     - ``mc_idle`` input and a quiet state after reset and after every fall
       of ``link_up``: responses are discarded and no credit is granted until
       the queues are empty, ``mc_idle`` is high and ``link_up`` has cycled.
     - bench ``link``; model ``credit_loop``
   * - R17
     - No port carries the AXI clock or its phase, and a divider that
       restarts at reset release can come up a core cycle away from the
       master's, so AXI paths get 1 ns instead of 2.
     - serious
     - ``axi_phase`` input on the south edge, timed to ``clk``, which the
       divider follows. The master's divider is driven from the same net.
     - bench: every run's AXI master follows ``axi_phase``; run ``resets``
       releases the resets at random phases
   * - R18
     - An asynchronously asserted reset of one domain drops a valid inside
       a running neighbour's setup window, and reaches D pins of registers
       read by the running other domain.
     - serious
     - Both edges of each reset are synchronized before they reach port
       gating or any register, and there is no asynchronous forcing.
     - bench ``resets``: each reset alone mid-traffic; sign-off
       ``crossings``, passed on the routed netlist in the full runs
       (:doc:`../runs/14-first-signoff`, :doc:`../runs/16-signoff`)
   * - R19
     - The interface gave no time after which a taken NDR counts as
       waiting, and the bench owed an NDR only 16 edges after it was taken.
       A merger whose count at beat 0 left out the NDRs arriving in that
       cycle passed the ``backpressure`` run at 16 edges and failed it at 2.
     - minor
     - The interface states two edges (Outbound flits), and release 1.1's
       bench checks that bound; release 1.1's merger passes it.
     - bench ``backpressure`` of release 1.1 (:doc:`verification`); the
       weakened merger itself is not a planted fault
   * - R20
     - A beat 0 formed while the link holds the previous flit's beat 3
       waited in the outbound spare with its DRS plan fixed, so a DRS that
       completed during the hold went to a later flit while the NDR count
       was topped up.
     - minor
     - A waiting beat 0 is formed again in every cycle, and lines that
       complete take the DRS places that it left empty
       (``eco/port_faults.patch``). The interface states when a DRS must
       be carried.
     - bench DRS-packing check in every run and its directed cases in
       ``backpressure`` (:doc:`verification`); :doc:`../runs/31-release-3-0`
   * - R21
     - With release 1.1's flit timing no run reaches the arms of
       ``rtl/credit_pool.sv`` lines 190 and 191 that hold the owed credits
       at zero; in 1.0 only the ``link`` run did, twice.
     - minor
     - Reachable with a legal host: a beat taken in the cycle before
       ``link_up`` is first sampled low has its allocations counted after
       the fall has cleared the owed counts. ``eco/bench_cases.patch`` adds
       falls behind a whole and a cut inbound flit to the ``link`` run,
       which reach both arms and need the initial grant of 32 and 32
       afterwards.
     - ``link`` run and coverage of the release's sources, Owed credits at
       a fall of link_up (:doc:`verification`)
   * - R22
     - With release 1.1's bench in the sources, a clone of ``d2b94c7`` or
       ``a720f92`` that is compared with the sources' bench fails
       ``lock`` on ``tb/sigatoka_tb.sv``, and 1.0's RTL fails 1.1's bench,
       so the old releases could not be rebuilt as their records say.
     - serious
     - Old releases are rebuilt in a folder of their own with nothing beside
       the clone, where ``lock`` has nothing to compare and reports not
       applicable. The README gives the steps and the verdicts to expect.
     - clones of ``a720f92`` and ``d2b94c7`` made as the README says:
       ``signoff lock`` gave ``LOCK N/A`` in both, and ``signoff run
       signoff/sigatoka_eco1.toml --release`` in the clone of ``a720f92``,
       on run 24's build, ended ``SIGNOFF PASS sigatoka-eco1: 31 passed;
       not applicable: lock, antenna, levels``, and ``signoff run
       signoff/sigatoka.toml --release`` there ended ``SIGNOFF PASS
       sigatoka: 30 passed; not applicable: lock, frozen, antenna,
       levels``. A full rebuild in such a folder was not run.
   * - R23
     - A release goal that is missed after every well-founded attempt
       leaves no end to the release, since ``--release`` allows nothing
       open, and the slack goals stand at release 1.1's own figures.
     - serious
     - The recorded run then ends SIGNOFF OPEN on that goal alone, the
       ``--release`` run is still made and recorded as failing on it alone,
       and the README says that 2.0 is not signed off against that goal and
       that 1.1 stays the signed-off release. No bound is changed.
     - not needed: 2.0's release run met every goal
       (:doc:`../runs/28-release-2-0-slew`, SIGNOFF PASS with
       ``--release``)
   * - R24
     - Only release 1.1's ECO build wrote AXI arcs into the Liberty views,
       so once that build left main, 2.0's views would be written without
       them and ``rebuilt`` would still pass.
     - serious
     - The AXI-arc step is part of the main views stage
       (``flow/stage_views.tcl``, ``constraints/views_axi.sdc``), which
       stops if an AXI port that is not tied or unused has no arc.
     - the main views stage run on release 1.1's final database wrote
       Liberty, LEF and SDC views equal to ``views/1.1/`` line for line;
       2.0's committed Liberty (not built yet)
   * - R25
     - Spare flip-flops outside the scan chains, or with a tied scan
       enable, fail ``scripts/check_placed.py`` and leave a register that a
       metal-only fix brings into use outside every chain.
     - serious
     - Spare flip-flops are scan flops on ``scan_en``, clocked from a nearby
       leaf and stitched into the chains by leaf like the others, with only
       the data input tied.
     - ``scripts/check_placed.py`` (which fails on a spare flop's SE off
       ``scan_en`` and on one inside a fence), the scan flush and the chain
       table on 2.0's databases (:doc:`../runs/26-release-2-0-first-build`)
   * - R26
     - The worst setup path at SS in releases 1.0 and 1.1 (+2.4 and
       +2.5 ps) runs from the input ``mc_req_ready`` through eight cells to
       the enables of the head register's clock-gate copies, so a small
       change of placement or routing breaks it.
     - serious
     - The output queue has no head register: its five entries are read in
       place under a one-hot head pointer held in four copies, every entry's
       gate enable comes from registers, and ``mc_req_ready`` reaches only
       pointer, count and valid registers.
     - bench 16 of 16 with latency 8, rates 4.000 and 0.798 requests a
       cycle on header-only traffic; placement timing shows no path from an
       input port to a gate enable through ``mc_req_ready``; sign-off
       ``slack`` of 2.0's second build in
       :doc:`../runs/26-release-2-0-first-build`: setup +17.8 ps at SS
       (figure ``setup_slack_ns``), no worst path from ``mc_req_ready``
   * - R27
     - ``constraints/func.sdc`` found the AXI clock's source by walking the
       netlist back from the AXI reset synchronizer, because synthesis left
       the divider's mux without a name (``_75241_`` in release 1.1).
     - minor
     - The divider's select is a kit cell, ``u_clock_divider.u_select``,
       which synthesis and the flow keep, and ``axi_clk`` is created on its
       output pin with no netlist walk.
     - bench 16 of 16 and the synthesized netlist holding
       ``u_clock_divider.u_select``; sign-off ``sdc`` and ``slack`` of 2.0
       (not built yet)
   * - R28
     - Sign-off's power of 2.0's second build showed three register groups
       clocked in most cycles whose values were used in few: the response
       merger's spare (512 flops, 1.10 mW, loaded at every beat though
       used only when the head is full), the line assembler's held chunks
       (384 flops, 0.65 mW) and the header flags (256 flops, 0.32 mW, a
       hold multiplexer with no gate).
     - serious (power goal)
     - Each group is clocked only in the cycles whose value is used later:
       the spare's gate takes ``packer_write & ~head_open``, each held
       chunk its own gate for the header lanes that leave it in the first
       beat, and each LD's flags a gate of their own. No output changes in
       any cycle (:doc:`../runs/27-release-2-0-power`).
     - bench 16 of 16, coverage 100% and 99.3%, mutants 29 of 30 and 19 of
       20 (survivor 97 listed in :doc:`verification`); sign-off ``power``
       of 2.0's third build, 64.45 mW against 66.31
       (:doc:`../runs/27-release-2-0-power`)
   * - R29
     - 2.0's second build missed the specification's core insertion and
       skew limits (352.0 ps and 99.7 ps at SS): a level-2 tree net over
       the register-file columns spread eight loads over 56 by 48 um, and
       its farthest level-1 buffer saw 115 ps of slew.
     - serious
     - Tree groups at level 2 are halved until their loads span at most
       60 um (``BACKEND_TREE_SPANS``), with up to six level-2 buffers on
       each level-3 buffer. Judged at global route on the second build's
       placement: leaf inputs spread 48.1 ps against 75.2.
     - ``scripts/clock_tree.py`` in ``make checks-final``: the third build
       still failed through one 91 um leaf, so leaves are bounded at 40 um
       too; the fourth build passed, core sinks 237.6 to 280.2 ps and
       42.7 ps of skew at SS (:doc:`../runs/27-release-2-0-power`)
   * - R30
     - After setup closure most logic cells and all scan flops of 2.0 stay
       LVT, though most have over 80 ps of setup slack at SS; the kit's TT
       tables give RVT flops about 14% less internal power, and the flops'
       internal power was 11.2 mW of the second build's 39.9 mW.
     - serious (power goal)
     - Stage ``5_eco_power`` gives LVT cells with slack to spare their RVT
       twin on the routed database, keeping every endpoint at 20 ps of
       setup at SS and 10 ps of hold at FF, or at its worst before less
       0.5 ps, and every swapped output under 250 ps of slew.
     - on the second build's routed database: 17,084 cells swapped, setup
       at SS unchanged, hold at FF +4.8 to +6.6 ps; in the fourth build
       16,858 cells, and sign-off read 63.67 mW (goal met), setup +24.0 ps
       and hold +4.94 ps (:doc:`../runs/27-release-2-0-power`)
   * - R31
     - 2.0's fourth build failed sign-off's slew limit at one net at SS
       (0.3545 ns against 0.32): the third ECO round sized a read-line
       flop for its own output, and the net into its scan input, routed
       again, took 127.5 um of wire. Nothing read slew after the last
       round's route.
     - serious (sign-off)
     - Stage ``5_eco_slew``, run twice after the threshold stages, each
       pass on the SPEF of the route before it: each net over 272 ps at SS
       gets a buffer beside its driver for the farther half of its loads,
       no cell is sized, and only the changed nets get new guides. The
       final stage names every pin over 320 ps on its SPEF read back.
     - a first version that sized flops left eight pins over the limit
       (worst 0.4469 ns); the second, on the fourth build's database,
       added 11 and 7 buffers and sign-off's ``electrical`` passed 13 of
       13 (:doc:`../runs/28-release-2-0-slew`)
   * - R32
     - The power stage swapped the AXI divider's register, its inverter
       and the select cell to RVT, since the timer counts no cell ahead of
       a generated clock's source as a clock cell; the AXI clock pins came
       about 42 ps later at SS.
     - minor
     - The stage leaves every cell in the fan-in of a generated clock's
       source pin (three cells) as it is.
     - ``make checks-final`` on the sixth build of
       :doc:`../runs/28-release-2-0-slew`: AXI clock pins at 262.4 to
       268.1 ps at SS, against 303.3 to 309.0 ps in the fourth build
       (1.1: up to 262.1); its power stage's log lists the three cells
   * - R33
     - A used spare flop's ``QN`` also drives the next flop's ``SI``; scan
       inputs had 5 ps of hold margin and the spares are LVT, so that net
       can be on 2.0's near-critical hold list, whose wires the route
       stage keeps.
     - serious
     - The map (``eco/stage_map.py``) counts a near-critical net as 500 um
       of wire when it picks clusters, lists every changed net that is on
       a list, and the route stage routes only those again and reports
       them.
     - the map of :doc:`../runs/29-release-2-1-eco`: 0 of 21 changed nets
       near-critical (67 setup and 41 hold nets of 2.0); sign-off
       ``slack`` of the third build: hold 0.004865 ns at FF in both
       modes, 2.0's figure
   * - R34
     - 2.0's router could run wires over a spare's open output, and 1.1's
       route stage routed again only the held nets over new or moved
       cells' pins, of which a metal-only ECO has none.
     - serious
     - The route stage takes the used spares from the map's list as its
       new cells.
     - route of :doc:`../runs/29-release-2-1-eco`: 44 held nets over the
       11 used spares' pins routed again, 0 markers after the last pass;
       sign-off ``drc`` (3 of 3) and ``routing`` (5 of 5) of the third
       build
   * - R35
     - A run that fills one LD to 64 headers does not reach mutant 97 (a
       header-flag write enable), which shows only when another LD's
       header goes into the bank in which one LD holds 32 waiting headers,
       in the cycle of that LD's last write.
     - serious
     - The bench was tried on that case. With its host the 64th header's
       credit returns 34 cycles after the other LD's header entered the
       32-entry staging FIFO, which has written it by then. A host that
       spends credits at the next edge reaches it, and
       ``eco/bench_cases.patch`` adds such rounds to the ``staging`` run.
     - ``make verify`` on the release's sources: mutant 97 caught by
       ``staging``, 29 of 30 and 20 of 20 (Mutant 97 with a fast host in
       :doc:`verification`)
   * - R36
     - ``design.json`` lists twelve runs, the most that sign-off allows,
       and checks folded into ``workload`` or ``headers8`` could move the
       figures that the goals read.
     - serious
     - The new ``STATUS`` checks go into ``resets``, ``link``, ``axi`` and
       ``testmode``.
     - ``make verify-eco``: bench 16 of 16, 2.66 s of simulation in all;
       ``bench_headers8_requests_per_cycle`` 0.798 and the ``workload``
       figures equal to 2.0's (:doc:`verification`)
   * - R37
     - A spare flop that stores the complement of the RTL register (set
       under reset, so that ``QN`` gives the true bit) might not be
       matched by the equivalence checks, which handle renamed and
       recoded registers.
     - open question
     - The spare flops store the RTL register's own value, cleared by the
       core reset; the read terms take ``QN`` through NOR gates, so no
       inverter is needed on ``QN``.
     - sign-off ``equiv`` (6 of 6) and ``rtl`` (7 of 7) of the third
       build of 2.1 (:doc:`../runs/29-release-2-1-eco`)
   * - R38
     - The ECO's detailed route stopped with DRT-1231 (a pin without an
       access point) at held pins far from the change, three of them in
       turn, each about four minutes into the attempt.
     - serious (route)
     - The route stage routes the net of such a pin again in a further
       attempt, at most 15 times, but never a clock or near-critical net,
       and keeps its old wire where no new wire lies within 1 um, since
       one such net moved a clock net's coupling in the first build.
     - route of :doc:`../runs/29-release-2-1-eco`: three nets released in
       four attempts, two of them with their old wires kept; 65 nets
       routed in the third build; sign-off ``goals`` with setup and hold
       at 2.0's figures
   * - R39
     - The quiet state's exit read the registered ``mc_idle``, which shows
       the controller before the last request handshake, beside the
       scheduler's idle flag, which already counts it. With a request
       taken within a few edges of the rise of ``link_up``, the core left
       the quiet state while the controller held the request, and its
       response reached the restarted host. With ``link_up`` low for one
       cycle, the headers of the beat taken at the edge that sampled it
       low were still in the unpacker's decoded lanes, counted by no exit
       term, when the exit was decided. Their requests were issued after
       the exit, which granted 29 header credits.
     - serious
     - The exit also needs the scheduler's idle flag one edge earlier
       (``eco/port_faults.patch``), so the ``mc_idle`` sample follows the
       last handshake, and the decoded lanes to be empty
       (``eco/quiet_exit.patch``), both in ``rtl/credit_pool.sv``. Every
       header and line that the block has taken is then in the decoded
       lanes, the staging FIFO or the free counts.
     - bench quiet-exit check in every run, the handover sweep and the
       one-cycle drops of ``link_up`` in ``link``;
       :doc:`../runs/31-release-3-0`, :doc:`../runs/33-release-3-0-quiet-exit`
   * - R40
     - The AXI slave performed and answered a write, and answered a read,
       one cycle after it had seen the valids, whether or not they were
       still high at the edge of its readies. A master whose reset falls in
       between drops them, so a clear, ``WEIGHT`` or ``LIMIT`` write took
       place without a handshake.
     - minor
     - The register writes, the counter clear toggle and both responses
       take the valids at the completing edge (``eco/port_faults.patch``,
       ``rtl/axi_registers.sv``).
     - bench handshake check in every run and the abandoned accesses in
       ``axi``; :doc:`../runs/31-release-3-0`
   * - R41
     - An ECO round's hold repair timed the nets that it routes again on the
       placement estimate, which gave a sized read-line flop's ``QN`` net
       1.1 fF where its old wire had 30.4 fF and its new route 25.0 fF. The
       repair added 1,330 delay cells where the old wires asked for 87, and
       power reached 64.31 mW against the goal of 64.0.
     - serious (power goal)
     - The repair times changed nets on their old wires. The route stage
       then extracts its new route and repairs every endpoint under 4 ps at
       FF, routing again only where it added cells. The power stage also
       gives SLVT cells outside the clock tree their RVT twins.
     - second round of the third and fourth builds: 87 and 20 delay cells,
       and the first build's -1.2 ps endpoint mended after the route;
       sign-off 63.74 mW (:doc:`../runs/32-release-3-0-power`)
   * - R42
     - With SLVT candidates, the power stage swapped the AXI clock tree's
       buffers to RVT, because the timer in its session marks no pin of
       the generated AXI clock's tree as a clock pin. The AXI registers'
       clock came 41 ps later at SS, and shift-mode hold from
       ``s_axi_awaddr[11]`` fell to -1.0 ps in the flow's check (+2.8 ps
       in sign-off).
     - serious
     - Every driver of a net of type ``CLOCK`` in the database stays as it
       is.
     - fourth build: AXI clock pins 266.0 to 270.5 ps at SS, shift-mode
       hold +26.2 ps at SS in the flow's final check
       (:doc:`../runs/32-release-3-0-power`)
