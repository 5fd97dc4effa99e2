module fgm_benes #(
  parameter int NUM_BANKS = 16,
  localparam int LANES = 8 * NUM_BANKS,
  localparam int LEVELS = $clog2(LANES),
  localparam int STAGES = 2 * LEVELS - 1,
  localparam int SWITCHES = LANES / 2,
  localparam int LAST_SET = STAGES - 9
) (
  input  logic                         clk,
  input  logic                         dp_reset,
  input  logic                         scan_en,
  input  logic                         adv,
  input  logic [8*LANES-1:0]           lanes_in,
  input  logic [SWITCHES-1:0]          map_stage0,
  input  logic [4*SWITCHES-1:0]        map_set1,
  input  logic [4*SWITCHES-1:0]        map_set2,
  input  logic [LAST_SET*SWITCHES-1:0] map_set3,
  output logic [8*LANES-1:0]           lanes_out
);

  localparam int GROUPS = LANES / 8;

  // clock gates, one per eight lanes
  logic [GROUPS-1:0] section_clock;
  logic              delay_clock;

  for (genvar group = 0; group < GROUPS; group++) begin : g_gate
    fgm_clock_gate u_gate (
      .clk         (clk),
      .enable      (adv | dp_reset),
      .test_enable (scan_en),
      .gated_clock (section_clock[group])
    );
  end

  fgm_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (adv | dp_reset),
    .test_enable (scan_en),
    .gated_clock (delay_clock)
  );

  // stage 0 settings delay
  logic [SWITCHES-1:0] stage0_delay [3];

  always_ff @(posedge delay_clock) begin
    stage0_delay[0] <= map_stage0;
    stage0_delay[1] <= stage0_delay[0];
    stage0_delay[2] <= stage0_delay[1];
  end

  // settings by stage
  logic [SWITCHES-1:0] settings [STAGES];

  assign settings[0] = stage0_delay[2];

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_settings
    if (stage < 5) begin : g_set1
      assign settings[stage] = map_set1[SWITCHES*(stage-1) +: SWITCHES];
    end
    else if (stage < 9) begin : g_set2
      assign settings[stage] = map_set2[SWITCHES*(stage-5) +: SWITCHES];
    end
    else begin : g_set3
      assign settings[stage] = map_set3[SWITCHES*(stage-9) +: SWITCHES];
    end
  end

  // section registers
  logic [8*LANES-1:0] section1;
  logic [8*LANES-1:0] section2;
  logic [8*LANES-1:0] section3;

  // stages, each with its input, switched and rewired lane vectors
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [8*LANES-1:0] stage_in;
    logic [8*LANES-1:0] switched;
    logic [8*LANES-1:0] wired;

    if (stage == 0) begin : g_first
      assign stage_in = lanes_in;
    end
    else if (stage == 5) begin : g_section1
      assign stage_in = section1;
    end
    else if (stage == 9) begin : g_section2
      assign stage_in = section2;
    end
    else begin : g_direct
      assign stage_in = g_stage[stage-1].wired;
    end

    // switches
    for (genvar switch_number = 0; switch_number < SWITCHES; switch_number++) begin : g_switch
      logic [7:0] upper;
      logic [7:0] lower;

      assign upper = stage_in[16*switch_number +: 8];
      assign lower = stage_in[16*switch_number+8 +: 8];
      assign switched[16*switch_number +: 8] = settings[stage][switch_number] ? lower : upper;
      assign switched[16*switch_number+8 +: 8] = settings[stage][switch_number] ? upper : lower;
    end

    // unshuffle, shuffle or none
    if (stage < LEVELS - 1) begin : g_unshuffle
      localparam int BLOCK = LANES >> stage;
      for (genvar base = 0; base < LANES; base += BLOCK) begin : g_block
        for (genvar local_lane = 0; local_lane < BLOCK / 2; local_lane++) begin : g_pair
          assign wired[8*(base+local_lane) +: 8] = switched[8*(base+2*local_lane) +: 8];
          assign wired[8*(base+BLOCK/2+local_lane) +: 8] = switched[8*(base+2*local_lane+1) +: 8];
        end
      end
    end
    else if (stage < STAGES - 1) begin : g_shuffle
      localparam int BLOCK = LANES >> (STAGES - 2 - stage);
      for (genvar base = 0; base < LANES; base += BLOCK) begin : g_block
        for (genvar local_lane = 0; local_lane < BLOCK / 2; local_lane++) begin : g_pair
          assign wired[8*(base+2*local_lane) +: 8] = switched[8*(base+local_lane) +: 8];
          assign wired[8*(base+2*local_lane+1) +: 8] = switched[8*(base+BLOCK/2+local_lane) +: 8];
        end
      end
    end
    else begin : g_last
      assign wired = switched;
    end
  end

  // eight lanes per clock gate
  for (genvar group = 0; group < GROUPS; group++) begin : g_register
    logic [63:0] section1_group;
    logic [63:0] section2_group;
    logic [63:0] section3_group;

    always_ff @(posedge section_clock[group]) begin
      section1_group <= g_stage[4].wired[64*group +: 64];
      section2_group <= g_stage[8].wired[64*group +: 64];
      section3_group <= g_stage[STAGES-1].wired[64*group +: 64];
    end

    assign section1[64*group +: 64] = section1_group;
    assign section2[64*group +: 64] = section2_group;
    assign section3[64*group +: 64] = section3_group;
  end

  assign lanes_out = section3;

endmodule
