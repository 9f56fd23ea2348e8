// Candidate list by selection

module candidate_ranking (
    input  logic         clk,
    input  logic         reset,
    input  logic         abort,
    input  logic         clear,
    input  logic         start,
    input  logic [7:0]   window_valid,
    input  logic [287:0] peak_value,
    input  logic [255:0] peak_threshold,
    output logic [3:0]   candidate_count,
    output logic [23:0]  candidate_list,
    output logic         done
);

    logic        selecting;
    logic [3:0]  step;
    logic [7:0]  listed;
    logic        probe_valid;
    logic [2:0]  probe_profile;
    logic [35:0] probe_peak;
    logic [35:0] probe_threshold;
    logic        qualifies;
    logic        stronger;
    logic        best_found;
    logic [2:0]  best_profile;
    logic [35:0] best_peak;
    logic        commit;

    // Each round fetches the eight profiles in steps 0 to 7, compares each one a step later,
    // and lists the strongest unlisted passing profile in step 9.
    always_ff @(posedge clk) begin
        if (abort) begin
            selecting <= 1'b0;
        end else if (start) begin
            selecting <= 1'b1;
        end else if (commit && (!best_found || candidate_count == 4'd7)) begin
            selecting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start || commit) begin
            step <= '0;
        end else if (selecting) begin
            step <= step + 4'd1;
        end
    end

    assign commit = selecting & (step == 4'd9);

    // fetch one profile
    always_ff @(posedge clk) begin
        probe_valid <= selecting & ~step[3];
        probe_profile <= step[2:0];
        probe_peak <= peak_value[36*step[2:0] +: 36];
        probe_threshold <= {peak_threshold[32*step[2:0] +: 32], 4'b0000};
    end

    // Keep the strongest passing profile of the round. Only a strictly larger peak
    // replaces it, so an equal peak leaves the lower profile number first.
    assign qualifies = probe_valid & window_valid[probe_profile] & ~listed[probe_profile] & (probe_peak >= probe_threshold);
    assign stronger = ~best_found | (probe_peak > best_peak);

    always_ff @(posedge clk) begin
        if (start || commit) begin
            best_found <= 1'b0;
        end else if (qualifies && stronger) begin
            best_found <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (qualifies && stronger) begin
            best_profile <= probe_profile;
            best_peak <= probe_peak;
        end
    end

    // list the round's choice
    always_ff @(posedge clk) begin
        if (reset || clear) begin
            candidate_count <= '0;
            candidate_list <= '0;
            listed <= '0;
        end else if (commit && best_found) begin
            candidate_count <= candidate_count + 4'd1;
            listed[best_profile] <= 1'b1;

            // Write the entry by a constant index. A variable part-select came out of
            // the netlist conversion as a negative offset, which one simulator misreads.
            for (int entry = 0; entry < 8; entry++) begin
                if (candidate_count[2:0] == 3'(entry)) begin
                    candidate_list[3*entry +: 3] <= best_profile;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (abort) begin
            done <= 1'b0;
        end else begin
            done <= commit & (!best_found || candidate_count == 4'd7);
        end
    end

endmodule
