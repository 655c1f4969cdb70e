// Dot-product lane that sums the four 9x9 byte products of one 32-bit lane over two stages.
module mdp_lane (
    input             clk,
    input             scan_en,
    input             override,
    input             valid_e2,
    input             valid_e3,
    input      [31:0] source,
    input      [31:0] multiplier,
    input             source_signed,
    input             multiplier_signed,
    output reg [19:0] dot
);

// MULTIPLY STAGE
wire multiply_clk;

mdp_clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (valid_e2),
    .override  (override),
    .scan_en   (scan_en),
    .gated_clk (multiply_clk)
);

// Each product is split at the multiplier's low nibble, so this stage holds a 9x5 multiply and the sum waits for the next.
wire [79:0] low_term;
wire [79:0] high_term;

genvar b;

generate
    for (b = 0; b < 4; b = b + 1) begin : byte_lane
        wire signed [8:0] source_byte = {source_signed & source[8*b+7], source[8*b +: 8]};
        wire signed [8:0] multiplier_byte = {multiplier_signed & multiplier[8*b+7], multiplier[8*b +: 8]};
        wire signed [4:0] multiplier_low = {1'b0, multiplier_byte[3:0]};
        wire signed [4:0] multiplier_high = multiplier_byte[8:4];

        reg signed [12:0] product_low;
        reg signed [13:0] product_high;

        always @(posedge multiply_clk) begin
            product_low <= source_byte * multiplier_low;
            product_high <= source_byte * multiplier_high;
        end

        assign low_term[20*b +: 20] = {{7{product_low[12]}}, product_low};
        assign high_term[20*b +: 20] = {{2{product_high[13]}}, product_high, 4'd0};
    end
endgenerate

// REDUCE STAGE
wire reduce_clk;

mdp_clock_gate u_reduce_gate (
    .clk       (clk),
    .enable    (valid_e3),
    .override  (override),
    .scan_en   (scan_en),
    .gated_clk (reduce_clk)
);

// All eight terms stand in one sum, so that synthesis builds one compressor tree and a single carry-propagate add.
always @(posedge reduce_clk) begin
    dot <= low_term[19:0] + low_term[39:20] + low_term[59:40] + low_term[79:60] + high_term[19:0] + high_term[39:20] + high_term[59:40] + high_term[79:60];
end

endmodule
