Release 1.0
===========

Release 1.0 of Sigatoka-MUX is the LD-ID flit demultiplexer and response
merger with four LDs, laid out flat on ASAP7 at 127.008 x 190.080 um with
14 register files, and delivered with its GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and the SDC of both modes. The release is commit
``3a71dc1``. Its layout was built in run 20
(:doc:`../runs/20-read-enable`): a clean clone of ``d61af04`` with an
empty ``build/`` and ``HOME`` built everything; the clone was then
fast-forwarded to ``24127bd``, which changes three ECO steps and the ECO
stage gate, and ``make signoff`` rebuilt the back end from the shift ECO
stage on. The commits after it add the views built by that run, the
pending list and the recorded figures, and ``make signoff`` rebuilt
nothing at ``6ee83b1``. The release was not rebuilt from a clean clone of
its own commit.

The release bar is not met. The recorded sign-off at ``6ee83b1`` ended
SIGNOFF OPEN with slack open, and ``signoff run --release`` at
``3a71dc1`` ended::

    SIGNOFF FAIL sigatoka (not signed off): 30 passed; failed: slack; not applicable: frozen, antenna, levels

The project's own checks (``make checks-final``) all pass.

Building the release
--------------------

From a clean clone, with the tools of the README installed:

.. code-block:: sh

   make signoff THREADS=12 SIGNOFF_FLAGS=--record

Synthesis to placement took about 9 minutes and the back end to GDS and
views about 1 h 40 min at 12 threads in run 20's first build. The
sign-off takes about 15 minutes and ``make checks-final`` about 5 more.
When the sign-off ends SIGNOFF FAIL (rather than OPEN), ``make`` stops
before the checks; run ``make checks-final`` then.

What is signed off
------------------

The recorded sign-off at ``6ee83b1`` passed 29 checks in both modes at
SS, TT and FF. The main figures are below, and the README's target table
gives the rest.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Function (``bench``, ``coverage``, ``mutants``)
     - 16 runs pass; 100% of lines and 99.7% of branches; 29 of 30 mutants
       and 20 of 20 in control logic caught
   * - Equivalence and register comparison (``equiv``, ``rtl``)
     - Pass, compared with ``scan_en`` at 0
   * - Gate-level simulation (``gatesim``)
     - 24 of 24
   * - Crossings, SDC, exceptions
     - Pass
   * - Clocks
     - Port-register skew 32.1 ps at SS against 50; clock-pin slew 40.1 ps
       at TT against 60
   * - Hold, both modes
     - Functional +29.7, +20.9 and +2.3 ps at SS, TT and FF; shift +15.8,
       +16.9 and +2.3 ps
   * - Setup at TT and FF
     - +89.3 and +138.5 ps
   * - Electrical
     - Slew at most 0.280 ns against 0.32 at every corner
   * - Power and IR drop
     - 66.6 mW at the workload (TT); VDD 1.77% and VSS 2.30% against 2.4%
   * - DRC, LVS, routing
     - Pass, with no router violation
   * - Committed views (``rebuilt``)
     - 6 of 6 equal to the views just built
   * - Planted faults
     - 6 of 6
   * - Own checks (``make checks-final``)
     - SLVT 6.31%; utilization 48.19% and 59.48%; reset check and scan
       flush pass; core insertion 320.6 ps and skew 74.9 ps at SS

Items listed as missed
----------------------

The item stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Setup at SS
     - -7.8 ps at seven clock-gate enables, 36.5 ps in all
     - The head register of the scheduler loads on the handshake, so its
       gate enable takes ``mc_req_ready`` with its 500 ps budget through
       four gates and three long-wire buffers to gate copies whose clock
       pins are 75 ps ahead of the registers; the last ECO round repaired
       it to +29.2 ps and its route took it to -7.8 ps

Known limitations
-----------------

- The register files are the kit's fake register files. Their timing views
  are typical only, and their power is the specification's 2.0 and 1.2 mW,
  so the paths that touch them and the IR figures are estimates.
- After the link stalls behind a flit, a flit can carry two NDR while
  three or more have waited about 30 cycles. The interface says that a flit
  takes the NDRs that are waiting, up to six. The flits after it catch up;
  the bench checks packing only up to two NDR behind a stall
  (:doc:`verification`).
- One mutant, a clock gate's clock inverted on one staging entry, survives
  every zero-delay run. Static timing is the check that sees it
  (:doc:`verification`).
- The Liberty views have no arcs at the AXI ports, whose clock is generated
  inside the block, so the AXI budgets cannot be checked from them
  (:doc:`integration`).
- ``LD_COUNT`` must be 4. Other values stop elaboration.
- The line buffer's register files read at every pick, also at a pick
  whose header carries no line, and the scheduler's tail buffer entry
  loads at every read; both reads and loads are discarded when unused.
  Both cost power that the design before run 20 did not spend; the
  workload's power of 66.6 mW (65.4 mW in run 19) was read with them
  (:doc:`power`, :doc:`units`).
- The back end of release 1.0 was rebuilt from the shift ECO stage in the
  clone of a clean build of ``d61af04``; a clean build of ``3a71dc1``
  itself was not made.
