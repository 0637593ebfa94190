r05: routing of the r04 clock-tree database
===========================================

Commit ``0d49213``, ``make route`` on the r04 database, eight threads. Pin access, global route and repair took 35 minutes. Detailed routing needed 35 GB at its peak.

Global route
------------

Global routing found no overflow. Wires sit low in the stack, with M4 to M7 almost empty:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              570979        266581           46.69%             0 /  0 /  0
    M3             1033674        439030           42.47%             0 /  0 /  0
    M4              868460        161076           18.55%             0 /  0 /  0
    M5              867106         85863            9.90%             0 /  0 /  0
    M6              665251         19415            2.92%             0 /  0 /  0
    M7              749218          1783            0.24%             0 /  0 /  0

===============================  =========  =========  ========
point                            WNS (ps)   TNS (ns)   hold (ps)
===============================  =========  =========  ========
global route, before repair      -49.1      -11.07     -2.0
after setup and hold repair      -3.6       -0.01      +10.0
===============================  =========  =========  ========

Setup repair resized 802 cells (640 Vt swaps) and cloned 3. Hold repair added 291 buffers. The worst endpoints before repair were in the sorter's radius chain.

Detailed route
--------------

=========  ==========  ==========  ===============
iteration  markers     time (min)  CPU time (h)
=========  ==========  ==========  ===============
0          27,837      51          6.6
1          3,699       68          8.7
2          2,222       42          5.4
=========  ==========  ==========  ===============

The run was stopped 7 minutes into the fourth pass, with 2,222 markers left, because r06 replaces its netlist. No routed database, GDS or extracted timing came out of it.

Most markers after the first pass were M2 end-of-line keep-out (9,777), M2 and M3 spacing and shorts, where the global router had put most of the wire. After the second pass 921 of the 2,222 were still M2 end-of-line keep-out.

Diagnosis
---------

The router spends its time on M2 and M3, which carry 72% of the wire while M5 to M7 carry 9%. The global-route adjustments (45% of M2, 30% of M3 held back) leave the upper layers idle. Raising the M2 and M3 reservations should move wire up and shorten the passes. That is judged at global route first (r07).
