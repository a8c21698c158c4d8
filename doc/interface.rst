.. ============================================================================
.. interface.rst : Chiredzi-TOU ports, registers and ordering
.. ============================================================================

====================================
Chiredzi-TOU interface specification
====================================

1. Conventions
==============

Chiredzi-TOU (module ``tou_top``) has four groups of data ports, one on each
edge. The L2 channels are on the north edge, core dispatch on the west, the
matrix array on the south and the register ring on the east. The design,
its states and its pipelines are described in the design specification
(doc/plan.rst).

Every data input is sampled by a flip-flop at the rising edge of its clock,
and every data output comes from a flip-flop. Cycle n of a clock is the period
that starts at its rising edge n. A signal that is driven in cycle n is
sampled at edge n+1. All core-side times are in ``core_clk`` cycles and all
ring-side times in ``ring_clk`` cycles.

Ports with ``valid`` and ``ready`` transfer one item at each rising edge at
which both are high. The sender keeps ``valid`` and the payload unchanged
until the transfer. The receiver may raise and lower ``ready`` in any cycle.
The unit lowers one of its own ``valid`` outputs without a transfer only in a
core reset.

The L2 channels use credits instead of ``ready``. A flit is sent only when its
sender holds a credit of that channel, and every flit uses one credit. A
credit is returned by a pulse of one cycle on the channel's ``crd`` signal,
one credit per pulse and at most one pulse per cycle.

Data passes through the unit unchanged. Beat 0 holds bytes 0 to 31 of a line
and beat 1 holds bytes 32 to 63, and bit j of a beat keeps its position on
every port.

2. Clock, reset and test ports
==============================

The clock, reset and test ports are listed below. ``core_rst_n`` and
``ring_rst_n`` may be asserted at any time.

==============  ===  =====  ==================================================
Port            Dir  Width  Function
==============  ===  =====  ==================================================
``core_clk``    in   1      core clock, 850 MHz (1.176 ns)
``core_rst_n``  in   1      core reset, active low, asserted asynchronously
``ring_clk``    in   1      ring clock, 200 MHz (5.0 ns), asynchronous to
                            ``core_clk``
``ring_rst_n``  in   1      ring reset, active low, asserted asynchronously
``scan_en``     in   1      scan shift enable, 0 in functional mode
``test_mode``   in   1      test mode, 0 in functional mode, bypasses both
                            reset synchronizers
``scan_in``     in   25     scan chain inputs
``scan_out``    out  25     scan chain outputs, 0 in the RTL
==============  ===  =====  ==================================================

The chains are stitched by the flow and are not present in the RTL. They are
assigned as listed below.

============  ==================  ============
Bits          Chains of           Clock
============  ==================  ============
``[3:0]``     ``u_bank0``         ``core_clk``
``[7:4]``     ``u_bank1``         ``core_clk``
``[11:8]``    ``u_bank2``         ``core_clk``
``[15:12]``   ``u_bank3``         ``core_clk``
``[19:16]``   ``u_rowbuf``        ``core_clk``
``[23:20]``   top                 ``core_clk``
``[24]``      top                 ``ring_clk``
============  ==================  ============

3. L2 link
==========

3.1 Ports
---------

The L2 ports are clocked by ``core_clk``. In the table, k is 0 or 1 and names
one of two copies of a port.

======================  ===  =====  ==========================================
Port                    Dir  Width  Function
======================  ===  =====  ==========================================
``l2_link_req``         out  1      unit ready for traffic
``l2_link_ack``         in   1      L2 ready for traffic
``l2_req_valid``        out  1      request flit valid
``l2_req_opcode``       out  4      request opcode
``l2_req_txnid``        out  8      ``{1'b0, bank[1:0], entry[4:0]}``
``l2_req_addr``         out  42     line address
``l2_req_crd``          in   1      one request credit from the L2
``l2_snpk_valid``       in   1      snoop flit valid on channel k
``l2_snpk_opcode``      in   2      snoop opcode
``l2_snpk_txnid``       in   8      the L2's snoop transaction ID
``l2_snpk_addr``        in   42     line address
``l2_snpk_crd``         out  1      one snoop credit of channel k to the L2
``l2_rspk_snp_valid``   out  1      snoop answer slot valid (dataless)
``l2_rspk_snp_txnid``   out  8      TxnID of the snoop being answered
``l2_rspk_snp_resp``    out  2      ``RESP_I`` or ``RESP_SC``
``l2_rspk_ack_valid``   out  1      CompAck slot valid
``l2_rspk_ack_txnid``   out  8      DBID of the completion acknowledged
``l2_rspk_crd``         in   1      one response credit of channel k
``l2_rdat_valid``       in   1      completion or data flit valid
``l2_rdat_opcode``      in   2      completion opcode
``l2_rdat_txnid``       in   8      TxnID of the unit's request
``l2_rdat_dbid``        in   8      the L2's DBID, used by CompAck and
                                    CopyBackWrData
``l2_rdat_resp``        in   2      state granted
``l2_rdat_beat``        in   1      data beat, 0 for a dataless flit
``l2_rdat_data``        in   256    data
``l2_rdat_crd``         out  1      one read-data credit to the L2
``l2_wdat_valid``       out  1      write data flit valid
``l2_wdat_opcode``      out  2      write data opcode
``l2_wdat_txnid``       out  8      DBID (CopyBackWrData) or snoop TxnID
                                    (SnpRespData)
``l2_wdat_resp``        out  2      state passed with the data
``l2_wdat_beat``        out  1      data beat
``l2_wdat_data``        out  256    data
``l2_wdat_crd``         in   1      one write-data credit from the L2
======================  ===  =====  ==========================================

The actual names carry the digit (``l2_snp0_valid``, ``l2_rsp1_crd``). A
response flit on ``l2_rspk`` holds a snoop answer slot and a CompAck slot,
either or both valid, and uses one credit. The dataless answer to a snoop of
channel k leaves on ``l2_rspk``. A CompAck may leave on either channel.
SnpRespData for a snoop of either channel leaves on ``l2_wdat``.

3.2 Encodings
-------------

The encodings are defined in ``rtl/tou_pkg.sv``. Codes named ``REQ_`` are
used on ``l2_req_opcode``, ``SNP_`` on ``l2_snpk_opcode``, ``DAT_`` on
``l2_rdat_opcode``, ``RESP_`` on ``l2_rdat_resp`` and ``l2_rspk_snp_resp``,
``WDAT_`` on ``l2_wdat_opcode`` and ``WRESP_`` on ``l2_wdat_resp``. They are
listed below.

=========================  ====  =============================================
Name                       Code  Meaning
=========================  ====  =============================================
``REQ_READSHARED``         1     load row
``REQ_CLEANUNIQUE``        2     store row, line held SC
``REQ_MAKEUNIQUE``         3     store row, line not held
``REQ_WRITEBACKFULL``      4     store row write-back
``SNP_SHARED``             0     non-invalidating
``SNP_UNIQUE``             1     invalidating
``SNP_CLEANINVALID``       2     invalidating
(reserved snoop)           3     taken as ``SNP_UNIQUE``
(reserved completion)      0     flit ignored, credit returned
``DAT_COMPDATA``           1     data for ReadShared
``DAT_COMP``               2     completion of an upgrade
``DAT_COMPDBIDRESP``       3     ready for write-back data
``RESP_I``                 0     invalid
``RESP_SC``                1     shared clean
``RESP_UC``                2     unique clean
``RESP_UD``                3     unique dirty
``WDAT_COPYBACK``          1     CopyBackWrData
``WDAT_SNPRESPDATA``       2     SnpRespData
``WRESP_I``                0     CopyBackWrData after a snoop took the line,
                                 data not valid
``WRESP_UD``               2     CopyBackWrData of dirty data
``WRESP_I_PD``             3     SnpRespData passing dirty, unit goes to I
=========================  ====  =============================================

A CompData carries ``RESP_SC`` and a Comp for CleanUnique or MakeUnique
carries ``RESP_UC``. The resp field of a CompDBIDResp is ignored. A CompData
is two flits, one per beat, which may arrive in either order and with other
flits between them.

3.3 Link bring-up and credits
-----------------------------

The link is up while both ``l2_link_req`` and ``l2_link_ack`` are high. It is
brought up in the steps listed below.

====  ========================================================================
Step  Event
====  ========================================================================
1     After a core reset the unit clears its tables and queues.
2     The unit waits until ``l2_link_ack`` is low and raises ``l2_link_req``,
      within 160 cycles of ``core_rst_n`` rising.
3     The L2 raises ``l2_link_ack``.
4     From cycle a+3, where a is the first cycle in which ``l2_link_ack`` is
      high, the unit grants 8 credits on each of ``l2_snp0_crd``,
      ``l2_snp1_crd`` and ``l2_rdat_crd``, one pulse per cycle on each.
5     The L2 grants at least one credit on ``l2_req``, ``l2_rsp0`` and
      ``l2_rsp1`` and at least two on ``l2_wdat``. The unit counts at most 15
      per channel, and the L2 must not grant more.
6     ``disp_ready`` may rise.
====  ========================================================================

Credit pulses and flits that arrive while the link is down are dropped, and
no credit is returned for such a flit. The unit always takes ``l2_rdat``
flits, and returns each credit at the pins two cycles after its flit. A snoop
credit is returned when the snoop leaves the unit's snoop buffer, two cycles
after the snoop at the earliest, and later while the bank's snoop queue or
its answer queues in the unit are full. Every credit that the unit holds is
eventually returned.

3.4 Messages
------------

The messages of each row follow the row flows of the design specification,
section 3.2, and every snoop is answered as its section 3.3 states. The
fields are used as follows:

* Each request of a row carries the TxnID of the bank entry that tracks it,
  so both requests of a store row carry the same TxnID. Bit 7 of a TxnID is
  always 0.
* The CompAck after a CompData or Comp carries that completion's DBID. The
  CompAck of a CompData leaves after both of its beats have arrived.
* CopyBackWrData carries the DBID of its CompDBIDResp, state ``WRESP_UD`` and
  the row's data, or ``WRESP_I`` when a snoop took the line first.
* SnpRespData carries the snoop's TxnID, state ``WRESP_I_PD`` and the row's
  data.
* The two beats of one ``l2_wdat`` transfer leave in consecutive cycles, beat
  0 first, and the transfer starts only when the unit holds two credits.

A stride-0 load tile sends one ReadShared for its line. A stride-0 store tile
sends requests for row 31 only. A row that is squashed sends its ReadShared
again.

3.5 Rules for the L2
--------------------

The unit relies on the L2 to keep the rules listed below. A snoop is
outstanding from the cycle in which it is at the pins until its answer, or the
first beat of its data, is at the unit's pins.

* It never has two snoops of one line outstanding to the unit.
* It sends no snoop for a line between its CompData or Comp to the unit and
  the unit's CompAck (ACE protocol notes, sections D2 and D3.3 to D3.5).
* It sends no completion for a line while a snoop of that line to the unit is
  outstanding, and a snoop that meets the unit's own request is ordered ahead
  of it ("In-depth analysis of the CHI protocol: core transactions and state
  machines of modern SoC coherent interconnect", section 4.3).
* It lowers ``l2_link_ack`` only after ``l2_link_req`` has fallen.

A reset of the L2 alone is outside this specification. The unit recovers from
it only through a core reset.

4. Core dispatch
================

4.1 Ports and descriptor
------------------------

The dispatch ports are clocked by ``core_clk``. They are listed below.

==================  ===  =====  ==============================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================
``disp_valid``      in   1      descriptor valid
``disp_ready``      out  1      unit takes the descriptor
``disp_desc``       in   96     descriptor
==================  ===  =====  ==============================================

The descriptor fields are listed below.

===========  ========  =======================================================
Bits         Field     Meaning
===========  ========  =======================================================
``[0]``      op        0 load tile, 1 store tile
``[42:1]``   base      line address of row 0
``[62:43]``  stride    lines between rows, two's complement, 0 for one line in
                       every row
``[95:63]``  reserved  ignored
===========  ========  =======================================================

Row r (0 to 31) of a tile uses line ``base + r * stride`` modulo 2^42, with
the stride sign-extended. Two rows of one tile can share a line only when the
stride is 0.

4.2 Acceptance
--------------

Each accepted tile gets slot ``n mod 8``, where n counts the descriptors
accepted since the last core reset. ``disp_ready`` is high only when all of
the conditions listed below hold.

* The unit is out of reset, its tables are clear and the link is up.
* The slot that the next tile will take is free. A slot is freed when its
  tile completes.
* The slot's generation is not held at a crossing (design specification,
  section 3.5).
* ``CONTROL.pause`` is 0.
* No droop alert is active.

A load tile completes with its final beat on ``arr_out``. A store tile
completes when every row has been written back (CopyBackWrData sent) or
handed to a snoop (SnpRespData sent). Rows 0 to 30 of a stride-0 store tile
are complete when their beats have arrived. A descriptor transferred while
``disp_ready`` was high is always carried out, whatever happens in the same
cycle.

If ``droop_alert`` rises in cycle n, no descriptor is transferred and no row
is sent to a bank at edge n+4 or later while it stays high. Both resume after
it falls.

5. Matrix array
===============

5.1 Ports
---------

The array ports are clocked by ``core_clk``. They are listed below.

==================  ===  =====  ==============================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================
``arr_out_valid``   out  1      load row beat valid
``arr_out_ready``   in   1      array takes the beat
``arr_out_data``    out  256    beat data
``arr_out_slot``    out  3      tile slot
``arr_out_row``     out  5      row
``arr_out_beat``    out  1      beat
``arr_out_squash``  out  1      this row replaces a copy delivered earlier
``arr_out_final``   out  1      last beat of the tile
``arr_in_valid``    in   1      store row beat valid
``arr_in_ready``    out  1      unit takes the beat
``arr_in_data``     in   256    beat data
``arr_in_slot``     in   3      store tile slot
``arr_in_row``      in   5      row
``arr_in_beat``     in   1      beat
==================  ===  =====  ==============================================

5.2 Load tiles
--------------

Each row is delivered as beat 0 followed by beat 1, and beat 1 of a row is the
next beat transferred after its beat 0. Rows are delivered in order 0 to 31,
and load tiles in dispatch order. All first deliveries of one load tile are
done before the first delivery of the next load tile begins.

A row that is squashed after its delivery is delivered again, both beats with
``arr_out_squash`` high, and the array replaces its copy. Such a redelivery
may come after first deliveries of later tiles. A row squashed before its
delivery is delivered once, with ``arr_out_squash`` low.

``arr_out_final`` is high on exactly one beat of each load tile, the last one.
After it, all 32 rows of the tile hold current data and no redelivery of the
tile will follow. The array must use a tile only after its final beat. A
stride-0 load tile delivers its one line as all 32 rows, and a squash of it
redelivers every row already delivered.

5.3 Store tiles
---------------

The array sends every beat of every row of a store tile exactly once, in any
order, tagged with the tile's slot, row and beat. It may send them from the
cycle after the descriptor's transfer and only for a slot that holds an
accepted store tile. A row is requested from the L2 only after both of its
beats are in the unit. All 32 rows of a stride-0 store tile must be sent, and
only row 31 is written to the L2. ``arr_in_ready`` may fall in any cycle,
because L2 data has priority on the row buffer's write port.

6. Register ring
================

6.1 Ports and packets
---------------------

The ring ports are clocked by ``ring_clk``. They are listed below.

==================  ===  =====  ==============================================
Port                Dir  Width  Function
==================  ===  =====  ==============================================
``ring_in_valid``   in   1      ring flit valid
``ring_in_data``    in   16     ring flit
``ring_out_valid``  out  1      ring flit valid
``ring_out_data``   out  16     ring flit
==================  ===  =====  ==============================================

A packet is two flits in consecutive ring cycles, a header and then a data
flit. The header fields are listed below.

===========  ======  =========================================================
Bits         Field   Values
===========  ======  =========================================================
``[15:14]``  kind    0 read request, 1 write request, 2 read response, 3 write
                     response
``[13:10]``  hops    nodes still to pass
``[9:8]``    status  0 in requests. In responses 0 OK, 1 not ready, 2 no such
                     register or read-only
``[7:0]``    addr    register address
===========  ======  =========================================================

6.2 Node behaviour
------------------

A request with a nonzero hops field is forwarded with hops reduced by one. A
request with hops 0 is taken by this node, which answers with a response
packet. The response has kind 2 or 3, hops 0, the status and the request's
address, and its data flit holds the read data or, for a write, the request's
data flit unchanged. Data is 0 whenever the status is not 0. Responses that
arrive are forwarded unchanged. A forwarded flit leaves 2 ring cycles after it
arrives. The data flit of a request is forwarded unchanged with its header.

The response header leaves within 12 ring cycles after the request's data
flit arrived, unless forwarded flits are passing at the time. Packets are
never interleaved on ``ring_out``. While the node sends its response it
buffers up to 4 arriving flits, which then leave in order after it. The ring
master must keep at most one access outstanding to this node.

Status 2 is decided in the ring domain from the address and the kind. It
takes precedence over status 1, so a write to a read-only core register gets
status 2 even while the core is in reset. A core register access gets status
1 while the core is in reset or has not finished its table clear, and also
when a core reset comes before the core has acknowledged it (section 8, row
26). An access with a nonzero status has no effect.

6.3 Registers
-------------

All registers are 16 bits wide. They are listed below. Every other address
answers with status 2.

=======  ==============  ======  ======  =====================================
Address  Name            Domain  Access  Contents
=======  ==============  ======  ======  =====================================
0x00     ``ID``          ring    RO      ``16'h7C01``
0x01     ``TEMP``        ring    RO      [7:0] last ``temp_code``, [15:8] 0
0x10     ``STATUS``      core    RO      state of the unit, see below
0x11     ``CONTROL``     core    RW      controls, see below
0x12     ``TILES``       core    RO      tiles completed
0x13     ``SNOOPS``      core    RO      snoops answered
0x14     ``SQUASHES``    core    RO      dependents squashed
0x15     ``ECC_CORR``    core    RO      corrected single-bit errors, all
                                         banks
0x16     ``ECC_UNCORR``  core    RO      double-bit errors, all banks
0x17     ``DROOPS``      core    RO      rising edges of ``droop_alert``
=======  ==============  ======  ======  =====================================

Core registers reset to 0 with the core reset, and ``TEMP`` resets to 0 with
the ring reset. ``TEMP`` takes ``temp_code`` in every ring cycle. The counters
wrap at 16 bits and count every event, several in one cycle where they occur
together. ``TILES`` counts each completed tile and ``SNOOPS`` each answer when
it leaves, dataless or with data. ``SQUASHES`` counts each squashed dependent
once, including a squash that the row buffer ignores, and a stride-0 squash
counts one. ``ECC_CORR`` and ``ECC_UNCORR`` count every read that finds an
error, so one stored error can be counted more than once.

The ``STATUS`` fields are listed below.

===========  ===============  ==================================================
Bits         Field            Meaning
===========  ===============  ==================================================
``[0]``      link up          ``l2_link_req`` and ``l2_link_ack`` both high
``[1]``      clear done       table clear finished, so it reads 1 whenever the
                              read succeeds
``[2]``      droop            ``droop_alert`` as last captured
``[3]``      droop sticky     set by every rising edge of ``droop_alert``
``[7:4]``    tiles in flight  tiles accepted and not yet complete, 0 to 8
``[15:8]``   reserved         0
===========  ===============  ==================================================

The ``CONTROL`` fields are listed below.

===========  ============  =====================================================
Bits         Field         Meaning
===========  ============  =====================================================
``[0]``      pause         1 stops descriptor acceptance and row issue
``[1]``      sticky clear  writing 1 clears ``STATUS[3]``, reads 0
``[3:2]``    ECC inject    1 flips data bit 0 of the next table write in every
                           bank, 2 flips data bits 0 and 1, 3 is reserved and
                           written as 0
``[15:4]``   reserved      0
===========  ============  =====================================================

The ECC inject field returns to 0 when all four banks have made their
injected write. It takes a written value only while it reads 0. Each bank
injects into its next write of a tracking way, whatever its cause, the scrub
and error corrections included.

7. Reset at the ports
=====================

No port takes a transfer while the logic behind it is in reset. The state of
each port group in a core reset is listed below.

=====================  ===================================  =================
Ports                  In a core reset                      Open again
=====================  ===================================  =================
``l2_link_req``        falls within 4 cycles of             section 3.3
                       ``core_rst_n`` falling
``l2_snpk``,           flits dropped, no credit returned    link up
``l2_rdat``
``l2_req``,            valid low within 4 cycles            link up and
``l2_rspk``,                                                credits received
``l2_wdat``
credit outputs         low within 4 cycles                  link up
``disp_ready``         low within 4 cycles                  link up
``arr_out_valid``      low within 4 cycles, a beat not yet  first load tile
                       taken is dropped                     after reset
``arr_in_ready``       low within 4 cycles                  first store tile
                                                            after reset
``ring_*``             not affected                         not affected
=====================  ===================================  =================

All tiles in flight are discarded in a core reset, and none of them sends a
final beat. The slot count restarts at 0. Flits that the unit sends between
``core_rst_n`` falling and ``l2_link_req`` falling are void with the rest of
the link's traffic.

In a ring reset, ``ring_out_valid`` falls within 4 ring cycles of
``ring_rst_n`` falling and the flits held in the node are dropped. After
``ring_rst_n`` rises, the node takes flits from the sixth rising edge of
``ring_clk`` on, and flits sampled earlier may be dropped. The core ports are
not affected by a ring reset.

8. Requests that meet
=====================

The outcome wherever two requests meet on one line, one register or one
shared resource is listed below. Where the order is free, either outcome is
correct and the checker must accept both.

===  ====================  ===================================================
No.  Requests              Outcome
===  ====================  ===================================================
1    Two snoops in one     Each is answered on its own channel. The order of
     cycle, other lines    the answers is free.
2    Two snoops to one     Channel 0 enters the bank first and the other
     bank in one cycle     follows it.
3    Two snoops to one     Not allowed while the first is outstanding. A
     line                  later snoop sees the state that the first left.
4    Snoop and the unit's  SnpResp_I. The request completes and the line
     ReadShared            becomes SC with the CompData's data.
5    Snoop and the unit's  SnpResp_I. The upgrade completes and the row is
     CleanUnique or        written back as usual. A CleanUnique that has not
     MakeUnique            reached the pins when the answer is decided may
                           go out as a MakeUnique, and none reaches the pins
                           after the answer.
6    Snoop on a line in    SnpRespData with ``WRESP_I_PD`` and the array's
     UD                    data. No WriteBackFull is sent for the row, and
                           the row is complete.
7    Snoop on a line in    SnpRespData with ``WRESP_I_PD`` and the array's
     WB                    data. The later CopyBackWrData carries
                           ``WRESP_I``, and a later snoop of the line gets
                           SnpResp_I.
8    Snoop after the       SnpResp_I. The CopyBackWrData carries
     CompDBIDResp          ``WRESP_UD``.
9    Snoop and a store     The row is not yet requested, so the snoop sees
     row still being       only what older tiles hold.
     filled
10   Invalidating snoop    SnpResp_I. The row is fetched again and delivered
     and a load row not    once, with ``arr_out_squash`` low.
     yet delivered
11   Invalidating snoop    SnpResp_I. The row is fetched again and
     and a delivered load  redelivered with ``arr_out_squash`` high before
     row                   the tile's final beat.
12   Invalidating snoop    Counting from the snoop at the pins (cycle 0), a
     and the final beat    final beat first offered by cycle 9 ends the tile
     of its tile           without a redelivery. One first offered 3 or more
                           cycles after the answer is at the pins follows the
                           redelivery. In between, either is correct.
13   Older load tile and   The store row waits until the load tile
     younger store tile    completes. The load delivers the data from before
     on one line           the store.
14   Older store tile and  The load row waits until the store tile
     younger load tile on  completes, then sends ReadShared. The load
     one line              delivers the stored data.
15   Two store tiles on    The younger row waits until the older tile
     one line              completes. Write-backs leave in dispatch order,
                           and the L2 ends with the younger data.
16   Two load tiles on     The younger row waits until the older tile
     one line              completes, then sends ReadShared again.
17   New row and an older  The new row parks behind it. Rows of one line go
     parked row on one     on in tile order.
     line
18   L2 data and array     Both are written in one cycle when they go to
     data on the row       different halves. Otherwise L2 data is written
     buffer write port     first, ``arr_in_ready`` may fall and no beat is
                           lost.
19   Snoop data read and   The snoop read goes first. ``arr_out_valid`` may
     the drain             show a gap.
20   Snoop data and        Snoop data goes first. A write-back transfer whose
     write-back data on    first beat has left sends its second beat first.
     ``l2_wdat``
21   CompAcks and snoop    Both response flits carry them in one cycle. The
     answers in one cycle  channel of each CompAck is free.
22   Completions of        Taken in any order. Beats of different CompData
     different requests    may interleave.
23   Sticky clear and a    The bit stays set.
     droop rising edge
     in one cycle
24   ``CONTROL`` write     Pause and sticky clear take effect. The inject
     while an injection    field keeps its value. A write in the cycle in
     is pending            which the hardware clears the field sets it.
25   Counter read and an   The read returns the value before or after the
     increment             increment. Either is correct.
26   Ring access and a     Status 1 and data 0 while the core is in reset or
     core reset            clearing. An access that the core acknowledged
                           before the reset returns its result. After such a
                           write the reset clears ``CONTROL`` as usual. Any
                           other access that is crossing when the reset
                           comes gets status 1 and has no effect.
27   Ring access and a     The access is abandoned and no response is sent.
     ring reset            A write takes effect in full or not at all.
28   Own response and      Packets are not interleaved. Arriving flits wait
     forwarded flits       in the node's buffer.
29   Descriptor and        A descriptor transferred at an edge is carried
     pause or droop in     out. Acceptance stops after it.
     one cycle
30   Flit and the link     Dropped without a credit.
     going down
31   Injected double-bit   SnpResp_I and no squash, because the entry counts
     error and a snoop of  as invalid.
     that line
32   Requests of several   One leaves per cycle. The order between banks is
     banks in one cycle    free.
33   SnpResp_SC or         The answer or the CompAck is at the pins before
     CompAck of a line     the request. A SnpResp_I may follow it.
     and a later request
     for the line
===  ====================  ===================================================
