// Broadcast register above one tile.

module pma_broadcast (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [47:0] feed_sample,
    input  logic        feed_valid,
    input  logic        feed_frame_last,
    input  logic [23:0] master_phase,
    input  logic        hold,
    input  logic [31:0] tile_gain,

    output logic [47:0] tile_sample,
    output logic        tile_valid,
    output logic        tile_frame_last,
    output logic [23:0] tile_master_phase,
    output logic        tile_hold,
    output logic [15:0] tile_kp,
    output logic [15:0] tile_ki
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_sample <= '0;
            tile_valid <= 1'b0;
            tile_frame_last <= 1'b0;
            tile_master_phase <= '0;
            tile_hold <= 1'b0;
            tile_kp <= '0;
            tile_ki <= '0;
        end else begin
            tile_sample <= feed_sample;
            tile_valid <= feed_valid;
            tile_frame_last <= feed_frame_last;
            tile_master_phase <= master_phase;
            tile_hold <= hold;
            tile_kp <= tile_gain[15:0];
            tile_ki <= tile_gain[31:16];
        end
    end

endmodule
