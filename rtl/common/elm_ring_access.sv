// ============================================================================
// elm_ring_access.sv : ring to core register access crossing
// ============================================================================

module elm_ring_access (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  output logic        reg_access,
  output logic        reg_write,
  output logic [4:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic        request;
  logic        pending;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_in_reset;
  logic        held_write;
  logic [4:0]  held_address;
  logic [31:0] held_wdata;
  logic        held_error;
  logic [31:0] held_rdata;

  elm_sync_2ff u_core_reset_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  elm_sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Request fields stay put from start until done
  always_ff @(posedge ring_clk) begin
    if (start && !pending && !request) begin
      held_write   <= write;
      held_address <= address;
      held_wdata   <= wdata;
    end
  end

  // An access waits in pending while the acknowledge of the previous one is
  // still high, so a handshake cut short by either reset completes first.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      pending <= 1'b0;
      done    <= 1'b0;
      error   <= 1'b0;
    end else begin
      done <= 1'b0;
      if (core_in_reset) begin
        if (start || pending || request) begin
          done  <= 1'b1;
          error <= 1'b1;
        end
        request <= 1'b0;
        pending <= 1'b0;
      end else if (request) begin
        if (acknowledge_seen) begin
          done    <= 1'b1;
          error   <= held_error;
          request <= 1'b0;
        end
      end else if (pending) begin
        if (!acknowledge_seen) begin
          request <= 1'b1;
          pending <= 1'b0;
        end
      end else if (start) begin
        request <= !acknowledge_seen;
        pending <= acknowledge_seen;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request && acknowledge_seen) begin
      rdata <= held_rdata;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_seen;
  logic armed;

  // No reset on this synchronizer. After a core reset the core side must see
  // a real low request before it serves one, because a request still high
  // from before the reset is being abandoned by the ring side.
  elm_sync_2ff u_request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  assign reg_access  = request_seen && armed && !acknowledge;
  assign reg_write   = held_write;
  assign reg_address = held_address;
  assign reg_wdata   = held_wdata;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (reg_access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_access) begin
      held_rdata <= reg_rdata;
      held_error <= reg_error;
    end
  end

endmodule
