r12: SRAM enables checked in the bench, clean build
===================================================

r12 is ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a fresh clone of commit ``baef4b1`` with an empty build folder, from synthesis to GDS, ECO, views, own checks and sign-off in one go. Its verdict line:

.. code-block:: text

    SIGNOFF PASS dvf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The survivors
-------------

r11 left mutants at 25 of 30 after the limits case's clamp event, against 26. Three survivors only changed an SRAM's pins while it was idle:

======  ==============================================  =============================================
number  place                                           change
======  ==============================================  =============================================
26      ``rtl/dvf_sram_256x128.sv:11``                  the pair queue's chip enable stuck at 1
27      ``rtl/dvf_sram_128x64.sv:11``                   track buffer 1's chip enable stuck at 1
109     ``rtl/dvf_track_buffer.sv:31`` (control)        track buffer 0's ``reading`` stuck at 1
======  ==============================================  =============================================

Each one reads its macro on every idle edge, which draws read power that the IR drop budget does not take, but changes no output. Sign-off sets such a mutant aside once a proof shows that only idle pins move, and on this design those proofs did not finish, so the three stayed survivors. ``make bench-reads`` saw them, but it binds its checks into the RTL hierarchy, so it runs outside the bench that sign-off judges and could not count there.

The check
---------

The specification's Memory accesses section now gives each macro's enabled edges. The three overwrite models in ``macros/`` check them at their own pins, so the same check runs in the RTL bench, in every mutant and in gatesim on both netlists, where the hierarchy is flattened:

- a track buffer or pair queue word must not be read twice with no write between the reads,
- a tree bank's run of enabled edges must be a walk (reads only, from word 0, at most 240 edges) or a register access (two edges at one address, the same write data for a write).

A failure is an immediate assertion with an ``$error`` action, which Verilator reports as a failed run and Yosys's ``read_slang --ignore-assertions`` leaves out. The checks start 16 ``clk`` edges after time zero, when the power-on reset has settled the enables from any start state. The models' read and write behaviour is unchanged. The scan shift simulation turns the assertions off with ``$assertoff``, because shifting gives the macros random enables. ``make bench-reads`` is kept as an RTL-only check that pairs every enabled read with the edge that takes its data.

The models judge only what their own pins show, so some enables outside the specified edges pass them. A tree bank read at word 0 outside a walk looks like the start of a walk that a reset cut short, at up to 240 edges. A track buffer or pair queue read of a word that was written and not yet read passes once, although the word's own read then fails. A write enable held high would only show as wrong data in the bench's comparisons. ``make bench-reads`` pairs every read with its use on the RTL and sees the two read cases there, but it does not run on the netlists.

Before the clean run, the new bench ran on the r11 build (``signoff run signoff/dvf.toml --only bench,gatesim,mutants -D build=<r11 build>``, its own output folder, 6 min 15 s):

.. code-block:: text

    PASS  bench        16 of 16 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 239 s
    PASS  gatesim      24 of 24 items passed, 371 s

The twelve runs took 20.7 s together in a bench check of their own (17.5 s in r11), within sign-off's 40 s.

Demonstration
-------------

``make bench-enables-demo`` copies the project four times, breaks the SRAM wrappers of each copy, and runs sign-off's bench check in each copy with its own output folder. The first copy is that of ``make bench-reads-demo``: the chip enables of both track buffers and the pair queue tied high, and every even-address tree read cut.

==================  =============================================  ===============  ==============================
copy                broken                                         runs failed      first on the access check of
==================  =============================================  ===============  ==============================
reads-demo          track buffer and pair queue enables high,      12 of 12         ``fakeram7_128x64``, 12
                    even tree reads cut
queue-enable-high   pair queue enable high                         12 of 12         ``fakeram_256x128``, 12
tree-enable-high    tree bank enables high                         12 of 12         ``fakeram7_256x32``, 12
tree-reads-cut      even tree reads cut                            12 of 12         ``fakeram7_256x32``, 11
==================  =============================================  ===============  ==============================

Every copy's verdict was ``SIGNOFF FAIL dvf (not signed off): 0 passed; failed: bench``. In ``tree-reads-cut`` the ``axil`` run first reported a stale tree word read over AXI4-Lite, since a cut register read leaves no enabled edge to judge. A first run of the demonstration gave every copy a relative output folder, which sign-off then wrote inside the copy. The script now makes the folder absolute.

Mutants
-------

``signoff run signoff/dvf.toml --only lock,design,bench,coverage,mutants`` on the files of ``baef4b1`` (3 min 16 s):

.. code-block:: text

    all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The three idle-enable mutants were caught, each in the ``sorter`` run. r12's own sign-off run gave the same figures and the same three survivors, which are all in the draw over all modules:

======  ==========================================  ==============================================================  ===============================================================================================================
number  place                                       change                                                          why no bench run sees it
======  ==========================================  ==============================================================  ===============================================================================================================
10      ``rtl/dvf_clusterer.sv:242``                ``end_of_event | closed`` stuck at 0 in ``live``                a vertex would have to reach the clusterer one cycle behind an end-of-event slot, or while the table is closed; at ``LANES`` = 1 the enumerator's wait and lead cycles keep them apart, and the clusterer's assertion that no vertex meets a closed table holds in every run
11      ``rtl/dvf_cluster_select.sv:155``           bit 4 of the running ``pick_r`` stuck at 0 before an OR         ranks are unique, so one entry matches the target and the running value it is ORed into is zero
23      ``rtl/dvf_status.sv:44``                    bit 28 of the event counter stuck at 0                          it needs 2^28 events
======  ==========================================  ==============================================================  ===============================================================================================================

The reasons for 10 and 11 are argued from the RTL; no proof was run. With the check passed, the ``dvf:mutants`` row was removed. It was the last row, so ``signoff/pending`` was removed with it.

Clean run
---------

Every stage ran once at eight threads from the empty folder, and ``make signoff`` ended with ``Own checks and sign-off passed`` after 3 h 25 min (12,271 s) at 39.8 GB peak. The CI script ran beside it from a clean clone of the same commit during placement, and passed in 2,028 s.

=================================  =========  =========  =========  =================
point                              WNS (ps)   TNS (ns)   hold (ps)  stage time, peak
=================================  =========  =========  =========  =================
synthesis (108,841 cells)          --         --         --         4 min, 0.6 GB
placement                          -4.0       --         --         24 min, 2.0 GB
clock tree, after repair           -36.3      -0.08      +9.7       13 min, 2.9 GB
global route, after repair         -31.0      -0.05      +10.0      11 min, 4.5 GB
routed, extracted                  -0.8       0          +0.7       79 min, 39.8 GB
after the ECO                      +1.4       0          +5.2       13 min, 16.8 GB
=================================  =========  =========  =========  =================

Detailed routing passes gave 28,123, 2,726, 1,660, 26, 1, 1 and 0 markers, as in r11. The bench and the macro models are inputs of no flow stage, and the layout repeats r11's. The ECO and final databases, the final netlist and DEF are identical to r11's byte for byte, and so is the layout picture. The GDS and SPEF differ only in their dates: the SPEF matches with its ``*DATE`` line left out, and the GDS matches in a record-by-record comparison that skipped the dates of its 241 library and structure headers (a short script outside the repository).

Of the 97 figures in sign-off's report, 94 are equal to r11's. The three that differ are the two mutants figures and the bench's own RTL simulation time (14.2 s, 17.5 s in r11).

=========================  ==============  ==============
figure                     r11             r12
=========================  ==============  ==============
setup at SS, TT, FF (ps)   +1.441,         +1.441,
                           +164.859,       +164.859,
                           +243.110        +243.110
hold at SS, TT, FF (ps)    +11.256,        +11.256,
                           +10.405,        +10.405,
                           +5.222          +5.222
clock-pin slew at TT (ps)  55.698          55.698
port register offset (ps)  26.59           26.59
cells, synthesized         108,841         108,841
cells, placed              115,282         115,282
utilization                59.474%         59.474%
worst IR drop              0.9497%         0.9497%
power at TT (mW)           80.127          80.127
mutants, all               80% (24 of 30)  90% (27 of 30)
mutants, control           95% (19 of 20)  100% (20 of 20)
=========================  ==============  ==============

The own checks read as in r11:

.. code-block:: text

    flop_fanout: 19518 flops, worst g_lane\[0\].u_lane/side_s21$_DFF_P_/QN drives 27 sinks through buffers (limit 32)
    vt_mix: 115282 cells, LVT 46637 (40.5%), RVT 67251 (58.3%), SLVT 1394 (1.2%); SLVT limit 25.0%
    clk       ss     19317    358.7     84.6      176     13.6     13.4   44.5
    tt     27583      83.8       15     19525     55.7  clkbuf_leaf_20_u_front_end/u_sorter/handoff_clk/A
    layers: 114215 routed signal nets, highest layer used M7 (limit M7)
    scan_chains: 8 chains, 19512 scan flops, lengths 2760 2760 2759 2759 197 2759 2759 2759, 6 flops with a clear left out, 6 synchronizer stages
    scan_shift: PASS
    demo_failures: every check failed on its bad input
    utilization 59.47% (target 57.54 +- 2.0)
    reads: PASS
    enables-demo: every broken copy failed sign-off's bench on the SRAM access checks as it should

Sign-off:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 365 s
    PASS  rtl          6 of 6 items passed, 671 s
    PASS  gatesim      24 of 24 items passed, 730 s
    PASS  slack        42 of 42 items passed, 490 s
    PASS  clocks       16 of 16 items passed, 1088 s
    PASS  routing      6 of 6 items passed, 1267 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dvf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was rewritten by ``--record`` with the same 16 values as r11's. Slack, power and IR drop rest on the SRAMs' typical-only views and are estimates. Not run or not judged here: the sign-off drc deck ran on 80 of the die's 400 windows, as sign-off draws them, and there is no LVS deck for the kit (sign-off traces the metal to the cells' pins). The utilization check passed with 0.07 points to spare, as in r11.

Release run
-----------

``signoff run signoff/dvf.toml --release`` ran once on the r12 build (commit ``baef4b1``, its own output folder, 24 minutes, 11.8 GB), and gave every item of the sign-off run with the record check passed:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 365 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dvf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit ``baef4b1`` is release 1.1. Beside it, ``make handoff`` (5.2 min), ``make handoff-check`` (4.7 min, every part passed, plain OpenSTA reading the sign-off slacks exactly in both modes at SS and FF) and ``make handoff-check-demo`` (all four broken copies failed) ran on the same build. The files, sizes and digests are in the integration notes.

