// Actuator datapath from the issue register to the command port.

module pma_actuator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,

    // Issue register
    input  logic               issue_valid,
    input  logic               issue_first,
    input  logic               issue_last,
    input  logic [3:0]         issue_channel,
    input  logic signed [17:0] issue_i,
    input  logic signed [17:0] issue_q,
    input  logic        [15:0] issue_offset,

    // Late offset register in the collector
    output logic               late_read,
    output logic [3:0]         late_channel,
    input  logic        [23:0] late_offset,

    // Frame settings
    input  logic               frame_hold,
    input  logic [15:0]        frame_restart,
    input  logic [255:0]       frame_setpoints,
    input  logic signed [15:0] frame_kp,
    input  logic signed [15:0] frame_ki,
    input  logic signed [15:0] frame_cmd_high,
    input  logic signed [15:0] frame_cmd_low,
    input  logic               frame_bank,

    // Relative phase for the trace
    output logic               trace_valid,
    output logic               trace_last,
    output logic [3:0]         trace_channel,
    output logic [15:0]        trace_relative,

    output logic [15:0]        record_valid,

    output logic [15:0]        cmd_data,
    output logic [3:0]         cmd_channel,
    output logic               cmd_valid
);

    localparam int DEPTH = 9;

    // SIDEBAND ALONGSIDE THE CORDIC
    logic        side_valid   [DEPTH];
    logic        side_first   [DEPTH];
    logic        side_last    [DEPTH];
    logic [3:0]  side_channel [DEPTH];
    logic [DEPTH-2:0] stage_valid;

    for (genvar j = 0; j < DEPTH - 1; j++) begin : g_stage_valid
        assign stage_valid[j] = side_valid[j];
    end

    // CORDIC AND PHASE SUM
    // The offset phase enters as the CORDIC's start angle, so the sum s = phi + R leaves it. Each
    // stage loads only with the valid that travels beside it.
    logic [15:0] phase_sum;

    pma_cordic u_cordic (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (issue_valid),
        .stage_valid (stage_valid),
        .in_i        (issue_i),
        .in_q        (issue_q),
        .in_angle    (issue_offset),
        .phase       (phase_sum)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < DEPTH; j++) begin
                side_valid[j] <= 1'b0;
                side_first[j] <= 1'b0;
                side_last[j] <= 1'b0;
                side_channel[j] <= '0;
            end
        end else begin
            side_valid[0] <= issue_valid;
            side_first[0] <= issue_first;
            side_last[0] <= issue_last;
            side_channel[0] <= issue_channel;
            for (int j = 1; j < DEPTH; j++) begin
                side_valid[j] <= side_valid[j - 1];
                side_first[j] <= side_first[j - 1];
                side_last[j] <= side_last[j - 1];
                side_channel[j] <= side_channel[j - 1];
            end
        end
    end

    // STATE RECORDS
    logic        [23:0] prev_offset;
    logic        [31:0] prev_unwrapped;
    logic signed [30:0] prev_integrator;
    logic        [15:0] prev_command;

    logic               sum_valid;
    logic [3:0]         sum_channel;
    logic               unwrap_valid;
    logic [3:0]         unwrap_channel;
    logic        [23:0] unwrap_offset;
    logic        [31:0] unwrap_value;
    logic               write_high;
    logic [3:0]         write_high_channel;
    logic signed [30:0] integrator_next;
    logic        [15:0] command_next;

    // The low half is read with the CORDIC's sixth stage so that it arrives with the phase. The
    // high half is read four cycles later, in time for the integrator.
    pma_state_store u_state (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .read_low           (side_valid[DEPTH - 4]),
        .read_low_channel   (side_channel[DEPTH - 4]),
        .read_high          (sum_valid),
        .read_high_channel  (sum_channel),
        .read_bank          (frame_bank),
        .prev_offset        (prev_offset),
        .prev_unwrapped     (prev_unwrapped),
        .prev_integrator    (prev_integrator),
        .prev_command       (prev_command),
        .write_low          (unwrap_valid),
        .write_low_channel  (unwrap_channel),
        .write_offset       (unwrap_offset),
        .write_unwrapped    (unwrap_value),
        .write_high         (write_high),
        .write_high_channel (write_high_channel),
        .write_integrator   (integrator_next),
        .write_command      (command_next),
        .write_bank         (~frame_bank),
        .record_valid       (record_valid)
    );

    // UNWRAP STEP
    // D is the exact advance of the lane offset over the frame. U_prev takes it whole, and the step r
    // is the change of the CORDIC phase alone, since U_prev[15:0] is the last frame's s.
    logic [23:0] advance;
    logic        sum_first;
    logic        sum_last;
    logic [15:0] sum_value;
    logic [15:0] sum_step;
    logic [31:0] sum_base;
    logic [23:0] sum_offset;
    logic        sum_restart;  // H starts from 0
    logic        sum_follow;   // U follows the unwrap
    logic        sum_had_record;

    // The late offset register loads a cycle ahead, so it holds the channel that leaves the CORDIC
    assign late_read = side_valid[DEPTH - 2];
    assign late_channel = side_channel[DEPTH - 2];
    assign advance = late_offset - prev_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
            sum_last <= 1'b0;
            sum_channel <= '0;
        end else begin
            sum_valid <= side_valid[DEPTH - 1];
            sum_first <= side_first[DEPTH - 1];
            sum_last <= side_last[DEPTH - 1];
            sum_channel <= side_channel[DEPTH - 1];
        end
    end

    logic sum_clk;

    pma_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (side_valid[DEPTH - 1]),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_value <= '0;
            sum_step <= '0;
            sum_base <= '0;
            sum_offset <= '0;
            sum_restart <= 1'b0;
            sum_follow <= 1'b0;
            sum_had_record <= 1'b0;
        end else begin
            sum_value <= phase_sum;
            sum_step <= phase_sum - prev_unwrapped[15:0] - advance[15:0];
            sum_base <= prev_unwrapped + {{8{advance[23]}}, advance};
            sum_offset <= late_offset;
            sum_restart <= ~record_valid[side_channel[DEPTH - 1]] | frame_restart[side_channel[DEPTH - 1]];
            // A restart of the reference clears only its integrator
            sum_follow <= record_valid[side_channel[DEPTH - 1]]
                        & (side_first[DEPTH - 1] | ~frame_restart[side_channel[DEPTH - 1]]);
            sum_had_record <= record_valid[side_channel[DEPTH - 1]];
        end
    end

    // UNWRAP ACCUMULATE
    // A channel that starts again takes the reference's U of this frame, moved to its own phase
    // within half a turn. The reference, issued first, takes its measured phase.
    logic        unwrap_first;
    logic        unwrap_last;
    logic        unwrap_restart;
    logic        unwrap_had_record;
    logic [15:0] unwrap_setpoint;
    logic [31:0] reference_unwrapped;
    logic [31:0] reference_now;
    logic [15:0] start_step;

    // This frame's reference U, in the unwrap register for one cycle and held after that
    assign reference_now = unwrap_first ? unwrap_value : reference_unwrapped;
    assign start_step = sum_value - reference_now[15:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unwrap_valid <= 1'b0;
            unwrap_first <= 1'b0;
            unwrap_last <= 1'b0;
            unwrap_channel <= '0;
        end else begin
            unwrap_valid <= sum_valid;
            unwrap_first <= sum_first;
            unwrap_last <= sum_last;
            unwrap_channel <= sum_channel;
        end
    end

    logic unwrap_clk;

    pma_clock_gate u_unwrap_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (test_enable),
        .gated_clk   (unwrap_clk)
    );

    always_ff @(posedge unwrap_clk or negedge rst_n) begin
        if (!rst_n) begin
            unwrap_offset <= '0;
            unwrap_value <= '0;
            unwrap_restart <= 1'b0;
            unwrap_had_record <= 1'b0;
            unwrap_setpoint <= '0;
        end else begin
            unwrap_offset <= sum_offset;
            if (sum_follow) begin
                unwrap_value <= sum_base + {{16{sum_step[15]}}, sum_step};
            end else if (sum_first) begin
                unwrap_value <= {{16{sum_value[15]}}, sum_value};
            end else begin
                unwrap_value <= reference_now + {{16{start_step[15]}}, start_step};
            end
            unwrap_restart <= sum_restart;
            unwrap_had_record <= sum_had_record;
            unwrap_setpoint <= frame_setpoints[16 * sum_channel +: 16];
        end
    end

    // REFERENCE SUBTRACTION AND SETPOINT ERROR
    logic        [31:0] error_wide;
    logic               error_fits;
    logic               error_valid;
    logic [3:0]         error_channel;
    logic signed [23:0] error_value;
    logic               error_restart;
    logic               error_had_record;

    // The reference is issued first, so it meets its own unwrapped phase and gets rel = 0
    assign error_wide = {{16{unwrap_setpoint[15]}}, unwrap_setpoint} + reference_now - unwrap_value;
    assign error_fits = (error_wide[31:23] == {9{error_wide[23]}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_unwrapped <= '0;
        end else if (unwrap_valid && unwrap_first) begin
            reference_unwrapped <= unwrap_value;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            error_channel <= '0;
            trace_valid <= 1'b0;
            trace_last <= 1'b0;
        end else begin
            error_valid <= unwrap_valid;
            error_channel <= unwrap_channel;
            trace_valid <= unwrap_valid;
            trace_last <= unwrap_last;
        end
    end

    logic error_clk;

    pma_clock_gate u_error_gate (
        .clk         (clk),
        .enable      (unwrap_valid),
        .test_enable (test_enable),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_value <= '0;
            error_restart <= 1'b0;
            error_had_record <= 1'b0;
            trace_relative <= '0;
        end else begin
            if (error_fits) begin
                error_value <= error_wide[23:0];
            end else if (error_wide[31]) begin
                error_value <= 24'sh800000;
            end else begin
                error_value <= 24'sh7fffff;
            end
            error_restart <= unwrap_restart;
            error_had_record <= unwrap_had_record;
            trace_relative <= unwrap_value[15:0] - reference_now[15:0];
        end
    end

    assign trace_channel = error_channel;

    // PI PRODUCTS
    // Each 16x24 product is split at the gain's byte boundary and summed in the next stage.
    logic               product_valid;
    logic [3:0]         product_channel;
    logic               product_restart;
    logic               product_had_record;
    logic signed [31:0] ki_low_product;
    logic signed [31:0] ki_high_product;
    logic signed [31:0] kp_low_product;
    logic signed [31:0] kp_high_product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_channel <= '0;
        end else begin
            product_valid <= error_valid;
            product_channel <= error_channel;
        end
    end

    logic product_clk;

    pma_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (error_valid),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_restart <= 1'b0;
            product_had_record <= 1'b0;
            ki_low_product <= '0;
            ki_high_product <= '0;
            kp_low_product <= '0;
            kp_high_product <= '0;
        end else begin
            product_restart <= error_restart;
            product_had_record <= error_had_record;
            ki_low_product <= error_value * $signed({1'b0, frame_ki[7:0]});
            ki_high_product <= error_value * $signed(frame_ki[15:8]);
            kp_low_product <= error_value * $signed({1'b0, frame_kp[7:0]});
            kp_high_product <= error_value * $signed(frame_kp[15:8]);
        end
    end

    // INTEGRATOR INPUT
    logic               integrate_valid;
    logic [3:0]         integrate_channel;
    logic signed [30:0] integrate_start;
    logic signed [40:0] integrate_sum;
    logic signed [39:0] integrate_kp_term;
    logic        [15:0] integrate_prev_command;
    logic signed [30:0] integrator_start;

    // A restart or a missing record starts the integrator from zero
    assign integrator_start = product_restart ? 31'sd0 : prev_integrator;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrate_valid <= 1'b0;
            integrate_channel <= '0;
        end else begin
            integrate_valid <= product_valid;
            integrate_channel <= product_channel;
        end
    end

    logic integrate_clk;

    pma_clock_gate u_integrate_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (test_enable),
        .gated_clk   (integrate_clk)
    );

    always_ff @(posedge integrate_clk or negedge rst_n) begin
        if (!rst_n) begin
            integrate_start <= '0;
            integrate_sum <= '0;
            integrate_kp_term <= '0;
            integrate_prev_command <= '0;
        end else begin
            integrate_start <= integrator_start;
            integrate_sum <= 41'(integrator_start) + (41'(ki_high_product) <<< 8) + 41'(ki_low_product);
            integrate_kp_term <= (40'(kp_high_product) <<< 8) + 40'(kp_low_product);
            integrate_prev_command <= product_had_record ? prev_command : 16'd0;
        end
    end

    // INTEGRATOR CLAMP AND COMMAND SUM
    // The integrator is held to the values whose command lies within the frame's range. The flags
    // compare beside the three sums rather than ahead of a single one, to keep the adder's path, so
    // each sum is kept whole and synthesis does not fold the choice in front of one adder.
    logic signed [30:0] clamped;
    logic               total_valid;
    logic [3:0]         total_channel;
    logic signed [40:0] total;
    logic signed [30:0] total_integrator;
    logic        [15:0] total_prev_command;
    logic signed [25:0] integrate_command;
    logic               over_high;
    logic               under_low;
    logic signed [30:0] integrator_high;
    logic signed [30:0] integrator_low;
    (* keep *) logic signed [40:0] sum_within;
    (* keep *) logic signed [40:0] sum_high;
    (* keep *) logic signed [40:0] sum_low;

    assign integrate_command = integrate_sum[40:15];
    assign over_high = integrate_command > 26'(frame_cmd_high);
    assign under_low = integrate_command < 26'(frame_cmd_low);
    assign integrator_high = {frame_cmd_high, 15'h7fff};
    assign integrator_low = {frame_cmd_low, 15'h0000};
    assign sum_within = integrate_sum + 41'(integrate_kp_term);
    assign sum_high = 41'(integrator_high) + 41'(integrate_kp_term);
    assign sum_low = 41'(integrator_low) + 41'(integrate_kp_term);

    always_comb begin
        if (over_high) begin
            clamped = integrator_high;
        end else if (under_low) begin
            clamped = integrator_low;
        end else begin
            clamped = integrate_sum[30:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_valid <= 1'b0;
            total_channel <= '0;
        end else begin
            total_valid <= integrate_valid;
            total_channel <= integrate_channel;
        end
    end

    logic total_clk;

    pma_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (integrate_valid),
        .test_enable (test_enable),
        .gated_clk   (total_clk)
    );

    always_ff @(posedge total_clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= '0;
            total_integrator <= '0;
            total_prev_command <= '0;
        end else begin
            if (over_high) begin
                total <= sum_high;
            end else if (under_low) begin
                total <= sum_low;
            end else begin
                total <= sum_within;
            end
            total_integrator <= frame_hold ? integrate_start : clamped;
            total_prev_command <= integrate_prev_command;
        end
    end

    // LIMIT INTO THE COMMAND PORT
    logic [15:0]        command;
    logic               send;
    logic signed [25:0] total_command;

    assign total_command = total[40:15];

    always_comb begin
        if (total_command > 26'(frame_cmd_high)) begin
            command = frame_cmd_high;
        end else if (total_command < 26'(frame_cmd_low)) begin
            command = frame_cmd_low;
        end else begin
            command = total[30:15];
        end
    end

    assign send = total_valid & ~frame_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            cmd_channel <= '0;
            cmd_data <= '0;
        end else begin
            cmd_valid <= send;
            cmd_channel <= send ? total_channel : 4'd0;
            cmd_data <= send ? command : 16'd0;
        end
    end

    // Under hold no command is sent, so the record keeps the last one that was
    assign write_high = total_valid;
    assign write_high_channel = total_channel;
    assign integrator_next = total_integrator;
    assign command_next = frame_hold ? total_prev_command : command;

endmodule
