Closure runs 12 and 13
======================

Run 12 (variant ``c``, commit ``356d705``) rebuilt the frozen RTL from
synthesis with the M8 and M9 mesh, the larger setup and hold margins and the
32-load split before global route. It reached global route and was stopped,
because its port skew and the router markers of run 9 called for the changes
below. Run 13 (variant ``e``) starts from synthesis again with all of them:
the registered slice clear (``9769514``), the placement padding, the denser M7
straps and the new order of the port-register balance (``f991500``,
``37e42da``). Both ran on this machine's 15 cores, 8 threads for synthesis to
global route.

Detailed-route markers
----------------------

Run 9's first detailed-route iteration took 36 minutes on 13 threads and left
19,904 markers, 7,407 of them end-of-line keep-out on M2. Only the report of
its second iteration was kept. ``scripts/marker_map.py`` puts its 3,208
markers in 10 um bins, and ``scripts/bin_map.tcl`` maps cells, cell area and
pins in the same bins on run 9's global-route database. The markers gather
between x = 90 and 150 um and y = 60 and 120 um, the west half of the channel
between the node-bank columns, with up to 103 markers a bin against 0 to 20
elsewhere:

.. code-block:: none

   markers: 3208
      1509  Lef58EolKeepOut M2
       293  Lef58SpacingEndOfLine M2
       245  Metal Spacing M3
       238  Recheck M2

   markers in 10 um bins (x 80 to 150 um)
      110     0   20   34   30   20  102  103   67
      100     0    1   50    7   27   86   85  102
       90     0    5   32   20   57   82   94   95

The bins with the most markers hold about 400 cells each and no register at
all. Tracing their gates to the registers they read and write names the
worklist's candidate scan: the list entries of both contexts, the scan
pointer and pending bits on the input side and the candidate row and index
registers on the output side. The scan is a 4-to-1 selection of 32 ten-bit
entries, a first-and-second search for each of the eight banks and sixteen
32-input selections of row and index, so every bin's gates share hundreds of
nets. These bins held 2,600 to 2,800 pins and up to 81% cell area, while the
block's cells fill 44.7% of the free core (8,247 um2 of 18,463 um2).

The first reading was pin access in locally dense logic, since global route
had no overflow there. Run 13's placement keeps one site clear on either side
of every cell (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` of 1), with the density target raised
from 0.60 to 0.62 for the padding. It spreads the scan: the same bins hold 40
to 50% cell area, and no bin is over 58%.

.. list-table::
   :header-rows: 1

   * - Placement figure
     - Run 12
     - Run 13
   * - densest 10 um bin, cell area
     - 62%
     - 58%
   * - candidate-scan bins, cell area
     - 55 to 62%
     - 40 to 50%

Setup at the slice clear
------------------------

Run 11's worst setup path ran from one bank's queue count through the step
barrier, the swap's clear and a 94-load buffer to the slice bits of another
bank (-23.9 ps at SS). The clear now reaches the slices from a register one
cycle later, and a check in that cycle reads its slice as clear, so the
filter's behaviour at its ports is unchanged (``9769514``). The bench passes
with it. The flow's estimates and extraction were compared on run 9
(``rc_correlation.rst``): the 24 to 26 ps by which the estimates were kinder
came from the two nets of more than 32 loads, which global route now splits.

Port-register skew
------------------

Run 12's clock tree raised 464 port registers at 30% of the window and then
moved the SRAM clock buffers up the register tree, which loads its trunk.
``scripts/check_port_skew.tcl`` read 70.4 ps on its global-route database,
worst at ``u_credit_pipe.stage1_valid``. Run 13 moves the SRAM clock buffers
first and balances the port registers last. A late register behind a clock
gate whose registers are late on average moves with its gate, one level up
the branch. Other late registers move themselves, at most 12 onto one net a
round. On run 9's tree the old loop, repeated, moved 374 registers onto a few
nets and left one 239 ps late, and the new one moved 10 gates and 48
registers and left every port register within 29.6 ps of the mean. Run 13's
tree moved 16 gates and 24 registers:

.. code-block:: none

   clock tree: 16 port gates and 24 port registers moved up their branches
   clock tree: port registers within -33.6 ps of the mean 397.2 ps
     (worst u_credit_pipe.credit_out_data[261])

Run 13 through global route
---------------------------

Run 13 took 10 minutes in global placement, 57 in the clock tree (47 of them
in repair) and 35 in global route, on 8 threads. The candidate scan, spread by
the padding, now sets the worst setup paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - setup / hold after the clock tree, estimated (ps)
     - +24.6 / +9.5
     - +4.7 / +8.8
   * - hold cells added after the clock tree
     - 3,900
     - 3,571
   * - setup after global route, estimated (ps)
     - +25.1 (repair's last figure)
     - -18.2 (55 endpoints, ``u_worklist.candidate_row``)
   * - hold cells added after global route
     - 188
     - 478
   * - port-register skew after global route, estimated (ps)
     - 70.4 (``u_credit_pipe.stage1_valid``)
     - 47.2 (``u_credit_pipe.stage1_valid``)
   * - cells with taps after global route
     - 63,352
     - 65,993
   * - global-route wire (um)
     - 587,067
     - 638,019

Setup repair after global route started at -346 ps (``node_links`` of worker
1, behind an SRAM read) and ended at -18.2 ps with the 25 ps margin unmet.
Moving whole clock gates also took the stage-two registers 34 ps ahead of the
mean arrival, so hold repair after global route first met the
``credit_out_data`` outputs at -17 ps.

Supply grid
-----------

Run 11's worst VDD drop was 16.7 mV against 16.8 mV, across the north band and
the rows below it, 13 to 17 mV between x = 60 and 100 um against 4 to 8 mV in
the middle of the core. The last M8 VDD strap lies at y = 129.0 um, and the
band is fed from it through M7 straps 21.6 um apart. Run 13 has M7 straps every
10.8 um (M7 carried 4% of run 9's signal wire).

The padding did not change the router's first iteration. Run 13 left 19,800
markers after 38.5 minutes on 14 threads, against run 9's 19,904 after 36
minutes on 13, and in the same classes:

.. code-block:: none

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1139      0    108      0     81      0     12
   Metal Spacing       64    441      0    837      0    401      0    160
   Recheck             19   3186      0   1968      0    678      0    179
   Short                0   1227     24    242     14    309     27    112
   eolKeepOut           0   7191      0    425      0    393      0     48

Nearly every end-of-line keep-out marker in run 9's report is between two
signal nets (1,627 of 1,732), not between a wire and a cell, so the cause is
how full M2 is with signal wire rather than how close the cells stand. Global
route used 52.1% of M2's resource at an adjustment of 0.5 in run 13 (46.1% in
run 12, whose wire was 8% shorter). Run 13's detailed route was stopped after
its first iteration, and its database was routed globally again with 0.65 on
M2, 0.5 on M3 and 0.15 above (``flow/route_pre.tcl``) as run 14. That moved
28% of the M2 demand and 10% of the M3 demand up, with no overflow on any
layer and 2.3% more wire:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 13 demand
     - Run 13 usage
     - Run 14 demand
     - Run 14 usage
   * - M2
     - 171,792
     - 52.1%
     - 123,509
     - 57.5%
   * - M3
     - 260,634
     - 44.9%
     - 233,282
     - 50.5%
   * - M4
     - 187,646
     - 35.4%
     - 229,816
     - 39.1%
   * - M5
     - 161,767
     - 29.1%
     - 200,310
     - 32.4%
   * - M6
     - 81,169
     - 17.3%
     - 89,184
     - 19.0%
   * - M7
     - 40,258
     - 9.0%
     - 46,820
     - 10.5%
   * - wire (um)
     - 638,019
     -
     - 652,673
     -

Run 14's first detailed-route iteration left 18,073 markers in 38.6 minutes on
14 threads, 9% fewer than run 13's, with fewer on M2 and more on M4:

.. code-block:: none

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    848      0     66      0    115      0     15
   Metal Spacing       36    352      0    588      0    516      0    194
   Recheck              9   2756      0   1879      0    796      0    173
   Short                0    742      8    126     10    445     37    159
   eolKeepOut           0   6591      0    285      0    619      0    105

.. list-table::
   :header-rows: 1

   * - First iteration
     - Run 9
     - Run 13
     - Run 14
   * - change
     - none
     - placement padding
     - padding, global route 0.65 / 0.5 / 0.15
   * - markers
     - 19,904
     - 19,800
     - 18,073
   * - M2 end-of-line keep-out
     - 7,407
     - 7,191
     - 6,591
   * - M2 shorts
     - 1,291
     - 1,227
     - 742
   * - time, threads
     - 36 min, 13
     - 38.5 min, 14
     - 38.6 min, 14

After the padding, run 13's global-route database holds 2,000 to 2,450 pins in
nearly every 10 um bin of the logic, against peaks of 2,800 in run 9, yet the
first iteration's markers did not fall. They do not follow the local peaks of
pin density, and neither change is the step that the first iteration needs. Its time did not
move, and each iteration's time follows its markers, which cover the whole
die. The cause is not found yet.

Run 14's detailed route went on with every iteration. Its second iteration
left 2,285 markers (run 9: 3,208), 1,053 of them M2 end-of-line keep-out, in
66.5 minutes on 14 threads, while a continuous-integration run shared the
machine; run 9's took 57 minutes on 13 threads.

.. code-block:: none

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     68      0     36      0
   EOL                  0    204      0     13      0     26      0      2
   Metal Spacing       13     59      0    178      0     41      0     11
   Recheck              7    156      0     89      0      9      0      0
   Short                0     68      1     18      0     25      0      1
   eolKeepOut           0   1053      0     49      0    136      0      9

The route was still running when this record was written, and it ends with
the session, so no routed database of runs 12 to 14 exists. Detailed routing
needs about 105 minutes for its first two iterations alone, against the two
hours allowed for all of it. Setup (-18.2 ps estimated) and the timing ECO on
a routed database were not reached.

Run 15 routed the same global-route database again to its end, with every
iteration, and is recorded in ``run15.rst``.
