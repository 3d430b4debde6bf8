Release bars on the closing run's layouts
=========================================

The sign-off command ran with ``--release`` on both revisions, on the layouts of the closing run r07 in its own
build folder, from a checkout of commit 771d961. The RTL, testbench, constraints, flow and configurations of that
commit differ from r07's commit ad5901f only by the pointer-read check's correction and two testbench rounds,
which the rerun of the function checks after r07 had already judged. Each run wrote into a folder of its own
(``--out``), with three jobs, the strip run five minutes after the base run. A release run may not write the
record, so ``--record`` was left out, and the release instead compared every recorded figure with
``runs/signoff.csv``.

Both runs ended in SIGNOFF PASS, base with 29 checks passed and strip with 30, none failed and none open. The base
run took 108 minutes and the strip run 118. The command's report lines are kept in
``runs/r08/signoff_release_base.log`` and ``runs/r08/signoff_release_strip.log``.

What the release bars changed
-----------------------------

* Mutants and coverage count the design's own bench alone, without the second bench that binds the pointer-read
  and clock-gate checks to cells inside the block. Coverage stayed at 100 % of lines and branches. The mutant
  check caught 27 of 30 over all modules (90 %, against 85 %) and 15 of 20 in control logic (75 %, against 70 %).
  The survivors are 18, 23 and 30 over all modules, and 92, 97, 99, 102 and 103 in control logic. Of these, 92,
  97, 102 and 103 are caught by the second bench outside a release, and 99 is the listed weakness that no round
  catches yet.
* ``record`` compared the 62 recorded figures of each revision with ``runs/signoff.csv`` and found every one
  equal, since the layouts are those of r07 and the bench figures are those of the rerun after it.
* ``goals`` passed as before, with the die areas of 33,097 and 29,616 um2 against 33,100 um2.

=============  ===================  ===================  ==========================================================
Check          base                 strip                Figure or line
=============  ===================  ===================  ==========================================================
lock           PASS (2 of 2)        PASS (1 of 1)
design         PASS (14 of 14)      PASS (14 of 14)
size           PASS (2 of 2)        PASS (2 of 2)
structure      PASS (7 of 7)        PASS (7 of 7)        1 latch, 16 constant outputs and 29 unread inputs, listed
crossings      PASS (6 of 6)        PASS (6 of 6)
frozen         N/A                  PASS (2 of 2)        base: "the configuration freezes nothing"
equiv          PASS (6 of 6)        PASS (6 of 6)
rtl            PASS (6 of 6)        PASS (6 of 6)
placement      PASS (4 of 4)        PASS (4 of 4)
grid           PASS (7 of 7)        PASS (7 of 7)
macros         PASS (7 of 7)        PASS (7 of 7)        ``fakeregfile_32x46`` taken as its LEF pins
routing        PASS (5 of 5)        PASS (5 of 5)
antenna        N/A                  N/A                  "the kit has no antenna rules"
lvs            PASS (7 of 7)        PASS (7 of 7)        metal and vias traced to the cells' pins (no LVS deck)
drc            PASS (3 of 3)        PASS (3 of 3)        on 70 of 350 and 65 of 325 windows, as the command samples
parasitics     PASS (3 of 3)        PASS (3 of 3)
slack          PASS (36 of 36)      PASS (36 of 36)      setup at SS +38.5 and +29.9 ps; hold at FF +15.5 and +16.5
corners        PASS (11 of 11)      PASS (11 of 11)
electrical     PASS (13 of 13)      PASS (13 of 13)
clocks         PASS (16 of 16)      PASS (16 of 16)      port skew 17.9 and 13.7 ps
sdc            PASS (21 of 21)      PASS (21 of 21)
constrained    PASS (19 of 19)      PASS (19 of 19)
exceptions     PASS (3 of 3)        PASS (3 of 3)
power          PASS (4 of 4)        PASS (4 of 4)        134.0 and 133.6 mW at TT on ``test=workload``, estimates
ir             PASS (2 of 2)        PASS (2 of 2)        VDD 2.87 and 2.87 %, VSS 2.92 and 2.93 %, estimates
bench          PASS (16 of 16)      PASS (16 of 16)      3.923 issues and 3.927 dispatches a cycle
coverage       PASS (3 of 3)        PASS (3 of 3)        100 % of lines and branches by the bench alone
gatesim        PASS (24 of 24)      PASS (24 of 24)
mutants        PASS (2 of 2)        PASS (2 of 2)        27 of 30, and 15 of 20 in control logic
levels         N/A                  N/A                  "no macro is a hardened block with a gds and no netlist"
rebuilt        N/A                  N/A                  "no [[rebuilt]] view is listed"
faults         N/A                  N/A                  "no [[fault]] is listed for this run"
goals          PASS (3 of 3)        PASS (3 of 3)        die area 33,097 and 29,616 um2 against 33,100
record         PASS (62 of 62)      PASS (62 of 62)      every recorded figure equal to ``runs/signoff.csv``
=============  ===================  ===================  ==========================================================

Not judged
----------

The command's own notes name what it left out. DRC ran on a fifth of the windows, and 53,133 markers of 14 rules
that stock blocks also break were not judged. The pointer table macro has no layout and was taken as its LEF
pins. Power, IR drop and every path through the macro rest on its typical-only view and are estimates. The
shift mode was timed but not searched for crossings, and the equivalence checks held ``scan_en`` at 0. The
hand-off views were not built in this run, because its layouts come from a commit without the view scripts.
They were built and checked in run r09.
