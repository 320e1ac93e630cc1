// PI loop of a tile, shared by its four lanes.

module pma_tile_loop (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             gain_load,
    input  logic [15:0]      kp,
    input  logic [15:0]      ki,
    input  logic             error_valid,
    input  logic [1:0]       error_lane,
    input  logic [17:0]      error,            // filtered Q of the lane
    input  logic [3:0]       commit,
    output logic [3:0][23:0] staged_frequency  // F' per lane
);

    // GAINS

    logic signed [15:0] gain_p;
    logic signed [15:0] gain_i;
    logic               gain_clk;

    pma_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (gain_load),
        .test_enable (test_enable),
        .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_p <= '0;
            gain_i <= '0;
        end else begin
            gain_p <= kp;
            gain_i <= ki;
        end
    end

    // PARTIAL PRODUCTS

    // The 16x18 products are split at error bit 9 to keep each stage inside the clock.
    logic signed [8:0]  error_high;
    logic signed [9:0]  error_low;
    logic signed [24:0] partial_p_high;
    logic signed [24:0] partial_p_low;
    logic signed [24:0] partial_i_high;
    logic signed [24:0] partial_i_low;
    logic               partial_valid;
    logic [1:0]         partial_lane;

    assign error_high = error[17:9];
    assign error_low = {1'b0, error[8:0]};

    logic               partial_clk;

    pma_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (error_valid),
        .test_enable (test_enable),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= error_valid;
        end
    end

    always_ff @(posedge partial_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_p_high <= '0;
            partial_p_low <= '0;
            partial_i_high <= '0;
            partial_i_low <= '0;
            partial_lane <= '0;
        end else begin
            partial_p_high <= gain_p * error_high;
            partial_p_low <= gain_p * error_low;
            partial_i_high <= gain_i * error_high;
            partial_i_low <= gain_i * error_low;
            partial_lane <= error_lane;
        end
    end

    // PRODUCTS

    logic signed [33:0] product_p;
    logic signed [33:0] product_i;
    logic               product_valid;
    logic [1:0]         product_lane;

    logic               product_clk;

    pma_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= partial_valid;
        end
    end

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_p <= '0;
            product_i <= '0;
            product_lane <= '0;
        end else begin
            product_p <= (34'(partial_p_high) <<< 9) + 34'(partial_p_low);
            product_i <= (34'(partial_i_high) <<< 9) + 34'(partial_i_low);
            product_lane <= partial_lane;
        end
    end

    // INTEGRATOR UPDATE

    // G is kept in 39 bits, because the clamp holds it within [-2^38, 2^38-1].
    logic [3:0][38:0]   integrator;
    logic signed [38:0] integrator_old;
    logic signed [39:0] integrator_sum;
    logic signed [38:0] integrator_clamped;
    logic signed [38:0] update_integrator;
    logic signed [33:0] update_product_p;
    logic               update_valid;

    assign integrator_old = integrator[product_lane];
    assign integrator_sum = 40'(integrator_old) + 40'(product_i);

    always_comb begin
        if (integrator_sum[39] == integrator_sum[38]) begin
            integrator_clamped = integrator_sum[38:0];
        end else if (integrator_sum[39]) begin
            integrator_clamped = {1'b1, 38'd0};
        end else begin
            integrator_clamped = {1'b0, {38{1'b1}}};
        end
    end

    logic               update_clk;

    pma_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (test_enable),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= product_valid;
        end
    end

    always_ff @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_integrator <= '0;
            update_product_p <= '0;
        end else begin
            update_integrator <= integrator_clamped;
            update_product_p <= product_p;
        end
    end

    // FREQUENCY UPDATE

    logic signed [39:0] frequency_sum;
    logic signed [24:0] frequency_shifted;
    logic signed [23:0] frequency_saturated;

    assign frequency_sum = 40'(update_integrator) + 40'(update_product_p);
    assign frequency_shifted = frequency_sum[39:15];

    always_comb begin
        if (frequency_shifted[24] == frequency_shifted[23]) begin
            frequency_saturated = frequency_shifted[23:0];
        end else if (frequency_shifted[24]) begin
            frequency_saturated = {1'b1, 23'd0};
        end else begin
            frequency_saturated = {1'b0, {23{1'b1}}};
        end
    end

    // STAGING

    // Lanes arrive in order 0 to 3 and shift down, so after the fourth entry slot l holds lane l.
    logic [3:0][38:0] staged_integrator;
    logic             staging_clk;

    pma_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (update_valid),
        .test_enable (test_enable),
        .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_integrator <= '0;
            staged_frequency <= '0;
        end else begin
            for (int l = 0; l < 3; l++) begin
                staged_integrator[l] <= staged_integrator[l+1];
                staged_frequency[l] <= staged_frequency[l+1];
            end
            staged_integrator[3] <= update_integrator;
            staged_frequency[3] <= frequency_saturated;
        end
    end

    // COMMIT

    for (genvar l = 0; l < 4; l++) begin : g_lane
        logic [38:0] committed;
        logic        commit_clk;

        pma_clock_gate u_commit_gate (
            .clk         (clk),
            .enable      (commit[l]),
            .test_enable (test_enable),
            .gated_clk   (commit_clk)
        );

        always_ff @(posedge commit_clk or negedge rst_n) begin
            if (!rst_n) begin
                committed <= '0;
            end else begin
                committed <= staged_integrator[l];
            end
        end

        assign integrator[l] = committed;
    end

endmodule
