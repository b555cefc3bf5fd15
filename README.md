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

*Run ring3's GDS, routed, sealed and filled (`scripts/gds_image.py` on
its `6_final.gds`).*

**Run ring3** (`runs/ring.rst`) lays out the RTL of `c82b005`, whose RTL
repairs nine defects of release 1.0's RTL (`runs/defects1.rst`), with the
core ring's VDD and VSS lines 5 um apart on both top metals, as rule TM2.bR
asks beside lines wider than 5 um. It is `make signoff` of `6583510` on the
databases of the clean run ring2 up to stage 5_16. Every sign-off check
passes but the `tool:` routing row, so the chip is **not signed off**. The
netlist checks and five of the six own checks pass; the clock target check
misses on one SRAM clock pin. Release 1.0 (`ae3feb2`, `runs/release-1.0.rst`)
is the layout of the RTL before the repairs.

## Targets and results

The table lists each target of the specification against its measured
figure, with the run and commit that gave it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Paths carried at full load | 336 VT1.5, 252 VC-12 | 336 (`FIGURE carried_paths`), 252 | release-1.0, bench runs `workload` and `vc12` | ae3feb2 |
| Bench runs | all pass | 10 of 10 pass, and the full-load justification run at `CDC_FIFO_DEPTH` 8 and 32 | ring3 (bench runs); `make bench-justify` in CI | 6583510; 2064c20 |
| Bench time | reported | 51 s for the ten runs (the sign-off notes more than 40 s) | ring3 | 6583510 |
| CI run | aims at 20 minutes | 14 min 35 s (`ci: 6 passed, 0 failed`), beside the flow's run ring1 | `.ci/run` on a clean clone with an empty HOME | 2064c20 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | ring3 | 6583510 |
| Line and branch coverage | 90% | 98.2%, 97.0% | ring3 | 6583510 |
| Murphi models | no error in 5 min | link 3,575,904 states in 57 s, pipeline 3,391,008 states in 42 s | `make model` | fdb86c2 |
| Logic cells | about 31,000 (planned) | 31,813 (`CDC_FIFO_DEPTH` 32) | ring3, sign-off size check | 6583510 |
| Die area | at most 8.31e6 um2 | 8,300,161 um2 (2,881 um square) | ring3, sign-off goals check | 6583510 |
| Utilization after placement, cells and macros over the core less the keep-out | 53% | 53.83% of `3_3_place.odb` | ring3, `make check-utilization` | 6583510 |
| Utilization of the final layout | reported | 54.84% over the whole core (sign-off's placement figure) | ring3 | 6583510 |
| Floorplan: 90 pads with 5 VDD and 5 VSS pads over all sides, pad sides, 250 x 250 um keep-out, macros never at 90 degrees, 8 chains | as specified | pass | CI flow step, `make flow-check` | 5a98f1d |
| Signal layers | Metal1 to Metal5 | every signal and clock wire and via on Metal1 to Metal5, only the 72 bond-pad port pins above | ring3, `make check-signal-layers` | 6583510 |
| Placed setup WNS, slow corner, planned latencies | core >= -0.43, line and fabric >= -0.64 ns | core +0.462, line +0.172, fabric +4.998 ns | CI flow run, `flow/timing.tcl` | c81acff |
| I/O budgets at 10 pF: ingress input 5.6 ns, egress output 6.2 ns, fabric receive input 6.4 ns, fabric transmit output 5.2 ns | slack >= 0 | setup +3.960, +0.021, +3.580, +0.214 ns (slow), hold +0.051 ns at least (fast) | ring3 | 6583510 |
| Setup and hold, every mode and corner | slack >= 0 | setup +0.140 ns (registers) and +0.021 ns (output `egress_data[1]`) at the slow corner, hold +0.051 ns (fast) | ring3 | 6583510 |
| Slew, capacitance, fanout | Liberty limits | 0 pins over in both modes at all corners | ring3 | 6583510 |
| Port registers from the mean of their clock's registers | 500 ps | line_clk 0.409 ns, fabric_clk 0.414 ns, core_clk 0.116 ns at most (slow) | ring3 | 6583510 |
| Clock pin slew at the typical corner | 150 ps | 111.9 ps at worst | ring3 | 6583510 |
| Egress register clock after the `line_clk` pin | reported (the 6.2 ns output budget is the requirement) | 1.381 ns at the latest (slow) | ring3, `make check-clock-targets` | 6583510 |
| SRAM clock advance | 0.8 to 1.0 ns | **missed**: 16 of 17 pins at 0.838 to 0.967 ns, 1 at 0.702 ns (`cell_assembly_0`) | ring3, `make check-clock-targets` | 6583510 |
| Clock trunks, pad to first buffer level | double width, charging current under the limit | 0 narrow segments on all 8 trunk nets; charging current at most 0.0615 mA against 0.336 mA (`line_clk_core`) | ring3, `make check-clock-trunks` | 6583510 |
| Antenna, placement, grid, parasitics, corners, macros, SDC, exceptions, constrained, crossings, equivalence, structure, gate-level simulation, RTL match | pass | pass | ring3 | 6583510 |
| Workload power | reported | 70.85 mW, of which 24.40 mW in the pads and 8.64 mW in the clock network | ring3 | 6583510 |
| Static IR drop at the workload's power | 1.6% (17.3 mV) | 0.521% (5.62 mV) on VDD, 0.447% (4.83 mV) on VSS | ring3 | 6583510 |
| Supply electromigration at the workload's current | 0.336 x DCCURRENTDENSITY | 0.716 of it at worst (Metal1 followpin of VSS), vias 0.135 at most | ring3, `make check-supply-em` | 6583510 |
| DRC, LVS | clean | DRC clean with the kit's main and density rules (the kit's extra rules not run on this GDS; they passed on release 1.0's); LVS 26 of 26 items | ring3 | 6583510 |
| TopMetal2 space beside lines wider than 5 um over runs of more than 50 um (the kit's rule TM2.bR) | 5 um | 0 markers on the final GDS, 295 merged TopMetal2 shapes with the kit's I/O cells and bond pads; the core ring's lines 5 um apart | ring3, `make check-topmetal2` | 6583510 |
| Seal ring and fill | present | present, fill on 9 of 9 layers (the seal ring's label names no kit version, `doc/integration.rst` section 7) | ring3, views GDS read-back | 6583510 |
| Scan shift, memory BIST, four-state reset on the final netlist | pass | 8 chains of 984 (6), 547 and 1,212 flops shift out after exactly their length; `bist_done` 13,326 core cycles after `bist_start` with `bist_fail` 0; no unknown control output in 10 us | ring3, `make netlist-checks` | 6583510 |
| Hand-off views read back | pass | 0 of 6 read-backs failed (LEF, LVS netlist, GDS with seal ring and fill, netlist with SPEF and SDC 0.0 ps from sign-off at all six mode and corner points, Liberty within 2 ps at every corner, pinout table) | ring3 | 6583510 |

Placed figures use planned clock latencies (registers 1.0 ns after the pin,
SRAM clocks 0.9 ns ahead of them). SRAM timing rests on the kit's Liberty
views at each corner. `runs/power_integrity.rst` has the IR maps and the
electromigration and clock trunk figures by layer and net of release 1.0.

## Building and testing

CI runs `.ci/run`, which calls the test command `make ci THREADS=8`: the
sign-off's lock, design, bench, coverage and mutants checks, the FIFO unit
bench, the full-load justification run at `CDC_FIFO_DEPTH` 8 and 32, the flow
through global placement with its constraint and floorplan checks and
`signoff run --early`, and the failing cases of the report generators. It
prints a pass count. The other targets are listed below.

| Command | What it does |
|---|---|
| `make ci THREADS=8` | the test command that CI runs |
| `make bench` | the testbench runs under Verilator, one by one, with times |
| `make bench-fifo` | the unit bench of `cdc_fifo` at depths 8 and 32, in which the write-side reset reaches the handshake after the FIFO's own flops, checking every entry enable |
| `make bench-justify` | every path justifying positively in one superframe and negatively four superframes later at full load, at `CDC_FIFO_DEPTH` 8 and 32, with no payload dropped |
| `make bench-faults` | each seeded RTL fault of `tests/cases/*.patch` on a copy of `rtl/`, which its bench run must fail (outside CI) |
| `make model` | the two Murphi models and their failing variants (installs `rumur`, outside CI) |
| `make synth`, `make place` | the flow up to synthesis or placement, a database per stage in `build/flow/` |
| `make flow-final` | the back end to a routed, filled and sealed GDS, netlist and SPEF |
| `make signoff` | the whole flow from a clean checkout (`FLOW_THREADS`, default 14), the full `signoff run` (`-j THREADS`, `SIGNOFF_ARGS` such as `--record`), the netlist and own checks and the views, in about 2 hours on this machine (ring1: 1 h 42 min) |
| `make netlist-checks` | scan shift through all 8 chains, memory BIST and the four-state reset run (Icarus) on the netlist of `6_final.odb` |
| `make own-checks` | supply electromigration, clock trunks, clock targets, signal layers and utilization on `6_final.odb` and the sign-off run's IR and SPEF files, and TopMetal2 spacing beside wide lines (the kit's rule TM2.bR) on `6_final.gds` |
| `make check-topmetal2`, `make case-topmetal2` | the TM2.bR check alone; its case of five TopMetal2 line pairs, two of which break the rule and must both be named (in CI), with the kit's deck run on the same layout beside it |
| `make views` | the hand-off views of `6_final.odb` into `build/views/` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode), each read back by its tool; `make views-cases` feeds each read-back a bad input |
| `make drc-extra` | the kit's extra DRC rules on the final GDS (`signoff run -D decks=extra --only drc`) |
| `make netlist-checks-cases`, `make own-checks-cases` | the same checks on bad inputs, each of which must fail |
| `make report-images`, `make report-excerpts RUN=name`, `make report-power-integrity RUN=name` | the IR maps, the sign-off excerpts and the power integrity record of a sign-off folder, for `doc/images/` and `runs/` |
| `make report-clock-tree RUN=name`, `make report-setup-hold-cells RUN=name` | clock buffers, register arrivals, port registers and clock power at the workload of `4_cts.odb` and `6_final.odb`; the hold cells on the 100 worst setup paths and the short path that each serves |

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

Every figure above that names ring3 comes from run ring3 (`runs/ring.rst`):
`make signoff THREADS=14 SIGNOFF_ARGS=--record` of `6583510`, continued
from stage 5_17 on the databases of run ring2, a clean run of `e9d4fd4`
whose stage inputs up to 5_16 are the same. Ring3 is the hand-off. A clean
run of `6583510` from an empty folder has not been made; two clean runs on
this machine (ring1, ring2) gave byte-identical databases up to the clock
tree's hold stage. Release 1.0 (`ae3feb2`) stays buildable from its commit
as the layout of the RTL before the repairs.

* RTL: nine defects of release 1.0's RTL are repaired, each with a bench
  test that failed before the repair (`runs/defects1.rst`). A path that
  sent a pointer at V1 just before a BIST run sends its V2 as 0xFF after
  the run (interface section 8).
* Closed: every sign-off check of ring3 but the routing row: ring3's own
  `signoff run` ended in SIGNOFF OPEN, 28 passed, open on the routing row
  alone (`runs/ring.rst` section 5).
* TopMetal2 spacing beside wide lines (the kit's rule TM2.bR): the core
  ring's lines are 5 um apart, and `make check-topmetal2` finds no marker on
  ring3's GDS. The sign-off's DRC does not report this rule where both lines
  are wide: the kit's deck, which it runs, gave no marker on the core ring
  with its lines 2 um apart, and the sign-off passed repair1's GDS with that
  ring. The project's own check stands in for the rule
  (`runs/ring.rst` section 2).
* Not signed off: signoff 1.6d's routing row counts the 72 bond-pad ports on
  TopMetal2 as signal routing above Metal5 (a `tool:` row in
  `signoff/pending`). The project's own check `make check-signal-layers`
  stands in for it, and passes on ring3.
* Missed: the SRAM clock advance (`make check-clock-targets`), with one of
  17 SRAM clock pins (`cell_assembly_0`) 0.702 ns ahead of the `core_clk`
  register mean against 0.8 to 1.0 ns (row `clock_targets` in
  `signoff/pending`). The sign-off times the SRAM paths with these
  arrivals, and they pass.
* Open: the trunks' vias are the router's single-cut vias, not sized to the
  trunk rule. The liveness proof of the link model with two data paths has
  not been run. The kit's extra DRC rules were not run on ring3's GDS.

The run history is in `runs/history.rst` and the run table in
`runs/runs.rst`.
