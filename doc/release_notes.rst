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
flow and checks are those of commit @RUN_COMMIT@. Run 15 ran ``make signoff``
on a clean checkout of that commit, and every figure below comes from it. The
release commit differs from it only in the records of that run, the manifest
and the documents.

A.1 What changed and why
------------------------

@A1@

A.2 Signed off
--------------

@A2@

A.3 Open
--------

@A3@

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
