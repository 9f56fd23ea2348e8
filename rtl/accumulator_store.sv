// Accumulator macros

module accumulator_store (
    input  logic         clk,
    input  logic         read_clk,
    input  logic         abort,
    input  logic [1:0]   update_enable,
    input  logic         update_write,
    input  logic [7:0]   update_address,
    input  logic         scan_enable,
    input  logic [7:0]   scan_address,
    input  logic [127:0] write_data,
    output logic [127:0] stored_0,
    output logic [127:0] stored_1
);

    logic [1:0]   memory_enable;
    logic         memory_write;
    logic [7:0]   memory_address;
    logic [1:0]   returned;
    logic [127:0] read_data_0;
    logic [127:0] read_data_1;

    // check that updates and scans never meet
    assert property (@(posedge clk) disable iff (abort) (!scan_enable || (update_enable == 2'b00)));

    // register the macro controls, a scan reading both macros at one address
    always_ff @(posedge clk) begin
        if (abort) begin
            memory_enable <= 2'b00;
        end else begin
            memory_enable <= update_enable | {2{scan_enable}};
        end
    end

    always_ff @(posedge clk) begin
        memory_write <= update_write;
        memory_address <= scan_enable ? scan_address : update_address;
    end

    sram_256x128 accumulator_0 (
        .clk         (clk),
        .chip_enable (memory_enable[0]),
        .write_enable(memory_write),
        .address     (memory_address),
        .write_data  (write_data),
        .read_data   (read_data_0)
    );

    sram_256x128 accumulator_1 (
        .clk         (clk),
        .chip_enable (memory_enable[1]),
        .write_enable(memory_write),
        .address     (memory_address),
        .write_data  (write_data),
        .read_data   (read_data_1)
    );

    // register the read data next to the macros, only after a read
    always_ff @(posedge clk) begin
        if (abort) begin
            returned <= 2'b00;
        end else begin
            returned <= memory_enable & ~{2{memory_write}};
        end
    end

    always_ff @(posedge read_clk) begin
        if (returned[0]) begin
            stored_0 <= read_data_0;
        end
        if (returned[1]) begin
            stored_1 <= read_data_1;
        end
    end

endmodule
