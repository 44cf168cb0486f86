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
