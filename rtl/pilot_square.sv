// Pilot square rows

module pilot_square (
    input  logic        clock,
    input  logic [15:0] magnitude,
    output logic [31:0] square_sum,
    output logic [31:0] square_carry
);

    logic [15:0][31:0] product;
    logic [8:0][31:0]  row;
    logic [5:0][31:0]  first_level;
    logic [3:0][31:0]  second_level;
    logic [3:0][31:0]  reduced;
    logic [1:0][31:0]  third_level;

    function automatic logic [31:0] majority(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Form the rows of the square. Row i holds m[i] at bit 2i and m[i] & m[j] at bit i + j + 1 for
    // every j > i, so the array is half the size of a full product.
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            if (magnitude[i]) begin
                product[i] = (32'(magnitude >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i));
            end else begin
                product[i] = 32'd0;
            end
        end
    end

    // Merge rows i and i + 8, which never share a bit for i from 1 to 7.
    always_comb begin
        row[0] = product[0];
        for (int i = 1; i < 8; i++) begin
            row[i] = product[i] | product[i + 8];
        end
        row[8] = product[8];
    end

    // reduce nine rows to four
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            first_level[2 * i] = row[3 * i] ^ row[3 * i + 1] ^ row[3 * i + 2];
            first_level[2 * i + 1] = majority(row[3 * i], row[3 * i + 1], row[3 * i + 2]);
        end
        second_level[0] = first_level[0] ^ first_level[1] ^ first_level[2];
        second_level[1] = majority(first_level[0], first_level[1], first_level[2]);
        second_level[2] = first_level[3] ^ first_level[4] ^ first_level[5];
        second_level[3] = majority(first_level[3], first_level[4], first_level[5]);
    end

    always_ff @(posedge clock) begin
        reduced <= second_level;
    end

    // reduce four rows to two
    always_comb begin
        third_level[0] = reduced[0] ^ reduced[1] ^ reduced[2];
        third_level[1] = majority(reduced[0], reduced[1], reduced[2]);
    end

    always_ff @(posedge clock) begin
        square_sum <= third_level[0] ^ third_level[1] ^ reduced[3];
        square_carry <= majority(third_level[0], third_level[1], reduced[3]);
    end

endmodule
