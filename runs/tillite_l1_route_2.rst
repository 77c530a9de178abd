tillite_l1 second route
=======================

The top taken again from global placement with the flow of commit 2317bf1,
which stitches the top's scan chains again along the clock leaves once the
tree is built (doc/plan.rst, scan chains), on the same RTL, views and
floorplan as the first route.

Flow
----

Global placement gave the same database as before (the first stitch is
unchanged), so resizing and detailed placement were not run again. The
figures below equal those of the scratch trial in the first route's record,
so the flow repeats them.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - second route
   * - scan links across clock nets
     - 6,060 of 8,469
     - 530 of 8,491
   * - FF hold repair: cells inserted
     - 5,448
     - 2,357
   * - hold cells at global route
     - 9,238
     - 4,896
   * - densest 10 um bin
     - 0.68
     - 0.60
   * - global-route usage, overflow
     - 22.48%, 0
     - 21.56%, 0
   * - WNS at global route before and after repair (ps)
     - -50.9, -19.5
     - -47.3, -16.4
   * - estimate after the incremental route (ps)
     - -986.8
     - -20.2
   * - hold at SS after the repair (ps)
     - +2.0
     - +3.8

The estimate after the incremental route now agrees with the repair's own
figure; in the first route it had read -986.8 ps.

Detailed route
--------------

Started at 12 threads on this global route:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it, first route
     - markers after it, second route
   * - 0
     - 39,657 (31.5 min at 6 threads, 16.6 at 12)
     - 33,842 (19.0 min at 12 threads)
   * - 1
     - 14,233
     - 10,899

The first pass left 15% fewer markers and the second 23% fewer. Above M2 they fell by a fifth to a
third (M3 spacing 1,742 against 2,028, M4 end-of-line keep-outs 2,233
against 3,004), but M2 kept nearly as many (6,177 end-of-line keep-outs
against 6,345, 2,397 shorts against 2,528), so the crowding on M2 is not
mostly the hold cells'. The route was still running when this record was
written.
