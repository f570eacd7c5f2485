Top detailed route, stopped before convergence
==============================================

The global-route database of ``top_backend_1.rst`` (no overflow, hold met
at both corners) went into detailed routing on 6 threads
(``make route-top``). The violation count fell quickly over the first four
passes and then hardly moved:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - wall time (min)
   * - 0
     - 11,343
     - 5.7
   * - 1
     - 3,435
     - 5.3
   * - 2
     - 3,076
     - 3.1
   * - 3
     - 1,148
     - 5.9
   * - 4
     - 1,078
     - 8.2
   * - 5
     - 1,060
     - 11.7

After pass 5 the violations were almost all shorts and spacing on the
lower layers::

    Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5 To..l1
    Metal Spacing      101      0      7     23      0      6      1
    Short              407      2    289    140      1     83      0

At 18 violations a minute, with each pass slower than the last, the router
would not have reached a clean database and the GDS inside the time left,
so it was stopped after 48 minutes (2.0 GB peak). No ``5_2_route.odb`` was
written, and fill, the final report, the GDS and the routed picture were not
run.

The router laid only 20.3 mm of TopMetal1, against about 200 mm if the
south nets crossed the southern partitions as planned. As the guides showed
at the global route, those nets climb the 40 µm channel on Metal2 and
Metal3 instead, which is the likeliest place of the remaining shorts. The
router's report of where they lie (``5_route_drc.rpt``) is written only at
the end of the stage, so that was not checked. The global route must first
put the south nets on TopMetal1 over the partitions; the next run of this
stage starts from ``5_1_grt.odb`` once it does.
