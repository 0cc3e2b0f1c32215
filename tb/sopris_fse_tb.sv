`timescale 1ns / 1ps

module sopris_fse_tb;
  import fse_model_pkg::*;

  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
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

  // BENCH STATE
  fse_model model;
  string    test_name;
  longint   cycle;
  int       errors;
  bit [31:0] random_state;
  longint   max_cycles;
  int       contexts;

  localparam int ERROR_LIMIT = 40;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR [%0d] %s", cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("ERROR limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // SCOREBOARD
  class expect_c;
    header_t  header;
    longint   accept_cycle;
    longint   first_valid_cycle;
    probe_t   probes[$];
    bit [7:0] probe_generation[$];
    bit [7:0] generation;
    bit       manual_fst;
    bit       age_window;      // taken while an AGE_TIMEOUT write was in progress
  endclass

  typedef struct {
    longint     issue;
    longint     done;
    int         table_id;
    int         row;
    bit [255:0] old_data;
  } write_log_t;

  expect_c    pending[int];
  bit         abandoned[int];
  entry_t     received[int];
  longint     received_latency[int];
  int         received_alternative[int];
  write_log_t write_log[$];
  probe_t     probe_override[$];
  bit         manual_fst_next;
  bit         twin_next;
  bit         bump_window;
  bit         stale_or_miss;
  bit         age_window;          // an AGE_TIMEOUT write is in progress
  bit [7:0]   age_timeout_next;    // the value that it writes
  bit         sweep_may_clear;     // the sweep may clear a way before its probe
  int         entries_seen;
  longint     entry_cycles[$];
  bit [15:0]  next_cookie;

  // The scoreboard checks an entry against every documented outcome: each probe alternative, and
  // old or new content of every table row that was written while the lookup was in flight.
  function automatic void print_entry_diff(entry_t expected, entry_t got);
    $display("  field          expected    got");
    if (expected.key != got.key)
      $display("  key            %h %h", expected.key, got.key);
    if (expected.direction != got.direction)
      $display("  direction      %0d %0d", expected.direction, got.direction);
    if (expected.action != got.action)
      $display("  action         %0d %0d", expected.action, got.action);
    if (expected.reason != got.reason)
      $display("  reason         %0d %0d", expected.reason, got.reason);
    if (expected.route != got.route)
      $display("  route          %h %h", expected.route, got.route);
    if (expected.prefix_length != got.prefix_length)
      $display("  prefix_length  %0d %0d", expected.prefix_length, got.prefix_length);
    if (expected.acl_hit != got.acl_hit || expected.acl_row != got.acl_row)
      $display("  acl hit/row    %0d/%0d %0d/%0d", expected.acl_hit, expected.acl_row, got.acl_hit, got.acl_row);
    if (expected.sg_hit != got.sg_hit || expected.sg_row != got.sg_row)
      $display("  sg hit/row     %0d/%0d %0d/%0d", expected.sg_hit, expected.sg_row, got.sg_hit, got.sg_row);
    if (expected[191:187] != got[191:187])
      $display("  fst hit/ins/del/exp/stale %b %b", expected[187 +: 5], got[187 +: 5]);
    if (expected.generation != got.generation)
      $display("  generation     %0d %0d", expected.generation, got.generation);
    if (expected.tcp_flags != got.tcp_flags)
      $display("  tcp_flags      %h %h", expected.tcp_flags, got.tcp_flags);
    if (expected.cookie != got.cookie)
      $display("  cookie         %h %h", expected.cookie, got.cookie);
    if (expected.metadata != got.metadata)
      $display("  metadata       %h %h", expected.metadata, got.metadata);
  endfunction

  function automatic void check_entry(bit [255:0] data);
    entry_t got;
    expect_c expected;
    int uncertain[$];
    bit matched;
    entry_t first;
    request_t request;

    got = entry_t'(data);
    entries_seen++;
    entry_cycles.push_back(cycle);
    if (!pending.exists(int'(got.cookie))) begin
      if (abandoned.exists(int'(got.cookie)))
        fail($sformatf("entry for cookie %h of a lookup abandoned by a core reset", got.cookie));
      else
        fail($sformatf("entry with unknown or repeated cookie %h", got.cookie));
      return;
    end
    expected = pending[int'(got.cookie)];

    foreach (write_log[i])
      if (write_log[i].table_id < 8 && write_log[i].issue <= cycle
          && (write_log[i].done < 0 || write_log[i].done >= expected.accept_cycle)
          && write_log[i].old_data != model.table_row(write_log[i].table_id, write_log[i].row))
        uncertain.push_back(i);
    if (uncertain.size() > 6) begin
      fail($sformatf("bench: %0d table writes overlap cookie %h", uncertain.size(), got.cookie));
      uncertain = uncertain[0:5];
    end

    matched = 0;
    foreach (expected.probes[p]) begin
      for (int mask = 0; mask < (1 << uncertain.size()) && !matched; mask++) begin
        entry_t candidate;
        model.overrides.delete();
        foreach (uncertain[u])
          if (mask[u])
            model.overrides.push_back('{table_id: write_log[uncertain[u]].table_id,
                                        row: write_log[uncertain[u]].row,
                                        data: write_log[uncertain[u]].old_data});
        model.uninitialized_read = 0;
        model.trace = "";
        candidate = model.lookup(expected.header, expected.probes[p],
                                 p < expected.probe_generation.size() ? expected.probe_generation[p]
                                                                      : expected.generation, request);
        if (model.uninitialized_read)
          fail($sformatf("bench: cookie %h reads rows the bench never wrote:%s", got.cookie, model.trace));
        if (p == 0 && mask == 0)
          first = candidate;
        if (candidate == got) begin
          matched = 1;
          received_alternative[int'(got.cookie)] = p;
        end
      end
      if (matched)
        break;
    end
    model.overrides.delete();

    if (!matched) begin
      fail($sformatf("entry mismatch, test %s, cookie %h, header %h", test_name, got.cookie, expected.header));
      print_entry_diff(first, got);
      request = '{insert: 0, delete: 0, key: 0, set: 0, direction: 0, route_pointer: 0, generation: 0};
    end else if (!expected.manual_fst)
      model.apply_request(request);
    model.count_entry(got);
    received[int'(got.cookie)] = got;
    received_latency[int'(got.cookie)] = expected.first_valid_cycle - 1 - expected.accept_cycle;
    pending.delete(int'(got.cookie));
  endfunction

  function automatic probe_t probe_miss_outcome();
    return '{hit: 0, expired: 0, stale: 0, way: -1, route_pointer: 0};
  endfunction

  // AGE_TIMEOUT WRITES
  // A probe judges both ways with the old or the new AGE_TIMEOUT while a write of it is in progress.
  // While the sweep may clear ways that the model still holds, each found way may also be gone.
  function automatic void age_probes(expect_c expected);
    bit [7:0] current;
    expected.probes.delete();
    expected.probes.push_back(model.fst_probe(expected.header, model.generation));
    if (expected.age_window) begin
      current = model.age_timeout;
      model.age_timeout = age_timeout_next;
      expected.probes.push_back(model.fst_probe(expected.header, model.generation));
      model.age_timeout = current;
    end
    if (sweep_may_clear && expected.probes[0].way >= 0)
      expected.probes.push_back(probe_miss_outcome());
  endfunction

  // Called before the AGE_TIMEOUT write is offered. Every lookup in flight may meet the new value.
  function automatic void open_age_window(bit [7:0] value);
    age_timeout_next = value;
    age_window = 1;
    foreach (pending[cookie]) begin
      pending[cookie].age_window = 1;
      age_probes(pending[cookie]);
    end
  endfunction

  function automatic void register_header(bit [255:0] data);
    expect_c expected;
    header_t header;
    header = header_t'(data);
    expected = new();
    expected.header = header;
    expected.accept_cycle = cycle;
    expected.first_valid_cycle = -1;
    expected.generation = model.generation;
    expected.manual_fst = manual_fst_next;
    manual_fst_next = 0;
    if (probe_override.size() > 0) begin
      expected.probes = probe_override;
      probe_override.delete();
    end else
      expected.probes.push_back(model.fst_probe(header, model.generation));
    if (age_window || sweep_may_clear) begin
      expected.age_window = age_window;
      age_probes(expected);
    end
    // Around a bump the probe may see either generation, and the sweep may already have cleared a way
    // of the old one.
    if (bump_window || stale_or_miss) begin
      while (expected.probe_generation.size() < expected.probes.size())
        expected.probe_generation.push_back(model.generation);
      if (expected.probes[0].stale) begin
        expected.probes.push_back(probe_miss_outcome());
        expected.probe_generation.push_back(model.generation);
      end
      if (bump_window) begin
        probe_t later;
        later = model.fst_probe(header, model.generation + 8'd1);
        expected.probes.push_back(later);
        expected.probe_generation.push_back(model.generation + 8'd1);
        if (later.stale) begin
          expected.probes.push_back(probe_miss_outcome());
          expected.probe_generation.push_back(model.generation + 8'd1);
        end
      end
    end
    // The second header of a new flow may find the first one's insert written, or not yet.
    if (twin_next) begin
      request_t request;
      entry_t entry;
      twin_next = 0;
      entry = model.lookup(header, expected.probes[0], model.generation, request);
      if (request.insert)
        expected.probes.push_back('{hit: 1, expired: 0, stale: 0, way: 0, route_pointer: request.route_pointer});
    end
    if (pending.exists(int'(header.cookie)))
      fail($sformatf("bench: cookie %h reused while in flight", header.cookie));
    pending[int'(header.cookie)] = expected;
    model.counters[CNT_HEADERS]++;
  endfunction

  // MONITOR
  // Everything is sampled at the rising edge of clk, with the values that the edge sees.
  logic      previous_flow_valid;
  logic      previous_flow_ready;
  logic [255:0] previous_flow_data;
  logic      previous_rst_n;
  logic      previous_axil_rst_n;
  logic      previous_axil_phase;
  logic [39:0] previous_axil_outputs;
  bit        axil_edge;
  bit        hdr_fire;
  bit        aw_fire;
  bit        w_fire;
  bit        b_fire;
  bit        ar_fire;
  bit        r_fire;
  bit [1:0]  b_resp;
  bit [31:0] r_data;
  bit [1:0]  r_resp;
  longint    core_release_cycle;
  longint    axil_reset_cycle;
  longint    axil_release_cycle;
  longint    axil_quiet_cycle;
  bit        axil_reset_waiting;
  longint    enable_low_cycle;
  bit        enable_mirror;
  bit        enable_known;        // the write that set CONTROL.ENABLE has been answered
  bit        hdr_ready_due;       // hdr_ready must rise exactly HDR_READY_EDGES after the core reset
  longint    hdr_ready_rise_cycle;
  logic      previous_hdr_ready;
  longint    bvalid_rise_cycle;
  logic      previous_bvalid;
  longint    axil_ready_edge;     // first axil_clk edge at least two clk cycles after the release
  bit        b_seen_early;
  int        headers_accepted;

  // First transfers after a reset, in clk edges from the edge that samples the reset high: two for
  // the reset pipeline, 256 for the FST clear and one for the hdr_ready register.
  localparam int HDR_READY_EDGES = 259;
  localparam int AXIL_READY_EDGES = 2;

  initial begin
    cycle = 0;
    core_release_cycle = -1000;
    axil_reset_cycle = -1000;
    axil_release_cycle = -1000;
    axil_quiet_cycle = -1000;
    axil_reset_waiting = 0;
    enable_low_cycle = 0;
    enable_mirror = 0;
    enable_known = 0;
    hdr_ready_due = 0;
    hdr_ready_rise_cycle = -1000;
    previous_hdr_ready = 1'b0;
    bvalid_rise_cycle = -1000;
    previous_bvalid = 1'b0;
    axil_ready_edge = -1000;
    previous_rst_n = 1'b0;
    previous_axil_rst_n = 1'b0;
    previous_flow_valid = 1'b0;
    previous_flow_ready = 1'b0;
    previous_flow_data = '0;
    previous_axil_phase = 1'b0;
    previous_axil_outputs = '0;
  end

  always @(posedge clk) begin
    logic [39:0] axil_outputs;
    cycle++;

    // core reset and stream rules
    if (previous_rst_n === 1'b0 && cycle > 1) begin
      if (hdr_ready !== 1'b0)
        fail("hdr_ready is not low during the core reset");
      if (flow_valid !== 1'b0)
        fail("flow_valid is not low during the core reset");
    end
    if (rst_n === 1'b1 && previous_rst_n === 1'b0) begin
      core_release_cycle = cycle;
      hdr_ready_due = enable_known;
    end
    if (rst_n !== 1'b1 || !enable_known)
      hdr_ready_due = 0;
    if (cycle > core_release_cycle && cycle < core_release_cycle + HDR_READY_EDGES && hdr_ready === 1'b1)
      fail($sformatf("hdr_ready is high at clk edge %0d after the one that ended the core reset, expected first at edge %0d",
                     cycle - core_release_cycle, HDR_READY_EDGES));
    if (cycle == core_release_cycle + HDR_READY_EDGES && hdr_ready_due && hdr_ready !== 1'b1)
      fail($sformatf("hdr_ready is low at clk edge %0d after the one that ended the core reset, with CONTROL.ENABLE set",
                     HDR_READY_EDGES));
    if (hdr_ready === 1'b1 && previous_hdr_ready !== 1'b1)
      hdr_ready_rise_cycle = cycle;
    if (!enable_mirror && cycle > enable_low_cycle + 4 && hdr_ready === 1'b1)
      fail("hdr_ready is high while CONTROL.ENABLE is 0");
    if (previous_rst_n === 1'b1 && rst_n === 1'b1) begin
      if (hdr_ready !== 1'b0 && hdr_ready !== 1'b1)
        fail("hdr_ready is unknown");
      if (flow_valid !== 1'b0 && flow_valid !== 1'b1)
        fail("flow_valid is unknown");
      if (axil_phase === previous_axil_phase)
        fail("axil_phase does not toggle");
    end
    if (previous_flow_valid === 1'b1 && previous_flow_ready !== 1'b1 && previous_rst_n === 1'b1) begin
      if (flow_valid !== 1'b1)
        fail("flow_valid fell before the transfer");
      else if (flow_data !== previous_flow_data)
        fail("flow_data changed before the transfer");
    end

    // entries
    if (flow_valid === 1'b1 && (previous_flow_valid !== 1'b1 || previous_flow_ready === 1'b1)) begin
      entry_t presented;
      presented = entry_t'(flow_data);
      if (pending.exists(int'(presented.cookie)) && pending[int'(presented.cookie)].first_valid_cycle < 0)
        pending[int'(presented.cookie)].first_valid_cycle = cycle;
    end
    if (flow_valid === 1'b1 && flow_ready === 1'b1) begin
      if ($isunknown(flow_data))
        fail($sformatf("flow_data has unknown bits: %h", flow_data));
      check_entry(flow_data);
    end

    // The written AGE_TIMEOUT holds from the clk edge at which bvalid rises, one edge before the
    // monitor sees bvalid high, so a header taken at that edge or later is judged with it alone.
    if (age_window && axil_bvalid === 1'b1 && previous_bvalid !== 1'b1) begin
      model.age_timeout = age_timeout_next;
      age_window = 0;
      foreach (pending[cookie])
        if (pending[cookie].age_window && pending[cookie].accept_cycle >= cycle - 1) begin
          pending[cookie].age_window = 0;
          age_probes(pending[cookie]);
        end
    end

    // headers
    hdr_fire = hdr_valid === 1'b1 && hdr_ready === 1'b1;
    if (hdr_fire) begin
      headers_accepted++;
      register_header(hdr_data);
    end

    // core reset entry abandons everything in flight
    if (rst_n === 1'b0 && previous_rst_n !== 1'b0) begin
      foreach (pending[cookie])
        abandoned[cookie] = 1;
      pending.delete();
      model.core_reset();
    end

    // AXI4-Lite
    axil_edge = axil_phase === 1'b1;
    axil_outputs = {axil_awready, axil_wready, axil_bvalid, axil_bvalid ? axil_bresp : 2'b00, axil_arready,
                    axil_rvalid, axil_rvalid ? {axil_rresp, axil_rdata[30:0]} : 33'd0};
    if (axil_rst_n === 1'b0 && (previous_axil_rst_n === 1'b1 || cycle == 1)) begin
      axil_reset_cycle = cycle;
      axil_reset_waiting = 1;
    end
    if (axil_reset_waiting && axil_edge && cycle > axil_reset_cycle) begin
      axil_quiet_cycle = cycle;
      axil_reset_waiting = 0;
    end
    // The slave may still hold ready or valid up to the first axil_clk edge after the clk edge
    // that samples the reset low. A transfer at that edge is abandoned, so the check starts after it.
    if (previous_axil_rst_n === 1'b0 && cycle > 1) begin
      if (!axil_reset_waiting && cycle > axil_quiet_cycle
          && {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} !== 5'b0)
        fail($sformatf("AXI4-Lite ready or valid high during the AXI4-Lite reset (%0d cycles after the edge that sampled it, %0d after the axil_clk edge that follows): awready %b wready %b bvalid %b arready %b rvalid %b",
                       cycle - axil_reset_cycle, cycle - axil_quiet_cycle, axil_awready, axil_wready, axil_bvalid,
                       axil_arready, axil_rvalid));
    end else if (!previous_axil_phase && cycle > axil_release_cycle + 10 && previous_rst_n === 1'b1
                 && axil_outputs !== previous_axil_outputs)
      fail("AXI4-Lite outputs changed on a clk edge that is not an axil_clk edge");

    // The readies rise at the first axil_clk edge two or more clk cycles after the release, so they
    // are first seen high one edge later, and a first handshake can come at the edge after that.
    if (cycle > axil_release_cycle && axil_rst_n === 1'b1 && axil_ready_edge < axil_release_cycle) begin
      if ({axil_awready, axil_wready, axil_arready} !== 3'b000)
        fail($sformatf("AXI4-Lite ready high at clk edge %0d after the one that ended the AXI4-Lite reset, before the first axil_clk edge from edge %0d on",
                       cycle - axil_release_cycle, AXIL_READY_EDGES));
      if (axil_edge && cycle >= axil_release_cycle + AXIL_READY_EDGES)
        axil_ready_edge = cycle;
    end else if (cycle == axil_ready_edge + 1 && axil_rst_n === 1'b1
                 && {axil_awready, axil_wready, axil_arready} !== 3'b111)
      fail($sformatf("AXI4-Lite readies %b%b%b (aw, w, ar) at clk edge %0d after the one that ended the AXI4-Lite reset, expected all high",
                     axil_awready, axil_wready, axil_arready, cycle - axil_release_cycle));
    if (axil_bvalid === 1'b1 && previous_bvalid !== 1'b1)
      bvalid_rise_cycle = cycle;
    aw_fire = 0;
    w_fire = 0;
    b_fire = 0;
    ar_fire = 0;
    r_fire = 0;
    if (axil_edge) begin
      aw_fire = axil_awvalid && axil_awready === 1'b1;
      w_fire = axil_wvalid && axil_wready === 1'b1;
      b_fire = axil_bvalid === 1'b1 && axil_bready;
      ar_fire = axil_arvalid && axil_arready === 1'b1;
      r_fire = axil_rvalid === 1'b1 && axil_rready;
      if (b_fire)
        b_resp = axil_bresp;
      if (r_fire) begin
        r_data = axil_rdata;
        r_resp = axil_rresp;
        if ($isunknown({axil_rdata, axil_rresp}))
          fail("axil_rdata or axil_rresp unknown on a transfer");
      end
    end
    if (axil_rst_n === 1'b0 && (previous_axil_rst_n === 1'b1 || cycle == 1)) begin
      if (enable_mirror)
        enable_low_cycle = cycle;
      enable_mirror = 0;
      enable_known = 0;
    end
    if (axil_rst_n === 1'b1 && previous_axil_rst_n === 1'b0)
      axil_release_cycle = cycle;

    previous_flow_valid = flow_valid;
    previous_flow_ready = flow_ready;
    previous_flow_data = flow_data;
    previous_rst_n = rst_n;
    previous_axil_rst_n = axil_rst_n;
    previous_axil_phase = axil_phase;
    previous_axil_outputs = axil_outputs;
    previous_hdr_ready = hdr_ready;
    previous_bvalid = axil_bvalid;
  end

  // AXI4-LITE CLOCK PERIOD
  // axil_phase is high in exactly the clk cycles that end on an axil_clk rising edge, so it shows every
  // edge at the port. From the first edge that samples both resets low, each axil_clk edge must come two
  // clk periods after the one before. The one exception is a single edge one clk period early, allowed
  // only within the first 8 clk cycles (the shortest assertion) after an edge that samples both resets
  // low together, because the block sees its resets through a pipeline. At the first clk edge after
  // power-up axil_phase still holds its register's power-up value, which no edge has loaded, so
  // that edge is not judged.
  real    axil_edge_time;
  real    both_reset_time;
  bit     both_reset_previous;
  bit     axil_clock_checked;
  bit     axil_short_allowed;
  int     axil_period_errors;
  int     clk_edges_seen;

  initial begin
    axil_edge_time = -1.0;
    both_reset_time = -1.0;
    both_reset_previous = 0;
    axil_clock_checked = 0;
    axil_short_allowed = 0;
    axil_period_errors = 0;
    clk_edges_seen = 0;
  end

  always @(posedge clk) begin
    bit in_window;
    if (rst_n === 1'b0 && axil_rst_n === 1'b0 && !both_reset_previous) begin
      both_reset_time = $realtime;
      axil_short_allowed = 1;
      axil_clock_checked = 1;
    end
    both_reset_previous = rst_n === 1'b0 && axil_rst_n === 1'b0;
    in_window = $realtime <= both_reset_time + 8.5 * period_ns;
    clk_edges_seen++;

    if (clk_edges_seen > 1 && axil_clock_checked && axil_phase !== 1'b0 && axil_phase !== 1'b1) begin
      if (!in_window)
        fail($sformatf("axil_phase is unknown at %0.3f ns", $realtime));
      axil_edge_time = -1.0;
    end else if (clk_edges_seen > 1 && axil_clock_checked && axil_phase === 1'b1) begin
      real clk_periods;
      clk_periods = ($realtime - axil_edge_time) / period_ns;
      if (axil_edge_time >= 0.0 && (clk_periods < 1.999 || clk_periods > 2.001)) begin
        if (clk_periods > 0.999 && clk_periods < 1.001 && axil_short_allowed && in_window)
          axil_short_allowed = 0;
        else begin
          axil_period_errors++;
          fail($sformatf("axil_clk edge %0.2f clk periods after the one before, at %0.3f ns, test %s, rst_n %b axil_rst_n %b",
                         clk_periods, $realtime, test_name, rst_n, axil_rst_n));
        end
      end
      axil_edge_time = $realtime;
    end
  end

  longint last_hdr_ready_cycle;

  always @(posedge clk)
    if (hdr_ready === 1'b1)
      last_hdr_ready_cycle = cycle;

  // CYCLE TRACE
  longint debug_from = -1;
  initial void'($value$plusargs("debug_from=%d", debug_from));
  always @(posedge clk)
    if (debug_from >= 0 && cycle >= debug_from && cycle < debug_from + 40)
      $display("DBG %0d rst %b/%b phase %b ar %b/%b r %b/%b aw %b/%b w %b/%b b %b/%b", cycle, rst_n, axil_rst_n, axil_phase,
               axil_arvalid, axil_arready, axil_rvalid, axil_rready, axil_awvalid, axil_awready, axil_wvalid, axil_wready,
               axil_bvalid, axil_bready);

  // WATCHDOG
  initial begin
    max_cycles = 400000;
    wait (cycle > 0);
    forever begin
      @(negedge clk);
      if (cycle > max_cycles) begin
        $display("ERROR watchdog: test %s still running after %0d cycles", test_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // HEADER DRIVER
  header_t send_queue[$];
  int      header_gap_percent;

  initial begin
    hdr_valid = 1'b0;
    hdr_data = '0;
    header_gap_percent = 0;
    forever begin
      @(negedge clk);
      if (hdr_valid && hdr_fire) begin
        void'(send_queue.pop_front());
        hdr_valid = 1'b0;
      end
      if (!hdr_valid && send_queue.size() > 0
          && (header_gap_percent == 0 || random_below(100) >= header_gap_percent)) begin
        hdr_valid = 1'b1;
        hdr_data = send_queue[0];
      end
    end
  end

  function automatic bit [15:0] queue_header(header_t header);
    header.cookie = next_cookie;
    next_cookie++;
    send_queue.push_back(header);
    return header.cookie;
  endfunction

  // FLOW READY DRIVER
  int ready_percent;

  initial begin
    flow_ready = 1'b0;
    ready_percent = 100;
    forever begin
      @(negedge clk);
      flow_ready = ready_percent >= 100 ? 1'b1 : random_below(100) < ready_percent;
    end
  end

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drain(int limit = 20000);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || hdr_valid || pending.size() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("drain timed out with %0d headers queued and %0d entries missing",
                       send_queue.size(), pending.size()));
        foreach (pending[cookie])
          $display("  missing cookie %h", cookie);
        pending.delete();
        send_queue.delete();
        return;
      end
    end
  endtask

  // AXI4-LITE MASTER
  // Requests change only right after an axil_clk edge, so that every handshake completes on one.
  int bready_percent;
  int rready_percent;

  task automatic axil_align();
    do
      @(negedge clk);
    while (!axil_edge);
  endtask

  task automatic axil_do_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                               output bit [1:0] response, input int aw_delay, input int w_delay);
    bit aw_done;
    bit w_done;
    int edges;
    aw_done = 0;
    w_done = 0;
    edges = 0;
    axil_align();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_awvalid = aw_delay == 0;
    axil_wvalid = w_delay == 0;
    axil_bready = bready_percent >= 100 || random_below(100) < bready_percent;
    forever begin
      axil_align();
      edges++;
      if (b_fire) begin
        if (!(aw_done && w_done))
          fail($sformatf("B response to %h before the slave took the address and the data", address));
        response = b_resp;
        axil_bready = 1'b0;
        break;
      end
      if (aw_fire) begin
        aw_done = 1;
        axil_awvalid = 1'b0;
        axil_awaddr = 16'hDEAD;
      end
      if (w_fire) begin
        w_done = 1;
        axil_wvalid = 1'b0;
        axil_wdata = 32'hDEAD_BEEF;
      end
      if (!aw_done && edges >= aw_delay)
        axil_awvalid = 1'b1;
      if (!w_done && edges >= w_delay)
        axil_wvalid = 1'b1;
      axil_bready = bready_percent >= 100 || random_below(100) < bready_percent;
      if (edges > 2000) begin
        fail($sformatf("AXI4-Lite write to %h timed out", address));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        response = 2'bxx;
        break;
      end
    end
  endtask

  task automatic axil_do_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
    bit ar_done;
    int edges;
    ar_done = 0;
    edges = 0;
    axil_align();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = rready_percent >= 100 || random_below(100) < rready_percent;
    forever begin
      axil_align();
      edges++;
      if (r_fire) begin
        if (!ar_done && !ar_fire)
          fail($sformatf("R response to %h before the slave took the address (rdata %h rresp %0d)", address, r_data, r_resp));
        data = r_data;
        response = r_resp;
        axil_rready = 1'b0;
        axil_arvalid = 1'b0;
        break;
      end
      if (ar_fire) begin
        ar_done = 1;
        axil_arvalid = 1'b0;
        axil_araddr = 16'hBEEF;
      end
      axil_rready = rready_percent >= 100 || random_below(100) < rready_percent;
      if (edges > 2000) begin
        fail($sformatf("AXI4-Lite read of %h timed out", address));
        axil_arvalid = 1'b0;
        data = 'x;
        response = 2'bxx;
        break;
      end
    end
  endtask

  // One process runs every transaction, so the handshake loops exist once.
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        aw_delay;
    int        w_delay;
  } axil_job_t;

  axil_job_t axil_jobs[$];
  int        axil_jobs_issued;
  int        axil_jobs_done;
  bit [31:0] axil_job_data[int];
  bit [1:0]  axil_job_response[int];

  initial begin
    axil_jobs_issued = 0;
    axil_jobs_done = 0;
    forever begin
      @(negedge clk);
      while (axil_jobs.size() > 0) begin
        axil_job_t job;
        bit [31:0] data;
        bit [1:0] response;
        job = axil_jobs.pop_front();
        data = 0;
        if (job.write)
          axil_do_write(job.address, job.data, job.strobe, response, job.aw_delay, job.w_delay);
        else
          axil_do_read(job.address, data, response);
        axil_job_data[axil_jobs_done] = data;
        axil_job_response[axil_jobs_done] = response;
        axil_jobs_done++;
      end
    end
  end

  task automatic axil_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                            output bit [1:0] response, input int aw_delay = 0, input int w_delay = 0);
    int ticket;
    ticket = axil_jobs_issued++;
    axil_jobs.push_back('{write: 1, address: address, data: data, strobe: strobe, aw_delay: aw_delay,
                          w_delay: w_delay});
    while (axil_jobs_done <= ticket)
      @(negedge clk);
    response = axil_job_response[ticket];
    axil_job_response.delete(ticket);
    axil_job_data.delete(ticket);
  endtask

  task automatic axil_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
    int ticket;
    ticket = axil_jobs_issued++;
    axil_jobs.push_back('{write: 0, address: address, data: 0, strobe: 0, aw_delay: 0, w_delay: 0});
    while (axil_jobs_done <= ticket)
      @(negedge clk);
    data = axil_job_data[ticket];
    response = axil_job_response[ticket];
    axil_job_response.delete(ticket);
    axil_job_data.delete(ticket);
  endtask

  // PROCEDURES
  // Kept in a class so that the simulator builds each procedure once instead of at every call.
  class bench_procedures;

  task automatic write_register(bit [15:0] address, bit [31:0] data, bit [1:0] expected_response = 2'b00,
                                bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    bit control;
    bit rise_due;
    longint start;
    longint release_before;
    control = address[15:2] == REG_CONTROL[15:2] && strobe[0];

    // Setting ENABLE with no lookup in flight, after the FST clear, must raise hdr_ready in the clk cycle
    // after the one in which bvalid rises.
    start = cycle;
    release_before = core_release_cycle;
    rise_due = control && data[0] && !enable_mirror && pending.size() == 0 && rst_n === 1'b1
               && hdr_ready === 1'b0 && cycle > core_release_cycle + HDR_READY_EDGES;
    if (control && data[0])
      enable_mirror = 1;
    axil_write(address, data, strobe, response);
    if (response !== expected_response)
      fail($sformatf("write of %h to %h: response %0d, expected %0d", data, address, response, expected_response));
    if (control && data[0] && enable_mirror)
      enable_known = 1;
    if (rise_due && enable_mirror && rst_n === 1'b1 && core_release_cycle == release_before) begin
      for (int i = 0; i < 4 && hdr_ready_rise_cycle <= start; i++)
        @(negedge clk);
      if (hdr_ready_rise_cycle <= start)
        fail("hdr_ready does not rise after the write that set CONTROL.ENABLE");
      else if (hdr_ready_rise_cycle != bvalid_rise_cycle + 1)
        fail($sformatf("hdr_ready rose %0d clk cycles after bvalid of the write that set CONTROL.ENABLE, expected 1",
                       hdr_ready_rise_cycle - bvalid_rise_cycle));
    end
    if (control && !data[0]) begin
      if (enable_mirror)
        enable_low_cycle = cycle;
      enable_mirror = 0;
      enable_known = 0;
    end
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data, input bit [1:0] expected_response = 2'b00);
    bit [1:0] response;
    axil_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("read of %h: response %0d, expected %0d", address, response, expected_response));
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF,
                                 bit [1:0] expected_response = 2'b00);
    bit [31:0] data;
    read_register(address, data, expected_response);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // TABLE ACCESS
  bit [31:0] data_cache[8];
  bit        data_cache_valid[8];

  function automatic void data_cache_reset();
    foreach (data_cache[i]) begin
      data_cache[i] = '0;
      data_cache_valid[i] = 1;
    end
  endfunction

  task automatic wait_table_idle(bit expect_error = 0);
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        fail("TABLE_BUSY stays set");
        break;
      end
    end while (status[2]);
    if (status[3] !== expect_error)
      fail($sformatf("STATUS.TABLE_ERROR is %0d after a table command, expected %0d", status[3], expect_error));
  endtask

  task automatic table_write(int table_id, int row, bit [255:0] data);
    int index;
    write_register(REG_TABLE_ADDR, {12'd0, 4'(table_id), 8'd0, 8'(row)});
    for (int i = 0; i < table_words(table_id); i++)
      if (!data_cache_valid[i] || data_cache[i] != data[32 * i +: 32]) begin
        write_register(REG_TABLE_DATA0 + 16'(4 * i), data[32 * i +: 32]);
        data_cache[i] = data[32 * i +: 32];
        data_cache_valid[i] = 1;
      end
    write_log.push_back('{issue: cycle, done: -1, table_id: table_id, row: row,
                          old_data: model.table_row(table_id, row)});
    index = write_log.size() - 1;
    model.table_write(table_id, row, data);
    write_register(REG_TABLE_CMD, 32'h2);
    wait_table_idle();
    write_log[index].done = cycle;
  endtask

  task automatic table_read(int table_id, int row, output bit [255:0] data, input bit check = 1);
    bit [255:0] mask;
    write_register(REG_TABLE_ADDR, {12'd0, 4'(table_id), 8'd0, 8'(row)});
    write_register(REG_TABLE_CMD, 32'h1);
    wait_table_idle();
    data = '0;
    for (int i = 0; i < table_words(table_id); i++) begin
      read_register(REG_TABLE_DATA0 + 16'(4 * i), data[32 * i +: 32]);
      data_cache[i] = data[32 * i +: 32];
      data_cache_valid[i] = 1;
    end
    for (int i = table_words(table_id); i < 8; i++)
      data_cache_valid[i] = 0;
    mask = model.table_known_mask(table_id, row);
    if (check && (data & mask) !== (model.table_row(table_id, row) & mask))
      fail($sformatf("table %0d row %0d reads %h, expected %h under mask %h", table_id, row,
                     data, model.table_row(table_id, row), mask));
  endtask

  task automatic write_builder(fse_route_builder builder);
    foreach (builder.writes[i])
      table_write(builder.writes[i].table_id, builder.writes[i].row, builder.writes[i].data);
    builder.writes.delete();
  endtask

  // Every bucket row that a header can read gets written, so that no lookup depends on the
  // power-up content of a macro.
  task automatic prepare_header(header_t header);
    for (int g = 1; g <= 4; g++) begin
      int row;
      row = bucket_hash(g, header.vpc_id, header.dst_ip, model.seed[g - 1]);
      if (!model.bucket_written[g - 1][row])
        table_write(TABLE_BUCKET0 + g - 1, row, '0);
    end
  endtask

  task automatic write_rule(int table_id, int row, rule_t rule);
    table_write(table_id, row, 256'(rule));
  endtask

  // COUNTERS
  task automatic check_counters(string where, int skip_mask = 0);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      bit [31:0] value;
      if (skip_mask[i])
        continue;
      read_register(REG_COUNTER0 + 16'(4 * i), value);
      if (value !== 32'(model.counters[i]))
        fail($sformatf("%s: counter %s reads %0d, expected %0d", where, counter_name(i), value, model.counters[i]));
    end
  endtask

  task automatic read_counter(int index, output bit [31:0] value);
    read_register(REG_COUNTER0 + 16'(4 * index), value);
  endtask

  // RESETS
  task automatic reset_both(int length = 12);
    @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    model.reset_all();
    data_cache_reset();
    enable_mirror = 0;
    enable_known = 0;
  endtask

  task automatic wait_core_ready();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > 300) begin
        fail("the FST clear after the core reset does not end");
        break;
      end
    end while (status[1:0] != 2'b00);
  endtask

  task automatic write_seeds();
    for (int i = 0; i < 5; i++) begin
      bit [31:0] value;
      value = random32();
      write_register(REG_HASH_SEED1 + 16'(4 * i), value);
      model.seed[i] = value;
    end
  endtask

  task automatic bring_up();
    reset_both();
    wait_core_ready();
    write_seeds();
  endtask

  task automatic enable(bit value);
    write_register(REG_CONTROL, {31'd0, value});
  endtask

  // GENERATION BUMP
  task automatic generation_bump();
    bit [31:0] value;
    int polls;
    write_register(REG_GENERATION_BUMP, 32'h1);
    polls = 0;
    do begin
      read_register(REG_STATUS, value);
      polls++;
      if (polls > 2000) begin
        fail("the generation bump stays pending");
        break;
      end
    end while (value[4]);
    model.generation++;
    expect_register(REG_GENERATION, {24'd0, model.generation});
  endtask

  // Brings the age stamp forward by some ticks and then stops it, so that insert stamps are known.
  task automatic advance_stamp(int cycles);
    bit [31:0] stamp;
    bit [31:0] again;
    write_register(REG_AGE_TICK, 32'd3);
    wait_cycles(cycles);
    write_register(REG_AGE_TICK, 32'hFFFF_FFFF);
    read_register(REG_AGE_STAMP, stamp);
    wait_cycles(10);
    read_register(REG_AGE_STAMP, again);
    if (again != stamp)
      fail("AGE_STAMP still moves with AGE_TICK at its maximum");
    model.age_stamp = stamp[7:0];
  endtask

  // ROUTE SET-UP
  bit [23:0] reference_vpc[$];
  int        reference_child[4] = '{1, 4, 9, 14};

  function automatic bit [31:0] forward_route(bit [11:0] next_hop);
    return route_word(2'd0, 6'd0, 3'd1, 6'd0, 3'd1, next_hop);
  endfunction

  function automatic bit [31:0] reference_prefix(int v);
    return {8'd10, 8'(v + 1), 8'd0, 8'd0};
  endfunction

  // The reference rules: a GRE-only ACL row and a permit-all SG row.
  task automatic write_reference_rules();
    rule_t acl;
    acl = rule_any(1);
    acl.protocol = 8'd47;
    acl.protocol_mask = 8'hFF;
    write_rule(TABLE_ACL, 0, acl);
    write_rule(TABLE_SG, 0, rule_any(1));
  endtask

  // The reference routes: per VPC a group-4 key with a /26 at the root and /29s at four children.
  function automatic fse_route_builder reference_builder(int vpcs, bit [23:0] first_vpc = 24'h000100);
    fse_route_builder builder;
    bit used[256];
    bit [23:0] vpc;
    builder = new(model.seed);
    vpc = first_vpc;
    reference_vpc.delete();
    foreach (used[i])
      used[i] = 0;
    for (int v = 0; v < vpcs; v++) begin
      while (used[bucket_hash(4, vpc, reference_prefix(v), model.seed[3])])
        vpc++;
      used[bucket_hash(4, vpc, reference_prefix(v), model.seed[3])] = 1;
      reference_vpc.push_back(vpc);
      builder.add(vpc, reference_prefix(v), 26, forward_route(12'(16 * v)));
      foreach (reference_child[c])
        builder.add(vpc, reference_prefix(v) | 32'(8 * reference_child[c]), 29, forward_route(12'(16 * v + c + 1)));
      vpc++;
    end
    return builder;
  endfunction

  task automatic build_and_write(fse_route_builder builder);
    if (!builder.build())
      fail($sformatf("bench: route builder: %s", builder.error));
    write_builder(builder);
  endtask

  task automatic setup_reference(int vpcs);
    write_reference_rules();
    build_and_write(reference_builder(vpcs));
  endtask

  // A reference lookup of a new flow: group-4 child match, single-row lists, permitted.
  function automatic header_t reference_header(int index);
    int v;
    int c;
    bit [31:0] dst;
    bit tcp;
    v = random_below(reference_vpc.size());
    c = random_below(4);
    dst = reference_prefix(v) | 32'(8 * reference_child[c] + random_below(8));
    tcp = random32() % 2;
    return make_header(reference_vpc[v], 32'hC0A8_0000 + 32'(index), dst, tcp ? 8'd6 : 8'd17,
                       16'(1024 + random_below(60000)), 16'(random_below(65536)), tcp ? TCP_SYN : 8'h00,
                       random32() % 2, random32());
  endfunction

  // One header alone, then its entry.
  task automatic lookup_one(header_t header, output entry_t entry);
    bit [15:0] cookie;
    prepare_header(header);
    cookie = queue_header(header);
    wait_drain();
    if (received.exists(int'(cookie)))
      entry = received[int'(cookie)];
    else
      entry = '0;
  endtask

  // An FST table read goes through the write engine after the requests of entries already sent.
  task automatic fst_barrier(header_t header);
    bit [255:0] data;
    int set;
    set = model.fst_set(header);
    table_read(TABLE_RESULT, set, data);
    table_read(TABLE_KEY0, set, data);
    table_read(TABLE_KEY0 + 1, set, data);
  endtask

  `include "sopris_fse_tb_tests.sv"

  endclass

  bench_procedures procedures;

  // MAIN
  initial begin
    bit [31:0] seed_value;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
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
    bready_percent = 100;
    rready_percent = 100;
    errors = 0;
    next_cookie = 16'h0100;
    manual_fst_next = 0;
    twin_next = 0;
    bump_window = 0;
    stale_or_miss = 0;
    age_window = 0;
    age_timeout_next = 0;
    sweep_may_clear = 0;
    headers_accepted = 0;
    entries_seen = 0;
    contexts = 0;
    model = new();
    procedures = new();
    procedures.data_cache_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    random_state = 32'h9E37_79B9 ^ (seed_value * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;

    case (test_name)
      "workload":     procedures.test_workload();
      "latency":      procedures.test_latency();
      "fst": begin
        procedures.test_fst();
        procedures.run_review(2);
        procedures.run_review(5);
      end
      "rules":        procedures.test_rules();
      "trie": begin
        procedures.test_trie();
        procedures.run_review(3);
        procedures.run_review(4);
      end
      "axil":         procedures.test_axil();
      "reset_core": begin
        procedures.test_reset_core();
        procedures.run_review(1);
        procedures.run_review(6);
      end
      "reset_axil": begin
        procedures.test_reset_axil();
        procedures.run_review(7);
      end
      "backpressure": procedures.test_backpressure();
      "random": begin
        int seeds;
        seeds = 1;
        void'($value$plusargs("seeds=%d", seeds));
        for (int pass = 0; pass < seeds; pass++) begin
          random_state = 32'h9E37_79B9 ^ ((seed_value + 32'(pass)) * 32'h0101_0101);
          if (random_state == 0)
            random_state = 1;
          procedures.test_random();
          wait_drain();
        end
      end
      "aging":        procedures.test_aging();
      "id":           procedures.test_id();
      "review2":      procedures.test_review2();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drain();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
