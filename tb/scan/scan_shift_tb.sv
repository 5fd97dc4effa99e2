`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MARGIN = 64;
  localparam real PERIOD_NS = 10.0;

  logic clk = 0;
  logic pclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inversion [CHAINS];
  int cycles;
  int errors [CHAINS];
  logic pattern [CHAINS][];

  fgm_packer dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .pclk             (pclk),
    .presetn          (1'b1),
    .client_valid     (1'b0),
    .client_ready     (),
    .client_data      ('0),
    .client_tag       ('0),
    .client_tag_valid ('0),
    .line_valid       (),
    .line_ready       (1'b0),
    .line_data        (),
    .line_mf_start    (),
    .line_map_switch  (),
    .apb_addr         ('0),
    .apb_sel          (1'b0),
    .apb_enable       (1'b0),
    .apb_write        (1'b0),
    .apb_wdata        ('0),
    .apb_rdata        (),
    .apb_ready        (),
    .apb_slverr       (),
    .apb_irq          (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // both clocks shift at the same 100 MHz edges
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  // expected lengths
  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inversion%0d=%%d", chain), inversion[chain])) begin
        $fatal(1, "SCAN FAIL: no +length%0d or +inversion%0d", chain, chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += MARGIN;
  end

  // each chain gets a pattern of its own, so that a swap between chains shows
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = logic'($urandom_range(1, 0));
      end
      errors[chain] = 0;
    end
  end

  // before rising edge n the input holds bit n, and the output shows bit n - length
  initial begin
    int failed;
    @(negedge clk);
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain]) begin
          logic expected;
          expected = pattern[chain][edge_index - length[chain]] ^ logic'(inversion[chain]);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_index];
      end
      @(negedge clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d of %0d bits wrong", chain, length[chain], errors[chain],
               cycles - length[chain]);
      if (errors[chain] > 0) begin
        failed++;
      end
    end
    $display("scan_shift_failed_chains %0d", failed);
    if (failed > 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
