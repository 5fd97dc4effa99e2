module fgm_output #(
  parameter int NUM_BANKS = 16
) (
  input  logic                 clk,
  input  logic                 dp_reset,
  input  logic                 scan_en,
  input  logic [511:0]         line_bytes,
  input  logic                 tag_valid,
  input  logic [7:0]           tag_word,
  input  logic [7:0]           tag_multiframe,
  input  logic                 tag_copy,
  input  logic                 tag_switch,
  input  logic [NUM_BANKS-1:0] tag_justify,
  input  logic                 line_ready,
  output logic                 line_valid,
  output logic [511:0]         line_data,
  output logic                 line_mf_start,
  output logic                 line_map_switch,
  output logic                 adv_map,
  output logic                 adv_bank,
  output logic                 adv_network,
  output logic                 line_transfer
);

  // overhead of the first word of a cell
  logic [5:0]   cell_number;
  logic [7:0]   overhead [8];
  logic [511:0] word_data;
  logic [15:0]  justify_bits;

  assign cell_number = tag_word[7:2];
  assign justify_bits = 16'(tag_justify);

  assign overhead[0] = {tag_copy, cell_number == 6'd0, cell_number};
  assign overhead[1] = justify_bits[7:0];
  assign overhead[2] = justify_bits[15:8];
  assign overhead[3] = tag_multiframe;
  assign overhead[4] = 8'h00;
  assign overhead[5] = 8'h00;
  assign overhead[6] = 8'h00;
  assign overhead[7] = overhead[0] ^ overhead[1] ^ overhead[2] ^ overhead[3];

  always_comb begin
    word_data = line_bytes;
    if (tag_word[1:0] == 2'd0) begin
      for (int position = 0; position < 8; position++) begin
        word_data[8*position +: 8] = overhead[position];
      end
    end
  end

  // occupancy of the output and skid registers
  logic adv_output;
  logic incoming;
  logic output_load;
  logic skid_valid;
  logic output_valid_next;
  logic skid_valid_next;

  // the skid register is full only when the advance enable is low, so it never meets an incoming word
  assign incoming = adv_output & tag_valid;
  assign output_load = !line_valid | line_ready;
  assign output_valid_next = output_load ? (skid_valid | incoming) : 1'b1;
  assign skid_valid_next = !output_load & (skid_valid | incoming);

  // the advance enable copies are identical on purpose, one for each group of loads, and synthesis must keep them
  always_ff @(posedge clk) begin
    if (dp_reset) begin
      line_valid <= 1'b0;
      skid_valid <= 1'b0;
      adv_output <= 1'b1;
      adv_map <= 1'b1;
      adv_bank <= 1'b1;
      adv_network <= 1'b1;
    end
    else begin
      line_valid <= output_valid_next;
      skid_valid <= skid_valid_next;
      adv_output <= !(output_valid_next & skid_valid_next);
      adv_map <= !(output_valid_next & skid_valid_next);
      adv_bank <= !(output_valid_next & skid_valid_next);
      adv_network <= !(output_valid_next & skid_valid_next);
    end
  end

  // a transfer on the edge that disables the packer still counts
  always_ff @(posedge clk) begin
    line_transfer <= line_valid & line_ready;
  end

  // skid register, loaded with every delivered word
  logic         skid_clock;
  logic [511:0] skid_data;
  logic         skid_mf_start;
  logic         skid_switch;

  fgm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (incoming | dp_reset),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (dp_reset) begin
      skid_data <= '0;
      skid_mf_start <= 1'b0;
      skid_switch <= 1'b0;
    end
    else begin
      skid_data <= word_data;
      skid_mf_start <= tag_word == 8'd0;
      skid_switch <= tag_switch;
    end
  end

  // output register
  // line_ready reaches the register enables as a multiplexer select, because a clock gate would need its enable a
  // gate setup before a clock edge that comes ahead of the registers' own, and line_ready arrives late in the cycle
  always_ff @(posedge clk) begin
    if (dp_reset) begin
      line_data <= '0;
      line_mf_start <= 1'b0;
      line_map_switch <= 1'b0;
    end
    else if (output_load) begin
      if (skid_valid) begin
        line_data <= skid_data;
        line_mf_start <= skid_mf_start;
        line_map_switch <= skid_switch;
      end
      else begin
        line_data <= word_data;
        line_mf_start <= tag_word == 8'd0;
        line_map_switch <= tag_switch;
      end
    end
  end

endmodule
