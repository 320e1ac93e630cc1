// Sample feeder at the west edge with the frame counter and the master NCO.

module pma_feeder (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [191:0] sample_data,
    input  logic         sample_valid,
    input  logic [23:0]  master_freq,

    // Feeder register
    output logic [191:0] feed_sample,
    output logic         feed_valid,
    output logic         feed_frame_last,

    // Master phase register, M[n] of the sample in the feeder register
    output logic [23:0]  master_phase
);

    // FRAME POSITION
    // The compare with the last position is registered to keep the port path short.
    logic [4:0] position;
    logic       at_last;
    logic       frame_last;

    assign frame_last = sample_valid & at_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            at_last <= 1'b0;
        end else if (sample_valid) begin
            position <= position + 5'd1;
            at_last <= (position == 5'd30);
        end
    end

    // FEEDER REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_sample <= '0;
            feed_valid <= 1'b0;
            feed_frame_last <= 1'b0;
        end else begin
            feed_sample <= sample_data;
            feed_valid <= sample_valid;
            feed_frame_last <= frame_last;
        end
    end

    // MASTER NCO
    // The word is loaded with the last sample of a frame and first advances the phase of the
    // next frame's first sample.
    logic [23:0] master_word;
    logic [23:0] phase_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            master_word <= '0;
            phase_next <= '0;
            master_phase <= '0;
        end else if (sample_valid) begin
            master_phase <= phase_next;
            phase_next <= phase_next + master_word;
            if (frame_last) begin
                master_word <= master_freq;
            end
        end
    end

endmodule
