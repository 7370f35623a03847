// FP16 outlier path

module fp_path #(
  parameter int LANES = gemv_pkg::LANES
) (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic pass_valid,
  input  logic pass_first,
  input  logic pass_last,
  input  logic bank,
  input  logic [2:0] row_offset,
  input  logic [4:0] slots,
  input  logic product_valid,
  input  logic [4:0] lane_pair,
  input  logic [4:0] slot,
  input  logic [15:0] out0,
  input  logic [15:0] out1,
  output logic gather_read,
  output logic [5:0] gather_address,
  input  logic [255:0] gather_data,
  output logic [31:0] fp_hold [LANES],
  output logic fp_ready
);

  localparam int HALF = LANES / 2;
  localparam int UNPACKED = 20;

  // rows of the cycle's lane pair
  logic [6:0] row_sum;
  logic [4:0] row;
  logic token;
  logic [6:0] group;
  logic [6:0] last_group;

  assign row_sum = {2'd0, row_offset, 2'b00} + {1'b0, lane_pair, 1'b0};
  assign row = row_sum[4:0];
  assign token = row_sum[5];
  assign group = {slot[3:0], row[4:2]};

  // read a gather word when the pair leaves the captured rows
  assign gather_read = product_valid && (pass_first || (group != last_group));
  assign gather_address = {bank, slot[3:0], row[4]};

  always_ff @(posedge clk) begin
    if (gather_read) begin
      last_group <= group;
    end
  end

  // unpack the token's outlier value
  logic [UNPACKED-1:0] activation;

  fp16_unpack u_activation (
    .value       (token ? out1 : out0),
    .sign        (activation[19]),
    .exponent    (activation[18:13]),
    .fraction    (activation[12:3]),
    .is_zero     (activation[2]),
    .is_infinity (activation[1]),
    .is_nan      (activation[0])
  );

  // control follows the data down the pipeline
  logic [3:0] step_delay;
  logic [3:0] clear_delay;
  logic [3:0] start_delay;
  logic [3:0] end_delay;
  logic [3:0] slotted_delay;
  logic capture_read;
  logic [1:0] capture_chunk;
  logic [1:0] pair_delay;
  logic [UNPACKED-1:0] activation_delay [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      step_delay <= 4'd0;
      start_delay <= 4'd0;
      end_delay <= 4'd0;
      capture_read <= 1'b0;
    end else begin
      step_delay <= {step_delay[2:0], product_valid};
      start_delay <= {start_delay[2:0], pass_valid && pass_first};
      end_delay <= {end_delay[2:0], pass_valid && pass_last};
      capture_read <= gather_read;
    end
  end

  always_ff @(posedge clk) begin
    clear_delay <= {clear_delay[2:0], slot == 5'd0};
    slotted_delay <= {slotted_delay[2:0], slots != 5'd0};
    capture_chunk <= row[3:2];
    pair_delay <= {pair_delay[0], row[1]};
    activation_delay[0] <= activation;
    activation_delay[1] <= activation_delay[0];
  end

  // capture and unpack four rows of the gather word
  logic [63:0] chunk;
  logic [UNPACKED-1:0] column_value [4];
  logic [UNPACKED-1:0] unpacked [4];
  logic column_clock;

  assign chunk = gather_data[64 * capture_chunk +: 64];

  for (genvar index = 0; index < 4; index++) begin : g_unpack
    fp16_unpack u_unpack (
      .value       (chunk[16 * index +: 16]),
      .sign        (unpacked[index][19]),
      .exponent    (unpacked[index][18:13]),
      .fraction    (unpacked[index][12:3]),
      .is_zero     (unpacked[index][2]),
      .is_infinity (unpacked[index][1]),
      .is_nan      (unpacked[index][0])
    );
  end

  clock_gate u_column_gate (
    .clk       (clk),
    .enable    (capture_read),
    .test_mode (test_mode),
    .gated_clk (column_clock)
  );

  always_ff @(posedge column_clock) begin
    column_value <= unpacked;
  end

  // two multipliers share the activation
  logic [31:0] product [2];

  for (genvar side = 0; side < 2; side++) begin : g_multiplier
    logic [UNPACKED-1:0] weight;

    assign weight = pair_delay[1] ? column_value[2 + side] : column_value[side];

    fp16_multiplier u_multiplier (
      .clk        (clk),
      .a_sign     (activation_delay[1][19]),
      .a_exponent (activation_delay[1][18:13]),
      .a_fraction (activation_delay[1][12:3]),
      .a_zero     (activation_delay[1][2]),
      .a_infinity (activation_delay[1][1]),
      .a_nan      (activation_delay[1][0]),
      .b_sign     (weight[19]),
      .b_exponent (weight[18:13]),
      .b_fraction (weight[12:3]),
      .b_zero     (weight[2]),
      .b_infinity (weight[1]),
      .b_nan      (weight[0]),
      .product    (product[side])
    );
  end

  // step the ring on every product, and drain a finished pass for capture
  logic product_step;
  logic busy;
  logic busy_slotted;
  logic [4:0] capture_left;
  logic [4:0] capture_lane;
  logic drain;
  logic step;

  assign product_step = step_delay[3];
  assign drain = (capture_left != 5'd0) && !(busy && busy_slotted);
  assign step = product_step || drain;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      capture_left <= 5'd0;
      capture_lane <= 5'd0;
      fp_ready <= 1'b0;
    end else begin
      if (start_delay[3]) begin
        busy <= 1'b1;
      end else if (end_delay[3]) begin
        busy <= 1'b0;
      end
      if (end_delay[3]) begin
        capture_left <= 5'(HALF);
        capture_lane <= 5'd0;
      end else if (step && (capture_left != 5'd0)) begin
        capture_left <= capture_left - 5'd1;
        capture_lane <= capture_lane + 5'd1;
      end
      fp_ready <= step && (capture_left == 5'd1) && !end_delay[3];
    end
  end

  always_ff @(posedge clk) begin
    if (start_delay[3]) begin
      busy_slotted <= slotted_delay[3];
    end
  end

  logic [31:0] head [2];

  for (genvar side = 0; side < 2; side++) begin : g_ring
    fp_ring #(
      .DEPTH (HALF)
    ) u_ring (
      .clk       (clk),
      .test_mode (test_mode),
      .step      (step),
      .clear     (product_step && clear_delay[3]),
      .product   (product_step ? product[side] : 32'h8000_0000),
      .head      (head[side])
    );
  end

  // the finished pass's sums pass the head once each during capture
  logic capture_zero;

  always_ff @(posedge clk) begin
    if (pass_valid && pass_last) begin
      capture_zero <= (slots == 5'd0);
    end
  end

  for (genvar pair = 0; pair < HALF; pair++) begin : g_hold
    logic hold_clock;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (step && (capture_left != 5'd0) && (capture_lane == 5'(pair))),
      .test_mode (test_mode),
      .gated_clk (hold_clock)
    );

    logic [63:0] sums;

    always_ff @(posedge hold_clock) begin
      sums <= capture_zero ? 64'd0 : {head[1], head[0]};
    end

    assign fp_hold[2 * pair] = sums[31:0];
    assign fp_hold[2 * pair + 1] = sums[63:32];
  end

endmodule
