// MBIST controller

module mbist_controller
  import gemv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // command side
  input  logic start,
  input  logic release_hold,
  input  logic banks_empty,
  output logic hold,
  output logic finished,
  output logic rejected,
  output logic [42:0] fail,
  output logic done,

  // test bus
  output logic bist_active,
  output logic bist_clear,
  output logic bist_valid,
  output logic bist_write,
  output logic bist_data,
  output logic [7:0] bist_addr,

  // top SRAM read data and partition flags
  input  logic [1:0][63:0] act_read_data,
  input  logic [63:0] outlier_read_data,
  input  logic [PARTITIONS-1:0][4:0] partition_fail
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    CLEAR,
    RUN,
    DRAIN,
    REPORT
  } state_t;

  state_t state;

  logic [4:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic second;
  logic two_operations;
  logic descending;
  logic operation_write;
  logic operation_data;
  logic element_end;
  logic last_operation;

  logic read_check;
  logic outlier_check;
  logic expected;
  logic [2:0] top_fail;

  // March C- elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 r0
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign operation_write = element == 3'd0 || (two_operations && second);

  always_comb begin
    case (element)
      3'd1, 3'd3: operation_data = second;
      3'd2, 3'd4: operation_data = !second;
      default: operation_data = 1'b0;
    endcase
  end

  assign element_end = descending ? address == 8'd0 : address == 8'd255;
  assign last_operation = element == 3'd5 && address == 8'd255;

  // step through the test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      finished <= 1'b0;
      rejected <= 1'b0;
      done <= 1'b0;
    end else begin
      finished <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
            wait_count <= 5'(BANK_SETTLE);
          end
        end
        SETTLE: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            if (banks_empty) begin
              state <= CLEAR;
            end else begin
              state <= REPORT;
              finished <= 1'b1;
              rejected <= 1'b1;
            end
          end
        end
        CLEAR: begin
          state <= RUN;
          element <= '0;
          address <= '0;
          second <= 1'b0;
        end
        RUN: begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (last_operation) begin
              state <= DRAIN;
              wait_count <= 5'(BIST_SETTLE);
            end else if (element_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            state <= REPORT;
            finished <= 1'b1;
            rejected <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          if (release_hold) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign hold = state != IDLE;

  // drive the test bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;
    end else begin
      bist_active <= state == CLEAR || state == RUN || state == DRAIN;
      bist_clear <= state == CLEAR;
      bist_valid <= state == RUN;
    end
  end

  always_ff @(posedge clk) begin
    bist_write <= operation_write;
    bist_data <= operation_data;
    bist_addr <= address;
  end

  // compare the top SRAMs one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_check <= 1'b0;
      outlier_check <= 1'b0;
    end else begin
      read_check <= bist_valid && !bist_write;
      outlier_check <= bist_valid && !bist_write && !bist_addr[7];
    end
  end

  always_ff @(posedge clk) begin
    expected <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      top_fail <= '0;
    end else begin
      if (read_check && act_read_data[0] != {64{expected}}) begin
        top_fail[0] <= 1'b1;
      end
      if (read_check && act_read_data[1] != {64{expected}}) begin
        top_fail[1] <= 1'b1;
      end
      if (outlier_check && outlier_read_data != {64{expected}}) begin
        top_fail[2] <= 1'b1;
      end
    end
  end

  assign fail = {partition_fail, top_fail};

endmodule
