r11: clean build, rtl check mended
==================================

r11 is ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a fresh clone with an empty build folder. Synthesis to GDS ran at commit ``18efb20``. Before the own checks started, the clone was brought forward to ``8557073``, whose changes touch only the own checks, their demonstration, a report script and ``signoff/pending``. No stage input differs between the two commits, so a run from an empty folder at the later commit would repeat the same stages.

The rtl check
-------------

On r10 the rtl check failed with 426 registers of the enumerator and the two track-buffer chip enables differing from the RTL. The cause lay in synthesis, not in the clones themselves. The enumerator keeps a copy of its state for the probe (``probe_state``), with the same next state as ``state``. Yosys's fsm pass recoded ``state`` to one-hot (``state[0]``, ``state[2]`` to ``state[4]`` in the r10 netlist), while ``probe_state`` stayed binary. Sign-off's RTL reading merges the two registers, since their next states are the same, and then it could pair neither with the netlist. Every enumerator register reads one of the two, and the chip enables read the enumerator's fill, which explains the extent of the failure.

Commit ``18efb20`` sets ``fsm_encoding`` to ``none`` on both registers in ``flow/synth_canonicalize.tcl``, so they keep the RTL's binary code. The enumerator's state then takes three flops, one fewer than before. Before the full run, ``signoff run --only rtl`` was run on the r11 synthesized netlist, loaded into a database of its own. It passed in 337 s, with 5 of 59,146 compare points in the cluster selection resting on random cycles, and the ``dvf:rtl`` row of ``signoff/pending`` was removed.

The clock report's slew case
----------------------------

The demonstration swapped one leaf buffer of the tree to BUFx2, and the report did not move. A probe on r10 showed why. The leaf with the most loads (16 register pins, 9 fF) still gave 39 ps at TT with a BUFx2, under the worst pin elsewhere (57.2 ps). With HB1xp67 in RVT the same pins read 129.6 ps, and the demonstration now uses that cell. On r10 the check then failed as it should, naming the swapped buffer.

Stages
------

Every stage ran once, at eight threads, from the empty folder.

=================================  =========  =========  =========  =================
point                              WNS (ps)   TNS (ns)   hold (ps)  stage time, peak
=================================  =========  =========  =========  =================
synthesis (108,841 cells)          --         --         --         4 min, 0.5 GB
placement                          -4.0       --         --         30 min, 2.0 GB
clock tree, after repair           -36.3      -0.08      +9.7       18 min, 2.9 GB
global route, before repair        -55.2      -4.03      +2.6
global route, after repair         -31.0      -0.05      +10.0      14 min, 4.5 GB
routed, extracted                  -0.8       0          +0.7       90 min, 39.2 GB
after the ECO                      +1.4       0          +5.2       13 min, 17.0 GB
=================================  =========  =========  =========  =================

The tree stage's slew repair upsized 56 drivers and added 73 buffers (worst register clock pin 87.5 ps at SS after the tree, 49.9 ps after the repair, 57.5 ps after timing repair). Global route found no overflow (M2 60.5%, M3 57.0%), and the worst clock pin read 63.3 ps at SS there. The worst path after the tree and at global route runs from ``s_axis_trk_tvalid`` to the enable of the ingress configuration gate, whose clock pin sits early in the tree (273 ps against a mean of about 360 ps at SS), so its input budget is short.

Detailed routing passes gave 28,123, 2,726, 1,660, 26, 1, 1 and 0 markers (r10: 26,881, 2,682, 1,616, 16, 1, 1, 0). The ECO fixed one slew violation with two buffers, resized one cell for setup, and added 13 hold buffers. It rerouted the 34 touched nets in 276 s with every other wire held, with no violation and no held net changed. The whole make signoff took 3 h 46 min (13,555 s), at 39.2 GB peak.

Own checks and sign-off
-----------------------

``make signoff`` ended with ``Own checks and sign-off passed``:

.. code-block:: text

    flop_fanout: 19518 flops, worst g_lane\[0\].u_lane/side_s21$_DFF_P_/QN drives 27 sinks through buffers (limit 32)
    vt_mix: 115282 cells, LVT 46637 (40.5%), RVT 67251 (58.3%), SLVT 1394 (1.2%); SLVT limit 25.0%
    clock     scene     regs  mean_ps  skew_ps port_regs port_skew worst_off  limit
    clk       ss     19317    358.7     84.6      176     13.6     13.4   44.5
    corner   pins  worst_ps     over sink_pins  sink_ps  worst pin
    tt     27583      83.8       15     19525     55.7  clkbuf_leaf_20_u_front_end/u_sorter/handoff_clk/A
    layers: 114215 routed signal nets, highest layer used M7 (limit M7)
    scan_chains: 8 chains, 19512 scan flops, lengths 2760 2760 2759 2759 197 2759 2759 2759, 6 flops with a clear left out, 6 synchronizer stages
    scan_shift: PASS
    demo_failures: every check failed on its bad input
    utilization 59.47% (target 57.54 +- 2.0)
    XCHECK PASS
    reads: PASS
    reads-demo: every check failed on the broken copy as it should
    latency-demo: the bench failed on the moved latencies as it should

Sign-off (16 figures written to ``runs/signoff.csv``):

.. code-block:: text

    PASS  slack        42 of 42 items passed, 512 s
    OPEN  mutants      1 of 2 items passed, 559 s
    PASS  rtl          6 of 6 items passed, 646 s
    PASS  gatesim      24 of 24 items passed, 790 s
    PASS  clocks       16 of 16 items passed, 1019 s
    PASS  routing      6 of 6 items passed, 1272 s
    SIGNOFF OPEN dvf (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ==============  ==============
figure                     r10             r11
=========================  ==============  ==============
setup at SS, TT, FF (ps)   +3.4, +163,     +1.4, +165,
                           +251            +243
hold at SS, TT, FF (ps)    +21.5, +11.7,   +11.3, +10.4,
                           +5.1            +5.2
clock-pin slew at TT (ps)  57.2            55.7
port register offset (ps)  19.2            26.6
axil_clk after clk (ps)    -4.7            +0.5
power at TT (mW)           80.3            80.1
worst IR drop              0.93%           0.95%
utilization                59.42%          59.47%
rtl                        426 differ      all proved
=========================  ==============  ==============

Sign-off's port register offset (26.6 ps against 44.6) counts 190 registers of ``clk``, the ends of the scan chains among them. The own clock report leaves the scan ports out and read 13.4 ps over 176 registers. On r10 both read 19.2 ps.

The rtl check proved all 19,628 register next states and 459 macro inputs. The only item that is not passed is mutants, 24 of 30 against 26, whose ``tool:`` row stands with what was seen again on this run (``signoff/pending``). Slack, power and IR drop rest on the SRAMs' typical-only views and are estimates.

Not run or not judged here: the sign-off drc deck ran on 80 of the die's 400 windows, as sign-off draws them, and there is no LVS deck for the kit (sign-off traces the metal to the cells' pins). The utilization check passed with 0.07 points to spare.

Release run
-----------

``signoff run signoff/dvf.toml --release`` ran once on the r11 build (commit ``8557073``, 25 minutes) and gave the same items as the sign-off run, with the record check passed (18 of 18 figures within 2% of ``runs/signoff.csv``). At a release the open mutants row counts as failed:

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 868 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL dvf (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff``, ``make handoff-check`` and ``make handoff-check-demo`` then ran on the same build: the check passed every part (files, pins, and plain OpenSTA in both modes at SS and FF reading the sign-off slacks exactly), and its four broken copies all failed.

Mutants after the run
---------------------

Survivor 12 of the draw, bit 12 of the lane's positive clamp of a (8191 read as 4095), was seen by no bench event: 18 pairs of the cases reach the clamp, but their vertices fail the dz cut or leave the word unchanged. A pair of nested circles with centres 3 units apart on the 45-degree axis (limits case, generated by ``tests/gen_cases.py``) drives a to about 10,950. Its vertex is (3741, 3741) and moves to (846, 846) under the mutant, which changes the trigger score from 2445 to 89. With that event, ``signoff run signoff/dvf.toml --only mutants`` catches 25 of 30 over all modules (577 s), one short of the 26 required, and the bench, coverage and the design check still pass. The r11 figures above are from the bench before that event.
