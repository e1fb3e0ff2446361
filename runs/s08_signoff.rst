==============================================
s08 Release sign-off of the 1.0.1 hand-off set
==============================================

1. Run
======

``signoff run signoff/umon.toml --release --out build/signoff/s08`` ran in
the working tree of commit 090ac8f, the release commit of 1.0.1, on the
rebuild of r15 from which the committed early and late views were written
(v02). Its GDS, netlist and SPEF equal the release 1.0 manifest. The run
took 28 minutes beside a second build on the same 15-core machine::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      21 of 21 items passed, 4 s
    PASS  frozen       3 of 3 items passed, 229 s
    PASS  mutants      2 of 2 items passed, 267 s
    PASS  slack        84 of 84 items passed, 937 s
    PASS  corners      17 of 17 items passed, 937 s
    PASS  drc          3 of 3 items passed, 939 s
    PASS  ir           2 of 2 items passed, 1302 s
    PASS  routing      6 of 6 items passed, 1546 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS umon: 32 passed; not applicable: antenna, levels

2. Figures
==========

The figures equal those of s06 and s07, as the layout is the same.

==============================  ===============  ===============
Figure                          s06 (r15)        s08 (r15, 1.0.1)
==============================  ===============  ===============
Setup slack, worst              +36.9 ps         +36.9 ps
Hold slack, worst               +8.7 ps          +8.7 ps
Power, workload                 121.36 mW        121.36 mW
IR drop, worst rail             1.69%            1.69%
Clock skew (command's figure)   313.1 ps         313.1 ps
Die area                        66,298 um2       66,298 um2
Committed views rebuilt         14 of 14         21 of 21
==============================  ===============  ===============

3. Not judged
=============

As in s06: antenna rules (the kit has none), LVS with device extraction
(no deck), DRC beyond 141 of 704 windows, and the macros beyond their
typical abstract views. Control mutant 99 survives, as listed in the
README. The command does not judge the Liberty views against the layout;
the project's views check does (v02).
