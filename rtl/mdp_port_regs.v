// West, east and north port registers of the slice.
module mdp_port_regs (
    input          clk,
    input          n_rst_n,
    input          w_cmd_valid,
    input  [63:0]  w_cmd_data,
    input  [1:0]   w_inst_idx,
    input          w_fill_valid,
    input  [287:0] w_fill_data,
    output reg         cmd_valid,
    output reg [63:0]  cmd_data,
    output reg [1:0]   inst_idx,
    output reg [1:0]   next_inst_idx,
    output reg         fill_valid,
    output reg [287:0] fill_data,
    output reg         rst
);

// PLAIN PORT FLOPS
always @(posedge clk) begin
    cmd_valid <= w_cmd_valid;
    cmd_data <= w_cmd_data;
    fill_valid <= w_fill_valid;
    fill_data <= w_fill_data;
end

// Instance index
always @(posedge clk) begin
    inst_idx <= w_inst_idx;
    next_inst_idx <= inst_idx + 2'd1;
end

// North reset
always @(posedge clk) begin
    rst <= ~n_rst_n;
end

endmodule
