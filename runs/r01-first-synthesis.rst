First synthesis and trial placement at ENTRIES = 40
===================================================

The first full-size RTL (every unit, all sixteen pointer-table macros) was synthesized at the slow corner with
the functional constraints, at ``ENTRIES`` = 40, from commit 481d3a9. The count sets ``ENTRIES``.

========================  ==========  =========================================
Figure                    Value       Source
========================  ==========  =========================================
Cells                     93,684      ``build/synth/cell_counts.txt``
Flip-flops                10,969
Inverters and buffers     14,097
SLVT share                11.0 %      limit 25 %
Cell area                 13,666 um2  including the macros' Liberty area
Worst slack, estimate     -218 ps     synthesis's own layout estimate
========================  ==========  =========================================

The count is close to twice the plan's 50,000. Trial synthesis of single units gave the scoreboard 20,700 cells
(the plan counted 13,000), of which about 8,500 were the eight walk ports with a minimum per register, the
entries with their age matrix and pickers 24,800, of which most is the crossbar from the eight link records to
the entry sides, the pending-completion selection 10,800 and the dispatch unit 10,000. The queue entries set
the size of the entries, age matrix, pickers and payload, so ``ENTRIES`` was set to 32, the value of the
accepted range nearest to the planned 50,000 cells. The walk was also rebuilt to write one row a bank.

The same netlist was placed on an outline sized for 42 % from its area (267.84 x 148.50 um core), with scan
swapped and stitched into eight chains, through detailed placement.

========================================  ================
Figure at detailed placement              base
========================================  ================
Cells, with taps                          113,894
Utilization                               40.1 %
HPWL                                      979,324 um
Worst / total negative slack, SS          -247.5 ps / -365.9 ns
Global-route estimate, usage / overflow   36.9 % / 40
========================================  ================

The worst endpoints, after placement at the slow corner with ideal clocks:

============================================  =========  =========================================
Endpoint                                      Slack      Cause
============================================  =========  =========================================
``u_scoreboard.fill_q``                       -265 ps    fill written from the end of D1
``u_dispatch.u_credit.spare``                 -247 ps    flush compare, freed count, spare count
``u_entries.ent_freed_cnt``                   -238 ps    flush compare and population count
``u_entries.ready``                           -227 ps    D1 link records into the entry sides
``u_wakeup.w2_fill`` from ``hold_single``     -217 ps    W1 lane choice and 256-way fill read
============================================  =========  =========================================

Synthesis had already put D1 at -589 ps with ideal wires: the scoreboard read, classification, bank
arbitration and CAM allocation came to 1.05 to 1.15 ns before wires, with the same-cycle lane compare in series.
These are logic depth, not wire length, so the floorplan was kept and the RTL was changed: D1 split into D1a
(scoreboard read into registers) and D1b (corrections of the one-cycle-old read, classification, arbitration),
the payload read in P from the grant (the fallback that the specification names for D1), credits by queue
reservation only, the same-cycle lane caught a cycle later by the entries and the CAM, and the W1 fill read
moved to W2. Unchecked at this run: clock tree, routing, hold, power and every sign-off check after placement.
