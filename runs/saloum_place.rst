First placement of the top level
================================

The top was taken through hierarchical synthesis, floorplan, power grid, global and detailed placement with the scripts in flow/ (``top_floorplan.tcl``, ``top_pdn.tcl`` and the generic stages), driven from a scratch wrapper before the make hooks existed. The partitions were read as a hard macro from views written by ``flow/abstract.tcl`` from the placed, not routed, partition, so every figure here is an estimate.

Floorplan
---------

The die came out at 158.976 x 317.520 um (1:2), with partitions of 89.856 x 30.240 um in the west column and channels of 10.656 um between them, inside the 12 um limit. Top utilization, as the specification defines it, is 0.51. The spine is 22.4 um wide and the channel between the macro columns 12.8 um, wider than the planned 12 and 8 um because the partitions are smaller than planned and the columns share the spare width. Each lane's covariance bank sits in the west macro column on even bands and in the east column on odd bands, every macro R0 with its pins facing west.

Placement
---------

A first attempt showed -1,583 ps on core_clk. The cause was the partition's timing view, written from a database without a clock tree, which put about 2.9 ns of clock insertion on every core_clk arc. ``abstract.tcl`` now builds a throwaway tree in its own session when the database has none, which gives 165 to 190 ps of insertion at SS. With that view::

    core_clk   +35.3 ps   (+2.3 ps on the global-route estimate)
    acq_clk   +207.3 ps
    lane_clk  +597.5 ps
    tns          0

The worst core_clk path is the covariance bank's 48-bit saturating add (``u_cov_bank/addend`` to the SRAM write data), a 21-level carry chain. The block-buffer read into the lag shifter has +695 ps, the broadcast reaches lane 7 with +477 ps, and the dump words from the partitions arrive with +771 ps.

Global route
------------

A global-route trial on M2 to M7 had no overflow. Usage was 27.7% on M3, 14.5% on M5 and 3.9% on M7. The busiest cut across the spine uses 389 of 621 tracks on M3, 201 of 465 on M5 and 69 of 349 on M7, so the broadcast trunk fits without a guide.

.. list-table::
   :header-rows: 1

   * - Region
     - Utilization
   * - spine
     - 0.548
   * - west macro column with the channel
     - 0.507
   * - east macro column pockets
     - 0.670

Open points: ``check_setup`` was not clean at the top, because the partitions' ``scan_out`` pins have no arcs until the chains are stitched. The scratch run reduced that check to a message, and the committed flow stops on it. The shift mode, hold and the FF corner were not timed at the top.
