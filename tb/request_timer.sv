// Request latency check

module request_timer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] act_tdata,
  input  logic [1:0]   act_tuser,
  input  logic         act_tvalid,
  input  logic         act_tready,
  input  logic         req_valid,
  input  logic         req_ready
);

  localparam int LIMIT = 5;
  localparam int QUIET = 8;

  longint cycle;
  int errors;
  int checked;
  string first_error;

  // packet state, as the engine reads the stream
  bit in_packet;
  bit is_tile;
  int beats_left;
  int beat_index;
  logic [14:0] threshold;
  bit flagged[256];
  int slots;

  // requests made and taken
  longint flags_made;
  longint requests_taken;
  longint last_flag_cycle;
  longint due_cycle;
  bit waiting;

  initial begin
    cycle = 0;
    errors = 0;
    checked = 0;
    first_error = "";
    waiting = 1'b0;
  end

  function automatic void start_tile();
    for (int c = 0; c < 256; c++)
      flagged[c] = 1'b0;
    slots = 0;
  endfunction

  // Count the channels that a data beat flags, in channel order.
  function automatic int new_flags(logic [255:0] beat, int index);
    int found;
    int base;
    found = 0;
    base = 16 * (index % 16);
    for (int i = 0; i < 16; i++) begin
      if (gemv_model_pkg::fp16_over(beat[16 * i +: 16], threshold) && !flagged[base + i] && slots < 16) begin
        flagged[base + i] = 1'b1;
        slots++;
        found++;
      end
    end
    return found;
  endfunction

  always @(posedge clk) begin
    int made;
    string message;
    cycle <= cycle + 1;

    if (!rst_n) begin
      in_packet = 1'b0;
      threshold = 15'h7FFF;
      flags_made = 0;
      requests_taken = 0;
      last_flag_cycle = -QUIET;
      waiting = 1'b0;
    end else begin

      // a request seen in time clears the wait
      if (waiting && req_valid)
        waiting = 1'b0;
      if (waiting && cycle >= due_cycle) begin
        message = $sformatf("no request within %0d cycles of the flagging beat taken in cycle %0d", LIMIT,
                            due_cycle - LIMIT - 1);
        errors++;
        if (errors == 1)
          first_error = message;
        if (errors <= 10)
          $display("ERROR cycle %0d request_timer: %s", cycle, message);
        waiting = 1'b0;
      end
      if (req_valid && req_ready)
        requests_taken++;

      // follow the activation stream
      if (act_tvalid && act_tready) begin
        if (!in_packet) begin
          if (act_tuser[0] && act_tuser[1]) begin
            if (act_tdata[7:0] == 8'h01 && act_tdata[15:8] == 8'h00)
              threshold = act_tdata[46:32];
          end else if (act_tuser[0] && act_tdata[3:0] >= 1 && act_tdata[3:0] <= 8) begin
            in_packet = 1'b1;
            beats_left = 16 * int'(act_tdata[3:0]);
            beat_index = 0;
            start_tile();
          end
        end else begin
          made = new_flags(act_tdata, beat_index);
          if (made > 0) begin

            // time only a flag that meets an empty queue
            if (!waiting && flags_made == requests_taken && cycle - last_flag_cycle >= QUIET) begin
              waiting = 1'b1;
              due_cycle = cycle + LIMIT + 1;
              checked++;
            end
            flags_made += made;
            last_flag_cycle = cycle;
          end
          beat_index++;
          beats_left--;
          if (beats_left == 0)
            in_packet = 1'b0;
        end
      end
    end
  end

endmodule
