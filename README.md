# piculet-are

piculet-are is the all-reduce engine on the I/O die of a multi-die training package.
It sums the gradient chunks of six compute dies in BF16, reduces the sum around a ring of packages, and sends the result back to every die.
It is built in ASAP7 at 1,060 MHz as an L-shaped top level with eight hardened port partitions (four west-facing `are_port_w`, four south-facing `are_port_s`), the crossbar, scheduler, multicast and configuration logic, and fourteen SRAMs.
Two link-rate modes (`func_full`, `func_compat`) and scan shift (`scan_shift`) are to close on one layout.

<img src="runs/are_top_final.png" width="320" alt="Routed are_top: the L-shaped top with the four west and four south partitions, the staging banks and the scheduler SRAMs, and the top's cells">

The picture is the routed top level, drawn by `flow/picture.py` from its final layout (commit 0665fdd's stages, on the first pass's partitions): the partitions and SRAMs drawn as plain blocks, the top's cells in blue.
The routed partitions' own pictures are `runs/are_port_w_final.png` and `runs/are_port_s_final.png` (second pass).

## Status

The design is **not signed off**.
**RTL freeze is declared at commit 6882f4e**, the port's reset fixes: from there an RTL change needs a reason from a report, a review or a failing test, and the coverage check runs in CI.

Both port partitions have been implemented a second time, on the frozen RTL, with clock gates split by location, hold repaired in all three modes and a denser power grid (runs/port_route2.rst, runs/clock_trees.rst).
`signoff run` has run whole on each second-pass layout: lvs, drc, routing, crossings, equivalence, bench, coverage, power, ir and the constraint checks pass, and hold is met in every mode and corner; setup is still missed on link input paths, which are listed in `signoff/pending` (the rest of this README's figures for them name their runs).
The top level stands on the first pass's partitions. Its core_clk tree is now built by design and balanced across the hierarchy on the placement estimate (routing spread it again, to about 250 ps), and the top has been routed with no overflow and no router violation and written to GDS (runs/top_route.rst); setup and hold after routing are not yet repaired, and its whole `signoff run` is not yet made (a partial run passed lock, design, size, equivalence, rtl, placement and grid, and structure once the event word's reserved bits were listed, before it was stopped in its timing sessions).

The table gives the targets of the specification against what has been measured, with the run that measured each figure.
The partitions' figures come from their second-pass layouts (commit 0665fdd's stages on the RTL of commit 6882f4e, built with `BUILD=build/pass2`) and the top's from the stages of commit 0665fdd.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps, met | partitions: core_clk -90.7 and -88.4 ps (flow report); signoff's worst setup item is a link input path (below). Top: -189.9 ps over 1,274 endpoints after the tree and repair, -323.9 ps over 2,532 routed and extracted | runs 13 to 17 (runs/runs.rst) |
| Link clocks, setup at SS | 1,000 / 1,333.3 ps, met | link inputs through the receive FIFO's count logic: -427 and -907 ps at full rate, -245 and -724 ps at compatibility rate (are_port_w, are_port_s); are_port_s also misses by 102 ps at FF | signoff whole runs on the second pass |
| Hold, every corner and mode | met | met in all three modes at SS, TT and FF on both partitions; top: met in func_full at placement parasitics, -27.8 ps at FF once routed (790 endpoints), other modes not yet repaired | signoff whole runs on the second pass; top final stage |
| Ring throughput (`ring_permille`) | 1000 | 1000 | bench workload in signoff's bench check |
| Ring cut-through | 10 core cycles at most | 8 by design (FIFO read, three add stages, port output, one top register, P7 input, FIFO write) | port and top RTL, not yet measured by the bench |
| Utilization | 58% partitions, 52% top | partitions 65.0% (second pass, more clock gate copies, pads and tree buffers than the outline allowed for); top 52.1% of the L at placement | `make measure-cells` on the second pass; top placement |
| Channels between partitions | 12 um at most | 6.26 um | top floorplan |
| SLVT share | 25% of cells at most | 3.5% and 3.8% | `make measure-cells` on the second pass |
| Link tree insertion and skew | 420 ps, 80 ps | 362.5 to 391.8 ps with 28.6 ps of skew (are_port_w), 372.8 to 407.0 ps with 33.7 ps (are_port_s), at both rates | `make measure-clocks` on the second pass |
| core_clk insertion and skew | 595 ps, 100 ps across the hierarchy | partitions 323.2 to 352.0 ps (are_port_w) and 319.7 to 344.7 ps (are_port_s), skew 28.8 and 25.1 ps, counted from behind the pin; top, routed, on the first pass's partitions: pins 356.5 to 460.0 ps, partitions' flops 628.6 to 795.9 ps, SRAMs 547.4 to 726.8 ps, top registers up to 734.4 ps, so the hierarchy spans about 250 ps and the partitions' flops all lie over 595 (balanced within 28 ps on the placement estimate, which routing did not keep) | `make measure-clocks` on the second-pass partitions and on the routed top (runs/clock_trees.rst) |
| Static IR drop | 1% partition, 2% top | partitions pass signoff's ir check with straps 5.4 um apart (the first pass dropped 1.7 to 2.0%); top not yet run | signoff whole runs on the second pass |
| Link clock mux pulses | none under 450 ps | shortest 485.0 ps at SS and 495.0 ps at FF on the second pass, 10 switches each way; words lost at SS through the link input setup misses (6 and 17 received of about 1,100) | switch test on the second pass (runs/switch_test.rst) |
| Scan chains | eight a level, flushed | partitions 8 chains of 1,014 to 1,016 flops, flushed clean on the second pass; top 8 chains of 9,141 to 9,158 flops with the first pass's partitions, flushed clean on the placed netlist | `make scan-flush-port_w`, `scan-flush-port_s` on the second pass |
| Four-state reset | no control output unknown after reset | pass on both second-pass final netlists (up 23.4 and 34.7 ns after release) | `make reset-x-port_w`, `reset-x-port_s` on the second pass |
| Cells | 25,000 a partition, 18,000 top logic, 218,000 in all | 40,984 and 40,983 routed partitions; top 52,516 after its tree and repair, taps included | second pass final stage; top tree stage |

Figures that rest on the fakeram macros rest on their typical-only timing model and are estimates.

### Closed and open

In place: the interface specification, the plan, the design review, the bench (twelve runs, all passing; signoff's coverage check passes and runs in CI), the protocol models (`make model`), the flow from synthesis to GDS at every level with content-hashed stages, the designed clock trees, hold repair in every mode in the partitions, the partitions' views from their routed layouts, the switch test, the scan flush and four-state simulations, and the measurement scripts of `flow/measure`.
The port's two reset faults (runs/reset_findings.rst) are fixed in the RTL and in the second-pass layouts.
Open, in the order of the work:

- Link input setup in the partitions. The hold repair at global route pads the receive FIFO's count logic for the other loads of each link input, and the link tree carries five delay buffers that the tree builder added behind the test mux (runs/port_route2.rst).
- Partition utilization: 65.0% against 58%; the outline needs the room that the gate copies, pads and tree take.
- The top level: the ECO that repairs setup and hold on the routed database, its whole `signoff run`, flat timing by `make measure-flat`, and the scan flush and four-state run on its final netlist. It then moves onto the second-pass partitions, whose views change its placement.
- core_clk's 595 ps and 100 ps: the top's tree was balanced on the placement estimate, and routed it spans about 250 ps with the partitions' flops over 595; the branches to the far partitions and the partitions' own 229 ps set the level. The next pass balances on routed clock nets.
- The top's hold in scan shift and at the compatibility rate, and its setup paths from the partitions' outputs into the clock gate copies' enables.
- Mutant survivors noted by signoff: six on each second-pass partition (runs/port_route2.rst), among them the reset fix's new stop term, which only gatesim from all ones and the four-state run exercise.
- The scheduler's Murphi model has four entry slots, while the RTL has eight.

## Tools

The project's sign-off is the machine's `signoff` command; only SIGNOFF PASS counts as signed off.
The flow uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator and Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
`make model` needs Debian's `rumur` and a C compiler.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: reference model tests, generated vectors, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench` on each partition, the flow of are_port_w through global placement with its checks, the floorplan and scan check, and `signoff run --early` on every level |
| `make` | every result so far: each level through placement, the partitions' timing views and the pictures |
| `make port_w-final`, `port_s-final`, `top-final` | one level to GDS (clock tree, routing, filler, extraction, GDS); each stage reruns only when the content of its inputs changes |
| `make port_w-views`, `port_s-views` | a partition's timing views from its routed layout, one corner a session |
| `make signoff` | every level to GDS, the whole `signoff run` of each level (partitions first), then the project's own scripts: `make measure`, `make netlist-sims` and `make switch` |
| `make measure` | clock insertion and skew of every tree, utilization, channels, SLVT share and hold padding, and flat timing across the hierarchy (`flow/measure`) |
| `make netlist-sims` | the scan flush of every chain and the four-state reset simulation, on each level's final netlist |
| `make switch` | the link clock mux switch test on both routed partitions at SS and FF |
| `make model` | the Murphi models of the link protocol and the scheduler (outside CI, about eleven minutes) |
| `make early` | `signoff run --early` on every level |

`.ci/run` installs what the checks use and calls `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `port/` (the partition), `top/`, `lib/` (wrappers of synchronizers, clock gates, clock muxes and SRAMs) |
| `tb/` | the top-level bench; `tb/models` holds simulation models of the fakeram macros, `tb/netlist` the scan flush and four-state reset simulations, `tb/switch` the switch test |
| `model/` | Python reference model, and the Murphi models in `model/murphi` |
| `tests/cases/` | vectors and flow cases that the project writes, with their generators |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, the floorplan and scan check; `flow/measure` holds the measurement scripts and `flow/switch` the switch test's netlist and SDF scripts |
| `mk/` | make fragments: the protocol models, the measurements, the netlist simulations and the switch test |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for `signoff` |
| `doc/` | Design plan, Interface specification, Timing budgets, Design review, Protocol models, Integration notes |
| `runs/` | the run table, run records and layout pictures |
