// Configuration registers and their read return path.
module mdp_config (
    input             clk,
    input             rst,
    input      [1:0]  inst_idx,
    input             config_issue,
    input      [1:0]  config_target,
    input             config_broadcast,
    input             config_write,
    input      [1:0]  config_register,
    input      [5:0]  config_write_data,
    input      [15:0] stall_count,
    input      [3:0]  extract_return,
    output reg [3:0]  context_enable,
    output reg [5:0]  clock_override,
    output            counter_clear,
    output            return_valid,
    output reg [15:0] return_data,
    output reg        n_ext_valid
);

// ADDRESS DECODE
wire selected = config_issue & (config_broadcast | (config_target == inst_idx));
wire write = selected & config_write;
wire read = selected & ~config_write;

// Writes
always @(posedge clk) begin
    if (rst) begin
        context_enable <= 4'b1111;
    end else if (write & (config_register == 2'd0)) begin
        context_enable <= config_write_data[3:0];
    end
end

always @(posedge clk) begin
    if (rst) begin
        clock_override <= 6'd0;
    end else if (write & (config_register == 2'd1)) begin
        clock_override <= config_write_data[5:0];
    end
end

assign counter_clear = write & (config_register == 2'd2);

// Read value at issue
reg [15:0] read_value;

always @(*) begin
    case (config_register)
        2'd0: read_value = {12'd0, context_enable};
        2'd1: read_value = {10'd0, clock_override};
        2'd2: read_value = stall_count;
        default: read_value = 16'd0;
    endcase
end

// READ PIPELINE
reg [3:0]  read_valid;
reg [15:0] read_data_e2;
reg [15:0] read_data_e3;
reg [15:0] read_data_e4;

always @(posedge clk) begin
    if (rst) begin
        read_valid <= 4'd0;
    end else begin
        read_valid <= {read_valid[2:0], read};
    end
end

always @(posedge clk) begin
    read_data_e2 <= read_value;
    read_data_e3 <= read_data_e2;
    read_data_e4 <= read_data_e3;
    return_data <= read_data_e4;
end

assign return_valid = read_valid[3];

// Return valid
always @(posedge clk) begin
    if (rst) begin
        n_ext_valid <= 1'b0;
    end else begin
        n_ext_valid <= read_valid[3] | |extract_return;
    end
end

endmodule
