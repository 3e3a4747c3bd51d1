First bench run on the full RTL
===============================

The first ``signoff run signoff/sigatoka.toml --only design,bench`` on the
whole RTL (commit ``afe967a`` with the bench of that time) passed ``design``
and failed ``bench`` with 14 of 16 items. The ``link`` and ``resets`` runs
failed on one fault. The ``link`` run printed::

    ERROR [337] flit with 32 header and 32 data credits sent while the core must be quiet (link_up 1, link low seen since rst_n 0, mc_idle 1, rst_n fell at 324 and rose at 329)
    ERROR [337] host holds 57 header credits, more than the 32 staging entries
    ERROR [636] credits granted after rst_n without a link_up cycle
    BENCH FAIL (9 errors)

Cause. The quiet state leaves only after ``link_up`` has been seen low. The
register that samples ``link_up`` resets to 0, and the first cycle after
reset took that reset value as a low link. With ``link_up`` high throughout,
``rst_n`` alone therefore granted a second initial grant, the case that the
design review's R6 was written for.

Fix. ``credit_pool`` now counts a low link only once the pin has been
sampled after reset (``link_sampled``).

The same run showed ``tx_cycles_per_flit`` at 4.022. Its window started in
the cycle in which the controller model released the read backlog, so it
counted the fill of the response path: 298 of 300 flits carried three DRS,
and the first two fewer. The window now starts 60 cycles after the release,
as the workload is defined (a backlog issued before the window).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bench items passed
     - 14 of 16
     - 16 of 16
   * - ``rx_cycles_per_flit``
     - 4.000
     - 4.000
   * - ``tx_cycles_per_flit``
     - 4.022
     - 4.000
   * - ``request_latency_cycles``
     - 8
     - 8

Not run then: coverage, mutants and everything after synthesis.
