module edge_finder
  import saloum_pkg::*;
(
  input  logic                              clk,
  input  logic [7:0]                        threshold,
  input  logic [8*SAMPLES-1:0]              samples,
  input  logic                              samples_valid,
  output logic [MAX_EDGES-1:0]              edge_kept,
  output logic [MAX_EDGES-1:0][3:0]         edge_position,
  output logic [MAX_EDGES-1:0][7:0]         edge_magnitude,
  output logic [MAX_EDGES-1:0][7:0]         edge_span
);

  // window[0] is the last sample of the previous cycle
  logic [SAMPLES:0][7:0]              window;
  logic                               previous_valid;
  logic [SAMPLES:0]                   above;
  logic [SAMPLES-1:0]                 crossing;
  logic [2:0][2:0]                    group_count;
  logic [3:0][3:0]                    group_before;
  logic [SAMPLES-1:0][3:0]            rank;
  logic [MAX_EDGES-1:0][SAMPLES-1:0]  select;

  logic [SAMPLES:0][7:0]              window_q;
  logic [SAMPLES-1:0]                 rising_q;
  logic [MAX_EDGES-1:0][SAMPLES-1:0]  select_q;
  logic [7:0]                         threshold_q;

  always_ff @(posedge clk) begin
    window[0] <= samples[8*SAMPLES-1 -: 8];
    previous_valid <= samples_valid;
  end

  always_comb begin
    for (int k = 0; k < SAMPLES; k++) begin
      window[k+1] = samples[8*k +: 8];
    end
  end

  // crossings against the threshold
  always_comb begin
    for (int k = 0; k <= SAMPLES; k++) begin
      above[k] = window[k] >= threshold;
    end
    for (int k = 0; k < SAMPLES; k++) begin
      crossing[k] = samples_valid & (above[k] ^ above[k+1]);
    end
    crossing[0] = crossing[0] & previous_valid;
  end

  // rank of each crossing, counted in groups of four to keep the prefix shallow
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      group_count[g] = 3'(crossing[4*g]) + 3'(crossing[4*g+1]) + 3'(crossing[4*g+2]) + 3'(crossing[4*g+3]);
    end
    group_before[0] = 4'd0;
    group_before[1] = 4'(group_count[0]);
    group_before[2] = 4'(group_count[0]) + 4'(group_count[1]);
    group_before[3] = 4'(group_count[0]) + 4'(group_count[1]) + 4'(group_count[2]);
  end

  for (genvar k = 0; k < SAMPLES; k++) begin : position_rank
    logic [3:0] local_before;

    always_comb begin
      local_before = 4'd0;
      for (int j = 0; j < k % 4; j++) begin
        local_before = local_before + 4'(crossing[4*(k/4)+j]);
      end
    end

    assign rank[k] = group_before[k/4] + local_before;

    for (genvar i = 0; i < MAX_EDGES; i++) begin : slot
      assign select[i][k] = crossing[k] && rank[k] == 4'(i);
    end
  end

  // stage L2
  always_ff @(posedge clk) begin
    window_q <= window;
    rising_q <= above[SAMPLES:1];
    select_q <= select;
    threshold_q <= threshold;
  end

  // pick the pair around each kept crossing
  logic [MAX_EDGES-1:0]       kept;
  logic [MAX_EDGES-1:0][3:0]  position;
  logic [MAX_EDGES-1:0][7:0]  first;
  logic [MAX_EDGES-1:0][7:0]  second;
  logic [MAX_EDGES-1:0]       rising;
  logic [MAX_EDGES-1:0][7:0]  magnitude;
  logic [MAX_EDGES-1:0][7:0]  span;

  for (genvar i = 0; i < MAX_EDGES; i++) begin : pair
    always_comb begin
      kept[i] = |select_q[i];
      rising[i] = |(select_q[i] & rising_q);
      position[i] = 4'd0;
      first[i] = 8'd0;
      second[i] = 8'd0;
      for (int k = 0; k < SAMPLES; k++) begin
        position[i] = position[i] | ({4{select_q[i][k]}} & 4'(k));
        first[i] = first[i] | ({8{select_q[i][k]}} & window_q[k]);
        second[i] = second[i] | ({8{select_q[i][k]}} & window_q[k+1]);
      end
    end

    // |a| and |a| + |b|, both taken from the threshold
    always_comb begin
      if (rising[i]) begin
        magnitude[i] = threshold_q - first[i];
        span[i] = second[i] - first[i];
      end else begin
        magnitude[i] = first[i] - threshold_q;
        span[i] = first[i] - second[i];
      end
    end
  end

  // stage L3
  always_ff @(posedge clk) begin
    edge_kept <= kept;
    edge_position <= position;
    edge_magnitude <= magnitude;
    edge_span <= span;
  end

endmodule
