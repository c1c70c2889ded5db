# piculet-are

piculet-are is the all-reduce engine on the I/O die of a multi-die training package.
It sums the gradient chunks of six compute dies in BF16, reduces the sum around a ring of packages, and sends the result back to every die.
It is built in ASAP7 at 1,060 MHz as an L-shaped top level with eight hardened port partitions (four west-facing `are_port_w`, four south-facing `are_port_s`), the crossbar, scheduler, multicast and configuration logic, and fourteen SRAMs.
Two link-rate modes (`func_full`, `func_compat`) and scan shift (`scan_shift`) are to close on one layout.

<img src="runs/are_top_place.png" width="320" alt="Placed top level: the L outline with P0 to P3 in the west column, P4 to P7 in the south row, and the staging banks in the south arm">

The picture is the placed top level, drawn by `flow/picture.py` from the placement of commit b04a857.

## Status

The design is **not signed off**.
Every level has been taken through placement at the specification's clocks: RTL, bench, reference and protocol models, constraints for every mode, and the flow from synthesis to placement with scan.
The clock trees, routing, GDS, the whole `signoff run` and the netlist switch test have not been run yet.
The table gives the targets of the specification against what has been measured, with the run that measured each figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, placed | 943.4 ps, met | are_port_w +22.0 ps, are_port_s +1.1 ps, are_top +2.5 ps (ideal clocks) | placement, commits 66664a7 and b04a857 (runs/port_place.rst, runs/top_place.rst) |
| Link clocks, setup at SS, placed | 1,000 / 1,333.3 ps, met | link tree +40.3 ps (are_port_w), top link groups +81.6 ps | placement, commits 66664a7 and b04a857 |
| Ring throughput (`ring_permille`) | 1000 | 1000 | bench workload, commit 883d3e0 (runs/ring_throughput.rst) |
| Ring cut-through | 10 core cycles at most | 8 by design (FIFO read, three add stages, port output, one top register, P7 input, FIFO write) | port and top RTL, not yet measured by the bench |
| Utilization | 58% partitions, 52% top | 54.1% partitions, 51.8% of the L at the top | placement, commits 66664a7 and b04a857 |
| Channels between partitions | 12 um at most | 6.26 um | top floorplan |
| SLVT share | 25% of cells at most | 0% | placement |
| Link tree insertion and skew | 420 ps, 80 ps | not measured (no clock tree yet) | |
| core_clk insertion and skew | 595 ps, 100 ps | not measured (no clock tree yet) | |
| Static IR drop | 1% partition, 2% top | not measured | |
| Link clock mux pulses | none under 450 ps | no pulse under 500 ps in RTL unit simulation; netlist switch test not run | |
| Cells | 25,000 a partition, 18,000 top logic, 218,000 in all | 35,286 a partition and 38,926 top logic synthesized, 321,214 in all (estimate from synthesis) | synthesis, commits 66664a7 and b04a857 |

The cell counts are well above the plan's estimates, mostly in the partitions' sixteen add lanes and two FIFOs and in the top's chain, staging and transmit registers; the plan's figures are corrected in the Design plan.
Figures that rest on the fakeram macros rest on their typical-only timing model and are estimates.

### Closed and open

The interface specification, the plan, the design review, the bench (twelve runs, all passing, mutants 27 of 30 and 18 of 20 caught) and the protocol models (`make model`, nineteen configurations, all as expected) are in place.
Open, in the order of the work:

- Every level meets core_clk at placement, but the top's margin is 2.5 ps, and its worst paths run from one discard register that fans out to all eight ports across the L (copies of it were tried and not kept, runs/top_place.rst).
- The top's own flops are not yet swapped to scan flops, and the partitions' chains, joined from P0 to P7 in the RTL, do not yet reach `scan_out`, which stays tied low until the flow stitches the top's segments. The partitions' eight chains each are stitched and checked.
- Clock trees, routing, GDS and every check of `signoff run` beyond lock, design, bench, mutants and `--early` have not run. Their items are not yet in `signoff/pending`, because no whole run has been made.
- The crossings check has run on the placed are_port_w only (11 of 11 items pass, runs/port_crossings.rst), not on are_port_s or the top.
- The scheduler's Murphi model has four entry slots, while the RTL has eight.
- Mutant survivors: P4's add flag stuck at 1 (every port but P0 always adds at the top, so only a partition-level test reaches it), the port's test mux in scan shift, a clock-mux request visible only as a short pulse in the netlist, and two reset-handshake faults with no effect at the pins for resets of two cycles or more.

## Tools

The project's sign-off is the machine's `signoff` command; only SIGNOFF PASS counts as signed off.
The flow uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator and Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
`make model` needs Debian's `rumur` and a C compiler.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: reference model tests, generated vectors, `signoff run --only lock,design,bench,mutants` on the top and `lock,design,bench` on each partition, the flow of are_port_w through global placement with its checks, the floorplan and scan check, and `signoff run --early` on every level |
| `make` | every result so far: each level through placement, the partitions' timing views and the pictures |
| `make port_w-place`, `port_s-place`, `top-place` | one level through placement; each stage reruns only when the content of its inputs changes |
| `make model` | the Murphi models of the link protocol and the scheduler (outside CI, about eleven minutes) |
| `make early` | `signoff run --early` on every level |

`.ci/run` installs what the checks use and calls `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `port/` (the partition), `top/`, `lib/` (wrappers of synchronizers, clock gates, clock muxes and SRAMs) |
| `tb/` | the top-level bench; `tb/models` holds simulation models of the fakeram macros |
| `model/` | Python reference model, and the Murphi models in `model/murphi` |
| `tests/cases/` | vectors and flow cases that the project writes, with their generators |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the floorplan and scan check |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for `signoff` |
| `doc/` | Design plan, Interface specification, Timing budgets, Design review, Protocol models, Integration notes |
| `runs/` | the run table, run records and layout pictures |
