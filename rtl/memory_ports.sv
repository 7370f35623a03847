// Top SRAM port select

module memory_ports (
  // ingress
  input  logic ingress_act_write,
  input  logic ingress_act_parity,
  input  logic [7:0] ingress_act_address,
  input  logic [63:0] ingress_act_data,
  input  logic ingress_outlier_enable,
  input  logic ingress_outlier_write,
  input  logic [6:0] ingress_outlier_address,
  input  logic [63:0] ingress_outlier_data,

  // sequencer
  input  logic sequencer_act_read,
  input  logic sequencer_act_parity,
  input  logic [7:0] sequencer_act_address,
  input  logic sequencer_outlier_read,
  input  logic [6:0] sequencer_outlier_address,

  // MBIST
  input  logic bist_active,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic bist_data,
  input  logic [7:0] bist_addr,

  // activation buffers
  output logic [1:0] act_enable,
  output logic [1:0] act_write,
  output logic [1:0][7:0] act_address,
  output logic [1:0][63:0] act_write_data,

  // outlier buffer
  output logic outlier_enable,
  output logic outlier_write,
  output logic [6:0] outlier_address,
  output logic [63:0] outlier_write_data
);

  // select the activation buffer ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (bist_active) begin
        act_enable[b] = bist_valid;
        act_write[b] = bist_write;
        act_address[b] = bist_addr;
        act_write_data[b] = {64{bist_data}};
      end else if (sequencer_act_read && sequencer_act_parity == 1'(b)) begin
        act_enable[b] = 1'b1;
        act_write[b] = 1'b0;
        act_address[b] = sequencer_act_address;
        act_write_data[b] = ingress_act_data;
      end else begin
        act_enable[b] = ingress_act_write && ingress_act_parity == 1'(b);
        act_write[b] = 1'b1;
        act_address[b] = ingress_act_address;
        act_write_data[b] = ingress_act_data;
      end
    end
  end

  // select the outlier buffer port, sequencer first
  always_comb begin
    if (bist_active) begin
      outlier_enable = bist_valid && !bist_addr[7];
      outlier_write = bist_write;
      outlier_address = bist_addr[6:0];
      outlier_write_data = {64{bist_data}};
    end else if (sequencer_outlier_read) begin
      outlier_enable = 1'b1;
      outlier_write = 1'b0;
      outlier_address = sequencer_outlier_address;
      outlier_write_data = ingress_outlier_data;
    end else begin
      outlier_enable = ingress_outlier_enable;
      outlier_write = ingress_outlier_write;
      outlier_address = ingress_outlier_address;
      outlier_write_data = ingress_outlier_data;
    end
  end

endmodule
