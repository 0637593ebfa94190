r03: hierarchical synthesis, setup repair at placement
======================================================

Commit ``ac98946``, ``make place`` in ``build/flow`` from a clean build folder, eight threads: synthesis 6 min, floorplan 26 s, grid 131 s, scan swap 6 s, placement 34 min. Synthesis keeps the hierarchy and maps to LVT and RVT. Placement is timing driven, then electrical repair, setup repair and detailed placement.

Results
-------

===========================  =========================================
figure                       value
===========================  =========================================
cells after synthesis        100,241 (``LANES`` = 1)
scan flops                   16,244, with 6 synchronizer flops kept out
die side                     191.16 um (not frozen yet)
utilization                  52.09% (floorplan check, target 54 +- 2)
WNS / TNS at SS, before      -78.7 ps / -20.1 ns (299 endpoints)
WNS / TNS at SS, after       -4.5 ps / -0.03 ns (5 endpoints)
placed cells by Vt (L/R/SL)  48,947 / 55,925 / 117 (SLVT 0.1%)
===========================  =========================================

The worst path after repair runs from the lane's vertex register through the buffered vertex broadcast into the clusterer's window compare:

.. code-block:: text

    67.07   67.07 ^ g_lane[0].u_lane/v_z[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    33.97  207.47 v u_back_end/u_clusterer/place10633/Y (BUFx6f_ASAP7_75t_L)   fanout 19
   ...
    23.12  845.29 v u_back_end/u_clusterer/_34350_/Y (AOI211x1_ASAP7_75t_L)
           845.41 v u_back_end/u_clusterer/table_near[14]$_DFF_P_/D
           840.94   data required time
            -4.47   slack (VIOLATED)

Checks on this database
-----------------------

- ``make check-floorplan``: ``FLOORPLAN CHECK PASS`` (utilization 52.09%, keep-out, pin sides, macro orientation, layers).
- ``signoff run signoff/dvf.toml --early build/flow/place.odb``: ``SIGNOFF PARTIAL`` with lock, placement (taps), constrained (19 items), exceptions (3) and sdc (21) passing, 33,816 timed endpoints.
- A count of open supply pins found 13,102 on the repair buffers, which this run's placement script did not join. The placement stage now runs ``global_connect`` and stops on any open supply pin; a scratch session on this database went from 13,102 to 0. The placement stage of commit ``14dc668``, with that fix, was run again on the same floorplan at eight threads and gave the same WNS, TNS, area and Vt counts, and the floorplan check passed on it.

Diagnosis
---------

Mapping without SLVT cost about 117 ps before repair against r02 (-78.7 ps against +38.8 ps), and setup repair took nearly all of it back while using SLVT in only 117 cells. What is left is the vertex broadcast into 16 clusterer entries, which spends 140 ps in a buffer tree before the compare starts. The tree walk loop no longer fails.

Next
----

The remaining 4.5 ps is within the trial's margin of 45 ps. The vertex fanout into the clusterer is the candidate for cloning the vertex register once the tree is built. Hold, the clock tree, routing and the shift mode were not run here.
