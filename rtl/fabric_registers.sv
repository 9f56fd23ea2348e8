// Fabric registers

module fabric_registers #(
    parameter int CORRELATION_LANES = 8
) (
    input  logic         clk_fab,
    input  logic         fab_reset,

    // register access from the AHB slave
    input  logic [11:2]  read_address,
    output logic [31:0]  read_data,
    input  logic         write_commit,
    input  logic [11:2]  write_address,
    input  logic [31:0]  write_data,

    // state for the slave's checks
    output logic         busy,
    output logic         core_in_reset,

    // core state, sampled here
    input  logic         core_port_reset,
    input  logic         core_unit_reset,
    input  logic         acknowledge_toggle,
    input  logic [1:0]   outcome,

    // core-side registers, read as timed CLK_CORE to CLK_FAB paths
    input  logic [2:0]   cause,
    input  logic [4:0]   attempts,
    input  logic [31:0]  handover_word,
    input  logic [3:0]   candidate_count,
    input  logic [23:0]  candidate_list,
    input  logic [35:4]  pilot_peak,
    input  logic [31:0]  acquisition_cycles,
    input  logic [31:0]  frame_cycles,
    input  logic [31:0]  search_cycles,
    input  logic [255:0] peak_metric,
    input  logic [55:0]  peak_lag,

    // commands
    output logic         start_toggle,
    output logic         abort_toggle,

    // configuration
    output logic [6:0]   frames,
    output logic [2:0]   fft_shift,
    output logic [3:0]   band_shift,
    output logic [9:0]   lag_first,
    output logic [9:0]   lag_step,
    output logic [15:0]  band_enable,
    output logic [3:0]   retries,
    output logic [15:0]  frame_timeout,
    output logic [15:0]  marker_timeout,
    output logic [7:0]   profile_enable,
    output logic [55:0]  profile_lag_lo,
    output logic [55:0]  profile_lag_hi,
    output logic [255:0] peak_threshold,
    output logic [255:0] pilot_threshold,

    output logic         irq
);

    localparam logic [31:0] IDENTIFICATION = 32'h484C4151;
    localparam logic [7:0] PILOT_LANES = 8'd32;
    localparam logic [7:0] PROFILES = 8'd8;
    localparam logic [7:0] CORRELATION_LANE_COUNT = 8'(CORRELATION_LANES);

    logic        unit_reset;
    logic        acknowledge_seen;
    logic [1:0]  outcome_seen;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic [3:0]  irq_status_next;
    logic [3:0]  irq_enable_next;
    logic [3:0]  irq_set;
    logic [3:0]  irq_clear;
    logic        acquisition_done;
    logic        core_reset_loss;
    logic        start_commit;
    logic        abort_commit;
    logic [2:0]  write_profile;
    logic [2:0]  read_profile;
    logic        write_profile_hit;
    logic        read_profile_hit;

    // register unit reset
    always_ff @(posedge clk_fab) begin
        unit_reset <= fab_reset;
    end

    // sample the core's acknowledge and outcome every cycle
    always_ff @(posedge clk_fab) begin
        acknowledge_seen <= acknowledge_toggle;
        outcome_seen <= outcome;
    end

    // sample the core's port and distributed resets
    // The port register is taken too, so the fabric sees the core in reset no
    // later than the edge at which the core logic resets, and a transfer
    // whose address phase meets the core logic in reset is refused. The
    // distributed reset holds the level until the core logic is out of reset.
    // This copy has no reset, so it shows the core's reset level from the
    // first cycle after a fabric reset.
    always_ff @(posedge clk_fab) begin
        core_in_reset <= core_port_reset | core_unit_reset;
    end

    // decode control writes
    // The slave refuses START while busy or while the core is in reset, so a
    // committed START always finds the block idle.
    assign start_commit = write_commit & (write_address == 10'h002) & write_data[0] & ~write_data[1];
    assign abort_commit = write_commit & (write_address == 10'h002) & write_data[1] & busy;

    // end an acquisition when the core returns the current start toggle
    assign core_reset_loss = core_in_reset & busy;
    assign acquisition_done = busy & ~core_in_reset & (acknowledge_seen == start_toggle);

    // set and clear interrupt status
    // A hardware set wins over a write of 1 to clear in the same cycle.
    always_comb begin
        irq_set = 4'd0;
        if (acquisition_done && outcome_seen != 2'd0) begin
            irq_set[outcome_seen - 2'd1] = 1'b1;
        end
        irq_set[3] = core_reset_loss;

        irq_clear = 4'd0;
        if (write_commit && write_address == 10'h004) begin
            irq_clear = write_data[3:0];
        end

        irq_status_next = (irq_status & ~irq_clear) | irq_set;

        irq_enable_next = irq_enable;
        if (write_commit && write_address == 10'h005) begin
            irq_enable_next = write_data[3:0];
        end
    end

    // step busy, toggles and interrupts
    always_ff @(posedge clk_fab) begin
        if (unit_reset) begin
            busy <= 1'b0;
            start_toggle <= 1'b0;
            abort_toggle <= 1'b0;
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            irq <= 1'b0;
        end else begin
            if (start_commit) begin
                busy <= 1'b1;
                start_toggle <= ~start_toggle;
            end else if (core_reset_loss || acquisition_done) begin
                busy <= 1'b0;
            end
            if (abort_commit) begin
                abort_toggle <= ~abort_toggle;
            end
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq <= |(irq_status_next & irq_enable_next);
        end
    end

    // write configuration and profiles
    // Profile p sits at 0x040 + 16p, so address bits [7:4] run from 4 to 11
    // and p is those bits minus 4, which flips bit 6 of the low three.
    assign write_profile = {~write_address[6], write_address[5:4]};
    assign write_profile_hit = (write_address[11:8] == 4'd0) & (write_address[7:4] >= 4'd4) & (write_address[7:4] <= 4'd11);

    always_ff @(posedge clk_fab) begin
        if (unit_reset) begin
            frames <= 7'd1;
            fft_shift <= 3'd0;
            band_shift <= 4'd0;
            lag_first <= 10'd1;
            lag_step <= 10'd1;
            band_enable <= 16'hFFFF;
            retries <= 4'd0;
            frame_timeout <= 16'hFFFF;
            marker_timeout <= 16'hFFFF;
            profile_enable <= 8'd0;
            profile_lag_lo <= '0;
            profile_lag_hi <= '0;
            peak_threshold <= '0;
            pilot_threshold <= '0;
        end else if (write_commit) begin
            case (write_address)
                10'h008: frames <= write_data[6:0];
                10'h009: begin
                    fft_shift <= write_data[2:0];
                    band_shift <= write_data[11:8];
                end
                10'h00A: begin
                    lag_first <= write_data[9:0];
                    lag_step <= write_data[25:16];
                end
                10'h00B: band_enable <= write_data[15:0];
                10'h00C: retries <= write_data[3:0];
                10'h00D: begin
                    frame_timeout <= write_data[15:0];
                    marker_timeout <= write_data[31:16];
                end
                default: begin
                end
            endcase

            // write window, peak threshold and pilot threshold of a profile
            // Each profile is decoded on its own, so every part-select below has a
            // constant index and no tool sees a variable-index write.
            for (int profile = 0; profile < 8; profile++) begin
                if (write_profile_hit && write_profile == 3'(profile)) begin
                    case (write_address[3:2])
                        2'd0: begin
                            profile_lag_lo[7 * profile +: 7] <= write_data[6:0];
                            profile_lag_hi[7 * profile +: 7] <= write_data[14:8];
                            profile_enable[profile] <= write_data[31];
                        end
                        2'd1: peak_threshold[32 * profile +: 32] <= write_data;
                        2'd2: pilot_threshold[32 * profile +: 32] <= write_data;
                        default: begin
                        end
                    endcase
                end
            end
        end
    end

    // select read data for the address phase
    // Core-side values are not qualified here, because the slave answers ERROR
    // for them while the core is in reset.
    assign read_profile = {~read_address[6], read_address[5:4]};
    assign read_profile_hit = (read_address[11:8] == 4'd0) & (read_address[7:4] >= 4'd4) & (read_address[7:4] <= 4'd11);

    always_comb begin
        read_data = 32'd0;
        if (read_profile_hit) begin
            case (read_address[3:2])
                2'd0: read_data = {profile_enable[read_profile], 16'd0,
                                   profile_lag_hi[7 * read_profile +: 7],
                                   1'b0, profile_lag_lo[7 * read_profile +: 7]};
                2'd1: read_data = peak_threshold[32 * read_profile +: 32];
                2'd2: read_data = pilot_threshold[32 * read_profile +: 32];
                default: read_data = 32'd0;
            endcase
        end else if (read_address[11:5] == 7'b0001001) begin
            read_data = peak_metric[32 * read_address[4:2] +: 32];
        end else if (read_address[11:5] == 7'b0001010) begin
            read_data = {25'd0, peak_lag[7 * read_address[4:2] +: 7]};
        end else begin
            case (read_address)
                10'h000: read_data = IDENTIFICATION;
                10'h001: read_data = {8'd0, PROFILES, PILOT_LANES, CORRELATION_LANE_COUNT};
                10'h003: read_data = {30'd0, core_in_reset, busy};
                10'h004: read_data = {28'd0, irq_status};
                10'h005: read_data = {28'd0, irq_enable};
                10'h008: read_data = {25'd0, frames};
                10'h009: read_data = {20'd0, band_shift, 5'd0, fft_shift};
                10'h00A: read_data = {6'd0, lag_step, 6'd0, lag_first};
                10'h00B: read_data = {16'd0, band_enable};
                10'h00C: read_data = {28'd0, retries};
                10'h00D: read_data = {marker_timeout, frame_timeout};
                10'h040: read_data = {19'd0, attempts, 1'b0, cause, 2'd0, outcome};
                10'h041: read_data = handover_word;
                10'h042: read_data = {4'd0, candidate_count, candidate_list};
                10'h043: read_data = pilot_peak;
                10'h044: read_data = acquisition_cycles;
                10'h045: read_data = frame_cycles;
                10'h046: read_data = search_cycles;
                default: read_data = 32'd0;
            endcase
        end
    end

endmodule
