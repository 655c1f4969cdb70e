// Write crossbar that carries the lane dot sums of one column to its bank accumulators.
module mdp_write_xbar (
    input  [79:0] lane_dot,
    input  [11:0] bank_select,
    output [79:0] bank_dot
);

// Each bank takes lane q for a four-vector group, lane q/2 for a first two-vector group and lane 2+q/2 for a second one.
genvar q;

generate
    for (q = 0; q < 4; q = q + 1) begin : bank
        wire [19:0] four_dot = lane_dot[20*q +: 20];
        wire [19:0] first_dot = lane_dot[20*(q/2) +: 20];
        wire [19:0] second_dot = lane_dot[20*(2+q/2) +: 20];

        assign bank_dot[20*q +: 20] = ({20{bank_select[3*q]}} & four_dot) | ({20{bank_select[3*q+1]}} & first_dot) | ({20{bank_select[3*q+2]}} & second_dot);
    end
endgenerate

endmodule
