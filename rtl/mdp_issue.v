// Command queue, pairing and issue control of the slice.
module mdp_issue (
    input             clk,
    input             rst,
    input             n_op_valid,
    input             cmd_valid,
    input      [63:0] cmd_data,
    input      [3:0]  context_enable,
    input             counter_clear,
    output reg [1:0]  n_credit,
    output reg [15:0] stall_count,
    output            config_issue,
    output     [1:0]  config_target,
    output            config_broadcast,
    output            config_write,
    output     [1:0]  config_register,
    output     [5:0]  config_write_data,
    output            pending_operand_load,
    output            second_from_north,
    output            pair,
    output     [3:0]  lane_issue,
    output            first_element,
    output     [1:0]  first_index,
    output            first_source_signed,
    output            first_multiplier_signed,
    output            second_element,
    output     [1:0]  second_index,
    output            second_source_signed,
    output            second_multiplier_signed,
    output reg [3:0]  lane_valid_e2,
    output reg [3:0]  lane_valid_e3,
    output reg [3:0]  bank_valid,
    output reg [23:0] bank_addr,
    output reg [3:0]  bank_zero,
    output reg [3:0]  bank_extract,
    output reg [11:0] bank_select
);

localparam OP_DOT = 3'd1;
localparam OP_ZERO = 3'd2;
localparam OP_EXTRACT = 3'd3;
localparam OP_CONFIG = 3'd4;

// WEST REGISTER FIELDS
wire [2:0] west_op = cmd_data[2:0];
wire [1:0] west_core = cmd_data[5:4];
wire       west_four = cmd_data[6];
wire [4:0] west_base = cmd_data[16:12];
wire [2:0] west_offset = cmd_data[19:17];

wire accepted = cmd_valid & ~rst;
wire west_dot = west_op == OP_DOT;
wire west_zero = west_op == OP_ZERO;
wire west_two_vector = (west_dot | west_zero) & ~west_four;
wire [3:0] west_word = west_base[3:0] + {1'b0, west_offset};

// PENDING STAGE
reg        pending_valid;
reg [2:0]  pending_op;
reg [1:0]  pending_core;
reg        pending_four;
reg        pending_element;
reg [1:0]  pending_index;
reg        pending_source_signed;
reg        pending_multiplier_signed;
reg [4:0]  pending_base;
reg [2:0]  pending_offset;
reg [5:0]  pending_write_data;

always @(posedge clk) begin
    pending_op <= west_op;
    pending_core <= west_core;
    pending_four <= west_four;
    pending_element <= cmd_data[7];
    pending_index <= cmd_data[9:8];
    pending_source_signed <= cmd_data[10];
    pending_multiplier_signed <= cmd_data[11];
    pending_base <= west_base;
    pending_offset <= west_offset;
    pending_write_data <= cmd_data[37:32];
end

wire pending_dot = pending_op == OP_DOT;
wire pending_zero = pending_op == OP_ZERO;
wire pending_extract = pending_op == OP_EXTRACT;
wire pending_two_vector = (pending_dot | pending_zero) & ~pending_four;

// Extract names its row directly, so its word is the base without the offset.
wire [2:0] pending_word_offset = pending_extract ? 3'd0 : pending_offset;
wire [3:0] pending_word = pending_base[3:0] + {1'b0, pending_word_offset};

// PAIRING
wire candidates = pending_valid & pending_two_vector & accepted & west_two_vector;
wire bases_differ = pending_base[4] ^ west_base[4];
wire conflict = candidates & ~bases_differ;

assign pair = candidates & bases_differ;

always @(posedge clk) begin
    if (rst) begin
        pending_valid <= 1'b0;
    end else begin
        pending_valid <= accepted & ~pair;
    end
end

// Credits
always @(posedge clk) begin
    if (rst) begin
        n_credit <= 2'd0;
    end else begin
        n_credit <= {pair, pending_valid & ~pair};
    end
end

// Conflict-stall counter
always @(posedge clk) begin
    if (rst) begin
        stall_count <= 16'd0;
    end else if (counter_clear) begin
        stall_count <= 16'd0;
    end else if (conflict & ~&stall_count) begin
        stall_count <= stall_count + 16'd1;
    end
end

// CONFIGURATION ISSUE
assign config_issue = pending_valid & (pending_op == OP_CONFIG);
assign config_target = pending_core;
assign config_broadcast = pending_four;
assign config_write = pending_element;
assign config_register = pending_index;
assign config_write_data = pending_write_data;

// OPERAND CONTROL
reg north_valid;

always @(posedge clk) begin
    north_valid <= n_op_valid;
end

assign pending_operand_load = accepted & north_valid;
assign second_from_north = north_valid;

assign first_element = pending_element;
assign first_index = pending_index;
assign first_source_signed = pending_source_signed;
assign first_multiplier_signed = pending_multiplier_signed;
assign second_element = cmd_data[7];
assign second_index = cmd_data[9:8];
assign second_source_signed = cmd_data[10];
assign second_multiplier_signed = cmd_data[11];

// GROUPS AT ISSUE
wire first_group = pending_valid & (pending_dot | pending_zero) & context_enable[pending_core];
wire second_group = pair & (west_dot | west_zero) & context_enable[west_core];
wire first_dot = first_group & pending_dot;
wire second_dot = second_group & west_dot;

wire [3:0] first_two_banks = pending_base[4] ? 4'b1010 : 4'b0101;
wire [3:0] first_banks = pending_four ? 4'b1111 : first_two_banks;
wire [3:0] first_lanes = pending_four ? 4'b1111 : 4'b0011;
wire [3:0] second_banks = west_base[4] ? 4'b1010 : 4'b0101;

assign lane_issue = ({4{first_dot}} & first_lanes) | ({4{second_dot}} & 4'b1100);

always @(posedge clk) begin
    if (rst) begin
        lane_valid_e2 <= 4'd0;
        lane_valid_e3 <= 4'd0;
    end else begin
        lane_valid_e2 <= lane_issue;
        lane_valid_e3 <= lane_valid_e2;
    end
end

// Extract row bits 5:4 pick the bank
wire [1:0] extract_bank = {pending_offset[0], pending_base[4]};
wire       extract_issue = pending_valid & pending_extract;
wire [3:0] extract_banks = {4{extract_issue}} & (4'b0001 << extract_bank);

wire [3:0] first_hits = {4{first_group}} & first_banks;
wire [3:0] second_hits = {4{second_group}} & second_banks;

// BANK CONTROL AT ISSUE
integer q;

always @(posedge clk) begin
    if (rst) begin
        bank_valid <= 4'd0;
    end else begin
        bank_valid <= first_hits | second_hits | extract_banks;
    end
end

always @(posedge clk) begin
    for (q = 0; q < 4; q = q + 1) begin
        if (second_hits[q]) begin
            bank_addr[6*q +: 6] <= {west_core, west_word};
            bank_zero[q] <= west_zero;
        end else begin
            bank_addr[6*q +: 6] <= {pending_core, pending_word};
            bank_zero[q] <= pending_zero;
        end
        bank_extract[q] <= extract_banks[q];
        bank_select[3*q] <= first_dot & pending_four & first_banks[q];
        bank_select[3*q+1] <= first_dot & ~pending_four & first_banks[q];
        bank_select[3*q+2] <= second_dot & second_banks[q];
    end
end

endmodule
