Release 1.0 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a clean checkout of commit bfdbe7d
with an empty build folder. The make synthesized the RTL, laid out ``base`` and then ``strip``, ran the sign-off
command with its release bars on both revisions side by side (three jobs each, the strip run five minutes
later), ran the checks of our own, and built and checked the hand-off views of both revisions. ``make handoff``
then gathered the hand-off set.

The synthesized netlist and both final databases and DEFs are bit for bit those of the closing run r07, although
the pin-order file has gained two columns since, which the layout does not read. The figures of both sign-off
runs equal those of r07 and r08 in every digit.

The first attempt of the same make started while run r08 was still going on the machine. The two sets of
sign-off runs together reached the machine's 47 GB, and the kernel stopped the base sign-off run of this make
16 minutes after the layouts ended. That attempt was stopped, and ``make signoff`` was started again in the same
checkout once r08 had ended. It found both layouts up to date and began with the sign-off runs, which took 113
and 114 minutes and peaked at 36.2 GB together.

Sign-off
--------

Both runs ended in SIGNOFF PASS with the release bars: base with 29 checks passed and strip with 30, none failed
and none open. The verdict of every check, and every figure, is that of run r08, and the report lines are kept in
``runs/r09/signoff_release_base.log`` and ``runs/r09/signoff_release_strip.log``.

====================================  =====================  =====================
Figure                                base                   strip
====================================  =====================  =====================
Setup slack, SS                       +38.5 ps               +29.9 ps
Hold slack, FF                        +15.5 ps               +16.5 ps
Port skew                             17.9 ps                13.7 ps
Power at TT, estimate                 134.0 mW               133.6 mW
IR drop, VDD and VSS, estimate        2.87 and 2.92 %        2.87 and 2.93 %
Die area                              33,097 um2             29,616 um2
Mutants by the bench alone            27 of 30, 15 of 20     27 of 30, 15 of 20
Recorded figures compared             62, all equal          62, all equal
====================================  =====================  =====================

Checks of our own and the views
-------------------------------

Every check of our own passed on both revisions, and each failed on its bad input as before. Their lines are
kept in ``runs/r09/own_checks_and_views.log`` and the equivalence verdicts in ``tools/logs/r09-equivalence.txt``.
The figures repeat run r07: floorplan and pin order (11 and 16 items), scan shift through all eight chains with
no mismatch, four-state reset, SLVT share (12.1 and 12.6 %), the revisions' register-by-register proof and the
equivalence of strip's final netlist with the RTL.

The hand-off views of both revisions were built and checked for the first time (``make views-qa``), 10 items each:

=====================================  ==========================================================================
Item                                   Result on base and strip
=====================================  ==========================================================================
LEF ports                              728 port bits of 46 ports, with their directions
LEF pins as placed                     728 pins at the DEF's layer and shape
LEF pins as ordered                    728 pins on their edge and layer, at the pin-order file's x and y; strip's
                                       north pins at ``y_strip``
LEF supply and obstructions            VDD and VSS on M8 alone, obstructions on M1 to M7 clear of the pins
Liberty ports, SS, TT and FF           728 port bits, 35 buses in the netlist's bit order
Liberty arcs, SS, TT and FF            12 arcs a corner (six clock-to-output, six setup) within 1.0 ps (base) and
                                       1.1 ps (strip) of static timing, against 3 ps allowed
=====================================  ==========================================================================

On the copies with a pin moved one track, the ``iss_valid`` bus reversed in the TT model and one FF setup figure
10 ps off, the check failed exactly those four items and passed the other six (``make views-qa-fails``). The
model writer warned, at each corner, that it leaves out path exceptions with ``-to`` or ``-through``
(``tools/logs/r09-views.txt``).

Hand-off set
------------

``make handoff`` found every view up to date and checked, and gathered 45 files (2.7 GB) into
``build/handoff/essexite_iq-bfdbe7d/`` in 18 seconds. ``runs/r09/MANIFEST.tsv`` is a copy of its manifest, as
``scripts/handoff.py`` wrote it, with the checksum of every file. The set holds the run records that existed at
bfdbe7d, so this record and that of r08 are not in it. A set built from the release tag holds them.

Nothing failed and nothing was left out, apart from what the command's notes name (run r08, Not judged).
