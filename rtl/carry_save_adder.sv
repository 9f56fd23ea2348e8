// Three-to-two carry-save adder

module carry_save_adder #(
    parameter int WIDTH = 35
) (
    input  logic [WIDTH-1:0] first,
    input  logic [WIDTH-1:0] second,
    input  logic [WIDTH-1:0] third,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
);

    logic [WIDTH-2:0] majority;

    // keep the width, dropping the carry out of the top bit
    assign sum = first ^ second ^ third;
    assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
    assign carry = {majority, 1'b0};

endmodule
