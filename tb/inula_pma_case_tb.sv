`timescale 1ns/1ps

// Testbench that replays one model case at the ports and compares every command and trace word.
module inula_pma_case_tb;

  // SIZES AND DEPTHS
  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_FRAMES = 1024;
  localparam int COMMAND_DEPTH = 45;     // cycles from a frame's last sample to its first command
  localparam int PRINT_LIMIT = 12;
  localparam int AHB_TIMEOUT = 200;      // hclk cycles
  localparam real HCLK_HALF = 10.0;
  localparam real HCLK_PHASE = 3.13;
  localparam real DRIVE_DELAY = 1.0;     // inputs change this long after their clock edge
  localparam real RESET_NS = 100.0;
  localparam real WATCHDOG_US = 400.0;

  // REGISTER MAP
  localparam logic [13:0] STATUS = 14'h000;
  localparam logic [13:0] CTRL = 14'h004;
  localparam logic [13:0] TRACE_STATUS = 14'h018;
  localparam logic [13:0] TRACE = 14'h2000;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // EVENT KINDS
  localparam logic [15:0] WRITE_EVENT = 16'd1;
  localparam logic [15:0] PAUSE_EVENT = 16'd2;

  // PORTS
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic [191:0] sample_data;
  logic sample_valid;
  wire [15:0] cmd_data;
  wire [3:0] cmd_channel;
  wire cmd_valid;
  logic hsel;
  logic [13:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  inula_pma dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .cmd_data(cmd_data),
    .cmd_channel(cmd_channel),
    .cmd_valid(cmd_valid),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign hready = hreadyout;

  // CLOCKS
  real clk_period;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.52;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // RESULTS
  string case_name;
  int errors;
  int commands_checked;
  int trace_words_checked;
  int transfers;

  function automatic void mismatch(string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("MISMATCH %s", text);
    else if (errors == PRINT_LIMIT + 1)
      $display("MISMATCH further mismatches are counted but not printed");
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("run %s: %0d frames, %0d commands, %0d trace words, %0d bus transfers", case_name,
               frames_judged, commands_checked, trace_words_checked, transfers);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d mismatches", case_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // The gaps and the garbage in them follow +seed
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CASE DATA
  logic [31:0] counts [4];
  logic [191:0] samples [MAX_SAMPLES];
  logic [95:0] events [MAX_EVENTS];
  logic [47:0] cmds [16 * MAX_FRAMES];
  logic [31:0] frames [MAX_FRAMES];
  logic [255:0] trace [MAX_FRAMES];
  int first_cmd [MAX_FRAMES];
  int n_samples;
  int n_events;
  int n_cmds;
  int n_frames;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Returns 0 when the case cannot be run
  function automatic bit load_case();
    string folder;
    string names [6];
    int total;
    folder = {"tests/cases/", case_name};
    names = '{"counts.hex", "samples.hex", "events.hex", "cmds.hex", "frames.hex", "trace.hex"};
    foreach (names[i])
      if (!file_exists({folder, "/", names[i]})) begin
        mismatch($sformatf("case file %s/%s is missing", folder, names[i]));
        return 0;
      end

    counts = '{default: '0};
    $readmemh({folder, "/counts.hex"}, counts);
    n_samples = int'(counts[0]);
    n_events = int'(counts[1]);
    n_cmds = int'(counts[2]);
    n_frames = int'(counts[3]);
    if (n_samples > MAX_SAMPLES || n_events > MAX_EVENTS || n_frames > MAX_FRAMES || n_frames < 1
        || n_samples != 32 * n_frames || n_cmds > 16 * n_frames) begin
      mismatch($sformatf("case %s has sizes the bench cannot hold: %0d samples, %0d events, %0d commands, %0d frames",
                         case_name, n_samples, n_events, n_cmds, n_frames));
      return 0;
    end
    $readmemh({folder, "/samples.hex"}, samples, 0, n_samples - 1);
    if (n_events > 0)
      $readmemh({folder, "/events.hex"}, events, 0, n_events - 1);
    if (n_cmds > 0)
      $readmemh({folder, "/cmds.hex"}, cmds, 0, n_cmds - 1);
    $readmemh({folder, "/frames.hex"}, frames, 0, n_frames - 1);
    $readmemh({folder, "/trace.hex"}, trace, 0, n_frames - 1);

    total = 0;
    for (int m = 0; m < n_frames; m++) begin
      first_cmd[m] = total;
      total += int'(frames[m][15:8]);
    end
    if (total != n_cmds) begin
      mismatch($sformatf("case %s: frames.hex counts %0d commands, counts.hex %0d", case_name, total, n_cmds));
      return 0;
    end
    $display("case %s: %0d samples, %0d events, %0d commands, %0d frames", case_name, n_samples, n_events,
             n_cmds, n_frames);
    return 1;
  endfunction

  // OBSERVER
  // The ports are looked at once per clk cycle, on the falling edge, so that
  // cycle k after a frame's last sample is the cycle of the pipeline depths.
  int unsigned cycle;
  bit observing;
  bit tag_valid;
  int tag_index;
  int frames_sent;
  int frames_judged;
  int unsigned frame_end [MAX_FRAMES];

  always @(negedge clk) begin
    cycle++;
    if (observing) begin
      if (sample_valid === 1'b1 && tag_valid && tag_index % 32 == 31) begin
        frame_end[tag_index / 32] = cycle;
        frames_sent = tag_index / 32 + 1;
      end
      watch_commands();
    end
  end

  // A frame's commands sit in the sixteen cycles from COMMAND_DEPTH on, one
  // per cycle, in the order of cmds.hex. A frame without commands keeps the
  // window empty.
  function automatic void watch_commands();
    int offset;
    int m;
    logic [47:0] word;
    if (cmd_valid !== 1'b0 && cmd_valid !== 1'b1) begin
      mismatch($sformatf("cmd_valid is unknown in cycle %0d", cycle));
      return;
    end
    if (!cmd_valid && (cmd_data !== 16'h0 || cmd_channel !== 4'h0))
      mismatch($sformatf("cmd_data %h and cmd_channel %h are not 0 while cmd_valid is low", cmd_data, cmd_channel));

    m = frames_judged;
    offset = m < frames_sent ? int'(cycle - frame_end[m]) - COMMAND_DEPTH : -1;
    if (offset < 0 || offset > 15) begin
      if (cmd_valid)
        mismatch($sformatf("command outside every frame window: channel %0d data %h", cmd_channel, cmd_data));
      return;
    end

    if (offset < int'(frames[m][15:8])) begin
      word = cmds[first_cmd[m] + offset];
      commands_checked++;
      if (!cmd_valid)
        mismatch($sformatf("frame %0d channel %0d: expected %h, got no command", m, word[31:16], word[15:0]));
      else if (cmd_channel !== word[19:16] || cmd_data !== word[15:0])
        mismatch($sformatf("frame %0d position %0d: expected channel %0d data %h, got channel %0d data %h",
                           m, offset, word[31:16], word[15:0], cmd_channel, cmd_data));
    end else if (cmd_valid) begin
      mismatch($sformatf("frame %0d: command in position %0d beyond the case's %0d, channel %0d data %h",
                         m, offset, frames[m][15:8], cmd_channel, cmd_data));
    end
    if (offset == 15)
      frames_judged++;
  endfunction

  // AHB-LITE MANAGER
  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = 14'h0;
  endtask

  // Outputs are sampled on the falling hclk edge, away from the slave's updates.
  task automatic ahb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits;
    read_data = 32'h0;
    transfers++;

    // Address phase
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = 3'd2;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (hready === 1'b1)
        break;
      if (++waits > AHB_TIMEOUT) begin
        mismatch($sformatf("address phase to %h hangs", address));
        finish_run();
      end
      @(posedge hclk);
    end

    // Data phase
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_idle();
    if (write)
      hwdata = data;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1)
        break;
      if (hreadyout !== 1'b0)
        mismatch($sformatf("hreadyout unknown on a transfer to %h", address));
      if (++waits > AHB_TIMEOUT) begin
        mismatch($sformatf("transfer to %h hangs", address));
        finish_run();
      end
      @(posedge hclk);
    end
    if (hresp !== 1'b0)
      mismatch($sformatf("%s of %h ended with hresp %b", write ? "write" : "read", address, hresp));
    read_data = hrdata;
    @(posedge hclk);
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1, address, data, ignored);
  endtask

  task automatic read_register(logic [13:0] address, output logic [31:0] data);
    ahb_transfer(0, address, 32'h0, data);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int tries = 0; tries < 50; tries++) begin
      read_register(STATUS, status);
      if (status === 32'h1)
        return;
    end
    mismatch("STATUS.READY does not rise after rst_n");
    finish_run();
  endtask

  // RESET
  // From a random start state the reset synchronizer's output may begin low,
  // and only an edge on it resets the flops behind closed clock gates. So
  // rst_n is released once and asserted again after the second clk edge,
  // which gives the synchronized reset a falling edge.
  task automatic reset_block();
    rst_n = 1'b1;
    hresetn = 1'b1;
    #(0.5);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(clk_period * 1.5);
    rst_n = 1'b1;
    repeat (2)
      @(posedge clk);
    #(0.5);
    rst_n = 1'b0;
    #(RESET_NS);

    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
  endtask

  // SAMPLE STREAM
  task automatic drive_sample(int n);
    @(posedge clk);
    #(DRIVE_DELAY);
    sample_data = samples[n];
    sample_valid = 1'b1;
    tag_valid = 1'b1;
    tag_index = n;
  endtask

  // Garbage on the bus in gaps, so that an ungated use of the data shows
  task automatic drive_gap(int length);
    repeat (length) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      sample_data = {6{next_random()}};
      sample_valid = 1'b0;
      tag_valid = 1'b0;
    end
  endtask

  // The case's writes before sample n, in a pause of the stream. The pause
  // ahead lets the previous frame latch its settings first, and the pause
  // after lets the last write cross before the next sample.
  int next_event;

  task automatic play_events(int n);
    logic [15:0] kind;
    bit wrote;
    wrote = 0;
    while (next_event < n_events && int'(events[next_event][95:64]) == n) begin
      kind = events[next_event][63:48];
      if (kind == WRITE_EVENT) begin
        if (!wrote && n != 0)
          drive_gap(100);
        wrote = 1;
        write_register(events[next_event][45:32], events[next_event][31:0]);
      end else if (kind == PAUSE_EVENT) begin
        drive_gap(int'(events[next_event][31:0]));
      end else begin
        mismatch($sformatf("event %0d has kind %0d", next_event, kind));
      end
      next_event++;
    end
    if (wrote)
      drive_gap(100);
  endtask

  // One idle cycle before about one sample in twenty
  task automatic stream();
    next_event = 0;
    for (int n = 0; n < n_samples; n++) begin
      play_events(n);
      if (next_random() % 20 == 0)
        drive_gap(1);
      drive_sample(n);
    end
    if (next_event != n_events)
      mismatch($sformatf("%0d of %0d events played; the rest are out of order", next_event, n_events));
    drive_gap(200);
    if (frames_sent != n_frames || frames_judged != n_frames)
      mismatch($sformatf("%0d frames in the case, %0d sent, %0d judged", n_frames, frames_sent, frames_judged));
  endtask

  // TRACE READOUT
  // Firmware's readout after the last frame: freeze, wait for FROZEN, check
  // LAST, then read every address that a frame of the case wrote. Frames that
  // latched the freeze bit are not written.
  task automatic check_trace();
    int owner [256];
    int newest;
    int m;
    int tries;
    logic [31:0] ctrl;
    logic [31:0] status;
    logic [31:0] data;
    owner = '{default: -1};
    newest = -1;
    for (m = n_frames - 1; m >= 0; m--)
      if (!frames[m][1]) begin
        if (newest < 0)
          newest = m;
        if (owner[m % 256] < 0)
          owner[m % 256] = m;
      end

    read_register(CTRL, ctrl);
    write_register(CTRL, ctrl | 32'h2);
    tries = 0;
    do begin
      read_register(TRACE_STATUS, status);
      tries++;
    end while (status[9] !== 1'b1 && tries < 40);
    if (status[9] !== 1'b1)
      mismatch($sformatf("TRACE_STATUS.FROZEN does not rise: %h", status));
    if (newest < 0 ? status[8] !== 1'b0 : (status[8] !== 1'b1 || status[7:0] !== 8'(newest % 256)))
      mismatch($sformatf("TRACE_STATUS %h, expected LAST %0d of frame %0d", status, newest % 256, newest));

    for (int a = 0; a < 256; a++) begin
      if (owner[a] < 0)
        continue;
      m = owner[a];
      for (int w = 0; w < 8; w++) begin
        read_register(TRACE + 14'(32 * a + 4 * w), data);
        trace_words_checked++;
        if (data !== trace[m][32 * w +: 32])
          mismatch($sformatf("trace of frame %0d, channels %0d and %0d: expected %h, got %h", m, 2 * w,
                             2 * w + 1, trace[m][32 * w +: 32], data));
      end
    end
  endtask

  // RUN
  initial begin
    int unsigned seed;
    errors = 0;
    commands_checked = 0;
    trace_words_checked = 0;
    transfers = 0;
    cycle = 0;
    observing = 0;
    frames_sent = 0;
    frames_judged = 0;
    tag_valid = 1'b0;
    tag_index = 0;
    sample_data = '0;
    sample_valid = 1'b0;
    hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'h0;
    ahb_idle();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed | 1;
    #(0.1);
    if (!$value$plusargs("test=%s", case_name)) begin
      case_name = "without a case";
      mismatch("no case is named by +test=");
    end else begin
      $display("run %s, seed %0d, clk %.3f ns", case_name, seed, clk_period);
    end

    if (errors == 0 && load_case()) begin
      reset_block();
      observing = 1;
      stream();
      check_trace();
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("MISMATCH watchdog: still going after %.0f us", WATCHDOG_US);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
