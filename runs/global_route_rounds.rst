Global route ending early
=========================

A full pass on a newer RTL (commit 091aff0 with edits to ``host_layer``,
``media_request``, ``media_response`` and ``read_tags`` in the working tree)
stopped at the entry of detailed routing, as it should::

  Error: route.tcl, 12 ROUTE: the global route overflows

Cause
-----

The global route left two gcell edges one track over, one on M2 in the
south band and one on M6 beside the write table's pin channel::

  [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
  [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
  M2              388866         79007           20.32%             1 /  0 /  1
  M6              592446        111562           18.83%             1 /  0 /  1
  Total          3576791        816688           22.83%             2 /  0 /  2

The die is lightly used (23% of the tracks, 0.2% of it above 100%), and
the overflow fell by one track a round when the router stopped after six
of its fifty rounds. Without a count of rounds it ends early once rounds
gain little.

Fix
---

``global_route -congestion_iterations 100``, which also turns the early end
off. The layer adjustments stay as they are, since the die has room and the
two places were over by one track.

.. list-table::
   :header-rows: 1

   * - figure
     - early end
     - 100 rounds
   * - overflowing gcell edges
     - 2
     - 0
   * - setup WNS at SS after repair
     - +29.3 ps
     - +56.8 ps
   * - detailed route
     - not started
     - 0 markers

The pass with the fix ran on a newer RTL again (record *Final pass*), so
the two columns differ in their netlist too.
