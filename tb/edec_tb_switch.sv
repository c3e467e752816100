// Off-die VDD_SW switch model
`timescale 1ns/1ps

module edec_tb_switch (
  input  logic clk,
  input  logic sw_en,
  input  int   rise_cycles,
  input  int   fall_cycles,
  input  logic stuck,
  output logic sw_ack
);

  int count = 0;

  initial sw_ack = 1'b0;

  // Follow sw_en after the programmed delay, off the clock edge
  always @(posedge clk) begin
    if ((sw_en === 1'b1) == sw_ack || (stuck && !sw_ack)) begin
      count <= 0;
    end else if (count + 1 >= ((sw_en === 1'b1) ? rise_cycles : fall_cycles)) begin
      count <= 0;
      sw_ack <= #0.3 (sw_en === 1'b1);
    end else begin
      count <= count + 1;
    end
  end

endmodule
