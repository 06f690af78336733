// ============================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN     = 64;
  localparam int MAX_CYCLES = 16384;

  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  always #5 clock = ~clock;

  `SCAN_TOP dut (
    .core_clk   (clock),
    .ring_clk   (clock),
    .core_rst_n (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chain lengths
  int length [CHAINS];
  int cycles;

  initial begin
    string name;
    int    value;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan_shift: FAIL, no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] < 1 || length[chain] + MARGIN > MAX_CYCLES) begin
        $display("scan_shift: FAIL, chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] + MARGIN > cycles) begin
        cycles = length[chain] + MARGIN;
      end
    end
  end

  // Shift
  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  logic [31:0]       lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5679 + 32'h9E37_79B9 * chain;
    end
    scan_in = '0;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[cycle] = scan_in;
      @(posedge clock);
      #4;
      received[cycle] = scan_out;
    end
    check();
    $finish;
  end

  // Check: the bit sent before edge k leaves after edge k + length - 1,
  // upright or inverted by the QN-only scan flops, and never unknown.
  task automatic check();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int upright    = 0;
      int inverted   = 0;
      int unknown    = 0;
      int compared   = 0;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        logic [CHAINS-1:0] sent_word;
        logic [CHAINS-1:0] received_word;
        logic sent_bit;
        logic received_bit;
        sent_word     = sent[cycle - length[chain] + 1];
        received_word = received[cycle];
        sent_bit      = sent_word[chain];
        received_bit  = received_word[chain];
        compared++;
        if ($isunknown(received_bit)) begin
          unknown++;
        end else if (received_bit === sent_bit) begin
          upright++;
        end else begin
          inverted++;
        end
      end
      if (unknown == 0 && upright == compared) begin
        $display("scan_shift: chain %0d length %0d upright, %0d bits returned", chain, length[chain], compared);
      end else if (unknown == 0 && inverted == compared) begin
        $display("scan_shift: chain %0d length %0d inverted, %0d bits returned", chain, length[chain], compared);
      end else begin
        failed++;
        $display("scan_shift: chain %0d length %0d FAIL, of %0d bits %0d upright, %0d inverted, %0d unknown",
                 chain, length[chain], compared, upright, inverted, unknown);
      end
    end
    if (failed == 0) begin
      $display("scan_shift: pass, %0d chains", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
