module fgm_reset_sync (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic core_reset_early,
  output logic core_reset,
  output logic link_reset_core,
  output logic apb_reset,
  output logic core_reset_apb,
  output logic link_reset_apb,
  output logic request_reset
);

  logic core_released;
  logic apb_released;
  logic core_released_apb;
  logic link_seen_core;
  logic [1:0] core_delay;
  logic link_core_synced;
  logic request_delay;
  logic request_stretch;
  logic link_apb_synced;

  // core reset in clk
  fgm_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_released)
  );

  always_ff @(posedge clk) begin
    core_delay[0] <= !core_released;
    core_delay[1] <= core_delay[0];
  end

  // apb side crossing reset seen in clk
  fgm_sync #(
    .WIDTH (1)
  ) u_link_sync (
    .clk      (clk),
    .data_in  (link_apb_synced),
    .data_out (link_seen_core)
  );

  always_ff @(posedge clk) begin
    link_core_synced <= !core_released || core_delay[1] || link_seen_core;
  end

  // apb reset and core reset in pclk
  fgm_sync #(
    .WIDTH (1)
  ) u_apb_sync (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (apb_released)
  );

  fgm_sync #(
    .WIDTH (1)
  ) u_core_apb_sync (
    .clk      (pclk),
    .data_in  (rst_n),
    .data_out (core_released_apb)
  );

  // The request toggle is cleared one pclk after the crossing reset rises, and the crossing reset
  // falls two pclk after the clear ends, so the clk half is in reset whenever the toggle moves.
  always_ff @(posedge pclk) begin
    request_delay <= !apb_released || !core_released_apb;
    request_stretch <= request_delay;
    link_apb_synced <= !apb_released || !core_released_apb || request_delay || request_stretch;
  end

  // test mode bypass
  // Each reset pin reaches the bypass through one kept gate, which test_mode = 0 holds at 0. Written as a
  // multiplexer, synthesis adds a consensus term in which the pin stays an input of a gate whose output
  // still moves, and the functional mode's crossing check then sees the pin reach the registers.
  logic core_test_reset;
  logic apb_test_reset;

  NOR2x1_ASAP7_75t_R u_core_test_reset (
    .A (!test_mode),
    .B (rst_n),
    .Y (core_test_reset)
  );

  NOR2x1_ASAP7_75t_R u_apb_test_reset (
    .A (!test_mode),
    .B (presetn),
    .Y (apb_test_reset)
  );

  assign core_reset_early = core_test_reset || (!test_mode && !core_released);
  assign core_reset = core_test_reset || (!test_mode && core_delay[1]);
  assign link_reset_core = core_test_reset || apb_test_reset || (!test_mode && link_core_synced);
  assign apb_reset = apb_test_reset || (!test_mode && !apb_released);
  assign core_reset_apb = core_test_reset || (!test_mode && !core_released_apb);
  assign link_reset_apb = core_test_reset || apb_test_reset || (!test_mode && link_apb_synced);
  assign request_reset = core_test_reset || apb_test_reset || (!test_mode && request_delay);

endmodule
