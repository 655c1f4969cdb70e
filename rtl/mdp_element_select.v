// Indexed multiplier element of each issuing group, broadcast to the columns.
module mdp_element_select (
    input  [127:0] first_multiplier,
    input  [1:0]   first_index,
    input  [127:0] second_multiplier,
    input  [1:0]   second_index,
    output [31:0]  first_element,
    output [31:0]  second_element
);

assign first_element = first_multiplier[32*first_index +: 32];
assign second_element = second_multiplier[32*second_index +: 32];

endmodule
