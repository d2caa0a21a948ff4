.. ---------------------------------------------------------------------------
.. 03_closure.rst : shared ties, post-route ECO and the closure run
.. ---------------------------------------------------------------------------

=====================================
Closure and release run (runs 5 to 7)
=====================================

1 Purpose
=========

Run 4 signed off, but its flow mended a late slew miss by raising a repair
margin and routing again, gave every untied flop clear a tie cell of its own,
and wrote every corner's timing model from one nominal extraction. The changes
below close those points at their cause, and run 7 takes the whole tile through
``make signoff`` from a clean checkout with all of them.

2 Changes
=========

2.1 Shared tie cells
--------------------

Every flop of the kit has a clear, so each of the 4,977 flops without a reset
had a tie cell of its own (5,674 tie cells with the memory pins). The detailed
placement stage now regroups those clears once the flops are placed: groups of
at most eight (the Liberty fanout limit), split across their longer side until
every pin lies within 40 um (Manhattan) of the group's centre, with one tie cell
placed there. The stage stops if a pin ends up more than 50 um from its tie
after legalization. Tied memory pins keep a tie each, beside the pin, so that no
tie net runs along a memory channel.

.. table:: Tie cells after detailed placement, three threads

   ==============================  =========  =============
   Figure                          Run 2      Run 5
   ==============================  =========  =============
   Flop clears tied high           4,977      4,977
   Tie cells serving them          4,977      852
   Largest fanout, farthest pin    1, --      8, 46.7 um
   Placed standard cells           36,082     31,957
   Worst setup slack, placed (ns)  +0.62      +0.62
   ==============================  =========  =============

The reach of 40 um was chosen from three trial placements of run 2's database
(25, 40 and 50 um gave 1,492, 852 and 767 ties). At four threads the same
flow places 34,510 cells (5,821 clears on 947 ties), so three threads stay the
nearest to the 31,000 of the requirements (Wombat-PPE specification, section
13.6).

2.2 Constraints
---------------

The SDCs load the signal ports only (``all_inputs`` and ``all_outputs``), so the
clock tree stage no longer drops the timing graph before it reads them again.
The ``shift`` mode's port budgets are stated in the sign-off configuration per
interface, as the shift SDC sets them: 3.5 ns on the header, 4.35 ns on the
descriptor, 7.8 ns on AXI4-Lite and 4.0 ns on the BIST, interrupt and scan ports.
A probe run of the ``sdc`` check, with each of these upper bounds raised by
10 ps in a scratch copy of the configuration, failed ``input_delay/shift`` and
``output_delay/shift`` for exactly the ports of each entry, and the ``irq`` and
``scan_*`` entries in ``func`` and ``bist`` too, so each entry binds its ports.
``test_mode`` and ``scan_en`` are held by case analysis in every mode and carry
no budget.

2.3 Post-route ECO stage
------------------------

``flow/eco.tcl`` is stage ``10_eco`` between detailed routing and fill. It
extracts the routed tile as the sign-off does, in a session of its own (the
kit's nominal rules, the technology LEF's via resistances in place of the
lower ones that the platform's RC script puts in the database, capacitance
scaled by 1.12 for maximum RC and 0.88 for minimum RC). It then counts each
class at both corners, repairs what is left (slew, capacitance and fanout by
sizing the driver first, then a buffer, then setup and hold), legalizes with
every unchanged cell locked, destroys the wires of the changed nets only and
routes them again, extracts again and writes the table of
``reports/10_eco.rpt``. It stops if any class gets worse. On a database with
nothing to repair it writes the table and saves the database unchanged (28 s on
run 4's routed database, whose figures it gave within 1 ps of run 4's sign-off).

2.4 Repair margins
------------------

``scripts/route_load_ratio.tcl`` (``make route-load-ratio``) compares each
net's load at the global route's estimate with the load at the sign-off
extraction. On run 4, of the 173 nets above half their capacitance limit after
extraction, the ratio was 1.82 at the median, 2.58 at the 95th percentile, 2.79
at the 99th and 2.82 at most (slew ratios 1.80, 2.55, 2.75, 2.80). The highest
are the read data of the table memories and the write data into the memories.
The repair after global routing now keeps 64% of the slew and capacitance
limits in hand (1 - 1/2.79), which covers the 99th percentile, and the ECO
stage mends what lies beyond it. The old margins (45% and 40%) were the
smallest that had passed.

2.5 Other changes
-----------------

- Timing models: ``make views`` extracts one SPEF per RC corner as in 2.3 and
  writes each corner's Liberty model from its own, without the input driving
  cell, in a session of its own. ``make check-models`` compares every port arc
  of each model with flat timing of the routed tile in the same corner, to
  20 ps or 3%, and refuses the slow model built from nominal RC (75 arcs over,
  worst 178 ps on the ``scan_out[3]`` clock-to-output arc).
- BIST fault cover: bench run ``bist_faults`` injects a faulty cell into each
  memory model in turn (stuck at 0, stuck at 1, or coupled to the word below)
  and expects that macro's fail bit alone, ``bist_done``, the status and the
  interrupt, with a core reset in mid-march and a clean march after it.
- The sky130 reference runs every check that reads only its sources and its
  synthesized netlist: design, bench, coverage, mutants, size, gatesim (the
  synthesized-netlist items) and record.

3 Run 5: shared ties, before the ECO stage
==========================================

Run 5 took the flow of commit ``ae5af58`` (shared ties, signal-port loads,
route margins 45% and 40%) from the netlist to detailed routing at four threads,
and the sign-off's ``slack``, ``electrical``, ``equiv``, ``structure`` and
``clocks`` checks were run on its routed database. The clock tree stage ran
without the dropped timing graph. Equivalence and structure passed with the
shared ties, the clock trees passed, and slack was met, but one slew pin failed:

::

   FAIL  electrical   25 of 28 items passed, 44 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_scr.u_macro/A_DIN[0] 0.6057 ns (at most 0.5952)
   PASS  slack        60 of 60 items passed, 44 s
   figures: period_ns=8.695 setup_slack_ns=0.053126 hold_slack_ns=0.020073

The flow's own report after detailed routing read setup +0.47 ns, the sign-off
+0.053 ns (``u_core.ex_busy[0]_reg`` to ``u_core.mem_result2[4]_reg``). The flow's
extraction kept the platform's via resistances and nominal capacitance, which
is why its slack read about 0.4 ns high. This is the case that the ECO stage
of 2.3 and the margins of 2.4 answer.

.. figure:: img/routed_run5.png

   Run 5 after detailed routing, drawn by ``flow/picture.py``.

4 Run 6: the ECO stage on a real miss
=====================================

Run 6 took run 4's clock tree database through the flow of commit ``be41d06``
with run 3's slew margin (``make eco ROUTE_SLEW_MARGIN=35``), which reproduced
run 3's miss and slack exactly (setup +0.201 ns, ``u_tbl1.u_macro/A_DIN[22]``
0.6012 ns against 0.5952 ns). ``repair_design`` alone judges slew at the driver,
not at the far end of the wire, and left the pin over its limit, so the stage
sizes up the driver of any pin still over.

::

   [INFO FLW-0122] to repair: 1 slew, capacitance and fanout pins, 0 setup and 0 hold endpoints
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 4 nets.
   [INFO FLW-0126] u_tbl1.u_macro/A_DIN[22]: driver tbl0_wdata[22]_reg to sg13g2_sdfrbpq_2
   [INFO FLW-0123] 3 cells new, resized or moved, 10 nets to reroute
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0121] ECO took 286 s

.. table:: Run 6, ECO stage before and after (sign-off parasitics)

   ==================  ======  ========  =======
   Class               Corner  Before    After
   ==================  ======  ========  =======
   Setup WNS (ns)      slow    +0.201    +0.201
   Setup WNS (ns)      fast    +2.830    +2.830
   Hold WNS (ns)       slow    +0.047    +0.047
   Hold WNS (ns)       fast    +0.016    +0.016
   Slew pins           slow    1         0
   Capacitance pins    both    0         0
   Fanout pins         both    0         0
   ==================  ======  ========  =======

``A_DIN[22]`` then read 0.303 ns. An earlier version of the stage stopped on
its own check (``ECO made slew pins at slow (1 to 3) worse``), because the new
nets had no wire estimate under the extracted ones; an estimate of every net
before the SPEF is read mended that. With the margins of 2.4 from the same
clock tree database, the route repair inserted 555 buffers (80 at 35%), setup
read +0.363 ns and one memory hold endpoint at -0.002 ns at the slow corner,
which the ECO stage fixed with one delay cell (+0.011 ns).

.. figure:: img/eco_run6.png

   Run 6 after the ECO stage, drawn by ``flow/picture.py``.

5 Run 7: closure and release run
================================

Run 7 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``be41d06``, beside the locked limits, at the flow's fixed 8 threads. The flow
took 23 minutes from the netlist to the GDS (global placement 188 s, clock tree
311 s, detailed routing 514 s with one repair round, ECO 168 s). The sign-off
gave SIGNOFF PASS for the IHP tile, with every check passed and lock, goals and
size among them:

::

   PASS  slack        60 of 60 items passed, 173 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_cycles_per_frame=30.73 synth_cells=28444 die_area_um2=2.7011e+06 ... power_mw=52.531 period_ns=8.695 setup_slack_ns=0.18975 hold_slack_ns=0.0179
   SIGNOFF PASS wombat_ppe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO stage found one hold miss at the slow corner, on a memory write-data
pin, and mended it with one delay buffer:

.. table:: Run 7, ECO stage before and after (sign-off parasitics)

   ==================  ======  ========  =======
   Class               Corner  Before    After
   ==================  ======  ========  =======
   Setup WNS (ns)      slow    +0.190    +0.190
   Setup WNS (ns)      fast    +2.842    +2.842
   Hold WNS (ns)       slow    -0.005    +0.022
   Hold WNS (ns)       fast    +0.008    +0.016
   Hold endpoints      slow    1         0
   Slew, capacitance,  both    0         0
   fanout pins
   ==================  ======  ========  =======

.. table:: Whole sign-off, first full pass and release

   ================================  ================  ================
   Figure                            Run 4, ae38f48    Run 7, be41d06
   ================================  ================  ================
   Verdict                           PASS              PASS
   Setup slack, slow corner (ns)     +0.432            +0.190
   Hold slack, fast corner (ns)      +0.018            +0.018
   Clock latency, skew (ns)          2.017, 0.318      2.029, 0.325
   Placed cells (flow, placement)    36,082            31,950
   Routed standard cells, no fill    39,136            35,478
   Utilisation (sign-off figure)     59.7%             58.9%
   Power, workload (mW)              52.3              52.5
   Static IR drop                    0.12%             0.12%
   DRC markers, router markers       0, 0              0, 0
   Mutants, all and control          27/30, 18/20      28/30, 18/20
   ================================  ================  ================

Setup slack is lower than in run 4 because the route repair now keeps 64% of
the slew and capacitance limits, which put 539 buffers on the long nets into
and out of the memories where run 4 put about 80. The worst path still ends at
a program-bank address (``u_core.free_count[0]_reg`` to ``u_prog0.u_macro``).

Every own check passed and refused its bad input: the scan shift through all
eight chains (686 and 687 flops, three lockup latches), the clock trees (latest
arrival 2.19 ns at the slow corner, trees 0.08 ns apart, memory clocks advanced
0.58 to 0.70 ns), utilization (52.12% at the floorplan, 59.79% routed), the
floorplan rules, the four-state reset simulation, the descriptor traces of the
sky130 and IHP netlists (400 descriptors equal, cycle for cycle), the timing
models (760 arcs a corner, worst -31.7 ps, -18.6 ps and -10.2 ps at the slow,
typical and fast corners, all on the ``s_axi_bresp[1]`` clock-to-output arc,
within 3%), the abstract against the pin windows and keep-out, and the
manifest. The sky130 reference passed lock, design, bench, coverage, mutants
and size; its gatesim passed the 11 synthesized-netlist items, and the
final-netlist item stays open in ``signoff/pending`` for want of a layout.

5.1 Cells by kind
-----------------

The counts below come from ``make cell-kinds`` on the final database of run 7.
Repair buffers are told apart by the names that OpenROAD gives them, so the
buffers that synthesis left stay with the logic.

.. table:: Standard cells of run 7 by kind, fill excluded

   ====================================  ========
   Kind                                  Cells
   ====================================  ========
   Logic                                 20,447
   Flops                                 5,494
   Lockup latches                        3
   Clock gates                           45
   Clock buffers (tree and balance)      1,493
   Repair buffers (placement, routing,   6,378
   hold, ports)
   Tie cells (852 shared, 692 on         1,544
   memory and constant pins)
   Antenna diodes                        74
   Total                                 35,478
   ====================================  ========

5.2 Worst paths per mode and corner
-----------------------------------

``make timing-excerpt`` prints the worst paths of each sign-off timing report.
The worst of each are below (slack in ns).

.. table:: Worst setup and hold paths of run 7

   =====  ======  =====  ======  =============================================================
   Mode   Corner  Check  Slack   Path
   =====  ======  =====  ======  =============================================================
   func   slow    setup  +0.190  ``u_core.free_count[0]_reg`` to ``u_prog0.u_macro``, clk
   func   fast    setup  +2.817  ``desc_ready`` to ``desc_data[61]_reg``, clk
   func   slow    hold   +0.022  ``hdr0_wdata[3]_reg`` to ``u_hdr0.u_macro``, clk
   func   fast    hold   +0.021  ``hdr0_wdata[3]_reg`` to ``u_hdr0.u_macro``, clk
   bist   slow    setup  +0.190  as in ``func``
   bist   fast    hold   +0.021  as in ``func``
   shift  slow    setup  +2.400  ``rst_n`` to ``u_core.u_hdr_writer.slot_seq[21][9]_reg``
   shift  slow    hold   +0.022  ``hdr0_wdata[3]_reg`` to ``u_hdr0.u_macro``, scan_clk
   shift  fast    hold   +0.018  ``bist_en`` to ``u_bist.enable_pin_reg``, scan_clk
   =====  ======  =====  ======  =============================================================

6 Hold margin
=============

The worst hold slack of run 7 is +0.018 ns, with the 50 ps hold uncertainty of
the specification already taken. Two kinds of path hold it, all within one
clock (``clk`` in ``func`` and ``bist``, ``scan_clk`` in ``shift``):

- Memory write data. ``hdr0_wdata[3]_reg`` reaches ``u_hdr0.u_macro/A_DIN[3]``
  through one buffer, 0.991 ns after the clock edge at the fast corner, while
  the macro's clock arrives at 0.603 ns (the memory clock advance) and its hold
  time is 0.368 ns. The advance, which the read paths need for setup, is taken
  out of these paths' hold margin. The ECO could add a delay cell on the
  write-data nets (its hold margin is 10 ps now), and the tree could advance the
  header banks' clock less, at the cost of their read setup.
- Inputs at the south edge in ``shift``. ``bist_en`` reaches the capture flop
  ``u_bist.enable_pin_reg`` 0.871 ns after the edge, with its minimum input
  delay of 0 counted from the mean register arrival (0.847 ns), while that flop
  is clocked 52 ps later than the mean. A delay buffer at the port, or a leaf
  nearer the mean arrival for the capture flops at the pins, would add margin.

No margin is required beyond the uncertainty, and none of these paths was
changed.

7 Not checked
=============

The kit's stricter antenna deck and the metal density rules were not run on
the GDS. The stream script's own via count and the ECO stage's "worse" check
have no committed bad input; the latter was seen to stop once on a real result
during bring-up. The ECO stage's setup branch has not met a setup miss. The
sky130 reference has no layout, so only the checks that read its sources and
synthesized netlist, and the early constraint checks, judge it.

.. figure:: img/routed_run7.png

   Run 7 after the ECO stage, before fill, drawn by ``flow/picture.py``.
