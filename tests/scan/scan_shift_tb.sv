`timescale 1ns / 1ps

module scan_shift_tb;

localparam real PERIOD = 4.0;                // shift clock, 250 MHz

// PORTS
logic         clk = 1'b0;
logic         n_rst_n = 1'b1;
logic         n_scan_en = 1'b1;
logic         n_op_valid = 1'b0;
logic [639:0] n_op_data = '0;
wire          n_ext_valid;
wire  [127:0] n_ext_data;
wire  [1:0]   n_credit;
logic         w_cmd_valid = 1'b0;
logic [63:0]  w_cmd_data = '0;
logic [1:0]   w_inst_idx = '0;
logic         w_fill_valid = 1'b0;
logic [287:0] w_fill_data = '0;
logic [15:0]  w_scan_in = '0;
wire          e_cmd_valid;
wire  [63:0]  e_cmd_data;
wire  [1:0]   e_inst_idx;
wire          e_fill_valid;
wire  [287:0] e_fill_data;
wire  [15:0]  e_scan_out;

mdp_slice dut (
    .clk         (clk),
    .n_rst_n     (n_rst_n),
    .n_scan_en   (n_scan_en),
    .n_op_valid  (n_op_valid),
    .n_op_data   (n_op_data),
    .n_ext_valid (n_ext_valid),
    .n_ext_data  (n_ext_data),
    .n_credit    (n_credit),
    .w_cmd_valid (w_cmd_valid),
    .w_cmd_data  (w_cmd_data),
    .w_inst_idx  (w_inst_idx),
    .w_fill_valid(w_fill_valid),
    .w_fill_data (w_fill_data),
    .w_scan_in   (w_scan_in),
    .e_cmd_valid (e_cmd_valid),
    .e_cmd_data  (e_cmd_data),
    .e_inst_idx  (e_inst_idx),
    .e_fill_valid(e_fill_valid),
    .e_fill_data (e_fill_data),
    .e_scan_out  (e_scan_out)
);

always #(PERIOD / 2) clk = ~clk;

// CHAIN TABLE
`include "chain_table.svh"

// PATTERN
// Each chain gets its own pseudo-random stream, long enough to fill the
// longest chain and then flush it out again.
localparam int FLUSH = 16;
localparam int CYCLES = 2 * LONGEST + FLUSH;

bit   stimulus [CHAIN_COUNT][CYCLES];
logic observed [CHAIN_COUNT][CYCLES];
int   failures = 0;

function automatic void make_stimulus();
    bit [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        state = 32'h9e3779b9 ^ (chain * 32'h01000193);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            stimulus[chain][cycle] = state[0];
        end
    end
endfunction

// CONTENTS AFTER LOADING
// After LONGEST shifts, position k of every chain holds the bit applied k
// cycles before the last one, inverted where the report says so. The probe
// sees the flop's inverting output. One look can miss two flops that the
// report swaps, when both expect the same bit, so the contents are checked
// after each of several further shifts.
localparam int CONTENT_CHECKS = 16;
function automatic void check_contents(int last);
    int wrong;
    bit stored;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        wrong = 0;
        for (int position = 0; position < chain_length[chain]; position++) begin
            stored = stimulus[chain][last - position] ^ position_inverted[chain][position];
            if (flop_qn[chain][position] !== ~stored) begin
                if (wrong < 3) begin
                    $display("chain %0d position %0d: QN is %b, expected %b", chain, position,
                             flop_qn[chain][position], ~stored);
                end
                wrong++;
            end
        end
        if (wrong > 0) begin
            $error("chain %0d: %0d of %0d flops hold the wrong bit after loading", chain, wrong,
                   chain_length[chain]);
            failures++;
        end
    end
endfunction

// STREAM AT THE SCAN OUTPUTS
// The length is measured as the smallest shift count after which the scan
// output repeats the input stream, in either polarity, up to the last cycle.
function automatic bit stream_matches(int chain, int length, bit inverted);
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
        if (observed[chain][cycle] !== (stimulus[chain][cycle - length + 1] ^ inverted)) begin
            return 1'b0;
        end
    end
    return 1'b1;
endfunction

function automatic void check_streams();
    int measured;
    bit inverted;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        measured = 0;
        for (int length = 1; length <= LONGEST + FLUSH && measured == 0; length++) begin
            for (int polarity = 0; polarity < 2 && measured == 0; polarity++) begin
                if (stream_matches(chain, length, polarity[0])) begin
                    measured = length;
                    inverted = polarity[0];
                end
            end
        end
        if (measured == 0) begin
            $error("chain %0d: e_scan_out[%0d] never repeats w_scan_in[%0d]", chain, chain, chain);
            failures++;
        end else begin
            $display("chain %2d: %3d flops measured, %3d in the report, output %s", chain, measured,
                     chain_length[chain], inverted ? "inverted" : "true");
            if (measured != chain_length[chain] || inverted != out_inverted[chain]) begin
                $error("chain %0d: measured %0d flops %s, the report has %0d %s", chain, measured,
                       inverted ? "inverted" : "true", chain_length[chain],
                       out_inverted[chain] ? "inverted" : "true");
                failures++;
            end
        end
    end
endfunction

// SHIFT
// Inputs change on the falling edge and outputs are sampled a nanosecond
// after the rising edge, so zero-delay cells see no race at the ports.
initial begin
    int flops;
    make_stimulus();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            w_scan_in[chain] = stimulus[chain][cycle];
        end
        @(posedge clk);
        #1;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            observed[chain][cycle] = e_scan_out[chain];
        end
        if (cycle >= LONGEST - 1 && cycle < LONGEST - 1 + CONTENT_CHECKS) begin
            check_contents(cycle);
        end
    end
    check_streams();

    flops = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        flops += chain_length[chain];
    end
    $display("%0d chains, %0d flops, %0d shift cycles at %.1f ns", CHAIN_COUNT, flops, CYCLES, PERIOD);
    if (failures > 0) begin
        $fatal(1, "SCAN FAIL: %0d faults", failures);
    end
    $display("SCAN PASS");
    $finish;
end

endmodule
