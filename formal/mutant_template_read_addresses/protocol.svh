// Protocol of the template_read mutant, the addresses read

`define OWN_TEMPLATE_READ

logic       search_word;
logic [5:0] original_word_address;
logic [5:0] mutant_word_address;

// follow the word that each copy's template macro holds
search_read_tracker tracker (
    .clk                 (clk),
    .search_active       (original_search_active),
    .search_template_read(original_template_read),
    .search_word         (search_word)
);

// The sequencer holds its follow inputs over the reads of the last group's
// final word, which the pilot_commands guarantee shows.
logic       follow_before;
logic [2:0] follow_profile_before;

always_ff @(posedge clk) begin
    follow_before <= follow;
    follow_profile_before <= follow_profile;
end

always_comb begin
    if (!initial_step && !unit_reset && original_search_active && !cancel && original.step[16:7] == 10'h0FF
        && original.step[6:4] == 3'd7 && original.step[3:0] != 4'd0) begin
        assume (follow == follow_before);
        assume (follow_profile == follow_profile_before);
    end
end

// The port belongs to the search while it runs.
always_ff @(posedge clk) begin
    if (original_search_active && original_template_read) begin
        original_word_address <= original_template_address;
    end
    if (mutant_search_active && mutant_template_read) begin
        mutant_word_address <= mutant_template_address;
    end
end

// Once the search has read its own word, both macros hold a word of one
// address. A read of the mutant alone repeats the address of the last read.
always_comb begin
    if (!initial_step && !second_step) begin
        if (original_template_read) begin
            assert (mutant_template_read);
        end
        if (search_word) begin
            assert (original_word_address == mutant_word_address);
        end
        if (search_word && original_search_active && mutant_template_read && !original_template_read) begin
            assert (original_template_address == original_word_address);
        end
    end
end

// reach a read of the mutant alone after the search's own first read
always_comb begin
    cover (!initial_step && !second_step && search_word && mutant_template_read && !original_template_read);
end
