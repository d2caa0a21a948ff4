.. ======================================================================
.. release_notes.rst
.. Wombat-PPE release notes
.. ======================================================================

========================
Wombat-PPE Release Notes
========================

Each release is a section of its own, lettered from the newest, and is named
by the commit that holds it. Section numbers are letters so that none reads as
a release number.

A Release 1.4
=============

Release 1.4 is the same tile, RTL and testbench as release 1.3, closed at
8.0 ns so that one layout sells as two speed grades, 115 MHz and 125 MHz. Its
design, flow and checks are those of commit ``85d6767``. Run 22 built it by
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of that commit,
and every figure below comes from run 22. The release commit differs from
``85d6767`` only in the records of that run, the manifest and the documents.

A.1 What changed and why
------------------------

- A second sign-off configuration, ``signoff/wombat_ppe_125.toml``, judges
  the same netlist, database and GDS at 125 MHz (``clk`` 8.0 ns, ``axi_clk``
  16.0 ns), with a design file of its own so that the bench and the workload
  run at 8.0 ns. Each grade's period is stated once, in its grade file, and
  the mode constraints are shared, so the two grades' SDCs differ in the
  periods alone (specification, section 11). The port budgets stay in
  nanoseconds.
- Run 18's layout read -0.238 ns at 8.0 ns, on 8 endpoints of the execute
  stage and the memory address and enable paths. The flow now reads the
  125 MHz SDC, with a setup margin of 0.22 ns from the flow-to-extraction
  residual measured at 8.0 ns, and the ECO stages aim at the grade's target
  of +0.10 ns. Every path class closed by repair and placement; no RTL,
  memory position, outline, pin, grid or spare group changed.
- Release 1.3's fill-timing miss is closed at its cause: the ECO stage holds
  every memory input to its slew limit over 1.33, the largest rise that the
  chip's fill gave such a net. The fill guard is built on the 8.0 ns
  constraints with a bound of 0.80 ns, and ``make fill-timing`` judges each
  grade against its own constraints and bar.
- At 125 MHz the clock nets carry more current. The tree stage's threshold
  is 0.62 of the bound, from the routed ratio at 125 MHz, and a memory's tap
  net that the memory's clock buffer takes over the threshold has its driver
  stepped before the memory's clock is fitted.
- The own checks that read a sign-off run name the grade that they read;
  the electromigration checks are judged at 125 MHz. ``make power-modes``
  gives power by mode and corner at both grades and adds the ``shift`` mode,
  from the project's own simulation of the eight chains shifting.
- The ECO stages set their setup target by the grade that their SDC names,
  the ECO case cuts its planted miss from that grade's period, the metal-only
  ECO case is signed off at both grades, and three committed cases reach the
  metal-only stage's setup stop, spare exhaustion stop and inverter-pair path.
- ``bist_en`` is freed in the ECO stage's hold repair, since its input
  register is timed only by the ``shift`` mode and missed hold there by 6 ps in
  run 19.

A.2 Signed off
--------------

The sign-off gave SIGNOFF PASS for the IHP tile at both grades, in the
``func``, ``shift`` and ``bist`` modes, on the one layout. The table below
sets the figures against release 1.3.

+------------------------------------------+----------------------------+----------------------------+----------------------------+
| Figure                                   | Release 1.3, 115 MHz       | Release 1.4, 115 MHz       | Release 1.4, 125 MHz       |
+==========================================+============================+============================+============================+
| worst setup slack, slow corner           | +0.457 ns                  | +0.815 ns                  | +0.120 ns                  |
+------------------------------------------+----------------------------+----------------------------+----------------------------+
| setup with the chip's fill               | +0.383 ns                  | +0.772 ns                  | +0.077 ns                  |
+------------------------------------------+----------------------------+----------------------------+----------------------------+
| worst hold slack, fast corner, without   | +0.017, +0.019 ns          | +0.014, +0.018 ns          | +0.014, +0.018 ns          |
| and with fill                            |                            |                            |                            |
+------------------------------------------+----------------------------+----------------------------+----------------------------+
| power on the sustained workload          | 29.32 mW                   | 29.16 mW                   | 31.70 mW                   |
+------------------------------------------+----------------------------+----------------------------+----------------------------+
| clock network, flops, logic, memories    | 9.75, 8.86, 6.00, 4.71 mW  | 9.53, 8.85, 6.07, 4.71 mW  | 10.36, 9.62, 6.60, 5.12 mW |
+------------------------------------------+----------------------------+----------------------------+----------------------------+
| static IR drop                           | 0.086%                     | 0.092%                     | 0.100%                     |
+------------------------------------------+----------------------------+----------------------------+----------------------------+
| standard cells, routed, no fill          | 32,151, of them 378 spare  | 32,410, of them 378 spare  | the same layout            |
+------------------------------------------+----------------------------+----------------------------+----------------------------+
| die, DRC markers, LVS                    | 1810.0 x 1448.0 um, 0,     | the same outline, 0, clean | the same layout            |
|                                          | clean                      |                            |                            |
+------------------------------------------+----------------------------+----------------------------+----------------------------+
| clock insertion delay, latest            | 2.551 ns                   | 2.686 ns                   | the same layout            |
+------------------------------------------+----------------------------+----------------------------+----------------------------+
| supply grid, clock nets, worst of the DC | 0.249, 0.872               | judged at 125 MHz          | 0.326, 0.790               |
| limit                                    |                            |                            |                            |
+------------------------------------------+----------------------------+----------------------------+----------------------------+
| metal-only ECO case                      | PARTIAL, no cell added     | PARTIAL, no cell added     | PARTIAL, no cell added     |
+------------------------------------------+----------------------------+----------------------------+----------------------------+

The 115 MHz grade gained 0.36 ns of setup, since the layout was closed at
8.0 ns, and its power fell by 0.16 mW (the clock network 0.22 mW less, from
the stepped tree drivers), within the 30.8 mW that the release allowed.
Hold, coverage, the mutants and the workload's 30.73 cycles per frame are as
in release 1.3. The latest clock arrival rose by 0.135 ns to 2.686 ns, under
the 2.7 ns limit, because the tree stage stepped 158 drivers for the clock
current at 125 MHz. The sky130 reference takes the same RTL, passes its
checks at 85 MHz, and its descriptor traces match the IHP netlist's.

A.3 Open
--------

- Run 22's ``make signoff`` ended with one failure: the ECO setup case's
  reader did not know the stage table's new memory-slew row. Commit
  ``d38323f`` adds the row, and ``make eco-cases`` then passed on run 22's
  build; the views were made again at that commit's date. No whole run from
  a clean checkout of ``d38323f`` was made.
- Four memory clock advances are 0.08 to 0.14 ns from the 0.6 ns aim, since a
  tap stepped for one memory moves the flops of the memories fitted before
  it, and the tree stage fits each memory once (specification, section 13.4).
- The latest clock arrival is 14 ps under its limit.
- The flow read 0.39 ns more setup at global routing than the extraction in
  run 22, against 0.12 ns in run 19, from which its margin was set; the ECO
  stage sized the difference.
- One 800 um window of Metal2 reaches 24.9% with fill under the wider guard,
  and Metal1 33.5% over the die, both under the kit's minimums; the chip's
  fill around the tile must make them up, and the kit's density deck was not
  run.
- The metal-only ECO stage takes a spare from any group, however far, and
  does not see a hold miss planted by ``set_min_delay``.
- The four mutant survivors of release 1.3 remain; the testbench is locked.
- The sky130 gatesim row stays in ``signoff/pending``.

B Release 1.3
=============

Release 1.3 is the same tile and testbench as release 1.2 with clock gates on
the registers that hold under an enable, for power. Its design, flow and
checks are those of commit ``7fe593b``. Run 17 built it by ``make signoff``
on a clean checkout of ``71d0427``, and run 18 ran ``make signoff
SIGNOFF_FLAGS=--record`` from ``2754719`` on run 17's build. The stages of
the flow have the same inputs in both commits and were kept by their stamps,
so run 18 signed off run 17's databases, with the GDS streamed again under the
wider fill guard of ``2754719``. Commit ``7fe593b`` adds only the pending row
of B.3. Every figure below comes from run 18. The
release commit differs from ``7fe593b`` only in the records of that run, the
manifest and the documents.

B.1 What changed and why
------------------------

- The sign-off's power of release 1.2, split by register group, put four
  fifths of the 52.15 mW in the clock network and the flops, with 3,154 bits
  clocked on every edge while they held under an enable. 99 new clock gates
  now hold 2,993 of those bits, and the memory read capture loads only on the
  edge after an access (specification, sections 14.1 to 14.6). With the
  register file, 144 gates hold 4,433 of the 5,501 flops, 80.6%. Power on the
  sustained workload fell to 29.32 mW, against the limit of 42.0 mW.
- Each gate's enable is the register's whole load condition, which
  ``make check-enables`` proves equal to the enable that synthesis infers for
  the release 1.2 register. Registers on port paths and the scheduler's stall
  family keep the free clock. Four groups keep their hold multiplexer behind
  the gate, because the testbench runs the tile with ``test_mode`` high, which
  holds every gate open.
- The hold multiplexers that went took the logic from 20,447 to 16,965 cells,
  so the outline, sized at the requirements' 52% starting utilization, fell
  from 1837.5 x 1470.0 um to 1810.0 x 1448.0 um (2,620,880 um2, 3.0% less).
  The pins keep their edges and order in shorter windows.
- Each memory's clock advance is now set against the flops that launch into
  it and capture from it, since the gated flops move the mean of all flops
  later. The worst memory-input hold at the fast corner is +0.031 ns, against
  +0.011 ns in release 1.2.
- The clock-current step of the tree stage takes its threshold from the ratio
  of routed to estimated current (0.67 of the bound), steps a driver down to
  ``sg13g2_buf_8``, and to ``sg13g2_buf_4`` only where the net clocks no
  register. The worst clock net after routing reads 0.872 of the bound.
- ``test_mode`` gets a buffer tree in placement, where repair had passed its
  net by because it is held by case analysis.
- The spare tie-high cells carry their own net, so a metal-only ECO that
  opens a spare clock gate adds wire only. Release 1.2's case read one added
  cell for that reason alone. The metal-only ECO stage now mends hold by
  spare buffers, since a spare flop on the free tree feeding a gated register
  missed hold by 23 ps on run 16's base.
- The fill guard also covers the nets at 0.8 of a slew or load limit, after
  the chip's fill took one memory BIST address pin to 1.045 of its slew limit
  in run 17.

B.2 Signed off
--------------

The sign-off gave SIGNOFF PASS for the IHP tile in the ``func``, ``shift`` and
``bist`` modes. The table below sets the figures against release 1.2.

+------------------------------------------+----------------------------+----------------------------+
| Figure                                   | Release 1.2                | Release 1.3                |
+==========================================+============================+============================+
| worst setup slack, slow corner           | +0.417 ns                  | +0.457 ns                  |
+------------------------------------------+----------------------------+----------------------------+
| worst hold slack, fast corner            | +0.011 ns                  | +0.017 ns                  |
+------------------------------------------+----------------------------+----------------------------+
| power on the sustained workload          | 52.15 mW                   | 29.32 mW                   |
+------------------------------------------+----------------------------+----------------------------+
| clock network, flops, logic, memories    | 20.89, 20.62, 5.93, 4.71   | 9.75, 8.86, 6.00, 4.71 mW  |
|                                          | mW                         |                            |
+------------------------------------------+----------------------------+----------------------------+
| standard cells, routed, no fill          | 35,504, of them 378 spare  | 32,151, of them 378 spare  |
+------------------------------------------+----------------------------+----------------------------+
| die                                      | 1837.5 x 1470.0 um         | 1810.0 x 1448.0 um         |
+------------------------------------------+----------------------------+----------------------------+
| static IR drop                           | 0.11%                      | 0.086%                     |
+------------------------------------------+----------------------------+----------------------------+
| DRC markers, LVS                         | 0, clean                   | 0, clean                   |
+------------------------------------------+----------------------------+----------------------------+
| stricter antenna deck                    | none flagged               | none flagged               |
+------------------------------------------+----------------------------+----------------------------+
| clock insertion delay, latest            | 2.255 ns                   | 2.551 ns                   |
+------------------------------------------+----------------------------+----------------------------+
| supply grid, worst of the DC limit       | 0.206                      | 0.249                      |
+------------------------------------------+----------------------------+----------------------------+
| clock nets, worst of the DC limit        | 0.973                      | 0.872                      |
+------------------------------------------+----------------------------+----------------------------+
| setup and hold with the chip's fill      | +0.384, +0.021 ns          | +0.383, +0.019 ns          |
+------------------------------------------+----------------------------+----------------------------+
| metal-only ECO case, cells added         | 1                          | 0                          |
+------------------------------------------+----------------------------+----------------------------+

Setup and hold both gained a few tens of picoseconds. The latest clock arrival
rose by 0.3 ns, to the gated flops behind their gates and root buffers, and
stays under 2.7 ns. The supply grid's figure rose because the gated workload
is burstier, so its busiest eighth (1.34 times the mean) sets the scale of
the currents. The power limit of 42.0 mW is met with 12.7 mW to spare.
Coverage and the workload are as in release 1.2. The sky130 reference takes
the same gates through its own wrapper, passes its checks, and its descriptor
traces match the IHP netlist's.

B.3 Open
--------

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

C Release 1.2
=============

Release 1.2 is the same tile, RTL and testbench as release 1.1, with spare
cells in its base layers, a metal-only ECO stage proven on a planted change,
electromigration checks of the supply grid and the clock nets, and no-fill
markers that keep the chip's metal fill off the critical wires. Its design,
flow and checks are those of commit ``f214224``. Run 15 ran ``make signoff``
on a clean checkout of ``cbdcd6a`` with the ECO stage script of ``986c0ce`` in
place before that stage ran, so its databases are those of ``f214224``, and
every figure below comes from it. Two own checks failed in it on the spare
cells (``check-clocks`` and ``repair-origin``), and the first form of the
planted ECO missed setup. Their fixes are in ``f214224``, whose own checks, ECO
cases, metal-only ECO case and views were then run on run 15's build. The
release commit differs from ``f214224`` only in the records of that run, the
manifest and the documents.

C.1 What changed and why
------------------------

- Every base holds 18 groups of spare cells, placed after global placement by
  a stated rule: 252 gates and flops, 0.97% of the logic cells, with two
  spare diodes a group. The spare flops wait behind a clock gate whose enable
  is tied low, so the spares cost 31 uW, all in their clock gates
  (specification, section 13.8).
- ``make eco-metal`` makes a functional change on the spares by metal and
  vias only, from a patch of the RTL and of the reference model, and judges
  it by its own sign-off run against the base (section 13.9). A planted
  change (``HDR_DROPS`` counting halt drops too, with a carry and a count
  flop) passes it on release 1.2's base.
- ``make em-grid`` and ``make em-signal`` judge the current density of the
  supply grid, the clock nets and the busiest signal nets against the
  technology LEF. The grid reads 0.206 of its limit. Four clock nets of
  release 1.1 read up to 1.09 in RMS current, and the clock tree stage now
  steps such drivers down to ``sg13g2_buf_8``.
- The chip's fill at the kit's density took 0.243 ns of setup from release
  1.1. The GDS now carries no-fill markers around the wires of the setup
  paths under 0.95 ns, and ``make fill-timing`` measures every mode and corner
  with the fill in a scratch database (section 13.10).
- The ECO stage read fast hold 9 ps below the sign-off. Its fast extraction
  was scaled to 0.786 of nominal instead of 0.88, and it read the SDC before
  any parasitics. Both are mended, and the stage now reads the sign-off's
  figures. The same scaling error was in the fast views of releases 1.0 and
  1.1, and the wire table is refitted.
- Setup repair strung 47 buffers in series on one short net and left it at
  -0.57 ns. Such chains are taken out again and the path repaired by sizing.
  The ECO stage also sizes the slow corner up to the 0.35 ns target.
- The views take the date of the last commit that changed a build input, so
  a clean checkout of this release builds views that match its manifest with
  no date set by hand.

C.2 Signed off
--------------

The sign-off gave SIGNOFF PASS for the IHP tile in the ``func``, ``shift`` and
``bist`` modes. The table below sets the figures against release 1.1.

+-----------------------------------------+----------------+----------------+
| Figure                                  | Release 1.1    | Release 1.2    |
+=========================================+================+================+
| worst setup slack, slow corner          | +0.497 ns      | +0.417 ns      |
+-----------------------------------------+----------------+----------------+
| worst hold slack, fast corner           | +0.022 ns      | +0.011 ns      |
+-----------------------------------------+----------------+----------------+
| standard cells, routed, no fill         | 35,162         | 35,504, of     |
|                                         |                | them 378 spare |
+-----------------------------------------+----------------+----------------+
| power on the sustained workload         | 52.24 mW       | 52.15 mW       |
+-----------------------------------------+----------------+----------------+
| static IR drop                          | 0.08%          | 0.11%          |
+-----------------------------------------+----------------+----------------+
| DRC markers, LVS                        | 0, clean       | 0, clean       |
+-----------------------------------------+----------------+----------------+
| stricter antenna deck                   | none flagged   | none flagged   |
+-----------------------------------------+----------------+----------------+
| clock insertion delay, latest           | 2.17 ns        | 2.255 ns       |
+-----------------------------------------+----------------+----------------+
| supply grid, worst of the DC limit      | not judged     | 0.206          |
+-----------------------------------------+----------------+----------------+
| clock nets, worst of the DC limit       | 1.094          | 0.973          |
+-----------------------------------------+----------------+----------------+
| setup with the chip's fill, slow corner | not judged     | +0.384 ns      |
+-----------------------------------------+----------------+----------------+

Setup fell by 80 ps and hold by 11 ps, because the ECO stage now reads as the
sign-off does and mends only what misses its margins. Both stay within their
targets. Coverage, mutants, the workload and the sky130 reference's results
are as in release 1.1.

C.3 Open
--------

The row of ``signoff/pending`` stands as in release 1.0. Hold at the fast
corner is +0.011 ns. The worst clock net reads 0.973 of the DC bound in RMS
current, and the kit gives no AC or peak limit. Metal1 reaches 33.4% with the
fill of the measurement, under the kit's 35% global minimum, and the kit's
density deck was not run. The spare flops are clocked by ``clk`` only and are
on no scan chain. A clean checkout of ``f214224`` built by ``make views``
matched all 16 views of ``runs/manifest_1.2.csv``.

D Release 1.1
=============

Release 1.1 is the same tile, RTL and testbench as release 1.0, with a flow
whose parasitic estimates follow the sign-off extraction. It is held in commit
``b7643bc``, and its design, flow and checks are those of commit
``4c3113a``. Run 10 ran ``make signoff`` on a clean
checkout of that commit, and every figure below comes from it. The release
commit differs from it only in the records of that run, the manifest, the
documents and one comment of the ECO stage.

D.1 What changed and why
------------------------

- Every stage estimates wire parasitics from ``flow/rc_table.tcl``, fitted to
  the sign-off extraction of run 7 per layer, per direction and per RC corner,
  in place of the platform's stock table, which read 1.8 times under the
  extraction at the median on the nets near their limits (specification,
  section 13.7).
- ``make route-load-ratio`` bounds the fit on every routed build: median ratio
  of extracted to estimated load at global route between 0.9 and 1.1, 95th
  percentile at most 1.3, at both corners. The stock table fails it.
- The global-route slew and capacitance margins fall from 64% to 25%, and the
  setup margin rises from 0.2 to 0.40 ns, from the ratios that the fit leaves.
  The route-repair buffers fall from 539 to 37, and setup slack rises
  from +0.190 to +0.497 ns.
- The ECO stage's setup repair crashed the first time that it met a miss (a
  planted case showed it). It now runs without buffer removal, and the stage
  also mends hold within its 0.01 ns margin.
- The kit's stricter antenna deck flagged a memory input of release 1.0 at a
  ratio of 245. Diodes now go beside the memory inputs with a large internal
  ratio, and ``make antenna-strict`` runs the deck on every release.
- The GDS and SPEF carry the commit's date, so a rebuild reproduces each view
  byte for byte and ``make check-manifest`` can compare it with the manifest.
- The integration and release notes render, and ``make test`` parses every
  document with docutils.

D.2 Signed off
--------------

The sign-off gave SIGNOFF PASS for the IHP tile in the ``func``, ``shift`` and
``bist`` modes, and every own check passed with its bad input refused. The
table below sets the figures against release 1.0.

+-----------------------------------------+----------------+----------------+
| Figure                                  | Release 1.0    | Release 1.1    |
+=========================================+================+================+
| worst setup slack, slow corner          | +0.190 ns      | +0.497 ns      |
+-----------------------------------------+----------------+----------------+
| worst hold slack                        | +0.018 ns      | +0.022 ns      |
+-----------------------------------------+----------------+----------------+
| standard cells, routed, no fill         | 35,478         | 35,162         |
+-----------------------------------------+----------------+----------------+
| power on the sustained workload         | 52.53 mW       | 52.24 mW       |
+-----------------------------------------+----------------+----------------+
| static IR drop                          | 0.12%          | 0.08%          |
+-----------------------------------------+----------------+----------------+
| DRC markers, LVS                        | 0, clean       | 0, clean       |
+-----------------------------------------+----------------+----------------+
| stricter antenna deck                   | 1 gate at 245  | none flagged   |
+-----------------------------------------+----------------+----------------+
| clock insertion delay, latest           | 2.19 ns        | 2.17 ns        |
+-----------------------------------------+----------------+----------------+

Coverage, mutants, the workload and the sky130 reference's results are as in
release 1.0: the RTL and the testbench are unchanged, and run 10 ran them
again with the same results. The latest clock arrival is now read at 1.12 times
the nominal capacitance and nominal resistance, as the sign-off extracts.

D.3 Open
--------

The row of ``signoff/pending`` stands as in release 1.0. The flow's setup slack
after the clock tree reads 0.109 ns below the extraction, just outside the
0.1 ns aim, and the wire delay of the estimates is recorded but not bounded
(run record, section 10). The metal density rules and a committed bad input
for the stream script's own via count were not run.

E Release 1.0
=============

Release 1.0 is the IHP SG13G2 tile at ``THREADS`` = 3, closed flat at 115 MHz,
with the sky130hd reference netlist at 85 MHz. It is held in commit
``414060e``, and its design, flow and checks are those of commit ``be41d06``. Run 7 ran ``make signoff`` on a clean checkout of
that commit, and every figure below comes from it. The release commit differs from it
only in the records of that run, the manifest, these documents and two report
targets that ``make signoff`` runs last (cells by kind and the worst paths),
which change no result.

E.1 Signed off
--------------

The sign-off gave SIGNOFF PASS for the IHP tile, in the ``func``, ``shift`` and
``bist`` modes at the slow corner with maximum RC and the fast corner with
minimum RC. Every own check passed, each with its bad input refused.

+-----------------------------------------+-----------------------------------+
| Figure                                  | Release 1.0                       |
+=========================================+===================================+
| worst setup slack, slow corner          | +0.190 ns                         |
+-----------------------------------------+-----------------------------------+
| worst hold slack, fast corner           | +0.018 ns                         |
+-----------------------------------------+-----------------------------------+
| clock latency and skew at the registers | 2.029 ns, 0.325 ns                |
+-----------------------------------------+-----------------------------------+
| standard cells, routed, no fill         | 35,478                            |
+-----------------------------------------+-----------------------------------+
| die                                     | 1837.5 x 1470.0 um, 2,701,125 um2 |
+-----------------------------------------+-----------------------------------+
| power on the sustained workload         | 52.5 mW                           |
+-----------------------------------------+-----------------------------------+
| static IR drop                          | 0.12%                             |
+-----------------------------------------+-----------------------------------+
| DRC markers, LVS                        | 0, clean                          |
+-----------------------------------------+-----------------------------------+
| workload                                | 30.73 cycles per frame            |
+-----------------------------------------+-----------------------------------+
| coverage, lines and branches            | 99.4%, 99.6%                      |
+-----------------------------------------+-----------------------------------+
| mutants caught, all and control         | 28 of 30 over all modules and     |
|                                         | 18 of 20 in control logic         |
+-----------------------------------------+-----------------------------------+

The sky130 reference passed every check that reads only its sources and its
synthesized netlist (design, bench, coverage, mutants, size, and the bench on
the synthesized netlist), and the early constraint checks. Its descriptor trace
equals the IHP tile's, cycle for cycle.

E.2 Open
--------

One row stands in ``signoff/pending``: the final-netlist items of the sky130
reference's gatesim check, which need a layout that the reference does not
have. The following were not run: the kit's stricter antenna deck (run for
release 1.1), the metal density rules, and a committed bad input for the
stream script's own via count.
The mutant survivors that no test at the ports can show are listed in the
README.

F Changes in Release 1.0 since the first full pass
==================================================

- Flop clears tied high share tie cells, eight at most within 40 um, so the
  tile places about 4,100 fewer cells (31,957 against 36,082 at placement).
- A post-route ECO stage repairs the routed tile at the sign-off's parasitics,
  and the route repair margins follow a measured load ratio (64%).
- The timing views come one per RC corner, each Liberty model from its own
  extraction, and an own check holds them to flat timing.
- The LEF abstract leaves the keep-out open and an own check holds it to the
  pin windows, the layers and the keep-out. A manifest lists the views.
- The bench injects a memory fault into each macro in turn and checks the
  memory BIST's fail path, with a core reset in mid-march.
- The shift mode's port budgets are stated per interface, the SDCs load the
  signal ports only, and the sky130 reference runs every netlist check.
