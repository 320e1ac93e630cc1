// Inula-PMA top: feeder, four tiles, collector, actuator, trace and the AHB-Lite bridge.

module inula_pma (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    input  logic [191:0] sample_data,
    input  logic         sample_valid,

    output logic [15:0]  cmd_data,
    output logic [3:0]   cmd_channel,
    output logic         cmd_valid,

    input  logic         hsel,
    input  logic [13:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // RESET AND TEST
    logic compute_rst_n;
    logic test_enable;

    pma_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (compute_rst_n)
    );

    assign test_enable = scan_en;

    // Chains are stitched in the layout.
    assign scan_out = '0;

    // CONFIGURATION
    logic         config_write;
    logic [11:0]  config_address;
    logic [31:0]  config_write_data;
    logic [31:0]  config_read_data;
    logic         cfg_hold;
    logic         cfg_freeze;
    logic [3:0]   cfg_reference;
    logic [23:0]  cfg_master_freq;
    logic [31:0]  cfg_tile_gain;
    logic [31:0]  cfg_act_gain;
    logic [15:0]  cfg_restart;
    logic [255:0] cfg_setpoints;
    logic [15:0]  cfg_cmd_limit;
    logic         issue_start;
    logic [9:0]   trace_status;
    logic [15:0]  record_valid;

    pma_config u_config (
        .clk          (clk),
        .rst_n        (compute_rst_n),
        .test_enable  (test_enable),
        .write        (config_write),
        .address      (config_address),
        .write_data   (config_write_data),
        .read_data    (config_read_data),
        .latch        (issue_start),
        .trace_status (trace_status),
        .record_valid (record_valid),
        .hold         (cfg_hold),
        .freeze       (cfg_freeze),
        .reference    (cfg_reference),
        .master_freq  (cfg_master_freq),
        .tile_gain    (cfg_tile_gain),
        .act_gain     (cfg_act_gain),
        .restart      (cfg_restart),
        .setpoints    (cfg_setpoints),
        .cmd_limit    (cfg_cmd_limit)
    );

    // AHB-LITE BRIDGE
    logic        fabric_reset_n;
    logic        request_toggle;
    logic [11:0] request_address;
    logic        request_write;
    logic [31:0] request_data;
    logic        ack_toggle;
    logic [31:0] response_data;
    logic        trace_read;
    logic [7:0]  trace_read_address;
    logic [2:0]  trace_read_word;
    logic        trace_done;
    logic [31:0] trace_data;

    pma_ahb_slave u_ahb (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .test_mode       (test_mode),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .compute_rst_n   (compute_rst_n),
        .fabric_reset_n  (fabric_reset_n),
        .request_toggle  (request_toggle),
        .request_address (request_address),
        .request_write   (request_write),
        .request_data    (request_data),
        .ack_toggle      (ack_toggle),
        .response_data   (response_data)
    );

    pma_bridge u_bridge (
        .clk               (clk),
        .rst_n             (compute_rst_n),
        .test_enable       (test_enable),
        .fabric_reset_n    (fabric_reset_n),
        .request_toggle    (request_toggle),
        .request_address   (request_address),
        .request_write     (request_write),
        .request_data      (request_data),
        .ack_toggle        (ack_toggle),
        .response_data     (response_data),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .config_read_data  (config_read_data),
        .trace_read        (trace_read),
        .trace_address     (trace_read_address),
        .trace_word        (trace_read_word),
        .trace_done        (trace_done),
        .trace_data        (trace_data)
    );

    // FEEDER AND MASTER NCO
    logic [191:0] feed_sample;
    logic         feed_valid;
    logic         feed_frame_last;
    logic [23:0]  master_phase;

    pma_feeder u_feeder (
        .clk             (clk),
        .rst_n           (compute_rst_n),
        .sample_data     (sample_data),
        .sample_valid    (sample_valid),
        .master_freq     (cfg_master_freq),
        .feed_sample     (feed_sample),
        .feed_valid      (feed_valid),
        .feed_frame_last (feed_frame_last),
        .master_phase    (master_phase)
    );

    // TILES AND THEIR BROADCAST REGISTERS
    logic [3:0]  res_valid;
    logic [7:0]  res_lane;
    logic [71:0] res_i;
    logic [71:0] res_q;
    logic [95:0] res_phase;

    for (genvar t = 0; t < 4; t++) begin : g_tile
        logic [47:0] tile_sample;
        logic        tile_valid;
        logic        tile_frame_last;
        logic [23:0] tile_master_phase;
        logic        tile_hold;
        logic [15:0] tile_kp;
        logic [15:0] tile_ki;
        logic [3:0]  tile_scan_out;

        pma_broadcast u_broadcast (
            .clk               (clk),
            .rst_n             (compute_rst_n),
            .feed_sample       (feed_sample[48 * t +: 48]),
            .feed_valid        (feed_valid),
            .feed_frame_last   (feed_frame_last),
            .master_phase      (master_phase),
            .hold              (cfg_hold),
            .tile_gain         (cfg_tile_gain),
            .tile_sample       (tile_sample),
            .tile_valid        (tile_valid),
            .tile_frame_last   (tile_frame_last),
            .tile_master_phase (tile_master_phase),
            .tile_hold         (tile_hold),
            .tile_kp           (tile_kp),
            .tile_ki           (tile_ki)
        );
    end

    pma_tile u_tile0 (
        .clk             (clk),
        .rst_n           (compute_rst_n),
        .in_sample       (g_tile[0].tile_sample),
        .in_valid        (g_tile[0].tile_valid),
        .in_frame_last   (g_tile[0].tile_frame_last),
        .in_master_phase (g_tile[0].tile_master_phase),
        .in_hold         (g_tile[0].tile_hold),
        .in_kp           (g_tile[0].tile_kp),
        .in_ki           (g_tile[0].tile_ki),
        .res_valid       (res_valid[0]),
        .res_lane        (res_lane[1:0]),
        .res_i           (res_i[17:0]),
        .res_q           (res_q[17:0]),
        .res_phase       (res_phase[23:0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({g_tile[0].tile_scan_out[2], 1'b0, g_tile[0].tile_scan_out[0], 1'b0}),
        .scan_out        (g_tile[0].tile_scan_out)
    );

    pma_tile u_tile1 (
        .clk             (clk),
        .rst_n           (compute_rst_n),
        .in_sample       (g_tile[1].tile_sample),
        .in_valid        (g_tile[1].tile_valid),
        .in_frame_last   (g_tile[1].tile_frame_last),
        .in_master_phase (g_tile[1].tile_master_phase),
        .in_hold         (g_tile[1].tile_hold),
        .in_kp           (g_tile[1].tile_kp),
        .in_ki           (g_tile[1].tile_ki),
        .res_valid       (res_valid[1]),
        .res_lane        (res_lane[3:2]),
        .res_i           (res_i[35:18]),
        .res_q           (res_q[35:18]),
        .res_phase       (res_phase[47:24]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({g_tile[1].tile_scan_out[2], 1'b0, g_tile[1].tile_scan_out[0], 1'b0}),
        .scan_out        (g_tile[1].tile_scan_out)
    );

    pma_tile u_tile2 (
        .clk             (clk),
        .rst_n           (compute_rst_n),
        .in_sample       (g_tile[2].tile_sample),
        .in_valid        (g_tile[2].tile_valid),
        .in_frame_last   (g_tile[2].tile_frame_last),
        .in_master_phase (g_tile[2].tile_master_phase),
        .in_hold         (g_tile[2].tile_hold),
        .in_kp           (g_tile[2].tile_kp),
        .in_ki           (g_tile[2].tile_ki),
        .res_valid       (res_valid[2]),
        .res_lane        (res_lane[5:4]),
        .res_i           (res_i[53:36]),
        .res_q           (res_q[53:36]),
        .res_phase       (res_phase[71:48]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({g_tile[2].tile_scan_out[2], 1'b0, g_tile[2].tile_scan_out[0], 1'b0}),
        .scan_out        (g_tile[2].tile_scan_out)
    );

    pma_tile u_tile3 (
        .clk             (clk),
        .rst_n           (compute_rst_n),
        .in_sample       (g_tile[3].tile_sample),
        .in_valid        (g_tile[3].tile_valid),
        .in_frame_last   (g_tile[3].tile_frame_last),
        .in_master_phase (g_tile[3].tile_master_phase),
        .in_hold         (g_tile[3].tile_hold),
        .in_kp           (g_tile[3].tile_kp),
        .in_ki           (g_tile[3].tile_ki),
        .res_valid       (res_valid[3]),
        .res_lane        (res_lane[7:6]),
        .res_i           (res_i[71:54]),
        .res_q           (res_q[71:54]),
        .res_phase       (res_phase[95:72]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({g_tile[3].tile_scan_out[2], 1'b0, g_tile[3].tile_scan_out[0], 1'b0}),
        .scan_out        (g_tile[3].tile_scan_out)
    );

    // COLLECTOR AND FRAME SETTINGS
    logic               issue_valid;
    logic               issue_first;
    logic               issue_last;
    logic [3:0]         issue_channel;
    logic signed [17:0] issue_i;
    logic signed [17:0] issue_q;
    logic        [15:0] issue_offset;
    logic               late_read;
    logic [3:0]         late_channel;
    logic        [23:0] late_offset;
    logic               frame_hold;
    logic               frame_freeze;
    logic [3:0]         frame_reference;
    logic signed [15:0] frame_kp;
    logic signed [15:0] frame_ki;
    logic signed [15:0] frame_cmd_high;
    logic signed [15:0] frame_cmd_low;
    logic [15:0]        frame_restart;
    logic [255:0]       frame_setpoints;
    logic               frame_bank;
    logic [7:0]         frame_address;

    pma_collector u_collector (
        .clk             (clk),
        .rst_n           (compute_rst_n),
        .test_enable     (test_enable),
        .res_valid       (res_valid),
        .res_lane        (res_lane),
        .res_i           (res_i),
        .res_q           (res_q),
        .res_phase       (res_phase),
        .reference_live  (cfg_reference),
        .reference_frame (frame_reference),
        .issue_start     (issue_start),
        .issue_valid     (issue_valid),
        .issue_first     (issue_first),
        .issue_last      (issue_last),
        .issue_channel   (issue_channel),
        .issue_i         (issue_i),
        .issue_q         (issue_q),
        .issue_offset    (issue_offset),
        .late_read       (late_read),
        .late_channel    (late_channel),
        .late_offset     (late_offset)
    );

    pma_frame_settings u_settings (
        .clk              (clk),
        .rst_n            (compute_rst_n),
        .test_enable      (test_enable),
        .latch            (issue_start),
        .config_hold      (cfg_hold),
        .config_freeze    (cfg_freeze),
        .config_reference (cfg_reference),
        .config_act_gain  (cfg_act_gain),
        .config_restart   (cfg_restart),
        .config_setpoints (cfg_setpoints),
        .config_cmd_limit (cfg_cmd_limit),
        .frame_hold       (frame_hold),
        .frame_freeze     (frame_freeze),
        .frame_reference  (frame_reference),
        .frame_kp         (frame_kp),
        .frame_ki         (frame_ki),
        .frame_restart    (frame_restart),
        .frame_setpoints  (frame_setpoints),
        .frame_cmd_high   (frame_cmd_high),
        .frame_cmd_low    (frame_cmd_low),
        .frame_bank       (frame_bank),
        .frame_address    (frame_address)
    );

    // ACTUATOR
    logic        phase_valid;
    logic        phase_last;
    logic [3:0]  phase_channel;
    logic [15:0] phase_relative;

    pma_actuator u_actuator (
        .clk             (clk),
        .rst_n           (compute_rst_n),
        .test_enable     (test_enable),
        .issue_valid     (issue_valid),
        .issue_first     (issue_first),
        .issue_last      (issue_last),
        .issue_channel   (issue_channel),
        .issue_i         (issue_i),
        .issue_q         (issue_q),
        .issue_offset    (issue_offset),
        .late_read       (late_read),
        .late_channel    (late_channel),
        .late_offset     (late_offset),
        .frame_hold      (frame_hold),
        .frame_restart   (frame_restart),
        .frame_setpoints (frame_setpoints),
        .frame_kp        (frame_kp),
        .frame_ki        (frame_ki),
        .frame_cmd_high  (frame_cmd_high),
        .frame_cmd_low   (frame_cmd_low),
        .frame_bank      (frame_bank),
        .trace_valid     (phase_valid),
        .trace_last      (phase_last),
        .trace_channel   (phase_channel),
        .trace_relative  (phase_relative),
        .record_valid    (record_valid),
        .cmd_data        (cmd_data),
        .cmd_channel     (cmd_channel),
        .cmd_valid       (cmd_valid)
    );

    // TRACE
    pma_trace u_trace (
        .clk            (clk),
        .rst_n          (compute_rst_n),
        .test_enable    (test_enable),
        .phase_valid    (phase_valid),
        .phase_last     (phase_last),
        .phase_channel  (phase_channel),
        .phase_relative (phase_relative),
        .latch          (issue_start),
        .config_freeze  (cfg_freeze),
        .frame_freeze   (frame_freeze),
        .frame_address  (frame_address),
        .read_request   (trace_read),
        .read_address   (trace_read_address),
        .read_word      (trace_read_word),
        .read_done      (trace_done),
        .read_data      (trace_data),
        .status         (trace_status)
    );

endmodule
