// ============================================================================
// elm_slice_ring.sv : slice ring node and register file
// ============================================================================

module elm_slice_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        ring_in_valid,
  input  logic [46:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [46:0] ring_out_data,

  input  logic        result_valid,
  input  logic        result_grant,
  input  logic [9:0]  extent_count,
  input  logic        update_busy,
  input  logic [2:0]  update_status
);

  localparam logic [31:0] SliceId = 32'h454C_5301;

  // ==========================================================================
  // Flit register
  // ==========================================================================

  logic        flit_valid;
  logic [46:0] flit;
  logic        waiting;
  logic        access_start;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        in_request;
  logic [3:0]  in_hop;
  logic        take;

  assign in_request = !ring_in_data[42];
  assign in_hop     = ring_in_data[40:37];
  assign take       = ring_in_valid && in_request && (in_hop == 4'd1) && !waiting;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      flit_valid   <= 1'b0;
      waiting      <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= take;
      if (waiting) begin
        flit_valid <= access_done;
        waiting    <= !access_done;
      end else begin
        flit_valid <= ring_in_valid && !take;
        waiting    <= take;
      end
    end
  end

  // A taken request stays in the flit register and becomes its own response
  always_ff @(posedge ring_clk) begin
    if (waiting) begin
      if (access_done) begin
        flit[42:41] <= {1'b1, access_error};
        flit[31:0]  <= (access_error || flit[41]) ? 32'd0 : access_rdata;
      end
    end else if (ring_in_valid) begin
      flit <= ring_in_data;
      if (in_request && !take) begin
        flit[40:37] <= in_hop - 4'd1;
      end
    end
  end

  assign ring_out_valid = flit_valid;
  assign ring_out_data  = flit;

  // ==========================================================================
  // Crossing into the core domain
  // ==========================================================================

  logic        reg_access;
  logic        reg_write;
  logic [4:0]  reg_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] reg_rdata;
  logic        reg_error;

  elm_ring_access u_ring_access (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .start       (access_start),
    .write       (flit[41]),
    .address     (flit[36:32]),
    .wdata       (flit[31:0]),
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
  // Result counters
  // ==========================================================================

  logic [31:0] lookups;
  logic [31:0] grants;
  logic [31:0] denials;
  logic        clear;

  assign clear   = reg_access && reg_write && (reg_address == 5'd5) && reg_wdata[0];

  always_ff @(posedge core_clk) begin
    if (core_rst || clear) begin
      lookups <= '0;
      grants  <= '0;
      denials <= '0;
    end else if (result_valid) begin
      lookups <= lookups + 32'd1;
      if (result_grant) begin
        grants <= grants + 32'd1;
      end else begin
        denials <= denials + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  always_comb begin
    reg_rdata = '0;
    reg_error = reg_write;
    case (reg_address)
      5'd0: reg_rdata = SliceId;
      5'd1: reg_rdata = lookups;
      5'd2: reg_rdata = grants;
      5'd3: reg_rdata = denials;
      5'd4: reg_rdata = {18'd0, update_status, update_busy, extent_count};
      5'd5: reg_error = 1'b0;
      default: reg_error = 1'b1;
    endcase
  end

endmodule
