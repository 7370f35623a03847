// Reset distribution

module reset_pipeline (
  input  logic clk,
  input  logic rst_sync_n,
  output logic partition_rst_n,
  output logic north_rst_n,
  output logic middle_rst_n,
  output logic south_rst_n
);

  logic south_stage;

  // Every region sees the synchronized reset after the same three stages.
  // The partitions add their own edge register behind partition_rst_n.
  always_ff @(posedge clk) begin
    south_stage <= rst_sync_n;
    partition_rst_n <= south_stage;
    north_rst_n <= partition_rst_n;
    middle_rst_n <= partition_rst_n;
    south_rst_n <= partition_rst_n;
  end

endmodule
