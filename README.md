# Wombat-PPE

Wombat-PPE is a packet-processing tile that classifies the frames of two
gigabit TSN ports. It is a barrel-scheduled RV32E pipeline with `THREADS`
thread contexts, double-word custom instructions for CRC-32 digests, trie
walks and masked rule matches, a header writer with 32 slots, a descriptor
queue and an AXI4-Lite slave for loads and control. One SystemVerilog RTL
serves two kits and two layouts. The IHP SG13G2 tile (`wombat_ppe`, three
threads), closed flat at 8.0 ns and sold in two speed grades from the one
layout, 115 MHz and 125 MHz, is the one that ships. Its four-thread
derivative (`wombat_ppe_t4`) is laid out on an outline of its own and closed
at 115 MHz. A sky130hd netlist of the tile at 85 MHz is kept as the
reference. The design is specified in `doc/specification.rst` and
`doc/interface.rst`, and chip integration takes it from `doc/integration.rst`
and the views of `make views` (`LAYOUT=wombat_ppe_t4` for the derivative).

![Routed tile with its spare groups, run 22](runs/img/spares_run22.png)

The picture shows run 22's routed tile with every spare cell marked in red:
header banks along the north edge, the program-bank pair on the west, scratch
on the east, table banks at the south corners with the pin window between
them, and the keep-out at the north-east corner. The derivative keeps the
same placement on a die 45 um wider and 36 um taller
(`runs/img/routed_run24.png`).

## Status

This commit is not a release. Release 1.4 (commit `7d2aca1`, design, flow
and checks of `d38323f`, figures of run 22) is the tile that ships, at both
grades, and its views are listed in `runs/manifest_1.4.csv`. Releases 1.0 to
1.4 stay buildable from their commits: 1.3 in `3c76158`, 1.2 in `257c1ba`,
1.1 in `b7643bc` and 1.0 in `414060e`.

The work toward release 1.5 adds the four-thread derivative `wombat_ppe_t4`
and leaves the tile's layout as release 1.4 built it. The RTL takes its
thread count from the design file's `WOMBAT_THREADS` define (commit
`93c2c80`, where the RTL freeze now stands), each layout has its own folders
from synthesis on, and every own check and report judges the layout or
sign-off configuration that it is given (`LAYOUT`, `CONFIG`). The figures
below come from these runs on this machine (15 cores, 47 GB), recorded in
`runs/08_derivative.rst`:

- Run 24 is the derivative's closure flow (stages of `52f4c76`, views and
  checks of `ea8f827`) and its sign-off with `--record`: SIGNOFF PASS for
  `wombat_ppe_t4` in `func`, `shift` and `bist` (29 checks, mutants
  included), in 19 minutes.
- Run 25 rebuilt the tile from `ea8f827` with the release 1.4 manifest's date
  set by hand (`SOURCE_DATE_EPOCH=1797902635`), since the flow's commit date
  moves with every commit: its 19 views equal `runs/manifest_1.4.csv` view
  for view, so the shared scripts' changes left the tile where it was. @@TILE25

Release 1.5 itself is not made: no `make signoff` has run from a clean
checkout with both layouts, `runs/manifest_1.5.csv` does not exist, and the
derivative's own checks leave the misses listed under open items.

The targets are listed below, with release 1.4's tile and run 24's
derivative.

| Target                                   | Tile, run 22, 115 MHz           | Tile, run 22, 125 MHz           | Derivative, run 24, 115 MHz     | Source                              |
|------------------------------------------|---------------------------------|---------------------------------|---------------------------------|-------------------------------------|
| Setup at the slow corner, 5% OCV         | +0.815 ns (target +0.35)        | +0.120 ns (target +0.10)        | +0.460 ns (target +0.35)        | sign-off `slack`                    |
| AXI4-Lite at half the core clock         | met (57.5 MHz)                  | met (62.5 MHz)                  | met (57.5 MHz)                  | sign-off `slack`                    |
| Hold positive, every mode and corner     | +0.014 ns                       | +0.014 ns                       | +0.016 ns                       | sign-off `slack`                    |
| Scan shift 25 MHz, memory BIST           | `shift` +2.415 ns, `bist` met   | `shift` +1.720 ns, `bist` met   | `shift` +2.141 ns, `bist` met   | sign-off `slack`                    |
| Timing under the chip's fill             | setup +0.772 ns, hold +0.018 ns | setup +0.077 ns, hold +0.018 ns | @@FILLT                         | `make fill-timing`                  |
| 38 cycles per minimum-size frame at most | 30.73                           | 30.73                           | 26.48                           | bench `+test=workload`              |
| Power on the workload                    | 29.16 mW (limit 42.0)           | 31.70 mW (limit 42.0)           | 33.44 mW (limit 42.0)           | sign-off `power`                    |
| Static IR drop 2% per rail               | 0.092%                          | 0.100%                          | 0.094%                          | sign-off `ir`                       |
| Clock insertion delay under 2.7 ns       | at most 2.686 ns                | the same layout                 | at most 2.379 ns                | `make check-clocks`                 |
| Clock-gate enable paths                  | +1.200 ns                       | +0.505 ns                       | @@GATE                          | sign-off `slack` (GATE endpoints)   |
| Die by the 52% rule, 1.25:1              | 2,620,880 um2 (1810.0 x 1448.0 um) | the same                     | 2,752,820 um2 (1855.0 x 1484.0 um), +0.01% from the rule, limit 2,825,000 | sign-off `goals`, `make check-floorplan` |
| Standard cells as placed                 | 32,032 routed, spares aside     | the same                        | @@CELLS                         | `make cell-kinds`                   |
| Spare cells, about 1% of the logic       | 252 gates and flops (1.11%)     | the same                        | 252 gates and flops (1.03%)     | `flow/spares.tcl`                   |
| Metal-only ECO on the spares             | passes, 5 gates and 2 flops of one group, no cell added | passes, the same patch, no cell added | @@ECOM                | `make eco-metal`                    |
| Supply grid within the DC current limits | judged at 125 MHz               | worst 0.326 of the limit        | @@EMG                           | `make em-grid`                      |
| Clock and busiest nets within the limits | judged at 125 MHz               | worst 0.790 of the limit (RMS)  | worst 0.860 of the limit (RMS, `delaynet_41_clk`), no clock net above 0.9 | `make em-signal` |
| DRC and LVS, no waiver                   | 0, clean                        | 0, clean                        | 0, clean                        | sign-off `drc`, `lvs`               |
| Stricter antenna deck                    | nothing flagged                 | the same GDS                    | 2 gates at 200.7, within the allowed 220 | `make antenna-strict`      |
| Gate enables equal to release 1.2's loads | 4,433 bits in 245 groups equal | the same                        | 5,301 bits in 278 groups, equal or listed | `make check-enables`      |
| Descriptor traces match                  | 400 descriptors, against sky130 | the same netlists               | 400 descriptors, against its RTL at four threads | `make check-trace` |
| Scan chains, eight                       | all shift exactly               | the same                        | all shift exactly (799 to 800 flops each) | `make check-scan`         |
| Timing models true to the layout         | within 20 ps or 3%              | within 20 ps or 3%              | within 20 ps or 3%              | `make check-models`                 |
| Coverage, mutants                        | 99.4% lines, 99.6% branches; 28 of 30, 18 of 20 | the same        | 99.4% lines, 99.6% branches; 28 of 30, 17 of 20 | sign-off `coverage`, `mutants` |

The derivative's cost is where the plan put it. Against the tile, its RTL
maps to 892 more registers, 28 more clock gates and 1,669 more gates, of
which the register file takes 480, 15 and 1,130 and the walker's per-thread
contexts 351, 10 and 187 (`make unit-count`, a hierarchical mapping). Its
worst setup paths are the named risks: the write-back into the register
file's write ports (+0.460 ns) and the read ports into the bypass
multiplexers. @@PATHS

## Open items

- `signoff/pending` holds one row, the sky130 reference's gatesim row, which
  stands as in release 1.0, since the reference has no final netlist.
  Release 1.3's fill-timing row is closed.
- Run 22's `make signoff` ended with one failure, the ECO setup case, whose
  reader did not know the stage table's new memory-slew row. Commit `d38323f`
  fixes the reader, and the case then passed on run 22's build. No whole run
  of `make signoff` from a clean checkout has ended without a failure at
  `d38323f`.
- Four memory clock advances are 0.08 to 0.14 ns from the 0.6 ns aim
  (`u_prog1` 0.461 ns, `u_prog0`, `u_tbl0` and `u_tbl1` 0.677 to 0.714 ns),
  since a tap stepped for the clock current of one memory moves the flops of
  the memories fitted before it. A second fitting pass was not made. Their
  paths keep +0.38 ns of setup at 125 MHz and their input hold at the fast
  corner is +0.023 ns or more.
- The latest clock arrival is 2.686 ns, 14 ps under the 2.7 ns limit, since
  the tree stage stepped 158 drivers for the current at 125 MHz (run 18: 45
  drivers, 2.551 ns).
- The flow read 0.39 ns more setup at global routing than the ECO stage's
  extraction in run 22 (run 19: 0.12 ns, from which the margin of 0.22 ns was
  set); the ECO stage's sizing to its target carried the layout.
- With the wider fill guard of the 125 MHz grade, one 800 um window of Metal2
  reaches 24.9% with fill, under the kit's 25%, and Metal1 stays at 33.5%
  over the die, under 35%. The kit's density deck was not run.
- Four register groups keep their hold multiplexer behind their gate
  (`table_staged`, the start PCs, `host_rdata` and the AXI request fields,
  147 bits), because the testbench runs the tile in `test_mode`, where every
  gate is open.
- The mutant draw leaves the four survivors of release 1.3, 28 of 30 and 18 of
  20 caught: a result-word gate of the walker held off (thread 1, word 1),
  which no run shows at the ports, the BIST read strobe during BIST writes,
  the BIST start flag in cycles that a core reset clears, and one walker pick
  term that only reloads registers before they are read. The testbench is
  locked, so no better test was added. One mutant's bench grows to 34 GB, so
  the two tile sign-offs run alone, one after the other.
- The metal-only ECO cases leave mutants out (PARTIAL, every other check
  passed). The metal-only stage takes a spare from any group, however far,
  and a hold miss planted by `set_min_delay` is not seen by its search, so it
  ends without repair and without its hold stop.
- Hold at the fast corner is +0.014 ns, and +0.023 ns on memory write data.
- The shift-mode power is the project's own figure, from its chain simulation
  and OpenSTA at the typical corner only; the sign-off's `test_mode` figure
  shifts no chain.
- Electromigration is judged against the kit's direct-current figures only;
  the open kit gives no AC, peak or temperature-derated limits.
- The locked limits state a planned size of 62,000 cells for each kit, twice
  the requirements' 31,000.
- Not run: a committed bad input for the stream script's own via count, the
  ECO stage's buffering setup pass on a real case, and the kit's density deck.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), the IHP SG13G2 and sky130A kits under `$PDK_ROOT`, the IHP
platform of OpenROAD-flow-scripts under `$FLOW_HOME` (its views only; the flow
is the project's own), and the Debian package `binutils-riscv64-unknown-elf`
for the test firmware, and the Debian package `python3-docutils` for the
document check. `.ci/run` installs the last two.

## Use

| Command              | Result                                                                 |
|----------------------|------------------------------------------------------------------------|
| `make test`          | the landing checks (also `make ci`; `.ci/run` calls it)                |
| `make signoff`       | everything from a clean checkout to GDS and views, the sign-off of both grades, every own check, the ECO cases, the metal-only ECO cases and the report excerpts (about 155 minutes on this machine (15 cores, 47 GB): run 22 took 144 minutes with the flow's stages 1 to 6 already built, and its first attempt about 10 minutes for synthesis and those stages; the two tile sign-offs take about 20 minutes each and run alone) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, renewing `runs/signoff.csv`                 |
| `make fw`            | test firmware from `tests/cases/*.S` into `build/fw/`                  |
| `make synth`         | IHP and sky130 netlists with reports in `build/synth/`                 |
| `make place`, `make route`, `make eco`, `make gds` | the IHP flow into `build/pnr/`           |
| `make views`         | the hand-off views of `LAYOUT` in `build/views/`, or of `LAYOUT=wombat_ppe_t4` in `build/wombat_ppe_t4/views/` (`doc/integration.rst`, section 9) |
| `make manifest`      | `manifest.csv` beside the views of `LAYOUT`: each view with its layout, size and SHA-256; `make manifest-release` writes `build/manifest.csv` from both layouts |
| `make signoff-checks` | the project's own checks, each with the bad input it must refuse      |
| `make rc-table RC_TABLE_SOURCE=...` | `flow/rc_table.tcl`, the wire parasitics fitted to a routed build's extraction (specification 13.7) |
| `make route-load-ratio` | the flow's estimates against the extraction, bounded at global route; `route-load-ratio-bad` sees the stock table fail |
| `make eco-cases`     | the ECO stage on a planted setup miss and on an input that its guard must refuse |
| `make antenna-strict` | the kit's stricter antenna deck on the final GDS (about 7 minutes)    |
| `make eco-metal`     | the metal-only ECO of `tests/cases/eco_metal` on the spares of the layout's routed build, in `eco_metal/` of its build folder, with a sign-off run at each configuration of the layout, one after the other (the tile at both grades, about 70 minutes; `LAYOUT=wombat_ppe_t4` at 115 MHz only); `eco-metal-CONFIG` judges one configuration; `eco-metal-bad` must refuse a register on `axi_clk` |
| `make eco-metal-hold` | the metal-only stage's hold repair on planted misses: a stop for setup, a pair of inverters, a stop for spent spares, a `set_min_delay` miss mended by a buffer (6 to 12 minutes each) |
| `make em-grid`, `make em-signal` | current density of the supply grid (after `em-windows`, eight sign-off power runs over the workload) and of the clock and busiest signal nets, against the technology LEF's DC limits, on the 125 MHz run unless `GRADE=115` |
| `make fill-timing`   | the final database filled at the kit's density in a scratch copy, with slack per mode and corner with and without fill; `fill-guard` writes the no-fill list that the GDS draws |
| `make spare-picture` | `build/pnr/spares.png`, the routed tile with its spare cells marked     |
| `make check-manifest MANIFEST=...` | the built views of `LAYOUT` against that layout's rows of a release manifest; `check-manifest-release` judges both layouts (`doc/integration.rst`, section 9.1) |
| `make check-rst`     | every document of `doc/` and `runs/` parsed by docutils               |
| `make cell-kinds`, `make timing-excerpt` | cells by kind and the worst sign-off paths of each grade |
| `make repair-origin`, `make power-excerpt` | repair cells by stage and cause, power by group and slack per mode and corner |
| `make power-groups`, `make power-modes` | sign-off power by register group and unit, and at the slow and fast corners, in the `bist` mode and in the `shift` mode (the bench's `test_mode` run, and the own chain simulation of `make shift-activity`), for each grade |
| `make check-enables` | each clock gate's enable proved equal to the load enable of the same register in release 1.2; `check-enables-bad` must refuse an enable with one term removed |
| `make clock-current-ratio` | each routed clock net's current against the tree stage's estimate, which sets the step's threshold |
| `make path-classes`  | setup paths under `PATHS_BOUND` at the slow corner of the 125 MHz run, grouped by launching and capturing register with levels, delays, fanout and clock arrivals |

The checks that read a sign-off run read the run of the grade that `GRADE` names (115 or 125), from `build/signoff/wombat_ppe` or `build/signoff/wombat_ppe_125`, and write their reports under the grade's name, with the grade and the run folder on the first line. The report excerpts, `power-groups` and `power-modes` take both grades unless `GRADE` names one.

`make test` runs `signoff run signoff/wombat_ppe.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
stage guards (a constraint that matches nothing, an unconstrained endpoint or an
unconnected supply stops the stage), the floorplan rules and their planted
faults, and `signoff run --early` on the placed IHP database and on the sky130
netlist. Every stage reruns when the content of its inputs changes. To rebuild
every result, run `make signoff` on a clean checkout; the flow stages run at a
fixed 8 threads (`FLOW_THREADS`), so a run repeats exactly.

## Layout

| Folder         | Contents                                                         |
|----------------|------------------------------------------------------------------|
| `rtl/`         | RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` kit layers |
| `tb/`          | testbench, reference model, memory models with fault injection, reset and trace harnesses |
| `tests/cases/` | test firmware and the bad inputs of the own checks               |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` at each grade (a grade file with the period, shared mode files), and the sky130 SDC |
| `flow/`        | Yosys and OpenROAD scripts, one per stage, and the views         |
| `scripts/`     | the project's own checks, report excerpts and generators         |
| `signoff/`     | sign-off configurations, the locked limits and the pending list  |
| `designs/`     | design descriptions for the sign-off                             |
| `doc/`         | specification, interface, design review, integration notes, release notes, port table |
| `runs/`        | table of runs, run records, recorded sign-off figures, manifest  |
