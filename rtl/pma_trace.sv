// Trace of relative phases, written once per frame and read over the bridge.

module pma_trace (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // Relative phases from the reference subtraction
    input  logic        phase_valid,
    input  logic        phase_last,
    input  logic [3:0]  phase_channel,
    input  logic [15:0] phase_relative,

    // Frame settings
    input  logic        latch,
    input  logic        config_freeze,
    input  logic        frame_freeze,
    input  logic [7:0]  frame_address,

    // Bridge reads
    input  logic        read_request,
    input  logic [7:0]  read_address,
    input  logic [2:0]  read_word,
    output logic        read_done,
    output logic [31:0] read_data,

    output logic [9:0]  status
);

    // GATHER REGISTER
    logic [15:0] gathered [0:15];

    for (genvar c = 0; c < 16; c++) begin : g_gather
        logic gather_clk;

        pma_clock_gate u_gate (
            .clk         (clk),
            .enable      (phase_valid & (phase_channel == 4'(c))),
            .test_enable (test_enable),
            .gated_clk   (gather_clk)
        );

        always_ff @(posedge gather_clk or negedge rst_n) begin
            if (!rst_n) begin
                gathered[c] <= '0;
            end else begin
                gathered[c] <= phase_relative;
            end
        end
    end

    // FRAME WRITE
    logic write_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_now <= 1'b0;
        end else begin
            write_now <= phase_valid & phase_last & ~frame_freeze;
        end
    end

    // BRIDGE READ
    // A read that meets the frame write waits one cycle, so a word never mixes two frames.
    logic       read_pending;
    logic [7:0] pending_address;
    logic [2:0] pending_word;
    logic       read_issue;
    logic       read_capture;
    logic [2:0] capture_word;

    assign read_issue = read_pending & ~write_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            pending_address <= '0;
            pending_word <= '0;
            read_capture <= 1'b0;
            capture_word <= '0;
        end else begin
            if (read_request) begin
                read_pending <= 1'b1;
                pending_address <= read_address;
                pending_word <= read_word;
            end else if (read_issue) begin
                read_pending <= 1'b0;
            end
            read_capture <= read_issue;
            if (read_issue) begin
                capture_word <= pending_word;
            end
        end
    end

    // MACROS
    logic [63:0] macro_dout [0:3];

    for (genvar k = 0; k < 4; k++) begin : g_macro
        pma_sram_trace u_sram (
            .clk        (clk),
            .read       (read_issue & (pending_word[2:1] == 2'(k))),
            .write      (write_now),
            .address    (write_now ? frame_address : pending_address),
            .write_data ({gathered[4 * k + 3], gathered[4 * k + 2], gathered[4 * k + 1], gathered[4 * k]}),
            .read_data  (macro_dout[k])
        );
    end

    // READ CAPTURE
    // The data is taken next to the macros and is valid in the cycle of read_done.
    logic [63:0] selected_dout;

    assign selected_dout = macro_dout[capture_word[2:1]];

    logic read_clk;

    pma_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_capture),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_capture;
        end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= capture_word[0] ? selected_dout[63:32] : selected_dout[31:0];
        end
    end

    // STATUS
    logic [7:0] last_address;
    logic       written;
    logic       waiting;

    // A frame that latched the freeze clear keeps FROZEN low until its own write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_address <= '0;
            written <= 1'b0;
            waiting <= 1'b0;
        end else begin
            if (write_now) begin
                last_address <= frame_address;
                written <= 1'b1;
            end
            if (latch) begin
                waiting <= ~config_freeze;
            end else if (write_now) begin
                waiting <= 1'b0;
            end
        end
    end

    assign status = {config_freeze & ~waiting, written, last_address};

endmodule
