# Wombat-PPE

Wombat-PPE is a packet-processing tile that classifies the frames of two
gigabit TSN ports. It is a barrel-scheduled RV32E pipeline with `THREADS`
thread contexts (3 in this build), double-word custom instructions for CRC-32
digests, trie walks and masked rule matches, a header writer with 32 slots, a
descriptor queue and an AXI4-Lite slave for loads and control. One
SystemVerilog RTL serves two kits: the IHP SG13G2 tile, closed flat at 115 MHz,
is the one that ships, and a sky130hd netlist at 85 MHz is kept as the
reference. The design is specified in `doc/specification.rst` and
`doc/interface.rst`, and chip integration takes it from `doc/integration.rst`
and the views of `make views`.

![Routed tile with its spare groups, run 17](runs/img/spares_run17.png)

The picture shows run 17's routed tile with every spare cell marked in red:
header banks along the north edge, the program-bank pair on the west, scratch
on the east, table banks at the south corners with the pin window between
them, and the keep-out at the north-east corner.

## Status

This commit is release 1.3 (`doc/release_notes.rst`, section A). Its design,
flow and checks are those of commit `7fe593b`, which adds only the pending row
of the fill-timing item to `2754719`, and this commit adds only the records of
its run and the documents. The IHP tile is signed off: run 17 built
it by `make signoff` on a clean checkout of `71d0427`, and run 18 ran `make
signoff SIGNOFF_FLAGS=--record` from `2754719` on run 17's build, whose flow
stages have the same inputs in both commits and were kept by their stamps.
Run 18 gave SIGNOFF PASS in the `func`, `shift` and `bist` modes, and every
own check passed with its bad input refused except the fill-timing item
listed below. The figures below come from run 18 (table in `runs/runs.rst`, record in
`runs/06_release_1_3.rst`, recorded figures in `runs/signoff.csv`, manifest
of the views in `runs/manifest_1.3.csv`, which a clone in a fresh folder built
by `make views` at `7fe593b` matched view for view, with no date set by
hand). Release 1.2 is held in commit
`257c1ba` (design of `f214224`, run 15), release 1.1 in `b7643bc` (flow of
`4c3113a`, run 10) and release 1.0 in `414060e` (flow of `be41d06`, run 7);
all stay buildable from those commits.

The RTL is frozen at commit `81dd348`, the last change to `rtl/`, which added
the clock gates for power from the sign-off's power report of run 15 split by
register group (specification, section 14.1). The testbench is locked as
released.

| Target                                   | Release 1.2, run 15             | Release 1.3, run 18             | Source                              |
|------------------------------------------|---------------------------------|---------------------------------|-------------------------------------|
| Core clock 115 MHz, slow corner, 5% OCV  | +0.417 ns, every mode           | +0.457 ns, every mode           | sign-off `slack`                    |
| Setup slack at least +0.35 ns            | met                             | met                             | sign-off `slack`                    |
| AXI4-Lite 57.5 MHz, derived from clk     | met                             | met                             | sign-off `slack`                    |
| Hold positive, every mode and corner     | +0.011 ns                       | +0.017 ns                       | sign-off `slack`                    |
| Scan shift 25 MHz, memory BIST           | `shift` +1.368 ns, `bist` met   | `shift` +1.891 ns, `bist` met   | sign-off `slack`                    |
| 38 cycles per minimum-size frame at most | 30.73                           | 30.73                           | bench `+test=workload`              |
| Power no higher than 42.0 mW             | 52.15 mW (limit then 52.5 mW)   | 29.32 mW                        | sign-off `power`                    |
| Die within the locked outline, 1.25:1 at 52% | 2,701,125 um2               | 2,620,880 um2 (1810.0 x 1448.0 um) | sign-off `goals`                 |
| Standard cells as placed, about 31,000   | 35,126 routed, spares aside     | 31,773 routed, spares aside (`THREADS` = 3) | `make cell-kinds`       |
| Spare cells, about 1% of the logic       | 252 gates and flops (0.97%)     | 252 gates and flops (1.11%)     | `flow/spares.tcl`                   |
| Metal-only ECO on the spares             | passes, setup +0.416 ns         | passes, 5 gates, 2 flops and 1 hold buffer of one group, setup +0.457 ns, no cell added | `make eco-metal`     |
| Clock insertion delay under 2.7 ns       | at most 2.255 ns                | at most 2.551 ns        | `make check-clocks`                 |
| Static IR drop 2% per rail               | 0.11%                           | 0.086%                          | sign-off `ir`                       |
| Supply grid within the DC current limits | worst 0.206 of the limit        | worst 0.249 of the limit   | `make em-grid`                      |
| Clock and busiest nets within the limits | worst 0.973 of the limit        | worst 0.872 of the limit | `make em-signal`                    |
| Timing under the chip's fill             | setup +0.384 ns, hold +0.021 ns | setup +0.383 ns, hold +0.019 ns | `make fill-timing`     |
| DRC and LVS, no waiver                   | 0, clean                        | 0, clean                  | sign-off `drc`, `lvs`               |
| Stricter antenna deck                    | nothing flagged                 | nothing flagged                     | `make antenna-strict`               |
| Gate enables equal to release 1.2's loads | not judged                     | 4,433 bits in 245 groups equal  | `make check-enables`                |
| Estimates against extraction             | median load ratio 0.943         | 0.959 and 0.967 (bound 0.9 to 1.1)      | `make route-load-ratio`             |
| Descriptor traces of both kits match     | 400 descriptors equal           | 400 descriptors equal           | `make check-trace`                  |
| Scan chains, eight                       | all shift exactly               | all shift exactly               | `make check-scan`                   |
| Timing models true to the layout         | within 20 ps or 3%              | within 20 ps or 3%              | `make check-models`                 |

The placed count is 31,773 standard cells without the spares (16,965 logic,
5,501 flops, 144 clock gates, 1,952 clock buffers, 5,389 repair buffers, 1,505
ties, 314 antenna diodes and 3 lockup latches), within 3% of the requirements'
31,000 at `THREADS` = 3. The bench passes all twelve runs on the RTL and on
both IHP netlists, covers 99.4% of the RTL's lines and 99.6% of its branches,
and catches 28 of 30 mutants over all modules and 18 of 20 in control logic. The sky130 reference passes design, bench, coverage,
mutants, size, the bench on its synthesized netlist, and the early constraint
checks.

## Open items

- `signoff/pending` holds two rows. The sky130 reference's gatesim row stands
  as in release 1.0, since the reference has no final netlist. The second is
  the own `fill-timing` check: with the chip's fill at the kit's density,
  the BIST address net into `u_hdr0` `B_BIST_ADDR[8]` reads 1.005 of its
  0.6 ns slew limit at the slow corner (0.997 without fill, in the flow's
  extraction; the sign-off's own extraction passes it). Setup +0.383 ns and
  hold +0.019 ns with fill meet their targets. The remedy is a slew margin on
  the memory pins in the ECO stage, which needs another pass of the flow, so
  `make signoff` ends with this one failure.
- Four register groups keep their hold multiplexer behind their gate
  (`table_staged`, the start PCs, `host_rdata` and the AXI request fields,
  147 bits), because the testbench runs the tile in `test_mode`, where every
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
- The memory clock advance of `u_prog0` is 0.50 ns, outside the fit's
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
- The power of the `shift` mode was not measured.
- The locked limits state a planned size of 62,000 cells for each kit, twice
  the requirements' 31,000.
- Not run: a committed bad input for the stream script's own via count, and
  the ECO stage's buffering setup pass on a real case.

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
| `make signoff`       | everything from a clean checkout to GDS and views, the whole sign-off, every own check, the ECO cases, the metal-only ECO case and the report excerpts (about 110 minutes on this machine (15 cores, 47 GB): run 17 took 25 minutes to the views, and run 18 83 minutes for the sign-off, the own checks, the ECO cases and the power runs) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, renewing `runs/signoff.csv`                 |
| `make fw`            | test firmware from `tests/cases/*.S` into `build/fw/`                  |
| `make synth`         | IHP and sky130 netlists with reports in `build/synth/`                 |
| `make place`, `make route`, `make eco`, `make gds` | the IHP flow into `build/pnr/`           |
| `make views`         | the hand-off views in `build/views/` (`doc/integration.rst`, section 9) |
| `make manifest`      | `build/views/manifest.csv`: each view with its size and SHA-256        |
| `make signoff-checks` | the project's own checks, each with the bad input it must refuse      |
| `make rc-table RC_TABLE_SOURCE=...` | `flow/rc_table.tcl`, the wire parasitics fitted to a routed build's extraction (specification 13.7) |
| `make route-load-ratio` | the flow's estimates against the extraction, bounded at global route; `route-load-ratio-bad` sees the stock table fail |
| `make eco-cases`     | the ECO stage on a planted setup miss and on an input that its guard must refuse |
| `make antenna-strict` | the kit's stricter antenna deck on the final GDS (about 7 minutes)    |
| `make eco-metal`     | the metal-only ECO of `tests/cases/eco_metal` on the spares of `build/pnr`, with a sign-off run at each grade, one after the other (about 70 minutes); `eco-metal-bad` must refuse a register on `axi_clk` |
| `make eco-metal-hold` | the metal-only stage's hold repair on planted misses: a stop for setup, a pair of inverters, a stop for spent spares (6 to 12 minutes each) |
| `make em-grid`, `make em-signal` | current density of the supply grid (after `em-windows`, eight sign-off power runs over the workload) and of the clock and busiest signal nets, against the technology LEF's DC limits, on the 125 MHz run unless `GRADE=115` |
| `make fill-timing`   | the final database filled at the kit's density in a scratch copy, with slack per mode and corner with and without fill; `fill-guard` writes the no-fill list that the GDS draws |
| `make spare-picture` | `build/pnr/spares.png`, the routed tile with its spare cells marked     |
| `make check-manifest MANIFEST=...` | the built views against a release manifest (`doc/integration.rst`, section 9.1) |
| `make check-rst`     | every document of `doc/` and `runs/` parsed by docutils               |
| `make cell-kinds`, `make timing-excerpt` | cells by kind and the worst sign-off paths of each grade |
| `make repair-origin`, `make power-excerpt` | repair cells by stage and cause, power by group and slack per mode and corner |
| `make power-groups`, `make power-modes` | sign-off power by register group and unit, and at the slow and fast corners, in the `bist` mode and in the `shift` mode (the bench's `test_mode` run, and the own chain simulation of `make shift-activity`), for each grade |
| `make check-enables` | each clock gate's enable proved equal to the load enable of the same register in release 1.2; `check-enables-bad` must refuse an enable with one term removed |
| `make clock-current-ratio` | each routed clock net's current against the tree stage's estimate, which sets the step's threshold |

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
| `constraints/` | SDC for the modes `func`, `shift` and `bist`, and the sky130 SDC |
| `flow/`        | Yosys and OpenROAD scripts, one per stage, and the views         |
| `scripts/`     | the project's own checks, report excerpts and generators         |
| `signoff/`     | sign-off configurations, the locked limits and the pending list  |
| `designs/`     | design descriptions for the sign-off                             |
| `doc/`         | specification, interface, design review, integration notes, release notes, port table |
| `runs/`        | table of runs, run records, recorded sign-off figures, manifest  |
