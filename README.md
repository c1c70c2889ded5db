# piculet-are

piculet-are is the all-reduce engine on the I/O die of a multi-die training package.
It sums the gradient chunks of six compute dies in BF16, reduces the sum around a ring of packages, and sends the result back to every die.
It is built in ASAP7 at 1,060 MHz as an L-shaped top level with eight hardened port partitions (four west-facing `are_port_w`, four south-facing `are_port_s`), the crossbar, scheduler, multicast and configuration logic, and fourteen SRAMs.
Two link-rate modes (`func_full`, `func_compat`) and scan shift (`scan_shift`) are to close on one layout.

<img src="runs/are_top_final.png" width="320" alt="Routed are_top: the L-shaped top with the four west and four south partitions, the staging banks and the scheduler SRAMs, and the top's cells">

The picture is the routed top level, drawn by `flow/picture.py` from its final layout (run 46, on the RTL before the mends and the partitions of that time): the partitions and SRAMs drawn as plain blocks, the top's cells in blue.
The routed partitions' own pictures are `runs/are_port_w_final.png` (run 63) and `runs/are_port_s_final.png` (run 64), both signed off, and `runs/are_top_place.png` is the top placed on them (run 65).

## Status

The design is **not signed off**: both port partitions are signed off on the layouts that `make` now builds (are_port_w run 63, are_port_s run 64), and the top level is not.
**RTL freeze is declared at commit 6882f4e**, the port's reset fixes: from there an RTL change needs a reason from a report, a review or a failing test, and the coverage check runs in CI.
Three RTL changes have followed: the sum slice's ready into flops only (commit 62185b6) and the top's discard and abandon copies with the transmit word select (commit 4e3b75f), both on timing reports, and the mends of commit eef04bd on three failing directed simulations (RTL repairs).
The mends make the transmit FIFO's zero fill follow the data flits left after the cycle's launch, so a packet that leaves whole as a core reset reaches the link side is not followed by zero flits; give the link clock mux's turn in reset to the clock that `lnk_rate` selects, so that at power-up at `lnk_rate` 0 a start flag and select that are not yet reset no longer give the compatibility gate the turn (the mux's own synchronizers and enables still can, as the open list says); and clear `run` on an abandon only when a port reset caused it, so that CTRL `run` 0 and `run` 1 in one CONFIG packet restart the schedule.
The same commit holds the partitions' link outputs 40 ps after the edge at the partition edge, as the requirements give, in place of 30 ps.

**Partitions.** Both were built from synthesis on the mended RTL, on an empty build folder (runs 63 and 64, at commit eef04bd; `make` at later commits takes the same stages, since commit 70a2672 changes only a comment and the synthesized netlists are byte for byte the same).
Each meets every clock in all three modes by the flow's own report (setup +10.0 ps and +10.2 ps at SS, hold +5.0 ps and +4.7 ps at FF), and its whole `signoff run signoff/NAME.toml -j 3 --record` ends in SIGNOFF PASS with 26 checks passed, lvs, drc, slack in all three modes, electrical, clocks, crossings, equivalence, gatesim, coverage, mutants and ir among them, and signoff/pending holds no row of either.
On the same layouts the project's own scripts pass: `make measure-clocks` and `measure-cells` on the partitions, the scan flush of all eight chains and the four-state reset simulation of each, the link clock mux switch test and the link reset release test at SS and FF (Port partitions on the mended RTL).
The command's notes stand beside the verdict: its drc deck runs on 36 of the die's 132 windows, asap7 has no LVS deck (lvs traces metal and vias to the cells' pins), ir is static with ideal supplies at the partition's pins, and its mutants check runs only the zero-delay bench.

**Top.** The top is being laid out again on the views of runs 63 and 64 (run 65, `make THREADS=8 top-final` from synthesis at commit 70a2672).
It was placed (-54.9 ps over 10 endpoints with ideal clocks), taken through its tree stage (-44.2 ps over 41 endpoints with hold met, placement parasitics) and routed with no overflow, no router violation and no detour; extracted, its route stage reads core_clk setup -95.7 ps over 363 endpoints (TNS -8,129.5 ps) and hold -47.1 ps (SS) and -35.3 ps (FF), left to the ECO, with every link clock met (Top level: repair after routing, section Run 65).
Its ECO's first round began at landing; the ECO's two rounds, the final stage and the GDS have not run.
Every earlier top layout (runs 39 to 62) was on the RTL before the mends and on older partition layouts, and was lost with its machine; their figures are in the run records (Top level: repair after routing).
The closest of them, run 47, missed core_clk setup by 29.8 ps over 4 endpoints with hold met, and the last that `make` took to GDS, run 59, missed it by 105.7 ps over 270 endpoints with 30 pins over the slew limit.
The top's whole `signoff run` has never completed.

The table gives the targets of the specification against what has been measured, with the run that measured each figure.
The partitions' figures come from runs 63 and 64, on the mended RTL; the top's from run 65 where it has them, and otherwise from runs 46, 47 and 59, which were on the RTL before the mends and on earlier partition layouts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps, met | partitions met: +10.1 ps (are_port_w) and +12.6 ps (are_port_s) by sign-off, all three modes. Top: -54.9 ps over 10 endpoints placed with ideal clocks, -44.2 ps over 41 after the tree with placement parasitics, and -95.7 ps over 363 routed and extracted before the ECO (run 65). Before the mends, routed and extracted: -29.8 ps over 4 after two ECO rounds (run 47), -105.7 ps over 270 through the make flow (run 59) | signoff slack, runs 63 and 64; run 65; runs 47 and 59 (the run table in runs/) |
| Link clocks, setup at SS | 1,000 / 1,333.3 ps, met | met on both partitions at both rates and every corner; the top's link groups met after the tree (run 65) and routed and extracted (run 46) | signoff slack, runs 63 and 64; runs 65 and 46 |
| Hold, every corner and mode | met | partitions met: +5.0 ps (are_port_w) and +4.7 ps (are_port_s) at worst. Top: +3.7 ps at FF after the tree (run 65, placement parasitics); +15.0 ps (SS) and +12.9 ps (FF) routed and extracted before the mends (run 47) | signoff slack, runs 63 and 64; runs 65 and 47 |
| Ring throughput (`ring_permille`) | 1000 | 1000 | bench workload in signoff's bench check, runs 63 and 64 |
| Ring cut-through | 10 core cycles at most | 8 by design (FIFO read, three add stages, port output, one top register, P7 input, FIFO write) | port and top RTL, not yet measured by the bench |
| Utilization | 58% partitions, 52% top | 56.1% (are_port_w) and 55.4% (are_port_s); top 51.3% of the L placed | `make measure-cells` on runs 63 and 64; run 65's placement report |
| Channels between partitions | 12 um at most | 5.41 um (west column) and 5.57 um (south row), on the floorplan that run 65 keeps | `make measure-cells` on run 46 |
| SLVT share | 25% of cells at most | 1.39% (are_port_w) and 1.73% (are_port_s); top 2.6% before the mends | `make measure-cells` on runs 63 and 64; run 46 |
| Link tree insertion and skew | 420 ps, 80 ps | 369.4 to 402.8 ps with 33.4 ps of skew (are_port_w), 373.5 to 404.0 ps with 30.5 ps (are_port_s), full rate; 368.8 to 402.2 ps and 373.2 to 403.7 ps at the compatibility rate | `make measure-clocks` on runs 63 and 64 |
| core_clk insertion and skew | 595 ps, 100 ps across the hierarchy | partitions from the pin: 329.9 to 361.6 ps (are_port_w, 31.6 ps of skew) and 312.1 to 342.0 ps (are_port_s, 29.9 ps). Top not yet measured on the mended RTL; before the mends the hierarchy spanned 575.2 to 685.6 ps, 110.5 ps, and missed both limits | `make measure-clocks` on runs 63 and 64; run 46 |
| Static IR drop | 1% partition, 2% top | partitions pass signoff's ir check: 0.83% (VDD) and 0.38% (VSS) on are_port_w, 0.54% and 0.43% on are_port_s; top not yet run | signoff ir, runs 63 and 64 |
| Link clock mux pulses | none under 450 ps | shortest 484.6 ps at SS and 494.9 ps at FF (are_port_w), 484.7 and 494.8 ps (are_port_s), 10 switches each way, every word received and sent | `make switch` on runs 63 and 64 |
| Scan chains | eight a level, flushed | partitions 8 chains of 1,014 to 1,016 flops, flushed clean; top 8 chains of 9,135 to 9,152 flops, 8,879 bits compared with no mismatch on run 46's final netlist | `make scan-flush-port_w`, `scan-flush-port_s` on runs 63 and 64; `make scan-flush-top` on run 46 |
| Four-state reset | no control output unknown after reset | pass on both (port up 23.4 and 34.7 ns after release); top passes on run 46's final netlist | `make reset-x-port_w`, `reset-x-port_s` on runs 63 and 64; `make reset-x-top` on run 46 |
| Cells | 25,000 a partition, 18,000 top logic, 218,000 in all | 41,285 and 41,465 routed partitions; top 57,219 routed before the mends, 4,217 of them hold buffers, taps included | runs 63 and 64; run 46 |

Figures that rest on the fakeram macros rest on their typical-only timing model and are estimates.

### Closed and open

In place: the interface specification, the plan, the design review, the bench (twelve runs at the top, all passing, which cover every link cycle of the two windows in which the Interface specification allows either outcome, and a partition bench of six runs in each partition's configuration; signoff's coverage check passes and runs in CI), the protocol models (`make model`, the scheduler with the RTL's eight slots), the flow from synthesis to GDS at every level with content-hashed stages, the designed clock trees, hold repair in every mode in the partitions, the partitions' views from their routed layouts, one corner a session, the switch test, the release test, the scan flush and four-state simulations, the measurement scripts of `flow/measure`, both partitions signed off on the mended RTL, and at the top repair at global route and a post-route ECO with the clock tree held through every repair.
Open, in the order of the work:

- The top on the mended RTL (run 65): routed and extracted at -95.7 ps over 363 endpoints with hold -47.1 ps left to the ECO; its ECO's two rounds, final stage and GDS have not run, and its whole `signoff run` and the project's scripts at the top have not run on it. `make top-final` goes on from the route stage, which the build folder holds.
- The top's setup. On the RTL before the mends the closest result was -29.8 ps over 4 endpoints after two ECO rounds (run 47), on the reach from the pool banks through the multicast's head register to P0's `core_tx_data` pins about 580 um away, and the make flow's last GDS (run 59) read -105.7 ps over 270 endpoints, through hold delay cells that its ECO put on the pool SRAMs' shared input nets. The ECO now pads hold on legs and keeps setup in its hold repair (commit 36a024b); on run 60 its first round read -152.2 ps over 558 endpoints extracted, and its second round never ran (Top level: repair after routing).
- The top's slew: run 59's final report had 30 pins over 320 ps, all on the second ECO round's own edits (a hold buffer driving 11 SRAM write-data mux pins, repeaters on new, resistive scan enable wires, a hold buffer 40 um from its load). The top's ECO has no slew pass on its last wires. Clock-pin slew at TT was 84.9 ps against 60 ps on 2,940 register pins behind clock gate copies of 32 flops (run 47); the flow now makes copies of at most 16 flops, not yet judged on a routed top.
- The top's core tree across the hierarchy: 575.2 to 685.6 ps, a span of 110.5 ps (run 46), against 595 ps and 100 ps. The partitions' own trees from their pins reach 361.6 ps (are_port_w, run 63) and 342.0 ps (are_port_s, run 64), where runs 37 and 38 read 357.9 and 337.1 ps.
- Shorts of top wires against the west partitions' M6 obstruction at x 116.9 to 117.2 um, which the route stage's detailed route left on runs 42, 47 and 60 and which the ECO's whole reroute took up on runs 49, 52 and 60.
- The top's electrical port_buffers item, a 'tool:' row of signoff/pending: sign-off reads each partition as its timing view and counts the 4,152 top ports wired straight to partition pins as meeting logic with no buffer, where `make measure-ports` shows a buffer behind every such pin (run 46). Tried again with signoff 1.6d on run 52's final layout, it read the same 4,152 ports.
- The top's whole `signoff run` has never completed. The attempt on the first pass was ended by the out-of-memory killer in drc, which alone takes about 6.5 hours; the run needs the machine to itself (about 40 GB) and about seven hours. Flat timing across the hierarchy (`make measure-flat`) read -65.1 ps of setup and -6.2 ps of hold at SS on run 47.
- Power-up from every start state. The mend of the mux's turn holds from the start state of the bench's `power_up` run, but not from every start state. In 20,000 random power-ups of are_port_w for each rate and start (`python3 tests/cases/power_up/run_power_up.py --runs 20000`, outside CI; RTL repairs, section Random power-ups), no link output was sampled high at the ninth edge on the mended RTL (14 of 40,000 at `lnk_rate` 0 before it), but the outputs changed off the selected clock's edges in 8.7% to 75% of the power-ups, on both versions: at `lnk_rate` 0 the compatibility gate still opens in reset where a stage of `mux_c_rate_sync` or `mux_c_reset_sync` powers up holding its turn, at `lnk_rate` 1 the full-rate request still holds the random start flag and opens its gate in 77% to 92% of the power-ups, and where both enables power up at 1 (about a quarter) both gates stay open until the stop, for up to 8.0 ns, with link clock pulses down to 0.05 ps in reset. The Interface specification's rule that the link pins change only on the selected clock's edges is therefore not met at power-up. By reading the RTL, taking the start flag out of both requests while `lnk_rst_n` is low would remove the `lnk_rate` 1 case; that change has not been made, because it would take both signed-off partitions through layout and sign-off again. Enables that power up at 1 cannot be mended by synchronous logic.
- One mutant survives sign-off's mutants check on each partition, `'~|f_active' stuck at 0` in the link clock's stop logic, which no zero-delay simulation can show at the partition's pins; the timed release test kills it (`make release-case-mutant` on run 63: `lnk_clk_ready` early at 7 of 12 offsets at SS and 5 at FF). Two mutants survive at the top and are argued, not tested, to be invisible at the pins: `lane_add` reset to 1 in the header parser and `'~|c_active' stuck at 0` (Port partitions to GDS, fourth pass, section Bench). The inverted test mux input is caught only by the test-mode bench, which a release run does not count.
- The bench's `rate_switch` run also changes `lnk_rate` back once `lnk_clk_ready` has fallen, which the Interface specification now forbids, and the Murphi models allow that change back and hold the link reset until the clock has stopped rather than for twelve edges (Protocol models, Decisions).
- A CONFIG packet that starts 13 to 23 link cycles after a core reset rises and whose header a port drops while it applies the later writes would leave the schedule as the whole packet does, so the reset_core run sees that case only when the port also loses the framing.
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
