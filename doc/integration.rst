Integration notes
=================

piculet-are is handed to chip integration as the hardened top level ``are_top``.
It is an L-shaped block whose notch, the northeast quarter of its bounding box, is left for the I/O die's fabric switch.
Inside are eight hardened port partitions (``are_port_w`` on the west edge, ``are_port_s`` on the south edge) and fourteen fakeram macros.
The pins and their protocols are specified in the Interface specification, and the I/O budgets are derived in Timing budgets.

Views
-----

``make views`` builds the hand-off views of each level from its routed database and puts them in ``build/<level>/views/``, where the level is ``are_top``, ``are_port_w`` or ``are_port_s``.
Chip integration needs only the views of ``are_top``.
The partition views are what the top is built and timed with, and they are kept for flat timing.

=========  ===============================  ===================================================================
View       File                             Contents
=========  ===============================  ===================================================================
GDS        ``<level>.gds``                  layout, with the partitions merged into the top
LEF        ``<level>.lef``                  abstract with pins and obstructions, M1 to M7 for the top and M1
                                            to M6 for a partition
Liberty    ``<level>_<mode>_<corner>.lib``  timing model for each mode and for the SS, TT and FF corners
Netlist    ``<level>.v``                    final Verilog netlist
SPEF       ``<level>_<corner>.spef``        extracted parasitics for each corner
SDC        ``<level>_<mode>.sdc``           constraints of each mode, as used for sign-off
=========  ===============================  ===================================================================

Placement and pins
------------------

The block is placed R0, because ASAP7 does not allow a 90 degree turn and the link pins must face their controllers.
Its bounding box is a square of about 457 um in the plan, and the LEF gives the built size.

===============================================================  ==================================================
Pins                                                             Edge
===============================================================  ==================================================
Link pins of P0 to P3 (``p<i>_lnk_*``, ``p<i>_rx_*``,            west edge, P0 at the north
``p<i>_tx_*``)
Link pins of P4 to P7                                            south edge, P4 at the west and P7 at the east
``evt_valid``, ``evt_data[63:0]``, ``evt_ready``                 south edge of the notch, next to the inner corner
``core_clk``                                                     south edge of the notch, next to the inner corner
``core_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,        no side fixed by the plan, placed as the LEF shows
``scan_in[7:0]``, ``scan_out[7:0]``
``VDD``, ``VSS``                                                 M7 straps across the whole L
===============================================================  ==================================================

P6 and P7 face the upstream and downstream packages of the ring and sit next to each other at the east end of the south edge.
The link budgets hold at the block's pins against the selected link clock's edge at its own pin, so the routes from each link controller to the block must keep clock and data matched.

Clocks
------

The integrator supplies every clock.

==================  ============  ===============================  =====================================================
Pin                 Frequency     Source                           Note
==================  ============  ===============================  =====================================================
``core_clk``        1,060 MHz     package PLL                      The block's tree is balanced from this pin, with
                                                                   595 ps of insertion and 100 ps of skew at most.
``p<i>_lnk_f_clk``  1,000 MHz     link controller of port i        asynchronous to the core and to every other port
``p<i>_lnk_c_clk``  750 MHz       link controller of port i        asynchronous to the core and to every other port
``scan_clk``        100 MHz       test controller                  used only while ``test_mode`` is 1
==================  ============  ===============================  =====================================================

A port's link clocks must run around a link reset and a rate change as follows, because the mux's enable flops and their synchronizers run on the raw clocks.
The selected clock must run for at least eight edges after ``p<i>_lnk_rst_n`` falls, and the clock that ``p<i>_lnk_rate`` selects while the reset is low.
Both link clocks of a port must run from the release of ``p<i>_lnk_rst_n`` until ``p<i>_lnk_clk_ready`` is high, at either rate, because the port restarts on ``lnk_f_clk``.
During a rate change both clocks must run until ``p<i>_lnk_clk_ready`` is high again.
Out of the power-up reset the mux never gives a pulse shorter than the shorter phase of the two clocks, which assumes that the controller's clocks have a duty cycle near 50%.
In the power-up reset either gate can open, both together for up to 8 ns, and the link clock can then carry pulses of any length.

Resets
------

Every reset pin is asynchronous and active low, and the block synchronizes it in every clock that it reaches.
A start from power-up runs as follows.

1. With every clock running, assert ``core_rst_n`` and every ``p<i>_lnk_rst_n``.
2. Release the resets in any order. The block holds the core side of each port in reset until its link side has been clocked in reset.
3. Each port raises ``p<i>_lnk_clk_ready`` when its link side leaves reset, and it starts to grant receive credits once both of its sides are out of reset.
4. Write the schedule entries and ``CTRL`` with ``run`` 1 in CONFIG packets on any port.
5. The dies and the neighbouring packages send DATA, REDUCE and GATHER packets only from 11 link cycles of their own port after the CTRL flit that sets ``run``, because the engine discards them while ``run`` is 0.

A link reset of one port alone, or a core reset alone, may come at any time.
A link reset during a running schedule abandons the schedule with a PORT_RESET event, and the schedule must then be started again.
The full outcome of each reset is given in the Interface specification, section Resets.

Rate change
-----------

A port's link controller changes the port's rate as follows, with cycle-level detail in the Interface specification, section Rate change.

1. The controller changes ``p<i>_lnk_rate`` and sends no more flits or credits, but it keeps accepting the port's flits and credits until ``p<i>_lnk_clk_ready`` falls.
2. The port stops sending flits and credits and lowers ``p<i>_lnk_clk_ready``.
3. The port switches its glitch-free mux, raises ``p<i>_lnk_clk_ready`` once the new clock runs and sends nothing for two link cycles.
4. The controller resumes once it samples ``p<i>_lnk_clk_ready`` high on the new clock.

Credits held on either side stay valid across the change.
The controller holds ``p<i>_lnk_rate`` from its change until it samples ``p<i>_lnk_clk_ready`` high on the new clock.

Power
-----

The supply nets are ``VDD`` and ``VSS``, with their pins on the top's M7 straps.
The static IR drop budget of 3% per rail is shared between the levels, 2% for the top and 1% for each partition.
It is measured from the block's own M7 pins, so the chip grid's drop above those pins is not part of it.
The budget assumes 5 mW for each ``fakeram_256x128`` and 3 mW for each ``fakeram_256x64``.
The activity for power comes from the testbench's workload run.

Constraints by mode
-------------------

The SDC of each mode is handed over with the views.
The two functional modes cover every mix of port rates, because each port's link domain is asynchronous to the core and to the other ports and the top holds no link-clocked logic.

=============  ==============================  ================================  ==========================================================
Mode           Clocks                          Fixed pins                        Port budgets
=============  ==============================  ================================  ==========================================================
func_full      ``core_clk`` 943.4 ps,          ``test_mode`` 0, every mux on     link inputs valid 80 to 420 ps after the pin edge, link
               ``p<i>_lnk_f`` 1,000 ps         ``lnk_f``                         outputs stable from 380 ps before to 40 ps after it,
                                                                                 ``evt_valid`` and ``evt_data`` 470 ps output delay,
                                                                                 ``evt_ready`` 470 ps input delay
func_compat    ``core_clk`` 943.4 ps,          ``test_mode`` 0, every mux on     link inputs valid 80 to 560 ps after the pin edge, link
               ``p<i>_lnk_c`` 1,333.3 ps       ``lnk_c``                         outputs stable from 500 ps before to 40 ps after it,
                                                                                 event port as in func_full
scan_shift     ``scan_clk`` 10 ns on every     ``test_mode`` 1, ``scan_en`` 1    scan pins against ``scan_clk`` (see Timing budgets)
               tree
=============  ==============================  ================================  ==========================================================

Setup uncertainty is 30 ps for ``core_clk``, the full-rate link clocks and ``scan_clk``, and 40 ps for the compatibility-rate link clocks.
Hold uncertainty is 10 ps throughout.
Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
``core_rst_n``, ``p<i>_lnk_rst_n`` and ``p<i>_lnk_rate`` are asynchronous inputs, bounded only by a maximum delay to their first synchronizer flop.
Every crossing between clocks is inside the block.

Known limits
------------

The 470 ps input delay on ``evt_ready`` is an assumption until the fabric switch's figure is known.
The platform gives the fakeram macros as a LEF abstract with a typical-only Liberty model and no layout.
The GDS therefore holds no memory layout, and every timing figure on an SRAM path is an estimate.
What is still open in the hand-off is listed in the README.
