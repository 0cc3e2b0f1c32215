  // COMMON TASKS
  function automatic void expect_that(bit condition, string what);
    if (!condition)
      fail($sformatf("test %s: %s", test_name, what));
  endfunction

  function automatic probe_t probe_miss();
    return '{hit: 0, expired: 0, stale: 0, way: -1, route_pointer: 0};
  endfunction

  // A header of another flow that falls into the given FST set.
  function automatic header_t header_in_set(header_t base, int set, bit [15:0] first_port);
    header_t header;
    header = base;
    for (int port = 0; port < 65536; port++) begin
      header.src_port = first_port + 16'(port);
      if (model.fst_set(header) == set)
        return header;
    end
    return header;
  endfunction

  // A header whose FST set holds no valid way.
  function automatic header_t header_in_free_set(header_t base, bit [15:0] first_port);
    header_t header;
    header = base;
    for (int port = 0; port < 65536; port++) begin
      int set;
      header.src_port = first_port + 16'(port);
      set = model.fst_set(header);
      if (!model.fst_result[set][31] && !model.fst_result[set][63])
        return header;
    end
    return header;
  endfunction

  task automatic expect_fst_empty_set(int set);
    bit [255:0] data;
    table_read(TABLE_RESULT, set, data);
    expect_that(data[31] == 0 && data[63] == 0, $sformatf("FST set %0d still holds a valid way", set));
  endtask

  // WORKLOAD
  task automatic test_workload();
    header_t headers[$];
    bit [31:0] capability;
    int first;
    real cycles_per_lookup;
    localparam int TOTAL = 1000;
    localparam int WINDOW_START = 200;
    localparam int WINDOW_END = 900;

    bring_up();
    setup_reference(8);
    read_register(REG_CAPABILITY, capability);
    contexts = int'(capability[7:0]);
    expect_that(capability == {16'd0, 4'd4, 4'd4, capability[7:0]} && contexts >= 8 && contexts <= 24,
                $sformatf("CAPABILITY reads %h", capability));
    for (int i = 0; i < TOTAL; i++) begin
      header_t header;
      header = reference_header(i);
      prepare_header(header);
      headers.push_back(header);
    end
    enable(1);
    first = entry_cycles.size();
    foreach (headers[i])
      void'(queue_header(headers[i]));
    wait_drain();
    if (entry_cycles.size() >= first + WINDOW_END) begin
      cycles_per_lookup = real'(entry_cycles[first + WINDOW_END] - entry_cycles[first + WINDOW_START])
                          / real'(WINDOW_END - WINDOW_START);
      $display("FIGURE cycles_per_lookup %0.3f", cycles_per_lookup);
    end else
      fail("workload: too few entries for the throughput window");
    $display("FIGURE contexts %0d", contexts);
    expect_that(cycles_per_lookup * real'(contexts) <= 64.0,
                $sformatf("%0.3f cycles per lookup with %0d contexts, more than 64 cycles for each lookup",
                          cycles_per_lookup, contexts));
    check_counters("workload");
    expect_register(REG_STATUS, STATUS_IDLE);
  endtask

  // LATENCY
  task automatic test_latency();
    fse_route_builder builder;
    header_t reference;
    header_t host;
    header_t subnet;
    entry_t entry;
    longint latency[3];
    bit [15:0] cookie;

    bring_up();
    write_reference_rules();
    builder = reference_builder(2);
    builder.add(reference_vpc[0], reference_prefix(0) | 32'd117, 32, forward_route(12'h320));
    builder.add(reference_vpc[0], reference_prefix(0) | 32'h0000_4D00, 24, forward_route(12'h240));
    build_and_write(builder);
    enable(1);

    reference = make_header(reference_vpc[0], 32'hC0A8_0101, reference_prefix(0) | 32'd75, 8'd17,
                            16'd4000, 16'd53, 8'h00, 1'b0, 32'h1111_0000);
    host = make_header(reference_vpc[0], 32'hC0A8_0102, reference_prefix(0) | 32'd117, 8'd6,
                       16'd4001, 16'd443, TCP_SYN, 1'b1, 32'h2222_0000);
    subnet = make_header(reference_vpc[0], 32'hC0A8_0103, reference_prefix(0) | 32'h0000_4D09, 8'd17,
                         16'd4002, 16'd80, 8'h00, 1'b0, 32'h3333_0000);

    foreach (latency[i]) begin
      header_t header;
      header = i == 0 ? reference : i == 1 ? host : subnet;
      prepare_header(header);
      wait_cycles(20);
      cookie = queue_header(header);
      wait_drain();
      latency[i] = received_latency.exists(int'(cookie)) ? received_latency[int'(cookie)] : -1;
      entry = received.exists(int'(cookie)) ? received[int'(cookie)] : '0;
      expect_that(entry.reason == REASON_SG_PERMIT && entry.prefix_length == (i == 0 ? 6'd29 : i == 1 ? 6'd32 : 6'd24),
                  $sformatf("lookup %0d gave reason %0d length %0d", i, entry.reason, entry.prefix_length));
    end
    $display("latency: reference /29 %0d, group-4 /32 %0d, group-3 /24 %0d cycles", latency[0], latency[1], latency[2]);
    $display("FIGURE latency_cycles %0d", latency[0]);
    foreach (latency[i])
      expect_that(latency[i] > 0 && latency[i] <= 15, $sformatf("lookup %0d latency %0d cycles, over 15", i, latency[i]));
    check_counters("latency");
  endtask

  // FST
  task automatic test_fst();
    header_t udp;
    header_t tcp;
    header_t header;
    header_t trio[3];
    header_t flows[4];
    entry_t entry;
    longint unsigned counts_before[NUM_COUNTERS];
    bit [31:0] value;
    bit [31:0] deletes;
    bit [31:0] sweeps;
    bit [31:0] evictions;
    bit [255:0] data;
    int set;
    int expired_seen;
    bit [7:0] stamp_before;
    bit [15:0] cookies[4];

    bring_up();
    setup_reference(2);
    enable(1);

    // insert on a UDP miss, hit in the same direction, miss in the other
    udp = make_header(reference_vpc[0], 32'hAC10_0001, reference_prefix(0) | 32'd12, 8'd17, 16'd5000, 16'd53,
                      8'h00, 1'b0, 32'hF0F0_0001);
    lookup_one(udp, entry);
    expect_that(!entry.fst_hit && entry.fst_insert, "UDP miss does not insert");
    fst_barrier(udp);
    lookup_one(udp, entry);
    expect_that(entry.fst_hit && entry.reason == REASON_FST_HIT, "UDP repeat does not hit");
    header = udp;
    header.direction = 1'b1;
    lookup_one(header, entry);
    expect_that(!entry.fst_hit && entry.fst_insert, "UDP in the other direction hits");
    fst_barrier(header);
    lookup_one(header, entry);
    expect_that(entry.fst_hit, "rewritten way does not hit");

    // TCP: SYN inserts, ACK-only hit deletes
    tcp = make_header(reference_vpc[1], 32'hAC10_0002, reference_prefix(1) | 32'd33, 8'd6, 16'd6000, 16'd443,
                      TCP_SYN, 1'b1, 32'hF0F0_0002);
    lookup_one(tcp, entry);
    expect_that(entry.fst_insert, "TCP SYN does not insert");
    fst_barrier(tcp);
    lookup_one(tcp, entry);
    expect_that(entry.fst_hit && !entry.fst_delete, "TCP SYN repeat does not hit");
    header = tcp;
    header.tcp_flags = TCP_ACK;
    lookup_one(header, entry);
    expect_that(entry.fst_hit && entry.fst_delete, "TCP ACK hit does not delete");
    fst_barrier(header);
    lookup_one(header, entry);
    expect_that(!entry.fst_hit && !entry.fst_insert && !entry.fst_delete, "ACK after the delete");

    // flags that never insert, and SYN with FIN that does
    header.tcp_flags = TCP_SYN | TCP_ACK;
    header.src_port = 16'd6001;
    lookup_one(header, entry);
    expect_that(!entry.fst_insert, "SYN-ACK inserts");
    header.tcp_flags = 8'h04;
    lookup_one(header, entry);
    expect_that(!entry.fst_insert, "RST inserts");
    header.tcp_flags = 8'h03;
    lookup_one(header, entry);
    expect_that(entry.fst_insert, "SYN with FIN does not insert");
    fst_barrier(header);
    header.protocol = 8'd1;
    header.tcp_flags = TCP_ACK;
    lookup_one(header, entry);
    expect_that(entry.fst_insert && !entry.fst_delete, "ICMP with the ACK bit does not insert");
    fst_barrier(header);
    check_counters("fst basic");

    // eviction in a full set: the older way goes, way 0 on a tie
    trio[0] = header_in_free_set(make_header(reference_vpc[0], 32'hAC10_0101, reference_prefix(0) | 32'd75,
                                             8'd17, 16'd0, 16'd123, 8'h00, 1'b0, 32'hE0E0_0000), 16'd7000);
    set = model.fst_set(trio[0]);
    trio[1] = header_in_set(trio[0], set, trio[0].src_port + 16'd1);
    trio[2] = header_in_set(trio[0], set, trio[1].src_port + 16'd1);
    lookup_one(trio[0], entry);
    lookup_one(trio[1], entry);
    fst_barrier(trio[1]);
    advance_stamp(40);
    header = trio[0];
    header.direction = 1'b1;
    lookup_one(header, entry);
    fst_barrier(header);
    lookup_one(trio[2], entry);
    fst_barrier(trio[2]);
    expect_that(model.fst_find(flow_key(trio[1]), 8'(set)) < 0, "bench: the older way was not the one evicted");
    lookup_one(trio[1], entry);
    expect_that(!entry.fst_hit, "evicted flow still hits");
    fst_barrier(trio[1]);
    check_counters("fst eviction");

    // generation bump between SYN and ACK: the ACK finds the way stale or already swept
    header = make_header(reference_vpc[1], 32'hAC10_0201, reference_prefix(1) | 32'd77, 8'd6, 16'd8000, 16'd22,
                         TCP_SYN, 1'b0, 32'hD0D0_0001);
    header = header_in_free_set(header, 16'd8000);
    lookup_one(header, entry);
    expect_that(entry.fst_insert, "SYN before the bump does not insert");
    fst_barrier(header);
    counts_before = model.counters;
    generation_bump();
    header.tcp_flags = TCP_ACK;
    probe_override.push_back(model.fst_probe(header, model.generation));
    probe_override.push_back(probe_miss());
    manual_fst_next = 1;
    lookup_one(header, entry);
    expect_that(!entry.fst_insert && entry.fst_delete == entry.fst_stale && !entry.fst_hit,
                "ACK after the bump");
    set = model.fst_set(header);
    model.fst_result[set][32 * model.fst_find(flow_key(header), 8'(set)) + 31] = 0;
    // a second bump waits for a whole sweep pass, so every way of the old generation is gone
    generation_bump();
    void'(model.fst_sweep());
    expect_fst_empty_set(set);
    fst_barrier(header);
    read_counter(CNT_FST_DELETES, deletes);
    read_counter(CNT_SWEEPS, sweeps);
    expect_that(64'(deletes) + 64'(sweeps) == model.counters[CNT_FST_DELETES] + model.counters[CNT_SWEEPS] + 1,
                $sformatf("deletes %0d and sweeps %0d after the bump, expected %0d in all", deletes, sweeps,
                          model.counters[CNT_FST_DELETES] + model.counters[CNT_SWEEPS] + 1));
    model.counters[CNT_FST_DELETES] = deletes;
    model.counters[CNT_SWEEPS] = sweeps;
    expect_that(model.fst_valid_ways() == 0, "bench: old ways left after two bumps");
    check_counters("fst bump");

    // aging: expired on the probe or swept first, then every way swept and counted
    write_register(REG_AGE_TIMEOUT, 32'd255);
    model.age_timeout = 8'd255;
    for (int i = 0; i < 4; i++) begin
      flows[i] = header_in_free_set(make_header(reference_vpc[i % 2], 32'hAC10_0300 + 32'(i),
                                                reference_prefix(i % 2) | 32'd40, 8'd17, 16'd0, 16'd161,
                                                8'h00, 1'(i), 32'hC0C0_0000), 16'(9000 + 1000 * i));
      lookup_one(flows[i], entry);
      fst_barrier(flows[i]);
    end
    stamp_before = model.age_stamp;
    advance_stamp(24);
    value = 32'(8'(model.age_stamp - stamp_before));
    expect_that(value != 0, "AGE_STAMP does not move with a short AGE_TICK");
    write_register(REG_AGE_TIMEOUT, value);
    model.age_timeout = value[7:0];
    for (int i = 0; i < 4; i++) begin
      probe_override.push_back(model.fst_probe(flows[i], model.generation));
      probe_override.push_back(probe_miss());
      manual_fst_next = 1;
      prepare_header(flows[i]);
      cookies[i] = queue_header(flows[i]);
      while (send_queue.size() > 0 || hdr_valid)
        @(negedge clk);
    end
    wait_drain();
    expired_seen = 0;
    for (int i = 0; i < 4; i++) begin
      request_t request;
      int way;
      if (!received.exists(int'(cookies[i])))
        continue;
      entry = received[int'(cookies[i])];
      set = model.fst_set(flows[i]);
      way = model.fst_find(flow_key(flows[i]), 8'(set));
      if (entry.fst_expired)
        expired_seen++;
      else begin
        model.fst_result[set][32 * way + 31] = 0;
        model.counters[CNT_SWEEPS]++;
      end
      request = '{insert: 1, delete: 0, key: flow_key(flows[i]), set: 8'(set), direction: flows[i].direction,
                  route_pointer: model.fst_result[set][32 * way +: 11], generation: model.generation};
      model.fst_insert(request);
    end
    expect_that(expired_seen > 0, "no probe saw an expired way");
    for (int i = 0; i < 4; i++)
      fst_barrier(flows[i]);
    advance_stamp(4 * int'(value) + 24);
    void'(model.fst_sweep());
    for (int polls = 0; polls < 100; polls++) begin
      read_counter(CNT_SWEEPS, sweeps);
      if (64'(sweeps) == model.counters[CNT_SWEEPS])
        break;
      wait_cycles(50);
    end
    for (int i = 0; i < 4; i++)
      fst_barrier(flows[i]);
    check_counters("fst aging");

    // a delete, an insert and a sweep clear meet on one set
    write_register(REG_AGE_TIMEOUT, 32'd255);
    model.age_timeout = 8'd255;
    trio[0] = header_in_free_set(make_header(reference_vpc[0], 32'hAC10_0401, reference_prefix(0) | 32'd115,
                                             8'd17, 16'd0, 16'd69, 8'h00, 1'b0, 32'hB0B0_0000), 16'd20000);
    set = model.fst_set(trio[0]);
    trio[1] = header_in_set(make_header(reference_vpc[0], 32'hAC10_0402, reference_prefix(0) | 32'd115, 8'd6,
                                        16'd0, 16'd80, TCP_SYN, 1'b0, 32'hB0B0_0001), set, 16'd20000);
    trio[2] = header_in_set(trio[1], set, trio[1].src_port + 16'd1);
    lookup_one(trio[0], entry);
    fst_barrier(trio[0]);
    stamp_before = model.age_stamp;
    advance_stamp(24);
    lookup_one(trio[1], entry);
    fst_barrier(trio[1]);
    counts_before = model.counters;
    write_register(REG_AGE_TIMEOUT, 32'(8'(model.age_stamp - stamp_before)));
    header = trio[1];
    header.tcp_flags = TCP_ACK;
    prepare_header(trio[2]);
    manual_fst_next = 1;
    cookies[0] = queue_header(header);
    while (send_queue.size() > 0 || hdr_valid)
      @(negedge clk);
    manual_fst_next = 1;
    cookies[1] = queue_header(trio[2]);
    wait_drain();
    if (received.exists(int'(cookies[0])))
      expect_that(received[int'(cookies[0])].fst_hit && received[int'(cookies[0])].fst_delete, "meeting: ACK");
    if (received.exists(int'(cookies[1])))
      expect_that(!received[int'(cookies[1])].fst_hit && received[int'(cookies[1])].fst_insert, "meeting: SYN");
    for (int polls = 0; polls < 40; polls++) begin
      table_read(TABLE_RESULT, set, data, 0);
      if (data[31] + data[63] == 1)
        break;
      wait_cycles(100);
    end
    begin
      int way;
      bit [255:0] key_data;
      way = data[63] ? 1 : 0;
      table_read(TABLE_KEY0 + way, set, key_data, 0);
      expect_that(data[31] + data[63] == 1 && key_data[127:0] == flow_key(trio[2])
                  && data[32 * way +: 31] == fst_half(1, trio[2].direction, model.age_stamp, model.generation,
                                                      model.fst_result[set][10:0])[30:0],
                  $sformatf("meeting: set %0d reads %h, key way %0d %h", set, data[63:0], way, key_data[127:0]));
      read_counter(CNT_FST_DELETES, deletes);
      read_counter(CNT_SWEEPS, sweeps);
      read_counter(CNT_EVICTIONS, evictions);
      expect_that(64'(deletes) == counts_before[CNT_FST_DELETES] + 1, "meeting: the delete is not counted once");
      expect_that(64'(sweeps) + 64'(evictions) == counts_before[CNT_SWEEPS] + counts_before[CNT_EVICTIONS] + 1,
                  "meeting: the expired way is not swept or evicted exactly once");
      model.counters[CNT_FST_DELETES] = deletes;
      model.counters[CNT_SWEEPS] = sweeps;
      model.counters[CNT_EVICTIONS] = evictions;
      model.counters[CNT_FST_INSERTS]++;
      model.fst_result[set] = '0;
      model.fst_result[set][32 * way +: 32] = fst_half(1, trio[2].direction, model.age_stamp, model.generation,
                                                       model.fst_result[set][10:0]);
      model.fst_key[way][set] = flow_key(trio[2]);
      model.fst_key_known[way][set] = 1;
      model.fst_half_known[way][set] = 1;
      model.fst_half_known[1 - way][set] = 0;
    end
    check_counters("fst meeting");

    // AXI4-Lite reset while an FST key read meets a crowd of inserts to one set
    // The read is issued while the inserts queue at the write engine and is then cut off by the reset.
    // The next command, right after the release, must return its own row.
    begin
      header_t crowd[$];
      int crowd_set;
      int later_set;
      int candidate;
      bit [127:0] expected;
      bit [31:0] word;

      read_register(REG_CAPABILITY, value);
      later_set = -1;
      for (int s = 0; s < 256; s++)
        if (later_set < 0 && model.fst_key_known[0][s] && model.fst_key[0][s] != '0)
          later_set = s;
      expect_that(later_set >= 0, "bench: no FST set with a known key for the read after the reset");
      candidate = 0;
      for (int offset = 0; offset < 6 && later_set >= 0; offset++) begin
        crowd.delete();
        crowd_set = -1;
        while (crowd.size() < 2 * int'(value[7:0])) begin
          header = make_header(reference_vpc[0], 32'hAC30_0000 + 32'(candidate), reference_prefix(0) | 32'd12, 8'd17,
                               16'(9000 + candidate % 50000), 16'd53, 8'h00, 1'b0, 32'hF3F3_0000 + 32'(candidate));
          candidate++;
          if (crowd_set < 0 && model.fst_set(header) != later_set)
            crowd_set = model.fst_set(header);
          if (model.fst_set(header) == crowd_set)
            crowd.push_back(header);
        end

        write_register(REG_TABLE_ADDR, {12'd0, 4'(TABLE_KEY0), 8'd0, 8'(crowd_set)});
        foreach (crowd[i]) begin
          prepare_header(crowd[i]);
          void'(queue_header(crowd[i]));
        end
        wait_cycles(12 + 4 * offset);
        write_register(REG_TABLE_CMD, 32'h1);
        @(negedge clk);
        axil_rst_n = 1'b0;
        wait_cycles(8 + offset % 2);
        axil_rst_n = 1'b1;
        data_cache_reset();
        model.age_timeout = 8'h78;

        write_register(REG_TABLE_ADDR, {12'd0, 4'(TABLE_KEY0), 8'd0, 8'(later_set)});
        write_register(REG_TABLE_CMD, 32'h1);
        wait_table_idle();
        expected = model.fst_key[0][later_set];
        for (int i = 0; i < 4; i++) begin
          read_register(REG_TABLE_DATA0 + 16'(4 * i), word);
          if (word !== expected[32 * i +: 32])
            fail($sformatf("TABLE_DATA%0d reads %h for FST key set %0d after a read of set %0d owed across the AXI4-Lite reset (offset %0d), expected %h",
                           i, word, later_set, crowd_set, offset, expected[32 * i +: 32]));
        end
        foreach (data_cache_valid[i])
          data_cache_valid[i] = 0;
        enable(1);
        wait_drain();
        for (int w = 0; w < 2; w++) begin
          model.fst_key_known[w][crowd_set] = 0;
          model.fst_half_known[w][crowd_set] = 0;
        end
      end
    end
  endtask

  // RULES
  header_t  rule_base;
  bit [15:0] rule_source;

  task automatic rule_route(bit [31:0] word);
    table_write(TABLE_TRIE0, 255, 256'(word));
  endtask

  // Headers of the rules run carry SYN and ACK, so that none inserts and every lookup walks.
  task automatic rule_lookup(header_t header, bit [3:0] reason, string what);
    entry_t entry;
    lookup_one(header, entry);
    expect_that(entry.reason == reason, $sformatf("%s: reason %0d, expected %0d", what, entry.reason, reason));
  endtask

  task automatic test_rules();
    fse_route_builder builder;
    rule_t rule;
    header_t header;
    bit [31:0] destination;
    int lengths[6] = '{0, 1, 31, 32, 33, 63};
    bit [15:0] ports[4];
    bit [7:0] masks[3] = '{8'hFF, 8'h00, 8'h0F};

    bring_up();
    write_reference_rules();
    builder = new(model.seed);
    destination = 32'h0A09_0908;
    builder.add(24'h000777, destination, 32, route_word(2'd0, 6'd0, 3'd0, 6'd10, 3'd1, 12'h0AA));
    if (!builder.build())
      fail("bench: rules route");
    begin
      bit found;
      found = 0;
      foreach (builder.writes[i])
        if (builder.writes[i].table_id == TABLE_TRIE0 && builder.writes[i].row == 255)
          found = 1;
      expect_that(found, "bench: rules route word is not at bank 0 row 255");
    end
    write_builder(builder);
    enable(1);
    rule_base = make_header(24'h000777, 32'hAC10_0509, destination, 8'd6, 16'd1500, 16'd80, TCP_SYN | TCP_ACK,
                            1'b0, 32'h5151_0000);

    // source and destination port edges on an SG row
    rule = rule_any(1);
    rule.src_port_low = 16'd1000;
    rule.src_port_high = 16'd2000;
    write_rule(TABLE_SG, 10, rule);
    header = rule_base;
    ports = '{16'd999, 16'd1000, 16'd2000, 16'd2001};
    for (int i = 0; i < 4; i++) begin
      header.src_port = ports[i];
      rule_lookup(header, i == 0 || i == 3 ? REASON_SG_DENY : REASON_SG_PERMIT, "SG source port edge");
    end
    rule = rule_any(1);
    rule.dst_port_low = 16'd80;
    rule.dst_port_high = 16'd443;
    write_rule(TABLE_SG, 10, rule);
    header = rule_base;
    ports = '{16'd79, 16'd80, 16'd443, 16'd444};
    for (int i = 0; i < 4; i++) begin
      header.dst_port = ports[i];
      rule_lookup(header, i == 0 || i == 3 ? REASON_SG_DENY : REASON_SG_PERMIT, "SG destination port edge");
    end

    // port edges on ACL rows, a list of two
    rule = rule_any(0);
    rule.src_port_low = 16'd5000;
    rule.src_port_high = 16'd5010;
    write_rule(TABLE_ACL, 20, rule);
    rule = rule_any(1);
    rule.dst_port_low = 16'd6000;
    rule.dst_port_high = 16'd6010;
    write_rule(TABLE_ACL, 21, rule);
    rule_route(route_word(2'd0, 6'd20, 3'd2, 6'd0, 3'd1, 12'h0AB));
    ports = '{16'd4999, 16'd5000, 16'd5010, 16'd5011};
    for (int i = 0; i < 4; i++) begin
      header = rule_base;
      header.src_port = ports[i];
      rule_lookup(header, i == 0 || i == 3 ? REASON_SG_PERMIT : REASON_ACL_DENY, "ACL source port edge");
      header = rule_base;
      header.dst_port = ports[i] + 16'd1000;
      rule_lookup(header, i == 0 || i == 3 ? REASON_SG_PERMIT : REASON_ACL_DENY, "ACL destination port edge");
    end

    // prefix length edges, source then destination
    rule_route(route_word(2'd0, 6'd0, 3'd0, 6'd12, 3'd1, 12'h0AC));
    foreach (lengths[i]) begin
      int bits;
      bits = lengths[i] > 32 ? 32 : lengths[i];
      rule = rule_any(1);
      rule.src_prefix = rule_base.src_ip;
      rule.src_length = 6'(lengths[i]);
      write_rule(TABLE_SG, 12, rule);
      header = rule_base;
      rule_lookup(header, REASON_SG_PERMIT, "source prefix equal");
      if (bits > 0) begin
        header.src_ip = rule_base.src_ip ^ (32'h1 << (32 - bits));
        rule_lookup(header, REASON_SG_DENY, $sformatf("source prefix /%0d, last bit", lengths[i]));
      end else begin
        header.src_ip = ~rule_base.src_ip;
        rule_lookup(header, REASON_SG_PERMIT, "source prefix /0");
      end
      if (bits < 32) begin
        header.src_ip = rule_base.src_ip ^ (32'h1 << (31 - bits));
        rule_lookup(header, REASON_SG_PERMIT, $sformatf("source prefix /%0d, next bit", lengths[i]));
      end
    end
    foreach (lengths[i]) begin
      int bits;
      bits = lengths[i] > 32 ? 32 : lengths[i];
      rule = rule_any(1);
      rule.dst_length = 6'(lengths[i]);
      rule.dst_prefix = bits > 0 ? destination ^ (32'h1 << (32 - bits)) : ~destination;
      write_rule(TABLE_SG, 12, rule);
      header = rule_base;
      header.src_port = 16'(3000 + i);
      rule_lookup(header, bits > 0 ? REASON_SG_DENY : REASON_SG_PERMIT,
                  $sformatf("destination prefix /%0d, last bit", lengths[i]));
      if (bits < 32) begin
        rule.dst_prefix = destination ^ (32'h1 << (31 - bits));
        write_rule(TABLE_SG, 12, rule);
        rule_lookup(header, REASON_SG_PERMIT, $sformatf("destination prefix /%0d, next bit", lengths[i]));
      end
    end

    // protocol mask; non-TCP headers get their own source address because they insert
    rule_route(route_word(2'd0, 6'd0, 3'd0, 6'd13, 3'd1, 12'h0AD));
    for (int m = 0; m < 3; m++) begin
      rule = rule_any(1);
      rule.protocol = m == 2 ? 8'h16 : 8'd6;
      rule.protocol_mask = masks[m];
      write_rule(TABLE_SG, 13, rule);
      header = rule_base;
      header.src_port = 16'(3100 + m);
      rule_lookup(header, REASON_SG_PERMIT, "protocol mask, TCP");
      header.protocol = 8'd17;
      header.src_ip = 32'hAC11_0000 + 32'(m);
      rule_lookup(header, m == 1 ? REASON_SG_PERMIT : REASON_SG_DENY, "protocol mask, UDP");
      header.protocol = 8'h26;
      header.src_ip = 32'hAC12_0000 + 32'(m);
      rule_lookup(header, m == 0 ? REASON_SG_DENY : REASON_SG_PERMIT, "protocol mask, 0x26");
    end

    // direction mask
    for (int d = 0; d < 4; d++) begin
      rule = rule_any(1);
      rule.direction_mask = 2'(d);
      write_rule(TABLE_SG, 13, rule);
      header = rule_base;
      header.src_port = 16'(3200 + d);
      header.direction = 1'b0;
      rule_lookup(header, d[0] ? REASON_SG_PERMIT : REASON_SG_DENY, "direction mask, ingress");
      header.direction = 1'b1;
      rule_lookup(header, d[1] ? REASON_SG_PERMIT : REASON_SG_DENY, "direction mask, egress");
    end

    // invalid rows never match, and the list goes on after them
    rule = rule_any(0);
    rule.valid = 1'b0;
    write_rule(TABLE_SG, 15, rule);
    write_rule(TABLE_SG, 16, rule_any(1));
    rule = rule_any(1);
    rule.valid = 1'b0;
    write_rule(TABLE_ACL, 22, rule);
    rule_route(route_word(2'd0, 6'd22, 3'd1, 6'd15, 3'd2, 12'h0AE));
    header = rule_base;
    header.src_port = 16'd3300;
    rule_lookup(header, REASON_SG_PERMIT, "invalid rows");

    // multi-row lists report the first matching row
    rule = rule_any(0);
    rule.protocol = 8'd47;
    rule.protocol_mask = 8'hFF;
    write_rule(TABLE_SG, 17, rule);
    rule = rule_any(0);
    rule.direction_mask = 2'b10;
    write_rule(TABLE_SG, 18, rule);
    write_rule(TABLE_SG, 19, rule_any(1));
    rule = rule_any(0);
    rule.protocol = 8'd1;
    rule.protocol_mask = 8'hFF;
    write_rule(TABLE_ACL, 23, rule);
    rule = rule_any(1);
    rule.dst_port_low = 16'd23;
    rule.dst_port_high = 16'd23;
    write_rule(TABLE_ACL, 24, rule);
    rule_route(route_word(2'd0, 6'd23, 3'd2, 6'd17, 3'd3, 12'h0AF));
    header = rule_base;
    header.src_port = 16'd3400;
    header.direction = 1'b1;
    rule_lookup(header, REASON_SG_PERMIT, "multi-row SG, second row");
    header.direction = 1'b0;
    rule_lookup(header, REASON_SG_PERMIT, "multi-row SG, third row");
    header.dst_port = 16'd23;
    rule_lookup(header, REASON_ACL_DENY, "multi-row ACL, second row");
    header.dst_port = 16'd80;
    header.protocol = 8'd1;
    header.src_ip = 32'hAC13_0001;
    rule_lookup(header, REASON_ACL_DENY, "multi-row ACL, first row");

    // the last bit ends a list early
    rule = rule_any(1);
    rule.protocol = 8'd47;
    rule.protocol_mask = 8'hFF;
    write_rule(TABLE_SG, 25, rule);
    write_rule(TABLE_SG, 26, rule_any(1));
    write_rule(TABLE_ACL, 27, rule);
    write_rule(TABLE_ACL, 28, rule_any(1));
    rule_route(route_word(2'd0, 6'd27, 3'd2, 6'd25, 3'd2, 12'h0B0));
    header = rule_base;
    header.src_port = 16'd3500;
    rule_lookup(header, REASON_SG_DENY, "last bit");

    // a list wraps past row 63
    rule = rule_any(0);
    rule.protocol = 8'd47;
    rule.protocol_mask = 8'hFF;
    write_rule(TABLE_SG, 62, rule);
    write_rule(TABLE_SG, 63, rule);
    rule.protocol = 8'd50;
    write_rule(TABLE_ACL, 63, rule);
    rule_route(route_word(2'd0, 6'd63, 3'd2, 6'd62, 3'd4, 12'h0B1));
    header = rule_base;
    header.src_port = 16'd3600;
    rule_lookup(header, REASON_SG_PERMIT, "SG list wraps to row 0");
    header.protocol = 8'd47;
    header.src_ip = 32'hAC14_0001;
    rule_lookup(header, REASON_ACL_DENY, "ACL list wraps to row 0");

    // empty lists
    rule_route(route_word(2'd0, 6'd20, 3'd0, 6'd0, 3'd0, 12'h0B2));
    header = rule_base;
    header.src_port = 16'd3700;
    rule_lookup(header, REASON_SG_DENY, "empty lists");
    rule_route(route_word(2'd0, 6'd23, 3'd0, 6'd0, 3'd1, 12'h0B3));
    header.dst_port = 16'd23;
    rule_lookup(header, REASON_SG_PERMIT, "empty ACL list");

    // a full list of seven rows, and a count that ends a list counts_before its last bit
    rule = rule_any(0);
    rule.protocol = 8'd47;
    rule.protocol_mask = 8'hFF;
    for (int row = 30; row < 36; row++)
      write_rule(TABLE_SG, row, rule);
    write_rule(TABLE_SG, 36, rule_any(1));
    rule_route(route_word(2'd0, 6'd0, 3'd1, 6'd30, 3'd7, 12'h0B4));
    header = rule_base;
    header.src_port = 16'd3800;
    rule_lookup(header, REASON_SG_PERMIT, "seven-row list");
    rule_route(route_word(2'd0, 6'd0, 3'd1, 6'd30, 3'd6, 12'h0B5));
    rule_lookup(header, REASON_SG_DENY, "count ends the list");

    // the same on the ACL side: six rows that miss and a seventh that denies
    rule = rule_any(0);
    rule.protocol = 8'd47;
    rule.protocol_mask = 8'hFF;
    for (int row = 40; row < 46; row++)
      write_rule(TABLE_ACL, row, rule);
    write_rule(TABLE_ACL, 46, rule_any(1));
    header.src_port = 16'd3810;
    rule_route(route_word(2'd0, 6'd40, 3'd7, 6'd0, 3'd1, 12'h0B6));
    rule_lookup(header, REASON_ACL_DENY, "seven-row ACL list");
    rule_route(route_word(2'd0, 6'd40, 3'd6, 6'd0, 3'd1, 12'h0B7));
    rule_lookup(header, REASON_SG_PERMIT, "count ends the ACL list");
    rule_route(route_word(2'd0, 6'd44, 3'd2, 6'd0, 3'd1, 12'h0B8));
    rule_lookup(header, REASON_SG_PERMIT, "count of two ends the ACL list");
    rule_route(route_word(2'd0, 6'd45, 3'd2, 6'd0, 3'd1, 12'h0B9));
    rule_lookup(header, REASON_ACL_DENY, "second row of a two-row ACL list");

    // route kinds skip the rules
    for (int kind = 1; kind < 4; kind++) begin
      rule_route(route_word(2'(kind), 6'd20, 3'd2, 6'd10, 3'd1, 12'h0C0 + 12'(kind)));
      header = rule_base;
      header.src_port = 16'(3900 + kind);
      header.protocol = 8'd17;
      rule_lookup(header, kind == 1 ? REASON_ROUTE_DROP : REASON_ROUTE_PUNT, "route kind");
    end
    check_counters("rules");
  endtask

  // TRIE
  typedef struct {
    bit [31:0] destination;
    bit [3:0]  reason;
    int        length;
  } trie_case_t;

  bit [23:0] trie_vpc;
  bit [31:0] trie_targets[$];

  task automatic test_trie();
    fse_route_builder builder;
    header_t header;
    entry_t entry;
    bit [23:0] other_vpc;
    bit [23:0] empty_vpc;
    bit [31:0] other_destination;
    bit [255:0] data;
    int row;
    trie_case_t cases[$];

    bring_up();
    write_reference_rules();

    // a VPC with routes in every group whose keys take distinct buckets
    trie_vpc = 24'h000200;
    forever begin
      builder = new(model.seed);
      builder.add(trie_vpc, 32'h0A01_0200, 26, forward_route(12'h401));
      builder.add(trie_vpc, 32'h0A01_0240, 28, forward_route(12'h402));
      builder.add(trie_vpc, 32'h0A01_0205, 32, forward_route(12'h403));
      builder.add(trie_vpc, 32'h0A01_0208, 29, forward_route(12'h404));
      builder.add(trie_vpc, 32'h0A01_027F, 32, forward_route(12'h405));
      builder.add(trie_vpc, 32'h0A01_0300, 28, forward_route(12'h406));
      builder.add(trie_vpc, 32'h0A01_0000, 17, forward_route(12'h407));
      builder.add(trie_vpc, 32'h0A01_0300, 24, forward_route(12'h408));
      builder.add(trie_vpc, 32'h0A01_1000, 20, forward_route(12'h409));
      builder.add(trie_vpc, 32'h0A32_0000, 16, forward_route(12'h40A));
      builder.add(trie_vpc, 32'h0A40_0000, 12, forward_route(12'h40B));
      builder.add(trie_vpc, 32'h0A00_0000, 8, forward_route(12'h40C));
      builder.add(trie_vpc, 32'h0000_0000, 4, forward_route(12'h40D));
      builder.add(trie_vpc, 32'h0000_0000, 1, forward_route(12'h40E));
      builder.add(trie_vpc, 32'h0A01_0400, 25, forward_route(12'h40F));
      builder.add(trie_vpc, 32'h0A01_0220, 27, forward_route(12'h410));
      builder.add(trie_vpc, 32'h0A01_0218, 30, forward_route(12'h411));
      builder.add(trie_vpc, 32'h0A01_021C, 31, forward_route(12'h412));
      builder.add(trie_vpc, 32'h0A01_4000, 19, forward_route(12'h413));
      builder.add(trie_vpc, 32'h0A01_0800, 22, forward_route(12'h414));
      builder.add(trie_vpc, 32'h0A01_0A00, 23, forward_route(12'h415));
      builder.add(trie_vpc, 32'h0A20_0000, 11, forward_route(12'h416));
      builder.add(trie_vpc, 32'h2000_0000, 3, forward_route(12'h417));
      builder.add(trie_vpc, 32'h0C00_0000, 6, forward_route(12'h418));
      builder.add(trie_vpc, 32'h0E00_0000, 7, forward_route(12'h419));
      if (builder.build())
        break;
      trie_vpc++;
    end

    // another VPC whose group-4 key shares the bucket row of 10.1.2.0/25, with its own /17
    other_destination = 32'h1E00_0105;
    other_vpc = 24'h000300;
    while (bucket_hash(4, other_vpc, other_destination, model.seed[3]) != bucket_hash(4, trie_vpc, 32'h0A01_0200, model.seed[3])
           || !builder.bucket_free(3, other_vpc, other_destination))
      other_vpc++;
    builder.add(other_vpc, other_destination & 32'hFFFF_8000, 17, forward_route(12'h501));
    void'(builder.build_key(3, other_vpc, other_destination & 32'hFFFF_8000));
    write_builder(builder);
    empty_vpc = 24'h00F000;
    enable(1);

    cases.push_back('{32'h0A01_0205, REASON_SG_PERMIT, 32});  // group-4 child /32
    cases.push_back('{32'h0A01_0206, REASON_SG_PERMIT, 26});  // child misses, root /26
    cases.push_back('{32'h0A01_0246, REASON_SG_PERMIT, 28});  // root only
    cases.push_back('{32'h0A01_020C, REASON_SG_PERMIT, 29});  // child /29
    cases.push_back('{32'h0A01_027F, REASON_SG_PERMIT, 32});  // /32 at the last child
    cases.push_back('{32'h0A01_027E, REASON_SG_PERMIT, 17});  // group 4 without a match, group-3 root
    cases.push_back('{32'h0A01_0364, REASON_SG_PERMIT, 24});  // root-only group 4, group-3 child /24
    cases.push_back('{32'h0A01_0305, REASON_SG_PERMIT, 28});  // group-4 root /28
    cases.push_back('{32'h0A01_0440, REASON_SG_PERMIT, 25});  // group-4 root /25, next key
    cases.push_back('{32'h0A01_1401, REASON_SG_PERMIT, 20});  // group-3 root /20
    cases.push_back('{32'h0A32_0101, REASON_SG_PERMIT, 16});  // group-2 child /16
    cases.push_back('{32'h0A43_0303, REASON_SG_PERMIT, 12});  // group-2 root /12
    cases.push_back('{32'h0A64_0001, REASON_SG_PERMIT, 8});   // group-1 child /8
    cases.push_back('{32'h0B00_0001, REASON_SG_PERMIT, 4});   // group-1 root /4
    cases.push_back('{32'h4000_0001, REASON_SG_PERMIT, 1});   // group-1 root /1
    cases.push_back('{32'hC800_0001, REASON_NO_ROUTE, 0});    // no bucket
    // two extra bits at the root and one or two at the child, in every group
    cases.push_back('{32'h0A01_0228, REASON_SG_PERMIT, 27});  // group-4 root /27
    cases.push_back('{32'h0A01_0219, REASON_SG_PERMIT, 30});  // group-4 child /30
    cases.push_back('{32'h0A01_021D, REASON_SG_PERMIT, 31});  // group-4 child /31
    cases.push_back('{32'h0A01_4601, REASON_SG_PERMIT, 19});  // group-3 root /19
    cases.push_back('{32'h0A01_0901, REASON_SG_PERMIT, 22});  // group-3 child /22
    cases.push_back('{32'h0A01_0B01, REASON_SG_PERMIT, 23});  // group-3 child /23
    cases.push_back('{32'h0A28_0001, REASON_SG_PERMIT, 11});  // group-2 root /11
    cases.push_back('{32'h2800_0001, REASON_SG_PERMIT, 3});   // group-1 root /3
    cases.push_back('{32'h0D00_0001, REASON_SG_PERMIT, 6});   // group-1 child /6
    cases.push_back('{32'h0F00_0001, REASON_SG_PERMIT, 7});   // group-1 child /7
    foreach (cases[i]) begin
      header = make_header(trie_vpc, 32'hAC20_0000 + 32'(i), cases[i].destination, 8'd6, 16'd2000, 16'd80,
                           TCP_SYN | TCP_ACK, 1'(i), 32'h7000_0000 + 32'(i));
      lookup_one(header, entry);
      expect_that(entry.reason == cases[i].reason && entry.prefix_length == 6'(cases[i].length),
                  $sformatf("trie case %0d (%h): reason %0d length %0d", i, cases[i].destination,
                            entry.reason, entry.prefix_length));
      trie_targets.push_back(cases[i].destination);
    end
    header = make_header(empty_vpc, 32'hAC20_0100, 32'h0A01_0205, 8'd17, 16'd2000, 16'd80, 8'h00, 1'b0, 32'h7100_0000);
    lookup_one(header, entry);
    expect_that(entry.reason == REASON_NO_ROUTE, "VPC without routes");

    // two keys in one bucket: a plain miss falls back to the shorter route, a collided row ends as COLLISION
    header = make_header(other_vpc, 32'hAC20_0200, other_destination, 8'd6, 16'd2000, 16'd80, TCP_SYN | TCP_ACK,
                         1'b0, 32'h7200_0000);
    lookup_one(header, entry);
    expect_that(entry.reason == REASON_SG_PERMIT && entry.prefix_length == 17, "other key without the collided bit");
    row = bucket_hash(4, trie_vpc, 32'h0A01_0200, model.seed[3]);
    data = model.table_row(TABLE_BUCKET0 + 3, row);
    data[57] = 1'b1;
    table_write(TABLE_BUCKET0 + 3, row, data);
    header.src_ip++;
    lookup_one(header, entry);
    expect_that(entry.reason == REASON_COLLISION && entry.action == ACTION_SOFTWARE, "collided bucket");
    header = make_header(trie_vpc, 32'hAC20_0300, 32'h0A01_0205, 8'd6, 16'd2000, 16'd80, TCP_SYN | TCP_ACK,
                         1'b0, 32'h7300_0000);
    lookup_one(header, entry);
    expect_that(entry.prefix_length == 32, "owner of the collided bucket");

    data = model.table_row(TABLE_BUCKET0 + 3, row);
    data[57] = 1'b0;
    table_write(TABLE_BUCKET0 + 3, row, data);

    // a collided group-3 row met after a group-4 match does not matter, met counts_before one it does
    row = bucket_hash(3, trie_vpc, 32'h0A01_0000, model.seed[2]);
    data = model.table_row(TABLE_BUCKET0 + 2, row);
    data[56:8] = data[56:8] ^ 49'h1;
    data[57] = 1'b1;
    table_write(TABLE_BUCKET0 + 2, row, data);
    header = make_header(trie_vpc, 32'hAC20_0400, 32'h0A01_0205, 8'd17, 16'd2000, 16'd80, 8'h00,
                         1'b0, 32'h7400_0000);
    lookup_one(header, entry);
    expect_that(entry.prefix_length == 32, "collided group-3 row after a group-4 match");
    header.dst_ip = 32'h0A01_027E;
    lookup_one(header, entry);
    expect_that(entry.reason == REASON_COLLISION, "collided group-3 row without a longer match");
    data[56:8] = data[56:8] ^ 49'h1;
    data[57] = 1'b0;
    table_write(TABLE_BUCKET0 + 2, row, data);

    // table writes and reads on both trie banks while walks run
    // Headers keep coming for as long as the table accesses run, so that accesses often find the
    // slot that owns their bank held by a walk and have to wait in another one.
    for (int i = 0; i < trie_targets.size(); i++) begin
      header = make_header(trie_vpc, 32'hAC30_0000, trie_targets[i], 8'd6, 16'd0, 16'd80, TCP_SYN | TCP_ACK, 1'b0, 0);
      prepare_header(header);
    end
    ready_percent = 80;
    begin
      bit writes_done;
      writes_done = 0;
      fork
        for (int i = 0; !writes_done; i++) begin
          header = make_header(trie_vpc, 32'hAC30_0000 + 32'(i), trie_targets[i % trie_targets.size()], 8'd6, 16'(i),
                               16'd80, TCP_SYN | TCP_ACK, 1'(i / 3), 32'h7500_0000 + 32'(i));
          void'(queue_header(header));
          while (send_queue.size() > 1)
            @(negedge clk);
        end
        begin
          for (int i = 0; i < 24; i++) begin
            int bank;
            bank = i % 2;
            row = 100 + i;
            table_write(TABLE_TRIE0 + bank, row, {random32(), random32(), random32(), random32()});
            for (int r = 0; r < 256; r++)
              if (model.trie_written[bank][(r + 7 * i) % 256]) begin
                row = (r + 7 * i) % 256;
                break;
              end
            table_write(TABLE_TRIE0 + bank, row, model.table_row(TABLE_TRIE0 + bank, row));
            table_read(TABLE_TRIE0 + 1 - bank, row, data, model.trie_written[1 - bank][row]);
          end
          writes_done = 1;
        end
      join
    end
    wait_drain();
    ready_percent = 100;

    // the writes made while walks held the slots all reached their rows
    for (int i = 0; i < 24; i++)
      table_read(TABLE_TRIE0 + i % 2, 100 + i, data);

    // AXI4-Lite reset while a trie read waits for a walk slot
    // Walks hold the slots when the read is issued, so it may still be in progress at the reset. Its data
    // must be dropped, and the next command (right after the release, or after a pause with TABLE_DATA
    // checked for the dropped row) must get its own row.
    begin
      int waiting_row;
      int later_row;
      bit [255:0] bucket_data;
      bit [255:0] expected;
      bit [31:0] word;
      bit feeding;

      waiting_row = -1;
      later_row = -1;
      for (int r = 0; r < 256; r++)
        if (waiting_row < 0 && model.trie_written[0][r] && model.table_row(TABLE_TRIE0, r) != '0)
          waiting_row = r;
      for (int r = 0; r < 256; r++)
        if (later_row < 0 && model.trie_written[1][r]
            && model.table_row(TABLE_TRIE0 + 1, r) != model.table_row(TABLE_TRIE0, waiting_row))
          later_row = r;

      // TABLE_ADDR resets to bucket 0 row 0, so give that row content that differs from the reset value
      bucket_data = model.table_row(TABLE_BUCKET0, 0);
      if (!model.bucket_written[0][0] || !bucket_data[58]) begin
        bucket_data = {192'd0, 5'h15, 1'b0, 1'b0, 49'h1_2345_6789_ABCD, 8'h5A};
        table_write(TABLE_BUCKET0, 0, bucket_data);
      end

      for (int offset = 0; offset < 6; offset++) begin
        feeding = 1;
        fork
          for (int i = 0; feeding; i++) begin
            header = make_header(trie_vpc, 32'hAC40_0000 + 32'(64 * offset + i), trie_targets[i % trie_targets.size()],
                                 8'd6, 16'(i), 16'd80, TCP_SYN | TCP_ACK, 1'(i / 3), 32'h7600_0000 + 32'(i));
            void'(queue_header(header));
            while (send_queue.size() > 1 && feeding)
              @(negedge clk);
          end
          begin
            wait_cycles(40);
            write_register(REG_TABLE_ADDR, {12'd0, 4'(TABLE_TRIE0), 8'd0, 8'(waiting_row)});
            write_register(REG_TABLE_CMD, 32'h1);
            wait_cycles(offset / 2);
            @(negedge clk);
            axil_rst_n = 1'b0;
            feeding = 0;
            wait_cycles(8 + offset % 2);
            axil_rst_n = 1'b1;
          end
        join
        data_cache_reset();

        if (offset % 3 == 2) begin
          wait_cycles(40);
          expect_register(REG_STATUS, 32'h0, STATUS_TABLE_BUSY | STATUS_TABLE_ERROR);
          for (int i = 0; i < 4; i++)
            expect_register(REG_TABLE_DATA0 + 16'(4 * i), 32'h0);
        end

        if (offset % 3 == 1) begin
          write_register(REG_TABLE_ADDR, {12'd0, 4'(TABLE_TRIE0 + 1), 8'd0, 8'(later_row)});
          expected = model.table_row(TABLE_TRIE0 + 1, later_row);
        end else
          expected = model.table_row(TABLE_BUCKET0, 0);
        write_register(REG_TABLE_CMD, 32'h1);
        wait_table_idle();
        for (int i = 0; i < (offset % 3 == 1 ? 4 : 2); i++) begin
          read_register(REG_TABLE_DATA0 + 16'(4 * i), word);
          if (word !== expected[32 * i +: 32])
            fail($sformatf("TABLE_DATA%0d reads %h after a read owed across the AXI4-Lite reset (offset %0d), expected %h",
                           i, word, offset, expected[32 * i +: 32]));
        end
        expect_register(REG_STATUS, 32'h0, STATUS_TABLE_BUSY | STATUS_TABLE_ERROR);
        foreach (data_cache_valid[i])
          data_cache_valid[i] = 0;

        enable(1);
        wait_drain();
      end
    end
    check_counters("trie");
  endtask

  // AXI4-LITE
  task automatic test_axil();
    bit [31:0] value;
    bit [1:0] response;
    bit [255:0] data;
    bit [15:0] unmapped[10] = '{16'h0038, 16'h003C, 16'h0048, 16'h005C, 16'h0080, 16'h00FC, 16'h0134,
                                16'h0200, 16'h8000, 16'hFFFC};
    bit [15:0] read_only[5] = '{REG_ID, REG_CAPABILITY, REG_STATUS, REG_GENERATION, REG_AGE_STAMP};

    reset_both();
    // reset values, read while the FST clear may still run
    expect_register(REG_ID, ID_VALUE);
    read_register(REG_CAPABILITY, value);
    contexts = int'(value[7:0]);
    expect_that(value == {16'd0, 4'd4, 4'd4, value[7:0]} && contexts >= 8 && contexts <= 24,
                $sformatf("CAPABILITY reads %h", value));
    wait_core_ready();
    expect_register(REG_STATUS, STATUS_IDLE);
    expect_register(REG_CONTROL, 32'h0);
    for (int i = 0; i < 5; i++)
      expect_register(REG_HASH_SEED1 + 16'(4 * i), 32'h0);
    expect_register(REG_GENERATION, 32'h0);
    expect_register(REG_GENERATION_BUMP, 32'h0);
    expect_register(REG_AGE_TICK, AGE_TICK_DEFAULT);
    expect_register(REG_AGE_TIMEOUT, AGE_TIMEOUT_DEFAULT);
    expect_register(REG_AGE_STAMP, 32'h0);
    expect_register(REG_TABLE_ADDR, 32'h0);
    expect_register(REG_TABLE_CMD, 32'h0);
    for (int i = 0; i < 8; i++)
      expect_register(REG_TABLE_DATA0 + 16'(4 * i), 32'h0);
    for (int i = 0; i < NUM_COUNTERS; i++)
      expect_register(REG_COUNTER0 + 16'(4 * i), 32'h0);
    // address bits 1:0 are ignored
    expect_register(REG_ID | 16'h3, ID_VALUE);

    // each read-write register is written alone, and every other one keeps its value
    begin
      bit [15:0] addresses[$];
      bit [31:0] masks[$];
      bit [31:0] values[$];
      addresses = '{REG_CONTROL, REG_HASH_SEED1, REG_HASH_SEED1 + 16'h4, REG_HASH_SEED1 + 16'h8,
                    REG_HASH_SEED1 + 16'hC, REG_HASH_SEED_FST, REG_AGE_TICK, REG_AGE_TIMEOUT, REG_TABLE_ADDR};
      masks = '{32'h1, '1, '1, '1, '1, '1, '1, 32'hFF, 32'h000F_00FF};
      values = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, AGE_TICK_DEFAULT, AGE_TIMEOUT_DEFAULT, 32'h0};
      for (int i = 0; i < 8; i++) begin
        addresses.push_back(REG_TABLE_DATA0 + 16'(4 * i));
        masks.push_back('1);
        values.push_back(32'h0);
      end
      foreach (addresses[i]) begin
        bit [31:0] pattern;
        pattern = random32();
        // a large AGE_TICK keeps AGE_STAMP still for the checks below
        if (addresses[i] == REG_AGE_TICK)
          pattern[31] = 1'b1;
        if (addresses[i] == REG_CONTROL)
          pattern[0] = 1'b1;
        write_register(addresses[i], pattern);
        values[i] = pattern & masks[i];
        foreach (addresses[j])
          expect_register(addresses[j], values[j]);
      end
      for (int i = 0; i < 5; i++)
        model.seed[i] = values[1 + i];
      data_cache_valid = '{default: 0};
    end

    // read-write registers and their implemented bits
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 32'h0);
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'h1);
    write_register(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 32'h0);
    for (int i = 0; i < 5; i++) begin
      write_register(REG_HASH_SEED1 + 16'(4 * i), 32'hA5C3_0F00 ^ 32'(i * 32'h1111_1111));
      model.seed[i] = 32'hA5C3_0F00 ^ 32'(i * 32'h1111_1111);
    end
    for (int i = 0; i < 5; i++)
      expect_register(REG_HASH_SEED1 + 16'(4 * i), model.seed[i]);
    write_register(REG_AGE_TICK, 32'h8765_4321);
    expect_register(REG_AGE_TICK, 32'h8765_4321);
    write_register(REG_AGE_TIMEOUT, 32'hFFFF_FF5A);
    expect_register(REG_AGE_TIMEOUT, 32'h0000_005A);
    write_register(REG_TABLE_ADDR, 32'hFFFF_FFFF);
    expect_register(REG_TABLE_ADDR, 32'h000F_00FF);
    for (int i = 0; i < 8; i++)
      write_register(REG_TABLE_DATA0 + 16'(4 * i), 32'h0101_0101 * 32'(i + 1));
    for (int i = 0; i < 8; i++)
      expect_register(REG_TABLE_DATA0 + 16'(4 * i), 32'h0101_0101 * 32'(i + 1));

    // byte strobes
    write_register(REG_TABLE_DATA0, 32'h0000_0000);
    for (int b = 0; b < 4; b++) begin
      write_register(REG_TABLE_DATA0, 32'hFFFF_FFFF, 2'b00, 4'(1 << b));
      expect_register(REG_TABLE_DATA0, 32'hFFFF_FFFF >> (8 * (3 - b)));
    end
    write_register(REG_TABLE_DATA0, 32'h1234_5678, 2'b00, 4'b0000);
    expect_register(REG_TABLE_DATA0, 32'hFFFF_FFFF);
    write_register(REG_TABLE_DATA0, 32'h1234_5678, 2'b00, 4'b0101);
    expect_register(REG_TABLE_DATA0, 32'hFF34_FF78);
    write_register(REG_HASH_SEED1 + 16'h8, 32'h0000_0000, 2'b00, 4'b1010);
    model.seed[2] &= 32'h00FF_00FF;
    expect_register(REG_HASH_SEED1 + 16'h8, model.seed[2]);
    write_register(REG_AGE_TICK, 32'h0000_0000, 2'b00, 4'b1100);
    expect_register(REG_AGE_TICK, 32'h0000_4321);
    write_register(REG_AGE_TIMEOUT, 32'h0000_0011, 2'b00, 4'b1110);
    expect_register(REG_AGE_TIMEOUT, 32'h0000_005A);
    write_register(REG_CONTROL, 32'h0000_0001, 2'b00, 4'b1110);
    expect_register(REG_CONTROL, 32'h0);
    write_register(REG_TABLE_ADDR, 32'h0000_0000, 2'b00, 4'b0100);
    expect_register(REG_TABLE_ADDR, 32'h0000_00FF);
    write_register(REG_AGE_TICK, AGE_TICK_DEFAULT);
    write_register(REG_AGE_TIMEOUT, AGE_TIMEOUT_DEFAULT);

    // writes in either channel order, with back-pressure on B and R
    axil_write(REG_TABLE_DATA0 + 16'h4, 32'hCAFE_0001, 4'hF, response, 3, 0);
    expect_that(response == 2'b00, "write with the data first");
    axil_write(REG_TABLE_DATA0 + 16'h8, 32'hCAFE_0002, 4'hF, response, 0, 3);
    expect_that(response == 2'b00, "write with the address first");
    bready_percent = 30;
    rready_percent = 30;
    axil_write(REG_TABLE_DATA0 + 16'hC, 32'hCAFE_0003, 4'hF, response, 2, 5);
    expect_that(response == 2'b00, "write with back-pressure");
    expect_register(REG_TABLE_DATA0 + 16'h4, 32'hCAFE_0001);
    expect_register(REG_TABLE_DATA0 + 16'h8, 32'hCAFE_0002);
    expect_register(REG_TABLE_DATA0 + 16'hC, 32'hCAFE_0003);
    bready_percent = 100;
    rready_percent = 100;

    // refused writes
    foreach (read_only[i]) begin
      read_register(read_only[i], value);
      write_register(read_only[i], ~value, 2'b10);
      expect_register(read_only[i], value, read_only[i] == REG_STATUS ? 32'hFFFF_FFF7 : 32'hFFFF_FFFF);
    end
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF, 2'b11);
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, 2'b11);
    end
    expect_register(REG_TABLE_DATA0 + 16'h4, 32'hCAFE_0001);

    // TABLE_CMD errors set TABLE_ERROR, the next accepted command clears it
    data_cache_reset();
    for (int i = 0; i < 8; i++)
      write_register(REG_TABLE_DATA0 + 16'(4 * i), 32'h0);
    for (int c = 0; c < 5; c++) begin
      bit [31:0] address;
      bit [31:0] command;
      address = c == 2 ? 32'h000B_0000 : c == 3 ? 32'h0006_0040 : c == 4 ? 32'h0007_00FF : 32'h0000_0001;
      command = c == 0 ? 32'h0 : c == 1 ? 32'h3 : 32'h2;
      write_register(REG_TABLE_ADDR, address);
      write_register(REG_TABLE_CMD, command, 2'b10);
      expect_register(REG_STATUS, STATUS_IDLE | STATUS_TABLE_ERROR);
      write_register(REG_TABLE_ADDR, 32'h0000_0000);
      write_register(REG_TABLE_CMD, 32'h1);
      wait_table_idle(0);
    end
    write_register(REG_TABLE_ADDR, 32'h000F_0000);
    write_register(REG_TABLE_CMD, 32'h1, 2'b10);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_TABLE_ERROR);
    for (int i = 0; i < 8; i++)
      write_register(REG_TABLE_DATA0 + 16'(4 * i), 32'h3C3C_0000 + 32'(i));
    write_register(REG_TABLE_ADDR, 32'h0006_003F);
    write_register(REG_TABLE_CMD, 32'hFFFF_FFFE);
    wait_table_idle(0);
    model.table_write(TABLE_ACL, 63, {32'h3C3C_0007, 32'h3C3C_0006, 32'h3C3C_0005, 32'h3C3C_0004,
                                      32'h3C3C_0003, 32'h3C3C_0002, 32'h3C3C_0001, 32'h3C3C_0000});
    data_cache_valid = '{default: 0};
    table_read(TABLE_ACL, 63, data);

    // write and read back a row of every table
    for (int id = 0; id <= 10; id++) begin
      bit [255:0] pattern;
      int rows;
      rows = table_rows(id);
      pattern = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
      // valid ways of the current generation and age, so that the sweep leaves them alone
      if (id == TABLE_RESULT) begin
        pattern[31:0] = fst_half(1, pattern[30], 8'd0, 8'd0, pattern[10:0]);
        pattern[63:32] = fst_half(1, pattern[62], 8'd0, 8'd0, pattern[42:32]);
      end
      table_write(id, rows - 1 - id, pattern);
      table_write(id, id, id == TABLE_RESULT ? pattern ^ 64'h4000_07FF_4000_07FF : ~pattern);
    end
    for (int id = 0; id <= 10; id++) begin
      table_read(id, table_rows(id) - 1 - id, data);
      table_read(id, id, data);
    end
    for (int id = 0; id < 4; id++) begin
      table_write(id, table_rows(id) - 1 - id, '0);
      table_write(id, id, '0);
    end

    // table commands wait during a core reset and keep TABLE_BUSY set
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    write_register(REG_TABLE_ADDR, 32'h0007_0007);
    write_register(REG_TABLE_CMD, 32'h1);
    expect_register(REG_STATUS, STATUS_CORE_RESET | STATUS_TABLE_BUSY, 32'h0000_001D);
    write_register(REG_TABLE_ADDR, 32'h0007_0006, 2'b10);
    write_register(REG_TABLE_DATA0, 32'h5555_5555, 2'b10);
    write_register(REG_TABLE_CMD, 32'h2, 2'b10);
    expect_register(REG_TABLE_ADDR, 32'h0007_0007);
    expect_register(REG_STATUS, STATUS_CORE_RESET | STATUS_TABLE_BUSY, 32'h0000_001D);
    wait_cycles(40);
    expect_register(REG_STATUS, STATUS_CORE_RESET | STATUS_TABLE_BUSY, 32'h0000_001D);
    @(negedge clk);
    rst_n = 1'b1;
    model.core_reset();
    wait_table_idle(0);
    begin
      bit [255:0] expected;
      expected = model.table_row(TABLE_SG, 7);
      for (int i = 0; i < 8; i++)
        expect_register(REG_TABLE_DATA0 + 16'(4 * i), expected[32 * i +: 32]);
    end
    data_cache_valid = '{default: 0};
    wait_core_ready();

    // bumps: a second request while one waits is merged
    write_register(REG_GENERATION_BUMP, 32'h0, 2'b00, 4'b0000);
    write_register(REG_GENERATION_BUMP, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_BUMP_PENDING);
    expect_register(REG_GENERATION_BUMP, 32'h0);
    for (int polls = 0; polls < 400; polls++) begin
      read_register(REG_STATUS, value);
      if (!value[4])
        break;
    end
    expect_register(REG_GENERATION, 32'h1);
    wait_cycles(600);
    expect_register(REG_GENERATION, 32'h1);
    expect_register(REG_STATUS, STATUS_IDLE);

    // counters: headers counted, then a write clears one
    model.generation = 8'd1;
    write_seeds();
    setup_reference(1);
    enable(1);
    for (int i = 0; i < 6; i++) begin
      header_t header;
      header = reference_header(i);
      prepare_header(header);
      void'(queue_header(header));
    end
    header_gap_percent = 50;
    wait_drain();
    header_gap_percent = 0;
    check_counters("axil");
    write_register(REG_COUNTER0, 32'h0, 2'b00, 4'b0000);
    model.counters[CNT_HEADERS] = 0;
    write_register(REG_COUNTER0 + 16'h4, 32'hFFFF_FFFF);
    model.counters[CNT_ENTRIES] = 0;
    check_counters("axil cleared");
  endtask

  // CORE RESET
  task automatic test_reset_core();
    header_t flow;
    entry_t entry;
    bit [255:0] rule_data;
    longint reset_cycle;

    bring_up();
    setup_reference(4);
    write_register(REG_AGE_TIMEOUT, 32'h50);
    model.age_timeout = 8'h50;
    enable(1);
    generation_bump();
    flow = reference_header(1000);
    lookup_one(flow, entry);
    expect_that(entry.fst_insert, "flow counts_before the reset");
    fst_barrier(flow);

    // reset in mid-traffic, with a table command that waits for its end
    for (int i = 0; i < 80; i++) begin
      header_t header;
      header = reference_header(i);
      prepare_header(header);
      void'(queue_header(header));
    end
    ready_percent = 60;
    wait_cycles(70);
    @(negedge clk);
    rst_n = 1'b0;
    reset_cycle = cycle;
    rule_data = 256'(rule_any(1));
    rule_data[200 +: 32] = 32'h1234_5678;
    write_register(REG_TABLE_ADDR, 32'h0007_0009);
    write_register(REG_TABLE_DATA0 + 16'd24, rule_data[192 +: 32]);
    write_register(REG_TABLE_DATA0 + 16'd28, rule_data[224 +: 32]);
    for (int i = 0; i < 6; i++)
      write_register(REG_TABLE_DATA0 + 16'(4 * i), rule_data[32 * i +: 32]);
    write_register(REG_TABLE_CMD, 32'h2);
    model.table_write(TABLE_SG, 9, rule_data);
    expect_register(REG_STATUS, STATUS_CORE_RESET | STATUS_TABLE_BUSY, 32'h0000_000D);
    while (cycle < reset_cycle + 12)
      @(negedge clk);
    rst_n = 1'b1;

    // counters, stamp and FST are cleared; tables and registers are kept
    expect_register(REG_STATUS, STATUS_FST_CLEARING, 32'h0000_0003);
    for (int i = 0; i < NUM_COUNTERS; i++)
      expect_register(REG_COUNTER0 + 16'(4 * i), 32'h0);
    expect_register(REG_AGE_STAMP, 32'h0);
    expect_that(hdr_ready === 1'b0, "hdr_ready during the FST clear");
    wait_table_idle(0);
    ready_percent = 100;
    wait_drain();
    data_cache_valid = '{default: 0};
    table_read(TABLE_SG, 9, rule_data);
    expect_register(REG_CONTROL, 32'h1);
    expect_register(REG_AGE_TIMEOUT, 32'h50);
    expect_register(REG_GENERATION, 32'h1);
    for (int i = 0; i < 5; i++)
      expect_register(REG_HASH_SEED1 + 16'(4 * i), model.seed[i]);
    flow.cookie = 0;
    lookup_one(flow, entry);
    expect_that(!entry.fst_hit && entry.fst_insert, "flow after the reset hits a cleared FST");
    fst_barrier(flow);
    check_counters("reset_core");
  endtask

  // AXI4-LITE RESET EDGES
  bit axil_taken_at_reset[3];  // AR, AW, W

  // Called in the cycle in which axil_rst_n is driven low. A read of ID and a write to TABLE_DATA6 are
  // offered right after the clk edge that samples the reset, so that the slave can take them only at the
  // next axil_clk edge, where they are abandoned. Whatever it does not take stays offered.
  task automatic offer_into_axil_reset();
    @(negedge clk);
    if (axil_reset_cycle != cycle)
      fail("bench: the AXI4-Lite reset was not sampled at the expected edge");
    axil_araddr = REG_ID;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    axil_awaddr = REG_TABLE_DATA0 + 16'h18;
    axil_awvalid = 1'b1;
    axil_wdata = 32'hA5A5_0006;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    while (axil_reset_waiting)
      @(negedge clk);
    axil_taken_at_reset = '{ar_fire, aw_fire, w_fire};
    if (ar_fire)
      axil_arvalid = 1'b0;
    if (aw_fire)
      axil_awvalid = 1'b0;
    if (w_fire)
      axil_wvalid = 1'b0;
  endtask

  // Called in the cycle in which axil_rst_n is driven high. In the first cycle after the reset ends a
  // read and a write are offered (or still offered from the reset). Each response must follow its own
  // handshakes after the release, and nothing taken at the reset may be answered. The monitor checks
  // the cycle in which the readies rise.
  task automatic access_after_axil_release(bit offered_in_reset, string where);
    bit [31:0] read_expected;
    bit [31:0] write_value;
    bit ar_taken;
    bit aw_taken;
    bit w_taken;
    bit r_done;
    bit b_done;
    longint release_edge;
    int quiet;

    @(negedge clk);
    release_edge = cycle;
    if (axil_release_cycle != cycle)
      fail("bench: the AXI4-Lite release was not sampled at the expected edge");
    if (!offered_in_reset)
      axil_taken_at_reset = '{1, 1, 1};
    if (axil_taken_at_reset[0]) begin
      axil_araddr = REG_CONTROL;
      read_expected = 32'h0;
    end else
      read_expected = ID_VALUE;
    write_value = axil_taken_at_reset[1] && axil_taken_at_reset[2] ? 32'h5A5A_0006 : 32'hA5A5_0006;
    axil_awaddr = REG_TABLE_DATA0 + 16'h18;
    axil_wdata = write_value;
    axil_wstrb = 4'hF;
    axil_arvalid = 1'b1;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_rready = 1'b1;
    axil_bready = 1'b1;
    ar_taken = 0;
    aw_taken = 0;
    w_taken = 0;
    r_done = 0;
    b_done = 0;
    quiet = 0;
    while (quiet < 16) begin
      @(negedge clk);
      if (r_fire) begin
        if (!ar_taken || r_done)
          fail($sformatf("%s: R response without an AR handshake after the AXI4-Lite reset (rdata %h rresp %0d)",
                         where, r_data, r_resp));
        else if (r_data !== read_expected || r_resp !== 2'b00)
          fail($sformatf("%s: read after the AXI4-Lite reset returns %h response %0d, expected %h", where,
                         r_data, r_resp, read_expected));
        r_done = 1;
        axil_rready = 1'b0;
      end
      if (b_fire) begin
        if (!aw_taken || !w_taken || b_done)
          fail($sformatf("%s: B response without its AW and W handshakes after the AXI4-Lite reset", where));
        else if (b_resp !== 2'b00)
          fail($sformatf("%s: write after the AXI4-Lite reset gets response %0d", where, b_resp));
        b_done = 1;
        axil_bready = 1'b0;
      end
      if (ar_fire) begin
        ar_taken = 1;
        axil_arvalid = 1'b0;
      end
      if (aw_fire) begin
        aw_taken = 1;
        axil_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_taken = 1;
        axil_wvalid = 1'b0;
      end
      // keep watching after both answers, and keep the ready high, so that a late extra response shows
      if (r_done && b_done) begin
        axil_rready = 1'b1;
        axil_bready = 1'b1;
        quiet++;
      end
      if (cycle > release_edge + 60) begin
        fail($sformatf("%s: access after the AXI4-Lite reset is not answered (R %0d, B %0d)", where, r_done, b_done));
        break;
      end
    end
    axil_arvalid = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_rready = 1'b0;
    axil_bready = 1'b0;
    expect_register(REG_TABLE_DATA0 + 16'h18, write_value);
    write_register(REG_TABLE_DATA0 + 16'h18, 32'h0);
  endtask

  // One write offered around an AXI4-Lite reset alone, with bready high. The write must take effect
  // exactly when its address and data were both taken at least two axil_clk edges (four clk cycles)
  // before edge E, the first axil_clk edge after the clk edge that samples the reset low, or both after
  // the release. The caller checks the register and uses write_carried_out.
  bit    write_carried_out;
  bit    write_held_through;
  string write_where;

  task automatic write_around_axil_reset(bit [15:0] address, bit [31:0] data, string name, int aw_at, int w_at,
                                         int reset_at);
    longint aw_edge;
    longint w_edge;
    longint b_edge;
    longint sample_edge;
    longint quiet_edge;
    bit halves_apart;

    aw_edge = -1;
    w_edge = -1;
    b_edge = -1;
    sample_edge = -1;
    axil_align();
    axil_bready = 1'b1;
    for (int i = 0; i < 48; i++) begin
      if (i == aw_at) begin
        axil_awaddr = address;
        axil_awvalid = 1'b1;
      end
      if (i == w_at) begin
        axil_wdata = data;
        axil_wstrb = 4'hF;
        axil_wvalid = 1'b1;
      end
      if (i == reset_at)
        axil_rst_n = 1'b0;
      if (i == reset_at + 10)
        axil_rst_n = 1'b1;
      @(negedge clk);
      if (i == reset_at)
        sample_edge = cycle;
      if (aw_fire) begin
        aw_edge = cycle;
        axil_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_edge = cycle;
        axil_wvalid = 1'b0;
      end
      if (b_fire) begin
        if (b_edge >= 0)
          fail($sformatf("two B responses to one %s write around the AXI4-Lite reset", name));
        b_edge = cycle;
      end
    end
    axil_bready = 1'b0;
    quiet_edge = axil_quiet_cycle;
    halves_apart = (aw_edge <= quiet_edge) != (w_edge <= quiet_edge);
    write_held_through = aw_edge > quiet_edge && w_edge > quiet_edge;
    write_carried_out = (aw_edge <= quiet_edge - 4 && w_edge <= quiet_edge - 4) || write_held_through;
    write_where = $sformatf("%s write with address at %0d and data at %0d clk edges from E", name,
                            aw_edge - quiet_edge, w_edge - quiet_edge);
    if (b_edge < 0)
      write_where = {write_where, ", no B"};
    else
      write_where = {write_where, $sformatf(", B at %0d", b_edge - quiet_edge)};
    if (write_carried_out)
      write_where = {write_where, ", carried out"};
    else
      write_where = {write_where, ", no effect"};
    if (axil_reset_cycle != sample_edge)
      fail("bench: the AXI4-Lite reset was not sampled at the expected edge");
    if (aw_edge < 0 || w_edge < 0) begin
      fail($sformatf("%s: the address or the data is still waiting", write_where));
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      write_carried_out = 0;
    end

    // responses
    if (!write_carried_out && b_edge >= 0)
      fail($sformatf("%s: a write without effect was answered", write_where));
    if (aw_edge > quiet_edge && w_edge > quiet_edge && b_edge < 0)
      fail($sformatf("%s: the write held through the reset was not answered", write_where));

    // An address or data taken by E whose partner came after the release is left alone in the slave.
    // A second reset drops it, because the interface does not say how it pairs with the next write.
    if (halves_apart) begin
      axil_rst_n = 1'b0;
      wait_cycles(10);
      axil_rst_n = 1'b1;
      wait_cycles(8);
    end
    wait_cycles(8);
  endtask

  task automatic bump_around_axil_reset(int aw_at, int w_at, int reset_at);
    bit [31:0] status;
    bit [31:0] value;
    int polls;

    write_around_axil_reset(REG_GENERATION_BUMP, 32'h1, "GENERATION_BUMP", aw_at, w_at, reset_at);
    read_register(REG_STATUS, status);
    if (!write_carried_out) begin
      if (status & STATUS_BUMP_PENDING)
        fail($sformatf("%s: STATUS.BUMP_PENDING is set", write_where));
    end else begin
      polls = 0;
      while ((status & STATUS_BUMP_PENDING) && polls < 200) begin
        read_register(REG_STATUS, status);
        polls++;
      end
      if (status & STATUS_BUMP_PENDING)
        fail($sformatf("%s: the bump stays pending", write_where));
      model.generation++;
    end
    read_register(REG_GENERATION, value);
    if (value[7:0] !== model.generation)
      fail($sformatf("%s: GENERATION reads %0d, expected %0d", write_where, value[7:0], model.generation));
    model.generation = value[7:0];
  endtask

  task automatic seed_around_axil_reset(int aw_at, int w_at, int reset_at);
    int index;
    bit [31:0] written;
    bit [31:0] value;
    string name;

    index = (reset_at + aw_at) % 5;
    written = model.seed[index] ^ 32'h5EED_0000 ^ 32'(16 * reset_at + aw_at);
    name = index == 4 ? "HASH_SEED_FST" : $sformatf("HASH_SEED%0d", index + 1);
    write_around_axil_reset(REG_HASH_SEED1 + 16'(4 * index), written, name, aw_at, w_at, reset_at);
    if (write_carried_out)
      model.seed[index] = written;
    for (int i = 0; i < 5; i++) begin
      read_register(REG_HASH_SEED1 + 16'(4 * i), value);
      if (value !== model.seed[i])
        fail($sformatf("%s: seed %0d reads %h, expected %h", write_where, i + 1, value, model.seed[i]));
      model.seed[i] = value;
    end
  endtask

  // A few lookups first, so that the counter to be cleared is not already 0.
  task automatic clear_around_axil_reset(int aw_at, int w_at, int reset_at);
    int index;
    bit [31:0] value;
    string name;
    header_t header;

    enable(1);
    for (int i = 0; i < 2; i++) begin
      header = reference_header(300 + 2 * reset_at + i);
      prepare_header(header);
      void'(queue_header(header));
    end
    wait_drain();
    index = (reset_at + aw_at) % 2 == 0 ? CNT_HEADERS : CNT_ENTRIES;
    name = $sformatf("%s clear", counter_name(index));
    write_around_axil_reset(REG_COUNTER0 + 16'(4 * index), 32'h0, name, aw_at, w_at, reset_at);
    if (write_carried_out)
      model.counters[index] = 0;
    check_counters(write_where);
    read_counter(index, value);
    model.counters[index] = value;
  endtask

  // A carried-out TABLE_CMD write writes its row with the data it was issued with. Rule rows 40 to 63
  // are outside every reference list. A write held through the reset finds TABLE_ADDR and TABLE_DATA
  // at 0, so it writes a zero row 0 of the group-1 bucket table.
  task automatic table_command_around_axil_reset(int aw_at, int w_at, int reset_at);
    int table_id;
    int row;
    bit [255:0] written;
    bit [255:0] value;

    table_id = (reset_at + aw_at) % 2 == 0 ? TABLE_ACL : TABLE_SG;
    row = 40 + (reset_at + 2 * aw_at + w_at) % 24;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random32();
    table_write(table_id, row, value);
    for (int i = 0; i < 8; i++) begin
      written[32 * i +: 32] = random32();
      write_register(REG_TABLE_DATA0 + 16'(4 * i), written[32 * i +: 32]);
    end
    write_around_axil_reset(REG_TABLE_CMD, 32'h2, $sformatf("TABLE_CMD to table %0d row %0d", table_id, row),
                            aw_at, w_at, reset_at);
    data_cache_reset();
    if (write_held_through)
      model.table_write(TABLE_BUCKET0, 0, '0);
    else if (write_carried_out)
      model.table_write(table_id, row, written);
    wait_table_idle();
    table_read(table_id, row, value, 0);
    if (value !== model.table_row(table_id, row))
      fail($sformatf("%s: the row reads %h, expected %h", write_where, value, model.table_row(table_id, row)));
  endtask

  // A TABLE_CMD write accepted during a core reset waits for the core. An AXI4-Lite reset asserted
  // before the core reset ends comes long after the write was accepted, so the write is still carried
  // out once both resets are over. Both resets are sampled low at one edge, so seeds and generation
  // return to 0.
  task automatic table_command_waiting_over_axil_reset(bit axil_first);
    int row;
    bit [255:0] written;
    bit [255:0] value;

    row = 38 + int'(axil_first);
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random32();
    table_write(TABLE_SG, row, value);
    for (int i = 0; i < 8; i++) begin
      written[32 * i +: 32] = random32();
      write_register(REG_TABLE_DATA0 + 16'(4 * i), written[32 * i +: 32]);
    end
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    write_register(REG_TABLE_CMD, 32'h2);
    wait_cycles(4);
    @(negedge clk);
    axil_rst_n = 1'b0;
    wait_cycles(10);
    if (axil_first)
      axil_rst_n = 1'b1;
    else
      rst_n = 1'b1;
    wait_cycles(6);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    model.seed = '{default: 0};
    model.generation = 0;
    model.age_timeout = 8'h78;
    data_cache_reset();
    wait_core_ready();
    model.table_write(TABLE_SG, row, written);
    wait_table_idle();
    table_read(TABLE_SG, row, value, 0);
    if (value !== written)
      fail($sformatf("TABLE_CMD write accepted during a core reset, %s released first: SG row %0d reads %h, expected %h",
                     axil_first ? "axil_rst_n" : "rst_n", row, value, written));
  endtask

  // Two AXI4-Lite resets during one core reset, each long after a TABLE_CMD write was accepted and
  // answered. Both resets are sampled low at one edge with the core reset, so seeds and generation
  // return to 0. Each accepted command is carried out once the resets are over. A second command that
  // the slave refuses while TABLE_BUSY is set (SLVERR) has no effect instead.
  task automatic table_command_twice_over_axil_reset(bit axil_first);
    int row;
    bit busy;
    bit [1:0] response;
    bit [31:0] status;
    bit [255:0] first_written;
    bit [255:0] second_old;
    bit [255:0] second_written;
    bit [255:0] value;

    row = 36 + int'(axil_first);
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random32();
    table_write(TABLE_ACL, row, value);
    for (int i = 0; i < 8; i++)
      second_old[32 * i +: 32] = random32();
    table_write(TABLE_SG, row, second_old);
    write_register(REG_TABLE_ADDR, {12'd0, 4'(TABLE_ACL), 8'd0, 8'(row)});
    for (int i = 0; i < 8; i++) begin
      first_written[32 * i +: 32] = random32();
      write_register(REG_TABLE_DATA0 + 16'(4 * i), first_written[32 * i +: 32]);
    end
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    write_register(REG_TABLE_CMD, 32'h2);
    wait_cycles(4);
    @(negedge clk);
    axil_rst_n = 1'b0;
    wait_cycles(10);
    axil_rst_n = 1'b1;
    data_cache_reset();
    wait_cycles(8);
    read_register(REG_STATUS, status);
    busy = status[2];
    if (!busy) begin
      write_register(REG_TABLE_ADDR, {12'd0, 4'(TABLE_SG), 8'd0, 8'(row)});
      for (int i = 0; i < 8; i++) begin
        second_written[32 * i +: 32] = random32();
        write_register(REG_TABLE_DATA0 + 16'(4 * i), second_written[32 * i +: 32]);
      end
      axil_write(REG_TABLE_CMD, 32'h2, 4'hF, response);
      if (response !== 2'b00)
        fail($sformatf("TABLE_CMD write after an AXI4-Lite reset during a core reset, with TABLE_BUSY clear: response %0d", response));
    end else begin
      write_register(REG_TABLE_CMD, 32'h2, 2'b10);
      second_written = second_old;
    end
    wait_cycles(6);
    @(negedge clk);
    axil_rst_n = 1'b0;
    wait_cycles(10);
    if (axil_first)
      axil_rst_n = 1'b1;
    else
      rst_n = 1'b1;
    wait_cycles(6);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    model.seed = '{default: 0};
    model.generation = 0;
    model.age_timeout = 8'h78;
    data_cache_reset();
    wait_core_ready();
    model.table_write(TABLE_ACL, row, first_written);
    model.table_write(TABLE_SG, row, second_written);
    wait_table_idle();
    table_read(TABLE_ACL, row, value, 0);
    if (value !== first_written)
      fail($sformatf("first TABLE_CMD write of two AXI4-Lite resets during a core reset, %s released last: ACL row %0d reads %h, expected %h",
                     axil_first ? "rst_n" : "axil_rst_n", row, value, first_written));
    table_read(TABLE_SG, row, value, 0);
    if (value !== second_written)
      fail($sformatf("second TABLE_CMD write of two AXI4-Lite resets during a core reset (%s), %s released last: SG row %0d reads %h, expected %h",
                     busy ? "refused" : "accepted", axil_first ? "rst_n" : "axil_rst_n", row, value, second_written));
  endtask

  // A TABLE_CMD write taken `delay` clk edges before both resets are first sampled low at one edge S.
  // Both together do what each does alone: the write is carried out if it was taken at least two
  // axil_clk edges before the first axil_clk edge after S, and a table command waits for the core.
  // The rule tables are kept over both resets.
  task automatic table_command_before_both_resets(int delay);
    int table_id;
    int row;
    int edges;
    bit carried;
    longint taken_edge;
    longint axil_edges[$];
    bit [255:0] old;
    bit [255:0] written;
    bit [255:0] value;

    table_id = delay % 2 == 0 ? TABLE_ACL : TABLE_SG;
    row = 32 + delay % 4;
    for (int i = 0; i < 8; i++)
      old[32 * i +: 32] = random32();
    table_write(table_id, row, old);
    for (int i = 0; i < 8; i++) begin
      written[32 * i +: 32] = random32();
      write_register(REG_TABLE_DATA0 + 16'(4 * i), written[32 * i +: 32]);
    end
    axil_align();
    axil_awaddr = REG_TABLE_CMD;
    axil_awvalid = 1'b1;
    axil_wdata = 32'h2;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    taken_edge = -1;
    for (int i = 0; i < 40 && taken_edge < 0; i++) begin
      @(negedge clk);
      if (aw_fire && w_fire)
        taken_edge = cycle;
      else if (aw_fire || w_fire)
        fail("bench: the TABLE_CMD address and data were not taken at one edge");
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    repeat (delay) begin
      @(negedge clk);
      if (axil_edge)
        axil_edges.push_back(cycle);
    end
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    for (int i = 0; i < 12; i++) begin
      @(negedge clk);
      if (axil_edge)
        axil_edges.push_back(cycle);
    end
    axil_bready = 1'b0;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    edges = 0;
    foreach (axil_edges[i])
      if (axil_edges[i] > taken_edge && axil_edges[i] <= axil_quiet_cycle)
        edges++;
    carried = edges >= 2;
    model.seed = '{default: 0};
    model.generation = 0;
    model.age_timeout = 8'h78;
    data_cache_reset();
    enable_mirror = 0;
    enable_known = 0;
    wait_core_ready();
    if (carried)
      model.table_write(table_id, row, written);
    wait_table_idle();
    table_read(table_id, row, value, 0);
    if (value !== (carried ? written : old))
      fail($sformatf("TABLE_CMD write taken %0d clk edges (%0d axil_clk edges) before the first axil_clk edge after both resets were sampled low at one edge, %s: table %0d row %0d reads %h, expected %h",
                     axil_quiet_cycle - taken_edge, edges, carried ? "carried out" : "no effect", table_id, row, value,
                     carried ? written : old));
  endtask

  // A TABLE_CMD write of an FST key way, accepted during a core reset, waits for the FST clear that
  // follows. An AXI4-Lite reset during that clear comes long after the write was accepted, so the
  // write is carried out, and a second core reset before the clear has ended makes it wait again.
  // Once the second clear has ended the key way holds the written key. With overlap set, the second
  // core reset is asserted while the AXI4-Lite reset is still low, so seeds and generation return to 0.
  task automatic table_command_over_resets_in_fst_clear(bit overlap);
    int set;
    longint release_cycle;
    bit [255:0] written;
    bit [255:0] value;

    set = 100 + int'(overlap);
    written = '0;
    write_register(REG_TABLE_ADDR, {12'd0, 4'(TABLE_KEY0), 8'd0, 8'(set)});
    for (int i = 0; i < 4; i++) begin
      written[32 * i +: 32] = random32();
      write_register(REG_TABLE_DATA0 + 16'(4 * i), written[32 * i +: 32]);
    end
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    write_register(REG_TABLE_CMD, 32'h2);
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_cycles(40);
    @(negedge clk);
    axil_rst_n = 1'b0;
    if (overlap) begin
      wait_cycles(4);
      rst_n = 1'b0;
      wait_cycles(10);
      axil_rst_n = 1'b1;
      wait_cycles(4);
      rst_n = 1'b1;
    end else begin
      wait_cycles(10);
      axil_rst_n = 1'b1;
      wait_cycles(20);
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(10);
      rst_n = 1'b1;
    end
    if (cycle > release_cycle + 200)
      fail("bench: the resets went past the FST clear");
    if (overlap) begin
      model.seed = '{default: 0};
      model.generation = 0;
    end
    model.core_reset();
    model.age_timeout = 8'h78;
    data_cache_reset();
    enable_mirror = 0;
    enable_known = 0;
    wait_core_ready();
    model.table_write(TABLE_KEY0, set, written);
    wait_table_idle();
    table_read(TABLE_KEY0, set, value, 0);
    if (value[127:0] !== written[127:0])
      fail($sformatf("TABLE_CMD write of FST key way 0 set %0d accepted during a core reset, then an AXI4-Lite reset and a second core reset (%s) during the FST clear: the key way reads %h, expected %h",
                     set, overlap ? "asserted before the AXI4-Lite reset ends" : "asserted after it", value[127:0], written[127:0]));
  endtask

  // AXI4-LITE RESET
  task automatic test_reset_axil();
    bit [31:0] value;
    bit [31:0] seeds[5];
    header_t header;
    entry_t entry;

    bring_up();
    setup_reference(4);
    enable(1);
    generation_bump();
    write_register(REG_AGE_TIMEOUT, 32'h40);
    write_register(REG_AGE_TICK, 32'h0123_4567);
    write_register(REG_TABLE_ADDR, 32'h0003_0011);
    write_register(REG_TABLE_DATA0 + 16'h1C, 32'h7777_7777);
    seeds = model.seed;

    // reset in mid-traffic: lookups in flight complete, no new header is taken
    for (int i = 0; i < 80; i++) begin
      header = reference_header(i);
      prepare_header(header);
      void'(queue_header(header));
    end
    ready_percent = 70;
    wait_cycles(40);
    @(negedge clk);
    axil_rst_n = 1'b0;
    offer_into_axil_reset();
    wait_cycles(9);
    axil_rst_n = 1'b1;
    access_after_axil_release(1, "AXI4-Lite reset alone");
    while (pending.size() > 0)
      @(negedge clk);
    wait_cycles(50);
    expect_that(send_queue.size() > 0, "headers were taken after the AXI4-Lite reset");
    data_cache_reset();
    expect_register(REG_AGE_TICK, AGE_TICK_DEFAULT);
    expect_register(REG_AGE_TIMEOUT, AGE_TIMEOUT_DEFAULT);
    expect_register(REG_TABLE_ADDR, 32'h0);
    expect_register(REG_TABLE_DATA0 + 16'h1C, 32'h0);
    expect_register(REG_GENERATION, 32'h1);
    for (int i = 0; i < 5; i++)
      expect_register(REG_HASH_SEED1 + 16'(4 * i), seeds[i]);
    expect_register(REG_STATUS, STATUS_IDLE);
    check_counters("after the AXI4-Lite reset");
    enable(1);
    ready_percent = 100;
    wait_drain();

    // R6: a reset of both together returns seeds and generation, and cancels a waiting bump
    generation_bump();
    write_register(REG_GENERATION_BUMP, 32'h1);
    wait_cycles(10);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_BUMP_PENDING);
    expect_register(REG_GENERATION, 32'h2, 32'h0000_00FF);
    @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    offer_into_axil_reset();
    wait_cycles(9);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    access_after_axil_release(1, "both resets together");
    model.seed = '{default: 0};
    model.generation = 0;
    model.age_timeout = 8'h78;
    data_cache_reset();
    wait_core_ready();
    wait_cycles(600);
    expect_register(REG_GENERATION, 32'h0);
    expect_register(REG_STATUS, STATUS_IDLE);
    for (int i = 0; i < 5; i++)
      expect_register(REG_HASH_SEED1 + 16'(4 * i), 32'h0);

    // R7: the AXI4-Lite reset pulsed inside a core reset, released first and then last
    for (int order = 0; order < 2; order++) begin
      for (int i = 0; i < 5; i++) begin
        write_register(REG_HASH_SEED1 + 16'(4 * i), seeds[i]);
        model.seed[i] = seeds[i];
      end
      write_register(REG_GENERATION_BUMP, 32'h1);
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(3);
      axil_rst_n = 1'b0;
      offer_into_axil_reset();
      wait_cycles(9);
      if (order == 0) begin
        axil_rst_n = 1'b1;
        access_after_axil_release(1, "AXI4-Lite reset released inside the core reset");
      end else
        rst_n = 1'b1;
      wait_cycles(6);
      if (order == 0)
        rst_n = 1'b1;
      else begin
        axil_rst_n = 1'b1;
        access_after_axil_release(1, "AXI4-Lite reset released after the core reset");
      end
      model.seed = '{default: 0};
      model.generation = 0;
      data_cache_reset();
      expect_register(REG_ID, ID_VALUE);
      wait_core_ready();
      expect_register(REG_GENERATION, 32'h0);
      expect_register(REG_HASH_SEED1, 32'h0);
      expect_register(REG_CONTROL, 32'h0);
    end

    // generation bump write at every offset around the reset, address and data together or apart
    for (int offset = 0; offset < 12; offset++) begin
      bump_around_axil_reset(2, 2, offset);
      bump_around_axil_reset(0, 4, offset);
      bump_around_axil_reset(4, 0, offset);
    end

    // hash seed write, kept over the reset, at every offset
    for (int offset = 0; offset < 12; offset++) begin
      seed_around_axil_reset(2, 2, offset);
      seed_around_axil_reset(0, 4, offset);
      seed_around_axil_reset(4, 0, offset);
    end

    // counter clear write at every offset
    for (int offset = 0; offset < 12; offset++) begin
      clear_around_axil_reset(2, 2, offset);
      clear_around_axil_reset(0, 4, offset);
      clear_around_axil_reset(4, 0, offset);
    end

    // table command write at every offset
    for (int offset = 0; offset < 12; offset++) begin
      table_command_around_axil_reset(2, 2, offset);
      table_command_around_axil_reset(0, 4, offset);
      table_command_around_axil_reset(4, 0, offset);
    end

    // the engine works after all of it
    for (int i = 0; i < 5; i++) begin
      write_register(REG_HASH_SEED1 + 16'(4 * i), seeds[i]);
      model.seed[i] = seeds[i];
    end
    enable(1);
    for (int i = 0; i < 20; i++) begin
      header = reference_header(200 + i);
      prepare_header(header);
      void'(queue_header(header));
    end
    wait_drain();
    check_counters("reset_axil");

    // table commands accepted during a core reset, then an AXI4-Lite reset, both release orders
    table_command_waiting_over_axil_reset(1);
    table_command_waiting_over_axil_reset(0);

    // a table command before each of two AXI4-Lite resets during one core reset, both release orders
    table_command_twice_over_axil_reset(1);
    table_command_twice_over_axil_reset(0);

    // a table command just before both resets, first sampled low at one edge
    for (int delay = 0; delay < 6; delay++)
      table_command_before_both_resets(delay);

    // an FST table command waiting for the FST clear, over an AXI4-Lite reset and a second core reset
    table_command_over_resets_in_fst_clear(0);
    table_command_over_resets_in_fst_clear(1);
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    bit [31:0] value;
    int accepted;

    bring_up();
    setup_reference(6);
    read_register(REG_CAPABILITY, value);
    contexts = int'(value[7:0]);

    // two entries held at the output with no lookup left in a context
    ready_percent = 0;
    for (int i = 0; i < 2; i++) begin
      header_t header;
      header = reference_header(500 + i);
      prepare_header(header);
      void'(queue_header(header));
    end
    enable(1);
    wait_cycles(150);
    expect_that(pending.size() == 2, "entries left with flow_ready low");
    read_register(REG_STATUS, value);
    expect_that(!value[5], "STATUS.IDLE with two entries not yet sent");
    ready_percent = 100;
    wait_drain();
    expect_register(REG_STATUS, STATUS_IDLE);
    enable(0);

    ready_percent = 0;
    for (int i = 0; i < 160; i++) begin
      header_t header;
      header = reference_header(i);
      prepare_header(header);
      void'(queue_header(header));
    end
    ready_percent = 0;
    accepted = headers_accepted;
    enable(1);
    wait_cycles(400);
    accepted = headers_accepted - accepted;
    // No context can free before the first entry reaches the output, so the header after the
    // first NUM_CONTEXTS must wait for flow_valid.
    begin
      longint accepts[$];
      longint first_entry;
      first_entry = -1;
      foreach (pending[cookie]) begin
        accepts.push_back(pending[cookie].accept_cycle);
        if (pending[cookie].first_valid_cycle >= 0
            && (first_entry < 0 || pending[cookie].first_valid_cycle < first_entry))
          first_entry = pending[cookie].first_valid_cycle;
      end
      accepts.sort();
      if (accepts.size() > contexts)
        expect_that(first_entry >= 0 && accepts[contexts] >= first_entry,
                    $sformatf("header %0d taken in cycle %0d, before any entry reached the output (cycle %0d)",
                              contexts + 1, accepts[contexts], first_entry));
    end
    // Every accepted header holds a context until its entry is in the two-entry output queue.
    expect_that(accepted >= contexts && accepted <= contexts + 2,
                $sformatf("%0d headers taken with %0d contexts and flow_ready low", accepted, contexts));
    expect_that(cycle - last_hdr_ready_cycle > 200, "hdr_ready rises while every context holds an entry");
    expect_that(pending.size() == accepted, "entries left with flow_ready low");
    read_register(REG_STATUS, value);
    expect_that(!value[5], "STATUS.IDLE with every context busy");
    ready_percent = 25;
    wait_cycles(300);
    ready_percent = 0;
    wait_cycles(200);
    ready_percent = 60;
    wait_drain();
    ready_percent = 100;
    check_counters("backpressure");
    expect_register(REG_STATUS, STATUS_IDLE);
  endtask

  // RANDOM
  header_t random_pool[$];

  task automatic test_random();
    fse_route_builder builder;
    bit [23:0] no_route_vpc;
    bit [31:0] drop_destination;
    bit [31:0] punt_destination;
    rule_t rule;
    bit set_busy[256];
    int bumps;

    random_pool.delete();
    ready_percent = 100;
    bring_up();
    write_reference_rules();
    rule = rule_any(1);
    rule.dst_port_low = 16'd23;
    rule.dst_port_high = 16'd23;
    write_rule(TABLE_ACL, 1, rule);
    rule = rule_any(1);
    rule.protocol = 8'd1;
    rule.protocol_mask = 8'hFF;
    rule.direction_mask = 2'b01;
    write_rule(TABLE_SG, 1, rule);
    builder = reference_builder(4);
    drop_destination = reference_prefix(2) | 32'd4;
    punt_destination = reference_prefix(3) | 32'd4;
    builder.add(reference_vpc[2], drop_destination, 32, route_word(2'd1, 6'd0, 3'd1, 6'd0, 3'd1, 12'hD01));
    builder.add(reference_vpc[3], punt_destination, 32, route_word(2'd2, 6'd0, 3'd1, 6'd0, 3'd1, 12'hD02));
    builder.add(reference_vpc[1], reference_prefix(1) | 32'h0000_0800, 24,
                route_word(2'd0, 6'd0, 3'd2, 6'd1, 3'd1, 12'hD03));
    build_and_write(builder);
    no_route_vpc = 24'h00FFFF;
    enable(1);
    bumps = 0;

    for (int burst = 0; burst < 16; burst++) begin
      header_t burst_headers[$];
      foreach (set_busy[i])
        set_busy[i] = 0;
      for (int i = 0; i < 24; i++) begin
        header_t header;
        int kind;
        kind = random_below(12);
        header = reference_header(10000 + 100 * burst + i);
        case (kind)
          1, 2, 3: begin
            if (random_pool.size() > 0) begin
              int pick;
              pick = random_below(random_pool.size());
              header = random_pool[pick];
              if (kind == 2)
                header.direction = ~header.direction;
              if (kind == 3 && header.protocol == 8'd6)
                header.tcp_flags = TCP_ACK;
            end
          end
          4: begin
            if (random32() % 2)
              header.version = 8'(random_below(256));
            else
              header[137 + random_below(7)] = 1'b1;
            if (random32() % 2)
              header[192 + random_below(56)] = 1'b1;
          end
          5: header.vpc_id = no_route_vpc;
          6: header.dst_ip = drop_destination;
          7: header.dst_ip = punt_destination;
          8: header.dst_port = 16'd23;
          9: begin
            header.dst_ip = reference_prefix(1) | 32'h0000_0800 | 32'(random_below(256));
            header.vpc_id = reference_vpc[1];
            header.protocol = random32() % 2 ? 8'd1 : 8'd17;
            header.tcp_flags = 8'h00;
          end
          10: header.tcp_flags = 8'(random32());
          default: ;
        endcase
        if (set_busy[model.fst_set(header)])
          continue;
        set_busy[model.fst_set(header)] = 1;
        prepare_header(header);
        burst_headers.push_back(header);
        // a second header of the same new flow right behind the first
        if (kind == 11 && header.protocol == 8'd17)
          burst_headers.push_back(header);
      end

      ready_percent = 40 + random_below(61);
      header_gap_percent = random_below(50);
      fork
        begin
          foreach (burst_headers[i]) begin
            if (i > 0 && burst_headers[i] == burst_headers[i - 1]) begin
              while (send_queue.size() > 0 || hdr_valid)
                @(negedge clk);
              twin_next = 1;
            end
            void'(queue_header(burst_headers[i]));
            while (send_queue.size() > 1)
              @(negedge clk);
          end
        end
        begin
          for (int i = 0; i < 3; i++) begin
            int bank;
            int row;
            bit [31:0] value;
            bank = random_below(2);
            row = random_below(256);
            if (model.trie_written[bank][row])
              table_write(TABLE_TRIE0 + bank, row, model.table_row(TABLE_TRIE0 + bank, row));
            read_counter(random_below(NUM_COUNTERS), value);
          end
        end
      join
      wait_drain();
      header_gap_percent = 0;

      // confirm the FST through the write engine and pick flows for later hits
      begin
        bit [255:0] data;
        table_read(TABLE_RESULT, random_below(256), data);
      end
      foreach (burst_headers[i])
        if (!is_malformed(burst_headers[i]) && model.fst_find(flow_key(burst_headers[i]), model.fst_set(burst_headers[i])) >= 0)
          random_pool.push_back(burst_headers[i]);
      while (random_pool.size() > 24)
        void'(random_pool.pop_front());

      // table updates between bursts
      case (random_below(4))
        0: begin
          rule = rule_any(1);
          rule.dst_port_low = 16'(random_below(100));
          rule.dst_port_high = rule.dst_port_low + 16'(random_below(100));
          write_rule(TABLE_ACL, 1, rule);
        end
        1: begin
          bit [255:0] data;
          int row;
          row = bucket_hash(4, reference_vpc[2], drop_destination, model.seed[3]);
          data = model.table_row(TABLE_BUCKET0 + 3, row);
          data[58] = ~data[58];
          table_write(TABLE_BUCKET0 + 3, row, data);
        end
        2: if (bumps == 0) begin
          generation_bump();
          generation_bump();
          void'(model.fst_sweep());
          random_pool.delete();
          bumps++;
        end
        default: ;
      endcase
    end
    check_counters("random");
  endtask

  // SECOND PLAN REVIEW
  // Six cases that follow the runs of their topic (fst: 2 and 5, trie: 3 and 4, reset_core: 1 and 6).
  // Each starts from a reset of both domains, so that a failure in one leaves the others meaningful.
  // +test=review2 runs all six, or one with +case=N.
  task automatic run_review(int number);
    int errors_before;
    wait_drain();
    errors_before = errors;
    case (number)
      1: review_divider();
      2: review_draining();
      3: review_collided_restart();
      4: review_walk_starvation();
      5: review_fst_ways();
      6: review_command_reset();
      7: review_late_done();
      default: fail($sformatf("bench: no review case %0d", number));
    endcase
    wait_drain();
    $display("review case %0d: %0d errors", number, errors - errors_before);
  endtask

  task automatic test_review2();
    int only;
    only = 0;
    void'($value$plusargs("case=%d", only));
    for (int number = 1; number <= 7; number++)
      if (only == 0 || only == number)
        run_review(number);
  endtask

  // Headers that walk and make no FST request (SYN with ACK never inserts or deletes).
  function automatic header_t walker_header(int index);
    header_t header;
    header = reference_header(index);
    header.protocol = 8'd6;
    header.tcp_flags = TCP_SYN | TCP_ACK;
    return header;
  endfunction

  // CASE 1: CORE RESET ALONE AT EITHER DIVIDER PHASE
  // AXI4-Lite writes and read-backs of TABLE_DATA run without a break while the core reset alone is
  // asserted eight times, four times in a cycle with axil_phase high and four times with it low. The
  // period check of the bench watches axil_clk throughout.
  task automatic review_divider();
    bit traffic;
    bit [31:0] shadow[8];
    int rounds;
    int rounds_in_reset;

    bring_up();
    for (int i = 0; i < 8; i++) begin
      shadow[i] = 32'h0;
      write_register(REG_TABLE_DATA0 + 16'(4 * i), 32'h0);
    end
    traffic = 1;
    rounds = 0;
    rounds_in_reset = 0;
    fork
      while (traffic) begin
        bit [31:0] value;
        bit [31:0] back;
        int index;
        index = rounds % 8;
        value = random32();
        write_register(REG_TABLE_DATA0 + 16'(4 * index), value);
        shadow[index] = value;
        read_register(REG_TABLE_DATA0 + 16'(4 * ((index + 3) % 8)), back);
        if (back !== shadow[(index + 3) % 8])
          fail($sformatf("case 1: TABLE_DATA%0d reads %h, last written %h", (index + 3) % 8, back,
                         shadow[(index + 3) % 8]));
        rounds++;
      end
      begin
        for (int i = 0; i < 8; i++) begin
          wait_cycles(40 + random_below(30));
          do
            @(negedge clk);
          while (axil_phase !== 1'(i % 2));
          rst_n = 1'b0;
          if (axil_jobs_issued > axil_jobs_done)
            rounds_in_reset++;
          wait_cycles(10 + i % 3);
          rst_n = 1'b1;
        end
        wait_cycles(40);
        traffic = 0;
      end
    join
    expect_that(rounds_in_reset == 8, $sformatf("case 1: only %0d of 8 core resets began with an AXI4-Lite transfer in progress", rounds_in_reset));
    wait_core_ready();
    for (int i = 0; i < 8; i++) begin
      expect_register(REG_TABLE_DATA0 + 16'(4 * i), shadow[i]);
      data_cache_valid[i] = 0;
    end
    for (int i = 0; i < 5; i++)
      expect_register(REG_HASH_SEED1 + 16'(4 * i), model.seed[i]);
    $display("case 1: %0d write and read pairs, %0d core resets began during a transfer, %0d axil_clk period errors",
             rounds, rounds_in_reset, axil_period_errors);
  endtask

  // CASE 2: DRAINING AFTER A GENERATION BUMP
  int drain_set[int];

  function automatic int old_in_flight();
    int count;
    count = 0;
    foreach (drain_set[cookie])
      if (pending.exists(cookie))
        count++;
    return count;
  endfunction

  function automatic void take_drain_set();
    drain_set.delete();
    foreach (pending[cookie])
      drain_set[cookie] = 1;
  endfunction

  // Polls STATUS until BUMP_PENDING and DRAINING both read 0. A STATUS value is sampled before its R
  // transfer, so when both bits read 0 no more than the two output queue entries of the old set may
  // still be unsent. Once every old entry has been sent, a read issued 4 cycles later must show
  // DRAINING clear. Returns the number of polls that saw DRAINING.
  task automatic poll_drain(string where, bit bump_counted, output int draining_polls);
    bit [31:0] status;
    longint all_sent_cycle;
    longint issue_cycle;
    bit bump_seen;
    int polls;
    draining_polls = 0;
    all_sent_cycle = -1;
    bump_seen = bump_counted;
    polls = 0;
    forever begin
      issue_cycle = cycle;
      read_register(REG_STATUS, status);
      polls++;
      if (!status[4] && !bump_seen) begin
        bump_seen = 1;
        model.generation++;
        bump_window = 0;
        stale_or_miss = 1;
      end
      if ((status & STATUS_DRAINING) != 0)
        draining_polls++;
      if (all_sent_cycle < 0 && old_in_flight() == 0)
        all_sent_cycle = cycle;
      if (!status[4] && (status & STATUS_DRAINING) == 0 && old_in_flight() > 2)
        fail($sformatf("%s: STATUS reads %h (BUMP_PENDING and DRAINING clear) while %0d lookups in flight at the bump have not sent their entries",
                       where, status, old_in_flight()));
      if (all_sent_cycle >= 0 && issue_cycle >= all_sent_cycle + 4 && (status & STATUS_DRAINING) != 0)
        fail($sformatf("%s: DRAINING still reads 1 %0d cycles after the last lookup in flight at the bump sent its entry",
                       where, issue_cycle - all_sent_cycle));
      if (!status[4] && (status & STATUS_DRAINING) == 0)
        break;
      if (polls > 600) begin
        fail($sformatf("%s: BUMP_PENDING or DRAINING stays set (STATUS %h, %0d old lookups left)", where, status,
                       old_in_flight()));
        break;
      end
    end
  endtask

  task automatic review_draining();
    bit [31:0] status;
    bit [31:0] capability;
    int draining_polls;
    bit feeding;
    int index;

    bring_up();
    setup_reference(2);
    read_register(REG_CAPABILITY, capability);
    contexts = int'(capability[7:0]);
    enable(1);

    // a bump with no lookup in flight never sets DRAINING
    write_register(REG_GENERATION_BUMP, 32'h1);
    for (int polls = 0; polls < 40; polls++) begin
      read_register(REG_STATUS, status);
      if ((status & STATUS_DRAINING) != 0)
        fail($sformatf("case 2: STATUS reads %h after a bump with no lookup in flight", status));
      if (!status[4] && polls > 20)
        break;
    end
    expect_that(!status[4], "case 2: the bump without traffic stays pending");
    model.generation++;
    expect_register(REG_GENERATION, {24'd0, model.generation});

    // every context holds a finished entry while the bump takes effect
    ready_percent = 0;
    for (int i = 0; i < contexts + 4; i++) begin
      header_t header;
      header = walker_header(100 + i);
      prepare_header(header);
      void'(queue_header(header));
    end
    wait_cycles(200);
    take_drain_set();
    expect_that(drain_set.size() >= contexts, $sformatf("case 2: %0d headers taken with %0d contexts",
                                                        drain_set.size(), contexts));
    bump_window = 1;
    write_register(REG_GENERATION_BUMP, 32'h1);
    read_register(REG_STATUS, status);
    expect_that(status[4] || (status & STATUS_DRAINING) != 0, $sformatf("case 2: STATUS reads %h right after the bump request with every context in use", status));
    for (int polls = 0; polls < 600 && status[4]; polls++)
      read_register(REG_STATUS, status);
    expect_that(!status[4], "case 2: the bump stays pending");
    model.generation++;
    bump_window = 0;
    for (int i = 0; i < 3; i++) begin
      read_register(REG_STATUS, status);
      expect_that((status & STATUS_DRAINING) != 0, $sformatf("case 2: STATUS reads %h after the bump while every context still holds its entry", status));
    end

    // new headers keep the contexts busy while the old ones leave; DRAINING must still clear
    feeding = 1;
    index = 200;
    fork
      while (feeding) begin
        header_t header;
        header = walker_header(index++);
        prepare_header(header);
        void'(queue_header(header));
        while (send_queue.size() > 1 && feeding)
          @(negedge clk);
      end
      begin
        ready_percent = 30;
        poll_drain("case 2 under load", 1, draining_polls);
        expect_that(draining_polls > 0, "case 2: DRAINING never read 1 with the old entries held");
        wait_cycles(100);
        read_register(REG_STATUS, status);
        expect_that((status & STATUS_DRAINING) == 0, $sformatf("case 2: STATUS reads %h with only new lookups in flight", status));
        feeding = 0;
      end
    join
    ready_percent = 100;
    wait_drain();
    stale_or_miss = 0;

    // a core reset clears DRAINING
    ready_percent = 0;
    for (int i = 0; i < contexts + 4; i++) begin
      header_t header;
      header = walker_header(400 + i);
      prepare_header(header);
      void'(queue_header(header));
    end
    wait_cycles(200);
    bump_window = 1;
    write_register(REG_GENERATION_BUMP, 32'h1);
    do
      read_register(REG_STATUS, status);
    while (status[4]);
    model.generation++;
    bump_window = 0;
    read_register(REG_STATUS, status);
    expect_that((status & STATUS_DRAINING) != 0, $sformatf("case 2: STATUS reads %h before the core reset", status));
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    read_register(REG_STATUS, status);
    expect_that((status & STATUS_DRAINING) == 0 && status[0], $sformatf("case 2: STATUS reads %h during the core reset", status));
    wait_cycles(8);
    rst_n = 1'b1;
    read_register(REG_STATUS, status);
    expect_that((status & STATUS_DRAINING) == 0, $sformatf("case 2: STATUS reads %h after the core reset", status));
    ready_percent = 100;
    wait_core_ready();
    wait_drain();

    review_route_reuse();
  endtask

  // The route-move sequence: new result rows, node rewrite, bump, wait for BUMP_PENDING and DRAINING,
  // then reuse of the old result row for another VPC. Walks and FST hits on the node run all along.
  task automatic review_route_reuse();
    localparam bit [11:0] REUSED_HOP = 12'hBAD;
    bit [23:0] vpc;
    bit [31:0] base;
    bit [31:0] old_word;
    bit [31:0] middle_word;
    bit [31:0] new_word;
    bit [255:0] data;
    header_t flow;
    header_t hitter;
    header_t header;
    entry_t entry;
    bit [15:0] cookies[$];
    int draining_polls;
    bit feeding;
    bit bucket_taken;
    int set;
    int way;

    vpc = 24'h0A0A00;
    base = 32'h0A4D_0000;
    do begin
      bucket_taken = 0;
      vpc++;
      foreach (reference_vpc[v])
        if (bucket_hash(4, reference_vpc[v], reference_prefix(v), model.seed[3]) == bucket_hash(4, vpc, base, model.seed[3]))
          bucket_taken = 1;
    end while (bucket_taken);
    old_word = route_word(2'd0, 6'd0, 3'd1, 6'd0, 3'd1, 12'h701);
    middle_word = route_word(2'd0, 6'd0, 3'd1, 6'd0, 3'd1, 12'h702);
    new_word = route_word(2'd0, 6'd0, 3'd1, 6'd0, 3'd1, 12'h703);

    // a /25 at a group-4 root, its result in bank 1 row 240
    table_write(TABLE_TRIE0 + 1, 240, 256'({96'd0, old_word}));
    table_write(TABLE_TRIE0, 240, 256'(node_row(16'h0, 15'h0001, 8'd0, 10'(4 * 240))));
    table_write(TABLE_BUCKET0 + 3, bucket_hash(4, vpc, base, model.seed[3]),
                256'(bucket_row(1, 0, bucket_tag(4, vpc, base), 8'd240)));

    // F will get a /27 of its own, the hitter stays on the /25
    flow = make_header(vpc, 32'hAC50_0001, base | 32'd40, 8'd6, 16'd7001, 16'd443, TCP_SYN, 1'b0, 32'h5000_0001);
    hitter = make_header(vpc, 32'hAC50_0002, base | 32'd20, 8'd6, 16'd7002, 16'd443, TCP_SYN, 1'b0, 32'h5000_0002);
    lookup_one(flow, entry);
    expect_that(entry.fst_insert && entry.route == old_word, "case 2: flow F is not inserted on the old route");
    fst_barrier(flow);
    lookup_one(hitter, entry);
    fst_barrier(hitter);
    hitter.tcp_flags = 8'h08;
    lookup_one(hitter, entry);
    expect_that(entry.fst_hit && entry.route == old_word, "case 2: the hitter does not hit the FST");

    feeding = 1;
    fork
      for (int i = 0; feeding; i++) begin
        if (i % 3 == 0)
          header = hitter;
        else
          header = make_header(vpc, 32'hAC51_0000 + 32'(i), base | 32'(random_below(128)), 8'd6, 16'(i), 16'd80,
                               TCP_SYN | TCP_ACK, 1'(i / 5), 32'h5100_0000 + 32'(i));
        prepare_header(header);
        cookies.push_back(queue_header(header));
        while (send_queue.size() > 1 && feeding)
          @(negedge clk);
      end
      begin
        wait_cycles(100);
        table_write(TABLE_TRIE0 + 1, 241, 256'({64'd0, new_word, middle_word}));
        table_write(TABLE_TRIE0, 240, 256'(node_row(16'h0, 15'h0011, 8'd0, 10'(4 * 241))));
        take_drain_set();
        bump_window = 1;
        write_register(REG_GENERATION_BUMP, 32'h1);
        poll_drain("case 2 route move", 0, draining_polls);
        data = '0;
        for (int w = 0; w < 4; w++)
          data[32 * w +: 32] = route_word(2'd1, 6'd0, 3'd0, 6'd0, 3'd0, REUSED_HOP);
        table_write(TABLE_TRIE0 + 1, 240, data);
        wait_cycles(300);
        feeding = 0;
      end
    join
    wait_drain();
    $display("case 2: route move with %0d lookups in flight at the bump, DRAINING read 1 in %0d polls",
             drain_set.size(), draining_polls);
    foreach (cookies[i])
      if (received.exists(int'(cookies[i])) && received[int'(cookies[i])].route[11:0] == REUSED_HOP)
        fail($sformatf("case 2: entry of cookie %h carries the reused result row %h", cookies[i],
                       received[int'(cookies[i])].route));

    // the later packet of F walks to the new /27
    header = flow;
    header.tcp_flags = TCP_ACK;
    probe_override.push_back(model.fst_probe(header, model.generation));
    probe_override.push_back(probe_miss());
    manual_fst_next = 1;
    lookup_one(header, entry);
    expect_that(!entry.fst_hit && entry.route == new_word && entry.prefix_length == 6'd27,
                $sformatf("case 2: the ACK of F after the reuse carries route %h length %0d, expected %h length 27",
                          entry.route, entry.prefix_length, new_word));
    set = model.fst_set(header);
    way = model.fst_find(flow_key(header), 8'(set));
    if (way >= 0)
      model.fst_result[set][32 * way + 31] = 0;
    generation_bump();
    void'(model.fst_sweep());
    stale_or_miss = 0;
    fst_barrier(header);
    check_counters("case 2", (1 << CNT_FST_DELETES) | (1 << CNT_SWEEPS));
  endtask

  // CASE 3: WALK RESTART PAST A COLLIDED BUCKET
  task automatic review_collided_restart();
    fse_route_builder builder;
    bit [23:0] vpc[3];
    bit [31:0] destination;
    int collided_group[3] = '{3, 3, 2};
    int rows[3];
    entry_t entry;
    header_t header;
    bit [31:0] routes[7];

    bring_up();
    write_reference_rules();
    destination = 32'h0A00_0005;
    for (int i = 0; i < 7; i++)
      routes[i] = forward_route(12'h300 + 12'(i));
    vpc = '{24'h000400, 24'h000401, 24'h000402};
    forever begin
      bit usable;
      builder = new(model.seed);
      // group 4 with only 10.0.0.9/32, group 3 collided, group 2 with 10.0.0.0/16
      builder.add(vpc[0], 32'h0A00_0009, 32, routes[0]);
      builder.add(vpc[0], 32'h0A00_0000, 16, routes[1]);
      // the collided group 3 is shorter than a group-4 /28
      builder.add(vpc[1], 32'h0A00_0000, 28, routes[2]);
      builder.add(vpc[1], 32'h0A00_0000, 16, routes[3]);
      // group 4 without a match, group 3 with a /24, group 2 collided, group 1 with a /8
      builder.add(vpc[2], 32'h0A00_0009, 32, routes[4]);
      builder.add(vpc[2], 32'h0A00_0000, 24, routes[5]);
      builder.add(vpc[2], 32'h0A00_0000, 8, routes[6]);
      usable = builder.build();
      foreach (vpc[v]) begin
        rows[v] = bucket_hash(collided_group[v], vpc[v], destination, model.seed[collided_group[v] - 1]);
        if (builder.used_bucket[collided_group[v] - 1][rows[v]])
          usable = 0;
        for (int u = 0; u < v; u++)
          if (collided_group[u] == collided_group[v] && rows[u] == rows[v])
            usable = 0;
      end
      if (usable)
        break;
      foreach (vpc[v])
        vpc[v] += 24'd3;
    end
    write_builder(builder);
    foreach (vpc[v])
      table_write(TABLE_BUCKET0 + collided_group[v] - 1, rows[v],
                  256'(bucket_row(1, 1, bucket_tag(collided_group[v], vpc[v], destination) ^ 49'h1, 8'd0)));
    enable(1);

    header = make_header(vpc[0], 32'hAC60_0001, destination, 8'd6, 16'd3001, 16'd80, TCP_SYN | TCP_ACK, 1'b0, 32'h6000_0001);
    lookup_one(header, entry);
    expect_that(entry.reason == REASON_COLLISION && entry.action == ACTION_SOFTWARE && entry.route == 0,
                $sformatf("case 3: group-3 collision passed after a group-4 walk gives reason %0d route %h length %0d, expected COLLISION",
                          entry.reason, entry.route, entry.prefix_length));
    header.dst_ip = 32'h0A00_0009;
    header.src_port++;
    lookup_one(header, entry);
    expect_that(entry.reason == REASON_SG_PERMIT && entry.prefix_length == 32, "case 3: the group-4 /32 itself");

    header = make_header(vpc[1], 32'hAC60_0002, destination, 8'd6, 16'd3002, 16'd80, TCP_SYN | TCP_ACK, 1'b0, 32'h6000_0002);
    lookup_one(header, entry);
    expect_that(entry.reason == REASON_SG_PERMIT && entry.prefix_length == 28 && entry.route == routes[2],
                $sformatf("case 3: collided group 3 below a group-4 /28 gives reason %0d length %0d", entry.reason,
                          entry.prefix_length));

    header = make_header(vpc[2], 32'hAC60_0003, destination, 8'd6, 16'd3003, 16'd80, TCP_SYN | TCP_ACK, 1'b0, 32'h6000_0003);
    lookup_one(header, entry);
    expect_that(entry.reason == REASON_SG_PERMIT && entry.prefix_length == 24 && entry.route == routes[5],
                $sformatf("case 3: collided group 2 below a group-3 /24 after a restart gives reason %0d length %0d",
                          entry.reason, entry.prefix_length));
    header.dst_ip = 32'h0A00_0105;
    header.src_port++;
    lookup_one(header, entry);
    expect_that(entry.reason == REASON_COLLISION,
                $sformatf("case 3: group-2 collision passed after a group-3 walk without a match gives reason %0d length %0d",
                          entry.reason, entry.prefix_length));
    check_counters("case 3");
  endtask

  // CASE 4: WALKS OF EIGHT STEPS WITHOUT A BREAK
  // Every bucket of the walker address hits, every root has the child for its nibble, and no node holds
  // a prefix of it, so each walk reads 8 nodes and ends with NO_ROUTE. The flow of the FST hits has its
  // /26 at a group-4 root, so its route read goes to bank 1.
  bit [23:0] deep_vpc;
  bit [31:0] deep_destination;
  bit [23:0] hit_vpc;

  task automatic setup_deep_walks();
    fse_route_builder builder;
    deep_destination = 32'h0A14_1E28;
    deep_vpc = 24'h000500;
    hit_vpc = 24'h000600;
    forever begin
      builder = new(model.seed);
      for (int g = 1; g <= 4; g++)
        builder.add(deep_vpc, deep_destination ^ (32'h1 << (32 - 8 * g)), 8 * g, forward_route(12'h600 + 12'(g)));
      builder.add(hit_vpc, 32'h0A3C_0000, 26, forward_route(12'h444));
      if (builder.build())
        break;
      deep_vpc++;
      hit_vpc++;
    end
    write_builder(builder);
  endtask

  function automatic header_t deep_header(int index);
    return make_header(deep_vpc, 32'hAC70_0000 + 32'(index), deep_destination, 8'd6, 16'(index), 16'd80,
                       TCP_SYN | TCP_ACK, 1'(index % 2), 32'h7700_0000 + 32'(index));
  endfunction

  // A trie command while the walks run. Returns the cycles from the B response of TABLE_CMD to the R
  // transfer of the first STATUS read with TABLE_BUSY clear, or -1 after 600 polls.
  task automatic timed_trie_command(int bank, int row, bit write, output longint waited);
    bit [31:0] status;
    bit [255:0] data;
    longint start;
    int index;
    write_register(REG_TABLE_ADDR, {12'd0, 4'(TABLE_TRIE0 + bank), 8'd0, 8'(row)});
    if (write) begin
      data = {random32(), random32(), random32(), random32()};
      for (int i = 0; i < 4; i++) begin
        write_register(REG_TABLE_DATA0 + 16'(4 * i), data[32 * i +: 32]);
        data_cache[i] = data[32 * i +: 32];
        data_cache_valid[i] = 1;
      end
      write_log.push_back('{issue: cycle, done: -1, table_id: TABLE_TRIE0 + bank, row: row,
                            old_data: model.table_row(TABLE_TRIE0 + bank, row)});
      index = write_log.size() - 1;
      model.table_write(TABLE_TRIE0 + bank, row, data);
    end
    write_register(REG_TABLE_CMD, write ? 32'h2 : 32'h1);
    start = cycle;
    waited = -1;
    for (int polls = 0; polls < 600; polls++) begin
      read_register(REG_STATUS, status);
      if (!status[2]) begin
        waited = cycle - start;
        break;
      end
    end
    if (write)
      write_log[index].done = cycle;
    if (!write && waited >= 0) begin
      bit [255:0] expected;
      expected = model.table_row(TABLE_TRIE0 + bank, row);
      for (int i = 0; i < 4; i++) begin
        bit [31:0] word;
        read_register(REG_TABLE_DATA0 + 16'(4 * i), word);
        data_cache[i] = word;
        data_cache_valid[i] = 1;
        if (model.trie_written[bank][row] && word !== expected[32 * i +: 32])
          fail($sformatf("case 4: trie bank %0d row %0d reads %h in word %0d, expected %h", bank, row, word, i,
                         expected[32 * i +: 32]));
      end
    end
    for (int i = 4; i < 8; i++)
      data_cache_valid[i] = 0;
  endtask

  task automatic review_walk_starvation();
    localparam int TABLE_BOUND = trie_access_wait(8) + 44;
    localparam int HIT_BOUND = 64;
    bit [31:0] capability;
    header_t hit_flow;
    header_t header;
    entry_t entry;
    bit [15:0] hit_cookies[$];
    longint waited[4];
    longint worst_hit;
    bit [255:0] row_data;
    bit feeding;

    bring_up();
    write_reference_rules();
    setup_deep_walks();
    read_register(REG_CAPABILITY, capability);
    contexts = int'(capability[7:0]);
    enable(1);
    header = deep_header(0);
    lookup_one(header, entry);
    expect_that(entry.reason == REASON_NO_ROUTE && entry.prefix_length == 0,
                $sformatf("case 4: the walker gives reason %0d length %0d", entry.reason, entry.prefix_length));
    hit_flow = make_header(hit_vpc, 32'hAC71_0001, 32'h0A3C_0011, 8'd17, 16'd5353, 16'd53, 8'h00, 1'b0, 32'h7100_0001);
    lookup_one(hit_flow, entry);
    expect_that(entry.fst_insert, "case 4: the FST-hit flow is not inserted");
    fst_barrier(hit_flow);
    prepare_header(deep_header(1));

    feeding = 1;
    fork
      for (int i = 1; feeding; i++) begin
        if (i % 10 == 0) begin
          hit_cookies.push_back(queue_header(hit_flow));
        end else
          void'(queue_header(deep_header(i)));
        while (send_queue.size() > 1 && feeding)
          @(negedge clk);
      end
      begin
        wait_cycles(300);
        timed_trie_command(0, 150, 1, waited[0]);
        timed_trie_command(1, 150, 1, waited[1]);
        timed_trie_command(0, 150, 0, waited[2]);
        timed_trie_command(1, 150, 0, waited[3]);
        wait_cycles(200);
        feeding = 0;
      end
    join
    wait_drain();

    foreach (waited[i])
      expect_that(waited[i] >= 0 && waited[i] <= TABLE_BOUND,
                  $sformatf("case 4: trie %s %0d of bank %0d takes %0d cycles behind eight-step walks with %0d contexts, bound %0d (-1: still busy after 600 polls)",
                            i < 2 ? "write" : "read", i, i % 2, waited[i], contexts, TABLE_BOUND));
    worst_hit = 0;
    foreach (hit_cookies[i])
      if (received_latency.exists(int'(hit_cookies[i]))) begin
        if (received_latency[int'(hit_cookies[i])] > worst_hit)
          worst_hit = received_latency[int'(hit_cookies[i])];
        if (!received[int'(hit_cookies[i])].fst_hit)
          fail($sformatf("case 4: FST-hit flow cookie %h did not hit", hit_cookies[i]));
      end
    expect_that(worst_hit <= HIT_BOUND, $sformatf("case 4: an FST hit takes %0d cycles behind eight-step walks, bound %0d",
                                                  worst_hit, HIT_BOUND));
    $display("case 4: %0d contexts, trie commands wait %0d %0d %0d %0d cycles, %0d FST hits at most %0d cycles",
             contexts, waited[0], waited[1], waited[2], waited[3], hit_cookies.size(), worst_hit);
    table_read(TABLE_TRIE0, 150, row_data);
    table_read(TABLE_TRIE0 + 1, 150, row_data);
    check_counters("case 4");
  endtask

  // CASE 5: FST WAYS UNDER MEETING REQUESTS
  // Reads a set back and returns which way holds each of up to three keys (-1 when none).
  task automatic read_set(int set, bit [127:0] keys[3], output int ways[3], output bit [63:0] result);
    bit [255:0] data;
    bit [255:0] key_data[2];
    table_read(TABLE_RESULT, set, data, 0);
    result = data[63:0];
    for (int w = 0; w < 2; w++)
      table_read(TABLE_KEY0 + w, set, key_data[w], 0);
    for (int k = 0; k < 3; k++) begin
      int found;
      found = 0;
      ways[k] = -1;
      for (int w = 0; w < 2; w++)
        if (result[32 * w + 31] && key_data[w][127:0] == keys[k]) begin
          ways[k] = w;
          found++;
        end
      if (found > 1)
        fail($sformatf("case 5: set %0d holds key %0d in both ways: %h", set, k, result));
    end
    // the model takes what was read back
    model.fst_result[set] = result;
    for (int w = 0; w < 2; w++) begin
      model.fst_key[w][set] = key_data[w][127:0];
      model.fst_key_known[w][set] = 1;
      model.fst_half_known[w][set] = 1;
    end
  endtask

  task automatic sync_fst_counters();
    bit [31:0] value;
    foreach (model.counters[i])
      if (i >= CNT_FST_INSERTS && i <= CNT_DROPS) begin
        read_counter(i, value);
        model.counters[i] = value;
      end
  endtask

  task automatic review_fst_ways();
    header_t a;
    header_t b;
    header_t c;
    header_t a_ack;
    header_t header;
    entry_t entry;
    bit [127:0] keys[3];
    int ways[3];
    bit [63:0] result;
    int set;
    bit [31:0] deletes;
    bit [31:0] evictions;
    longint deletes_before;
    longint evictions_before;
    bit [15:0] cookie_a;
    int window_hits;

    bring_up();
    setup_reference(2);
    write_register(REG_AGE_TIMEOUT, 32'd255);
    model.age_timeout = 8'd255;
    enable(1);

    // the ACK of A has hit way 0 when C, already in flight, evicts A from it
    window_hits = 0;
    for (int k = 0; k < 12; k++) begin
      a = header_in_free_set(make_header(reference_vpc[0], 32'hAC80_0001 + 32'(k), reference_prefix(0) | 32'd44, 8'd6,
                                         16'd0, 16'd443, TCP_SYN, 1'b0, 32'h8000_0000), 16'(1000 + 1000 * k));
      set = model.fst_set(a);
      b = header_in_set(make_header(reference_vpc[0], 32'hAC80_0101 + 32'(k), reference_prefix(0) | 32'd45, 8'd17,
                                    16'd0, 16'd53, 8'h00, 1'b0, 32'h8000_0001), set, 16'(1000 + 1000 * k));
      c = header_in_set(make_header(reference_vpc[1], 32'hAC80_0201 + 32'(k), reference_prefix(1) | 32'd46, 8'd17,
                                    16'd0, 16'd123, 8'h00, 1'b1, 32'h8000_0002), set, 16'(1000 + 1000 * k));
      lookup_one(a, entry);
      fst_barrier(a);
      advance_stamp(12);
      lookup_one(b, entry);
      fst_barrier(b);
      a_ack = a;
      a_ack.tcp_flags = TCP_ACK;
      prepare_header(c);
      sync_fst_counters();
      deletes_before = model.counters[CNT_FST_DELETES];
      evictions_before = model.counters[CNT_EVICTIONS];

      manual_fst_next = 1;
      void'(queue_header(c));
      while (send_queue.size() > 0 || hdr_valid)
        @(negedge clk);
      wait_cycles(4 + k);
      probe_override.push_back(model.fst_probe(a_ack, model.generation));
      probe_override.push_back(probe_miss());
      manual_fst_next = 1;
      cookie_a = queue_header(a_ack);
      wait_drain();

      keys[0] = flow_key(a);
      keys[1] = flow_key(b);
      keys[2] = flow_key(c);
      read_set(set, keys, ways, result);
      read_counter(CNT_FST_DELETES, deletes);
      read_counter(CNT_EVICTIONS, evictions);
      expect_that(ways[0] < 0 && ways[1] >= 0 && ways[2] >= 0,
                  $sformatf("case 5: ACK of A %0d cycles after C: set %0d reads %h, ways of A %0d, B %0d, C %0d",
                            4 + k, set, result, ways[0], ways[1], ways[2]));
      expect_that(64'(deletes) + 64'(evictions) == deletes_before + evictions_before + 1,
                  $sformatf("case 5: ACK of A %0d cycles after C: %0d deletes and %0d evictions added, expected one in all",
                            4 + k, 64'(deletes) - deletes_before, 64'(evictions) - evictions_before));
      if (received.exists(int'(cookie_a)) && received[int'(cookie_a)].fst_hit && evictions > evictions_before)
        window_hits++;
      model.counters[CNT_FST_DELETES] = deletes;
      model.counters[CNT_EVICTIONS] = evictions;
      model.counters[CNT_FST_INSERTS]++;
      write_register(REG_AGE_TICK, AGE_TICK_DEFAULT);
    end
    $display("case 5: %0d of 12 offsets had the ACK hit A and C evict A before the delete", window_hits);
    expect_that(window_hits > 0, "case 5: no offset put C's eviction between the probe and the delete of A");

    // two SYNs of one flow in flight together, into a set with one other flow, then into a full set
    for (int g = 0; g < 8; g++) begin
      header_t others[2];
      header_t syn;
      int filled;
      filled = g < 5 ? 1 : 2;
      syn = header_in_free_set(make_header(reference_vpc[1], 32'hAC81_0001 + 32'(g), reference_prefix(1) | 32'd50, 8'd6,
                                           16'd0, 16'd22, TCP_SYN, 1'b1, 32'h8100_0000), 16'(30000 + 1000 * g));
      set = model.fst_set(syn);
      for (int o = 0; o < filled; o++) begin
        others[o] = header_in_set(make_header(reference_vpc[0], 32'hAC81_0101 + 32'(o), reference_prefix(0) | 32'd51,
                                              8'd17, 16'd0, 16'd53, 8'h00, 1'b0, 32'h8100_0001), set,
                                  16'(30000 + 1000 * g + 100 * o));
        lookup_one(others[o], entry);
        fst_barrier(others[o]);
      end
      prepare_header(syn);
      sync_fst_counters();
      manual_fst_next = 1;
      void'(queue_header(syn));
      while (send_queue.size() > 0 || hdr_valid)
        @(negedge clk);
      wait_cycles(g % 5);
      manual_fst_next = 1;
      twin_next = 1;
      void'(queue_header(syn));
      wait_drain();
      keys[0] = flow_key(syn);
      keys[1] = flow_key(others[0]);
      keys[2] = filled > 1 ? flow_key(others[1]) : 128'd0;
      read_set(set, keys, ways, result);
      expect_that(ways[0] >= 0, $sformatf("case 5: two SYNs %0d cycles apart leave no copy in set %0d", g % 5, set));
      if (filled == 1)
        expect_that(ways[1] >= 0, $sformatf("case 5: two SYNs %0d cycles apart evict the other flow of set %0d", g % 5, set));
      else
        expect_that(ways[1] >= 0 || ways[2] >= 0,
                    $sformatf("case 5: two SYNs %0d cycles apart evict both other flows of a full set %0d", g % 5, set));
      sync_fst_counters();

      header = syn;
      header.tcp_flags = TCP_ACK;
      lookup_one(header, entry);
      expect_that(entry.fst_hit && entry.fst_delete, "case 5: the final ACK does not hit");
      fst_barrier(header);
      read_set(set, keys, ways, result);
      expect_that(ways[0] < 0, $sformatf("case 5: set %0d still holds the flow after its final ACK: %h", set, result));
      sync_fst_counters();
    end
    check_counters("case 5");
  endtask

  // CASE 6: TABLE COMMAND CUT OFF BY A RESET OF ONE DOMAIN
  task automatic feed_deep_walks(ref bit feeding, input int first);
    for (int i = first; feeding; i++) begin
      void'(queue_header(deep_header(i)));
      while (send_queue.size() > 1 && feeding)
        @(negedge clk);
    end
  endtask

  // Issues a trie write without waiting for it and returns once TABLE_CMD has its response.
  task automatic start_trie_write(int bank, int row, bit [127:0] data, output int log_index);
    write_register(REG_TABLE_ADDR, {12'd0, 4'(TABLE_TRIE0 + bank), 8'd0, 8'(row)});
    for (int i = 0; i < 4; i++) begin
      write_register(REG_TABLE_DATA0 + 16'(4 * i), data[32 * i +: 32]);
      data_cache[i] = data[32 * i +: 32];
      data_cache_valid[i] = 1;
    end
    write_log.push_back('{issue: cycle, done: -1, table_id: TABLE_TRIE0 + bank, row: row,
                          old_data: model.table_row(TABLE_TRIE0 + bank, row)});
    log_index = write_log.size() - 1;
    model.table_write(TABLE_TRIE0 + bank, row, 256'(data));
    write_register(REG_TABLE_CMD, 32'h2);
  endtask

  // A write to a table register right after an AXI4-Lite reset may be refused while the command cut off
  // by the reset still runs. It is then repeated once STATUS.TABLE_BUSY reads 0.
  task automatic write_after_reset(bit [15:0] address, bit [31:0] data, input string where);
    bit [1:0] response;
    bit [31:0] status;
    axil_write(address, data, 4'hF, response);
    if (response == 2'b10) begin
      for (int polls = 0; polls < 400; polls++) begin
        read_register(REG_STATUS, status);
        if (!status[2])
          break;
      end
      axil_write(address, data, 4'hF, response);
    end
    if (response !== 2'b00)
      fail($sformatf("%s: write of %h to %h after the reset gets response %0d", where, data, address, response));
  endtask

  task automatic review_command_reset();
    bit feeding;
    int log_index;
    bit [127:0] data;
    bit [255:0] back;
    bit [31:0] status;

    bring_up();
    write_reference_rules();
    setup_deep_walks();
    if (!model.bucket_written[0][0] || model.bucket[0][0] == '0)
      table_write(TABLE_BUCKET0, 0, 256'({5'h0A, 1'b0, 1'b0, 49'h1_2345_6789_ABCD, 8'hA5}));
    enable(1);

    // core reset alone while a trie write waits behind walks
    for (int offset = 0; offset < 6; offset++) begin
      int bank;
      int row;
      bank = offset % 2;
      row = 160 + offset;
      data = {random32(), random32(), random32(), random32()};
      prepare_header(deep_header(0));
      feeding = 1;
      fork
        feed_deep_walks(feeding, 1000 * offset);
        begin
          wait_cycles(150);
          start_trie_write(bank, row, data, log_index);
          wait_cycles(offset);
          @(negedge clk);
          rst_n = 1'b0;
          feeding = 0;
          wait_cycles(12);
          rst_n = 1'b1;
        end
      join
      send_queue.delete();
      wait_table_idle();
      write_log[log_index].done = cycle;
      table_read(TABLE_TRIE0 + bank, row, back);
      wait_core_ready();
      wait_drain();
    end

    // AXI4-Lite reset alone while a trie write waits behind walks, then a new write and a read
    for (int offset = 0; offset < 12; offset++) begin
      int bank;
      int row;
      int new_row;
      bit [127:0] new_data;
      bank = offset % 2;
      row = 170 + offset;
      new_row = 200 + offset;
      data = {random32(), random32(), random32(), random32()};
      new_data = {random32(), random32(), random32(), random32()};
      prepare_header(deep_header(0));
      enable(1);
      feeding = 1;
      fork
        feed_deep_walks(feeding, 20000 + 1000 * offset);
        begin
          wait_cycles(150 + offset);
          start_trie_write(bank, row, data, log_index);
          wait_cycles(offset % 4);
          @(negedge clk);
          axil_rst_n = 1'b0;
          feeding = 0;
          wait_cycles(offset < 8 ? 8 : 9 + offset % 3);
          axil_rst_n = 1'b1;
        end
      join
      data_cache_reset();

      // TABLE_ADDR is back at bucket table 0 row 0, so a read command needs one write and can meet the
      // late done of the cut-off write
      if (offset < 8) begin
        bit [255:0] expected;
        bit [31:0] word;
        expected = model.table_row(TABLE_BUCKET0, 0);
        write_after_reset(REG_TABLE_CMD, 32'h1, "case 6");
        wait_table_idle();
        for (int i = 0; i < 2; i++) begin
          read_register(REG_TABLE_DATA0 + 16'(4 * i), word);
          if (word !== expected[32 * i +: 32])
            fail($sformatf("case 6: TABLE_DATA%0d reads %h after a read issued right after the AXI4-Lite reset (offset %0d), expected %h",
                           i, word, offset, expected[32 * i +: 32]));
        end
        data_cache_valid = '{default: 0};
      end

      // the new command, in the first cycles after the release or after TABLE_BUSY has cleared
      if (offset % 2 == 1)
        for (int polls = 0; polls < 400; polls++) begin
          read_register(REG_STATUS, status);
          if (!status[2])
            break;
        end
      write_after_reset(REG_TABLE_ADDR, {12'd0, 4'(TABLE_TRIE0 + 1 - bank), 8'd0, 8'(new_row)}, "case 6");
      for (int i = 0; i < 4; i++) begin
        write_after_reset(REG_TABLE_DATA0 + 16'(4 * i), new_data[32 * i +: 32], "case 6");
        data_cache[i] = new_data[32 * i +: 32];
      end
      write_log.push_back('{issue: cycle, done: -1, table_id: TABLE_TRIE0 + 1 - bank, row: new_row,
                            old_data: model.table_row(TABLE_TRIE0 + 1 - bank, new_row)});
      model.table_write(TABLE_TRIE0 + 1 - bank, new_row, 256'(new_data));
      write_after_reset(REG_TABLE_CMD, 32'h2, "case 6");
      wait_table_idle();
      write_log[write_log.size() - 1].done = cycle;
      write_log[log_index].done = cycle;

      // a read straight after must get its own row, then both rows read back
      table_read(TABLE_TRIE0, 0, back);
      table_read(TABLE_TRIE0 + 1 - bank, new_row, back);
      table_read(TABLE_TRIE0 + bank, row, back);
      enable(1);
      wait_drain();
    end
    check_counters("case 6");
  endtask

  // CASE 7: LATE DONE OF A COMMAND CUT OFF BY AN AXI4-LITE RESET
  // Eight walker headers arrive together after a pause, so the four walks that start at once hold every
  // trie slot for about 16 cycles. A trie read is issued behind them, and the AXI4-Lite reset is sampled
  // at the clk edge that passes it to the core, the latest edge at which the command is still cut off.
  // A read of bucket table 0 row 0 offered during the reset is then taken at the first axil_clk edge
  // that allows it. Its data must be its own, whenever the trie read finishes.
  task automatic review_late_done();
    bit [255:0] bucket_data;
    bit [255:0] trie_data;
    longint earliest;
    longint latest;
    int trie_row;

    bring_up();
    write_reference_rules();
    setup_deep_walks();
    if (!model.bucket_written[0][0] || model.bucket[0][0] == '0)
      table_write(TABLE_BUCKET0, 0, 256'({5'h0A, 1'b0, 1'b0, 49'h1_2345_6789_ABCD, 8'hA5}));
    bucket_data = model.table_row(TABLE_BUCKET0, 0);
    trie_row = 255;
    while (model.trie_written[0][trie_row])
      trie_row--;
    trie_data = {128'd0, random32(), random32(), random32(), random32()};
    table_write(TABLE_TRIE0, trie_row, trie_data);
    prepare_header(deep_header(0));
    earliest = -1;
    latest = -1;

    for (int offset = 0; offset < 16; offset++) begin
      bit [31:0] word;
      bit [31:0] status;
      bit aw_taken;
      bit w_taken;
      longint first_accept;
      longint handshake;
      int accepted_before;

      enable(1);
      write_register(REG_TABLE_ADDR, {12'd0, 4'(TABLE_TRIE0), 8'd0, 8'(trie_row)});
      wait_drain();
      wait_cycles(40);

      // the burst, and TABLE_CMD by hand from the first header on
      accepted_before = headers_accepted;
      for (int i = 0; i < 8; i++)
        void'(queue_header(deep_header(50000 + 100 * offset + i)));
      while (headers_accepted == accepted_before)
        @(negedge clk);
      first_accept = cycle;
      wait_cycles(offset);
      axil_align();
      axil_awaddr = REG_TABLE_CMD;
      axil_wdata = 32'h1;
      axil_wstrb = 4'hF;
      axil_awvalid = 1'b1;
      axil_wvalid = 1'b1;
      axil_bready = 1'b0;
      do
        @(negedge clk);
      while (!(aw_fire && w_fire));
      handshake = cycle;
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;

      // The slave carries the write out at the next axil_clk edge and issues the command at the one after.
      wait_cycles(3);
      axil_rst_n = 1'b0;
      wait_cycles(8);
      axil_rst_n = 1'b1;
      data_cache_reset();
      model.age_timeout = 8'h78;

      // the bucket read, offered from the release until taken
      axil_awaddr = REG_TABLE_CMD;
      axil_wdata = 32'h1;
      axil_awvalid = 1'b1;
      axil_wvalid = 1'b1;
      aw_taken = 0;
      w_taken = 0;
      while (!(aw_taken && w_taken)) begin
        @(negedge clk);
        if (aw_fire) begin
          aw_taken = 1;
          axil_awvalid = 1'b0;
        end
        if (w_fire) begin
          w_taken = 1;
          axil_wvalid = 1'b0;
        end
        if (cycle > handshake + 60) begin
          fail($sformatf("case 7: TABLE_CMD after the AXI4-Lite reset is not taken (offset %0d)", offset));
          break;
        end
      end
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_bready = 1'b1;
      while (!b_fire && cycle <= handshake + 80)
        @(negedge clk);
      axil_bready = 1'b0;
      if (!b_fire || b_resp !== 2'b00)
        fail($sformatf("case 7: TABLE_CMD after the AXI4-Lite reset gets no OKAY response (offset %0d)", offset));
      wait_table_idle();
      for (int i = 0; i < 2; i++) begin
        read_register(REG_TABLE_DATA0 + 16'(4 * i), word);
        data_cache[i] = word;
        if (word !== bucket_data[32 * i +: 32])
          fail($sformatf("case 7: TABLE_DATA%0d reads %h after a bucket read issued while a cut-off trie read was still owed (offset %0d), expected %h",
                         i, word, offset, bucket_data[32 * i +: 32]));
      end
      if (earliest < 0)
        earliest = handshake - first_accept;
      latest = handshake - first_accept;
    end
    enable(1);
    wait_drain();
    $display("case 7: TABLE_CMD taken %0d to %0d clk cycles after the first header of the burst", earliest, latest);
    check_counters("case 7");
  endtask

  // ID
  task automatic test_id();
    bit [31:0] value;

    reset_both();
    read_register(REG_ID, value);
    expect_that(value == ID_VALUE && value[31:16] == ID_BLOCK && value[15:0] == ID_REVISION,
                $sformatf("ID reads %h, expected block %h and revision %0d", value, ID_BLOCK, ID_REVISION));
    wait_core_ready();
    enable(1);
    for (int low = 1; low < 4; low++)
      expect_register(REG_ID | 16'(low), ID_VALUE);

    // refused writes with every strobe pattern change nothing
    write_register(REG_AGE_TIMEOUT, 32'h0000_0033);
    write_register(REG_TABLE_ADDR, 32'h0003_0011);
    for (int strobe = 0; strobe < 16; strobe++) begin
      write_register(REG_ID | 16'(strobe % 4), ~ID_VALUE ^ 32'(strobe), 2'b10, 4'(strobe));
      expect_register(REG_ID, ID_VALUE);
    end
    expect_register(REG_AGE_TIMEOUT, 32'h0000_0033);
    expect_register(REG_TABLE_ADDR, 32'h0003_0011);
    expect_register(REG_CONTROL, 32'h1);

    // each reset alone
    @(negedge clk);
    axil_rst_n = 1'b0;
    wait_cycles(8);
    axil_rst_n = 1'b1;
    data_cache_reset();
    model.age_timeout = AGE_TIMEOUT_DEFAULT[7:0];
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_AGE_TIMEOUT, AGE_TIMEOUT_DEFAULT);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    model.core_reset();
    expect_register(REG_ID, ID_VALUE);
    wait_core_ready();
    write_register(REG_ID, 32'h0, 2'b10);
    expect_register(REG_ID, ID_VALUE);
  endtask

  // AGING TURNED OFF
  // Six cases, each from a reset of both domains. +test=aging runs them all, or one with +case=N.
  // The aging flows are TCP flows inserted by a SYN and probed with SYN and ACK, which never inserts
  // or deletes, so that only the sweep changes the FST while the probes run.
  header_t   age_flows[$];
  int        age_sets[$];
  header_t   age_walkers[$];
  bit [15:0] age_cookies[$];
  int        age_flow_of[$];   // index into age_flows, -1 for a walk of another flow

  task automatic test_aging();
    int only;
    only = 0;
    void'($value$plusargs("case=%d", only));
    if (only < 0 || only > 6)
      fail($sformatf("bench: no aging case %0d", only));
    for (int number = 1; number <= 6; number++)
      if (only == 0 || only == number) begin
        int errors_before;
        wait_drain();
        errors_before = errors;
        age_cookies.delete();
        age_flow_of.delete();
        case (number)
          1: aging_in_traffic();
          2: aging_sweep();
          3: aging_write_in_flight();
          4: aging_wrapped();
          5: aging_axil_reset();
          default: aging_upper_bits();
        endcase
        wait_drain();
        $display("aging case %0d: %0d errors", number, errors - errors_before);
      end
  endtask

  function automatic header_t age_probe(header_t flow);
    header_t header;
    header = flow;
    header.tcp_flags = TCP_SYN | TCP_ACK;
    return header;
  endfunction

  task automatic insert_flow(header_t header);
    entry_t entry;
    lookup_one(header, entry);
    expect_that(entry.fst_insert, $sformatf("bench: flow of FST set %0d not inserted", model.fst_set(header)));
    fst_barrier(header);
  endtask

  // Pairs of flows in both ways of free FST sets, all inserted at one stamp.
  task automatic insert_age_pairs(int pairs, bit [15:0] first_port);
    age_flows.delete();
    age_sets.delete();
    for (int p = 0; p < pairs; p++)
      insert_age_pair(p, first_port);
  endtask

  // Pair p goes into ways 0 and 1 of a free FST set at the current stamp, as flows 2p and 2p + 1.
  task automatic insert_age_pair(int p, bit [15:0] first_port);
    header_t first;
    header_t second;
    int set;
    first = header_in_free_set(make_header(reference_vpc[p % 2], 32'hAC90_0001 + 32'(p),
                                           reference_prefix(p % 2) | 32'd20, 8'd6, 16'd0, 16'd443, TCP_SYN,
                                           1'(p % 2), 32'h9000_0000 + 32'(p)), first_port + 16'(500 * p));
    set = model.fst_set(first);
    second = header_in_set(make_header(reference_vpc[1 - p % 2], 32'hAC90_0101 + 32'(p),
                                       reference_prefix(1 - p % 2) | 32'd21, 8'd6, 16'd0, 16'd80, TCP_SYN,
                                       1'(1 - p % 2), 32'h9000_0100 + 32'(p)), set, first_port + 16'(500 * p));
    insert_flow(first);
    insert_flow(second);
    expect_that(model.fst_find(flow_key(first), 8'(set)) == 0 && model.fst_find(flow_key(second), 8'(set)) == 1,
                $sformatf("bench: FST set %0d does not hold the pair in ways 0 and 1", set));
    age_flows.push_back(first);
    age_flows.push_back(second);
    age_sets.push_back(set);
  endtask

  task automatic prepare_age_walkers();
    age_walkers.delete();
    for (int i = 0; i < 16; i++) begin
      header_t header;
      header = walker_header(60000 + i);
      prepare_header(header);
      age_walkers.push_back(header);
    end
  endtask

  // Probes of the aging flows, with a walk of another flow after every two, back to back until
  // feeding is cleared.
  task automatic feed_age_probes(ref bit feeding);
    for (int i = 0; feeding; i++) begin
      header_t header;
      int flow;
      flow = -1;
      if (i % 3 == 2)
        header = age_walkers[(i / 3) % age_walkers.size()];
      else begin
        flow = random_below(age_flows.size());
        header = age_probe(age_flows[flow]);
      end
      age_cookies.push_back(queue_header(header));
      age_flow_of.push_back(flow);
      while (send_queue.size() > 1 && feeding)
        @(negedge clk);
    end
  endtask

  // Outcomes of the probes of aging flows queued from index first up to index last.
  function automatic void age_tally(int first, int last, output int hits, output int expired, output int misses);
    hits = 0;
    expired = 0;
    misses = 0;
    for (int i = first; i < last && i < age_cookies.size(); i++) begin
      entry_t entry;
      if (age_flow_of[i] < 0 || !received.exists(int'(age_cookies[i])))
        continue;
      entry = received[int'(age_cookies[i])];
      if (entry.fst_hit)
        hits++;
      else if (entry.fst_expired)
        expired++;
      else
        misses++;
    end
  endfunction

  // A flow that missed has been swept, so no later probe of it may find it.
  function automatic void check_age_order(string where);
    bit gone[int];
    for (int i = 0; i < age_cookies.size(); i++) begin
      entry_t entry;
      int flow;
      flow = age_flow_of[i];
      if (flow < 0 || !received.exists(int'(age_cookies[i])))
        continue;
      entry = received[int'(age_cookies[i])];
      if (!entry.fst_hit && !entry.fst_expired)
        gone[flow] = 1;
      else if (gone.exists(flow))
        fail($sformatf("%s: probe %h of flow %0d finds its way after an earlier probe missed it", where,
                       age_cookies[i], flow));
    end
  endfunction

  // Reads back the result rows of the pair sets and takes the ways that the sweep cleared into the
  // model and its FST_SWEEPS count. Both ways of a pair share stamp and generation, so one sweep step
  // clears both or neither.
  task automatic take_sweep_clears(string where);
    bit [255:0] data;
    bit [255:0] mask;
    bit [31:0] sweeps;
    foreach (age_sets[i]) begin
      int set;
      set = age_sets[i];
      table_read(TABLE_RESULT, set, data, 0);
      for (int w = 0; w < 2; w++)
        if (model.fst_result[set][32 * w + 31] && !data[32 * w + 31]) begin
          model.fst_result[set][32 * w + 31] = 1'b0;
          model.fst_half_known[w][set] = 0;
          model.counters[CNT_SWEEPS]++;
        end
      mask = model.table_known_mask(TABLE_RESULT, set);
      expect_that((data & mask) == (256'(model.fst_result[set]) & mask),
                  $sformatf("%s: FST set %0d reads %h, expected %h", where, set, data[63:0], model.fst_result[set]));
      expect_that(data[31] == data[63],
                  $sformatf("%s: one way of FST set %0d was cleared alone (%h), both have one stamp", where, set,
                            data[63:0]));
    end
    read_counter(CNT_SWEEPS, sweeps);
    expect_that(64'(sweeps) == model.counters[CNT_SWEEPS],
                $sformatf("%s: FST_SWEEPS reads %0d, the pair sets lost %0d ways", where, sweeps,
                          model.counters[CNT_SWEEPS]));
    model.counters[CNT_SWEEPS] = sweeps;
  endtask

  // Waits until FST_SWEEPS reaches the count of the model's sweep.
  task automatic wait_sweeps(string where);
    bit [31:0] sweeps;
    int polls;
    polls = 0;
    read_counter(CNT_SWEEPS, sweeps);
    while (64'(sweeps) != model.counters[CNT_SWEEPS] && polls < 100) begin
      wait_cycles(50);
      read_counter(CNT_SWEEPS, sweeps);
      polls++;
    end
    expect_that(64'(sweeps) == model.counters[CNT_SWEEPS],
                $sformatf("%s: FST_SWEEPS reads %0d, expected %0d", where, sweeps, model.counters[CNT_SWEEPS]));
  endtask

  task automatic read_back_sets(int sets[$]);
    bit [255:0] data;
    foreach (sets[i])
      for (int t = TABLE_KEY0; t <= TABLE_RESULT; t++)
        table_read(t, sets[i], data);
  endtask

  // Pair p goes into ways 0 and 1 of the given free FST set, as flows 2p and 2p + 1.
  task automatic insert_age_pair_at(int p, int set, bit [15:0] first_port);
    header_t first;
    header_t second;
    first = header_in_set(make_header(reference_vpc[p % 2], 32'hAC90_0001 + 32'(p),
                                      reference_prefix(p % 2) | 32'd20, 8'd6, 16'd0, 16'd443, TCP_SYN,
                                      1'(p % 2), 32'h9000_0000 + 32'(p)), set, first_port + 16'(500 * p));
    second = header_in_set(make_header(reference_vpc[1 - p % 2], 32'hAC90_0101 + 32'(p),
                                       reference_prefix(1 - p % 2) | 32'd21, 8'd6, 16'd0, 16'd80, TCP_SYN,
                                       1'(1 - p % 2), 32'h9000_0100 + 32'(p)), set, first_port + 16'(500 * p));
    insert_flow(first);
    insert_flow(second);
    expect_that(model.fst_find(flow_key(first), 8'(set)) == 0 && model.fst_find(flow_key(second), 8'(set)) == 1,
                $sformatf("bench: FST set %0d does not hold the pair in ways 0 and 1", set));
    age_flows.push_back(first);
    age_flows.push_back(second);
    age_sets.push_back(set);
  endtask

  // CASE 1: AGING TURNED OFF AND ON AGAIN IN MID-TRAFFIC
  // The entries grow older than the default timeout while AGE_TIMEOUT is 0 and hit throughout. The
  // default written back expires them at once. Written 0 again as soon as the sweep has cleared its
  // first pair set, it lets every way that is left hit again.
  task automatic aging_in_traffic();
    localparam int SET_SPACING = 64;   // between the four pair sets
    bit feeding;
    int marks[5];
    int hits;
    int expired;
    int misses;
    bit [31:0] sweeps;
    bit [7:0] insert_stamp;
    int first_set;
    int polls;
    longint polled;
    longint last_empty;
    longint default_cycles;

    bring_up();
    setup_reference(2);
    write_register(REG_AGE_TIMEOUT, 32'd16);
    model.age_timeout = 8'd16;
    enable(1);
    age_flows.delete();
    age_sets.delete();
    first_set = random_below(SET_SPACING);
    for (int p = 0; p < 4; p++)
      insert_age_pair_at(p, first_set + SET_SPACING * p, 16'd1000);
    prepare_age_walkers();
    insert_stamp = model.age_stamp;

    feeding = 1;
    fork
      feed_age_probes(feeding);
      begin
        wait_cycles(200);
        open_age_window(8'd0);
        write_register(REG_AGE_TIMEOUT, 32'd0);
        advance_stamp(600);
        expect_that(8'(model.age_stamp - insert_stamp) > AGE_TIMEOUT_DEFAULT[7:0],
                    "bench: case 1 entries are not older than the default timeout");
        marks[0] = age_cookies.size();
        wait_cycles(1500);
        read_counter(CNT_SWEEPS, sweeps);
        expect_that(sweeps == 0, $sformatf("case 1: %0d ways swept while AGE_TIMEOUT was 0", sweeps));
        marks[1] = age_cookies.size();
        wait_cycles(40);

        sweep_may_clear = 1;
        last_empty = cycle;
        open_age_window(AGE_TIMEOUT_DEFAULT[7:0]);
        write_register(REG_AGE_TIMEOUT, AGE_TIMEOUT_DEFAULT);
        marks[2] = age_cookies.size();
        wait_cycles(40);
        marks[3] = age_cookies.size();

        // 0 again after the first clear
        polls = 0;
        do begin
          polled = cycle;
          read_counter(CNT_SWEEPS, sweeps);
          if (sweeps == 0)
            last_empty = polled;
          polls++;
        end while (sweeps == 0 && polls < 200);
        open_age_window(8'd0);
        write_register(REG_AGE_TIMEOUT, 32'd0);
        default_cycles = cycle - last_empty;
        marks[4] = age_cookies.size();
        wait_cycles(1500);
        feeding = 0;
      end
    join
    wait_drain();
    take_sweep_clears("case 1");
    sweep_may_clear = 0;

    // The sweep visits at most one set per cycle and the pair sets lie 64 apart, so with 0 in force
    // again within 128 cycles of the last read of FST_SWEEPS at 0, at least one pair set is never visited
    // under the default.
    expect_that(sweeps != 0, $sformatf("case 1: the sweep clears no pair set with AGE_TIMEOUT %0d", AGE_TIMEOUT_DEFAULT));
    expect_that(default_cycles < 2 * SET_SPACING,
                $sformatf("bench: case 1 writes 0 again %0d cycles after FST_SWEEPS last read 0", default_cycles));
    expect_that(model.fst_valid_ways() > 0, "case 1: the sweep leaves no way to hit again with AGE_TIMEOUT 0");
    $display("case 1: pair sets %p, 0 written again %0d cycles after FST_SWEEPS last read 0, %0d ways swept",
             age_sets, default_cycles, age_flows.size() - model.fst_valid_ways());

    age_tally(marks[0], marks[1], hits, expired, misses);
    expect_that(hits > 0 && expired == 0 && misses == 0,
                $sformatf("case 1: with AGE_TIMEOUT 0 and entries %0d ticks old, %0d hits, %0d expired, %0d misses",
                          8'(model.age_stamp - insert_stamp), hits, expired, misses));
    age_tally(marks[2], marks[3], hits, expired, misses);
    $display("case 1: after AGE_TIMEOUT %0d, %0d hits, %0d expired, %0d misses", AGE_TIMEOUT_DEFAULT, hits, expired,
             misses);
    expect_that(hits == 0 && expired > 0, "case 1: the entries are not expired at once by the default timeout");
    age_tally(marks[4], age_cookies.size(), hits, expired, misses);
    $display("case 1: after AGE_TIMEOUT 0 again, %0d hits, %0d expired, %0d misses, %0d of %0d ways left", hits,
             expired, misses, model.fst_valid_ways(), age_flows.size());
    expect_that(expired == 0 && hits > 0, "case 1: the ways left do not hit again with AGE_TIMEOUT 0");
    for (int f = 0; f < age_flows.size(); f++)
      if (model.fst_find(flow_key(age_flows[f]), 8'(age_sets[f / 2])) >= 0) begin
        int flow_hits;
        int flow_others;
        flow_hits = 0;
        flow_others = 0;
        for (int i = marks[4]; i < age_cookies.size(); i++) begin
          entry_t entry;
          if (age_flow_of[i] != f || !received.exists(int'(age_cookies[i])))
            continue;
          entry = received[int'(age_cookies[i])];
          if (entry.fst_hit)
            flow_hits++;
          else
            flow_others++;
        end
        expect_that(flow_hits > 0 && flow_others == 0,
                    $sformatf("case 1: flow %0d, left in FST set %0d, has %0d hits and %0d other outcomes with AGE_TIMEOUT 0 again",
                              f, age_sets[f / 2], flow_hits, flow_others));
      end
    check_age_order("case 1");

    // aging stays off with every way the model now knows
    feeding = 1;
    fork
      feed_age_probes(feeding);
      begin
        wait_cycles(600);
        feeding = 0;
      end
    join
    wait_drain();
    check_counters("case 1 off");

    // the default clears what is left
    write_register(REG_AGE_TIMEOUT, AGE_TIMEOUT_DEFAULT);
    model.age_timeout = AGE_TIMEOUT_DEFAULT[7:0];
    void'(model.fst_sweep());
    wait_sweeps("case 1 on");
    foreach (age_sets[i])
      expect_fst_empty_set(age_sets[i]);
    check_counters("case 1 on");
  endtask

  // CASE 2: SWEEP WITH AGE_TIMEOUT 0
  // Older-generation ways are cleared and ways of the current generation stay, whatever their age.
  // An insert into a full set still replaces the older way.
  task automatic aging_sweep();
    header_t older[$];
    header_t current[$];
    header_t mixed[4];
    header_t intruder;
    int sets[$];
    int intruder_set;
    int hits;
    bit [7:0] youngest;
    bit [15:0] cookies[$];
    bit [7:0] start_stamp;

    bring_up();
    setup_reference(2);
    write_register(REG_AGE_TIMEOUT, 32'd0);
    model.age_timeout = 8'd0;
    enable(1);
    start_stamp = model.age_stamp;

    // generation 0: two full sets and one set with way 0 alone
    for (int k = 0; k < 3; k++) begin
      header_t first;
      first = header_in_free_set(make_header(reference_vpc[k % 2], 32'hACA0_0001 + 32'(k),
                                             reference_prefix(k % 2) | 32'd30, 8'd6, 16'd0, 16'd443, TCP_SYN,
                                             1'(k % 2), 32'hA000_0000 + 32'(k)), 16'(2000 + 700 * k));
      insert_flow(first);
      older.push_back(first);
      sets.push_back(model.fst_set(first));
      if (k < 2) begin
        header_t second;
        second = header_in_set(make_header(reference_vpc[1 - k % 2], 32'hACA0_0101 + 32'(k),
                                           reference_prefix(1 - k % 2) | 32'd31, 8'd6, 16'd0, 16'd22, TCP_SYN,
                                           1'(1 - k % 2), 32'hA000_0100 + 32'(k)), model.fst_set(first),
                               16'(2000 + 700 * k));
        insert_flow(second);
        older.push_back(second);
      end
    end
    advance_stamp(320);

    // the bump leaves generation 0 older, and the sweep clears it
    generation_bump();
    void'(model.fst_sweep());
    wait_sweeps("case 2 bump");

    // generation 1: a full set with two stamps, a set with way 0 alone and a full set with one stamp
    for (int k = 0; k < 3; k++) begin
      header_t first;
      first = header_in_free_set(make_header(reference_vpc[k % 2], 32'hACA1_0001 + 32'(k),
                                             reference_prefix(k % 2) | 32'd32, 8'd6, 16'd0, 16'd443, TCP_SYN,
                                             1'(k % 2), 32'hA100_0000 + 32'(k)), 16'(9000 + 700 * k));
      insert_flow(first);
      current.push_back(first);
      sets.push_back(model.fst_set(first));
      if (k == 0)
        advance_stamp(40);
      if (k != 1) begin
        header_t second;
        second = header_in_set(make_header(reference_vpc[1 - k % 2], 32'hACA1_0101 + 32'(k),
                                           reference_prefix(1 - k % 2) | 32'd33, 8'd6, 16'd0, 16'd22, TCP_SYN,
                                           1'(1 - k % 2), 32'hA100_0100 + 32'(k)), model.fst_set(first),
                               16'(9000 + 700 * k));
        insert_flow(second);
        current.push_back(second);
      end
    end

    // two sets written by TABLE_CMD with one way of each generation, older in way 0 and in way 1
    for (int m = 0; m < 2; m++) begin
      bit [63:0] row;
      bit [7:0] stamp;
      int set;
      mixed[2 * m] = header_in_free_set(make_header(reference_vpc[0], 32'hACA2_0001 + 32'(m),
                                                    reference_prefix(0) | 32'd34, 8'd6, 16'd0, 16'd443, TCP_SYN,
                                                    1'b0, 32'hA200_0000 + 32'(m)), 16'(16000 + 700 * m));
      set = model.fst_set(mixed[2 * m]);
      mixed[2 * m + 1] = header_in_set(make_header(reference_vpc[1], 32'hACA2_0101 + 32'(m),
                                                   reference_prefix(1) | 32'd35, 8'd6, 16'd0, 16'd22, TCP_SYN,
                                                   1'b1, 32'hA200_0100 + 32'(m)), set, 16'(16000 + 700 * m));
      stamp = model.age_stamp - 8'd60;
      for (int w = 0; w < 2; w++) begin
        bit current_way;
        current_way = w != m;
        table_write(TABLE_KEY0 + w, set, 256'(flow_key(mixed[2 * m + w])));
        row[32 * w +: 32] = fst_half(1, mixed[2 * m + w].direction, stamp,
                                     current_way ? model.generation : model.generation - 8'd1,
                                     model.fst_result[model.fst_set(current[2])][10:0]);
      end
      table_write(TABLE_RESULT, set, 256'(row));
      sets.push_back(set);
    end

    // every way of the current generation grows older than the default timeout
    advance_stamp(520);
    youngest = 255;
    foreach (current[i]) begin
      int set;
      int way;
      set = model.fst_set(current[i]);
      way = model.fst_find(flow_key(current[i]), 8'(set));
      if (8'(model.age_stamp - model.fst_result[set][32 * way + 22 +: 8]) < youngest)
        youngest = 8'(model.age_stamp - model.fst_result[set][32 * way + 22 +: 8]);
    end
    $display("case 2: ways of the current generation %0d ticks old or more", youngest);
    expect_that(youngest > AGE_TIMEOUT_DEFAULT[7:0], "bench: case 2 entry not older than the default timeout");
    void'(model.fst_sweep());
    wait_sweeps("case 2 older generation");
    wait_cycles(1500);
    check_counters("case 2 after the sweep");
    read_back_sets(sets);

    // the current generation hits, the older one misses
    foreach (current[i])
      cookies.push_back(queue_header(age_probe(current[i])));
    foreach (mixed[i])
      cookies.push_back(queue_header(age_probe(mixed[i])));
    foreach (older[i])
      cookies.push_back(queue_header(age_probe(older[i])));
    wait_drain();
    hits = 0;
    foreach (cookies[i])
      if (received.exists(int'(cookies[i])) && received[int'(cookies[i])].fst_hit)
        hits++;
    expect_that(hits == current.size() + 2,
                $sformatf("case 2: %0d probes hit with AGE_TIMEOUT 0, expected %0d", hits, current.size() + 2));

    // an insert into the full set with two stamps replaces its older way
    intruder = header_in_set(make_header(reference_vpc[1], 32'hACA3_0001, reference_prefix(1) | 32'd36, 8'd6,
                                         16'd0, 16'd443, TCP_SYN, 1'b1, 32'hA300_0000),
                             model.fst_set(current[0]), 16'd23000);
    intruder_set = model.fst_set(intruder);
    insert_flow(intruder);
    expect_that(model.fst_find(flow_key(intruder), 8'(intruder_set)) == 0 &&
                model.fst_find(flow_key(current[1]), 8'(intruder_set)) == 1,
                "bench: case 2 insert does not replace the older way");
    check_counters("case 2 insert");
    cookies.delete();
    cookies.push_back(queue_header(age_probe(current[0])));
    cookies.push_back(queue_header(age_probe(current[1])));
    cookies.push_back(queue_header(age_probe(intruder)));
    wait_drain();

    // a nonzero value clears every old way, and the new entry stays
    write_register(REG_AGE_TIMEOUT, AGE_TIMEOUT_DEFAULT);
    model.age_timeout = AGE_TIMEOUT_DEFAULT[7:0];
    void'(model.fst_sweep());
    wait_sweeps("case 2 aging on");
    read_back_sets(sets);
    expect_that(model.fst_valid_ways() == 1, "bench: case 2 leaves other ways than the new entry");
    check_counters("case 2 aging on");
    expect_that(8'(model.age_stamp - start_stamp) < 8'd250, "bench: case 2 age stamp wrapped");
  endtask

  // CASE 3: AGE_TIMEOUT WRITTEN WHILE PROBES ARE IN FLIGHT
  // Entries about 40 ticks old meet AGE_TIMEOUT going from 0 to 16 and back to 0 at eight offsets from the
  // start of the probes. Each probe takes the old or the new value, and the scoreboard holds every
  // header taken from the edge at which bvalid rises to the new one.
  task automatic aging_write_in_flight();
    bit feeding;
    int expired_total;
    int hits_after;
    bit [7:0] insert_stamp;

    bring_up();
    setup_reference(2);
    enable(1);
    insert_age_pairs(6, 16'd20000);
    prepare_age_walkers();
    insert_stamp = model.age_stamp;
    write_register(REG_AGE_TIMEOUT, 32'd0);
    model.age_timeout = 8'd0;
    advance_stamp(160);
    $display("case 3: entries %0d ticks old", 8'(model.age_stamp - insert_stamp));
    expect_that(8'(model.age_stamp - insert_stamp) >= 8'd16, "bench: case 3 entries are younger than 16 ticks");

    // several sweep passes with aging off leave every way
    wait_cycles(800);
    read_back_sets(age_sets);

    expired_total = 0;
    hits_after = 0;
    for (int offset = 0; offset < 8; offset++) begin
      int marks[2];
      int hits;
      int expired;
      int misses;
      feeding = 1;
      fork
        feed_age_probes(feeding);
        begin
          marks[0] = age_cookies.size();
          wait_cycles(20 + offset);
          sweep_may_clear = 1;
          open_age_window(8'd16);
          write_register(REG_AGE_TIMEOUT, 32'd16);
          wait_cycles(offset % 3);
          open_age_window(8'd0);
          write_register(REG_AGE_TIMEOUT, 32'd0);
          marks[1] = age_cookies.size();
          wait_cycles(60);
          feeding = 0;
        end
      join
      wait_drain();
      take_sweep_clears($sformatf("case 3 offset %0d", offset));
      sweep_may_clear = 0;
      age_tally(marks[0], marks[1], hits, expired, misses);
      expired_total += expired;
      age_tally(marks[1], age_cookies.size(), hits, expired, misses);
      hits_after += hits;
    end
    $display("case 3: %0d probes expired around the writes, %0d hits after them, %0d of %0d ways left", expired_total,
             hits_after, model.fst_valid_ways(), age_flows.size());
    expect_that(expired_total > 0, "case 3: no probe took AGE_TIMEOUT 16");
    expect_that(hits_after > 0, "case 3: no probe hit after AGE_TIMEOUT returned to 0");
    check_age_order("case 3");
    check_counters("case 3");
  endtask

  // Runs the age stamp with advance_stamp and adds the ticks that passed. A step of under 1000 cycles,
  // at four cycles per tick, passes fewer than 256 ticks, so the difference of the stamps counts them all.
  task automatic count_ticks(int cycles, inout int ticks);
    bit [7:0] start_stamp;
    longint start;
    start_stamp = model.age_stamp;
    start = cycle;
    advance_stamp(cycles);
    expect_that(cycle - start < 1000, $sformatf("bench: %0d cycles in one step of the age stamp", cycle - start));
    ticks += int'(8'(model.age_stamp - start_stamp));
  endtask

  // Age modulo 256 of pair p, whose two ways share one stamp.
  function automatic int pair_age(int p);
    return int'(8'(model.age_stamp - model.fst_result[age_sets[p]][29:22]));
  endfunction

  // Outcomes of the probes of the listed pairs queued from index first up to index last.
  function automatic void pair_tally(int pairs[$], int first, int last, output int hits, output int expired,
                                     output int misses);
    hits = 0;
    expired = 0;
    misses = 0;
    for (int i = first; i < last && i < age_cookies.size(); i++) begin
      entry_t entry;
      bit listed;
      if (age_flow_of[i] < 0 || !received.exists(int'(age_cookies[i])))
        continue;
      listed = 0;
      foreach (pairs[p])
        if (age_flow_of[i] / 2 == pairs[p])
          listed = 1;
      if (!listed)
        continue;
      entry = received[int'(age_cookies[i])];
      if (entry.fst_hit)
        hits++;
      else if (entry.fst_expired)
        expired++;
      else
        misses++;
    end
  endfunction

  // One probe of each flow of the listed pairs, queued behind the headers already waiting.
  task automatic probe_pairs(int pairs[$], output int hits, output int expired, output int misses);
    int first;
    first = age_cookies.size();
    foreach (pairs[p])
      for (int flow = 2 * pairs[p]; flow < 2 * pairs[p] + 2; flow++) begin
        age_cookies.push_back(queue_header(age_probe(age_flows[flow])));
        age_flow_of.push_back(flow);
      end
    wait_drain();
    pair_tally(pairs, first, age_cookies.size(), hits, expired, misses);
  endtask

  // CASE 4: AGES MODULO 256 AFTER AGING WAS OFF FOR MORE THAN 256 TICKS
  // Four pairs are inserted at four stamps while AGE_TIMEOUT is 0, pair 0 more than 256 ticks before
  // the write that turns aging on again. The value written is the age of pair 2, which is then expired
  // at the limit and pair 1 above it. Pair 0 is the oldest but has the smallest age modulo 256, so it
  // hits with pair 3.
  task automatic aging_wrapped();
    int ticks;
    int ages[4];
    bit [7:0] timeout;
    int kept[$];
    int lost[$];
    int marks[3];
    int hits;
    int expired;
    int misses;
    bit feeding;
    bit [31:0] sweeps;

    bring_up();
    setup_reference(2);
    write_register(REG_AGE_TIMEOUT, 32'd0);
    model.age_timeout = 8'd0;
    enable(1);
    age_flows.delete();
    age_sets.delete();

    // four stamps, the first more than 256 ticks back
    ticks = 0;
    insert_age_pair(0, 16'd30000);
    count_ticks(420, ticks);
    insert_age_pair(1, 16'd30000);
    count_ticks(380, ticks);
    insert_age_pair(2, 16'd30000);
    count_ticks(40, ticks);
    insert_age_pair(3, 16'd30000);
    count_ticks(280, ticks);
    foreach (ages[p])
      ages[p] = pair_age(p);
    timeout = 8'(ages[2]);
    $display("case 4: pair 0 inserted %0d ticks ago, ages modulo 256 %0d, %0d, %0d and %0d, AGE_TIMEOUT %0d", ticks,
             ages[0], ages[1], ages[2], ages[3], timeout);
    expect_that(ticks >= 256 && ticks < 512 && ages[0] == ticks - 256,
                $sformatf("bench: case 4 pair 0 is %0d ticks old, age %0d", ticks, ages[0]));
    expect_that(ages[0] < ages[3] && ages[3] < ages[2] && ages[2] < ages[1],
                "bench: case 4 ages are not in the planned order");
    kept = '{0, 3};
    lost = '{1, 2};

    // aging off: the sweep clears nothing and every pair hits
    prepare_age_walkers();
    wait_cycles(600);
    read_counter(CNT_SWEEPS, sweeps);
    expect_that(sweeps == 0, $sformatf("case 4: %0d ways swept while AGE_TIMEOUT was 0", sweeps));
    read_back_sets(age_sets);

    // aging on again in mid-traffic
    feeding = 1;
    fork
      feed_age_probes(feeding);
      begin
        wait_cycles(200);
        marks[0] = age_cookies.size() - send_queue.size();
        sweep_may_clear = 1;
        open_age_window(timeout);
        write_register(REG_AGE_TIMEOUT, 32'(timeout));
        marks[1] = age_cookies.size();
        wait_cycles(400);
        feeding = 0;
      end
    join
    wait_drain();
    marks[2] = age_cookies.size();
    sweep_may_clear = 0;

    pair_tally('{0, 1, 2, 3}, 0, marks[0], hits, expired, misses);
    expect_that(hits > 0 && expired == 0 && misses == 0,
                $sformatf("case 4: with AGE_TIMEOUT 0, %0d hits, %0d expired, %0d misses", hits, expired, misses));
    pair_tally(kept, marks[1], marks[2], hits, expired, misses);
    $display("case 4: after AGE_TIMEOUT %0d, pairs 0 and 3 %0d hits, %0d expired, %0d misses", timeout, hits, expired,
             misses);
    expect_that(hits > 0 && expired == 0 && misses == 0,
                $sformatf("case 4: pairs 0 and 3, ages %0d and %0d, do not hit with AGE_TIMEOUT %0d", ages[0], ages[3],
                          timeout));
    foreach (lost[i]) begin
      pair_tally('{lost[i]}, marks[1], marks[2], hits, expired, misses);
      $display("case 4: after AGE_TIMEOUT %0d, pair %0d %0d hits, %0d expired, %0d misses", timeout, lost[i], hits,
               expired, misses);
      expect_that(hits == 0, $sformatf("case 4: pair %0d, age %0d, hits with AGE_TIMEOUT %0d", lost[i],
                                       ages[lost[i]], timeout));
    end
    pair_tally(lost, marks[1], marks[2], hits, expired, misses);
    expect_that(expired > 0, $sformatf("case 4: no probe of pairs 1 and 2 reports fst_expired with AGE_TIMEOUT %0d",
                                       timeout));
    check_age_order("case 4");

    // the sweep clears pairs 1 and 2 and leaves the others, and FST_SWEEPS counts them from the write on
    void'(model.fst_sweep());
    wait_sweeps("case 4 sweep");
    read_back_sets(age_sets);
    expect_that(model.fst_valid_ways() == 4, "bench: case 4 sweep leaves other ways than pairs 0 and 3");
    probe_pairs(kept, hits, expired, misses);
    expect_that(hits == 4, $sformatf("case 4: %0d of 4 probes of pairs 0 and 3 hit after the sweep", hits));
    probe_pairs(lost, hits, expired, misses);
    expect_that(misses == 4, $sformatf("case 4: %0d of 4 probes of pairs 1 and 2 miss after the sweep", misses));
    check_counters("case 4");
  endtask

  // CASE 5: AXI4-LITE RESET ALONE WITH AGING OFF
  // The reset returns AGE_TIMEOUT to 120 while probes are in flight, so aging is on again. Four pairs
  // older than 120 ticks are expired once CONTROL.ENABLE is set again, and two younger pairs still hit.
  // The probes of the old pairs are queued during the reset and ENABLE is the first write after it, so
  // that most of them reach the FST before the sweep reaches their sets.
  task automatic aging_axil_reset();
    int ticks;
    int old_pairs[$];
    int young_pairs[$];
    int first;
    int hits;
    int expired;
    int misses;
    bit feeding;
    bit [31:0] sweeps;

    bring_up();
    setup_reference(2);
    write_register(REG_AGE_TIMEOUT, 32'd0);
    model.age_timeout = 8'd0;
    enable(1);
    age_flows.delete();
    age_sets.delete();
    ticks = 0;
    for (int p = 0; p < 4; p++) begin
      insert_age_pair(p, 16'd26000);
      old_pairs.push_back(p);
    end
    count_ticks(640, ticks);
    for (int p = 4; p < 6; p++) begin
      insert_age_pair(p, 16'd26000);
      young_pairs.push_back(p);
    end
    count_ticks(40, ticks);
    $display("case 5: pairs 0 to 3 %0d ticks old, pairs 4 and 5 %0d ticks old", pair_age(0), pair_age(4));
    expect_that(pair_age(0) > int'(AGE_TIMEOUT_DEFAULT) && pair_age(4) < int'(AGE_TIMEOUT_DEFAULT),
                "bench: case 5 ages do not straddle the default timeout");

    // aging off: every pair hits and the sweep clears nothing
    prepare_age_walkers();
    probe_pairs(old_pairs, hits, expired, misses);
    expect_that(hits == 8, $sformatf("case 5: %0d of 8 probes of the old pairs hit with AGE_TIMEOUT 0", hits));
    read_counter(CNT_SWEEPS, sweeps);
    expect_that(sweeps == 0, $sformatf("case 5: %0d ways swept while AGE_TIMEOUT was 0", sweeps));

    // AXI4-Lite reset alone in mid-traffic
    feeding = 1;
    fork
      feed_age_probes(feeding);
      begin
        wait_cycles(100);
        sweep_may_clear = 1;
        open_age_window(AGE_TIMEOUT_DEFAULT[7:0]);
        @(negedge clk);
        axil_rst_n = 1'b0;
        feeding = 0;
        expect_that(pending.size() > 0, "bench: case 5 has no lookup in flight at the AXI4-Lite reset");
        wait_cycles(8);
      end
    join
    first = age_cookies.size();
    foreach (old_pairs[p])
      for (int flow = 2 * old_pairs[p]; flow < 2 * old_pairs[p] + 2; flow++) begin
        age_cookies.push_back(queue_header(age_probe(age_flows[flow])));
        age_flow_of.push_back(flow);
      end
    axil_rst_n = 1'b1;
    data_cache_reset();

    // ENABLE set again by the first access after the reset
    enable(1);
    wait_drain();
    model.age_timeout = AGE_TIMEOUT_DEFAULT[7:0];
    pair_tally(old_pairs, first, age_cookies.size(), hits, expired, misses);
    $display("case 5: after the reset, the old pairs %0d hits, %0d expired, %0d misses", hits, expired, misses);
    expect_that(hits == 0 && expired > 0,
                $sformatf("case 5: pairs %0d ticks old are not expired after the AXI4-Lite reset", pair_age(0)));
    probe_pairs(young_pairs, hits, expired, misses);
    expect_that(hits == 4, $sformatf("case 5: %0d of 4 probes of the young pairs hit after the reset", hits));
    sweep_may_clear = 0;
    check_age_order("case 5");

    // registers after the reset, the age stamp kept
    expect_register(REG_AGE_TIMEOUT, AGE_TIMEOUT_DEFAULT);
    expect_register(REG_AGE_TICK, AGE_TICK_DEFAULT);
    expect_register(REG_AGE_STAMP, {24'd0, model.age_stamp});

    // the sweep clears the old pairs alone
    void'(model.fst_sweep());
    wait_sweeps("case 5 sweep");
    read_back_sets(age_sets);
    expect_that(model.fst_valid_ways() == 4, "bench: case 5 sweep leaves other ways than the young pairs");
    probe_pairs(young_pairs, hits, expired, misses);
    expect_that(hits == 4, $sformatf("case 5: %0d of 4 probes of the young pairs hit after the sweep", hits));
    check_counters("case 5");
  endtask

  // CASE 6: AGE_TIMEOUT WRITTEN WITH 0x100
  // Bits 31:8 are not stored, so the write reads back 0 and turns aging off. The entries grow older than
  // the default timeout and still hit, and the default written back clears them.
  task automatic aging_upper_bits();
    int ticks;
    int pairs[$];
    int hits;
    int expired;
    int misses;
    bit [31:0] sweeps;

    bring_up();
    setup_reference(2);
    enable(1);
    expect_register(REG_AGE_TIMEOUT, AGE_TIMEOUT_DEFAULT);
    insert_age_pairs(3, 16'd40000);
    foreach (age_sets[p])
      pairs.push_back(p);

    write_register(REG_AGE_TIMEOUT, 32'h0000_0100);
    model.age_timeout = 8'd0;
    expect_register(REG_AGE_TIMEOUT, 32'h0);
    ticks = 0;
    count_ticks(640, ticks);
    $display("case 6: entries %0d ticks old", pair_age(0));
    expect_that(pair_age(0) > int'(AGE_TIMEOUT_DEFAULT),
                "bench: case 6 entries are not older than the default timeout");

    // several sweep passes clear nothing, and every way hits
    wait_cycles(600);
    read_counter(CNT_SWEEPS, sweeps);
    expect_that(sweeps == 0, $sformatf("case 6: %0d ways swept after AGE_TIMEOUT was written with 0x100", sweeps));
    read_back_sets(age_sets);
    probe_pairs(pairs, hits, expired, misses);
    expect_that(hits == 6 && expired == 0 && misses == 0,
                $sformatf("case 6: after a write of 0x100, %0d hits, %0d expired, %0d misses", hits, expired, misses));

    // the default written back clears every pair
    write_register(REG_AGE_TIMEOUT, AGE_TIMEOUT_DEFAULT);
    model.age_timeout = AGE_TIMEOUT_DEFAULT[7:0];
    void'(model.fst_sweep());
    wait_sweeps("case 6 aging on");
    foreach (age_sets[i])
      expect_fst_empty_set(age_sets[i]);
    check_counters("case 6");
  endtask
