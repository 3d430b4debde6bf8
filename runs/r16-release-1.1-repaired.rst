Release 1.1 repaired: static drop at SS and the scan_en budget
================================================================

The locked limits now judge power and the static drop at SS, 0.63 V and 100 C, where the specification states
the drop target, and the shift constraints time ``scan_en`` against its 4 ns budget instead of holding it at 1.
Runs r15 measured what that does to the released databases, and a repair stage after the ECO of release 1.1
fixes it. Run r16 is the release run of the result: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` in
a clean checkout of commit 8ae83e3 with an empty build folder.

Static drop at SS
-----------------

At SS the databases of release 1.0 dropped 3.53 % and 3.60 % (22.3 and 22.7 mV) on VDD and VSS in ``base`` and
3.54 % and 3.61 % in ``strip``, against 3 % (18.9 mV), in runs of the command's ``ir`` check (r15). The ECO'd
databases of tag ``v1.1`` gave 22.3 and 22.7 mV in ``base`` in an analysis of our own with the command's solver
and instance powers; the command did not judge them at SS::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.536 % (at most 3), 22.3 mV at u_wakeup.g_bank[1].u_copy_b.u_macro (117.466, 87.024)
            fail drop/VSS: 3.6068 % (at most 3), 22.7 mV at u_wakeup.g_bank[1].u_copy_b.u_macro (117.466, 86.256)

The average drop was 1.3 mV and the worst cell 10.1 mV. Every rail's worst point was a macro: the command
takes each macro's Liberty power, 5.2 mW at SS, and adds the 1.5 mW of the limits, so a macro draws about
10.6 mA. The core's M7 straps stop short of the macros, and the segment currents of the solver showed that
current running along the three M6 straps across each macro to the nearest core M7 strap, up to 5.4 um away,
with up to 7 mA in one M6 to M7 via stack next to an M8 strap.

The repair stage adds a VDD and a VSS M7 strap, 0.544 um wide and 0.544 um apart like the core's, over each
macro, as near its centre as the core's straps allow (three macro columns move their pair by 0.35 to 2.0 um),
from the macro's south edge to the top of the M8 straps that cross it, with a via to each M6 strap of its net
across the macro and to each M8 strap. Before the stage was written, the same solver that the command runs was
given the command's instance powers on copies of the database: straps spanning both macro rows and every M8
strap between them gave 12.2 and 12.0 mV, and straps of the macro's height gave 13.0 and 13.1 mV while
displacing fewer routed nets, so the stage draws the shorter ones. Those trials were scratch sessions and are
not in the project.

scan_en in the shift mode
-------------------------

Timed, ``scan_en`` met seven scan flops of the register port and five buffers of its tree straight from the pin,
which the command's electrical check refuses, and missed hold at those flops by 42 ps in ``base`` and 67 ps in
``strip`` at SS (60 endpoints at FF in ``strip``). The repair stage puts a ``BUFx4_ASAP7_75t_R`` between the
port and the tree, repairs slew and hold in the shift mode with the other cells fixed, and so adds five hold
buffers and one slew buffer in ``base`` and 13 hold buffers in ``strip``.

The shift mode now also times every flop's functional input at the test clock, which adds 9,497 timed
endpoints (50,601) and drops the case analysis from the exceptions (9). Its hold-only exception from
``reg_clk`` into ``clk`` rests on a capture that pulses one clock at a time, which the integration notes give as
a rule for the tester.

Repair stage
------------

=================================  ============  ============
Repair stage, ``repair.rpt``       ``base``      ``strip``
=================================  ============  ============
M7 straps over the macros          32            32
Vias of the straps                 128           128
Routed nets displaced              127           95
Cells added                        7             14
Nets new or with changed pins      14            28
Router violations                  0             0
Shift hold slack, router's view    -37.1 to      -64.0 to
                                   +16.1 ps      +16.9 ps
=================================  ============  ============

The ECO and the repair stage rebuilt the ECO'd databases of r13 bit for bit before the stage (``eco/final.def``
and ``eco/final.v`` of both revisions), also after the steps that both stages share moved into
``eco/fp_limit/stage.tcl``.

Sign-off
--------

Both final revisions are signed off. Each run ended in SIGNOFF PASS with the release bars, 30 checks passed and
antenna, rebuilt views, levels and faults not applicable. ``record`` compared all 69 recorded figures with
``runs/signoff.csv``, whose power and timing figures r15 recorded, and found them within their bounds, and ``goals`` passed the specification's three goals and
the ECO's own five targets::

    PASS  ir           2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       69 of 69 items passed
    SIGNOFF PASS essexite_iq_fp_limit: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS essexite_iq_strip_fp_limit: 30 passed; not applicable: antenna, rebuilt, levels, faults

The worst drop of both rails is at the macro of bank 1 copy B, 13.3 mV in each revision::

    drop/VDD pass 2.1038 % (at most 3), 13.3 mV at u_wakeup.g_bank[1].u_copy_b.u_macro (117.466, 87.024)
    drop/VSS pass 2.1046 % (at most 3), 13.3 mV at u_wakeup.g_bank[1].u_copy_b.u_macro (117.466, 86.256)

``scan_en`` has 4.2 ns (``base``) and 4.0 ns (``strip``) of setup slack at SS to the clock gates' test enables,
and its worst hold slack in ``strip`` is +16.3 ps at FF, the mode's worst; in ``base`` no ``scan_en`` path is
among the worst hold paths of the mode (+15.5 ps). The report lines are kept in ``runs/r16/``.

===================================  ===============  ===============  ===============  ===============
Figure                               base 1.1 (r13)   base 1.1 (r16)   strip 1.1 (r13)  strip 1.1 (r16)
===================================  ===============  ===============  ===============  ===============
Static drop VDD, SS                  3.53 % (own)     2.10 %           not measured     2.10 %
Static drop VSS, SS                  3.60 % (own)     2.10 %           not measured     2.11 %
Power, sustained workload            134.0 mW (TT)    129.6 mW (SS)    133.6 mW (TT)    129.3 mW (SS)
Setup slack, func, SS                +29.0 ps         +27.7 ps         +30.0 ps         +30.0 ps
Hold slack, both modes, FF           +15.5 ps         +15.5 ps         +16.5 ps         +16.3 ps
scan_en setup, shift, SS             not timed        +4.22 ns         not timed        +4.01 ns
Timed endpoints, exceptions          41,104, 10       50,601, 9        41,104, 10       50,601, 9
Cells added, removed                 550, 50          557, 50          702, 46          716, 46
Nets rerouted                        1,156            1,347            1,647            1,835
Cell area                            12,184.0 um2     12,184.5 um2     12,220.8 um2     12,221.7 um2
===================================  ===============  ===============  ===============  ===============

The drop of r13's ECO'd ``base`` is from the analysis of our own described above, and ``strip`` was not
analysed before the repair stage. Release 1.0's strip dropped 3.54 % and 3.61 % (r15).

Checks of our own
-----------------

Every check of our own passed on both final revisions, and each check below failed on its bad input. The lines
are kept in ``runs/r16/own_checks_and_views.log``.

* Change list rebuilt from ``base`` equal to the committed one; it differs from a copy in which one cell has
  another master.
* The twelve bench runs of the patched copy, FPHOLD saturation after 180,759 cycles, and the pointer-read and
  clock-gate checks, each failing on its injected fault.
* Four-state reset of the patched RTL and of its synthesis, failing on a copy whose MODE bit 3 keeps its value
  through the reset.
* Floorplan and pin order, eight chains of 1,181 and 1,182 flops and 30 ``reg_clk`` flops behind chain 7's
  lockup latch, failing on a swapped pin order (``base``) and on two pins moved by one track (``strip``).
* Scan shift through all eight chains of each final netlist, failing with two chains exchanged.
* SLVT share 12.0 % (``base``) and 12.6 % (``strip``), failing on the over-limit netlist.
* Clock latency within the bounds of the integration notes' table at both corners (``clk`` at SS: 409.7 ps,
  spread 32.6 ps in ``base``; 442.5 ps, 27.0 ps in ``strip``), failing on the table with ``clk`` at SS 10 ps
  later and on a 1 % spread limit.
* Each final netlist proved equal to the patched RTL; the proof of ``base``'s copy with one NAND of the change
  list made a NOR ended in a difference found and no proof (``INCONCLUSIVE``, exit 2), not in a trace of the
  difference.
* The two final netlists proved equal register by register with the scan chains live, failing with two chains of
  ``strip`` exchanged.

FPHOLD saturation was given no bad input. The views of both revisions passed their check, and the check failed
exactly the four intended items on its bad copies. The LEF of each revision is byte for byte that of release
1.0 (``runs/r09/MANIFEST.tsv``). The released 1.0 databases and the ECO's databases before the repair stage were
rebuilt bit for bit those of runs r09 and r13. ``make handoff`` then gathered 58 files with their manifest
(``runs/r16/MANIFEST.tsv``) in the same checkout.

The whole make took 1 h 33 min with five jobs for each sign-off run. The machine's memory in use peaked at
46.3 GB with up to 3.0 GB of swap.

What failed or went unchecked
-----------------------------

* A first attempt to record the new figures in the release run itself was refused (``SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your own``), so runs r15 recorded them with
  ``--only power,timing --record`` on the repaired databases, which r16 rebuilt bit for bit.
* The full run of ``base``'s repaired database in r15 was killed by the machine's memory limit while a second
  run shared it, and the machine then got swap space. ``strip``'s full run passed every check but ``record``.
* Release 1.0's configurations were run only for ``ir``, ``slack`` and ``electrical`` at SS (r15). Their other
  misses in ``signoff/pending`` (``record``) follow from the figures that moved and were not run.
* DRC of the new straps rests on the router's checker, which found no violation, and on the command's DRC on
  the windows that it samples.
* No capture pattern is generated or simulated, so the rule that a capture pulses one clock at a time is not
  tested.
* The survey of rerouted nets (``make fp-limit-reroutes``) counts 1,345 and 1,833, two fewer than the command
  in each revision since the repair stage; the two nets were not traced.
* Power is computed at SS only, in the functional mode; TT figures are those of r13, before the repair stage.

