# Trunkfish-VTSAR

Trunkfish-VTSAR is an STS-12 VT1.5/VC-12 fabric segmentation-and-reassembly
chip in IHP SG13G2. It sits between an STS-12 framer (8-bit Telecom bus at
77.76 MHz) and a cell switch fabric (16-bit bus with credit flow control) on a
grooming-shelf line card. On ingress it interprets the V1/V2 pointer of each of
the 336 VT1.5 (or 252 VC-12) paths and packs their bytes into 18-byte cells; on
egress it writes the cells into per-path elastic stores, regenerates the
pointers and maps the paths onto the outgoing Telecom bus. The core runs at
116.64 MHz with 11 SRAM macros inside a 90-pad ring.

![vtsar_chip, release7: routed, sealed and filled (scripts/gds_image.py on its GDS)](doc/images/routed.png)

The chip is **not signed off**. The frozen RTL has been taken to a sealed
and filled GDS through the flow's ECO stages. The whole `signoff run` of
the committed flow's layout (release7, `runs/release5.rst`) ends in SIGNOFF
OPEN: every check passes (timing in both modes at all three corners, the
electrical limits, clocks, DRC, LVS, IR, power, gate-level simulation,
mutants and the rest) except the `tool:` routing row (bond-pad ports
counted as routing) and the run record, which that run had no file to
compare with (see the status below and `signoff/pending`).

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
| Setup and hold, every mode and corner (sign-off) | >= 0 | pass in both modes at all three corners: setup +0.015 ns (core, slow), output setup +0.033 ns (`bist_done`), hold +0.035 ns (fast) | release7 (flow of `5c20606` on release4's `5_11`), whole `signoff run` |
| Slew, capacitance, fanout (sign-off) | Liberty limits | 0 pins over in both modes at all corners | same |
| Port registers from the mean of their clock's registers (sign-off) | 500 ps | line_clk 0.436 ns, fabric_clk 0.201 ns, core_clk 0.186 ns at most (slow) | same |
| Clock pin slew at typical (sign-off) | 150 ps | 130 ps at worst (release6 had one pin at 196 ps) | same |
| Antenna, placement, grid, parasitics, corners, macros, SDC, exceptions, constrained, crossings, equivalence, structure, gate-level simulation, RTL match, mutants | pass | pass | same |
| Workload power | reported | 82.66 mW (sum of the instances' power in the sign-off power report) | same |
| Static IR drop | 1.6% (17.3 mV) | VDD 0.72% (7.77 mV), VSS 0.63% (6.83 mV) | same |
| DRC, LVS | clean | clean (DRC with every density window filled, 863 rules; LVS 26 of 26 items) | same (release4 to release6 before it: clean) |
| Supply electromigration | 0.336 x DCCURRENTDENSITY | 0.868 of it at worst (Metal1 followpin of VSS, 0.292 mA/um), vias 0.165 at most | release7, `make check-supply-em` on its sign-off run's currents |
| SRAM clock advance | 0.8 to 1.0 ns | 0.807 to 0.987 ns at 15 of 17 pins, 1.080 ns at the two cell assembly SRAMs (missed) | release7, `make check-clock-targets` |
| Egress register clock after the `line_clk` edge at the port | 1.1 ns | 1.325 ns at the latest, all 11 registers over (missed) | same |
| Clock trunks, pad to first buffer level | double width, charging current under the limit | current under the limit on every trunk net; width missed at the pin tapers of the pad nets and of `line_clk_core`, and on the egress repeaters' register nets | release7, `make check-clock-trunks` |
| Utilization | 53% after placement | 53.87% placed; 57.47% on the final layout with tree, repair buffers and diodes (reported) | release7, `make check-utilization` |
| Scan shift, memory BIST, four-state reset on the final netlist | pass | pass: 8 chains of 540 to 1,207 flops shift out after exactly their length, `bist_done` 13,323 core cycles after `bist_start` with `bist_fail` 0, no unknown control output in 10 us | release7 and release6, `make netlist-checks` on their `6_final.odb` |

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
* Open in the function: the five bench runs took 90 s in release7's whole `signoff run` against the 40 s allowed (row `bench_seconds`). A profile of the workload run (callgrind, one run) puts 91% of the instructions in the RTL model, much of it in the triggers of its 178 clock gates at every edge of the three clocks, and under 1% in the testbench, so no change to the testbench alone can reach 40 s. They simulate 16.9 ms, of which `pointer_events` needs 4.7 ms to reach LOP-V after eight superframes of invalid pointers, and every other run needs about 1.2 ms before its paths are carried. The one surviving mutant inverts the clock of one transmit FIFO entry, whose inputs are held by flops through the whole cycle, so no zero-delay simulation can tell it apart.
* Back end, releases 5 to 7 (`runs/release5.rst`): four more ECO stages on release4's routed database. The trim ECO (`flow/eco_trim.tcl`) resizes the `bist_done` register, splits 21 drivers near their load limit and gives five slow clock leaves a twin buffer for their far loads; the slew ECO (`flow/eco_slew.tcl`) sizes up the two SRAM address buffers over their slew limit; the twin ECO (`flow/eco_twin.tcl`) gives the reset synchronizer and one leaf buffer, 450 um from their clock buffer, a twin; `flow/eco_close.tcl` repairs hold and setup after each. release6's whole `signoff run` passed every check but the clock slew of that one pin (196 ps at typical), DRC (clean), LVS, IR (VDD 0.72%, VSS 0.63%), power (82.65 mW), gate-level simulation and mutants included. release7, the committed flow's layout, then passed its whole `signoff run` but for the `tool:` routing row and the run record: setup +0.015 ns, hold +0.035 ns, line port registers within 0.436 ns of the mean, clock slew 130 ps at worst, DRC clean, LVS 26 of 26 items, IR 0.72% and 0.63%, power 82.66 mW, gate-level simulation and mutants. The scan shift, BIST and four-state scripts pass on both final netlists.
* The own layout checks on release7 (with its own sign-off run's currents and SPEF), as on release6: supply electromigration passes at 0.868 of the limit (Metal1 followpin of VSS); clock trunks miss at the pin tapers and on the egress repeaters' nets; 15 of 17 SRAM clock pins lie within 0.8 to 1.0 ns and the cell assembly SRAMs at 1.080 ns; the egress registers are 1.325 ns after the pin against 1.1 ns (review R8).
* Back end, release4 (`runs/release4.rst`): the clock ECO (`flow/eco_clock.tcl`) removes buffer levels of the line clock register tree and delays the ingress and fabric transmit clock buffers, so the line port registers lie within 0.436 ns of the line_clk mean (sign-off, slow). The last hold ECO (`flow/eco_close.tcl`) mends shift hold at the scan inputs. Its whole `signoff run` passes DRC with every density window filled (`scripts/fill_metal.py`), LVS, IR (VDD 0.721%, VSS 0.633%), power (82.66 mW), gate-level simulation, the RTL match and mutants. Open: `bist_done` output setup -0.020 ns, 2 capacitance pins at 301.5 fF (limit 300), and 4 clock pins at 201 ps (limit 150 ps) on a leaf net split by an SRAM. The crossings and constrained checks failed in that run on a false path of the SDC and pass with the committed SDC (rerun of the checks that read it).
* Back end: run release2 took the frozen RTL from a clean build folder through every stage to a sealed GDS with the kit's metal fill and the project's Activ and GatPoly fill (`runs/release2.rst`). Its whole `signoff run` passes lock, design, size, structure, antenna, placement, equivalence, bench, parasitics, grid, coverage, corners, macros, constrained, exceptions, SDC, power, IR, gate-level simulation, the RTL match and mutants. Open: one output port 0.053 ns short and one scan input 0.348 ns short of hold in shift mode (slack), 25 slew and 24 capacitance misses on drivers with no larger size (electrical), the line port registers 0.864 ns from their mean and 14 clock pins with a 210 ps slew at typical (clocks), the crossing entry for the FIFO pointers' top bit (now corrected and passing alone), and the routing row below. DRC and LVS had not finished when this was written.
* The committed flow goes two ECO rounds further (release3): `flow/eco_fix.tcl` buffers the 37 slew, capacitance and port drivers, and `flow/eco_final.tcl` splits and resizes after it. On release3, `signoff --only` leaves one capacitance miss, output setup -0.027 ns and shift hold -0.331 ns (the buffer ECO's shift repair missed that path), with the clock items as before. `scripts/fill_metal.py` fills the core's metal more densely (5 of 24 low density windows left on release1's layout). Release3's GDS has not been through the decks.
* `make signoff` from a clean checkout: a clone of `971c09a` (release3's flow) ran it to the end in 5 h 50 min at 8 threads (flow 4 h 13 min, then the whole `signoff run`, the netlist checks and the own checks) and exited 2 on its misses, which matched release3's figures to the last digit. No clean run of the current flow has ended: one of `b347b39` was stopped at stage `5_3` to free the cores for releases 6 and 7, so the flow of this commit has run its last four stages only from release4's `5_11` database (by hand and with `make -o`, `runs/release5.rst`).
* The locked limits plan 62,000 cells, twice the requirements' 31,000 (row `planned_cells`).
* The routing check counts the I/O cells' TopMetal2 bond pads as signal routing above Metal5. That row starts with `tool:`; the router's own report stands in for it and shows every signal wire on Metal1 to Metal5.

Run records and the run table are in `runs/`.
