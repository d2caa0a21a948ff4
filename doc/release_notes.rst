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

A Release 1.2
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

A.1 What changed and why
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

A.2 Signed off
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

A.3 Open
--------

The row of ``signoff/pending`` stands as in release 1.0. Hold at the fast
corner is +0.011 ns. The worst clock net reads 0.973 of the DC bound in RMS
current, and the kit gives no AC or peak limit. Metal1 reaches 33.4% with the
fill of the measurement, under the kit's 35% global minimum, and the kit's
density deck was not run. The spare flops are clocked by ``clk`` only and are
on no scan chain. A clean checkout of ``f214224`` built by ``make views``
matched all 16 views of ``runs/manifest_1.2.csv``.

B Release 1.1
=============

Release 1.1 is the same tile, RTL and testbench as release 1.0, with a flow
whose parasitic estimates follow the sign-off extraction. It is held in commit
``b7643bc``, and its design, flow and checks are those of commit
``4c3113a``. Run 10 ran ``make signoff`` on a clean
checkout of that commit, and every figure below comes from it. The release
commit differs from it only in the records of that run, the manifest, the
documents and one comment of the ECO stage.

B.1 What changed and why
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

B.2 Signed off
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

B.3 Open
--------

The row of ``signoff/pending`` stands as in release 1.0. The flow's setup slack
after the clock tree reads 0.109 ns below the extraction, just outside the
0.1 ns aim, and the wire delay of the estimates is recorded but not bounded
(run record, section 10). The metal density rules and a committed bad input
for the stream script's own via count were not run.

C Release 1.0
=============

Release 1.0 is the IHP SG13G2 tile at ``THREADS`` = 3, closed flat at 115 MHz,
with the sky130hd reference netlist at 85 MHz. It is held in commit
``414060e``, and its design, flow and checks are those of commit ``be41d06``. Run 7 ran ``make signoff`` on a clean checkout of
that commit, and every figure below comes from it. The release commit differs from it
only in the records of that run, the manifest, these documents and two report
targets that ``make signoff`` runs last (cells by kind and the worst paths),
which change no result.

C.1 Signed off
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

C.2 Open
--------

One row stands in ``signoff/pending``: the final-netlist items of the sky130
reference's gatesim check, which need a layout that the reference does not
have. The following were not run: the kit's stricter antenna deck (run for
release 1.1), the metal density rules, and a committed bad input for the
stream script's own via count.
The mutant survivors that no test at the ports can show are listed in the
README.

D Changes in Release 1.0 since the first full pass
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
