// ============================================================================
// four_state_tb.sv : control outputs known after reset, RAMs unknown
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD  = 0.943;
  localparam real RING_PERIOD  = 4.0;
  localparam int  IDLE_CYCLES  = 40;
  localparam int  BUSY_CYCLES  = 400;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   req_valid = '0;
  logic [383:0] req_data = '0;
  logic [3:0]   cpl_valid = '0;
  logic [63:0]  cpl_data = '0;
  logic         upd_valid = 1'b0;
  logic [127:0] upd_data = '0;
  logic         upd_rsp_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [46:0]  ring_in_data = '0;
  logic [7:0]   scan_in = '0;

  wire  [7:0]   req_ready;
  wire  [7:0]   rsp_valid;
  wire  [191:0] rsp_data;
  wire          upd_ready;
  wire          upd_rsp_valid;
  wire  [31:0]  upd_rsp_data;
  wire          ring_out_valid;
  wire  [46:0]  ring_out_data;
  wire  [7:0]   scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  birzai_elm dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_data       (upd_data),
    .upd_rsp_valid  (upd_rsp_valid),
    .upd_rsp_ready  (upd_rsp_ready),
    .upd_rsp_data   (upd_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Unknown control outputs
  logic checking = 1'b0;
  int   core_samples = 0;
  int   ring_samples = 0;
  int   unknown = 0;
  int   responses = 0;

  always @(negedge core_clk) begin
    logic [25:0] control;
    if (checking) begin
      core_samples++;
      control = {req_ready, rsp_valid, upd_ready, upd_rsp_valid, scan_out};
      for (int lane = 0; lane < 8; lane++) begin
        if (rsp_valid[lane] === 1'b1) begin
          responses++;
        end
      end
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("four_state: %0t ps req_ready %b rsp_valid %b upd_ready %b upd_rsp_valid %b scan_out %b",
                   $realtime, req_ready, rsp_valid, upd_ready, upd_rsp_valid, scan_out);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("four_state: %0t ps ring_out_valid %b", $time, ring_out_valid);
        end
      end
    end
  end

  // Requests on every lane, held until taken
  always @(posedge core_clk) begin
    if (checking && core_rst_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (!req_valid[lane] || req_ready[lane]) begin
          req_valid[lane] <= ($urandom % 4) != 0;
          req_data[48*lane +: 48] <= {$urandom, $urandom};
        end
      end
    end
  end

  // Reset, then idle and busy cycles. The reset lasts 32 ns unless
  // +reset_ns gives another length, and a length of 0 leaves it out.
  real reset_length = 32.0;

  initial begin
    if ($value$plusargs("reset_ns=%f", reset_length) && reset_length == 0.0) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    #(reset_length);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    upd_data  = {$urandom, $urandom, $urandom, $urandom};
    upd_valid = 1'b1;
    do @(posedge core_clk); while (!upd_ready);
    #0.1;
    upd_valid = 1'b0;

    repeat (BUSY_CYCLES) @(posedge core_clk);
    if (unknown != 0) begin
      $display("four_state: FAIL, %0d unknown samples of control outputs", unknown);
    end else if (core_samples == 0 || ring_samples == 0 || responses == 0) begin
      $display("four_state: FAIL, %0d core samples, %0d ring samples, %0d responses", core_samples, ring_samples, responses);
    end else begin
      $display("four_state: pass, %0d core and %0d ring samples known after reset, %0d responses",
               core_samples, ring_samples, responses);
    end
    $finish;
  end

  initial begin
    #(20000.0);
    $display("four_state: FAIL, no end after 20 us");
    $finish;
  end

endmodule
