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

Choice of the size parameter
----------------------------

Scaled by the ratio of placed to synthesized cells at 2 (23,719 placed for 20,957 synthesized in the hierarchical run), eight partitions and the placed top (41,352 cells) come to about 191,000 cells at 1, 231,000 at 2 and 274,000 at 3. Size 1 lies nearest the planned 208,000, but its search takes 32 passes and 33,524 cycles in simulation, nearly twice the 17,408 cycles that the specification allows. ``LAGS_PER_PASS`` therefore stays at 2, the value nearest the planned size that meets the search time (17,028 cycles in simulation). The excess over 208,000 comes from the top, whose own logic is more than twice its estimate.
