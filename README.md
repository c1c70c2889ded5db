# piculet-are

piculet-are is the all-reduce engine on the I/O die of a multi-die training package.
It sums the gradient chunks of six compute dies in BF16, reduces the sum around a ring of packages, and sends the result back to every die.
It is built in ASAP7 at 1,060 MHz as an L-shaped top level with eight hardened port partitions (four west-facing `are_port_w`, four south-facing `are_port_s`), the crossbar, scheduler, multicast and configuration logic, and fourteen SRAMs.
Two link-rate modes (`func_full`, `func_compat`) and scan shift (`scan_shift`) are to close on one layout.

<img src="runs/are_top_final.png" width="320" alt="Routed are_top: the L-shaped top with the four west and four south partitions, the staging banks and the scheduler SRAMs, and the top's cells">

The picture is the routed top level, drawn by `flow/picture.py` from its final layout (commit 0665fdd's stages, on the first pass's partitions): the partitions and SRAMs drawn as plain blocks, the top's cells in blue.
The routed partitions' own pictures are `runs/are_port_w_final.png` and `runs/are_port_s_final.png` (runs 26 and 27, fourth pass), and `runs/are_top_place.png` is the top placed on them (run 28).

## Status

The design is **not signed off**.
**RTL freeze is declared at commit 6882f4e**, the port's reset fixes: from there an RTL change needs a reason from a report, a review or a failing test, and the coverage check runs in CI.
Two RTL changes have followed, each on a placement or timing report: the sum slice's ready into flops only (commit 62185b6) and the top's discard and abandon copies with the transmit word select (commit 4e3b75f).

Both port partitions have been implemented a fourth time (runs/port_route4.rst).
The sum's output slice now takes `core_sum_ready` only into flops, the partitions' timing views are written with the extracted wires read back, the post-route ECO delays early clock gates within the port skew that signoff allows and resizes weak output buffers, the tree builder no longer sees the link tree as a branch of core_clk, and the link input padding is measured at the flops behind it.
The first fourth-pass layout of are_port_w (run 25, before the tree, padding and delay bound changes) had its whole `signoff run`: 23 checks pass, lvs, drc, routing, crossings, equivalence, bench, coverage, gatesim, mutants, power and ir among them, and slack, clocks and electrical fail.
Slack misses by 3.4 ps at SS (7 link outputs behind the link tree's delay buffers) and by 0.3 ps of hold at FF on one scan path, clocks fails the port skew (core_sum_data 53.6 ps after core_clk's mean, link registers 74.0 ps after lnk_tree's), and electrical fails the slew on the scan enable of 45 clock gate copies (up to 379.9 ps against 320 ps).
Both partitions were then rebuilt from the tree stage on the flow of commit e512745, with the delays bounded and the link tree built on its own.
Their link trees now meet the specification at both rates (382.7 to 415.6 ps with 32.9 ps of skew on are_port_w, 372.9 to 404.7 ps with 31.8 ps on are_port_s), and a `signoff run` of slack, clocks, electrical, routing and lvs on them passes lvs, routing, clocks (port skew included) and electrical and leaves only `core_sum_ready` open: setup at SS misses by 20.0 ps on are_port_w (25 endpoints) and 2.3 ps on are_port_s (2), and hold at TT by 0.5 ps on 2 of those endpoints on are_port_w (signoff/pending).
Their whole `signoff run` has not been repeated.
The top's RTL now gives each port a discard copy and each datapath unit an abandon copy, and its placement removes synthesis's buffer trees and repairs to a 150 ps slew (runs/top_place.rst, Control copies and select trees); placed on the rebuilt fourth-pass views it misses core_clk by 1.6 ps on one endpoint with ideal clocks (run 28); it has not been taken to a tree or routed on them, and its whole `signoff run` has not completed.

The table gives the targets of the specification against what has been measured, with the run that measured each figure.
The partitions' figures come from their rebuilt fourth-pass layouts (the stages of commit e512745 on the RTL of commit 62185b6, built on an empty build folder) where the row says fourth pass, and from their third-pass layouts (commit 4c86e08) otherwise.
The top's routed figures come from the stages of commit 0665fdd on the first pass's partitions.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps, met | partitions, fourth pass: -20.0 ps (25 endpoints, are_port_w) and -2.3 ps (2, are_port_s), all `core_sum_ready` into the sum slice's output register. Top: -222.8 ps over 1,200 endpoints placed on the third pass's partitions with ideal clocks; -323.9 ps routed and extracted on the first pass's | signoff slack on the rebuilt fourth-pass layouts; runs 17 and 20 (runs/runs.rst) |
| Link clocks, setup at SS | 1,000 / 1,333.3 ps, met | fourth pass: met on both partitions at both rates and every corner | signoff slack on the rebuilt fourth-pass layouts |
| Hold, every corner and mode | met | fourth pass: are_port_s met in all three modes; are_port_w -0.5 ps at TT in func_full and func_compat (2 `core_sum_ready` endpoints), met elsewhere; top routed on the first pass's partitions -27.8 ps at FF | signoff slack on the rebuilt fourth-pass layouts; run 17 |
| Ring throughput (`ring_permille`) | 1000 | 1000 | bench workload in signoff's bench check |
| Ring cut-through | 10 core cycles at most | 8 by design (FIFO read, three add stages, port output, one top register, P7 input, FIFO write) | port and top RTL, not yet measured by the bench |
| Utilization | 58% partitions, 52% top | fourth pass: 57.5% (are_port_w) and 56.0% (are_port_s); top 51.2% of the L placed on the fourth pass's partitions | `make measure-cells` on the rebuilt fourth-pass layouts; run 28 |
| Channels between partitions | 12 um at most | 5.40 um | top floorplan of commit 4e3b75f (run 28) |
| SLVT share | 25% of cells at most | fourth pass: 3.8% on each partition | `make measure-cells` on the rebuilt fourth-pass layouts |
| Link tree insertion and skew | 420 ps, 80 ps | fourth pass: 380.3 to 415.6 ps with 32.9 ps of skew (are_port_w), 372.1 to 404.7 ps with 31.8 ps (are_port_s), at both rates | `make measure-clocks` on the rebuilt fourth-pass layouts |
| core_clk insertion and skew | 595 ps, 100 ps across the hierarchy | fourth pass: partitions 327.3 to 378.9 ps (are_port_w) and 313.5 to 365.4 ps (are_port_s) from the pin, skew 51.6 and 51.9 ps, the sum slice's flops latest behind the ECO's gate delays; top, routed on the first pass's partitions: partitions' flops 628.6 to 795.9 ps, SRAMs 547.4 to 726.8 ps, the hierarchy spanning about 250 ps | `make measure-clocks` on the rebuilt fourth-pass layouts; the routed top (runs/clock_trees.rst) |
| Static IR drop | 1% partition, 2% top | partitions pass signoff's ir check (0.98% on run 25's are_port_w); top not yet run | signoff whole runs on the third pass and on run 25 |
| Link clock mux pulses | none under 450 ps | shortest 484.6 ps at SS and 494.8 ps at FF, 10 switches each way, every word received and sent | switch test on the third pass (runs/switch_test.rst) |
| Scan chains | eight a level, flushed | partitions 8 chains of 1,014 to 1,016 flops, flushed clean on the third pass; top 8 chains of 9,141 to 9,158 flops, flushed clean on its final netlist with the first pass's partitions | `make scan-flush-port_w`, `scan-flush-port_s` on the third pass; runs/top_route.rst |
| Four-state reset | no control output unknown after reset | pass on both third-pass final netlists (up 23.4 and 34.7 ns after release); top passes with the second pass's partition netlists | `make reset-x-port_w`, `reset-x-port_s`; runs/top_route.rst |
| Cells | 25,000 a partition, 18,000 top logic, 218,000 in all | fourth pass: 42,244 and 41,646 routed partitions; top 62,002 placed, taps and buffers included | fourth pass final stage; run 20 |

Figures that rest on the fakeram macros rest on their typical-only timing model and are estimates.

### Closed and open

In place: the interface specification, the plan, the design review, the bench (twelve runs, all passing, and a partition bench of three runs in each partition's configuration; signoff's coverage check passes and runs in CI), the protocol models (`make model`, the scheduler now with the RTL's eight slots), the flow from synthesis to GDS at every level with content-hashed stages, the designed clock trees, hold repair in every mode in the partitions, the partitions' views from their routed layouts, the switch test, the scan flush and four-state simulations, and the measurement scripts of `flow/measure`.
Open, in the order of the work:

- The partitions' last misses (signoff/pending): `core_sum_ready` into the sum slice's output register, whose 650 ps input budget leaves no room for a buffer tree of 256 loads with the flops near the clock's mean; the next step is in the budget or the RTL's slice. Both partitions' whole `signoff run` on the rebuilt layouts is still to run.
- The top on the fourth pass's views (run 28): placed with ideal clocks, core_clk misses by 1.6 ps on one endpoint (P7's output into the ring transmit entry register), hold +52.7 ps, 51.2% of the L with 69,994 cells, and the corner check (R8) passes with no overflow; the tree, routing and the top's whole `signoff run` on these partitions are still to do, and the single tie cell that drives every tied partition input (slews of about 6 ns on the third pass's views) is not yet split.
- The top's core_clk tree: on the first pass's partitions routing spread it to about 250 ps with the partitions' flops over 595 ps.
  The tree stage is now rebuilt for the third pass's partitions (commit bc31577: lanes, a spacing rule, the isolated-wire estimate, the SRAMs in the leaf balance); with its clock nets routed alone and extracted on a copy it spans 64.9 ps across the hierarchy, and 23 top registers lie up to 9.6 ps over 595 ps (runs/clock_trees.rst, Third pass).
- The top's whole `signoff run`: the attempt on the first pass's partitions passed ten checks and was ended by the out-of-memory killer in drc, which alone would take about 6.5 hours; the run needs the machine to itself (about 40 GB) and about seven hours (runs/top_route.rst).
- Flat timing across the hierarchy (`make measure-flat`) has not run on the current partitions.
- One mutant survives on each partition, `'~|f_active' stuck at 0` in the link clock's stop logic, which no zero-delay simulation can show at the partition's pins; only a timed netlist simulation that releases `lnk_rst_n` between the raw clock's and the link tree's edges would, and none is written (runs/port_route4.rst, Bench).
- Two mutants survive at the top and are argued, not tested, to be invisible at the pins: `lane_add` reset to 1 in the header parser, which is never read before a descriptor loads it, and `'~|c_active' stuck at 0`, which keeps the compatibility-rate gate open through a link reset (runs/port_route4.rst, Bench). The inverted test mux input is caught only by the test-mode bench, which a release run does not count.
- A packet that a controller starts 13 to 23 link cycles after a core reset rises may be discarded or taken; the Interface specification now says so, and the bench checks only the 12th and 24th cycles.
- Within about eight link cycles after the CTRL flit that sets or clears `run`, a malformed, RESULT or unknown header may go either way; the Interface specification says so, and the bench does not check that window.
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
| `make port_w-final`, `port_s-final`, `top-final` | one level to GDS (clock tree, routing, filler, extraction, GDS); each stage reruns only when the content of its inputs changes |
| `make port_w-views`, `port_s-views` | a partition's timing views from its routed layout, one corner a session |
| `make signoff` | every level to GDS, the whole `signoff run` of each level (partitions first), then the project's own scripts: `make measure`, `make netlist-sims` and `make switch` |
| `make measure` | clock insertion and skew of every tree, utilization, channels, SLVT share and hold padding, and flat timing across the hierarchy (`flow/measure`) |
| `make netlist-sims` | the scan flush of every chain and the four-state reset simulation, on each level's final netlist |
| `make switch` | the link clock mux switch test on both routed partitions at SS and FF |
| `make model` | the Murphi models of the link protocol and the scheduler (outside CI, about thirteen minutes) |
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
