Chocorua-DVF chip-top integration
=================================

Chocorua-DVF reaches the correlator top as a hard macro (cell ``dvf``) of 191.16 x 191.16 um on ASAP7, with its seven SRAM macros inside. The figures of the supply, clock and hand-off sections come from run r17e, the routed layout of release 1.2, and from that layout's full sign-off run, which gave SIGNOFF PASS with every own check passed. Other figures come from run r12 (release 1.1) where that run is named. Release 1.2 meets the clock-tree slew limit of the specification and carries the port mend and the register copies made since release 1.1 (see Known limits).

Outline and pins
----------------

The outline is a square with its origin at the lower left, and the edges below hold for the macro placed in R0. Signal pins are 0.024 x 0.084 um shapes on the die edge. The north edge has no pins.

=======================================================  =====  =====  =========================
pins                                                     edge   layer  place along the edge (um)
=======================================================  =====  =====  =========================
``s_axis_trk_tvalid``, ``tready``, ``tlast``, ``tdata``  west   M4     y 94.66 to 104.06
``trig_valid``, ``trig_data``                            east   M4     y 63.84 to 69.98
``clk``                                                  south  M5     x 39.17
``axil_clk``                                             south  M5     x 85.54
``rst_n``, ``axil_rst_n``                                south  M5     x 95.52 and 95.62
``s_axil_*``                                             south  M5     x 0.77 to 96.67
``scan_in``                                              south  M5     x 1.15 to 1.82
``scan_out``, ``scan_en``, ``scan_mode``                 south  M5     x 85.63 to 86.50
``VDD``, ``VSS``                                         face   M9     nine straps each
=======================================================  =====  =====  =========================

Widths and directions are those of the interface specification's Ports table. The exact place of every bit is in the LEF.

Keep-out
--------

The northeast corner of 24 x 24 um (x and y from 167.16 to 191.16 um) is left for the die's process and thermal monitor. The layout holds no cell, no implant and no wire on M1 to M7 there. One VDD and one VSS strap on each of M8 and M9 cross the corner.

The hand-off LEF opens its obstructions over the corner on M1 to M7 and on the implant layers, and keeps M8 and M9 obstructed. Its outline stays the full square, so the monitor's instance overlaps the block's outline, and the top's placement check must accept that overlap. No pin lies in the corner.

Supply
------

The block's grid has M1 and M2 rails, an M5 and M6 mesh at a 5.4 um pitch and an M8 and M9 mesh at a 21.6 um pitch. M7 carries signals only, apart from the via stacks. The SRAM supply pins on M4 are joined by M5 straps.

The supply pins are the M9 straps, 1.6 um wide and running from y 2.151 to 189.009 um:

- ``VDD`` at x = 7.56 + 21.6 k um, for k = 0 to 8,
- ``VSS`` at x = 4.36 + 21.6 k um, for k = 0 to 8.

The top joins the grid at these pins. The abstract obstructs all of M8 and M9 over the block, so the top's wiring there can only land on the pin shapes, either as straps laid on them or through V9 from Pad-layer straps above.

Sign-off's static IR drop on r17e was 0.79% on VDD (5.56 mV) and 0.88% on VSS (6.15 mV) at the workload's power at TT, with the nine M9 pin shapes of each net as ideal sources. The budget is 3% per rail, so at 0.7 V the top's grid may lose up to 2.21% (15.4 mV) on VDD and 2.12% (14.8 mV) on VSS before our pins. A top that feeds the straps at only a few points adds drop along them, and that drop counts against the top's share.

The workload run gave 78.8 mW at TT on r17e, about 113 mA at 0.7 V. On r12 it gave 80.1 mW, of which 56.9 mW is internal, 15.2 mW switching and 1.0 mW leakage, the clock network takes 18.1 mW and the SRAMs 29.1 mW. The SRAMs' share rests on their stated figures, so the power is an estimate.

Clocks
------

``clk`` runs at 891 ps (1.122 GHz). ``axil_clk`` is ``clk`` divided by two at the top, 1,782 ps, and its rising edges must fall on every second rising edge of ``clk`` at our pins. The two are timed together, with no synchronizer between them, and both SDC clocks start with a rising edge at 0 on their ports.

Skew between the two clock pins shifts every register path between the clocks. The hand-off check reads these worst slacks on the register paths between the clocks in ``func`` (r17e, ps):

======  ==============================  ==============================
corner  ``clk`` to ``axil_clk``         ``axil_clk`` to ``clk``
        setup / hold                    setup / hold
======  ==============================  ==============================
SS      185.3 / 83.7                    64.6 / 100.3
FF      382.6 / 34.3                    418.4 / 16.9
======  ==============================  ==============================

So ``axil_clk`` may reach its pin at most 34.3 ps after ``clk`` reaches its own, and at most 16.9 ps before, both bound by hold at FF. These slacks already include the block's 8 ps hold and 27 ps setup uncertainty, and leave nothing for the top's own margin.

The Liberty views carry the block's clock-tree latency as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, with the SDC's 5% derates (rising edge, ps):

============  ========  ========  ========  ========
clock         SS min    SS max    FF min    FF max
============  ========  ========  ========  ========
``clk``       283.5     414.5     192.4     270.3
``axil_clk``  336.3     376.1     205.7     238.8
============  ========  ========  ========  ========

Sign-off measured the mean arrival at the registers as 362 ps (SS) and 235 ps (FF) for ``clk``, and 363 ps and 225 ps for ``axil_clk``. The top's tree must take our clock pins as sinks with this insertion delay, so that top registers on our ports are clocked with ours.

The specification now holds every pin of the block's clock network to 60 ps of slew at every corner and in both modes (specification, Clock tree). Hand-off SDCs written from the current commit carry it as ``set_max_transition -clock_path 60.000`` on ``clk`` and on ``axil_clk``, and ``make handoff-check`` reads both lines back. Release 1.1's SDCs do not. Plain OpenSTA reports no check against a clock-path limit, so the top's timer may not judge it either, and the block's clock report measures it instead (worst pin, ps):

=====================  =======  =======  =======  ==================
layout                 SS       TT       FF       register pins, SS
=====================  =======  =======  =======  ==================
r12 (release 1.1)      87.3     83.8     85.0     59.1
r13                    61.4     57.4     57.4     56.6
r14, before its ECO    52.4     47.0     45.3     52.4
r15                    52.4     47.0     45.3     52.4
r16                    51.1     45.7     44.9     51.1
r17e (release 1.2)     54.0     51.5     51.5     53.8
=====================  =======  =======  =======  ==================

The limit holds at our clock pins too, so a top that builds on a release with the new tree must deliver ``clk`` and ``axil_clk`` with at most 60 ps of slew at every corner. In r13 each clock pin drives one buffer input a few microns inside the edge.

In ``shift`` the tester drives both clock ports at 250 MHz (4 ns) together.

Resets
------

Both resets are active low. They assert asynchronously and release synchronously inside the block, through two flops with a clear and then two plain flops in each domain that sees them. ``rst_n`` is synchronized into both clocks. The top may drive them asynchronously.

==============  ===================================  =========================  ============
reset           minimum length                       bound in ``func``          in ``shift``
==============  ===================================  =========================  ============
``rst_n``       8 ``clk`` cycles                     891 ps from the pin        4,000 ps
``axil_rst_n``  4 ``axil_clk`` cycles (8 ``clk``)    1,782 ps from the pin      4,000 ps
==============  ===================================  =========================  ============

The bounds are ``set_max_delay -ignore_clock_latency`` from the pin, and neither reset has a hold check. After the later of the two releases, the AXI4-Lite port takes a transfer at the sixth rising ``axil_clk`` edge (interface specification, AXI4-Lite). With ``scan_mode`` high both resets bypass the synchronizers, and the tester must hold them inactive while the chains shift.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival at the block's registers. Each hand-off SDC names the register nearest that mean at its corner as the ``-reference_pin``. Every port register lies within 27 ps of its clock's mean arrival (sign-off, limit 44.6 ps). The minimum delay is 0 for every port.

===========================================  ============  =============  ==============
ports                                        clock         ``func`` (ps)  ``shift`` (ps)
===========================================  ============  =============  ==============
``s_axis_trk_tvalid``, ``tdata``, ``tlast``  ``clk``       356 in         1,600 in
``s_axis_trk_tready``                        ``clk``       356 out        1,600 out
``trig_valid``, ``trig_data``                ``clk``       490 out        1,600 out
``scan_in``                                  ``clk``       400 in         1,600 in
``scan_out``                                 ``clk``       400 out        1,600 out
``scan_en``, ``scan_mode``                   ``clk``       held at 0      held at 1
AXI4-Lite inputs                             ``axil_clk``  800 in         1,600 in
AXI4-Lite outputs                            ``axil_clk``  800 out        1,600 out
===========================================  ============  =============  ==============

The periods are 891 and 1,782 ps in ``func`` and 4,000 ps for both clocks in ``shift``. The block's SDC takes every input as driven by a ``BUFx4_ASAP7_75t_L`` and every output as loaded with 4 fF.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. The scan flops (SDFHx1) have only QN, so a chain of odd length shows its input inverted at ``scan_out``.

=====  ============  =====  ==========
chain  clock         flops  inverting
=====  ============  =====  ==========
0      ``clk``       2,760  no
1      ``clk``       2,760  no
2      ``clk``       2,759  yes
3      ``clk``       2,759  yes
4      ``axil_clk``  197    yes
5      ``clk``       2,759  yes
6      ``clk``       2,759  yes
7      ``clk``       2,759  yes
=====  ============  =====  ==========

To shift, the tester sets ``scan_en`` and ``scan_mode`` high, holds both resets inactive and clocks both clock ports together at 250 MHz. The longest chain takes 2,760 cycles, 11.04 us, to load. ``scan_en`` is also the test enable of every clock gate, so the gates stay open while the chains shift. The chains hold 19,512 flops. The six flops with a clear, the first stages of the reset synchronizers, are in no chain. ``dvf_scan_chains.tsv`` gives every flop's chain, clock and position counted from ``scan_in``.

On r12 the scan chain check and the shift simulation of the final netlist passed for all eight chains. The shift simulation turns the SRAM models' access checks off, because shifting gives the macros random enables. There is no SDC for capture (``scan_mode`` high, ``scan_en`` low), and no test patterns or fault coverage come with the block.

Views
-----

=======  ==============  ===============  ===============  ===========================================
corner   conditions      Liberty          SPEF             SDC
=======  ==============  ===============  ===============  ===========================================
SS       0.63 V, 100 C   ``dvf_ss.lib``   ``dvf_ss.spef``  ``dvf_func_ss.sdc``, ``dvf_shift_ss.sdc``
FF       0.77 V, 0 C     ``dvf_ff.lib``   ``dvf_ff.spef``  ``dvf_func_ff.sdc``, ``dvf_shift_ff.sdc``
=======  ==============  ===============  ===============  ===========================================

- Each Liberty view is written by ``write_timing_model`` in an OpenROAD session with only its own corner loaded, because with both loaded the FF view takes the SS clock-to-output delays. The views are of ``func`` only, with ``scan_en`` and ``scan_mode`` held at 0, and are written without the input driving cell, so the top applies its own drivers. The hand-off turns their ``VDD`` and ``VSS``, which the writer gives as plain input pins, into ``pg_pin`` groups at the library's voltage, and adds the semicolon that the writer leaves out after the area.
- The Liberty area (20,526.8 um²) is the sum of cell and macro areas. The footprint is the LEF's 36,542 um².
- The kit has one set of RC extraction rules, so ``dvf_ss.spef`` and ``dvf_ff.spef`` are the same extraction under two names.
- Sign-off chooses the port budgets' reference registers at each corner on its own, so there is one SDC for each mode and corner. Each is the project's SDC evaluated on the final database with its SPEF and written back by ``write_sdc``, so plain OpenSTA reads it with the netlist and without the sign-off tool's ``sdc.tcl``. Times are in ps and capacitances in fF, and its ``set_units`` line makes a reader in other units warn.
- In ``shift``, with ``SE`` held at 1, OpenSTA passes no clock through the clock gates as long as their CLK to GCLK arc in the kit's SEQ Liberty carries its ``when`` condition. An OpenROAD session on r08 at SS then left 9,146 endpoints unconstrained and chose other reference registers. The SDC generator and the check therefore read a run-time copy of the SEQ Liberty without that condition, as sign-off does, and a top that times ``shift`` must do the same. In ``func`` the kit's own files gave the same reference registers and worst slack (r08, SS), so the Liberty views are not affected.

Hand-off files
--------------

``make handoff`` writes the files into ``handoff`` in the build folder, and its work files and logs into ``handoff_work``. On r12 it took 5.2 minutes at eight threads, beside the release run of sign-off, most of it in the four SDC sessions (about 1.2 minutes and 2.2 GB each). ``make handoff-check`` then took 4.7 minutes. The sizes below are those of r17e, release 1.2.

=============================  ==========================================================  ==================================================  ===========
file                           contents                                                    made by                                             bytes (r17e)
=============================  ==========================================================  ==================================================  ===========
``dvf.gds``                    layout, SRAM cells empty                                    copy of the finish stage's GDS                      166,630,220
``dvf.lef``                    abstract, keep-out open                                     views stage, then ``flow/handoff_lef.py``           49,086
``dvf_ss.lib``                 timing model at SS                                          views stage, then ``flow/handoff_liberty.py``       212,981
``dvf_ff.lib``                 timing model at FF                                          views stage, then ``flow/handoff_liberty.py``       212,536
``dvf.v``                      netlist, no fill, decap or tap cells (113,632 instances)    copy of the finish stage's netlist                  27,231,750
``dvf_pg.v``                   netlist with supply pins and every instance (300,233)       ``flow/handoff_odb.tcl``                            42,742,994
``dvf_ss.spef``                parasitics                                                  copy of the finish stage's SPEF                     164,619,970
``dvf_ff.spef``                parasitics, the same extraction                             copy of the finish stage's SPEF                     164,619,970
``dvf_func_ss.sdc``            ``func`` constraints at SS                                  ``flow/handoff_sdc.tcl``                            131,759
``dvf_func_ff.sdc``            ``func`` constraints at FF                                  ``flow/handoff_sdc.tcl``                            132,121
``dvf_shift_ss.sdc``           ``shift`` constraints at SS                                 ``flow/handoff_sdc.tcl``                            132,343
``dvf_shift_ff.sdc``           ``shift`` constraints at FF                                 ``flow/handoff_sdc.tcl``                            132,707
``dvf_scan_chains.tsv``        chain order                                                 copy of the scan stitch stage's list                1,194,789
``SHA256SUMS``                 a digest of every file above                                ``make handoff``                                    1,021
=============================  ==========================================================  ==================================================  ===========

The files of release 1.2, as ``SHA256SUMS`` and ``sha256sum`` give them on r17e:

=======================  ================================================================
file                     SHA-256
=======================  ================================================================
``dvf.gds``              ``3e044056fbcfa9c58c7c1d1e4d453ae9157f76a2d8c3b1a1adfd2c2428304f6f``
``dvf.lef``              ``1589f3ac38926d17528716b1d66945013778444f555c0b1302840862d9c848aa``
``dvf_ss.lib``           ``297f14f13e90a190de56dd6bdcac61bb9f65f1b0d8fcc60048353d94c9b453c0``
``dvf_ff.lib``           ``6ce3c543ff1f65af4314c49e70e6338f0b6d0eae20e8723758c4b30f3be2fa13``
``dvf.v``                ``95e472e3cc3b54fbdd03b1e1a10d2d0423ada41ec936a5ad46688a1cbe8dbb56``
``dvf_pg.v``             ``5ac2bc7313993075e0854de696bfcf42af7806086f61e1090116bd17cdc0cbed``
``dvf_ss.spef``          ``1b500c1e99384372198d1c2dfa24da9f272e1b7f00897ac9bd259b3fb7c34e7e``
``dvf_ff.spef``          ``1b500c1e99384372198d1c2dfa24da9f272e1b7f00897ac9bd259b3fb7c34e7e``
``dvf_func_ss.sdc``      ``6ed306028005fd20e06f3640a277b20b6819fd2b512adb385a0562e2404909ae``
``dvf_func_ff.sdc``      ``055bac4ef21c34b1d93b8e10745286d55ae498d5c7136104fffa068b3ff50d30``
``dvf_shift_ss.sdc``     ``9b3a30a8c0b214c43f2317455f5eba4d9cf34c4511158a79015c613489ad38c9``
``dvf_shift_ff.sdc``     ``a0845c55e49c7c06982f06c7c6018fbf177ebb1672e40fa610807fc8e8ed2d67``
``dvf_scan_chains.tsv``  ``e74c844e5e01811fec43b26fe2ce74b96cd0b39a969645fc7af336834dd25e3a``
``SHA256SUMS``           ``0c840210e696b051f15396e46036bfbd6e5f662f4fb307bf442a758c42dc8ea3``
=======================  ================================================================

The files of release 1.1, as ``SHA256SUMS`` and ``sha256sum`` give them on r12. The sizes are those of r11, and the GDS and SPEF digests differ from r11's only through the dates that the writers put in them.

=======================  ================================================================
file                     SHA-256
=======================  ================================================================
``dvf.gds``              ``258b72d77091e8546cf099132686b8022f68e9ce4b1d39d493aa801803627db6``
``dvf.lef``              ``1589f3ac38926d17528716b1d66945013778444f555c0b1302840862d9c848aa``
``dvf_ss.lib``           ``fb3ae572387012d18f7a800beaa761a9041e5546f9b0c61b725becf6389c5474``
``dvf_ff.lib``           ``3960efeab6172dd0237dad572a652803c858988077933cf55d531dced0f6378d``
``dvf.v``                ``68f8c25048f2a12c81c0826657d1c18d58033aa549a808ffcb8ee9f2f65000a1``
``dvf_pg.v``             ``734c1b41335f0e31fa8e72c197e412262a9c278cdb9fc494036cca3f9eda173b``
``dvf_ss.spef``          ``d6f46beece6f99ca9e06a3bbdeaa0139687d83bc0e5285bf95a902a4c38f3554``
``dvf_ff.spef``          ``d6f46beece6f99ca9e06a3bbdeaa0139687d83bc0e5285bf95a902a4c38f3554``
``dvf_func_ss.sdc``      ``66024bf811ea32067b95ab8fb50ac20ba0405ad1fe795e7409aed2ab91a872ea``
``dvf_func_ff.sdc``      ``f5dc97aaafb112a2332c450f47950d5126de155f48f463ab14d952b75d39c385``
``dvf_shift_ss.sdc``     ``e30dc621cefb99cc598146773fd4337a74d1a4c101217f3d1278effb7c25efa0``
``dvf_shift_ff.sdc``     ``fe88fb43231498f82fcd4091e4cb9bb8cdc0d7e2e065912b86b420f0f5474e63``
``dvf_scan_chains.tsv``  ``910eecf5d3a9df54335ae1d075bd7652635b1abb7588e38e6ca3180a907f0144``
``SHA256SUMS``           ``bb8ec68f6baf7562127b17a043818a6a8e39cb0ae00dc64c860264a83ec2d090``
=======================  ================================================================

``dvf.v`` is the finish stage's netlist of the database whose layout sign-off's lvs traced, and sign-off's own export of that database (r12) is identical to it byte for byte. It serves simulation and a top's netlist. ``dvf_pg.v`` adds the supply pins and the fill, decap and tap cells that the GDS holds (186,601 on r17e), for LVS at the top. Every file that the hand-off writes itself begins with a comment that names its generator, and only the generators are kept in the repository.

Checks on the views
-------------------

``make handoff-check`` reads the hand-off folder as it stands and fails on any of these:

- every file is present and matches ``SHA256SUMS``, the generated files name their generator, no SDC reads another file or refers to the sign-off tool's ``sdc.tcl``, and the GDS and database are those of the sign-off report named by ``SIGNOFF_REPORT``,
- in a plain OpenROAD session with the kit's technology LEF, ``dvf.lef`` and both Liberty views (one corner each), the LEF pins and the Liberty pins and buses equal ``dvf.v``'s ports in name, direction and bus range, ``VDD`` and ``VSS`` match ``dvf_pg.v``, every pin sits on the edge and layer of the pins table, the keep-out is open and free of pins, and a wrapper that instantiates ``dvf`` links with all 294 port bits,
- for each mode and corner, plain ``sta`` reads the kit's Liberty of that corner (with the run-time SEQ copy), ``dvf.v``, the SPEF and the SDC. Any warning or error fails, apart from ``check_setup``'s note that the two resets have no input delay. Every driver with a load must have parasitics, and the worst setup and hold slack must be those of the session that wrote the SDC, within 0.5 ps.

On r17e every part passed in 4.1 minutes, with the sign-off report of the r17e run, and plain OpenSTA read the same worst slack as the sessions that wrote the SDCs: setup +13.6 ps and hold +8.8 ps in ``func`` at SS, +262.2 and +3.6 ps at FF, and +1,787.6 and +8.8 ps in ``shift`` at SS, +2,060.3 and +3.6 ps at FF. On r12 every part passed, with the sign-off report of the r12 run. Plain OpenSTA read the same worst slack as sign-off:

======================  ============  ============
mode and corner         setup (ps)    hold (ps)
======================  ============  ============
``func``, SS            +1.4          +11.3
``func``, FF            +243.1        +5.2
``shift``, SS           +1,735.6      +11.3
``shift``, FF           +2,026.3      +5.2
======================  ============  ============

The ``func`` session at SS printed:

.. code-block:: text

      Found 1630 unannotated drivers.
      result unannotated_loaded 0
      result setup 1.441
      result hold 11.256
      result crossing clk axil_clk max 145.609
      result crossing clk axil_clk min 100.784
      result crossing axil_clk clk max 119.276
      result crossing axil_clk clk min 83.737

The unannotated drivers are unread inputs and unused outputs, whose nets have no load and no wire.

The check does not judge slack. ``make handoff-check-demo`` runs it on four broken copies (a LEF without ``scan_out[7]``, a missing FF view, an SDC naming a port that does not exist and an SDC that sources the sign-off tool's ``sdc.tcl``) and fails unless every one of them fails. On r12 all four failed, the SDC case with ``port 's_axis_trk_last' not found``.

These were not checked:

- the Liberty views' arcs against flat timing of the netlist, so how closely the models follow the block at the top is not known,
- the GDS itself, beyond its digest against the file that sign-off read (sign-off's drc ran on 80 of 400 windows, and its lvs traced metal to cell pins, with no device extraction),
- the LEF against the GDS, beyond both coming from the same database,
- ``dvf_pg.v`` in any simulation or LVS run.

No TT views are handed off, although sign-off also times TT.

Known limits and open items
---------------------------

- Release 1.2 (r17e) meets the specification's 60 ps clock-tree slew limit in both modes (54.0 ps at SS, 51.5 ps at TT and FF), and its hand-off SDCs carry the limit. Release 1.1's tree (r12) has 20 buffer inputs over it at SS, the worst at 87.3 ps, and its SDCs carry no clock-path limit.
- Release 1.1's AXI4-Lite port drops ``bvalid`` and ``rvalid`` during ``rst_n`` alone before their handshake, and, with no older trigger word pending, reports ``STATUS.drained`` and takes a tree access in one cycle between the ``tlast`` of a stopped engine's last event and its word. Release 1.2 carries the mend (interface specification, AXI4-Lite and Tree memory).
- A later functional or timing ECO on this block should be planned with a full detailed route. The ECO stage routes only the nets that it touched, in rounds, with every other net held. On r15 its 24 nets ended clean in three rounds and passed sign-off's routing check. On the routed trial r15t its 46 nets did not, because the router does not check corner spacing and end-of-line rules against held wiring in the crowded enumerator and register file rows, and the whole-die router (up to 150 minutes at about 40 GB) had to take over.
- Release 1.0 (r11) was the same layout without sign-off, because the mutants check was open. Release 1.1 (r12) is signed off. The check passed once the SRAM models judged every chip enable in the bench, which changed no stage input. The views are those of a design that meets timing, slew, IR drop, DRC and LVS as sign-off judges them.
- The hold margin is thin at FF: +3.6 ps on ``u_front_end/u_sorter`` inside the block on r17e, and +8.8 ps at SS from ``scan_in[4]``. The 8 ps hold uncertainty is already counted. No flat timing of the block inside a top has been run.
- Setup at SS is met by 13.6 ps on r17e, with the SRAMs timed from their typical view.
- Utilization on the frozen outline is 59.15% on r17e, against 54% at RTL freeze, because of the register clones (commit ``2b80b69``) and the tree, repair and hold buffers.
- Slack, power and IR drop rest on the SRAMs' typical-only views, and are estimates.
- The SRAM cells are empty in the GDS, because the kit's SRAM abstracts have no layout. The top's GDS merge must supply them, and the kit has none to give.
- The monitor in the keep-out overlaps the block's outline (see Keep-out).
