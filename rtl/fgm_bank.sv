module fgm_bank #(
  parameter int NUM_BANKS = 16,
  localparam int TRIBUTARIES = 512 / NUM_BANKS,
  localparam int INDEX_BITS = $clog2(TRIBUTARIES)
) (
  input  logic                  clk,
  input  logic                  dp_reset,
  input  logic                  scan_en,
  input  logic                  adv,
  input  logic [11:0]           map_field,
  input  logic                  map_valid,
  input  logic                  justify_evaluate,
  input  logic [INDEX_BITS-1:0] justify_index,
  input  logic [9:0]            justify_time,
  input  logic                  multiframe_last,
  input  logic                  write_valid,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [63:0]           write_data,
  output logic [63:0]           lanes,
  output logic                  justify_bit,
  output logic                  overflow,
  output logic [INDEX_BITS-1:0] overflow_index,
  output logic                  map_rule,
  output logic                  underflow
);

  localparam int ADDRESS_BITS = INDEX_BITS + 2;
  localparam logic [11:0] PRODUCTION_LIMIT = 12'd3840;

  // clock gates of the advancing stages
  logic stage_clock;
  logic window_clock;
  logic lanes_clock;
  logic window_load;

  fgm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (adv | dp_reset),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  fgm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((adv & window_load) | dp_reset),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  fgm_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (adv | dp_reset),
    .test_enable (scan_en),
    .gated_clock (lanes_clock)
  );

  // field register
  logic [INDEX_BITS-1:0] field_index;
  logic [INDEX_BITS-1:0] estimate_index;
  logic [3:0]            field_count;
  logic                  field_preload;
  logic                  field_justify;
  logic                  field_reserved;
  logic                  field_valid;
  logic                  field_stuff;
  logic [3:0]            field_need;
  logic                  map_decision;
  logic                  map_stuff;

  // pointer files and decisions
  logic [5:0] read_pointer [TRIBUTARIES];
  logic [2:0] write_pointer [TRIBUTARIES];
  logic [TRIBUTARIES-1:0] next_decision;
  logic [TRIBUTARIES-1:0] current_decision;

  // the stuff decision is looked up a cycle early to keep it out of the pointer loop; at the end of a multiframe
  // the current decisions are replaced on this same edge, so the next ones are read instead
  assign map_decision = multiframe_last ? next_decision[map_field[INDEX_BITS-1:0]] : current_decision[map_field[INDEX_BITS-1:0]];
  assign map_stuff = map_field[10] & !map_decision;

  always_ff @(posedge stage_clock) begin
    if (dp_reset) begin
      field_valid <= 1'b0;
      field_index <= '0;
      estimate_index <= '0;
      field_count <= '0;
      field_preload <= 1'b0;
      field_justify <= 1'b0;
      field_reserved <= 1'b0;
      field_stuff <= 1'b0;
      field_need <= '0;
    end
    else begin
      field_valid <= map_valid;
      field_index <= map_field[INDEX_BITS-1:0];
      estimate_index <= map_field[INDEX_BITS-1:0];
      field_count <= map_field[8:5];
      field_preload <= map_field[9];
      field_justify <= map_field[10];
      field_reserved <= map_field[11];
      field_stuff <= map_stuff;
      field_need <= map_field[8:5] - {3'b000, map_stuff};
    end
  end

  // sram write stage
  logic                    sram_write_enable;
  logic [ADDRESS_BITS-1:0] sram_write_address;
  logic [63:0]             sram_write_data;

  // read window
  logic [INDEX_BITS-1:0] window_tributary;
  logic                  window_valid;
  logic [5:0]            window_pointer;
  logic [5:0]            window_allocation;

  // slot decode
  logic       slot_preload;
  logic       slot_data;
  logic       slot_malformed;
  logic       slot_window_hit;
  logic [3:0] slot_need;
  logic [2:0] slot_write_pointer;
  logic [5:0] slot_fill;
  logic       slot_enough;
  logic       slot_checked;
  logic       slot_counted;
  logic       slot_send;
  logic       slot_consume;
  logic       slot_short;
  logic       slot_rule;
  logic [5:0] slot_read_pointer;
  logic [5:0] advanced_pointer;
  logic       slot_crossed;

  assign slot_preload = field_valid & field_preload;
  assign slot_data = field_valid & !field_preload & ((field_count != 4'd0) | field_justify);
  assign slot_malformed = (field_count > 4'd8) | (field_count == 4'd0);
  assign slot_window_hit = window_valid & (window_tributary == field_index);
  assign slot_need = field_need;

  // fill of the window tributary
  assign slot_write_pointer = write_pointer[field_index];
  assign slot_fill = {slot_write_pointer, 3'b000} - window_pointer;
  assign slot_enough = slot_fill >= {2'b00, slot_need};
  assign slot_counted = slot_data & !slot_malformed;
  assign slot_checked = slot_counted & slot_window_hit;
  assign slot_send = slot_checked & slot_enough;
  assign slot_consume = slot_send & (slot_need != 4'd0);
  assign slot_short = slot_checked & !slot_enough;
  assign slot_rule = slot_data & (slot_malformed | !slot_window_hit);

  assign slot_read_pointer = read_pointer[field_index];
  assign advanced_pointer = window_pointer + {2'b00, slot_need};
  assign slot_crossed = advanced_pointer[5:3] != window_pointer[5:3];

  // sram read address through the hold mux
  logic [ADDRESS_BITS-1:0] read_address_new;
  logic [ADDRESS_BITS-1:0] read_address_held;
  logic [ADDRESS_BITS-1:0] read_address;

  always_comb begin
    if (slot_preload) begin
      read_address_new = {field_index, slot_read_pointer[4:3]};
    end
    else begin
      read_address_new = {window_tributary, window_pointer[4:3] + {1'b0, slot_consume}};
    end
  end

  assign read_address = adv ? read_address_new : read_address_held;

  // pointer stage registers
  logic       send;
  logic [3:0] send_count;
  logic [2:0] send_offset;
  logic       send_last_stuff;

  always_ff @(posedge stage_clock) begin
    if (dp_reset) begin
      read_address_held <= '0;
      window_tributary <= '0;
      window_valid <= 1'b0;
      window_pointer <= '0;
      window_allocation <= '0;
      send <= 1'b0;
      send_count <= '0;
      send_offset <= '0;
      send_last_stuff <= 1'b0;
      window_load <= 1'b1;
    end
    else begin
      read_address_held <= read_address_new;
      if (slot_preload) begin
        window_tributary <= field_index;
        window_valid <= 1'b1;
        window_pointer <= slot_read_pointer;
        window_allocation <= {field_reserved, field_justify, field_count};
      end
      else if (slot_send) begin
        window_pointer <= advanced_pointer;
      end
      send <= slot_send;
      send_count <= field_count;
      send_offset <= window_pointer[2:0];
      send_last_stuff <= slot_send & field_stuff;
      // a slot that consumes nothing, a lone stuffed justification byte included, reloads the window,
      // so that it never keeps a word read before the ingress wrote it
      window_load <= !(slot_consume & !slot_crossed);
    end
  end

  // read pointer file
  // the entry of the field index is rewritten on every advance, with its own value unless the slot sends;
  // plain enables, because a clock gate for each of the 1,024 entries cost the simulator nine tenths of its speed
  logic [5:0] read_pointer_next;

  assign read_pointer_next = slot_send ? advanced_pointer : slot_read_pointer;

  for (genvar entry = 0; entry < TRIBUTARIES; entry++) begin : g_read_pointer
    logic [5:0] pointer;

    always_ff @(posedge clk) begin
      if (dp_reset) begin
        pointer <= '0;
      end
      else if (adv & (field_index == INDEX_BITS'(entry))) begin
        pointer <= read_pointer_next;
      end
    end

    assign read_pointer[entry] = pointer;
  end

  // balance estimate of each data slot for the tributary's next evaluation word, in 1/256 byte: the fill that the
  // slot leaves plus the production since the client's latest word at N - 0.5 bytes per multiframe, with N named
  // by the window's preload and the age in steps of two words. It takes the three cycles after the pointer stage,
  // so the map keeps the last data slot at least four words ahead of the evaluation word; its lookups take their
  // own copy of the field index, to keep their load off the pointer loop.
  logic [8:0]             write_time [TRIBUTARIES];
  logic [TRIBUTARIES-1:0] justify_ahead;
  logic [TRIBUTARIES-1:0] estimate_high;
  logic                   slot_after;

  assign slot_after = justify_time[7:0] >= {1'b0, estimate_index, 2'b00};

  logic                  stamp_valid;
  logic [INDEX_BITS-1:0] stamp_index;
  logic [5:0]            stamp_fill;
  logic [3:0]            stamp_need;
  logic                  stamp_enough;
  logic [8:0]            stamp_time;
  logic [8:0]            stamp_value;
  logic [8:0]            stamp_to_evaluation;
  logic [5:0]            stamp_allocation;
  logic                  stamp_after;
  logic                  stamp_pending;
  logic                  age_valid;
  logic [INDEX_BITS-1:0] age_index;
  logic [5:0]            age_left;
  logic [9:0]            age_steps;
  logic [5:0]            age_allocation;
  logic                  age_after;
  logic                  age_pending;
  logic [16:0]           age_product;
  logic                  produced_valid;
  logic [INDEX_BITS-1:0] produced_index;
  logic [5:0]            produced_left;
  logic [11:0]           produced_bytes;
  logic [5:0]            produced_allocation;
  logic                  produced_after;
  logic                  produced_pending;
  logic                  produced_ahead;
  logic [14:0]           produced_estimate;
  logic [12:0]           produced_level;
  logic [13:0]           produced_threshold;
  logic                  produced_high;
  logic [7:0]            slot_distance;

  // the age runs to the slot within the stamps' range and from there to the evaluation word, so that it never
  // wraps; a slot on the evaluation word itself is 256 words from the next one
  assign slot_distance = {1'b0, estimate_index, 2'b00} - justify_time[7:0];
  assign age_product = {age_allocation, 1'b1} * age_steps;

  always_ff @(posedge stage_clock) begin
    if (dp_reset) begin
      stamp_valid <= 1'b0;
      stamp_index <= '0;
      stamp_fill <= '0;
      stamp_need <= '0;
      stamp_enough <= 1'b0;
      stamp_time <= '0;
      stamp_value <= '0;
      stamp_to_evaluation <= '0;
      stamp_allocation <= '0;
      stamp_after <= 1'b0;
      stamp_pending <= 1'b0;
      age_valid <= 1'b0;
      age_index <= '0;
      age_left <= '0;
      age_steps <= '0;
      age_allocation <= '0;
      age_after <= 1'b0;
      age_pending <= 1'b0;
      produced_valid <= 1'b0;
      produced_index <= '0;
      produced_left <= '0;
      produced_bytes <= '0;
      produced_allocation <= '0;
      produced_after <= 1'b0;
      produced_pending <= 1'b0;
    end
    else begin
      stamp_valid <= slot_checked;
      stamp_index <= estimate_index;
      stamp_fill <= slot_fill;
      stamp_need <= slot_need;
      stamp_enough <= slot_enough;
      stamp_time <= justify_time[9:1];
      stamp_value <= write_time[estimate_index];
      stamp_to_evaluation <= {slot_distance == 8'd0, slot_distance} + {8'd0, justify_time[0]};
      stamp_allocation <= window_allocation;
      stamp_after <= slot_after;
      // a justification slot reads its own decision's byte, so none is left pending after it
      stamp_pending <= current_decision[estimate_index] & justify_ahead[estimate_index] & !field_justify;
      age_valid <= stamp_valid;
      age_index <= stamp_index;
      age_left <= stamp_enough ? stamp_fill - {2'b00, stamp_need} : stamp_fill;
      age_steps <= {1'b0, stamp_time - stamp_value} + {2'b00, stamp_to_evaluation[8:1]};
      age_allocation <= stamp_allocation;
      age_after <= stamp_after;
      age_pending <= stamp_pending;
      produced_valid <= age_valid;
      produced_index <= age_index;
      produced_left <= age_left;
      // below 4 bytes a client word can take longer than the stamps reach, so the estimate is the fill alone
      if (age_allocation < 6'd3) begin
        produced_bytes <= '0;
      end
      else if (age_product > {5'h0, PRODUCTION_LIMIT}) begin
        produced_bytes <= PRODUCTION_LIMIT;
      end
      else begin
        produced_bytes <= age_product[11:0];
      end
      produced_allocation <= age_allocation;
      produced_after <= age_after;
      produced_pending <= age_pending;
    end
  end

  // a data decision whose justification slot is still ahead raises the threshold by a byte, because the estimate
  // does not yet hold the byte that slot will read; after the evaluation word that is the decision just taken
  assign produced_ahead = produced_after ? next_decision[produced_index] : produced_pending;
  assign produced_estimate = {1'b0, produced_left, 8'h00} + {3'b000, produced_bytes};

  always_comb begin
    if (produced_allocation < 6'd3) begin
      produced_level = 13'd3584;
    end
    else if (produced_allocation < 6'd7) begin
      produced_level = 13'd4256;
    end
    else if (produced_allocation < 6'd11) begin
      produced_level = 13'd4160;
    end
    else begin
      produced_level = 13'd4112;
    end
  end

  assign produced_threshold = {1'b0, produced_level} + {5'd0, produced_ahead, 8'h00};
  assign produced_high = produced_estimate >= {1'b0, produced_threshold};

  always_ff @(posedge clk) begin
    if (dp_reset) begin
      estimate_high <= '0;
    end
    else if (adv & produced_valid) begin
      estimate_high[produced_index] <= produced_high;
    end
  end

  // justification slots still ahead in this multiframe
  always_ff @(posedge clk) begin
    if (dp_reset) begin
      justify_ahead <= '0;
    end
    else if (adv & multiframe_last) begin
      justify_ahead <= '1;
    end
    else if (adv & slot_counted & field_justify) begin
      justify_ahead[estimate_index] <= 1'b0;
    end
  end

  // justification, the estimate of the latest data slot looked up in the pointer stage
  logic                  evaluated;
  logic [INDEX_BITS-1:0] evaluated_index;
  logic                  evaluate_decision;

  always_ff @(posedge stage_clock) begin
    if (dp_reset) begin
      evaluated <= 1'b0;
      evaluated_index <= '0;
      evaluate_decision <= 1'b0;
    end
    else begin
      evaluated <= justify_evaluate;
      evaluated_index <= justify_index;
      evaluate_decision <= estimate_high[justify_index];
    end
  end

  always_ff @(posedge clk) begin
    if (dp_reset) begin
      next_decision <= '0;
      current_decision <= '0;
      justify_bit <= 1'b0;
      map_rule <= 1'b0;
      underflow <= 1'b0;
    end
    else begin
      if (adv & evaluated) begin
        next_decision[evaluated_index] <= evaluate_decision;
      end
      if (adv & multiframe_last) begin
        current_decision <= next_decision;
      end
      if (adv) begin
        justify_bit <= evaluated ? evaluate_decision : next_decision[evaluated_index];
      end
      map_rule <= adv & slot_rule;
      underflow <= adv & slot_short;
    end
  end

  // bank sram
  logic [63:0] sram_read_data;

  fgm_sram_bank u_sram (
    .clk           (clk),
    .read_address  (read_address),
    .read_data     (sram_read_data),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sram_write_data)
  );

  // write forwarding
  logic                    forward_valid;
  logic [ADDRESS_BITS-1:0] forward_address;
  logic [63:0]             forward_data;
  logic                    forward_clock;
  logic [63:0]             next_word;

  fgm_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (sram_write_enable | dp_reset),
    .test_enable (scan_en),
    .gated_clock (forward_clock)
  );

  always_ff @(posedge clk) begin
    if (dp_reset) begin
      forward_valid <= 1'b0;
    end
    else begin
      forward_valid <= sram_write_enable;
    end
  end

  always_ff @(posedge forward_clock) begin
    forward_address <= sram_write_address;
    forward_data <= sram_write_data;
  end

  assign next_word = (forward_valid & (forward_address == read_address_held)) ? forward_data : sram_read_data;

  // window register
  // a word counts for the gather from the cycle after its fill check, one edge before the sram holds it, so
  // the window also takes the word that the sram write stage writes on the same edge
  logic [63:0] window;
  logic [63:0] window_next;

  assign window_next = (sram_write_enable & (sram_write_address == read_address_held)) ? sram_write_data : next_word;

  always_ff @(posedge window_clock) begin
    if (dp_reset) begin
      window <= '0;
    end
    else begin
      window <= window_next;
    end
  end

  // window select
  logic [127:0] window_pair;
  logic [63:0]  shifted;
  logic [63:0]  lanes_next;

  assign window_pair = {next_word, window};
  assign shifted = window_pair[8*send_offset +: 64];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (send & (4'(lane) < send_count) & !(send_last_stuff & (4'(lane) == send_count - 4'd1))) begin
        lanes_next[8*lane +: 8] = shifted[8*lane +: 8];
      end
      else begin
        lanes_next[8*lane +: 8] = 8'h00;
      end
    end
  end

  always_ff @(posedge lanes_clock) begin
    if (dp_reset) begin
      lanes <= '0;
    end
    else begin
      lanes <= lanes_next;
    end
  end

  // write side, fill check against the current read pointer
  logic [2:0] write_side_pointer;
  logic [5:0] write_side_fill;
  logic       write_accept;
  logic       write_clock;

  assign write_side_pointer = write_pointer[write_index];
  assign write_side_fill = {write_side_pointer, 3'b000} - read_pointer[write_index];
  assign write_accept = write_valid & (write_side_fill <= 6'd24);

  fgm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid | dp_reset),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge clk) begin
    if (dp_reset) begin
      sram_write_enable <= 1'b0;
      overflow <= 1'b0;
      overflow_index <= '0;
    end
    else begin
      sram_write_enable <= write_accept;
      overflow <= write_valid & !write_accept;
      overflow_index <= write_index;
    end
  end

  always_ff @(posedge write_clock) begin
    if (dp_reset) begin
      sram_write_address <= '0;
      sram_write_data <= '0;
    end
    else if (write_accept) begin
      sram_write_address <= {write_index, write_side_pointer[1:0]};
      sram_write_data <= write_data;
    end
  end

  // write pointer and write time files
  for (genvar entry = 0; entry < TRIBUTARIES; entry++) begin : g_write_pointer
    logic [2:0] pointer;
    logic [8:0] stamp;

    always_ff @(posedge clk) begin
      if (dp_reset) begin
        pointer <= '0;
        stamp <= '0;
      end
      else if (write_accept & (write_index == INDEX_BITS'(entry))) begin
        pointer <= write_side_pointer + 3'd1;
        stamp <= justify_time[9:1];
      end
    end

    assign write_pointer[entry] = pointer;
    assign write_time[entry] = stamp;
  end

endmodule
