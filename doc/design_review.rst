=============
Design review
=============

Each row is a fault that was shown by a concrete case. Rows R1 to R15 come from the review of the architecture
before design work began. Rows R16 to R19 come from the same review of the departures from it (Essexite-IQ
specification, section Departures from Essexite-IQ architecture) and of the split of D1 that the trial netlist
required. Rows R20 to R25 come from a second review of the architecture and the requirements, and each was run
as a directed test on the design. Every fix is part of the specification. Tests are runs of the top testbench ``essexite_iq_tb``,
named by their plusarg, and the other entries are records kept in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A load tag arrives in X and takes its lane in W1 in X+1 while its consumer is in D1. A bypass that set
       the consumer ready at the end of X+1 let it be picked in X+2, a cycle before the data exist, since X+3
       is the earliest. The same path gave two cycles from grant to grant for single-cycle producers.
     - serious
     - A bypassed source neither appends nor takes a CAM entry, and its ready bit is set with the lane's W2
       wakeups.
     - ``test=latency``
   * - R2
     - D1 stops in cycle s. The credit is registered behind its 430 ps output budget, so the credits driven in
       s-2, s-1 and s were all granted and three groups arrive after the stop. A skid buffer of two groups
       drops the third and the core hangs.
     - serious
     - The skid buffer holds three groups, and the credit logic counts the groups it has granted.
     - ``test=skid``
   * - R3
     - Four-entry FIFOs held the external tags. With both single-cycle lanes and FP and load tags in every
       cycle, a bank conflict leaves a backlog that never drains. With three sources aimed at one bank, tags
       arrive at three a cycle against two reads, a FIFO overflows and a wakeup is lost.
     - serious
     - A pending bit per register replaces the FIFOs and cannot overflow, since a register has one completion
       outstanding. Tags that lose their lane set the bit, pending registers take the free lanes two a bank in
       rotating order, and the ALU pickers hold back single-cycle uops while a register has stayed pending
       across two ticks. Every tag is performed within the bound of Essexite-IQ interface (section Uop
       timing).
     - ``test=pending_bank``
   * - R4
     - A load whose value has no waiting consumer sends its tag, which waits behind single-cycle wakeups of its
       bank. The register is freed and renamed, a new consumer appends to the row, and the stale tag then wakes
       that consumer before its producer has run.
     - serious
     - Allocating a register as a destination clears its pending bit.
     - ``test=dead_load``
   * - R5
     - A flush arrives in F. Groups granted in F-1 and F reach D1 in F+2 and F+3 while the truncation walk
       runs. A new append is cut by the walk, or a new uop takes a freed entry that the walk then truncates,
       and a consumer never wakes.
     - serious
     - Flush recovery pauses D1 and the credits until the walk ends. Groups granted before the flush wait in
       the skid buffer.
     - ``test=flush``
   * - R6
     - The kit's simulation model of ``fakeregfile_32x46`` ORs each write into the row, ignores the write mask,
       starts unknown and does not compile. A reused row then decodes a merged pointer and wakes an unrelated
       entry.
     - serious
     - The project has its own model, a masked overwrite that gives X for a read and a write of one row in one
       cycle.
     - ``test=rows``
   * - R7
     - The single-cycle lane tag was read from the payload in W1. The grant, a 40-to-1 read in the south band
       and the wire back took 685 to 875 ps at SS, leaving no room for the bank arbitration, the scoreboard
       update, the append cancel and the bypass in the same cycle.
     - serious
     - Each entry keeps its destination in the entry state beside the pickers. P selects the lane tags and
       registers them, so W1 starts from flops.
     - Runs r01 to r03 in runs/ (placed and routed timing at SS with scan, clock gates, OCV and uncertainty;
       no W1 path among the worst after r01).
   * - R8
     - D1 held the scoreboard read (470 to 560 ps), the classification, the count of CAM needs (300 ps) and the
       stall fan-out to about 5,000 enables (280 ps), 1.5 to 1.7 ns at SS. Reading the scoreboard in D0 from
       the pins fails the 430 ps input budget.
     - serious
     - A CAM shortage no longer stalls D1 in the same cycle. Sources without an entry go to the relink buffer,
       and the pause that follows is a registered decision. If D1 still misses, it is split and the payload is
       read in P from the grant, which keeps four cycles from arrival to issue.
     - ``test=cam_full`` for the function. Runs r01 (D1 at -589 ps in synthesis) and r02 (worst placed slack
       -38 ps after the split) in runs/ for D1 at SS.
   * - R9
     - The middle band left after the south band, the north strip and two macro rows was 27 um tall. It put
       the scoreboard, the pickers and the dispatch logic at 57 to 71% density while the south band stood at
       32 to 43%.
     - serious
     - Band heights come from the measured unit areas for about 50% local density, and the scoreboard may use
       the space beside the macro rows.
     - The density map of run r01 (44 to 48% where cells stand) and the layout pictures of runs r02 and r03
       in runs/.
   * - R10
     - A core reset one cycle after the register port's acknowledge rose cut it to a pulse of 1 to 2 ns, which
       the 10 ns side may or may not catch, so the outcome of the access was undefined.
     - minor
     - The acknowledge and the held read data keep their value through the core reset while the synchronized
       request is high. An access acknowledged around a core reset is undone by it.
     - ``test=reset_core``
   * - R11
     - While single-cycle picks are held back for a pending completion, a consumer is picked four cycles after
       its single-cycle producer, against the three-cycle rule.
     - minor
     - The hold-back is stated as an exception to both latency rules.
     - ``test=latency`` and ``test=pending_bank``, whose bound assertions name the exception.
   * - R12
     - Stitching scan by location again for the shorter outline reorders the chains, and the two revisions no
       longer share one netlist.
     - minor
     - ``strip`` takes the scan-inserted netlist of ``base`` unchanged and is proved equivalent to it.
     - ``make equiv-revisions``, which proves the final netlists of the two revisions equal register by
       register with the scan chains live, the sign-off command's frozen check of strip against the
       scan-stitched netlist of base, and the equivalence of strip's final netlist with the RTL.
   * - R13
     - Flops behind clock gates that open only on a write keep a random power-up value through a synchronous
       reset, so valid bits issue garbage.
     - minor
     - The reset is ORed into the enable of every clock gate that serves a flop with a reset.
     - The gatesim check of the sign-off command (run r04 in runs/) and the four-state reset simulation
       (``make reset-sim``).
   * - R14
     - The strip was taken as 12% of the height, but going from 42% to 47% utilization removes 1 - 42/47 =
       10.6%, so a 12% cut gives 47.7%.
     - minor
     - The ``strip`` outline is 42/47 of the ``base`` height. The 12% macro keep-out stays as margin.
     - The outline and utilization check (``make check-floorplan``), and the outline of run r02.
   * - R15
     - Sizing at 7,000 flops and 12,000 payload cells was low. A recount gives about 8,000 flops, at least
       14,300 payload cells and 2,600 to 3,900 hold buffers at the macro inputs, so an outline sized from the
       synthesized netlist overshoots 42%.
     - minor
     - The counts are corrected, and the outline is sized from the expected placed area.
     - The first synthesis count (run r01) and the outline of run r02, sized from the placed area.
   * - R16
     - A relink pause holds the group in position 0 of the dispatch queue, and that group names as a
       destination an old pending register, the dead value of a load whose tag lost its lane. Destinations at
       position 0 were left out of the preselection, so the register never got a lane and hold-back stayed on.
       Hold-back stopped the single-cycle producers whose completion would free a CAM entry, the relink pause
       never ended and the block deadlocked.
     - serious
     - Only registers that D1b has actually allocated are left out, and the allocation clears their pending
       bit.
     - ``test=dead_load`` and ``test=cam_full``
   * - R17
     - Tags arrive on all four completion inputs, 32 in every eight cycles, arranged around bank 0. A bank
       pointer that moved past every register its bank offered, whether the preselection took it or not,
       passed a register of bank 0 in each cycle in which it was offered and not taken, and that register
       waited without bound.
     - serious
     - The bank pointer moves only past registers that the preselection took.
     - ``test=pending_bank``
   * - R18
     - The rename rule let a register be presented again as a destination only after its producer had issued.
       A producer removed by a flush before it issued never issues, so its register was never freed.
     - minor
     - The rule is restated. The producer has issued or been removed by a flush, and its tag, if it sends
       one, has arrived.
     - ``test=flush``
   * - R19
     - On the trial netlist D1 measured 1.05 to 1.15 ns before wires against the 1.067 ns period, with the
       compare against the same-cycle lanes in series after the scoreboard read, the risk named in R8.
     - serious
     - D1 is split into D1a, which reads the scoreboard, and D1b, which corrects the registered read and
       classifies. A source that meets its lane in D1b is caught a cycle later by the entries and the CAM,
       and the payload is read in P from the grant.
     - Runs r01 and r02 in runs/, and ``test=latency``.
   * - R20
     - A single-cycle producer's only consumer is removed by a flush in the cycle of the producer's grant. The
       lane sets the register ready, and the walk then lowers its fill count to 0. With the status taken from
       the fill count alone, the register would read as having no producer, and a later reader would append
       and wait for a wakeup that has passed.
     - serious
     - The status is a ready bit beside the fill count, and the walk writes the count only, so the register
       stays ready. The design already had this form, and the test passes on it.
     - ``test=flush``, whose last rounds move the walk from two cycles before to two cycles after the lane.
   * - R21
     - A removed load's tag arrives in the flush cycle and loses its lane to surviving tags of its bank. Rename
       presents the register again with a consumer in the same group, and the pending lane is granted in the
       very cycle in which D1b allocates the register. The late compare of the next cycle takes that lane for
       the new producer's wakeup. On the design as it stood, with pointer wakeup disabled, the CAM freed the
       four entries that the group's consumers had just taken, none of them was woken, and two consumers never
       issued after the new tag. The entries already left same-group sources out of their own late compare,
       so with pointers the case passed.
     - serious
     - A preselected register is dropped in W1 when D1b allocates it in the same cycle, as it already was for
       an allocation in the previous cycle.
     - ``test=dead_load``, whose last 64 rounds fail without the fix and pass with it.
   * - R22
     - The requirements speak of four completion tags. If the datapath also sent a tag for single-cycle uops,
       each would take a second lane, six lane demands a cycle would meet four lanes, and the second lane would
       reread a row that a new uop may already use.
     - minor
     - The interface states that a single-cycle uop never sends a tag. The testbench asserts the rule at the
       completion inputs.
     - The assertion in every testbench run, and ``make bench-fails``, in which it fires on an injected tag.
   * - R23
     - A CAM shortage pauses D1 for four cycles or more. With credits that only see the pause two cycles
       late, four groups arrive behind the group held in D0, and a skid buffer of three loses one.
     - serious
     - The credits reserve a queue position for every group they grant, so the fifth group is never granted.
       The design already had this form, and the test passes on it.
     - ``test=skid`` and ``test=cam_full``, which assert at most five groups presented during a relink pause
       (the D1b register and the four queue positions) and that no uop is lost.
   * - R24
     - A store or a multi-cycle uop is granted, its entry is freed, and a flush in the next cycle removes it
       while its payload is being read. With the payload read in W1, a uop granted in the flush cycle F would
       reach ``iss_*`` in F+2, after its entry had gone and beyond the reach of the kill. An execution unit
       would then perform a removed store, or send a tag for a register that rename may already have
       presented again.
     - serious
     - The payload is read in P from the grant, so a uop granted in F is on ``iss_*`` in F+1, and a grant in
       F+1 is not loaded into its issue register because the flush kills its entry in that cycle. The
       interface states as a rule for the execution units that they discard a removed uop received in F+1,
       and that none is valid from F+2 on. The design already had this form, and the test passes on it.
     - ``test=flush``, whose rounds grant a store, a multi-cycle ALU uop, an FP uop and a single-cycle uop in
       F-1 and F, in F and F+1, and in F+1 and F+2, and present the removed producers' registers again from
       F+1 with readers that must wait for the new producers.
   * - R25
     - A surviving producer's row holds in slot 0 the pointer of a removed reader in entry e, and the walk
       lowers the fill count from 1 to 0 in its last cycle X. The producer's lane reads the row in X, still
       sees a count of 1, and sets a ready bit of e when it decodes the row in X+1. If D1b resumed in X+1
       and gave e to a new uop whose source on that side waits, the new uop could issue before its producer.
     - serious
     - None needed. D1b takes no group before X+2, because it uses only a scoreboard read made outside
       recovery, and X+1 is the first cycle after it. Any wakeup from the stale pointer is set by the end of
       X+1 on a free entry, and the allocation in X+2 writes both ready bits of e. In the design the count
       for the decode is read in W2, so the lane that reads the row in X already finds 0 and wakes nothing,
       while a row read in X-1 wakes e at the end of X. The design already had this form, and the test passes
       on it.
     - ``test=flush``, whose rounds move the lane's row read from three cycles before to two after X, with e
       the first entry that D1b takes after the recovery and a walk of one or two cycles. The run reports the
       rounds per offset, the aligned ones being those with the row read in X.

Release 1.1
===========

Rows E1 to E4 come from the same review of the release 1.1 change, the FP/SIMD issue limit made as an ECO on
the released databases (Essexite-IQ specification, section Release 1.1). Every fix is part of that section. The
rows are covered by the runs named below: run r10 while the change was made, run r11, the first release run,
and run r13, the release run that signed release 1.1 off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Software writes 0x9 to MODE. The ``reg_clk`` side holds only ``reg_wdata[2:0]``, the core's
       ``held_wdata`` has three bits, and ``reg_wdata[3]`` drives nothing in the routed databases, so bit 3 is
       never stored and the limit stays off. The missing flop is a new ``reg_clk`` sink and crossing bit.
       Stitched into a ``clk`` segment or last on chain 7, it makes an unchecked shift path from ``reg_clk`` to
       ``clk`` or breaks the static crossing to ``scan_out``.
     - serious
     - The ECO adds ``held_wdata[3]`` on ``reg_clk``, stitched into chain 7's ``reg_clk`` tail before the last
       ``read_data`` flop. New ``clk`` flops never stand behind the lockup latch, and ``reg_wdata[3]`` leaves
       the list of unread inputs.
     - ``test=fp_limit`` writes 0x9, 0xF and values with bits 31:4 set to MODE and reads them back, and runs in
       the gate-level simulation of both ECO'd netlists; the scan shift simulation through all eight chains of
       both (``make fp-limit-scan-sim``); the crossings check of both ECO configurations. Passed in runs r11 and r13.
   * - E2
     - The mask ``mode[3]`` AND ``iss_valid[3]`` comes from the register-port core on the west edge and from
       the port-3 issue register under its south pin, 130 to 150 um from the port-3 picker, and fans into 32
       requests on a pick path as deep as the wakeup loop. It arrives about 100 ps late against +30 to +39 ps
       of released slack, and no released cell may move.
     - serious
     - One new flop beside the picker loads ``mode[3]`` AND the picker's port-3 grant that survives the flush
       kill. Bit 3 takes effect two cycles after the write is made in the core.
     - The port-3 pick slack at SS before and after the ECO in runs r10, r11 and r13, and setup at SS in the
       sign-off of both ECO configurations (runs r11 and r13).
   * - E3
     - With bit 3 set, a single-cycle producer granted in G wakes an FP/SIMD consumer at the end of G+2. Port 3
       granted another uop in G+2, so the consumer is granted in G+4, against the three-cycle bound, which the
       specification did not exempt.
     - serious
     - Uop timing (Essexite-IQ interface) gains a cause of delay, port 3 issuing in the pick cycle while bit 3
       is set, and neither latency bound holds for port 3 while bit 3 is set.
     - The latency assertions of the testbench name the exception, and ``test=fp_limit`` sets and clears bit 3
       ten times in mid-traffic with flushes. Passed in runs r10, r11 and r13.
   * - E4
     - Separate ECOs on ``base`` and ``strip`` place and stitch the new flops by location, so a flop can follow
       a different predecessor in its chain or a tool-made name can differ, and the proof of the two revisions
       register by register with the scan chains live fails.
     - serious
     - The logical change is one fixed list of cells, names, connections and chain positions, defined on
       ``base`` and applied to both databases. Only placement, sizing, buffering and routing differ.
     - Equivalence of the two ECO'd netlists register by register with the scan chains live (``make
       fp-limit-equiv-revisions``), which fails with two chains of strip exchanged. Passed in runs r10, r11
       and r13.
