=========================
Essexite-IQ specification
=========================

Essexite-IQ is the issue queue of the efficiency core. It is one flat level, ``essexite_iq``, built in ASAP7
for a 937.5 MHz core clock. Rename hands it up to four uops a cycle, already mapped to 256 physical registers
that integer and FP/SIMD share. The block tracks when the sources of each uop become ready and issues up to four
uops a cycle on four ports: ALU 0, ALU 1, load/store and FP/SIMD.

Wakeup is direct. A source whose producer is still in flight writes its entry index and operand side into the
producer's row of a successor-pointer table. When the producer completes, its row is read and the named ready
bits are set, with no tag compare over the queue. This follows the direct wakeup scheme of "Instructions-Wake-Up
Mechanisms: Power and Timing Evaluation" (section 5), including its status of none, one or many consumers per
register, and the banking of its mapping table (section 5.1). Where the paper keeps one pointer per register
and a second table for registers with several consumers, a row here holds five pointers. A source that cannot
leave a pointer waits in an eight-entry tag CAM instead, the structure whose cost the paper measures in section
4.1.

The port-level behaviour, the register map and the pin order are defined in Essexite-IQ interface. The block
ships in two revisions from one netlist: ``base`` in the full outline and ``strip`` in an outline shortened from
the north.

=================================  ====================================================
Item                               Value
=================================  ====================================================
Queue entries                      ``ENTRIES``, 40 planned, 32 to 48 accepted
Physical registers                 256, in eight pointer banks of 32 rows
Pointers a row                     5
Pointer table                      16 macros ``fakeregfile_32x46``, two copies a bank
Tag CAM                            8 entries
Relink buffer                      8 records
Wakeup lanes                       4 a cycle, at most 2 a bank
Dispatch queue                     4 groups (the D0 register and a 3-group skid buffer)
Payload                            71 bits an entry, 4 write and 4 read ports
=================================  ====================================================

Pipeline
========

A uop presented in cycle A passes the stages below. The stages after D2 are counted from the cycle in which the
uop is picked.

======  =====================  ==================================================================================
Stage   Cycle                  Work
======  =====================  ==================================================================================
D0      A                      The group on the dispatch pins is written into the dispatch queue.
D1      A+1                    Scoreboard read for eight sources, classification of each source, entry
                               allocation, ALU steering, payload and entry-state write, age update, pointer-append
                               arbitration and merging, CAM allocation, relink, scoreboard updates.
D2      A+2                    Pointer appends written into both copies of one row a bank.
P       A+2 at the earliest    Four pickers grant. Granted entries are freed. Single-cycle ALU grants register
                               their lane tags (destination and age).
W1      P+1                    Wakeup lanes chosen, bank read addresses driven, scoreboard set ready, CAM compare.
                               Payload of the granted entries read into the issue registers.
W2      P+2                    Row data decoded into pointer wakeups. Entry ready bits set at the end of W2.
Out     P+2                    ``iss_*`` driven from the issue registers.
======  =====================  ==================================================================================

The table below follows a single-cycle producer and a consumer of its result, presented in one group in cycle 0.
The consumer is picked three cycles after the producer.

=====  ========================================  ========================================
Cycle  Producer                                  Consumer
=====  ========================================  ========================================
0      presented                                 presented
1      D1, entry written                         D1, linked to the producer's row
2      P, picked, lane tag registered            D2, pointer written
3      W1, payload read, row read                waiting
4      on ``iss_*``, W2, row decoded             ready bit set at the end of the cycle
5                                                P, picked
6                                                W1, payload read
7                                                on ``iss_*``
=====  ========================================  ========================================

Two loops set the clock. The wakeup loop runs from the grant in P through the row read in W1 and the decode in
W2 back to the pickers. The dispatch loop runs from the scoreboard read in D1 through the classification to
the scoreboard write in the same cycle. The tag of a single-cycle lane is taken from the entry state beside the
pickers and registered in P. W1 therefore starts from flops.

Units
=====

Dispatch queue and credits
--------------------------

The dispatch queue holds four groups. Position 0 is the D0 register and positions 1 to 3 are the skid buffer,
each skid position behind its own clock gate. Each cycle the group on the pins, if it has a valid slot, is
written into the first position that is free after this cycle's pop. When D1 takes the group in position 0,
the others shift down by one. D1 reads position 0 only, which keeps a read multiplexer out of its path.

The credit logic keeps two counts. The spare count is the number of free entries less the slots granted and not
yet written into entries. The reservation count is the number of groups granted and either on their way over
the pins or waiting in the queue. The credit computed in cycle t and driven in t+1 is 0 in reset, in flush
recovery, in a relink pause or when four groups are reserved, and otherwise the smaller of 4 and the spare
count. When a group arrives, the slots of its credit that rename did not use are returned, and a group without a
valid slot releases its reservation. Slots removed from the queue by a flush are returned as well.

The queue depth follows from the credit round trip. A credit computed in cycle c is driven in c+1, its group is
presented in c+3 and written into a queue position at the end of that cycle, and D1 takes it in c+4 at the
earliest. The credit computed in c+4 is the first that can see the position free again. Each position therefore
serves one grant every four cycles, and one group a cycle needs four positions. The D0 register is one of them,
which leaves three for the skid buffer. The same count covers a pause. If D1 takes no group from cycle s on, the
credit computed in s is 0, but the credits driven in s-2, s-1 and s were granted, so three groups arrive after
the group that waits in D0.

Source classification
---------------------

D1 reads the scoreboard for the eight sources of a group, numbered j = 2 * slot + side in program order. A
source exists if its slot is valid and its valid bit is set. Otherwise it is ready. Each source that exists is
classified in this order.

#. Intra-group. If an earlier slot of the group writes the source's register (the latest such slot), that slot
   is the producer. The register's status is none with a fill count of 0, and the source links as in step 4.
   Such a source is never bypassed.
#. Ready. The scoreboard shows the register ready.
#. Late. The register is the register of a wakeup lane granted in W1 in this same cycle. The source neither
   appends nor takes a CAM entry. Its ready bit is set one cycle later, together with the lane's W2 wakeups, so
   the consumer is picked no earlier than one woken from the row.
#. Link. With pointer wakeup enabled, the source's bank is ``src[2:0]`` and its row ``src[7:3]``. In each bank
   the oldest linking source wins the bank's write port for its row. Every linking source of the group that
   names the same register merges into that one write and takes slots fill, fill + 1 and so on in program
   order, where fill is the scoreboard's fill count, or 0 for an intra-group producer. A source whose slot
   would be 5 or more, or whose bank's port went to another row, needs a CAM entry. With pointer wakeup
   disabled, every linking source needs a CAM entry.
#. CAM. Sources that need a CAM entry take free entries in program order, lowest index first. A source that
   finds none is written into the relink buffer.

The scoreboard's fill count for a row becomes fill plus the number of sources merged into it, and each pointer
is ``{entry index[5:0], side}``. One fill value is written a bank a cycle, since each bank appends to one row.

ALU uops are steered to port 0 or 1 in D1 by the policy that bit 1 of MODE selects. Load/store uops go to port 2
and FP/SIMD uops to port 3.

Scoreboard
----------

The scoreboard holds, for each of the 256 registers, a ready bit and a 3-bit fill count from 0 to 5. The status
of the paper's scheme is derived from them. A ready register is ready, and otherwise a fill count of 0 means
none, 1 means one and 2 to 5 mean many. Reset sets every register ready with a fill count of 0.

The scoreboard has eight read ports for D1, which read the current state combinationally, and four fill read
ports for the wakeup lanes in W1. It is updated by the allocations of D1 (four destinations), the fill writes
of D1 (one a bank), the ready writes of the wakeup lanes (four) and the truncation walk (eight). For one
register in one cycle the updates take this priority.

=========  ====================================================================================================
Field      Priority, highest first
=========  ====================================================================================================
ready      allocation by D1 sets 0, else a wakeup lane sets 1, else the bit keeps its value
fill       fill write by D1 sets its value, else allocation sets 0, else the walk sets the smaller of the fill
           count and the smallest walk slot for the register, else the count keeps its value
=========  ====================================================================================================

Pointer table
-------------

The pointer table is sixteen ``ptr_ram`` wrappers, each around one ``fakeregfile_32x46``, a two-clock 1R1W
macro of 32 rows of 46 bits. Both clocks of every macro are ``clk``. Bank b holds the registers whose low three
bits are b, at row ``r[7:3]``. Each bank has copies A and B. Both are written together with the same address,
data and mask, and they are read apart. The first lane of a bank in a cycle reads copy A and the second reads
copy B.

=========  ========  ==========================================================
Bits       Field     Content
=========  ========  ==========================================================
6:0        slot 0    ``{index[5:0], side}``, side in bit 0
13:7       slot 1    as slot 0
20:14      slot 2    as slot 0
27:21      slot 3    as slot 0
34:28      slot 4    as slot 0
45:35      unused    write data 0 and mask 0, never read
=========  ========  ==========================================================

An append is written in D2 from per-bank registers that hold a valid bit, the row, a 5-bit slot mask and five
pointers. The write mask is the slot mask with each bit widened to the seven bits of its slot, and an append
writes only its slots. A read is issued in W1 for each granted lane, and its data appear in W2. The rows need no
initialization after reset, because only the slots below the register's fill count are decoded.

If a D2 append writes a row that a W1 lane reads in the same cycle, the write is cancelled in both copies. The
lane carries the cancelled slot mask and pointers into W2, where the decode takes those slots from the cancelled
write instead of the macro data. The macro is therefore never read and written at one row in one cycle, and the
consumer is woken with the lane.

The simulation model of the macro is the project's own, a module named ``fakeregfile_32x46`` with the pins of the
kit's LEF (``rdata_out[45:0]``, ``raddr_in[4:0]``, ``ren_in``, ``wdata_in[45:0]``, ``waddr_in[4:0]``,
``wen_in``, ``wmask_in[45:0]``, ``rclk``, ``wclk``). A write is a masked overwrite,
``mem[waddr] <= (mem[waddr] & ~wmask) | (wdata & wmask)``. A read is registered, ``rdata_out <= mem[raddr]``
when ``ren_in`` is high, and ``rdata_out`` becomes X when ``ren_in`` is low or when a read and a write address
one row in one cycle. The kit's model ORs each write into the row and ignores the mask, and it is never used.
The macro's timing view gives 218 ps from clock to read data and 50 ps setup and hold on each input. It exists
for the typical corner only, so its delays carry twice the derate of the cells, and timing figures through the
macros are estimates.

Wakeup lanes
------------

Four wakeup lanes are granted each cycle in W1. A lane names a register, and in W1 it sets the register ready in
the scoreboard, reads the register's row and fill count, and compares its register against the CAM. The
candidates are taken in this order.

#. The lane tags of single-cycle grants on ALU ports 0 and 1, registered in P. A lane tag whose uop a flush
   removes is dropped.
#. Fresh completion tags, registered from the pins at the end of their arrival cycle (ALU lane 0, ALU lane 1,
   FP/SIMD, load).
#. Up to four pending registers, preselected in the previous cycle.

While the pickers hold back single-cycle uops, the pending registers go ahead of the fresh tags. A candidate is
granted if fewer than four lanes, and fewer than two lanes of its bank, are already granted. Each lane reads
its row and counts toward its bank's two lanes, whatever the register's status.

In W2 each lane decodes the slots below the fill count that it read in W1 into ``{index, side}``, with the slots
of a cancelled append taken from the lane's copy of the write. CAM matches, registered at the end of W1, wake
their consumers too. The result is a wake vector of ENTRIES bits for each side, and the entries set their ready
bits at the end of W2.

Pending completions
-------------------

Each register has a pending bit. A fresh tag that is not granted a lane sets its register's bit. A preselected
register that is granted clears its bit, and so does the allocation of the register as a destination in D1,
which wins over a set in the same cycle. A pending bit cannot overflow, because a register has at most one
completion outstanding.

The preselection for the next cycle is made from the pending bits, leaving out this cycle's preselected
registers and the destinations of the valid slots in position 0 of the dispatch queue. Each bank offers its
first two pending registers from its own rotating pointer, which then moves past the last register offered.
A bank pointer that moves by one bank every cycle takes the first four registers across the banks, at most two
from a bank. The result is registered.

A tick comes every eight cycles. At each tick a register that is pending, and was also pending at the previous
tick, is old. The registered signal ``hold_single`` is 1 while any old register is pending. While it is 1 the
ALU pickers grant no single-cycle uop, which frees the lanes for the waiting completions.

The wait of a completion is bounded as follows. Let a tag for register r in bank b arrive in cycle X.

#. In X+1 the tag is a fresh candidate. If it gets a lane it is performed in X+1, which is the case whenever
   no lane contention exists. Otherwise the pending bit of r is set at the end of X+1.
#. The first tick at which r is pending comes by X+9 and the next by X+17, where r is old. ``hold_single`` is
   1 from X+18 on, for as long as r is pending, and from X+20 on no lane goes to a single-cycle tag and pending
   registers go ahead of fresh tags.
#. From X+19 on, the preselection offers at most four registers, at most two a bank, and all of them get lanes
   in the next cycle.
#. The bank pointer puts bank b first once in every eight cycles, and then bank b offers its first two pending
   registers from its own pointer. A register is left out of the preselection only while it is a candidate,
   which from X+20 on means it is being granted, or while it is a destination in position 0 of the dispatch
   queue, whose allocation will drop its pending bit.
#. Bank b has 31 registers besides r, and its pointer passes each of them at most once before it reaches r.
   Counting from X+19, bank b is first by X+26. At two registers each time, r is offered by the sixteenth
   time, by X + 26 + 15 * 8 = X+146, and it gets its lane in X+147.

The bound is stated as 160 cycles from arrival (Essexite-IQ interface, section Uop timing), which leaves a
margin over the 147 derived above.

Tag CAM and relink buffer
-------------------------

The CAM has eight entries, each holding a valid bit, an 8-bit tag, an entry index and a side. D1 writes the
entries it allocates. In W1 each valid entry is compared against the registers of the granted lanes, a matching
entry is freed at the end of W1, and its consumer is woken in W2. An entry is also freed when a flush removes its
consumer. D1 allocates from the registered free vector, in which an entry freed in one cycle appears in the
next.

The relink buffer holds eight records, each a valid bit, an entry index, a side and a register. The decision to
relink is registered. In the cycle after a source was written into the buffer, D1 takes no group and
processes the records instead, with a fresh scoreboard read through the same eight ports and the same bypass,
append and CAM rules, but without the intra-group case. Records that resolve leave the buffer, and D1 repeats
until it is empty. Keeping the CAM shortage out of the cycle in which it is found keeps the stall fan-out off
the D1 path.

The pause always ends. Because CAM entries go to sources in program order, a source that holds a CAM entry is
older than all sources in the relink buffer. Its producer is older still and waits on nothing in the buffer,
and CAM entries keep being freed.

Entries, age matrix and pickers
-------------------------------

=============================  ===================================================================
Entry field                    Content
=============================  ===================================================================
valid                          entry holds a uop
port[1:0]                      issue port chosen in D1
single                         single-cycle ALU uop
dst_valid, dst[7:0]            destination, for the lane tag
rob[7:0]                       reorder-buffer age, for the flush compare
ready (per side)               source ready
late (per side)                source bypassed in D1, ready in the next cycle
link[1:0] (per side)           0 none or ready, 1 pointer, 2 CAM, 3 relink buffer
slot[2:0] (per side)           pointer slot in the producer's row
reg[7:0] (per side)            source register, for the walk
=============================  ===================================================================

For one side of an entry the updates take this priority: a link record or an allocation write, then a late
source becoming ready, then a W2 wakeup setting ready. The valid bit is set by an allocation and cleared by a
grant at the end of P or by a flush kill in F+1.

The age matrix records, for each pair of valid entries, which was dispatched first. An allocated entry is
younger than every valid entry and than the earlier slots of its group. The request of picker p for an entry
is valid and port equal to p and both sides ready, and for the ALU pickers also not (``hold_single`` and
single). The grant is the request with no older requesting entry, at most one a port. The grants are
registered one-hot for the payload read in W1. For ports 0 and 1, a granted entry that is single-cycle and has
a destination registers its lane tag, which is its destination and age.

Payload
-------

The payload is ENTRIES words of 71 flops, the issue window of the paper's section 4.2 built from flops. Each
entry has its own clock gate, enabled when one of the four D1 write ports writes it. The four read ports are
AND-OR selections by the one-hot grants and read zero when their port has no grant.

=========  ==============  =========================
Bits       Field           Taken from
=========  ==============  =========================
70:61      func            ``disp_func``
60         dst_valid       ``disp_dst_valid``
59:52      dst             ``disp_dst``
51         src0_valid      ``disp_src0_valid``
50:43      src0            ``disp_src0``
42         src1_valid      ``disp_src1_valid``
41:34      src1            ``disp_src1``
33:14      imm             ``disp_imm``
13:6       rob             ``disp_rob``
5:0        lsq             ``disp_lsq``
=========  ==============  =========================

Issue registers
---------------

Each port has one set of issue registers behind a clock gate. At the end of W1 a port with a grant loads the
payload word and sets its valid bit, unless a flush kills the uop (see below). A port without a grant clears
its valid bit and keeps its other fields.

Flush and the truncation walk
-----------------------------

The flush pins are registered at the end of F as ``flush1``, seen in F+1, and delayed once more as ``flush2``,
seen in F+2. In F+1 every valid entry younger than ``flush1.rob`` is killed and freed. The dispatch queue kills
its younger slots, and the relink buffer and the CAM free the records of killed entries. Every killed entry side
linked by a pointer is entered into the walk vector.

From F+2 the walk visits up to eight entry sides a cycle, both sides of the lowest four entries that have a
pointer-linked side in the vector. For each it sets the fill count of the side's register to the smaller of the
count and the side's slot. The walk takes at most ENTRIES / 4 cycles, rounded up. Recovery lasts from F+1 while
``flush1`` is valid or the walk is busy, and during it D1 takes no group and no relink and the credits are 0.
The groups granted before the flush wait in the skid buffer.

In W1, a granted uop younger than ``flush1.rob`` (when ``flush1`` is valid) or ``flush2.rob`` (when ``flush2`` is
valid) is not loaded into its issue register, and a single-cycle lane tag is dropped by the same rule. Uops
picked in F or F+1 are caught this way, and from F+2 on the killed entries can no longer be picked.

The walk relies on the pointers of removed consumers lying at the tail of each row, after every pointer of a
surviving consumer. Then the smallest slot among the removed pointers of a row is the number of surviving ones,
and the order in which the walk visits them does not matter. The argument is as follows.

* D1 takes groups in program order and merges the sources of one group into a row in program order.
* No group is taken while the relink buffer holds records, so a relinked source appends before any younger
  group.
* Within a group, the sources naming one register share their fate in D1. If the oldest of them misses the row
  because the row is full or the bank's port went to another row, the younger ones miss it too. CAM entries go
  in program order, and the younger ones also go to the relink buffer when the older one does. A younger source
  therefore cannot append ahead of an older source of its own group.
* A flush removes every uop younger than a given age, so the removed consumers of a row are a youngest set.

The walk is needed because a row beyond its surviving pointers would otherwise wake entries that new uops have
taken since. A lane may read a row while the walk is still lowering its fill count. It can then wake only
killed entries, which are not allocated again before the recovery ends, and an allocation wins over a wakeup on
the entry in the same cycle.

Register port
-------------

The ``reg_clk`` side registers a request, and holds its address, write bit and write data, when it samples
``reg_req`` high while its synchronized acknowledge is low. The request crosses into ``clk`` through a
``sync_2ff``. The core side makes the access, raises its acknowledge and holds the read data. The acknowledge
crosses back through a ``sync_2ff``, and the ``reg_clk`` side drives ``reg_ack`` and ``reg_rdata`` from its own
registers. The read data, the address and the write data cross as held buses, each stable before the
synchronized signal that qualifies it arrives. When the synchronized request falls, the core side lowers its
acknowledge.

The core side holds MODE and the three counters. The counters take their events from D1: sources written into
the relink buffer, sources that took a CAM entry, and cycles in which the dispatch queue held a group that D1
did not take. A clearing write wins over an event in the same cycle.

Latency
=======

The port-level rules are stated in Essexite-IQ interface, section Uop timing. They follow from the pipeline.
A uop presented in A is written in D1 in A+1 and can be picked in A+2, read in W1 in A+3 and driven in A+4. A
single-cycle producer picked in G drives its lane in W1 in G+1, the consumers' ready bits are set at the end of
W2 in G+2, and a consumer is picked in G+3. A tag arriving in X is registered, takes a lane in W1 in X+1, and
its consumers are picked in X+3 at the earliest. A source that meets its producer's lane in D1, or an append
that meets it in D2, keeps the same timing through the late bypass and the cancelled write.

Each exception to these figures has one cause.

* An older ready uop of the same port wins the pick.
* The group waits in the dispatch queue, because an older group is there or D1 is paused for relink or for
  flush recovery.
* A source that waits in the relink buffer is ready only once its record resolves.
* While ``hold_single`` is 1 the ALU pickers grant no single-cycle uop. A single-cycle consumer then waits
  beyond the three cycles.
* A completion tag that loses its lane to contention waits as a pending register, within the bound derived
  under Pending completions.

Single-cycle lanes do not wait. There are at most two in a cycle, they have the first claim on the lanes, and
the two copies of a bank let both read one bank.

Special cases
=============

Resets
------

Each reset acts on its own domain. Both resets are synchronous, since the scan flops of ASAP7 have no
asynchronous reset.

``rst_n`` returns each core-domain flop that has a reset to its reset value. The queue and the dispatch queue
are empty, all registers are ready with a fill count of 0 and no pending bit, the CAM and the relink buffer are
free, the counters are 0, MODE is 0x00000001, the steering alternation starts at port 0, the credit is 0 and no
port is valid. The payload, the data fields of the issue registers, the pointer rows and the synchronizers have
no reset. Rows need none because no fill count names a slot. A clock gate that serves a flop with a reset has
the reset ORed into its enable, to make the flop load its reset value where the gate would otherwise stay
closed. The
core side of the register port keeps its acknowledge and held read data through ``rst_n`` while the synchronized
request is high, to avoid a short acknowledge pulse on the ``reg_clk`` side. It makes no access while ``rst_n`` is
asserted. An access acknowledged before the reset is undone by it, and a request still waiting is served after
it. The ``reg_clk`` side is not affected.

``reg_rst_n`` resets the ``reg_clk`` side only: its request register and held buses, and ``reg_ack``. A transfer
that it had already started is still made in the core. The core side sees the synchronized request fall and
lowers its acknowledge, and the ``reg_clk`` side starts no new transfer until the synchronized acknowledge is
low. A stale acknowledge is therefore not taken as an answer. The core keeps dispatching and issuing throughout.

Mode changes
------------

A write to MODE takes effect in the core in the cycle after the write is made. Clearing the pointer wakeup enable
makes each linking source take a CAM entry or the relink buffer. Pointers already in the rows are still
performed, and fill counts stay valid, which allows the bit to be set again at any time. Changing the steering
policy applies to the groups that D1 takes from then on. The alternation does not advance while the slot policy
is selected. The counter freeze stops counting and leaves clearing writes working.

Clocking, scan and clock gating
===============================

=======================  ======  =============  ===========  ===============================================
Clock                    Mode    Period         Uncertainty  Use
=======================  ======  =============  ===========  ===============================================
``clk``                  func    1.066667 ns    32 ps setup  every flop but the ``reg_clk`` side, both
                                 (937.5 MHz)    8 ps hold    clocks of every macro
``reg_clk``              func    10 ns          as ``clk``   ``reg_clk`` side of the register port,
                                                             asynchronous to ``clk``
``clk`` and ``reg_clk``  shift   10 ns          as ``clk``   scan shift with ``scan_en`` at 1
=======================  ======  =============  ===========  ===============================================

The core clock is an eighth of the LPDDR5X 7,500 MT/s rate, so the cluster fabric stays synchronous. ``clk``
enters low on the west edge, and a trunk takes it to the centre of the middle band, where the tree is built.
The macros' clock pins join the register tree after it is built, to avoid balancing them on a tree of their
own.

The only crossing is the register port. Its two ``sync_2ff`` are two flops without reset. The held buses are
constrained with a maximum delay of one ``clk`` period in each direction and are otherwise not timed between the
clocks. Each bus is launched with or before the signal that qualifies it, and that signal needs at least two
edges of the receiving clock to pass its synchronizer.

Clock gates are ``clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R``. They serve each payload entry, the issue
registers, the skid buffer positions and the counters. Their test enable is ``scan_en``.

The flow replaces every flop with a scan flop and stitches eight chains of equal length by location after the
first global placement of ``base``. The ``reg_clk`` flops end chain 7 behind a lockup latch. ``strip`` takes the
scan-inserted netlist of ``base`` unchanged and is proved equivalent to it. Both revisions therefore share one
netlist and one chain order.

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF. SLVT cells are at most 25% of
the cells. The port budgets are given in Essexite-IQ interface.

W1 and D1 are the paths at risk. W1 starts from flops, namely the lane tags and grants registered in P, the
preselected pending registers and the registered fresh tags. D1 carries the scoreboard read, the bypass compare
and the classification. If D1 does not close, it is split in two and the payload is read in P straight from the
grant, which keeps the four cycles from arrival to issue.

Floorplan
=========

The outline is fixed from the first placed area, and the figures below are the estimates that the derivation
starts from. The core is about 1.8 wide to 1 tall at 42% utilization, counting standard cells and macros.

=========================================  ===============================================
Quantity                                   Estimate
=========================================  ===============================================
Synthesized cells                          about 50,000, of which about 8,000 flops
Flop area (scan flop, 0.3645 um2)          about 2,920 um2
Other cells (0.075 um2 on average)         about 3,150 um2
Clock tree and repair growth               8%
Hold buffers at the macro inputs           about 3,000 cells, about 220 um2
Placed standard-cell area                  about 6,770 um2
Macro area (16 x 6.08 x 16.8 um)           1,634 um2
Core area at 42%                           about 20,000 um2
Core width and height                      about 190 x 105 um
=========================================  ===============================================

The width is the square root of 1.8 times the core area, and both sizes are rounded to the placement grid of
0.054 um sites and 0.27 um rows. A margin of 1.08 um, four rows, surrounds the core for the pins. The ``strip``
core keeps the width and is 42/47 of the ``base`` height, about 93.8 um, rounded up to whole rows so that its
utilization stays at or below 47%. It loses 10.6% of the height, about 11.2 um, from the north.

No macro lies in the top 12% of the ``base`` height, about 12.6 um. The keep-out leaves at least 1.4 um between
the macros and the ``strip`` edge, and all macros, south pins and west pins stay in place in both revisions.

The 16 macros sit in two rows of eight above the middle band, centred, banks 0 to 3 in the lower row and 4 to 7
in the upper row, each row in bank order from west to east. Copies A and B of a bank stand side by side with
their pin edges facing a channel between them. Because the macro's pins lie on its west edge, copy A is mirrored
about the vertical axis (MY) and copy B is placed unrotated (R0). Each channel holds its bank's hold buffers, D2
registers and read decode. At up to 490 hold buffers, 46 D2 flops and about 200 decode cells a bank, about 68
um2, the channel needs about 8 um for 50% density over the 16.8 um of a macro, and it is set to 8.64 um (160
sites). Neighbouring banks stand back to back 2.16 um apart, which the 1.08 um placement halos of the two macros
fill. A row is then about 90 um wide, and the space beside the rows is open to the scoreboard. The two rows
abut, since the macros have no pins on their top and bottom edges, and together stand 33.6 um tall.

The south band holds the dispatch queue, the payload and the issue registers, bit-sliced under their pins. The
middle band holds the entry state, the age matrix, the pickers, the scoreboard, the dispatch logic and the CAM.
Each band is as tall as its measured unit area needs for about 50% local density, that is its area divided by
half the core width. The south band holds about 2,840 um2 and comes to about 30 um. The middle band holds about
2,900 um2 and would come to about 31 um. The scoreboard moves partly beside the macro rows, which leaves the
middle band about 25 um tall. The macro rows then start about 55 um above the core's south edge and end at
about 89 um, below the keep-out line at about 92.4 um. The local density is kept near 50%, above the 42%
average, so that the top margin of ``base`` stays nearly empty and ``strip`` places the same cells without
crowding.

The 618 south pins are spread at an even pitch over the south edge in table order, so that each slice of the
integer datapath takes about a quarter of it. The west pins sit low on the west edge, and the nine load-tag pins
are centred on the north edge. The south and north pins are on M3 and the west pins on M4. Signals use M1 to M7
only, M1 inside the cells and M2 to M7 for routing.

Power grid
==========

Followpin rails run on M1 and M2, straps on M5 and M6, and a top mesh on M7 and M8. The M8 straps are the
block's supply pins. The M5 straps also run over the macros, at a pitch that puts at least two straps of each
supply across each macro, and they join the macro's M4 supply stripes with vias.

The static drop is within 3% of the supply per rail, 19 mV at 0.63 V, with 1.5 mW taken for each macro and
the cell power from the activity of the sustained workload. As the block is one flat level, its grid takes the
whole limit, measured from the M8 pins.

Size
====

The table gives the expected cell counts at 40 entries. ENTRIES is set from the first synthesis count, which is
recorded in runs/.

==============================  =================
Unit                            Cells
==============================  =================
Payload                         about 14,300
Scoreboard and its read ports   about 13,000
Wakeup and decode               about 7,000
Dispatch                        about 5,500
Age matrix and pickers          about 4,500
Other units                     about 5,700
Total                           about 50,000
==============================  =================

The hold buffers come on top in layout. Of the 104 inputs of each macro, the 22 mask and data bits of the
unused field are constant, which leaves about 1,300 switching inputs for the 16 macros and 2,600 to 3,900 hold
buffers at two or three a pin.

Departures from Essexite-IQ architecture
========================================

Four decisions differ from Essexite-IQ architecture (section Units).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Decision
     - Reason
   * - The payload holds 71 bits an entry, not 74.
     - The class and the single-cycle flag are kept in the entry state, where the pickers need them.
   * - Every lane reads its row and counts toward its bank's two lanes, whatever the register's status, and W2
       decodes only the slots below the fill count.
     - Reading the status before driving the macro address would lengthen W1.
   * - Fresh completion tags compete for lanes in the W1 cycle after they arrive. Only tags that lose become
       pending, and pending registers are preselected a cycle ahead.
     - W1 keeps starting from flops.
   * - The status is stored as a ready bit and the fill count.
     - None, one and many follow from the fill count. Status and count cannot disagree, and a register needs
       four bits instead of five.

Verification
============

A cycle-level reference model and the self-checking top-level testbench ``essexite_iq_tb`` are written from this
specification and the interface. The testbench checks each issued uop against the model. Each uop is issued
once unless removed, never before its sources are ready, and as the oldest ready uop of its port, and the
latency rules hold with their exceptions. Each run is chosen by a plusarg.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - Sustained mix that keeps every port busy, with at least half of the uops waiting on an in-flight
       producer, so that pointers, merges, CAM entries and full rows all occur. It reports the issue and
       dispatch rates over its steady state (goal 3.9 a cycle each) and gives the activity for power.
   * - ``test=latency``
     - Consumers in D1 in every cycle from two before to two after their producer's W1, for single-cycle
       producers and for tags, with the earliest pick asserted.
   * - ``test=flush``
     - Flushes at every stage, with groups arriving in each of the three cycles after a flush and appending
       to rows that the walk truncates.
   * - ``test=cam_full``
     - Full CAM and relink pauses.
   * - ``test=skid``
     - Dispatch pauses at the full credit rate, with no uop lost.
   * - ``test=rows``
     - Full rows and rows reused after their first consumers.
   * - ``test=pending_bank``
     - All four completion inputs aimed at one bank while both ALU ports issue single-cycle uops into it,
       with the 160-cycle bound asserted.
   * - ``test=dead_load``
     - A load whose value has no consumer, its tag starved and its register allocated again.
   * - ``test=reset_core``
     - Core reset in mid-traffic and in each phase of a register access, with an access in the first cycle
       after it.
   * - ``test=reset_reg``
     - Register-port reset in mid-traffic, with an access in the first cycle after it.
   * - ``test=modes``
     - Mode changes in mid-traffic.
   * - ``test=regport``
     - Handshake, register map, counters and clearing writes.
