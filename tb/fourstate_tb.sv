// Four-state X check of the top-level control outputs
`timescale 1ns / 1ps

module fourstate_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int RELEASE_CYCLES = 20;
  localparam int RUN_CYCLES = 3000;
  localparam int LINE_BEATS = 64;
  localparam int REPORT_LIMIT = 10;

  // rst_n falls at time 0 and the pin gates the handshake outputs and irq at
  // once, so those are checked from 100 ps on. pix_out_sof and pix_out_eol are
  // plain core flops, known only after the synchronizer, the release counter
  // and core_reset have each taken a clk edge, so they join in cycle 3 (after
  // the third rising edge).
  localparam int FLAGS_FROM = 3;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h024;
  localparam logic [11:0] EVENTS = 12'h028;
  localparam logic [11:0] FRAME_COUNT = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5350_4501;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic pix_in_valid;
  logic pix_in_ready;
  logic [191:0] pix_in_data;
  logic pix_in_sof;
  logic pix_in_eol;
  logic pix_out_valid;
  logic pix_out_ready;
  logic [47:0] pix_out_data;
  logic pix_out_sof;
  logic pix_out_eol;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic axi_phase;

  arjuno_spe dut (.*);

  // 909 ps clock
  // The halves are 455 ps and 454 ps because delays round to the 1 ps precision.
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // inputs at time 0
  initial begin
    $timeformat(-9, 3, " ns", 10);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pix_in_valid = 1'b0;
    pix_in_data = '0;
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    pix_out_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
  end

  // control outputs
  logic [24:0] gated;
  logic [1:0]  flags;

  assign gated = {pix_in_ready, pix_out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                  s_axi_rvalid, irq, axi_phase, scan_out};
  assign flags = {pix_out_sof, pix_out_eol};

  function automatic string unknown_names(logic with_flags);
    string names = "";
    if ($isunknown(pix_in_ready)) names = {names, " pix_in_ready"};
    if ($isunknown(pix_out_valid)) names = {names, " pix_out_valid"};
    if (with_flags && $isunknown(pix_out_sof)) names = {names, " pix_out_sof"};
    if (with_flags && $isunknown(pix_out_eol)) names = {names, " pix_out_eol"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(irq)) names = {names, " irq"};
    if ($isunknown(axi_phase)) names = {names, " axi_phase"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  // checks, mid-cycle
  int checked = 0;
  int failures = 0;
  string first_failure = "";

  task automatic fail(string message);
    failures++;
    if (first_failure == "") first_failure = message;
    if (failures <= REPORT_LIMIT) $display("[%0t] cycle %0d: %s", $realtime, cycle, message);
  endtask

  task automatic check_control(logic with_flags);
    checked++;
    if ($isunknown(gated) || (with_flags && $isunknown(flags))) fail({"unknown", unknown_names(with_flags)});
  endtask

  initial begin
    #0.1 check_control(1'b0);
  end

  always @(negedge clk) begin
    check_control(cycle >= FLAGS_FROM);
  end

  // pixel source
  logic source_on = 1'b0;
  logic beat_taken = 1'b0;
  int beats_in = 0;
  int beats_out = 0;

  function automatic logic [191:0] small_pixel(int beat);
    logic [191:0] bands;
    for (int band = 0; band < 16; band++) bands[12*band +: 12] = 12'((beat + 3 * band) % 64);
    return bands;
  endfunction

  always @(negedge clk) begin
    if (beat_taken) begin
      beats_in++;
      pix_in_sof <= 1'b0;
      pix_in_eol <= (beats_in % LINE_BEATS) == LINE_BEATS - 1;
      pix_in_data <= small_pixel(beats_in);
    end else if (source_on && !pix_in_valid) begin
      pix_in_valid <= 1'b1;
      pix_in_sof <= 1'b1;
      pix_in_eol <= 1'b0;
      pix_in_data <= small_pixel(0);
    end
  end

  always @(posedge clk) begin
    beat_taken <= pix_in_valid & pix_in_ready;
  end

  always @(posedge clk) begin
    if (pix_out_valid & pix_out_ready) beats_out++;
  end

  // AXI reads
  // The slave runs on clk_axi, whose edges are the clk edges that end a cycle
  // with axi_phase high, so the handshakes are judged in those cycles.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    while (!(axi_phase & s_axi_arready)) @(negedge clk);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    while (!(axi_phase & s_axi_rvalid)) @(negedge clk);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk);
  endtask

  task automatic read_register(string name, logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    $display("[%0t] read %s = 0x%08h resp %b", $realtime, name, data, response);
    if ($isunknown(data) || $isunknown(response)) fail({"unknown read data from ", name});
    if (response != 2'b00) fail({"error response from ", name});
  endtask

  // sequence
  initial begin
    logic [31:0] data;

    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (AXI_RESET_CYCLES - CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (RELEASE_CYCLES) @(posedge clk);
    $display("[%0t] cycle %0d: release done, source on", $realtime, cycle);

    @(negedge clk);
    source_on = 1'b1;
    repeat (RUN_CYCLES - 200) @(posedge clk);

    read_register("ID", ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID read 0x%08h", data));
    read_register("STATUS", STATUS, data);
    read_register("EVENTS", EVENTS, data);
    read_register("FRAME_COUNT", FRAME_COUNT, data);
    while (cycle < RUN_CYCLES) @(posedge clk);

    @(negedge clk);
    $display("cycles %0d, samples checked %0d, beats in %0d, beats out %0d", cycle, checked, beats_in, beats_out);
    if (beats_in == 0 || beats_out == 0) fail("no pixel passed");
    if (failures == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL %0d failures, first: %s", failures, first_failure);
    $fatal(1);
  end

endmodule
