Run 40: the E4 drop rule placed with the bus's data ports unbuffered
====================================================================

Run 40 places the RTL of run 35's cheapest drop rule (the first candidate is
dropped when it equals the newest queue entry of its bank written in the cycle
before) with one flow change that makes room for it: the through bus's
``credit_*_data*`` ports take no port buffer. It was built on ``7619fe4``
with four threads (``make synth floorplan``, then the flow to
``3_5_place_dp.odb``) and is a trial only. Neither the rule nor the flow
change is on the main branch.

The data ports are marked dont-touch ahead of global placement, so that
``buffer_ports`` passes them by, and ``flow/place.tcl`` frees them after it
and leaves them out of its own port-buffer loop. This is the port part of
the lean through bus (``runs/bus_lean.rst``) without its bands, so the
placer sets the bus registers as it does in the default flow. The valid
ports keep their buffers, which sign-off asked for on run 28.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36, no rule, default flow
     - Run 40, rule, data ports unbuffered
   * - synthesized cells
     - 52,935
     - 53,770
   * - port buffers
     - 1,318
     - 166
   * - buffer area at global placement (um2)
     - 542.1
     - 436.9
   * - utilization at global placement (``scripts/check_floorplan.tcl``)
     - 51.9%
     - 51.9%
   * - utilization after placement's repair (``3_5_place_dp.odb``)
     - 51.9%
     - 51.9%
   * - setup on placement estimates after placement, worst and total (ps)
     - -5.8, -5.8
     - -31.3, -757.9
   * - bench, graphs A, B and C at four workers (cycles per byte)
     - 7.038, 8.045, 6.041
     - 6.542, 6.542, 6.041

The bench figures of the rule come from ``signoff run --only design,bench``
on the same RTL with the bench of ``f5a0e4e`` (both runs passed).

So the rule fits the outline at placement once the data ports go unbuffered,
with 0.1% to spare, which is about the spread between placements. Setup after
placement is 25 ps worse on estimates, before the tree stage's repair.

Not run: six workers with the rule, coverage and mutants on it, the clock
tree, routing and sign-off. Without port buffers the bus registers meet the
neighbours' drivers and loads directly, and no run has yet timed or signed
off that boundary apart from run 28's lean bus, whose failures came from its
valid-port buffer, its bands and one crossing's slew (``runs/power_attempts.rst``).
