// Spectrum copies A and B

module spectrum_store (
    input  logic        clk,
    input  logic        read_clk,
    input  logic        abort,
    input  logic        write_request,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data_x,
    input  logic [63:0] write_data_y,
    input  logic        copy_a_read,
    input  logic [7:0]  copy_a_read_address,
    input  logic        copy_b_read,
    input  logic [7:0]  copy_b_read_address,
    output logic [63:0] copy_a_x,
    output logic [63:0] copy_a_y,
    output logic [63:0] copy_b_x,
    output logic [63:0] copy_b_y
);

    logic        copy_a_enable;
    logic        copy_b_enable;
    logic        write_enable;
    logic [7:0]  copy_a_address;
    logic [7:0]  copy_b_address;
    logic        copy_a_returned;
    logic        copy_b_returned;
    logic [63:0] copy_a_x_data;
    logic [63:0] copy_a_y_data;
    logic [63:0] copy_b_x_data;
    logic [63:0] copy_b_y_data;

    // check that capture writes and replay reads never meet
    assert property (@(posedge clk) disable iff (abort) (!write_request || (!copy_a_read && !copy_b_read)));

    // register the macro controls, a capture write taking both copies
    always_ff @(posedge clk) begin
        if (abort) begin
            copy_a_enable <= 1'b0;
            copy_b_enable <= 1'b0;
        end else begin
            copy_a_enable <= write_request | copy_a_read;
            copy_b_enable <= write_request | copy_b_read;
        end
    end

    always_ff @(posedge clk) begin
        write_enable <= write_request;
        copy_a_address <= write_request ? write_address : copy_a_read_address;
        copy_b_address <= write_request ? write_address : copy_b_read_address;
    end

    sram_256x64 copy_a_x_macro (
        .clk         (clk),
        .chip_enable (copy_a_enable),
        .write_enable(write_enable),
        .address     (copy_a_address),
        .write_data  (write_data_x),
        .read_data   (copy_a_x_data)
    );

    sram_256x64 copy_a_y_macro (
        .clk         (clk),
        .chip_enable (copy_a_enable),
        .write_enable(write_enable),
        .address     (copy_a_address),
        .write_data  (write_data_y),
        .read_data   (copy_a_y_data)
    );

    sram_256x64 copy_b_x_macro (
        .clk         (clk),
        .chip_enable (copy_b_enable),
        .write_enable(write_enable),
        .address     (copy_b_address),
        .write_data  (write_data_x),
        .read_data   (copy_b_x_data)
    );

    sram_256x64 copy_b_y_macro (
        .clk         (clk),
        .chip_enable (copy_b_enable),
        .write_enable(write_enable),
        .address     (copy_b_address),
        .write_data  (write_data_y),
        .read_data   (copy_b_y_data)
    );

    // Note which macros return read data next cycle. Their outputs are registered only
    // then, because a macro output is unknown after a cycle without a read.
    always_ff @(posedge clk) begin
        if (abort) begin
            copy_a_returned <= 1'b0;
            copy_b_returned <= 1'b0;
        end else begin
            copy_a_returned <= copy_a_enable & ~write_enable;
            copy_b_returned <= copy_b_enable & ~write_enable;
        end
    end

    // register the read data next to the macros
    always_ff @(posedge read_clk) begin
        if (copy_a_returned) begin
            copy_a_x <= copy_a_x_data;
            copy_a_y <= copy_a_y_data;
        end
        if (copy_b_returned) begin
            copy_b_x <= copy_b_x_data;
            copy_b_y <= copy_b_y_data;
        end
    end

endmodule
