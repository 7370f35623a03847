// INT8 x INT4 lane array

module int_path #(
  parameter int LANES = gemv_pkg::LANES
) (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic pass_valid,
  input  logic pass_first,
  input  logic pass_last,
  input  logic channel_valid,
  input  logic bank,
  input  logic [2:0] row_offset,
  input  logic [7:0] act0,
  input  logic [7:0] act1,
  input  logic [63:0] bank_data [4],
  output logic [19:0] int_hold [LANES],
  output logic int_ready
);

  // multiples of one code: {nonzero, sign, 7a, 5a, 3a, a}
  function automatic logic [37:0] code_multiples(logic [7:0] code);
    logic [6:0] magnitude;
    logic [9:0] times7;
    logic [9:0] times5;
    logic [8:0] times3;
    magnitude = code[7] ? 7'(-code) : code[6:0];
    times3 = {2'd0, magnitude} + {1'b0, magnitude, 1'b0};
    times5 = {3'd0, magnitude} + {1'b0, magnitude, 2'b00};
    times7 = {magnitude, 3'b000} - {3'd0, magnitude};
    return {code != 8'd0, code[7], times7, times5, times3, magnitude};
  endfunction

  // read stage
  logic read_channel;
  logic read_first;
  logic read_last;
  logic read_bank;
  logic [2:0] read_offset;
  logic [7:0] read_act0;
  logic [7:0] read_act1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_channel <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_channel <= channel_valid;
      read_first <= pass_valid && pass_first;
      read_last <= pass_valid && pass_last;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= bank;
    read_offset <= row_offset;
    read_act0 <= act0;
    read_act1 <= act1;
  end

  // rotate the bank's rows onto the lanes
  logic [127:0] rows;
  logic [3:0] lane_weight [LANES];
  logic [37:0] multiples0;
  logic [37:0] multiples1;

  assign rows = read_bank ? {bank_data[3], bank_data[2]} : {bank_data[1], bank_data[0]};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_weight[lane] <= rows[4 * ((32'(read_offset) * 4 + lane) % 32) +: 4];
    end
    multiples0 <= code_multiples(read_act0);
    multiples1 <= code_multiples(read_act1);
  end

  // lane stage
  logic lane_channel;
  logic lane_first;
  logic lane_last;
  logic flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_channel <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      flush <= 1'b0;
    end else begin
      lane_channel <= read_channel;
      lane_first <= read_first;
      lane_last <= read_last;
      flush <= lane_last;
    end
  end

  // rows past 31 belong to the pass's second token, and lanes turn over in groups of four
  localparam int GROUPS = (LANES + 3) / 4;
  logic [GROUPS-1:0] group_token;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_token[group] <= (32'(read_offset) + 32'(group)) >= 32'd8;
    end
  end

  logic signed [19:0] lane_value [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk           (clk),
      .test_mode     (test_mode),
      .first         (lane_first),
      .flush         (flush),
      .channel_valid (lane_channel),
      .token         (group_token[lane / 4]),
      .multiples0    (multiples0),
      .multiples1    (multiples1),
      .weight        (lane_weight[lane]),
      .value         (lane_value[lane])
    );
  end

  // hold the sums for the merge
  logic hold_clock;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (flush),
    .test_mode (test_mode),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      int_hold[lane] <= lane_value[lane];
    end
  end

  assign int_ready = flush;

endmodule
