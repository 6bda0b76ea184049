Cell counts by lags per pass
============================

The lane partition was synthesized at each accepted value of ``LAGS_PER_PASS``, with the package constant changed in a copy of the RTL outside the repository, by ``make synth LEVEL=saloum_lane RTL_DIR=...``. Counts come from the Yosys statistics of the mapped netlist before the scan swap and before placement. Logic cells exclude the buffers and tie cells that synthesis adds.

.. list-table::
   :header-rows: 1

   * - ``LAGS_PER_PASS``
     - All cells
     - Logic cells
     - Flops
   * - 1
     - 15,389
     - 14,502
     -
   * - 2
     - 20,409
     - 19,255
     - 2,361
   * - 3
     - 25,324
     - 23,919
     -

Each step adds about 5,000 cells. At 2, placement takes the partition to 24,925 cells, taps and repair buffers included.

The top level, synthesized hierarchically with ``saloum_lane`` as a black box, has 37,597 cells (33,609 logic cells) besides its 16 SRAMs. The peak finder alone has 9,777, the result packer 3,069, the broadcast 2,422 and the command decoder 2,299, and each lane slice adds 1,016 in its covariance bank and 936 in its lag shifter. With eight partitions at the placed count, the block comes to about 237,000 cells before the top is placed, against the 208,000 planned.

Synthesis maps flops to LVT and logic to LVT and RVT, so the netlist has no SLVT cells. Timing repair at placement swaps cells to SLVT, 15.9% of the placed partition.
