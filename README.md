# piculet-are

piculet-are is the all-reduce engine on the I/O die of a multi-die training package.
It sums the gradient chunks of six compute dies in BF16, reduces the sum around a ring of packages, and sends the result back to every die.
It is built in ASAP7 at 1,060 MHz as an L-shaped top level with eight hardened port partitions (four west-facing `are_port_w`, four south-facing `are_port_s`), the crossbar, scheduler, multicast and configuration logic, and fourteen SRAMs.
Two link-rate modes (`func_full`, `func_compat`) and scan shift (`scan_shift`) are to close on one layout.

<img src="runs/are_top_final.png" width="320" alt="Routed are_top: the L-shaped top with the four west and four south partitions, the staging banks and the scheduler SRAMs, and the top's cells">

The picture is the routed top level, drawn by `flow/picture.py` from its final layout (run 46, on the signed-off partitions): the partitions and SRAMs drawn as plain blocks, the top's cells in blue.
The routed partitions' own pictures are `runs/are_port_w_final.png` (run 37, which run 50 repeats) and `runs/are_port_s_final.png` (run 56), both signed off, and `runs/are_top_place.png` is the top placed on them (run 39).

## Status

The design is **not signed off**: both port partitions are, on the layouts that `make` now builds (are_port_w run 50, are_port_s run 56), and the top level is not.
**RTL freeze is declared at commit 6882f4e**, the port's reset fixes: from there an RTL change needs a reason from a report, a review or a failing test, and the coverage check runs in CI.
Two RTL changes have followed, each on a placement or timing report: the sum slice's ready into flops only (commit 62185b6) and the top's discard and abandon copies with the transmit word select (commit 4e3b75f).

**Both port partitions were signed off on runs 37 and 38.** Built from synthesis on an empty build folder (runs 33 and 34) and redone from the ECO with the flow of commit ed43bd9 (runs 37 and 38; Port partitions to GDS, fourth pass, section Budget for core_sum_ready), each whole `signoff run signoff/NAME.toml --record` ends in SIGNOFF PASS with 26 checks passed, lvs, drc, slack in all three modes, electrical, clocks, crossings, equivalence, gatesim, coverage, mutants and ir among them, and signoff/pending is empty.
Three changes took them there: `core_sum_ready` gives the top 550 ps and the partition 363.4 ps (Port budgets, section core_sum_ready), are_port_s puts its input hold legs at the capturing registers so that its ECO route ends clean, and the ECO resizes the drivers of slew violators and takes every path under the 10 ps setup margin towards it on the final wires.
The command's notes stand beside the verdict: its drc deck runs on 36 of the die's 132 windows, asap7 has no LVS deck (lvs traces metal and vias to the cells' pins), ir is static with ideal supplies at the partition's pins, and one mutant survives (below).
On the same layouts the project's own scripts pass: clock insertion and skew, utilization and SLVT share, the scan flush of all eight chains, the four-state reset simulation and the link clock mux switch test.
Those layouts were lost with the machine of run 49, and runs 50 and 51 rebuilt both partitions from synthesis on an empty build folder (Port partitions to GDS, fourth pass, section Rebuild on a new machine).
are_port_w (run 50) came out as run 37 in every figure of its final report, and its signoff run was not repeated.
are_port_s (run 51) did not repeat run 34's detailed route, and its ECO's incremental route stood at 292 violations; the ECO now routes the partition again whole when its incremental route leaves violations (commit 7276627), which ended clean, and every clock meets setup and hold in all three modes by the flow's own report (hold +2.2 ps at FF).
Its whole `signoff run --record` passed 25 checks and failed electrical on slew: 18 scan enable pins of the transmit FIFO's entry gates at up to 347.0 ps against 320 ps, on the whole route's wires, after which no step repaired slew.
The ECO now runs its repair and route steps a second time after a whole route, and that pass splits each net still over the slew limit (commit e094fd9; Port partitions to GDS, fourth pass, section Second repair after a whole route). Run 56, that second pass on run 51's whole route, has no pin over the slew limit and meets every clock in all three modes (hold +4.8 ps at FF), and its whole `signoff run --record` ends in SIGNOFF PASS with 26 checks passed; its slew rows are out of signoff/pending.
The whole `signoff run --record` on run 50's are_port_w also ends in SIGNOFF PASS with 26 checks passed, so both partitions as `make` now builds them are signed off.

The top is placed on the signed-off partitions' views (run 39) and was taken to GDS three times: run 42 with no repair after the tree stage; run 46 with the flow of commit cf226e3 (Top level: repair after routing), which adds port buffers on core_clk and scan_clk, holds the clock tree's cells through every repair, routes globally with resistance-aware layer assignment and repairs setup there, and ends in a post-route ECO on extracted parasitics that routes the whole top again; and run 47, a second ECO round on run 46's wires that keeps setup in its hold repair and routes only what it changes (the scripts of commit 94611f2, run by hand in a scratch folder; the make flow now runs both rounds).
Run 47 is the closest to closure and is not closed: extracted, core_clk misses setup by 29.8 ps on 4 endpoints (TNS -43.7 ps), all on the one reach from the pool banks through the multicast's head register to P0, and hold is met at +15.0 ps (SS) and +12.9 ps (FF); its incremental route left two shorts of top wires against the west partitions' M6 obstruction.
Run 46 missed setup by 73.5 ps on 86 endpoints with hold met, and run 42 by 140.9 ps on 684 with hold missed by 42.8 ps.
Run 48 (commits 4066b06 and f9c8dca) set the multicast's head register down as a block north-west of the pool banks before global placement, built the tree with clock gate copies of at most 16 flops, repaired 40% under the slew limits and routed with keep-out strips beside the partitions' edges. Placed, its reach to P0 gained 98 ps and core_clk read -14.9 ps on one endpoint; the strips made the route stage's detailed route end with 179 violations at the west partitions' edges, and after the first ECO round the extracted setup read -2,325.8 ps over 829 endpoints, which comes from single nets of 133 to 170 fF on the worst path (gather_reader's capture into its head data), not yet traced further. Run 48 was stopped in its second ECO round with no GDS (Top level: repair after routing, section Run 48). The route stage no longer makes the strips.
Run 49 traced run 48's long nets to detours of 500 to 1,000 um around the die's south edge, made by the incremental global route that closes the first ECO round's repair session, which reroutes every net after the repair takes the wires off all of them and ended with congestion, strips or none; a routing detour check now fails any such net, and the first round's route session global-routes the whole top again before its detailed route. On run 48's tree stage, run 49's route stage without strips still ended with 119 violations at the west partitions' edges, and the first round then routed with no overflow, no violation and no detour and extracted at -171.5 ps over 431 endpoints with hold -11.7 ps at FF (Top level: repair after routing, section Run 49). Its second round's route was cut off when the machine was replaced and the build cache lost, so runs 46 and 47 stay the top's figures.
Run 52 rebuilds the top from synthesis on runs 50 and 51's views with the make flow of commit e8c7574 and 14 threads (Top level: repair after routing, section Run 52). Its tree stage's hold repair left setup at -213.1 ps over 17 endpoints, the worst through three delay cells on the shared address net of `staging.reduce_bank[0]`, padding for one register clocked 105 ps before the SRAM at FF; its global route had no overflow, and the repair there took setup to +10.0 ps with hold at -40.8 ps at FF left to the ECO. Its route stage's detailed route ended with no violation and no detour, and extracted at -138.7 ps over 643 endpoints with hold -62.2 ps at FF; the ECO's first round was in its repair session when this session's work was landed, so run 52 has no GDS.
Run 52's ECO then ran end to end in the make flow (12 threads): its first round routed the whole top again with no overflow, no violation and no detour, and extracted at -452.9 ps over 786 endpoints, because its hold repair put up to seven delay cells on paths into the SRAMs' address inputs, five of them on the shared nets behind the address mux; its second round repaired that to +5.4 ps by its own view and routed the 1,004 nets it changed clean. The final layout and GDS read -105.7 ps over 270 endpoints extracted (TNS -9,058.5 ps), hold +1.3 ps (SS) and +4.6 ps (FF), every link clock met, 61,234 cells, and 30 pins over the slew limit in the flow's report (Top level: repair after routing, section Run 52: the ECO and the GDS; row 59 of the run table). Run 47 stays the top's closest result.
The same padding at the tree stage now goes on legs: the tree stage puts a delay cell on the first load pin of each short path whose setup has room for it before its hold repair (commit 9ba6cb9), which on run 52's tree database took the stage's setup from -213.1 ps over 17 endpoints to -3.4 ps over 1 at the same area (runs 54 and 55, not routed). The same legs in the ECO's first round (run 57) left the worst slack of the repair session where it was and were not adopted.
Run 60 rebuilds the top from placement on run 56's views with those legs (Top level: repair after routing, section Run 60). Its tree stage read -14.5 ps over 18 endpoints with hold met, its global route had no overflow, and its route stage extracted at -115.2 ps over 399 endpoints (TNS -12,286.9 ps) with hold -52.8 ps (SS) and -43.7 ps (FF) left to the ECO, against run 52's -138.7 ps over 643 and -62.2 ps; its detailed route left 3 M6 shorts at u_port0's edge. The ECO now puts hold legs ahead of a hold repair that keeps setup in both rounds (commit 36a024b): on run 52's route stage its first round's repair session then reads +10.2 ps of setup and +15.0 ps of hold in place of -285.4 ps over 271 endpoints (run 61, not routed). Run 60's ECO began on that flow: its first round's fresh global route of the whole top read -88.3 ps over 209 endpoints with hold -37.7 ps at FF (run 52: -512.6 ps over 702), and its detailed route ended clean with no detour; extracted, the first round reads -152.2 ps over 558 endpoints with hold -3.3 ps (SS) and -7.6 ps (FF), where run 52's read -452.9 ps over 786 and -21.3 and -17.9 ps (row 62 of the run table). Its second round began at this session's landing, so run 60 has no GDS yet.
The top's whole `signoff run` has never completed. A partial run on run 47 (slack, electrical, corners, parasitics and more) agrees with the flow on slack: every hold item passes in every mode and corner, and setup fails only on those 4 endpoints; electrical fails slew on 28 scan enable pins of the transmit units' clock gate copies (433.3 ps against 320 ps) and, as a 'tool:' row of signoff/pending, port_buffers. Flat timing on run 47 reads -65.1 ps of setup over 307 endpoints and -6.2 ps of hold at SS (+2.9 ps at FF).

The table gives the targets of the specification against what has been measured, with the run that measured each figure.
The partitions' figures come from runs 37 and 38 (the stages of commit ed43bd9 on the RTL of commit 62185b6); the layouts that `make` now builds are run 50 (equal to run 37 in every final figure) and run 56 (commit e094fd9, its figures in Port partitions to GDS, fourth pass, section Second repair after a whole route); the top's placed figures from run 39 and its routed figures from run 46 (the stages of commit cf226e3) and run 47 (its second ECO round) on their views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps, met | partitions met: +16.9 ps (are_port_w, runs 37 and 50) and +8.2 ps (are_port_s, run 38; +7.1 ps on run 56), all three modes. Top: -21.3 ps over 14 endpoints placed with ideal clocks; -103.2 ps over 65 endpoints after the tree (placement parasitics); routed, repaired and extracted -73.5 ps over 86 endpoints after one ECO round and -29.8 ps over 4 after two (run 42, without repair after the tree: -140.9 ps over 684; run 52 through the make flow's two rounds: -105.7 ps over 270) | signoff slack, runs 37, 38, 50 and 56; runs 39, 46, 47 and 52 (the run table in runs/) |
| Link clocks, setup at SS | 1,000 / 1,333.3 ps, met | met on both partitions at both rates and every corner; the top's link groups met, routed and extracted | signoff slack, runs 37 and 38; run 46 |
| Hold, every corner and mode | met | partitions met: +3.7 ps (are_port_w) and +4.9 ps (are_port_s; +4.8 ps on run 56) at worst. Top routed, repaired and extracted: +15.0 ps at SS and +12.9 ps at FF in func_full by the flow's own report (run 46: +12.4 and +8.2 ps) | signoff slack, runs 37, 38, 50 and 56; runs 46 and 47 |
| Ring throughput (`ring_permille`) | 1000 | 1000 | bench workload in signoff's bench check, runs 37 and 38 |
| Ring cut-through | 10 core cycles at most | 8 by design (FIFO read, three add stages, port output, one top register, P7 input, FIFO write) | port and top RTL, not yet measured by the bench |
| Utilization | 58% partitions, 52% top | 57.3% (are_port_w) and 56.0% (are_port_s); top 51.5% of the L routed | `make measure-cells` on runs 37, 38 and 46 |
| Channels between partitions | 12 um at most | 5.41 um (west column) and 5.57 um (south row) | `make measure-cells` on run 46 |
| SLVT share | 25% of cells at most | 1.8% (are_port_w) and 1.9% (are_port_s); top 2.6%, the whole engine 2.0% | `make measure-cells` on runs 37, 38 and 46 |
| Link tree insertion and skew | 420 ps, 80 ps | 385.7 to 419.4 ps with 33.7 ps of skew (are_port_w), 382.1 to 409.4 ps with 27.2 ps (are_port_s), full rate; 382.7 to 416.4 ps and 380.8 to 408.0 ps at the compatibility rate | `make measure-clocks` on runs 37 and 38 |
| core_clk insertion and skew | 595 ps, 100 ps across the hierarchy | partitions from the pin: 327.4 to 357.9 ps (are_port_w, 30.5 ps of skew) and 311.3 to 337.1 ps (are_port_s, 25.7 ps). Top, routed and extracted: top registers 600.4 to 685.6 ps, SRAMs 613.7 to 639.3 ps, the partitions' registers 575.2 to 630.1 ps behind pins at 279.1 to 302.4 ps; the hierarchy spans 575.2 to 685.6 ps, 110.5 ps, and misses both limits (run 42: 567.4 to 679.0 ps, 111.6 ps) | `make measure-clocks` on runs 37, 38 and 46 |
| Static IR drop | 1% partition, 2% top | partitions pass signoff's ir check: 0.81% (VDD) and 0.39% (VSS) on are_port_w, 0.60% and 0.43% on are_port_s; top not yet run | signoff ir, runs 37 and 38 |
| Link clock mux pulses | none under 450 ps | shortest 484.8 ps at SS and 494.9 ps at FF, 10 switches each way, every word received and sent | `make switch` on runs 37 and 38 (Port partitions to GDS, fourth pass) |
| Scan chains | eight a level, flushed | partitions 8 chains of 1,014 to 1,016 flops, flushed clean; top 8 chains of 9,135 to 9,152 flops through the partitions' chains, 8,879 bits compared with no mismatch on run 46's final netlist | `make scan-flush-port_w`, `scan-flush-port_s` on runs 37 and 38; `make scan-flush-top` on run 46 |
| Four-state reset | no control output unknown after reset | pass on both (port up 23.4 and 34.7 ns after release); top passes on run 46's final netlist with the signed-off partitions' (no control output unknown from 135.0 to 335.0 ns, every link up 34.7 ns after release) | `make reset-x-port_w`, `reset-x-port_s` on runs 37 and 38; `make reset-x-top` on run 46 |
| Cells | 25,000 a partition, 18,000 top logic, 218,000 in all | 41,873 and 41,600 routed partitions; top 57,219 routed, 4,217 of them hold buffers, taps included | runs 37 and 38; run 46 |

Figures that rest on the fakeram macros rest on their typical-only timing model and are estimates.

### Closed and open

In place: the interface specification, the plan, the design review, the bench (twelve runs, all passing, which cover every link cycle of the two windows in which the Interface specification allows either outcome, and a partition bench of four runs in each partition's configuration; signoff's coverage check passes and runs in CI), the protocol models (`make model`, the scheduler with the RTL's eight slots), the flow from synthesis to GDS at every level with content-hashed stages, the designed clock trees, hold repair in every mode in the partitions, the partitions' views from their routed layouts, one corner a session, the switch test, the scan flush and four-state simulations, the measurement scripts of `flow/measure`, both partitions signed off, and at the top repair at global route and a post-route ECO with the clock tree held through every repair.
Open, in the order of the work:

- The top on the layouts that `make` now builds: run 60 stands on run 56's views with the tree stage's legs, through the ECO's first round (-152.2 ps over 558 endpoints, hold -7.6 ps at FF); its second round, the final stage and the GDS have not completed, and `make top-final` runs the ECO stage again from its first round on run 60's route stage.
- The ECO's hold repair padded the SRAMs' shared input nets: run 52's first round read -452.9 ps over 786 endpoints once routed, through up to seven delay cells on one path into an SRAM's address, and its final layout -105.7 ps over 270 endpoints. The ECO now pads on legs and keeps setup in its hold repair (commit 36a024b, run 61), which has been judged only at its repair session, not routed.
- The top's slew: 30 pins over 320 ps in run 52's final report (399.9 ps at worst), all on the second ECO round's own edits: an HB4 hold buffer driving 11 pool SRAM write-data mux pins, repeaters on new, resistive scan enable wires of the transmit register and a chain slice's clock gate copies, and a hold buffer 40 um from its load (Top level: repair after routing, section Run 52's slew misses traced). Legs avoid the first; the others need a slew pass on the last wires, which the top's ECO does not have.
- The top's setup: -29.8 ps over 4 endpoints after two ECO rounds (run 47, Top level: repair after routing), all on the reach from the pool banks through the multicast's head register (at about 293, 126 um) to P0's `core_tx_data` pins about 580 um away; one round (run 46) left -73.5 ps over 86, the event port's ready and the local writer's SRAM writes among them. Run 48 placed the head register as a block at about (190, 262) um, which at placement gave the reach to P0 +101.4 ps in place of +3.2 ps, but did not reach a routed result. Run 47's second round was run by hand on run 46; the make flow's two rounds ran end to end on run 52 and ended 75.9 ps worse than run 47.
- The top's core tree spans 110.5 ps across the hierarchy with the top's latest registers at 685.6 ps (run 46), against 100 ps and 595 ps; the partitions' own trees (about 300 ps) and branches to their pins (279 to 302 ps) already put their registers at 575 to 630 ps.
- Shorts of top wires against the west partitions' M6 obstruction beside their pins, at x 116.9 to 117.2 um: one after run 42's route, two after run 47's incremental route, and three markers of sign-off's routing check on run 46 that the router had not reported; run 48's keep-out strips on M5 and M6 beside the west partitions' M4 pins made it worse (179 violations at those edges after the route stage), and are out of the flow again. Without them run 49's route stage still left 119 there (the first 5 um beside the edges is 41.1% cells by area on run 48's placement against 36.0% on run 46's, which is not shown to be the cause); the ECO's first round, routing the whole top again, ended with none.
- The top's electrical port_buffers item: sign-off reads each partition as its timing view and counts the 4,152 top ports wired straight to partition pins as meeting logic with no buffer; `make measure-ports` shows a buffer behind every such pin and at every other port (run 46), and the item stands in signoff/pending with a reason that starts with 'tool:'. Tried again with signoff 1.6d on run 47, it reads the same 4,152 ports. Tried again on run 52's final layout (`--only electrical -j 2`, 4,072 s), it reads the same 4,152 ports (Top level: repair after routing, section The electrical check on run 52).
- The top's whole `signoff run`: the attempt on the first pass's partitions passed ten checks and was ended by the out-of-memory killer in drc, which alone would take about 6.5 hours; the run needs the machine to itself (about 40 GB) and about seven hours (Top level to GDS, first pass).
- Clock-pin slew at TT: 84.9 ps against 60 ps on 2,940 of the top's 8,194 register pins (run 47), behind clock gate copies that drive up to 32 flops each; signoff/pending lists the items. The flow now makes copies of at most 16 flops (run 48), not yet judged on a routed top.
- The slew of the transmit units' clock gate copies' scan enables: 28 pins over 320 ps on run 47 (433.3 ps at worst; 518.4 ps on run 42), which neither the repair at global route nor the ECO mended; signoff/pending lists the items. The flow's electrical repair now aims 40% under each limit (run 48), not yet judged on a routed top.
- Flat timing across the hierarchy on run 47: -65.1 ps of setup over 307 endpoints (the multicast's head register into P0's transmit slice) and -6.2 ps of hold at SS in the functional modes, -6.3 ps in scan shift, met at FF (Top level: repair after routing, section Checks on run 47).
- Flat timing across the hierarchy (`make measure-flat`) on run 46, with the top's netlist and parasitics from its partial `signoff run`: core_clk -68.4 ps of setup over 411 endpoints at SS and -5.9 ps (SS) and -1.6 ps (FF) of hold in the functional modes, -6.0 ps and -1.9 ps of hold in scan shift, every link clock's register paths met (Top level: repair after routing, section Checks on run 46; run 42 read -164.5 ps and -56.6 ps). The top's scan flush and four-state reset simulation pass on run 46's final netlist.
- One mutant survives sign-off's mutants check on each partition, `'~|f_active' stuck at 0` in the link clock's stop logic, which no zero-delay simulation can show at the partition's pins. The timed netlist release test (`make release-port_w`, `release-port_s`) kills it: a copy of are_port_w's routed netlist with the term tied out pulses `lnk_clk_ready` early at 7 of 12 release offsets at SS and 5 at FF, and both unchanged netlists pass (`make release-case-mutant`; Port partitions to GDS, fourth pass, section Timed release test). Sign-off's check runs only the zero-delay bench, so it still lists the survivor.
- Two mutants survive at the top and are argued, not tested, to be invisible at the pins: `lane_add` reset to 1 in the header parser, which is never read before a descriptor loads it, and `'~|c_active' stuck at 0`, which keeps the compatibility-rate gate open through a link reset (Port partitions to GDS, fourth pass, section Bench). The inverted test mux input is caught only by the test-mode bench, which a release run does not count.
- A CONFIG packet that starts 13 to 23 link cycles after a core reset rises and whose header a port drops while it applies the later writes would leave the schedule as the whole packet does, so the reset_core run sees that case only when the port also loses the framing.
- The bench has no ring of real engines, and the scheduler model fills its table only with one word a chunk and no MIDDLE entries (Protocol models, Sizes).

## Tools

The project's sign-off is the machine's `signoff` command; only SIGNOFF PASS counts as signed off.
The flow uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator and Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
`make model` needs Debian's `rumur` and a C compiler.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: reference model tests, generated vectors, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench,coverage` on each partition (the partition bench runs only under coverage and mutants), the flow of are_port_w through global placement with its checks, the floorplan and scan check, and `signoff run --early` on every level |
| `make` | every result so far: each level through placement, the partitions' timing views and the pictures |
| `make port_w-final`, `port_s-final`, `top-final` | one level to GDS (clock tree, routing, post-route ECO, filler, extraction, GDS; the top also repairs at global route); each stage reruns only when the content of its inputs changes |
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
