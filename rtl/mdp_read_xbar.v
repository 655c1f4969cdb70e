// Read crossbar and extract register of one column.
module mdp_read_xbar (
    input             clk,
    input             scan_en,
    input             override,
    input      [127:0] bank_value,
    input      [3:0]  extract_select,
    input             config_valid,
    input      [31:0] config_data,
    output reg [31:0] extract_data
);

wire load = |extract_select | config_valid;

wire extract_clk;

mdp_clock_gate u_extract_gate (
    .clk       (clk),
    .enable    (load),
    .override  (override),
    .scan_en   (scan_en),
    .gated_clk (extract_clk)
);

// One-hot select
reg [31:0] extract_next;
integer q;

always @(*) begin
    extract_next = {32{config_valid}} & config_data;
    for (q = 0; q < 4; q = q + 1) begin
        extract_next = extract_next | ({32{extract_select[q]}} & bank_value[32*q +: 32]);
    end
end

// The port holds the last return, which needs the load enable beside the gate.
always @(posedge extract_clk) begin
    if (load) begin
        extract_data <= extract_next;
    end
end

endmodule
