// Tile whose frame ends come at least 24 cycles apart, as its sequencer assumes.

module pma_tile_framed (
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

    // FRAME SPACING

    // A frame end that would restart the sequencer before step 0 is passed on as a plain
    // sample. Every input sequence that keeps the rule passes unchanged.
    localparam logic [4:0] SPACING = 5'd23;

    logic [4:0] since;  // edges since the last frame end, up to SPACING
    logic       allowed;
    logic       frame_last;

    assign allowed = since == SPACING;
    assign frame_last = in_frame_last & (allowed | ~in_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since <= SPACING;
        end else if (in_valid & frame_last) begin
            since <= 5'd1;
        end else if (!allowed) begin
            since <= since + 5'd1;
        end
    end

    pma_tile u_tile (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_sample       (in_sample),
        .in_valid        (in_valid),
        .in_frame_last   (frame_last),
        .in_master_phase (in_master_phase),
        .in_hold         (in_hold),
        .in_kp           (in_kp),
        .in_ki           (in_ki),
        .res_valid       (res_valid),
        .res_lane        (res_lane),
        .res_i           (res_i),
        .res_q           (res_q),
        .res_phase       (res_phase),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

endmodule
