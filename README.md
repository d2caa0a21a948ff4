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

![Routed tile with its spare groups, run 15](runs/img/spares_run15.png)

The picture shows run 15's routed tile with every spare cell marked in red:
header banks along the north edge, the program-bank pair on the west, scratch
on the east, table banks at the south corners with the pin window between
them, and the keep-out at the north-east corner.

## Status

This commit is release 1.2 (`doc/release_notes.rst`, section A). Its design,
flow and checks are those of commit `f214224`, and this commit adds only the
records of its run and the documents. The IHP tile is signed off: `make
signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit `cbdcd6a`, with
the ECO stage script of `f214224` in place before that stage ran (run 15),
gave SIGNOFF PASS in the `func`, `shift` and `bist` modes, and its databases
are those of `f214224`. The figures below come from that run (table in
`runs/runs.rst`, record in `runs/05_release_1_2.rst`, recorded figures in
`runs/signoff.csv`, manifest of the views in `runs/manifest_1.2.csv`, which a
clean checkout of `f214224` built by `make views` matched view for view). The
own checks, the ECO cases and the metal-only ECO case ran from `f214224` on
run 15's build, and all passed. Release 1.1 is held in commit
`b7643bc` (flow of `4c3113a`, run 10) and release 1.0 in commit `414060e`
(flow of `be41d06`, run 7); both stay buildable from those commits.

The RTL is frozen at commit `d5eb0d3`, the last change to `rtl/`, and the
testbench is locked as released.

| Target                                   | Release 1.1, run 10         | Release 1.2, run 15             | Source                              |
|------------------------------------------|-----------------------------|---------------------------------|-------------------------------------|
| Core clock 115 MHz, slow corner, 5% OCV  | +0.497 ns, every mode       | +0.417 ns, every mode           | sign-off `slack`                    |
| Setup slack at least +0.35 ns            | met                         | met                             | sign-off `slack`                    |
| AXI4-Lite 57.5 MHz, derived from clk     | met                         | met                             | sign-off `slack`                    |
| Hold positive, every mode and corner     | +0.022 ns                   | +0.011 ns                       | sign-off `slack`                    |
| Scan shift 25 MHz, memory BIST           | met                         | `shift` +1.368 ns, `bist` met   | sign-off `slack`                    |
| 38 cycles per minimum-size frame at most | 30.73                       | 30.73                           | bench `+test=workload`              |
| Power no higher than 52.5 mW             | 52.24 mW                    | 52.15 mW, spares in place       | sign-off `power`                    |
| Die within the locked outline            | 2,701,125 um2               | 2,701,125 um2                   | sign-off `goals`                    |
| Spare cells, about 1% of the logic       | none                        | 18 groups, 252 gates and flops (0.97%) | `flow/spares.tcl`            |
| Metal-only ECO on the spares             | none                        | planted change passes, setup +0.416 ns, base layers unchanged | `make eco-metal`     |
| Clock insertion delay under 2.7 ns       | at most 2.17 ns             | at most 2.255 ns                | `make check-clocks`                 |
| Static IR drop 2% per rail               | 0.08%                       | 0.11%                           | sign-off `ir`                       |
| Supply grid within the DC current limits | not judged                  | worst 0.206 of the limit        | `make em-grid`                      |
| Clock and busiest nets within the limits | not judged (4 nets at 1.09) | worst 0.973 of the limit        | `make em-signal`                    |
| Timing under the chip's fill             | not judged                  | setup +0.384 ns, hold +0.021 ns | `make fill-timing`                  |
| DRC and LVS, no waiver                   | 0, clean                    | 0, clean                        | sign-off `drc`, `lvs`               |
| Stricter antenna deck                    | nothing flagged             | nothing flagged                 | `make antenna-strict`               |
| Estimates against extraction             | median load ratio 0.949     | 0.943 (bound 0.9 to 1.1)        | `make route-load-ratio`             |
| Descriptor traces of both kits match     | 400 descriptors equal       | 400 descriptors equal           | `make check-trace`                  |
| Scan chains, eight                       | all shift exactly           | all shift exactly               | `make check-scan`                   |
| Timing models true to the layout         | within 20 ps or 3%          | within 20 ps or 3%              | `make check-models`                 |

The bench passes all twelve runs on the RTL and on both IHP netlists, covers
99.4% of the RTL's lines and 99.6% of its branches, and catches 28 of 30
mutants over all modules and 18 of 20 in control logic. The sky130 reference
passes design, bench, coverage, mutants, size, the bench on its synthesized
netlist, and the early constraint checks.

## Open items

- `signoff/pending` holds one row: the final-netlist items of the sky130
  reference's gatesim check. The reference is a synthesized netlist without a
  layout, so the checks that read a routed database cannot apply to it, and
  only the early run judges its constraints.
- Run 15's own `check-clocks` failed, because its script counted the 36 idle
  spare flops as registers on neither tree. The script of this commit leaves
  them out and passes on run 15's database (`runs/05_release_1_2.rst`,
  section 3).
- Run 15's `repair-origin` failed too: it did not count the buffers that the
  rebuffer-chain removal takes out, nor the spare cells. The script of this
  commit does, and passes on run 15's database. The own checks were then run
  again from this commit's flow on run 15's build.
- The metal-only ECO case's sign-off leaves out mutants (one mutant's bench
  grows past 30 GB), so its verdict is PARTIAL with every other check passed.
  Its frozen figures read one added cell that was not traced, although the
  base layers match cell for cell. The first form of the planted change
  missed setup by 0.310 ns on spare gates 150 to 230 um from the counter it
  fed; the committed form registers the enable.
- Hold at the fast corner is +0.011 ns on the memory write data into
  `u_tbl1`, positive but half of release 1.1's, since the ECO stage now reads
  as the sign-off does and mends only endpoints under its 0.01 ns margin.
- The clock-current step works from the placement estimate: the worst clock
  net after routing reads 0.973 of the limit (`clknet_7_116_0_clk_regs`),
  which the step did not take, since it estimated the net under 0.8.
- Electromigration is judged against the kit's direct-current figures only,
  with the RMS current of clock and signal wires held to the same figure; the
  open kit gives no AC, peak or temperature-derated limits.
- Fill over the tile is measured as grounded metal and with OpenROAD's
  density fill, not the kit's filler. Metal1 reaches 33.4% with it, under the
  kit's 35% global minimum, which the chip's fill must make up.
- Timing-driven global placement records no cause for its buffers, so the
  repair-origin table lists them apart. The flow's setup slack after the clock
  tree reads 0.124 ns above the ECO stage's extraction, outside the 0.1 ns
  aim, and wire delay of the estimates is recorded, not bounded.
- Mutant survivors that no test at the ports can show: the BIST read strobe
  during BIST writes in the memory wrappers (no read data is used in those
  cycles), the BIST start flag in the cycles that a core reset then clears, one
  walker pick term that only reloads registers before they are read, and one
  scheduler term that adds at most one bubble when a host request is granted
  as its wait count saturates. One mutant's bench (`ppe_control.sv`, the
  scratch region stuck at 1, `test=axi_traffic`) grows past 30 GB and is
  caught only when nothing else holds the machine's memory (run 11 lost it).
- The locked limits state a planned size of 62,000 cells for each kit, twice
  the requirements' 31,000, so the size check allows up to 93,000 synthesized
  cells. The design is far below either.
- Not run: a committed bad input for the stream script's own via count check,
  and the kit's density deck. The ECO stage's second, buffering setup repair
  has not been reached by a case.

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
| `make signoff`       | everything from a clean checkout to GDS and views, the whole sign-off, every own check, the ECO cases, the metal-only ECO case and the report excerpts (about 100 minutes) |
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
| `make eco-metal`     | the metal-only ECO of `tests/cases/eco_metal` on the spares of `build/pnr`, with its own sign-off run (about 40 minutes); `eco-metal-bad` must refuse a register on `axi_clk` |
| `make em-grid`, `make em-signal` | current density of the supply grid (after `em-windows`, eight sign-off power runs over the workload) and of the clock and busiest signal nets, against the technology LEF's DC limits |
| `make fill-timing`   | the final database filled at the kit's density in a scratch copy, with slack per mode and corner with and without fill; `fill-guard` writes the no-fill list that the GDS draws |
| `make spare-picture` | `build/pnr/spares.png`, the routed tile with its spare cells marked     |
| `make check-manifest MANIFEST=...` | the built views against a release manifest (`doc/integration.rst`, section 9.1) |
| `make check-rst`     | every document of `doc/` and `runs/` parsed by docutils               |
| `make cell-kinds`, `make timing-excerpt` | cells by kind and the worst sign-off paths         |
| `make repair-origin`, `make power-excerpt` | repair cells by stage and cause, power by group and slack per mode and corner |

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
