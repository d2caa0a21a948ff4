.. ---------------------------------------------------------------------------
.. 05_release_1_2.rst : spare cells, electromigration, fill and release 1.2
.. ---------------------------------------------------------------------------

=======================================================================
Spare cells, electromigration, fill and release 1.2 (runs 11 to 15)
=======================================================================

1 Purpose
=========

Release 1.1 signed off, but its base layers held no spare cells, nothing
judged the current density of the supply grid or of the clock nets, and the
tile's timing under the chip's metal fill was unknown. These runs add spare
groups to the base and a metal-only ECO stage, judge electromigration, keep
the chip's fill off the critical wires, trace the ECO stage's hold reading,
and take the tile through ``make signoff`` from a clean checkout as release
1.2.

2 Runs
======

The runs of this record are listed below.

.. list-table:: Runs 11 to 15
   :header-rows: 1
   :widths: 6 47 47

   * - Run
     - Flow
     - Judged by
   * - 11
     - ``make signoff`` on a clean checkout of ``8c585f0`` with the clock tree
       stage of ``b0c1738``: spare groups, spare clock gates hung on the
       finished tree
     - the whole sign-off (mutants stopped by the machine's memory) and the
       own checks
   * - 12
     - stages 7 to 10 of run 11's scan-stitched database at ``5dc7614`` with
       a setup margin of 0.65 ns, no ``sg13g2_buf_16`` below the tree roots
       and the ECO stage's corrected extraction
     - the ECO stage's extraction and the sign-off's power, clocks, slack
       and electrical checks; source of ``flow/rc_table.tcl``
   * - 13
     - ``make signoff`` on a clean checkout of ``b5f0271``: the refitted
       table, the clock-current step and a setup margin of 0.65 ns
     - stopped in the ECO stage (RSZ-0074)
   * - 14
     - ``make signoff`` on a clean checkout of ``7ad1037`` (margin 0.40 ns),
       stopped after detailed routing; stages 7 to 10 again from its
       scan-stitched database with the rebuffer-chain removal of
       ``76352bf`` and the ECO setup target of ``986c0ce``
     - the ECO stage's extraction
   * - 15
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
       ``cbdcd6a``, whose ECO stage script was replaced by that of
       ``986c0ce`` before the stage ran (section 6)
     - the whole sign-off, every own check, and the ECO case from the
       release commit

All runs ran at 8 flow threads. Run 15's databases equal run 14's stage for
stage (the DEF of every stage up to detailed routing has the same MD5), so its
ECO stage figures are those that run 14 saw first.

.. figure:: img/spares_run15.png

   Run 15's routed tile with every spare cell marked in red, drawn by
   ``scripts/spare_picture.py``. The eighteen groups sit at the centres of the
   logic of the 360 um tiles, three of them a second time at the control
   registers.

3 Spare cells
=============

``flow/spares.tcl`` creates the groups after global placement (specification,
section 13.8). Run 15's report (``build/pnr/reports/4_spares.rpt``) places
them as follows.

.. list-table:: Spare groups, run 15
   :header-rows: 1
   :widths: 12 10 12 12 12

   * - Group
     - Tile
     - Reason
     - x um
     - y um
   * - ``spare_00``
     - 0,2
     - logic
     - 282.2
     - 874.9
   * - ``spare_01``
     - 0,3
     - logic
     - 203.8
     - 1184.4
   * - ``spare_02``
     - 1,0
     - logic
     - 631.3
     - 285.5
   * - ``spare_03``
     - 1,1
     - logic
     - 619.3
     - 549.6
   * - ``spare_04``
     - 1,1
     - control
     - 658.1
     - 515.2
   * - ``spare_05``
     - 1,2
     - logic
     - 552.1
     - 871.1
   * - ``spare_06``
     - 2,0
     - logic
     - 915.9
     - 221.7
   * - ``spare_07``
     - 2,1
     - logic
     - 927.0
     - 544.2
   * - ``spare_08``
     - 2,1
     - control
     - 888.6
     - 547.3
   * - ``spare_09``
     - 2,2
     - logic
     - 912.8
     - 918.7
   * - ``spare_10``
     - 2,3
     - logic
     - 903.8
     - 1147.7
   * - ``spare_11``
     - 3,0
     - logic
     - 1223.3
     - 295.5
   * - ``spare_12``
     - 3,1
     - logic
     - 1252.8
     - 564.6
   * - ``spare_13``
     - 3,2
     - logic
     - 1270.1
     - 915.1
   * - ``spare_14``
     - 3,3
     - logic
     - 1249.1
     - 1140.5
   * - ``spare_15``
     - 4,1
     - logic
     - 1602.0
     - 622.5
   * - ``spare_16``
     - 4,1
     - control
     - 1646.4
     - 663.8
   * - ``spare_17``
     - 4,2
     - logic
     - 1533.0
     - 904.9

Each group holds 21 cells: 11 gates, a clock gate, two flops, two diodes, a
tie-high and four tie-low cells. The 18 groups hold 378 cells on 4,964 um2.
Their 252 gates and flops are 0.97% of the 25,986 logic cells. Run 11 first
built the tree with the spare clock gates among its sinks, and the tree
builder's macro tree then left no tap within reach of ``prog0``'s clock pins
(FLW-0131). The gates are now left out of the tree and each is hung on the
nearest tree net with room under the fanout limit afterwards.

The sign-off gives the spares' power on the workload as 31.1 uW, all of it in
the 18 clock gates (1.7 uW each). The spare flops behind them draw 0.02 uW
together, since their clock does not toggle. The sign-off's structure, equiv,
constrained, clocks, LVS and gatesim checks passed with the spares in place,
with no entry for them. Three own checks needed to learn of them: the
floorplan check counts the spare flops apart from the flops that scan must
reach, and ``check-clocks`` leaves them out of the arrivals and of the
registers that a tree must reach, since OpenROAD's timer sees no clock at a
flop whose clock gate holds its enable low. Run 15's ``check-clocks`` still
ran the older script and failed on that count (36 spare flops on neither
tree). The changed script, run on run 15's database, passes (latest arrival
2.255 ns after routing, 2.296 ns after the tree).

4 Closure
=========

Run 11 (the release 1.1 flow with spares) signed off in every check but
mutants, with setup at +0.569 ns and hold at +0.029 ns. Three causes took the
next runs.

The ECO stage read fast-corner hold 9 ps below the sign-off on release 1.1
because ``adjust_rc`` scales the extracted values, not the last adjusted ones,
and the stage passed the ratio to the previous corner, so its minimum-RC SPEF
held 0.786 of the nominal capacitance instead of 0.88. It also read the SDC
before any parasitics, which chose the port budgets' reference register from
unannotated wires. With both mended, the stage read run 10's database within
1.2 ps of the sign-off at every endpoint, and on run 15 it reads the
sign-off's own figures (setup +0.417 ns, hold +0.011 ns). The hand-off views
carried the same scaling error, and the table of ``flow/rc_table.tcl`` had
been fitted to it, so the table was fitted again from run 12.

The chip's fill at the kit's density rules took 0.243 ns of setup from run
10's worst path. Run 13 tried a setup margin of 0.65 ns, and repair after the
tree strung 47 ``rebuffer`` cells in series on a 25 um net, reported the path
met, and left it at -0.57 ns once the chain was legal. The margin was not the
cause: run 14 at 0.40 ns and two trials of its clock tree stage (with the old
table, and without the clock-current step) strung the same chain on the same
placement. Repair now takes out every rebuffer chain of four or more and
repairs the path by sizing alone, which found no setup violation at all. The
fill is kept off the critical wires by no-fill markers in the GDS instead of
by margin (section 8).

The routed slack at the sign-off parasitics then came to +0.339 ns, under the
0.35 ns target with no endpoint failing, so the ECO stage now also sizes the
slow corner up to the target: one cell was resized and four nets routed
again, for +0.417 ns.

5 Sign-off
==========

Run 15 gave SIGNOFF PASS for the IHP tile in the ``func``, ``shift`` and
``bist`` modes (29 checks passed; frozen, rebuilt, levels and faults do not
apply, and record is written by ``--record``). The figures are listed below
against release 1.1.

.. list-table:: Sign-off, run 10 against run 15
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Run 10 (release 1.1)
     - Run 15 (release 1.2)
   * - worst setup slack, slow corner
     - +0.497 ns
     - +0.417 ns
   * - worst setup slack, shift mode
     - +1.947 ns
     - +1.368 ns
   * - worst hold slack, fast corner
     - +0.022 ns
     - +0.011 ns
   * - standard cells, routed, no fill
     - 35,162
     - 35,504 (35,126 without spares)
   * - power on the workload
     - 52.24 mW
     - 52.15 mW
   * - clock network, sequential, combinational, memories
     - 21.02, 20.61, 5.90, 4.71 mW
     - 20.89, 20.62, 5.93, 4.71 mW
   * - static IR drop
     - 0.084%
     - 0.106%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - latest clock arrival (``check-clocks``)
     - 2.17 ns
     - 2.255 ns
   * - memory clock advance
     - 0.546 to 0.657 ns
     - 0.564 to 0.709 ns
   * - die
     - 2,701,125 um2
     - 2,701,125 um2

Cells by kind (``make cell-kinds``): 20,447 logic, 5,494 flops, 3 lockup
latches, 45 clock gates, 1,496 clock buffers, 5,788 repair buffers, 1,565 ties,
288 antenna diodes and 378 spares. Hold is the least margin at every corner,
on ``tbl0_wdata[28]_reg`` into ``u_tbl1`` ``A_DIN[28]``. It stays positive,
but at +0.011 ns it is half of release 1.1's, because the ECO stage, now
reading as the sign-off does, leaves endpoints above its 0.01 ns margin. Shift
setup fell to +1.368 ns on ``rst_n`` into the header writer's slot registers,
far above its target.

The sky130 reference passed lock, design, bench, coverage, mutants, size,
gatesim and record, and its early run passed. Every own check passed with its
bad input refused, except ``check-clocks`` as above: floorplan, scan
(eight chains), utilization (59.68% at the end), the four-state reset, the
descriptor traces (400 descriptors equal), the timing models (760 arcs within
20 ps or 3%), the abstract, the manifest, the route-load ratio (median 0.943
and 0.955, 95th percentile 1.156 and 1.129 at global route), the documents,
the stricter antenna deck (nothing flagged), both electromigration checks,
fill timing and the fill guard, and both ECO cases (setup -0.150 to +0.056 ns;
the guard stopped the ECO with FLW-0125).

6 Commits of run 15
===================

Run 15 started on a clean checkout of ``cbdcd6a``. Before its ECO stage ran,
``flow/eco.tcl`` was replaced by the file of ``986c0ce`` (the setup target),
and nothing else changed, so every stage input equals that of ``986c0ce``. The
own checks ran from ``cbdcd6a``'s makefiles, which do not yet run the
metal-only ECO case. That case ran afterwards on run 15's base from the
release's makefiles (section 9). The views were dated, as the release commit
dates them, by ``make views`` on run 15's build after the release's last
build-input commit, and ``runs/manifest_1.2.csv`` lists them. A clean
checkout of ``f214224``, built by ``make views`` at 8 flow threads, then
matched all 16 views of the manifest byte for byte (``make check-manifest``),
so the whole flow reproduced run 15's database.

7 Electromigration
==================

``make em-grid`` scaled the sign-off's typical-corner currents on the workload
(52.15 mW) by 1.233, the fast corner's power on the same activity (64.31 mW,
1.32 V). The busiest eighth of the workload draws 61.50 mW at the typical
corner, a factor of 1.179, below that. The kit's figures are the Process
Specification's for 11 years at 105 C. The worst element of each layer is
listed below (grid report, run 15).

.. code-block:: text

   layer              kind     items   worst       mA     size  net
   Metal1             metal   390733   0.159   0.0700  0.44 um  VSS
   Metal1 pins        metal    43221   0.206   0.0515  0.25 um  VSS
   Via1 5 cuts        cut       6042   0.041   0.0819   5 cuts  VSS
   Via4 36 cuts       cut       3412   0.001   0.0211  36 cuts  VDD
   Metal5             metal     7655   0.007   0.0394  3.00 um  VDD
   TopVia1 2 cuts     cut       6042   0.029   0.0819   2 cuts  VSS
   TopVia1 6 cuts     cut        757   0.007   0.0561   6 cuts  VDD
   TopMetal1 strap    metal       49   0.102   3.3740  2.20 um  VSS
   PASS em_grid: worst 0.206 of the limit (Metal1 pins) at 1.233 times the typical workload current

Nothing comes near its limit, so the grid was left as it is. The fast corner
during the busiest eighth would give 1.454 times the typical current and a
worst ratio of 0.243.

``make em-signal`` held the 1,561 clock nets and the 100 busiest signal nets to
0.4 mA, the DC limit of a single cut or a minimum-width wire, for the average
and the RMS current of each direction at the fast corner. On release 1.1 four
``sg13g2_buf_16`` clock nets read 1.07 to 1.09. The clock tree stage now steps
such drivers down to ``sg13g2_buf_8`` after building the tree; in run 15 it
took seven nets, estimated at 0.327 to 0.380 mA before and 0.241 to 0.289 mA
after. The results are listed below.

.. code-block:: text

   kind     nets  worst   avg mA   rms mA  limit  element, net
   clock    1561  0.973   0.0242   0.3893  0.400  Metal2 0.20 um / Via1 1 cut, clknet_7_116_0_clk_regs (sg13g2_buf_16, 159.5 fF, 27 ps, 115.0 MHz)
   signal    100  0.137   0.0038   0.0550  0.400  Metal2 0.20 um / Via1 1 cut, net15397 (sg13g2_buf_2, 129.8 fF, 172 ps, 22.1 MHz)
   PASS em_signal: worst 0.973 of the limit (clock net clknet_7_116_0_clk_regs) over 1661 nets

The worst clock net was not stepped, because the stage estimated it under 0.8
of the limit from the placement parasitics. It passes at 0.973. The kit gives
no AC, RMS or peak figure, so the chip team still needs those from the
foundry, with their temperature derating.

8 Fill over the tile
====================

``make fill-timing`` filled a scratch copy of run 15's database at 0.6 um
between fill shapes, the density that the kit's rules need, and kept the fill
out of the 26,438 no-fill rectangles that the GDS carries (325 nets in run 11,
on the setup paths under 0.95 ns). Metal2 to Metal5 then reach 35.1 to 49.8%
over the die and 26.7% or more in every window. Metal1 reaches 33.4%, under the
kit's 35% minimum, which the chip's fill over its own area must make up. The
clock net ``clknet_2_1_1_clk_regs`` rose from 164.8 to 195.9 fF. The
measured increase and the slack are listed below. They are the project's own
figures, from grounded fill, which bounds the capacitance from above.

.. list-table:: Capacitance rise with fill, run 15 (percent of each net's own)
   :header-rows: 1
   :widths: 46 10 10 12 12 10

   * - Nets
     - Corner
     - Count
     - Median
     - 95th
     - Max
   * - clock nets
     - slow
     - 1,561
     - +7.3
     - +21.8
     - +83.6
   * - worst 200 setup paths, every mode
     - slow
     - 775
     - +1.8
     - +12.1
     - +38.1
   * - worst 200 hold paths, every mode
     - fast
     - 467
     - +6.0
     - +24.5
     - +64.5
   * - at half a slew or load limit or more
     - slow
     - 481
     - +9.8
     - +26.4
     - +71.6

.. list-table:: Worst slack without and with fill, run 15 (ns)
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Mode
     - Corner
     - Setup, plain
     - Setup, filled
     - Hold, plain
     - Hold, filled
   * - func, bist
     - slow
     - +0.417
     - +0.384
     - +0.017
     - +0.048
   * - func, bist
     - fast
     - +2.831
     - +2.821
     - +0.011
     - +0.021
   * - shift
     - slow
     - +1.368
     - +1.250
     - +0.017
     - +0.048
   * - shift
     - fast
     - +6.075
     - +6.040
     - +0.011
     - +0.021

Fill delays the ``clk`` tree by 61 ps at its mean at the slow corner and
``axi_clk`` by 30 ps. Without the guard, run 11's database read +0.378 ns
with the same fill and +0.550 ns with it.

9 Metal-only ECO case
=====================

``make eco-metal`` ran on run 15's base from ``f214224``. The planted change
(``tests/cases/eco_metal``) makes ``HDR_DROPS`` count the headers given up by a
halt as well as those dropped by the length check. A cycle with both counts
one and carries the other in a new flop, and the combined event is registered
in a second flop before it enables the 32-bit increment. The matching patch of
the reference model expects the length drops plus ``HALT_DROPS``. In a
development run of the first form below, the unpatched bench failed
``backpressure``, ``halt`` and ``pairs`` on the patched RTL, so the change is
seen at the ports. The registered form counts the same drops a cycle later,
and the unpatched bench was not run on it.

The first form of the change enabled the increment directly from the
combined event, with the carry flop alone. On run 15's base its three spare
gates sat 150 to 230 um from the increment, and the case missed setup by
0.310 ns at the slow corner (``halt_drop_event`` driving 103 fF, then a spare
NOR2 and AND-OR-invert of 0.67 and 0.70 ns in front of the increment). The
registered form takes the spare logic off that path.

The stage found 32 changed registers (``header_drops``) and two new ones. One
substitution, the new count flop for ``hdr_drop_event`` at three loads, mends
all 32, and the remaining logic maps to five gates. The spares used are listed
below. Group 04 offered all of them, and its clock gate's enable was moved to
the group's tie-high cell.

.. list-table:: Spares used by the case, run 15's base
   :header-rows: 1
   :widths: 26 22 12 12 28

   * - Spare
     - Master
     - x um
     - y um
     - Use
   * - ``spare_04_inv_0``
     - ``sg13g2_inv_1``
     - 659.8
     - 519.8
     - ECO logic
   * - ``spare_04_nor2_0``
     - ``sg13g2_nor2_1``
     - 671.0
     - 523.5
     - ECO logic
   * - ``spare_04_a21oi_0``
     - ``sg13g2_a21oi_1``
     - 668.9
     - 519.8
     - ECO logic
   * - ``spare_04_nor2_1``
     - ``sg13g2_nor2_1``
     - 673.9
     - 523.5
     - ECO logic
   * - ``spare_04_nand2_0``
     - ``sg13g2_nand2_1``
     - 663.4
     - 519.8
     - ECO logic
   * - ``spare_04_flop_0``
     - ``sg13g2_dfrbpq_1``
     - 677.0
     - 512.2
     - ``drop_carry``
   * - ``spare_04_flop_1``
     - ``sg13g2_dfrbpq_1``
     - 689.5
     - 516.0
     - ``drop_count``

Fifteen nets were routed again, on Metal2 to Metal5 only, with no router
marker and no antenna violation, so no spare diode was needed. The wire of the
touched nets changed as listed below.

.. list-table:: Wire of the rerouted nets
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Before
     - After
   * - Metal2
     - 136.6 um
     - 267.3 um
   * - Metal3
     - 325.7 um
     - 503.8 um
   * - Metal4
     - 132.7 um
     - 412.6 um
   * - Metal5
     - 0.0 um
     - 1.4 um
   * - Via1 to Via4
     - 105 cuts
     - 138 cuts

The case's sign-off run (``build/eco_metal/signoff``) judged every check but
mutants: 29 passed, among them ``frozen`` (base layers, pins and outline, with
no change against run 15's ``final.odb``), ``equiv`` against the patched RTL's
netlist, ``rtl``, the bench and ``gatesim`` on the patched copy, DRC, LVS and
slack in every mode. Its verdict is PARTIAL, since mutants were left out (one
mutant's bench grows past 30 GB until the machine runs out of memory), and
the record check wrote its figures to ``runs/signoff.csv``. The kit's
stricter antenna deck found nothing on the case's GDS. The frozen check's
figures read one added cell and 17 rerouted nets, although the base layers
match cell for cell; the added cell was not traced. The slack of the base and
of the case, both the sign-off's, is listed below.

.. code-block:: text

   check   mode   corner                  base       eco    change
   hold    func   fast_1p32V_m40C       +0.011    +0.011    +0.000
   hold    shift  fast_1p32V_m40C       +0.011    +0.011    +0.000
   setup   func   slow_1p08V_125C       +0.417    +0.416    -0.000
   setup   shift  slow_1p08V_125C       +1.368    +1.368    -0.000
   setup   func   fast_1p32V_m40C       +2.831    +2.831    +0.000
   PASS eco_metal: the case signs off against the base

``make eco-metal-bad`` refused a change that adds a register on ``axi_clk``
(``FAIL eco_patch: new register u_axi.failed_last_reg is clocked by axi_clk,
and the spare flops hang on the clk tree``) and wrote no edit.

10 Not run or open
==================

- Run 15's ``make signoff`` itself failed two own checks on the spares, which
  passed on its database once their scripts learned of them (section 3 and
  the ``repair-origin`` log count of the removed rebuffer chain). The own
  checks were then run again from ``f214224`` on run 15's build.
- The flow scripts repeat some lines of each other (the metal-only stage's
  incremental route and the ECO stage's, the spare picture's layout loading
  and the stage picture's, the two electromigration sessions' set-up). They
  were left as run 15 ran them.
- Mutants were left out of the ECO case's sign-off, and the unpatched bench
  was not run on the registered form of the change.
- The kit's density deck was not run; Metal1 reaches 33.4% with the
  measurement's fill, under the 35% global minimum.
- The electromigration checks hold RMS current to the kit's DC figure; the
  kit gives no AC, peak or temperature-derated limit.
- The stream script's own via count has no committed bad input. The ECO
  stage's second, buffering setup repair was not reached by a case, and the
  metal-only stage's diode path was exercised only by a scratch test that
  forced a violation.
