# Trunkfish-VTSAR

Trunkfish-VTSAR is an STS-12 VT1.5/VC-12 fabric segmentation-and-reassembly
chip in IHP SG13G2. It sits between an STS-12 framer (8-bit Telecom bus at
77.76 MHz) and a cell switch fabric (16-bit bus with credit flow control) on a
grooming-shelf line card. On ingress it interprets the V1/V2 pointer of each of
the 336 VT1.5 (or 252 VC-12) paths and packs their bytes into 18-byte cells; on
egress it writes the cells into per-path elastic stores, regenerates the
pointers and maps the paths onto the outgoing Telecom bus. The core runs at
116.64 MHz with 11 SRAM macros inside a 90-pad ring.

![vtsar_chip, routed with seal ring and fill](doc/images/routed.png)

The chip is **not signed off**. The function checks (bench, coverage,
mutants), the Murphi models and the flow through placement pass; the routed
back end and the whole sign-off run are open (see the status below and
`signoff/pending`).

## Targets and results

The table lists each target of the specification against the measured figure,
with the commit and run that gave it.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Paths carried at full load | 336 VT1.5 | 336 (`FIGURE carried_paths`), 252 VC-12 | 198bfc9, `signoff --only bench`, runs workload and vc12 |
| Bench runs | all pass, 40 s in all | 5 of 5 pass; 87 s of runs in all (66 s on a lighter load) | 9de0a6c, `signoff --only bench,coverage,mutants -j 4` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 9de0a6c, same run |
| Line and branch coverage | 90% | 97.9%, 96.8% | 9de0a6c, same run |
| Murphi models | no error in 5 min | link 3,575,904 states, 57 s; pipeline 3,391,008 states, 42 s | fdb86c2, `make model` |
| Logic cells at synthesis | about 31,000 | 32,055 (`CDC_FIFO_DEPTH` 32) | 8deb38d (RTL freeze), run release1 |
| Utilization after placement | 53% | 53.87% | c81acff (frozen RTL), CI flow run |
| Placed setup WNS, slow corner, planned latencies | core >= -0.43, line and fabric >= -0.64 ns | core +0.462, line +0.172, fabric +4.998 ns | c81acff, `flow/timing.tcl` on the CI flow run's placed database |
| Egress output budget | 6.2 ns | +0.172 ns slack (placed) | c81acff, same run |
| Fabric transmit output budget | 5.2 ns | +0.488 ns slack (placed) | c81acff, same run |
| Routed setup WNS, slow corner | >= 0 | core -0.036 ns at 13 endpoints, line +0.418, fabric +3.399 (flow extraction made as sign-off's; no sign-off run yet) | run3 (RTL of 7eaadc1) after the sizing ECO, `runs/eco_size.rst` |
| Routed hold WNS | >= 0 | +0.007 ns (func); shift repaired before routing (-3.275 ns before repair), not read after it | same |
| Router violations, antenna nets | 0 | 0, 0 | same |
| Line port register spread | 500 ps | 0.205 ns | same |
| Static IR drop | 1.6% (17.3 mV) | VDD 0.72% (7.83 mV), VSS 0.66% at 84.9 mW | run3 after its first ECO round (scripts of 52ece2d), `signoff --only power,ir` on its `6_final.odb` |
| Supply electromigration | 0.336 x DCCURRENTDENSITY | 0.940 of it at worst (Metal1 rail, 0.316 mA/um), vias 0.165 at most | same run, `make check-supply-em` |
| Clock trunks, pad to first buffer level | double width, charging current under the limit | current 0.042 mA at most against 0.336 mA; width missed at the pin tapers and on a repair buffer's net of the core trunk | same run, `make check-clock-trunks` |
| SRAM clock advance | 0.8 to 1.0 ns | 0.770 to 1.166 ns, 11 of 17 pins outside | same run, `make check-clock-targets` |
| Egress register clock after the `line_clk` edge at the port | 1.1 ns | 1.429 ns after the first ECO round; 0.943 ns after the sizing ECO took the port clock buffers to `sg13g2_buf_16` (flow report) | same run and check; run3, `runs/eco_size.rst` |
| Utilization | 53% after placement | 53.89% at placement; 57.43% on the final layout with the clock tree, repair buffers and diodes (reported) | same run, `make check-utilization` |
| DRC, LVS | clean | not run on a current layout | |
| Scan shift, memory BIST, four-state reset on the final netlist | pass | pass (8 chains of 540 to 1,207 flops shift out after exactly their length, `bist_done` 13,323 core cycles after `bist_start` with `bist_fail` 0, no unknown control output in 10 us) | run3 (RTL of 7eaadc1) after its first ECO round, `make netlist-checks` on its `6_final.odb` |

Figures at placement use planned clock latencies (registers 1.0 ns after the pin, SRAM clocks 0.9 ns ahead of them). SRAM timing rests on the kit's Liberty views at each corner.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants) and the flow through global placement with its checks, printing a pass count |
| `make bench` | the testbench runs under Verilator, one by one, with times |
| `make bench-faults` | each seeded RTL fault of `tests/cases/*.patch` on a copy of `rtl/`, which its bench run must fail (outside CI) |
| `make model` | the two Murphi models and their failing variants (installs `rumur`; outside CI) |
| `make netlist-checks` | scan shift through all 8 chains, memory BIST and the four-state reset run (Icarus) on the netlist written from `6_final.odb`, or on `NETLIST_DB=` or `NETLIST=` |
| `make netlist-checks-cases` | the same checks on four bad inputs made from that netlist, each of which must fail |
| `make synth`, `make place` | the flow up to synthesis or placement, a database per stage in `build/flow/` |
| `make flow-final` | the back end to a routed, filled and sealed GDS |
| `make signoff` | the whole flow from a clean checkout, the full `signoff run` and the own layout checks |
| `make own-checks` | supply electromigration, clock trunks, clock targets and utilization on `6_final.odb` and the sign-off run's IR and SPEF files |
| `make own-checks-cases` | the same checks on four bad inputs made from those files, each of which must fail |

`build/` holds every result and can be a link to a cache folder. Nothing in it
is committed.

The project needs these tools, all installed on the build machine or by
`.ci/run`: `signoff` (the project's sign-off command; only its SIGNOFF PASS
signs the design off), OpenROAD and OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the Debian package `rumur`
for the models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vtsar_chip` is the pad ring around `vtsar_core` |
| `tb/` | the self-checking testbench, the reference model and the SRAM simulation models |
| `model/` | Murphi models of the fabric link and the egress context loop |
| `constraints/` | SDC by mode (`func`, `shift`), arranged by clock and interface |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the floorplan check, cell count, pictures and the CI script |
| `signoff/` | the sign-off configuration, the limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | test inputs the project writes itself |

## Status

The chip is not signed off. The RTL is frozen at commit `8deb38d`; a later RTL change needs a reason from a report, a review finding or a failing test. What is closed and what is open:

* Closed: the full-size RTL of every unit (336 paths, 11 macros, four clock-crossing FIFOs at depth 32, BIST with a masked-write pass, scan ports), the specification, interface and review documents, the two Murphi models with their failing variants, the testbench and reference model, the flow from synthesis through placement on the planned floorplan, and its checks in CI, with coverage and mutants.
* Open in the function: the five bench runs take 87 s of CPU time against the 40 s allowed (row `bench_seconds`). They simulate 16.9 ms, of which `pointer_events` needs 4.7 ms to reach LOP-V after eight superframes of invalid pointers, and every other run needs about 1.2 ms before its paths are carried. The one surviving mutant inverts the clock of one transmit FIFO entry, whose inputs are held by flops through the whole cycle, so no zero-delay simulation can tell it apart.
* Open in the back end: no layout of the frozen RTL has reached a GDS or a sign-off run yet. Run release1 (frozen RTL) was in its first ECO round at the end of this work. Run3, on the RTL of 7eaadc1 with the same scripts, reached -0.036 ns of setup at 13 core endpoints after the sizing ECO, with hold, antenna and router checks clean and the line port registers within 0.205 ns of their mean, by the flow's own extraction made as sign-off's (`runs/eco_size.rst`). Slew and capacitance still miss on 104 core pins, the clock trunks taper to single width at their pins and behind one repair buffer, and 11 of 17 SRAM clock pins lie outside 0.8 to 1.0 ns. DRC and LVS have no figure on a current layout, and the GDS lacks Activ and GatPoly fill. Run3 and release1 were placed before short rows beside the keep-out were removed, so release1 has one buffer whose supply rail reaches no strap (`runs/eco_size.rst`); the next run starts from the corrected floorplan. Each miss is a row of `signoff/pending`.
* The scan shift, BIST and four-state scripts (`make netlist-checks`) pass on the final netlist of run3 and catch their four bad inputs. The layout checks (`make own-checks`) ran on run3's first ECO round: supply electromigration passes at 0.940 of the limit, clock trunks and clock targets miss. Both must be repeated on the release layout.
* The locked limits plan 62,000 cells, twice the requirements' 31,000 (row `planned_cells`).
* The routing check counts the I/O cells' TopMetal2 bond pads as signal routing above Metal5. That row starts with `tool:`; the router's own report stands in for it and shows every signal wire on Metal1 to Metal5.

Run records and the run table are in `runs/`.
