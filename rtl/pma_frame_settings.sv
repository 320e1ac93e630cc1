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

    output logic               frame_hold,
    output logic               frame_freeze,
    output logic [3:0]         frame_reference,
    output logic signed [15:0] frame_kp,
    output logic signed [15:0] frame_ki,
    output logic [15:0]        frame_restart,
    output logic [255:0]       frame_setpoints,
    output logic               frame_bank,
    output logic [7:0]         frame_address
);

    // Frames are 32 cycles or more apart and one frame fills the actuator for 32 cycles, so a
    // single register set serves every stage of the frame in flight.

    logic [7:0] frame_count;
    logic       latch_clk;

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
            frame_address <= '0;
            frame_count <= '0;
        end else begin
            frame_hold <= config_hold;
            frame_freeze <= config_freeze;
            frame_reference <= config_reference;
            frame_kp <= config_act_gain[15:0];
            frame_ki <= config_act_gain[31:16];
            frame_restart <= config_restart;
            frame_setpoints <= config_setpoints;
            frame_address <= frame_count;
            frame_count <= frame_count + 8'd1;
        end
    end

    assign frame_bank = frame_address[0];

endmodule
