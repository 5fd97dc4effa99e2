module fgm_apb (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        core_reset_apb,
  input  logic        link_reset_apb,
  input  logic        request_reset,
  // byte lanes are not decoded, every access is 32 bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] apb_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,
  output logic        request_toggle,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        irq_level
);

  logic acknowledge_seen;
  logic waiting;
  logic completing;
  logic launch;

  fgm_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_seen)
  );

  fgm_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk      (pclk),
    .data_in  (irq_level),
    .data_out (apb_irq)
  );

  // An access is taken from its setup phase, or from its access phase when the slave
  // has just left reset and missed the setup phase.
  assign completing = apb_enable && apb_ready;
  assign launch = apb_sel && !completing && !waiting && !core_reset_apb && !link_reset_apb;

  // request toggle and held request
  always_ff @(posedge pclk) begin
    if (request_reset) begin
      request_toggle <= 1'b0;
    end else if (launch && !apb_reset) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request_address <= '0;
      request_write <= 1'b0;
      request_wdata <= '0;
    end else if (launch) begin
      request_address <= apb_addr[15:2];
      request_write <= apb_write;
      request_wdata <= apb_wdata;
    end
  end

  // response
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      waiting <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= 1'b0;
      if (waiting) begin
        if (core_reset_apb) begin
          waiting <= 1'b0;
          apb_ready <= 1'b1;
          apb_slverr <= 1'b1;
          apb_rdata <= '0;
        end else if (acknowledge_seen == request_toggle) begin
          waiting <= 1'b0;
          apb_ready <= 1'b1;
          apb_slverr <= response_error;
          apb_rdata <= response_rdata;
        end
      end else if (apb_sel && !completing && core_reset_apb) begin
        apb_ready <= 1'b1;
        apb_slverr <= 1'b1;
        apb_rdata <= '0;
      end else if (launch) begin
        waiting <= 1'b1;
      end
    end
  end

endmodule
