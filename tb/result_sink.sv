// Result stream sink and checker

`timescale 1ns/1ps

module result_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] res_tdata,
  input  logic [1:0]   res_tuser,
  input  logic         res_tlast,
  input  logic         res_tvalid,
  output logic         res_tready
);

  // expected beat = {last, user, data}, with a label for reports and the
  // data bits left unchecked
  logic [258:0] expected[$];
  string labels[$];
  logic [255:0] ignored[$];

  // data of every status beat taken
  logic [255:0] status_taken[$];

  longint cycle;
  int ready_percent;
  longint stall_from;
  longint stall_to;
  longint beats_taken;
  int errors;
  string first_error;

  // first and last beat cycles of each finished packet
  longint packet_first[$];
  longint packet_last[$];
  longint current_first;

  initial begin
    res_tready = 1'b0;
    cycle = 0;
    ready_percent = 100;
    stall_from = 0;
    stall_to = 0;
    beats_taken = 0;
    errors = 0;
    first_error = "";
    current_first = 0;
  end

  function void expect_beat(logic [255:0] data, logic [1:0] user, logic last, string label,
                           logic [255:0] ignore = '0);
    expected.push_back({last, user, data});
    labels.push_back(label);
    ignored.push_back(ignore);
  endfunction

  function int outstanding();
    return expected.size();
  endfunction

  // Packets still expected, counted by their last beats
  function int outstanding_packets();
    int count;
    count = 0;
    foreach (expected[i])
      if (expected[i][258])
        count++;
    return count;
  endfunction

  function void flush();
    expected.delete();
    labels.delete();
    ignored.delete();
  endfunction

  function void error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 10)
      $display("ERROR cycle %0d result: %s", cycle, message);
  endfunction

  // Name the first lanes that differ.
  function string differences(logic [255:0] got, logic [255:0] want);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < 16; i++) begin
      if (got[16*i +: 16] !== want[16*i +: 16] && shown < 4) begin
        text = {text, $sformatf(" lane %0d got %h expected %h", i, got[16*i +: 16], want[16*i +: 16])};
        shown++;
      end
    end
    return text;
  endfunction

  // Compare one accepted beat with the next expected one.
  function void take(logic [255:0] data, logic [1:0] user, logic last);
    logic [258:0] want;
    string label;
    logic [255:0] ignore;
    if (user === 2'b11)
      status_taken.push_back(data);
    if (expected.size() == 0) begin
      error($sformatf("unexpected beat user %b last %b data %h", user, last, data[127:0]));
      return;
    end
    want = expected.pop_front();
    label = labels.pop_front();
    ignore = ignored.pop_front();
    if (user[0])
      current_first = cycle;
    if (user !== want[257:256] || last !== want[258]) begin
      error($sformatf("%s: user %b last %b, expected user %b last %b", label, user, last,
                      want[257:256], want[258]));
    end else if ((data & ~ignore) !== (want[255:0] & ~ignore)) begin
      if (user[1])
        error($sformatf("%s: status %h expected %h", label, data[127:0], want[127:0]));
      else
        error($sformatf("%s:%s", label, differences(data, want[255:0])));
    end
    if (last) begin
      packet_first.push_back(current_first);
      packet_last.push_back(cycle);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      res_tready <= 1'b0;
    end else begin
      if (res_tvalid && res_tready) begin
        beats_taken++;
        take(res_tdata, res_tuser, res_tlast);
      end
      if (cycle + 1 >= stall_from && cycle + 1 < stall_to)
        res_tready <= 1'b0;
      else
        res_tready <= ($urandom_range(99) < ready_percent);
    end
  end

endmodule
