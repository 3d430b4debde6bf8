Release 1.1 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit 3921ff7 with an empty build folder.
The make synthesized the RTL, laid out ``base`` and then ``strip``, synthesized the patched RTL, applied the ECO
to both released databases, ran the sign-off command with its release bars on both ECO'd revisions side by side
(three jobs each, the strip run five minutes later), ran the checks of our own, and built and checked the
hand-off views of both revisions.

The first attempt was stopped as its sign-off runs began, because the configurations had no recorded figures,
which a release run compares and may not write. The figures were recorded from the same databases (run r10,
commit ee8abca), the checkout was brought to commit 582dbfd, whose changes after 3921ff7 are records,
documents and comments, and ``make signoff`` was started again in it. It found both released layouts, the
patched synthesis and both ECO'd databases up to date and began with the sign-off runs. The released databases
and DEFs are bit for bit those of run r09, and the ECO'd DEFs and netlists bit for bit those that run r10 made
from the same commit.

Thirty-five minutes into the sign-off runs the two runs held 46 of the machine's 47 GB. A 16 GB swap file was
added on the build disk, outside the checkout, and old build folders of earlier runs were deleted to make room
for it.

Sign-off
--------

Neither revision is signed off. The base run ended in SIGNOFF FAIL with 29 checks passed and one failed, and
the strip run with 28 passed and two failed. The report lines are kept in ``runs/r11/signoff_release_base.log``
and ``runs/r11/signoff_release_strip.log``.

* ``record`` failed on both: ``4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
  exceptions, max_delays_ns, timed_endpoints``. The record run of r10 had left out the constraint audit, which
  gives these four, to save an hour, and a release run compares every main figure. The other 61 recorded
  figures of each revision were equal.
* ``goals`` failed on strip at one of our own targets: ``nets_rerouted: 1647 (at most 1500)``. The ECO changed
  the pins of 1,155 nets of strip, and the router rerouted 492 more around the new cells. The target, two
  rerouted nets for each of at most 750 added cells, counted only the first kind. Base rerouted 1,156 nets, 921
  of them with changed pins.

Every other check passed on both revisions with the release bars: lock, design, size, structure, crossings,
frozen, equivalence with the resynthesized patched RTL and with the patched RTL, bench, gate-level simulation,
coverage, mutants, placement, macros, grid, routing, LVS, DRC (70 of 350 windows), parasitics, corners,
power, IR drop, slack, electrical, clocks, constraints and exceptions. Antenna, rebuilt views, levels and
faults had nothing to judge.

===================================  ===============  ===============  ===============  ===============
Figure                               base 1.0 (r09)   base 1.1 (r11)   strip 1.0 (r09)  strip 1.1 (r11)
===================================  ===============  ===============  ===============  ===============
Setup slack, SS                      +38.5 ps         +29.0 ps         +29.9 ps         +30.0 ps
Hold slack, FF                       +15.5 ps         +15.5 ps         +16.5 ps         +16.5 ps
Port-3 pick slack, SS, flow's view   +69.6 ps         +12.8 ps         +36.7 ps         +16.4 ps
Port-3 pick slack, SS, sign-off      not among the    +29.0 ps         not among the    +30.2 ps
                                     15 worst                          15 worst
Cells, synthesized                   77,965           78,557           the same         the same
Cells, placed                        92,164           92,664           92,995           93,651
Cell area                            12,126.7 um2     12,184.0 um2     12,148.6 um2     12,220.8 um2
Die area                             33,097 um2       33,097 um2       29,616 um2       29,616 um2
IR drop, VDD and VSS, estimate       2.87, 2.92 %     2.87, 2.92 %     2.87, 2.93 %     2.87, 2.93 %
Power at TT, estimate                134.0 mW         134.0 mW         133.6 mW         133.6 mW
Scan chains                          1,179 to 1,180   1,181 to 1,182   1,179 to 1,180   1,181 to 1,182
Mutants by the bench alone           27/30, 15/20     26/30, 16/20     27/30, 15/20     26/30, 16/20
===================================  ===============  ===============  ===============  ===============

The frozen check found no released cell moved or resized, and every port, pin, the pin order and the outline
unchanged. Its figures:

=========================  ============  ============  ==================
Frozen figure              base          strip         Own target
=========================  ============  ============  ==================
Cells added                550           702           at most 750
Released cells removed     50            46            at most 60
Cells moved, resized       0, 0          0, 0          0
Nets rerouted              1,156         1,647         at most 1,500
=========================  ============  ============  ==================

The port-3 pick slack at the flow's view is the worst slack of the paths into the port-3 issue register and the
entries' port-3 valid flops, as the ECO script reports it before and after the change. The sign-off command's
timing reports list the 15 worst paths of each mode and corner: after the ECO the worst of base and the second
of strip run from ``fp_hold`` into the port-3 issue register, and before it no port-3 pick path was among
them.

Mutants by the bench alone were 26 of 30 over all modules (26 needed) and 16 of 20 in control logic (14
needed). The survivors are 18, 20, 23 and 30 over all modules, and 92, 97, 104 and 105 in control logic. 20
and 104 hold a counter's clock gate open, which clocks the count to its own value, and 92, 97 and 105 add a
pointer-table read that no lane uses, so all five change power alone. Mutant 99, the weakness of release 1.0,
and mutant 101 of run r10 are caught.

Checks of our own and the views
-------------------------------

Every check of our own passed on both ECO'd revisions and failed on its bad input. Their lines are kept in
``runs/r11/own_checks_and_views.log``, and the equivalence checker's verdicts in
``tools/logs/r11-equivalence.txt``:

* the change list rebuilt from base equals ``eco/fp_limit/changes.tcl``;
* the twelve bench runs of the patched copy, FPHOLD saturation after 180,759 cycles, and the pointer-read and
  clock-gate checks, each failing on its injected fault;
* four-state reset of the patched RTL and of its synthesis, failing on a copy whose MODE bit 3 keeps its value
  through the reset;
* floorplan and pin order, eight chains of 1,181 and 1,182 flops, and 30 ``reg_clk`` flops at the end of chain
  7 behind its lockup latch;
* scan shift through all eight chains of each final netlist with no mismatch, failing with two chains
  exchanged;
* SLVT share 12.0 % (base) and 12.6 % (strip), and clock skew and insertion;
* each ECO'd netlist proved equal to the patched RTL, and the two ECO'd netlists proved equal register by
  register with the scan chains live, a proof that fails with two chains of strip exchanged.

The views of both revisions passed their check, 10 items each, and the check failed exactly the four intended
items on its bad copies. The LEF is byte for byte that of release 1.0, and the SDC differs only in the
reference register of the port budgets. ``make handoff`` then gathered 53 files with their manifest
(``runs/r11/MANIFEST.tsv``), from commit 582dbfd. It is not a release set, since neither revision is signed
off.

After the run
-------------

The two configurations were run again with ``--only exceptions,constrained --record`` on the same databases
(run r12, in the working checkout at commit e22ba73, 97 minutes side by side). Both checks passed again, and
the command wrote the four audit figures of each revision to ``runs/signoff.csv``, equal to those of r11
(10 exceptions, 450 excepted endpoints, 41,104 timed endpoints, 11.067 ns the longest maximum delay). Nothing
else was changed. A release run of both ECO'd revisions
has not been made since, so ``record`` and strip's ``nets_rerouted`` stand in ``signoff/pending``, and release
1.1 is not tagged.
