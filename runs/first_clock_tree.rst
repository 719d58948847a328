First clock tree
================

The clock tree was built on the placed design of run 3 (``make cts``). The
SRAM clock pins leave the clock net before the tree is built and are hung on
the register tree afterwards, and each clock gate enabled from a port gets
delay buffers so that it and its registers straddle the mean clock arrival.
The SDC is then read again with propagated clocks, and setup and hold are
repaired at the slow and fast corners.

First attempt
-------------

The first attempt stopped in repair after 36 minutes:

.. code-block:: none

   repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
   [ERROR RSZ-0060] Max buffer count reached.

Hold repair had stalled on the through bus's first stage, with the worst hold
slack at -135.9 ps on ``u_credit_pipe.stage1_data[367]`` and the total at
-83.8 ns, later -81.7 ps on a scan input with 7,182 buffers inserted for
6% more area. The slow corner's register clock arrivals spread from 335 to
512 ps, with the 95th percentile at 481 ps against a median of 397 ps.

A fault was found in the step that hangs the SRAM clock pins on the register
tree. It took the nearest leaf buffer of any register tree, and some of those
leaves lie behind clock gates, so an SRAM could be clocked through a gate. The
step now only takes a leaf of the tree that grew from the SRAM pin's own clock
net, and fails if there is none. The hold margin of the repair was lowered
from 15 to 5 ps, since sign-off carries its own 8 ps of hold uncertainty.

Second attempt
--------------

The second attempt finished in 20 minutes (1,223 s, 8 threads). Repair
inserted 9,499 hold buffers, 7.6% of the area. The endpoints in its last
iterations were scan inputs, between neighbouring flops of a chain.

.. code-block:: none

   [INFO RSZ-0032] Inserted 9499 hold buffers.
   worst slack max 0.02
   worst slack min 1.84

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Second attempt
   * - worst setup slack (ps)
     - -235.6 before repair
     - 0.02
   * - worst hold slack (ps)
     - -81.7, repair stopped
     - 1.84
   * - cells after repair
     -
     - 69,898
   * - run time
     - 36 min, stopped
     - 20 min

Not checked
-----------

The port registers miss their skew limit on this tree.
``scripts/check_port_skew.tcl`` on the second attempt's database reads:

.. code-block:: none

   FAIL: port skew 109.4 ps from the mean arrival 402.2 ps (1353 port registers,
   worst u_credit_pipe.stage1_data[362]$_DFF_P_/CLK), at most 50 ps

The through bus's first stage sits in the north band, far from the clock
entry. The balancing step put three to six delay buffers ahead of each of its
gates, which move the registers as well as the gate, and this probably adds to
the skew. The step should measure the registers again after the buffers. This stands in ``signoff/pending``.

The slacks rest on placement estimates of the wires, with the SDC's 5%
derates, and the SRAM views are typical only. The shift mode has not been read
on this tree yet. The 9,499 hold buffers add area and leakage that the power runs will
have to carry, and fewer would be needed if the chains were stitched within
each gated branch.
