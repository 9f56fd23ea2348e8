// Search template read tracker

module search_read_tracker (
    input  logic clk,
    input  logic search_active,
    input  logic search_template_read,
    output logic search_word
);

    logic read_done = 1'b0;

    // The port belongs to the search while it runs, so from the edge of its
    // first read on, the macro's read register holds a word that the search
    // read itself.
    always_ff @(posedge clk) begin
        read_done <= search_active & (read_done | search_template_read);
    end

    assign search_word = search_active & read_done;

endmodule
