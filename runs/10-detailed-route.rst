First detailed route
====================

Detailed routing started from the global-route database of
``09-global-route`` (overflow 0, 66,404 nets) on six threads, with at most 30
iterations. Pin access took about 8 minutes and iteration 0 took 14::

    [INFO DRT-0199]   Number of violations = 22607.
    [INFO DRT-0267] cpu time = 01:18:05, elapsed time = 00:14:08, memory = 10924.73 (MB), peak = 11255.90 (MB)
    [INFO DRT-0199]   Number of violations = 3542.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 22,607
   * - 1
     - 3,542
   * - 2
     - 2,844

The run was still in iteration 3, at about 12 minutes an iteration, when
work stopped, so no routed database, GDS or view exists yet. At this rate
it would not converge within a few more iterations, and the cause of the
remaining markers was not examined. Fill, the final database, DEF, GDS and
the views (``make backend-gds backend-views``) were not reached, and no
sign-off run was made on a routed layout.

``check_antennas`` was taken out of the global-route and detailed-route
stages after it ran for over 8 minutes on the global route without
finishing. The kit's LEF has no antenna rules, and sign-off's ``antenna``
check still runs on the final layout.
