.. ---------------------------------------------------------------------------
.. 09_boundary_faults.rst : AXI and BIST boundary faults, both layouts again
.. ---------------------------------------------------------------------------

=======================================================================
AXI and BIST boundary faults mended, both layouts again (runs 26 to 29)
=======================================================================

1 Purpose
=========

Three faults at the AXI and BIST boundaries were found on the RTL at
``0360b59``, at three and at four threads, and the constraints left the
4.0 ns budget of ``bist_en`` untimed. The RTL of ``9dd9da6`` mends the
faults, the constraints of the same commit time ``bist_en`` in the
functional mode, and both layouts are built and signed off again from it:
the tile at 115 and 125 MHz, the derivative at 115 MHz, and the sky130
reference netlist at 85 MHz.

2 Runs
======

The runs of this record are listed below. Every flow stage ran at 8
threads.

.. list-table:: Runs 26 to 29
   :header-rows: 1
   :widths: 6 47 47

   * - Run
     - Flow
     - Judged by
   * - 26
     - ``make layout-builds`` at ``9dd9da6``, both layouts from an empty
       build folder, side by side (40 minutes)
     - ``signoff run --only slack`` at each configuration: the tile misses
       setup at 125 MHz by 0.145 ns (section 5)
   * - 27
     - the ECO stage and later stages again at ``bd775d7`` (stages 1 to 9
       kept by their content stamps)
     - ``signoff run --only slack`` at 125 MHz: +0.155 ns
   * - 28
     - ``make signoff SIGNOFF_FLAGS=--record`` at ``129de1b`` on run 27's
       build
     - SIGNOFF PASS for ``wombat_ppe`` and ``wombat_ppe_125``; the tile's
       ``make check-clocks`` failed at 2.887 ns (section 6); stopped during
       the tile's metal-only case, before the derivative's part
   * - 29
     - the tile again at ``ca368a9`` with the derivative's tree settings, in
       a checkout of its own (stages 1 to 6 byte-equal to run 26's); the
       derivative's database of run 27 kept
     - the parts of ``make signoff`` with ``--record``, run by hand side by
       side: the tile's sign-offs at both grades, its own checks, reports
       and metal-only case and the checks that read no layout at
       ``19f9a11``; the derivative's part at ``ca368a9``, with the three of
       its checks that failed there run again after their fixes
       (``63aa1a9``, ``52742a5``, ``19f9a11``); the release checks

.. figure:: img/routed_run29.png

   Run 29's routed tile after the ECO stage, drawn by ``flow/picture.py``.

3 Faults and their tests
========================

Each fault has a test of the bench that fails on the RTL of ``0360b59`` and
passes on the RTL of ``9dd9da6``, at three and at four threads. The command
allows twelve bench runs, so ``+test=`` takes a list that runs in one
simulation, each test from its own power-on reset (``axi_reset`` with the
two reset tests, ``bist`` with ``bist_halt``).

.. list-table:: Faults, causes and tests
   :header-rows: 1
   :widths: 20 30 25 25

   * - Fault
     - Cause and mend
     - Test
     - On ``0360b59``
   * - A request offered just after an AXI reset alone is answered by the
       request that the reset abandoned and is never performed
     - The slave started a request once ``host_ack`` was low, while the core,
       still serving the abandoned request (a ``RUN`` write waiting for a
       walk, a memory access waiting for the BIST exit), took requests only
       when idle; its acknowledge of the old request ended the new one. The
       slave now waits for ``host_idle``, a level from the core's host state
       machine.
     - ``axi_reset_busy``: a halt inside a 33-node walk and a scratch write
       during BIST abandoned, then a scratch write in the first cycle after
       the release, read back
     - scratch word reads ``00000000`` for ``a5000000`` (cycle 2070 at three
       threads, 2318 at four)
   * - A halt or restart at the BIST entry of a thread whose walk waits in the
       walker holds the slave until ``bist_en`` falls
     - The drain waited for ``walk_busy``, but the entry blocks the walker's
       table grants and the lock is taken with walks waiting. Under the lock
       the drain no longer waits for the walk; the thread stays halted until
       a core reset, and the walk finishes after the exit.
     - ``bist_halt``: ``RUN`` 0 written from 24 cycles before to 8 after the
       rise of ``bist_en``, 33 steps, each answered with a ``BIST_STATUS``
       read while ``bist_en`` is high
     - 25 of 33 steps hold the bus at three threads, 24 of 33 at four
   * - ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high for two cycles into an
       AXI reset
     - The response valid flops did not see the AXI domain's block; they now
       clear on it (not on the core's block, which answers SLVERR).
     - ``axi_reset_valids``: a read and a write answered but not taken, then
       ``axi_rst_n`` alone; valids and readies low from the third edge
     - valids fall after edge 5, readies after edge 3

The workload reads 30.73 cycles per frame at three threads and 26.48 at four,
as before the change.

4 ``bist_en`` timed
===================

``mode_func.sdc`` held ``bist_en`` at 0 and ``mode_bist.sdc`` at 1, so the
input delay of 4.0 ns timed nothing on this port at ``clk``, and the ECO
stage kept it out of setup repair. The pin reaches only the sequencer's
input flop (``u_bist.enable_pin_reg``), and the macros' BIST enables come
from the sequencer's own flop, so the functional mode now leaves the pin
free; the ``bist`` mode still holds it at 1 through a march. The path was
read with OpenSTA on each sign-off's database, SPEF and functional SDC
(``scripts/bist_en_path.tcl``); the sign-off's ``slack`` check times it with
every other path.

.. table:: ``bist_en`` to ``u_bist.enable_pin_reg``, functional mode

   ==============================  =========  =========  =========  =========
   Layout and run                  Setup      Setup      Hold       Hold
                                   slow (ns)  fast (ns)  slow (ns)  fast (ns)
   ==============================  =========  =========  =========  =========
   tile, run 29, 115 MHz           +2.989     +3.849     +0.779     +0.273
   tile, run 29, 125 MHz           +2.294     +3.154     +0.779     +0.273
   derivative, run 29              +3.014     +3.849     +0.771     +0.282
   ==============================  =========  =========  =========  =========

The views of both layouts were listed by ``make manifest-release`` into
``runs/manifest_run29.csv`` (33 views, generated by ``scripts/manifest.py``).
They carry the date of ``ca368a9`` (``SOURCE_DATE_EPOCH=1797989342``); a
checkout of a later commit builds equal views only with that date set.

5 The 125 MHz grade and the ECO stage
=====================================

Run 26's tile missed setup at 8.0 ns on one endpoint, ``ex_op2[26]_reg``,
by 0.145 ns after the ECO stage. The path leaves ``id_pc[0]`` through a
fanout tree of nine buffers and ends in a ``sg13g2_nand4_1`` (the kit's only
size) that drives 68 fF of routed wire to its single load 272 um away, with
1.235 ns of slew and 1.082 ns of delay. The stage's setup repair swapped
the pins of the load; any move on a net makes the resizer read that net by
its placement estimate, which gave 41 fF here, so the repair saw +0.155 ns
and stopped, and the extraction after reroute read -0.145 ns.

The stage now upsizes, or buffers beside itself where no larger size
exists, each driver on a failing slow-corner path whose output slew is over
0.75 ns, before its setup repair. In run 27 it put one ``sg13g2_buf_4``
(``eco_weak_1``) beside the ``nand4``.

.. table:: ECO stage on the tile at 8.0 ns, slow corner

   ==========================  =========  ==========  ==========
   Run                         Before     After       Moves
   ==========================  =========  ==========  ==========
   26, ``9dd9da6``             -0.168 ns  -0.145 ns   1 pin swap
   27, ``bd775d7``             -0.168 ns  +0.155 ns   1 buffer
   ==========================  =========  ==========  ==========

The derivative had no failing path, so its stage gave run 26's database
again (+0.257 to +0.512 ns).

On run 29's tile, with the new tree, the rule acted on three drivers and the
stage's sizing did the rest (``build/pnr/reports/10_eco.rpt``):

.. code-block:: text

   [INFO FLW-0193] _29721_/Y: slew 1.294 ns on a failing path, buffer eco_weak_1
   [INFO FLW-0193] place15126/X: slew 0.769 ns on a failing path, sg13g2_buf_1 to sg13g2_buf_2
   [INFO FLW-0193] _25068_/Y: slew 1.313 ns on a failing path, buffer eco_weak_2
   class              corner     before      after
   setup WNS (ns)     slow       -0.265     +0.179
   setup endpoints    slow           17          0
   hold WNS (ns)      fast       -0.030     +0.017
   changed cells            37
   rerouted nets            66

6 The tile's clock tree
=======================

Run 28's tile, built with release 1.4's tree settings, reached 2.861 ns at
its latest register at the tree stage and 2.887 ns routed, over the 2.7 ns
limit of ``make check-clocks`` (release 1.4: 2.686 ns); its spread was
0.852 ns. Run 29 gives the tile the derivative's settings of run 24, a
repeater at each memory's tap and split tree nets in place of steps to
``sg13g2_buf_4``.

.. table:: Tile clock tree at the slow corner, ``make check-clocks``

   ==============================  ==========  ==========  ==========
   Figure                          Run 28      Run 29      Limit
   ==============================  ==========  ==========  ==========
   latest ``clk`` register, tree   2.861 ns    2.424 ns    2.7 ns
   latest ``clk`` register, final  2.887 ns    2.441 ns    2.7 ns
   ``clk`` spread, final           0.852 ns    0.413 ns    --
   memory advances, tree           0.403 to    0.531 to    --
                                   0.767 ns    0.713 ns
   ==============================  ==========  ==========  ==========

7 Timing and size
=================

The sign-off's worst slack of each configuration is listed below (5% OCV,
260 ps setup uncertainty), against the last sign-off of each before the
change (run 22 for the tile, run 24 for the derivative).

.. table:: Sign-off figures, before and after

   ===========================  ==========  ==========  ==========  ==========  ==========  ==========
   Figure                       Tile 115,   Tile 115,   Tile 125,   Tile 125,   Deriv.,     Deriv.,
                                run 22      run 29      run 22      run 29      run 24      run 29
   ===========================  ==========  ==========  ==========  ==========  ==========  ==========
   setup, slow (ns)             +0.815      +0.874      +0.120      +0.179      +0.460      +0.512
   setup, ``shift`` (ns)        +2.415      +2.473      +1.720      +1.778      +2.141      +2.526
   hold (ns)                    +0.014      +0.014      +0.014      +0.014      +0.016      +0.016
   power on the workload (mW)   29.16       29.73       31.70       32.32       33.44       33.25
   static IR drop               0.092%      0.074%      0.100%      0.081%      0.094%      0.072%
   placed cells                 32,410      32,529      the same    the same    35,270      35,477
   synthesized cells            24,556      24,614      the same    the same    26,737      26,904
   mutants, all / control       28/30,      29/30,      28/30,      29/30,      28/30,      29/30,
                                18/20       18/20       18/20       18/20       17/20       18/20
   ===========================  ==========  ==========  ==========  ==========  ==========  ==========

Coverage is 99.42% of lines and 99.60% of branches at both thread counts.
The workload runs at 30.73 cycles per frame at three threads and 26.48 at
four. The mend adds 58 synthesized cells to the tile and 167 to the
derivative. Against run 28 (29.46 mW at 115 MHz with release 1.4's tree
settings), the tile's repeaters and split nets cost 0.27 mW, 0.26 mW of it
in the clock network (10.06 against 9.80 mW).

8 Mutant survivors
==================

The bench is no longer locked, so the survivors of the draw got tests. Two
new tests run in the ``walks`` run. ``walk_order`` lets every running
thread loop on a walk from its own chain node and requires round-robin
service (Wombat-PPE interface, section 9) with every thread running and with
each one left out. It catches the derivative's survivor in the walker's
thread pick. ``rule_words`` makes a rule's value word 1 decide a match, and
catches the gate of rule word 1 held shut. Three survivors remain, at both
thread counts. The command's own proofs call each of them not equivalent,
because they change internal state. By reasoning, none can be seen at the
ports:

- ``u_tbl1`` BIST read enable held high during BIST writes. The model reads
  through on a write, and the march compares each read before the next
  write's value reaches the capture register. Every functional reader reads
  after its own access.
- ``start_pending`` given the inverted value while ``rst_block`` is high.
  There the sequencer's ``case`` is skipped and the address load is gated,
  and a reset pin low for the interface's six cycles keeps ``rst_block`` high
  until the asynchronous clear.
- The walker picking with no request while idle. It moves the round-robin
  pointer and loads registers that every real pick loads again, and two
  requests can wait together only while the walker is busy.

9 Own checks
============

Every own check of both layouts ran on run 29's databases. The table
gives each result; each check also refused its bad input, as it must.

.. table:: Own checks, run 29

   =========================  ==================================  ==================================
   Check                      Tile                                Derivative
   =========================  ==================================  ==================================
   ``check-floorplan``        pass (1810.0 x 1448.0 um)           pass (1855.0 x 1484.0 um)
   ``check-clocks``           pass, latest 2.441 ns, spread       pass, latest 2.395 ns, memory
                              0.413 ns, memory advances 0.546     advances 0.531 to 0.699 ns
                              to 0.738 ns
   ``check-scan``             8 chains shift exactly              8 chains shift exactly
   ``check-utilization``      pass                                pass
   ``check-reset-x``          pass                                pass
   ``check-enables``          4,433 bits equal or listed          5,301 bits equal or listed
   ``check-trace``            400 descriptors, against sky130     400 descriptors, against its RTL
   ``check-models``           764 arcs, both grades' SDC          764 arcs
   ``check-abstract``         260 pins in their windows           260 pins in their windows
   ``route-load-ratio``       pass                                pass
   ``antenna-strict``         2 gates within 220                  2 gates within 220
   ``em-grid``                0.236 of the limit (x1.338, 125     0.292 of the limit (x1.359)
                              MHz)
   ``em-signal``              0.877 (``delaynet_14_clk``, 125     0.883 (``delaynet_38_clk``)
                              MHz)
   ``fill-timing``            pass at both grades: setup +0.853   density fails (below); setup
                              and +0.158 ns with fill, hold       +0.467 ns and hold +0.023 ns with
                              +0.027 ns                           fill
   ``fill-loss``              largest loss 0.671 ns, bound 0.80   largest loss 0.582 ns, bound 1.01
   metal-only ECO case        PARTIAL (mutants left out) at both  PARTIAL (mutants left out), 5
                              grades, 5 gates and 2 flops of      gates and 2 flops of one group
                              group 01, no cell added

   =========================  ==================================  ==================================

The derivative's fill fails its density rule on one window, as in run 24:
Metal2 from (800, 400) to (1600, 1200) um reaches 22.1% with the chip's
fill, against the kit's 25%, and about 24.2% without the guard. The checks
that read no layout passed, among them the ECO stage's setup case (one
endpoint, -0.150 to +0.132 ns), its guard case and the metal-only stage's
four hold cases.

Four own checks failed on their first pass and were run again after a fix:

- ``check-enables`` refused the four AXI request registers of the
  derivative, whose load condition the mend of the first fault changes on
  purpose. Its release 1.2 copy now takes the mend as a patch
  (``tests/cases/enables_release_mends.patch``), which it refuses to take
  with fuzz or when it does not apply.
- ``fill-loss`` found no endpoint of the derivative's ``shift`` mode under
  its 2.5 ns window (+2.526 ns); the window is now 3.0 ns.
- ``power-modes`` named the bench run ``test=bist``, which the new bench
  runs as ``test=bist,bist_halt``; the ``bist`` power run now gives
  ``+test=bist`` as plusargs, so it measures the march alone, as before.
- ``repair-origin`` found the tile's two ``eco_weak_`` buffers under no
  name rule (5,675 cells attributed against 5,677 counted); they are now
  attributed to setup repair by the flow.

10 Time and memory
==================

The parts of run 29 ran side by side on this machine (15 cores, 47 GB), so
their times overlap and each is longer than it would be alone.

.. table:: Measured times, run 29

   ==================================================  ==========
   Part                                                Time
   ==================================================  ==========
   tile flow, stages 1 to 11 and views                 35 minutes
   tile sign-off at 115 MHz, ``--record``              25 minutes
   tile sign-off at 125 MHz, ``--record``              26 minutes
   derivative part, ``make signoff-wombat_ppe_t4``     93 minutes
   checks that read no layout, ``make signoff-once``   31 minutes
   derivative checks run again after their fixes       8 minutes
   tile's own checks, ``make -j4 signoff-checks``      about 60
                                                       minutes
   tile's metal-only case at both grades, ``-j2``      36 minutes
   tile's reports (excerpts, power, paths)             about 25
                                                       minutes
   release checks of both layouts, manifest            1 minute
   ==================================================  ==========

The memory in use on the whole machine stayed under 30 GB with two
sign-offs, a metal-only case and the own checks side by side. A whole
``make signoff`` in one piece was not run.

11 Not run, and open
====================

Run 29 gives SIGNOFF PASS for ``wombat_ppe``, ``wombat_ppe_125`` and
``wombat_ppe_t4``, and every own check passes except the derivative's fill
density. Left open or not run:

- ``make signoff`` in one piece from a clean checkout; the parts ran by hand
  in two checkouts, and four checks ran again after their fixes.
- The derivative's Metal2 density window (section 9); the kit's density
  deck.
- Three mutant survivors judged invisible at the ports by reasoning, not by
  a tool (section 8).
- The derivative's hold cases of the metal-only stage and its case's views
  under the cell name ``wombat_ppe_t4``.
- The integration notes' figures below their first table still give runs 22
  and 24 where they name them, except the clock arrivals and the worst clock
  net, which are run 29's.
- A second fitting pass of the memory advances; delay-buffer nets at the
  tree's root, which the tree stage neither steps nor splits.
