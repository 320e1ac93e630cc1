// Compute side of the AHB-Lite bridge, which carries out requests that cross by toggle handshake.

module pma_bridge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        fabric_reset_n,   // hresetn registered on hclk

    // Request from the hclk side, held until acknowledged
    input  logic        request_toggle,
    input  logic [11:0] request_address,
    input  logic        request_write,
    input  logic [31:0] request_data,
    output logic        ack_toggle,
    output logic [31:0] response_data,

    // Configuration
    output logic        config_write,
    output logic [11:0] config_address,
    output logic [31:0] config_write_data,
    input  logic [31:0] config_read_data,

    // Trace window
    output logic        trace_read,
    output logic [7:0]  trace_address,
    output logic [2:0]  trace_word,
    input  logic        trace_done,
    input  logic [31:0] trace_data
);

    // SYNCHRONIZERS
    logic fabric_running;
    logic request_sync;

    pma_sync2 u_fabric_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fabric_reset_n),
        .q     (fabric_running)
    );

    pma_sync2 u_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    // HANDSHAKE
    // The request takes one more stage than the fabric reset, so a toggle that hresetn clears is
    // never seen as a request: the synchronous clear always arrives first or together with it.
    logic request_seen;
    logic busy;
    logic start;
    logic trace_hit;

    assign trace_hit = request_address[11];
    assign start = fabric_running & (request_seen != ack_toggle) & ~busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            ack_toggle <= 1'b0;
            busy <= 1'b0;
        end else if (!fabric_running) begin
            request_seen <= 1'b0;
            ack_toggle <= 1'b0;
            busy <= 1'b0;
        end else begin
            request_seen <= request_sync;
            if (start && trace_hit && !request_write) begin
                busy <= 1'b1;
            end else if (busy && trace_done) begin
                busy <= 1'b0;
                ack_toggle <= ~ack_toggle;
            end else if (start) begin
                ack_toggle <= ~ack_toggle;
            end
        end
    end

    // RESPONSE
    // The response loads with the acknowledge toggle: a trace read's data when it is done, else
    // the configuration word or zero for a write. It has no reset: a compute reset that asserts
    // after the acknowledge has toggled, too late for READY to end the transfer with ERROR, leaves
    // it holding the word that the compute side read, which the hclk side then returns.
    logic respond;
    logic response_clk;

    assign respond = fabric_running & ((busy & trace_done) | (start & ~(trace_hit & ~request_write)));

    pma_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (respond),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (busy && trace_done) begin
            response_data <= trace_data;
        end else begin
            response_data <= request_write ? 32'd0 : config_read_data;
        end
    end

    // TARGETS
    // Writes to the trace window are ignored with OKAY.
    assign config_write = start & request_write & ~trace_hit;
    assign config_address = request_address;
    assign config_write_data = request_data;

    assign trace_read = start & ~request_write & trace_hit;
    assign trace_address = request_address[10:3];
    assign trace_word = request_address[2:0];

endmodule
