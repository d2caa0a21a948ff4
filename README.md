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

![Routed tile with its spare groups, run 29](runs/img/spares_run29.png)

The picture shows run 29's routed tile with every spare cell marked in red:
header banks along the north edge, the program-bank pair on the west, scratch
on the east, table banks at the south corners with the pin window between
them, and the keep-out at the north-east corner. The derivative keeps the
same placement on a die 45 um wider and 36 um taller
(`runs/img/routed_run24.png`).

## Status

This commit is not a release. Release 1.4 (commit `7d2aca1`, design, flow
and checks of `d38323f`, figures of run 22) is the last release, and its
views are listed in `runs/manifest_1.4.csv`. Its RTL holds three faults at
the AXI and BIST boundaries that the RTL of this commit mends: the first
request after an AXI reset alone could be answered by the abandoned one and
never performed, a halt at the BIST entry could hold the slave until
`bist_en` fell, and the response valids stayed high for two cycles into an
AXI reset (interface, sections 5.4 and 8). Releases 1.0 to 1.4 stay
buildable from their commits: 1.4 in `7d2aca1`, 1.3 in `3c76158`, 1.2 in
`257c1ba`, 1.1 in `b7643bc` and 1.0 in `414060e`.

The RTL freeze stands at `9dd9da6`, which mends the faults; its
constraints time `bist_en` against its 4.0 ns budget in the functional
mode. Both layouts were built again from it and signed off, with two flow
changes that the new layouts asked for: the ECO stage buffers or upsizes a
slow driver on a failing setup path before its repair (`bd775d7`), and the
tile takes the derivative's clock tree settings (`ca368a9`). The figures
below come from run 29 on this machine (15 cores, 47 GB), recorded in
`runs/09_boundary_faults.rst` and `runs/signoff.csv`:

- The tile's flow at `ca368a9` and its sign-offs with `--record`: SIGNOFF
  PASS for `wombat_ppe` (115 MHz) and `wombat_ppe_125` (125 MHz) in
  `func`, `shift` and `bist` (29 checks each, mutants included).
- The derivative's database of run 27 (stages of `9dd9da6` and
  `bd775d7`, unchanged by later commits) and its sign-off with `--record`
  at `ca368a9`: SIGNOFF PASS for `wombat_ppe_t4` (29 checks).
- The sky130 reference netlist at 85 MHz: bench, coverage, mutants, size
  and early constraints pass; its gatesim row stays pending (open items).
- The parts of `make signoff` were run by hand, side by side, with the
  checks that failed on their first pass run again after their fixes
  (`63aa1a9`, `52742a5`, `19f9a11`, `0905ef6`). Every own check of both layouts then
  passes except the derivative's fill density (open items), the metal-only
  ECO cases pass at every configuration (PARTIAL, mutants left out), and the
  checks that read no layout pass, the sky130 trace comparison among them.

The targets are listed below, with run 29's figures for each configuration.

| Target                                   | Tile, 115 MHz                   | Tile, 125 MHz                   | Derivative, 115 MHz             | Source                              |
|------------------------------------------|---------------------------------|---------------------------------|---------------------------------|-------------------------------------|
| Setup at the slow corner, 5% OCV         | +0.874 ns (target +0.35)        | +0.179 ns (target +0.10)        | +0.512 ns (target +0.35)        | sign-off `slack`                    |
| AXI4-Lite at half the core clock         | met (57.5 MHz)                  | met (62.5 MHz)                  | met (57.5 MHz)                  | sign-off `slack`                    |
| Hold positive, every mode and corner     | +0.014 ns                       | +0.014 ns                       | +0.016 ns                       | sign-off `slack`                    |
| Scan shift 25 MHz, memory BIST           | `shift` +2.473 ns, `bist` met   | `shift` +1.778 ns, `bist` met   | `shift` +2.526 ns, `bist` met   | sign-off `slack`                    |
| BIST ports 4.0 ns, `bist_en` on `clk`    | setup +2.989 ns, hold +0.273 ns | the same layout                 | setup +3.014 ns, hold +0.282 ns | OpenSTA on the sign-off's database  |
| Timing under the chip's fill             | setup +0.853 ns, hold +0.027 ns | setup +0.158 ns, hold +0.027 ns | setup +0.467 ns, hold +0.023 ns; one Metal2 window under 25% (open items) | `make fill-timing`                  |
| 38 cycles per minimum-size frame at most | 30.73                           | 30.73                           | 26.48                           | bench `+test=workload`              |
| Power on the workload                    | 29.73 mW (limit 42.0)           | 32.32 mW (limit 42.0)           | 33.25 mW (limit 42.0)           | sign-off `power`                    |
| Static IR drop 2% per rail               | 0.074%                          | 0.081%                          | 0.072%                          | sign-off `ir`                       |
| Clock insertion delay under 2.7 ns       | at most 2.441 ns                | the same layout                 | at most 2.395 ns                | `make check-clocks`                 |
| Die by the 52% rule, 1.25:1              | 2,620,880 um2 (1810.0 x 1448.0 um) | the same                     | 2,752,820 um2 (1855.0 x 1484.0 um), +0.02% from the rule, limit 2,825,000 | sign-off `goals`, `make check-floorplan` |
| Standard cells as placed                 | 32,529 routed, spares included  | the same                        | 35,477 routed, spares included (`THREADS` = 4), ceiling 69,000 | sign-off `placed_cells`             |
| Spare cells, about 1% of the logic       | 238 gates and flops in 17 groups (1.05%) | the same               | 252 gates and flops in 18 groups (1.02%) | `flow/spares.tcl`                   |
| Metal-only ECO on the spares             | passes, 5 gates and 2 flops of group 01, no cell added (mutants left out) | passes, the same patch | passes, 5 gates and 2 flops of one group, no cell added (mutants left out) | `make eco-metal`                    |
| Supply grid within the DC current limits | judged at 125 MHz               | worst 0.236 of the limit        | worst 0.292 of the limit (115 MHz) | `make em-grid`                      |
| Clock and busiest nets within the limits | judged at 125 MHz               | worst 0.877 of the limit (RMS, `delaynet_14_clk`) | worst 0.883 of the limit (RMS, `delaynet_38_clk`) | `make em-signal` |
| DRC and LVS, no waiver                   | 0, clean                        | 0, clean                        | 0, clean                        | sign-off `drc`, `lvs`               |
| Stricter antenna deck                    | 2 gates within the allowed 220  | the same GDS                    | 2 gates within the allowed 220  | `make antenna-strict`               |
| Gate enables equal to release 1.2's loads, with the fault mends | 4,433 bits in 245 groups | the same | 5,301 bits in 278 groups | `make check-enables` |
| Descriptor traces match                  | 400 descriptors, against sky130 | the same netlists               | 400 descriptors, against its RTL at four threads | `make check-trace` |
| Scan chains, eight                       | all shift exactly               | the same                        | all shift exactly               | `make check-scan`                   |
| Timing models true to the layout         | within 20 ps or 3%              | within 20 ps or 3%              | within 20 ps or 3%              | `make check-models`                 |
| Coverage, mutants                        | 99.42% lines, 99.60% branches; 29 of 30, 18 of 20 | the same      | 99.42% lines, 99.60% branches; 29 of 30, 18 of 20 | sign-off `coverage`, `mutants` |

## Open items

- No release is made from this commit, and no `runs/manifest_1.5.csv`
  exists. Run 29 ran the parts of `make signoff` by hand, side by side and
  in two checkouts, not as one `make signoff` from a clean checkout; its
  manifest of both layouts' views is `runs/manifest_run29.csv`, whose views
  carry the date of `ca368a9` (`SOURCE_DATE_EPOCH=1797989342`). The four
  checks that failed on their first pass were run again after their fixes
  (`runs/09_boundary_faults.rst`, section 9).
- Release 1.4's views hold the three boundary faults of the status above.
- The derivative fails `make fill-timing` on one density window: Metal2
  from (800, 400) to (1600, 1200) um reaches 22.1% with the chip's fill,
  under the kit's 25%, and about 24.2% with no guard, since the wiring of the
  core's densest logic leaves gaps too narrow for the fill shapes. Its
  timing with fill meets the bar (setup +0.467 ns, hold +0.023 ns). The
  kit's own density deck was not run.
- The derivative's metal-only ECO case writes its views under the name
  `wombat_ppe`, not `wombat_ppe_t4`, and its hold cases were not run, since
  their constraints are the tile's. The metal-only cases of both layouts
  leave mutants out (PARTIAL), as in release 1.4.
- Three mutants survive on both layouts (29 of 30, 18 of 20): the `u_tbl1`
  BIST read enable held high, the BIST sequencer's `start_pending` value
  under `rst_block`, and the walker picking with no request. They are
  judged invisible at the ports by reasoning (run record, section 8); the
  command's own proofs call them not equivalent.
- The bench runs its new tests inside existing runs (`+test=` takes a list),
  since the command allows twelve bench runs and all twelve are used.
- Memory advances lie between 0.53 and 0.74 ns on both layouts, without a
  second fitting pass. Delay-buffer nets at the tree's root are neither
  stepped nor split; the worst clock nets by current are such nets, at
  0.877 (tile, 125 MHz) and 0.883 (derivative) of the limit.
- The ECO stage's rule for slow drivers reads the failing paths from the
  text of `report_checks`; it acted on three drivers of the tile in run 29.
- Hold is +0.014 ns on the tile and +0.016 ns on the derivative.
- One attempt of run 25's tree stage wrote one flop in another orientation
  on the same site; the cause was not found. Run 29's stages 1 to 6 equal
  run 26's byte for byte.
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
| `make signoff`       | both layouts from a clean checkout: their flows side by side, then one part for each layout (`make signoff-wombat_ppe`: the tile's sign-offs at both grades, its own checks and ECO cases, the sky130 reference and the checks that read no layout; `make signoff-wombat_ppe_t4`: the derivative's sign-off, own checks and metal-only ECO case), then the checks that read both layouts and the release manifest. Each part also runs alone from a clean checkout. On this machine (15 cores, 47 GB) a sign-off took 25 minutes and the derivative's part 93 minutes (run 29, beside other work); no whole run in one piece has been timed |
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
lock,design,bench,coverage,mutants`, the bench at four threads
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
