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

*Release 1.0's GDS, routed, sealed and filled (`scripts/gds_image.py` on
the `6_final.gds` of run release-1.0).*

**Release 1.0** is a clean `make signoff` of commit `ae3feb2`
(`runs/release-1.0.rst`). Its whole `signoff run` ends in SIGNOFF OPEN on
the `tool:` routing row alone, so the chip is **not signed off**; the
netlist checks, the five own checks and the five view read-backs pass.

## Targets and results

The table lists each target of the specification against its measured
figure, with the run and commit that gave it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Paths carried at full load | 336 VT1.5, 252 VC-12 | 336 (`FIGURE carried_paths`), 252 | release-1.0, bench runs `workload` and `vc12` | ae3feb2 |
| Bench runs | all pass | 5 of 5 pass | release-1.0 | ae3feb2 |
| Bench time | reported | 63 s for the five runs | release-1.0 | ae3feb2 |
| CI run | aims at 20 minutes | 18 min 30 s (`ci: 3 passed, 0 failed`), beside the flow's whole run | `.ci/run` on a clean clone with an empty HOME | 0c1d63e |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | release-1.0 | ae3feb2 |
| Line and branch coverage | 90% | 97.9%, 96.8% | release-1.0 | ae3feb2 |
| Murphi models | no error in 5 min | link 3,575,904 states in 57 s, pipeline 3,391,008 states in 42 s | `make model` | fdb86c2 |
| Logic cells | about 31,000 (planned) | 32,055 (`CDC_FIFO_DEPTH` 32) | release-1.0, sign-off size check | ae3feb2 (RTL of 8deb38d) |
| Die area | at most 8.31e6 um2 | 8,300,161 um2 (2,881 um square) | release-1.0, sign-off goals check | ae3feb2 |
| Utilization after placement, cells and macros over the core less the keep-out | 53% | 53.87% of `3_3_place.odb` | release-1.0, `make check-utilization` | ae3feb2 |
| Utilization of the final layout | reported | 57.39% over the core less the keep-out (`make check-utilization`), 56.62% over the whole core (sign-off's placement figure) | settle1 (57.39%) and release-1.0 (56.62%), whose `6_final.odb` are byte for byte equal | 92caf06, ae3feb2 |
| Floorplan: 90 pads with 5 VDD and 5 VSS pads over all sides, pad sides, 250 x 250 um keep-out, macros never at 90 degrees, 8 chains | as specified | pass | CI flow step, `make flow-check` | 5a98f1d |
| Signal layers | Metal1 to Metal5 | every signal and clock wire and via on Metal1 to Metal5, only the 72 bond-pad port pins above | release-1.0, `make check-signal-layers` | ae3feb2 |
| Placed setup WNS, slow corner, planned latencies | core >= -0.43, line and fabric >= -0.64 ns | core +0.462, line +0.172, fabric +4.998 ns | CI flow run, `flow/timing.tcl` | c81acff |
| I/O budgets at 10 pF: ingress input 5.6 ns, egress output 6.2 ns, fabric receive input 6.4 ns, fabric transmit output 5.2 ns | slack >= 0 | setup +4.399, +0.118, +3.609, +0.067 ns (slow), hold +0.023 ns at least (fast) | release-1.0 | ae3feb2 |
| Setup and hold, every mode and corner | slack >= 0 | setup +0.050 ns (registers) and +0.067 ns (output `fabric_tx_data[12]`) at the slow corner, hold +0.023 ns (fast) | release-1.0 | ae3feb2 |
| Slew, capacitance, fanout | Liberty limits | 0 pins over in both modes at all corners | release-1.0 | ae3feb2 |
| Port registers from the mean of their clock's registers | 500 ps | line_clk 0.448 ns, fabric_clk 0.200 ns, core_clk 0.145 ns at most (slow) | release-1.0 | ae3feb2 |
| Clock pin slew at the typical corner | 150 ps | 144.2 ps at worst | release-1.0 | ae3feb2 |
| Egress register clock after the `line_clk` pin | reported (the 6.2 ns output budget is the requirement) | 1.273 ns at the latest (slow) | release-1.0, `make check-clock-targets` | ae3feb2 |
| SRAM clock advance | 0.8 to 1.0 ns | 0.827 to 0.944 ns at all 17 pins | release-1.0, `make check-clock-targets` | ae3feb2 |
| Clock trunks, pad to first buffer level | double width, charging current under the limit | 0 narrow segments on all 8 trunk nets; charging current at most 0.0508 mA against 0.336 mA (`line_clk_core`) | release-1.0, `make check-clock-trunks` | ae3feb2 |
| Antenna, placement, grid, parasitics, corners, macros, SDC, exceptions, constrained, crossings, equivalence, structure, gate-level simulation, RTL match | pass | pass | release-1.0 | ae3feb2 |
| Workload power | reported | 82.54 mW, of which 24.29 mW in the pads | release-1.0 | ae3feb2 |
| Static IR drop at the workload's power | 1.6% (17.3 mV) | 0.710% (7.67 mV) on VDD, 0.606% on VSS | release-1.0 | ae3feb2 |
| Supply electromigration at the workload's current | 0.336 x DCCURRENTDENSITY | 0.867 of it at worst (Metal1 followpin of VSS), vias 0.165 at most | release-1.0, `make check-supply-em` | ae3feb2 |
| DRC, LVS | clean | DRC clean with the kit's main and density rules, the kit's extra rules (863, `make drc-extra`) pass too; LVS 26 of 26 items | release-1.0 | ae3feb2 |
| Seal ring and fill | present | present (the seal ring's label names no kit version, `doc/integration.rst` section 7) | release-1.0, views GDS read-back | ae3feb2 |
| Scan shift, memory BIST, four-state reset on the final netlist | pass | 8 chains of 989 (5), 987, 540 and 1,207 flops shift out after exactly their length; `bist_done` 13,323 core cycles after `bist_start` with `bist_fail` 0; no unknown control output in 10 us | release-1.0, `make netlist-checks` | ae3feb2 |
| Hand-off views read back | pass | 0 of 5 read-backs failed; each of the 6 bad inputs of `make views-cases` fails | release-1.0 | ae3feb2 |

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
| `make signoff` | the whole flow from a clean checkout (`FLOW_THREADS`, default 14), the full `signoff run` (`-j THREADS`, `SIGNOFF_ARGS` such as `--record`), the netlist and own checks and the views, in about 4 hours |
| `make netlist-checks` | scan shift through all 8 chains, memory BIST and the four-state reset run (Icarus) on the netlist of `6_final.odb` |
| `make own-checks` | supply electromigration, clock trunks, clock targets, signal layers and utilization on `6_final.odb` and the sign-off run's IR and SPEF files |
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

Every figure above that names release-1.0 comes from release 1.0, a clean
`make signoff THREADS=14 SIGNOFF_ARGS=--record` of `ae3feb2`, which stays
the hand-off. The RTL is frozen at commit `8deb38d`.

* Closed: every sign-off check but the routing row, the netlist checks, all
  five own checks and all five view read-backs of release 1.0.
* Not signed off: signoff 1.6d's routing row counts the 72 bond-pad ports on
  TopMetal2 as signal routing above Metal5 (a `tool:` row in
  `signoff/pending`). The project's own check `make check-signal-layers`
  stands in for it.
* Clock trees rebuilt from their loads after release 1.0
  (`doc/specification.rst` section 4.6, `runs/tree1.rst`). Their whole run
  tree2 (`runs/tree2.rst`, commit `161445e`) brought the clock network from
  20.00 to 8.77 mW and the chip from 82.54 to 71.06 mW at the workload, with
  setup +0.057 ns and hold +0.042 ns. It failed two sign-off checks, fanout
  (4 pins) and clock pin slew (235.2 ps at the typical corner), both from
  far-spread gated leaves; they stand in `signoff/pending`. The fix (gated
  leaves split to a 120 um span, twins kept within the fanout limit) is in
  the flow.
* The line clock balance of stage 5_10 and the moves and twins of clock
  buffers with far loads are now made at the tree stage, and the egress
  repeaters moved toward the pad buffer (`runs/tree3.rst`). On the tree
  stage of their whole run the line port registers lie within 0.447 ns of
  the line mean and the largest clock pin slew is 188 ps (placement
  estimates, slow corner). That run (commit `0c1d63e`, continued from stage
  5_9 on `e1ed30d`) had not reached sign-off at this record, so release 1.1
  is not made.
* Open: the trunks' vias are the router's single-cut vias, not sized to the
  trunk rule; stages 5_10, 5_12 and 5_15 keep their far-load rules for the
  routed wires, and whether they still change anything is read from that
  run. The liveness proof of the link model with two data paths has not
  been run.

The run history is in `runs/history.rst` and the run table in
`runs/runs.rst`.
