// Column request queue

module request_queue
  import gemv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // requests from the ingress
  input  logic request_valid,
  input  logic request_end,
  input  logic [3:0] request_tile,
  input  logic [7:0] request_channel,

  // request port
  output logic [11:0] req_channel,
  output logic req_valid,
  input  logic req_ready,

  // oldest sent request without a column
  output logic match_ready,
  output logic [11:0] match_tag,
  input  logic match_taken,

  // bookkeeping
  output logic requests_idle
);

  logic [REQUEST_INDEX:0] tail;
  logic [REQUEST_INDEX:0] send;
  logic [REQUEST_INDEX:0] match;
  logic [REQUEST_INDEX:0] match_next;
  logic [REQUEST_INDEX:0] match_following;
  logic [11:0] entry [REQUEST_DEPTH];
  logic incoming;
  logic unsent;
  logic load;

  assign incoming = request_valid && !request_end;
  assign unsent = send != tail;
  assign load = !req_valid || req_ready;

  // store entries, each behind its own clock gate
  for (genvar k = 0; k < REQUEST_DEPTH; k++) begin : gen_entry
    logic entry_clk;
    logic [11:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (incoming && tail[REQUEST_INDEX-1:0] == k),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {request_tile, request_channel};
    end

    assign entry[k] = stored;
  end

  // advance the write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (incoming) begin
      tail <= tail + 1'b1;
    end
  end

  // The port register takes the oldest unsent entry, or the incoming
  // request directly when none waits, which keeps the flag-to-request
  // latency at one cycle through the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      send <= '0;
    end else if (load) begin
      if (unsent || incoming) begin
        req_valid <= 1'b1;
        send <= send + 1'b1;
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (unsent) begin
        req_channel <= entry[send[REQUEST_INDEX-1:0]];
      end else begin
        req_channel <= {request_tile, request_channel};
      end
    end
  end

  // match columns in request order
  assign match_next = match + match_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      match <= match_next;
    end
  end

  // Read both possible entries ahead of the column compare, which then only
  // chooses between them.
  assign match_following = match + 1'b1;

  always_ff @(posedge clk) begin
    if (match_taken) begin
      match_tag <= entry[match_following[REQUEST_INDEX-1:0]];
    end else begin
      match_tag <= entry[match[REQUEST_INDEX-1:0]];
    end
  end

  // A request in the port register has not reached the DMA yet.
  assign match_ready = match != send && !(req_valid && match == send - 1'b1);
  assign requests_idle = match == tail;

  never_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(incoming && (tail - match) == (REQUEST_INDEX + 1)'(REQUEST_DEPTH)));
  match_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(match_taken && !match_ready));

endmodule
