// Off-die VDD_SW switch model
`timescale 1ns/1ps

module edec_tb_switch (
  input  logic clk,
  input  logic sw_en,
  input  int   rise_cycles,
  input  int   fall_cycles,
  input  logic stuck,
  input  int   late_rise_cycles,
  input  int   late_hold_cycles,
  output logic sw_ack
);

  int   count = 0;
  int   late_edge = 0;
  int   late_rise = 0;
  int   late_fall = 0;
  logic sw_en_seen = 1'b0;

  initial sw_ack = 1'b0;

  always @(posedge clk) begin
    if (late_edge > 0) begin
      // Acknowledge the abandoned ramp late, then drop sw_ack once the rail is cut
      if (late_edge == late_rise) sw_ack <= #0.3 1'b1;
      if (late_edge == late_fall) sw_ack <= #0.3 1'b0;
      late_edge <= (late_edge == late_fall) ? 0 : late_edge + 1;
    end else if (sw_en_seen === 1'b1 && sw_en !== 1'b1 && !sw_ack && late_rise_cycles > 1 && late_hold_cycles > 0) begin
      // Count edges from the one at which sw_en fell, which was the previous edge
      late_rise <= late_rise_cycles;
      late_fall <= late_rise_cycles + late_hold_cycles;
      late_edge <= 2;
    end else if ((sw_en === 1'b1) == sw_ack || (stuck && !sw_ack)) begin
      // Follow sw_en after the programmed delay, off the clock edge
      count <= 0;
    end else if (count + 1 >= ((sw_en === 1'b1) ? rise_cycles : fall_cycles)) begin
      count <= 0;
      sw_ack <= #0.3 (sw_en === 1'b1);
    end else begin
      count <= count + 1;
    end
    sw_en_seen <= sw_en;
  end

endmodule
