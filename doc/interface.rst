=====================
Essexite-IQ interface
=====================

``essexite_iq`` is the issue queue of the efficiency core. Rename presents up to four uops a cycle on the
dispatch slots, the block holds each uop until both of its sources are ready, and it issues up to four uops a
cycle on four ports: ALU 0, ALU 1, load/store and FP/SIMD. The execution units return completion tags, the
reorder buffer sends flushes, and a register port on its own clock holds the mode bits and four event
counters. The micro-architecture is described in Essexite-IQ specification.

This is the interface of release 1.1. Release 1.0 has neither the FP/SIMD issue limit (MODE bit 3) nor its
counter FPHOLD, and section Register map gives what it shows in their place.

Conventions
===========

Every port but the register port and the scan ports belongs to ``clk``. An input in cycle t is the value
sampled at the rising edge of ``clk`` that ends cycle t, and an output in cycle t is the value launched by the
edge that starts it. The register port belongs to ``reg_clk``, which is asynchronous to ``clk``. ENTRIES is
the number of queue entries, a parameter from 32 to 48 with a default of 32.

Every port is a scalar or a packed vector. A field of width W that is repeated for each dispatch slot s, issue
port p or completion lane l occupies bits ``[s*W +: W]`` of its port. For example, the function code of slot 1
is ``disp_func[19:10]``.

An input budget is the time after the launching clock edge at which the signal reaches the pin. An output
budget is the time that the receiver needs before its capturing edge. Both are taken against the mean clock
arrival at the block's registers.

Reorder-buffer ages are 8 bits, a wrap bit (bit 7) and an index (bits 6:0). Age a is younger than age f when

.. code-block:: text

   younger(a, f) = (a[7] == f[7]) ? (a[6:0] > f[6:0]) : (a[6:0] < f[6:0])

The compare is unambiguous because the reorder buffer has 128 entries and at most 127 uops are in flight.
"Program order" is dispatch order: groups in the order they are presented, and slots of a group from slot 0.

Ports
=====

Dispatch
--------

A dispatch slot carries 75 bits. The block passes ``func``, ``imm`` and ``lsq`` through unchanged.

=====================  =====  =========  =====  ======  ==============================================
Port                   Width  Direction  Edge   Budget  Meaning
=====================  =====  =========  =====  ======  ==============================================
``disp_valid``         4      in         south  430 ps  slot valid, contiguous from slot 0
``disp_class``         8      in         south  430 ps  2 bits a slot: 0 ALU, 1 load/store, 2 FP/SIMD
``disp_single``        4      in         south  430 ps  single-cycle uop, ALU class only
``disp_func``          40     in         south  430 ps  10-bit function code a slot
``disp_dst_valid``     4      in         south  430 ps  destination valid
``disp_dst``           32     in         south  430 ps  8-bit destination physical register a slot
``disp_src0_valid``    4      in         south  430 ps  source 0 valid
``disp_src0``          32     in         south  430 ps  8-bit source 0 physical register a slot
``disp_src1_valid``    4      in         south  430 ps  source 1 valid
``disp_src1``          32     in         south  430 ps  8-bit source 1 physical register a slot
``disp_imm``           80     in         south  430 ps  20-bit immediate a slot
``disp_rob``           32     in         south  430 ps  8-bit reorder-buffer age a slot
``disp_lsq``           24     in         south  430 ps  6-bit load/store queue index a slot
``disp_credit``        3      out        south  430 ps  slots that rename may present, 0 or 4
=====================  =====  =========  =====  ======  ==============================================

Class 3 is never presented, and ``disp_single`` is 0 for every class but ALU. The fields of a slot whose valid
bit is 0 are ignored, as are the register fields whose valid bit is 0.

Issue
-----

An issue port carries 72 bits, the dispatch fields less class and the single-cycle flag. Bit p of
``iss_valid`` belongs to port p: 0 ALU 0, 1 ALU 1, 2 load/store, 3 FP/SIMD.

=====================  =====  =========  =====  ======  ==============================================
Port                   Width  Direction  Edge   Budget  Meaning
=====================  =====  =========  =====  ======  ==============================================
``iss_valid``          4      out        south  430 ps  a uop is issued on the port
``iss_func``           40     out        south  430 ps  function code
``iss_dst_valid``      4      out        south  430 ps  destination valid
``iss_dst``            32     out        south  430 ps  destination register
``iss_src0_valid``     4      out        south  430 ps  source 0 valid
``iss_src0``           32     out        south  430 ps  source 0 register
``iss_src1_valid``     4      out        south  430 ps  source 1 valid
``iss_src1``           32     out        south  430 ps  source 1 register
``iss_imm``            80     out        south  430 ps  immediate
``iss_rob``            32     out        south  430 ps  reorder-buffer age
``iss_lsq``            24     out        south  430 ps  load/store queue index
=====================  =====  =========  =====  ======  ==============================================

Each field is the value presented with the uop at dispatch. While ``iss_valid[p]`` is 0, the other fields of
port p carry no meaning.

Completion, flush, clocks and resets
------------------------------------

=====================  =====  =========  =====  ======  ==============================================
Port                   Width  Direction  Edge   Budget  Meaning
=====================  =====  =========  =====  ======  ==============================================
``alu_tag_valid``      2      in         south  530 ps  completion on ALU lane 0 (bit 0) and lane 1
``alu_tag``            16     in         south  530 ps  8-bit register a lane
``fp_tag_valid``       1      in         south  530 ps  FP/SIMD completion
``fp_tag``             8      in         south  530 ps  register
``ld_tag_valid``       1      in         north  480 ps  load completion
``ld_tag``             8      in         north  480 ps  register
``flush_valid``        1      in         west   430 ps  flush
``flush_rob``          8      in         west   430 ps  age of the youngest uop that stays
``clk``                1      in         west           core clock
``rst_n``              1      in         west   430 ps  core reset, active low, synchronous to ``clk``
``reg_clk``            1      in         west           register-port clock
``reg_rst_n``          1      in         west   4 ns    register-port reset, active low, synchronous
                                                        to ``reg_clk``
=====================  =====  =========  =====  ======  ==============================================

Register port and scan
----------------------

The register port is timed on ``reg_clk``. The scan ports, ``scan_en`` among them, are timed in the shift
mode only, in which both clocks run at 10 ns in phase, against ``clk``. ``scan_out[7]`` leaves chain 7 from a ``reg_clk`` flop and is
timed against ``reg_clk``.

=====================  =====  =========  =====  ======  ==============================================
Port                   Width  Direction  Edge   Budget  Meaning
=====================  =====  =========  =====  ======  ==============================================
``reg_req``            1      in         west   4 ns    request
``reg_we``             1      in         west   4 ns    write (1) or read (0)
``reg_addr``           4      in         west   4 ns    register address
``reg_wdata``          32     in         west   4 ns    write data
``reg_ack``            1      out        west   4 ns    acknowledge
``reg_rdata``          32     out        west   4 ns    read data
``scan_en``            1      in         west   4 ns    scan shift enable, also the clock gates' test
                                                        enable
``scan_in``            8      in         west   4 ns    chain inputs
``scan_out``           8      out        west   4 ns    chain outputs
=====================  =====  =========  =====  ======  ==============================================

In the RTL ``scan_in`` is not read and ``scan_out`` is tied low. Both are connected when the chains are
stitched, and ``scan_en`` is 0 in functional operation.

Rules for rename and the execution units
========================================

The block relies on the following rules, and the testbench's stimulus obeys them.

* The destination registers of the valid slots of a group are distinct.
* A register has at most one completion outstanding.
* A register is presented again as a destination only once its producer and every uop that reads its earlier
  value have issued or been removed by a flush, and its tag, if it sends one, has arrived. The earliest such
  cycle is the latest of the cycles in which those uops are on ``iss_*``, the cycle after each flush that
  removed one of them, and the cycle after the tag arrived.
* Each completion input carries at most one tag a cycle. A single-cycle uop never sends a tag, and neither
  does a uop without a destination.
* No tag is sent for a uop removed by a flush, from the cycle after the flush on.
* No tag is sent after a core reset for a uop dispatched before it.

Credits
=======

``disp_credit`` is a register output. The value driven in cycle t is the number of slots that rename may
present in cycle t+2, either 0 or 4. Rename presents k slots, k no greater than that credit, with the valid
slots contiguous from slot 0. A credit of 4 allows one group of any size. A credit of 0 allows nothing in t+2.
The block accepts every slot that a credit allowed and never drops one.

The credit is 0 after a core reset (see Core reset), during flush recovery, during a relink pause, and while four
granted groups are waiting in the block's dispatch queue or on their way to it. Otherwise it is 4. A group
stops counting when the block takes it from the dispatch queue, and a group whose slots a flush removes takes
no place. A grant that rename leaves unused, or uses for a group without a valid slot, counts until the end of
the cycle in which its group was due, so the credit driven in the next cycle can still be 0 because of it. The credit reserves no entries. A group that finds fewer free
entries than it has valid slots waits until enough uops have issued, and the groups behind it hold the credit
at 0 once four of them are waiting or on their way.

For a flush in cycle F, the credits driven from F+2 are 0 for 1 + n cycles, where n is the length of the
truncation walk (Essexite-IQ specification, section Flush and the truncation walk) and is at most 2 * ENTRIES.
A relink pause follows a group whose sources found no free CAM entry, and it lasts until every such source is
linked. Its length depends on the internal state and is checked by the reference model.

Uop timing
==========

Cycle A is the cycle in which a uop is presented. The block reads the scoreboard for it in A+1 (stage D1a),
writes it into an entry in A+2 (stage D1b), picks it and reads its payload in A+3 at the earliest, and drives it
on ``iss_*`` in A+4. A uop picked in cycle P appears on its issue port in P+1.

Each source sets the earliest cycle in which its uop can be picked, in one of three ways.

* The source has no valid bit, or its register has no producer in flight. Such a source allows the pick in
  A+3.
* The producer is a single-cycle uop picked in cycle G, which appears on its port in G+1. The consumer can be
  picked in G+3 at the earliest and appears on its port in G+4, three cycles after its producer.
* The producer sends a completion tag, which arrives in cycle X. The consumer can be picked in X+3 at the
  earliest and appears on its port in X+4.

The earliest pick cycle of a uop is the latest of A+3 and the earliest cycles that its sources allow. The block
picks the uop in that cycle unless one of the following holds:

* an older uop of the same port is ready in that cycle,
* the uop's group is not written into entries in A+2, because an older group is ahead of it, D1b is in a relink
  pause, flush recovery covers A+1 or A+2 (F+1 to F+1+n for a flush in F, with n as in Credits), or fewer
  entries are free than the group has valid slots (an entry whose uop is picked in P counts as free from P+2),
* one of the uop's sources found no free CAM entry and waits in the relink buffer,
* the pickers hold back single-cycle uops (ALU ports only) because a completion tag has waited for its wakeup
  for more than 32 cycles,
* MODE bit 3 is set and ``iss_valid[3]`` is 1 in that cycle, so the FP/SIMD issue limit stops the pick of
  port 3 (FP/SIMD uops only, see Issue ports and order),
* the wakeup of one of its producers was delayed because more than four wakeups, or more than two in one
  pointer bank (register bits 2:0), met in one cycle. The wakeup of a removed single-cycle uop picked in F or
  F+1 (section Flush) and that of a pending tag whose register is allocated as a destination in the cycle of
  the wakeup or the cycle before count among them, although they wake nobody.

Otherwise a single-cycle producer and its consumer are picked three cycles apart, and a uop that arrives ready
is on its port in A+4. While MODE bit 3 is set, neither of these two bounds holds for port 3.

Wakeups delayed by contention are bounded. Every completion tag is performed within 200 cycles of its arrival,
and within one cycle when no contention exists. A tag whose register is presented again as a destination before
the tag is performed is dropped instead, and the wait of such a tag is not checked. The testbench asserts the
bound and reports the longest wait seen.

Issue ports and order
=====================

ALU uops go to port 0 or 1, load/store uops to port 2 and FP/SIMD uops to port 3. Bit 1 of the MODE register
selects how ALU uops are steered.

* Bit 1 = 0 (reset value). ALU uops alternate between port 0 and port 1 in program order. The alternation
  carries over from one group to the next, and the first ALU uop after a core reset goes to port 0. An ALU
  uop advances it when it is written into an entry, also if a flush removes it later, and one that a flush
  removes before then does not.
* Bit 1 = 1. An ALU uop in slot 0 or 2 goes to port 0 and one in slot 1 or 3 to port 1. The alternation is
  not advanced while bit 1 is 1 and resumes from its last value when bit 1 returns to 0.

Each port issues at most one uop a cycle, the oldest in program order among its uops whose two sources are
ready. Every uop is issued exactly once unless a flush removes it.

Bit 3 of MODE is the FP/SIMD issue limit. While it is set, port 3 picks nothing in a cycle in which
``iss_valid[3]`` is 1, so ``iss_valid[3]`` is never 1 in two consecutive cycles. The oldest ready FP/SIMD uop
then waits in its entry, keeps its age and is issued in a later cycle. The other ports are not affected.

Completions
===========

An ALU uop that is not single-cycle and has a destination sends its tag on the ``alu_tag`` lane of the ALU
port that it issued on. An FP/SIMD uop with a destination uses ``fp_tag``, and a load/store uop with a
destination uses ``ld_tag``. A tag names the destination register, and it makes every waiting consumer of
that register ready as described in Uop timing. Tags sampled while ``rst_n`` is asserted are ignored.

Flush
=====

``flush_valid`` in cycle F removes every uop whose age is strictly younger than ``flush_rob``: those held in
entries, those waiting in the dispatch queue and those presented on the dispatch slots in cycle F. Slots of the
same group that are not younger stay. Groups presented in F+1 and later are new and are kept.

A uop picked in F is loaded into its issue register before the flush is seen, so ``iss_*`` can show a
removed uop in F+1. The execution units must compare the age of every uop that they receive in F+1 with
``flush_rob`` of F and discard a younger one. A discarded uop is not executed, a discarded store is not
performed, and neither writes a result nor sends a completion tag. A younger uop received in F or earlier is
already in execution and is removed in the same way. A uop picked in F+1 is stopped before its issue register,
so from F+2 on ``iss_valid`` is never set for a removed uop and the execution units need no compare. A removed
uop picked in F or F+1, single-cycle or not, wakes no consumer. A flush may arrive in any cycle, also during
the recovery from an earlier flush, and each flush removes what it names.

Resets
======

Core reset
----------

Let ``rst_n`` be sampled low at the ends of cycles R to U and high from U+1 on.

* ``disp_credit`` and ``iss_valid`` are 0 from R+1 to U+1. In cycle R they, and the other ``iss_*`` fields,
  can still show values from before the reset.
* Completion tags and flushes sampled in R to U are ignored.
* Rename presents no slot from R on until a credit driven in U+2 or later allows it. Every credit driven
  before is void.
* All core state returns to its reset value: no uop held, all 256 registers ready, the counters 0 and MODE
  0x00000001.
* The register port acknowledges no access whose request reaches the core in R to U. A request held across the
  reset is made after it, in U+1 or later. An acknowledge already raised stays high, and its read data stay
  valid, until the request is lowered, but the reset undoes a write that was made before it.
* Ports sampled in U+1 work normally.

Register-port reset
-------------------

``reg_rst_n`` resets only the ``reg_clk`` side of the register port, and the core keeps working through it.
``reg_ack`` is 0 in every ``reg_clk`` cycle in which ``reg_rst_n`` is low, the first one included. ``reg_req`` is
not taken at an edge that samples ``reg_rst_n`` low. An access that the reset cuts before ``reg_ack`` rises may
or may not have been made in the core, so a write may take effect without being acknowledged. A request held
high after the reset ends is taken as a new request once the acknowledge of any interrupted transfer has fallen
on the core side, so the access can be made twice.

Power-up
--------

At power-up both resets must be asserted together for at least four ``reg_clk`` cycles, so that the
synchronizers of the register port hold known values when the resets end. Later each reset may be asserted
alone, for any number of cycles from one up.

Register port
=============

Handshake
---------

The port is a four-phase handshake, sampled on the rising edge of ``reg_clk``.

#. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four stable
   until it sees ``reg_ack`` high.
#. The block makes the access in the core domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid
   from that edge and stays valid while ``reg_ack`` is high. For a write it carries no meaning.
#. The master lowers ``reg_req``.
#. The block lowers ``reg_ack``. The master raises the next request only after it has seen ``reg_ack`` low.

No response time is fixed, since the request and the acknowledge each pass a two-flop synchronizer. The master
waits for each edge of ``reg_ack`` without a time limit. A write takes effect in the core before ``reg_ack``
rises.

Register map
------------

=======  ==========  ==================  ============  ==================================================
Address  Name        Access              Reset         Fields
=======  ==========  ==================  ============  ==================================================
0        MODE        read, write         0x00000001    bit 0 pointer wakeup enable, bit 1 ALU steering,
                                                       bit 2 counter freeze, bit 3 FP/SIMD issue limit,
                                                       bits 31:4 read 0
1        OVERFLOW    read, write clears  0x00000000    bits 15:0 sources written to the relink buffer
2        CONFLICT    read, write clears  0x00000000    bits 15:0 sources that took a CAM entry
3        STALL       read, write clears  0x00000000    bits 15:0 cycles in which D1b held a group and did
                                                       not write it into entries
4        FPHOLD      read, write clears  0x00000000    bits 15:0 cycles in which the FP/SIMD issue limit
                                                       kept port 3 from picking a ready uop
5 to 15  none        read 0, write                     no register
                     ignored
=======  ==========  ==================  ============  ==================================================

Writes to bits 31:4 of MODE are ignored. Counter bits 31:16 read 0. A write of any value to a counter clears it.
The counters saturate at 0xFFFF.

A source is counted in OVERFLOW once, in the cycle it is written into the relink buffer, and in CONFLICT in
the cycle it takes a CAM entry, from a new group or from the relink buffer. A source takes a CAM entry when its
producer's pointer row is full, when the pointer bank's write port went to another row, or when pointer
wakeup is disabled. FPHOLD counts a cycle in which bit 3 stops the pick of port 3 (section Issue ports and
order) while at least one FP/SIMD uop has both sources ready. A uop that a flush of the previous cycle removes
still counts in that cycle, since it can still be picked (section Flush). STALL and FPHOLD count up to one a
cycle, the other two up to eight.

In release 1.0 MODE bit 3 is not stored. It reads 0, a write to it is ignored and port 3 is never limited.
Address 4 reads 0 and ignores writes, as addresses 5 to 15 do.

Counter events are registered and added to their counters one cycle later. A clearing write wins over the
addition in its own cycle and also discards the events registered in that cycle, so the events of the cycle
before the write and of the cycle of the write are lost. Events from the cycle after the write are counted.

Bits 0 to 2 of MODE take effect in the core in the cycle after the write is made. Bit 3 takes effect two
cycles after the write, one cycle later than the others, and acts on the picks of port 3 from that cycle on.
Groups written into entries and port-3 picks made after ``reg_ack`` rises use the new value, those made before
the request was raised use the old one, and those in between use either. Clearing bit 0 makes every waiting
source take a CAM entry or the relink buffer instead of a pointer. Function is unchanged and only the timing of
wakeups changes. Setting bit 2 holds all four counters at their value, and a clearing write still clears a
frozen counter.

Colliding requests
==================

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A pointer row read by a wakeup and written by an append in one cycle
     - The append is cancelled and the wakeup takes the appended pointers from the cancelled write, so its
       consumers are woken with that wakeup. The memory macro is never read and written at one row in one
       cycle.
   * - Two sources of a group whose producers' rows lie in one bank
     - The oldest source wins the bank's write port. Younger sources naming another register of that bank
       take CAM entries.
   * - Two or more sources of a group naming one register
     - They share one write and take consecutive slots of the row in program order. Sources that find the row
       full take CAM entries.
   * - More sources needing CAM entries than entries are free
     - Free entries go to the sources in program order, lowest entry first. The others wait in the relink
       buffer, and D1b takes no new group until all are linked.
   * - A register named by a source in dispatch and performed by a wakeup in the cycle the source is
       classified
     - The source is made ready one cycle later, together with the consumers that the wakeup reads from the
       row, and its consumer is picked no earlier than those. For that cycle the source may hold a CAM entry,
       which is counted in CONFLICT and can send another source to the relink buffer, or a pointer slot of
       the row.
   * - A register allocated as a destination in the cycle a wakeup for it is performed
     - The allocation wins. The register is left not ready, and its row holds only pointers from consumers in
       the allocating group.
   * - A register allocated while its stale tag is pending
     - The pending tag is dropped and wakes nobody. By the rules for rename, no consumer of the old value is
       waiting.
   * - A group with more valid slots than free entries
     - The group waits whole until enough entries are free. It is never split.
   * - A flush in the same cycle as a dispatch group
     - The slots of that group younger than ``flush_rob`` are removed and the others kept.
   * - A flush in the same cycle as a completion tag
     - The tag is performed as usual. A consumer that the flush removes is not issued.
   * - A flush during the recovery from an earlier flush
     - Both flushes take effect and recovery lasts until both walks have ended.
   * - A flush during a relink pause
     - Relink records of removed uops are dropped. The others are linked after the recovery.
   * - More than four wakeups in one cycle, or more than two in one bank
     - Single-cycle wakeups go first, then completion tags that arrived in the previous cycle, then waiting
       ones. A removed single-cycle uop picked in F or F+1 and a pending tag dropped for the allocation of its
       register still take lanes and count toward both limits (section Uop timing). While the pickers hold
       back single-cycle uops, waiting ones go ahead of new ones. A tag that finds no lane waits, within the
       bound of Uop timing.
   * - A core reset with a register access
     - As in Core reset. The order of the reset and an access that the core has not yet seen is free.
   * - A register-port reset with a register access
     - As in Register-port reset.
   * - A clearing write with a counter event in the cycle before it
     - The clear wins and the event is lost. An event in the cycle of the write is lost as well.
   * - A clearing write of FPHOLD with an FPHOLD event in the cycle before it or in its own cycle
     - As for the other counters, the clear wins and both events are lost.
   * - An FPHOLD event with a MODE write that sets or clears bit 2
     - Bit 2 acts on the events from the cycle after the write, as for the other counters. An event in the
       cycle of a write that sets bit 2 is still counted, and one in the cycle of a write that clears it is not.
   * - An FPHOLD event while FPHOLD is 0xFFFF
     - FPHOLD stays at 0xFFFF, as the other counters do, until a clearing write or a core reset.
   * - A flush in F with a uop issued on port 3 in F+1 while MODE bit 3 is set
     - The uop counts as an issue although the execution units discard it, so port 3 picks nothing in F+1.
   * - A MODE write with a dispatch group or a port-3 pick
     - The order is free. See Register map.
   * - Two completion tags for one register
     - They never meet, since a register has at most one completion outstanding.
   * - A read and a write of one register
     - The handshake allows one access at a time, so they never meet.

Pin placement
=============

The dispatch slots, the credits, the issue ports and the ALU and FP/SIMD tags leave on the south edge against
the integer datapath, in its bit-slice order with slice 0 westmost. The table below fixes that order, and the
pin-order file is made from it. Pins are placed west to east in table order, and within a row from the low
bit to the high bit. Bits is a single index or the range MSB:LSB of the top-level port. Slice s holds dispatch
slot s, issue port s and the completion tags that the datapath returns in that slice. Scalar ports are listed
with bit 0.

Integer datapath interface list
-------------------------------

=====  ===============  =====
Slice  Port             Bits
=====  ===============  =====
0      disp_credit      2:0
0      disp_valid       0
0      disp_class       1:0
0      disp_single      0
0      disp_func        9:0
0      disp_dst_valid   0
0      disp_dst         7:0
0      disp_src0_valid  0
0      disp_src0        7:0
0      disp_src1_valid  0
0      disp_src1        7:0
0      disp_imm         19:0
0      disp_rob         7:0
0      disp_lsq         5:0
0      iss_valid        0
0      iss_func         9:0
0      iss_dst_valid    0
0      iss_dst          7:0
0      iss_src0_valid   0
0      iss_src0         7:0
0      iss_src1_valid   0
0      iss_src1         7:0
0      iss_imm          19:0
0      iss_rob          7:0
0      iss_lsq          5:0
0      alu_tag_valid    0
0      alu_tag          7:0
1      disp_valid       1
1      disp_class       3:2
1      disp_single      1
1      disp_func        19:10
1      disp_dst_valid   1
1      disp_dst         15:8
1      disp_src0_valid  1
1      disp_src0        15:8
1      disp_src1_valid  1
1      disp_src1        15:8
1      disp_imm         39:20
1      disp_rob         15:8
1      disp_lsq         11:6
1      iss_valid        1
1      iss_func         19:10
1      iss_dst_valid    1
1      iss_dst          15:8
1      iss_src0_valid   1
1      iss_src0         15:8
1      iss_src1_valid   1
1      iss_src1         15:8
1      iss_imm          39:20
1      iss_rob          15:8
1      iss_lsq          11:6
1      alu_tag_valid    1
1      alu_tag          15:8
2      disp_valid       2
2      disp_class       5:4
2      disp_single      2
2      disp_func        29:20
2      disp_dst_valid   2
2      disp_dst         23:16
2      disp_src0_valid  2
2      disp_src0        23:16
2      disp_src1_valid  2
2      disp_src1        23:16
2      disp_imm         59:40
2      disp_rob         23:16
2      disp_lsq         17:12
2      iss_valid        2
2      iss_func         29:20
2      iss_dst_valid    2
2      iss_dst          23:16
2      iss_src0_valid   2
2      iss_src0         23:16
2      iss_src1_valid   2
2      iss_src1         23:16
2      iss_imm          59:40
2      iss_rob          23:16
2      iss_lsq          17:12
3      disp_valid       3
3      disp_class       7:6
3      disp_single      3
3      disp_func        39:30
3      disp_dst_valid   3
3      disp_dst         31:24
3      disp_src0_valid  3
3      disp_src0        31:24
3      disp_src1_valid  3
3      disp_src1        31:24
3      disp_imm         79:60
3      disp_rob         31:24
3      disp_lsq         23:18
3      iss_valid        3
3      iss_func         39:30
3      iss_dst_valid    3
3      iss_dst          31:24
3      iss_src0_valid   3
3      iss_src0         31:24
3      iss_src1_valid   3
3      iss_src1         31:24
3      iss_imm          79:60
3      iss_rob          31:24
3      iss_lsq          23:18
3      fp_tag_valid     0
3      fp_tag           7:0
=====  ===============  =====

North edge
----------

The load tags come from the load-store unit. Their pins are centred on the north edge in this order, west to
east. In the ``strip`` revision they keep their order and x positions on the lowered edge.

=================  ====
Port               Bits
=================  ====
``ld_tag_valid``   0
``ld_tag``         7:0
=================  ====

West edge
---------

The west pins are placed from south to north in table order, the low group from the south-west corner and the
upper group above it.

=====  =================  ====
Group  Port               Bits
=====  =================  ====
low    ``clk``            0
low    ``rst_n``          0
low    ``reg_clk``        0
low    ``reg_rst_n``      0
low    ``reg_req``        0
low    ``reg_we``         0
low    ``reg_addr``       3:0
low    ``reg_wdata``      31:0
low    ``reg_ack``        0
low    ``reg_rdata``      31:0
upper  ``flush_valid``    0
upper  ``flush_rob``      7:0
upper  ``scan_en``        0
upper  ``scan_in``        7:0
upper  ``scan_out``       7:0
=====  =================  ====

The south and west pins stay in place in both revisions.
