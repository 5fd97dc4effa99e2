module fgm_map (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_reset_early,
  input  logic         enable,
  input  logic         advance,
  output logic [191:0] map_fields,
  output logic [63:0]  map_stage0,
  output logic [18:0]  map_tag,
  output logic [255:0] map_set1,
  output logic [255:0] map_set2,
  output logic [255:0] map_set3,
  input  logic         access_start,
  input  logic         access_write,
  input  logic [7:0]   access_entry,
  input  logic [1:0]   access_slice,
  input  logic [2:0]   access_word,
  input  logic [31:0]  access_wdata,
  input  logic         access_abort,
  input  logic         read_active,
  output logic         access_idle,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_rdata,
  input  logic         command_start,
  input  logic [1:0]   command_op,
  input  logic [7:0]   command_target,
  output logic         command_done,
  output logic         command_error,
  output logic         active_copy,
  output logic         map_busy,
  output logic         switch_pending,
  output logic [7:0]   switch_target,
  output logic [7:0]   last_word,
  output logic [7:0]   last_multiframe
);

  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_COPY = 2'd2;
  localparam logic [1:0] OP_SWITCH = 2'd3;
  localparam logic [7:0] DECISION_WORD = 8'd247;

  typedef enum logic [1:0] {
    SWITCH_IDLE,
    SWITCH_ACCEPTED,
    SWITCH_DECIDED,
    SWITCH_MOVING
  } switch_state_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_WRITE,
    ACCESS_WAIT,
    ACCESS_MERGE
  } access_state_t;

  // word and multiframe counters
  logic [7:0] word_count;
  logic [7:0] multiframe_count;

  // address pipeline, position i holds the word applied to slice 0 i advances ago
  logic [7:0] pipe_word [1:6];
  logic [6:1] pipe_valid;
  logic [5:1] pipe_boundary;
  logic [7:0] read_multiframe;
  logic read_switch;

  // macros, index 2*slice + copy
  logic [7:0] new_address [4];
  logic [7:0] macro_address [8];
  logic [7:0] address_in [8];
  logic [7:0] held_address_next [8];
  logic held_load [8];
  logic hold [8];
  logic hold_next [8];
  logic write_enable [8];
  logic write_enable_next [8];
  logic [255:0] read_data [8];
  logic [255:0] write_in [4];
  logic [255:0] write_data;

  // slices
  logic [3:0] slice_copy;
  logic [3:0] slice_copy_next;
  logic [2:0] active_macro [4];
  logic [2:0] standby_macro [4];
  logic [3:0] slice_boundary;
  logic [3:0] slice_load_valid;
  logic [255:0] slice_data [4];
  logic [7:0] slice_entry [4];
  logic [3:0] slice_loaded;
  logic [18:0] tag;

  // switch
  switch_state_t switch_state;
  logic switch_copy;
  logic [7:0] target_distance;
  logic [7:0] decision_multiframe;
  logic decision_armed;
  logic decision_now;
  logic decision;
  logic switch_accept;
  logic switch_exchange;
  logic switch_abandon;

  // clear and copy
  logic clearing;
  logic [7:0] clear_entry;
  logic [3:0] copying;
  logic [8:0] copy_count [4];
  logic clear_accept;
  logic copy_accept;

  // window access
  access_state_t access_state;
  logic [2:0] access_macro;
  logic [2:0] port_macro;
  logic access_is_write;
  logic [2:0] held_word;
  logic [31:0] held_wdata;
  logic [7:0] held_entry;
  logic [1:0] held_slice;
  logic [9:0] wait_count;
  logic port_request;
  logic port_refused;
  logic [255:0] port_data;
  logic [255:0] port_word;
  logic [255:0] merged_data;
  logic still_standby;

  // counters
  always_ff @(posedge clk) begin
    if (core_reset || !enable) begin
      word_count <= '0;
      multiframe_count <= '0;
    end else if (advance) begin
      word_count <= word_count + 8'd1;
      if (word_count == 8'd255) begin
        multiframe_count <= multiframe_count + 8'd1;
      end
    end
  end

  // The switch is decided at slice 0's read of word 247 of the multiframe before the target,
  // and every slice changes copy at its own read of the following word 0.
  assign decision_armed = switch_state == SWITCH_ACCEPTED && multiframe_count == decision_multiframe;
  assign decision_now = switch_accept && target_distance == 8'd1;
  assign decision = advance && enable && word_count == DECISION_WORD && (decision_armed || decision_now);
  assign slice_boundary[0] = advance && enable && word_count == 8'd0 && switch_state == SWITCH_DECIDED;
  assign slice_boundary[1] = advance && pipe_boundary[3];
  assign slice_boundary[2] = advance && pipe_boundary[4];
  assign slice_boundary[3] = advance && pipe_boundary[5];

  always_ff @(posedge clk) begin
    if (core_reset || !enable) begin
      for (int i = 1; i <= 6; i++) begin
        pipe_word[i] <= '0;
      end
      pipe_valid <= '0;
      pipe_boundary <= '0;
      read_multiframe <= '0;
      read_switch <= 1'b0;
    end else if (advance) begin
      pipe_word[1] <= word_count;
      for (int i = 2; i <= 6; i++) begin
        pipe_word[i] <= pipe_word[i-1];
      end
      pipe_valid <= {pipe_valid[5:1], 1'b1};
      pipe_boundary <= {pipe_boundary[4:1], slice_boundary[0]};
      read_multiframe <= multiframe_count;
      read_switch <= decision;
    end
  end

  assign new_address[0] = word_count;
  assign new_address[1] = pipe_word[3];
  assign new_address[2] = pipe_word[4];
  assign new_address[3] = pipe_word[5];

  assign slice_load_valid[0] = pipe_valid[1];
  assign slice_load_valid[1] = pipe_valid[4];
  assign slice_load_valid[2] = pipe_valid[5];
  assign slice_load_valid[3] = pipe_valid[6];

  // switch control
  assign target_distance = command_target - read_multiframe;
  assign switch_accept = command_start && command_op == OP_SWITCH && enable && !map_busy && !core_reset_early
                         && (target_distance >= 8'd2 || (target_distance == 8'd1 && pipe_word[1] < DECISION_WORD));
  assign switch_exchange = command_start && command_op == OP_SWITCH && !enable && !map_busy && !core_reset_early;
  assign switch_abandon = !enable && switch_state != SWITCH_IDLE;

  always_comb begin
    slice_copy_next = slice_copy;
    if (switch_exchange) begin
      slice_copy_next = ~slice_copy;
    end else if (switch_abandon) begin
      slice_copy_next = {4{switch_copy}};
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (slice_boundary[k]) begin
          slice_copy_next[k] = switch_copy;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slice_copy <= '0;
      switch_state <= SWITCH_IDLE;
      switch_copy <= 1'b0;
      switch_target <= '0;
      decision_multiframe <= '0;
    end else begin
      slice_copy <= slice_copy_next;
      if (switch_accept || switch_exchange) begin
        switch_target <= command_target;
        decision_multiframe <= command_target - 8'd1;
        switch_copy <= !slice_copy[0];
      end
      if (switch_abandon) begin
        switch_state <= SWITCH_IDLE;
      end else begin
        case (switch_state)
          SWITCH_IDLE: begin
            if (decision) begin
              switch_state <= SWITCH_DECIDED;
            end else if (switch_accept) begin
              switch_state <= SWITCH_ACCEPTED;
            end
          end
          SWITCH_ACCEPTED: begin
            if (decision) begin
              switch_state <= SWITCH_DECIDED;
            end
          end
          SWITCH_DECIDED: begin
            if (slice_boundary[0]) begin
              switch_state <= SWITCH_MOVING;
            end
          end
          SWITCH_MOVING: begin
            if (slice_boundary[3]) begin
              switch_state <= SWITCH_IDLE;
            end
          end
          default: begin
            switch_state <= SWITCH_IDLE;
          end
        endcase
      end
    end
  end

  assign switch_pending = switch_state == SWITCH_ACCEPTED || switch_state == SWITCH_DECIDED;
  assign map_busy = switch_state != SWITCH_IDLE || clearing || |copying;
  assign active_copy = slice_copy[0];
  assign last_word = pipe_word[1];
  assign last_multiframe = read_multiframe;

  // commands
  assign clear_accept = command_start && command_op == OP_CLEAR && !map_busy && !core_reset_early;
  assign copy_accept = command_start && command_op == OP_COPY && enable && !map_busy && !core_reset_early;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_done <= 1'b0;
      command_error <= 1'b0;
    end else begin
      command_done <= command_start;
      if (command_start) begin
        command_error <= command_op != 2'd0 && !(clear_accept || copy_accept || switch_accept || switch_exchange);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clearing <= 1'b0;
      clear_entry <= '0;
    end else if (clear_accept) begin
      clearing <= 1'b1;
      clear_entry <= '0;
    end else if (clearing) begin
      clear_entry <= clear_entry + 8'd1;
      if (clear_entry == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // Each slice copies the next 256 entries that its register takes from a real read.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (core_reset || !enable) begin
        copying[k] <= 1'b0;
        copy_count[k] <= '0;
      end else if (copy_accept) begin
        copying[k] <= 1'b1;
        copy_count[k] <= '0;
      end else if (copying[k]) begin
        if (copy_count[k] == 9'd256) begin
          copying[k] <= 1'b0;
        end else if (advance && slice_load_valid[k]) begin
          copy_count[k] <= copy_count[k] + 9'd1;
        end
      end
    end
  end

  // window access
  assign port_request = access_start && !(read_active && !access_write && enable);
  assign port_refused = map_busy || (access_write && core_reset_early);
  assign port_macro = {access_slice, (access_write || !read_active) ? !slice_copy[access_slice] : slice_copy[access_slice]};
  assign access_idle = access_state == ACCESS_IDLE;
  assign port_data = read_data[access_macro];
  // A write is refused while MAP_BUSY, so no slice changes copy between this test and the write.
  assign still_standby = slice_copy[held_slice] != access_macro[0];

  // the macro's slice word is registered on its capture edge, and the word select, the merge and the write-back
  // work from that register one cycle later, so that no path runs from a macro output through both selects
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_CAPTURE) begin
      port_word <= port_data;
    end
  end

  // merge with constant selects, because the simulator reads the netlist form of a variable
  // part-select write as zero for every word but the first
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (held_word == 3'(w)) begin
        merged_data[32*w +: 32] = held_wdata;
      end
      else begin
        merged_data[32*w +: 32] = port_word[32*w +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_state <= ACCESS_IDLE;
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
      access_macro <= '0;
      access_is_write <= 1'b0;
      held_word <= '0;
      held_wdata <= '0;
      held_entry <= '0;
      held_slice <= '0;
      wait_count <= '0;
    end else begin
      access_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_macro <= port_macro;
            access_is_write <= access_write;
            held_word <= access_word;
            held_wdata <= access_wdata;
            held_entry <= access_entry;
            held_slice <= access_slice;
            wait_count <= '0;
            if (!port_request) begin
              access_state <= ACCESS_WAIT;
            end else if (port_refused) begin
              access_done <= 1'b1;
              access_error <= 1'b1;
              access_rdata <= '0;
            end else begin
              access_state <= ACCESS_READ;
            end
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_CAPTURE;
        end
        ACCESS_CAPTURE: begin
          access_state <= ACCESS_MERGE;
        end
        ACCESS_MERGE: begin
          access_rdata <= port_word[32*held_word +: 32];
          if (access_is_write && still_standby) begin
            access_state <= ACCESS_WRITE;
          end else begin
            access_state <= ACCESS_IDLE;
            access_done <= 1'b1;
            access_error <= access_is_write;
          end
        end
        ACCESS_WRITE: begin
          access_state <= ACCESS_IDLE;
          access_done <= 1'b1;
          access_error <= 1'b0;
          access_rdata <= '0;
        end
        ACCESS_WAIT: begin
          wait_count <= wait_count + 10'd1;
          if (access_abort) begin
            access_state <= ACCESS_IDLE;
          end else if (slice_loaded[held_slice] && slice_entry[held_slice] == held_entry) begin
            access_state <= ACCESS_IDLE;
            access_done <= 1'b1;
            access_error <= 1'b0;
            access_rdata <= slice_data[held_slice][32*held_word +: 32];
          end else if (wait_count == 10'd1023) begin
            access_state <= ACCESS_IDLE;
            access_done <= 1'b1;
            access_error <= 1'b1;
            access_rdata <= '0;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // write data for read-modify-write and clear
  always_ff @(posedge clk) begin
    if (clear_accept) begin
      write_data <= '0;
    end else if (access_state == ACCESS_MERGE) begin
      write_data <= merged_data;
    end
  end

  // per macro address, hold and write enable
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      held_load[m] = 1'b0;
      held_address_next[m] = macro_address[m];
      hold_next[m] = hold[m];
      write_enable_next[m] = 1'b0;
    end

    // window access port
    if (access_state == ACCESS_IDLE && access_start && port_request && !port_refused) begin
      held_load[port_macro] = 1'b1;
      held_address_next[port_macro] = access_entry;
      hold_next[port_macro] = 1'b1;
    end
    // a write keeps its macro held from the capture to the write; a read lets it go once the word is captured
    if (access_state == ACCESS_CAPTURE) begin
      hold_next[access_macro] = access_is_write && still_standby;
    end
    if (access_state == ACCESS_MERGE) begin
      write_enable_next[access_macro] = access_is_write && still_standby;
      hold_next[access_macro] = access_is_write && still_standby;
    end
    if (access_state == ACCESS_WRITE) begin
      hold_next[access_macro] = 1'b0;
    end

    // clear, all standby slices at once
    if (clear_accept || clearing) begin
      for (int k = 0; k < 4; k++) begin
        held_load[standby_macro[k]] = 1'b1;
        held_address_next[standby_macro[k]] = clear_accept ? 8'd0 : clear_entry + 8'd1;
        hold_next[standby_macro[k]] = clear_accept || clear_entry != 8'd255;
        write_enable_next[standby_macro[k]] = clear_accept || clear_entry != 8'd255;
      end
    end

    // copy, the standby macro writes what the slice register has just taken
    for (int k = 0; k < 4; k++) begin
      if (copy_accept) begin
        hold_next[standby_macro[k]] = 1'b1;
      end else if (copying[k]) begin
        if (copy_count[k] == 9'd256 || !enable) begin
          hold_next[standby_macro[k]] = 1'b0;
        end else if (advance && slice_load_valid[k]) begin
          held_load[standby_macro[k]] = 1'b1;
          held_address_next[standby_macro[k]] = macro_address[active_macro[k]];
          write_enable_next[standby_macro[k]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (core_reset) begin
        macro_address[m] <= '0;
        hold[m] <= 1'b0;
        write_enable[m] <= 1'b0;
      end else begin
        hold[m] <= hold_next[m];
        write_enable[m] <= write_enable_next[m];
        if (held_load[m]) begin
          macro_address[m] <= held_address_next[m];
        end else if (advance && !hold[m]) begin
          macro_address[m] <= new_address[m/2];
        end
      end
    end
  end

  // Every macro input is a flop or one hold multiplexer: the new address on an advancing edge,
  // otherwise the address held from the last one.
  for (genvar k = 0; k < 4; k++) begin : g_slice
    assign active_macro[k] = {2'(k), slice_copy[k]};
    assign standby_macro[k] = {2'(k), !slice_copy[k]};
    assign write_in[k] = copying[k] ? slice_data[k] : write_data;

    for (genvar c = 0; c < 2; c++) begin : g_copy
      assign address_in[2*k+c] = (advance && !hold[2*k+c]) ? new_address[k] : macro_address[2*k+c];

      fgm_sram_map u_sram (
        .clk          (clk),
        .write_enable (write_enable[2*k+c]),
        .address      (address_in[2*k+c]),
        .write_data   (write_in[k]),
        .read_data    (read_data[2*k+c])
      );
    end

    // copy select and slice register
    always_ff @(posedge clk) begin
      if (advance) begin
        slice_data[k] <= slice_copy[k] ? read_data[2*k+1] : read_data[2*k];
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset || !enable) begin
        slice_entry[k] <= '0;
        slice_loaded[k] <= 1'b0;
      end else begin
        slice_loaded[k] <= advance && slice_load_valid[k];
        if (advance) begin
          slice_entry[k] <= macro_address[active_macro[k]];
        end
      end
    end
  end

  // map register tag
  always_ff @(posedge clk) begin
    if (core_reset || !enable) begin
      tag <= '0;
    end else if (advance) begin
      tag <= {read_switch, slice_copy[0], read_multiframe, pipe_word[1], pipe_valid[1]};
    end
  end

  assign map_fields = slice_data[0][191:0];
  assign map_stage0 = slice_data[0][255:192];
  assign map_tag = tag;
  assign map_set1 = slice_data[1];
  assign map_set2 = slice_data[2];
  assign map_set3 = slice_data[3];

endmodule
