Release 1.1 ECO on the released databases
==========================================

The FP/SIMD issue limit was built as a patch to a copy of the 1.0 sources and as an ECO on both released routed
databases, in the working checkout from commit 12b0484 to 3921ff7. make rebuilt the 1.0 databases first, and
they came out bit for bit those of run r09 (the checksums of ``final.odb`` and ``final.def`` in
``runs/r09/MANIFEST.tsv``). The patched RTL was synthesized with the release 1.0 script and libraries into
78,573 cells, 9,454 of them flops, against 77,981 and 9,434 for release 1.0 (both counts with the 16 macros).
The sign-off command then ran with ``--only`` on the ECO'd revisions, each group into a folder of its own, to
judge the change before the release run. This record gives the causes found and the fixes, and the figures of
the last version. Run r11 repeats all of it from a clean checkout.

Change list
-----------

``eco/fp_limit/change_list.py`` writes the list from the synthesized patched netlist and the released netlist of
``base``, and checks that every released name that it uses exists in ``strip`` too. The list has 311 cells:

=========================================  =====  ======================================================
Part                                       Cells  Source
=========================================  =====  ======================================================
New registers, clock gate, its two leaf    24     named as synthesis names them; the buffer drives the
buffers and ``fp_hold``'s drive buffer            mask and the FPHOLD event
Data cones of the register port            215    copied from the patched synthesis down to register
                                                  outputs and ports: ``held_wdata[3]``, ``mode[3]``,
                                                  FPHOLD, the gate's enable, the 16 ``read_data``
                                                  registers of the core, and an input buffer for
                                                  ``reg_wdata[3]``
``fp_hold`` load                           2      ``mode[3]`` AND the issue register's next state of port 3
Port-3 request mask                        70     an inverter of each entry's port-3 valid and one gate for
                                                  each entry and polarity, on 72 pins of the released
                                                  picker
=========================================  =====  ======================================================

The masked pins are those that read ``on_port[e][3]`` (through buffers and inverters) and whose fan-out reaches
only port-3 endpoints: the issue register of port 3, its clock gate and the other entries' port-3 valid flops.
The entry-valid gates and the valid flop's own next state reach other endpoints or none, and keep the unmasked
signal. The equivalence checker proved both ECO'd netlists equal to the patched RTL, so the split is right.

Causes and fixes
----------------

* The first version clocked ``fp_hold`` from the leaf of ``iss_valid[3]`` and drove the mask through an
  inverter from its output. The pick path from ``fp_hold`` missed by 8.2 ps at the flow's view of SS, through
  four stages before the mask. ``fp_hold`` now takes the earliest clock leaf among the registers within 40 um of
  the port-3 valid flop nearest the masked pins, drives the mask from its inverted output through one buffer,
  and starts, with its load gate and the buffer, beside that flop. The load gate had first been placed 40 um
  west, pulled by ``mode[3]``, which lengthened the path into ``fp_hold``.
* The frozen check could not read the released ``.odb`` (``incompatible database schema revision 0.139 >
  0.129``), since the command reads layouts with OpenROAD. The frozen tables start from the released DEF.
* ``reg_wdata[3]`` met logic with no buffer (``electrical``, port buffers). The list now gives it an input
  buffer.
* The FPHOLD counter's 16 flops had 98.8 ps of clock slew at TT behind the bare clock gate (``clocks``, 60 ps
  allowed). The list gives the gate two ``BUFx4_ASAP7_75t_L`` leaf buffers of eight flops each, as the tree
  builder gave the released counters.
* The testbench had grown to 16 runs, and the command allows twelve. The FP/SIMD tests now run inside
  ``test=fp_limit``, ``test=resets`` (the core and register-port resets of 1.0 and those with bit 3 set) and
  ``test=mode_limit`` (the mode changes of 1.0, FPHOLD counting and clearing). FPHOLD saturation needs 131,070
  cycles at least, since port 3 is held in one cycle of two at most. It runs as ``test=fphold_saturation`` in
  the second bench and in ``make fp-limit-saturation``, and not in the runs that every netlist and mutant
  repeats.
* The new clearing test failed on the RTL: a clearing write also drops the events of its own cycle, because
  ``iq_regport_counter`` clears its registered events with the count. The counter is that of release 1.0 and
  serves all four counters, so Essexite-IQ interface (Register map, Colliding requests) was corrected to the
  released behaviour, and the model and testbench follow it.
* The command's mutation run left control mutant 101 (one entry's FPHOLD event stuck at 0, entry 23) alive,
  since every exact FPHOLD check had its ready FP/SIMD uops in the low entries. ``test_fphold`` now holds one
  uop alone in each of the 32 entries in turn and checks FPHOLD exactly. The command's mutated netlist then
  failed ``test=mode_limit`` with mutant 101 and passed with no mutant. Mutant 99 of release 1.0 is caught by
  ``test=cam_full`` in the patched bench, through a round that serves a stale append from the second
  preselected slot.
* The reset simulation of the patched RTL ran with no clock period, because the make variable that carries it
  was expanded before it was set. On its bad input, a copy with ``fp_hold``'s reset removed, it passed: the
  flop is loaded with 0 in the first cycle after the reset, so no output shows the missing reset. The bad input
  is now a copy whose MODE bit 3 keeps its value through the reset, and the simulation fails on it with
  unknown control outputs.

Figures
-------

Flow's view of SS, from the ECO's own report (``build/fp_limit/REV/eco.rpt``) of the last version:

==================================  ==============  ==============  ==============  ==============
Figure                              base 1.0        base 1.1        strip 1.0       strip 1.1
==================================  ==============  ==============  ==============  ==============
Port-3 pick slack                   +69.6 ps        +12.8 ps        +36.7 ps        +16.4 ps
Cells added, the list and repairs                   550                             702
Released gates removed                              50                              46
Released cells moved or resized                     0                               0
Nets new or with changed pins                       921                             1,155
Router violations                   0               0               0               0
==================================  ==============  ==============  ==============  ==============

The pick slack is the worst slack of the paths that end in the port-3 issue register (valid and data) and in
the entries' port-3 valid flops. The sign-off command judged the version before the leaf buffers (commit
3c99007) with ``--only slack,electrical``: setup +32.1 ps (base) and +17.5 ps (strip) at SS, hold +14.0 and
+11.4 ps at FF, every electrical item passed. On the same databases the function group passed for base:
design, bench, coverage, gate-level simulation and mutants (26 of 30 and 15 of 20 by the bench alone, before
the round for mutant 101). On the first ECO'd database of base, the logic and timing groups passed equivalence with the
resynthesized netlist and with the RTL, structure, crossings, slack, constraints and exceptions, and failed the
port buffers and the clock slew that the fixes above answer. The views built from the slack runs' extraction
passed their check (10 items on each revision), with the LEF byte for byte that of release 1.0.

The configurations of release 1.0, whose extra bench and unread inputs moved into a file of their own, passed
lock, structure, crossings and (strip) frozen on the rebuilt 1.0 databases.

Not run in this record: a whole sign-off run of either ECO'd revision, DRC, LVS, IR drop, and the constraint
audit after the leaf buffers were added. Run r11 makes them.
