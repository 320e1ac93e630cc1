// Configuration registers of the compute domain and their read-back.

module pma_config (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // Bridge access, word address
    input  logic         write,
    input  logic [11:0]  address,
    input  logic [31:0]  write_data,
    output logic [31:0]  read_data,

    // Restart bits are taken by the frame that latches them
    input  logic         latch,

    input  logic [9:0]   trace_status,
    input  logic [15:0]  record_valid,

    output logic         hold,
    output logic         freeze,
    output logic [3:0]   reference,
    output logic [23:0]  master_freq,
    output logic [31:0]  tile_gain,
    output logic [31:0]  act_gain,
    output logic [15:0]  restart,
    output logic [255:0] setpoints,
    output logic [15:0]  cmd_limit
);

    // WORD ADDRESSES
    localparam logic [11:0] CTRL = 12'h001;
    localparam logic [11:0] MASTER_FREQ = 12'h002;
    localparam logic [11:0] TILE_GAIN = 12'h003;
    localparam logic [11:0] ACT_GAIN = 12'h004;
    localparam logic [11:0] RESTART = 12'h005;
    localparam logic [11:0] TRACE_STATUS = 12'h006;
    localparam logic [11:0] RECORD_VALID = 12'h007;
    localparam logic [11:0] CMD_LIMIT = 12'h008;
    localparam logic [7:0] SETPOINT_BASE = 8'h01;

    logic setpoint_hit;

    assign setpoint_hit = (address[11:4] == SETPOINT_BASE);

    // CONTROL AND RESTART
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 1'b0;
            freeze <= 1'b0;
            reference <= '0;
        end else if (write && address == CTRL) begin
            hold <= write_data[0];
            freeze <= write_data[1];
            reference <= write_data[7:4];
        end
    end

    // A bit written on the latch cycle is kept for the next frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart <= '0;
        end else if (write && address == RESTART) begin
            restart <= (latch ? 16'd0 : restart) | write_data[15:0];
        end else if (latch) begin
            restart <= '0;
        end
    end

    // COMMAND LIMIT
    // The register holds the limit with bit 15 inverted, so that it resets to 0x8000 with flops
    // that have a reset and no set. It loads on the ungated clock, like CTRL.
    logic [15:0] cmd_limit_code;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_limit_code <= '0;
        end else if (write && address == CMD_LIMIT) begin
            cmd_limit_code <= write_data[15:0] ^ 16'h8000;
        end
    end

    assign cmd_limit = cmd_limit_code ^ 16'h8000;

    // WORD REGISTERS
    logic [23:0] word_master_freq;
    logic [31:0] word_tile_gain;
    logic [31:0] word_act_gain;

    pma_config_word #(.WIDTH(24)) u_master_freq (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .load        (write && address == MASTER_FREQ),
        .data        (write_data[23:0]),
        .value       (word_master_freq)
    );

    pma_config_word #(.WIDTH(32)) u_tile_gain (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .load        (write && address == TILE_GAIN),
        .data        (write_data),
        .value       (word_tile_gain)
    );

    pma_config_word #(.WIDTH(32)) u_act_gain (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .load        (write && address == ACT_GAIN),
        .data        (write_data),
        .value       (word_act_gain)
    );

    assign master_freq = word_master_freq;
    assign tile_gain = word_tile_gain;
    assign act_gain = word_act_gain;

    // SETPOINTS
    for (genvar c = 0; c < 16; c++) begin : g_setpoint
        pma_config_word #(.WIDTH(16)) u_setpoint (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (test_enable),
            .load        (write && setpoint_hit && address[3:0] == 4'(c)),
            .data        (write_data[15:0]),
            .value       (setpoints[16 * c +: 16])
        );
    end

    // READ-BACK
    always_comb begin
        read_data = '0;
        if (setpoint_hit) begin
            read_data[15:0] = setpoints[16 * address[3:0] +: 16];
        end else begin
            case (address)
                CTRL: read_data[7:0] = {reference, 2'b00, freeze, hold};
                MASTER_FREQ: read_data[23:0] = master_freq;
                TILE_GAIN: read_data = tile_gain;
                ACT_GAIN: read_data = act_gain;
                RESTART: read_data[15:0] = restart;
                TRACE_STATUS: read_data[9:0] = trace_status;
                RECORD_VALID: read_data[15:0] = record_valid;
                CMD_LIMIT: read_data[15:0] = cmd_limit;
                default: read_data = '0;
            endcase
        end
    end

endmodule
