# piculet-are

piculet-are is the all-reduce engine on the I/O die of a multi-die training package.
It sums the gradient chunks of six compute dies in BF16, reduces the sum around a ring of packages, and sends the result back to every die.
It is built in ASAP7 at 1,060 MHz as an L-shaped top level with eight hardened port partitions (four west-facing `are_port_w`, four south-facing `are_port_s`), the crossbar, scheduler, multicast and configuration logic, and fourteen SRAMs.
Two link-rate modes (`func_full`, `func_compat`) and scan shift (`scan_shift`) are to close on one layout.

<img src="runs/are_top_final.png" width="320" alt="Routed are_top: the L-shaped top with the four west and four south partitions, the staging banks and the scheduler SRAMs, and the top's cells">

The picture is the routed top level, drawn by `flow/picture.py` from its final layout (commit 0665fdd's stages, on the first pass's partitions): the partitions and SRAMs drawn as plain blocks, the top's cells in blue.
The routed partitions' own pictures are `runs/are_port_w_final.png` and `runs/are_port_s_final.png` (third pass), and `runs/are_top_place.png` is the top placed on the third pass's partitions.

## Status

The design is **not signed off**.
**RTL freeze is declared at commit 6882f4e**, the port's reset fixes: from there an RTL change needs a reason from a report, a review or a failing test, and the coverage check runs in CI.

Both port partitions have been implemented a third time (runs/port_route3.rst): hold cells now go only on the branch of a short path that setup allows, no repair may break setup, and the outline allows for the growth that the second pass showed.
Their whole `signoff run` passes 25 checks on each (lvs, drc, routing, crossings, equivalence, bench, coverage, gatesim, mutants, power, ir and the constraint checks among them) and fails only slack: setup at SS by 24.8 ps (are_port_w, 31 endpoints) and 30.0 ps (are_port_s, 36), all core-side inputs, and on are_port_s hold at FF by 2.8 ps (5 endpoints) and 2.4 ps in scan shift (3).
The link input paths, which missed by up to 907 ps in the second pass, now meet setup at every corner, and the switch test delivers every word.
A post-route ECO stage now repairs the routed database on extracted parasitics in every mode (commit 6346ca5).
On are_port_w it took setup to -15.1 ps over 8 endpoints, all of them `core_sum_ready` into the output slice's clock gate enables, with hold met, and on are_port_s to -11.9 ps over 5 of the same enables, with hold at FF still missed by 2.8 ps on 4 inputs.
A `signoff run` of slack, lvs, routing and equiv on each ECO layout passes lvs, routing and equiv and leaves slack open with only the pending items failing; the whole run has not been repeated on them.
The top level has been routed to GDS on the first pass's partitions (runs/top_route.rst), and placed on the third pass's (runs/top_place.rst), where core_clk misses by 222.8 ps at placement; its whole `signoff run` has not completed.

The table gives the targets of the specification against what has been measured, with the run that measured each figure.
The partitions' figures come from their third-pass layouts (the stages of commit 4c86e08 on the RTL of commit 6882f4e, built on an empty build folder).
The top's routed figures come from the stages of commit 0665fdd on the first pass's partitions.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 943.4 ps, met | partitions: -24.8 ps (31 endpoints) and -30.0 ps (36), core-side inputs; -15.1 ps (8) and -11.9 ps (5) after the ECO, clock gate enables behind `core_sum_ready`. Top: -222.8 ps over 1,200 endpoints placed on the third pass's partitions with ideal clocks; -323.9 ps routed and extracted on the first pass's | signoff whole runs on the third pass, and slack after the ECO; runs 17 and 20 (runs/runs.rst) |
| Link clocks, setup at SS | 1,000 / 1,333.3 ps, met | met on both partitions at both rates and every corner | signoff whole runs on the third pass |
| Hold, every corner and mode | met | are_port_w met in all three modes; are_port_s -2.8 ps at FF in func_full and func_compat (5 endpoints) and -2.4 ps in scan_shift (3); top routed on the first pass's partitions -27.8 ps at FF | signoff whole runs on the third pass; run 17 |
| Ring throughput (`ring_permille`) | 1000 | 1000 | bench workload in signoff's bench check |
| Ring cut-through | 10 core cycles at most | 8 by design (FIFO read, three add stages, port output, one top register, P7 input, FIFO write) | port and top RTL, not yet measured by the bench |
| Utilization | 58% partitions, 52% top | partitions 55.6% and 55.9%; top 52.5% of the L placed on the third pass's partitions, over the 52% by half a point | `make measure-cells` on the third pass; run 20 |
| Channels between partitions | 12 um at most | 3.67 um | top floorplan on the third pass's partitions |
| SLVT share | 25% of cells at most | 1.5% and 1.9% | `make measure-cells` on the third pass |
| Link tree insertion and skew | 420 ps, 80 ps | 378.7 to 406.3 ps with 25.3 ps of skew (are_port_w), 371.0 to 401.9 ps with 30.6 ps (are_port_s), at both rates | `make measure-clocks` on the third pass |
| core_clk insertion and skew | 595 ps, 100 ps across the hierarchy | partitions 323.8 to 352.6 ps (are_port_w) and 327.5 to 356.0 ps (are_port_s) from the pin, skew 28.9 and 28.5 ps; top, routed on the first pass's partitions: partitions' flops 628.6 to 795.9 ps, SRAMs 547.4 to 726.8 ps, the hierarchy spanning about 250 ps | `make measure-clocks` on the third pass; the routed top (runs/clock_trees.rst) |
| Static IR drop | 1% partition, 2% top | partitions pass signoff's ir check; top not yet run | signoff whole runs on the third pass |
| Link clock mux pulses | none under 450 ps | shortest 484.6 ps at SS and 494.8 ps at FF, 10 switches each way, every word received and sent | switch test on the third pass (runs/switch_test.rst) |
| Scan chains | eight a level, flushed | partitions 8 chains of 1,014 to 1,016 flops, flushed clean on the third pass; top 8 chains of 9,141 to 9,158 flops, flushed clean on its final netlist with the first pass's partitions | `make scan-flush-port_w`, `scan-flush-port_s` on the third pass; runs/top_route.rst |
| Four-state reset | no control output unknown after reset | pass on both third-pass final netlists (up 23.4 and 34.7 ns after release); top passes with the second pass's partition netlists | `make reset-x-port_w`, `reset-x-port_s`; runs/top_route.rst |
| Cells | 25,000 a partition, 18,000 top logic, 218,000 in all | 40,876 and 41,041 routed partitions; top 62,002 placed, taps and buffers included | third pass final stage; run 20 |

Figures that rest on the fakeram macros rest on their typical-only timing model and are estimates.

### Closed and open

In place: the interface specification, the plan, the design review, the bench (twelve runs, all passing, and a partition bench of three runs in each partition's configuration; signoff's coverage check passes and runs in CI), the protocol models (`make model`, the scheduler now with the RTL's eight slots), the flow from synthesis to GDS at every level with content-hashed stages, the designed clock trees, hold repair in every mode in the partitions, the partitions' views from their routed layouts, the switch test, the scan flush and four-state simulations, and the measurement scripts of `flow/measure`.
Open, in the order of the work:

- The partitions' last misses (signoff/pending): after the ECO, the clock gate enables behind `core_sum_ready` (8 on are_port_w, 5 on are_port_s), which its 650 ps budget and the gates' early clock leave up to 15 ps short and which no threshold swap can mend; are_port_s's input hold at FF (-2.8 ps on 4 inputs), which the ECO's own timing reads as met; and both partitions' whole runs on the ECO layouts.
- The top on the third pass's partitions (runs 20 and 21 used their views from before the ECO, which the ECO has since rewritten, so make places the top again): core_clk misses by 222.8 ps at placement, from a few control registers (the chain slice's flush register that synthesis merges with the discard register, the multicast and gather capture banks, the abandon register) and P7's transmit ready fanned out across the L, and the design review's corner check (R8) fails on that placement with one congested gcell at P4's edge.
- The top's core_clk tree: on the first pass's partitions routing spread it to about 250 ps with the partitions' flops over 595 ps.
  The tree stage is now rebuilt for the third pass's partitions (commit bc31577: lanes, a spacing rule, the isolated-wire estimate, the SRAMs in the leaf balance); with its clock nets routed alone and extracted on a copy it spans 64.9 ps across the hierarchy, and 23 top registers lie up to 9.6 ps over 595 ps (runs/clock_trees.rst, Third pass).
- The top's utilization, 52.5% of the L against 52%, wants one more step of the outline.
- The top's whole `signoff run`: the attempt on the first pass's partitions passed ten checks and was ended by the out-of-memory killer in drc, which alone would take about 6.5 hours; the run needs the machine to itself (about 40 GB) and about seven hours (runs/top_route.rst).
- Flat timing across the hierarchy (`make measure-flat`) has not run on the current partitions.
- One mutant survives on each partition, `'~|f_active' stuck at 0` in the link clock's stop logic, which is equivalent at the partition's pins in legal use (runs/port_route3.rst).
- The partition's header parser reports malformed, RESULT and unknown-type headers while `core_ctl_discard` is 1, where the Interface specification says a header discarded then gives no `core_hdr_valid` pulse; the top masks the pulse with its discard, and no bench run covers the case.
- The bench has no ring of real engines, and the scheduler model fills its table only with one word a chunk and no MIDDLE entries (Protocol models, Sizes).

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
