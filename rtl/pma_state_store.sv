// Channel state records in two ping-pong banks of two macros, with the record flags.

module pma_state_store (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,

    // Reads, one cycle before the macro pins
    input  logic               read_low,
    input  logic [3:0]         read_low_channel,
    input  logic               read_high,
    input  logic [3:0]         read_high_channel,
    input  logic               read_bank,
    output logic        [23:0] prev_offset,
    output logic        [31:0] prev_unwrapped,
    output logic signed [30:0] prev_integrator,
    output logic        [15:0] prev_command,

    // Writes, one cycle before the macro pins
    input  logic               write_low,
    input  logic [3:0]         write_low_channel,
    input  logic        [23:0] write_offset,
    input  logic        [31:0] write_unwrapped,
    input  logic               write_high,
    input  logic [3:0]         write_high_channel,
    input  logic signed [30:0] write_integrator,
    input  logic        [15:0] write_command,
    input  logic               write_bank,

    output logic [15:0]        record_valid
);

    // Low macro: R_prev [23:0], U [55:24]. High macro: H [39:0], command [55:40].

    // REQUEST REGISTERS AT THE MACROS
    logic        low_read_q;
    logic        low_read_bank_q;
    logic [3:0]  low_read_channel_q;
    logic        high_read_q;
    logic        high_read_bank_q;
    logic [3:0]  high_read_channel_q;
    logic        low_write_q;
    logic        low_write_bank_q;
    logic [3:0]  low_write_channel_q;
    logic [63:0] low_data_q;
    logic        high_write_q;
    logic        high_write_bank_q;
    logic [3:0]  high_write_channel_q;
    logic [63:0] high_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_read_q <= 1'b0;
            low_read_bank_q <= 1'b0;
            low_read_channel_q <= '0;
            high_read_q <= 1'b0;
            high_read_bank_q <= 1'b0;
            high_read_channel_q <= '0;
            low_write_q <= 1'b0;
            low_write_bank_q <= 1'b0;
            low_write_channel_q <= '0;
            high_write_q <= 1'b0;
            high_write_bank_q <= 1'b0;
            high_write_channel_q <= '0;
        end else begin
            low_read_q <= read_low;
            low_read_bank_q <= read_bank;
            low_read_channel_q <= read_low_channel;
            high_read_q <= read_high;
            high_read_bank_q <= read_bank;
            high_read_channel_q <= read_high_channel;
            low_write_q <= write_low;
            low_write_bank_q <= write_bank;
            low_write_channel_q <= write_low_channel;
            high_write_q <= write_high;
            high_write_bank_q <= write_bank;
            high_write_channel_q <= write_high_channel;
        end
    end

    // The write data is taken only for a write, since the macros read it only then.
    logic low_data_clk;
    logic high_data_clk;

    pma_clock_gate u_low_data_gate (
        .clk         (clk),
        .enable      (write_low),
        .test_enable (test_enable),
        .gated_clk   (low_data_clk)
    );

    pma_clock_gate u_high_data_gate (
        .clk         (clk),
        .enable      (write_high),
        .test_enable (test_enable),
        .gated_clk   (high_data_clk)
    );

    always_ff @(posedge low_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_data_q <= '0;
        end else begin
            low_data_q <= {8'd0, write_unwrapped, write_offset};
        end
    end

    always_ff @(posedge high_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            high_data_q <= '0;
        end else begin
            high_data_q <= {8'd0, write_command, {9{write_integrator[30]}}, write_integrator};
        end
    end

    // MACROS
    logic [1:0]  low_read_pin;
    logic [1:0]  low_write_pin;
    logic [1:0]  high_read_pin;
    logic [1:0]  high_write_pin;
    logic [63:0] low_dout [0:1];
    logic [63:0] high_dout [0:1];

    for (genvar b = 0; b < 2; b++) begin : g_bank
        assign low_read_pin[b] = low_read_q & (low_read_bank_q == 1'(b));
        assign low_write_pin[b] = low_write_q & (low_write_bank_q == 1'(b));
        assign high_read_pin[b] = high_read_q & (high_read_bank_q == 1'(b));
        assign high_write_pin[b] = high_write_q & (high_write_bank_q == 1'(b));

        pma_sram_state u_low (
            .clk        (clk),
            .read       (low_read_pin[b]),
            .write      (low_write_pin[b]),
            .address    ({2'b00, low_write_pin[b] ? low_write_channel_q : low_read_channel_q}),
            .write_data (low_data_q),
            .read_data  (low_dout[b])
        );

        pma_sram_state u_high (
            .clk        (clk),
            .read       (high_read_pin[b]),
            .write      (high_write_pin[b]),
            .address    ({2'b00, high_write_pin[b] ? high_write_channel_q : high_read_channel_q}),
            .write_data (high_data_q),
            .read_data  (high_dout[b])
        );

        // Frames are 32 cycles or more apart and each write follows its read within 12 cycles
        assert property (@(posedge clk) disable iff (!rst_n) !(low_read_pin[b] && low_write_pin[b]));
        assert property (@(posedge clk) disable iff (!rst_n) !(high_read_pin[b] && high_write_pin[b]));
    end

    // READ CAPTURE
    // The macro access takes most of the cycle, so the data is taken by a register next to the
    // macros and used a cycle later.
    logic low_capture_bank;
    logic high_capture_bank;
    logic low_capture;
    logic high_capture;
    logic low_capture_clk;
    logic high_capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_capture_bank <= 1'b0;
            high_capture_bank <= 1'b0;
            low_capture <= 1'b0;
            high_capture <= 1'b0;
        end else begin
            low_capture_bank <= low_read_bank_q;
            high_capture_bank <= high_read_bank_q;
            low_capture <= low_read_q;
            high_capture <= high_read_q;
        end
    end

    // Each record is used in the cycle after its capture, so the capture registers load only then.
    pma_clock_gate u_low_capture_gate (
        .clk         (clk),
        .enable      (low_capture),
        .test_enable (test_enable),
        .gated_clk   (low_capture_clk)
    );

    pma_clock_gate u_high_capture_gate (
        .clk         (clk),
        .enable      (high_capture),
        .test_enable (test_enable),
        .gated_clk   (high_capture_clk)
    );

    always_ff @(posedge low_capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_offset <= '0;
            prev_unwrapped <= '0;
        end else begin
            prev_offset <= low_dout[low_capture_bank][23:0];
            prev_unwrapped <= low_dout[low_capture_bank][55:24];
        end
    end

    always_ff @(posedge high_capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_integrator <= '0;
            prev_command <= '0;
        end else begin
            prev_integrator <= high_dout[high_capture_bank][30:0];
            prev_command <= high_dout[high_capture_bank][55:40];
        end
    end

    // RECORD FLAGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= '0;
        end else if (high_write_q) begin
            record_valid[high_write_channel_q] <= 1'b1;
        end
    end

endmodule
