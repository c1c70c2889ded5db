Port partitions to GDS, second pass
===================================

Both partitions were implemented again from synthesis with the port's reset fixes (Reset faults found by the netlist runs, section Fix) by the stages of commit 0665fdd: clock gates split by location, the test mux's core clock from the pin, link inputs padded ahead of their capturing flops only, hold repaired in func_full, scan shift and the compatibility rate, and M5 and M6 straps 5.4 um apart (Clock trees, second pass).
The layouts are in a build folder of their own beside the first pass's, which the top still uses; each partition's configuration takes it as ``-D build=build/pass2``.
Figures are the flow's own at SS with 5% OCV (setup) and at SS and FF (hold), on the func_full constraints with extracted parasitics unless a mode is named.

==========================================  ====================  ====================
Figure                                      are_port_w            are_port_s
==========================================  ====================  ====================
core_clk setup WNS, SS                      -90.7 ps              -88.4 ps
core_clk setup TNS, SS                      -22,794.6 ps          -25,074.6 ps
lnk_tree setup WNS, SS                      -482.1 ps             -960.6 ps
Hold WNS, FF, func_full                     +0.8 ps               +1.3 ps
scan_shift hold after its repair, SS / FF   +29.0 / +4.3 ps       +35.1 / +10.3 ps
func_compat hold after its repair, SS / FF  +20.7 / +5.0 ps       +21.3 / +5.0 ps
Global route overflow                       0                     0
Router violations                           0                     0
Wire length                                 213,278 um            212,301 um
Cells (no filler or tap)                    40,984                40,983
Hold buffers and link input pads            2,291 + 1,024         2,108 + 1,280
SLVT share                                  3.5%                  3.8%
Mean core_clk insertion, SS / FF            314.8 / 173.3 ps      306.4 / 169.7 ps
==========================================  ====================  ====================

Against the first pass: core_clk setup went from -123.3 and -101.5 ps to -90.7 and -88.4 ps, hold is met in all three modes at placement, and the hold cells fell from 5,372 and 5,648 to 3,315 and 3,388.
The mode figures are those after each mode's own repair at placement; routing and its func_full repair come after them.

The link input miss
-------------------

lnk_tree setup is still missed on link inputs through logic, and more on are_port_s than on are_port_w.
The worst path runs from ``lnk_rx_data[32]`` through the receive FIFO's count logic into ``rx_fifo.remaining[6]``, and carries twelve hold cells, one between almost every pair of gates::

     435.0  435.0 v input external delay
     112.4  550.6 v hold4929/Y (HB4xp67_ASAP7_75t_R)
     ...
      79.9 1141.7 v _36476_/Y (OR5x1_ASAP7_75t_R)
     112.8 1254.4 v hold4942/Y (HB4xp67_ASAP7_75t_R)
      48.9 1303.3 v _36477_/Y (XOR2x2_ASAP7_75t_R)
     104.1 1407.4 v hold4943/Y (HB4xp67_ASAP7_75t_R)
     ...
       0.1 2190.6 v port.rx_fifo.remaining[6]_reg/D (SDFHx1_ASAP7_75t_R)
    -960.6   slack (VIOLATED)

The cells numbered from 4929 up come from the hold repair at global route (815 buffers on are_port_s), which allows setup violations.
After the tree stage the same endpoint met hold by 231.1 ps at SS, so the repair at global route padded it for another of the input's loads, on the segment they share.
The link tree itself carries five of the tree builder's delay buffers behind the test mux (about 130 ps), which the builder added to balance the link tree against core_clk through the test mux; they serve no functional mode.
A trial that took them out at the tree stage showed no smaller hold need on the link inputs (-332.2 ps before padding, against -317.1 ps), so it was not kept; the next try is hold repair at global route that may not break setup on these paths.

Other checks on the final netlists
----------------------------------

- Four-state reset simulation: pass on both (no control output unknown in the window; are_port_w up 23.4 ns and are_port_s 34.7 ns after release).
- Scan flush: pass on both, eight chains of 1,014 to 1,016 flops, 8,816 bits compared with no mismatch.

Sign-off
--------

``signoff run`` ran whole on each second-pass layout (``-D build=build/pass2 -j 3 --record``), about 70 minutes each.
On each partition these checks passed: lock, design, size, structure, placement, lvs, grid, crossings (13 of 13, the reset fix's entries among them), routing, bench, coverage, power, equiv, parasitics, electrical, corners, drc, rtl, mutants, clocks, sdc, constrained and exceptions, and gatesim passed all 24 of its run items.
Every hold item passed in all three modes at SS, TT and FF, and ir passed with the straps 5.4 um apart.
The runs failed only on the link input setup items and on pending rows of the first pass that no longer had a failure under them (hold, ir and gatesim), which were then removed; the open items are the rows of ``signoff/pending``.

==================  ============  ============
Setup item          are_port_w    are_port_s
==================  ============  ============
func_full, SS       -427.3 ps     -906.9 ps
func_full, TT       -76.6 ps      -384.5 ps
func_full, FF       met           -102.4 ps
func_compat, SS     -244.9 ps     -724.3 ps
func_compat, TT     met           -201.9 ps
==================  ============  ============

Each worst path runs from ``lnk_rx_data[32]`` into ``rx_fifo.remaining``.
signoff's mutants check noted six survivors on each partition, among them one on the reset fix's new stop term (``'~|f_active' stuck at 0`` in ``are_port_clock.sv``), which from a zero start behaves like the old logic; the others are in the header parser (three on are_port_w, two on are_port_s), the reset handshake's ``link_started`` (are_port_s), the adder's leading-zero count and the rate sequencer's count.
