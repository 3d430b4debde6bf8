=============================
Essexite-IQ integration notes
=============================

``essexite_iq`` is the issue queue of the efficiency core, one flat ASAP7 block with a 937.5 MHz core clock, 32
queue entries and sixteen ``fakeregfile_32x46`` macros that hold the successor-pointer table. Rename and the
integer datapath meet it on the south edge, the load-store unit on the north edge, and the clocks, resets,
register port, flush and scan ports enter on the west edge. The port-level behaviour is defined in Essexite-IQ
interface and the micro-architecture in Essexite-IQ specification. Release 1.1 adds the FP/SIMD issue limit, made
as an ECO on both released databases and followed by a repair stage (section Release 1.1). Figures of release
1.0 come from run r07, the sign-off of both revisions from one clean checkout, unless another run is named, and
the release run r09 rebuilt both layouts bit for bit and repeated every one of its sign-off figures. Figures of
release 1.1 come from its release run r16, unless another run is named.

Revisions
=========

The block ships in two revisions of one netlist. ``base`` goes into the current load-store stepping of the core
and ``strip`` into the next. ``strip`` is laid out from the scan-stitched netlist of ``base`` with its ports,
logic and scan chains unchanged, on an outline of the same width with 443 core rows instead of 496. Its die is
therefore 14.31 um shorter, cut from the north. The macros and every south and west pin stay where ``base`` has
them, and the nine north pins keep their x positions and move down with the top edge. Only buffers, hold cells
and cell sizes differ, which the sign-off command's frozen check accepted against the scan-stitched netlist of
``base``.

=====================================  ========================  ========================
Quantity, run r07                      ``base``                  ``strip``
=====================================  ========================  ========================
Core rows of 0.27 um                   496                       443
Core, 4,464 sites of 0.054 um          241.056 x 133.920 um      241.056 x 119.610 um
Die, with a 1.08 um margin             243.216 x 136.080 um      243.216 x 121.770 um
Core area                              32,282.2 um2              28,832.7 um2
Die area                               33,096.8 um2              29,616.4 um2
Utilization, placed                    42.2 %                    46.9 %
Utilization, final                     43.0 %                    48.2 %
Cells, final                           92,164                    92,995
=====================================  ========================  ========================

The die area limit of the specification is 33,100 um2. The ``strip`` core has 42/47 of the ``base`` rows,
rounded to the nearest row, for 47 % instead of 42 %. The placed utilization counts the placed cells and macros
against the core (the floorplan check), and the final one counts cells, taps and macros after the clock tree and
the repairs (the flow's final report).

Release 1.1
===========

Release 1.1 adds the FP/SIMD issue limit, MODE bit 3, and its counter FPHOLD at register address 4 (Essexite-IQ
interface, sections Uop timing, Issue ports and order, Register map and Colliding requests). Both revisions
ship with it. It was made as an ECO on each revision's released routed database, so the outline, the ports,
every pin and the pin order are those of release 1.0 to the nanometre, no released cell has moved, and the
abstract LEF is byte for byte that of release 1.0. A repair stage on the ECO'd database then adds a VDD and a
VSS M7 strap over each macro for the static drop at SS, a buffer at the ``scan_en`` port and hold buffers on
its paths for the shift mode, inside the LEF's obstruction and without moving a cell. Its release run r16 ended
in SIGNOFF PASS for both revisions. Tag ``v1.1`` marks release 1.1 before the repair stage (run r13).

For the core, release 1.1 changes the following.

* MODE bit 3 resets to 0 and limits port 3 when set: ``iss_valid[3]`` is then never 1 in two consecutive
  cycles. It takes effect two cycles after the write is made in the core, one cycle later than bits 0 to 2,
  which the handshake's window already allows. While it is set, neither latency bound holds for port 3.
  Writes to MODE bits 31:4 are ignored, so ``reg_wdata[3]`` is now read, with the same 4 ns budget as the
  other register-port inputs.
* FPHOLD at address 4 counts the cycles in which the limit held a ready FP/SIMD uop back, like the other
  counters. Address 4 read 0 in release 1.0.
* A clearing write of any counter drops the events of the cycle before it and of its own cycle. This is the
  behaviour of the released counters, which Essexite-IQ interface now states. It gave the events of the write's
  own cycle as counted until the release 1.1 testbench showed otherwise.
* The scan chains gain 20 flops, so the lengths and the polarity of six chains change (section Scan).
* The views are built anew from the final databases. The LEF is unchanged. The functional SDC differs from
  release 1.0 only in the reference register of the port budgets, the register whose clock arrival is nearest
  the mean, which the 21 new clock sinks move. The shift SDC also times ``scan_en`` against its 4 ns budget
  (section Port budgets). The Liberty models, the netlists, the SPEF and the GDS are new.
* The static drop at SS is within 3 % (section Power), where the databases of release 1.0 and of tag ``v1.1``
  exceed it at the macros.

Outline and pins
================

The die origin is its south-west corner, and the core starts at (1.08, 1.08) um. The sixteen macros lie in the
same place in both revisions, below y = 118.56 um, so the ``strip`` core edge at 120.69 um clears them.

=====  =====  =====  ===========================  =====================  ===================================
Edge   Layer  Pins   Pitch                        Span                   Ports
=====  =====  =====  ===========================  =====================  ===================================
south  M3     618    0.3 um, on the M3 tracks     x 29.061 to 214.173    dispatch slots, ``disp_credit``,
                                                                         issue ports, ``alu_tag*``,
                                                                         ``fp_tag*``
north  M3     9      0.576 um                     x 119.313 to 123.921   ``ld_tag_valid``, ``ld_tag``
west   M4     101    0.288 um                     y 4.332 to 33.132      clocks, resets, register port,
                                                                         flush, scan
=====  =====  =====  ===========================  =====================  ===================================

Every signal pin is a rectangle 0.27 um long that starts at the die edge, 0.018 um wide on M3 and 0.024 um wide
on M4. The south pins run west to east in the slice order of the integer datapath, slice 0 westmost and each
port from its low bit, and the north pins are centred on their edge. The west pins run south to north, the low
group (``clk``, the resets and the register port) from the south-west corner and the upper group (flush and
scan) directly above it. The order is fixed in Essexite-IQ interface, section Pin placement.

``flow/pin_order.csv`` gives each pin's name, edge, order along the edge, layer and coordinate. The coordinate is
the centre of the pin along its edge in um, x for south and north pins and y for west pins. The columns
``y_base`` and ``y_strip`` give the centre's y in each revision. The file is written by ``scripts/pin_order.py``
from the interface lists of Essexite-IQ interface and the pin settings of the layout, and is not edited by hand.
One file serves both revisions, because the layout places the north pins on the top edge of the revision it
builds. Their centres lie at y = 135.945 um in ``base`` and 121.635 um in ``strip``, which is 14.31 um lower, the
53 rows removed ((496 - 443) x 0.27 um). The floorplan check of run r07 found the 618 south and 101 west pins of
``strip`` where ``base`` has them and its nine north pins at the x and layer of ``base``, 14.310 um lower.

Signals are routed on M2 to M7, and the sign-off command found no net above M7. The supply grid ends in the M8
straps described under Power, and the block draws nothing on M9.

Clocks and resets
=================

==============  =====  ========================  ===============================================
Clock           Mode   Period                    Use
==============  =====  ========================  ===============================================
``clk``         func   1.066667 ns (937.5 MHz)   the core, and both clock pins of every macro
``reg_clk``     func   10 ns                     the ``reg_clk`` side of the register port
both            shift  10 ns, in phase           scan shift and capture, ``scan_en`` timed
==============  =====  ========================  ===============================================

Both clocks carry an uncertainty of 32 ps for setup and 8 ps for hold in both modes. Cell and net delays are
derated by 0.95 and 1.05, and the macro's own delays by 0.90 and 1.10, because its timing view exists for the
typical corner only.

``reg_clk`` is asynchronous to ``clk``. The register port is the only crossing. Its request and acknowledge each
pass a two-flop synchroniser into the other clock, and the address, write bit, write data and read data cross as
buses that are held stable before the synchronised signal that qualifies them arrives. The functional
constraints bound the paths between the two clocks with a maximum delay of one ``clk`` period (1066.667 ps, clock
latency ignored) in each direction and drop their hold checks. In shift mode the paths from ``reg_clk`` to
``clk`` keep a 10 ns maximum delay without a hold check, and the paths from ``clk`` into ``reg_clk`` are timed
normally, because chain 7 crosses there. A capture cycle must therefore pulse ``clk`` and ``reg_clk`` one at a
time, or the test must mask the ``clk`` flops that take data from ``reg_clk`` flops, since the ``reg_clk`` tree
is shorter by 210 ps (FF) to 350 ps (SS).

The clock trees are built inside the block. The table gives the mean clock latency from the clock pin to the
register clock pins in the final layout of release 1.1, with the derates of the constraints, and the spread in
parentheses. The clock reaches the registers of ``strip`` about 33 ps later than those of ``base`` at SS.
``make clock-skew`` (``fp-limit-clock-skew`` for release 1.1) measures both corners of a final layout and fails
unless each mean lies within 5 ps of this table and each spread is at most 5 ps above it and at most 5 % of the
clock's period. It fails, as it must, on a copy of this table whose ``clk`` latency at SS is 10 ps later and on
a spread limit of 1 %. The layouts of release 1.0 are held to the same table.

===========  ======  ====================  ====================
Clock        Corner  ``base``              ``strip``
===========  ======  ====================  ====================
``clk``      SS      409.7 ps (32.6 ps)    442.5 ps (27.0 ps)
``clk``      FF      246.9 ps (25.7 ps)    267.0 ps (29.0 ps)
``reg_clk``  SS      62.4 ps (1.8 ps)      63.4 ps (2.1 ps)
``reg_clk``  FF      36.2 ps (1.4 ps)      36.7 ps (1.4 ps)
===========  ======  ====================  ====================

Both resets are active low and synchronous, since the scan flops of ASAP7 have no asynchronous reset. ``rst_n``
resets the core and is sampled on ``clk``, and ``reg_rst_n`` resets the ``reg_clk`` side of the register port
and is sampled on ``reg_clk``. At power-up both must be asserted together for at least four ``reg_clk`` cycles,
so that the synchronisers hold known values when the resets end. Later each may be asserted alone, for any
number of cycles from one up.

For a core reset sampled low in cycles R to U, ``disp_credit`` and ``iss_valid`` are 0 from R+1 to U+1, and
completion tags and flushes sampled in R to U are ignored. Rename presents no slot until a credit driven in U+2
or later allows it. The ``reg_clk`` side keeps running. An access whose request reaches the core during the
reset is not acknowledged and is made after it, and an acknowledge already raised stays high with its read data
until the request falls, although the reset undoes a write made before it. A register-port reset alone leaves
the core dispatching and issuing. ``reg_ack`` is 0 in every ``reg_clk`` cycle in which ``reg_rst_n`` is low, an
access that the reset cuts may or may not have been made in the core, and a request held high through the reset
can be made twice. The full rules are in Essexite-IQ interface, section Resets.

Port budgets
============

An input budget is the time after the launching clock edge at which the signal reaches the pin, and an output
budget is the time that the receiver needs before its capturing edge. Both count from the mean clock arrival at
the block's registers. Every minimum budget is 0 ps. The constraints drive every input with
``BUFx4_ASAP7_75t_R`` and load every output with 10 fF.

=====  ===========  ==================================================  =========  =========
Mode   Clock        Ports                                               Input      Output
=====  ===========  ==================================================  =========  =========
func   ``clk``      ``disp_*`` inputs                                   430 ps
func   ``clk``      ``disp_credit``, ``iss_*``                                     430 ps
func   ``clk``      ``alu_tag*``, ``fp_tag*``                           530 ps
func   ``clk``      ``ld_tag*``                                         480 ps
func   ``clk``      ``flush_*``, ``rst_n``                              430 ps
func   ``clk``      ``scan_in``                                         hold only
func   ``clk``      ``scan_out``                                                   not timed
func   ``reg_clk``  ``reg_req``, ``reg_we``, ``reg_addr``,              4 ns
                    ``reg_wdata``, ``reg_rst_n``
func   ``reg_clk``  ``reg_ack``, ``reg_rdata``                                     4 ns
shift  ``clk``      ``disp_*`` inputs, ``flush_*``, ``alu_tag*``,       4 ns
                    ``fp_tag*``, ``ld_tag*``, ``rst_n``, ``scan_en``,
                    ``scan_in``
shift  ``clk``      ``disp_credit``, ``iss_*``, ``scan_out[6:0]``                  4 ns
shift  ``reg_clk``  ``reg_req``, ``reg_we``, ``reg_addr``,              4 ns
                    ``reg_wdata``, ``reg_rst_n``
shift  ``reg_clk``  ``reg_ack``, ``reg_rdata``, ``scan_out[7]``                    4 ns
=====  ===========  ==================================================  =========  =========

``scan_en`` is held at 0 in the functional mode, which also hands every clock gate to its functional enable.
In the shift mode it is an input with its 4 ns budget, so its tree to the flops' scan enables and the clock
gates' test enables is timed, and every flop is timed at the 10 ns test clock on its scan and its functional
input. In runs r07 and r16 the sign-off command found no negative slack at SS, TT or FF in either mode, and
the table gives its worst figures. Release 1.0 was timed with ``scan_en`` held at 1 in the shift mode. Slacks of
paths that touch the pointer table macros are estimates, because the macro's timing view is typical only.

===================================  ============  ============  ============  ============
Result                               ``base``      ``strip``     ``base``      ``strip``
                                     1.0, r07      1.0, r07      1.1, r16      1.1, r16
===================================  ============  ============  ============  ============
Worst setup slack, func, SS          +38.5 ps      +29.9 ps      +27.7 ps      +30.0 ps
Worst hold slack, both modes, FF     +15.5 ps      +16.5 ps      +15.5 ps      +16.3 ps
Worst output setup slack, func, SS   +177.2 ps     +156.5 ps     +174.6 ps     +156.9 ps
Worst output hold slack, func, FF    +59.0 ps      +56.6 ps      +58.9 ps      +56.7 ps
``scan_en`` setup, shift, SS                                     +4.22 ns      +4.01 ns
``scan_en`` hold, shift, FF                                      > +15.5 ps    +16.3 ps
===================================  ============  ============  ============  ============

In run r16 the worst setup path of ``base`` runs from ``fp_hold`` through the port-3 mask and picker into the
port-3 issue register, and that of ``strip`` from a bank pointer of the pending preselection into its register.
``scan_en`` reaches every flop and clock gate well within its budget, and in ``base`` no ``scan_en`` path is
among the worst hold paths of the shift mode, whose slack is +15.5 ps.

In run r07 at SS the clock reached the 3,567 ``clk`` registers that meet ports at a mean of 381.0 ps in ``base``
and 411.9 ps in ``strip``, every one within 17.9 ps and 13.7 ps of that mean, against the sign-off limit of
53.3 ps. In run r16 the 3,586 such registers were within 19.6 ps of their mean of 381.4 ps in ``base`` and 13.6 ps of
412.4 ps in ``strip``. In the shift mode every ``clk`` flop meets ``scan_en``, and the 9,424 of them were within
19.7 ps and 16.0 ps of the mean, against the mode's limit of 500 ps.

Execution-unit rules
====================

A uop picked in the cycle F of a flush is loaded into its issue register before the flush is seen, and a uop
on ``iss_*`` in F+1 may therefore already be removed by that flush. The execution units must compare the age of
every uop that they receive in F+1 with ``flush_rob`` of F and discard it when it is younger. A discarded uop is
not executed, a discarded store is not performed, and neither writes a result nor sends a completion tag. From
F+2 on, ``iss_valid`` is never set for a removed uop and no compare is needed. Ages are compared as in
Essexite-IQ interface, section Conventions.

.. code-block:: text

   younger(a, f) = (a[7] == f[7]) ? (a[6:0] > f[6:0]) : (a[6:0] < f[6:0])

Completion tags obey the following rules (Essexite-IQ interface, sections Completions and Rules for rename and
the execution units).

* An ALU uop that is not single-cycle and has a destination returns its tag on the ``alu_tag`` lane of the ALU
  port that it issued on. An FP/SIMD uop with a destination uses ``fp_tag``, and a load/store uop with a
  destination uses ``ld_tag``.
* A single-cycle uop never sends a tag, and neither does a uop without a destination.
* No tag is sent for a uop removed by a flush, from the cycle after the flush on.
* No tag is sent after a core reset for a uop dispatched before it, and tags sampled while ``rst_n`` is asserted
  are ignored.
* Each completion input carries at most one tag a cycle, and a register has at most one completion outstanding.

Scan
====

Every flop of the block is a scan flop, and the layout of ``base`` stitched them into eight chains by location
after global placement. ``scan_in[n]`` feeds chain n and ``scan_out[n]`` leaves it. ``scan_en`` at 1 shifts
every chain and opens every clock gate, and both clocks then run as one 10 ns clock in phase. The scan flops
(``SDFH``) have only an inverted output, and each drives the next stage from it. A chain inverts its data once
for every flop, so a bit leaves a chain of an even length as it entered and one of an odd length inverted.

Release 1.1 adds 20 flops to the chains at the places that its change list gives (Essexite-IQ specification,
section Release 1.1), so the lengths and the polarity at ``scan_out`` of six chains change, and the test
patterns of release 1.0 do not apply to it.

=====  ===========  ===========  ===============================================  ========================
Chain  Flops, 1.0   Flops, 1.1   Clock of the flops, release 1.1                  At ``scan_out``, 1.0/1.1
=====  ===========  ===========  ===============================================  ========================
0      1,180        1,182        ``clk``                                          as shifted in, both
1      1,180        1,182        ``clk``                                          as shifted in, both
2      1,179        1,182        ``clk``                                          inverted/as shifted in
3      1,179        1,182        ``clk``                                          inverted/as shifted in
4      1,179        1,182        ``clk``                                          inverted/as shifted in
5      1,179        1,182        ``clk``                                          inverted/as shifted in
6      1,179        1,181        ``clk``                                          inverted, both
7      1,179        1,181        1,151 on ``clk``, then a lockup latch, then 30   inverted, both
                                 on ``reg_clk``
=====  ===========  ===========  ===============================================  ========================

The lengths add up to the 9,434 flops of release 1.0 and the 9,454 of release 1.1. The lockup latch
(``scan_lockup_7``) is open while ``clk`` is low, so the last ``clk`` bit reaches the ``reg_clk`` flops half a
cycle late, which covers the skew between the two clock trees in shift. ``scan_out[7]`` leaves from the last
``reg_clk`` flop of chain 7 and is timed against ``reg_clk``. No chain ends on the first stage of a
synchroniser.

``strip`` keeps the chains of ``base`` exactly. Its chain report is identical to that of ``base``, and the
equivalence checker proved the final netlists of the two revisions equal register by register with the scan
chains live (``make equiv-revisions``), a proof that fails when two chains of ``strip`` are exchanged. In both
revisions the simulator shifted a pseudo-random pattern through all eight chains of the final netlist with no
mismatch. Only shifting was simulated, and no test patterns have been generated for the block.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the M8 straps of the block's grid. They are horizontal, 1.6 um wide and
run across the core width from x = 1.08 um to 242.136 um. They come in pairs, each ``VSS`` strap 3.2 um below a
``VDD`` strap centre to centre, at a pitch of 21.6 um. ``base`` has six pairs and one more ``VSS`` strap at its
top, and ``strip`` has the six pairs.

=======  ==================================================  ==================================================
Net      Strap centres in ``base``, y in um                  Strap centres in ``strip``, y in um
=======  ==================================================  ==================================================
VDD      8.28, 29.88, 51.48, 73.08, 94.68, 116.28            8.28, 29.88, 51.48, 73.08, 94.68, 116.28
VSS      5.08, 26.68, 48.28, 69.88, 91.48, 113.08, 134.68    5.08, 26.68, 48.28, 69.88, 91.48, 113.08
=======  ==================================================  ==================================================

The static IR drop of the block's own grid is judged at SS (0.63 V, 100 C) from ideal supplies at these pins,
against the specification's limit of 3 % a rail, 18.9 mV. The cells draw the power of the sustained workload at
SS, and each macro its Liberty power with the specification's 1.5 mW added. The worst point of both rails is at
the macro of copy B of bank 1, over which release 1.1 runs a VDD and a VSS M7 strap of its own (Essexite-IQ
specification, section Power grid).

=====  =====================  =====================
Rail   ``base``, run r16      ``strip``, run r16
=====  =====================  =====================
VDD    2.10 % (13.3 mV)       2.10 % (13.3 mV)
VSS    2.10 % (13.3 mV)       2.11 % (13.3 mV)
=====  =====================  =====================

As the block is one flat level, its grid takes the whole 3 % from its M8 pins. Any drop in the core's grid up to
those pins adds to the figures above, so the core's own allowance for this block must leave room for them. The
released databases of release 1.0, which have no straps over the macros, drop 3.53 % (22.3 mV) on VDD and
3.60 % (22.7 mV) on VSS at SS in ``base`` (run r15), and the ECO'd databases of tag ``v1.1`` gave the same
figures in an analysis of our own with the command's solver and powers.

In run r16, on the sustained workload (``test=workload``, seed 1), the block takes 129.6 mW in ``base`` and
129.3 mW in ``strip`` at the SS corner in the functional mode, with ``clk`` at 1.067 ns and ``reg_clk`` at 10 ns.
Every pin was annotated with activity. Glitch power is left out, because the activity comes from a simulation
without cell delays. Of the total, 107.0 mW is counted on the sixteen macros: their Liberty power at SS and the
1.5 mW a macro of the specification's limits. That power rests only on the macro's typical-only Liberty view
and on that budget, so the power and the IR drop are estimates. At TT the ECO'd databases took 134.0 mW and
133.6 mW before the repair stage (run r13). Power was not computed at FF, nor in the shift mode.

Views
=====

``make views REV=base`` or ``REV=strip`` builds the views of one revision into ``build/views/REV/`` from its
routed database and from the extraction of its sign-off run, so it runs after the sign-off command. ``make
signoff`` builds and checks them for both revisions after the sign-off runs. ``make handoff`` gathers the
database, the views, the pin-order file and the run records of both revisions into
``build/handoff/essexite_iq-VERSION/``, with ``MANIFEST.tsv`` giving the checksum and size of every file and the
commit that it was built from.

==============================  ==========================================================================
File                            Contents
==============================  ==========================================================================
``essexite_iq.gds``             the merged GDS that the sign-off command judged
``essexite_iq.lef``             abstract: outline, signal pins, ``VDD`` and ``VSS`` on M8, obstructions
``essexite_iq_SS.lib``, TT, FF  timing model of the functional mode at each corner
``essexite_iq.v``               netlist without the physical-only cells (fillers and taps)
``essexite_iq_physical.v``      netlist with every cell and the supply connections
``essexite_iq_SS.spef``, TT,    parasitics of the sign-off extraction
FF
``essexite_iq_func.sdc``,       constraints of each mode as the block is timed, port budgets included
``essexite_iq_shift.sdc``
==============================  ==========================================================================

The GDS holds each standard cell's own layout. ``fakeregfile_32x46`` has no layout in the kit and stays an
empty cell, which the core must fill with its own array. The sixteen instances (6.08 x 16.8 um each) lie in two
rows of eight at y = 78.48 um and 101.76 um, between x = 68.148 um and 175.100 um, copy A of each bank flipped
(FN) and copy B unflipped (N). The sign-off command ran its DRC deck on 70 of 350 windows of ``base`` and 65 of
325 of ``strip``, and traced metal and vias to the cells' pins in place of LVS, since the kit has no LVS deck.

The LEF obstructs M1 to M7 over the whole core, from (1.08, 1.08) um to the core's north-east corner, so the
core can route over the block on M8 and M9 only, between and across the supply straps. The signal pins lie in
the 1.08 um margin outside that obstruction. The LEF holds no antenna data, because the kit has no antenna
rules.

Each Liberty file is written in a session of its own with only its corner loaded, in the functional mode with
``scan_en`` at 0, with the parasitics of the sign-off extraction. Its constraints leave out
``set_driving_cell``, clock uncertainty and the 5 % on-chip variation derate. The core must therefore apply its
own derate and uncertainty to the block's arcs as to its own cells. The macro's own margin of 0.90 and 1.10
stays in, because it covers the typical-only view. The model describes the block at its ports: setup and hold
checks of the inputs against ``clk`` and ``reg_clk``, clock-to-output arcs, the clock tree's latency at the
clock pins, pin capacitances and limits. It holds no internal register-to-register path and no power. The model
writer leaves out exceptions with ``-to`` or ``-through``, so ``scan_out``, which the functional mode does not
time, has clock-to-output arcs. Arcs that pass through the pointer table rest on its typical-only view and are
estimates. Shift-mode timing is not modelled, and the scan ports are timed from ``essexite_iq_shift.sdc``.

The SPEF files of the three corners are identical, because one set of RC rules serves all three. The SDC files
name register clock pins inside the block as the reference of each port budget, so they serve timing of the
block alone or flat timing of the core with the block's netlist.

``make views-qa`` checks the views against the database and against each other. Every netlist port must be in
the LEF and in each Liberty with its direction and bus order, every LEF pin must lie at the DEF's layer and shape
and at the edge, order and position of the pin-order file, ``VDD`` and ``VSS`` must be on M8 alone, and the
obstructions must cover M1 to M7 and no pin. For six clock-to-output and six setup arcs of each corner, the
model's value at zero input slew and least load must agree within 3 ps with static timing of the routed block at
that corner under the same constraints. ``make views-qa-fails`` shows the check failing on a copy with one pin a
track off, one bus in reversed bit order and one timing figure 10 ps away.
