Trigger and lane latency
========================

The specification fixes two latencies, and every bench run checks both, on the RTL and on any netlist that sign-off simulates.

- Each trigger word is timed from the edge that accepted its event's ``tlast`` and must arrive after exactly 960 cycles. A word that is off, early, late or missing fails the run (``take_word`` and ``check_trigger`` in the bench).
- The lane has no port, so the bench reads the core's own measurement after every case. The core stamps each pair as it leaves the pair queue's output register and keeps the shortest and longest latency to its vertex in ``LANE_LATENCY``. The run fails unless both fields read 38 (``check_totals``). ``PAIR_COUNT`` is compared with the bench's own pair count from the beats, which it equalled in every run below, so every pair of a case lies inside that range.

Until now the bench printed only the workload's figures. It now ends every run with the number of words and pairs checked and the range of each latency, with the 496-pair events, the breach words and the resynchronization words counted apart. The workload run also fails if any word went unchecked, if no 496-pair event was checked or if no pair was.

RTL
---

``signoff run signoff/dvf.toml --only lock,design,bench,coverage`` at commit ``8bb6801`` passed (bench 16 of 16 items), with the figures 504, 960 and 38. The workload run printed:

.. code-block:: text

    test workload: 41 words checked, trigger latency 960 to 960, 29541 cycles
    LATENCY trigger, expected 960: 41 words, 960 to 960 cycles
    LATENCY trigger, events with 496 pairs: 16, 960 to 960 cycles
    LATENCY trigger, breach words: 0, none
    LATENCY trigger, resynchronization words: 1, 960 to 960 cycles
    LATENCY lane, expected 38: 14018 pairs, 38 to 38 cycles

Every run of that bench check:

=================  =====  ===============  ======  ======  ========  ======  =====
run                words  496-pair events  breach  resync  trigger   pairs   lane
=================  =====  ===============  ======  ======  ========  ======  =====
workload           41     16               0       1       960       14,018  38
worstcase          7      3                0       1       960       1,818   38
breach             12     1                5       1       960       1,486   38
sorter             13     2                0       1       960       4,085   38
config             14     1                0       1       960       2,718   38
clusters           5      0                0       1       960       1,168   38
wrap_reload        30     8                0       3       960       9,338   38
vertices           74     26               0       4       960       14,524  38
reset_core         11     5                0       3       960       1,732   38
reset_axil         6      3                0       1       960       1,732   38
reset_both         11     5                0       3       960       1,732   38
axil               25     0                0       1       960       5,856   38
total              249    70               5       21      960       60,207  38
=================  =====  ===============  ======  ======  ========  ======  =====

Trigger and lane give the shortest and the longest latency, which are equal in every run. The worstcase run holds the specification's worst case, a 32-track event with 496 pairs whose last beat comes 408 cycles after that of a 128-beat event with 496 pairs. The breach run's five breach words and the resynchronization words leave on time with the error flag. In the reset runs the pairs are those since the last core reset, because ``PAIR_COUNT`` and ``LANE_LATENCY`` clear with it.

The RTL with the cloned registers (commit ``2b80b69``) was run again through ``signoff run signoff/dvf.toml --only lock,design,bench,coverage,mutants`` at commit ``908cbc5``. Its bench passed 16 of 16 items, with 223 words and 54,350 pairs in all. The bench has since gained one event in the vertices run and the axil run's tree-access and held-response tests, which give the table above.

Netlists of r17e
----------------

Sign-off's gatesim check of run r17e (stages to the routed database at ``d1d15c6``, the ECO and sign-off at ``6c61c7e``, the bench of the table above on the RTL of ``51e58a8``) ran every bench run on the synthesized netlist and on the final netlist, each from four starts (three random, all ones), and passed all 24 items. The ``LATENCY`` lines of the 48 logs of each netlist sum to:

==================  =========  ==========
figure              synthesis  final
==================  =========  ==========
runs                48         48
words checked       996        996
496-pair events     280        280
breach words        20         20
trigger latency     960        960
pairs checked       240,828    240,828
lane latency        38         38
failed checks       0          0
==================  =========  ==========

Every run gave 960 cycles for every word and 38 for every pair. The gatesim logs of r17, which has the same synthesized netlist and a final netlist without the ECO's parent upsize, sum to the same figures.

Netlists of r16
---------------

Sign-off's gatesim check of run r16 (stages at ``7f0ff6a``, sign-off at ``27511c2``, the bench of the table above) ran every bench run on the synthesized netlist and on the final netlist, each from four starts (three random, all ones), and passed all 24 items. The ``LATENCY`` lines of the 48 logs of each netlist sum to:

==================  =========  ==========
figure              synthesis  final
==================  =========  ==========
runs                48         48
words checked       996        996
496-pair events     280        280
breach words        20         20
trigger latency     960        960
pairs checked       240,828    240,828
lane latency        38         38
failed checks       0          0
==================  =========  ==========

Each start repeats the RTL table exactly, four times 249 words and 60,207 pairs.

Netlists of r11
---------------

Sign-off's gatesim check of run r11 (commit ``8557073``, the cloned RTL from an empty build folder) ran the current bench on the synthesized netlist and on the final netlist, each from four starts (three random, all ones), and passed all 24 items. The logs of each netlist sum to:

==================  =========  ==========
figure              synthesis  final
==================  =========  ==========
runs                48         48
words checked       892        892
496-pair events     280        280
breach words        20         20
trigger latency     960        960
pairs checked       217,400    217,400
lane latency        38         38
failed checks       0          0
==================  =========  ==========

The r10 netlists (commit ``33c37b2``) gave the same sums in every row. Each start repeats the RTL table above exactly: 223 words, 70 events with 496 pairs, 5 breach words and 54,350 pairs, every word at 960 cycles and every pair range at 38. The workload run on the final netlist printed, from each start:

.. code-block:: text

    test workload: 41 words checked, trigger latency 960 to 960, 29541 cycles
    LATENCY trigger, expected 960: 41 words, 960 to 960 cycles
    LATENCY trigger, events with 496 pairs: 16, 960 to 960 cycles
    LATENCY trigger, breach words: 0, none
    LATENCY trigger, resynchronization words: 1, 960 to 960 cycles
    LATENCY lane, expected 38: 14018 pairs, 38 to 38 cycles

Netlists of r08
---------------

Sign-off's gatesim check of run r08 (commit ``22ff84c``) ran the bench as it was before this change on r08's synthesized netlist and on its final netlist, the same file as ``build/flow-r08a/final.v``. Its logs give, for the workload run from each of the four starts (three random, all ones) on both netlists:

.. code-block:: text

    FIGURE event_interval_cycles 504
    FIGURE trigger_latency_cycles 960
    FIGURE lane_latency_cycles 38
    test workload: 41 words checked, trigger latency 960 to 960, 29541 cycles

All 96 logs (12 runs, four starts, two netlists) read 960 to 960 for every word, the axil run aside, which has none. That bench already compared ``LANE_LATENCY`` with 38 after every case, and all 24 items passed, so every pair in those ranges read 38 on both netlists. Those logs have no ``LATENCY`` lines, so the counts of pairs, 496-pair events and breach words on the netlists are not recorded for r08.



Failing case
------------

``tb/run_bench_checks.sh latency-demo`` builds the bench on the RTL and runs the workload with ``+latency_offset=1``, which moves both expected values up by one cycle. The run failed as it should, with 43 failed checks: each of the 41 words, and the lane range twice (after the case and in the workload's own check).

.. code-block:: text

    BENCH FAIL workload: workload event 0: trigger latency 960 cycles, expected 961 (tlast accepted at edge 8320) (clk edge 9280)
    BENCH FAIL workload: workload lane latency shortest 38 longest 38 over 14018 pairs, expected 39 (clk edge 29497)
    BENCH FAIL test workload: 43 failed checks

Not checked
-----------

- The lane latency rests on the core's monitor. The bench sees only its shortest and longest values and the pair count, not each pair's latency.
- The pairs before the last core reset of a reset run are in no range that the bench reads.
- The r08 netlist figures are from the bench before the LATENCY lines; the r10 figures are from the current bench.
