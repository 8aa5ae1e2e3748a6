s3: choice of QUEUE_DEPTH
=========================

The depth is the one among 4 to 16 whose placed cell count comes nearest
50,000, of those whose sustained figure, flushes included, is at least 1.6
pairs per cycle. Each depth was synthesized with the project's script at SS
(``make synth PARAMETERS=QUEUE_DEPTH=N``) and the bench's workload run was
repeated on a copy of the RTL with that default. The placed count is about
1.09 times the synthesized one (p1: 32,169 to 34,565 with scan).

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - Synthesized cells
     - Flops
     - Cell and macro area (um2)
     - Sustained pairs per cycle
   * - 4
     - 26,886
     - not recorded
     - 6,511
     - 1.375
   * - 6
     - 29,131
     - not recorded
     - 6,911
     - 1.575
   * - 8
     - 31,663
     - 9,252
     - 7,362
     - 1.675
   * - 12
     - 36,837
     - not recorded
     - 8,183
     - 1.766
   * - 16
     - 41,557
     - 11,826
     - 9,038
     - 1.809

Depths 4 and 6 miss 1.6. Of the rest, 16 comes nearest 50,000 placed cells
(about 45,000 before the clock tree and hold repair), so QUEUE_DEPTH is 16.
The outline was sized again from the depth-16 synthesis: die 116.64 x 172.80
um, core 112.32 x 168.48 um.
