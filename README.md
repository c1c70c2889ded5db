# piculet-are

piculet-are is the all-reduce engine on the I/O die of a multi-die training package.
It sums the gradient chunks of six compute dies in BF16, reduces the sum around a ring of packages, and sends the result back to every die.
It is built in ASAP7 at 1,060 MHz as an L-shaped top level with eight hardened port partitions (four west-facing `are_port_w`, four south-facing `are_port_s`), the crossbar, scheduler, multicast and configuration logic, and fourteen SRAMs.
Two link-rate modes (`func_full`, `func_compat`) and scan shift (`scan_shift`) are to close on one layout.

<img src="runs/are_top_final.png" width="320" alt="Routed are_top: the L-shaped top with the four west and four south partitions, the staging banks and the scheduler SRAMs, and the top's cells">

The picture is the routed top level, drawn by `flow/picture.py` from its final layout (run 75, on the mended RTL and the partitions of runs 63 and 64): the partitions and SRAMs drawn as plain blocks, the top's cells in blue.
The routed partitions' own pictures are `runs/are_port_w_final.png` (run 63) and `runs/are_port_s_final.png` (run 64), both signed off, and `runs/are_top_place.png` is the top placed on them (run 65).

## Status

The design is **not signed off**: both port partitions are signed off on the layouts that `make` now builds (are_port_w run 63, are_port_s run 64), and the top level is not.
**RTL freeze is declared at commit 6882f4e**, the port's reset fixes: from there an RTL change needs a reason from a report, a review or a failing test, and the coverage check runs in CI.
Three RTL changes have followed: the sum slice's ready into flops only (commit 62185b6) and the top's discard and abandon copies with the transmit word select (commit 4e3b75f), both on timing reports, and the mends of commit eef04bd on three failing directed simulations (RTL repairs).
The mends make the transmit FIFO's zero fill follow the data flits left after the cycle's launch, so a packet that leaves whole as a core reset reaches the link side is not followed by zero flits; give the link clock mux's turn in reset to the clock that `lnk_rate` selects, so that at power-up at `lnk_rate` 0 a start flag and select that are not yet reset no longer give the compatibility gate the turn (the mux's own synchronizers and enables still can, as the open list says); and clear `run` on an abandon only when a port reset caused it, so that CTRL `run` 0 and `run` 1 in one CONFIG packet restart the schedule.
The same commit holds the partitions' link outputs 40 ps after the edge at the partition edge, as the requirements give, in place of 30 ps.

**Partitions.** Both were built from synthesis on the mended RTL, on an empty build folder (runs 63 and 64, at commit eef04bd; `make` at later commits takes the same stages, since commits 70a2672 and 7e1c955 change only comments and the synthesized netlists are byte for byte the same).
Each meets every clock in all three modes by the flow's own report (setup +10.0 ps and +10.2 ps at SS, hold +5.0 ps and +4.7 ps at FF), and its whole `signoff run signoff/NAME.toml -j 3 --record` ends in SIGNOFF PASS with 26 checks passed, lvs, drc, slack in all three modes, electrical, clocks, crossings, equivalence, gatesim, coverage, mutants and ir among them, and signoff/pending holds no row of either. Both whole runs were made again on the same layouts at commit 7e1c955, whose comment in `are_port_clock` sign-off's levels check counts as a change of input though the synthesized netlists are byte for byte the same, and both end in SIGNOFF PASS again with the same figures.
On the same layouts the project's own scripts pass: `make measure-clocks` and `measure-cells` on the partitions, the scan flush of all eight chains and the four-state reset simulation of each, the link clock mux switch test and the link reset release test at SS and FF (Port partitions on the mended RTL).
The command's notes stand beside the verdict: its drc deck runs on 36 of the die's 132 windows, asap7 has no LVS deck (lvs traces metal and vias to the cells' pins), ir is static with ideal supplies at the partition's pins, and its mutants check runs only the zero-delay bench.

**Top.** The top was laid out again on the views of runs 63 and 64, through the GDS: run 65 (`make THREADS=8 top-final` from synthesis at commit 70a2672) placed it, built its tree and routed it with no overflow, no router violation and no detour; its ECO's first round followed (run 67), and threshold swaps, the final stage and the GDS (run 68). The top's OpenROAD sessions of runs 65 to 68 ran on four threads, its `TOP_THREADS`, which `THREADS` does not set.
The threshold swaps (`flow/top_swap.tcl`, commit e05f047) change only cell flavours, which share footprint and pins, so no wire changes: on run 65's route stage they alone took setup from -95.7 ps over 363 endpoints to +10.0 ps with 422 cells (run 66), and on the ECO's first round from -128.5 ps over 299 endpoints to -10.4 ps over 5 with 320 cells. The ECO's second round did not converge on this layout, so the flow takes one round by default (`TOP_ECO_ROUNDS`, commit 34374a7).
The last repair (`flow/top_fix.tcl`, commits 92aff2f, fc8eaf2 and 27ad598) edits only what sign-off's modes and corners fail: each mode's hold paths under 5 ps at SS, TT and FF, each in a session of its own; setup and electrical repair on the failing endpoints; load splits on the nets that extraction puts over the slew limit; a hold leg on each listed path; then a route of the whole top on its guides, since routing only the changed nets stopped three times on pins that no edit touched (DRT-1231); and, after its last round, a faster flavour for a clock gate whose enable still misses setup, kept only where the top's worst setup rises and its worst hold does not fall. Its first round is run 69 and its second run 70 (Top level: repair after routing, sections The last repair and Second round).
On run 70, the second round, lvs found three shorts of top wires into `are_port_w`'s own metal, because each partition's abstract, written at its floorplan stage, leaves bands along two edges unobstructed where the routed partition has wires. A mend stage now follows the last repair (commit d989850): `flow/block_abstract.py` writes each partition's block abstract, whose obstructions also cover its routed shapes and which sign-off reads, and `flow/top_obstruct.py` adds them to the routed top, lists the top nets with wires in the bands, and moves the cells of `flow/top_moves.txt`; one more round of the last repair then takes those nets' wires off and routes the whole top again (Top level: repair after routing, section The partitions' abstracts). Run 75 is its result and the top's final layout.
By the final stage's own report, extracted, run 75 meets core_clk setup with +0.5 ps and hold with +6.9 ps at SS and +5.2 ps at FF, meets every link clock with at least 90.7 ps, and has no pin over the slew limit and no detour; no top wire is left in a band, and its route left one violation, the M6 short of `net27533` against `u_port1`'s obstruction at x 116.94 um that runs 42, 47, 60, 67, 68, 70 and 74 also had and run 69 did not.
Sign-off on run 75, by groups with `--only` on a copy of its final files (Top level: repair after routing, section Sign-off on run 75): lvs passes (no short, no open net; its only failed item was run 70's pending row, since removed), slack passes all 54 items (setup +0.6 ps, hold +4.5 ps, every mode at SS, TT and FF), corners, parasitics, size, structure, equivalence, rtl, gatesim (24 of 24), crossings, placement, grid, macros (19 of 19) and levels pass, electrical passes but for the port_buffers 'tool:' row, and routing fails only on the M6 short, a row of signoff/pending.
Power (338.9 mW on the bench's workload) and ir (1.12% of drop on VDD and 0.90% on VSS, against 2%) pass on run 75 too.
Clocks, sdc, constrained and exceptions passed on run 70 and were not run on run 75, whose netlist adds five hold legs to run 70's and moves one repeater. Lock, design, size, bench (32 of 32), coverage and mutants pass on the same RTL (run 68's function group, and in CI); drc has run on no top layout, and antenna is N/A on this kit.
So the top is not signed off: the M6 short stands, drc has no verdict, and the whole run has never completed.
The top's whole `signoff run` has never completed: its drc alone takes about 6.5 hours.

The table gives the targets of the specification against what has been measured, with the run that measured each figure.
The partitions' figures come from runs 63 and 64, on the mended RTL; the top's from runs 65 to 75 where they have them, the final layout being run 75, on the flow of commit d989850; commit 9982290 lists the floorplan's obstruction beside the larger one in the block abstracts, as run 75's database holds them, and changes a comment among the mend stage's inputs, so `make` redoes that stage. Figures marked run 70 were measured on the layout before the mend stage and not again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps, met | partitions met: +10.1 ps (are_port_w) and +12.6 ps (are_port_s) by sign-off, all three modes. Top: +0.5 ps, final and extracted, by the flow's report (run 75); +0.6 ps by sign-off on run 75 and +1.1 ps on run 70, every mode; -3.9 ps over 1 endpoint by sign-off on run 69; -95.7 ps over 363 at the route stage before the ECO (run 65). Flat across the hierarchy: -26.3 ps over 69 endpoints, all into `u_port0` but one, a row of signoff/pending | signoff slack, runs 63, 64, 69, 70 and 75; runs 65 and 75 (the run table in runs/); `make measure-flat` on run 70 |
| Link clocks, setup at SS | 1,000 / 1,333.3 ps, met | met on both partitions at both rates and every corner; the top's link groups met, +90.7 ps at worst, final and extracted (run 75) | signoff slack, runs 63 and 64; run 75 |
| Hold, every corner and mode | met | partitions met: +5.0 ps (are_port_w) and +4.7 ps (are_port_s) at worst. Top: +6.9 ps at SS and +5.2 ps at FF, final and extracted (run 75); met in every mode and corner by sign-off on runs 75 and 70 (+4.5 ps); met in all nine modes and corners by sign-off on run 69 (+1.7 ps at FF). Flat across the hierarchy: -10.3 ps at SS and -6.5 ps at FF (func_full, func_compat), -10.2 and -7.2 ps (scan_shift), at the top's chain slices, a row of signoff/pending | signoff slack, runs 63, 64, 69, 70 and 75; run 75; `make measure-flat` on run 70 |
| Ring throughput (`ring_permille`) | 1000 | 1000 | bench workload in signoff's bench check, runs 63 and 64 |
| Ring cut-through | 10 core cycles at most | 8 by design (FIFO read, three add stages, port output, one top register, P7 input, FIFO write) | port and top RTL, not yet measured by the bench |
| Utilization | 58% partitions, 52% top | 56.1% (are_port_w) and 55.4% (are_port_s); top 51.7% of the L, routed | `make measure-cells` on runs 63, 64 and 70 |
| Channels between partitions | 12 um at most | 5.41 um (west column) and 5.63 um (south row) | `make measure-cells` on run 70 |
| SLVT share | 25% of cells at most | 1.39% (are_port_w) and 1.73% (are_port_s); top 1.07% (671 of 62,808 cells), the engine 1.48% | `make measure-cells` on runs 63, 64 and 70 |
| Link tree insertion and skew | 420 ps, 80 ps | 369.4 to 402.8 ps with 33.4 ps of skew (are_port_w), 373.5 to 404.0 ps with 30.5 ps (are_port_s), full rate; 368.8 to 402.2 ps and 373.2 to 403.7 ps at the compatibility rate | `make measure-clocks` on runs 63 and 64 |
| core_clk insertion and skew | 595 ps, 100 ps across the hierarchy | partitions from the pin: 329.9 to 361.6 ps (are_port_w, 31.6 ps of skew) and 312.1 to 342.0 ps (are_port_s, 29.9 ps). The hierarchy spans 575.4 to 693.7 ps, 118.3 ps, and misses both limits (the top's own registers the latest); a row of signoff/pending | `make measure-clocks` on runs 63, 64 and 75 |
| Static IR drop | 1% partition, 2% top | partitions pass signoff's ir check: 0.83% (VDD) and 0.38% (VSS) on are_port_w, 0.54% and 0.43% on are_port_s; top 1.12% (VDD) and 0.90% (VSS) | signoff ir, runs 63, 64 and 75 |
| Link clock mux pulses | none under 450 ps | shortest 484.6 ps at SS and 494.9 ps at FF (are_port_w), 484.7 and 494.8 ps (are_port_s), 10 switches each way, every word received and sent | `make switch` on runs 63 and 64 |
| Scan chains | eight a level, flushed | partitions 8 chains of 1,014 to 1,016 flops, flushed clean; top 8 chains of 9,135 to 9,152 flops, 10,252 shift cycles, 8,878 bits compared with no mismatch | `make scan-flush-port_w`, `scan-flush-port_s` on runs 63 and 64; `make scan-flush-top` on runs 70 and 75 |
| Four-state reset | no control output unknown after reset | pass on both (port up 23.4 and 34.7 ns after release); the top passes (no control output unknown from 135.0 ns on, every link up 34.7 ns after release) | `make reset-x-port_w`, `reset-x-port_s` on runs 63 and 64; `make reset-x-top` on runs 70 and 75 |
| Cells | 25,000 a partition, 18,000 top logic, 218,000 in all | 41,285 and 41,465 routed partitions; top 62,835 routed, 7,359 of them hold cells, without taps and fillers | runs 63 and 64; run 75 |

Figures that rest on the fakeram macros rest on their typical-only timing model and are estimates.

### Closed and open

In place: the interface specification, the plan, the design review, the bench (twelve runs at the top, all passing, which cover every link cycle of the two windows in which the Interface specification allows either outcome, and a partition bench of six runs in each partition's configuration; signoff's coverage check passes and runs in CI), the protocol models (`make model`, the scheduler with the RTL's eight slots), the flow from synthesis to GDS at every level with content-hashed stages, the designed clock trees, hold repair in every mode in the partitions, the partitions' views from their routed layouts, one corner a session, the switch test, the release test, the scan flush and four-state simulations, the measurement scripts of `flow/measure`, both partitions signed off on the mended RTL, and at the top repair at global route, a post-route ECO with the clock tree held through every repair, threshold swaps on the routed wires that change no wire (`flow/top_swap.tcl`), the last repair on only what sign-off's modes and corners fail, in rounds, each routing the whole top again (`flow/top_fix.tcl`), and a mend stage that brings in the partitions' block abstracts, which cover their routed shapes, and routes the top around them once more.
Open, in the order of the work:

- The top's routing check and drc. Run 75's route left one M6 short of a top net (`net27533`) against `u_port1`'s obstruction at x 116.94 um, the west partitions' edge: the via by which the net turns from the M7 track 20 nm inside the edge to M6, since the top routes on nothing above M7. Runs 42, 47, 60, 67, 68, 70 and 74 had it, and run 69's whole route did not. Routing the net again alone with the cut layers (run 71) and M7 too (run 72) barred along the edge, moving its repeater east of the edge (run 75) and barring V6 along every partition edge in a whole route (run 76, 7 violations) did not remove it (Top level: repair after routing, sections A trial mend of the M6 short and The partitions' abstracts). The short is a row of signoff/pending. drc has no verdict on any top layout.
- The top's stages up to the last repair read the partitions' floorplan abstracts, and only the mend stage adds the obstructions of the routed partitions (`flow/block_abstract.py`). A layout of the top from its floorplan should read the block abstracts throughout; that takes the whole top flow again and has not been done.
- The top's core tree across the hierarchy misses both limits: 575.4 to 693.7 ps, a span of 118.3 ps, against 595 ps and 100 ps (`make measure-clocks` on run 75; run 70 read 575.7 to 693.1 ps, and run 46 575.2 to 685.6 ps, before the RTL repairs). The top's own registers reach the latest (`gather_transmit.write_data`, 693.7 ps), the SRAM clock pins span 609.1 to 679.9 ps and the partitions' registers 575.4 to 622.3 ps; every partition's own link and core trees pass. The miss is a row of signoff/pending (`measure-clocks`).
- Flat timing across the hierarchy misses on run 70 (`make measure-flat`, Top level: repair after routing, section The project's scripts on run 70): core_clk setup -26.3 ps over 69 endpoints at SS, all on paths from the top's registers into `u_port0` but one, and hold -10.3 ps at SS and -6.5 ps at FF (-10.2 and -7.2 ps in scan_shift) at the top's chain slices, where sign-off's slack on the partitions' timing views meets the same paths. A trace of the worst two paths finds the views optimistic (Top level: repair after routing, section Flat timing against the partitions' views): by 45.1 ps on the setup path, because the views' setup values take no account of the 92 ps of slew that the top delivers at the pin (31.1 ps) and carry no OCV derate (22.6 ps), and by 13.1 ps on the hold path, because the views' clock-to-output arc holds the late value only (12.3 ps). So sign-off's timing at the top is optimistic on paths that cross a partition's edge. The mend is a view written with the top's slews, derated checks and early and late clock-to-output arcs, and a top repaired on it; neither has been made. The miss is a row of signoff/pending (`measure-flat`), and run 75 was not measured flat.
- The top's electrical port_buffers item, a 'tool:' row of signoff/pending: sign-off reads each partition as its timing view and counts the 4,152 top ports wired straight to partition pins as meeting logic with no buffer, where `make measure-ports` shows a buffer behind every such pin (run 70: 87 ports meet a buffer at the top, 4,152 a buffered partition port, 16 a partition's clock input, none fails). Tried again with signoff 1.6d on the final layouts of runs 69 and 70, it read the same 4,152 ports; `make measure-ports` passes on run 70.
- The top's whole `signoff run` has never completed. The attempt on the first pass was ended by the out-of-memory killer in drc, which alone takes about 6.5 hours; the run needs the machine to itself (about 40 GB) and about seven hours, more than a session leaves after a layout. On runs 68 to 70 and 75 its checks ran in groups with `--only`, each ending in SIGNOFF PARTIAL or, on run 69, FAIL (Top level: repair after routing, sections Sign-off on run 68, 69, 70 and 75); on run 75 clocks, sdc, constrained and exceptions were not run again, and drc has run on none of them. The scan flush and the four-state reset simulation pass on run 75's netlist.
- Power-up from every start state. The mend of the mux's turn holds from the start state of the bench's `power_up` run, but not from every start state. In 20,000 random power-ups of are_port_w for each rate and start (`python3 tests/cases/power_up/run_power_up.py --runs 20000`, outside CI; RTL repairs, section Random power-ups), no link output was sampled high at the ninth edge on the mended RTL (14 of 40,000 at `lnk_rate` 0 before it), but the outputs changed off the selected clock's edges in 8.7% to 75% of the power-ups, on both versions: at `lnk_rate` 0 the compatibility gate still opens in reset where a stage of `mux_c_rate_sync` or `mux_c_reset_sync` powers up holding its turn, at `lnk_rate` 1 the full-rate request still holds the random start flag and opens its gate in 77% to 92% of the power-ups, and where both enables power up at 1 (about a quarter) both gates stay open until the stop, for up to 8.0 ns, with link clock pulses down to 0.05 ps in reset. The Interface specification's rule that the link pins change only on the selected clock's edges is therefore not met at power-up. By reading the RTL, taking the start flag out of both requests while `lnk_rst_n` is low would remove the `lnk_rate` 1 case; that change has not been made, because it would take both signed-off partitions through layout and sign-off again. Enables that power up at 1 cannot be mended by synchronous logic.
- One mutant survives sign-off's mutants check on each partition, `'~|f_active' stuck at 0` in the link clock's stop logic, which no zero-delay simulation can show at the partition's pins; the timed release test kills it (`make release-case-mutant` on run 63: `lnk_clk_ready` early at 7 of 12 offsets at SS and 5 at FF). Two mutants survive at the top and are argued, not tested, to be invisible at the pins: `lane_add` reset to 1 in the header parser and `'~|c_active' stuck at 0` (Port partitions to GDS, fourth pass, section Bench). The inverted test mux input is caught only by the test-mode bench, which a release run does not count.
- The bench's `rate_switch` run also changes `lnk_rate` back once `lnk_clk_ready` has fallen, which the Interface specification now forbids, and the Murphi models allow that change back and hold the link reset until the clock has stopped rather than for twelve edges (Protocol models, Decisions).
- A CONFIG packet that starts 13 to 23 link cycles after a core reset rises and whose header a port drops while it applies the later writes would leave the schedule as the whole packet does, so the reset_core run sees that case only when the port also loses the framing.
- The Integration notes' hand-off target, `make views`, does not exist: the views stand in each level's build folder under the flow's names (`6_final.gds`, `6_final.v`, `6_final.spef`, the partitions' `*.block.lef` and timing views), and nothing collects them into `build/<level>/views/` yet.
- The top bench holds the twelve runs that sign-off allows, so the core reset sweep runs only in the partition bench. The bench has no ring of real engines, and the scheduler model fills its table only with one word a chunk and no MIDDLE entries (Protocol models, Sizes).

## Tools

The project's sign-off is the machine's `signoff` command; only SIGNOFF PASS counts as signed off.
The flow uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator and Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
`make model` needs Debian's `rumur` and a C compiler.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: reference model tests, generated vectors, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench,coverage` on each partition (the partition bench runs only under coverage and mutants), the flow of are_port_w through global placement with its checks, the floorplan and scan check, and `signoff run --early` on every level |
| `make` | every result so far: each level through placement, the partitions' timing views and the pictures |
| `make port_w-final`, `port_s-final`, `top-final` | one level to GDS (clock tree, routing, post-route ECO, filler, extraction, GDS; the top also repairs at global route, swaps cell flavours on its routed wires after the ECO's round, runs the last repair of `flow/top_fix.tcl` on the endpoints that any mode misses with a route of the whole top on its guides, and ends with the mend stage, one more such round on the partitions' block abstracts and the moves of `flow/top_moves.txt`; `TOP_ECO_ROUNDS=2` adds the ECO's second round); each stage reruns only when the content of its inputs changes. The top's OpenROAD sessions take `TOP_THREADS` threads (4 by default, in `flow/are_top.mk`), which `THREADS` does not set: `make THREADS=14 TOP_THREADS=14 top-final` |
| `make port_w-views`, `port_s-views` | a partition's timing views from its routed layout, one corner a session |
| `make signoff` | every level to GDS, the whole `signoff run` of each level (partitions first), then the project's own scripts: `make measure`, `make netlist-sims` and `make switch` |
| `make measure` | clock insertion and skew of every tree, utilization, channels, SLVT share and hold padding, buffers at the top's ports (`make measure-ports`), and flat timing across the hierarchy (`flow/measure`) |
| `make netlist-sims` | the scan flush of every chain and the four-state reset simulation, on each level's final netlist |
| `make switch` | the link clock mux switch test on both routed partitions at SS and FF |
| `make release-port_w`, `release-port_s` | the link reset release test on a routed partition at SS and FF, releasing `lnk_rst_n` across the link tree's insertion; `make release-case-mutant` is its bad input |
| `make model` | the Murphi models of the link protocol and the scheduler (outside CI, about thirteen minutes) |
| `make early` | `signoff run --early` on every level |

`.ci/run` installs what the checks use and calls `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `port/` (the partition), `top/`, `lib/` (wrappers of synchronizers, clock gates, clock muxes and SRAMs) |
| `tb/` | the top-level bench; `tb/models` holds simulation models of the fakeram macros, `tb/netlist` the scan flush and four-state reset simulations, `tb/switch` the switch test, `tb/release` the release test |
| `model/` | Python reference model, and the Murphi models in `model/murphi` |
| `tests/cases/` | vectors and flow cases that the project writes, with their generators |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, the floorplan and scan check; `flow/measure` holds the measurement scripts and `flow/switch` the switch test's netlist and SDF scripts |
| `mk/` | make fragments: the protocol models, the measurements, the netlist simulations, the switch test and the release test |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for `signoff` |
| `doc/` | Design plan, Interface specification, Timing budgets, Design review, Protocol models, Integration notes |
| `runs/` | the run table, run records and layout pictures |
