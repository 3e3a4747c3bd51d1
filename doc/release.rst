Release 1.0
===========

Release 1.0 of Sigatoka-MUX is the LD-ID flit demultiplexer and response
merger with four LDs, laid out flat on ASAP7 at 127.008 x 190.080 um with
14 register files, and delivered with its GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and the SDC of both modes. The release is commit
``00ec5d3``. Its layout was built from a clean clone of ``97f6d4d`` with an
empty ``build/`` (:doc:`../runs/19-tree-balance`); the two commits after it
add the views built by that run, the pending list and a Makefile
comment, and ``make signoff``
rebuilt nothing at ``00ec5d3``.

The release bar is not met. The recorded sign-off at ``00ec5d3`` ended
SIGNOFF OPEN with slack and electrical open, and
``signoff run --release`` at the same commit ended::

    SIGNOFF FAIL sigatoka (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, antenna, levels

The project's own clock-tree check fails as well.

Building the release
--------------------

From a clean clone, with the tools of the README installed:

.. code-block:: sh

   make signoff THREADS=12 SIGNOFF_FLAGS=--record

Synthesis to placement took about 10 minutes and the back end to GDS and
views about two hours at 12 threads. The sign-off and
``make checks-final`` take about 25 minutes more. The clock tree and
global route stages of the release run repeated the figures of a trial
made from the same placement; a second full rebuild was not compared.

What is signed off
------------------

The sign-off at ``00ec5d3`` passed 28 checks in both modes at SS, TT and
FF. The main figures are below, and the README's target table gives the
rest.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Function (``bench``, ``coverage``, ``mutants``)
     - 12 runs pass; 100% of lines and 99.7% of branches; 29 of 30 mutants
       and 20 of 20 in control logic caught
   * - Equivalence and register comparison (``equiv``, ``rtl``)
     - Pass, compared with ``scan_en`` at 0
   * - Gate-level simulation (``gatesim``)
     - 24 of 24
   * - Crossings, SDC, exceptions
     - Pass
   * - Clocks
     - Port-register skew 31.7 ps at SS against 50; clock-pin slew 32.5 ps
   * - Functional hold
     - +31.4, +23.0 and +13.5 ps at SS, TT and FF
   * - Power and IR drop
     - 65.4 mW at the workload (TT); VDD 2.00% and VSS 2.30% against 2.4%
   * - DRC, LVS, routing
     - Pass, with no router violation
   * - Committed views (``rebuilt``)
     - 6 of 6 equal to the views just built
   * - Planted faults
     - 6 of 6

Items listed as missed
----------------------

Each item stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Setup at SS
     - -4.2 ps at six clock-gate enables, 12.8 ps in all
     - ``mc_req_ready`` with its 500 ps budget reaches 32 copies of one
       scheduler clock gate, whose clock pins are 75 ps ahead of the
       registers; each ECO route moves the repaired path by 10 to 30 ps
   * - Shift-mode hold at SS
     - -19.3 ps at ``u_axi_registers.write_response`` from ``s_axi_bready``
     - In shift mode the AXI registers arrive 87 ps after the core
       reference register through the divider bypass
   * - Slew
     - 13 pins over 0.32 ns at SS (0.354 ns worst), 3 at FF (0.321 ns)
     - Read-channel registers driving 40 um nets; the ECO's repair left
       them over
   * - Core insertion delay (own check)
     - 371.0 ps at SS against 350
     - The line buffer's register-file clocks, delayed 63 to 70 ps as
       useful skew for their read-enable inputs; registers alone 302.3 ps
   * - Core skew (own check)
     - 132.4, 99.8 and 81.9 ps at SS, TT and FF against 80
     - The same register-file clocks; registers alone 63.8, 56.9 and
       54.2 ps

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
