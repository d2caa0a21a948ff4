.. ---------------------------------------------------------------------------
.. 08_derivative.rst : the four-thread derivative and the tile held
.. ---------------------------------------------------------------------------

=======================================================
A four-thread derivative, wombat_ppe_t4 (runs 23 to 25)
=======================================================

1 Purpose
=========

These runs lay out the tile's RTL at four threads, ``wombat_ppe_t4``, on an
outline of its own and close it at 115 MHz (``clk`` 8.695 ns), with the
seven macros, the ports, the pin edges, the modes and the port budgets of
the tile. The tile of release 1.4 must not move while the shared scripts
change for the derivative. The release run of 1.5, ``make signoff`` from a
clean checkout with both layouts, is not part of this record.

2 Runs
======

The runs of this record are listed below. Every flow ran at 8 threads.

.. list-table:: Runs 23 to 25
   :header-rows: 1
   :widths: 6 47 47

   * - Run
     - Flow
     - Judged by
   * - 23
     - ``make LAYOUT=wombat_ppe_t4 gds`` at ``ee9f53e``: the derivative's
       own synthesis and outline, the tile's setup margin of 0.22 ns and its
       clock tree settings, the fill guard at 1.15 ns
     - the whole sign-off of ``wombat_ppe_t4`` (SIGNOFF FAIL on the missing
       row of ``runs/signoff.csv`` alone, 29 checks passed), the layout
       checks and the fill, current and power readers
   * - 24
     - stages at ``52f4c76``: setup margin 0.53 ns from run 23's residual,
       pins kept whole inside their windows, a repeater at each memory's
       tap and split tree nets in place of steps to ``sg13g2_buf_4``;
       guard and stream again at ``ea8f827`` with the measured bound of
       1.01 ns
     - ``signoff run signoff/wombat_ppe_t4.toml --record`` (SIGNOFF PASS,
       19 minutes), every own check of the layout, the metal-only ECO case
   * - 25
     - the tile (``make views``) from ``ea8f827`` with
       ``SOURCE_DATE_EPOCH=1797902635``, the date of release 1.4's manifest
     - ``make check-manifest MANIFEST=runs/manifest_1.4.csv``, the tile's
       sign-offs at both grades

.. figure:: img/routed_run24.png

   Run 24's routed derivative after the ECO stage, drawn by
   ``flow/picture.py``.

.. figure:: img/floorplan_run24.png

   Run 24's floorplan: header banks along the north edge, the program-bank
   pair on the west, scratch on the east, the table banks in the south
   corners, the keep-out at the north-east corner and the pins in red.

3 Cells by kind and unit
========================

The tile's and the derivative's RTL were mapped once more with their
hierarchy kept (``make unit-count``), so that each register, clock gate and
gate is counted in its unit. The units that grow are listed below; the
others are equal to within five gates.

.. table:: Cells by unit, derivative and rise over the tile

   ==================  =========  =====  ===========  =====  ======  ======
   Unit                Registers  Rise   Clock gates  Rise   Logic   Rise
   ==================  =========  =====  ===========  =====  ======  ======
   ``u_regfile``       1,920      +480   60           +15    5,722   +1,130
   ``u_walker``        1,529      +351   43           +10    1,019   +187
   ``u_sched``         169        +25    4            +1     764     +115
   ``u_execute``       85         +1     0            0      4,159   +118
   ``u_hdr_writer``    1,074      +17    40           +1     1,626   +73
   ``u_control``       328        +16    11           +1     1,013   +52
   ``u_decode``        267        +1     0            0      458     -5
   total               6,405      +892   172          +28    16,463  +1,669
   ==================  =========  =====  ===========  =====  ======  ======

The fourth thread's cost lands where the requirements expect it: the
register file's 16 registers of the fourth thread and their gates, and a
fifth of the read multiplexers, the walker's per-thread walk state, the
scheduler's fourth PC and its pick, and the execute stage's bypass
selection. Decode's operand selects did not grow. The flat synthesis of the
release 1.4 flow counts 26,744 cells (24,512 without buffers and ties),
6,393 registers and 172 clock gates against the tile's 24,563, 22,617,
5,501 and 144. The trial of specification 13.6 counted 27,956 cells
without buffers and 6,386 registers on release 1.2's RTL, before the clock
gates took out most hold multiplexers. Run 24 placed 35,270 cells (the
sign-off's count, spares included) against the cell ceiling of 69,000.

4 Outline
=========

The floorplan script derives the die from the derivative's own synthesis by
the rule of specification 13.1, and no coordinate of the tile's outline is
written into a script. The derivation is listed below (run 24's floorplan
report).

.. table:: Outline of the derivative

   ====================================  ===========================
   Item                                  Figure
   ====================================  ===========================
   standard cells, synthesized           532,751 um2
   seven macros                          840,665 um2
   cells and macros at 52%               2,641,185 um2
   keep-out, 200 x 200 um                40,000 um2
   core needed                           2,681,185 um2
   die at 1.25 to 1, margin 10.08 um     1855.00 x 1484.00 um
   die area                              2,752,820 um2
   start utilization                     52.09%
   ====================================  ===========================

``make check-floorplan`` derives the rule's figure again from the synthesis
summary, 2,752,583 um2, and holds the die within 0.5% of it (+0.01%). The
die is under the limit of 2,825,000 um2. The macros keep their edges,
orientations and channels (46.80, 61.92 and 77.04 um, as in the tile, since
the channel nets are the same). The pin windows follow the rule of
specification 12.2 and are given in the interface's section 2.1.

In run 23, ``hdr_data[6]`` passed the west window's end by 0.05 um, since
the pin placer keeps a pin's centre, not its shape, inside the window. The
floorplan and the global placement now narrow such a window by half the pin
width and place its pins again. The tile's pins pass no window, and its
floorplan and global-placement databases were byte-equal to release 1.4's.

The global route of run 24 had no overflow: Metal2 48.6%, Metal3 47.9%,
Metal4 17.3% and Metal5 17.0% of the derated resources (tile, run 25:
45.9%, 45.8%, 17.5% and 16.3%).

5 Paths before and after
========================

The setup paths under +0.65 ns at the slow corner of the sign-off's
``func`` run are grouped by launching and capturing register below
(``make path-classes``). ``bist`` gives the same classes.

.. table:: Path classes, run 23 and run 24

   =====================================================  ===========  ===========  ==============
   Class                                                  Run 23       Run 24       What closed it
   =====================================================  ===========  ===========  ==============
   ``ex_busy`` to ``u_prog0`` address (fetch)             +0.326       above +0.65  margin
   ``wb_source`` to register file ``value`` (write port)  +0.400       +0.460       margin, tree
   ``ex_use_imm`` to ``mem_result1``                      +0.428       above +0.65  margin
   ``ex_busy`` to ``mem_result2``                         +0.462       above +0.65  margin
   ``id_second`` to ``ex_op1`` (read port, bypass)        +0.466       above +0.65  margin
   ``wb_source`` to ``ex_op1`` (bypass)                   +0.473       above +0.65  margin
   ``id_pc`` to ``ex_op2``                                +0.492       above +0.65  margin
   ``prog1_rdata`` to ``ex_op1``                          +0.509       above +0.65  margin
   ``ex_busy`` to ``u_prog1`` address (fetch)             +0.555       above +0.65  margin
   ``id_second`` to ``ex_op2`` (read port, bypass)        above +0.65  +0.590       margin
   =====================================================  ===========  ===========  ==============

Run 23 had nine classes under +0.65 ns, 89 endpoints, and run 24 two, 26
endpoints. Every class was closed by the flow, with no RTL change. The
margin is the derivative's setup margin of 0.53 ns in place of the tile's
0.22 ns, at which the tree stage's and global route's repair sized and
buffered these paths, and the tree is run 24's shorter one: its spread fell
from 0.715 to 0.358 ns, and the write-back class's launch to capture gap
from 0.709 ns (2.686 to 1.977 ns) to 0.275 ns (2.230 to 1.955 ns). Both of
the requirements' named risks remain the worst: the write-back into the
register file's write ports, now 25 endpoints at +0.460 ns (nine levels, six
buffers, fanout 8, 7.25 ns of cell delay), and the read ports into the
bypass multiplexers, one endpoint at +0.590 ns. Both widen with the fourth
thread: the write port now decodes 60 registers in place of 45, and each
read port selects among 60. The fetch address into the program banks closed by sizing
although their clock advance came closer to 0.6 ns, which takes time from
that path (section 7).

6 Timing
========

The sign-off's worst slack of each mode and corner is listed below (run 24,
5% OCV, 260 ps setup uncertainty).

.. table:: Setup and hold, run 24

   ======  =========  =========  =========  =========  =========  =========
   Mode    Setup      Setup      Setup      Hold       Hold       Hold
           slow (ns)  typ (ns)   fast (ns)  slow (ns)  typ (ns)   fast (ns)
   ======  =========  =========  =========  =========  =========  =========
   func    +0.460     +2.218     +2.888     +0.016     +0.027     +0.021
   shift   +2.141     +4.796     +6.245     +0.016     +0.027     +0.021
   bist    +0.460     +2.218     +2.888     +0.016     +0.027     +0.021
   ======  =========  =========  =========  =========  =========  =========

Timing with the chip's fill is in section 10.

7 Clocks
========

Run 23's tree reached 2.840 ns at its latest register at the tree stage and
2.802 ns routed, over the 2.7 ns limit. Two steps of the tree stage's
current rule caused it. Each memory's buffer, hung on an upper tree net up
to 700 um away, took that net over the current share, and the stage then
stepped its driver (one to ``sg13g2_buf_4``); and four upper nets stepped to
``sg13g2_buf_4`` for their own load. Each ``sg13g2_buf_4`` on an upper net
delays every register below it by about 0.2 ns, and the latest path held two
of them. The derivative's tree stage now hangs each memory's wire on a
repeater placed at its tap, so that the tap net carries one input, and
splits a net that would step to ``sg13g2_buf_4``, or that stays over the
share at the ``sg13g2_buf_8`` that its registers allow, into two drivers of
one size up, each taking half of the sinks. Sixteen nets were split in run
24, each half at most 0.215 mA by the estimate against the share of
0.248 mA. Both are settings of the derivative (``MACRO_TAP_REPEATER``, ``CLOCK_SPLIT``),
and the tile keeps the tree of release 1.4.

.. table:: Clock tree, slow corner

   ===================================  ============  ============
   Figure                               Run 23        Run 24
   ===================================  ============  ============
   latest ``clk`` register, tree stage  2.840 ns      2.350 ns
   latest ``clk`` register, routed      2.802 ns      2.379 ns
   spread at the tree stage             0.715 ns      0.358 ns
   memory advances at the tree stage    0.45 to 0.68  0.53 to 0.66
   ===================================  ============  ============

Each memory's clock advance is fitted at the tree stage against the mean late
arrival of its own flops, those that launch into it and capture from it
(specification 13.4). The table gives run 24's tree-stage figures and the
sign-off's worst hold at the memory's input pins at the fast corner in
``func``.

.. table:: Memory clock advance, run 24

   ===========  =========  ===============  ===============  =======  ===========
   Memory       Own flops  Their mean,      Clock pin,       Advance  Input hold,
                           slow (ns)        slow (ns)        (ns)     fast (ns)
   ===========  =========  ===============  ===============  =======  ===========
   ``u_prog0``  304        2.199            1.601            0.599    +0.208
   ``u_prog1``  304        2.199            1.577            0.622    +0.240
   ``u_tbl0``   193        2.183            1.519            0.663    +0.119
   ``u_tbl1``   193        2.166            1.562            0.604    +0.021
   ``u_hdr0``   118        2.230            1.581            0.650    +0.050
   ``u_hdr1``   118        2.238            1.707            0.531    +0.028
   ``u_scr``    170        2.195            1.593            0.602    +0.224
   ===========  =========  ===============  ===============  =======  ===========

Two advances end 0.06 to 0.07 ns from 0.6 ns (``u_tbl0`` and ``u_hdr1``),
against four of 0.08 to 0.14 ns on the tile, since the repeaters leave the
taps' drivers as they were and the later memories no longer move the flops
of the earlier ones. The worst input hold, +0.021 ns, is the write data of the table banks
(``tbl0_wdata``) into ``u_tbl1``, as on the tile.

8 Power
=======

The sign-off's power on the workload is 33.44 mW at the typical corner
(clock network 10.28, sequential 9.87, combinational 7.62, memories 5.67,
leakage 0.01 mW), against the limit of 42.0 mW and the tile's 29.16 mW at
115 MHz. ``make power-modes`` gives the other modes and corners below; the
``shift`` figure marked own comes from the project's simulation of all eight
chains shifting random data at 40 ns (6,393 of 6,393 scan flops toggling),
since the bench's ``test_mode`` run shifts no chain.

.. table:: Power by mode and corner, run 24 (mW)

   ===============================  =======  =====  =====  ==========  ========
   Mode and run                     Corner   Total  Clock  Sequential  Memories
   ===============================  =======  =====  =====  ==========  ========
   ``func``, workload               typical  33.44  10.28  9.87        5.67
   ``func``, workload               slow     27.82  8.18   8.64        4.71
   ``func``, workload               fast     41.12  12.83  11.89       7.53
   ``bist``, march                  typical  24.34  9.94   6.07        6.61
   ``shift``, bench ``test_mode``   typical  21.16  11.61  7.17        2.17
   ``shift``, own chain simulation  typical  34.79  11.79  14.04       4.43
   ===============================  =======  =====  =====  ==========  ========

``make power-rise`` splits the rise of 4.277 mW over the tile (run 25's
115 MHz sign-off) by unit and by kind below. It reconciles with the sign-off
within 1%.

.. table:: Rise over the tile by unit, 115 MHz, typical corner (mW)

   =====================  =====  ===========  ==========  =========  ========  =====
   Unit                   Flops  Clock share  Hold muxes  Other      Memories  Total
                                                          logic
   =====================  =====  ===========  ==========  =========  ========  =====
   ``u_regfile``          +0.65  +0.32        +0.11       +0.26      0         +1.34
   ``u_core``, own        +0.14  +0.16        +0.02       +0.94      0         +1.25
   program banks          0      +0.04        0           -0.01      +0.57     +0.60
   header banks           0      +0.04        0           +0.02      +0.36     +0.43
   ``u_sched``            +0.04  +0.08        0           +0.01      0         +0.12
   other units            +0.19  +0.11        0           +0.20      +0.03     +0.53
   total                  +1.02  +0.75        +0.13       +1.42      +0.96     +4.28
   =====================  =====  ===========  ==========  =========  ========  =====

The register file's fourth thread takes a quarter of the rise by itself: its
``value`` registers grow from 1,440 to 1,920 bits and from 2.94 to 4.01 mW.
The core's own logic and registers (the rule data, 768 to 1,024 bits,
+0.20 mW) take another quarter. The memories draw 0.96 mW more because four
threads issue more often: the workload takes 26.48 cycles per frame against
30.73, so the program banks are read and the header banks written more often
in the same time. The header writer's clock share fell by 0.10 mW.

9 Electromigration
==================

The derivative's supply grid and nets were judged at 115 MHz on run 24's
sign-off (``make em-grid``, ``make em-signal``), against the technology
LEF's DC limits as for the tile (specification 12.4). The grid's current is
that of the busiest eighth of the workload, 45.38 mW against 33.44 mW over
the whole run, so 1.357 times the sign-off's.

.. table:: Electromigration, run 24, 115 MHz

   ==============================  ======  ==========================================
   Element                         Worst   Where
   ==============================  ======  ==========================================
   Metal1 rail                     0.270   VSS at (697.52, 585.90) um
   Metal1 cell supply pin          0.265   VSS at (1360.65, 548.31) um
   Via1 to Via4, 5 cuts            0.038   VSS at (628.48, 585.90) um
   TopMetal1 strap fed at one end  0.083   VSS at (855.28, 10.71) um
   clock net, RMS                  0.860   ``delaynet_41_clk`` (``sg13g2_buf_16``, 143.0 fF, 28 ps)
   signal net, RMS                 0.202   ``net17347`` (``sg13g2_buf_4``, 134.5 fF)
   ==============================  ======  ==========================================

No clock net is above 0.9 of the limit after routing; of 2,448 clock nets
and the 100 busiest signal nets, the RMS current binds on every one. The
worst clock net is a delay buffer's net at the root of the tree, which the
tree stage neither steps nor splits, since its rule reads only the tree's
``clknet`` nets; in run 23 such a net, ``delaynet_36_clk``, read 0.910. At
the fast corner the busiest window would read 1.669 times the typical
current and the grid's worst ratio 0.332. The tile was judged at 125 MHz in
release 1.4 (grid 0.326, clock 0.790).

10 Fill
=======

The derivative's fill guard is built on its own 115 MHz constraints. Its
bound is the 0.35 ns bar plus its largest loss of one endpoint under fill
made without a guard, measured on run 23 (0.654 ns in ``func`` and
``bist``, 0.582 ns in ``shift``), so 1.01 ns, which marked 810 nets in run 24
(1,303 at run 23's provisional 1.15 ns). ``make fill-loss`` measured run 24
again: the largest loss is 0.601 ns (``func``, a header-writer gate enable),
so the bound needed is 0.96 ns, and 1.01 ns covers it.

``make fill-timing`` filled run 24's database at the kit's density outside
the guard, in a scratch copy, and timed both copies. Its timing is listed
below; the report step was run by hand on the target's own sessions, since
the target stopped at the density before it (make files of ``ea8f827``; the
target now writes the timing report also when the density fails).

.. table:: Slow-corner slack without and with fill, run 24, 115 MHz

   ======  ===========  ===========  =========  ==========  ==========
   Mode    Setup plain  Setup fill   Change     Hold plain  Hold fill
   ======  ===========  ===========  =========  ==========  ==========
   func    +0.460       +0.394       -0.066     +0.016      +0.050
   shift   +2.141       +1.611       -0.529     +0.016      +0.050
   bist    +0.460       +0.394       -0.066     +0.016      +0.050
   ======  ===========  ===========  =========  ==========  ==========

At the fast corner setup stays above +2.8 ns and hold is +0.022 ns with
fill. No slew or load limit is passed with fill. The densities of the
filled copy are listed below, over the die and over 800 um windows at a
400 um step.

.. table:: Density with the chip's fill, run 24

   =========  ===========  ===========  ===========  =================
   Layer      Die, filled  Window min   Window max   Kit rule (die,
                                                     window)
   =========  ===========  ===========  ===========  =================
   Metal1     33.7%        30.4%        36.0%        35-60%, 25-75%
   Metal2     34.4%        22.4%        41.6%        35-60%, 25-75%
   Metal3     36.0%        24.4%        43.1%        35-60%, 25-75%
   Metal4     41.2%        26.8%        49.2%        35-60%, 25-75%
   Metal5     48.4%        31.4%        58.3%        35-60%, 25-75%
   TopMetal1  40.3%        34.7%        44.5%        25-70%
   =========  ===========  ===========  ===========  =================

One window fails: Metal2 from (800, 400) to (1600, 1200) um, the core's
densest logic, reaches 22.4% with fill and about 24.5% without the guard.
The wiring there leaves gaps too narrow for the fill shapes, which took
14.3% of the free area in that window against 30.0% over the die, so the
guard is not its cause and a narrower guard would not mend it. In the same
window Metal3 reaches 24.4%, named with the guard as its reason (about 26.7%
without it). Metal1 (33.7%) and Metal2 (34.4%) stay under the kit's 35% over
the die, as on the tile. The kit's own density deck was not run. The
tile's window at (800, 400) to (1600, 1200) reads 24.9% on Metal2 with its
125 MHz guard, named with the guard as its reason (about 28.2% without it).

11 Metal-only ECO case
======================

The metal-only ECO case of release 1.4 (``tests/cases/eco_metal``: the
header-drop counter counts halt drops as well) was made on run 24's spares
at 115 MHz (``make LAYOUT=wombat_ppe_t4 eco-metal``). The patch centre lies
at (666.8, 372.9) um, and the nearest group, 02, gave all of it: five gates
(an inverter, two ``nor2``, an ``a21oi`` and a ``nand2``) and both of its
flops, for the carry and the registered count. Eighteen nets were rerouted
on the stage's own route, and 22 by the sign-off's count, with no diode. The
case's sign-off against its base, with mutants left out as for the tile's
case, passed 29 checks, ``frozen`` among them: no cell added, moved, removed
or resized, and the base layers, pins and outline unchanged. Slack did not
move: setup +0.460 ns and hold +0.016 ns, as the base. Its first sign-off
failed ``record`` alone, since ``runs/signoff.csv`` had no row for the case;
a second run of the case with ``--record`` wrote the row, and the case then
signed off against its base (PARTIAL, with only mutants left out). The strict antenna deck on the case's GDS flagged the same two gates
as the base's, within the allowed ratio. The stage took 706 s, the case's
sign-off 1,218 s.

12 The tile held
================

Run 25 built the tile from ``ea8f827``, with every shared script of the
derivative in place, and with the release 1.4 manifest's date set by hand,
because the flow's commit date moves with each commit. Its 19 views equal
``runs/manifest_1.4.csv`` view for view (``make check-manifest``), and its
sign-offs gave SIGNOFF PASS at both grades (30 checks each, mutants
included), with release 1.4's figures: setup +0.815 ns at 115 MHz and
+0.120 ns at 125 MHz, hold +0.014 ns, power 29.16 and 31.70 mW, 32,410
cells, and every recorded figure equal to ``runs/signoff.csv``. The tile's synthesized netlist equals release 1.4's
byte for byte.

One attempt of run 25 wrote a tree-stage database in which one flop of the
header writer (``slot_seq[191]``) had another orientation on the same site;
the same stage run again, and twice more in scratch folders with the
release 1.4 script and with this one, gave release 1.4's database, and the
global route that followed that attempt was byte-equal to release 1.4's.
The cause was not found.

13 ECO stage findings of release 1.4
====================================

The metal-only stage now takes the nearest group's spare first and a farther
group's only within 400 um, the distance of specification 13.8. The hold
setup case takes two inverters of the nearest group for the ``D`` pin in
place of a buffer 170 um away, and keeps -0.092 ns of setup against
-0.316 ns; it still ends at its stop, since any spare ahead of ``D`` takes
setup under 0.35 ns. A hold miss planted by ``set_min_delay`` lies in a path
group that the stage's search did not read. The stage now also looks up
every endpoint under the margin on its own and stops if hold is still
negative after repair; the new case ``eco-metal-hold-min-delay`` is mended
by the nearest buffer (-0.036 to +0.098 ns at the fast corner). Thirteen
message ids were used twice; each now names one message.

``clknet_3_6_0_clk`` rose over the step threshold after the step because
one of its loads, ``clkbuf_leaf_19_clk``, was stepped earlier in the same
pass, which dropped the estimated wire of the nets on that buffer's pins
until the pass estimated parasitics again after its last net. The net was
judged on its pin load alone (81.9 fF, 0.224 mA) and not stepped; after the
pass it read 124.8 fF and 0.304 mA, and routed 0.311 mA, 0.778 of the limit
at 125 MHz. Re-estimating after each step would step this driver and move
the tile's layout, so it waits for a release of the tile.

14 Time and memory
==================

The issue of the whole run's time was read from release 1.4's check, in
which each of four sign-offs took about 47 minutes (DRC about 2,800 s, LVS
about 1,100 s) one after another, and the run passed five hours. On this
machine (15 cores, 47 GB) the same work ran much faster, and the parts were
timed as below, with other runs beside them unless noted.

.. table:: Measured times, this machine

   ==================================================  ==========  ==================
   Part                                                Time        Largest process
   ==================================================  ==========  ==================
   tile flow and views, ``make views`` (run 25 check)  about 35    --
                                                       minutes
   derivative flow, stages 1 to 11 (run 24)            40 minutes  --
   derivative sign-off, ``wombat_ppe_t4`` (run 24)     19 minutes  8.9 GB
   tile sign-off at 115 MHz (run 25)                   20 minutes  10.2 GB
   tile sign-off at 125 MHz (run 25)                   18 minutes  10.6 GB
   derivative views and layout checks, ``-j3``         11 minutes  --
   derivative current, fill and fill-loss, ``-j4``     27 minutes  --
   derivative reports (excerpts, power, paths)         10 minutes  --
   derivative metal-only ECO case, with its sign-off   about 45    --
                                                       minutes
   ==================================================  ==========  ==================

The memory in use on the whole machine peaked at 30.5 GB, with the tile's
125 MHz sign-off, the derivative's metal-only case sign-off and its report
runs side by side, so one sign-off with mutants and the own checks can share
the machine, but two sign-offs with mutants should not. From these figures a
whole ``make signoff`` of both layouts should take about three hours when
its parts run one after another (the two flows side by side, three
sign-offs of about 20 minutes, three metal-only cases, the own checks and
the hold cases); it has not been run.

15 Not run, and open
====================

Run 24 gives SIGNOFF PASS for ``wombat_ppe_t4`` and meets every target of
the derivative except the fill density: one Metal2 window of 800 um reaches
22.4% with the chip's fill, under the kit's 25%, with the wiring as its
cause (section 10), so ``make fill-timing`` fails on it. Left open or not
run:

- ``make signoff`` of release 1.5 from a clean checkout, in one piece or in
  its two parts; ``runs/manifest_1.5.csv``.
- The derivative's hold cases of the metal-only stage, whose constraints are
  the tile's, and its case's views under the cell name ``wombat_ppe_t4``.
- The kit's density deck; a second fitting pass of the tile's memory
  advances; the step of ``clknet_3_6_0_clk`` on the tile; delay-buffer nets
  at the tree's root, which the tree stage neither steps nor splits.
- The cause of one tree-stage database of run 25 that differed from release
  1.4's in one flop's orientation.
- A fifth mutant survivor on the derivative, in the walker's thread pick; the
  testbench is locked.
