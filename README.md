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

*The release GDS, routed, sealed and filled (`scripts/gds_image.py` on
release10's GDS, which release11's equals but for its dates).*

The chip is **not signed off**. The release layout is run release11, one
`make signoff THREADS=14` of commit `5bb04db` from a clean checkout, whose
whole `signoff run` ends in SIGNOFF OPEN on the routing row alone.

## Targets and results

The table lists each target of the specification against its measured
figure, with the run and commit that gave it. Run release11 is commit
`5bb04db` (`runs/release11.rst`), and its sign-off figures equal release10's
but for the bench time.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Paths carried at full load | 336 VT1.5, 252 VC-12 | 336 (`FIGURE carried_paths`), 252 | release11, bench runs `workload` and `vc12` | 5bb04db |
| Bench runs | all pass | 5 of 5 pass | release11 | 5bb04db |
| Bench time | reported | 79 s for the five runs | release11 | 5bb04db |
| CI run | aims at 20 minutes | 15 min 10 s | CI | 43beade |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | release11 | 5bb04db |
| Line and branch coverage | 90% | 97.9%, 96.8% | release11 | 5bb04db |
| Murphi models | no error in 5 min | link 3,575,904 states in 57 s, pipeline 3,391,008 states in 42 s | `make model` | fdb86c2 |
| Logic cells | about 31,000 (planned) | 32,055 (`CDC_FIFO_DEPTH` 32) | release11, sign-off size check | 5bb04db (RTL of 8deb38d) |
| Die area | at most 8.31e6 um2 | 8,300,161 um2 (2,881 um square) | release11 | 5bb04db |
| Utilization after placement | 53% | 53.87% (57.48% on the final layout, reported) | release11, `make check-utilization` | 5bb04db |
| Floorplan: 90 pads with 5 VDD and 5 VSS pads over all sides, pad sides, 250 x 250 um keep-out, macros never at 90 degrees, 8 chains | as specified | pass | CI flow step, `make flow-check` | 5bb04db |
| Signal layers | Metal1 to Metal5 | every signal and clock wire and via on Metal1 to Metal5 (318,555 segments and 345,737 vias of 50,518 nets), only the 72 bond-pad port pins above | release11's layout, `make check-signal-layers` | 5bb04db |
| Placed setup WNS, slow corner, planned latencies | core >= -0.43, line and fabric >= -0.64 ns | core +0.462, line +0.172, fabric +4.998 ns | CI flow run, `flow/timing.tcl` | c81acff |
| I/O budgets at 10 pF: ingress input 5.6 ns, egress output 6.2 ns, fabric receive input 6.4 ns, fabric transmit output 5.2 ns | slack >= 0 | setup +4.420, +0.023, +3.609, +0.058 ns (slow), hold +0.060 ns at least (fast) | release11 | 5bb04db |
| Setup and hold, every mode and corner | slack >= 0 | setup +0.107 ns (registers) and +0.023 ns (output `egress_spe`) at the slow corner, hold +0.044 ns (fast) | release11 | 5bb04db |
| Slew, capacitance, fanout | Liberty limits | 0 pins over in both modes at all corners | release11 | 5bb04db |
| Port registers from the mean of their clock's registers | 500 ps | line_clk 0.436 ns, fabric_clk 0.196 ns, core_clk 0.082 ns at most (slow) | release11 | 5bb04db |
| Clock pin slew at the typical corner | 150 ps | 134.8 ps at worst | release11 | 5bb04db |
| Egress register clock after the `line_clk` pin | reported (the 6.2 ns output budget is the requirement) | 1.365 ns at the latest (slow) | release11, `make check-clock-targets` | 5bb04db |
| SRAM clock advance | 0.8 to 1.0 ns | 0.845 to 0.995 ns at 15 of 17 pins, 1.079 and 1.078 ns at the two cell assembly SRAMs (missed); the changed flow's run closure1 had the cell assembly SRAMs at 0.911 and 0.913 ns but three other pins late (0.670 to 0.797 ns) after its trim, which is fixed since and not yet run in a whole flow | release11, closure1 (`runs/closure1.rst`), `make check-clock-targets` | 5bb04db, eb82a66 |
| Clock trunks, pad to first buffer level | double width, charging current under the limit | current 0.307 of the limit at most (`line_clk_core`); width missed at 40 pin-entry segments in release11; with stage 5_18 on release11's layout (trunk2) no narrow segment, and sign-off routing, DRC and antenna pass | release11, trunk2 (`runs/trunk1.rst`), `make check-clock-trunks` | 5bb04db, eb82a66 |
| Antenna, placement, grid, parasitics, corners, macros, SDC, exceptions, constrained, crossings, equivalence, structure, gate-level simulation, RTL match | pass | pass | release11 | 5bb04db |
| Workload power | reported | 82.65 mW, of which 24.29 mW in the pads | release11 | 5bb04db |
| Static IR drop at the workload's power | 1.6% (17.3 mV) | VDD 0.717% (7.74 mV), VSS 0.634% (6.85 mV) | release11 | 5bb04db |
| Supply electromigration at the workload's current | 0.336 x DCCURRENTDENSITY | 0.868 of it at worst (Metal1 followpin of VSS), vias 0.165 at most | release11, `make check-supply-em` | 5bb04db |
| DRC, LVS | clean | DRC clean with the kit's main and density rules, LVS 26 of 26 items | release11 | 5bb04db |
| Seal ring and fill | present | present (the seal ring's label names no kit version, `doc/integration.rst` section 7) | release11 | 5bb04db |
| Scan shift, memory BIST, four-state reset on the final netlist | pass | 8 chains of 989 (5), 987, 540 and 1,207 flops shift out after exactly their length; `bist_done` 13,323 core cycles after `bist_start` with `bist_fail` 0; no unknown control output in 10 us | release11, `make netlist-checks` | 5bb04db |

Placed figures use planned clock latencies (registers 1.0 ns after the pin,
SRAM clocks 0.9 ns ahead of them). SRAM timing rests on the kit's Liberty
views at each corner. `runs/power_integrity.rst` has the IR maps and the
electromigration and clock trunk figures by layer and net.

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

The sign-off and layout figures above come from release11, commit `5bb04db`.
The RTL is frozen at commit `8deb38d`.

* Closed: the full-size RTL, the testbench and reference model, the Murphi
  models, the flow to a sealed and filled GDS, every sign-off check but the
  routing row, the netlist checks, and the supply electromigration, signal
  layer and utilization checks.
* Not signed off: the whole `signoff run` of release11 ends in SIGNOFF OPEN on
  the routing row, whose `tool:` entry counts the 72 bond-pad ports on
  TopMetal2 as signal routing above Metal5. The project's own check
  `make check-signal-layers` stands in for that row.
* Open in `signoff/pending`: the routing `tool:` row, `clock_trunks` and
  `clock_targets` (the cell assembly SRAM clocks at 1.079 and 1.078 ns in
  release11). The flow now widens the trunks in a last stage (trunk2 passes
  on release11's layout), picks the SRAM taps at the tree and trims them
  with a fixed tap-move rule (`e605b3a`); no whole run of that flow has
  ended yet.
* Not run: the kit's extra DRC rules on a release GDS (a whole run leaves
  them out; `make drc-extra` runs them, and they passed on release9 and on
  trunk2's GDS) and the
  liveness proof of the link model with two data paths. The LVS netlist of
  `make views` is written but not read back.

The history of the runs is in `runs/history.rst` and the run table in
`runs/runs.rst`.
