Chocorua-DVF interface
======================

The engine has a track stream in, a trigger word out, an AXI4-Lite register port, scan ports, two clocks and two resets. Widths, formats and latencies that these ports carry are fixed in the specification. This note gives what is seen at each port and register, fully enough to verify from.

Ports
-----

==========================  ======  =====  ========  =============================================
port                        dir     width  clock     edge and use
==========================  ======  =====  ========  =============================================
``clk``                     in      1      --        south, core clock, 891 ps
``rst_n``                   in      1      async     south, core reset, active low
``axil_clk``                in      1      --        south, ``clk`` divided by two, synchronous
``axil_rst_n``              in      1      async     south, register reset, active low
``s_axis_trk_tvalid``       in      1      ``clk``   west, a beat is offered
``s_axis_trk_tready``       out     1      ``clk``   west, registered
``s_axis_trk_tdata``        in      96     ``clk``   west, track word
``s_axis_trk_tlast``        in      1      ``clk``   west, last beat of an event
``trig_valid``              out     1      ``clk``   east, one cycle per trigger word
``trig_data``               out     64     ``clk``   east, trigger word, valid with ``trig_valid``
``s_axil_awvalid/awready``  in/out  1      ``axil``  south
``s_axil_awaddr``           in      13     ``axil``  south, byte address
``s_axil_wvalid/wready``    in/out  1      ``axil``  south
``s_axil_wdata``            in      32     ``axil``  south
``s_axil_wstrb``            in      4      ``axil``  south
``s_axil_bvalid/bready``    out/in  1      ``axil``  south
``s_axil_bresp``            out     2      ``axil``  south, OKAY (0) or SLVERR (2)
``s_axil_arvalid/arready``  in/out  1      ``axil``  south
``s_axil_araddr``           in      13     ``axil``  south, byte address
``s_axil_rvalid/rready``    out/in  1      ``axil``  south
``s_axil_rdata``            out     32     ``axil``  south
``s_axil_rresp``            out     2      ``axil``  south, OKAY (0) or SLVERR (2)
``scan_en``                 in      1      --        south, shift enable, 0 in function
``scan_mode``               in      1      --        south, test mode, 0 in function
``scan_in``                 in      8      --        south, chain inputs
``scan_out``                out     8      --        south, chain outputs, 0 before stitching
==========================  ======  =====  ========  =============================================

Track stream
------------

A beat is accepted at a rising ``clk`` edge with ``tvalid`` and ``tready`` both high. ``tready`` does not depend on ``tvalid`` in the same cycle. The rules for events, breaches and ``tready`` are those of the specification's Event timing. In short:

- an accepted beat with ``tlast`` ends the event, and every accepted ``tlast`` gets exactly one trigger word,
- the first event after a core reset is a resynchronization event and gets an error word,
- an event whose first beat comes fewer than 504 cycles after the previous first beat, or with a beat 128 or more cycles after its own first, gets an error word and sets ``STATUS.breach``. A resynchronization event never sets the bit, however long it is,
- between events ``tready`` is low while the engine is stopped, while both track buffers hold events not yet read, and while three trigger words are pending,
- an open event is never stalled.

The 504 cycles are counted between the edges that accept the two first beats, so a first beat that waits (engine stopped) counts from the edge that takes it.

A core reset acts at the third rising ``clk`` edge after ``rst_n`` falls, and until then the port works as before. For a pin that falls between edges K and K+1, ``tready`` can still be high after edges K, K+1 and K+2, so beats can be taken at K+1 to K+3. They are lost with their event. After ``rst_n`` rises, the first beat is taken at the sixth rising ``clk`` edge after the pin rises, as the AXI4-Lite port does on ``axil_clk``.

Trigger word
------------

``trig_valid`` is high for one cycle per word, ``TRIGGER_LATENCY`` (960) ``clk`` edges after the edge that accepted the event's ``tlast``, with ``trig_data`` as the specification's Trigger word gives. Words leave in the order of their events. ``trig_data`` is zero while ``trig_valid`` is low. A core reset drops the words that are pending when it acts. For a pin that falls between edges K and K+1, a word whose ``trig_valid`` rises at K+1 or K+2 still leaves, on time and correct.

AXI4-Lite
---------

The port handles one transfer at a time. A write is taken once both ``awvalid`` and ``wvalid`` are high: ``awready`` and ``wready`` then rise together for one cycle, and ``bvalid`` follows and stays high until ``bready``. A read is taken with ``arready`` high for one cycle, and ``rvalid`` follows, held until ``rready``. When a write and a read are offered in the same cycle, the write is taken first. Address bits 1:0 are ignored.

While either reset is active, and until both synchronized resets have released, ``awready``, ``wready`` and ``arready`` are low and nothing is taken. A reset acts at the third rising ``axil_clk`` edge after its pin falls, and until then the port works as before. For a pin that falls between edges A and A+1, the readies can still be high after edges A and A+1, so a transfer can be taken at A+1 or A+2. A transfer offered in the first cycle after a reset ends waits for ``ready`` and then completes normally. It is taken at the sixth rising ``axil_clk`` edge after the later of the two reset pins rises, because the release passes two synchronizer stages and two plain stages in ``axil_clk``, and the port registers its ready signals. With ``scan_mode`` high the synchronizers are bypassed, so both resets act on the port and the core at once. An ``axil_rst_n`` during a transfer drops it without a response, and ``bvalid`` and ``rvalid`` are low while it acts. A tree write that it drops after the write was taken has written the memory. A ``rst_n`` alone lets a taken transfer finish. A response that is valid stays valid, with its payload, until its handshake, and a response that is not yet valid rises at its usual edge, during the reset or not.

Register map
------------

Registers are 32 bits. Writes honour ``wstrb`` byte by byte, bits not listed read as zero, and unused addresses below ``0x1000`` read zero and ignore writes, with OKAY. Writes to the read-only registers (``STATUS``, the counters and ``LANE_LATENCY``) are ignored, with OKAY.

==========  ===================  ======  ==============  ==============================================================================================
address     name                 access  reset           fields
==========  ===================  ======  ==============  ==============================================================================================
``0x000``   ``CONTROL``          RW      0               0 ``run``. 1 ``clear``: write 1 to clear the sticky bits, counters and latency range (reads 0)
``0x004``   ``STATUS``           RO      --              0 ``running``, 1 ``drained``, 2 ``breach`` (sticky), 3 ``overflow`` (sticky)
``0x008``   ``TRACK_CUT``        RW      ``0x400000F0``  2:0 ``QUALITY_MIN`` (0), 7:4 ``CHI2_MAX`` (15), 30:16 ``RINV_MAX`` (16,384)
``0x00C``   ``Z0_WINDOW``        RW      64              10:0 ``Z0_WINDOW``
``0x010``   ``VERTEX_DZ``        RW      4095            11:0 ``VERTEX_DZ``
``0x014``   ``CLUSTER_WINDOW``   RW      ``0x200040``    11:0 ``CLUSTER_XY`` (64), 27:16 ``CLUSTER_Z`` (32)
``0x018``   ``SCORE_THRESHOLD``  RW      0               20:0 ``SCORE_THRESHOLD``, signed
``0x020``   ``EVENT_COUNT``      RO      0               events answered with a result word (neither breach nor resynchronization)
``0x024``   ``ERROR_COUNT``      RO      0               events answered with an error word
``0x028``   ``PAIR_COUNT``       RO      0               pairs that left the pair queue
``0x02C``   ``LANE_LATENCY``     RO      ``0x00FF``      7:0 shortest, 15:8 longest lane latency measured
``0x1000``  tree                 memory  RW              kept         bank ``addr[11:10]``, word ``addr[9:2]``
==========  ===================  ======  ==============  ==============================================================================================

``running`` follows ``run`` one ``clk`` cycle later, whatever ``tready`` is (three words pending or both buffers full). ``drained`` is 1 when ``run`` is clear, no event is open and every accepted event's word has left. The counters, the sticky bits and the latency range sit in the core and clear on ``rst_n`` or on ``CONTROL.clear``. The counters wrap at 2^32.

``LANE_LATENCY`` is measured in the core: each pair slot that leaves the pair queue's output register is stamped, and the stamp is compared when its vertex is registered. With every pair at the specification's 38 cycles both fields read 38.

Tree memory
~~~~~~~~~~~

Tree memory is read and written over AXI4-Lite only while ``STATUS.drained`` is 1. An access at any other time gets SLVERR and changes nothing (a refused read returns zero), so a stopped engine with events still in flight keeps its trees. A write with ``wstrb`` other than ``0xF`` also gets SLVERR and changes nothing, because a memory word is written whole. The walk and AXI4-Lite therefore never meet on a bank.

Where requests meet
-------------------

===============================================  ==========================================================================================================================================================================================================================
case                                             outcome
===============================================  ==========================================================================================================================================================================================================================
configuration write while an event arrives       the event uses the value latched at its first beat. A write whose ``bvalid`` rises at least 4 ``clk`` cycles before the edge that takes a first beat applies to that event. Within those 4 cycles either value may be used
``run`` cleared during an event                  the event completes, ``tready`` falls after its ``tlast``
``run`` set while an event's first beat waits    the beat is taken as a first beat
tree access while not drained                    SLVERR, memory unchanged
write and read offered together                  write first
AXI4-Lite during either reset                    not taken from the third ``axil_clk`` edge after the pin falls, and taken as usual before it. A transfer taken before ``rst_n`` alone acts finishes with its response, and ``axil_rst_n`` drops it without one
``rst_n`` during an event                        event lost, no word, next event is resynchronization. Beats up to the third ``clk`` edge after the pin falls can still be taken, and are lost with it
beat 129 of an event, or any beat 128 cycles on  the whole event is discarded with an error word at its ``tlast``
a first beat with three words pending            waits, ``tready`` rises within two cycles of a word leaving
``CONTROL.clear`` while a breach occurs          either order, the bit may stay set
``CONTROL.clear`` while an event ends            the counters and the latency range may or may not include the event, and the overflow bit may stay set. No read taken after the clear's response shows a value from before the clear
===============================================  ==========================================================================================================================================================================================================================
