// Fabric to core command crossing

module command_crossing (
    input  logic        clk_core,
    input  logic        core_reset,
    input  logic        fab_reset,

    // fabric side, CLK_FAB registers
    input  logic        start_toggle,
    input  logic        abort_toggle,
    input  logic        template_read_toggle,
    input  logic [6:0]  template_read_select,

    // core side
    output logic        unit_reset,
    output logic        fabric_in_reset,
    output logic        start_command,
    output logic        start_toggle_value,
    output logic        abort_command,

    // host read of the template macro
    output logic        template_read_enable,
    output logic [5:0]  template_read_address,
    input  logic [63:0] template_read_data,
    output logic [31:0] template_read_word
);

    logic       start_seen;
    logic       abort_sampled;
    logic       abort_seen;
    logic       template_sampled;
    logic       template_seen;
    logic [6:0] template_select_sampled;
    logic       template_capture;
    logic       dropping;

    // register unit reset and the fabric reset level
    always_ff @(posedge clk_core) begin
        unit_reset <= core_reset;
        fabric_in_reset <= fab_reset;
    end

    // sample fabric toggles every cycle
    // These copies have no reset because they must follow the fabric toggles
    // through a core reset, so no command fires when the reset ends.
    always_ff @(posedge clk_core) begin
        start_toggle_value <= start_toggle;
        start_seen <= start_toggle_value;
        abort_sampled <= abort_toggle;
        abort_seen <= abort_sampled;
        template_sampled <= template_read_toggle;
        template_seen <= template_sampled;
        template_select_sampled <= template_read_select;
    end

    // detect toggle edges, dropped during either reset
    assign dropping = unit_reset | fabric_in_reset;
    assign start_command = (start_toggle_value ^ start_seen) & ~dropping;
    assign abort_command = (abort_sampled ^ abort_seen) & ~dropping;
    assign template_read_enable = (template_sampled ^ template_seen) & ~dropping;
    assign template_read_address = template_select_sampled[6:1];

    // register the selected half next to the macro
    always_ff @(posedge clk_core) begin
        template_capture <= template_read_enable;
        if (unit_reset) begin
            template_read_word <= '0;
        end else if (template_capture) begin
            if (template_select_sampled[0]) begin
                template_read_word <= template_read_data[63:32];
            end else begin
                template_read_word <= template_read_data[31:0];
            end
        end
    end

endmodule
