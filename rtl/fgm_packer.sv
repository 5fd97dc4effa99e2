module fgm_packer #(
  parameter int NUM_BANKS = 16,
  localparam int TRIBUTARIES = 512 / NUM_BANKS,
  localparam int INDEX_BITS = $clog2(TRIBUTARIES),
  localparam int LANES = 8 * NUM_BANKS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         client_valid,
  output logic         client_ready,
  input  logic [511:0] client_data,
  input  logic [71:0]  client_tag,
  input  logic [7:0]   client_tag_valid,
  output logic         line_valid,
  input  logic         line_ready,
  output logic [511:0] line_data,
  output logic         line_mf_start,
  output logic         line_map_switch,
  input  logic [15:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  output logic         apb_irq,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]  scan_out
);

  // resets
  logic core_reset_early;
  logic core_reset;
  logic link_reset_core;
  logic apb_reset;
  logic core_reset_apb;
  logic link_reset_apb;
  logic request_reset;
  logic datapath_reset;
  logic enable;

  // apb crossing
  logic request_toggle;
  logic [15:2] request_address;
  logic request_write;
  logic [31:0] request_wdata;
  logic acknowledge_toggle;
  logic [31:0] response_rdata;
  logic response_error;
  logic irq_level;

  // map control
  logic access_start;
  logic access_write;
  logic [7:0] access_entry;
  logic [1:0] access_slice;
  logic [2:0] access_word;
  logic [31:0] access_wdata;
  logic access_abort;
  logic read_active;
  logic access_idle;
  logic access_done;
  logic access_error;
  logic [31:0] access_rdata;
  logic command_start;
  logic [1:0] command_op;
  logic [7:0] command_target;
  logic command_done;
  logic command_error;
  logic active_copy;
  logic map_busy;
  logic switch_pending;
  logic [7:0] switch_target;
  logic [7:0] last_word;
  logic [7:0] last_multiframe;

  // map to datapath
  logic [191:0] map_fields;
  logic [63:0] map_stage0;
  logic [18:0] map_tag;
  logic [255:0] map_set1;
  logic [255:0] map_set2;
  logic [255:0] map_set3;

  // datapath
  logic adv_map;
  logic adv_bank;
  logic adv_network;
  logic line_transfer;
  logic [NUM_BANKS-1:0] write_valid;
  logic [NUM_BANKS*INDEX_BITS-1:0] write_index;
  logic [NUM_BANKS*64-1:0] write_data;
  logic [NUM_BANKS-1:0] protocol;
  logic [NUM_BANKS-1:0] overflow;
  logic [NUM_BANKS*INDEX_BITS-1:0] overflow_index;
  logic [NUM_BANKS-1:0] map_rule;
  logic [NUM_BANKS-1:0] underflow;
  logic [4:0] drop_words;
  logic justify_evaluate;
  logic [INDEX_BITS-1:0] justify_index;
  logic [9:0] justify_time;
  logic multiframe_last;
  logic [NUM_BANKS-1:0] justify_bits;
  logic [8*LANES-1:0] bank_lanes;
  // network outputs 64 to 127 carry no line byte
  // verilator lint_off UNUSEDSIGNAL
  logic [8*LANES-1:0] network_lanes;
  // verilator lint_on UNUSEDSIGNAL
  logic tag_valid;
  logic [7:0] tag_word;
  logic [7:0] tag_multiframe;
  logic tag_copy;
  logic tag_switch;
  logic [NUM_BANKS-1:0] tag_justify;

  fgm_reset_sync u_reset_sync (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .test_mode        (test_mode),
    .core_reset_early (core_reset_early),
    .core_reset       (core_reset),
    .link_reset_core  (link_reset_core),
    .apb_reset        (apb_reset),
    .core_reset_apb   (core_reset_apb),
    .link_reset_apb   (link_reset_apb),
    .request_reset    (request_reset)
  );

  fgm_apb u_apb (
    .pclk               (pclk),
    .apb_reset          (apb_reset),
    .core_reset_apb     (core_reset_apb),
    .link_reset_apb     (link_reset_apb),
    .request_reset      (request_reset),
    .apb_addr           (apb_addr),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .apb_irq            (apb_irq),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .irq_level          (irq_level)
  );

  fgm_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .clk                (clk),
    .core_reset         (core_reset),
    .link_reset_core    (link_reset_core),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .enable             (enable),
    .datapath_reset     (datapath_reset),
    .irq_level          (irq_level),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_entry       (access_entry),
    .access_slice       (access_slice),
    .access_word        (access_word),
    .access_wdata       (access_wdata),
    .access_abort       (access_abort),
    .read_active        (read_active),
    .access_idle        (access_idle),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_rdata       (access_rdata),
    .command_start      (command_start),
    .command_op         (command_op),
    .command_target     (command_target),
    .command_done       (command_done),
    .command_error      (command_error),
    .active_copy        (active_copy),
    .map_busy           (map_busy),
    .switch_pending     (switch_pending),
    .switch_target      (switch_target),
    .last_word          (last_word),
    .last_multiframe    (last_multiframe),
    .overflow           (overflow),
    .overflow_index     (overflow_index),
    .protocol           (protocol),
    .map_rule           (map_rule),
    .underflow          (underflow),
    .drop_words         (drop_words),
    .line_transfer      (line_transfer)
  );

  fgm_map u_map (
    .clk              (clk),
    .core_reset       (core_reset),
    .core_reset_early (core_reset_early),
    .enable           (enable),
    .advance          (adv_map),
    .map_fields       (map_fields),
    .map_stage0       (map_stage0),
    .map_tag          (map_tag),
    .map_set1         (map_set1),
    .map_set2         (map_set2),
    .map_set3         (map_set3),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_entry     (access_entry),
    .access_slice     (access_slice),
    .access_word      (access_word),
    .access_wdata     (access_wdata),
    .access_abort     (access_abort),
    .read_active      (read_active),
    .access_idle      (access_idle),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_rdata     (access_rdata),
    .command_start    (command_start),
    .command_op       (command_op),
    .command_target   (command_target),
    .command_done     (command_done),
    .command_error    (command_error),
    .active_copy      (active_copy),
    .map_busy         (map_busy),
    .switch_pending   (switch_pending),
    .switch_target    (switch_target),
    .last_word        (last_word),
    .last_multiframe  (last_multiframe)
  );

  fgm_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk              (clk),
    .core_reset_early (core_reset_early),
    .dp_reset         (datapath_reset),
    .enable           (enable),
    .scan_en          (scan_en),
    .client_valid     (client_valid),
    .client_ready     (client_ready),
    .client_data      (client_data),
    .client_tag       (client_tag),
    .client_tag_valid (client_tag_valid),
    .write_valid      (write_valid),
    .write_index      (write_index),
    .write_data       (write_data),
    .protocol         (protocol),
    .overflow         (overflow),
    .drop_words       (drop_words)
  );

  // banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    fgm_bank #(
      .NUM_BANKS (NUM_BANKS)
    ) u_bank (
      .clk              (clk),
      .dp_reset         (datapath_reset),
      .scan_en          (scan_en),
      .adv              (adv_bank),
      .map_field        (map_fields[12*b +: 12]),
      .map_valid        (map_tag[0]),
      .justify_evaluate (justify_evaluate),
      .justify_index    (justify_index),
      .justify_time     (justify_time),
      .multiframe_last  (multiframe_last),
      .write_valid      (write_valid[b]),
      .write_index      (write_index[INDEX_BITS*b +: INDEX_BITS]),
      .write_data       (write_data[64*b +: 64]),
      .lanes            (bank_lanes[64*b +: 64]),
      .justify_bit      (justify_bits[b]),
      .overflow         (overflow[b]),
      .overflow_index   (overflow_index[INDEX_BITS*b +: INDEX_BITS]),
      .map_rule         (map_rule[b]),
      .underflow        (underflow[b])
    );
  end

  fgm_justify_ctl #(
    .NUM_BANKS (NUM_BANKS)
  ) u_justify_ctl (
    .clk              (clk),
    .dp_reset         (datapath_reset),
    .scan_en          (scan_en),
    .adv              (adv_network),
    .map_valid        (map_tag[0]),
    .map_word         (map_tag[8:1]),
    .map_multiframe   (map_tag[16:9]),
    .map_copy         (map_tag[17]),
    .map_switch       (map_tag[18]),
    .justify_bits     (justify_bits),
    .justify_evaluate (justify_evaluate),
    .justify_index    (justify_index),
    .justify_time     (justify_time),
    .multiframe_last  (multiframe_last),
    .tag_valid        (tag_valid),
    .tag_word         (tag_word),
    .tag_multiframe   (tag_multiframe),
    .tag_copy         (tag_copy),
    .tag_switch       (tag_switch),
    .tag_justify      (tag_justify)
  );

  fgm_benes #(
    .NUM_BANKS (NUM_BANKS)
  ) u_benes (
    .clk        (clk),
    .dp_reset   (datapath_reset),
    .scan_en    (scan_en),
    .adv        (adv_network),
    .lanes_in   (bank_lanes),
    .map_stage0 (map_stage0),
    .map_set1   (map_set1),
    .map_set2   (map_set2),
    .map_set3   (map_set3),
    .lanes_out  (network_lanes)
  );

  fgm_output #(
    .NUM_BANKS (NUM_BANKS)
  ) u_output (
    .clk             (clk),
    .dp_reset        (datapath_reset),
    .scan_en         (scan_en),
    .line_bytes      (network_lanes[511:0]),
    .tag_valid       (tag_valid),
    .tag_word        (tag_word),
    .tag_multiframe  (tag_multiframe),
    .tag_copy        (tag_copy),
    .tag_switch      (tag_switch),
    .tag_justify     (tag_justify),
    .line_ready      (line_ready),
    .line_valid      (line_valid),
    .line_data       (line_data),
    .line_mf_start   (line_mf_start),
    .line_map_switch (line_map_switch),
    .adv_map         (adv_map),
    .adv_bank        (adv_bank),
    .adv_network     (adv_network),
    .line_transfer   (line_transfer)
  );

  // Scan chains are stitched after synthesis, so the outputs stay low in the RTL.
  assign scan_out = '0;

endmodule
