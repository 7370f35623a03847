// Reset distribution

module reset_pipeline (
  input  logic clk,
  input  logic rst_sync_n,
  output logic [1:0] partition_rst_n,
  output logic north_rst_n,
  output logic middle_rst_n,
  output logic south_rst_n
);

  logic south_stage;

  // Every region sees the synchronized reset after the same three stages.
  // The partitions add their own edge register behind partition_rst_n.
  // The partition stage is kept twice, for rows 0 and 1 and for rows 2 and 3,
  // because one register cannot reach the rst_n pins of all four rows.
  always_ff @(posedge clk) begin
    south_stage <= rst_sync_n;
    partition_rst_n <= {2{south_stage}};
    north_rst_n <= partition_rst_n[1];
    middle_rst_n <= partition_rst_n[0];
    south_rst_n <= partition_rst_n[0];
  end

endmodule
