# Trunkfish-VTSAR

Trunkfish-VTSAR is an STS-12 VT1.5/VC-12 fabric segmentation-and-reassembly
chip in IHP SG13G2. It sits between an STS-12 framer (8-bit Telecom bus at
77.76 MHz) and a cell switch fabric (16-bit bus with credit flow control) on a
grooming-shelf line card. On ingress it interprets the V1/V2 pointer of each of
the 336 VT1.5 (or 252 VC-12) paths and packs their bytes into 18-byte cells. On
egress it writes the cells into per-path elastic stores, regenerates the
pointers and maps the paths onto the outgoing Telecom bus. The core runs at
116.64 MHz with 11 SRAM macros inside a 90-pad ring, on a 2,881 um square die.

<img src="doc/images/routed.png" width="360" alt="vtsar_chip, routed, sealed and filled">

*The release layout's GDS, routed, sealed and filled (`scripts/gds_image.py`
on release10's GDS, which release11's equals but for its dates).*

The chip is **not signed off**, and release 1.0 is not made yet.

* The release layout is still release11 (commit `5bb04db`), whose whole
  `signoff run` ends in SIGNOFF OPEN on the `tool:` routing row alone, but
  whose clock trunk and clock target own checks miss.
* release12, a clean `make signoff` of `6deba8a` meant as release 1.0,
  ended in SIGNOFF FAIL: one path 0.006 ns short after the antenna rounds,
  and one Metal2 spacing marker at a widened clock trunk
  (`runs/release12.rst`). All five own checks passed in it.
* Commit `92caf06` fixes both. settle1 ran it on release12's databases from
  stage 5_16 on (`runs/settle1.rst`): SIGNOFF OPEN on the `tool:` routing
  row alone, with every own check and every view read-back passing. It is
  not a clean run in one piece.

## Targets and results

The table lists each target of the specification against its measured
figure, with the run and commit that gave it. settle1 is release12's flow
(`6deba8a`) up to stage 5_15 and `92caf06`'s from 5_16 on; release12 is a
clean run of `6deba8a`. Figures of release12 that settle1 left unchanged
name release12.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Paths carried at full load | 336 VT1.5, 252 VC-12 | 336 (`FIGURE carried_paths`), 252 | settle1, bench runs `workload` and `vc12` | 92caf06 |
| Bench runs | all pass | 5 of 5 pass | settle1 | 92caf06 |
| Bench time | reported | 66 s for the five runs | settle1 | 92caf06 |
| CI run | aims at 20 minutes | 13 min 28 s (`ci: 3 passed, 0 failed`) | `.ci/run` on a clean clone with an empty HOME | 92caf06 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | settle1 | 92caf06 |
| Line and branch coverage | 90% | 97.9%, 96.8% | settle1 | 92caf06 |
| Murphi models | no error in 5 min | link 3,575,904 states in 57 s, pipeline 3,391,008 states in 42 s | `make model` | fdb86c2 |
| Logic cells | about 31,000 (planned) | 32,055 (`CDC_FIFO_DEPTH` 32) | settle1, sign-off size check | 92caf06 (RTL of 8deb38d) |
| Die area | at most 8.31e6 um2 | 8,300,161 um2 (2,881 um square) | settle1, sign-off goals check | 92caf06 |
| Utilization after placement | 53% | 53.87% (57.39% on the final layout, reported) | release12, `make check-utilization` | 6deba8a |
| Floorplan: 90 pads with 5 VDD and 5 VSS pads over all sides, pad sides, 250 x 250 um keep-out, macros never at 90 degrees, 8 chains | as specified | pass | CI flow step, `make flow-check` | 92caf06 |
| Signal layers | Metal1 to Metal5 | every signal and clock wire and via on Metal1 to Metal5, only the 72 bond-pad port pins above | settle1, `make check-signal-layers` | 92caf06 |
| Placed setup WNS, slow corner, planned latencies | core >= -0.43, line and fabric >= -0.64 ns | core +0.462, line +0.172, fabric +4.998 ns | CI flow run, `flow/timing.tcl` | c81acff |
| I/O budgets at 10 pF: ingress input 5.6 ns, egress output 6.2 ns, fabric receive input 6.4 ns, fabric transmit output 5.2 ns | slack >= 0 | setup +4.399, +0.118, +3.609, +0.067 ns (slow), hold +0.023 ns at least (fast) | settle1 (views read-back) | 92caf06 |
| Setup and hold, every mode and corner | slack >= 0 | setup +0.050 ns (registers) and +0.067 ns (output `fabric_tx_data[12]`) at the slow corner, hold +0.023 ns (fast); release12 missed setup by 0.006 ns | settle1, release12 | 92caf06, 6deba8a |
| Slew, capacitance, fanout | Liberty limits | 0 pins over in both modes at all corners | settle1 | 92caf06 |
| Port registers from the mean of their clock's registers | 500 ps | line_clk 0.448 ns, fabric_clk 0.200 ns, core_clk 0.145 ns at most (slow) | settle1 | 92caf06 |
| Clock pin slew at the typical corner | 150 ps | 144.2 ps at worst | settle1 | 92caf06 |
| Egress register clock after the `line_clk` pin | reported (the 6.2 ns output budget is the requirement) | 1.273 ns at the latest (slow) | settle1, `make check-clock-targets` | 92caf06 |
| SRAM clock advance | 0.8 to 1.0 ns | 0.827 to 0.944 ns at all 17 pins (release11: 1.079 and 1.078 ns at the cell assembly SRAMs) | settle1, `make check-clock-targets` | 92caf06 |
| Clock trunks, pad to first buffer level | double width, charging current under the limit | 0 narrow segments on all 8 trunk nets; charging current at most 0.0508 mA against 0.336 mA (`line_clk_core`) | settle1, `make check-clock-trunks` | 92caf06 |
| Antenna, placement, grid, parasitics, corners, macros, SDC, exceptions, constrained, crossings, equivalence, structure, gate-level simulation, RTL match | pass | pass | settle1 | 92caf06 |
| Workload power | reported | 82.54 mW, of which 24.29 mW in the pads | settle1 | 92caf06 |
| Static IR drop at the workload's power | 1.6% (17.3 mV) | 0.710% (7.67 mV) on the worst rail | settle1 | 92caf06 |
| Supply electromigration at the workload's current | 0.336 x DCCURRENTDENSITY | 0.867 of it at worst (Metal1 followpin of VSS), vias 0.165 at most | settle1, `make check-supply-em` | 92caf06 |
| DRC, LVS | clean | DRC clean with the kit's main and density rules (extra rules not run on this GDS), LVS 26 of 26 items; release12 had one M2.b marker | settle1, release12 | 92caf06, 6deba8a |
| Seal ring and fill | present | present (the seal ring's label names no kit version, `doc/integration.rst` section 7) | settle1, views GDS read-back | 92caf06 |
| Scan shift, memory BIST, four-state reset on the final netlist | pass | 8 chains of 989 (5), 987, 540 and 1,207 flops shift out after exactly their length; `bist_done` 13,323 core cycles after `bist_start` with `bist_fail` 0; no unknown control output in 10 us | settle1, `make netlist-checks` | 92caf06 |

Placed figures use planned clock latencies (registers 1.0 ns after the pin,
SRAM clocks 0.9 ns ahead of them). SRAM timing rests on the kit's Liberty
views at each corner. `runs/power_integrity.rst` has the IR maps and the
electromigration and clock trunk figures by layer and net of the release
layout (release11).

## Building and testing

CI runs `.ci/run`, which calls the test command `make ci THREADS=8`: the
sign-off's lock, design, bench, coverage and mutants checks, the flow through
global placement with its constraint and floorplan checks and
`signoff run --early`, and the failing cases of the report generators. It
prints a pass count. The other targets are listed below.

| Command | What it does |
|---|---|
| `make ci THREADS=8` | the test command that CI runs |
| `make bench` | the testbench runs under Verilator, one by one, with times |
| `make bench-faults` | each seeded RTL fault of `tests/cases/*.patch` on a copy of `rtl/`, which its bench run must fail (outside CI) |
| `make model` | the two Murphi models and their failing variants (installs `rumur`, outside CI) |
| `make synth`, `make place` | the flow up to synthesis or placement, a database per stage in `build/flow/` |
| `make flow-final` | the back end to a routed, filled and sealed GDS, netlist and SPEF |
| `make signoff` | the whole flow from a clean checkout (`FLOW_THREADS`, default 14), the full `signoff run` (`-j THREADS`, `SIGNOFF_ARGS` such as `--record`), the netlist and own checks and the views, in about 4 hours |
| `make netlist-checks` | scan shift through all 8 chains, memory BIST and the four-state reset run (Icarus) on the netlist of `6_final.odb` |
| `make own-checks` | supply electromigration, clock trunks, clock targets, signal layers and utilization on `6_final.odb` and the sign-off run's IR and SPEF files |
| `make views` | the hand-off views of `6_final.odb` into `build/views/` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode), each read back by its tool; `make views-cases` feeds each read-back a bad input |
| `make drc-extra` | the kit's extra DRC rules on the final GDS (`signoff run -D decks=extra --only drc`) |
| `make netlist-checks-cases`, `make own-checks-cases` | the same checks on bad inputs, each of which must fail |
| `make report-images`, `make report-excerpts RUN=name`, `make report-power-integrity RUN=name` | the IR maps, the sign-off excerpts and the power integrity record of a sign-off folder, for `doc/images/` and `runs/` |

`build/` holds every result and can be a link to a cache folder. Nothing in it
is committed. Never run a bare `make` in a build folder that holds results,
because the default target is `ci`, whose flow step removes `build/flow`.

The project needs these tools, all installed on the build machine or by
`.ci/run`:

* `signoff`, the sign-off tool, which checks the design in every mode and corner; only its SIGNOFF PASS signs the design off
* OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform
* Yosys with `read_slang`, Verilator 5, Icarus Verilog and KLayout
* the IHP SG13G2 PDK in `$PDK_ROOT`
* the Debian package `rumur` for the models, and `python3-docutils`, which `.ci/run` installs when it is missing

Every package is used as named, and none was substituted.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vtsar_chip` is the pad ring around `vtsar_core` |
| `tb/` | the self-checking testbench, the reference model and the SRAM simulation models |
| `model/` | Murphi models of the fabric link and the egress context loop |
| `constraints/` | SDC by mode (`func`, `shift`), arranged by clock and interface |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks, pictures, report generators and the CI script |
| `signoff/` | the sign-off configuration, the limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the run table, the run history and the records of runs that decided something |
| `tests/cases/` | test inputs the project writes itself |

## Status

The sign-off and layout figures above come from settle1 (`92caf06` from
stage 5_16 on release12's databases) and release12 (`6deba8a`). The RTL is
frozen at commit `8deb38d`.

* Closed in settle1: every sign-off check but the routing row, the netlist
  checks, all five own checks (supply electromigration, clock trunks, clock
  targets, signal layers, utilization) and all five view read-backs.
* Not signed off: the routing row's `tool:` entry counts the 72 bond-pad
  ports on TopMetal2 as signal routing above Metal5, in every run up to
  settle1 (signoff 1.6d). The project's own check `make check-signal-layers`
  stands in for that row. It is the only row in `signoff/pending`.
* Open: release 1.0, a clean `make signoff THREADS=14 SIGNOFF_ARGS=--record`
  of `92caf06` or later in a fresh clone, then `make drc-extra` on its GDS.
  Until then the release layout, the layout picture, `doc/integration.rst`
  and `runs/power_integrity.rst` stay release11's.
* Not run: the kit's extra DRC rules on release12's or settle1's GDS
  (`make drc-extra`; they passed on release9's and trunk2's GDS) and the
  liveness proof of the link model with two data paths. The LVS netlist of
  `make views` is written but not read back, and the trunks' vias are the
  router's single-cut vias, not sized to the trunk rule.

The history of the runs is in `runs/history.rst` and the run table in
`runs/runs.rst`.
