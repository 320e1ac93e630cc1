`timescale 1ns/1ps

`ifdef TILE_PROBES
// CLOCK GATE CHECK
// Bound into every clock gate of both levels in the probed build alone, since
// the sign-off allows no bind into the design. The bench sets capture while
// test_mode is high and scan_en low.
package pma_gate_census;
  bit capture;
  bit captured;                          // capture was seen in this run
  int gates;
  int seen_closed;                       // gates seen closed in capture
  int open_in_capture;                   // gates seen with the test enable high in capture
  int pulses_closed;                     // gated clock pulses with both enables low
endpackage

module pma_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);
  bit closed;
  bit in_capture;
  bit pulsed;
  bit counted_closed;
  bit counted_open;

  initial pma_gate_census::gates++;

  // The gate's latch holds the enables of the low phase through the high
  // phase, and the flops behind the enables change only after the edge.
  always @(posedge clk) begin
    closed = enable === 1'b0 && test_enable === 1'b0;
    in_capture = pma_gate_census::capture;
    if (in_capture && test_enable !== 1'b0 && !counted_open) begin
      counted_open = 1'b1;
      pma_gate_census::open_in_capture++;
      if (pma_gate_census::open_in_capture <= 4)
        $display("MISMATCH %m: test enable %b with test_mode high and scan_en low", test_enable);
    end
  end

  always @(posedge gated_clk)
    pulsed = 1'b1;

  always @(negedge clk) begin
    if (closed && pulsed) begin
      pma_gate_census::pulses_closed++;
      if (pma_gate_census::pulses_closed <= 4)
        $display("MISMATCH %m: gated clock pulsed with enable and test enable low");
    end
    if (in_capture && closed && !pulsed && !counted_closed) begin
      counted_closed = 1'b1;
      pma_gate_census::seen_closed++;
    end
    pulsed = 1'b0;
  end
endmodule

bind pma_clock_gate pma_gate_check u_gate_check (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable),
  .gated_clk(gated_clk)
);
`endif

// Port-level testbench of the phase-meter array against the model's cases.
module inula_pma_tb;

  // SIZES AND DEPTHS
  localparam int MAX_SAMPLES = 131072;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_WRITES = 1024;
  localparam int COMMAND_DEPTH = 45;
  localparam int RESULT_DEPTH = 24;
  localparam int ISSUE_DEPTH = 29;
  localparam int LANE_BITS = 60;         // one lane's result in results.hex
  localparam int ADVANCE_LIMIT = 1048576;  // 16 turns of offset advance in a frame
  localparam int DOUBT = 3;              // clk cycles of doubt where a write crosses clocks
  localparam int PRINT_LIMIT = 12;
  localparam int AHB_TIMEOUT = 200;      // hclk cycles
  localparam real HCLK_HALF = 10.0;
  localparam real RESET_NS = 100.0;
  localparam real DRIVE_DELAY = 1.0;     // inputs change this long after their clock edge

  // REGISTER MAP
  localparam logic [13:0] STATUS = 14'h000;
  localparam logic [13:0] CTRL = 14'h004;
  localparam logic [13:0] MASTER_FREQ = 14'h008;
  localparam logic [13:0] TILE_GAIN = 14'h00C;
  localparam logic [13:0] ACT_GAIN = 14'h010;
  localparam logic [13:0] RESTART = 14'h014;
  localparam logic [13:0] TRACE_STATUS = 14'h018;
  localparam logic [13:0] RECORD_VALID = 14'h01C;
  localparam logic [13:0] CMD_LIMIT = 14'h020;
  localparam logic [13:0] SETPOINT = 14'h040;
  localparam logic [13:0] TRACE = 14'h2000;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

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

  // The bench is the only manager on the bus.
  assign hready = hreadyout;

  // RUN SELECTION AND RANDOM NUMBERS
  string test_name;
  int unsigned main_random;
  int unsigned gap_random;
  int errors;
  int model_errors;

  function automatic string run_name();
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    return name;
  endfunction

  // A run may replay several cases in turn, named with commas between
  function automatic void run_cases(output string names [$]);
    string text;
    int first;
    names.delete();
    text = run_name();
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  function automatic int unsigned run_seed();
    string name;
    int unsigned value;
    if ($value$plusargs("seed=%d", value))
      return value | 1;
    name = run_name();
    value = 32'd2166136261;
    for (int i = 0; i < name.len(); i++)
      value = (value ^ 32'(name[i])) * 32'd16777619;
    return value | 1;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random(main_random) % 32'(high - low + 1));
  endfunction

  function automatic int pick_gap(int low, int high);
    return low + int'(next_random(gap_random) % 32'(high - low + 1));
  endfunction

  // CLOCKS
  real clk_period;

  initial begin
    clk = 1'b0;
    clk_period = 7.52;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.52;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The hclk phase against clk follows the seed. The hold sweep stretches
  // one low phase at a time to place a rising edge where it needs it, which
  // an asynchronous clock must allow.
  real hclk_low_until;

  initial begin
    hclk = 1'b0;
    hclk_low_until = 0.0;
    #(real'(run_seed() % 2000) / 100.0 + 0.13);
    forever begin
      #(HCLK_HALF) hclk = 1'b1;
      #(HCLK_HALF) hclk = 1'b0;
      if (hclk_low_until > $realtime + HCLK_HALF)
        #(hclk_low_until - $realtime - HCLK_HALF);
    end
  end

  // BENCH STATE
  int unsigned cycle;
  bit observing;
  int frames_sent;
  int frames_judged;
  int frames_judged_total;
  int commands_checked;
  int trace_words_checked;
  int transfers;
  int unsigned frame_end [MAX_FRAMES];
  int unsigned first_command_cycle;
  int fewest_commands;
  int unsigned loose_from_cycle;         // frames issued after this are not model-compared
  bit settings_run;
  bit saturation_run;
  logic [15:0] twins;                    // channels that must command alike
  bit observed_valid [16];
  logic [3:0] observed_channel [16];
  logic [15:0] observed_data [16];
  logic [255:0] settings_trace [MAX_FRAMES][4];
  int settings_trace_count [MAX_FRAMES];
  logic [15:0] saturated_value [16];
  bit saturated [16];
  event frame_ended;

  // Bench tags, driven with each sample
  bit tag_valid;
  int tag_index;

  // Bench writes whose crossing the judges follow
  int write_count;
  int write_landed;
  int tracked_index;
  logic [13:0] write_address [MAX_WRITES];
  logic [31:0] write_data [MAX_WRITES];
  int unsigned write_start [MAX_WRITES];
  int unsigned write_end [MAX_WRITES];
  int unsigned write_cycle [MAX_WRITES];  // on the compute side, where probed
  int settings_guessed;
  bit limit_writes_run;

  // Freezes written by the bench while frames flow
  localparam int FREEZES = 64;
  int freeze_count;
  int freeze_first [FREEZES];            // newest frame issued surely before the freeze
  int freeze_last [FREEZES];             // newest frame that may have been issued before it
  int unsigned unfreeze_start [FREEZES];
  int unsigned unfreeze_end [FREEZES];

  // REPORTING
  function automatic void mismatch(string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("MISMATCH %s (cycle %0d)", text, cycle);
    else if (errors == PRINT_LIMIT + 1)
      $display("MISMATCH further mismatches are counted but not printed");
  endfunction

  function automatic void model_mismatch(string text);
    model_errors++;
    if (model_errors <= PRINT_LIMIT)
      $display("MODEL %s", text);
  endfunction

  task automatic finish_run();
`ifdef TILE_PROBES
    gate_report();
`endif
    if (errors == 0 && model_errors == 0) begin
      $display("run %s: %0d frames judged, %0d commands, %0d trace words, %0d bus transfers",
               run_name(), frames_judged_total, commands_checked, trace_words_checked, transfers);
      if (PROBED)
        $display("tile results: %0d seen, %0d against the cases, %0d advances with the loop held (up to %0d frames in a row)",
                 results_total, results_compared, advances_held, longest_held);
      else
        $display("tile results: not checked, as TILE_PROBES is not defined");
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d mismatches, %0d case inconsistencies", run_name(), errors, model_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CASE DATA
  string case_dir;
  logic [31:0] counts [4];
  logic [191:0] samples [MAX_SAMPLES];
  logic [95:0] events [MAX_EVENTS];
  logic [47:0] cmds [16 * MAX_FRAMES];
  logic [31:0] frames [MAX_FRAMES];
  logic [255:0] trace [MAX_FRAMES];
  logic [511:0] unwrap [MAX_FRAMES];
  logic [4 * LANE_BITS - 1:0] results [4 * MAX_FRAMES];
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

  // Runs of the bench's own that replay another run's case
  function automatic string case_of(string name);
    case (name)
      "refreeze": return "beyond";
      "late_reset": return "resets";
      default: return name;
    endcase
  endfunction

  task automatic load_case();
    int total;
    string names [7];
    names = '{"counts.hex", "samples.hex", "cmds.hex", "frames.hex", "trace.hex", "unwrap.hex", "results.hex"};
    retire_trace();
    case_dir = {"tests/cases/", case_of(test_name)};
    foreach (names[i])
      if (!file_exists({case_dir, "/", names[i]})) begin
        $display("MISMATCH case file %s/%s is missing", case_dir, names[i]);
        $display("BENCH FAIL");
        $finish;
      end
    counts[0] = 0;
    counts[1] = 0;
    counts[2] = 0;
    counts[3] = 0;
    $readmemh({case_dir, "/counts.hex"}, counts);
    n_samples = int'(counts[0]);
    n_events = int'(counts[1]);
    n_cmds = int'(counts[2]);
    n_frames = int'(counts[3]);
    if (n_samples > MAX_SAMPLES || n_events > MAX_EVENTS || n_frames > MAX_FRAMES || n_cmds > 16 * MAX_FRAMES
        || n_samples < 32 || n_frames < 1) begin
      $display("MISMATCH case %s has sizes the bench cannot hold: %0d samples, %0d events, %0d frames",
               test_name, n_samples, n_events, n_frames);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({case_dir, "/samples.hex"}, samples, 0, n_samples - 1);
    if (n_events > 0) begin
      if (!file_exists({case_dir, "/events.hex"}))
        model_mismatch("events.hex is missing");
      else
        $readmemh({case_dir, "/events.hex"}, events, 0, n_events - 1);
    end
    if (n_cmds > 0)
      $readmemh({case_dir, "/cmds.hex"}, cmds, 0, n_cmds - 1);
    $readmemh({case_dir, "/frames.hex"}, frames, 0, n_frames - 1);
    $readmemh({case_dir, "/trace.hex"}, trace, 0, n_frames - 1);
    $readmemh({case_dir, "/unwrap.hex"}, unwrap, 0, n_frames - 1);
    $readmemh({case_dir, "/results.hex"}, results, 0, 4 * n_frames - 1);

    // Consistency of the case
    total = 0;
    for (int m = 0; m < n_frames; m++) begin
      first_cmd[m] = total;
      total += int'(frames[m][15:8]);
    end
    if (total != n_cmds)
      model_mismatch($sformatf("frames.hex counts %0d commands, counts.hex %0d", total, n_cmds));
    if (n_frames != n_samples / 32)
      model_mismatch($sformatf("%0d frames for %0d samples", n_frames, n_samples));
    $display("case %s: %0d samples, %0d events, %0d commands, %0d frames",
             test_name, n_samples, n_events, n_cmds, n_frames);
  endtask

  // CONFIGURATION AS WRITTEN
  // The frame settings in force, as the compute side has taken them. Events
  // and bench writes that have surely landed update these copies.
  logic [31:0] cfg_ctrl;
  logic [31:0] cfg_master;
  logic [31:0] cfg_tile_gain;
  logic [31:0] cfg_act_gain;
  logic [15:0] cfg_restart;
  logic [15:0] cfg_setpoint [16];
  logic [15:0] cfg_cmd_limit;

  function automatic void cfg_reset();
    cfg_ctrl = 0;
    cfg_master = 0;
    cfg_tile_gain = 0;
    cfg_act_gain = 0;
    cfg_restart = 0;
    cfg_cmd_limit = 16'h8000;
    for (int c = 0; c < 16; c++)
      cfg_setpoint[c] = 0;
  endfunction

  function automatic void cfg_write(logic [13:0] address, logic [31:0] data);
    case ({address[13:2], 2'b00})
      CTRL: cfg_ctrl = data & 32'h0000_00F3;
      MASTER_FREQ: cfg_master = data & 32'h00FF_FFFF;
      TILE_GAIN: cfg_tile_gain = data;
      ACT_GAIN: cfg_act_gain = data;
      RESTART: cfg_restart = cfg_restart | data[15:0];
      CMD_LIMIT: cfg_cmd_limit = data[15:0];
      default:
        if (address >= SETPOINT && address < SETPOINT + 14'h40)
          cfg_setpoint[address[5:2]] = data[15:0];
    endcase
  endfunction

  function automatic logic [31:0] cfg_value(logic [13:0] address);
    case ({address[13:2], 2'b00})
      CTRL: return cfg_ctrl;
      MASTER_FREQ: return cfg_master;
      TILE_GAIN: return cfg_tile_gain;
      ACT_GAIN: return cfg_act_gain;
      CMD_LIMIT: return {16'h0, cfg_cmd_limit};
      default:
        if (address >= SETPOINT && address < SETPOINT + 14'h40)
          return {16'h0, cfg_setpoint[address[5:2]]};
    endcase
    return 0;
  endfunction

  // ACTUATOR PI
  // The bench recomputes the actuator's setpoint error and PI filter from the
  // model's unwrapped phases. It checks the case itself, and in the settings
  // run it tells which settings a frame used.
  longint pi_integrator [16];
  bit pi_valid [16];
  logic [31:0] pi_offset [16];           // bench-side restarts, added to the model's U
  longint guess_integrator [3][16];
  longint guess_error [3][16];
  logic [15:0] guess_command [3][16];
  logic [31:0] guess_offset [3][16];
  logic [255:0] guess_trace [3];

  function automatic longint limit(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Where the bench restarts a channel that the model did not, the channel
  // restarts from the reference's U at its own phase sum, which is the low
  // half of the model's U. A restarted reference keeps its U.
  function automatic void pi_guess(int guess, int m, int reference, bit hold, logic [15:0] restart,
                                   bit restart_moves_u, logic [31:0] gains, logic [255:0] setpoints,
                                   logic [15:0] cmd_limit);
    logic [31:0] u [16];
    logic [31:0] relative;
    logic [31:0] difference;
    logic [15:0] step;
    longint kp;
    longint ki;
    longint error;
    longint integrator;
    longint sum;
    longint high;
    longint low;
    kp = longint'(signed'(gains[15:0]));
    ki = longint'(signed'(gains[31:16]));
    high = (cmd_limit > 16'h7FFF) ? 64'sd32767 : longint'(cmd_limit);
    low = (cmd_limit > 16'h8000) ? -64'sd32768 : -longint'(cmd_limit);
    for (int c = 0; c < 16; c++)
      u[c] = unwrap[m][32 * c +: 32] + pi_offset[c];
    for (int c = 0; c < 16; c++) begin
      if (restart_moves_u && restart[c] && c != reference) begin
        step = unwrap[m][32 * c +: 16] - u[reference][15:0];
        u[c] = u[reference] + {{16{step[15]}}, step};
      end
      guess_offset[guess][c] = u[c] - unwrap[m][32 * c +: 32];
    end
    for (int c = 0; c < 16; c++) begin
      relative = u[c] - u[reference];
      guess_trace[guess][16 * c +: 16] = relative[15:0];
      difference = {{16{setpoints[16 * c + 15]}}, setpoints[16 * c +: 16]} - relative;
      error = limit(longint'(signed'(difference)), -64'sd8388608, 64'sd8388607);
      guess_error[guess][c] = error;
      integrator = (pi_valid[c] && !restart[c]) ? pi_integrator[c] : 64'sd0;
      if (hold) begin
        guess_integrator[guess][c] = integrator;
      end else begin
        guess_integrator[guess][c] = limit(integrator + ki * error, low <<< 15, (high <<< 15) + 64'sd32767);
      end
      sum = limit((guess_integrator[guess][c] + kp * error) >>> 15, low, high);
      guess_command[guess][c] = sum[15:0];
    end
  endfunction

  function automatic void pi_commit(int guess);
    for (int c = 0; c < 16; c++) begin
      pi_integrator[c] = guess_integrator[guess][c];
      pi_offset[c] = guess_offset[guess][c];
      pi_valid[c] = 1;
    end
  endfunction

  function automatic logic [255:0] cfg_setpoints();
    logic [255:0] packed_setpoints;
    for (int c = 0; c < 16; c++)
      packed_setpoints[16 * c +: 16] = cfg_setpoint[c];
    return packed_setpoints;
  endfunction

  function automatic int issue_channel(int reference, int k);
    if (k == 0)
      return reference;
    return (k - 1 < reference) ? k - 1 : k;
  endfunction

  // FRAME BOOKKEEPING
  function automatic void epoch_start();
    frames_sent = 0;
    frames_judged = 0;
    first_command_cycle = 0;
    loose_from_cycle = 32'hFFFF_FFFF;
    for (int c = 0; c < 16; c++) begin
      pi_integrator[c] = 0;
      pi_offset[c] = 0;
      pi_valid[c] = 0;
      saturated[c] = 0;
      saturated_value[c] = 0;
    end
    freeze_count = 0;
    write_count = 0;
    write_landed = 0;
    cfg_reset();
    recovery_reset();
    trace_reset();
  endfunction

  // OBSERVER
  // Everything at the ports is looked at once per clk cycle, at the falling
  // edge, so the cycle count is the one the pipeline depths use.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (observing) begin
      if (sample_valid === 1'b1 && tag_valid && rst_n === 1'b1) begin
        if (tag_index != next_tag)
          tags_in_order = 0;
        next_tag = tag_index + 1;
      end
      if (sample_valid === 1'b1 && tag_valid && rst_n === 1'b1 && tag_index % 32 == 31) begin
        frame_end[tag_index / 32] = cycle;
        frames_sent = tag_index / 32 + 1;
        -> frame_ended;
      end
      watch_tiles();
      watch_commands();
    end
  end

  function automatic void watch_commands();
    int offset;
    bit in_window;
    if (cmd_valid !== 1'b0 && cmd_valid !== 1'b1) begin
      mismatch("cmd_valid is unknown");
      return;
    end
    if (rst_n !== 1'b1) begin
      if (cmd_valid)
        mismatch("cmd_valid high while rst_n is asserted");
      return;
    end
    if (!cmd_valid && (cmd_data !== 16'h0 || cmd_channel !== 4'h0))
      mismatch($sformatf("cmd_data %h and cmd_channel %h are not 0 while cmd_valid is low", cmd_data, cmd_channel));
    if (cmd_valid && first_command_cycle == 0)
      first_command_cycle = cycle;
    in_window = 0;
    if (frames_judged < frames_sent) begin
      offset = int'(cycle - frame_end[frames_judged]) - COMMAND_DEPTH;
      if (offset >= 0 && offset < 16) begin
        in_window = 1;
        observed_valid[offset] = cmd_valid;
        observed_channel[offset] = cmd_channel;
        observed_data[offset] = cmd_data;
        if (offset == 15) begin
          check_results_seen(frames_judged);
          judge_frame(frames_judged);
          frames_judged++;
          frames_judged_total++;
        end
      end
    end
    if (!in_window && cmd_valid)
      mismatch($sformatf("command outside every frame window: channel %0d data %h", cmd_channel, cmd_data));
  endfunction

  // TILE PORTS
  // Probed through the hierarchy, since the top's ports never show a lane's
  // whole turns or the hold that its loop commit saw. The bench script
  // defines TILE_PROBES. The sign-off builds the bench without it, because
  // it allows no reference inside the design, and the tile checks are then
  // left out.
  wire [3:0] tile_valid;
  wire [1:0] tile_lane [4];
  wire [17:0] tile_i [4];
  wire [17:0] tile_q [4];
  wire [23:0] tile_phase [4];
  wire [3:0] tile_in_valid;
  wire [3:0] tile_in_last;
  wire [3:0] tile_in_hold;

`define PROBE_TILE(t, name) \
  assign tile_valid[t] = dut.name.res_valid; \
  assign tile_lane[t] = dut.name.res_lane; \
  assign tile_i[t] = dut.name.res_i; \
  assign tile_q[t] = dut.name.res_q; \
  assign tile_phase[t] = dut.name.res_phase; \
  assign tile_in_valid[t] = dut.name.in_valid; \
  assign tile_in_last[t] = dut.name.in_frame_last; \
  assign tile_in_hold[t] = dut.name.in_hold;

  // The configuration write and the frame settings' latch, for the limit writes run
  wire probe_config_write;
  wire [11:0] probe_config_address;
  wire probe_latch;

`ifdef TILE_PROBES
  localparam bit PROBED = 1'b1;
  `PROBE_TILE(0, u_tile0)
  `PROBE_TILE(1, u_tile1)
  `PROBE_TILE(2, u_tile2)
  `PROBE_TILE(3, u_tile3)
  assign probe_config_write = dut.u_config.write;
  assign probe_config_address = dut.u_config.address;
  assign probe_latch = dut.issue_start;
`else
  localparam bit PROBED = 1'b0;
`endif

  // TILE RESULTS
  int next_tag;
  bit tags_in_order;                     // the samples since reset are the case's from sample 0
  int result_count [16];                 // results of each channel since reset
  logic [23:0] last_phase [16];
  logic [LANE_BITS - 1:0] twin_result;
  int twin_frame;
  int twin_channel;
  int input_position [4];
  int input_frame [4];
  bit commit_held [4][MAX_FRAMES];
  int held_from [16];                    // first frame of the channel's held stretch, -1 outside one
  int held_low [16];
  int held_high [16];
  int results_total;
  int results_compared;
  int advances_held;
  int longest_held;
  int corrupt_frame;
  int corrupt_channel;
  int corrupt_bit;
  int issues_seen;                       // latch cycles since reset
  int unsigned issue_cycle [MAX_FRAMES];

  // Hold changes at the tile inputs during the hold sweep
  localparam int SWEEP_CHANGES = 256;
  localparam int NO_OFFSET = 99;         // the change met a gap
  localparam int RELEASE_MOVE = 16;      // least change of D after a released commit, in LSB of R
  bit sweep_watch;
  bit last_in_hold [4];
  int hold_changes [4];
  int change_offset [4][SWEEP_CHANGES];  // cycles from the commit to the hold's arrival at the lanes
  bit change_level [4][SWEEP_CHANGES];
  int release_check_from;                // first frame whose D is held to RELEASE_MOVE
  int last_step [16];
  int release_moves;
  int release_least;

  function automatic void tiles_reset();
    issues_seen = 0;
    tags_in_order = 1;
    next_tag = 0;
    twin_frame = -1;
    for (int c = 0; c < 16; c++) begin
      result_count[c] = 0;
      last_phase[c] = 24'h0;
      held_from[c] = -1;
    end
    for (int t = 0; t < 4; t++) begin
      input_position[t] = 0;
      input_frame[t] = 0;
      last_in_hold[t] = 0;
    end
  endfunction

  function automatic void watch_tiles();
    if (!PROBED)
      return;
    if (rst_n !== 1'b1) begin
      tiles_reset();
      return;
    end
    if (probe_latch === 1'b1 && issues_seen < MAX_FRAMES) begin
      issue_cycle[issues_seen] = cycle;
      issues_seen++;
    end
    if (probe_config_write === 1'b1 && probe_config_address == CMD_LIMIT[13:2] && tracked_index >= 0)
      write_cycle[tracked_index] = cycle;
    for (int t = 0; t < 4; t++) begin
      watch_tile_input(t);
      if (tile_valid[t] === 1'b1)
        judge_result(t);
      else if (tile_valid[t] !== 1'b0)
        mismatch($sformatf("res_valid of tile %0d is unknown", t));
    end
  endfunction

  // The hold that a lane register holds with sample 24 of a frame decides
  // that frame's commit, and it enters the tile with that sample.
  function automatic void watch_tile_input(int t);
    if (sweep_watch && (tile_in_hold[t] === 1'b1) != last_in_hold[t])
      note_hold_change(t);
    last_in_hold[t] = tile_in_hold[t] === 1'b1;
    if (tile_in_valid[t] !== 1'b1)
      return;
    if (input_position[t] == 24 && input_frame[t] < MAX_FRAMES)
      commit_held[t][input_frame[t]] = tile_in_hold[t] === 1'b1;
    if (tile_in_last[t] === 1'b1) begin
      if (input_position[t] != 31)
        mismatch($sformatf("tile %0d: in_frame_last with sample %0d of frame %0d", t, input_position[t],
                           input_frame[t]));
      input_position[t] = 0;
      input_frame[t]++;
    end else begin
      input_position[t]++;
    end
  endfunction

  // A hold change enters the tile beside a sample and reaches the lane
  // register with it. Without gaps, its position against sample 24 is the
  // offset in cycles from the commit, and an offset of 0 or less holds or
  // releases that commit.
  function automatic void note_hold_change(int t);
    int k;
    int offset;
    k = hold_changes[t];
    hold_changes[t]++;
    if (k >= SWEEP_CHANGES)
      return;
    change_level[t][k] = tile_in_hold[t] === 1'b1;
    if (tile_in_valid[t] !== 1'b1) begin
      change_offset[t][k] = NO_OFFSET;
      return;
    end
    offset = input_position[t] - 24;
    if (offset < -16)
      offset += 32;
    change_offset[t][k] = offset;
  endfunction

  function automatic void judge_result(int t);
    int lane;
    int c;
    int m;
    int step;
    logic [23:0] phase;
    logic [23:0] advance;
    logic [LANE_BITS - 1:0] seen;
    logic [LANE_BITS - 1:0] expected;
    lane = int'(tile_lane[t]);
    c = 4 * t + lane;
    m = result_count[c];
    result_count[c]++;
    results_total++;
    seen = {tile_i[t], tile_q[t], tile_phase[t]};

    // Lane l of frame m in cycle 24 + l
    if (m >= frames_sent)
      mismatch($sformatf("channel %0d: result of frame %0d, which has not ended", c, m));
    else if (cycle != frame_end[m] + RESULT_DEPTH + lane)
      mismatch($sformatf("channel %0d: result of frame %0d in cycle %0d after its last sample, expected %0d",
                         c, m, int'(cycle - frame_end[m]), RESULT_DEPTH + lane));

    // The advance over the frame, from the bench's own copy of the phase
    phase = tile_phase[t];
    if (m == corrupt_frame && c == corrupt_channel)
      phase[corrupt_bit] = ~phase[corrupt_bit];
    advance = phase - last_phase[c];
    step = int'(signed'(advance));
    last_phase[c] = phase;
    if (m == 0 && phase !== 24'h0)
      mismatch($sformatf("channel %0d: offset phase %h in frame 0", c, phase));
    if (step > ADVANCE_LIMIT || step < -ADVANCE_LIMIT)
      mismatch($sformatf("channel %0d frame %0d: offset advance %0d, beyond 16 turns", c, m, step));
    judge_held_advance(t, c, m, step);
    judge_release(t, c, m, step);

    // Against the case, while the bench has written nothing that the model has not
    if (tags_in_order && m < n_frames && frame_end[m] < loose_from_cycle) begin
      expected = results[4 * m + t][LANE_BITS * lane +: LANE_BITS];
      results_compared++;
      if (seen !== expected)
        mismatch($sformatf("frame %0d channel %0d: tile result I %h Q %h R %h, expected I %h Q %h R %h", m, c,
                           seen[59:42], seen[41:24], seen[23:0], expected[59:42], expected[41:24],
                           expected[23:0]));
    end

    // Lanes fed alike report alike, whole turns included
    if (twins[c]) begin
      if (twin_frame != m) begin
        twin_frame = m;
        twin_channel = c;
        twin_result = seen;
      end else if (seen !== twin_result) begin
        mismatch($sformatf("frame %0d: channel %0d reports I %h Q %h R %h, channel %0d I %h Q %h R %h", m, c,
                           seen[59:42], seen[41:24], seen[23:0], twin_channel, twin_result[59:42],
                           twin_result[41:24], twin_result[23:0]));
      end
    end
  endfunction

  // D[m] spans samples 16 of frames m-2 and m-1, and the only commit in that
  // span is frame m-2's. Where it was held, F stayed constant and the offset
  // moved by exactly 32 F, so D[m] is floor(F/8) or one more. Every D of a
  // run of such frames therefore lies within one LSB of the others. Frames
  // 0 to 2 count as held, since F is still 0 from reset.
  function automatic void judge_held_advance(int t, int c, int m, int step);
    if (m >= 3 && (m - 2 >= MAX_FRAMES || !commit_held[t][m - 2])) begin
      held_from[c] = -1;
      return;
    end
    if (held_from[c] < 0) begin
      held_from[c] = m;
      held_low[c] = step;
      held_high[c] = step;
    end else begin
      if (step < held_low[c])
        held_low[c] = step;
      if (step > held_high[c])
        held_high[c] = step;
    end
    advances_held++;
    if (m - held_from[c] + 1 > longest_held)
      longest_held = m - held_from[c] + 1;
    if (held_high[c] - held_low[c] > 1)
      mismatch($sformatf("channel %0d frame %0d: offset advance %0d with the loop held since frame %0d, where it was %0d to %0d",
                         c, m, step, held_from[c], held_low[c], held_high[c]));
  endfunction

  // A commit changes D two frames later by 24.5/256 of its change of F. In
  // the hold sweep every commit moves F by over a thousand LSB, so a commit
  // released after a held one must move D by RELEASE_MOVE or more.
  function automatic void judge_release(int t, int c, int m, int step);
    int move;
    if (m >= release_check_from && m >= 3 && m - 2 < MAX_FRAMES && !commit_held[t][m - 2]
        && commit_held[t][m - 3]) begin
      move = step - last_step[c];
      if (move < 0)
        move = -move;
      release_moves++;
      if (move < release_least)
        release_least = move;
      if (move < RELEASE_MOVE)
        mismatch($sformatf("channel %0d frame %0d: offset advance moved by %0d after the loop was released in frame %0d, expected %0d or more",
                           c, m, move, m - 2, RELEASE_MOVE));
    end
    last_step[c] = step;
  endfunction

  function automatic void check_results_seen(int m);
    if (!PROBED)
      return;
    for (int c = 0; c < 16; c++)
      if (result_count[c] <= m)
        mismatch($sformatf("frame %0d: no tile result for channel %0d", m, c));
  endfunction

  // JUDGING A FRAME
  function automatic void judge_frame(int m);
    int count;
    count = 0;
    for (int k = 0; k < 16; k++)
      if (observed_valid[k])
        count++;
    if (m >= 1 && count < fewest_commands)
      fewest_commands = count;
    if (m >= n_frames) begin
      mismatch($sformatf("frame %0d is beyond the case's %0d frames", m, n_frames));
      return;
    end
    if (settings_run)
      judge_settings(m, count);
    else if (frame_end[m] + ISSUE_DEPTH + DOUBT < loose_from_cycle)
      judge_model(m);
    else
      judge_loose(m, count);
  endfunction

  function automatic void judge_model(int m);
    int reference;
    int channel;
    bit hold;
    bit freeze;
    logic [47:0] word;
    logic [31:0] relative;
    hold = frames[m][0];
    freeze = frames[m][1];
    reference = int'(frames[m][7:4]);

    // Case against the settings written
    if (frames[m][7:0] !== {cfg_ctrl[7:4], 2'b00, cfg_ctrl[1:0]})
      model_mismatch($sformatf("frame %0d: frames.hex gives reference %0d hold %0d freeze %0d, the writes give CTRL %h",
                               m, reference, hold, freeze, cfg_ctrl[7:0]));
    if (frames[m][15:8] != (hold ? 8'd0 : 8'd16))
      model_mismatch($sformatf("frame %0d: %0d commands with hold %0d", m, frames[m][15:8], hold));
    if ((frames[m][31:16] ^ 16'h8000) !== cfg_cmd_limit)
      model_mismatch($sformatf("frame %0d: frames.hex gives the limit %h, the writes give %h", m,
                               frames[m][31:16] ^ 16'h8000, cfg_cmd_limit));
    pi_guess(0, m, reference, hold, cfg_restart, 0, cfg_act_gain, cfg_setpoints(), cfg_cmd_limit);

    // Commands
    for (int k = 0; k < 16; k++) begin
      channel = issue_channel(reference, k);
      if (hold) begin
        if (observed_valid[k])
          mismatch($sformatf("frame %0d: command in a hold frame, channel %0d data %h",
                             m, observed_channel[k], observed_data[k]));
        continue;
      end
      word = cmds[first_cmd[m] + k];
      if (word[47:32] != 16'(m) || word[31:16] != 16'(channel))
        model_mismatch($sformatf("frame %0d: cmds.hex entry %0d is frame %0d channel %0d, expected channel %0d",
                                 m, first_cmd[m] + k, word[47:32], word[31:16], channel));
      if (replica_channel >= 0)
        word[15:0] = guess_command[0][channel];
      commands_checked++;
      if (!observed_valid[k])
        mismatch($sformatf("frame %0d channel %0d: expected %h, got no command", m, channel, word[15:0]));
      else if (observed_channel[k] != 4'(channel))
        mismatch($sformatf("frame %0d position %0d: expected channel %0d data %h, got channel %0d data %h",
                           m, k, channel, word[15:0], observed_channel[k], observed_data[k]));
      else if (observed_data[k] !== word[15:0])
        mismatch($sformatf("frame %0d channel %0d: expected %h, got %h", m, channel, word[15:0], observed_data[k]));
      if (saturation_run && observed_valid[k])
        watch_saturation(m, channel, observed_data[k]);
    end
    check_twins(m);

    // Case against the specification's actuator formulas
    for (int k = 0; k < 16 && !hold && replica_channel < 0; k++) begin
      channel = issue_channel(reference, k);
      if (guess_command[0][channel] !== cmds[first_cmd[m] + k][15:0])
        model_mismatch($sformatf("frame %0d channel %0d: cmds.hex has %h, the PI of unwrap.hex gives %h",
                                 m, channel, cmds[first_cmd[m] + k][15:0], guess_command[0][channel]));
    end
    watch_recovery(m, hold);
    pi_commit(0);
    for (int c = 0; c < 16; c++) begin
      relative = unwrap[m][32 * c +: 32] - unwrap[m][32 * reference +: 32];
      if (trace[m][16 * c +: 16] !== relative[15:0])
        model_mismatch($sformatf("frame %0d channel %0d: trace.hex has %h, unwrap.hex gives %h",
                                 m, c, trace[m][16 * c +: 16], relative[15:0]));
    end
    cfg_restart = 0;
  endfunction

  // Frames after a bench write that the model has not seen: the hold must
  // act wherever the write's timing leaves no doubt
  function automatic void judge_loose(int m, int count);
    int unsigned issue;
    int reference;
    bit hold;
    bit other_hold;
    issue = frame_end[m] + ISSUE_DEPTH;
    land_writes(issue);
    hold = cfg_ctrl[0];
    other_hold = hold;
    if (write_in_doubt(issue) && write_address[write_landed] == CTRL)
      other_hold = write_data[write_landed][0];
    reference = int'(cfg_ctrl[7:4]);
    if (count != (hold ? 0 : 16) && count != (other_hold ? 0 : 16))
      mismatch($sformatf("frame %0d: %0d commands with hold %0d%s", m, count, hold,
                         other_hold != hold ? " or changing" : ""));
    else if (other_hold != hold && count == (other_hold ? 0 : 16))
      take_write();
    for (int k = 0; k < 16 && count == 16; k++) begin
      commands_checked++;
      if (observed_channel[k] != 4'(issue_channel(reference, k)))
        mismatch($sformatf("frame %0d position %0d: expected channel %0d, got %0d", m, k,
                           issue_channel(reference, k), observed_channel[k]));
    end
    check_twins(m);
  endfunction

  // RECOVERY FROM THE LIMIT
  // A channel whose command and integrator have sat on one bound of the limit for a spell, and
  // whose error then reverses to a constant value, must leave the bound after exactly
  // ceil((2^15 - KP*|e|) / (KI*|e|)) frames, at least one. The count stops at a hold or at a
  // change of the error, the gains or the limit.
  localparam int RECOVERY_SPELL = 8;
  int recovery_side [16];                // bound of the last frame: 1 high, -1 low, 0 neither
  int recovery_spell [16];
  int recovery_frames [16];              // frames since the reversal, 0 outside a recovery
  longint recovery_error [16];
  logic [31:0] recovery_gains [16];
  logic [15:0] recovery_limit [16];
  int recoveries;
  int recovery_shortest_spell;
  string recovery_text;

  function automatic void recovery_reset();
    for (int c = 0; c < 16; c++) begin
      recovery_side[c] = 0;
      recovery_spell[c] = 0;
      recovery_frames[c] = 0;
    end
  endfunction

  function automatic void recovery_done(int m, int c, int frames);
    longint kp;
    longint ki;
    longint magnitude;
    longint expected;
    kp = longint'(signed'(recovery_gains[c][15:0]));
    ki = longint'(signed'(recovery_gains[c][31:16]));
    magnitude = (recovery_error[c] < 0) ? -recovery_error[c] : recovery_error[c];
    recovery_frames[c] = 0;
    if (kp < 0 || ki <= 0)
      return;
    expected = ((64'sd32768 - kp * magnitude) + ki * magnitude - 1) / (ki * magnitude);
    if (expected < 1)
      expected = 1;
    recoveries++;
    recovery_text = {recovery_text, $sformatf(" %0d:%0d", c, frames)};
    if (frames != expected)
      mismatch($sformatf("frame %0d channel %0d: left the limit %0d frames after the error reversed to %0d, expected %0d",
                         m, c, frames, recovery_error[c], expected));
  endfunction

  function automatic void watch_recovery(int m, bit hold);
    logic [15:0] command [16];
    longint value;
    longint high;
    longint low;
    int side;
    if (hold) begin
      recovery_reset();
      return;
    end
    for (int k = 0; k < 16; k++)
      command[observed_channel[k]] = observed_data[k];
    high = (cfg_cmd_limit > 16'h7FFF) ? 64'sd32767 : longint'(cfg_cmd_limit);
    low = (cfg_cmd_limit > 16'h8000) ? -64'sd32768 : -longint'(cfg_cmd_limit);
    for (int c = 0; c < 16; c++) begin
      value = longint'(signed'(command[c]));
      if (cfg_restart[c]) begin
        recovery_frames[c] = 0;
        recovery_side[c] = 0;
        recovery_spell[c] = 0;
        continue;
      end
      if (recovery_frames[c] > 0) begin
        if (guess_error[0][c] != recovery_error[c] || cfg_act_gain != recovery_gains[c]
            || cfg_cmd_limit != recovery_limit[c]) begin
          recovery_frames[c] = 0;
        end else begin
          recovery_frames[c]++;
          if (value != (recovery_error[c] < 0 ? high : low))
            recovery_done(m, c, recovery_frames[c]);
        end
      end else if (recovery_side[c] != 0 && recovery_spell[c] >= RECOVERY_SPELL
                   && guess_error[0][c] * recovery_side[c] < 0 && cfg_act_gain == recovery_gains[c]
                   && cfg_cmd_limit == recovery_limit[c]) begin
        if (recovery_spell[c] < recovery_shortest_spell)
          recovery_shortest_spell = recovery_spell[c];
        recovery_error[c] = guess_error[0][c];
        recovery_frames[c] = 1;
        if (value != (recovery_side[c] > 0 ? high : low))
          recovery_done(m, c, 1);
      end

      // The spell on a bound, with the integrator there too
      side = 0;
      if (low != high && value == high && guess_integrator[0][c] == (high <<< 15) + 64'sd32767)
        side = 1;
      if (low != high && value == low && guess_integrator[0][c] == (low <<< 15))
        side = -1;
      if (side != 0 && side == recovery_side[c] && cfg_act_gain == recovery_gains[c]
          && cfg_cmd_limit == recovery_limit[c])
        recovery_spell[c]++;
      else
        recovery_spell[c] = (side != 0) ? 1 : 0;
      recovery_side[c] = side;
      recovery_gains[c] = cfg_act_gain;
      recovery_limit[c] = cfg_cmd_limit;
    end
  endfunction

  // Channels fed alike must command alike, bit for bit
  function automatic void check_twins(int m);
    int first;
    first = -1;
    for (int k = 0; k < 16; k++) begin
      if (!observed_valid[k] || !twins[observed_channel[k]])
        continue;
      if (first < 0)
        first = k;
      else if (observed_data[k] !== observed_data[first])
        mismatch($sformatf("frame %0d: channel %0d commands %h, channel %0d %h", m, observed_channel[k],
                           observed_data[k], observed_channel[first], observed_data[first]));
    end
  endfunction

  function automatic void watch_saturation(int m, int channel, logic [15:0] data);
    if (saturated[channel]) begin
      if (data[15] != saturated_value[channel][15] || data == 16'h0000)
        mismatch($sformatf("frame %0d channel %0d: command %h reversed after saturating at %h", m, channel,
                           data, saturated_value[channel]));
      else if (data != saturated_value[channel])
        mismatch($sformatf("frame %0d channel %0d: command %h left saturation at %h", m, channel,
                           data, saturated_value[channel]));
    end else if (data == 16'h7FFF || data == 16'h8000) begin
      saturated[channel] = 1;
      saturated_value[channel] = data;
    end
  endfunction

  // WRITES IN FLIGHT
  // A bench write is in force for a frame or not, as the frame's issue cycle
  // falls against the write's crossing.
  function automatic bit guess_matches(int guess, int reference, bit hold, int count);
    if (hold)
      return count == 0;
    if (count != 16)
      return 0;
    for (int k = 0; k < 16; k++)
      if (observed_channel[k] != 4'(issue_channel(reference, k))
          || observed_data[k] !== guess_command[guess][issue_channel(reference, k)])
        return 0;
    return 1;
  endfunction

  // Whether write w is in force for frame m: 1 surely, 0 surely not, 2 maybe. In the limit
  // writes run with the probes, the cycle of the write on the compute side against the
  // frame's latch cycle decides, and a write in the latch cycle itself is not in force.
  function automatic int write_landing(int w, int m, int unsigned issue);
    if (limit_writes_run && PROBED && write_cycle[w] != 0 && m < issues_seen)
      return (write_cycle[w] < issue_cycle[m]) ? 1 : 0;
    if (write_end[w] != 0 && write_end[w] + DOUBT < issue)
      return 1;
    if (write_start[w] != 0 && write_start[w] <= issue + DOUBT)
      return 2;
    return 0;
  endfunction

  // Writes that surely came before the frame's issue are in force
  function automatic void land_writes(int unsigned issue);
    while (write_landed < write_count && write_end[write_landed] != 0
           && write_end[write_landed] + DOUBT < issue) begin
      cfg_write(write_address[write_landed], write_data[write_landed]);
      write_landed++;
    end
  endfunction

  // The oldest write still open, if the frame's issue may have seen it
  function automatic bit write_in_doubt(int unsigned issue);
    return write_landed < write_count && write_start[write_landed] != 0
           && write_start[write_landed] <= issue + DOUBT;
  endfunction

  function automatic void take_write();
    cfg_write(write_address[write_landed], write_data[write_landed]);
    write_landed++;
  endfunction

  // The settings run keeps every state that the commands so far allow. A
  // frame has taken the first g of the writes in doubt, as writes land in
  // order, and two readings can fit a frame (a saturated command hides a
  // restart, for one) yet leave different integrators behind.
  localparam int STATES = 8;
  int state_count;
  int state_landed [STATES];
  logic [31:0] state_ctrl [STATES];
  logic [31:0] state_gains [STATES];
  logic [15:0] state_limit [STATES];
  logic [255:0] state_setpoints [STATES];
  logic [15:0] state_restart [STATES];
  longint state_integrator [STATES][16];
  logic [31:0] state_offset [STATES][16];
  int states_most;

  function automatic void settings_start();
    state_count = 1;
    state_landed[0] = 0;
    state_ctrl[0] = cfg_ctrl;
    state_gains[0] = cfg_act_gain;
    state_limit[0] = cfg_cmd_limit;
    state_setpoints[0] = cfg_setpoints();
    state_restart[0] = cfg_restart;
    for (int c = 0; c < 16; c++) begin
      state_integrator[0][c] = 0;
      state_offset[0][c] = 0;
    end
    states_most = 1;
  endfunction

  function automatic void apply_write(int w, inout logic [31:0] ctrl, inout logic [31:0] gains,
                                      inout logic [255:0] setpoints, inout logic [15:0] restart,
                                      inout logic [15:0] cmd_limit);
    logic [13:0] address;
    logic [31:0] data;
    address = write_address[w];
    data = write_data[w];
    if (address == CTRL)
      ctrl = data & 32'hF3;
    else if (address == ACT_GAIN)
      gains = data;
    else if (address == RESTART)
      restart = restart | data[15:0];
    else if (address == CMD_LIMIT)
      cmd_limit = data[15:0];
    else
      setpoints[16 * address[5:2] +: 16] = data[15:0];
  endfunction

  function automatic void judge_settings(int m, int count);
    int unsigned issue;
    int next_count;
    int next_landed [STATES];
    logic [31:0] next_ctrl [STATES];
    logic [31:0] next_gains [STATES];
    logic [15:0] next_limit [STATES];
    logic [255:0] next_setpoints [STATES];
    longint next_integrator [STATES][16];
    logic [31:0] next_offset [STATES][16];
    logic [31:0] ctrl;
    logic [31:0] gains;
    logic [255:0] setpoints;
    logic [15:0] restart;
    logic [15:0] cmd_limit;
    int landed;
    int reference;
    bit same;
    issue = frame_end[m] + ISSUE_DEPTH;
    next_count = 0;
    settings_trace_count[m] = 0;
    if (count == 16)
      commands_checked += 16;
    for (int s = 0; s < state_count; s++) begin
      ctrl = state_ctrl[s];
      gains = state_gains[s];
      cmd_limit = state_limit[s];
      setpoints = state_setpoints[s];
      restart = state_restart[s];
      landed = state_landed[s];

      // Writes that surely came before the issue
      while (landed < write_count && write_landing(landed, m, issue) == 1) begin
        apply_write(landed, ctrl, gains, setpoints, restart, cmd_limit);
        landed++;
      end
      for (int c = 0; c < 16; c++) begin
        pi_integrator[c] = state_integrator[s][c];
        pi_offset[c] = state_offset[s][c];
      end

      // Then each number of those in doubt
      for (int g = 0; g <= 2; g++) begin
        if (g > 0) begin
          if (landed + g - 1 >= write_count || write_landing(landed + g - 1, m, issue) != 2)
            break;
          apply_write(landed + g - 1, ctrl, gains, setpoints, restart, cmd_limit);
        end
        pi_guess(0, m, int'(ctrl[7:4]), ctrl[0], restart, 1, gains, setpoints, cmd_limit);
        if (!guess_matches(0, int'(ctrl[7:4]), ctrl[0], count))
          continue;

        // A new state, unless an equal one is kept already
        same = 0;
        for (int n = 0; n < next_count && !same; n++) begin
          same = next_landed[n] == landed + g && next_ctrl[n] == ctrl && next_gains[n] == gains
                 && next_setpoints[n] == setpoints && next_limit[n] == cmd_limit;
          for (int c = 0; c < 16 && same; c++)
            same = next_integrator[n][c] == guess_integrator[0][c] && next_offset[n][c] == guess_offset[0][c];
        end
        if (same)
          continue;
        if (next_count == STATES) begin
          mismatch($sformatf("frame %0d: more than %0d readings of the writes fit", m, STATES));
          continue;
        end
        next_landed[next_count] = landed + g;
        next_ctrl[next_count] = ctrl;
        next_gains[next_count] = gains;
        next_limit[next_count] = cmd_limit;
        next_setpoints[next_count] = setpoints;
        for (int c = 0; c < 16; c++) begin
          next_integrator[next_count][c] = guess_integrator[0][c];
          next_offset[next_count][c] = guess_offset[0][c];
        end
        next_count++;
        if (settings_trace_count[m] < 4) begin
          settings_trace[m][settings_trace_count[m]] = guess_trace[0];
          settings_trace_count[m]++;
        end
      end
    end
    if (state_count > 1 || next_count != 1)
      settings_guessed++;

    if (next_count == 0) begin
      // Report against the first state's reading without the writes in doubt
      for (int c = 0; c < 16; c++) begin
        pi_integrator[c] = state_integrator[0][c];
        pi_offset[c] = state_offset[0][c];
      end
      reference = int'(state_ctrl[0][7:4]);
      pi_guess(0, m, reference, state_ctrl[0][0], state_restart[0], 1, state_gains[0], state_setpoints[0],
               state_limit[0]);
      mismatch($sformatf("frame %0d: %0d commands fit no reading of the writes around it (reference %0d, hold %0d)",
                         m, count, reference, state_ctrl[0][0]));
      for (int k = 0; k < 16 && count == 16; k++)
        if (observed_data[k] !== guess_command[0][issue_channel(reference, k)] && errors < PRINT_LIMIT)
          mismatch($sformatf("frame %0d channel %0d: expected %h, got channel %0d data %h", m,
                             issue_channel(reference, k), guess_command[0][issue_channel(reference, k)],
                             observed_channel[k], observed_data[k]));
      settings_trace[m][0] = guess_trace[0];
      settings_trace_count[m] = 1;
      state_count = 1;
      state_restart[0] = 0;
      for (int c = 0; c < 16; c++) begin
        state_integrator[0][c] = guess_integrator[0][c];
        state_offset[0][c] = guess_offset[0][c];
      end
    end else begin
      state_count = next_count;
      for (int n = 0; n < next_count; n++) begin
        state_landed[n] = next_landed[n];
        state_ctrl[n] = next_ctrl[n];
        state_gains[n] = next_gains[n];
        state_limit[n] = next_limit[n];
        state_setpoints[n] = next_setpoints[n];
        state_restart[n] = 0;
        for (int c = 0; c < 16; c++) begin
          state_integrator[n][c] = next_integrator[n][c];
          state_offset[n][c] = next_offset[n][c];
        end
      end
    end
    if (state_count > states_most)
      states_most = state_count;
    for (int c = 0; c < 16; c++)
      pi_valid[c] = 1;
  endfunction

  // AHB-LITE MANAGER
  bit ahb_busy;
  int handshake_count;                   // transfers through the handshake since the last reset
  int waits_lowest;
  int waits_highest;
  int unsigned transfer_start;
  int unsigned transfer_end;
  event address_driven;

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = 14'h0;
  endtask

  // One single transfer. Returns when it has completed, or at once when
  // hresetn is asserted under it (aborted). The transfer itself runs in the
  // bus process below, so that its code exists once in the compiled bench.
  bit bus_request;
  bit bus_write;
  logic [13:0] bus_address;
  logic [31:0] bus_data;
  logic [2:0] bus_size;
  logic [31:0] bus_read_data;
  bit bus_error;
  int bus_waits;
  bit bus_aborted;
  real bus_complete_ns;                  // the hclk edge that completed the transfer

  task automatic ahb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output int waits, output bit aborted);
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1;
    bus_write = write;
    bus_address = address;
    bus_data = data;
    bus_size = size;
    bus_request = 1;
    wait (!bus_request);
    read_data = bus_read_data;
    error = bus_error;
    waits = bus_waits;
    aborted = bus_aborted;
    ahb_busy = 0;
  endtask

  // BUS PROCESS
  initial begin
    bit error_first;
    bus_request = 0;
    forever begin
      wait (bus_request);
      bus_read_data = 32'h0;
      bus_error = 0;
      bus_waits = 0;
      bus_aborted = 0;
      error_first = 0;
      transfers++;

      // Address phase
      @(posedge hclk);
      #(DRIVE_DELAY);
      hsel = 1'b1;
      haddr = bus_address;
      htrans = NONSEQ;
      hwrite = bus_write;
      hsize = bus_size;
      transfer_start = cycle;
      if (tracked_index >= 0)
        write_start[tracked_index] = cycle;
      -> address_driven;
      forever begin
        @(negedge hclk);
        if (hresetn !== 1'b1) begin
          bus_aborted = 1;
          break;
        end
        if (hready === 1'b1)
          break;
        @(posedge hclk);
      end

      // Data phase
      if (!bus_aborted) begin
        @(posedge hclk);
        #(DRIVE_DELAY);
        ahb_idle();
        if (bus_write)
          hwdata = bus_data;
        forever begin
          @(negedge hclk);
          if (hresetn !== 1'b1) begin
            bus_aborted = 1;
            break;
          end
          if (hreadyout === 1'b1) begin
            bus_error = (hresp === 1'b1);
            if (hresp !== 1'b0 && hresp !== 1'b1)
              mismatch($sformatf("hresp unknown on a transfer to %h", bus_address));
            if (bus_error && !error_first)
              mismatch($sformatf("ERROR to %h without its first cycle", bus_address));
            if (!bus_error && error_first)
              mismatch($sformatf("ERROR to %h not held in its second cycle", bus_address));
            bus_read_data = hrdata;
            break;
          end
          if (hreadyout !== 1'b0)
            mismatch($sformatf("hreadyout unknown on a transfer to %h", bus_address));
          if (error_first)
            mismatch($sformatf("ERROR to %h longer than two cycles", bus_address));
          if (hresp === 1'b1)
            error_first = 1;
          bus_waits++;
          if (bus_waits > AHB_TIMEOUT) begin
            mismatch($sformatf("transfer to %h hangs", bus_address));
            bus_aborted = 1;
            break;
          end
          @(posedge hclk);
        end
        if (!bus_aborted) begin
          @(posedge hclk);
          bus_complete_ns = $realtime;
        end
      end
      if (bus_aborted)
        ahb_idle();
      transfer_end = cycle;
      if (tracked_index >= 0 && !bus_aborted)
        write_end[tracked_index] = cycle;
      if (!bus_aborted && !bus_error && bus_address[13:2] != STATUS[13:2])
        handshake_count++;
      bus_request = 0;
    end
  end

  task automatic note_waits(logic [13:0] address, int waits);
    if (address[13:2] == STATUS[13:2]) begin
      if (waits != 0)
        mismatch($sformatf("STATUS read with %0d wait states", waits));
      return;
    end
    if (waits < 3)
      mismatch($sformatf("transfer to %h completed with %0d wait states", address, waits));
    if (waits < waits_lowest)
      waits_lowest = waits;
    if (waits > waits_highest)
      waits_highest = waits;
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    int waits;
    ahb_transfer(1, address, data, 3'd2, ignored, error, waits, aborted);
    if (aborted || error)
      mismatch($sformatf("write of %h to %h ended with %s", data, address, aborted ? "abort" : "ERROR"));
    else if (address < TRACE)
      note_waits(address, waits);
  endtask

  // A write whose crossing the judges follow
  task automatic tracked_write(logic [13:0] address, logic [31:0] data);
    write_address[write_count] = address;
    write_data[write_count] = data;
    write_start[write_count] = 0;
    write_end[write_count] = 0;
    write_cycle[write_count] = 0;
    tracked_index = write_count;
    write_count++;
    write_register(address, data);
    tracked_index = -1;
  endtask

  function automatic void land_all_writes();
    while (write_landed < write_count)
      take_write();
  endfunction

  task automatic read_register(logic [13:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    ahb_transfer(0, address, 32'h0, 3'd2, data, error, waits, aborted);
    if (aborted || error)
      mismatch($sformatf("read of %h ended with %s", address, aborted ? "abort" : "ERROR"));
    else
      note_waits(address, waits);
  endtask

  task automatic expect_register(logic [13:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      mismatch($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_error(bit write, logic [13:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    ahb_transfer(write, address, 32'h5A5A_A5A5, size, data, error, waits, aborted);
    if (!error || aborted)
      mismatch($sformatf("%s: %s of %h with size %0d ended with %s, expected ERROR", what,
                         write ? "write" : "read", address, size, aborted ? "abort" : "OKAY"));
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int tries = 0; tries < 50; tries++) begin
      read_register(STATUS, status);
      if (status === 32'h1)
        return;
      if (status !== 32'h0)
        mismatch($sformatf("STATUS reads %h", status));
    end
    mismatch("STATUS.READY does not rise after rst_n");
    finish_run();
  endtask

  // POWER WINDOW
  // The workload's power is taken over a stretch where samples come at the
  // converter's rate, every loop is closed and no bus transfer falls inside:
  // from the clk edge that presents the first sample of frame
  // POWER_FIRST_FRAME to the one that presents the first sample of frame
  // POWER_END_FRAME. The run prints both times as figures, which the power
  // configuration names, and fails where the stretch breaks these terms.
  // +power_end_frame=N moves its end (a bad input for the check).
  localparam int POWER_FIRST_FRAME = 100;
  localparam int POWER_END_FRAME = 290;
  localparam int POWER_MIN_FRAMES = 100;
  localparam real POWER_MIN_MSPS = 120.0;
  bit power_window;
  bit power_inside;
  int power_end_frame;
  real power_from_ns;
  real power_to_ns;
  int power_samples;
  int power_bus_cycles;

  task automatic power_mark(int n);
    if (n == 32 * POWER_FIRST_FRAME) begin
      power_inside = 1;
      power_from_ns = $realtime;
      if (cfg_value(TILE_GAIN) == 32'h0 || cfg_value(ACT_GAIN) == 32'h0)
        mismatch("power window: a loop is still open at its start");
    end
    if (n == 32 * power_end_frame) begin
      power_inside = 0;
      power_to_ns = $realtime;
    end
    if (power_inside)
      power_samples++;
  endtask

  always @(posedge hclk)
    if (power_inside && hsel === 1'b1 && htrans !== IDLE)
      power_bus_cycles++;

  task automatic report_power_window();
    real msps;
    if (power_to_ns <= power_from_ns) begin
      mismatch("power window: the stream did not reach its end");
      return;
    end
    msps = 1000.0 * real'(power_samples) / (power_to_ns - power_from_ns);
    $display("power window: frames %0d to %0d, %0d samples in %.1f ns (%.1f MSPS), %0d bus cycles inside",
             POWER_FIRST_FRAME, power_end_frame, power_samples, power_to_ns - power_from_ns, msps,
             power_bus_cycles);
    if (power_end_frame - POWER_FIRST_FRAME < POWER_MIN_FRAMES)
      mismatch($sformatf("power window: %0d frames, fewer than %0d", power_end_frame - POWER_FIRST_FRAME,
                         POWER_MIN_FRAMES));
    if (msps < POWER_MIN_MSPS)
      mismatch($sformatf("power window: %.1f MSPS, under %.1f", msps, POWER_MIN_MSPS));
    if (power_bus_cycles != 0)
      mismatch($sformatf("power window: the bus is busy in %0d hclk cycles inside it", power_bus_cycles));
    $display("FIGURE power_from_ns %0d", longint'($floor(power_from_ns)));
    $display("FIGURE power_to_ns %0d", longint'($floor(power_to_ns)));
    $display("FIGURE workload_from_ns 0");
    $display("FIGURE workload_to_ns %0d", longint'($floor($realtime)));
  endtask

  // SAMPLE DRIVER
  int next_event;
  bit stream_stop;
  int gap_style;                         // 0 light, 1 converter, 2 heavy, 3 none
  int frame_style;

  task automatic drive_sample(int n);
    @(posedge clk);
    if (power_window)
      power_mark(n);
    #(DRIVE_DELAY);
    sample_data = samples[n];
    sample_valid = 1'b1;
    tag_valid = 1'b1;
    tag_index = n;
  endtask

  // Garbage on the bus in gaps, so that an ungated use of the data shows.
  // The workload holds the last sample instead, as a converter does, to
  // keep its activity for power realistic.
  task automatic drive_gap(int length);
    repeat (length) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (gap_style != 1)
        sample_data = {6{next_random(gap_random)}};
      sample_valid = 1'b0;
      tag_valid = 1'b0;
    end
  endtask

  function automatic int gap_before(int n);
    if (n % 32 == 0)
      frame_style = pick_gap(0, 9);
    case (gap_style)
      0: return (pick_gap(0, 19) == 0) ? 1 : 0;
      1: begin
        // A 125 MSPS converter on the 133 MHz clock, with a rare longer stall
        if (pick_gap(0, 499) == 0)
          return pick_gap(2, 12);
        return (pick_gap(0, 15) == 0) ? 1 : 0;
      end
      2: case (frame_style)
        0, 1, 2: return 0;
        3, 4: return (pick_gap(0, 2) == 0) ? pick_gap(1, 3) : 0;
        5: return (n % 32 == pick_gap(0, 31)) ? pick_gap(40, 700) : 0;
        6: return 1;
        7: return (pick_gap(0, 9) == 0) ? pick_gap(1, 20) : 0;
        8: return (n % 32 == 31) ? pick_gap(1, 4) : 0;
        default: return (n % 32 == 0) ? pick_gap(100, 300) : 0;
      endcase
      default: return 0;
    endcase
  endfunction

  function automatic int event_sample(int e);
    return int'(events[e][95:64]);
  endfunction

  // Events of sample n, in a pause of the stream
  task automatic play_events(int n);
    logic [31:0] data;
    logic [15:0] kind;
    logic [13:0] address;
    bit wrote;
    wrote = 0;
    while (next_event < n_events && event_sample(next_event) < n) begin
      model_mismatch($sformatf("event %0d for sample %0d is out of order", next_event, event_sample(next_event)));
      next_event++;
    end
    while (next_event < n_events && event_sample(next_event) == n) begin
      kind = events[next_event][63:48];
      address = events[next_event][45:32];
      data = events[next_event][31:0];
      if (kind == 16'd1) begin
        if (!wrote && n != 0)
          drive_gap(100);
        wrote = 1;
        write_register(address, data);
        cfg_write(address, data);
        if (address == RESTART)
          expect_register(RESTART, {16'h0, cfg_restart}, "RESTART bits not yet taken");
        else
          expect_register(address, cfg_value(address), "read back of an event's write");
      end else if (kind == 16'd2) begin
        drive_gap(int'(data));
      end else begin
        model_mismatch($sformatf("event %0d has kind %0d", next_event, kind));
      end
      next_event++;
    end
    if (wrote)
      drive_gap(100);
  endtask

  // The stream runs in its own process, so that its code exists once in the
  // compiled bench. The runs hand it a range of samples, or the events of
  // one sample alone.
  bit stream_request;
  bit stream_events_only;
  int stream_first;
  int stream_last;

  task automatic stream(int first, int last);
    stream_first = first;
    stream_last = last;
    stream_events_only = 0;
    stream_request = 1;
    wait (!stream_request);
  endtask

  task automatic run_events(int n);
    stream_first = n;
    stream_events_only = 1;
    stream_request = 1;
    wait (!stream_request);
  endtask

  initial begin
    stream_request = 0;
    forever begin
      wait (stream_request);
      if (stream_events_only) begin
        play_events(stream_first);
      end else begin
        for (int n = stream_first; n < stream_last && n < n_samples && !stream_stop; n++) begin
          play_events(n);
          drive_gap(gap_before(n));
          if (stream_stop)
            break;
          drive_sample(n);
        end
        drive_gap(1);
      end
      stream_request = 0;
    end
  end

  // Long enough for the last frame's commands and trace write
  task automatic drain();
    drive_gap(200);
    if (frames_judged != frames_sent)
      mismatch($sformatf("%0d frames sent, %0d judged", frames_sent, frames_judged));
  endtask

  // RESETS
  // rst_n rises away from a clk edge, so the edges e1 to e3 that the
  // specification counts from are well defined.
  task automatic release_rst_n();
    real phase;
    phase = $realtime / clk_period - 0.5;
    phase = phase - $floor(phase);
    if (phase < 0.2)
      #((0.2 - phase) * clk_period);
    else if (phase > 0.8)
      #((1.2 - phase) * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic assert_rst_n();
    rst_n = 1'b0;
    stream_stop = 1;
    handshake_count = 0;
    retire_trace();
    epoch_start();
  endtask

  task automatic assert_hresetn();
    hresetn = 1'b0;
    handshake_count = 0;
  endtask

  // hresetn is released on an hclk edge, as AHB-Lite has it
  task automatic release_hresetn();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  task automatic drive_garbage();
    @(posedge clk);
    #(DRIVE_DELAY);
    sample_data = {6{next_random(gap_random)}};
    sample_valid = 1'b1;
    tag_valid = 1'b0;
  endtask

  // Both resets, then the configuration of the case. A precise start also
  // checks the accesses around the releases and presents garbage samples on
  // the two clk edges after the release of rst_n, which must be ignored, and
  // sample 0 on the third.
  task automatic do_reset_and_start(bit precise, real length, output int first_sample);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    assert_hresetn();
    assert_rst_n();
    ahb_idle();
    sample_valid = precise;
    sample_data = {6{next_random(gap_random)}};
    tag_valid = 1'b0;
    #(length);
    stream_stop = 0;
    next_event = 0;
    first_sample = precise ? 1 : 0;
    if (!precise) begin
      release_hresetn();
      #(real'(pick(0, 400)) / 10.0);
      release_rst_n();
      wait_ready();
      return;
    end

    // The first hclk edge after hresetn accepts a transfer
    fork
      release_hresetn();
      ahb_transfer(0, STATUS, 32'h0, 3'd2, data, error, waits, aborted);
      begin
        @(address_driven);
        @(negedge hclk);
        if (hresetn !== 1'b1)
          mismatch("hresetn not released with the address phase");
      end
    join
    if (error || aborted || data !== 32'h0)
      mismatch($sformatf("STATUS on the first hclk edge after hresetn: %s, %h",
                         error ? "ERROR" : (aborted ? "abort" : "OKAY"), data));
    expect_error(0, CTRL, 3'd2, "CTRL while rst_n is asserted");
    expect_error(1, SETPOINT, 3'd2, "SETPOINT0 while rst_n is asserted");

    // rst_n rises in the address phase of a read, which must see ERROR
    fork
      ahb_transfer(0, CTRL, 32'h0, 3'd2, data, error, waits, aborted);
      begin
        @(address_driven);
        #(real'(pick(10, 130)) / 10.0);
        release_rst_n();
        drive_garbage();
        drive_sample(0);
        drive_gap(1);
      end
    join
    if (!error || aborted)
      mismatch("access in the first hclk cycle after rst_n did not end with ERROR");
    wait_ready();
    run_events(0);
  endtask

  // All registers at their reset values
  task automatic do_expect_reset_values(string what);
    expect_register(STATUS, 32'h1, what);
    expect_register(CTRL, 32'h0, what);
    expect_register(MASTER_FREQ, 32'h0, what);
    expect_register(TILE_GAIN, 32'h0, what);
    expect_register(ACT_GAIN, 32'h0, what);
    expect_register(RESTART, 32'h0, what);
    expect_register(TRACE_STATUS, 32'h0, what);
    expect_register(RECORD_VALID, 32'h0, what);
    for (int c = 0; c < 16; c += 5)
      expect_register(SETPOINT + 14'(4 * c), 32'h0, what);
  endtask

  // A transfer with one reset pulse of the minimum length starting `delay`
  // after its address phase. The transfer may complete, end with ERROR or
  // be cut by hresetn.
  task automatic transfer_under_reset(bit write, logic [13:0] address, logic [31:0] data, bit on_rst_n,
                                      bit on_hresetn, real delay, output logic [31:0] read_data,
                                      output bit error, output bit aborted);
    int waits;
    fork
      ahb_transfer(write, address, data, 3'd2, read_data, error, waits, aborted);
      begin
        @(address_driven);
        #(delay);
        if (on_rst_n)
          assert_rst_n();
        if (on_hresetn)
          assert_hresetn();
        #(RESET_NS);
        if (on_hresetn)
          release_hresetn();
        if (on_rst_n)
          release_rst_n();
      end
    join
  endtask

  // Each reset alone, in every cycle of a configuration write and of a trace
  // read, after an even and after an odd number of earlier transfers. The
  // trace reads take trace row `row`, whose words the bench knows, so that
  // every read that completes is judged.
  task automatic do_reset_sweep(bit on_rst_n, int row);
    logic [31:0] data;
    logic [31:0] old_gain;
    logic [31:0] new_gain;
    logic [31:0] expected;
    logic [31:0] words [8];
    bit error;
    bit aborted;
    int steps;
    int cut;
    int completed;
    int frame;
    string reset_name;
    cut = 0;
    completed = 0;
    steps = 0;
    if (on_rst_n)
      reset_name = "rst_n";
    else
      reset_name = "hresetn";
    for (int w = 0; w < 8; w++)
      if (row < 0 || !row_word(row, w, words[w])) begin
        mismatch($sformatf("reset sweep: word %0d of trace row %0d is not known", w, row));
        words[w] = 32'hx;
      end
    if (row < 0)
      row = 0;
    for (int parity = 0; parity < 2; parity++)
      for (int read = 0; read < 2; read++)
        for (int step = 0; step < 26; step++) begin
          if (handshake_count % 2 != parity)
            write_register(SETPOINT + 14'h3C, {16'h0, cfg_setpoint[15]});
          old_gain = cfg_act_gain;
          new_gain = ~old_gain;
          transfer_under_reset(!read, read ? TRACE + 14'(32 * row + 4 * (step % 8)) : ACT_GAIN,
                               new_gain, on_rst_n, !on_rst_n,
                               real'(step) * clk_period + real'(pick(0, 70)) / 10.0, data, error, aborted);
          steps++;
          if (aborted || error)
            cut++;
          else
            completed++;
          expected = words[step % 8];
          if (read && !aborted && !error && data !== expected)
            mismatch($sformatf("trace read completed under %s: %h, expected %h", reset_name, data, expected));
          if (on_rst_n) begin
            // The configuration is back at its reset values
            wait_ready();
            expect_register(ACT_GAIN, 32'h0, "ACT_GAIN after rst_n in a transfer");
            write_register(ACT_GAIN, 32'h1234_5678 ^ 32'(step));
            expect_register(ACT_GAIN, 32'h1234_5678 ^ 32'(step), "ACT_GAIN written after rst_n");
            expect_register(MASTER_FREQ, 32'h0, "MASTER_FREQ after rst_n in a transfer");
            write_register(ACT_GAIN, 32'h0);
          end else begin
            // The write took effect in full or not at all, and nothing else moved
            if (!read && !aborted && !error)
              cfg_act_gain = new_gain;
            read_register(ACT_GAIN, data);
            if (data !== old_gain && data !== new_gain)
              mismatch($sformatf("ACT_GAIN %h after hresetn in a write of %h over %h", data, new_gain, old_gain));
            if (read && data !== old_gain)
              mismatch($sformatf("ACT_GAIN %h after hresetn in a trace read, expected %h", data, old_gain));
            expect_register(CTRL, cfg_ctrl, "CTRL after hresetn in a transfer");
            check_trace_address(row, frames_sent - 1, (step + 3) % 8, 1, frame);
            write_register(ACT_GAIN, old_gain);
            cfg_act_gain = old_gain;
            expect_register(ACT_GAIN, old_gain, "ACT_GAIN restored after hresetn");
          end
        end
    $display("%s in %0d transfers: %0d completed, %0d cut", on_rst_n ? "rst_n" : "hresetn", steps, completed, cut);
    if (cut == 0 || completed == 0)
      mismatch("the reset sweep did not cover both outcomes");
  endtask

  // rst_n at the minimum length, asserted `offset` clk cycles after the last
  // sample of frame 2 while the tiles' result sequence runs. The observer
  // fails any command before the next frame, and the registers are read once
  // that frame's trace write would have come. Frame 2 is taken because the
  // case's next write is at sample 128, which must not meet the reset.
  localparam int LATE_TRACE_WRITE = 80;    // clk cycles after a frame's last sample

  task automatic reset_after_frame(int offset);
    int unsigned start;
    stream_stop = 0;
    next_event = 0;
    fork
      stream(0, 32 * 4);
      begin
        wait (frames_sent == 3);
        start = frame_end[2];
        wait (cycle >= start + offset);
        assert_rst_n();
        #(RESET_NS);
        release_rst_n();
      end
    join
    wait_ready();
    wait (cycle >= start + LATE_TRACE_WRITE);
    expect_reset_values($sformatf("rst_n %0d cycles after a frame's last sample", offset));
  endtask

  // TEST MODE
  // With test_mode high and scan_en low each clock gate follows its own
  // enable, so a write lands in the addressed configuration word alone and
  // every other word keeps its value, as in functional mode. The words on
  // the ungated clock (CTRL, CMD_LIMIT) keep theirs too.
  localparam logic [31:0] WORD_BEFORE = 32'h2B6D_4C19;
  localparam logic [31:0] WORD_OPEN = 32'hD4A7_93E6;
  localparam logic [13:0] OPEN_TARGET = SETPOINT + 14'h14;
  localparam int CONFIG_WORDS = 21;

  function automatic logic [13:0] config_address(int i);
    case (i)
      0: return CTRL;
      1: return MASTER_FREQ;
      2: return TILE_GAIN;
      3: return ACT_GAIN;
      4: return CMD_LIMIT;
      default: return SETPOINT + 14'(4 * (i - 5));
    endcase
  endfunction

  function automatic string config_name(int i);
    case (i)
      0: return "CTRL";
      1: return "MASTER_FREQ";
      2: return "TILE_GAIN";
      3: return "ACT_GAIN";
      4: return "CMD_LIMIT";
      default: return $sformatf("SETPOINT%0d", i - 5);
    endcase
  endfunction

  // A write to SETPOINT5 with test_mode high, judged against every word as
  // read before it
  task automatic test_mode_write();
    logic [31:0] words [CONFIG_WORDS];
    logic [31:0] expected;
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      read_register(config_address(i), words[i]);
      if (config_address(i) == OPEN_TARGET && words[i] === {16'h0, WORD_OPEN[15:0]})
        mismatch("SETPOINT5 holds the data of the write in test mode before it");
    end

    @(posedge clk);
    #(DRIVE_DELAY);
    test_mode = 1'b1;
    write_register(OPEN_TARGET, WORD_OPEN);
    @(posedge clk);
    #(DRIVE_DELAY);
    test_mode = 1'b0;

    for (int i = 0; i < CONFIG_WORDS; i++) begin
      expected = config_address(i) == OPEN_TARGET ? {16'h0, WORD_OPEN[15:0]} : words[i];
      expect_register(config_address(i), expected,
                      $sformatf("%s after a write to SETPOINT5 in test mode", config_name(i)));
    end
  endtask

  // Every word holds a value of its own first, so that a word that loads
  // shows
  task automatic test_mode_gates();
    int errors_before;
    errors_before = errors;
    write_register(CTRL, 32'h0000_0090);
    write_register(MASTER_FREQ, WORD_BEFORE ^ 32'h0011_2233);
    write_register(TILE_GAIN, WORD_BEFORE ^ 32'h4455_6677);
    write_register(ACT_GAIN, WORD_BEFORE ^ 32'h8899_AABB);
    write_register(CMD_LIMIT, 32'h0000_0123);
    for (int c = 0; c < 16; c++)
      write_register(SETPOINT + 14'(4 * c), WORD_BEFORE ^ (32'h0101_0101 * c));
    expect_register(SETPOINT, {16'h0, WORD_BEFORE[15:0]}, "SETPOINT0 before test mode");
    test_mode_write();
    if (errors == errors_before)
      $display("test mode: a write to SETPOINT5 reached SETPOINT5 alone");
  endtask

  // Part of the last pass of the case runs with test_mode high, its writes
  // at samples 128 and 256 included. The loops and every check of the pass
  // must go on as in functional mode.
  localparam int TEST_MODE_FIRST = 96;
  localparam int TEST_MODE_LAST = 2400;

  localparam int FIRST_FRAMES = 8;

  task automatic run_resets();
    int errors_before;
    int judged_before;
    int first;
    int frame;
    int third;
    int row;
    int unsigned start;
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    third = (n_samples / 96) * 32;

    // From the random start state, both resets together
    reset_and_start(1, RESET_NS + real'(pick(0, 200)), first);
    stream(first, third);

    // hresetn alone in mid-traffic, with an access on the first edge after it
    fork
      stream(third, 2 * third);
      begin
        repeat (pick(300, 900))
          @(posedge clk);
        #(real'(pick(0, 100)) / 10.0);
        assert_hresetn();
        repeat (3) begin
          @(negedge hclk);
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            mismatch("hreadyout low or hresp high while hresetn is asserted");
        end
        // A write presented in reset is not taken
        #(DRIVE_DELAY);
        hsel = 1'b1;
        haddr = SETPOINT + 14'h3C;
        htrans = NONSEQ;
        hwrite = 1'b1;
        hwdata = 32'h0000_7E57;
        @(posedge hclk);
        #(DRIVE_DELAY);
        ahb_idle();
        #(RESET_NS - 60.0);
        fork
          begin
            @(address_driven);
            @(negedge hclk);
            if (hresetn !== 1'b1)
              mismatch("hresetn not released with the address phase");
          end
          begin
            release_hresetn();
            expect_register(CTRL, cfg_ctrl, "first hclk edge after hresetn");
          end
        join
        expect_register(SETPOINT + 14'h3C, {16'h0, cfg_setpoint[15]}, "SETPOINT15 written while hresetn asserted");
        expect_register(ACT_GAIN, cfg_act_gain, "ACT_GAIN after hresetn");
      end
    join

    // hresetn in every cycle of a transfer, in a pause, then the loop runs on
    drive_gap(100);
    reset_sweep(0, frame_address(frames_judged - 2));
    expect_register(TRACE_STATUS, {22'h0, 1'b0, 1'b1, 8'(frame_address(frames_judged - 1))}, "after the hresetn sweep");
    stream(2 * third, 3 * third);

    // rst_n alone in mid-traffic. The trace keeps its rows through rst_n, so
    // the rst_n sweep below reads a row written in this epoch.
    row = frame_address(frames_judged - 2);
    fork
      stream(3 * third, n_samples);
      begin
        repeat (pick(300, 900))
          @(posedge clk);
        #(real'(pick(0, 100)) / 10.0);
        start = cycle;
        assert_rst_n();
        repeat (4)
          @(posedge hclk);
        read_register(STATUS, data);
        if (data !== 32'h0)
          mismatch($sformatf("STATUS %h while rst_n is asserted", data));
        expect_error(0, CTRL, 3'd2, "CTRL while rst_n is asserted");
        wait (cycle > start + 14);
        fork
          ahb_transfer(0, CTRL, 32'h0, 3'd2, data, error, waits, aborted);
          begin
            @(address_driven);
            #(real'(pick(10, 130)) / 10.0);
            release_rst_n();
          end
        join
        if (!error)
          mismatch("access in the first hclk cycle after rst_n did not end with ERROR");
        wait_ready();
        expect_reset_values("after rst_n in mid-traffic");
      end
    join

    // rst_n in every cycle of a transfer
    reset_sweep(1, row);

    // Both together at the minimum length, idle and in a write
    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 1)
        write_register(ACT_GAIN, 32'h0);
      transfer_under_reset(1, ACT_GAIN, 32'hCAFE_F00D, 1, 1, real'(pick(0, 200)), data, error, aborted);
      wait_ready();
      expect_reset_values("after both resets");
    end

    // rst_n in the first cycles of a frame's result sequence
    for (int offset = 1; offset <= 12; offset++)
      reset_after_frame(offset);

    // The clock gates in test mode, which the last start clears
    test_mode_gates();

    // A last start, both resets at the minimum length, and the whole case
    // again. The trace of its first frames shows any filter or offset state
    // that the reset missed, since the earlier epochs left it far from 0.
    errors_before = errors;
    judged_before = frames_judged_total;
    reset_and_start(1, RESET_NS, first);
    stream(first, TEST_MODE_FIRST);
    #(DRIVE_DELAY);
    test_mode = 1'b1;
    stream(TEST_MODE_FIRST, TEST_MODE_LAST);
    #(DRIVE_DELAY);
    test_mode = 1'b0;
    stream(TEST_MODE_LAST, n_samples);
    drain();
    if (frames_sent != n_frames)
      mismatch($sformatf("%0d frames after the last reset, the case has %0d", frames_sent, n_frames));
    for (int m = 0; m < FIRST_FRAMES; m++)
      check_trace_address(m, frames_sent - 1, 0, 8, frame);
    $display("last pass with test_mode high over samples %0d to %0d: %0d frames judged, %0d mismatches",
             TEST_MODE_FIRST, TEST_MODE_LAST - 1, frames_judged_total - judged_before, errors - errors_before);
  endtask

  // TRACE CHECKS
  // The first frame written after rst_n takes trace address 0, each later
  // one the address after the previous written frame, and a frame that
  // latched the freeze bit takes none. Where a freeze or unfreeze crossed
  // near a frame's issue, that frame's write is open, and so are the
  // addresses of the frames after it. The bench keeps every reading of the
  // open frames that fits what TRACE_STATUS and the trace rows have shown,
  // and settles a frame once all readings agree on it.
  localparam int OPEN_MOST = 6;
  localparam int READINGS = 1 << OPEN_MOST;
  localparam int KEPT_ROW = -2;          // owner: the row as it stood at the last rst_n
  int settled [MAX_FRAMES];              // the write of a settled open frame, -1 before
  int open_frame [OPEN_MOST];
  int open_group [OPEN_MOST];            // 2f: issued while freeze f crossed, 2f + 1: while its unfreeze did
  int open_count;
  logic [OPEN_MOST - 1:0] reading [READINGS];  // bit i: open_frame[i] written
  int reading_count;
  bit reading_keep [READINGS];
  int reading_owner [READINGS];
  int trace_version;                     // moves with every change of the bookkeeping
  int map_version;
  int map_frames;
  int map_address [READINGS][MAX_FRAMES];  // -1 where the frame is not written

  // The trace macros keep their rows through rst_n. Rows whose newest frame
  // had surely reached the trace stay known into the next epoch.
  bit kept [256];
  logic [31:0] kept_word [256][8];
  bit trace_stale;                       // trace.hex no longer holds this epoch's frames

  function automatic void trace_reset();
    for (int m = 0; m < MAX_FRAMES; m++)
      settled[m] = -1;
    open_count = 0;
    reading_count = 1;
    reading[0] = '0;
    trace_version++;
    trace_stale = 0;
  endfunction

  // A frame's trace write is certain (1), ruled out (0) or open (2)
  function automatic int write_status(int m, output int group);
    int unsigned issue;
    group = -1;
    if (m < 0 || m >= frames_sent || frames[m][1])
      return 0;
    issue = frame_end[m] + ISSUE_DEPTH;
    for (int f = 0; f < freeze_count; f++)
      if (m > freeze_first[f]) begin
        if (m <= freeze_last[f]) begin
          group = 2 * f;
          return 2;
        end
        if (unfreeze_start[f] == 0 || issue + DOUBT < unfreeze_start[f])
          return 0;
        if (unfreeze_end[f] == 0 || issue <= unfreeze_end[f] + DOUBT) begin
          group = 2 * f + 1;
          return 2;
        end
      end
    return 1;
  endfunction

  function automatic int written(int m);
    int group;
    int status;
    status = write_status(m, group);
    if (status == 2 && settled[m] >= 0)
      return settled[m];
    return status;
  endfunction

  function automatic int open_index(int m);
    for (int i = 0; i < open_count; i++)
      if (open_frame[i] == m)
        return i;
    return -1;
  endfunction

  // A freeze lands once, so of the frames issued while it crossed a later one
  // is written only if every earlier one is, and the reverse for an unfreeze
  function automatic bit reading_allowed(logic [OPEN_MOST - 1:0] value);
    for (int i = 0; i < open_count; i++)
      for (int j = 0; j < open_count; j++)
        if (open_group[i] == open_group[j] && open_frame[i] < open_frame[j]) begin
          if (open_group[i] % 2 == 0 && value[j] && !value[i])
            return 0;
          if (open_group[i] % 2 == 1 && value[i] && !value[j])
            return 0;
        end
    return 1;
  endfunction

  function automatic void remove_open(int i);
    logic [OPEN_MOST - 1:0] low;
    for (int r = 0; r < reading_count; r++) begin
      low = reading[r] & OPEN_MOST'((1 << i) - 1);
      reading[r] = low | OPEN_MOST'((reading[r] >> (i + 1)) << i);
    end
    for (int j = i; j < open_count - 1; j++) begin
      open_frame[j] = open_frame[j + 1];
      open_group[j] = open_group[j + 1];
    end
    open_count--;
    trace_version++;
  endfunction

  function automatic void settle_open();
    bit same;
    for (int i = open_count - 1; i >= 0; i--) begin
      same = 1;
      for (int r = 1; r < reading_count; r++)
        if (reading[r][i] != reading[0][i])
          same = 0;
      if (same) begin
        settled[open_frame[i]] = int'(reading[0][i]);
        remove_open(i);
      end
    end
  endfunction

  // Keeps the readings marked in reading_keep
  function automatic void keep_readings();
    int kept_count;
    kept_count = 0;
    for (int r = 0; r < reading_count; r++)
      if (reading_keep[r]) begin
        reading[kept_count] = reading[r];
        kept_count++;
      end
    reading_count = kept_count;
    trace_version++;
    settle_open();
  endfunction

  function automatic void add_open(int m, int group);
    logic [OPEN_MOST - 1:0] next [READINGS];
    logic [OPEN_MOST - 1:0] value;
    int next_count;
    int i;
    if (open_count == OPEN_MOST) begin
      mismatch($sformatf("trace: frame %0d makes more than %0d frames whose write is open", m, OPEN_MOST));
      settled[m] = 1;
      return;
    end
    i = open_count;
    open_frame[i] = m;
    open_group[i] = group;
    open_count++;
    next_count = 0;
    for (int r = 0; r < reading_count; r++)
      for (int fate = 0; fate < 2; fate++) begin
        value = reading[r];
        value[i] = fate[0];
        if (reading_allowed(value)) begin
          next[next_count] = value;
          next_count++;
        end
      end
    for (int r = 0; r < next_count; r++)
      reading[r] = next[r];
    reading_count = next_count;
    trace_version++;
  endfunction

  // The open list follows the bookkeeping: frames it has since decided leave
  // with the readings that agree, and frames newly open join
  function automatic void sync_open();
    int group;
    int status;
    int fitting;
    int decided;
    do begin
      decided = -1;
      for (int i = 0; i < open_count && decided < 0; i++)
        if (write_status(open_frame[i], group) != 2)
          decided = i;
      if (decided >= 0) begin
        status = write_status(open_frame[decided], group);
        fitting = 0;
        for (int r = 0; r < reading_count; r++) begin
          reading_keep[r] = reading[r][decided] == status[0];
          if (reading_keep[r])
            fitting++;
        end
        if (fitting == 0) begin
          mismatch($sformatf("trace: frame %0d is now %0s, which no reading kept has", open_frame[decided],
                             status == 1 ? "written" : "frozen"));
          remove_open(decided);
        end else begin
          keep_readings();
        end
      end
    end while (decided >= 0);
    for (int m = 0; m < frames_sent; m++)
      if (settled[m] < 0 && write_status(m, group) == 2 && open_index(m) < 0)
        add_open(m, group);
  endfunction

  // Each reading's trace address of every frame sent
  function automatic void trace_map();
    int count [READINGS];
    int status;
    int i;
    if (map_version == trace_version && map_frames == frames_sent)
      return;
    sync_open();
    for (int r = 0; r < reading_count; r++)
      count[r] = 0;
    for (int m = 0; m < frames_sent; m++) begin
      status = written(m);
      i = (status == 2) ? open_index(m) : -1;
      for (int r = 0; r < reading_count; r++)
        if (status == 1 || (i >= 0 && reading[r][i])) begin
          map_address[r][m] = count[r] % 256;
          count[r]++;
        end else begin
          map_address[r][m] = -1;
        end
    end
    map_version = trace_version;
    map_frames = frames_sent;
  endfunction

  function automatic int owner_in(int r, int a, int newest);
    if (newest >= frames_sent)
      newest = frames_sent - 1;
    for (int m = newest; m >= 0; m--)
      if (map_address[r][m] == a)
        return m;
    return -1;
  endfunction

  function automatic int newest_in(int r, int newest);
    if (newest >= frames_sent)
      newest = frames_sent - 1;
    for (int m = newest; m >= 0; m--)
      if (map_address[r][m] >= 0)
        return m;
    return -1;
  endfunction

  // The trace address of frame m, -1 unless every reading writes it there
  function automatic int frame_address(int m);
    int a;
    trace_map();
    if (m < 0 || m >= frames_sent)
      return -1;
    a = map_address[0][m];
    for (int r = 1; r < reading_count; r++)
      if (map_address[r][m] != a)
        return -1;
    return a;
  endfunction

  // The newest frame written up to `newest`, -1 unless the readings agree
  function automatic int newest_frame(int newest);
    int m;
    trace_map();
    m = newest_in(0, newest);
    for (int r = 1; r < reading_count; r++)
      if (newest_in(r, newest) != m)
        return -1;
    return m;
  endfunction

  // The model's trace word, or in the settings run the one of a reading
  // that fitted the frame's commands
  function automatic logic [31:0] trace_word(int m, int w, int reading);
    if (!settings_run)
      return trace[m][32 * w +: 32];
    if (reading >= settings_trace_count[m])
      reading = 0;
    return settings_trace[m][reading][32 * w +: 32];
  endfunction

  function automatic logic [31:0] owner_word(int owner, int a, int w, int reading);
    if (owner == KEPT_ROW)
      return kept_word[a][w];
    return trace_word(owner, w, reading);
  endfunction

  function automatic string owner_text(int owner);
    if (owner == KEPT_ROW)
      return "kept through rst_n";
    return $sformatf("frame %0d", owner);
  endfunction

  // What row a holds with the frames up to `newest` written: the owner in
  // each reading, the distinct owners, and whether every reading has one.
  // Returns the oldest frame among them, -1 when some reading has none.
  int owner_count;
  int owners [8];
  bit owners_certain;

  function automatic int trace_owner(int a, int newest);
    int owner;
    int oldest;
    bit listed;
    trace_map();
    owner_count = 0;
    owners_certain = 1;
    oldest = -1;
    for (int r = 0; r < reading_count; r++) begin
      owner = owner_in(r, a, newest);
      if (owner < 0 && kept[a])
        owner = KEPT_ROW;
      reading_owner[r] = owner;
      if (owner == -1) begin
        owners_certain = 0;
        continue;
      end
      listed = 0;
      for (int i = 0; i < owner_count; i++)
        if (owners[i] == owner)
          listed = 1;
      if (!listed && owner_count < 8) begin
        owners[owner_count] = owner;
        owner_count++;
      end
      if (owner >= 0 && (oldest < 0 || owner < oldest))
        oldest = owner;
    end
    if (!owners_certain)
      return -1;
    return oldest;
  endfunction

  function automatic bit owner_fits(int owner, int a, int w, logic [31:0] data);
    if (owner == -1)
      return 0;
    for (int r = 0; r < 4; r++)
      if (data === owner_word(owner, a, w, r))
        return 1;
    return 0;
  endfunction

  function automatic bit word_fits(int a, int w, logic [31:0] data);
    for (int i = 0; i < owner_count; i++)
      if (owner_fits(owners[i], a, w, data))
        return 1;
    return 0;
  endfunction

  // A word of row a as it must read, where the row has one known owner
  function automatic bit row_word(int a, int w, output logic [31:0] value);
    void'(trace_owner(a, frames_sent - 1));
    value = 32'hx;
    if (!owners_certain || owner_count != 1)
      return 0;
    value = owner_word(owners[0], a, w, 0);
    return 1;
  endfunction

  function automatic void keep_rows();
    int frame;
    if (frames_sent == 0)
      return;
    for (int a = 0; a < 256; a++) begin
      frame = trace_owner(a, frames_sent - 1);
      if (owner_count == 0 || (owner_count == 1 && owners[0] == KEPT_ROW))
        continue;
      kept[a] = owners_certain && owner_count == 1 && frame >= 0 && frame <= frames_judged - 2
                && (!settings_run || settings_trace_count[frame] <= 1);
      for (int w = 0; w < 8 && kept[a]; w++)
        kept_word[a][w] = trace_word(frame, w, 0);
    end
  endfunction

  // Before rst_n, a new case or the replica changes what the frames of this
  // epoch hold
  function automatic void retire_trace();
    if (!trace_stale)
      keep_rows();
    trace_stale = 1;
  endfunction

  // One word of row a as read back, with the frames up to `newest` written.
  // Readings under which the row would hold another word are dropped.
  function automatic void judge_trace_word(int a, int newest, int w, logic [31:0] data);
    int fitting;
    void'(trace_owner(a, newest));
    if (!owners_certain)
      return;
    trace_words_checked++;
    fitting = 0;
    for (int r = 0; r < reading_count; r++) begin
      reading_keep[r] = owner_fits(reading_owner[r], a, w, data);
      if (reading_keep[r])
        fitting++;
    end
    if (fitting == 0)
      mismatch($sformatf("trace address %0d word %0d (%s, channels %0d and %0d): expected %h, got %h", a, w,
                         owner_text(owners[0]), 2 * w, 2 * w + 1, owner_word(owners[0], a, w, 0), data));
    else if (fitting < reading_count)
      keep_readings();
  endfunction

  logic [31:0] row_read [8];             // the words of the row read last

  task automatic check_trace_address(int a, int newest, int first_word, int words, output int frame);
    logic [31:0] data;
    for (int w = first_word; w < first_word + words; w++) begin
      read_register(TRACE + 14'(32 * a + 4 * w), data);
      row_read[w] = data;
      judge_trace_word(a, newest, w, data);
    end
    frame = trace_owner(a, newest);
  endtask

  // TRACE_STATUS with the frames up to `newest` written. Readings whose
  // newest written frame has another address are dropped. Returns 0 when
  // the status fits no reading.
  function automatic bit observe_status(logic [31:0] status, int newest);
    int fitting;
    int m;
    trace_map();
    fitting = 0;
    for (int r = 0; r < reading_count; r++) begin
      m = newest_in(r, newest);
      if (m < 0)
        reading_keep[r] = status[8] === 1'b0;
      else
        reading_keep[r] = status[8] === 1'b1 && status[7:0] === 8'(map_address[r][m]);
      if (reading_keep[r])
        fitting++;
    end
    if (fitting == 0)
      return 0;
    if (fitting < reading_count)
      keep_readings();
    return 1;
  endfunction

  function automatic string status_text(int newest);
    string text;
    int m;
    trace_map();
    text = "";
    for (int r = 0; r < reading_count; r++) begin
      m = newest_in(r, newest);
      text = {text, r > 0 ? " or " : "",
              m < 0 ? "WRITTEN clear" : $sformatf("LAST %0d (frame %0d)", map_address[r][m], m)};
    end
    return text;
  endfunction

  // Count rows ending at row `last`, oldest first
  task automatic check_trace_rows(int last, int newest, int count);
    int frame;
    int previous;
    previous = -1;
    for (int j = count - 1; j >= 0; j--) begin
      check_trace_address((last - j + 256) % 256, newest, 0, 8, frame);
      if (frame >= 0 && frame <= previous)
        mismatch($sformatf("trace frames out of order: frame %0d after %0d", frame, previous));
      if (frame >= 0)
        previous = frame;
    end
  endtask

  // Reads words on which the readings kept differ, up to `newest`, until one
  // reading is left or no row tells them apart
  task automatic settle_rows(int newest);
    logic [31:0] data;
    int row;
    int word;
    for (int tries = 0; tries < 4 && reading_count > 1; tries++) begin
      row = -1;
      for (int a = 0; a < 256 && row < 0; a++) begin
        void'(trace_owner(a, newest));
        if (!owners_certain || owner_count < 2)
          continue;
        for (int w = 0; w < 8 && row < 0; w++)
          for (int i = 1; i < owner_count; i++)
            if (owner_word(owners[i], a, w, 0) !== owner_word(owners[0], a, w, 0)) begin
              row = a;
              word = w;
            end
      end
      if (row < 0)
        break;
      read_register(TRACE + 14'(32 * row + 4 * word), data);
      judge_trace_word(row, newest, word, data);
    end
  endtask

  // Waits until the open frames and the frame after each are in the trace,
  // then settles them
  task automatic settle_trace();
    int newest;
    trace_map();
    if (open_count == 0)
      return;
    newest = open_frame[0];
    for (int i = 1; i < open_count; i++)
      if (open_frame[i] > newest)
        newest = open_frame[i];
    wait (frames_judged >= newest + 3 || frames_judged == n_frames);
    settle_rows(frames_judged - 2);
    trace_map();
    if (open_count > 0)
      mismatch($sformatf("trace: %0d frames still open after their rows were read", open_count));
  endtask

  // Freeze with frames flowing. The frames issued while the write crosses
  // are open, and LAST settles them.
  task automatic freeze_trace(string what, int tries_most, output logic [31:0] status);
    int unsigned issue;
    int f;
    int tries;
    write_register(CTRL, cfg_ctrl | 32'h2);
    f = freeze_count;
    if (f == FREEZES) begin
      mismatch($sformatf("%s: more than %0d freezes in one epoch", what, FREEZES));
      f = FREEZES - 1;
    end else begin
      freeze_count++;
    end
    freeze_first[f] = -1;
    freeze_last[f] = -1;
    unfreeze_start[f] = 0;
    unfreeze_end[f] = 0;
    for (int m = 0; m < frames_sent; m++) begin
      issue = frame_end[m] + ISSUE_DEPTH;
      if (issue + DOUBT < transfer_start)
        freeze_first[f] = m;
      if (issue <= transfer_end + DOUBT)
        freeze_last[f] = m;
    end
    trace_version++;
    tries = 0;
    do begin
      read_register(TRACE_STATUS, status);
      tries++;
    end while (status[9] !== 1'b1 && tries < tries_most);
    if (status[9] !== 1'b1)
      mismatch($sformatf("%s: FROZEN does not rise (%h)", what, status));
    if (!observe_status(status, freeze_last[f]))
      mismatch($sformatf("%s: TRACE_STATUS %h, expected %s", what, status, status_text(freeze_last[f])));
  endtask

  task automatic unfreeze_trace();
    write_register(CTRL, cfg_ctrl);
    if (freeze_count > 0) begin
      unfreeze_start[freeze_count - 1] = transfer_start;
      unfreeze_end[freeze_count - 1] = transfer_end;
    end
    trace_version++;
  endtask

  // Firmware's readout: freeze, wait for FROZEN, read LAST, then read
  // `count` rows ending at LAST. The stream has drained.
  task automatic do_frozen_readout(int count);
    logic [31:0] status;
    int newest;
    int tries;
    write_register(CTRL, cfg_ctrl | 32'h2);
    tries = 0;
    do begin
      read_register(TRACE_STATUS, status);
      tries++;
    end while (status[9] !== 1'b1 && tries < 40);
    if (status[9] !== 1'b1)
      mismatch($sformatf("TRACE_STATUS.FROZEN does not rise: %h", status));
    newest = frames_judged - 1;
    if (!observe_status(status, newest))
      mismatch($sformatf("TRACE_STATUS %h, expected %s", status, status_text(newest)));
    if (status[8] === 1'b1 && newest >= 0)
      check_trace_rows(status[7:0], newest, (count < newest + 1) ? count : newest + 1);
    write_register(CTRL, cfg_ctrl);
  endtask

  // PROCEDURE PROCESS
  // Long procedures used from several places run in this process, so that
  // their code exists once in the compiled bench.
  localparam int RESET_AND_START = 1;
  localparam int RESET_SWEEP = 2;
  localparam int FROZEN_READOUT = 3;
  localparam int RESET_VALUES = 4;
  int procedure;
  int procedure_number;
  real procedure_length;
  string procedure_text;
  bit procedure_flag;

  task automatic call_procedure(int which);
    procedure = which;
    wait (procedure == 0);
  endtask

  task automatic reset_and_start(bit precise, real length, output int first_sample);
    procedure_flag = precise;
    procedure_length = length;
    call_procedure(RESET_AND_START);
    first_sample = procedure_number;
  endtask

  task automatic reset_sweep(bit on_rst_n, int trace_frame);
    procedure_flag = on_rst_n;
    procedure_number = trace_frame;
    call_procedure(RESET_SWEEP);
  endtask

  task automatic frozen_readout(int count);
    procedure_number = count;
    call_procedure(FROZEN_READOUT);
  endtask

  task automatic expect_reset_values(string what);
    procedure_text = what;
    call_procedure(RESET_VALUES);
  endtask

  initial begin
    int first;
    procedure = 0;
    forever begin
      wait (procedure != 0);
      case (procedure)
        RESET_AND_START: begin
          do_reset_and_start(procedure_flag, procedure_length, first);
          procedure_number = first;
        end
        RESET_SWEEP: do_reset_sweep(procedure_flag, procedure_number);
        FROZEN_READOUT: do_frozen_readout(procedure_number);
        default: do_expect_reset_values(procedure_text);
      endcase
      procedure = 0;
    end
  end

  // WORKLOAD FIGURES
  // The first command after reset belongs to the first frame that the model
  // gives commands, so its depth is measured even where the windows miss.
  task automatic report_figures();
    int depth;
    int m;
    m = 0;
    while (m < n_frames && frames[m][15:8] == 8'd0)
      m++;
    if (first_command_cycle == 0 || m >= frames_sent) begin
      mismatch("no command was seen");
      return;
    end
    depth = int'(first_command_cycle - frame_end[m]);
    if (depth != COMMAND_DEPTH)
      mismatch($sformatf("reference command of frame %0d %0d cycles after its last sample, expected %0d",
                         m, depth, COMMAND_DEPTH));
    $display("FIGURE frame_updates %0d", fewest_commands);
    $display("FIGURE loop_latency_cycles %0d", depth - RESULT_DEPTH);
  endtask

  // RUNS
  task automatic run_model(int readout);
    int first;
    reset_and_start(0, RESET_NS + real'(pick(0, 1000)) / 10.0, first);
    stream(first, n_samples);
    drain();
    if (frames_sent != n_frames)
      mismatch($sformatf("%0d frames sent, the case has %0d", frames_sent, n_frames));
    if (readout > 0)
      frozen_readout(readout);
  endtask

  task automatic run_workload();
    gap_style = 1;
    power_window = 1;
    run_model(64);
    report_figures();
    report_power_window();
  endtask

  task automatic read_trace_frame(int m, output logic [255:0] value);
    logic [31:0] data;
    for (int w = 0; w < 8; w++) begin
      read_register(TRACE + 14'(32 * frame_address(m) + 4 * w), data);
      value[32 * w +: 32] = data;
      trace_words_checked++;
      if (data !== trace[m][32 * w +: 32])
        mismatch($sformatf("trace of frame %0d word %0d: expected %h, got %h", m, w, trace[m][32 * w +: 32], data));
    end
  endtask

  // A +0.05 turn step of channel 6 in hold, between frames 48 and 58 of the case
  task automatic run_step();
    logic [255:0] before_step;
    logic [255:0] after_step;
    logic [15:0] moved;
    run_model(0);
    read_trace_frame(48, before_step);
    read_trace_frame(58, after_step);
    for (int c = 0; c < 16; c++) begin
      moved = after_step[16 * c +: 16] - before_step[16 * c +: 16];
      $display("step: channel %0d moved %0d", c, $signed(moved));
      if (c == 6 && ($signed(moved) < 3277 - 40 || $signed(moved) > 3277 + 40))
        mismatch($sformatf("step: channel 6 moved %0d, expected 3277 +-40", $signed(moved)));
      if (c != 6 && ($signed(moved) < -40 || $signed(moved) > 40))
        mismatch($sformatf("step: channel %0d moved %0d, expected within +-40", c, $signed(moved)));
    end
  endtask

  task automatic run_restart();
    run_model(16);
    expect_register(RECORD_VALID, 32'h0000_FFFF, "after the run");
    expect_register(RESTART, 32'h0, "after the run");
  endtask

  // IDENTICAL BEATS FROM A CASE
  // The case is replayed with one channel's samples on all sixteen. Every
  // lane must then report that channel's results and every channel its
  // unwrapped phase, so every relative phase is 0. The setpoints are made
  // equal, so that the commands are too, and a restart takes every channel
  // or none, as the case takes that channel or not.
  localparam logic [15:0] REPLICA_SETPOINT = 16'h0800;
  int replica_channel;

  function automatic void make_replica(int k);
    logic [13:0] address;
    logic [11:0] column;
    logic [LANE_BITS - 1:0] lane_result;
    retire_trace();
    replica_channel = k;
    for (int n = 0; n < n_samples; n++) begin
      column = samples[n][12 * k +: 12];
      samples[n] = {16{column}};
    end
    for (int m = 0; m < n_frames; m++) begin
      lane_result = results[4 * m + k / 4][LANE_BITS * (k % 4) +: LANE_BITS];
      for (int t = 0; t < 4; t++)
        results[4 * m + t] = {4{lane_result}};
      unwrap[m] = {16{unwrap[m][32 * k +: 32]}};
      trace[m] = '0;
    end
    for (int e = 0; e < n_events; e++) begin
      if (events[e][63:48] != 16'd1)
        continue;
      address = events[e][45:32];
      if ({address[13:2], 2'b00} == RESTART)
        events[e][31:0] = events[e][k] ? 32'h0000_FFFF : 32'h0;
      else if (address >= SETPOINT && address < SETPOINT + 14'h40)
        events[e][31:0] = {16'h0, REPLICA_SETPOINT};
    end
  endfunction

  // Beats tracked out to f_s/64, bit for bit, then one of them on every
  // channel, against the model and then with the hold swept
  localparam int EDGE_CHANNEL = 5;

  task automatic run_edge();
    run_model(16);
    if (PROBED && longest_held < 4)
      mismatch($sformatf("the offset advance was seen held for %0d frames at most, the case holds the loop for longer",
                         longest_held));
    make_replica(EDGE_CHANNEL);
    twins = 16'hFFFF;
    run_model(64);
    hold_sweep();
  endtask

  // HOLD SWEEP
  // The replica again, without gaps, with the hold set and cleared during
  // the ramp. There the tile loop moves F by about a thousand LSB a frame,
  // so a lane that took a commit one cycle apart from the others would
  // leave them at once. Each write's address phase starts a chosen time
  // after a frame's last sample, stepped by 2.5 ns (a third of a clk cycle),
  // so the hold reaches the lane registers at every offset from -5 to +4
  // cycles around the commit cycle, set and cleared alike.
  localparam int SWEEP_FIRST_FRAME = 48;
  localparam int SWEEP_STEPS = 27;
  localparam real SWEEP_START_NS = 90.0;
  localparam real SWEEP_STEP_NS = 2.5;

  task automatic hold_sweep();
    int first;
    int toggles;
    real target;
    logic [31:0] latest;
    toggles = 2 * SWEEP_STEPS;
    gap_style = 3;
    reset_and_start(0, RESET_NS, first);
    stream(first, 32 * SWEEP_FIRST_FRAME);
    fork
      stream(32 * SWEEP_FIRST_FRAME, 32 * (SWEEP_FIRST_FRAME + 2 * toggles + 4));
      begin
        loose_from_cycle = cycle;
        release_check_from = SWEEP_FIRST_FRAME + 2;
        for (int t = 0; t < 4; t++)
          hold_changes[t] = 0;
        sweep_watch = 1;
        latest = cfg_ctrl;
        for (int i = 0; i < toggles; i++) begin
          if (frames_sent > SWEEP_FIRST_FRAME + 2 * i)
            mismatch($sformatf("hold sweep: write %0d is late for frame %0d", i, SWEEP_FIRST_FRAME + 2 * i));
          while (frames_sent <= SWEEP_FIRST_FRAME + 2 * i)
            @(frame_ended);
          target = $realtime + SWEEP_START_NS + SWEEP_STEP_NS * real'(i / 2);

          // From an hclk rising edge 20 to 40 ns ahead of the target, the
          // next rising edge is held back to the target itself
          while (target - $realtime >= 4.0 * HCLK_HALF)
            @(posedge hclk);
          hclk_low_until = target;
          latest = latest ^ 32'h1;
          tracked_write(CTRL, latest);
          hclk_low_until = 0.0;
        end
      end
    join
    drain();
    land_all_writes();
    sweep_watch = 0;
    release_check_from = 2 * MAX_FRAMES;
    judge_sweep(toggles);
  endtask

  function automatic void judge_sweep(int toggles);
    int hits [2][32];
    int offset;
    string name;
    string text;
    if (!PROBED) begin
      $display("hold sweep: %0d changes, offsets at the lanes not measured, as TILE_PROBES is not defined", toggles);
      return;
    end
    for (int t = 0; t < 4; t++)
      if (hold_changes[t] != toggles)
        mismatch($sformatf("hold sweep: %0d hold changes at tile %0d, the bench wrote %0d", hold_changes[t], t,
                           toggles));
    for (int level = 0; level < 2; level++)
      for (int i = 0; i < 32; i++)
        hits[level][i] = 0;
    for (int k = 0; k < hold_changes[0] && k < SWEEP_CHANGES; k++) begin
      offset = change_offset[0][k];
      for (int t = 1; t < 4; t++)
        if (k < hold_changes[t] && change_offset[t][k] != offset)
          mismatch($sformatf("hold change %0d reached tile %0d at offset %0d and tile 0 at %0d", k, t,
                             change_offset[t][k], offset));
      if (offset == NO_OFFSET)
        mismatch($sformatf("hold change %0d reached the tiles in a gap", k));
      else
        hits[change_level[0][k]][offset + 16]++;
    end
    for (int level = 1; level >= 0; level--) begin
      if (level)
        name = "set";
      else
        name = "cleared";
      for (offset = -1; offset <= 1; offset++)
        if (hits[level][offset + 16] == 0)
          mismatch($sformatf("hold sweep: the hold was never %s at offset %0d from the commit cycle", name, offset));
      text = "";
      for (int i = 0; i < 32; i++)
        if (hits[level][i] > 0)
          text = {text, $sformatf(" %0d:%0d", i - 16, hits[level][i])};
      $display("hold sweep: %s at the lane registers at offsets (offset:count)%s", name, text);
    end
    $display("hold sweep: %0d lane results after a released commit, least change of the advance %0d",
             release_moves, release_least);
  endfunction

  // Identical beats: the model run first, then hold toggled by the bench
  // once a frame, at every cycle offset in turn, so that some toggles meet
  // the lanes' commit cycle. The cases' master word leaves bits 17:0 of the
  // master phase at 0, so the bench also sets those bits of the word here,
  // where every channel must still match every other.
  localparam logic [23:0] MASTER_LOW_BITS = 24'h000A5B;

  task automatic run_identical();
    int first;
    int toggles;
    int split;
    logic [31:0] latest;
    logic [31:0] status;
    logic [31:0] data;
    split = (n_samples / 64) * 32;
    toggles = 0;
    for (int m = 0; m < n_frames; m++)
      if (trace[m] !== 256'h0)
        model_mismatch($sformatf("frame %0d: trace.hex has relative phases %h with identical beats", m, trace[m]));
    reset_and_start(0, RESET_NS, first);
    stream(first, split);
    fork
      stream(split, n_samples);
      begin
        loose_from_cycle = cycle;
        latest = cfg_ctrl;
        tracked_write(MASTER_FREQ, cfg_master | MASTER_LOW_BITS);
        for (int k = 0; frames_sent < n_frames - 3 && write_count < MAX_WRITES; k++) begin
          @(frame_ended);
          if (k % 8 == 7 && !latest[0]) begin
            // Every channel still has the reference's phase
            read_register(TRACE_STATUS, status);
            for (int w = 0; w < 8; w++) begin
              read_register(TRACE + 14'(32 * status[7:0] + 4 * w), data);
              trace_words_checked++;
              if (data !== 32'h0)
                mismatch($sformatf("trace address %0d word %0d with hold toggling: %h, expected 0",
                                   status[7:0], w, data));
            end
            continue;
          end
          repeat ((7 * k) % 32)
            @(posedge clk);
          latest = latest ^ 32'h1;
          tracked_write(CTRL, latest);
          toggles++;
        end
      end
    join
    drain();
    land_all_writes();
    $display("hold toggled %0d times from frame %0d on", toggles, split / 32);
    frozen_readout(32);
  endtask

  // Settings written at every cycle offset of a frame while samples flow:
  // the reference, a setpoint, the gains, the hold and a restart in turn
  task automatic run_settings();
    int first;
    int kind;
    int offset;
    int start;
    int used;
    int writes;
    logic [31:0] latest_ctrl;
    logic [31:0] first_gain;
    logic [31:0] latest_gain;
    logic [13:0] address;
    logic [31:0] data;
    settings_run = 1;
    reset_and_start(0, RESET_NS, first);
    run_events(0);
    settings_start();
    latest_ctrl = cfg_ctrl;
    first_gain = cfg_act_gain;
    latest_gain = cfg_act_gain;
    writes = 0;
    fork
      stream(first, n_samples);
      begin
        repeat (2)
          @(frame_ended);
        used = -1;
        while (frames_sent < n_frames - 3 && write_count < MAX_WRITES) begin
          kind = writes % 5;
          offset = (writes / 5) % 32;
          start = (kind == 4) ? 20 : offset;

          // The newest frame serves if its offset has not passed yet
          if (frames_sent - 1 <= used || cycle > frame_end[frames_sent - 1] + start)
            @(frame_ended);
          used = frames_sent - 1;
          wait (cycle >= frame_end[used] + start);
          case (kind)
            0: begin
              // Channel 7 is lane 3 of tile 1, channel 8 lane 0 of tile 2
              address = CTRL;
              data = {latest_ctrl[31:8], (writes / 5) % 2 ? 4'd7 : 4'd8, latest_ctrl[3:0]};
              latest_ctrl = data;
            end
            1: begin
              // Channels late in the issue order show a setpoint that changes
              // while the frame is under way
              address = SETPOINT + 14'(4 * (15 - (writes / 5) % 4));
              data = {16'h0, 16'(pick(-6000, 6000))};
            end
            2: begin
              // Negative gains, large gains, then the case's own. Their low
              // bytes are not zero, unlike the cases', so that every partial
              // product of the PI filter carries bits.
              address = ACT_GAIN;
              case ((writes / 5) % 3)
                0: data = 32'hF3CB_F5E7;
                1: data = 32'h6A5B_4C3D;
                default: data = first_gain;
              endcase
              latest_gain = data;
            end
            3: begin
              address = CTRL;
              data = latest_ctrl ^ 32'h1;
              latest_ctrl = data;
            end
            default: begin
              // The first bit waits for the next issue, and the second follows
              // it by a sweep of delays, so that it lands on that issue cycle
              // with another bit pending
              address = RESTART;
              tracked_write(address, 32'h1 << ((writes / 5) % 16));
              repeat (offset % 16)
                @(posedge clk);
              data = 32'h1 << ((writes / 5 + 9) % 16);
            end
          endcase
          tracked_write(address, data);
          writes++;
        end
      end
    join
    drain();
    land_all_writes();
    $display("settings: %0d writes, %0d frames read more than one way, up to %0d states at once",
             writes, settings_guessed, states_most);
    if (writes < 160)
      mismatch($sformatf("the case is too short for every kind of write at every offset (%0d of 160)", writes));
    frozen_readout(128);
  endtask

  // Waits for `offset` clk cycles after a frame's last sample, on the
  // newest frame if that point is still ahead and the frame is not used yet
  int frame_used;

  task automatic wait_frame_offset(int offset, output int m);
    if (frames_sent - 1 <= frame_used || cycle > frame_end[frames_sent - 1] + offset)
      @(frame_ended);
    m = frames_sent - 1;
    frame_used = m;
    wait (cycle >= frame_end[m] + offset);
  endtask

  // Freeze at every cycle offset of a frame, while samples flow
  task automatic freeze_sweep();
    logic [31:0] status;
    logic [31:0] data;
    int frame;
    int f;
    frame_used = -1;
    for (int offset = 0; offset < 32 && frames_sent < n_frames - 4 && freeze_count < FREEZES; offset++) begin
      wait_frame_offset(offset, frame);

      // LAST must be a frame issued before the write, or during it
      freeze_trace($sformatf("freeze at offset %0d", offset), 20, status);
      f = freeze_count - 1;
      frame = newest_frame(freeze_last[f]);
      wait (frames_judged > ((frame >= 0) ? frame : freeze_last[f]));
      check_trace_address(status[7:0], freeze_last[f], offset % 8, 1, frame);
      settle_rows(freeze_last[f]);
      read_register(TRACE_STATUS, data);
      if (data !== status)
        mismatch($sformatf("freeze at offset %0d: TRACE_STATUS moved from %h to %h", offset, status, data));
      unfreeze_trace();
    end
    $display("freeze tried at %0d offsets", freeze_count);
    if (freeze_count < 32)
      mismatch($sformatf("the case is too short to freeze at every offset (%0d of 32)", freeze_count));
  endtask

  // One trace read started `offset` clk cycles after a frame's last sample.
  // Even reads take the newest frame's own address, which the trace write is
  // about to change, and odd reads an older frame's, which it must not
  // disturb. Returns 1 when the newest frame's word came back.
  int slot_new;
  int slot_old;
  int slot_unknown;
  int slot_other;
  int slot_waits_highest;

  // Whether frame m alone holds its trace row with the frames up to `newest`
  function automatic bit owns_row(int m, int newest);
    int a;
    a = frame_address(m);
    return a >= 0 && trace_owner(a, newest) == m && owner_count == 1;
  endfunction

  task automatic slot_read(int offset, int i, output bit fresh_word);
    logic [31:0] data;
    logic [31:0] fresh;
    int m;
    int w;
    int a;
    int older;
    int waits;
    bit error;
    bit aborted;
    fresh_word = 0;
    wait_frame_offset(offset, m);

    // Words holding the reference read 0 in both frames, so skip them
    w = 1 + i % 7;
    if (w == frames[m][7:5])
      w = 1 + w % 7;
    older = m - 2 - i % 16;
    while (older > 0 && !owns_row(older, m - 1))
      older--;
    if (i % 2 == 1 && older >= 0 && owns_row(older, m - 1)) begin
      ahb_transfer(0, TRACE + 14'(32 * frame_address(older) + 4 * w), 32'h0, 3'd2, data, error, waits, aborted);
      if (error || aborted)
        mismatch($sformatf("trace read in the write window ended with %s", error ? "ERROR" : "abort"));
      if (waits > slot_waits_highest)
        slot_waits_highest = waits;
      trace_words_checked++;
      slot_other++;
      if (data !== trace_word(older, w, 0))
        mismatch($sformatf("trace read of frame %0d word %0d while frame %0d is written: %h, expected %h",
                           older, w, m, data, trace_word(older, w, 0)));
      return;
    end
    a = frame_address(m);
    if (a < 0) begin
      mismatch($sformatf("trace read in the write window: frame %0d has no certain trace address", m));
      return;
    end
    ahb_transfer(0, TRACE + 14'(32 * a + 4 * w), 32'h0, 3'd2, data, error, waits, aborted);
    if (error || aborted)
      mismatch($sformatf("trace read in the write window ended with %s", error ? "ERROR" : "abort"));
    if (waits > slot_waits_highest)
      slot_waits_highest = waits;
    trace_words_checked++;
    fresh = trace_word(m, w, 0);
    fresh_word = (data === fresh);
    if (fresh_word) begin
      slot_new++;
      return;
    end

    // The old word is known where the address was surely written before
    void'(trace_owner(a, m - 1));
    if (owner_count > 0 && word_fits(a, w, data)) begin
      slot_old++;
      return;
    end
    if (owners_certain)
      mismatch($sformatf("trace read of frame %0d word %0d in the write window: %h, neither new %h nor old %h",
                         m, w, data, fresh, owner_word(owners[owner_count - 1], a, w, 0)));
    else
      slot_unknown++;
  endtask

  // Reads that land before, on and after the trace write: a coarse pass
  // finds where the new word starts, then a fine pass steps one clk cycle at
  // a time across that point, twice for each step. With `other` set, the
  // fine pass reads other frames' addresses, which the write must not
  // disturb.
  int slot_turn;

  task automatic slot_sweep(bit other, int register_waits);
    bit fresh_word;
    if (slot_turn < 0) begin
      for (int offset = 4; offset <= 76 && frames_sent < n_frames - 2 && slot_turn < 0; offset += 4) begin
        slot_read(offset, 2 * offset, fresh_word);
        if (fresh_word)
          slot_turn = offset;
      end
    end
    if (slot_turn < 0)
      slot_turn = 76;
    for (int offset = slot_turn - 9; offset <= slot_turn + 3 && frames_sent < n_frames - 2; offset++)
      for (int i = 0; i < 2 && frames_sent < n_frames - 2; i++)
        if (offset >= 0)
          slot_read(offset, 2 * (offset + i) + other, fresh_word);
  endtask

  task automatic slot_report(int register_waits);
    $display("trace reads across the write: %0d new, %0d old, %0d of an unknown old word, %0d of another frame, new from about %0d cycles, up to %0d wait states (registers up to %0d)",
             slot_new, slot_old, slot_unknown, slot_other, slot_turn, slot_waits_highest, register_waits);
    if (slot_waits_highest > register_waits + 1)
      mismatch($sformatf("a trace read in the write window waited %0d cycles, registers %0d",
                         slot_waits_highest, register_waits));
    if (slot_new == 0 || slot_old == 0)
      mismatch("the trace reads did not straddle the trace write");
    if (slot_other < 8)
      mismatch($sformatf("only %0d trace reads of another frame across the write", slot_other));
  endtask

  // Register map, freeze at every offset, trace reads against the trace
  // write, and a full readout
  task automatic run_ahb();
    int first;
    int register_waits;
    reset_and_start(0, RESET_NS, first);
    register_map();
    register_waits = waits_highest;
    run_events(0);
    stream(first, 32 * 48);
    fork
      stream(32 * 48, n_samples);
      begin
        freeze_sweep();
        settle_trace();
        slot_new = 0;
        slot_old = 0;
        slot_unknown = 0;
        slot_other = 0;
        slot_waits_highest = 0;
        slot_turn = -1;
        frame_used = -1;
        slot_sweep(1, register_waits);
      end
    join
    drain();
    expect_register(RECORD_VALID, 32'h0000_FFFF, "after the run");
    expect_register(RESTART, 32'h0, "after the run");
    frozen_readout(256);

    // The freeze sweep leaves so many frames unwritten that the trace does not
    // wrap within the case. The reads against a known old word come from a
    // replay after rst_n instead: its frames write rows 0 onwards, which still
    // hold the first pass's frames, shifted against the replay's by the
    // freezes.
    reset_and_start(0, RESET_NS, first);
    stream(first, 32 * 48);
    fork
      stream(32 * 48, n_samples);
      begin
        frame_used = -1;
        slot_sweep(0, register_waits);
        slot_report(register_waits);
        stream_stop = 1;
      end
    join
    drain();
  endtask

  task automatic register_map();
    logic [31:0] data;
    logic [31:0] held;
    logic [13:0] rw_address [20];
    logic [31:0] rw_mask [20];
    logic [13:0] unmapped [8];
    rw_address[0] = CTRL;
    rw_mask[0] = 32'h0000_00F3;
    rw_address[1] = MASTER_FREQ;
    rw_mask[1] = 32'h00FF_FFFF;
    rw_address[2] = TILE_GAIN;
    rw_mask[2] = 32'hFFFF_FFFF;
    rw_address[3] = ACT_GAIN;
    rw_mask[3] = 32'hFFFF_FFFF;
    for (int c = 0; c < 16; c++) begin
      rw_address[4 + c] = SETPOINT + 14'(4 * c);
      rw_mask[4 + c] = 32'h0000_FFFF;
    end

    // Reset values
    expect_register(STATUS, 32'h1, "reset value");
    expect_register(TRACE_STATUS, 32'h0, "reset value");
    expect_register(RECORD_VALID, 32'h0, "reset value");
    expect_register(RESTART, 32'h0, "reset value");
    for (int r = 0; r < 20; r++)
      expect_register(rw_address[r], 32'h0, "reset value");

    // Read and write
    for (int r = 0; r < 20; r++) begin
      write_register(rw_address[r], 32'hFFFF_FFFF);
      expect_register(rw_address[r], rw_mask[r], "all ones");
      data = next_random(main_random);
      write_register(rw_address[r], data);
      expect_register(rw_address[r], data & rw_mask[r], "pattern");
      write_register(rw_address[r], 32'h0);
    end
    for (int r = 0; r < 20; r++) begin
      data = next_random(main_random);
      write_register(rw_address[r], data);
      expect_register(rw_address[(r + 7) % 20], 32'h0, "neighbour after a write");
      write_register(rw_address[r], 32'h0);
    end

    // Byte offsets are ignored
    write_register(SETPOINT + 14'h0E, 32'h0000_1234);
    expect_register(SETPOINT + 14'h0C, 32'h0000_1234, "write at byte offset 2");
    expect_register(SETPOINT + 14'h0F, 32'h0000_1234, "read at byte offset 3");
    write_register(SETPOINT + 14'h0C, 32'h0);

    // Read-only registers and the trace window ignore writes
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h1, "STATUS after a write");
    write_register(TRACE_STATUS, 32'hFFFF_FFFF);
    expect_register(TRACE_STATUS, 32'h0, "TRACE_STATUS after a write");
    write_register(RECORD_VALID, 32'hFFFF_FFFF);
    expect_register(RECORD_VALID, 32'h0, "RECORD_VALID after a write");
    read_register(TRACE + 14'h124, held);
    write_register(TRACE + 14'h124, ~held);
    expect_register(TRACE + 14'h124, held, "trace word after a write");

    // RESTART sets bits and reads the ones not taken yet
    write_register(RESTART, 32'h0000_00A5);
    expect_register(RESTART, 32'h0000_00A5, "RESTART");
    write_register(RESTART, 32'hFFFF_0100);
    expect_register(RESTART, 32'h0000_01A5, "RESTART set twice");
    write_register(RESTART, 32'h0);
    expect_register(RESTART, 32'h0000_01A5, "RESTART after writing 0");
    cfg_restart = 16'h01A5;

    // Only word transfers
    write_register(CTRL, 32'h0000_0050);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1, CTRL, 3'(size), "wrong size");
      expect_error(0, CTRL, 3'(size), "wrong size");
    end
    expect_error(0, STATUS, 3'd0, "wrong size");
    expect_register(CTRL, 32'h0000_0050, "CTRL after writes of the wrong size");
    write_register(CTRL, 32'h0);

    // Unmapped addresses read 0
    unmapped = '{14'h024, 14'h030, 14'h03C, 14'h080, 14'h0FC, 14'h100, 14'h1000, 14'h1FFC};
    foreach (unmapped[i]) begin
      bit error;
      bit aborted;
      int waits;
      ahb_transfer(0, unmapped[i], 32'h0, 3'd2, data, error, waits, aborted);
      if (error || aborted || data !== 32'h0)
        mismatch($sformatf("unmapped address %h: %s, %h", unmapped[i], error ? "ERROR" : "OKAY", data));
    end
    $display("register map: transfers wait %0d to %0d cycles", waits_lowest, waits_highest);
  endtask

  // COMMAND LIMIT RUNS
  // Read-back of CMD_LIMIT, bits 31:16 reading 0, and its neighbours
  task automatic limit_registers();
    logic [31:0] values [8];
    logic [31:0] data;
    values = '{32'h0, 32'h1, 32'h7FFF, 32'h8000, 32'hFFFF, 32'h1000, 32'hFFFF_FFFF, 32'h0};
    values[7] = next_random(main_random);
    expect_register(CMD_LIMIT, 32'h8000, "CMD_LIMIT reset value");
    foreach (values[i]) begin
      write_register(CMD_LIMIT, values[i]);
      expect_register(CMD_LIMIT, values[i] & 32'hFFFF, "CMD_LIMIT read back");
    end
    expect_register(RECORD_VALID, 32'h0, "RECORD_VALID beside CMD_LIMIT");
    expect_register(14'h024, 32'h0, "unmapped word after CMD_LIMIT");
    expect_register(CTRL, cfg_ctrl, "CTRL after CMD_LIMIT writes");

    // Writes beside it, at a byte offset and of the wrong size
    write_register(CMD_LIMIT, 32'h0000_2468);
    write_register(RECORD_VALID, 32'hFFFF_FFFF);
    write_register(14'h024, 32'hFFFF_FFFF);
    expect_register(CMD_LIMIT, 32'h0000_2468, "CMD_LIMIT after writes beside it");
    write_register(CMD_LIMIT + 14'h2, 32'h0000_1357);
    expect_register(CMD_LIMIT + 14'h3, 32'h0000_1357, "CMD_LIMIT at byte offsets");
    expect_error(1, CMD_LIMIT, 3'd1, "wrong size");
    expect_register(CMD_LIMIT, 32'h0000_1357, "CMD_LIMIT after a write of the wrong size");
    read_register(14'h024, data);
    if (data !== 32'h0)
      mismatch($sformatf("unmapped word after CMD_LIMIT reads %h", data));
  endtask

  // The integrator leaves each bound in the frames that the closed form gives, sixteen channels
  // at 0x1000 and sixteen at full scale
  localparam int LIMIT_RECOVERIES = 32;

  task automatic run_limit_recovery();
    recoveries = 0;
    recovery_text = "";
    recovery_shortest_spell = MAX_FRAMES;
    run_model(16);
    $display("limit recovery: %0d reversals after %0d frames or more on a bound, frames to leave it (channel:frames)%s",
             recoveries, recovery_shortest_spell, recovery_text);
    if (recoveries < LIMIT_RECOVERIES)
      mismatch($sformatf("only %0d recoveries from the limit were seen, the case has %0d", recoveries,
                         LIMIT_RECOVERIES));
  endtask

  // CMD_LIMIT written at offsets swept across the frame settings' latch. Each write's address
  // phase starts a chosen time after a frame's last sample, stepped by 2.5 ns, and the write
  // reaches the compute side at offsets around the latch cycle. Then writes start every 20 ns
  // across the whole frame, so that some land surely before the latch and some surely after it
  // while the frame's commands are still being computed. Every frame must use the old or the
  // new limit for all its channels; with the probes, a write in the latch cycle must leave that
  // frame at the old limit.
  localparam int LIMIT_FIRST_FRAME = 6;
  localparam int LIMIT_FINE_WRITES = 48;
  localparam int LIMIT_WRITES = 64;
  localparam real LIMIT_SWEEP_START_NS = 120.0;
  localparam real LIMIT_SWEEP_STEP_NS = 2.5;
  localparam real LIMIT_COARSE_STEP_NS = 20.0;
  localparam int LIMIT_OFFSETS = 16;

  // 0x8001 is the first value past full scale, where lo stays at -32768
  function automatic logic [15:0] limit_value(int i);
    case (i % 8)
      6: return 16'h0001;
      7: return (i % 16 == 7) ? 16'hFFFF : 16'h8001;
      default: return (i % 2) ? 16'h0C00 : 16'h0800;
    endcase
  endfunction

  task automatic run_limit_writes();
    int first;
    int offset;
    int hits [2 * LIMIT_OFFSETS + 1];
    real target;
    string text;
    settings_run = 1;
    limit_writes_run = 1;
    gap_style = 3;
    reset_and_start(0, RESET_NS, first);
    run_events(0);
    limit_registers();
    write_register(CMD_LIMIT, 32'h0000_0800);
    cfg_write(CMD_LIMIT, 32'h0000_0800);
    settings_start();
    fork
      stream(first, n_samples);
      begin
        for (int i = 0; i < LIMIT_WRITES; i++) begin
          if (frames_sent > LIMIT_FIRST_FRAME + 2 * i)
            mismatch($sformatf("limit writes: write %0d is late for frame %0d", i, LIMIT_FIRST_FRAME + 2 * i));
          while (frames_sent <= LIMIT_FIRST_FRAME + 2 * i)
            @(frame_ended);
          if (i < LIMIT_FINE_WRITES)
            target = $realtime + LIMIT_SWEEP_START_NS + LIMIT_SWEEP_STEP_NS * real'(i / 2);
          else
            target = $realtime + LIMIT_COARSE_STEP_NS * real'(i - LIMIT_FINE_WRITES);
          while (target - $realtime >= 4.0 * HCLK_HALF)
            @(posedge hclk);
          hclk_low_until = target;
          tracked_write(CMD_LIMIT, 32'h5A5A_0000 | 32'(limit_value(i)));
          hclk_low_until = 0.0;
        end
      end
    join
    drain();
    land_all_writes();
    $display("limit writes: %0d writes, %0d frames read more than one way, up to %0d states at once",
             write_count, settings_guessed, states_most);
    expect_register(CMD_LIMIT, {16'h0, cfg_cmd_limit}, "CMD_LIMIT after the writes");
    frozen_readout(32);
    if (!PROBED) begin
      $display("limit writes: cycles against the latch not measured, as TILE_PROBES is not defined");
      return;
    end

    // Offsets of the writes from the latch of the frame they were aimed at
    foreach (hits[i])
      hits[i] = 0;
    for (int w = 0; w < LIMIT_FINE_WRITES; w++) begin
      offset = int'(write_cycle[w]) - int'(issue_cycle[LIMIT_FIRST_FRAME + 2 * w]);
      if (write_cycle[w] == 0 || offset < -LIMIT_OFFSETS || offset > LIMIT_OFFSETS)
        mismatch($sformatf("limit write %0d reached the compute side in cycle %0d, the latch was in %0d", w,
                           write_cycle[w], issue_cycle[LIMIT_FIRST_FRAME + 2 * w]));
      else
        hits[offset + LIMIT_OFFSETS]++;
    end
    text = "";
    foreach (hits[i])
      if (hits[i] > 0)
        text = {text, $sformatf(" %0d:%0d", i - LIMIT_OFFSETS, hits[i])};
    $display("limit writes: cycles from the latch to the write in the fine sweep (offset:count)%s", text);
    for (offset = -1; offset <= 1; offset++)
      if (hits[offset + LIMIT_OFFSETS] == 0)
        mismatch($sformatf("limit writes: no write reached the compute side %0d cycles from the latch", offset));
  endtask

  // CMD_LIMIT across the resets: rst_n clears it, hresetn alone keeps it, and the accesses at
  // the ends of each reset behave as for the other registers
  localparam int LIMIT_RESET_STEPS = 26;

  task automatic run_limit_resets();
    int first;
    int cut;
    int unsigned start;
    logic [31:0] data;
    logic [15:0] old_limit;
    logic [15:0] new_limit;
    bit error;
    bit aborted;
    int waits;
    reset_and_start(1, RESET_NS, first);
    expect_register(CMD_LIMIT, 32'h8000, "CMD_LIMIT after both resets");
    stream(first, 32 * 40);

    // hresetn alone in mid-traffic, with a write presented in reset and a read on the first edge
    fork
      stream(32 * 40, 32 * 70);
      begin
        repeat (pick(100, 400))
          @(posedge clk);
        assert_hresetn();
        repeat (3)
          @(negedge hclk);
        #(DRIVE_DELAY);
        hsel = 1'b1;
        haddr = CMD_LIMIT;
        htrans = NONSEQ;
        hwrite = 1'b1;
        hwdata = 32'h0000_7E57;
        @(posedge hclk);
        #(DRIVE_DELAY);
        ahb_idle();
        #(RESET_NS - 60.0);
        fork
          begin
            @(address_driven);
            @(negedge hclk);
            if (hresetn !== 1'b1)
              mismatch("hresetn not released with the address phase");
          end
          begin
            release_hresetn();
            expect_register(CMD_LIMIT, {16'h0, cfg_cmd_limit}, "CMD_LIMIT on the first hclk edge after hresetn");
          end
        join
        expect_register(CMD_LIMIT, {16'h0, cfg_cmd_limit}, "CMD_LIMIT written while hresetn asserted");
      end
    join

    // hresetn in every cycle of a CMD_LIMIT write, in a pause: the write lands whole or not at all
    drive_gap(100);
    cut = 0;
    for (int step = 0; step < LIMIT_RESET_STEPS; step++) begin
      old_limit = cfg_cmd_limit;
      new_limit = ~old_limit;
      transfer_under_reset(1, CMD_LIMIT, {16'hFFFF, new_limit}, 0, 1,
                           real'(step) * clk_period + real'(pick(0, 70)) / 10.0, data, error, aborted);
      if (aborted || error)
        cut++;
      read_register(CMD_LIMIT, data);
      if (data !== {16'h0, old_limit} && data !== {16'h0, new_limit})
        mismatch($sformatf("CMD_LIMIT %h after hresetn in a write of %h over %h", data, new_limit, old_limit));
      if (!aborted && !error && data !== {16'h0, new_limit})
        mismatch($sformatf("CMD_LIMIT %h after a completed write of %h", data, new_limit));
      write_register(CMD_LIMIT, {16'h0, old_limit});
      expect_register(CMD_LIMIT, {16'h0, old_limit}, "CMD_LIMIT restored after hresetn");
    end
    $display("hresetn in %0d writes of CMD_LIMIT: %0d cut", LIMIT_RESET_STEPS, cut);
    if (cut == 0 || cut == LIMIT_RESET_STEPS)
      mismatch("the hresetn sweep of CMD_LIMIT did not cover both outcomes");
    stream(32 * 70, 32 * 85);

    // rst_n alone in mid-traffic, with accesses in reset and in the first hclk cycle after it
    fork
      stream(32 * 85, n_samples);
      begin
        repeat (pick(100, 400))
          @(posedge clk);
        start = cycle;
        assert_rst_n();
        repeat (4)
          @(posedge hclk);
        expect_error(0, CMD_LIMIT, 3'd2, "CMD_LIMIT while rst_n is asserted");
        expect_error(1, CMD_LIMIT, 3'd2, "CMD_LIMIT while rst_n is asserted");
        wait (cycle > start + 14);
        fork
          ahb_transfer(1, CMD_LIMIT, 32'h0000_0123, 3'd2, data, error, waits, aborted);
          begin
            @(address_driven);
            #(real'(pick(10, 130)) / 10.0);
            release_rst_n();
          end
        join
        if (!error)
          mismatch("write of CMD_LIMIT in the first hclk cycle after rst_n did not end with ERROR");
        wait_ready();
        expect_register(CMD_LIMIT, 32'h8000, "CMD_LIMIT after rst_n alone");
      end
    join

    // The case again: frames 8 to 19 are at full scale only if rst_n cleared the limit
    stream_stop = 0;
    next_event = 0;
    stream(0, n_samples);
    drain();
    if (frames_sent != n_frames)
      mismatch($sformatf("%0d frames after rst_n, the case has %0d", frames_sent, n_frames));

    // In test mode a write to SETPOINT5 lands there alone, and CMD_LIMIT, on the ungated clock
    // with an enable like CTRL, keeps its value with the case's words
    write_register(CMD_LIMIT, 32'h0000_0123);
    test_mode_write();

    // Both resets in a CMD_LIMIT write
    transfer_under_reset(1, CMD_LIMIT, 32'h0000_0055, 1, 1, real'(pick(0, 200)), data, error, aborted);
    wait_ready();
    expect_register(CMD_LIMIT, 32'h8000, "CMD_LIMIT after both resets in a write");
  endtask

  // READOUT AFTER AN EARLIER FREEZE
  // Firmware's readout of the whole trace, with a sample on every clk cycle,
  // taken 60 frames after an earlier freeze held the trace for 30 frames.
  // The rows from LAST + 1 round to LAST must hold the 256 newest frames
  // written, oldest first, and none of the frames issued while frozen. Each
  // row is also told by its data among all frames of the epoch.
  localparam int REFREEZE_FIRST = 260;   // frames before the first freeze
  localparam int REFREEZE_HELD = 30;
  localparam int REFREEZE_GAP = 60;
  localparam int REFREEZE_TAIL = 16;     // frames streamed after the second freeze is written, at most

  task automatic run_refreeze();
    logic [31:0] status;
    logic [31:0] rows [256][8];
    int expected [256];
    int found [256];
    int first;
    int start;
    int newest;
    int last;
    int frame;
    int unwritten;
    int held_first;
    int held_last;
    bit same;
    string text;
    gap_style = 3;
    reset_and_start(0, RESET_NS, first);
    fork
      stream(first, 32 * (REFREEZE_FIRST + REFREEZE_HELD + REFREEZE_GAP + REFREEZE_TAIL));
      begin
        wait (frames_sent >= REFREEZE_FIRST);
        freeze_trace("first freeze", 40, status);
        start = frames_sent;
        wait (frames_sent >= start + REFREEZE_HELD);
        unfreeze_trace();
        start = frames_sent;
        wait (frames_sent >= start + REFREEZE_GAP);
        freeze_trace("second freeze", 40, status);
        newest = freeze_last[freeze_count - 1];
        wait (frames_judged > newest);
        last = int'(status[7:0]);
        for (int j = 0; j < 256; j++) begin
          check_trace_address((last + 1 + j) % 256, newest, 0, 8, frame);
          for (int w = 0; w < 8; w++)
            rows[j][w] = row_read[w];
        end
      end
    join
    drain();
    unfreeze_trace();

    // The rows against the frames written, in the reading that the readout left
    trace_map();
    if (reading_count != 1)
      mismatch($sformatf("refreeze: %0d readings of the open frames are left after the readout", reading_count));
    unwritten = 0;
    held_first = -1;
    held_last = -1;
    for (int m = 0; m <= newest; m++)
      if (map_address[0][m] < 0) begin
        unwritten++;
        if (held_first < 0)
          held_first = m;
        held_last = m;
      end
    for (int j = 0; j < 256; j++) begin
      expected[j] = owner_in(0, (last + 1 + j) % 256, newest);
      found[j] = -1;
      for (int m = newest; m >= 0 && found[j] != expected[j]; m--) begin
        same = 1;
        for (int w = 0; w < 8; w++)
          if (rows[j][w] !== trace_word(m, w, 0))
            same = 0;
        if (same && (found[j] < 0 || m == expected[j]))
          found[j] = m;
      end
      if (found[j] != expected[j])
        mismatch($sformatf("refreeze: row %0d holds %s, expected frame %0d", (last + 1 + j) % 256,
                           found[j] < 0 ? "no frame" : $sformatf("frame %0d", found[j]), expected[j]));
      if (j > 0 && found[j] >= 0 && found[j - 1] >= 0 && found[j] <= found[j - 1])
        mismatch($sformatf("refreeze: row %0d holds frame %0d after frame %0d", (last + 1 + j) % 256, found[j],
                           found[j - 1]));
    end

    // Rows by the frame their data belongs to, in runs
    text = "";
    for (int j = 0; j < 256; j++)
      if (j == 0 || found[j] < 0 || found[j - 1] < 0 || found[j] != found[j - 1] + 1) begin
        text = {text, j > 0 ? ", " : "", found[j] < 0 ? "?" : $sformatf("%0d", found[j])};
        if (j + 1 < 256 && found[j] >= 0 && found[j + 1] == found[j] + 1) begin
          frame = j + 1;
          while (frame + 1 < 256 && found[frame + 1] == found[frame] + 1)
            frame++;
          text = {text, $sformatf(" to %0d", found[frame])};
        end
      end
    $display("refreeze: %0d of frames 0 to %0d not written (%0d to %0d), LAST %0d; rows from LAST + 1 hold frames %s",
             unwritten, newest, held_first, held_last, last, text);
  endtask

  // rst_n AT THE END OF A READ
  // rst_n at the minimum length, its fall stepped by 1.5 ns across the last
  // hclk cycles of reads of CMD_LIMIT, SETPOINT9 and a trace word. READY falls
  // two hclk edges after rst_n, so a read may still complete with OKAY where
  // rst_n falls after the third hclk edge before the completing edge, and it
  // must then return the word that the compute side read. Earlier falls must
  // end the read with ERROR.
  localparam logic [31:0] LATE_LIMIT = 32'h0000_64FD;
  localparam logic [31:0] LATE_SETPOINT = 32'h0000_9C47;
  localparam int LATE_FRAMES = 12;
  localparam int LATE_STEPS = 90;
  localparam real LATE_STEP_NS = 1.5;
  localparam int LATE_EDGES = 2;         // hclk edges between the fall and the completing edge, for OKAY

  // From the edge that takes the address phase. The quarter nanosecond keeps
  // every fall 0.25 ns or more from an hclk edge.
  localparam real LATE_FIRST_NS = 30.25;

  int late_okay;
  int late_error;
  int late_edges_most;
  real late_gap_most;

  // Register reads write the register first, since rst_n clears it
  task automatic late_reset_reads(string what, logic [13:0] address, bit register, logic [31:0] words [8]);
    logic [31:0] data;
    logic [31:0] expected;
    logic [13:0] target;
    bit error;
    bit aborted;
    int waits;
    int edges;
    int okay;
    int failed;
    int after;
    int edges_most;
    real fall;
    real gap;
    real gap_most;
    real error_latest;
    real okay_earliest;
    okay = 0;
    failed = 0;
    after = 0;
    edges_most = -1;
    gap_most = 0.0;
    error_latest = -1.0;
    okay_earliest = -1.0;
    for (int step = 0; step < LATE_STEPS; step++) begin
      target = register ? address : address + 14'(4 * (step % 8));
      expected = words[register ? 0 : step % 8];
      if (register)
        write_register(address, expected);
      fork
        ahb_transfer(0, target, 32'h0, 3'd2, data, error, waits, aborted);
        begin
          @(address_driven);
          #(2.0 * HCLK_HALF - DRIVE_DELAY + LATE_FIRST_NS + LATE_STEP_NS * real'(step));
          fall = $realtime;
          assert_rst_n();
          #(RESET_NS);
          release_rst_n();
        end
      join

      // Time and hclk edges from the fall to the completing edge
      gap = bus_complete_ns - fall;
      edges = int'($ceil(gap / (2.0 * HCLK_HALF))) - 1;
      if (aborted) begin
        mismatch($sformatf("%s read with rst_n late in it was aborted", what));
      end else if (error) begin
        failed++;
        error_latest = LATE_FIRST_NS + LATE_STEP_NS * real'(step);
      end else begin
        if (data !== expected)
          mismatch($sformatf("%s read with rst_n falling %.2f ns before its completing edge: OKAY with %h, expected %h",
                             what, gap, data, expected));
        if (gap < 0.0) begin
          after++;
        end else begin
          okay++;
          if (okay_earliest < 0.0)
            okay_earliest = LATE_FIRST_NS + LATE_STEP_NS * real'(step);
          if (edges > edges_most)
            edges_most = edges;
          if (gap > gap_most)
            gap_most = gap;
          if (edges > LATE_EDGES)
            mismatch($sformatf("%s read completed with OKAY %.2f ns after rst_n fell, %0d hclk edges between, at most %0d allowed",
                               what, gap, edges, LATE_EDGES));
        end
      end
      wait_ready();
    end
    $display("late rst_n in %0d %s reads: %0d ERROR, %0d OKAY after the fall (from %0d hclk edges, %.2f ns, before the completing edge), %0d completed before it",
             LATE_STEPS, what, failed, okay, edges_most, gap_most, after);
    $display("late rst_n in %s reads: ERROR up to a fall %.2f ns after the address phase's edge, OKAY from %.2f ns", what,
             error_latest, okay_earliest);
    if (failed == 0 || okay == 0 || after == 0)
      mismatch($sformatf("%s: the late rst_n sweep did not reach ERROR, OKAY after the fall and completion before it",
                         what));
    late_okay += okay;
    late_error += failed;
    if (edges_most > late_edges_most)
      late_edges_most = edges_most;
    if (gap_most > late_gap_most)
      late_gap_most = gap_most;
  endtask

  task automatic run_late_reset();
    logic [31:0] words [8];
    logic [31:0] row_words [8];
    int first;
    int row;
    int frame;
    late_okay = 0;
    late_error = 0;
    late_edges_most = -1;
    late_gap_most = 0.0;
    reset_and_start(0, RESET_NS, first);
    stream(first, 32 * LATE_FRAMES);
    drain();

    // A row written before the sweeps, which rst_n leaves in the trace
    row = frame_address(LATE_FRAMES - 2);
    for (int w = 0; w < 8; w++)
      if (!row_word(row, w, row_words[w]))
        mismatch($sformatf("late rst_n: word %0d of trace row %0d is not known", w, row));
    if (row >= 0)
      check_trace_address(row, LATE_FRAMES - 1, 0, 8, frame);

    write_register(CMD_LIMIT, LATE_LIMIT);
    expect_register(CMD_LIMIT, LATE_LIMIT, "CMD_LIMIT before the late rst_n sweep");
    for (int w = 0; w < 8; w++)
      words[w] = LATE_LIMIT;
    late_reset_reads("CMD_LIMIT", CMD_LIMIT, 1, words);
    for (int w = 0; w < 8; w++)
      words[w] = LATE_SETPOINT;
    late_reset_reads("SETPOINT9", SETPOINT + 14'h24, 1, words);
    if (row >= 0)
      late_reset_reads("trace", TRACE + 14'(32 * row), 0, row_words);
    $display("late rst_n: %0d OKAY and %0d ERROR with rst_n falling before the completing edge; OKAY from at most %0d hclk edges (%.2f ns) before it, %0d allowed",
             late_okay, late_error, late_edges_most, late_gap_most, LATE_EDGES);
  endtask

`ifdef TILE_PROBES
  // CLOCK GATES IN TEST MODE
  always @(test_mode or scan_en) begin
    pma_gate_census::capture = test_mode === 1'b1 && scan_en === 1'b0;
    if (pma_gate_census::capture)
      pma_gate_census::captured = 1'b1;
  end

  function automatic void gate_report();
    $display("clock gates: %0d, %0d of them seen closed with test_mode high and scan_en low",
             pma_gate_census::gates, pma_gate_census::seen_closed);
    if (pma_gate_census::open_in_capture > 0)
      mismatch($sformatf("%0d clock gates had the test enable high with test_mode high and scan_en low",
                         pma_gate_census::open_in_capture));
    if (pma_gate_census::pulses_closed > 0)
      mismatch($sformatf("%0d gated clock pulses with enable and test enable low", pma_gate_census::pulses_closed));
    if (pma_gate_census::captured && pma_gate_census::seen_closed < pma_gate_census::gates)
      mismatch($sformatf("%0d clock gates were never seen closed with test_mode high and scan_en low",
                         pma_gate_census::gates - pma_gate_census::seen_closed));
  endfunction
`endif

  // RUN DISPATCH
  initial begin
    int unsigned seed;
    string names [$];
    run_cases(names);
    seed = run_seed();
    main_random = seed;
    gap_random = seed ^ 32'h5EED_1234;
    errors = 0;
    model_errors = 0;
    cycle = 0;
    observing = 0;
    frames_judged_total = 0;
    commands_checked = 0;
    trace_words_checked = 0;
    transfers = 0;
    fewest_commands = 16;
    settings_run = 0;
    saturation_run = 0;
    twins = 16'h0;
    settings_guessed = 0;
    limit_writes_run = 0;
    recoveries = 0;
    recovery_shortest_spell = MAX_FRAMES;
    recovery_text = "";
    tracked_index = -1;
    ahb_busy = 0;
    handshake_count = 0;
    waits_lowest = 1000;
    waits_highest = 0;
    gap_style = 0;
    frame_style = 0;
    stream_stop = 0;
    next_event = 0;
    tag_valid = 0;
    tag_index = 0;
    results_total = 0;
    results_compared = 0;
    advances_held = 0;
    longest_held = 0;
    sweep_watch = 0;
    release_check_from = 2 * MAX_FRAMES;
    release_moves = 0;
    release_least = ADVANCE_LIMIT;
    tiles_reset();
    trace_version = 0;
    map_version = -1;
    for (int a = 0; a < 256; a++)
      kept[a] = 0;
    power_window = 0;
    power_inside = 0;
    power_samples = 0;
    power_bus_cycles = 0;
    power_from_ns = 0.0;
    power_to_ns = 0.0;
    if (!$value$plusargs("power_end_frame=%d", power_end_frame))
      power_end_frame = POWER_END_FRAME;

    // A bad input for the advance check: one bit of the bench's own copy of
    // one channel's offset phase in one frame is flipped
    if (!$value$plusargs("corrupt_frame=%d", corrupt_frame))
      corrupt_frame = -1;
    if (!$value$plusargs("corrupt_channel=%d", corrupt_channel))
      corrupt_channel = 0;
    if (!$value$plusargs("corrupt_bit=%d", corrupt_bit))
      corrupt_bit = 16;

    // From a random start state the reset synchronizer's output may begin
    // low, and only an edge on it resets the flops behind closed clock gates.
    // So rst_n is released once and asserted again 0.5 ns after the second
    // clk edge: the synchronized reset then rises and falls between two
    // edges, before any clocked logic has run.
    rst_n = 1'b1;
    hresetn = 1'b1;
    #(0.5);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(clk_period * 1.5);
    release_rst_n();
    repeat (2)
      @(posedge clk);
    #(0.5);
    rst_n = 1'b0;
    sample_data = '0;
    sample_valid = 1'b0;
    hsel = 1'b0;
    haddr = 14'h0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'h0;
    epoch_start();
    $display("run %s, seed %0d, clk %.3f ns", run_name(), seed, clk_period);
    foreach (names[i]) begin
      test_name = names[i];
      replica_channel = -1;
      twins = 16'h0;
      gap_style = 0;
      saturation_run = 0;
      limit_writes_run = 0;
      load_case();
      if (i == 0)
        #(clk_period * 1.5);
      observing = 1;
      run_case();
    end
    finish_run();
  end

  task automatic run_case();
    case (test_name)
      "workload": run_workload();
      "identical": begin
        twins = 16'hFFFF;
        run_identical();
      end
      "gaps": begin
        gap_style = 2;
        run_model(16);
      end
      "settings": run_settings();
      "saturation": begin
        saturation_run = 1;
        run_model(16);
      end
      "ahb": run_ahb();
      "resets": run_resets();
      "hold": begin
        twins = 16'b0001_0010_1000_0100;
        run_model(16);
      end
      "step": run_step();
      "restart": run_restart();
      "halfturn": run_model(16);
      "edge": run_edge();
      "beyond": begin
        twins = 16'b0000_1000_0100_0010;
        run_model(16);
      end
      "master": begin
        twins = 16'hFFFF;
        run_model(16);
      end
      "command_limit/closed": run_model(16);
      "command_limit/recovery": run_limit_recovery();
      "command_limit/writes": run_limit_writes();
      "command_limit/resets": run_limit_resets();
      "refreeze": run_refreeze();
      "late_reset": run_late_reset();
      default: begin
        $display("MISMATCH no run is named %s", test_name);
        errors++;
      end
    endcase
  endtask

  // WATCHDOG
  // About three times each run's simulated time
  initial begin
    real limit_us;
    string names [$];
    run_cases(names);
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 0.0;
      foreach (names[i])
        case (names[i])
          "ahb": limit_us += 1600.0;
          "resets": limit_us += 1200.0;
          "refreeze": limit_us += 1500.0;
          "late_reset": limit_us += 600.0;
          "workload", "settings", "gaps", "edge", "beyond": limit_us += 900.0;
          default: limit_us += 300.0;
        endcase
    end
    #(limit_us * 1000.0);
    $display("MISMATCH watchdog: run %s still going after %.0f us", run_name(), limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
