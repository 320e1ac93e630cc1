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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_sum <= '0;
            sum_valid <= 1'b0;
            sum_stream <= '0;
        end else begin
            stream_sum <= snapshots[select];
            sum_valid <= load;
            sum_stream <= select;
        end
    end

    // STATE RING

    // The previous S, C1 and C2 of the eight streams rotate by one place per stream. Each stream's
    // state is then at the head when its sum arrives, without any address decoding.
    logic [7:0][30:0] ring_sum;
    logic [7:0][30:0] ring_diff1;
    logic [7:0][30:0] ring_diff2;
    logic [30:0]      diff1;
    logic [30:0]      diff2;
    logic             ring_clk;

    assign diff1 = stream_sum - ring_sum[0];
    assign diff2 = diff1 - ring_diff1[0];

    pma_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (test_enable),
        .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_sum <= '0;
            ring_diff1 <= '0;
            ring_diff2 <= '0;
        end else begin
            for (int k = 0; k < 7; k++) begin
                ring_sum[k] <= ring_sum[k+1];
                ring_diff1[k] <= ring_diff1[k+1];
                ring_diff2[k] <= ring_diff2[k+1];
            end
            ring_sum[7] <= stream_sum;
            ring_diff1[7] <= diff1;
            ring_diff2[7] <= diff2;
        end
    end

    // THIRD DIFFERENCE

    logic [30:0] diff2_new;
    logic [30:0] diff2_old;
    logic [30:0] diff3;
    logic        diff_valid;
    logic [2:0]  diff_stream;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diff2_new <= '0;
            diff2_old <= '0;
            diff_valid <= 1'b0;
            diff_stream <= '0;
        end else begin
            diff2_new <= diff2;
            diff2_old <= ring_diff2[0];
            diff_valid <= sum_valid;
            diff_stream <= sum_stream;
        end
    end

    assign diff3 = diff2_new - diff2_old;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
            result_valid <= 1'b0;
            result_stream <= '0;
        end else begin
            result <= diff3[30:13];
            result_valid <= diff_valid;
            result_stream <= diff_stream;
        end
    end

endmodule
