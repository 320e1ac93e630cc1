// CIC comb shared by the eight streams of a tile.

module pma_comb (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic [7:0][30:0] snapshots,     // stream 2l is I of lane l, 2l+1 its Q
    input  logic             load,
    input  logic [2:0]       select,
    output logic             result_valid,
    output logic [2:0]       result_stream,
    output logic [17:0]      result
);

    // STREAM SELECT

    logic [30:0] stream_sum;  // S[m]
    logic        sum_valid;
    logic [2:0]  sum_stream;
    logic        sum_clk;

    pma_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= load;
        end
    end

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_sum <= '0;
            sum_stream <= '0;
        end else begin
            stream_sum <= snapshots[select];
            sum_stream <= select;
        end
    end

    // STATE RINGS

    // The previous S, C1 and C2 of streams r and r+4 share ring r of two places, which turns only
    // when one of its streams comes. Each stream's state is then at the ring's head when its sum
    // arrives, and only a quarter of the state is clocked per stream.
    logic [3:0][1:0][30:0] ring_sum;
    logic [3:0][1:0][30:0] ring_diff1;
    logic [3:0][1:0][30:0] ring_diff2;
    logic [1:0]            head;
    logic [30:0]           diff1;
    logic [30:0]           diff2;

    assign head = sum_stream[1:0];
    assign diff1 = stream_sum - ring_sum[head][0];
    assign diff2 = diff1 - ring_diff1[head][0];

    for (genvar r = 0; r < 4; r++) begin : g_ring
        logic ring_clk;

        pma_clock_gate u_ring_gate (
            .clk         (clk),
            .enable      (sum_valid & (head == 2'(r))),
            .test_enable (test_enable),
            .gated_clk   (ring_clk)
        );

        always_ff @(posedge ring_clk or negedge rst_n) begin
            if (!rst_n) begin
                ring_sum[r] <= '0;
                ring_diff1[r] <= '0;
                ring_diff2[r] <= '0;
            end else begin
                ring_sum[r] <= {stream_sum, ring_sum[r][1]};
                ring_diff1[r] <= {diff1, ring_diff1[r][1]};
                ring_diff2[r] <= {diff2, ring_diff2[r][1]};
            end
        end
    end

    // THIRD DIFFERENCE

    logic [30:0] diff2_new;
    logic [30:0] diff2_old;
    logic [30:0] diff3;
    logic        diff_valid;
    logic [2:0]  diff_stream;
    logic        diff_clk;

    pma_clock_gate u_diff_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (test_enable),
        .gated_clk   (diff_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diff_valid <= 1'b0;
        end else begin
            diff_valid <= sum_valid;
        end
    end

    always_ff @(posedge diff_clk or negedge rst_n) begin
        if (!rst_n) begin
            diff2_new <= '0;
            diff2_old <= '0;
            diff_stream <= '0;
        end else begin
            diff2_new <= diff2;
            diff2_old <= ring_diff2[head][0];
            diff_stream <= sum_stream;
        end
    end

    assign diff3 = diff2_new - diff2_old;

    // RESULT

    logic result_clk;

    pma_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (diff_valid),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= diff_valid;
        end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
            result_stream <= '0;
        end else begin
            result <= diff3[30:13];
            result_stream <= diff_stream;
        end
    end

endmodule
