RTL runs from random starts
===========================

The assertions in the RTL judge once the bench has switched them on, at its
first release of the core reset (``$assertoff`` at time zero, ``$asserton``
then; ``tb/pnm_tb.sv``, Resets). Before that, a start from random state
leaves every unit's registers meaningless, and some assertions fired at time
zero. The gate is in the bench, not in the RTL: an assertion-only flag in
each unit was tried first, and synthesis of that RTL gave a netlist that
differed from the signed-off one in 677,161 lines of ``diff`` (the same
logic in another order), which would have changed the layout. With the gate
in the bench, the RTL and the netlist are unchanged.

``checks/random_start.sh`` (``checks/README.rst``, Random-start check) ran
in a clean clone of commit a37a554, with ``build/`` linked to an empty
folder.

The RTL as committed, every run of the bench list from three random starts
(``+verilator+rand+reset+2``, seeds 1 to 3) and from all ones
(``+verilator+rand+reset+1``)::

   random_start: building the bench (40 RTL files from rtl)
   random_start: +test=workload, +verilator+rand+reset+2 seed 1: pass
   random_start: +test=workload, +verilator+rand+reset+2 seed 2: pass
   random_start: +test=workload, +verilator+rand+reset+2 seed 3: pass
   random_start: +test=workload, +verilator+rand+reset+1 seed 1: pass
   ...
   random_start: +test=hist, +verilator+rand+reset+1 seed 1: pass
   ...
   CHECK random_start PASS: 44 runs from random starts and all ones

The same check with the bench of commit c478651 (no assertion gate), the
check's bad input: 33 of the 44 runs failed at time zero. The three random
starts of seed 1 passed; seeds 2 and 3 fired ``a_sum_select_copies`` in the
accumulator's data path (22 runs), and the all-ones start fired the
histogram's bridge-range assertion (``pnm_hist.sv`` line 300, 11 runs)::

   random_start: +test=workload, +verilator+rand+reset+2 seed 2: assertion [0] %Error: pnm_acc_datapath.sv:188: Assertion failed in pnm_tb.dut.u_acc.u_datapath.a_sum_select_copies: 'assert' failed.
   random_start: +test=workload, +verilator+rand+reset+1 seed 1: assertion [0] %Error: pnm_hist.sv:300: Assertion failed in pnm_tb.dut.u_hist: 'assert' failed.
   ...
   CHECK random_start FAIL: 33 of 44 runs failed

The planted latency fault (``--fault``): a copy of the RTL in which the
histogram loads ``s3_valid`` from ``s1_valid``, so that a counted sample is
written back one cycle early; the histogram test from a zero start, one
run. The write-back assertion (``pnm_hist.sv`` line 296) fired::

   random_start: building the bench (40 RTL files from /work/rs/build/checks/random_start_fault/rtl)
   random_start: planted fault, test=hist from a zero start: assertion [5103000] %Error: pnm_hist.sv:296: Assertion failed in pnm_tb.dut.u_hist: 'assert' failed.
   CHECK random_start PASS: the histogram's write-back assertion fired on the planted fault

Under ``signoff run signoff/pnm.toml --only lock,design,bench,coverage,mutants``
on the same bench and RTL (before the commit, in the working tree):
lock, design, bench (15 of 15), coverage (3 of 3) and mutants (2 of 2)
passed, with the same two surviving mutants as before.
