// Activation stream source

`timescale 1ns/1ps

module act_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] act_tdata,
  output logic [1:0]   act_tuser,
  output logic         act_tlast,
  output logic         act_tvalid,
  input  logic         act_tready
);

  // beat = {last, user, data}
  logic [258:0] beats[$];
  longint cycle;
  longint start_cycle;
  int gap_percent;
  bit keep_on_reset;
  int reset_lag;
  int reset_cycles;
  bit presenting;
  longint beats_taken;

  // Beats of packets that began with a first beat and the cycle each was taken
  longint packet_cycles[$];
  logic [1:0] packet_users[$];

  initial begin
    act_tdata = '0;
    act_tuser = '0;
    act_tlast = 1'b0;
    act_tvalid = 1'b0;
    cycle = 0;
    start_cycle = 0;
    gap_percent = 0;
    keep_on_reset = 1'b0;
    reset_lag = 0;
    reset_cycles = 0;
    presenting = 1'b0;
    beats_taken = 0;
  end

  function void push(logic [255:0] data, logic [1:0] user, logic last);
    beats.push_back({last, user, data});
  endfunction

  function int pending();
    return beats.size();
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // The source can follow rst_n some cycles late, so that the engine
    // still takes beats before its own reset acts.
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles > reset_lag) begin
      // drop the beat on offer; keep or drop the rest
      act_tvalid <= 1'b0;
      presenting = 1'b0;
      if (!keep_on_reset)
        beats.delete();
    end else begin

      // retire an accepted beat
      if (presenting && act_tready) begin
        if (act_tuser[0]) begin
          packet_cycles.push_back(cycle);
          packet_users.push_back(act_tuser);
        end
        void'(beats.pop_front());
        beats_taken++;
        presenting = 1'b0;
      end

      // offer the next beat, with an optional gap
      if (!presenting) begin
        if (beats.size() > 0 && cycle >= start_cycle && ($urandom_range(99) >= gap_percent)) begin
          act_tdata <= beats[0][255:0];
          act_tuser <= beats[0][257:256];
          act_tlast <= beats[0][258];
          act_tvalid <= 1'b1;
          presenting = 1'b1;
        end else begin
          act_tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
