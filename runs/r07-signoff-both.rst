Sign-off of both revisions from a clean checkout
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit ad5901f with an empty build folder.
It synthesized the RTL once, laid out ``base`` and then ``strip`` from the scan-stitched netlist of ``base``,
with the router pinned at eight threads, and ran the sign-off command on both configurations side by side,
three jobs each, the strip run five minutes after the base run. The checks of our own followed on both
revisions. The two layouts repeat runs r05 and r06 exactly (92,164 and 92,995 cells, +30.3 and +20.5 ps of setup
in the flow's extraction), so only the testbench, the sign-off configurations and the checks of our own are new.

Changes since runs r05 and r06
------------------------------

* The strip revision has a sign-off configuration of its own. Both revisions include the same locked limits and
  one common file with the modes, the macro, the crossings, the inserted scan and the port budgets. The strip's
  ``[frozen]`` table starts from the scan-stitched netlist of ``base`` and keeps its ports and logic.
* The locked limits hold a die area goal of at most 33,100 um2.
* The testbench has directed rounds for review rows R24 and R25 (``test=flush``) and for the lane count and
  the bank pairs of the lane choice (``test=pending_bank``). The checks of the pointer copy reads and of the
  clock gate pulses run as a second bench of the same twelve runs, bound to the macro and clock gate cells.
* ``patience`` is 10, and the floorplan check holds placed utilization within 1.5 points of its target.

Sign-off
--------

Both runs ended in SIGNOFF PASS: base with 28 checks passed and strip with 29, none failed and none pending.
The whole ``make signoff`` took 133 minutes, of which the layouts took about eight. The audit of clocks and
constraints took 38 minutes a mode in each run, and the two runs together peaked at 36.6 GB of memory.

=============  ===================  ===================  ===========================================================
Check          base                 strip                Figure or line
=============  ===================  ===================  ===========================================================
lock           PASS (2 of 2)        PASS (1 of 1)        the locked limits, with the die area goal, match
design         PASS (14 of 14)      PASS (14 of 14)
size           PASS                 PASS                 77,439 logic cells against 150,000 (one netlist)
structure      PASS (7 of 7)        PASS (7 of 7)        1 latch, 16 constant outputs and 29 unread inputs, listed
crossings      PASS (6 of 6)        PASS (6 of 6)        the static entry to ``scan_out`` is taken on its reason
frozen         N/A                  PASS (2 of 2)        base: "the configuration freezes nothing"; strip: ports
                                                         and logic as in base's scan-stitched netlist (9,306 cells
                                                         added, 4,380 removed, 19,203 resized: buffers, hold cells
                                                         and sizes)
equiv          PASS (6 of 6)        PASS (6 of 6)        final netlist against the synthesized one, ``scan_en`` 0
rtl            PASS (6 of 6)        PASS (6 of 6)        final netlist against the RTL
placement      PASS (4 of 4)        PASS (4 of 4)
grid           PASS (7 of 7)        PASS (7 of 7)
macros         PASS (7 of 7)        PASS (7 of 7)        ``fakeregfile_32x46`` taken as its LEF pins
routing        PASS (5 of 5)        PASS (5 of 5)        0 opens, shorts or violations, nothing above M7
antenna        N/A                  N/A                  "the kit has no antenna rules"
lvs            PASS (7 of 7)        PASS (7 of 7)        metal and vias traced to the cells' pins (no LVS deck)
drc            PASS (3 of 3)        PASS (3 of 3)        on 70 of 350 and 65 of 325 windows, as the command samples
parasitics     PASS (3 of 3)        PASS (3 of 3)
slack          PASS (36 of 36)      PASS (36 of 36)      setup at SS +38.5 and +29.9 ps; hold at FF +15.5 and +16.5
corners        PASS (11 of 11)      PASS (11 of 11)
electrical     PASS (13 of 13)      PASS (13 of 13)      no slew or capacitance miss, every port buffered
clocks         PASS (16 of 16)      PASS (16 of 16)      clock slew 32.5 and 30.7 ps at TT; port skew 17.9 and 13.7 ps
sdc            PASS (21 of 21)      PASS (21 of 21)
constrained    PASS (19 of 19)      PASS (19 of 19)
exceptions     PASS (3 of 3)        PASS (3 of 3)
power          PASS (4 of 4)        PASS (4 of 4)        134.0 and 133.6 mW at TT on ``test=workload``
ir             PASS (2 of 2)        PASS (2 of 2)        VDD 2.87 and 2.87 %, VSS 2.92 and 2.93 % (at most 3 %)
bench          PASS (16 of 16)      PASS (16 of 16)      3.923 issues and 3.927 dispatches a cycle
coverage       PASS (3 of 3)        PASS (3 of 3)        100 % of lines and branches by the bench alone
gatesim        PASS (24 of 24)      PASS (24 of 24)      both netlists, every run, random starts and all ones
mutants        PASS (2 of 2)        PASS (2 of 2)        28 of 30, and 18 of 20 in control logic; by the bench
                                                         alone 27 of 30 and 14 of 20, which binds at a release
levels         N/A                  N/A                  "no macro is a hardened block with a gds and no netlist"
rebuilt        N/A                  N/A                  "no [[rebuilt]] view is listed"
faults         N/A                  N/A                  "no [[fault]] is listed for this run"
goals          PASS (3 of 3)        PASS (3 of 3)        die area 33,097 and 29,616 um2 against 33,100
record         N/A                  N/A                  59 figures of each written to ``runs/signoff.csv``
=============  ===================  ===================  ===========================================================

The command's report lines are kept in ``runs/r07/signoff_base.log`` and ``runs/r07/signoff_strip.log``.

The mutant check drew the same 30 and 20 mutants as in run r05. The new rounds of ``test=pending_bank`` catch
mutants 95 (a lane-count term) and 108 (a bank-pair term of the lane choice). The pointer-read and clock-gate
checks of the second bench catch 92, 97 and 103 (pointer copy read enables) and 102 (the conflict counter's
clock gate held open). A run of ``--only design,bench,coverage,mutants`` on the same sources before the whole
run gave the same 28 of 30 and 18 of 20. Mutants 98 (the preselection's bank pointer held still) and 99 (an
append register loaded while D1b takes nothing) survive, as do 18 and 30 over all modules.

======================  ===================  ===================
Figure                  Before (r05, r06)    After (r07)
======================  ===================  ===================
Control mutants         12 of 20             18 of 20, and 19 of
                                             20 on the rerun below
All mutants             27 of 30             28 of 30
strip verdict           no configuration     SIGNOFF PASS
Clock audit             past its 60-minute   38 minutes a mode,
                        limit in the whole   patience 10
                        run (r05)
Utilization tolerance   4 points             1.5 points
======================  ===================  ===================


Checks of our own
-----------------

All passed in the same ``make signoff`` (``make own-checks``), and each failing case failed as intended
(``make own-checks-fails``). Their lines are kept in ``runs/r07/own_checks.log``.

==========================  ========================================  ========================================
Check                       base                                      strip
==========================  ========================================  ========================================
second bench, bound checks  12 runs pass                              (one RTL)
floorplan and pin order     11 passed, 42.2 % placed                  16 passed, 46.9 % placed; 443 rows,
                                                                      618 south and 101 west pins as in base,
                                                                      9 north pins 14.310 um lower
scan shift                  8 chains, 0 mismatches                    8 chains, 0 mismatches
four-state reset            RTL and synthesized netlist pass          (one netlist)
SLVT share                  12.1 % of 92,164 cells                    12.6 % of 92,995 cells
clock skew, SS registers    31.2 ps spread, 409.4 ps mean             30.4 ps spread, 442.0 ps mean
equivalence                 final netlists of base and strip equal    final netlist equal to the RTL
                            register by register, scan chains live    (``scan_en`` at 0)
==========================  ========================================  ========================================

The failing cases: a completion tag for a single-cycle uop, a spurious pointer copy read and a spurious
counter gate pulse (bench), a netlist with 40 % SLVT cells, a credit counter without its reset, two exchanged
pins in the pin order (base), a south and a north pin moved by one track (strip), two exchanged scan chains in
each revision, and the revisions' proof with two chains of strip exchanged.

Function checks after the whole run
-----------------------------------

After the whole run, two directed rounds were added for the control survivors: a relink pause whose first
cycle classifies a record with the next group's scoreboard read (``test=cam_full``, aimed at mutant 99), and a
completion of bank 3 left pending behind a storm into banks 4 to 7 (``test=pending_bank``, aimed at mutant 98).
With them, the pointer-read check of the second bench reported four copy reads in cycle 2690 of
``test=pending_bank`` that no lane needed. The trace showed the design serving four preselected registers ahead
of four fresh tags in the cycle after the last old pending register had been served. ``hold_single`` is
registered, so hold-back still held in that cycle, while the check had already returned to the fixed order. The
check now keeps the order open for that one cycle (commit d3f5bdc), and its failing cases still fail.

The function checks were then run again on both configurations with the same layouts (``--only
function,design --record``, at commit d3f5bdc), and all passed:

=============  ===================  ===================  ===========================================================
Check          base                 strip                Figure or line
=============  ===================  ===================  ===========================================================
design         PASS (14 of 14)      PASS (14 of 14)
bench          PASS (16 of 16)      PASS (16 of 16)      3.923 issues a cycle; the longest pending wait is now
                                                         181 cycles (the far-bank round), against 200
coverage       PASS (3 of 3)        PASS (3 of 3)        100 % of lines and branches
gatesim        PASS (24 of 24)      PASS (24 of 24)
mutants        PASS (2 of 2)        PASS (2 of 2)        28 of 30, and 19 of 20 in control logic; by the bench
                                                         alone 27 of 30 and 15 of 20
=============  ===================  ===================  ===========================================================

Mutant 98 is now caught. Mutant 99 still survives: its round fails on a hand-built copy of the RTL with the
same change, but passes on the command's mutant, and the difference was not found. Mutants 18 and 30 survive in
the count over all modules. The report lines are in ``runs/r07/function_rerun_base.log`` and
``runs/r07/function_rerun_strip.log``, and ``runs/signoff.csv`` holds the renewed bench figures.

Not run in this record: a ``--release`` run, a whole run after commit ad5901f, and DRC on the windows that the
command does not sample.

