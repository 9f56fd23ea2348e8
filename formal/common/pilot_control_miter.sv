// Pilot control miter

module miter (
    input logic       clk,
    input logic       unit_reset,
    input logic       search_command,
    input logic [2:0] search_profile,
    input logic       follow,
    input logic [2:0] follow_profile,
    input logic       cancel,
    input logic       search_finished
);

    logic        initial_step = 1'b1;
    logic        second_step = 1'b0;
    logic        original_search_active;
    logic        original_read_request;
    logic [7:0]  original_read_address;
    logic [2:0]  original_symbol_select;
    logic        original_window_load_group;
    logic        original_second_load;
    logic        original_template_read;
    logic [5:0]  original_template_address;
    logic        original_template_load;
    logic        original_template_first;
    logic        original_lane_first;
    logic        original_shadow_load;
    logic [7:0]  original_shadow_group;
    logic        original_search_done;
    logic [31:0] original_search_cycles;
    logic        mutant_search_active;
    logic        mutant_read_request;
    logic [7:0]  mutant_read_address;
    logic [2:0]  mutant_symbol_select;
    logic        mutant_window_load_group;
    logic        mutant_second_load;
    logic        mutant_template_read;
    logic [5:0]  mutant_template_address;
    logic        mutant_template_load;
    logic        mutant_template_first;
    logic        mutant_lane_first;
    logic        mutant_shadow_load;
    logic [7:0]  mutant_shadow_group;
    logic        mutant_search_done;
    logic [31:0] mutant_search_cycles;

    pilot_control original (
        .clock            (clk),
        .unit_reset       (unit_reset),
        .search_command   (search_command),
        .search_profile   (search_profile),
        .follow           (follow),
        .follow_profile   (follow_profile),
        .cancel           (cancel),
        .search_finished  (search_finished),
        .search_active    (original_search_active),
        .read_request     (original_read_request),
        .read_address     (original_read_address),
        .symbol_select    (original_symbol_select),
        .window_load_group(original_window_load_group),
        .second_load      (original_second_load),
        .template_read    (original_template_read),
        .template_address (original_template_address),
        .template_load    (original_template_load),
        .template_first   (original_template_first),
        .lane_first       (original_lane_first),
        .shadow_load      (original_shadow_load),
        .shadow_group     (original_shadow_group),
        .search_done      (original_search_done),
        .search_cycles    (original_search_cycles)
    );

    pilot_control_mutant mutant (
        .clock            (clk),
        .unit_reset       (unit_reset),
        .search_command   (search_command),
        .search_profile   (search_profile),
        .follow           (follow),
        .follow_profile   (follow_profile),
        .cancel           (cancel),
        .search_finished  (search_finished),
        .search_active    (mutant_search_active),
        .read_request     (mutant_read_request),
        .read_address     (mutant_read_address),
        .symbol_select    (mutant_symbol_select),
        .window_load_group(mutant_window_load_group),
        .second_load      (mutant_second_load),
        .template_read    (mutant_template_read),
        .template_address (mutant_template_address),
        .template_load    (mutant_template_load),
        .template_first   (mutant_template_first),
        .lane_first       (mutant_lane_first),
        .shadow_load      (mutant_shadow_load),
        .shadow_group     (mutant_shadow_group),
        .search_done      (mutant_search_done),
        .search_cycles    (mutant_search_cycles)
    );

    // start both copies in one state
    always_ff @(posedge clk) begin
        initial_step <= 1'b0;
        second_step <= initial_step;
    end

    `include "initial_state.svh"

    // The unit reset is a register of pilot_engine loaded from core_reset,
    // which the power-up reset holds high in the first cycle.
    always_comb begin
        if (second_step) begin
            assume (unit_reset);
        end
    end

    // pilot_engine takes a search command only while idle and without cancel
    always_comb begin
        if (search_command) begin
            assume (!original_search_active && !cancel);
        end
    end

    `include "protocol.svh"

    // compare every output
    always_comb begin
        assert (original_search_active == mutant_search_active);
        assert (original_read_request == mutant_read_request);
        assert (original_read_address == mutant_read_address);
        assert (original_symbol_select == mutant_symbol_select);
        assert (original_window_load_group == mutant_window_load_group);
        assert (original_second_load == mutant_second_load);
`ifndef OWN_TEMPLATE_READ
        assert (original_template_read == mutant_template_read);
`endif
`ifdef TEMPLATE_ADDRESS_ON_SEARCH_READS
        // The template macro takes this address only on the search's own reads.
        // A read in the power-up cycles can only change the word ahead of the
        // first search's own read, which the template_priming guarantee covers.
        if (!initial_step && !second_step && original_search_active && original_template_read) begin
            assert (original_template_address == mutant_template_address);
        end
`else
        assert (original_template_address == mutant_template_address);
`endif
        assert (original_template_load == mutant_template_load);
        assert (original_template_first == mutant_template_first);
        assert (original_lane_first == mutant_lane_first);
        assert (original_shadow_load == mutant_shadow_load);
        assert (original_shadow_group == mutant_shadow_group);
        assert (original_search_done == mutant_search_done);
        assert (original_search_cycles == mutant_search_cycles);
    end

endmodule
