029 DRC draws of release 2.2's metal change
============================================

The sign-off's ``drc`` check runs the layout deck on 36 of the die's 153
windows, drawn at random, and ``--seed`` draws others. Release 2.2 changes
only metal and vias of release 2.1's routed layout, so further seeds were
run until the windows that hold wiring of a changed net had been drawn.
The layout is that of run 028 (``build/eco/final.def``, SHA-256
8a4e8b56baa870d8..., and ``final.gds``, 1b1e67f8baf3e097...), built from
the patch list of commit 68d9f14. Each run's report names these two
SHA-256 values.

Windows of the change
---------------------

``scripts/drc_windows.py`` compares the wiring (segments, patches and vias)
of each net in release 2.1's final DEF and release 2.2's. 13 nets are new
and 28 are wired differently: the 21 whose pins the patch changed and 7
that the router moved (``_00145_``, ``_05855_``, ``_06719_``, ``net30``,
``net356``, ``net573``, ``net893``). No net was removed.

The die (167.4 x 83.7 um) is cut into 17 x 9 windows of 9.847 x 9.300 um,
not into 10 um squares from the corner. Every drawn window GDS of every run
below matched exactly one window of this grid, with its wires within
0.648 um of the window's edges. The first window of seed 0, for example,
has wires from x 38.8 to 49.8 um and y 27.3 to 37.8 um, which is c04r3
(x 39.4 to 49.2 um, y 27.9 to 37.2 um), and 2.7 um off the nearest 10 um
square. Windows are named by column from the left
and row from the bottom (``c10r7`` is x 98.5 to 108.3 um, y 65.1 to
74.4 um). The wires of the changed nets lie in 27 windows::

   c04r7 c04r8 c05r8 c06r7 c06r8 c07r6 c07r7 c07r8 c08r6 c08r8 c09r6 c09r8
   c10r0 c10r3 c10r4 c10r5 c10r6 c10r7 c10r8 c11r5 c11r6 c11r7 c11r8 c12r8
   c13r8 c14r8 c15r8

Two more windows, c10r1 and c10r2, lost wires of changed nets and now hold
none of them.

Choice of seeds
---------------

A run writes all 36 window GDS files within about 50 s, before the deck
starts. Seeds 0 to 61 and a run without ``--seed`` were started with
``--only drc -j 2``, their windows were read, and each was stopped. These
runs chose the seeds and judged nothing. Seed 0 draws the same windows as a
run without ``--seed``. The draw is not uniform: 17 of the 153 windows
were drawn by none of the 62 seeds, 14 of them over the SRAM macros and
three at the top edge (c00r8, c01r8, c16r8). Four of them hold changed
wiring. Seed 0 draws 8 of the other 23. No three of the 62 seeds draw the
remaining 15, and seeds 11, 20, 22 and 41 are the only four that do. Each
full run drew exactly the windows of its probe.

Draws
-----

Every run was ``signoff run signoff/margay_pqe_eco.toml --only drc --seed N
-j 4`` into ``build/signoff/eco_drc_seedN``, at most two at a time. Seed 0 was
run here as well, although the whole sign-off runs it again. The reports
list only the design description, the DEF and the GDS as inputs, so
``files.synth`` was not read.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows drawn
     - Verdict
     - Changed-net windows drawn
   * - 0
     - c00r5 c00r6 c01r1 c01r4 c02r3 c03r1 c03r2 c03r3 c03r8 c04r3 c04r7
       c04r8 c05r1 c06r2 c06r3 c06r5 c06r7 c07r1 c07r2 c07r5 c07r8 c09r0
       c09r1 c09r2 c09r3 c10r3 c10r8 c11r2 c11r6 c12r3 c14r0 c14r4 c15r2
       c15r3 c15r8 c16r7
     - pass, 0 violations (83,485 stock markers), 446 s
     - c04r7 c04r8 c06r7 c07r8 c10r3 c10r8 c11r6 c15r8
   * - 11
     - c00r3 c00r6 c01r1 c01r2 c02r1 c02r8 c03r1 c03r2 c04r0 c04r2 c04r3
       c05r4 c06r7 c07r0 c07r4 c08r3 c08r4 c08r6 c10r3 c10r6 c11r3 c11r4
       c11r6 c11r7 c11r8 c12r0 c12r2 c12r3 c13r2 c13r3 c14r0 c14r1 c14r4
       c14r7 c15r2 c16r5
     - pass, 0 violations (82,518 stock markers), 484 s
     - c06r7 c08r6 c10r3 c10r6 c11r6 c11r7 c11r8
   * - 20
     - c00r1 c00r3 c01r4 c02r2 c03r1 c05r0 c06r1 c06r2 c06r3 c06r5 c06r7
       c06r8 c07r1 c07r5 c07r6 c08r0 c09r3 c10r0 c10r2 c10r3 c10r5 c10r7
       c11r0 c11r3 c11r4 c11r6 c11r7 c13r3 c14r2 c14r3 c14r6 c15r1 c15r2
       c15r3 c15r4 c16r0
     - pass, 0 violations (83,111 stock markers), 498 s
     - c06r7 c06r8 c07r6 c10r0 c10r3 c10r5 c10r7 c11r6 c11r7
   * - 22
     - c00r2 c01r1 c01r3 c02r0 c02r1 c03r2 c04r0 c04r3 c05r3 c05r5 c06r1
       c06r2 c06r3 c06r6 c07r3 c07r8 c09r1 c09r2 c09r3 c10r0 c10r2 c10r4
       c10r8 c11r3 c11r5 c11r6 c11r7 c12r2 c13r1 c14r6 c14r8 c15r2 c15r4
       c15r7 c15r8 c16r5
     - pass, 0 violations (82,713 stock markers), 453 s
     - c07r8 c10r0 c10r4 c10r8 c11r5 c11r6 c11r7 c14r8 c15r8
   * - 41
     - c00r6 c01r5 c02r0 c02r1 c02r2 c03r0 c03r2 c03r3 c03r4 c04r0 c04r2
       c04r3 c05r0 c06r1 c06r3 c06r4 c07r4 c07r7 c08r2 c08r8 c09r0 c09r1
       c09r8 c10r3 c11r0 c11r1 c11r2 c11r4 c12r0 c12r2 c14r1 c14r7 c15r1
       c15r6 c16r3 c16r7
     - pass, 0 violations (84,227 stock markers), 455 s
     - c07r7 c08r8 c09r8 c10r3

Stock markers lie in the rules that stock blocks break too, and the deck
does not judge them. The coverage below is the output of::

   scripts/drc_windows.py --base build/spares/final.def \
       --eco build/eco/final.def --gds build/eco/final.gds \
       build/signoff/eco_drc_seed{0,11,20,22,41}

The script ran with the Python that holds the KLayout module
(``$PYTHON_EXE``). It exited 1, naming the cause, for a missing run folder, a folder without
``report.json``, a report that is not JSON or lacks the ``drc`` figures,
a window GDS that is not a GDS, a window GDS moved 4.9 um off the grid, and
an earlier run whose report names another DEF.

Coverage
--------

Drawn and clean, 23 of 27::

   c04r7 c04r8 c06r7 c06r8 c07r6 c07r7 c07r8 c08r6 c08r8 c09r8 c10r0 c10r3
   c10r4 c10r5 c10r6 c10r7 c10r8 c11r5 c11r6 c11r7 c11r8 c14r8 c15r8

Drawn by none of seeds 0 to 61, so not checked by the deck:

.. list-table::
   :header-rows: 1

   * - Window
     - Changed wiring in it
   * - c05r8
     - ``net361``, M6 from x 40.1 to 60.6 um at y 75.7 um
   * - c09r6
     - ``net405``, M6 from x 76.3 to 104.0 um at y 64.3 um
   * - c12r8, c13r8
     - ``u_map.sof_s2_n``, M6 from x 116.0 to 142.9 um at y 77.6 um

Each of these holds only a straight M6 segment of a changed net over an
SRAM macro, with no via in the window. The deck has not run on them. The
router reported no violation after it routed the patch (run 028). Of the
two windows that only lost wires, c10r2 was drawn (seeds 20 and 22) and
c10r1 was not.
