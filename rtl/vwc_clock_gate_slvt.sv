// the clock gate in SLVT, for the fabric output registers, whose enable
// follows fab_ready late in the cycle
module vwc_clock_gate_slvt (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
