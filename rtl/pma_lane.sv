// One channel lane: NCO, mixer and CIC integrators.

module pma_lane #(
    parameter int SINE_DEPTH = 256
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic signed [11:0] sample,
    input  logic               valid,
    input  logic               frame_last,
    input  logic [23:0]        master_phase,
    input  logic               hold,
    input  logic               at_sample16,
    input  logic               at_sample24,
    input  logic [23:0]        staged_frequency,  // F' from the tile loop
    output logic               commit,
    output logic [30:0]        snapshot_i,        // S[m] of the I integrators
    output logic [30:0]        snapshot_q,
    output logic [23:0]        report_phase       // R[m] for the tile result
);

    localparam int INDEX_BITS = $clog2(SINE_DEPTH);

    // LANE REGISTER

    logic signed [11:0] lane_sample;
    logic               lane_valid;
    logic               lane_last;
    logic [23:0]        lane_master;
    logic               lane_hold;
    logic               lane_at16;
    logic               lane_at24;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_sample <= '0;
            lane_valid <= 1'b0;
            lane_last <= 1'b0;
            lane_master <= '0;
            lane_hold <= 1'b0;
            lane_at16 <= 1'b0;
            lane_at24 <= 1'b0;
        end else begin
            lane_sample <= sample;
            lane_valid <= valid;
            lane_last <= frame_last;
            lane_master <= master_phase;
            lane_hold <= hold;
            lane_at16 <= at_sample16;
            lane_at24 <= at_sample24;
        end
    end

    // NCO

    logic [31:0] nco_offset;     // P, whole turns in 31:24
    logic [23:0] nco_frequency;  // F
    logic [23:0] nco_step;
    logic        offset_clk;
    logic        frequency_clk;

    // On the commit sample P already steps by the new F', ahead of the F register.
    assign commit = lane_valid & lane_at24 & ~lane_hold;
    assign nco_step = commit ? staged_frequency : nco_frequency;

    pma_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (lane_valid),
        .test_enable (test_enable),
        .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_offset <= '0;
        end else begin
            nco_offset <= nco_offset + {{8{nco_step[23]}}, nco_step};
        end
    end

    pma_clock_gate u_frequency_gate (
        .clk         (clk),
        .enable      (commit),
        .test_enable (test_enable),
        .gated_clk   (frequency_clk)
    );

    always_ff @(posedge frequency_clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_frequency <= '0;
        end else begin
            nco_frequency <= staged_frequency;
        end
    end

    // OFFSET PHASE AT THE GROUP DELAY

    logic [31:0] group_offset;
    logic [23:0] captured_phase;
    logic [23:0] previous_phase;
    logic        capture_clk;
    logic        report_clk;

    assign group_offset = nco_offset + {{9{nco_frequency[23]}}, nco_frequency[23:1]};

    // Three copies are needed because the next frame's capture can land before this frame's
    // report has left the tile.
    pma_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (lane_valid & lane_at16),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            captured_phase <= '0;
            previous_phase <= '0;
        end else begin
            captured_phase <= group_offset[31:8];
            previous_phase <= captured_phase;
        end
    end

    pma_clock_gate u_report_gate (
        .clk         (clk),
        .enable      (lane_valid & lane_last),
        .test_enable (test_enable),
        .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            report_phase <= '0;
        end else begin
            report_phase <= previous_phase;
        end
    end

    // THETA STAGE

    logic [23:0]               theta;
    logic [INDEX_BITS+1:0]     theta_top;
    logic signed [11:0]        theta_sample;
    logic                      theta_valid;
    logic                      theta_last;

    assign theta = lane_master + nco_offset[23:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta_top <= '0;
            theta_sample <= '0;
            theta_valid <= 1'b0;
            theta_last <= 1'b0;
        end else begin
            theta_top <= theta[23:22-INDEX_BITS];
            theta_sample <= lane_sample;
            theta_valid <= lane_valid;
            theta_last <= lane_last;
        end
    end

    // SINE TABLE

    logic [1:0]            quadrant;
    logic [INDEX_BITS-1:0] table_index;
    logic [INDEX_BITS-1:0] sine_index;
    logic [INDEX_BITS-1:0] cosine_index;
    logic [10:0]           sine_magnitude;
    logic [10:0]           cosine_magnitude;
    logic signed [11:0]    sine_entry;
    logic signed [11:0]    cosine_entry;
    logic signed [11:0]    cosine;
    logic signed [11:0]    negated_sine;

    assign quadrant = theta_top[INDEX_BITS+1:INDEX_BITS];
    assign table_index = theta_top[INDEX_BITS-1:0];

    // Flipping every index bit gives D-1-k.
    assign sine_index = table_index ^ {INDEX_BITS{quadrant[0]}};
    assign cosine_index = table_index ^ {INDEX_BITS{~quadrant[0]}};

    pma_sine_rom #(
        .SINE_DEPTH (SINE_DEPTH)
    ) u_sine_rom (
        .index (sine_index),
        .value (sine_magnitude)
    );

    pma_sine_rom #(
        .SINE_DEPTH (SINE_DEPTH)
    ) u_cosine_rom (
        .index (cosine_index),
        .value (cosine_magnitude)
    );

    assign sine_entry = {1'b0, sine_magnitude};
    assign cosine_entry = {1'b0, cosine_magnitude};

    // Q is formed with the negated sine, whose sign is folded in here.
    assign cosine = (quadrant[1] ^ quadrant[0]) ? -cosine_entry : cosine_entry;
    assign negated_sine = quadrant[1] ? sine_entry : -sine_entry;

    logic signed [11:0] trig_sample;
    logic signed [11:0] trig_cosine;
    logic signed [11:0] trig_negated_sine;
    logic               trig_valid;
    logic               trig_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trig_sample <= '0;
            trig_cosine <= '0;
            trig_negated_sine <= '0;
            trig_valid <= 1'b0;
            trig_last <= 1'b0;
        end else begin
            trig_sample <= theta_sample;
            trig_cosine <= cosine;
            trig_negated_sine <= negated_sine;
            trig_valid <= theta_valid;
            trig_last <= theta_last;
        end
    end

    // MIXER

    logic signed [23:0] product_i;
    logic signed [23:0] product_q;
    logic signed [15:0] mix_i;
    logic signed [15:0] mix_q;
    logic               mix_valid;
    logic               mix_last;

    assign product_i = trig_sample * trig_cosine + 24'sd128;
    assign product_q = trig_sample * trig_negated_sine + 24'sd128;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_i <= '0;
            mix_q <= '0;
            mix_valid <= 1'b0;
            mix_last <= 1'b0;
        end else begin
            mix_i <= product_i[23:8];
            mix_q <= product_q[23:8];
            mix_valid <= trig_valid;
            mix_last <= trig_last;
        end
    end

    // CIC INTEGRATORS

    // Each integrator advances one cycle after the one before it, on the delayed valid.
    logic [30:0] acc1_i;
    logic [30:0] acc1_q;
    logic [30:0] acc2_i;
    logic [30:0] acc2_q;
    logic [30:0] acc3_i;
    logic [30:0] acc3_q;
    logic [30:0] acc3_next_i;
    logic [30:0] acc3_next_q;
    logic        acc1_valid;
    logic        acc1_last;
    logic        acc2_valid;
    logic        acc2_last;
    logic        acc1_clk;
    logic        acc2_clk;
    logic        acc3_clk;
    logic        snapshot_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc1_valid <= 1'b0;
            acc1_last <= 1'b0;
            acc2_valid <= 1'b0;
            acc2_last <= 1'b0;
        end else begin
            acc1_valid <= mix_valid;
            acc1_last <= mix_last;
            acc2_valid <= acc1_valid;
            acc2_last <= acc1_last;
        end
    end

    pma_clock_gate u_acc1_gate (
        .clk         (clk),
        .enable      (mix_valid),
        .test_enable (test_enable),
        .gated_clk   (acc1_clk)
    );

    always_ff @(posedge acc1_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc1_i <= '0;
            acc1_q <= '0;
        end else begin
            acc1_i <= acc1_i + {{15{mix_i[15]}}, mix_i};
            acc1_q <= acc1_q + {{15{mix_q[15]}}, mix_q};
        end
    end

    pma_clock_gate u_acc2_gate (
        .clk         (clk),
        .enable      (acc1_valid),
        .test_enable (test_enable),
        .gated_clk   (acc2_clk)
    );

    always_ff @(posedge acc2_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc2_i <= '0;
            acc2_q <= '0;
        end else begin
            acc2_i <= acc2_i + acc1_i;
            acc2_q <= acc2_q + acc1_q;
        end
    end

    assign acc3_next_i = acc3_i + acc2_i;
    assign acc3_next_q = acc3_q + acc2_q;

    pma_clock_gate u_acc3_gate (
        .clk         (clk),
        .enable      (acc2_valid),
        .test_enable (test_enable),
        .gated_clk   (acc3_clk)
    );

    always_ff @(posedge acc3_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc3_i <= '0;
            acc3_q <= '0;
        end else begin
            acc3_i <= acc3_next_i;
            acc3_q <= acc3_next_q;
        end
    end

    // SNAPSHOT FOR THE COMB

    pma_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (acc2_valid & acc2_last),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_i <= '0;
            snapshot_q <= '0;
        end else begin
            snapshot_i <= acc3_next_i;
            snapshot_q <= acc3_next_q;
        end
    end

endmodule
