.. ---------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ---------------------------------------------------------------------------

=================
Wombat-PPE runs
=================

Every run of the IHP flow that decided something is listed below, with the
commit that it ran on. Slack is at the slow corner (1.08 V, 125 C) with 5%
OCV and 260 ps setup uncertainty. Before clock tree synthesis the clocks are
ideal, so hold is not judged there (the memory data-input hold is met by the
macro clock advance that clock tree synthesis applies). Overflow comes from the
global route (a trial one for the placed runs). For the routed runs the slack and
the DRC count are the sign-off's (``make signoff`` from a clean checkout, slack
from extracted parasitics at maximum RC, hold at the fast corner with minimum RC,
DRC by the kit's KLayout deck).

.. table:: Runs

   ===  ============  =======  =======  =======  ======  =======  ========  ===  =====================  ======
   Run  Commit        THREADS  Stage    WNS ns   TNS ns  Hold ns  Overflow  DRC  Die um                 Cells
   ===  ============  =======  =======  =======  ======  =======  ========  ===  =====================  ======
   1    a10cc2d       4        placed   +0.65    0.00    -0.71    0         --   1886.25 x 1509.00      39,377
   2    d5eb0d3       3        placed   +0.62    0.00    -0.72    0         --   1837.50 x 1470.00      36,075
   3    fe195f4       3        GDS      +0.201   0.00    +0.013   0         0    1837.50 x 1470.00      39,104
   4    ae38f48       3        GDS      +0.432   0.00    +0.018   0         0    1837.50 x 1470.00      39,136
   5    ae5af58       3        routed   +0.053   0.00    +0.020   0         --   1837.50 x 1470.00      35,036
   6    be41d06       3        GDS      +0.201   0.00    +0.016   0         --   1837.50 x 1470.00      39,106
   7    be41d06       3        GDS      +0.190   0.00    +0.018   0         0    1837.50 x 1470.00      35,478
   8    2e0839e       3        GDS      +0.453   0.00    +0.000   0         --   1837.50 x 1470.00      34,914
   9    09b1cb7       3        GDS      +0.497   0.00    +0.022   0         0    1837.50 x 1470.00      35,162
   10   4c3113a       3        GDS      +0.497   0.00    +0.022   0         0    1837.50 x 1470.00      35,162
   11   8c585f0       3        GDS      +0.569   0.00    +0.029   0         0    1837.50 x 1470.00      35,555
   12   5dc7614       3        routed   +0.695   0.00    +0.002   0         --   1837.50 x 1470.00      --
   13   b5f0271       3        routed   -0.650   -0.65   --       0         --   1837.50 x 1470.00      --
   14   986c0ce       3        routed   +0.417   0.00    +0.011   0         --   1837.50 x 1470.00      --
   15   986c0ce       3        GDS      +0.417   0.00    +0.011   0         0    1837.50 x 1470.00      35,504
   16   2b1a345       3        GDS      +0.513   0.00    +0.021   0         0    1810.00 x 1448.00      32,354
   17   71d0427       3        GDS      +0.457   0.00    +0.017   0         0    1810.00 x 1448.00      32,151
   18   2754719       3        GDS      +0.457   0.00    +0.017   0         0    1810.00 x 1448.00      32,151
   19   2d4bb11 [1]_  3        GDS      +0.119   0.00    -0.006   0         --   1810.00 x 1448.00      32,336
   20   f147e57       3        GDS      +0.126   0.00    +0.015   0         --   1810.00 x 1448.00      32,350
   21   62ed0ea [2]_  3        GR       +0.25    0.00    +0.03    0         --   1810.00 x 1448.00      --
   22   85d6767       3        GDS      +0.120   0.00    +0.014   0         0    1810.00 x 1448.00      32,410
   23   ee9f53e       4        GDS      +0.326   0.00    +0.011   0         0    1855.00 x 1484.00      35,463
   24   ea8f827 [3]_  4        GDS      +0.460   0.00    +0.016   0         0    1855.00 x 1484.00      35,270
   25   ea8f827 [4]_  3        GDS      +0.120   0.00    +0.014   0         0    1810.00 x 1448.00      32,410
   26   9dd9da6       3        GDS      -0.145   -0.15   +0.011   0         --   1810.00 x 1448.00      --
   26   9dd9da6       4        GDS      +0.512   0.00    +0.016   0         --   1855.00 x 1484.00      --
   27   bd775d7       3        GDS      +0.155   0.00    +0.011   0         --   1810.00 x 1448.00      --
   28   129de1b       3        GDS      +0.155   0.00    +0.011   0         0    1810.00 x 1448.00      32,639
   29   ca368a9       3        GDS      +0.179   0.00    +0.014   0         0    1810.00 x 1448.00      32,529
   29   ca368a9 [5]_  4        GDS      +0.512   0.00    +0.016   0         0    1855.00 x 1484.00      35,477
   ===  ============  =======  =======  =======  ======  =======  ========  ===  =====================  ======

Run 1 ran the tile at the plan's four threads and run 2 at the chosen three
(record: Trial netlist and choice of THREADS). Runs 3 and 4 are the first full
passes from a clean checkout (record: First full pass). WNS is the worst setup
slack, positive where every path is met. Cells are standard cells without fill.
Run 5 took the shared tie cells to detailed routing and was judged by the
sign-off's timing, electrical, equivalence and structure checks alone (one slew
pin over). Run 6 is the ECO stage's demonstration on run 4's clock tree
database with run 3's repair margin, judged by the stage's own extraction at
the sign-off corners. Run 7 is the closure and release run from a clean
checkout (record: Closure and release run). The sign-off figures of run 7 are
recorded in ``runs/signoff.csv``, and the manifest of its views, which is release
1.0's, in ``runs/manifest_1.0.csv`` (written by ``scripts/manifest.py`` through
``make manifest`` in that run).

Runs 8 to 10 move the flow's parasitic estimates onto a table fitted to the
sign-off extraction (record: Calibrated parasitics and release 1.1). Run 8 was
judged by the sign-off's layout, timing, power and IR checks; its hold slack
of +0.0002 ns at the slow corner led the ECO stage to mend hold within its
margin. Run 9 took run 8's database from global route on with the memory-input
diodes, and added DRC, LVS and the stricter antenna deck. Run 10 is the release
1.1 run from a clean checkout, and its database equals run 9's. Its sign-off
figures are recorded in ``runs/signoff.csv`` and the manifest of its views in
``runs/manifest_1.1.csv``.

Runs 11 to 15 add spare cells, the electromigration and fill checks and the
metal-only ECO stage (record: Spare cells, electromigration, fill and release
1.2). Run 11 is ``make signoff`` with the spare groups, on ``8c585f0`` with
the clock tree stage of ``b0c1738``; its cells include the 378 spares. Run 12
took run 11's scan-stitched database through stages 7 to 10 with trial
settings and is the source of the committed parasitics table; its hold is the
sign-off's, in the shift mode. Run 13 stopped in the ECO stage on a chain of
47 repair buffers, and its WNS is the stage's reading before repair. Run 14
stopped after routing and took its scan-stitched database through stages 7
to 10 again with the chain removal and the ECO stage's setup target; its
figures are the ECO stage's, which equal the sign-off's. Run 15 is the release
1.2 run from a clean checkout of ``cbdcd6a`` with the ECO stage script of
``986c0ce``, whose stage inputs it has, and its databases equal run 14's. Its
sign-off figures are recorded in ``runs/signoff.csv`` and the manifest of its
views in ``runs/manifest_1.2.csv``.

Runs 16 to 18 gate the registers that hold under an enable, for power
(record: Clock gating for power and release 1.3). Run 16 is ``make signoff``
on a clean checkout of ``2b1a345``, the gated RTL; it failed the sign-off's
clock-pin slew on a tree net stepped to ``sg13g2_buf_4``. Run 17 is ``make
signoff`` on a clean checkout of ``71d0427``; mutants were stopped by the
machine's memory. Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from
``2754719`` on run 17's build, whose stage databases it kept, and it is the
release 1.3 run. The die follows the requirements' 52% starting utilization
and shrank with the logic. Its sign-off figures are recorded in
``runs/signoff.csv`` and the manifest of its views in
``runs/manifest_1.3.csv``.

Runs 19 to 22 close the layout at 8.0 ns for a 125 MHz grade beside the
115 MHz one (record: A 125 MHz grade from the same layout and release 1.4).
From run 19 on, WNS is at 8.0 ns; the 115 MHz grade has 0.695 ns more on every
path timed at the core period. Run 19's hold miss is a ``shift`` mode path
from ``bist_en``, which the ECO stage repairs from run 20 on. Run 21 stopped
during detailed routing, and its figures are the global-route stage's. Run 22
is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``85d6767``
and the release 1.4 run: SIGNOFF PASS at both grades, +0.815 ns at 115 MHz.
Its sign-off figures are recorded in ``runs/signoff.csv`` and the manifest of
its views in ``runs/manifest_1.4.csv``.

Runs 23 to 25 lay out the four-thread derivative ``wombat_ppe_t4`` on its
own outline at 115 MHz and show that the tile did not move (record: A
four-thread derivative). Their WNS is at 8.695 ns. Run 23 is the
derivative's first flow with the tile's settings and its sign-off, whose
only failure was the missing row of ``runs/signoff.csv``. Run 24 is its
closure flow and its sign-off with ``--record``: SIGNOFF PASS. Run 25
rebuilt the tile with the flow of run 24 and the release 1.4 manifest's date
set by hand; its views equal ``runs/manifest_1.4.csv``. Cells are those of
the sign-off's ``placed_cells``, spares included.

Runs 26 to 29 build both layouts again from the RTL of ``9dd9da6``, which
mends three faults at the AXI and BIST boundaries, with ``bist_en`` timed in
the functional mode (record: AXI and BIST boundary faults mended). The
tile's WNS is at 8.0 ns, the derivative's at 8.695 ns. Run 26's tile missed
setup at 125 MHz through one slow driver, which the ECO stage of run 27
buffers. Run 28 is ``make signoff`` on run 27's build: SIGNOFF PASS at both
grades, but the tile's latest clock arrival was 2.887 ns, over the 2.7 ns
limit. Run 29 builds the tile with the derivative's tree settings and gives
SIGNOFF PASS for every configuration; its sign-off figures are recorded in
``runs/signoff.csv``.

.. [1] Run 19 ran from the working tree on top of ``bf0b62b``, with the setup
   margin at 0.15 ns; ``2d4bb11`` holds its flow with the margin that run 19
   measured.
.. [2] Run 21's tree stage gave up memory taps over the clock-current share;
   ``62ed0ea`` steps them instead.
.. [3] Run 24's flow stages ran at ``52f4c76``; ``ea8f827`` changes only the
   make files and the derivative's fill-guard bound, with which its guard and
   stream were made again before its sign-off.
.. [4] Run 25 kept stages 1 to 6 of a first attempt at ``52f4c76``, whose
   scripts those stages share with ``ea8f827``, and ran stages 7 to 11 and the
   views at ``ea8f827``.
.. [5] Run 29's derivative is run 27's database, whose stages ran at
   ``9dd9da6`` (1 to 9) and ``bd775d7`` (10 and 11); no later commit
   changes their inputs.
