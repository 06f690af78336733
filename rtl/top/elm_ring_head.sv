// ============================================================================
// elm_ring_head.sv : register ring node 0 and top registers
// ============================================================================

module elm_ring_head (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        ring_in_valid,
  input  logic [46:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [46:0] ring_out_data,

  output logic        chain_out_valid,
  output logic [46:0] chain_out_data,
  input  logic        chain_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [46:0] chain_in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [8:0]  generation,
  input  logic [4:0]  entries_used,
  input  logic [4:0]  credits,
  input  logic [15:0] outstanding,
  input  logic [3:0]  error_set
);

  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR    = 2'd3;

  // ==========================================================================
  // Ring input
  // ==========================================================================

  logic        in_valid;
  logic [46:0] in_data;
  logic [3:0]  in_node;
  logic [1:0]  in_kind;
  logic        local_request;
  logic        busy;
  logic        start;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  assign in_node       = in_data[40:37];
  assign in_kind       = in_data[42:41];
  assign local_request = in_valid && !in_kind[1] && in_node == 4'd0;

  // Firmware waits for each response, so a second request for this node
  // while one is open is dropped.
  assign start = local_request && !busy;

  // ==========================================================================
  // Hop count and chain output
  // ==========================================================================

  // Slices 7 to 4 are reached after the four south slices, so nodes 5 to 8
  // become counts 8 to 5. Nodes above 8 keep a count that no slice takes.
  logic [3:0] hop_count;
  logic [3:0] saved_node;

  assign hop_count = (in_node >= 4'd5 && in_node <= 4'd8) ? 4'd13 - in_node : in_node;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= in_valid && !local_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    chain_out_data <= {in_data[46:41], hop_count, in_data[36:0]};
    if (in_valid && !local_request) begin
      saved_node <= in_node;
    end
  end

  // ==========================================================================
  // Local access
  // ==========================================================================

  logic [12:0] local_header;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        reg_access;
  logic        reg_write;
  logic [4:0]  reg_address;
  // Only ERROR is writable here, and it uses the low four bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] reg_rdata;
  logic        reg_error;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (access_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      local_header <= {in_data[46:43], in_data[40:32]};
    end
  end

  elm_ring_access u_access (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .start       (start),
    .write       (in_kind == KIND_WRITE),
    .address     (in_data[36:32]),
    .wdata       (in_data[31:0]),
    .done        (access_done),
    .error       (access_error),
    .rdata       (access_rdata),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  // ==========================================================================
  // Ring output
  // ==========================================================================

  logic [1:0]  returned_kind;
  logic [31:0] returned_data;

  // The node field returns as a spent hop count and is replaced by the node
  // saved on the way out. A request that comes back still a request was
  // taken by no slice.
  assign returned_kind = chain_in_data[42] ? chain_in_data[42:41] : KIND_ERROR;
  assign returned_data = chain_in_data[42] ? chain_in_data[31:0] : 32'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= access_done || chain_in_valid;
    end
  end

  // The flit bus is 0 between flits. It is cleared in ring reset too,
  // because the slice nodes enter the reset two edges after the head and
  // may still pass a flit to it meanwhile.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_data <= 47'd0;
    end else if (access_done) begin
      ring_out_data <= {local_header[12:9],
                        access_error ? KIND_ERROR : KIND_RESPONSE,
                        local_header[8:0],
                        access_error ? 32'd0 : access_rdata};
    end else if (chain_in_valid) begin
      ring_out_data <= {chain_in_data[46:43], returned_kind, saved_node,
                        chain_in_data[36:32], returned_data};
    end else begin
      ring_out_data <= 47'd0;
    end
  end

  // ==========================================================================
  // Top registers
  // ==========================================================================

  localparam logic [31:0] IDENTIFICATION = 32'h454C_4D01;

  logic [3:0] error_flags;
  logic [3:0] error_clear;

  assign error_clear = (reg_access && reg_write && reg_address == 5'd3) ? reg_wdata[3:0] : 4'd0;

  // A flag raised in the cycle of its clear stays set
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_flags <= 4'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  always_comb begin
    reg_rdata = 32'd0;
    reg_error = 1'b0;
    case (reg_address)
      5'd0:    reg_rdata = IDENTIFICATION;
      5'd1:    reg_rdata = {23'd0, generation};
      5'd2:    reg_rdata = {22'd0, credits, entries_used};
      5'd3:    reg_rdata = {28'd0, error_flags};
      5'd4:    reg_rdata = {16'd0, outstanding};
      default: reg_error = 1'b1;
    endcase
    if (reg_write) begin
      reg_rdata = 32'd0;
      if (reg_address != 5'd3) begin
        reg_error = 1'b1;
      end
    end
  end

endmodule
