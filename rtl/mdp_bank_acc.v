// Accumulator of one bank and one 32-bit lane, with its forwarding sources.
module mdp_bank_acc (
    input             clk,
    input             scan_en,
    input             operand_override,
    input             result_override,
    input             operand_load,
    input      [19:0] dot_next,
    input             addend_from_result,
    input             addend_from_last_write,
    input             addend_from_sram,
    input      [31:0] sram_data,
    input             loop_select_next,
    input             result_load,
    input             last_write_load,
    output reg [31:0] result,
    output     [31:0] loop_value
);

// CROSSBAR AND ADDEND STAGE
wire operand_clk;

mdp_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_load),
    .override  (operand_override),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
);

reg [19:0] dot;
reg [31:0] addend;
reg        loop_select;
reg [31:0] last_write;

// A zero arrives with every addend select low, so its addend is 0.
wire [31:0] addend_next = ({32{addend_from_result}} & result) | ({32{addend_from_last_write}} & last_write) | ({32{addend_from_sram}} & sram_data);

always @(posedge operand_clk) begin
    dot <= dot_next;
    addend <= addend_next;
    loop_select <= loop_select_next;
end

// ACCUMULATE LOOP
wire result_clk;

mdp_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .override  (result_override),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
);

assign loop_value = loop_select ? result : addend;

wire [31:0] sum = loop_value + {{12{dot[19]}}, dot};

// Every reader takes the result at the edge after it is loaded, so the loop needs no hold mux.
always @(posedge result_clk) begin
    result <= sum;
end

// Last write
wire last_write_clk;

mdp_clock_gate u_last_write_gate (
    .clk       (clk),
    .enable    (last_write_load),
    .override  (result_override),
    .scan_en   (scan_en),
    .gated_clk (last_write_clk)
);

always @(posedge last_write_clk) begin
    last_write <= result;
end

endmodule
