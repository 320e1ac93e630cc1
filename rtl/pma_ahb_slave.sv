// AHB-Lite slave on hclk with STATUS and the fabric side of the bridge.

module pma_ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        test_mode,

    input  logic        hsel,
    input  logic [13:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // Compute domain reset after its synchronizer
    input  logic        compute_rst_n,

    // Fabric reset registered on hclk, for the compute side
    output logic        fabric_reset_n,

    // Bridge
    output logic        request_toggle,
    output logic [11:0] request_address,
    output logic        request_write,
    output logic [31:0] request_data,
    input  logic        ack_toggle,
    input  logic [31:0] response_data
);

    // FABRIC RESET FOR THE COMPUTE SIDE
    // A plain register with no reset samples hresetn, so the crossing into clk starts at an
    // hclk register. A reset pin here would carry the port's AHB input delay into the
    // crossing's bound through the clear arc. Assertion reaches the compute side one hclk
    // cycle later, which the 100 ns minimum reset length covers.
    always_ff @(posedge hclk) begin
        fabric_reset_n <= hresetn;
    end

    // In test mode the toggles take hresetn itself, so that shifting the chain through
    // fabric_reset_n never clears them.
    logic toggle_reset_n;

    assign toggle_reset_n = test_mode ? hresetn : fabric_reset_n;

    // SYNCHRONIZERS
    logic ready;
    logic ack_sync;

    pma_sync2 u_compute_reset (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (compute_rst_n),
        .q     (ready)
    );

    pma_sync2 u_ack (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    // READY is not known until its synchronizer has refilled after hresetn. A transfer that
    // arrives earlier waits for it, so the first transfer after hresetn is not refused.
    logic [1:0] settle;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            settle <= '0;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    // ADDRESS PHASE
    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] STATUS = 3'd1;
    localparam logic [2:0] LAUNCH = 3'd2;
    localparam logic [2:0] WAIT = 3'd3;
    localparam logic [2:0] DONE = 3'd4;
    localparam logic [2:0] ERROR1 = 3'd5;
    localparam logic [2:0] ERROR2 = 3'd6;

    logic [2:0] state;
    logic       accept;
    logic       word_size;
    logic       status_hit;

    assign accept = hsel & htrans[1] & hready;
    assign word_size = (hsize == 3'd2);
    assign status_hit = (haddr[13:2] == 12'd0);

    // HANDSHAKE
    // The acknowledge takes one more stage than READY, so an acknowledge that rst_n clears is
    // never taken for a completion: READY falls first or in the same cycle.
    logic ack_seen;
    logic complete;

    assign complete = (ack_seen == request_toggle);

    // The toggles are cleared by the registered fabric reset, the same signal that clears the
    // compute side, so the request toggle falls no earlier than the compute side's clear is
    // on its way. hresetn itself already holds the state machine idle in that cycle.
    always_ff @(posedge hclk or negedge toggle_reset_n) begin
        if (!toggle_reset_n) begin
            request_toggle <= 1'b0;
            ack_seen <= 1'b0;
        end else if (!ready) begin
            request_toggle <= 1'b0;
            ack_seen <= 1'b0;
        end else begin
            ack_seen <= ack_sync;
            if (state == LAUNCH && settle[1]) begin
                request_toggle <= ~request_toggle;
            end
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= IDLE;
        end else begin
            case (state)
                LAUNCH: begin
                    if (settle[1] && !ready) begin
                        state <= ERROR1;
                    end else if (settle[1]) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (!ready) begin
                        state <= ERROR1;
                    end else if (complete) begin
                        state <= DONE;
                    end
                end
                ERROR1: begin
                    state <= ERROR2;
                end
                default: begin
                    if (!accept) begin
                        state <= IDLE;
                    end else if (!word_size) begin
                        state <= ERROR1;
                    end else if (status_hit) begin
                        state <= STATUS;
                    end else begin
                        state <= LAUNCH;
                    end
                end
            endcase
        end
    end

    // HELD REQUEST
    // Address, direction and data are held until the next transfer and are not reset by hresetn,
    // so that a write already crossing keeps them.
    logic taking;

    assign taking = accept & word_size & ~status_hit & (state != LAUNCH) & (state != WAIT) & (state != ERROR1);

    always_ff @(posedge hclk or negedge compute_rst_n) begin
        if (!compute_rst_n) begin
            request_address <= '0;
            request_write <= 1'b0;
            request_data <= '0;
        end else begin
            if (taking) begin
                request_address <= haddr[13:2];
                request_write <= hwrite;
            end
            if (state == LAUNCH && settle[1] && ready) begin
                request_data <= hwdata;
            end
        end
    end

    // RESPONSE
    logic [31:0] response_q;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            response_q <= '0;
        end else if (state == WAIT && complete) begin
            response_q <= response_data;
        end
    end

    always_comb begin
        hreadyout = 1'b1;
        hresp = 1'b0;
        hrdata = '0;
        case (state)
            STATUS: hrdata = {31'd0, ready & settle[1]};
            LAUNCH: hreadyout = 1'b0;
            WAIT: hreadyout = 1'b0;
            DONE: hrdata = response_q;
            ERROR1: begin
                hreadyout = 1'b0;
                hresp = 1'b1;
            end
            ERROR2: hresp = 1'b1;
            default: hrdata = '0;
        endcase
    end

endmodule
