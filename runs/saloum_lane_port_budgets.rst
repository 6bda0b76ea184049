Port budgets of the lane partition
==================================

The partition's ports are timed against the mean clock arrival at the partition's own registers (``at_mean_arrival``), with the 1,000 ps period of core_clk and lane_clk and 800 ps of acq_clk. A budget is the delay outside the partition. The top's own figures (350, 400 and 360 ps) apply unchanged at the west edge, because the partition is flush with the die edge and the top adds no logic there.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Outside (max)
     - Reason
   * - ``lane_data``, ``lane_valid``
     - lane_clk
     - in
     - 350 ps
     - the top's sample budget, no top logic in between
   * - ``acq_in``
     - acq_clk
     - in
     - 400 ps
     - the top's pass-through input budget
   * - ``acq_out``
     - acq_clk
     - out
     - 480 ps
     - 60% of 800 ps, the stage register sits mid-width and needs 40% to reach the east edge
   * - ``acq_rst_n``
     - acq_clk
     - in
     - 520 ps
     - 65% of 800 ps, distributed from the top's synchronizer like the broadcast
   * - ``lag_data``, ``own_data``, ``lag_valid``, ``mac_clear``, ``mac_dump``
     - core_clk
     - in
     - 650 ps
     - the top takes 65% to reach the farthest partition, one fixed latency for all
   * - ``cfg_data``, ``cfg_write``, ``core_rst_n``
     - core_clk
     - in
     - 650 ps
     - sent from mid-height like the broadcast, the reset is already synchronized
   * - ``err_data``, ``err_valid``, ``eb_level``, ``dump_data``, ``dump_valid``, ``stat_*``
     - core_clk
     - out
     - 600 ps
     - launched from registers at the east edge with 40% of the period inside
   * - ``lane_rst_n``
     - none
     - in
     - 1,000 ps max delay
     - asynchronous, no hold check

Every minimum delay is 0, except on the samples. The lane_clk and core_clk crossings are bounded by ``set_max_delay 1000 -ignore_clock_latency`` both ways with no hold check.

The sample port and the mean arrival
------------------------------------

Once the tree is built, ``at_mean_arrival lane_clk`` returns ``-reference_pin`` on the register nearest the mean insertion, so a sample delay counts from that register's clock arrival and not from the lane_clk port edge. A trial tree was built on the placed partition with the stock tree builder and placement parasitics, outside the flow. Its mean insertion was 180 ps at SS and 97 ps at FF. Against the mean, setup assumes the samples arrive 180 ps later than they do, which is pessimistic, and hold assumes they arrive 97 ps later than they do, which hides a real miss.

.. list-table::
   :header-rows: 1

   * - Sample constraint
     - Setup slack, SS
     - Hold slack, FF
   * - ``at_mean_arrival``, minimum 0
     - 530.2 ps
     - -30.8 ps
   * - ``-clock lane_clk`` from the port edge
     - 725.2 ps
     - -120.6 ps
   * - the SDC as committed
     - 530.2 ps
     - -128.1 ps

``at_mean_arrival`` therefore does not meet a constraint from the port edge with no added source latency. OpenSTA keeps one input delay for each pin and clock edge, so a second ``-add_delay`` without the reference pin replaced the first instead of adding a check. The SDC now takes the fastest mean insertion of the loaded corners back out of the minimum delay, which makes hold count from the port edge (7 ps more pessimistic, since the reference register is not exactly at the mean) and still names the reference pin. Setup stays against the mean. Counting setup from the port edge as well needs ``against = "pin"`` on the sample ports in the limits, since the check of the port budget then accepts a maximum delay that is not referred to the mean. Either way about 120 ps of hold must be built into the sample inputs at FF, or the sample registers must be clocked early from a short branch of the lane tree.

Limits for the partition
------------------------

The early sign-off run on the placed partition passed ``constrained`` and ``exceptions`` and failed ``sdc`` only because the partition's limits have no ``[[timing.port]]`` entries. These entries carry the budgets above:

.. code-block:: toml

   [[timing.port]]
   name = ["*"]
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 4.0

   [[timing.port]]
   name = ["lane_data*", "lane_valid"]
   modes = ["func"]
   input_ns = [0.0, 0.35]

   [[timing.port]]
   name = ["acq_in*"]
   modes = ["func"]
   input_ns = [0.0, 0.40]

   [[timing.port]]
   name = ["acq_out*"]
   modes = ["func"]
   output_ns = [0.0, 0.48]

   [[timing.port]]
   name = ["acq_rst_n"]
   modes = ["func"]
   input_ns = [0.0, 0.52]

   [[timing.port]]
   name = ["lag_data*", "own_data*", "lag_valid", "mac_*", "cfg_*", "core_rst_n"]
   modes = ["func"]
   input_ns = [0.0, 0.65]

   [[timing.port]]
   name = ["err_*", "eb_level*", "dump_*", "stat_*"]
   modes = ["func"]
   output_ns = [0.0, 0.60]

   [[timing.port]]
   name = ["*"]
   modes = ["shift"]
   input_ns = [0.0, 4.0]
   output_ns = [0.0, 4.0]
