Cloned registers
================

The specification allows no flop more than 32 sinks in the routed design. The fanout check counts a flop's sinks through the buffers, inverters and delay cells that synthesis and the flow put in, so a broadcast behind a repair buffer tree is seen with its real load. On r08 (commit ``22ff84c``) it failed with 417 flops over 32, up to 295 sinks (``flop_fanout_r08.txt``). The synthesized r06 netlist gave the same counts less the scan-in pin, so the netlist count judges a copy before placement.

Each register below was copied in the RTL, every copy with the same next state, enable and reset, and each copy drives one group of loads that sit together: one slice of a mux's data bits, a group of sorter entries or cluster entries, one tree bank, or a band of a multiplier's rows or columns. Synthesis keeps every flop (``flow/synth_canonicalize.tcl``), so ``opt_merge`` does not fold the copies. Two Yosys passes still did: ``wreduce`` narrows a packed vector whose bits all take the same next state, so single-bit copies are unpacked arrays or registers of their own. Every copy was found in the netlist by name. We aimed at 28 sinks at most in the netlist, leaving room for the scan-in pin and for gate cloning in repair.

Figures
-------

"r08" is the worst bit on the routed r08 layout, sinks through buffers and the worst setup slack at SS at the register's output. "copies" counts the copies that replace or join the original. "r11" is the worst copy on the routed r11 layout after the ECO (commit ``8557073``), with the worst setup slack at SS over all copies and bits, on the layout's own parasitics. ``make clone-table`` writes these two columns from the fanout check's table (``flow/clone_table.py``, with the copies' names in ``flow/cloned_registers.tsv``). The originals are counted with their copies wherever they still exist.

=======================================  =======  ==========  ================  =======  ==========  ======================================================
register                                 r08      r08 slack   copies            r11      r11 slack   each copy serves
                                         sinks    (ps)                          sinks    (ps)
=======================================  =======  ==========  ================  =======  ==========  ======================================================
**sorter z0 key (ingress)**
``u_ingress/z0_pipe[7]``                 138      46.6        8 and original    20       62.0        one group of four sorter entries
``u_ingress/address_pipe[7]``            71       324.2       8 and original    10       361.7       one group of four sorter entries
``u_ingress/keep_pipe[7]``               --       --          8 and original    12       365.8       the insert decision of one sorter group
``u_divider/quotient``                   206      55.4        12                24       41.5        one sorter group, or alternate columns of a radius product
``u_sorter/closing``                     67       106.3       8 and original    13       138.8       one group of four entries
``u_sorter/radius_address[31]`` (tail)   39       65.3        1 and original    17       26.9        one half of the z0 chain's compares
**anchor against partner (enumerator)**
``u_enumerator/anchor_select``           71       67.2        3 and one-hot     20       77.7        one third of the register file's anchor port
``u_enumerator/partner_select``          63       93.3        3 and one-hot     20       65.6        one third of the partner port
``u_enumerator/limit``                   93       43.5        8                 22       39.4        the window compares of four entries
``u_enumerator/fill_index``              232      183.9       14 and original   17       226.4       one read-address bit for one half of the hand-off
``u_enumerator/state``                   --       --          1 and original    9        104.3       the probe
``g_lane[0].u_anchors/read_pointer``     228      23.5        12                24       67.8        a 5-bit slice of the head record
``g_lane[0].u_queue/staged``             194      321.5       12 and original   23       432.0       an 11-bit slice of the written word
``g_lane[0].u_queue/write_phase``        126      311.9       5 and original    25       432.9       a 12-bit slice of the partner record
``g_lane[0].u_queue/q_first``            112      69.1        5 and original    24       92.8        an 11-bit slice of the lane's anchor select
``u_track_buffer/read_select_held``      113      270.0       5                 25       304.1       a 12-bit slice of the read record
**cluster features (trees)**
``u_select/trees_start``                 249      134.2       13 and original   27       260.0       one 6-bit slice of the slot mux
``u_bdt/slot``                           237      200.5       13 and original   25       248.2       one slice of the feature mux
``u_bdt/features``                       49       47.8        4                 13       241.1       the walk compares of one tree bank
``u_bdt/total_first``                    102      240.1       7                 18       202.9       a 3-bit slice of the slot score
``u_bdt/total_valid``                    47       429.9       7                 9        597.2       a 3-bit slice of the slot score
**ingress datapath**
``u_ingress/phase_pipe[4]``              237      241.3       16 and 4          24       234.1       one sine quadrant and 3-bit output slice
``u_ingress/d0_pipe[6]``                 155      217.0       8                 15       256.2       every fourth column of one d0 product
``u_ingress/track_rinv[14]`` (charge)    93       63.9        8                 10       130.7       two reciprocal bits each, the last the carries
``u_ingress/x_scale``, ``y_scale``       --       --          3 each            15       272.1       a third of the radius product's rows
**lane**
``u_monitor/read_index``                 295      39.0        20                21       29.7        two latency stamps
``u_monitor/now``                        55       187.0       5                 15       216.8       ten stamps each
``u_monitor/write_index``                33       422.7       2                 13       389.3       stamps 0 to 19 and 20 to 39
``xv_pipe[38]``, y, ``v_z``              199      23.4        16 each           18       5.8         one cluster entry's compares
``shift_pipe[17]``                       166      76.0        19                25       112.3       three output bits of ux, uy or a
``u_rsqrt/y_stage[0]``                   128      76.9        8                 20       206.9       half or a quarter of a product's columns
``u_sqrt/root_stage[8]``                 93       156.8       6                 21       243.2       a third of the ex or ey product's columns
``dx_pipe[1]``, ``dy_pipe[1]``           78       92.1        5 each            24       240.8       half the rows or a third of the columns of a square
``a_s18``                                72       121.7       6                 22       179.1       a third of the a-times-u products' columns
``ux_pipe[18]``, ``uy_pipe[18]``         52       157.8       4 each            18       269.6       half the rows of two products
``chord_sum``, ``chord_difference``      54       149.5       3 and 2           24       163.0       a third of the columns or half the rows of h2
``x1_pipe[18]``, ``y1_pipe[18]``         41       93.0        3 each            20       263.5       a third of the columns
``tanl_anchor_pipe[34]``, partner        38       257.1       2 each            22       319.3       half of the columns
``rv_pipe[34]``                          38       297.4       2                 15       218.4       anchor and partner extrapolation
``radius_sum``                           35       139.7       3                 19       215.7       a third of the radius square's columns
``u_rsqrt/m_stage[9]``                   33       102.8       2                 12       24.6        the m term, the square and linear terms
**clusterer and registers**
``u_clusterer/handoff_count``            47       18.6        2                 26       18.7        the compares of one half of the table
``u_clusterer/handoff_open``             37       78.8        2                 27       58.3        the rank rows of one half
``u_clusterer/total_dz``                 97       32.9        8                 20       34.8        the dz sums of two entries
``u_clusterer/total_opened``             61       73.7        2 and original    27       64.5        the low and high byte of the dz sum
``u_clusterer/total_hit``                39       281.0       2 and original    16       279.4       the low and high byte of the dz sum
``u_clusterer/update_x, _y, _z``         --       --          1 each            17       39.1        the sixteen entry position registers
``u_axil_regs/tm_bank``                  134      97.6        8 and original    18       162.1       one nibble of the tree-memory read mux
``u_axil_regs/state[5]``                 38       1288.9      1 (tree_reply)    26       1332.0      the upper half of the read data
=======================================  =======  ==========  ================  =======  ==========  ======================================================

Rows with "--" in the r08 columns were under 33 there and were copied because the netlist count of the changed RTL put them at 29 to 34. Every flop of the r09 netlist was at 26 sinks or fewer.

On r11 the fanout check passed with every one of the 19,518 flops at 27 sinks or fewer. The worst is ``u_lane/side_s21`` (27), which was not copied. The worst copy slack, 5.8 ps, is on the lane's cluster-entry compare registers (``xv_pipe[38]``, ``yv_pipe[38]``, ``v_z``), which lie on the design's critical paths. The same table on r10 (commit ``33c37b2``) gave worst sinks within three of r11's in every row.

The state register's copy ``u_enumerator/state`` counts 6 flops on r11, against 7 on r10, because the state now keeps the RTL's binary code (commit ``18efb20``). The ``u_axil_regs/state[5]`` row takes the one-hot bit with 26 sinks as the recoded tree-access state, which follows from its loads and not from a proof.

Copies added after r16
----------------------

r16's routed layout had four flops over 32 sinks after the port mend changed the mapping of ``dvf_axil_regs`` and ``dvf_cluster_select``. Commit ``51e58a8`` copies them. ``tree_reply`` gets one copy for each byte of the read data, ``WRITE_READY`` (``state[3]``) two copies that load the tree write data by halves, and each ``handoff_open`` bit four copies. The figures are the worst flop of each register on the routed layout, with the worst setup slack at SS at its output (r17e from ``make clone-table``):

============================  ===================  =====  =========  =====  ==========
register                      copies               r16    r16 slack  r17e   r17e slack
                                                   sinks  (ps)       sinks  (ps)
============================  ===================  =====  =========  =====  ==========
``u_axil_regs/state[5]``      4 (``tree_reply``)   38     1302.9     19     1441.6
``u_axil_regs/state[3]``      2 (``write_ready``)  39     730.4      5      768.7
``u_clusterer/handoff_open``  4 a bit              33     137.2      19     89.4
============================  ===================  =====  =========  =====  ==========

On r16 ``tree_reply`` was one copy with 35 sinks beside ``state[5]`` with 38. On r17e the fanout check passed with every one of the 19,555 flops at 28 sinks or fewer, the worst being ``u_clusterer/handoff_count[89]`` (28).

Cost
----

========================  ===========  ===========
synthesized netlist       r06          r09
========================  ===========  ===========
cells                     100,465      108,558
flops                     16,281       19,519
area, macros included     16,811 um2   18,048 um2
worst flop sinks          294          26
========================  ===========  ===========

The frozen 191.16 um die now holds more cell area: the floorplan stage computes a side of 198.72 um for this netlist at 54%, so utilization on the frozen outline rises by about 4 points. The figures of r09's placement are in ``runs.rst``.

Checks on the changed RTL
-------------------------

``signoff run signoff/dvf.toml --only lock,design,bench`` passed (16 of 16 bench items, figures 504, 960 and 38), ``--only coverage`` passed, and ``tb/run_xcheck.sh`` passed. Equivalence, the rtl check, gatesim and mutants run in the full sign-off of the closure run and have not run on this RTL yet.

