// ============================================================================
// elm_rsp_merge.sv : result to lane merge and generation stamp
// ============================================================================

module elm_rsp_merge (
  input  logic              clk,
  input  logic              rst,

  input  logic [7:0]        res_valid,
  input  logic [7:0][17:0]  res_data,
  input  logic [8:0]        generation,

  output logic [7:0]        rsp_valid,
  output logic [7:0][23:0]  rsp_data,

  output logic [7:0]        grant_seen,
  output logic [8:0]        grant_generation
);

  // ==========================================================================
  // Lane select
  // ==========================================================================

  // Every lookup takes the same number of cycles and a lane sends at most
  // one a cycle, so no two results meet on one lane.
  logic [7:0]       lane_valid;
  logic [7:0][14:0] lane_result;

  always_comb begin
    lane_valid  = 8'b0;
    lane_result = '0;
    for (int s = 0; s < 8; s++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (res_valid[s] && res_data[s][17:15] == 3'(lane)) begin
          lane_valid[lane]  = 1'b1;
          lane_result[lane] = lane_result[lane] | {res_data[s][14:3], res_data[s][2:0]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 8'b0;
    end else begin
      rsp_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      rsp_data[lane] <= {lane_result[lane], generation};
    end
  end

  // ==========================================================================
  // Grant count
  // ==========================================================================

  // The drain counts the bits in its own stage
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_seen <= 8'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        grant_seen[s] <= res_valid[s] && res_data[s][2:1] == 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_generation <= generation;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [7:0] lane_collision;

  always_comb begin
    lane_collision = 8'b0;
    for (int lane = 0; lane < 8; lane++) begin
      logic seen;
      seen = 1'b0;
      for (int s = 0; s < 8; s++) begin
        if (res_valid[s] && res_data[s][17:15] == 3'(lane)) begin
          lane_collision[lane] = lane_collision[lane] | seen;
          seen                 = 1'b1;
        end
      end
    end
  end

  // A random start leaves the registers arbitrary until the first reset, so
  // the checks begin once a reset has been seen.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  one_result_per_lane : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    lane_collision == 8'b0);

`endif

endmodule
