// Lane column j with its operand registers, four dot-product lanes and the accumulators of lane j in every bank.
module mdp_column (
    input          clk,
    input          scan_en,
    input  [5:0]   clock_override,
    input          n_op_valid,
    input  [159:0] north_data,
    input          pending_operand_load,
    input          second_from_north,
    input          pair,
    input  [3:0]   lane_issue,
    input  [3:0]   lane_valid_e2,
    input  [3:0]   lane_valid_e3,
    input          first_element,
    input          first_source_signed,
    input          first_multiplier_signed,
    input  [31:0]  first_element_value,
    input          second_element,
    input          second_source_signed,
    input          second_multiplier_signed,
    input  [31:0]  second_element_value,
    output [31:0]  pending_multiplier,
    output [31:0]  second_multiplier,
    input  [3:0]   operand_load,
    input  [11:0]  lane_select,
    input  [3:0]   addend_from_result,
    input  [3:0]   addend_from_last_write,
    input  [3:0]   addend_from_sram,
    input  [3:0]   loop_select_next,
    input  [3:0]   result_load,
    input  [3:0]   last_write_load,
    input  [127:0] sram_data,
    output [127:0] result,
    input  [3:0]   extract_select,
    input          config_valid,
    input  [31:0]  config_data,
    output [31:0]  extract_data
);

// NORTH OPERAND REGISTER
wire north_clk;

mdp_clock_gate u_north_gate (
    .clk       (clk),
    .enable    (n_op_valid),
    .override  (clock_override[0]),
    .scan_en   (scan_en),
    .gated_clk (north_clk)
);

reg [159:0] north_operand;

always @(posedge north_clk) begin
    if (n_op_valid) begin
        north_operand <= north_data;
    end
end

// PENDING OPERAND REGISTER
wire pending_clk;

mdp_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (pending_operand_load),
    .override  (clock_override[1]),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
);

reg [159:0] pending_operand;

always @(posedge pending_clk) begin
    if (pending_operand_load) begin
        pending_operand <= north_operand;
    end
end

// A second group presented without n_op_valid takes the kept operands, because the north register also loads in cycles without a command.
wire [63:0] second_source = second_from_north ? north_operand[63:0] : pending_operand[63:0];

assign pending_multiplier = pending_operand[159:128];
assign second_multiplier = second_from_north ? north_operand[159:128] : pending_operand[159:128];

// LANE OPERAND REGISTERS
wire [31:0] first_multiplier_next = first_element ? first_element_value : pending_operand[159:128];
wire [31:0] second_multiplier_next = second_element ? second_element_value : second_multiplier;

wire [127:0] source_next;

assign source_next[63:0] = pending_operand[63:0];
assign source_next[127:64] = pair ? second_source : pending_operand[127:64];

wire [33:0] half_next [0:1];

assign half_next[0] = {first_source_signed, first_multiplier_signed, first_multiplier_next};
assign half_next[1] = pair ? {second_source_signed, second_multiplier_signed, second_multiplier_next} : half_next[0];

wire [67:0] half_operand;
wire [79:0] lane_dot;

genvar h;
genvar g;
genvar q;

generate
    for (h = 0; h < 2; h = h + 1) begin : half
        wire half_clk;

        mdp_clock_gate u_half_gate (
            .clk       (clk),
            .enable    (lane_issue[2*h] | lane_issue[2*h+1]),
            .override  (clock_override[2]),
            .scan_en   (scan_en),
            .gated_clk (half_clk)
        );

        reg [33:0] operand;

        always @(posedge half_clk) begin
            operand <= half_next[h];
        end

        assign half_operand[34*h +: 34] = operand;
    end

    for (g = 0; g < 4; g = g + 1) begin : lane
        wire source_clk;

        mdp_clock_gate u_source_gate (
            .clk       (clk),
            .enable    (lane_issue[g]),
            .override  (clock_override[2]),
            .scan_en   (scan_en),
            .gated_clk (source_clk)
        );

        reg [31:0] source;

        always @(posedge source_clk) begin
            source <= source_next[32*g +: 32];
        end

        mdp_lane u_lane (
            .clk               (clk),
            .scan_en           (scan_en),
            .override          (clock_override[2]),
            .valid_e2          (lane_valid_e2[g]),
            .valid_e3          (lane_valid_e3[g]),
            .source            (source),
            .multiplier        (half_operand[34*(g/2) +: 32]),
            .source_signed     (half_operand[34*(g/2) + 33]),
            .multiplier_signed (half_operand[34*(g/2) + 32]),
            .dot               (lane_dot[20*g +: 20])
        );
    end
endgenerate

// WRITE CROSSBAR
wire [79:0] bank_dot;

mdp_write_xbar u_write_xbar (
    .lane_dot    (lane_dot),
    .bank_select (lane_select),
    .bank_dot    (bank_dot)
);

// BANK ACCUMULATORS
wire [127:0] loop_value;

generate
    for (q = 0; q < 4; q = q + 1) begin : bank
        mdp_bank_acc u_bank_acc (
            .clk                    (clk),
            .scan_en                (scan_en),
            .operand_override       (clock_override[3]),
            .result_override        (clock_override[4]),
            .operand_load           (operand_load[q]),
            .dot_next               (bank_dot[20*q +: 20]),
            .addend_from_result     (addend_from_result[q]),
            .addend_from_last_write (addend_from_last_write[q]),
            .addend_from_sram       (addend_from_sram[q]),
            .sram_data              (sram_data[32*q +: 32]),
            .loop_select_next       (loop_select_next[q]),
            .result_load            (result_load[q]),
            .last_write_load        (last_write_load[q]),
            .result                 (result[32*q +: 32]),
            .loop_value             (loop_value[32*q +: 32])
        );
    end
endgenerate

// READ CROSSBAR
mdp_read_xbar u_read_xbar (
    .clk            (clk),
    .scan_en        (scan_en),
    .override       (clock_override[5]),
    .bank_value     (loop_value),
    .extract_select (extract_select),
    .config_valid   (config_valid),
    .config_data    (config_data),
    .extract_data   (extract_data)
);

endmodule
