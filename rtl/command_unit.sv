// Commands, registers and status

module command_unit
  import gemv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // command beat from the ingress
  input  logic command_valid,
  input  logic command_framing,
  input  logic [7:0] command_opcode,
  input  logic [7:0] command_address,
  input  logic [31:0] command_data,
  output logic command_done,

  // counted events
  input  logic act_error,
  input  logic fill_error,
  input  logic [4:0] overflow_count,

  // engine state
  input  logic [3:0] tile_count,
  input  logic tiles_pending,
  input  logic requests_idle,
  output logic [14:0] threshold,

  // MBIST
  output logic mbist_start,
  input  logic mbist_finished,
  input  logic mbist_rejected,
  output logic mbist_release,
  input  logic [42:0] mbist_fail,
  input  logic mbist_done,

  // status packets
  output logic status_request,
  output logic [123:0] status_word,
  input  logic status_loaded,
  input  logic status_sent
);

  typedef enum logic [2:0] {
    IDLE,
    STATUS_WAIT,
    STATUS_LOAD,
    MBIST_WAIT,
    MBIST_RUN,
    MBIST_LOAD,
    MBIST_SEND
  } state_t;

  state_t state;

  logic [15:0] error_act;
  logic [15:0] error_fill;
  logic [15:0] overflow;
  logic [1:0] kind;
  logic accepted;
  logic write_register;
  logic write_threshold;
  logic write_clear;
  logic command_error;
  logic [1:0] act_events;

  // decode the command
  assign accepted = state == IDLE && command_valid;
  assign write_register = accepted && command_opcode == OP_WRITE;
  assign write_threshold = write_register && command_address == REG_THRESHOLD;
  assign write_clear = write_register && command_address == REG_CLEAR;
  assign command_error = accepted
                      && (command_framing
                          || (write_register && !write_threshold && !write_clear)
                          || (command_opcode != OP_WRITE
                              && command_opcode != OP_STATUS
                              && command_opcode != OP_MBIST));

  // wait, run and report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      kind <= KIND_STATUS[1:0];
    end else begin
      case (state)
        IDLE: begin
          if (accepted && command_opcode == OP_STATUS) begin
            state <= STATUS_WAIT;
          end else if (accepted && command_opcode == OP_MBIST) begin
            state <= MBIST_WAIT;
          end
        end
        STATUS_WAIT: begin
          if (!tiles_pending) begin
            kind <= KIND_STATUS[1:0];
            state <= STATUS_LOAD;
          end
        end
        STATUS_LOAD: begin
          if (status_loaded) begin
            state <= IDLE;
          end
        end
        MBIST_WAIT: begin
          if (!tiles_pending && requests_idle) begin
            state <= MBIST_RUN;
          end
        end
        MBIST_RUN: begin
          if (mbist_finished) begin
            kind <= mbist_rejected ? KIND_REJECTED[1:0] : KIND_MBIST[1:0];
            state <= MBIST_LOAD;
          end
        end
        MBIST_LOAD: begin
          if (status_loaded) begin
            state <= MBIST_SEND;
          end
        end
        default: begin
          if (status_sent) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign mbist_start = state == MBIST_WAIT && !tiles_pending && requests_idle;
  assign mbist_release = state == MBIST_SEND && status_sent;
  assign status_request = state == STATUS_LOAD || state == MBIST_LOAD;
  assign command_done = (accepted && command_opcode != OP_STATUS && command_opcode != OP_MBIST)
                     || (state == STATUS_LOAD && status_loaded)
                     || mbist_release;

  // write the threshold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else if (write_threshold) begin
      threshold <= command_data[14:0];
    end
  end

  // count events up to 0xFFFF
  assign act_events = 2'(act_error) + 2'(command_error);

  always_ff @(posedge clk) begin
    if (!rst_n || write_clear) begin
      error_act <= '0;
      error_fill <= '0;
      overflow <= '0;
    end else begin
      error_act <= saturate(error_act, 5'(act_events));
      error_fill <= saturate(error_fill, 5'(fill_error));
      overflow <= saturate(overflow, overflow_count);
    end
  end

  // The increment reaches only the low five bits, and the upper bits take
  // their carry. The count is full when that carry meets upper bits of all
  // ones, which is known without waiting for a 16-bit carry chain.
  function automatic logic [15:0] saturate(logic [15:0] count, logic [4:0] increment);
    logic [5:0] low;
    logic [10:0] high;
    low = {1'b0, count[4:0]} + {1'b0, increment};
    high = count[15:5] + {10'd0, low[5]};
    return (low[5] && &count[15:5]) ? 16'hFFFF : {high, low[4:0]};
  endfunction

  // build the status beat, whose kinds 0x01 to 0x03 fit two bits
  assign status_word = {mbist_done,
                        mbist_fail,
                        overflow,
                        error_fill,
                        error_act,
                        1'b0,
                        threshold,
                        4'd0,
                        tile_count,
                        6'd0,
                        kind};

endmodule
