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
Queue entries                      ``ENTRIES`` = 32, set from the first synthesis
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

A uop presented in cycle A passes the stages below. D1a and D1b together are called D1 where the split does
not matter. The stages from P on are counted from the cycle in which the uop is picked.

======  =====================  ==================================================================================
Stage   Cycle                  Work
======  =====================  ==================================================================================
D0      A                      The group on the dispatch pins is written into the dispatch queue.
D1a     A+1                    Scoreboard read for eight sources, registered. The group in position 0 of the
                               dispatch queue moves into the D1b register.
D1b     A+2                    Correction of the read, classification of each source, entry allocation, ALU
                               steering, payload and entry-state write, age update, pointer-append arbitration
                               and merging, CAM allocation, relink, scoreboard updates.
D2      A+3                    Pointer appends written into both copies of one row a bank.
P       A+3 at the earliest    Four pickers grant. Payload of the granted entries read into the issue registers.
                               Granted entries are freed. Single-cycle ALU grants register their lane tags
                               (destination and age).
W1      P+1                    Wakeup lanes chosen, bank read addresses driven, scoreboard set ready, CAM compare.
W2      P+2                    Row data decoded into pointer wakeups. Entry ready bits set at the end of W2.
Out     P+1                    ``iss_*`` driven from the issue registers.
======  =====================  ==================================================================================

The table below follows a single-cycle producer and a consumer of its result, presented in one group in cycle 0.
The consumer is picked three cycles after the producer and appears on ``iss_*`` three cycles after it.

=====  ========================================  ========================================
Cycle  Producer                                  Consumer
=====  ========================================  ========================================
0      presented                                 presented
1      D1a, scoreboard read                      D1a, scoreboard read
2      D1b, entry written                        D1b, linked to the producer's row
3      P, picked, payload read, lane tag         D2, pointer written
       registered
4      on ``iss_*``, W1, row read                waiting
5      W2, row decoded                           ready bit set at the end of the cycle
6                                                P, picked, payload read
7                                                on ``iss_*``
=====  ========================================  ========================================

Two loops set the clock. The wakeup loop runs from the grant in P through the row read in W1 and the decode in
W2 back to the pickers. The dispatch loop runs from the registered read in D1b through the corrections and the
classification to the scoreboard writes of the same cycle, while the read for the next group takes D1a on its
own. The tag of a single-cycle lane is taken from the entry state beside the pickers and registered in P, so
W1 starts from flops. P carries the pick and the payload read into the issue registers.

Units
=====

Dispatch queue and credits
--------------------------

The dispatch queue holds four groups. Position 0 is the D0 register and positions 1 to 3 are the skid buffer,
each skid position behind its own clock gate. Each cycle the group on the pins, if it has a valid slot, is
written into the first position that is free after this cycle's pop. D1a pops position 0 into the D1b register
when that register is empty or D1b takes its group in this cycle, and the other positions shift down by one.
D1a reads position 0 only, which keeps a read multiplexer out of its path. The D1b register holds one more
group, which the credits do not count.

The credits count groups and reserve no entries. The reservation count is the number of groups granted and not
yet popped by D1a, either on their way over the pins or waiting in positions 0 to 3. The credit computed in
cycle t and driven in t+1 is 0 in reset, in flush recovery, in a relink pause or when four groups are reserved,
and 4 otherwise. A grant that arrives without a valid slot keeps its reservation to the end of the cycle in which
it was due, since the credit logic counts the grant of t-2 without looking at the pins, and a group whose slots
a flush removes releases its position. D1b takes a group only when the free entries, counted from the
registered free vector, are at least its valid slots, and otherwise holds it. An entry whose uop is picked in
P counts as free for D1b from P+2. The pops then stop, the queue fills, and the credit falls to 0 once four
groups are reserved.

The queue depth follows from the credit round trip. A credit computed in cycle c is driven in c+1, its group is
presented in c+3 and written into a queue position at the end of that cycle, and D1a pops it in c+4 at the
earliest. The credit computed in c+4 is the first that can see the position free again. Each position therefore
serves one grant every four cycles, and one group a cycle needs four positions. The D0 register is one of them,
which leaves three for the skid buffer. The same count covers a pause. If D1a pops no group from cycle s on,
the credit computed in s is 0, because the groups granted in s-4 to s-1 are reserved. The credits driven in s-2,
s-1 and s were granted, so three groups arrive after the group that waits in position 0, and the skid buffer
takes them.

Source classification
---------------------

D1a reads the scoreboard for eight sources, numbered j = 2 * slot + side in program order, and registers the
result. While the relink buffer holds records it reads their registers, and D1b resolves them in the next cycle.
Otherwise it reads the sources of the group that D1b holds, when D1b does not take that group in this cycle, and
else those of the group in position 0 of the dispatch queue.

D1b uses a read only if it was made in the previous cycle for the same group or records and outside flush
recovery. The read misses the scoreboard updates of that cycle, and D1b corrects it for them with the
scoreboard's own priorities, so that it sees the state that a read in its own cycle would give. The truncation
walk needs no correction, because no read made in recovery is used.

=====  ==========================================================================================================
Field  Corrected value, highest priority first
=====  ==========================================================================================================
ready  0 if the previous D1b allocated the register as a destination, else 1 if a wakeup lane performed it in the
       previous cycle, else the read
fill   the value that the previous D1b wrote for the register, else 0 if the previous D1b allocated it, else the
       read
=====  ==========================================================================================================

D1b takes its group when the group's read is fresh, the relink buffer is empty, recovery is not active and the
free entries are at least the group's valid slots. Each of these comes from a register. A source exists if its
slot is valid and its valid bit is set. Otherwise it is ready. Each source that exists is classified in this
order.

#. Intra-group. If an earlier slot of the group writes the source's register (the latest such slot), that slot
   is the producer. The register's status is none with a fill count of 0, and the source links as in step 3.
#. Ready. The corrected read shows the register ready.
#. Link. With pointer wakeup enabled, the source's bank is ``src[2:0]`` and its row ``src[7:3]``. In each bank
   the oldest linking source wins the bank's write port for its row. Every linking source of the group that
   names the same register merges into that one write and takes slots fill, fill + 1 and so on in program
   order, where fill is the corrected fill count, or 0 for an intra-group producer. A source whose slot would be
   5 or more, or whose bank's port went to another row, needs a CAM entry. With pointer wakeup disabled, every
   linking source needs a CAM entry.
#. CAM. Sources that need a CAM entry take free entries in program order, lowest index first. A source that
   finds none is written into the relink buffer.

A wakeup lane that performs a register in W1 in the same cycle as D1b is not seen by the classification, and
the source links as if the register were still waiting. It is caught a cycle later. The entries compare each
side written in the previous cycle that is not ready against the registers of the previous cycle's lanes, and
set a matching side ready at the end of the cycle, together with that lane's W2 wakeups. The consumer is
therefore picked no earlier than one woken from the row. In the same cycle the CAM frees an entry written in
the previous cycle whose register matches one of those lanes. A pointer that such a source appended stays in the
row and in its fill count. It does no harm, because the row is not read again before the register is allocated
as a destination, and the allocation sets the count to 0.

The scoreboard's fill count for a row becomes fill plus the number of sources merged into it, and each pointer
is ``{entry index[5:0], side}``. One fill value is written a bank a cycle, since each bank appends to one row.

ALU uops are steered to port 0 or 1 in D1b by the policy that bit 1 of MODE selects. Load/store uops go to port 2
and FP/SIMD uops to port 3.

Scoreboard
----------

The scoreboard holds, for each of the 256 registers, a ready bit and a 3-bit fill count from 0 to 5. The status
of the paper's scheme is derived from them. A ready register is ready, and otherwise a fill count of 0 means
none, 1 means one and 2 to 5 mean many. Reset sets every register ready with a fill count of 0.

The scoreboard has eight read ports for D1a, which read the current state combinationally, and four fill read
ports for the wakeup lanes in W2. It is updated by the allocations of D1b (four destinations), the fill writes
of D1b (one a bank), the ready writes of the wakeup lanes (four) and the truncation walk (one a bank). For one
register in one cycle the updates take this priority.

=========  ====================================================================================================
Field      Priority, highest first
=========  ====================================================================================================
ready      allocation by D1b sets 0, else a wakeup lane sets 1, else the bit keeps its value
fill       fill write by D1b sets its value, else allocation sets 0, else the walk sets the smaller of the fill
           count and the walk slot for the register, else the count keeps its value
=========  ====================================================================================================

The walk writes the fill count only. A register that a lane has performed therefore stays ready while the walk
lowers its count, in the same cycle as the lane or after it, and a later reader finds it ready.

Pointer table
-------------

The pointer table is sixteen ``ptr_ram`` wrappers, each around one ``fakeregfile_32x46``, a two-clock 1R1W
macro of 32 rows of 46 bits. Both clocks of every macro are ``clk``. Bank b holds the registers whose low three
bits are b, at row ``r[7:3]``. Each bank has copies A and B. Both are written together with the same address,
data and mask, and they are read apart, by the lanes as given under Wakeup lanes.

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
the scoreboard, reads the register's row, and compares its register against the CAM. The fill count is read in
W2, in the cycle that decodes the row, so a walk that lowers it in W1 already limits the decode. The
candidates are taken in this order.

#. The lane tags of single-cycle grants on ALU ports 0 and 1, registered in P. A lane tag whose uop a flush
   removes is dropped.
#. Fresh completion tags, registered from the pins at the end of their arrival cycle (ALU lane 0, ALU lane 1,
   FP/SIMD, load).
#. Up to four pending registers, preselected in the previous cycle.

While the pickers hold back single-cycle uops, the pending registers go ahead of the fresh tags. A candidate is
granted if fewer than four lanes, and fewer than two lanes of its bank, are already granted. Each lane reads
its row and counts toward its bank's two lanes, whatever the register's status.

The valid candidates of a bank are counted in this order, and a dropped lane tag or preselected register keeps
its place but reads nothing. In W1, copy A of bank b is read at the row of the first candidate of the bank
exactly when that candidate is granted and not dropped, and copy B at the row of the second candidate under the
same condition. The lane records which copy it read, and W2 decodes that copy's data. In any other cycle the
copy's read enable is low, since W2 uses no data from it. A dropped first candidate therefore leaves copy A
unread, and the lane behind it reads copy B.

In W2 each lane reads the register's fill count and decodes the slots below it into ``{index, side}``, with the slots
of a cancelled append taken from the lane's copy of the write. CAM matches, registered at the end of W1, wake
their consumers too. The result is a wake vector of ENTRIES bits for each side, and the entries set their ready
bits at the end of W2.

The registers of each cycle's lanes are kept for one more cycle. D1b corrects its read with them, and the
entries and the CAM compare against them to catch a source that met its lane in D1b.

Pending completions
-------------------

Each register has a pending bit. A fresh tag that is not granted a lane sets its register's bit. A preselected
register that is granted clears its bit, and so does the allocation of the register as a destination in D1b,
which wins over a set in the same cycle. A pending bit cannot overflow, because a register has at most one
completion outstanding.

The preselection for the next cycle is made from the pending bits, leaving out this cycle's preselected
registers. Each bank offers one register, the first pending one after its own pointer in rotating order. A
bank pointer that moves by one bank every cycle takes the offers of the first four banks from it that have
one, and the result is registered. The pointer of a bank moves to the register it offered only when the
preselection takes it, so a register that was offered but not taken stays ahead of the pointer.

A preselected register is dropped in W1 if D1b allocates it in the same cycle or allocated it in the previous
cycle. An allocation two cycles earlier has already cleared the pending bit ahead of the preselection. A lane
left to perform in the cycle of the allocation would look, to the entries' and the CAM's compare of the next
cycle, like the wakeup of the new producer, and would wake or free its consumers of the same group before that
producer has run. No other register is left out. A destination of a group that D1b has not yet taken stays eligible, because a relink
pause can keep that group waiting until the register has had its lane.

A tick comes every 32 cycles. At each tick a register that is pending, and was also pending at the previous
tick, is old, which takes a wait of 33 to 64 cycles. The registered signal ``hold_single`` is 1 while any old
register is pending. While it is 1 the ALU pickers grant no single-cycle uop, which frees the lanes for the
waiting completions, and pending registers go ahead of fresh tags.

The wait of a completion is bounded as follows. Let a tag for register r in bank b arrive in cycle X.

#. In X+1 the tag is a fresh candidate. If it gets a lane it is performed in X+1, which is the case whenever
   no lane contention exists. Otherwise the pending bit of r is set at the end of X+1.
#. The first tick at which r is pending comes by X+33 and the next by X+65, where r is old. ``hold_single`` is
   1 from X+66 on, for as long as r is pending, and from X+67 on no lane goes to a single-cycle tag and pending
   registers go ahead of fresh tags.
#. From X+67 on, the preselection offers at most four registers, one a bank, and each of them gets a lane in
   the next cycle, also one that is dropped there.
#. A pending register is left out of the preselection only in the cycle in which it is a candidate, which from
   X+67 on is the cycle of its lane. Until r gets its lane, bank b therefore has an offer in every cycle. Bank b
   is among the first four banks from the bank pointer in four of every eight cycles, and the preselection
   then takes its offer whatever the other banks offer. From X+67 on, the preselection thus takes a register
   of bank b at least four times in every eight cycles.
#. Each take moves the pointer of bank b forward to the register taken, and the pointer cannot pass r while r
   is pending. Bank b has 31 registers besides r, and wherever the pointer stood at X+67, each of them is taken
   at most once before r. The preselection therefore takes r by its 32nd take of bank b, within the 64 cycles
   from X+67 to X+130, and r gets its lane by X+131.

The bound is 200 cycles from arrival (Essexite-IQ interface, section Uop timing), which leaves a margin over the
131 derived above, and the testbench asserts it. The 32-cycle tick raises the derived figure above the 83
cycles that an 8-cycle tick would give.

Tag CAM and relink buffer
-------------------------

The CAM has eight entries, each holding a valid bit, an 8-bit tag, an entry index and a side. D1b writes the
entries it allocates. In W1 each valid entry is compared against the registers of the granted lanes, a matching
entry is freed at the end of W1, and its consumer is woken in W2. An entry written in the previous cycle is also
compared against the previous cycle's lanes and freed on a match (see Source classification). An entry is also
freed when a flush removes its consumer. D1b allocates from the registered free vector, in which an entry freed
in one cycle appears in the next.

The relink buffer holds eight records, each a valid bit, an entry index, a side and a register. The decision to
relink is registered. While the buffer holds records, D1b takes no group. D1a reads the records' registers in
the cycle after they are written, and D1b resolves them in the cycle after that with the same corrections,
append and CAM rules, but without the intra-group case. Records that resolve leave the buffer, and D1b repeats
until it is empty. Keeping the CAM shortage out of the cycle in which it is found keeps the stall fan-out off
the D1b path.

The pause always ends. Because CAM entries go to sources in program order, a source that holds a CAM entry is
older than all sources in the relink buffer. Its producer is older still and waits on nothing in the buffer,
and CAM entries keep being freed. Hold-back cannot stop that producer for long either, because a pending register
gets its lane within the bound whatever D1b does, and ``hold_single`` then falls.

Entries, age matrix and pickers
-------------------------------

=============================  ===================================================================
Entry field                    Content
=============================  ===================================================================
valid                          entry holds a uop
port[1:0]                      issue port chosen in D1b
single                         single-cycle ALU uop
dst_valid, dst[7:0]            destination, for the lane tag
rob[7:0]                       reorder-buffer age, for the flush compare
ready (per side)               source ready
link[1:0] (per side)           0 ready or no source when written, 1 pointer (kept when the side is
                               woken), 2 CAM, 3 relink buffer
slot[2:0] (per side)           pointer slot in the producer's row
reg[7:0] (per side)            source register, for the walk
=============================  ===================================================================

For one side of an entry a link record or an allocation write wins over a W2 wakeup and over the catch of a
lane met in D1b, both of which set the side ready. The valid bit is set by an allocation and cleared by a grant
at the end of P or by a flush kill in F+1.

The age matrix records, for each pair of valid entries, which was dispatched first. An allocated entry is
younger than every valid entry and than the earlier slots of its group. The request of picker p for an entry
is valid and port equal to p and both sides ready, and for the ALU pickers also not (``hold_single`` and
single). The grant is the request with no older requesting entry, at most one a port. The one-hot grants read
the payload in the same cycle. For ports 0 and 1, a granted entry that is single-cycle and has
a destination registers its lane tag, which is its destination and age.

Payload
-------

The payload is ENTRIES words of 71 flops, the issue window of the paper's section 4.2 built from flops. Each
entry has its own clock gate, enabled when one of the four D1b write ports writes it. The four read ports are
AND-OR selections by the one-hot grants of P and read zero when their port has no grant.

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

Each port has one set of issue registers behind a clock gate. At the end of P a port with a grant loads the
payload word and sets its valid bit, unless a flush kills the uop (see below). A port without a grant clears
its valid bit and keeps its other fields.

Flush and the truncation walk
-----------------------------

The flush pins are registered at the end of F as ``flush1``, seen in F+1, and delayed once more as ``flush2``,
seen in F+2. In F+1 every valid entry younger than ``flush1.rob`` is killed and freed. The dispatch queue and the
D1b register kill their younger slots, and the relink buffer and the CAM free the records of killed entries.
Every killed entry side that took a pointer, woken or not, is entered into the walk vector.

From F+2 the walk writes at most one row a bank a cycle. For each bank it takes one side of the vector whose
register lies in that bank, the lowest entry first and side 0 before side 1, and sets the fill count of that
register to the smaller of the count and the side's slot. Up to eight sides are walked a cycle, one a bank. The
walk lasts as many cycles as the largest number of such sides in one bank, at most 2 * ENTRIES (64) when every
removed source waits on registers of one bank. Recovery lasts from F+1 while ``flush1`` is valid or the walk is
busy, and during it D1b takes no group and no relink and the credits are 0. The groups granted before the flush
wait in the skid buffer.

In P, a granted uop younger than ``flush1.rob`` (when ``flush1`` is valid) is not loaded into its issue register.
A uop picked in F is loaded before the flush is seen and appears on ``iss_*`` in F+1, where the execution units
discard it. From F+2 on the killed entries can no longer be picked. In W1 a single-cycle lane tag is dropped when
its uop is younger than a valid ``flush1.rob`` or ``flush2.rob``, which covers the grants of F and F+1.

The walk relies on the pointers of removed consumers lying at the tail of each row, after every pointer of a
surviving consumer. Then the smallest slot among the removed pointers of a row is the number of surviving ones,
and the order in which the walk visits them does not matter. The argument is as follows.

* D1b takes groups in program order and merges the sources of one group into a row in program order.
* No group is taken while the relink buffer holds records, so a relinked source appends before any younger
  group.
* Within a group, the sources naming one register share their fate in D1b. If the oldest of them misses the row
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

The core side holds MODE and the counters. The three counters of release 1.0 take their events from D1:
sources written into the relink buffer, sources that took a CAM entry, and cycles in which the D1b register
held a group that D1b did not write into entries. The events are registered and added in the next cycle. A
clearing write wins over the addition in its own cycle and also discards the events registered in that cycle,
so it drops the events of the cycle before it and of its own cycle. Release 1.1 adds a fourth counter (section
Release 1.1).

Latency
=======

The port-level rules are stated in Essexite-IQ interface, section Uop timing. They follow from the pipeline.
A uop presented in A is read in D1a in A+1 and written in D1b in A+2. It can be picked in A+3, when its payload
is read into the issue register, and it is driven in A+4. A single-cycle producer picked in G is driven in G+1
and drives its lane in W1 in G+1. The consumers' ready bits are set at the end of W2 in G+2, and a consumer is
picked in G+3 and driven in G+4. A tag arriving in X is registered and takes a lane in W1 in X+1, and its
consumers are picked in X+3 at the earliest and driven in X+4. A lane in the cycle of the read in D1a is taken
in by the correction in D1b. A source that meets its producer's lane in D1b keeps the same timing through the
catch a cycle later, and an append that meets it in D2 through the cancelled write.

Each exception to these figures has one cause.

* An older ready uop of the same port wins the pick.
* The group waits, because an older group is ahead of it, D1b is paused for relink, flush recovery covers its
  read in A+1 or D1b in A+2, or fewer entries are free than the group has valid slots.
* A source that waits in the relink buffer is ready only once its record resolves.
* While ``hold_single`` is 1 the ALU pickers grant no single-cycle uop. A single-cycle consumer then waits
  beyond the three cycles.
* A completion tag that loses its lane to contention waits as a pending register, within the bound derived
  under Pending completions.
* While MODE bit 3 is set, port 3 grants nothing in the cycle after a grant that reached its issue register
  (section Release 1.1), and neither latency bound holds for port 3.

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

``reg_rst_n`` resets the ``reg_clk`` side only: its request register, its read data and ``reg_ack``, which is 0
from the first cycle of the reset. The held address, write bit and write data have no reset, since each transfer
loads them at its start. A transfer that it had already started is made in the core only if the
synchronized request reached the core before the reset cleared it. The core side sees the synchronized request
fall and lowers its acknowledge, and the ``reg_clk`` side starts no new transfer until the synchronized
acknowledge is low. A stale acknowledge is therefore not taken as an answer. The core keeps dispatching and
issuing throughout.

Mode changes
------------

A write to MODE takes effect in the core in the cycle after the write is made, but for bit 3, which takes
effect a cycle later (section Release 1.1). Clearing the pointer wakeup enable makes each linking source take a
CAM entry or the relink buffer. Pointers already in the rows are still performed, and fill counts stay valid,
which allows the bit to be set again at any time. Changing the steering policy applies to the groups that D1b
takes from then on. The alternation does not advance while the slot policy is selected. The counter freeze
stops counting and leaves clearing writes working.

Clocking, scan and clock gating
===============================

=======================  ======  =============  ===========  ===============================================
Clock                    Mode    Period         Uncertainty  Use
=======================  ======  =============  ===========  ===============================================
``clk``                  func    1.066667 ns    32 ps setup  every flop but the ``reg_clk`` side, both
                                 (937.5 MHz)    8 ps hold    clocks of every macro
``reg_clk``              func    10 ns          as ``clk``   ``reg_clk`` side of the register port,
                                                             asynchronous to ``clk``
``clk`` and ``reg_clk``  shift   10 ns          as ``clk``   scan shift and capture, ``scan_en`` timed
=======================  ======  =============  ===========  ===============================================

The core clock is an eighth of the LPDDR5X 7,500 MT/s rate, so the cluster fabric stays synchronous. ``clk``
enters low on the west edge, and a trunk takes it to the centre of the middle band, where the tree is built.
The macros' clock pins join the register tree after it is built, to avoid balancing them on a tree of their
own.

The only crossing is the register port. Its two ``sync_2ff`` are two flops without reset. The held buses are
constrained with a maximum delay of one ``clk`` period in each direction and are otherwise not timed between the
clocks. Each bus is launched with or before the signal that qualifies it, and that signal needs at least two
edges of the receiving clock to pass its synchronizer. In shift mode ``scan_en`` is an input with a 4 ns
budget against ``clk``, so its tree and every flop's scan and functional input are timed at the test clock.
The paths from ``reg_clk`` to ``clk`` keep only a setup bound there, since no scan path runs that way and a
capture pulses one clock at a time, and ``scan_out[7]``, which chain 7 drives from a ``reg_clk`` flop, is timed
against ``reg_clk``.

Clock gates are ``clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R``. They serve each payload entry, the issue
registers, the skid buffer positions and the counters. Their test enable is ``scan_en``. A gate is enabled only
in a cycle in which its registers load a new value, as the table gives, and is closed in every other cycle.

====================  ===========================================================================================
Gate                  Enabled in a cycle in which
====================  ===========================================================================================
Payload entry         one of the four D1b write ports writes the entry
Issue registers       the port has a grant in P, whether or not a flush kills the uop
Skid position         the position takes the group on the pins as the first free position, or a pop moves the
                      group of the position above into it
Counter               a clearing write is made, the registered events of the previous cycle are not zero, or
                      ``rst_n`` is low
====================  ===========================================================================================

The flow replaces every flop with a scan flop and stitches eight chains of equal length by location after the
first global placement of ``base``. The ``reg_clk`` flops end chain 7 behind a lockup latch. ``strip`` takes the
scan-inserted netlist of ``base`` unchanged and is proved equivalent to it. Both revisions therefore share one
netlist and one chain order.

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF. SLVT cells are at most 25% of
the cells. The port budgets are given in Essexite-IQ interface.

Every data port meets a buffer. Hold is repaired at both corners after the clock tree, with a 15 ps margin, and
once more after routing on the extracted wires, in a stage that also repairs slew and capacitance. That stage
moves only the cells that it adds or resizes, and the router rewires only the nets that they touch.

W1 and D1 are the paths at risk. W1 starts from flops, namely the lane tags registered in P, the preselected
pending registers and the registered fresh tags. On the trial netlist D1 measured 1.05 to 1.15 ns before wires
against the 1.067 ns period, with the compare against the same-cycle lanes in series after the scoreboard read.
D1 is therefore split into D1a and D1b, the source that meets its lane in D1b is caught a cycle later, and the
payload is read in P straight from the grant, which keeps the four cycles from arrival to issue. The placed
timing of the trial netlist is recorded in runs/.

Floorplan
=========

The outline is set from the placed area of the frozen netlist (run r02 in ``runs/``). The core is 1.8 wide to 1
tall at 42% utilization, counting standard cells, taps and macros.

=========================================  ===============================================
Quantity                                   Value
=========================================  ===============================================
Synthesized cells (``ENTRIES`` = 32)       77,965 and 16 macros, 9,434 flops (run r09)
Placed standard-cell area                  11,770 um2, with scan flops and repair buffers
Clock tree and hold buffers                about 1.5%, to about 11,900 um2
Macro area (16 x 6.08 x 16.8 um)           1,634 um2
Core area at 42%                           about 32,200 um2
Core (4,464 sites by 496 rows)             241.06 x 133.92 um
Die, with a 1.08 um margin                 243.22 x 136.08 um
``strip`` core (443 rows)                  241.06 x 119.61 um
=========================================  ===============================================

The height is the square root of the core area over 1.8, and both sizes are rounded to the placement grid of
0.054 um sites and 0.27 um rows. A margin of 1.08 um, four rows, surrounds the core for the pins. The ``strip``
core keeps the width and 443 rows, 42/47 of the 496 rows of ``base`` rounded to the nearest row, for 47.0%
utilization. It loses 14.3 um from the north.

No macro lies in the top 12% of the ``base`` height, above 118.93 um. The macros' top edge is at 118.56 um, so
every macro, south pin and west pin stays in place in both revisions, and the ``strip`` edge at 120.69 um clears
the macros by 2.1 um.

The 16 macros sit in two rows of eight above the middle band, centred, banks 0 to 3 in the lower row and 4 to 7
in the upper row, each row in bank order from west to east. Copies A and B of a bank stand side by side with
their pin edges facing a channel between them. Because the macro's pins lie on its west edge, copy A is mirrored
about the vertical axis (MY) and copy B is placed unrotated (R0). Each channel holds its bank's hold buffers, D2
registers and read decode, and is 12.96 um wide, since 8.64 um channels were already 40 to 60% full before any
hold buffer in the first trial. Neighbouring banks stand back to back 2.16 um apart, which the 1.08 um placement
halos of the two macros fill. A row is then 106.96 um wide. The rows start at 78.48 um and stand 6.48 um apart.
That gap holds no cells and carries every horizontal wire that passes the macros: at 4.32 um it left one gcell
edge over capacity in global routing (run r03).

The south band holds the dispatch queue, the payload and the issue registers, bit-sliced under their pins. The
middle band holds the entry state, the age matrix, the pickers, the scoreboard, the dispatch logic and the CAM,
and the space beside the macro rows is open to the scoreboard and the wakeup logic. The placer sets the bands
from the connectivity at a target density of 0.5, and the density map of run r01 showed 44 to 48% where cells
stand.

The 618 south pins are spread at an even pitch over the south edge in table order, so that each slice of the
integer datapath takes about a quarter of it. The west pins sit low on the west edge, and the nine load-tag pins
are centred on the north edge. The south and north pins are on M3 and the west pins on M4. Signals use M1 to M7
only, M1 inside the cells and M2 to M7 for routing.

Power grid
==========

Followpin rails run on M1 and M2, straps on M5 and M6, and a top mesh on M7 and M8. The M8 straps are the
block's supply pins. The M5 straps also run over the macros, at a pitch that puts at least two straps of each
supply across each macro, and they join the macro's M4 supply stripes with vias. The core's M7 straps stop short
of the macros, so in release 1.1 a VDD and a VSS M7 strap of the core's width and spacing run over each macro,
as near its centre as the core's straps allow, and join the M6 straps across it to the M8 straps that cross
it. Without them a macro's current would run along M6 to a core M7 strap up to 5.4 um away.

The static drop is judged at SS, 0.63 V and 100 C, and is within 3% of the supply per rail, 18.9 mV. The cells
draw the power of the sustained workload at that corner, and each macro its Liberty power (about 5.2 mW at
SS) with 1.5 mW added, about 6.7 mW in all. As the block is one flat level, its grid takes the whole limit,
measured from the M8 pins. In release 1.1 the worst drop is 2.10 % (13.3 mV) on VDD in both revisions and
2.10 % and 2.11 % (13.3 mV) on VSS in ``base`` and ``strip``, at the macro of bank 1 copy B (run r16).

Size
====

The table gives the cell counts that the plan expected at 40 entries. The first synthesis at 40 entries gave
about 94,000 cells against these 50,000, a count recorded in runs/. ENTRIES is therefore 32, the smallest size
accepted, and it is the default of ``essexite_iq``. The measured count of each unit at 32 entries stands beside
the plan's figure as the corrected size.

==============================  =====================  =====================
Unit                            Planned (40 entries)   Measured (32 entries)
==============================  =====================  =====================
Payload                         about 14,300           11,661
Scoreboard and its read ports   about 13,000           15,259
Wakeup and decode               about 7,000            18,198
Dispatch                        about 5,500            13,436
Age matrix and pickers          about 4,500            5,216
Other units                     about 5,700            18,450
Total                           about 50,000           82,220
==============================  =====================  =====================

The measured counts come from a synthesis of the release 1.0 RTL at ``ENTRIES`` = 32 with the libraries,
constraints and settings of ``make synth``, but with every module kept and no optimization across module
borders, so that each cell belongs to one unit. A cell is counted under the instance of the top level that
holds it, and the macros are left out. Wakeup and decode is ``u_wakeup`` whole: the pending completions
(7,976), the tag CAM (2,543), the lane choice (1,518) and the rest of the unit (6,161). Dispatch is
``u_dispatch``, with the link logic (5,530) and the dispatch queue (3,856) as its largest parts. The age matrix
has 3,045 cells and the four pickers 2,171. Other units are the entry state (11,211), the flush compare and
walk (5,998), the issue registers (588), the register port (458) and 195 cells at the top level.

Kept borders cost 4,255 cells, 5.5% over the 77,965 of the release netlist (section Floorplan), so each unit
is somewhat smaller there. The same synthesis with optimization across the borders gives the release
netlist's count of every cell type, but leaves 15,607 cells at the top level outside every unit, so it gives no
count by unit. This synthesis is not a step of the flow.

The hold buffers come on top in layout. Of the 104 inputs of each macro, the 22 mask and data bits of the
unused field are constant, which leaves about 1,300 switching inputs for the 16 macros and 2,600 to 3,900 hold
buffers at two or three a pin.

Departures from Essexite-IQ architecture
========================================

Seven decisions differ from Essexite-IQ architecture (sections Interfaces and Units).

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
   * - A source whose register is performed by a lane in the same cycle is classified as waiting and may append
       or take a CAM entry. The entries and the CAM catch it a cycle later, and its ready bit is set with the
       lane's W2 wakeups as before.
     - The lane compare left D1, which measured 1.05 to 1.15 ns before wires with it in series, and the W1
       lane registers no longer drive the dispatch logic.
   * - Credits reserve a place for a group but no entries. D1b waits while fewer entries are free than the
       group has valid slots.
     - The credit path from the free-entry count and the count of freed entries failed by about 250 ps after
       placement of the trial netlist. The free vector that D1b counts is a register.
   * - The truncation walk writes one row a bank a cycle, still up to eight sources a cycle.
     - Eight walk ports that could write any of the 256 fill counts took about 8,500 cells of the
       scoreboard in trial synthesis. A walk write now addresses a row of its own bank, as the fill writes of
       D1b do. The walk can then take up to 2 * ENTRIES cycles when the removed sources wait on one bank.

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
     - Consumers in D1b in every cycle from two before to two after their producer's W1, for single-cycle
       producers and for tags, with the earliest pick asserted.
   * - ``test=flush``
     - Flushes at every stage, with groups arriving in each of the three cycles after a flush and appending
       to rows that the walk truncates. Producers removed before they issue, with a tag in the flush cycle,
       and their registers used again after the recovery. A single-cycle producer whose consumers a flush
       removes, with the walk reaching its row from two cycles before to two cycles after the cycle of its
       lane, and a later reader that must find the register ready. Pairs of single-cycle uops of one bank,
       picked together on both ALU ports in the cycle of a flush that removes them, in every bank.
   * - ``test=cam_full``
     - Full CAM and relink pauses. A relink pause whose first cycle classifies a record with the next
       group's scoreboard read, after which every reader of the record's register must issue within 20 cycles
       of its tag.
   * - ``test=skid``
     - Dispatch pauses at the full credit rate, with no uop lost.
   * - ``test=rows``
     - Full rows and rows reused after their first consumers.
   * - ``test=pending_bank``
     - All four completion inputs aimed at one bank while both ALU ports issue single-cycle uops into it,
       with the 200-cycle bound asserted. Bursts of lane demand that leave completions pending in four or more
       banks at once, followed by four preselected registers beside a lone load tag, or by idle lanes in which
       every preselected register must get its lane in the next cycle. A completion of bank 3 left pending
       behind a storm into banks 4 to 7, which the preselection's turning bank pointer must still reach within
       the bound.
   * - ``test=dead_load``
     - A load whose value has no consumer, its tag starved and its register allocated again. A removed
       producer's tag that stays pending while its register is allocated again, with consumers in the same
       group, across the offsets between the pending lane and the allocation, with pointers and with CAM
       entries.
   * - ``test=reset_core``
     - Core reset in mid-traffic and in each phase of a register access, with an access in the first cycle
       after it.
   * - ``test=reset_reg``
     - Register-port reset in mid-traffic, with an access in the first cycle after it.
   * - ``test=modes``
     - Mode changes in mid-traffic.
   * - ``test=regport``
     - Handshake, register map, counters and clearing writes.

The testbench sees the ports alone, as sign-off requires, so the pointer reads and the gate enables of sections
Wakeup lanes and Clocking, scan and clock gating are checked in a second build of it. That build binds checks to
the pointer macros and the clock gates and repeats every run. Sign-off runs it as a second bench, which counts
for coverage and mutants. They report a copy read that no lane of the cycle
needs, a copy that a lane needs and does not read, and a gate pulse in a cycle in which the gated registers keep
their value. The lane choice is rebuilt from the pins. Where hold-back or a lane tag killed in P leaves its order
open, any candidate of a bank may read, and a missing read is not reported. The pins show every load of an issue
register, but those of a payload entry, a skid position or a counter only while the block holds no uop.

Release 1.1: FP/SIMD issue limit
================================

Release 1.1 adds the FP/SIMD issue limit, MODE bit 3, and its counter FPHOLD at register address 4. What they
do at the ports is specified in Essexite-IQ interface (sections Uop timing, Issue ports and order, Register
map). Release 1.0 is frozen. Its RTL and scripts stay as they are and make rebuilds both of its routed
databases. The RTL change is a patch under ``eco/fp_limit/`` that make applies to a copy of the sources, and the
change reaches each revision's released routed database as an ECO.

Function
--------

The ``mode`` register grows to four bits, and MODE still resets to 0x00000001, so the limit is off after a core
reset. A new flop in the entries, ``fp_hold``, loads ``mode[3]`` AND the port-3 grant that survives the flush
kill, which is the grant that reaches the issue register. In the next cycle it masks every request of the
port-3 picker, as ``hold_single`` masks the single-cycle requests of the ALU pickers. Port 3 therefore grants
nothing in the cycle after a grant that reached its issue register, and a uop on ``iss_*`` in F+1 that the
execution units discard still counts as an issue.

A write of bit 3 made in the core in cycle W sets ``mode[3]`` from W+1 and ``fp_hold`` from the end of W+1, so
it acts on the picks of W+2, a cycle later than the other bits. The handshake already allows this. The core's
acknowledge rises at the end of W and passes a two-flop synchronizer on ``reg_clk``, so ``reg_ack`` rises at
least one 10 ns period later, more than nine core cycles after the write.

FPHOLD is a fourth ``iq_regport_counter``, like STALL: 16 bits, saturating, with its event registered and
added a cycle later, cleared by any write to it, frozen by bit 2 and cleared by ``rst_n``. Its event is
``fp_hold`` while at least one port-3 request stands before the mask. The ``reg_clk`` side holds
``reg_wdata[3:0]`` in ``held_wdata``, which had three bits in release 1.0, so ``reg_wdata[3]`` leaves the list
of unread inputs. Writes to bits 31:4 of MODE are ignored.

While bit 3 is set, neither latency bound holds for port 3. The throughput goals (section Verification) are
measured with bit 3 clear.

Placement of the new cells
--------------------------

The mask could have been taken as ``mode[3]`` AND ``iss_valid[3]``. Those come from the register-port core on
the west edge and from the port-3 issue register under its south pin, 130 to 150 um from the port-3 picker,
and the mask fans into 32 requests on a pick path as deep as the wakeup loop. By the estimate of the design
review (row E2) it would arrive about 100 ps late against the +30 to +39 ps of released slack, and no released
cell may move to shorten the path. ``fp_hold`` is
therefore placed beside the port-3 picker and loads from the picker's own grant. The requests then see a local
flop and one gate, and the long wire from ``mode[3]`` ends at the flop's input, a cycle away from the pick.

``mode[3]`` and the FPHOLD counter with its clock gate are placed with the other registers in the register-port
core, and ``held_wdata[3]`` with the other held bits of the ``reg_clk`` side. Every new cell goes into free
sites near the logic that it joins, and no released cell is moved.

Logical change list
-------------------

The logical change is defined once, on ``base``, as a fixed list of cells, instance names, connections and
chain positions, and the same list is applied to the released routed databases of both revisions. The two
ECO'd netlists therefore stay equal, and only placement, sizing, buffering and routing differ between them.
The list holds these registers and the clock gate, together with the gates that load, mask, count, decode
address 4 and return its read data. Instance names are those that synthesis gives the patched RTL, which the
scan swap keeps.

.. list-table::
   :header-rows: 1
   :widths: 22 44 14 20

   * - Cell
     - Instance
     - Clock
     - Chain position
   * - Write data bit 3, held
     - ``u_regport.held_wdata[3]$_DFFE_PP_``
     - ``reg_clk``
     - chain 7, 1,156, after ``held_wdata[2]``
   * - MODE bit 3
     - ``u_regport.u_core.mode[3]$_SDFFE_PP0P_``
     - ``clk``
     - chain 4, 608, after ``mode[2]``
   * - Limit flop
     - ``u_entries.fp_hold$_SDFF_PP0_``
     - ``clk``
     - chain 1, 245, after ``on_port[71]`` (entry 17, port 3)
   * - FPHOLD count, 16 flops
     - ``u_regport.u_core.u_fphold.count[0]$_SDFF_PP0_`` to ``count[15]$_SDFF_PP0_``
     - ``clk``, behind the gate below
     - chain 0, 1 and 2 (bits 8, 9); chain 1, 4 (bit 7); chain 2, 1 to 3 (bits 4 to 6); chain 3, 590 to 592
       (bits 1 to 3); chain 4, 579 (bit 0, after ``u_stall.count[0]``) and 591 (bit 10, after
       ``u_stall.count[10]``); chain 5, 1,179 to 1,181 (bits 11 to 13); chain 6, 1,179 and 1,180 (bits 14,
       15)
   * - FPHOLD event register
     - ``u_regport.u_core.u_fphold.pending$_SDFF_PP0_``
     - ``clk``
     - chain 7, 1,145, in its ``clk`` part
   * - FPHOLD clock gate (``ICGx1_ASAP7_75t_R``)
     - ``u_regport.u_core.u_fphold.u_gate.u_icg``
     - ``clk``
     - none

Positions count from 0 at ``scan_in`` and are those after the change. Each new ``clk`` flop follows the
released ``clk`` flop nearest the register it sits beside, in a chain that still has room, so the 19 new
``clk`` flops take ``clk`` positions and none stands behind chain 7's lockup latch. ``held_wdata[3]`` goes
into chain 7's ``reg_clk`` tail, right after ``held_wdata[2]`` and before the last ``read_data`` flop, so that
no shift path from ``reg_clk`` to ``clk`` is created and chain 7 still ends on ``u_regport.read_data``. The
chains hold 9,454 flops after the change and stay within one flop of each other, six of 1,182 flops and two
of 1,181.

Beside these registers the list holds the gates of their data cones, which ``eco/fp_limit/change_list.py``
copies from the synthesis of the patched RTL down to register outputs and input ports (the new registers,
the clock gate's enable and the 16 ``read_data`` registers of the core, whose multiplexer gains address 4), an
input buffer for ``reg_wdata[3]``, ``fp_hold``'s load gate on the issue register's own next state of port 3,
and the mask. The mask takes the 72 pins of the released picker that read an entry's port-3 valid flop as a
request, found by their fan-out, and feeds them from one gate for each entry and polarity, driven by
``fp_hold`` through one buffer, which also feeds the FPHOLD event. The new clock gate drives its 16 flops
through two leaf buffers, as the tree builder gave the released counters. The list has 311 cells, and the
released gates that it leaves without loads are removed.

ECO and sign-off
----------------

In each revision the ECO reads the released routed database, adds the cells of the list in free sites, stitches
them into the chains, repairs only what the change touches, routes incrementally and fills. The port-3 pick
slack at SS is recorded before and after the ECO. A repair stage then reads the ECO'd database, timed in the
shift mode. It adds the M7 straps over the macros (section Power grid) and reroutes the nets that they
displace, puts a ``BUFx4_ASAP7_75t_R`` between the ``scan_en`` port and its tree, repairs hold on the
``scan_en`` paths, which met the flops nearest the pin with no cell between, and writes the final database and
GDS of the revision. Neither stage moves or resizes a cell that it did not add.

Each ECO'd revision has its own sign-off configuration, ``essexite_iq_fp_limit`` and
``essexite_iq_strip_fp_limit``, with the same locked limits. Its frozen table starts from that revision's
released routed database: ports, pins, pin order, outline and placement are kept, and whatever the change must
add or remove is listed with its reason. Its own targets are that no released cell moves and that every added
cell and rerouted net is counted. Equivalence compares each ECO'd netlist with the resynthesized patched RTL and
with the patched RTL, and the two ECO'd netlists are proved equal register by register with the scan chains
live, as in release 1.0. The configurations of release 1.0 stay and still pass on the 1.0 databases.
