module fgm_regs #(
  parameter int NUM_BANKS = 16,
  localparam int INDEX_BITS = $clog2(512 / NUM_BANKS),
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   link_reset_core,
  input  logic                   request_toggle,
  input  logic [15:2]            request_address,
  input  logic                   request_write,
  input  logic [31:0]            request_wdata,
  output logic                   acknowledge_toggle,
  output logic [31:0]            response_rdata,
  output logic                   response_error,
  output logic                   enable,
  output logic                   datapath_reset,
  output logic                   irq_level,
  output logic                   access_start,
  output logic                   access_write,
  output logic [7:0]             access_entry,
  output logic [1:0]             access_slice,
  output logic [2:0]             access_word,
  output logic [31:0]            access_wdata,
  output logic                   access_abort,
  output logic                   read_active,
  input  logic                   access_idle,
  input  logic                   access_done,
  input  logic                   access_error,
  input  logic [31:0]            access_rdata,
  output logic                   command_start,
  output logic [1:0]             command_op,
  output logic [7:0]             command_target,
  input  logic                   command_done,
  input  logic                   command_error,
  input  logic                   active_copy,
  input  logic                   map_busy,
  input  logic                   switch_pending,
  input  logic [7:0]             switch_target,
  input  logic [7:0]             last_word,
  input  logic [7:0]             last_multiframe,
  input  logic [NUM_BANKS-1:0]   overflow,
  input  logic [NUM_BANKS*INDEX_BITS-1:0] overflow_index,
  input  logic [NUM_BANKS-1:0]   protocol,
  input  logic [NUM_BANKS-1:0]   map_rule,
  input  logic [NUM_BANKS-1:0]   underflow,
  input  logic [4:0]             drop_words,
  input  logic                   line_transfer
);

  localparam logic [13:0] CTRL = 14'h2000;
  localparam logic [13:0] STATUS = 14'h2001;
  localparam logic [13:0] COMMAND = 14'h2002;
  localparam logic [13:0] SWITCH_TARGET = 14'h2003;
  localparam logic [13:0] ALARM = 14'h2004;
  localparam logic [13:0] IRQ_ENABLE = 14'h2005;
  localparam logic [13:0] DROP_COUNT = 14'h2006;
  localparam logic [13:0] LINE_WORDS = 14'h2007;
  localparam logic [13:0] OVERFLOW_BANKS = 14'h2008;
  localparam logic [13:0] PROTOCOL_BANKS = 14'h2009;
  localparam logic [13:0] MAP_RULE_BANKS = 14'h200A;
  localparam logic [13:0] UNDERFLOW_BANKS = 14'h200B;
  localparam logic [13:0] OVERFLOW_FIRST = 14'h2010;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT_MAP,
    WAIT_COMMAND
  } state_t;

  state_t state;
  logic request_seen;
  logic [13:0] register_address;
  logic register_write;
  logic [31:0] register_wdata;
  logic map_window;
  logic [3:0] irq_enable;
  logic [NUM_BANKS-1:0] overflow_banks;
  logic [NUM_BANKS-1:0] protocol_banks;
  logic [NUM_BANKS-1:0] map_rule_banks;
  logic [NUM_BANKS-1:0] underflow_banks;
  logic [INDEX_BITS-1:0] overflow_first [NUM_BANKS];
  logic [BANK_BITS-1:0] first_bank;
  logic [31:0] drop_count;
  logic [31:0] line_words;
  logic [3:0] alarm;
  logic [32:0] drop_sum;
  logic register_known;
  logic [31:0] register_rdata;
  logic executing_write;

  fgm_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  assign map_window = !register_address[13];
  assign first_bank = register_address[BANK_BITS-1:0];
  assign executing_write = (state == EXECUTE) && register_write && register_known && !map_window;
  assign access_abort = link_reset_core;

  // While the link is in reset the acknowledge follows the request, with an error, so a reset of
  // either side never leaves a request behind to be executed later. The error is loaded only with a
  // toggle, because the apb side may still be taking the response of an earlier one.
  always_ff @(posedge clk) begin
    if (link_reset_core) begin
      state <= IDLE;
      acknowledge_toggle <= request_seen;
      if (request_seen != acknowledge_toggle) begin
        response_rdata <= '0;
        response_error <= 1'b1;
      end
      access_start <= 1'b0;
      command_start <= 1'b0;
    end else begin
      access_start <= 1'b0;
      command_start <= 1'b0;
      case (state)
        IDLE: begin
          if (request_seen != acknowledge_toggle) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (map_window) begin
            if (access_idle) begin
              access_start <= 1'b1;
              state <= WAIT_MAP;
            end
          end else if (register_write && register_address == COMMAND) begin
            command_start <= 1'b1;
            state <= WAIT_COMMAND;
          end else begin
            acknowledge_toggle <= !acknowledge_toggle;
            response_rdata <= register_write ? 32'h0 : register_rdata;
            response_error <= !register_known;
            state <= IDLE;
          end
        end
        WAIT_MAP: begin
          if (access_done) begin
            acknowledge_toggle <= !acknowledge_toggle;
            response_rdata <= access_rdata;
            response_error <= access_error;
            state <= IDLE;
          end
        end
        WAIT_COMMAND: begin
          if (command_done) begin
            acknowledge_toggle <= !acknowledge_toggle;
            response_rdata <= '0;
            response_error <= command_error;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Address, data and direction are taken once the synchronized toggle shows a new request.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen != acknowledge_toggle && !link_reset_core) begin
      register_address <= request_address[15:2];
      register_write <= request_write;
      register_wdata <= request_wdata;
    end
  end

  // map window request
  assign access_write = register_write;
  assign access_entry = register_address[12:5];
  assign access_slice = register_address[4:3];
  assign access_word = register_address[2:0];
  assign access_wdata = register_wdata;
  assign command_op = register_wdata[1:0];
  assign command_target = register_wdata[15:8];

  // read decode
  always_comb begin
    register_known = 1'b1;
    register_rdata = '0;
    case (register_address)
      CTRL: register_rdata = {30'h0, read_active, enable};
      STATUS: register_rdata = {8'h0, last_word, last_multiframe, 5'h0, switch_pending, map_busy, active_copy};
      COMMAND: register_rdata = '0;
      SWITCH_TARGET: register_rdata = {24'h0, switch_target};
      ALARM: register_rdata = {28'h0, alarm};
      IRQ_ENABLE: register_rdata = {28'h0, irq_enable};
      DROP_COUNT: register_rdata = drop_count;
      LINE_WORDS: register_rdata = line_words;
      OVERFLOW_BANKS: register_rdata = 32'(overflow_banks);
      PROTOCOL_BANKS: register_rdata = 32'(protocol_banks);
      MAP_RULE_BANKS: register_rdata = 32'(map_rule_banks);
      UNDERFLOW_BANKS: register_rdata = 32'(underflow_banks);
      default: begin
        if (register_address >= OVERFLOW_FIRST && register_address < OVERFLOW_FIRST + 14'(NUM_BANKS)) begin
          register_rdata = 32'({overflow_first[first_bank], first_bank});
        end else begin
          register_known = 1'b0;
        end
      end
    endcase
  end

  // control registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b0;
      datapath_reset <= 1'b1;
      read_active <= 1'b0;
      irq_enable <= '0;
    end else begin
      datapath_reset <= !enable;
      if (executing_write && register_address == CTRL) begin
        enable <= register_wdata[0];
        read_active <= register_wdata[1];
      end
      if (executing_write && register_address == IRQ_ENABLE) begin
        irq_enable <= register_wdata[3:0];
      end
    end
  end

  // alarm registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      overflow_banks <= '0;
      protocol_banks <= '0;
      map_rule_banks <= '0;
      underflow_banks <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (overflow[b]) begin
          overflow_banks[b] <= 1'b1;
        end else if (executing_write && register_address == OVERFLOW_BANKS && register_wdata[b]) begin
          overflow_banks[b] <= 1'b0;
        end
        if (protocol[b]) begin
          protocol_banks[b] <= 1'b1;
        end else if (executing_write && register_address == PROTOCOL_BANKS && register_wdata[b]) begin
          protocol_banks[b] <= 1'b0;
        end
        if (map_rule[b]) begin
          map_rule_banks[b] <= 1'b1;
        end else if (executing_write && register_address == MAP_RULE_BANKS && register_wdata[b]) begin
          map_rule_banks[b] <= 1'b0;
        end
        if (underflow[b]) begin
          underflow_banks[b] <= 1'b1;
        end else if (executing_write && register_address == UNDERFLOW_BANKS && register_wdata[b]) begin
          underflow_banks[b] <= 1'b0;
        end
      end
    end
  end

  // Only the index is kept, the bank number completes the tributary on a read. A drop in the
  // cycle that clears the bank's bit is the first one after the clear.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (core_reset) begin
        overflow_first[b] <= '0;
      end else if (overflow[b]) begin
        if (!overflow_banks[b] || (executing_write && register_address == OVERFLOW_BANKS && register_wdata[b])) begin
          overflow_first[b] <= overflow_index[INDEX_BITS*b +: INDEX_BITS];
        end
      end
    end
  end

  assign alarm[0] = |overflow_banks;
  assign alarm[1] = |protocol_banks;
  assign alarm[2] = |map_rule_banks;
  assign alarm[3] = |underflow_banks;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(alarm & irq_enable);
    end
  end

  // counters
  assign drop_sum = {1'b0, drop_count} + 33'(drop_words);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drop_count <= '0;
      line_words <= '0;
    end else begin
      if (executing_write && register_address == DROP_COUNT) begin
        drop_count <= 32'(drop_words);
      end else if (drop_sum[32]) begin
        drop_count <= '1;
      end else begin
        drop_count <= drop_sum[31:0];
      end
      if (executing_write && register_address == LINE_WORDS) begin
        line_words <= 32'(line_transfer);
      end else begin
        line_words <= line_words + 32'(line_transfer);
      end
    end
  end

  // the response moves only with the acknowledge, checked from the second edge because the first has no past sample
  assert property (@(posedge clk)
    1'b1 |=> ($changed(acknowledge_toggle) || ($stable(response_rdata) && $stable(response_error))));

endmodule
