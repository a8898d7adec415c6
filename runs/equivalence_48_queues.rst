=====================================
Run eq-c3: equivalence at 48 queues
=====================================

1. What failed
==============

The equivalence check of the CI flow proved the placed netlist equal to the
RTL at 64 queues in 18 s. At 48 queues it ran for 600 s in CI and ended
without an answer, and a stricter register-by-register run gave the cause at
once. The lines below are from the checker's report.

::

    Verdict: INCONCLUSIVE (exit 2): golden-x a difference at
        u_queue_mgr.u_bank0_w1.u_ram.din0[29] rests on an open bit of the golden
    leaves: _8907_[5:0] = 110101

2. Cause and fix
================

The register that the report names holds a queue number, and 0b110101 is 53.
With 48 queues the tables of the queue manager have 48 entries, so the RTL
reads past their end for queue numbers 48 to 63 and gives an unknown value,
which the netlist does not match. The same holds for the class weight table
of the ingress, which has three entries behind a 2-bit class select. Neither
read can happen in operation, because a descriptor whose class is 3 or more
is dropped before its commit, but the checker also judges states that are
not reached. At 64 queues every number names an entry, so the fault did not
show.

The tables were padded to the full power of two with entries tied to zero
(commit 478bba6 and the commit before it). The results are listed below.

==========================  ===================  ==================
Check                       Before               After
==========================  ===================  ==================
CI mode, placed netlist     no answer in 600 s   equivalent, 20 s
Register by register        no answer, golden X  equivalent
==========================  ===================  ==================

3. Not checked
==============

The equivalence check holds ``scan_en`` at 0 and leaves the scan outputs out.
Scan is checked by the scan shift simulation instead.
