Placement of the split-D1 netlist at ENTRIES = 32
=================================================

The RTL of run r01 was changed where its paths showed logic depth: D1 split into D1a and D1b with the
corrections of the one-cycle-old scoreboard read, the same-cycle lane caught a cycle later, the payload read in
P, credits by queue reservation only, the walk one row a bank, the scoreboard at 3 bits a register and the
preselection in one stage. ``ENTRIES`` went from 40 to 32.

The netlist was first placed on the r01 outline (267.84 x 148.50 um), which is too large for it, to judge the
RTL change before the outline was resized.

==================================  ================  ================
Figure                              r01 (40 entries)  r02 (32 entries)
==================================  ================  ================
Synthesized cells                   93,684            78,802
Placed cells, with taps             113,894           92,960
Utilization                         40.1 %            33.5 %
HPWL                                979,324 um        770,859 um
Worst slack, SS, placed             -247.5 ps         -38.3 ps
Total negative slack, SS, placed    -365.9 ns         -1.8 ns
==================================  ================  ================

The worst placed slack is within 5 % of the period (-53 ps), the bound set for the trial netlist. The outline
was then resized for 42 % from this placed area: about 11,900 um2 of cells after the clock tree and hold
buffers, with 1,634 um2 of macros, gives 32,200 um2 of core, which at 1.8 to 1 is 4,464 sites by 496 rows
(241.06 x 133.92 um). The strip outline keeps 443 rows (42/47 of 496, rounded). Run r03 takes the resized base
outline to GDS. The placed timing of this run covers review rows R7 and R8.
