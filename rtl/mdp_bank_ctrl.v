// Address tags, forwarding compares and SRAM control of one bank.
module mdp_bank_ctrl (
    input            clk,
    input            rst,
    input            valid_e2,
    input      [5:0] addr_e2,
    input            zero_e2,
    input            extract_e2,
    input      [2:0] select_e2,
    output           read_enable,
    output     [5:0] read_addr,
    output           write_enable,
    output     [5:0] write_addr,
    output           operand_load,
    output reg [2:0] lane_select,
    output           addend_from_result,
    output           addend_from_last_write,
    output           addend_from_sram,
    output           loop_select_next,
    output           result_load,
    output           last_write_load,
    output           extract_return
);

// STAGE VALIDS
reg valid_e3;
reg valid_e4;
reg valid_e5;
reg valid_e6;
reg valid_e7;

always @(posedge clk) begin
    if (rst) begin
        valid_e3 <= 1'b0;
        valid_e4 <= 1'b0;
        valid_e5 <= 1'b0;
        valid_e6 <= 1'b0;
        valid_e7 <= 1'b0;
    end else begin
        valid_e3 <= valid_e2;
        valid_e4 <= valid_e3;
        valid_e5 <= valid_e4;
        valid_e6 <= valid_e5;
        valid_e7 <= valid_e6;
    end
end

// Tags and stage fields
reg [5:0] addr_e3;
reg [5:0] addr_e4;
reg [5:0] addr_e5;
reg [5:0] addr_e6;
reg [5:0] addr_e7;
reg       zero_e3;
reg       zero_e4;
reg       extract_e3;
reg       extract_e4;
reg       extract_e5;
reg [2:0] select_e3;

always @(posedge clk) begin
    addr_e3 <= addr_e2;
    addr_e4 <= addr_e3;
    addr_e5 <= addr_e4;
    addr_e6 <= addr_e5;
    addr_e7 <= addr_e6;
    zero_e3 <= zero_e2;
    zero_e4 <= zero_e3;
    extract_e3 <= extract_e2;
    extract_e4 <= extract_e3;
    extract_e5 <= extract_e4;
    select_e3 <= select_e2;
    lane_select <= select_e3;
end

// SRAM PORTS
assign read_enable = valid_e3 & ~zero_e3;
assign read_addr = addr_e3;
assign write_enable = valid_e6;
assign write_addr = addr_e6;

// FORWARDING
wire hit_distance1 = valid_e5 & (addr_e5 == addr_e4);
wire hit_distance2 = valid_e6 & (addr_e6 == addr_e4);
wire hit_distance3 = valid_e7 & (addr_e7 == addr_e4);

assign loop_select_next = hit_distance1 & ~zero_e4;
assign addend_from_result = hit_distance2 & ~zero_e4;
assign addend_from_last_write = hit_distance3 & ~hit_distance2 & ~zero_e4;
assign addend_from_sram = ~hit_distance3 & ~hit_distance2 & ~zero_e4;

// Register enables
assign operand_load = valid_e4;
assign result_load = valid_e5;
assign last_write_load = valid_e6;
assign extract_return = valid_e5 & extract_e5;

endmodule
