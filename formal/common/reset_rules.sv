// Clock and reset rules of the two domains

module reset_rules (
    input  logic clk,
    input  logic rst_core_n,
    input  logic rst_fab_n,
    output logic fab_edge,
    output logic settled
);

    logic       phase;
    logic [3:0] power_up = 4'd0;
    logic [3:0] core_low = 4'd0;
    logic [2:0] fab_low = 3'd0;

    // clk_fab is clk_core divided by two with rising edges aligned, so a
    // fabric edge ends every second core cycle, in either phase
    always_ff @(posedge clk) begin
        phase <= ~phase;
    end

    assign fab_edge = phase;

    // Count the power-up cycles. Both resets reach every unit within ten
    // core cycles of the first edge.
    always_ff @(posedge clk) begin
        if (power_up != 4'd10) begin
            power_up <= power_up + 4'd1;
        end
    end

    assign settled = (power_up == 4'd10);

    // Hold both resets for their minimum lengths at power-up. The lengths are
    // those of the Clocks and resets section of the Hoylake-ACQ interface.
    always_comb begin
        if (power_up < 4'd8) begin
            assume (!rst_core_n);
            assume (!rst_fab_n);
        end
    end

    // keep rst_core_n low for at least 8 core cycles
    always_ff @(posedge clk) begin
        if (rst_core_n) begin
            core_low <= 4'd0;
        end else if (core_low != 4'd8) begin
            core_low <= core_low + 4'd1;
        end
    end

    always_comb begin
        if (core_low != 4'd0 && core_low != 4'd8) begin
            assume (!rst_core_n);
        end
    end

    // keep rst_fab_n low for at least 4 fabric edges
    always_ff @(posedge clk) begin
        if (fab_edge) begin
            if (rst_fab_n) begin
                fab_low <= 3'd0;
            end else if (fab_low != 3'd4) begin
                fab_low <= fab_low + 3'd1;
            end
        end
    end

    always_comb begin
        if (fab_edge && fab_low != 3'd0 && fab_low != 3'd4) begin
            assume (!rst_fab_n);
        end
    end

endmodule
