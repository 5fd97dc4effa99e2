module fgm_justify_ctl #(
  parameter int NUM_BANKS = 16,
  localparam int TRIBUTARIES = 512 / NUM_BANKS,
  localparam int INDEX_BITS = $clog2(TRIBUTARIES)
) (
  input  logic                  clk,
  input  logic                  dp_reset,
  input  logic                  scan_en,
  input  logic                  adv,
  input  logic                  map_valid,
  input  logic [7:0]            map_word,
  input  logic [7:0]            map_multiframe,
  input  logic                  map_copy,
  input  logic                  map_switch,
  input  logic [NUM_BANKS-1:0]  justify_bits,
  output logic                  justify_evaluate,
  output logic [INDEX_BITS-1:0] justify_index,
  output logic [9:0]            justify_time,
  output logic                  multiframe_last,
  output logic                  tag_valid,
  output logic [7:0]            tag_word,
  output logic [7:0]            tag_multiframe,
  output logic                  tag_copy,
  output logic                  tag_switch,
  output logic [NUM_BANKS-1:0]  tag_justify
);

  // tag stages cover cycles 3 to 8, and the justification bits join in cycle 6
  localparam int DEPTH = 6;
  localparam int JUSTIFY_STAGE = 3;

  logic stage_clock;

  fgm_clock_gate u_gate (
    .clk         (clk),
    .enable      (adv | dp_reset),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  // cell decode for the banks
  logic [5:0] cell_number;
  logic [1:0] frame;
  logic [1:0] frame_next;

  assign cell_number = map_word[7:2];
  assign frame_next = (map_valid & (map_word == 8'd0)) ? frame + 2'd1 : frame;

  // word time of the pointer stage, four multiframes of words
  always_ff @(posedge stage_clock) begin
    if (dp_reset) begin
      justify_evaluate <= 1'b0;
      justify_index <= '0;
      justify_time <= '0;
      frame <= '0;
      multiframe_last <= 1'b0;
    end
    else begin
      justify_evaluate <= map_valid & (map_word[1:0] == 2'd0) & (cell_number < 6'(TRIBUTARIES));
      justify_index <= cell_number[INDEX_BITS-1:0];
      justify_time <= {frame_next, map_word};
      frame <= frame_next;
      multiframe_last <= map_valid & (map_word == 8'd255);
    end
  end

  // tag pipeline
  logic                 valid_pipe [DEPTH];
  logic [7:0]           word_pipe [DEPTH];
  logic [7:0]           multiframe_pipe [DEPTH];
  logic                 copy_pipe [DEPTH];
  logic                 switch_pipe [DEPTH];
  logic [NUM_BANKS-1:0] justify_pipe [DEPTH-JUSTIFY_STAGE];

  always_ff @(posedge stage_clock) begin
    if (dp_reset) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        valid_pipe[stage] <= 1'b0;
        word_pipe[stage] <= '0;
        multiframe_pipe[stage] <= '0;
        copy_pipe[stage] <= 1'b0;
        switch_pipe[stage] <= 1'b0;
      end
      for (int stage = 0; stage < DEPTH - JUSTIFY_STAGE; stage++) begin
        justify_pipe[stage] <= '0;
      end
    end
    else begin
      valid_pipe[0] <= map_valid;
      word_pipe[0] <= map_word;
      multiframe_pipe[0] <= map_multiframe;
      copy_pipe[0] <= map_copy;
      switch_pipe[0] <= map_switch;
      justify_pipe[0] <= justify_bits;
      for (int stage = 1; stage < DEPTH; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage-1];
        word_pipe[stage] <= word_pipe[stage-1];
        multiframe_pipe[stage] <= multiframe_pipe[stage-1];
        copy_pipe[stage] <= copy_pipe[stage-1];
        switch_pipe[stage] <= switch_pipe[stage-1];
      end
      for (int stage = 1; stage < DEPTH - JUSTIFY_STAGE; stage++) begin
        justify_pipe[stage] <= justify_pipe[stage-1];
      end
    end
  end

  assign tag_valid = valid_pipe[DEPTH-1];
  assign tag_word = word_pipe[DEPTH-1];
  assign tag_multiframe = multiframe_pipe[DEPTH-1];
  assign tag_copy = copy_pipe[DEPTH-1];
  assign tag_switch = switch_pipe[DEPTH-1];
  assign tag_justify = justify_pipe[DEPTH-JUSTIFY_STAGE-1];

endmodule
