// Pass start cycles of the partition testbench

module pass_probe;
  int printed = 0;

  // print each pass as the testbench records it
  always @(posedge partition_tb.clk) begin
    if (partition_tb.pass_first_cycles.size() > printed) begin
      $display("PROBE pass %0d first %0d", printed, partition_tb.pass_first_cycles[printed]);
      printed++;
    end
  end
endmodule

bind partition_tb pass_probe u_pass_probe();
