.. ---------------------------------------------------------------------------
.. 07_release_1_4.rst : the 125 MHz grade and release 1.4
.. ---------------------------------------------------------------------------

=======================================================================
A 125 MHz grade from the same layout and release 1.4 (runs 19 to 22)
=======================================================================

1 Purpose
=========

Release 1.3 signed off the tile at 115 MHz with +0.457 ns of setup at the slow
corner (run 18) and one own check failing: with the chip's fill, a BIST address
net into ``u_hdr0`` read 1.005 of its slew limit. These runs close the layout
at 8.0 ns, so that one mask set serves a 125 MHz grade beside the 115 MHz one,
close the fill item at its cause, and take the tile through ``make signoff``
at both grades as release 1.4.

2 Runs
======

The runs of this record are listed below.

.. list-table:: Runs 19 to 22
   :header-rows: 1
   :widths: 6 47 47

   * - Run
     - Flow
     - Judged by
   * - 19
     - ``make gds`` at 8.0 ns (``PNR_SDC`` the 125 MHz functional SDC), setup
       margin 0.15 ns, ECO setup target 0.10 ns, RTL and synthesis of release
       1.3
     - ``signoff run --only timing,electrical,clocks`` at both grades
   * - 20
     - ``make gds`` at ``f147e57``: setup margin 0.22 ns from run 19's
       residual, ``bist_en`` freed for the ECO stage's hold repair, the ECO
       stage's memory-pin slew margin and the fill guard on the 8.0 ns
       constraints
     - the same, ``make fill-timing`` at both grades, the 125 MHz sign-off
       without mutants, ``em-signal`` at 125 MHz
   * - 21
     - run 20's stages 1 to 6 with a tree stage that gave up memory taps over
       the clock-current share; stopped during detailed routing
     - the tree stage's reports
   * - 22
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
       ``85d6767``; the tree stage steps a memory's tap that the memory takes
       over the share. Its first attempt, at ``55e0aaa``, was stopped after the
       tree stage, and the second kept that attempt's stages 1 to 6 by their
       content stamps
     - the whole sign-off at both grades, every own check, the ECO cases and
       the metal-only ECO cases; the release run

All runs ran at 8 flow threads.

.. figure:: img/routed_run22.png

   Run 22's routed tile, drawn by ``flow/picture.py``.

3 Paths at 8.0 ns
=================

Run 18's database, signed off at 8.0 ns (``signoff run
signoff/wombat_ppe_125.toml --only timing``), failed setup in ``func`` and
``bist`` at the slow corner and passed every other mode, corner and hold
check. The figures are listed below.

+-----------------+-----------+-----------+-----------------+----------------------+
| Mode and corner | WNS (ns)  | TNS (ns)  | Failing         | Endpoints under      |
|                 |           |           | endpoints       | +0.10 ns             |
+=================+===========+===========+=================+======================+
| func, slow      | -0.238    | -0.893    | 8 of 12,736     | 15                   |
+-----------------+-----------+-----------+-----------------+----------------------+
| bist, slow      | -0.238    | -0.893    | 8 of 12,736     | 15                   |
+-----------------+-----------+-----------+-----------------+----------------------+
| shift, slow     | +1.196    | 0         | 0               | 0                    |
+-----------------+-----------+-----------+-----------------+----------------------+
| every mode,     | +1.436 or | 0         | 0               | 0                    |
| typical, fast   | more      |           |                 |                      |
+-----------------+-----------+-----------+-----------------+----------------------+
| hold, fast      | +0.017    | 0         | 0               | --                   |
+-----------------+-----------+-----------+-----------------+----------------------+

``make path-classes`` (``scripts/path_classes.tcl`` and ``.py``) groups the
setup paths under a bound, one per endpoint, by launching and capturing
register. Of the 437 endpoints under +0.8 ns at the slow corner in ``func``, in
29 classes, the worst are listed below with the cause read from each worst
path and what closes the class. Levels count logic cells, not buffers; cell
and wire delay run from the launching clock pin; the clock columns are the
launch and capture arrivals, so that a memory's advance shows as an early
capture.

+----------------------------------+-------+------+--------+------------+-------------+----------------------------------+
| Class                            | Worst | Ends | Levels | Cell, wire | Clock       | Cause and what closes it         |
|                                  | (ns)  |      | (bufs) | (ns)       | launch,     |                                  |
|                                  |       |      |        |            | capture     |                                  |
+==================================+=======+======+========+============+=============+==================================+
| ``ex_busy`` to ``mem_result2``   | -0.238| 6    | 11 (6) | 7.38, 0.14 | 2.18, 1.97  | the register's ``sdfrbpq_1``     |
|                                  |       |      |        |            |             | drives 165 fF at 1.04 ns of slew |
|                                  |       |      |        |            |             | into a chain of placement        |
|                                  |       |      |        |            |             | buffers: the flow's repair       |
+----------------------------------+-------+------+--------+------------+-------------+----------------------------------+
| ``ex_busy`` to ``u_prog0``       | -0.133| 4    | 12 (5) | 7.44, 0.11 | 2.18, 1.54  | the same register into the       |
| address                          |       |      |        |            |             | program address, with the        |
|                                  |       |      |        |            |             | memory's 0.65 ns advance: the    |
|                                  |       |      |        |            |             | flow's repair                    |
+----------------------------------+-------+------+--------+------------+-------------+----------------------------------+
| ``ex_op1`` to ``u_hdr0``         | -0.128| 2    | 19 (5) | 6.48, 0.11 | 2.11, 1.36  | a ripple address adder into the  |
| ``B_MEN``                        |       |      |        |            |             | header memory's enable, its      |
|                                  |       |      |        |            |             | operand through two ``buf_1``    |
|                                  |       |      |        |            |             | (1.08 ns): the flow's repair     |
+----------------------------------+-------+------+--------+------------+-------------+----------------------------------+
| ``prog0_rdata`` to ``ex_op1``    | -0.121| 30   | 10 (3) | 7.23, 0.14 | 2.05, 1.90  | instruction word into the        |
|                                  |       |      |        |            |             | operand select: the flow's       |
|                                  |       |      |        |            |             | repair                           |
+----------------------------------+-------+------+--------+------------+-------------+----------------------------------+
| ``id_pc`` to ``ex_op2``          | -0.080| 23   | 10 (6) | 7.25, 0.11 | 2.19, 1.98  | the PC-relative adder: the       |
|                                  |       |      |        |            |             | flow's repair                    |
+----------------------------------+-------+------+--------+------------+-------------+----------------------------------+
| ``ex_op1`` to ``u_hdr1``,        | +0.052| 6    | 15 to  | 6.4 to     | 2.11 to     | the same address adder into the  |
| ``u_prog0``                      | to    |      | 19     | 7.4        | 2.20, 1.42  | other memories: the flow's       |
|                                  | +0.079|      |        |            | to 1.54     | repair                           |
+----------------------------------+-------+------+--------+------------+-------------+----------------------------------+
| ``wb_source`` to the register    | +0.146| 194  | 11 (6) | 6.82, 0.11 | 2.19, 1.93  | the write-back select at fanout  |
| file                             |       |      |        |            |             | 12 into 64 registers: the flow's |
|                                  |       |      |        |            |             | repair                           |
+----------------------------------+-------+------+--------+------------+-------------+----------------------------------+

Every class had the placement buffers or the small cells that the flow's
repair replaces at a tighter target, and no class needed fewer logic levels
than sizing could give: the worst path of each ran at least 0.5 ns of cell
delay through ``buf_1`` or ``sdfrbpq_1`` stages. No memory was moved and no
RTL was changed, and the RTL freeze stays at ``81dd348``. The memories' read
paths had +0.85 ns or more at 8.0 ns, so no advance needed to grow.

After the flow ran at 8.0 ns, the same report on run 22 found 5 endpoints
under +0.3 ns in 4 classes, none under +0.10 ns. Each class closed by the
flow's repair against the 8.0 ns constraints: the flop and buffer sizes on
the worst paths grew, and the classes of the table above all read +0.3 ns or
more.

+----------------------------------+-------+------+--------+------------+-------------+
| Class, run 22                    | Worst | Ends | Levels | Cell, wire | Clock       |
|                                  | (ns)  |      | (bufs) | (ns)       | launch,     |
|                                  |       |      |        |            | capture     |
+==================================+=======+======+========+============+=============+
| ``id_second`` to ``ex_op2``      | +0.120| 1    | 9 (11) | 6.87, 0.11 | 2.36, 1.99  |
+----------------------------------+-------+------+--------+------------+-------------+
| ``id_pc`` to ``ex_op2``          | +0.141| 1    | 9 (12) | 6.84, 0.14 | 2.26, 1.91  |
+----------------------------------+-------+------+--------+------------+-------------+
| ``prog1_rdata`` to ``ex_op1``    | +0.211| 1    | 9 (4)  | 6.89, 0.11 | 2.09, 1.91  |
+----------------------------------+-------+------+--------+------------+-------------+
| ``id_pc`` to ``ex_op1``          | +0.242| 2    | 9 (7)  | 6.81, 0.10 | 2.26, 1.98  |
+----------------------------------+-------+------+--------+------------+-------------+

The flow's setup margin was derived again at 8.0 ns. In run 19, with a margin
of 0.15 ns, global routing read +0.21 ns and the ECO stage's extraction
+0.093 ns, a residual of 0.12 ns, so the margin became 0.22 ns (the target of
0.10 ns and the residual). Run 22 read +0.20 ns at global route and -0.194 ns
extracted before the ECO stage, which sized three endpoints to +0.120 ns: the
residual was 0.39 ns there, larger than run 19's, and the ECO stage's target
carried the layout.

4 Timing at both grades
=======================

Run 22's worst slack in every mode and corner is listed below, at both
grades, from the two sign-off runs of the one layout, and with the chip's fill
from ``make fill-timing``. Setup and hold are the worst of every path group;
hold does not depend on the grade.

+--------------+--------+-----------------+-----------------+-----------------+-----------------+
| Mode         | Corner | Setup, 115 MHz  | Setup, 125 MHz  | Hold            | Hold with fill  |
|              |        | (ns), with fill | (ns), with fill | (ns)            | (ns)            |
+==============+========+=================+=================+=================+=================+
| func, bist   | slow   | +0.815, +0.772  | +0.120, +0.077  | +0.021          | +0.045          |
+--------------+--------+-----------------+-----------------+-----------------+-----------------+
| func, bist   | typ    | +2.297          | +1.602          | +0.031          | not run         |
+--------------+--------+-----------------+-----------------+-----------------+-----------------+
| func, bist   | fast   | +2.934, +2.921  | +2.239, +2.226  | +0.014          | +0.018          |
+--------------+--------+-----------------+-----------------+-----------------+-----------------+
| shift        | slow   | +2.415, +2.291  | +1.720, +1.596  | +0.021          | +0.045          |
+--------------+--------+-----------------+-----------------+-----------------+-----------------+
| shift        | typ    | +4.932          | +4.237          | +0.031          | not run         |
+--------------+--------+-----------------+-----------------+-----------------+-----------------+
| shift        | fast   | +6.370, +6.281  | +5.675, +5.586  | +0.014          | +0.018          |
+--------------+--------+-----------------+-----------------+-----------------+-----------------+

The 144 clock-gate enable paths are timed at 8.0 ns, the worst at +0.505 ns
(the core reset synchronizer into a detail gate of the header writer). The
memory paths keep +0.383 ns at 125 MHz at the slow corner into the memories
(``u_scr`` ``A_MEN``) and +0.779 ns out of them (``u_prog1`` into its capture
flops). Shift setup differs between the grades only in the one-period bound
on the reset wires.

5 Clocks
========

The tree stage stepped 158 drivers for the clock current (140 to
``sg13g2_buf_8``, 18 to ``sg13g2_buf_4``), against 45 in run 18, since the
estimate now runs at 125 MHz and the threshold is 0.62 of the bound, and it
stepped six memory taps that the memories' buffers took over the threshold.
The latest register arrival at the slow corner is 2.686 ns (``make
check-clocks``), under the 2.7 ns limit (run 18: 2.551 ns), and the mean
arrival of ``clk`` is 2.181 ns (run 18: 2.099 ns). No port register is more
than 0.218 ns from the mean (limit 0.5 ns).

Each memory's advance, fitted against its own flops, is listed in the
specification, section 13.4. Four memories ended 0.08 to 0.14 ns from the
0.6 ns aim (``u_prog1`` at 0.461 ns, ``u_prog0``, ``u_tbl0`` and ``u_tbl1``
at 0.677 to 0.714 ns), since a tap stepped for one memory moves the flops of
the memories fitted before it. The first attempt of run 22, which took the
target only before the step, fitted 0.393 to 0.771 ns, and run 21, which gave
up such taps, 0.349 to 0.979 ns. ``u_prog0``, at 0.50 ns in release 1.3, is
now at 0.681 ns. The worst memory-input hold at the fast corner is +0.023 ns
(``tbl0_wdata[8]`` into ``u_tbl1``), against +0.031 ns in run 18.

6 Power
=======

The sign-off's power on the sustained workload, at the typical corner, is
listed below for both grades of the one layout, against release 1.3.

+--------------------------------+--------------------------+--------------------------+--------------------------+
| Group                          | Run 18, 115 MHz, mW      | Run 22, 115 MHz, mW      | Run 22, 125 MHz, mW      |
+================================+==========================+==========================+==========================+
| clock network                  | 9.75                     | 9.53                     | 10.36                    |
+--------------------------------+--------------------------+--------------------------+--------------------------+
| sequential                     | 8.86                     | 8.85                     | 9.62                     |
+--------------------------------+--------------------------+--------------------------+--------------------------+
| combinational                  | 6.00                     | 6.07                     | 6.60                     |
+--------------------------------+--------------------------+--------------------------+--------------------------+
| memories                       | 4.71                     | 4.71                     | 5.12                     |
+--------------------------------+--------------------------+--------------------------+--------------------------+
| total                          | 29.32                    | 29.16                    | 31.70                    |
+--------------------------------+--------------------------+--------------------------+--------------------------+

By unit (``make power-groups``), the largest are listed below; the rest stay
under 1 mW at either grade.

+------------------------------------------------------+------------+------------+
| Unit                                                 | 115 MHz,   | 125 MHz,   |
|                                                      | mW         | mW         |
+======================================================+============+============+
| ``u_core`` (pipeline)                                | 9.60       | 10.43      |
+------------------------------------------------------+------------+------------+
| ``u_core.u_regfile``                                 | 3.42       | 3.72       |
+------------------------------------------------------+------------+------------+
| top level (memory ports, host request, capture)      | 2.84       | 3.09       |
+------------------------------------------------------+------------+------------+
| ``u_core.u_hdr_writer``                              | 2.31       | 2.51       |
+------------------------------------------------------+------------+------------+
| ``u_prog0``, ``u_prog1`` with their wrappers         | 1.37, 1.37 | 1.49, 1.48 |
+------------------------------------------------------+------------+------------+
| ``u_hdr0``, ``u_hdr1`` with their wrappers           | 0.98, 0.98 | 1.07, 1.07 |
+------------------------------------------------------+------------+------------+
| total                                                | 29.16      | 31.70      |
+------------------------------------------------------+------------+------------+

Every dynamic figure scales with the clock, so the 125 MHz grade draws 8.7%
more. Power by mode and corner comes from the sign-off's power check run at
the other corners and on the bench's other runs (``make power-modes``). The
``shift`` figure marked own comes from the project's simulation of all eight
chains shifting random data at 40 ns, in which all 5,501 scan flops toggle
(0.465 to 0.497 toggles per cycle), timed by OpenSTA on the final netlist with
the sign-off's typical parasitics; the sign-off's ``test_mode`` run holds
``scan_en`` low and shifts no chain, so it reads far lower. Shift runs at
25 MHz in both grades.

+-----------------------------+---------+---------+---------+---------+---------+----------+
| Mode and run                | Corner  | 115 MHz | 125 MHz | Clock   | Flops   | Memories |
|                             |         | total   | total   | (125),  | (125),  | (125),   |
|                             |         | mW      | mW      | mW      | mW      | mW       |
+=============================+=========+=========+=========+=========+=========+==========+
| ``func``, workload          | typical | 29.16   | 31.70   | 10.36   | 9.62    | 5.12     |
+-----------------------------+---------+---------+---------+---------+---------+----------+
| ``func``, workload          | slow    | 24.24   | 26.35   | 8.25    | 8.35    | 4.27     |
+-----------------------------+---------+---------+---------+---------+---------+----------+
| ``func``, workload          | fast    | 36.08   | 39.21   | 12.95   | 11.59   | 6.83     |
+-----------------------------+---------+---------+---------+---------+---------+----------+
| ``bist``, march             | typical | 23.09   | 25.10   | 10.06   | 6.35    | 7.06     |
+-----------------------------+---------+---------+---------+---------+---------+----------+
| ``shift``, bench            | typical | 18.75   | 18.75   | 10.21   | 6.16    | 2.18     |
| ``test_mode`` run           |         |         |         |         |         |          |
+-----------------------------+---------+---------+---------+---------+---------+----------+
| ``shift``, own chain        | typical | 30.88   | 30.88   | 10.38   | 12.14   | 4.42     |
| simulation                  |         |         |         |         |         |          |
+-----------------------------+---------+---------+---------+---------+---------+----------+

The shift figure was measured at the typical corner only.

7 Cells
=======

The faster grade bought 259 cells, all in repair, as below by kind (``make
cell-kinds``) and by the stage that added them (``make repair-origin``).

+----------------------------------+------------------+------------------+--------+
| Kind                             | Run 18 (1.3)     | Run 22 (1.4)     | Change |
+==================================+==================+==================+========+
| logic                            | 16,965           | 16,965           | 0      |
+----------------------------------+------------------+------------------+--------+
| flops                            | 5,501            | 5,501            | 0      |
+----------------------------------+------------------+------------------+--------+
| clock gates                      | 144              | 144              | 0      |
+----------------------------------+------------------+------------------+--------+
| clock buffers                    | 1,952            | 1,947            | -5     |
+----------------------------------+------------------+------------------+--------+
| repair buffers                   | 5,389            | 5,653            | +264   |
+----------------------------------+------------------+------------------+--------+
| ties, antenna diodes, lockups    | 1,505, 314, 3    | 1,506, 313, 3    | 0      |
+----------------------------------+------------------+------------------+--------+
| spares                           | 378              | 378              | 0      |
+----------------------------------+------------------+------------------+--------+
| total, no fill                   | 32,151           | 32,410           | +259   |
+----------------------------------+------------------+------------------+--------+

+----------------------------------+------------------+------------------+--------+
| Repair by stage and command      | Run 18           | Run 22           | Change |
+==================================+==================+==================+========+
| global placement, rebuffering    | 3,819            | 3,968            | +149   |
+----------------------------------+------------------+------------------+--------+
| detailed placement and scan      | 4, 1,041, 252    | 3, 1,043, 252    | +1     |
| stitch, ``repair_design``,       |                  |                  |        |
| ``buffer_ports``                 |                  |                  |        |
+----------------------------------+------------------+------------------+--------+
| tree stage, hold                 | 200              | 297              | +97    |
+----------------------------------+------------------+------------------+--------+
| global route, ``repair_design``  | 51, 13           | 49, 20           | +5     |
| and hold                         |                  |                  |        |
+----------------------------------+------------------+------------------+--------+
| ECO stage, hold                  | 5                | 3                | -2     |
+----------------------------------+------------------+------------------+--------+

Setup repair at 8.0 ns sized cells rather than adding them; the placement
stage's rebuffering and the tree stage's hold repair after the stepped taps
added the most. The ECO stage changed 42 cells and rerouted 80 nets.

8 Electromigration at 125 MHz
=============================

``make em-grid`` and ``make em-signal`` judge the 125 MHz sign-off run, the
worse grade. The supply grid's currents come from the sign-off's current
files, scaled by 1.343, the busiest eighth of the workload at 125 MHz (42.58
over 31.70 mW, from eight sign-off power runs); the worst element is a Metal1
cell supply pin at 0.326 of its limit (run 18 at 115 MHz: 0.249). A TopMetal1
strap carries at most 2.95 mA, 0.089 of its limit.

The RMS current binds on every clock and signal net; it grows with the square
root of the rate, so run 18's worst net would read 0.909 at 125 MHz. The
results are listed below.

+----------------------+-------+---------------+----------------+------------------------------------+
| Nets, fast corner,   | Count | Worst average | Worst RMS      | Worst net                          |
| 125 MHz              |       |               |                |                                    |
+======================+=======+===============+================+====================================+
| clock                | 2,111 | 0.053         | 0.790          | ``clknet_3_6_0_clk``,              |
|                      |       |               |                | ``sg13g2_buf_16``, 128.7 fF, 29 ps |
+----------------------+-------+---------------+----------------+------------------------------------+
| signal (100 busiest) | 100   | 0.014         | 0.165          | ``net15077``                       |
+----------------------+-------+---------------+----------------+------------------------------------+

Run 20, the first layout at 8.0 ns, failed ``em-signal`` on two clock nets
at 1.017 and 1.016 of the bound, both memory taps that a memory's clock
buffer had taken over the step's threshold after the step; the tree stage now
steps such taps, and its threshold of 0.62 comes from run 20's routed ratio of
1.443 over its full-rate nets. No clock net of run 22 reads above 0.9 of the
bound.

9 Fill over the tile
====================

Release 1.3's item was a slew: the flow held memory inputs to their limit
only, and the chip's fill raised it further. On run 18's database, filled
without a guard at the slow corner, the slew of the 1,168 signal nets into
the 1,642 memory inputs rose as below.

+------------------------------+--------+--------+--------+--------+
| Fill                         | Median | 95th   | 99th   | Max    |
+==============================+========+========+========+========+
| no guard                     | +3.9%  | +15.3% | +22.8% | +32.3% |
+------------------------------+--------+--------+--------+--------+
| run 18's guard               | +3.4%  | +12.9% | +20.4% | +32.3% |
+------------------------------+--------+--------+--------+--------+

The ECO stage now holds every memory input to its limit over 1.33, which
covers the largest rise. In run 20 the stage found 59 such pins at the slow
corner and left none, and the fill timing found no slew or load miss with fill
in any mode at either grade.

The guard's bound follows the 125 MHz bar. Filled without a guard, the largest
loss of one endpoint at 8.0 ns was 0.797 ns (``shift``) and 0.752 ns (``func``
and ``bist``), all on ``u_hdr_writer.fill_free``, so the bound is 0.80 ns.

Run 22's guard covers 1,054 nets (run 18: 402). With the fill and the guard,
the worst slack at both grades is in section 4, and no slew or load limit is
passed with fill in any mode (run 18: one). The densities of the filled copy
are listed below, over the die and over windows of 800 um at a 400 um step.

+-----------+--------------+-----------+-----------+-----------+-----------+
| Layer     | Guard (um2)  | Global,   | Global,   | Window    | Window    |
|           |              | no fill   | filled    | min,      | max,      |
|           |              | (%)       | (%)       | filled    | filled    |
|           |              |           |           | (%)       | (%)       |
+===========+==============+===========+===========+===========+===========+
| Metal1    | 102,751      | 27.3      | 33.5      | 30.4      | 35.9      |
+-----------+--------------+-----------+-----------+-----------+-----------+
| Metal2    | 173,817      | 17.1      | 35.4      | 24.9      | 43.3      |
+-----------+--------------+-----------+-----------+-----------+-----------+
| Metal3    | 246,205      | 20.8      | 37.0      | 27.0      | 44.4      |
+-----------+--------------+-----------+-----------+-----------+-----------+
| Metal4    | 266,870      | 19.0      | 41.4      | 29.6      | 49.6      |
+-----------+--------------+-----------+-----------+-----------+-----------+
| Metal5    | 185,248      | 10.7      | 48.5      | 32.5      | 57.3      |
+-----------+--------------+-----------+-----------+-----------+-----------+
| TopMetal1 | 88,761       | 5.6       | 39.2      | 33.8      | 43.6      |
+-----------+--------------+-----------+-----------+-----------+-----------+

Metal1 stays under the kit's 35% global minimum, as in release 1.3, and the
wider guard leaves one Metal2 window at 24.9%, under the 25% window minimum.
The kit's density deck was not run; the chip's fill around the tile must make
both up (integration notes, section 5.1).

10 ECO cases
============

The ECO stage takes the setup target of the grade that its SDC names, 0.10 ns
for the flow's 125 MHz SDC, and writes the grade and target into its report.
The ECO case reads the base's slack and grade from that report and cuts the
grade's period so that the case starts 0.15 ns under zero. In run 22 the base
read -0.194 ns before its own repair, so the case's period became 8.044 ns.
Run 22's ``eco-case-setup`` stopped on the stage table's new row for memory
slew pins, which the case's reader did not know::

    FAIL eco_case setup: unparsed table line 'memory slew pins   slow           58          1'

Commit ``d38323f`` adds the row to the reader, and ``make eco-cases`` was run
again on run 22's build from that commit:

+--------------------+------------------------------------------------------------+
| Case               | Result                                                     |
+====================+============================================================+
| setup, 125 MHz     | 3 endpoints to 0, slow WNS -0.150 to +0.127 ns, TNS -0.273 |
|                    | to 0                                                       |
+--------------------+------------------------------------------------------------+
| guard              | the stage stopped with FLW-0125 (WNS -0.194 to -0.886 ns), |
|                    | as it must                                                 |
+--------------------+------------------------------------------------------------+
| each under the     | refused, as it must                                        |
| other's check      |                                                            |
+--------------------+------------------------------------------------------------+

The metal-only ECO case (``HDR_DROPS`` counting halt drops) took 5 spare gates
and 2 spare flops of group 01, rerouted 17 nets as the sign-off counts them
(15 in the stage's list), added, moved, removed and resized no cell, and
needed no hold repair on run 22's base (release 1.3's base needed one buffer). It was signed off at both grades
against the base, each with its ``[frozen]`` table:

+-------------------------------+------------------------------+------------------------------+
| Figure                        | 115 MHz                      | 125 MHz                      |
+===============================+==============================+==============================+
| case sign-off                 | PARTIAL, 29 passed, mutants  | PARTIAL, 29 passed, mutants  |
|                               | left out                     | left out                     |
+-------------------------------+------------------------------+------------------------------+
| setup, slow, base and case    | +0.815, +0.815 ns            | +0.120, +0.120 ns            |
+-------------------------------+------------------------------+------------------------------+
| hold, fast, base and case     | +0.014, +0.014 ns            | +0.014, +0.014 ns            |
+-------------------------------+------------------------------+------------------------------+
| power on the patched workload | 29.18 mW                     | 31.72 mW                     |
+-------------------------------+------------------------------+------------------------------+
| ``[frozen]``                  | base layers, pins and        | base layers, pins and        |
|                               | outline 0 changes; cells     | outline 0 changes; cells     |
|                               | added, moved, removed and    | added, moved, removed and    |
|                               | resized 0; 17 nets rerouted  | resized 0; 17 nets rerouted  |
+-------------------------------+------------------------------+------------------------------+
| strict antenna deck           | nothing flagged              | the same GDS                 |
+-------------------------------+------------------------------+------------------------------+

The metal-only stage's hold repair met its three untried paths on committed
cases (``make eco-metal-hold``, ``tests/cases/eco_metal/hold_*.sdc``). Each
case reroutes the wire between two stages of the core reset synchronizer and
plants 0.25 ns of hold uncertainty at the capturing flop's clock pin, which
leaves its D and SCD inputs about 0.03 ns short at the fast corner.

+----------------------+---------+--------------------------------------------------------------+
| Case                 | Grade   | Stage log                                                    |
+======================+=========+==============================================================+
| setup stop           | 115 MHz | takes ``spare_06_buf_0`` and ``spare_05_buf_0``, then        |
|                      |         | ``FLW-0145 setup at slow is -0.316 ns after hold repair,     |
|                      |         | under 0.350 ns``                                             |
+----------------------+---------+--------------------------------------------------------------+
| inverter pair        | 125 MHz | with the buffers marked taken, ``D`` takes ``spare_06_inv_0``|
|                      |         | and ``_1``, ``SCD`` takes ``spare_05_inv_0`` and ``_1``      |
+----------------------+---------+--------------------------------------------------------------+
| spares spent         | 125 MHz | ``FLW-0142 u_rst_core.stage4_reg/SCD misses hold by -0.028   |
|                      |         | ns and no free spare buffer or pair of inverters is left``   |
+----------------------+---------+--------------------------------------------------------------+

The stage takes a spare from whichever group has one, however far: in the
setup case the buffer of group 06 cost 0.7 ns of setup, beyond the
neighbouring groups of specification 13.8. A planted ``set_min_delay`` miss
found no path in the stage's search and the stage ended without repair and
without its hold stop; both are listed in the release notes.

11 Sign-off
===========

Run 22 gave SIGNOFF PASS for ``wombat_ppe`` (115 MHz) and ``wombat_ppe_125``
(125 MHz), each with 29 checks passed (frozen, rebuilt, levels and faults do
not apply, and record is written by ``--record``). Both bench runs took the
design file's period (8.695 and 8.0 ns), and each power check found its
workload at its SDC's period. The sky130 reference passed lock, design,
bench, coverage, mutants and size, with its gatesim row pending, and its
early run. Every own check passed and refused its bad input, at both grades
where the grade changes the figure, except ``eco-case-setup`` (section 10).
``make signoff`` took 144 minutes on this machine (15 cores, 47 GB), with
stages 1 to 6 of the flow kept from the run's first attempt (about 10 minutes
with synthesis). The views were made again at ``d38323f``'s date, and
``runs/manifest_1.4.csv`` lists them; a clone of ``d38323f`` in a fresh
folder, built by ``make views`` with no date set by hand, matched all 19
views (``make check-manifest``), so the whole flow reproduced run 22's
layout.

Not run: shift power at the slow and fast corners, the kit's density deck,
a bad input for the stream script's via count, and the ECO stage's buffering
setup pass on a real case.
