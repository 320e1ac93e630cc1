// Vectoring CORDIC that adds the phase of a filtered I and Q to a 16-bit start angle.

module pma_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic               in_valid,
    input  logic [7:0]         stage_valid,  // data valid in stage s
    input  logic signed [17:0] in_i,
    input  logic signed [17:0] in_q,
    input  logic        [15:0] in_angle,
    output logic        [15:0] phase
);

    localparam int STAGES = 8;

    // Angles of atan(2^-i) in 2^-16 turns, rounded half away from zero
    localparam logic [15:0] ANGLE [0:15] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
        16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
    };

    // The last iteration's angle rounds to 0, so its direction never reaches the phase. The last
    // stage therefore needs only the sign of y for iteration 14, and no x at all.
    if (ANGLE[2 * STAGES - 1] != 16'd0) begin : g_last_angle
        $fatal(1, "the last stage assumes that the last CORDIC angle is 0");
    end

    logic signed [19:0] x_stage [0:STAGES-2];
    logic signed [19:0] y_stage [0:STAGES-2];
    logic        [15:0] z_stage [0:STAGES];
    logic               last_negative;  // sign of y before iteration 14

    // QUADRANT FOLD
    // The angle only ever accumulates mod 2^16, so a start angle comes out added to the phase.
    logic signed [19:0] wide_i;
    logic signed [19:0] wide_q;

    assign wide_i = 20'(in_i);
    assign wide_q = 20'(in_q);

    logic first_clk;

    pma_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_stage[0] <= '0;
            y_stage[0] <= '0;
            z_stage[0] <= '0;
        end else if (in_i < 0) begin
            x_stage[0] <= -wide_i;
            y_stage[0] <= -wide_q;
            z_stage[0] <= in_angle ^ 16'h8000;
        end else begin
            x_stage[0] <= wide_i;
            y_stage[0] <= wide_q;
            z_stage[0] <= in_angle;
        end
    end

    // ITERATIONS, TWO PER STAGE
    for (genvar s = 0; s < STAGES - 1; s++) begin : g_stage
        localparam int FIRST = 2 * s;
        localparam int SECOND = 2 * s + 1;

        logic signed [19:0] x_mid;
        logic signed [19:0] y_mid;
        logic        [15:0] z_mid;
        logic signed [19:0] x_next;
        logic signed [19:0] y_next;
        logic        [15:0] z_next;

        always_comb begin
            if (!y_stage[s][19]) begin
                x_mid = x_stage[s] + (y_stage[s] >>> FIRST);
                y_mid = y_stage[s] - (x_stage[s] >>> FIRST);
                z_mid = z_stage[s] + ANGLE[FIRST];
            end else begin
                x_mid = x_stage[s] - (y_stage[s] >>> FIRST);
                y_mid = y_stage[s] + (x_stage[s] >>> FIRST);
                z_mid = z_stage[s] - ANGLE[FIRST];
            end

            if (!y_mid[19]) begin
                x_next = x_mid + (y_mid >>> SECOND);
                y_next = y_mid - (x_mid >>> SECOND);
                z_next = z_mid + ANGLE[SECOND];
            end else begin
                x_next = x_mid - (y_mid >>> SECOND);
                y_next = y_mid + (x_mid >>> SECOND);
                z_next = z_mid - ANGLE[SECOND];
            end
        end

        logic stage_clk;

        pma_clock_gate u_stage_gate (
            .clk         (clk),
            .enable      (stage_valid[s]),
            .test_enable (test_enable),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk or negedge rst_n) begin
            if (!rst_n) begin
                z_stage[s + 1] <= '0;
            end else begin
                z_stage[s + 1] <= z_next;
            end
        end

        if (s < STAGES - 2) begin : g_vector
            always_ff @(posedge stage_clk or negedge rst_n) begin
                if (!rst_n) begin
                    x_stage[s + 1] <= '0;
                    y_stage[s + 1] <= '0;
                end else begin
                    x_stage[s + 1] <= x_next;
                    y_stage[s + 1] <= y_next;
                end
            end
        end else begin : g_sign
            always_ff @(posedge stage_clk or negedge rst_n) begin
                if (!rst_n) begin
                    last_negative <= 1'b0;
                end else begin
                    last_negative <= y_next[19];
                end
            end
        end
    end

    // LAST STAGE
    logic last_clk;

    pma_clock_gate u_last_gate (
        .clk         (clk),
        .enable      (stage_valid[STAGES - 1]),
        .test_enable (test_enable),
        .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk or negedge rst_n) begin
        if (!rst_n) begin
            z_stage[STAGES] <= '0;
        end else if (last_negative) begin
            z_stage[STAGES] <= z_stage[STAGES - 1] - ANGLE[2 * STAGES - 2];
        end else begin
            z_stage[STAGES] <= z_stage[STAGES - 1] + ANGLE[2 * STAGES - 2];
        end
    end

    assign phase = z_stage[STAGES];

endmodule
