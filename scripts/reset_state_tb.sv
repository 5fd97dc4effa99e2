`timescale 1ns/1ps

module reset_state_tb;

  localparam real CLK_NS = 0.87;
  localparam real PCLK_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_WATCH_CYCLES = 400;
  localparam int APB_WATCH_CYCLES = 30;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic released = 0;

  logic client_ready;
  logic line_valid;
  logic line_mf_start;
  logic line_map_switch;
  logic apb_ready;
  logic apb_slverr;
  logic apb_irq;

  fgm_packer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .client_valid     (1'b0),
    .client_ready     (client_ready),
    .client_data      ('0),
    .client_tag       ('0),
    .client_tag_valid ('0),
    .line_valid       (line_valid),
    .line_ready       (1'b1),
    .line_data        (),
    .line_mf_start    (line_mf_start),
    .line_map_switch  (line_map_switch),
    .apb_addr         ('0),
    .apb_sel          (1'b0),
    .apb_enable       (1'b0),
    .apb_write        (1'b0),
    .apb_wdata        ('0),
    .apb_rdata        (),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .apb_irq          (apb_irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  // the clocks start out of phase, as they are asynchronous
  initial begin
    #0.31;
    forever #(CLK_NS / 2) clk = ~clk;
  end

  initial begin
    #1.7;
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  // both resets at their minimum length, released together
  initial begin
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (APB_RESET_CYCLES) @(posedge pclk);
    join
    #0.1;
    rst_n = 1;
    presetn = 1;
    released = 1;
    $display("resets released at %0.3f ns", $realtime);
  end

  // unknown outputs, sampled at every edge of their clock from the release on
  string names [7] = '{"client_ready", "line_valid", "line_mf_start", "line_map_switch", "apb_ready", "apb_slverr",
                       "apb_irq"};
  int unknown [7] = '{default: 0};
  real first_unknown [7];
  int core_samples = 0;
  int apb_samples = 0;

  task automatic note(int index, logic value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  always @(posedge clk) begin
    if (released) begin
      note(0, client_ready);
      note(1, line_valid);
      note(2, line_mf_start);
      note(3, line_map_switch);
      core_samples++;
    end
  end

  always @(posedge pclk) begin
    if (released) begin
      note(4, apb_ready);
      note(5, apb_slverr);
      note(6, apb_irq);
      apb_samples++;
    end
  end

  // verdict
  initial begin
    int failed;
    wait (released);
    wait (core_samples >= CORE_WATCH_CYCLES && apb_samples >= APB_WATCH_CYCLES);
    failed = 0;
    for (int index = 0; index < 7; index++) begin
      if (unknown[index] > 0) begin
        $display("%s unknown at %0d samples, first at %0.3f ns", names[index], unknown[index], first_unknown[index]);
        failed++;
      end
    end
    $display("after reset: client_ready %b, line_valid %b, line_mf_start %b, line_map_switch %b, apb_ready %b, apb_slverr %b, apb_irq %b",
             client_ready, line_valid, line_mf_start, line_map_switch, apb_ready, apb_slverr, apb_irq);
    $display("%0d clk and %0d pclk samples", core_samples, apb_samples);
    $display("reset_unknown_outputs %0d", failed);
    if (failed > 0) begin
      $fatal(1, "RESET FAIL: %0d control outputs unknown after reset", failed);
    end
    $display("RESET PASS: every control output is known after reset");
    $finish;
  end

  initial begin
    #2000;
    $fatal(1, "RESET FAIL: watchdog");
  end

endmodule
