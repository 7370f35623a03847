// Quantizer check against the reference model

module quantizer_check;
  import gemv_model_pkg::*;

  logic clk = 1'b0;
  logic load;
  logic [63:0] elements;
  logic [3:0] outlier;
  logic [5:0] base;
  logic [31:0] codes;
  int errors = 0;
  int checked = 0;

  quantizer u_quantizer (
    .clk      (clk),
    .load     (load),
    .elements (elements),
    .outlier  (outlier),
    .base     (base),
    .codes    (codes)
  );

  task automatic step();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  initial begin
    load = 1'b1;
    for (int exponent = 1; exponent < 32; exponent++) begin
      base = 6'(exponent + 4);
      $display("checking exponent %0d", exponent);
      for (int value = 0; value < 65536; value += 4) begin
        // four values, first in the INT8 path and then on the FP path
        for (int e = 0; e < 4; e++) begin
          elements[16*e +: 16] = 16'(value + e);
        end
        for (int path = 0; path < 2; path++) begin
          outlier = {4{path == 1}};
          step();
          for (int e = 0; e < 4; e++) begin
            automatic int expected = (path == 1) ? 0 : quantize(16'(value + e), exponent);
            automatic int got = int'($signed(codes[8*e +: 8]));
            checked++;
            if (got != expected) begin
              errors++;
              if (errors < 10) begin
                $error("value %h exponent %0d: code %0d, expected %0d", 16'(value + e), exponent, got, expected);
              end
            end
          end
        end
      end
    end
    $display("quantizer: %0d codes checked, %0d wrong", checked, errors);
    if (errors != 0) begin
      $fatal(1, "quantizer check failed");
    end
    $finish;
  end
endmodule
