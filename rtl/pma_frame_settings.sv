// Settings that an actuator frame latches when its reference is issued.

module pma_frame_settings (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic               latch,

    input  logic               config_hold,
    input  logic               config_freeze,
    input  logic [3:0]         config_reference,
    input  logic [31:0]        config_act_gain,
    input  logic [15:0]        config_restart,
    input  logic [255:0]       config_setpoints,
    input  logic [15:0]        config_cmd_limit,

    output logic               frame_hold,
    output logic               frame_freeze,
    output logic [3:0]         frame_reference,
    output logic signed [15:0] frame_kp,
    output logic signed [15:0] frame_ki,
    output logic [15:0]        frame_restart,
    output logic [255:0]       frame_setpoints,
    output logic signed [15:0] frame_cmd_high,
    output logic signed [15:0] frame_cmd_low,
    output logic               frame_bank,
    output logic [7:0]         frame_address
);

    // Frames are 32 cycles or more apart and one frame fills the actuator for 32 cycles, so a
    // single register set serves every stage of the frame in flight.
    //
    // The state bank alternates with every frame latched. The trace address counts, from 0 at
    // rst_n, only the frames that latch the freeze bit clear, which are the frames the trace
    // writes, so the frames written since rst_n take consecutive rows in the order written.

    logic       frame_parity;
    logic [7:0] trace_count;
    logic       latch_clk;

    // COMMAND RANGE
    // The bounds are kept as ~hi and lo with bit 15 inverted, so that the flops reset to 0 and
    // the reset state is the full range.
    logic [14:0] limit_high;
    logic [15:0] limit_low;
    logic [14:0] frame_high_code;
    logic [15:0] frame_low_code;

    assign limit_high = config_cmd_limit[15] ? 15'h7fff : config_cmd_limit[14:0];
    assign limit_low = (config_cmd_limit > 16'h8000) ? 16'h8000 : 16'(-config_cmd_limit);

    pma_clock_gate u_gate (
        .clk         (clk),
        .enable      (latch),
        .test_enable (test_enable),
        .gated_clk   (latch_clk)
    );

    always_ff @(posedge latch_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_hold <= 1'b0;
            frame_freeze <= 1'b0;
            frame_reference <= '0;
            frame_kp <= '0;
            frame_ki <= '0;
            frame_restart <= '0;
            frame_setpoints <= '0;
            frame_high_code <= '0;
            frame_low_code <= '0;
            frame_bank <= 1'b0;
            frame_parity <= 1'b0;
            frame_address <= '0;
            trace_count <= '0;
        end else begin
            frame_hold <= config_hold;
            frame_freeze <= config_freeze;
            frame_reference <= config_reference;
            frame_kp <= config_act_gain[15:0];
            frame_ki <= config_act_gain[31:16];
            frame_restart <= config_restart;
            frame_setpoints <= config_setpoints;
            frame_high_code <= ~limit_high;
            frame_low_code <= limit_low ^ 16'h8000;
            frame_bank <= frame_parity;
            frame_parity <= ~frame_parity;
            frame_address <= trace_count;
            if (!config_freeze) begin
                trace_count <= trace_count + 8'd1;
            end
        end
    end

    assign frame_cmd_high = {1'b0, ~frame_high_code};
    assign frame_cmd_low = frame_low_code ^ 16'h8000;

endmodule
