// Collector that buffers a frame of tile results and issues them reference first.

module pma_collector (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,

    // Tile result ports, tile t in slice t
    input  logic [3:0]         res_valid,
    input  logic [7:0]         res_lane,
    input  logic [71:0]        res_i,
    input  logic [71:0]        res_q,
    input  logic [95:0]        res_phase,

    input  logic [3:0]         reference_live,
    input  logic [3:0]         reference_frame,

    output logic               issue_start,

    // Issue register
    output logic               issue_valid,
    output logic               issue_first,
    output logic               issue_last,
    output logic [3:0]         issue_channel,
    output logic signed [17:0] issue_i,
    output logic signed [17:0] issue_q,
    output logic        [15:0] issue_offset,

    // Late offset register, read as the channel's phase leaves the CORDIC
    input  logic               late_read,
    input  logic [3:0]         late_channel,
    output logic        [23:0] late_offset
);

    // COLLECTOR REGISTER
    logic [17:0] entry_i      [0:15];
    logic [17:0] entry_q      [0:15];
    logic [23:0] entry_offset [0:15];

    for (genvar c = 0; c < 16; c++) begin : g_entry
        localparam int TILE = c / 4;
        localparam int LANE = c % 4;

        logic entry_load;
        logic entry_clk;

        assign entry_load = res_valid[TILE] & (res_lane[2 * TILE +: 2] == 2'(LANE));

        pma_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_i[c] <= '0;
                entry_q[c] <= '0;
                entry_offset[c] <= '0;
            end else begin
                entry_i[c] <= res_i[18 * TILE +: 18];
                entry_q[c] <= res_q[18 * TILE +: 18];
                entry_offset[c] <= res_phase[24 * TILE +: 24];
            end
        end
    end

    // ISSUE START
    // Lane 3 reaches the collector register three cycles after lane 0, so the reference leaves one
    // cycle after that, whichever lane holds it.
    logic arrived;
    logic wait1;
    logic wait2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrived <= 1'b0;
            wait1 <= 1'b0;
            wait2 <= 1'b0;
            issue_start <= 1'b0;
        end else begin
            arrived <= res_valid[0] & (res_lane[1:0] == 2'd0);
            wait1 <= arrived;
            wait2 <= wait1;
            issue_start <= wait2;
        end
    end

    // ISSUE ORDER
    logic       issuing;
    logic [3:0] issue_index;
    logic [3:0] others_index;
    logic [3:0] next_channel;

    // After the reference come the other fifteen in rising order
    assign others_index = issue_index - 4'd1;

    always_comb begin
        if (issue_start) begin
            next_channel = reference_live;
        end else if (others_index < reference_frame) begin
            next_channel = others_index;
        end else begin
            next_channel = others_index + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            issue_index <= '0;
        end else if (issue_start) begin
            issuing <= 1'b1;
            issue_index <= 4'd1;
        end else if (issuing) begin
            issuing <= (issue_index != 4'd15);
            issue_index <= issue_index + 4'd1;
        end
    end

    // ISSUE REGISTER
    logic issue_clk;

    pma_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_start | issuing),
        .test_enable (test_enable),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            issue_channel <= '0;
        end else begin
            issue_valid <= issue_start | issuing;
            issue_first <= issue_start;
            issue_last <= issuing & (issue_index == 4'd15);
            issue_channel <= next_channel;
        end
    end

    always_ff @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_i <= '0;
            issue_q <= '0;
            issue_offset <= '0;
        end else begin
            issue_i <= entry_i[next_channel];
            issue_q <= entry_q[next_channel];
            issue_offset <= entry_offset[next_channel][15:0];
        end
    end

    // LATE OFFSET REGISTER
    // The unwrap needs the whole of R, which the CORDIC's start angle does not carry. The actuator
    // reads it up to 24 cycles after the issue starts, and the next frame's results arrive 28
    // cycles or more after it, so the entries still hold this frame's.
    logic late_clk;

    pma_clock_gate u_late_gate (
        .clk         (clk),
        .enable      (late_read),
        .test_enable (test_enable),
        .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk or negedge rst_n) begin
        if (!rst_n) begin
            late_offset <= '0;
        end else begin
            late_offset <= entry_offset[late_channel];
        end
    end

    entries_held: assert property (@(posedge clk) disable iff (!rst_n)
        |res_valid |-> !(issue_start || issuing || late_read));

endmodule
