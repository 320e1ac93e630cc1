// Phase-meter tile with four channel lanes and their shared comb and loop.

module pma_tile #(
    parameter int SINE_DEPTH = 256
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [47:0] in_sample,
    input  logic        in_valid,
    input  logic        in_frame_last,
    input  logic [23:0] in_master_phase,
    input  logic        in_hold,
    input  logic [15:0] in_kp,
    input  logic [15:0] in_ki,
    output logic        res_valid,
    output logic [1:0]  res_lane,
    output logic [17:0] res_i,
    output logic [17:0] res_q,
    output logic [23:0] res_phase,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    logic test_enable;

    assign test_enable = scan_en;

    // Chains are stitched in the layout.
    assign scan_out = '0;

    // INPUT REGISTER

    logic [47:0] input_sample;
    logic        input_valid;
    logic        input_last;
    logic [23:0] input_master;
    logic        input_hold;
    logic [15:0] input_kp;
    logic [15:0] input_ki;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_sample <= '0;
            input_valid <= 1'b0;
            input_last <= 1'b0;
            input_master <= '0;
            input_hold <= 1'b0;
            input_kp <= '0;
            input_ki <= '0;
        end else begin
            input_sample <= in_sample;
            input_valid <= in_valid;
            input_last <= in_frame_last;
            input_master <= in_master_phase;
            input_hold <= in_hold;
            input_kp <= in_kp;
            input_ki <= in_ki;
        end
    end

    logic frame_end;

    assign frame_end = input_valid & input_last;

    // FRAME POSITION

    logic [4:0] position;  // of the sample in the input register
    logic       position_clk;
    logic       at_sample16;
    logic       at_sample24;

    pma_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (input_valid),
        .test_enable (test_enable),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
        end else if (input_last) begin
            position <= '0;
        end else begin
            position <= position + 5'd1;
        end
    end

    assign at_sample16 = position == 5'd16;
    assign at_sample24 = position == 5'd24;

    // FRAME SEQUENCER

    // Step 1 is the cycle in which the lane registers hold the frame's last sample.
    localparam logic [4:0] LAST_STEP = 5'd23;

    logic [4:0] step;
    logic       comb_load;
    logic       result_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else if (frame_end) begin
            step <= 5'd1;
        end else if (step == '0 || step == LAST_STEP) begin
            step <= '0;
        end else begin
            step <= step + 5'd1;
        end
    end

    // Comb on steps 8 to 15, results on steps 20 to 23.
    assign comb_load = step[4:3] == 2'b01;
    assign result_load = step[4:2] == 3'b101;

    // Frames are 32 cycles or more apart, so a sequence ends before the next frame's last sample.
    sequence_fits: assert property (@(posedge clk) disable iff (!rst_n) frame_end |-> step == '0);

    // LANES

    logic [3:0]       commit;
    logic [3:0][23:0] staged_frequency;
    logic [7:0][30:0] snapshots;
    logic [3:0][23:0] report_phase;

    for (genvar l = 0; l < 4; l++) begin : g_lane
        pma_lane #(
            .SINE_DEPTH (SINE_DEPTH)
        ) u_lane (
            .clk              (clk),
            .rst_n            (rst_n),
            .test_enable      (test_enable),
            .sample           (input_sample[12*l +: 12]),
            .valid            (input_valid),
            .frame_last       (input_last),
            .master_phase     (input_master),
            .hold             (input_hold),
            .at_sample16      (at_sample16),
            .at_sample24      (at_sample24),
            .staged_frequency (staged_frequency[l]),
            .commit           (commit[l]),
            .snapshot_i       (snapshots[2*l]),
            .snapshot_q       (snapshots[2*l+1]),
            .report_phase     (report_phase[l])
        );
    end

    // COMB

    logic        comb_valid;
    logic [2:0]  comb_stream;
    logic [17:0] comb_result;

    pma_comb u_comb (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .snapshots     (snapshots),
        .load          (comb_load),
        .select        (step[2:0]),
        .result_valid  (comb_valid),
        .result_stream (comb_stream),
        .result        (comb_result)
    );

    // LOOP

    pma_tile_loop u_loop (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .gain_load        (frame_end),
        .kp               (input_kp),
        .ki               (input_ki),
        .error_valid      (comb_valid & comb_stream[0]),
        .error_lane       (comb_stream[2:1]),
        .error            (comb_result),
        .commit           (commit),
        .staged_frequency (staged_frequency)
    );

    // RESULT QUEUES

    // Lanes enter at slot 3 and leave from slot 0 in lane order.
    logic [3:0][17:0] queue_i;
    logic [3:0][17:0] queue_q;
    logic             queue_i_clk;
    logic             queue_q_clk;

    pma_clock_gate u_queue_i_gate (
        .clk         (clk),
        .enable      ((comb_valid & ~comb_stream[0]) | result_load),
        .test_enable (test_enable),
        .gated_clk   (queue_i_clk)
    );

    pma_clock_gate u_queue_q_gate (
        .clk         (clk),
        .enable      ((comb_valid & comb_stream[0]) | result_load),
        .test_enable (test_enable),
        .gated_clk   (queue_q_clk)
    );

    always_ff @(posedge queue_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_i <= '0;
        end else begin
            for (int l = 0; l < 3; l++) begin
                queue_i[l] <= queue_i[l+1];
            end
            queue_i[3] <= comb_result;
        end
    end

    always_ff @(posedge queue_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_q <= '0;
        end else begin
            for (int l = 0; l < 3; l++) begin
                queue_q[l] <= queue_q[l+1];
            end
            queue_q[3] <= comb_result;
        end
    end

    // RESULT REGISTER

    logic result_clk;

    pma_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= result_load;
        end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_lane <= '0;
            res_i <= '0;
            res_q <= '0;
            res_phase <= '0;
        end else begin
            res_lane <= step[1:0];
            res_i <= queue_i[0];
            res_q <= queue_q[0];
            res_phase <= report_phase[step[1:0]];
        end
    end

endmodule
