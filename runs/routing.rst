Detailed routing
================

Detailed routing runs ``detailed_route`` on 8 threads from the global route,
on M2 to M7 with pin access on M1 (``make route``). It needs about 32 GB,
so only one runs at a time on this machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Router violations after each pass
     - Peak memory
     - Outcome
   * - route 1
     - first clock tree, 15,712 hold buffers
     - 18,941, 1,862, 1,058 (about 47 minutes)
     - 34 GB
     - stopped after the third pass
   * - route 2
     - second clock tree on the RTL of 7aec959 (commit 124ac98)
     - 19,147 (24 minutes), 1,816 (39 minutes, beside a global route)
     - 33 GB
     - stopped in the third pass, when the RTL of d64f9f9 had reached
       global route, so that its detailed route could have the memory
   * - route 3
     - RTL of d64f9f9, second clock-tree flow (commit 124ac98 onwards)
     - 20,057, 1,785, 921, 17, then 1 in every later pass (1 hour 28
       minutes)
     - 33 GB
     - routed: 432,291 um of wire, 807,424 vias, one router violation left
       (an M4 end-of-line keep-out between ``u_fft.u_stage6.macro_rdata[27]``
       and ``[32]`` at a macro's pins)

The routed ECO (``make eco``) was tried once on route 3. After extraction it
found hold misses of up to 2.9 ps at FF on 7 endpoints and setup met, and
inserted 20 hold buffers. Its ``detailed_route`` then ran track assignment
for every net and reported 748,543 router violations at 40% of its first
pass, at 35 GB, and was stopped. The final stage therefore reads
``7_route.odb``, and ``make eco`` stays outside the chain to the GDS until
the routing of its changes is limited to the nets it touched.

