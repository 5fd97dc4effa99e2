module fgm_ingress #(
  parameter int NUM_BANKS = 16,
  localparam int TRIBUTARIES = 512 / NUM_BANKS,
  localparam int INDEX_BITS = $clog2(TRIBUTARIES),
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                            clk,
  input  logic                            core_reset_early,
  input  logic                            dp_reset,
  input  logic                            enable,
  input  logic                            scan_en,
  input  logic                            client_valid,
  output logic                            client_ready,
  input  logic [511:0]                    client_data,
  input  logic [71:0]                     client_tag,
  input  logic [7:0]                      client_tag_valid,
  output logic [NUM_BANKS-1:0]            write_valid,
  output logic [NUM_BANKS*INDEX_BITS-1:0] write_index,
  output logic [NUM_BANKS*64-1:0]         write_data,
  output logic [NUM_BANKS-1:0]            protocol,
  input  logic [NUM_BANKS-1:0]            overflow,
  output logic [4:0]                      drop_words
);

  // client ready
  always_ff @(posedge clk) begin
    if (core_reset_early | dp_reset | !enable) begin
      client_ready <= 1'b0;
    end
    else begin
      client_ready <= 1'b1;
    end
  end

  // input register, data clocked only while ready is high
  logic         input_clock;
  logic         beat_valid;
  logic         beat_ready;
  logic [511:0] beat_data;
  logic [71:0]  beat_tag;
  logic [7:0]   beat_tag_valid;

  fgm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (client_ready | dp_reset),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge clk) begin
    beat_valid <= client_valid;
    beat_ready <= client_ready;
  end

  always_ff @(posedge input_clock) begin
    beat_data <= client_data;
    beat_tag <= client_tag;
    beat_tag_valid <= client_tag_valid;
  end

  // steering
  logic [7:0]                      lane_word;
  logic [BANK_BITS-1:0]            lane_bank [8];
  logic [7:0]                      lane_conflict;
  logic [NUM_BANKS-1:0]            bank_hit [8];
  logic [NUM_BANKS-1:0]            steer_valid;
  logic [NUM_BANKS-1:0]            steer_protocol;
  logic [NUM_BANKS*INDEX_BITS-1:0] steer_index;
  logic [NUM_BANKS*64-1:0]         steer_data;
  logic [3:0]                      steer_drops;

  assign lane_word = beat_tag_valid & {8{beat_valid & beat_ready}};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_bank[lane] = beat_tag[9*lane +: BANK_BITS];
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_hit[lane][bank] = lane_word[lane] & (lane_bank[lane] == BANK_BITS'(bank));
      end
    end
  end

  // a word that shares its bank with another word of the beat is dropped
  always_comb begin
    steer_drops = '0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_conflict[lane] = 1'b0;
      for (int other = 0; other < 8; other++) begin
        if (other != lane) begin
          lane_conflict[lane] = lane_conflict[lane] | (lane_word[other] & (lane_bank[other] == lane_bank[lane]));
        end
      end
      lane_conflict[lane] = lane_conflict[lane] & lane_word[lane];
      steer_drops = steer_drops + {3'b000, lane_conflict[lane]};
    end
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic                  hit;
      logic                  conflict;
      logic [INDEX_BITS-1:0] index;
      logic [63:0]           data;

      hit = 1'b0;
      conflict = 1'b0;
      index = '0;
      data = '0;
      for (int lane = 0; lane < 8; lane++) begin
        hit = hit | bank_hit[lane][bank];
        conflict = conflict | (bank_hit[lane][bank] & lane_conflict[lane]);
        index = index | (beat_tag[9*lane+BANK_BITS +: INDEX_BITS] & {INDEX_BITS{bank_hit[lane][bank]}});
        data = data | (beat_data[64*lane +: 64] & {64{bank_hit[lane][bank]}});
      end
      steer_valid[bank] = hit & !conflict;
      steer_protocol[bank] = conflict;
      steer_index[INDEX_BITS*bank +: INDEX_BITS] = index;
      steer_data[64*bank +: 64] = data;
    end
  end

  // per-bank write register
  logic [NUM_BANKS-1:0] bank_clock;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_write
    logic [INDEX_BITS-1:0] index;
    logic [63:0]           data;

    fgm_clock_gate u_gate (
      .clk         (clk),
      .enable      (steer_valid[bank] | dp_reset),
      .test_enable (scan_en),
      .gated_clock (bank_clock[bank])
    );

    always_ff @(posedge bank_clock[bank]) begin
      index <= steer_index[INDEX_BITS*bank +: INDEX_BITS];
      data <= steer_data[64*bank +: 64];
    end

    assign write_index[INDEX_BITS*bank +: INDEX_BITS] = index;
    assign write_data[64*bank +: 64] = data;
  end

  // drops and alarms
  logic [3:0] protocol_drops;
  logic [4:0] overflow_drops;

  always_comb begin
    overflow_drops = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      overflow_drops = overflow_drops + {4'b0000, overflow[bank]};
    end
  end

  always_ff @(posedge clk) begin
    if (dp_reset) begin
      write_valid <= '0;
      protocol <= '0;
      protocol_drops <= '0;
      drop_words <= '0;
    end
    else begin
      write_valid <= steer_valid;
      protocol <= steer_protocol;
      protocol_drops <= steer_drops;
      drop_words <= {1'b0, protocol_drops} + overflow_drops;
    end
  end

endmodule
