# piculet-are

piculet-are is the all-reduce engine on the I/O die of a multi-die training package.
It sums the gradient chunks of six compute dies in BF16, reduces the sum around a ring of packages, and sends the result back to every die.
It is built in ASAP7 at 1,060 MHz as an L-shaped top level with eight hardened port partitions (four west-facing `are_port_w`, four south-facing `are_port_s`), the crossbar, scheduler, multicast and configuration logic, and fourteen SRAMs.
Two link-rate modes (`func_full`, `func_compat`) and scan shift (`scan_shift`) are to close on one layout.

<img src="runs/are_port_w_final.png" width="320" alt="Routed are_port_w: the port partition's cells and power grid after routing, with the link pins on the west edge">

The picture is the routed are_port_w partition, drawn by `flow/picture.py` from the final layout of commit 082d521.

## Status

The design is **not signed off**, and RTL freeze is **not declared**.
Both port partitions have been taken through clock trees, routing and GDS, and `signoff run` has run whole on each, in all three modes and at SS, TT and FF: 23 checks pass on each (lvs, drc, routing, equivalence, crossings, bench, coverage, mutants, power, clocks and the constraint checks among them), and slack, ir, gatesim and record fail.
Every failing item is listed in `signoff/pending` with its figure and cause.
The top level has been placed again on the routed partitions' views with its scan segments stitched, and has been taken through its clock tree stage; it was in detailed routing when this README was written, and its GDS and whole `signoff run` are not yet made (runs/top_route.rst).
The netlist switch test, the scan flush and the four-state reset simulation have run on the routed partitions.
Two faults in the port's reset logic came out of these runs and need an RTL change and a new implementation before RTL freeze (runs/reset_findings.rst).

The table gives the targets of the specification against what has been measured, with the run that measured each figure: the partitions' figures come from their layouts of commit 082d521 and the top's from the stages of commit 3530f4d.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps, met | partitions: signoff's worst setup item at SS is a link input path (-644 ps and -600 ps); the flow's own core_clk figure is -123.3 and -101.5 ps. Top: -118.0 ps over 111 endpoints at placement (ideal clocks at the partitions' 307 ps insertion); -483.3 ps after the tree, and -1,656.6 ps after hold repair put 11,898 buffers on the same paths. | signoff whole runs on commit 082d521 (runs/signoff_first.rst); flow report (runs/port_route.rst) |
| Link clocks, setup at SS | 1,000 / 1,333.3 ps, met | link outputs +41.4 and +44.3 ps; link inputs -644 and -600 ps (full rate), -463 and -419 ps (compatibility rate) | signoff whole runs on commit 082d521 |
| Hold, every corner and mode | met | func_full -0.1 and -0.3 ps at FF; func_compat -209 ps at SS; scan_shift -465 ps at SS | signoff whole runs on commit 082d521 |
| Ring throughput (`ring_permille`) | 1000 | 1000 | bench workload in signoff's bench check, commit 082d521 |
| Ring cut-through | 10 core cycles at most | 8 by design (FIFO read, three add stages, port output, one top register, P7 input, FIFO write) | port and top RTL, not yet measured by the bench |
| Utilization | 58% partitions, 52% top | partitions 63% after the tree and hold padding (54.1% at placement); top 52.1% of the L at placement | flow/measure and placement, commit 082d521 |
| Channels between partitions | 12 um at most | 6.26 um | top floorplan |
| SLVT share | 25% of cells at most | 4.1% and 4.6% in the routed partitions | final stage, commit 082d521 |
| Link tree insertion and skew | 420 ps, 80 ps | 364.9 to 397.5 ps with 32.6 ps of skew (are_port_w), 368.9 to 403.1 ps with 34.2 ps (are_port_s), at both rates; these arrivals are about 100 ps later than the flow's own timing report gives for the same pins, since the script reads a copy of the kit's sequential Liberty with one clock gate condition removed, and which is right is not yet settled | `make measure` on the layouts of commit 082d521 |
| core_clk insertion and skew | 595 ps, 100 ps across the hierarchy | partitions 302.5 to 359.0 ps (are_port_w) and 291.1 to 340.2 ps (are_port_s) at SS; top registers' mean 672.8 ps after the tree, before repair; across the hierarchy not measured yet | `make measure` on commit 082d521; top tree stage, commit 3530f4d |
| Static IR drop | 1% partition, 2% top | 1.90% and 2.00% (are_port_w), 1.69% and 1.80% (are_port_s) | signoff whole runs on commit 082d521 |
| Link clock mux pulses | none under 450 ps | shortest 486.0 ps at SS and 494.3 ps at FF, 10 switches each way on each partition; words lost at SS through the link input misses | switch test, commit 082d521 (runs/switch_test.rst) |
| Scan chains | eight a level, flushed | partitions 8 chains of 1,015 to 1,017 flops, flushed clean; top 8 chains of 9,141 to 9,158 flops with the partitions, flushed clean on the placed netlist | scan flush, commit 082d521 |
| Cells | 25,000 a partition, 18,000 top logic, 218,000 in all | 41,535 and 41,812 routed partitions (35,286 synthesized); top 63,043 placed, taps included | final stage, commit 082d521 |

Figures that rest on the fakeram macros rest on their typical-only timing model and are estimates.

### Closed and open

In place: the interface specification, the plan, the design review, the bench (twelve runs, all passing; signoff's coverage check passes), the protocol models (`make model`), the flow from synthesis to GDS at every level with content-hashed stages, the partitions' views from their routed layouts, the switch test, the scan flush and four-state simulations, and the measurement scripts of `flow/measure`.
Open, in the order of the work:

- The clock trees. The tree builder balances the gated branches against the free ones coarsely: the link tree spreads from about 255 to 470 ps at SS, and core_clk from 146 to 366 ps. That spread causes the link input setup misses (hold delay cells ahead of logic clocked early) and most hold padding (runs/port_route.rst).
- Hold repair runs in func_full alone, so func_compat (-209 ps, one synchronizer path) and scan_shift (-465 ps, up to 2,325 endpoints) miss hold.
- The partitions' static IR drop is about twice the 1% limit; the straps stand 10.8 um apart.
- The port's reset logic: a power-up from an arbitrary state can deadlock the link reset, and the reset handshake toggles have no reset (runs/reset_findings.rst). Both need an RTL change; RTL freeze waits for it.
- The top level: detailed routing is in progress, after a global route of five iterations that left 2,072 overflow. Its GDS, whole `signoff run`, flat timing, insertion and skew across the hierarchy, and the scan flush and four-state run on its final netlist are not yet made. A first bounded global route, on a tree that left the top's registers unclocked and was stopped, left 1,101 overflow, most of it on M6 beside the staging banks.
- The top's core_clk trunk is not yet designed: the stock tree builds the partitions' pins and the top's registers as two trees of their own, and the balance across the hierarchy is not yet measured.
- record: `runs/signoff.csv` holds only the size figures of each partition, since a whole run with `--record` has not been made.
- Mutant survivors noted by signoff: six in are_port_w and five in are_port_s (runs/signoff_first.rst), and from the earlier runs P4's add flag stuck at 1, the port's test mux in scan shift, and two reset-handshake faults.
- The scheduler's Murphi model has four entry slots, while the RTL has eight.

## Tools

The project's sign-off is the machine's `signoff` command; only SIGNOFF PASS counts as signed off.
The flow uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator and Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
`make model` needs Debian's `rumur` and a C compiler.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: reference model tests, generated vectors, `signoff run --only lock,design,bench,mutants` on the top and `lock,design,bench` on each partition, the flow of are_port_w through global placement with its checks, the floorplan and scan check, and `signoff run --early` on every level |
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
