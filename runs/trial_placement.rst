Trial synthesis and placement
=============================

The full RTL at four workers was synthesized and placed on the planned
floorplan, with scan flops swapped in after floorplan and 16 chains stitched
after global placement. The flow ran on 8 threads (``make synth floorplan
place``).

Synthesis
---------

The first synthesis gave 53,207 cells, of which 4,623 are buffers, with 7,874
flops, 369 clock gates and 11 macros. Cell area was 6,752 um2 and macro area
3,974.5 um2. The plan estimated about 48,000 cells and 6,500 flops, so the
design is 11% over in cells and 21% over in flops. By instance in the second
synthesis, the visited filter holds 2,704 flops (2,048 of them in its slices),
the worklist 1,466, the through bus 1,154, the four workers 756, step control
652 and the ingress 527. The count stays well below the limit of 96,000 cells,
and the cycle model's sizing record already fixes ``NUM_WORKERS`` at 4, so
nothing was cut.

Flops behind clock gates were 98.7% in the placed database
(``scripts/check_gating.tcl``), against a floor of 92%.

First placement
---------------

The first placement closed at 53.2% utilization with a worst setup slack of
-51.6 ps and a total of -238 ps at the slow corner. The worst paths started at
the payload stream's descriptor fields and ran through the ingress's
buffer-space arithmetic, 17 cells after the 400 ps input delay:

.. code-block:: none

   Startpoint: s_axis_tdata[18] (input port clocked by clk)
   400.0  400.0 v input external delay
   ...
   985.9 ^ _85670_/Y (NAND2x1_ASAP7_75t_L)
   986.0 ^ u_ingress.free_words[13]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)
   -51.6   slack (VIOLATED)

Paths in the result queue's reservation count (-15 ps), the workers' offer
registers (-6 ps) and the step offset counters (-5 ps) followed.

An earlier placement of the same RTL read -3,575 ps, from ``test_mode`` into
``ring_out_start``, because the flow's SDC then gave the test ports the core
clock's budget into ring-clock outputs. The test ports now take the budget of
the clock that their chain runs on, and ``test_mode`` is held by case analysis
in both modes.

Fix
---

The ingress now copies a waiting descriptor's length and context into flops and
checks buffer space a cycle later. The descriptor already waits one cycle with
``s_axis_tready`` low, which AXI4-Stream allows, so each segment gains one
cycle and the bench's throughput is unchanged at 6.04 cycles per byte. The
reservation, staging and offset counters now pick among sums built from flops,
and the worker decodes the class index when it loads the node word.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 2)
     - After (run 3)
     - Committed RTL (run 5)
   * - worst setup slack (ps)
     - -51.6
     - -2.7
     - -22.7
   * - total negative slack (ps)
     - -238.1
     - -12.0
     - -482.5
   * - cells (placed, without taps)
     - 54,434
     - 54,776
     - 53,430
   * - flops
     - 7,874
     - 7,966
     - 7,982
   * - utilization
     - 53.2%
     - 51.6%
     - 51.1%
   * - core (um)
     - 167.62 x 129.06
     - 170.64 x 131.49
     - 170.64 x 131.49

The core is sized from the synthesized area at every run until RTL freeze,
with every flop counted at the ``SDFHx1`` area, so the 92 added flops widened
it. The worst slack of -2.7 ps lies within the 5% of the period that placement
was held to.

Not checked
-----------

The figures rest on wire estimates and ideal clocks. The SRAM timing views are
typical only, so every path through a macro is an estimate.

The second placement's synthesis started while the last of the RTL changes was
being made, so it was repeated from a clean checkout of the committed design
(run 5, ``make ci`` then ``make place``). That run has 7,982 flops and 53,430
cells and reads -22.7 ps of worst setup slack with -482.5 ps in total, still
within the 5% of the period. Its worst paths now end in the workers' spare and
offer registers, through the filter's acceptance of a group's successors:

.. code-block:: none

   gen_worker[0].u_worker.spare_bits[2]$_SDFF_PN0_/D   941.70  964.39  -22.69 (VIOLATED)
   gen_worker[1].u_worker.u_spare_state_gate.u_icg/ENA 930.74  950.92  -20.18 (VIOLATED)
   gen_worker[0].u_worker.offer_valid[0]$_SDFF_PN0_/D  946.62  965.16  -18.54 (VIOLATED)

The README's figures and picture come from run 5.
