# Trunkfish-VTSAR

Trunkfish-VTSAR is an STS-12 VT1.5/VC-12 fabric segmentation-and-reassembly
chip in IHP SG13G2. It sits between an STS-12 framer (8-bit Telecom bus at
77.76 MHz) and a cell switch fabric (16-bit bus with credit flow control) on a
grooming-shelf line card. On ingress it interprets the V1/V2 pointer of each of
the 336 VT1.5 (or 252 VC-12) paths and packs their bytes into 18-byte cells; on
egress it writes the cells into per-path elastic stores, regenerates the
pointers and maps the paths onto the outgoing Telecom bus. The core runs at
116.64 MHz with 11 SRAM macros inside a 90-pad ring.

![vtsar_chip, release10: routed, sealed and filled (scripts/gds_image.py on its GDS, which release11's equals but for its dates)](doc/images/routed.png)

The chip is **not signed off**. The frozen RTL has been taken to a sealed
and filled GDS through the flow's ECO stages. The release layout, release11
(`runs/release11.rst`), is one uninterrupted `make signoff THREADS=14` of
`5bb04db` in a fresh clone with an empty build folder: 4 h 01 min from
synthesis through the GDS, the whole `signoff run` and the netlist and own
checks. Every database it built equals release10's byte for byte, and its
GDS equals release10's but for the dates. Its whole `signoff run` ends in
SIGNOFF OPEN: every check passes (timing in both modes at all three
corners, the electrical limits, clocks, DRC with the main and density
rules, LVS, IR, power, gate-level simulation, mutants, the run record and
the rest) except the `tool:` routing row, where the check counts the
bond-pad ports as routing. The kit's extra DRC rules are left out as in a
release run (`signoff/vtsar_chip.toml`); release9 ran them clean.
`runs/signoff.csv` holds the 17 main figures of release9's run (generated
by `signoff run --record`, through `make signoff SIGNOFF_ARGS=--record`;
remake it the same way after a change that moves them), and release11's
run lies within 2% of them. The project's own clock-target and clock-trunk
checks still miss (see the status below and `signoff/pending`).

## Targets and results

The table lists each target of the specification against the measured figure,
with the commit and run that gave it.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Paths carried at full load | 336 VT1.5 | 336 (`FIGURE carried_paths`), 252 VC-12 | 198bfc9, `signoff --only bench`, runs workload and vc12 |
| Bench runs | all pass, 40 s in all | 5 of 5 pass; 79 s of runs in all in release11's whole `signoff run` (missed; 93 s in release10's, 81 s in release9's, 66 s on a lighter load) | 5bb04db, release11's whole `signoff run` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 9de0a6c, same run |
| Line and branch coverage | 90% | 97.9%, 96.8% | 9de0a6c, same run |
| Murphi models | no error in 5 min | link 3,575,904 states, 57 s; pipeline 3,391,008 states, 42 s | fdb86c2, `make model` |
| Logic cells at synthesis | about 31,000 | 32,055 (`CDC_FIFO_DEPTH` 32) | 8deb38d (RTL freeze), run release1 |
| Utilization after placement | 53% | 53.87% | c81acff (frozen RTL), CI flow run |
| Placed setup WNS, slow corner, planned latencies | core >= -0.43, line and fabric >= -0.64 ns | core +0.462, line +0.172, fabric +4.998 ns | c81acff, `flow/timing.tcl` on the CI flow run's placed database |
| Egress output budget | 6.2 ns | +0.172 ns slack (placed) | c81acff, same run |
| Fabric transmit output budget | 5.2 ns | +0.488 ns slack (placed) | c81acff, same run |
| Setup and hold, every mode and corner (sign-off) | >= 0 | pass in both modes at all three corners: setup +0.107 ns (registers, slow), +0.023 ns (output `egress_spe`), hold +0.044 ns (fast) | release11 (clean `make signoff` of `5bb04db`, 14 threads), whole `signoff run`; release10 the same |
| Slew, capacitance, fanout (sign-off) | Liberty limits | 0 pins over in both modes at all corners | same |
| Port registers from the mean of their clock's registers (sign-off) | 500 ps | line_clk 0.436 ns, fabric_clk 0.196 ns, core_clk 0.082 ns at most (slow) | same |
| Clock pin slew at typical (sign-off) | 150 ps | 134.8 ps at worst (`egress_context/result_path[7]`'s register) | same |
| Antenna, placement, grid, parasitics, corners, macros, SDC, exceptions, constrained, crossings, equivalence, structure, gate-level simulation, RTL match, mutants | pass | pass | same |
| Workload power | reported | 82.65 mW (sum of the instances' power in the sign-off power report) | same |
| Static IR drop | 1.6% (17.3 mV) | VDD 0.72% (7.74 mV), VSS 0.63% (6.85 mV) | same |
| DRC, LVS | clean | clean (DRC: the kit's main and density rules, every density window filled; LVS 26 of 26 items) | same; release9 also ran the kit's extra rules, clean (863 rules); release4 to release8 clean |
| Supply electromigration | 0.336 x DCCURRENTDENSITY | 0.868 of it at worst (Metal1 followpin of VSS, 0.292 mA/um), vias 0.165 at most | release11 (as release10), `make check-supply-em` on its sign-off run's currents |
| SRAM clock advance | 0.8 to 1.0 ns | 0.845 to 0.995 ns at 15 of 17 pins, 1.079 and 1.078 ns at the two cell assembly SRAMs (missed) | release11 (as release10), `make check-clock-targets` |
| Egress register clock after the `line_clk` edge at the port | 1.1 ns | 1.365 ns at the latest, all 11 registers over (missed) | same |
| Clock trunks, pad to first buffer level | double width, charging current under the limit | current under the limit on every trunk net; width missed at the pin tapers of the pad nets and of `line_clk_core`, and on the egress repeaters' register nets | release11 (as release10), `make check-clock-trunks` |
| Utilization | 53% after placement | 53.87% placed; 57.48% on the final layout with tree, repair buffers and diodes (reported) | release11 (as release10), `make check-utilization` |
| Scan shift, memory BIST, four-state reset on the final netlist | pass | pass: 8 chains of 989 (5), 987, 540 and 1,207 flops shift out after exactly their length, `bist_done` 13,323 core cycles after `bist_start` with `bist_fail` 0, no unknown control output in 10 us | release11, release9 and release8, `make netlist-checks` in their `make signoff` |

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
| `make signoff` | the whole flow from a clean checkout (`FLOW_THREADS`, default 14, pinned in every stage's stamp), the full `signoff run` (`-j THREADS`, with `SIGNOFF_ARGS` such as `--record`; the kit's extra DRC rules left out, as in a release run) and the netlist and own layout checks |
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
* Open in the function: the five bench runs took 79 s in release11's whole `signoff run` (93 s in release10's, 81 s in release9's, 90 s in release7's) against the 40 s allowed (row `bench_seconds`). A profile of the workload run (callgrind, one run) puts 91% of the instructions in the RTL model, much of it in the triggers of its 178 clock gates at every edge of the three clocks, and under 1% in the testbench, so no change to the testbench alone can reach 40 s. They simulate 16.9 ms, of which `pointer_events` needs 4.7 ms to reach LOP-V after eight superframes of invalid pointers, and every other run needs about 1.2 ms before its paths are carried. The one surviving mutant inverts the clock of one transmit FIFO entry, whose inputs are held by flops through the whole cycle, so no zero-delay simulation can tell it apart.
* Back end, release11 (`runs/release11.rst`): one `make signoff THREADS=14` of `5bb04db` in a fresh clone with an empty build folder ran from synthesis to the end of the own checks in 4 h 00 min 46 s (44 min to the routed database, 2 h 22 min of ECO stages, 12 min of final stage and GDS, 38 min of `signoff run -j 14`, 4.5 min of netlist and own checks). Its 27 databases equal release10's byte for byte and its GDS equals release10's but for the dates in its BGNLIB and BGNSTR records; its sign-off figures equal release10's but for the bench time (79 s). `make` ended with status 2 on the two own checks that miss (clock targets and trunks); the `signoff run` ended SIGNOFF OPEN on the `tool:` routing row alone, and the netlist checks passed.
* Back end, release10 (`runs/release10.rst`): `flow/settings.tcl` now repairs antennas only in the last two ECO stages (5_16 and 5_17). In release8 twelve antenna rounds in the intermediate stages each cost a whole detailed route, about two hours in all; an intermediate stage's diodes serve no later stage, since each stage routes again only the nets it touches. release10 ran `1077b5d`'s stages 5_3 to 5_17, the final stage and the GDS on release8's results up to `5_2_route.odb` (which those stages do not touch, and which a clean build repeats byte for byte): the ECO chain took 2 h 52 min (release8 with release9's 5_17: 4 h 20 min), with 17 detailed routes instead of 27. Its whole `signoff run -j 14` took 48 minutes and ended SIGNOFF OPEN on the `tool:` routing row alone: setup +0.107 ns (registers) and +0.023 ns (output `egress_spe`), hold +0.044 ns, 0 electrical misses, port registers within 0.436 ns of their clock's mean, clock slew 134.8 ps, DRC clean (main and density rules), LVS 26 of 26, IR 0.72% and 0.63%, power 82.65 mW, record 19 of 19 within 2% of release9's figures. `detailed_route -no_pin_access` was tried to save the pin access of each ECO route and stopped (abort in the router's guide processing) on a stage that adds cells, so it is not used.
* Back end, releases 8 and 9 (`runs/release8.rst`): release8 is a clean `make signoff` of `5c20606` at 14 threads (flow and GDS in 5 h 38 min). The session that started it ended in its sign-off run; the same checkout, moved on by commits that change only documents, the run record and `signoff/pending`, ran `make signoff` again, which found every flow stage and the GDS up to date by their content stamps and ran the whole `signoff run`, the netlist checks and the own checks. It ended SIGNOFF OPEN on four misses that release7 (built at 8 threads) does not have, each then in `signoff/pending`: `bist_fail` output setup -0.100 ns behind a hold buffer, `bist_done` -0.040 ns, one SRAM data pin at 0.639 ns of slew (0.595 ns) and one register output at 308.9 fF (300 fF); DRC, LVS, IR, power and the rest passed. The last ECO stage 5_17 (`flow/eco_last.tcl`) gives such a port a driver of its own ahead of the hold buffer, clocks a short port register one leaf buffer earlier where its slacks and the port-register limit allow, and buffers a driver over its slew or capacitance limit. release9, release8's flow results with stage 5_17, final stage and GDS rebuilt by `make signoff` at `e40f2ac`, passed its whole `signoff run` but for the `tool:` routing row: setup +0.018 ns (registers) and +0.015 ns (outputs), hold +0.051 ns, 0 electrical misses, port registers within 0.436 ns of their clock's mean, clock slew 131 ps, DRC clean, LVS 26 of 26 items, IR 0.71% and 0.63%, power 82.68 mW. A clean `make route` of `e40f2ac` at 14 threads rebuilt `5_2_route.odb` byte for byte equal to release8's. `FLOW_THREADS` now defaults to 14.
* Back end, releases 5 to 7 (`runs/release5.rst`): four more ECO stages on release4's routed database. The trim ECO (`flow/eco_trim.tcl`) resizes the `bist_done` register, splits 21 drivers near their load limit and gives five slow clock leaves a twin buffer for their far loads; the slew ECO (`flow/eco_slew.tcl`) sizes up the two SRAM address buffers over their slew limit; the twin ECO (`flow/eco_twin.tcl`) gives the reset synchronizer and one leaf buffer, 450 um from their clock buffer, a twin; `flow/eco_close.tcl` repairs hold and setup after each. release6's whole `signoff run` passed every check but the clock slew of that one pin (196 ps at typical), DRC (clean), LVS, IR (VDD 0.72%, VSS 0.63%), power (82.65 mW), gate-level simulation and mutants included. release7, the flow's layout at 8 threads before stage 5_17, then passed its whole `signoff run` but for the `tool:` routing row and the run record: setup +0.015 ns, hold +0.035 ns, line port registers within 0.436 ns of the mean, clock slew 130 ps at worst, DRC clean, LVS 26 of 26 items, IR 0.72% and 0.63%, power 82.66 mW, gate-level simulation and mutants. The scan shift, BIST and four-state scripts pass on both final netlists.
* The own layout checks on release11 (`make own-checks`), as on release7 to release10: supply electromigration passes at 0.868 of the limit (Metal1 followpin of VSS); clock trunks miss at the pin tapers and on the egress repeaters' nets; 15 of 17 SRAM clock pins lie within 0.8 to 1.0 ns and the cell assembly SRAMs at 1.079 ns; the egress registers are 1.365 ns after the pin against 1.1 ns (review R8).
* Back end, release4 (`runs/release4.rst`): the clock ECO (`flow/eco_clock.tcl`) removes buffer levels of the line clock register tree and delays the ingress and fabric transmit clock buffers, so the line port registers lie within 0.436 ns of the line_clk mean (sign-off, slow). The last hold ECO (`flow/eco_close.tcl`) mends shift hold at the scan inputs. Its whole `signoff run` passes DRC with every density window filled (`scripts/fill_metal.py`), LVS, IR (VDD 0.721%, VSS 0.633%), power (82.66 mW), gate-level simulation, the RTL match and mutants. Open: `bist_done` output setup -0.020 ns, 2 capacitance pins at 301.5 fF (limit 300), and 4 clock pins at 201 ps (limit 150 ps) on a leaf net split by an SRAM. The crossings and constrained checks failed in that run on a false path of the SDC and pass with the committed SDC (rerun of the checks that read it).
* Back end: run release2 took the frozen RTL from a clean build folder through every stage to a sealed GDS with the kit's metal fill and the project's Activ and GatPoly fill (`runs/release2.rst`). Its whole `signoff run` passes lock, design, size, structure, antenna, placement, equivalence, bench, parasitics, grid, coverage, corners, macros, constrained, exceptions, SDC, power, IR, gate-level simulation, the RTL match and mutants. Open: one output port 0.053 ns short and one scan input 0.348 ns short of hold in shift mode (slack), 25 slew and 24 capacitance misses on drivers with no larger size (electrical), the line port registers 0.864 ns from their mean and 14 clock pins with a 210 ps slew at typical (clocks), the crossing entry for the FIFO pointers' top bit (now corrected and passing alone), and the routing row below. DRC and LVS had not finished when this was written.
* The committed flow goes two ECO rounds further (release3): `flow/eco_fix.tcl` buffers the 37 slew, capacitance and port drivers, and `flow/eco_final.tcl` splits and resizes after it. On release3, `signoff --only` leaves one capacitance miss, output setup -0.027 ns and shift hold -0.331 ns (the buffer ECO's shift repair missed that path), with the clock items as before. `scripts/fill_metal.py` fills the core's metal more densely (5 of 24 low density windows left on release1's layout). Release3's GDS has not been through the decks.
* `make signoff` from a clean checkout: release11 ran it to the end in one piece in 4 h 01 min at 14 threads (`5bb04db`); before it, a clone of `971c09a` (release3's flow) ran it in 5 h 50 min at 8 threads, release8 ran in two invocations in one checkout, and release9 and release10 in folders seeded with release8's flow results.
* The locked limits plan 62,000 cells, twice the requirements' 31,000 (row `planned_cells`).
* The routing check counts the I/O cells' TopMetal2 bond pads as signal routing above Metal5; signoff 1.6d, tried again on release9's, release10's and release11's databases, still counts the same 72 ports. That row starts with `tool:`; the router's own report stands in for it and shows every signal wire on Metal1 to Metal5.

Run records and the run table are in `runs/`.
