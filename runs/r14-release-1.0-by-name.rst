Release 1.0 configurations on the rebuilt 1.0 databases
=======================================================

Release 1.1 moved the extra bench and the unread inputs of the release 1.0 configurations into a file of their
own (``signoff/essexite_iq.release_1_0.toml``), so ``essexite_iq`` and ``essexite_iq_strip`` were run by name
once more with the release bars, on the 1.0 databases that the release run r13 had rebuilt in its checkout of
commit 5cc4140. Those databases and DEFs are bit for bit those of run r09. The two runs went side by side with
three jobs each, the strip run five minutes later, as ``make signoff-1.0`` starts them, after r13's sign-off runs
had ended and while its checks of our own and views were still being made. They took 1 h 59 min.

Both ended in SIGNOFF PASS: base with 29 checks passed and frozen not applicable (the configuration freezes
nothing), strip with 30 passed, frozen among them against base's scan-stitched netlist. ``record`` compared all
62 recorded figures of each revision with those of release 1.0 and found them equal. The report lines are kept
in ``runs/r14/signoff_release_1_0_base.log`` and ``runs/r14/signoff_release_1_0_strip.log``.

=============================  =============  =============
Figure, run r14                base           strip
=============================  =============  =============
Setup slack, SS                +38.5 ps       +29.9 ps
Hold slack, FF                 +15.5 ps       +16.5 ps
Cells, synthesized             77,965         the same
Cell area                      12,127 um2     12,149 um2
Die area                       33,097 um2     29,616 um2
Power at TT, estimate          134.0 mW       133.6 mW
Mutants by the bench alone     27/30, 15/20   27/30, 15/20
=============================  =============  =============

The survivors are those of release 1.0: 18, 23 and 30 over all modules, and 92, 97, 99, 102 and 103 in control
logic. The checks of our own of release 1.0 (``make own-checks``) were not run again here, and neither were
the views of release 1.0.
