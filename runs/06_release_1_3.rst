.. ---------------------------------------------------------------------------
.. 06_release_1_3.rst : clock gating for power and release 1.3
.. ---------------------------------------------------------------------------

=======================================================================
Clock gating for power and release 1.3 (runs 16 to 18)
=======================================================================

1 Purpose
=========

Release 1.2 signed off at 52.15 mW on the sustained workload, with four
fifths of it in the clock network and the flops, while only the register file
was clock gated. These runs gate every register group that holds under an
enable (specification, section 14), keep every other figure of release 1.2,
and take the tile through ``make signoff`` as release 1.3 against a power
limit of 42.0 mW.

2 Runs
======

The runs of this record are listed below.

.. list-table:: Runs 16 to 18
   :header-rows: 1
   :widths: 6 47 47

   * - Run
     - Flow
     - Judged by
   * - 16
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
       ``2b1a345``: the gated RTL of ``81dd348``, memory advance against each
       memory's own flops, the clock-current step from the routed ratio
     - the whole sign-off and the own checks (stopped by hand after the
       metal-only ECO case)
   * - 17
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
       ``71d0427``: the buffer tree of ``test_mode`` and no ``sg13g2_buf_4``
       on nets that clock registers
     - the whole sign-off (mutants stopped by the machine's memory) and the
       own checks (stopped by hand during the ECO cases)
   * - 18
     - ``make signoff SIGNOFF_FLAGS=--record`` from ``2754719`` on run 17's
       build: the flow stages kept by their stamps, the fill guard and the
       GDS made again, the metal-only ECO stage with its hold repair
     - the whole sign-off, every own check, both ECO cases and the
       metal-only ECO case; the release run

All runs ran at 8 flow threads. A build of the same inputs in the working tree
gave the same DEF, by SHA-1, as run 16 up to global routing and as run 17 up to
the ECO stage.

.. figure:: img/spares_run17.png

   Run 17's routed tile (run 18 signed off the same database) with every spare
   cell marked in red, drawn by ``scripts/spare_picture.py``.

3 Power
=======

Run 15's power report, split by register group (``make power-groups``,
specification 14.1), gave the reason for the RTL change: 20.62 mW in the flops
and 20.89 mW in the clock network, with 3,154 bits in 112 groups clocked on
every edge while they held under an enable. Run 18's sign-off gives the power
of the gated tile on the same workload, as below.

+--------------------------------+--------------------------+--------------------------+
| Group                          | Run 15 (release 1.2), mW | Run 18 (release 1.3), mW |
+================================+==========================+==========================+
| clock network                  | 20.89                    | 9.75                     |
+--------------------------------+--------------------------+--------------------------+
| sequential                     | 20.62                    | 8.86                     |
+--------------------------------+--------------------------+--------------------------+
| combinational                  | 5.93                     | 6.00                     |
+--------------------------------+--------------------------+--------------------------+
| memories                       | 4.71                     | 4.71                     |
+--------------------------------+--------------------------+--------------------------+
| total                          | 52.15                    | 29.32                    |
+--------------------------------+--------------------------+--------------------------+
| internal, switching, leakage   | 40.56, 11.58, 0.01       | 21.32, 7.98, 0.01        |
+--------------------------------+--------------------------+--------------------------+

The power of each unit, with its flops, its share of the clock network, its
hold multiplexers and its other logic, is listed below for both runs.

+------------------------------------------------------+------------+------------+
| Unit                                                 | Run 15, mW | Run 18, mW |
+======================================================+============+============+
| ``u_core`` (pipeline)                                | 16.56      | 9.68       |
+------------------------------------------------------+------------+------------+
| ``u_core.u_hdr_writer``                              | 9.29       | 2.28       |
+------------------------------------------------------+------------+------------+
| top level (memory ports, host request, capture)      | 6.09       | 2.89       |
+------------------------------------------------------+------------+------------+
| ``u_core.u_regfile``                                 | 3.25       | 3.42       |
+------------------------------------------------------+------------+------------+
| ``u_core.u_desc_queue``                              | 2.39       | 0.55       |
+------------------------------------------------------+------------+------------+
| ``u_core.u_walker``                                  | 2.32       | 0.67       |
+------------------------------------------------------+------------+------------+
| ``u_core.u_control``                                 | 1.54       | 0.38       |
+------------------------------------------------------+------------+------------+
| ``u_core.u_sched``                                   | 1.30       | 0.96       |
+------------------------------------------------------+------------+------------+
| ``u_core.u_execute``                                 | 1.29       | 0.15       |
+------------------------------------------------------+------------+------------+
| memories with their wrappers                         | 5.00       | 5.09       |
+------------------------------------------------------+------------+------------+
| ``u_axi``                                            | 0.64       | 0.77       |
+------------------------------------------------------+------------+------------+
| decode, writeback, LSU, BIST, resets, spares, shared | 2.47       | 2.50       |
| logic                                                |            |            |
+------------------------------------------------------+------------+------------+
| total                                                | 52.15      | 29.32      |
+------------------------------------------------------+------------+------------+

The pipeline's share fell because its result and request registers (named
after the walker's outputs, ``rule_data``, ``leaf`` and ``info``) and the
memory write data are gated. The register file draws a little more, 0.17 mW,
since its gates now sit one level higher in a tree that serves fewer free
flops. The AXI slave's request fields keep their hold multiplexer behind a gate
on ``axi_clk`` and draw 0.12 mW more in clock share.

Power by mode and corner for the chip's budget comes from the same sign-off
power check run at the other corners and on the bench's ``bist`` run
(``make power-modes``):

+--------------------+----------------------+---------+---------+---------+---------+----------+---------+
| Mode and run       | Corner               | Total   | Clock   | Flops   | Logic   | Memories | Leakage |
|                    |                      | mW      | mW      | mW      | mW      | mW       | mW      |
+====================+======================+=========+=========+=========+=========+==========+=========+
| ``func``, workload | typical, 1.20 V, 25  | 29.32   | 9.75    | 8.86    | 6.00    | 4.71     | 0.012   |
|                    | C                    |         |         |         |         |          |         |
+--------------------+----------------------+---------+---------+---------+---------+----------+---------+
| ``func``, workload | slow, 1.08 V, 125 C  | 24.37   | 7.77    | 7.69    | 4.99    | 3.93     | 0.059   |
+--------------------+----------------------+---------+---------+---------+---------+----------+---------+
| ``func``, workload | fast, 1.32 V, -40 C  | 36.27   | 12.18   | 10.68   | 7.13    | 6.28     | 0.027   |
+--------------------+----------------------+---------+---------+---------+---------+----------+---------+
| ``bist``, march    | typical, 1.20 V, 25  | 23.30   | 9.49    | 5.84    | 1.47    | 6.50     | 0.012   |
|                    | C                    |         |         |         |         |          |         |
+--------------------+----------------------+---------+---------+---------+---------+----------+---------+

4 Clock gates
=============

``make check-enables`` read both RTLs and proved the enable of every gate equal
to the load enable that synthesis infers for the same register of release 1.2
(``f214224``). Its report ends::

    gated register bits   4433
    clock gates           144
    hold kept, bits       147
    listed, bits          288 (no release 1.2 enable)
    distinct enable pairs 2176
    proved equal          2176
    ENABLES PASS 4433 gated register bits in 245 groups, every enable equal or listed

``check-enables-bad`` removed the walk-start clear from the best-match gate of
the walker and saw the five registers behind it refused. The gates, the flops
that they hold and the duty of their enables on the workload are listed below.

+----------------------------+--------+----------------+----------------------+
| Unit                       | Gates  | Flops held     | Enable duty          |
+============================+========+================+======================+
| ``u_core.u_regfile``       | 45     | 1,440          | 0.012                |
+----------------------------+--------+----------------+----------------------+
| ``u_core.u_hdr_writer``    | 39     | 915            | 0.001 to 0.38        |
+----------------------------+--------+----------------+----------------------+
| ``u_core.u_walker``        | 33     | 1,130          | 0.003 to 0.075       |
+----------------------------+--------+----------------+----------------------+
| ``u_core.u_control``       | 10     | 275            | below 0.001 to 0.024 |
+----------------------------+--------+----------------+----------------------+
| ``u_core.u_desc_queue``    | 4      | 256            | 0.006                |
+----------------------------+--------+----------------+----------------------+
| ``u_core.u_sched``         | 3      | 57             | 0.184                |
+----------------------------+--------+----------------+----------------------+
| ``u_bist``                 | 2      | 19             | below 0.001          |
+----------------------------+--------+----------------+----------------------+
| ``u_axi`` (``axi_clk``)    | 1      | 53             | 0.039                |
+----------------------------+--------+----------------+----------------------+
| memory read capture        | 7      | 288            | 0.037 to 0.551       |
+----------------------------+--------+----------------+----------------------+
| total                      | 144    | 4,433 of 5,501 |                      |
|                            |        | flops (80.6%)  |                      |
+----------------------------+--------+----------------+----------------------+

The flop count rose by 7 from release 1.2: the registered access term of each
memory wrapper, which release 1.2 used only in an assertion, now enables the
capture gate. The hold multiplexers kept behind gates for test mode hold 147
bits (specification 14.5). 1,068 flops stay free: port registers, the
pipeline, the stall family and the groups under 8 bits.

5 Clocks and timing
===================

The enable paths end at the gates' enable pins, whose setup is timed at the
gate's clock pin. The worst of the 144 at the slow corner in ``func`` is
+1.097 ns, from the core reset synchronizer into the slot gate of header slot
24, so no enable path needed an RTL change. The tree is summed up below.

+----------------------------------------------+----------------------+----------------------+
| Figure                                       | Run 15               | Run 18               |
+==============================================+======================+======================+
| clock buffers                                | 1,496                | 1,952                |
+----------------------------------------------+----------------------+----------------------+
| clock gates                                  | 45 (and 18 spare)    | 144 (and 18 spare)   |
+----------------------------------------------+----------------------+----------------------+
| levels of the free clk tree                  | 12 to 13             | 10 to 11             |
+----------------------------------------------+----------------------+----------------------+
| levels below a gate, root buffer included    | 4                    | 2 to 5               |
+----------------------------------------------+----------------------+----------------------+
| latest register arrival, slow                | 2.255 ns             | 2.551 ns             |
| (``check-clocks``)                           |                      |                      |
+----------------------------------------------+----------------------+----------------------+
| worst clock-pin slew, typical (sign-off)     | 68 ps                | 110 ps               |
+----------------------------------------------+----------------------+----------------------+
| free and gated clk flops, mean arrival, slow | 1.955 ns (all)       | 2.074 and 2.104 ns   |
+----------------------------------------------+----------------------+----------------------+

The port registers' clock arrivals against the mean that the port budgets
count from are given by the sign-off's ``clocks`` check, in every mode, as
below for ``func`` (the limit is 0.5 ns for ``clk`` and 0.52 ns for
``axi_clk``).

+-------------+----------+-----------+------------------------------------+-----------+----------+
| Clock       | Corner   | Mean (ns) | Farthest port register             | Its       | Apart    |
|             |          |           |                                    | arrival   | (ns)     |
|             |          |           |                                    | (ns)      |          |
+=============+==========+===========+====================================+===========+==========+
| ``clk``     | slow     | 2.099     | ``u_hdr_writer.input_beat[12]``    | 1.923     | 0.176    |
+-------------+----------+-----------+------------------------------------+-----------+----------+
| ``clk``     | typical  | 1.332     | ``u_hdr_writer.input_beat[12]``    | 1.210     | 0.123    |
+-------------+----------+-----------+------------------------------------+-----------+----------+
| ``clk``     | fast     | 0.903     | ``u_hdr_writer.input_beat[12]``    | 0.823     | 0.080    |
+-------------+----------+-----------+------------------------------------+-----------+----------+
| ``axi_clk`` | slow     | 2.133     | ``u_axi.aw_entry[1][9]``           | 2.121     | 0.012    |
+-------------+----------+-----------+------------------------------------+-----------+----------+
| ``axi_clk`` | typical  | 1.338     | ``u_axi.aw_entry[1][9]``           | 1.328     | 0.010    |
+-------------+----------+-----------+------------------------------------+-----------+----------+
| ``axi_clk`` | fast     | 0.905     | ``u_axi.aw_entry[1][9]``           | 0.898     | 0.006    |
+-------------+----------+-----------+------------------------------------+-----------+----------+

None of the 143 ``clk`` and 181 ``axi_clk`` port registers is over. The mean of
``clk`` moved from 1.955 to 2.099 ns at the slow corner, and the chip's tree is
balanced to the new figures (integration notes, section 3).

Each memory's advance was fitted against its own launching and capturing
flops (specification 13.4). The worst memory-input hold at the fast corner is
+0.031 ns (``hdr0_wdata[0]`` into ``u_hdr0``); release 1.2 had +0.011 ns into
``u_tbl1``, now +0.038 ns.


6 Runs 16 and 17
================

Run 16 signed off every check of the tile but ``clocks``, at 29.30 mW::

    fail slew/func/typ_1p20V_25C: 179.78 ps (at most 150), u_core.u_writeback.wb_source[0]_reg/CLK; 2 of 5504 pins over

The net ``clknet_5_9_0_clk_regs`` clocks eight flops directly, and the new
clock-current step had taken its driver from ``sg13g2_buf_16`` through
``sg13g2_buf_8`` to ``sg13g2_buf_4``. The step now stops at ``sg13g2_buf_8`` on
a net that clocks registers. The ECO stage of run 16 also bought 180
single-pin buffers for the slew at the clock gates' test-enable pins, since
``test_mode`` is held by case analysis and repair had passed its net by; the
scan-stitch stage now frees it for its repair, and run 17's ECO stage found 7
slew pins instead of 186. Run 16's fill timing missed one slew on the same
clock net, and its metal-only ECO case missed hold by 23 ps from the new spare
flop into the gated ``HDR_DROPS`` counter, which led to the ECO stage's hold
repair (section 10).

Run 17 passed every check of the tile but ``mutants``. Mutant 29's bench
grew to 34 GB while a second ECO case ran beside it, and the machine's
out-of-memory killer stopped it::

    error run: mutant 29 was stopped from outside: the bench exited with -9

Run 18 ran the sign-off again with nothing beside it, and mutants passed. Run
17's fill timing found one BIST address net into ``u_hdr0`` at 1.045 of its
slew limit with fill. The fill guard now also covers the nets at 0.8 of a
slew or load limit, which took it to 1.005 in run 18 (section 9). Run 17's
abstract check failed on the interface document, whose pin windows were those
of the old outline, and passed once they were updated.

7 Sign-off
==========

Run 18 gave SIGNOFF PASS for the IHP tile in the ``func``, ``shift`` and
``bist`` modes (29 checks passed; frozen, rebuilt, levels and faults do not
apply, and record is written by ``--record``). The figures are listed below
against release 1.2.

+------------------------------------------+------------------------------+------------------------------+
| Figure                                   | Run 15 (release 1.2)         | Run 18 (release 1.3)         |
+==========================================+==============================+==============================+
| worst setup slack, slow corner           | +0.417 ns                    | +0.457 ns                    |
+------------------------------------------+------------------------------+------------------------------+
| worst setup slack, shift mode            | +1.368 ns                    | +1.891 ns                    |
+------------------------------------------+------------------------------+------------------------------+
| worst hold slack, fast corner            | +0.011 ns                    | +0.017 ns                    |
+------------------------------------------+------------------------------+------------------------------+
| worst clock gate enable slack, slow      | not timed apart              | +1.097 ns                    |
| corner                                   |                              |                              |
+------------------------------------------+------------------------------+------------------------------+
| standard cells, routed, no fill          | 35,504 (35,126 without       | 32,151 (31,773 without       |
|                                          | spares)                      | spares)                      |
+------------------------------------------+------------------------------+------------------------------+
| power on the workload                    | 52.15 mW                     | 29.32 mW                     |
+------------------------------------------+------------------------------+------------------------------+
| static IR drop                           | 0.106%                       | 0.086%                       |
+------------------------------------------+------------------------------+------------------------------+
| DRC markers, LVS                         | 0, clean                     | 0, clean                     |
+------------------------------------------+------------------------------+------------------------------+
| latest clock arrival (``check-clocks``)  | 2.255 ns                     | 2.551 ns                     |
+------------------------------------------+------------------------------+------------------------------+
| memory clock advance, against the        | 0.564 to 0.709 ns (all       | 0.498 to 0.646 ns            |
| memory's own flops                       | flops)                       |                              |
+------------------------------------------+------------------------------+------------------------------+
| die                                      | 2,701,125 um2                | 2,620,880 um2                |
+------------------------------------------+------------------------------+------------------------------+
| coverage, lines and branches             | 99.4%, 99.6%                 | 99.4%, 99.6%                 |
+------------------------------------------+------------------------------+------------------------------+
| mutants, all and control                 | 28 of 30, 18 of 20           | 28 of 30, 18 of 20           |
+------------------------------------------+------------------------------+------------------------------+

Cells by kind (``make cell-kinds``): 16,965 logic, 5,501 flops, 3 lockup
latches, 144 clock gates, 1,952 clock buffers, 5,389 repair buffers, 1,505
ties, 314 antenna diodes and 378 spares. Hold is the least margin at the fast
corner, on a scan path of the walker (``request_root[18]`` into
``u_execute.leaf[85]``), and +0.031 ns on memory write data into ``u_hdr0``.
Setup binds on the execute stage into ``mem_result2``. The four survivors of
the mutant draw are a result-word gate of the walker held off (thread 1, word
1, which no run shows at the ports), the BIST read strobe during
BIST writes, the BIST start flag in cycles that a core reset then clears, and
one walker pick term that only reloads registers before they are read.

The sky130 reference passed lock, design, bench, coverage, mutants and size,
its gatesim check is open only for the final netlist that it does not have
(the pending row), and its early run passed. The own checks passed with
their bad inputs refused, except ``fill-timing`` (section 9): floorplan, scan
(eight chains), utilization (60.60% at the end), the four-state reset, the
gate enables, the descriptor traces (400 descriptors equal), the timing
models (760 arcs within 20 ps or 3%), the abstract, the manifest, the
route-load ratio (median 0.959 and 0.967 at global route), the documents, the
stricter antenna deck (nothing flagged), both electromigration checks and the
fill guard, and both ECO cases.


8 Electromigration
==================

``make em-grid`` scaled the sign-off's supply currents by 1.340, the busiest
eighth of the workload over its mean (39.30 over 29.32 mW at the typical
corner). With the gates, the workload is burstier than in release 1.2, whose
scale was the fast corner's 1.233, so the window now sets the scale::

    scale 1.340: busiest window build/em/windows/window2/report.json, 39.30 mW over 29.32 mW
    note: the fast corner during the busiest window would be 1.658 times the typical workload current, and the worst ratio 0.308
    PASS em_grid: worst 0.249 of the limit (Metal1) at 1.340 times the typical workload current

``make em-signal`` read all 2,216 clock nets and the 100 busiest signal nets::

    clock    2116  0.872   0.0380   0.3489  0.400  Metal2 0.20 um / Via1 1 cut, clknet_3_1_0_clk (sg13g2_buf_8, 250.1 fF, 82 ps, 115.0 MHz)
    signal    100  0.142   0.0041   0.0568  0.400  Metal2 0.20 um / Via1 1 cut, net14754 (sg13g2_buf_2, 135.7 fF, 180 ps, 22.7 MHz)

The worst clock net is the one that the tree stage stepped to ``sg13g2_buf_8``
and then gave the clock buffer of ``u_prog0``. Its estimate after that was
0.85 of the bound, so the ratio of routed to estimated current was 1.03 on it.
Every clock net stays under the 0.9 aim of the step's threshold (release 1.2:
0.973). The estimate of run 15's clock nets against their routed current, from
which the threshold comes, is in ``make clock-current-ratio``: median 0.94,
99th percentile 1.12, maximum 1.334 over 1,527 nets.

9 Fill over the tile
====================

``make fill-timing`` filled a scratch copy at the kit's density, outside the
no-fill markers, and timed every mode at both corners::

    mode   corner  setup plain   filled   change  hold plain   filled   change  slew/load misses
    func   slow        +0.4569  +0.3829  -0.0740     +0.0299  +0.0827  +0.0528                 1
    func   fast        +2.8235  +2.8157  -0.0078     +0.0166  +0.0186  +0.0020                 0
    shift  slow        +1.8909  +1.2784  -0.6125     +0.0299  +0.0826  +0.0527                 1
    FAIL fill_timing: 1 more slew or load misses in func at slow with fill

Setup stays at +0.383 ns and hold at +0.019 ns with fill, within their
targets. The one miss is the BIST address net ``net15539`` into ``u_hdr0``
``B_BIST_ADDR[8]``, which reads 0.997 of its 0.6 ns slew limit at the slow
corner in the flow's own extraction without fill and 1.005 with it. Run 17,
before its net was guarded, read 1.045. The sign-off's ``electrical`` check,
on its own extraction, passes the net. The net toggles only in the ``bist``
mode, but the limit is the macro's. It stands in ``signoff/pending``; the cause
is a macro-input net repaired to just under its limit, and the remedy is a
slew margin on the memory pins in the ECO stage, which needs another pass of
the flow from that stage.

The densities with fill are close to release 1.2's, within 1.2 points on every
layer; Metal1 reaches 33.6% over the die, still under the kit's 35% minimum.


10 Metal-only ECO case
======================

The planted change of ``tests/cases/eco_metal`` (``HDR_DROPS`` counting halt
drops too) was rebased on the gated counters: the registered drop count now
drives both the counter's adder and its clock gate's enable. On run 18's base
the patch computed by ``scripts/eco_patch.py`` read::

    substitution: u_core.u_control.drop_count for u_core.hdr_drop_event at 4 loads mends 33 changed sinks
    remapped patch: 5 gates (1 a21oi, 1 inv, 1 nand2, 2 nor2), 2 registers
    check: the patched base equals the patched netlist at all 13078 sinks on a second set of 4096 vectors

One of the four moved loads is the enable pin of the counter's clock gate.
The spares are those of group 01, the group nearest to the patch's centre. After
routing, the new drop-count flop, on the free tree, missed hold by 26 ps into
the gated counter, and the stage's hold repair put the group's spare buffer
ahead of the endpoint, by metal::

    endpoint                                         corner    before     after  spares
    u_core.u_control.header_drops[0]_reg/D           fast      -0.026    +0.072  spare_01_buf_0

The case's results are listed below.

+------------------------------------+--------------------------------+--------------------------------+
| Figure                             | Release 1.2 (run 15 base)      | Release 1.3 (run 18 base)      |
+====================================+================================+================================+
| spare gates and flops used         | 5 gates, 2 flops of group 04   | 5 gates, 2 flops and 1 buffer  |
|                                    |                                | of group 01                    |
+------------------------------------+--------------------------------+--------------------------------+
| nets rerouted                      | 15                             | 20                             |
+------------------------------------+--------------------------------+--------------------------------+
| frozen: base layers, pins, outline | 0 changes each                 | 0 changes each                 |
+------------------------------------+--------------------------------+--------------------------------+
| frozen: cells added                | 1 (the tie-high wired)         | 0                              |
+------------------------------------+--------------------------------+--------------------------------+
| setup, slow corner                 | +0.417 to +0.416 ns            | +0.457 to +0.457 ns            |
+------------------------------------+--------------------------------+--------------------------------+
| hold, fast corner                  | unchanged                      | +0.017 ns, as the base         |
+------------------------------------+--------------------------------+--------------------------------+
| case sign-off                      | PARTIAL, 29 passed, mutants    | PARTIAL, 29 passed, mutants    |
|                                    | not run                        | not run                        |
+------------------------------------+--------------------------------+--------------------------------+

Release 1.2's one added cell was the group's tie-high, placed in the base
with no net: the sign-off's frozen comparison counts only cells with a signal
pin connected, and the ECO wired it. The spare tie-highs now carry a net of
their own from the start. ``eco-metal-bad`` refused a register on
``axi_clk``.

11 Commits of the release
=========================

Run 17 started on a clean checkout of ``71d0427``. Run 18 ran from
``2754719`` in the same build, whose later commits changed the fill guard, the
power-modes target, the interface's regions and the metal-only ECO stage, and
no input of a flow stage, so every stage database of run 17 was kept by its
content stamp. The fill guard and the GDS were made again, and the tile
signed off on them. Commit ``7fe593b`` then added only the pending row of
section 9. The views were dated at ``7fe593b`` by ``make views`` on run 18's
build, and ``runs/manifest_1.3.csv`` lists them. A clone of the repository in a fresh
folder built the views by ``make views`` at 8 flow threads, first at
``2754719`` and then, with the stages kept by their stamps, at ``7fe593b``, and
matched all 16 views of ``runs/manifest_1.3.csv`` byte for byte (``make check-manifest``), with no date set by hand.

12 Not run or open
==================

- ``signoff/pending`` holds two rows. The sky130 reference's gatesim row stands
  as in release 1.0, since the reference has no final netlist. The second is
  the own ``fill-timing`` check: with the chip's fill at the kit's density,
  the BIST address net into ``u_hdr0`` ``B_BIST_ADDR[8]`` reads 1.005 of its
  0.6 ns slew limit at the slow corner (0.997 without fill, in the flow's
  extraction; the sign-off's own extraction passes it). Setup +0.383 ns and
  hold +0.019 ns with fill meet their targets. The remedy is a slew margin on
  the memory pins in the ECO stage, which needs another pass of the flow, so
  ``make signoff`` ends with this one failure.
- Four register groups keep their hold multiplexer behind their gate
  (``table_staged``, the start PCs, ``host_rdata`` and the AXI request fields,
  147 bits), because the testbench runs the tile in ``test_mode``, where every
  gate is open.
- The mutant draw left four survivors, 28 of 30 and 18 of 20 caught: a
  result-word gate of the walker held off (thread 1, word 1), which no run
  shows at the ports, the BIST read strobe during BIST writes, the BIST start
  flag in cycles that a core reset clears, and one walker pick term that only
  reloads registers before they are read. The first is new in this release and
  has no better test yet, since the testbench is locked and an extra bench
  does not count at a release. One mutant's bench grows to 34 GB and is caught
  only when nothing else holds the machine's memory (run 17 lost it).
- The metal-only ECO case leaves mutants out (PARTIAL, every other check
  passed). Its hold repair was seen to stop once on false misses while being
  written; the spare-exhaustion and setup-loss stops and the inverter-pair path
  have not met a case.
- The memory clock advance of ``u_prog0`` is 0.50 ns, outside the fit's
  0.05 ns tolerance; its input hold is +0.162 ns.
- Hold at the fast corner is +0.017 ns (a walker scan path) and +0.031 ns on
  memory write data.
- The clock-current step does not step nets that pass its threshold only once
  a memory or spare gate hangs on them; the worst such net reads 0.872 of the
  bound after routing.
- Electromigration is judged against the kit's direct-current figures only;
  the open kit gives no AC, peak or temperature-derated limits.
- Metal1 reaches 33.6% with the measured fill, under the kit's 35% global
  minimum, and the kit's density deck was not run. Fill is grounded and by
  OpenROAD's density fill, not the kit's filler.
- The power of the ``shift`` mode was not measured.
- The locked limits state a planned size of 62,000 cells for each kit, twice
  the requirements' 31,000.
- Not run: a committed bad input for the stream script's own via count, and
  the ECO stage's buffering setup pass on a real case.

