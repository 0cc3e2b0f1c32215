`timescale 1ns / 1ps

module xcheck_tb;

  // CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  // DUT
  logic         rst_n;
  logic         axil_rst_n;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [255:0] hdr_data;
  logic         flow_valid;
  logic         flow_ready;
  logic [255:0] flow_data;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [15:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [15:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_phase;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  sopris_fse dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_rst_n   (axil_rst_n),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_data     (hdr_data),
    .flow_valid   (flow_valid),
    .flow_ready   (flow_ready),
    .flow_data    (flow_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_phase   (axil_phase),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHECKS
  string order;
  int    errors;
  int    cycle;

  always @(posedge clk)
    cycle++;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR [%0d] %s: %s", cycle, order, message);
  endtask

  // Sampled in the middle of the cycle, where every output is settled.
  task automatic check_outputs(input string where);
    logic [7:0] control;
    control = {hdr_ready, flow_valid, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid,
               axil_phase};
    if ($isunknown(control))
      fail($sformatf("%s: unknown control output: hdr_ready %b flow_valid %b awready %b wready %b bvalid %b arready %b rvalid %b phase %b",
                     where, hdr_ready, flow_valid, axil_awready, axil_wready, axil_bvalid, axil_arready,
                     axil_rvalid, axil_phase));
    if (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
      fail($sformatf("%s: axil_bresp is %b with bvalid high", where, axil_bresp));
    if (axil_rvalid === 1'b1 && $isunknown(axil_rresp))
      fail($sformatf("%s: axil_rresp is %b with rvalid high", where, axil_rresp));
  endtask

  task automatic watch(input int cycles, input string where);
    repeat (cycles) begin
      @(negedge clk);
      check_outputs(where);
    end
  endtask

  // AXI4-LITE MASTER
  // Inputs change at the falling edge. A transfer happens at a rising edge of clk that follows a
  // cycle with axil_phase high, so the decision is taken in the middle of that cycle.
  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit answer_next;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    address_taken = 0;
    answer_next = 0;
    data = 'x;
    response = 'x;
    for (int cycles = 0; cycles < 64; cycles++) begin
      @(negedge clk);
      check_outputs("read");
      if (answer_next)
        break;
      if (address_taken && axil_phase === 1'b1 && axil_rvalid === 1'b1) begin
        data = axil_rdata;
        response = axil_rresp;
        answer_next = 1;
      end
      if (axil_arvalid && axil_phase === 1'b1 && axil_arready === 1'b1)
        address_taken = 1;
      else if (address_taken)
        axil_arvalid = 1'b0;
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    if (!answer_next)
      fail($sformatf("read of %h is not answered", address));
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_next;
    bit data_next;
    bit answer_next;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    address_next = 0;
    data_next = 0;
    answer_next = 0;
    response = 'x;
    for (int cycles = 0; cycles < 64; cycles++) begin
      @(negedge clk);
      check_outputs("write");
      if (answer_next)
        break;
      if (address_next)
        axil_awvalid = 1'b0;
      if (data_next)
        axil_wvalid = 1'b0;
      address_next = axil_awvalid && axil_phase === 1'b1 && axil_awready === 1'b1;
      data_next = axil_wvalid && axil_phase === 1'b1 && axil_wready === 1'b1;
      if (!axil_awvalid && !axil_wvalid && axil_phase === 1'b1 && axil_bvalid === 1'b1) begin
        response = axil_bresp;
        answer_next = 1;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    if (!answer_next)
      fail($sformatf("write to %h is not answered", address));
  endtask

  // MACRO CONTENT
  // Every macro row starts from a binary pattern, as it does in silicon. The kit's model writes the
  // OR of the new and the old row, so its unknown power-up content would otherwise survive the FST
  // clear and reach the counters through the sweep. The final netlist is flat, so there the path of
  // a macro is one escaped instance name.
`ifdef XCHECK_NETLIST
  `define MEMORY(path) dut.\``path .mem
`else
  `define MEMORY(path) dut.path.mem
`endif

  initial begin
    for (int r = 0; r < 256; r++) begin
      `MEMORY(u_bucket.g_group[0].u_ram.u_macro)[r] = {$urandom, $urandom};
      `MEMORY(u_bucket.g_group[1].u_ram.u_macro)[r] = {$urandom, $urandom};
      `MEMORY(u_bucket.g_group[2].u_ram.u_macro)[r] = {$urandom, $urandom};
      `MEMORY(u_bucket.g_group[3].u_ram.u_macro)[r] = {$urandom, $urandom};
      `MEMORY(u_trie.u_bank0.u_macro)[r] = {$urandom, $urandom, $urandom, $urandom};
      `MEMORY(u_trie.u_bank1.u_macro)[r] = {$urandom, $urandom, $urandom, $urandom};
      `MEMORY(u_fst.u_key_ram0.u_macro)[r] = {$urandom, $urandom, $urandom, $urandom};
      `MEMORY(u_fst.u_key_ram1.u_macro)[r] = {$urandom, $urandom, $urandom, $urandom};
      `MEMORY(u_fst.u_result_ram.u_macro)[r] = {$urandom, $urandom};
    end
    for (int r = 0; r < 64; r++) begin
      `MEMORY(u_rule.u_acl_ram.u_macro)[r] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                              $urandom, $urandom};
      `MEMORY(u_rule.u_sg_ram.u_macro)[r] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                             $urandom, $urandom};
    end
  end

  // COMMAND STORES
  // The valid pairs of the held and the abandoned table command survive every reset by design, so
  // four-state simulation cannot make them known, while silicon starts them from a binary power-up
  // value. They are held at a value that is no code (XOR 0) from time 0 until four cycles after the
  // resets are released, and then let go: the check judges everything else, and these pairs only
  // from then on.
  // scripts/xcheck.sh writes the statements for the RTL or the netlist.
  bit resets_released = 0;

  initial begin
`include "held_force.svh"
    wait (resets_released);
    repeat (4) @(negedge clk);
`include "held_release.svh"
  end

  // MAIN
  logic [15:0] registers[$];

  initial begin
    logic [31:0] data;
    logic [1:0]  response;

    if (!$value$plusargs("order=%s", order))
      order = "together";
    errors = 0;
    cycle = 0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    flow_ready = 1'b1;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // rst_n is driven high for the first two edges. The divider toggle is set in the first cycle of
    // a core reset, and it can tell the first cycle only after it has seen rst_n high once through
    // the two-stage reset pipeline. A real pin is high or low, never unknown, so silicon always
    // finds some phase; in four-state simulation one edge is not enough and the phase stays unknown.
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Both resets together, then released in the order under test
    if (!$test$plusargs("skip_reset")) begin
      rst_n = 1'b0;
      axil_rst_n = 1'b0;
      repeat (12) @(negedge clk);
      if (order == "core_first") begin
        rst_n = 1'b1;
        repeat (6) @(negedge clk);
        axil_rst_n = 1'b1;
      end else if (order == "axil_first") begin
        axil_rst_n = 1'b1;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
      end else if (order == "together") begin
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
      end else
        fail("unknown release order");
    end

    resets_released = 1;

    // From the first cycle after the last release, through the FST clear and beyond
    watch(400, "after the reset");

    // Every register reads back a known value, with a write in between for the B channel
    registers = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020,
                  16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0040, 16'h0044, 16'h0038};
    for (int i = 0; i < 8; i++)
      registers.push_back(16'h0060 + 16'(4 * i));
    for (int i = 0; i < 13; i++)
      registers.push_back(16'h0100 + 16'(4 * i));
    axil_write(16'h0060, 32'h1234_5678, response);
    if (response !== 2'b00)
      fail($sformatf("write of TABLE_DATA0 gets response %b", response));
    foreach (registers[i]) begin
      axil_read(registers[i], data, response);
      if ($isunknown(data) || $isunknown(response))
        fail($sformatf("register %h reads %h with response %b", registers[i], data, response));
    end
    axil_read(16'h0060, data, response);
    if (data !== 32'h1234_5678)
      fail($sformatf("TABLE_DATA0 reads %h after a write of 12345678", data));
    watch(20, "after the reads");

    if (errors == 0)
      $display("XCHECK PASS %s", order);
    else
      $display("XCHECK FAIL %s (%0d errors)", order, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #50000;
    $display("ERROR watchdog");
    $display("XCHECK FAIL %s (watchdog)", order);
    $finish;
  end

endmodule
