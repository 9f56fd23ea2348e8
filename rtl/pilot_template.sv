// Pilot template feed

module pilot_template (
    input  logic        clock,
    input  logic        load,
    input  logic        first_symbol,
    input  logic [63:0] template_data,
    output logic [1:0]  swap,
    output logic [1:0]  negate_real,
    output logic [1:0]  negate_imag,
    output logic [1:0]  first_negate_real,
    output logic [1:0]  first_negate_imag
);

    logic [63:0] symbols;
    logic [1:0]  symbol_negate_real;
    logic [1:0]  symbol_negate_imag;

    // one template word, four sign bits a term
    always_ff @(posedge clock) begin
        if (load) begin
            symbols <= template_data;
        end else begin
            symbols <= {4'b0000, symbols[63:4]};
        end
    end

    // Decode the signs for the lanes. With sign bits sI and sQ the real term is +-(I + Q) when they are
    // equal and +-(I - Q) otherwise, negated when sI is set. The imaginary term takes the other one,
    // negated when sQ is clear. Index 0 is the X template, index 1 the Y template.
    always_ff @(posedge clock) begin
        swap[0] <= symbols[0] ^ symbols[1];
        negate_real[0] <= symbols[0];
        negate_imag[0] <= ~symbols[1];
        swap[1] <= symbols[2] ^ symbols[3];
        negate_real[1] <= symbols[2];
        negate_imag[1] <= ~symbols[3];
    end

    // keep the negations of symbol 0 for the metric
    // The metric of a group runs during the next group, which can belong to the
    // next profile's search, so it takes the negations of the group before.
    always_ff @(posedge clock) begin
        if (first_symbol) begin
            symbol_negate_real <= negate_real;
            symbol_negate_imag <= negate_imag;
            first_negate_real <= symbol_negate_real;
            first_negate_imag <= symbol_negate_imag;
        end
    end

endmodule
