// Top of the matrix unit's INT8 dot-product slice.
module mdp_slice (
    input          clk,
    input          n_rst_n,
    input          n_scan_en,
    input          n_op_valid,
    input  [639:0] n_op_data,
    output         n_ext_valid,
    output [127:0] n_ext_data,
    output [1:0]   n_credit,
    input          w_cmd_valid,
    input  [63:0]  w_cmd_data,
    input  [1:0]   w_inst_idx,
    input          w_fill_valid,
    input  [287:0] w_fill_data,
    input  [15:0]  w_scan_in,
    output         e_cmd_valid,
    output [63:0]  e_cmd_data,
    output [1:0]   e_inst_idx,
    output         e_fill_valid,
    output [287:0] e_fill_data,
    output [15:0]  e_scan_out
);

// PORT REGISTERS
wire        cmd_valid;
wire [63:0] cmd_data;
wire [1:0]  inst_idx;
wire        rst;

mdp_port_regs u_port_regs (
    .clk           (clk),
    .n_rst_n       (n_rst_n),
    .w_cmd_valid   (w_cmd_valid),
    .w_cmd_data    (w_cmd_data),
    .w_inst_idx    (w_inst_idx),
    .w_fill_valid  (w_fill_valid),
    .w_fill_data   (w_fill_data),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .inst_idx      (inst_idx),
    .next_inst_idx (e_inst_idx),
    .fill_valid    (e_fill_valid),
    .fill_data     (e_fill_data),
    .rst           (rst)
);

assign e_cmd_valid = cmd_valid;
assign e_cmd_data = cmd_data;

// The chains are stitched after synthesis, which also drives these outputs.
assign e_scan_out = 16'd0;

// ISSUE
wire [3:0]  context_enable;
wire [5:0]  clock_override;
wire        counter_clear;
wire [15:0] stall_count;
wire        config_issue;
wire [1:0]  config_target;
wire        config_broadcast;
wire        config_write;
wire [1:0]  config_register;
wire [5:0]  config_write_data;
wire        pending_operand_load;
wire        second_from_north;
wire        pair;
wire [3:0]  lane_issue;
wire        first_element;
wire [1:0]  first_index;
wire        first_source_signed;
wire        first_multiplier_signed;
wire        second_element;
wire [1:0]  second_index;
wire        second_source_signed;
wire        second_multiplier_signed;
wire [3:0]  lane_valid_e2;
wire [3:0]  lane_valid_e3;
wire [3:0]  bank_valid;
wire [23:0] bank_addr;
wire [3:0]  bank_zero;
wire [3:0]  bank_extract;
wire [11:0] bank_select;

mdp_issue u_issue (
    .clk                      (clk),
    .rst                      (rst),
    .n_op_valid               (n_op_valid),
    .cmd_valid                (cmd_valid),
    .cmd_data                 (cmd_data),
    .context_enable           (context_enable),
    .counter_clear            (counter_clear),
    .n_credit                 (n_credit),
    .stall_count              (stall_count),
    .config_issue             (config_issue),
    .config_target            (config_target),
    .config_broadcast         (config_broadcast),
    .config_write             (config_write),
    .config_register          (config_register),
    .config_write_data        (config_write_data),
    .pending_operand_load     (pending_operand_load),
    .second_from_north        (second_from_north),
    .pair                     (pair),
    .lane_issue               (lane_issue),
    .first_element            (first_element),
    .first_index              (first_index),
    .first_source_signed      (first_source_signed),
    .first_multiplier_signed  (first_multiplier_signed),
    .second_element           (second_element),
    .second_index             (second_index),
    .second_source_signed     (second_source_signed),
    .second_multiplier_signed (second_multiplier_signed),
    .lane_valid_e2            (lane_valid_e2),
    .lane_valid_e3            (lane_valid_e3),
    .bank_valid               (bank_valid),
    .bank_addr                (bank_addr),
    .bank_zero                (bank_zero),
    .bank_extract             (bank_extract),
    .bank_select              (bank_select)
);

// CONFIGURATION
wire [3:0]  extract_return;
wire        return_valid;
wire [15:0] return_data;

mdp_config u_config (
    .clk               (clk),
    .rst               (rst),
    .inst_idx          (inst_idx),
    .config_issue      (config_issue),
    .config_target     (config_target),
    .config_broadcast  (config_broadcast),
    .config_write      (config_write),
    .config_register   (config_register),
    .config_write_data (config_write_data),
    .stall_count       (stall_count),
    .extract_return    (extract_return),
    .context_enable    (context_enable),
    .clock_override    (clock_override),
    .counter_clear     (counter_clear),
    .return_valid      (return_valid),
    .return_data       (return_data),
    .n_ext_valid       (n_ext_valid)
);

// BANK CONTROL
wire [3:0]  read_enable;
wire [23:0] read_addr;
wire [3:0]  write_enable;
wire [23:0] write_addr;
wire [3:0]  operand_load;
wire [11:0] lane_select;
wire [3:0]  addend_from_result;
wire [3:0]  addend_from_last_write;
wire [3:0]  addend_from_sram;
wire [3:0]  loop_select_next;
wire [3:0]  result_load;
wire [3:0]  last_write_load;

genvar q;
genvar j;

generate
    for (q = 0; q < 4; q = q + 1) begin : bank
        mdp_bank_ctrl u_bank_ctrl (
            .clk                    (clk),
            .rst                    (rst),
            .valid_e2               (bank_valid[q]),
            .addr_e2                (bank_addr[6*q +: 6]),
            .zero_e2                (bank_zero[q]),
            .extract_e2             (bank_extract[q]),
            .select_e2              (bank_select[3*q +: 3]),
            .read_enable            (read_enable[q]),
            .read_addr              (read_addr[6*q +: 6]),
            .write_enable           (write_enable[q]),
            .write_addr             (write_addr[6*q +: 6]),
            .operand_load           (operand_load[q]),
            .lane_select            (lane_select[3*q +: 3]),
            .addend_from_result     (addend_from_result[q]),
            .addend_from_last_write (addend_from_last_write[q]),
            .addend_from_sram       (addend_from_sram[q]),
            .loop_select_next       (loop_select_next[q]),
            .result_load            (result_load[q]),
            .last_write_load        (last_write_load[q]),
            .extract_return         (extract_return[q])
        );
    end
endgenerate

// ELEMENT SELECT
wire [127:0] pending_multiplier;
wire [127:0] second_multiplier;
wire [31:0]  first_element_value;
wire [31:0]  second_element_value;

mdp_element_select u_element_select (
    .first_multiplier  (pending_multiplier),
    .first_index       (first_index),
    .second_multiplier (second_multiplier),
    .second_index      (second_index),
    .first_element     (first_element_value),
    .second_element    (second_element_value)
);

// COLUMNS
// Bank q occupies bits 128q and up of both buses, low SRAM word first, so lane j sits at 128q + 32j.
wire [511:0] sram_read;
wire [511:0] sram_write;

// A return that the reset discards must leave the held extract data alone.
wire [3:0] extract_load = extract_return & {4{~rst}};
wire       config_load = return_valid & ~rst;

generate
    for (j = 0; j < 4; j = j + 1) begin : column
        wire [127:0] sram_data;
        wire [127:0] result;

        for (q = 0; q < 4; q = q + 1) begin : bank_lane
            assign sram_data[32*q +: 32] = sram_read[128*q + 32*j +: 32];
            assign sram_write[128*q + 32*j +: 32] = result[32*q +: 32];
        end

        mdp_column u_column (
            .clk                      (clk),
            .scan_en                  (n_scan_en),
            .clock_override           (clock_override),
            .n_op_valid               (n_op_valid),
            .north_data               (n_op_data[160*j +: 160]),
            .pending_operand_load     (pending_operand_load),
            .second_from_north        (second_from_north),
            .pair                     (pair),
            .lane_issue               (lane_issue),
            .lane_valid_e2            (lane_valid_e2),
            .lane_valid_e3            (lane_valid_e3),
            .first_element            (first_element),
            .first_source_signed      (first_source_signed),
            .first_multiplier_signed  (first_multiplier_signed),
            .first_element_value      (first_element_value),
            .second_element           (second_element),
            .second_source_signed     (second_source_signed),
            .second_multiplier_signed (second_multiplier_signed),
            .second_element_value     (second_element_value),
            .pending_multiplier       (pending_multiplier[32*j +: 32]),
            .second_multiplier        (second_multiplier[32*j +: 32]),
            .operand_load             (operand_load),
            .lane_select              (lane_select),
            .addend_from_result       (addend_from_result),
            .addend_from_last_write   (addend_from_last_write),
            .addend_from_sram         (addend_from_sram),
            .loop_select_next         (loop_select_next),
            .result_load              (result_load),
            .last_write_load          (last_write_load),
            .sram_data                (sram_data),
            .result                   (result),
            .extract_select           (extract_load),
            .config_valid             (config_load),
            .config_data              (j == 0 ? {16'd0, return_data} : 32'd0),
            .extract_data             (n_ext_data[32*j +: 32])
        );
    end
endgenerate

// BANK SRAMS
mdp_sram u_bank0_lo (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[5:0]),
    .read_data    (sram_read[63:0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr[5:0]),
    .write_data   (sram_write[63:0])
);

mdp_sram u_bank0_hi (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[5:0]),
    .read_data    (sram_read[127:64]),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr[5:0]),
    .write_data   (sram_write[127:64])
);

mdp_sram u_bank1_lo (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[11:6]),
    .read_data    (sram_read[191:128]),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr[11:6]),
    .write_data   (sram_write[191:128])
);

mdp_sram u_bank1_hi (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[11:6]),
    .read_data    (sram_read[255:192]),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr[11:6]),
    .write_data   (sram_write[255:192])
);

mdp_sram u_bank2_lo (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_addr    (read_addr[17:12]),
    .read_data    (sram_read[319:256]),
    .write_enable (write_enable[2]),
    .write_addr   (write_addr[17:12]),
    .write_data   (sram_write[319:256])
);

mdp_sram u_bank2_hi (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_addr    (read_addr[17:12]),
    .read_data    (sram_read[383:320]),
    .write_enable (write_enable[2]),
    .write_addr   (write_addr[17:12]),
    .write_data   (sram_write[383:320])
);

mdp_sram u_bank3_lo (
    .clk          (clk),
    .read_enable  (read_enable[3]),
    .read_addr    (read_addr[23:18]),
    .read_data    (sram_read[447:384]),
    .write_enable (write_enable[3]),
    .write_addr   (write_addr[23:18]),
    .write_data   (sram_write[447:384])
);

mdp_sram u_bank3_hi (
    .clk          (clk),
    .read_enable  (read_enable[3]),
    .read_addr    (read_addr[23:18]),
    .read_data    (sram_read[511:448]),
    .write_enable (write_enable[3]),
    .write_addr   (write_addr[23:18]),
    .write_data   (sram_write[511:448])
);

endmodule
