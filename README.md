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
  for view, so the shared scripts' changes left the tile where it was. Its sign-offs
  at both grades gave SIGNOFF PASS (30 checks each) with release 1.4's
  figures.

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
| Timing under the chip's fill             | setup +0.772 ns, hold +0.018 ns | setup +0.077 ns, hold +0.018 ns | setup +0.394 ns, hold +0.022 ns; one Metal2 window under 25% (open items) | `make fill-timing`                  |
| 38 cycles per minimum-size frame at most | 30.73                           | 30.73                           | 26.48                           | bench `+test=workload`              |
| Power on the workload                    | 29.16 mW (limit 42.0)           | 31.70 mW (limit 42.0)           | 33.44 mW (limit 42.0)           | sign-off `power`                    |
| Static IR drop 2% per rail               | 0.092%                          | 0.100%                          | 0.094%                          | sign-off `ir`                       |
| Clock insertion delay under 2.7 ns       | at most 2.686 ns                | the same layout                 | at most 2.379 ns                | `make check-clocks`                 |
| Clock-gate enable paths                  | +1.200 ns                       | +0.505 ns                       | +1.35 ns                        | sign-off `slack` (GATE endpoints)   |
| Die by the 52% rule, 1.25:1              | 2,620,880 um2 (1810.0 x 1448.0 um) | the same                     | 2,752,820 um2 (1855.0 x 1484.0 um), +0.01% from the rule, limit 2,825,000 | sign-off `goals`, `make check-floorplan` |
| Standard cells as placed                 | 32,032 routed, spares aside     | the same                        | 34,892 routed, spares aside (`THREADS` = 4), ceiling 69,000 | `make cell-kinds`                   |
| Spare cells, about 1% of the logic       | 252 gates and flops (1.11%)     | the same                        | 252 gates and flops (1.03%)     | `flow/spares.tcl`                   |
| Metal-only ECO on the spares             | passes, 5 gates and 2 flops of one group, no cell added | passes, the same patch, no cell added | passes, 5 gates and 2 flops of group 02, no cell added (mutants left out) | `make eco-metal`                    |
| Supply grid within the DC current limits | judged at 125 MHz               | worst 0.326 of the limit        | worst 0.270 of the limit (115 MHz) | `make em-grid`                      |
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
multiplexers. All nine path classes under +0.65 ns of run 23 closed by the
flow at the derivative's own margin and with its shorter clock tree, with
no RTL change; run 24 keeps two, the write-back class at +0.460 ns (25
endpoints) and one read-port bypass path at +0.590 ns.

## Open items

- Release 1.5 is not made. `make signoff` now runs one part for each layout
  (`signoff-wombat_ppe`, `signoff-wombat_ppe_t4`) and then the release checks,
  and no whole run of it, or of either part, has been made from a clean
  checkout; `runs/manifest_1.5.csv` does not exist yet. This session's parts
  ran one by one on builds of runs 24 and 25 (`runs/08_derivative.rst`,
  section 14).
- The derivative fails `make fill-timing` on one density window: Metal2 from
  (800, 400) to (1600, 1200) um reaches 22.4% with the chip's fill, under the
  kit's 25%, and about 24.5% with no guard, since the wiring of the core's
  densest logic leaves gaps too narrow for the fill shapes. Its timing with
  fill meets the bar (setup +0.394 ns, hold +0.022 ns). Metal1 and Metal2
  stay under the kit's 35% over the die on both layouts (derivative 33.7% and
  34.4%). The kit's own density deck was not run.
- The derivative's metal-only ECO case writes its views under the name
  `wombat_ppe`, not `wombat_ppe_t4`, and its hold cases were not run, since
  their constraints are the tile's. The metal-only cases of both layouts
  leave mutants out (PARTIAL), as in release 1.4.
- The derivative's clock tree hangs each memory on a repeater at its tap and
  splits tree nets rather than step them to `sg13g2_buf_4`; the tile keeps
  release 1.4's tree, so its latest clock stays at 2.686 ns (14 ps under the
  limit), four of its memory advances stay 0.08 to 0.14 ns from 0.6 ns, and
  `clknet_3_6_0_clk` keeps the step that one estimate missed
  (`runs/08_derivative.rst`, section 13). These wait for a release of the
  tile. The derivative's memory advances are 0.53 to 0.66 ns at the tree
  stage. Delay-buffer nets at the tree's root are neither stepped nor split;
  the derivative's worst clock net is one of them, at 0.860 of the limit.
- One attempt of run 25's tree stage wrote one flop of the header writer in
  another orientation on the same site; three reruns of the stage gave
  release 1.4's database, and the views of run 25 equal release 1.4's. The
  cause was not found.
- The derivative's flow read 0.13 ns more setup at global routing than the
  ECO stage's extraction (+0.59 against +0.460 ns); its margin of 0.53 ns was
  set from run 23's 0.18 ns.
- The mutant draw leaves the tile's four survivors (28 of 30, 18 of 20) and,
  on the derivative, a fifth in control logic (17 of 20): the walker's thread
  pick `candidate == 4'(t)` held true, which the workload does not show at
  the ports. The testbench is locked, so no better test was added. The
  largest single process of a sign-off took 10.2 GB (tile, 115 MHz) and
  8.9 GB (derivative) on this machine, against release 1.4's record of 34 GB
  for one mutant bench.
- Four register groups keep their hold multiplexer behind their gate, as in
  release 1.4, since the testbench runs the tile in `test_mode`.
- Hold at the fast corner is +0.014 ns on the tile and +0.021 ns on the
  derivative, whose worst hold is +0.016 ns at the slow corner.
- `signoff/pending` holds one row, the sky130 reference's gatesim row, which
  stands as in release 1.0, since the reference has no final netlist.
- The shift-mode power is the project's own figure, from its chain simulation
  and OpenSTA at the typical corner only.
- Electromigration is judged against the kit's direct-current figures only;
  the open kit gives no AC, peak or temperature-derated limits.
- The locked limits state a planned size of 62,000 cells for the tile and
  69,000 for the derivative, about twice the placed counts.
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
| `make signoff`       | both layouts from a clean checkout: their flows side by side, then one part for each layout (`make signoff-wombat_ppe`: the tile's sign-offs at both grades, its own checks and ECO cases, the sky130 reference and the checks that read no layout; `make signoff-wombat_ppe_t4`: the derivative's sign-off, own checks and metal-only ECO case), then the checks that read both layouts and the release manifest. Each part also runs alone from a clean checkout. On this machine (15 cores, 47 GB) a sign-off took about 19 minutes (runs 24 and 25); no whole run has been timed yet |
| `make signoff SIGNOFF_FLAGS=--record` | the same, renewing `runs/signoff.csv`                 |
| `make fw`            | test firmware from `tests/cases/*.S` into `build/fw/`                  |
| `make synth`         | IHP and sky130 netlists with reports in `build/synth/` (the derivative's IHP netlist in `build/wombat_ppe_t4/synth/`) |
| `make place`, `make route`, `make eco`, `make gds` | the IHP flow into `build/pnr/`, or `build/wombat_ppe_t4/pnr/` with `LAYOUT=wombat_ppe_t4` |
| `make views`         | the hand-off views of `LAYOUT` in `build/views/`, or of `LAYOUT=wombat_ppe_t4` in `build/wombat_ppe_t4/views/` (`doc/integration.rst`, section 9) |
| `make manifest`      | `manifest.csv` beside the views of `LAYOUT`: each view with its layout, size and SHA-256; `make manifest-release` writes `build/manifest.csv` from both layouts |
| `make signoff-checks` | the layout's own checks, each with the bad input it must refuse (`signoff-checks-once` for those that read no layout) |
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

Every make target takes the layout from `LAYOUT` (`wombat_ppe`, the default, or `wombat_ppe_t4`), whose folders lie under `build/` and `build/wombat_ppe_t4/`, and its thread count from the layout's design file. The checks that read a sign-off run read the run of each configuration in `CONFIG` (`wombat_ppe` and `wombat_ppe_125` for the tile, `wombat_ppe_t4` for the derivative; by default all of the layout's), from `build/signoff/<configuration>`, write their reports under its name, and name the run, its configuration and the database that it judged on their first line. `GRADE=115` or `125` still names the tile's configurations. `make unit-count` gives the cells of both layouts by kind and unit.

`make test` runs `signoff run signoff/wombat_ppe.toml --only
lock,design,bench,coverage,mutants`, the locked bench at four threads
(`signoff/wombat_ppe_t4.toml --only lock,design,bench`), the tile's flow
through global placement with its
stage guards (a constraint that matches nothing, an unconstrained endpoint or an
unconnected supply stops the stage), the floorplan rules and their planted
faults, and `signoff run --early` on the placed IHP database and on the sky130
netlist. Every stage reruns when the content of its inputs changes. To rebuild
every result, run `make signoff` on a clean checkout; the flow stages run at a
fixed 8 threads (`FLOW_THREADS`), so a run repeats exactly (one exception,
whose views still matched, is listed under open items).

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
