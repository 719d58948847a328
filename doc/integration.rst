Yadkin-NFA integration notes
============================

The coprocessor carries 16 copies of ``yadkin_nfa``. Each is a flat hard block
with the ports of the Yadkin-NFA interface. This note gives what the
coprocessor's top level must provide around it.

Clocks and resets
-----------------

``clk`` is the coprocessor fabric clock at 1.0 GHz and ``ring_clk`` the
configuration ring clock at 100 MHz. The two are asynchronous, and the block
synchronizes every crossing itself. The port budgets count from the mean clock
arrival at the block's registers, so the top's clock tree must deliver ``clk``
to the block's clock pin with the latency that the block's timing view states
and balance it against the neighbours on the streams and the through bus.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each may be
asserted alone. A pulse must last at least two cycles of its own clock. Neither
reset acts on the through bus, so the top may reset an engine while credits
pass.

Ring
----

The ring enters and leaves on the west edge. An engine's position on the ring
is its hop count, so the top wires the 16 engines in a chain in the order that
software numbers them, with ``ring_out_*`` of one engine driving ``ring_in_*``
of the next and the last returning to the ring master. The ring master must keep
at most one access outstanding on the whole ring.

Through bus
-----------

``credit_in_*`` enters on the north edge and ``credit_out_*`` leaves on the
south edge, each bit's two pins at the same x, so the bus crosses the block on
a straight track. Its latency is exactly two ``clk`` cycles. The input budget
is 550 ps from the far neighbour and the output budget 500 ps.

Test
----

The block has 16 scan chains. Chains 0 to 14 run on ``clk`` and chain 15 on
``ring_clk``. The tester holds ``test_mode`` and ``scan_en`` high to shift at
100 MHz on both clocks. In functional use both are low. Every scan flop is an
``SDFH`` with an inverting output, so a chain with an odd number of flops
inverts the pattern.

Power
-----

The block takes VDD and VSS from the package bump array above it at a 50 um
pitch, landing on M9. M8 and M9 carry power only, and the block routes its
signals on M1 to M7, so the top must not route over the block above M7. The
static drop inside the block is held to 2.4% of the supply at the full-load
workload (3% at 1.25 times full load), and the top's own drop adds to it.

Views
-----

``make views`` writes the hand-off views under ``build/flow/views``: GDS,
LEF, Liberty for the slow and fast corners (each written in a session with
that corner alone), the netlist, SPEF and both SDC files. The SRAM macros have
typical-only timing views, so every timing figure through them is an estimate.
The views have not been built from a signed-off database yet.
