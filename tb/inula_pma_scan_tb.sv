`timescale 1ns/1ps

// Testbench of the clock gates' test enable from scan_en, seen through the configuration words.
module inula_pma_scan_tb;

  // TIMING
  localparam real HCLK_HALF = 10.0;
  localparam real HCLK_PHASE = 3.13;
  localparam real DRIVE_DELAY = 1.0;     // inputs change this long after their clock edge
  localparam real RESET_NS = 100.0;
  localparam int AHB_TIMEOUT = 200;      // hclk cycles
  localparam real WATCHDOG_US = 50.0;

  // REGISTER MAP
  localparam logic [13:0] STATUS = 14'h000;
  localparam logic [13:0] CTRL = 14'h004;
  localparam logic [13:0] MASTER_FREQ = 14'h008;
  localparam logic [13:0] TILE_GAIN = 14'h00C;
  localparam logic [13:0] ACT_GAIN = 14'h010;
  localparam logic [13:0] SETPOINT = 14'h040;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // DATA
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0090;
  localparam logic [31:0] WORD_BEFORE = 32'h2B6D_4C19;
  localparam logic [31:0] WORD_OPEN = 32'hD4A7_93E6;
  localparam int TARGET = 5;             // SETPOINT5 takes the write under test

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
  int errors;

  function automatic void mismatch(string text);
    $display("MISMATCH %s", text);
    errors++;
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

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

  task automatic expect_register(logic [13:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      mismatch($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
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

  // OPEN GATES
  // With scan_en high every clock gate is open, so a write to SETPOINT5
  // reaches every configuration word and stays there once scan_en falls.
  // CTRL has an enable on the ungated clock and keeps its value. The control
  // run makes the same write with both test inputs low.
  task automatic open_write(bit raise_scan_en);
    logic [31:0] ctrl;
    string when;
    when = raise_scan_en ? "after a write to SETPOINT5 with scan_en high" : "after a plain write to SETPOINT5";

    write_register(CTRL, CTRL_VALUE);
    write_register(SETPOINT, WORD_BEFORE);
    expect_register(SETPOINT, {16'h0, WORD_BEFORE[15:0]}, "SETPOINT0 before the write");
    read_register(CTRL, ctrl);
    if (ctrl !== CTRL_VALUE)
      mismatch($sformatf("CTRL reads %h after a write of %h", ctrl, CTRL_VALUE));

    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = raise_scan_en;
    write_register(SETPOINT + 14'(4 * TARGET), WORD_OPEN);
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;

    if (raise_scan_en) begin
      expect_register(MASTER_FREQ, WORD_OPEN & 32'h00FF_FFFF, {"MASTER_FREQ ", when});
      expect_register(TILE_GAIN, WORD_OPEN, {"TILE_GAIN ", when});
      expect_register(ACT_GAIN, WORD_OPEN, {"ACT_GAIN ", when});
      for (int c = 0; c < 16; c++)
        expect_register(SETPOINT + 14'(4 * c), {16'h0, WORD_OPEN[15:0]}, $sformatf("SETPOINT%0d %s", c, when));
    end else begin
      expect_register(MASTER_FREQ, 32'h0, {"MASTER_FREQ ", when});
      expect_register(TILE_GAIN, 32'h0, {"TILE_GAIN ", when});
      expect_register(ACT_GAIN, 32'h0, {"ACT_GAIN ", when});
      for (int c = 0; c < 16; c++)
        expect_register(SETPOINT + 14'(4 * c),
                        c == TARGET ? {16'h0, WORD_OPEN[15:0]} : (c == 0 ? {16'h0, WORD_BEFORE[15:0]} : 32'h0),
                        $sformatf("SETPOINT%0d %s", c, when));
    end
    expect_register(CTRL, ctrl, {"CTRL ", when});
    $display("%s: %0d mismatches", when, errors);
  endtask

  // RUN DISPATCH
  initial begin
    string name;
    errors = 0;
    sample_data = '0;
    sample_valid = 1'b0;
    hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'h0;
    ahb_idle();
    if (!$value$plusargs("test=%s", name))
      name = "scan_en";
    #(0.1);
    $display("run %s, clk %.3f ns", name, clk_period);

    reset_block();
    case (name)
      "scan_en": open_write(1);
      "control": open_write(0);
      default: mismatch($sformatf("no run is named %s", name));
    endcase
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
