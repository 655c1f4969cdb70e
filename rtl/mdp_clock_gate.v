// Integrated clock gate with a power override and a scan enable.
module mdp_clock_gate (
    input  clk,
    input  enable,
    input  override,
    input  scan_en,
    output gated_clk
);

ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | override),
    .SE   (scan_en),
    .GCLK (gated_clk)
);

endmodule
