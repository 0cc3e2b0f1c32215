// Reference model of the Sopris-FSE lookup, used by the testbench as its scoreboard.
package fse_model_pkg;

  // ACTIONS AND REASONS
  localparam bit [1:0] ACTION_FORWARD  = 2'd0;
  localparam bit [1:0] ACTION_DENY     = 2'd1;
  localparam bit [1:0] ACTION_SOFTWARE = 2'd2;

  localparam bit [3:0] REASON_FST_HIT    = 4'd0;
  localparam bit [3:0] REASON_SG_PERMIT  = 4'd1;
  localparam bit [3:0] REASON_ACL_DENY   = 4'd2;
  localparam bit [3:0] REASON_SG_DENY    = 4'd3;
  localparam bit [3:0] REASON_ROUTE_DROP = 4'd4;
  localparam bit [3:0] REASON_ROUTE_PUNT = 4'd5;
  localparam bit [3:0] REASON_NO_ROUTE   = 4'd6;
  localparam bit [3:0] REASON_COLLISION  = 4'd7;
  localparam bit [3:0] REASON_MALFORMED  = 4'd8;

  // TABLE IDS
  localparam int TABLE_BUCKET0 = 0;
  localparam int TABLE_TRIE0   = 4;
  localparam int TABLE_ACL     = 6;
  localparam int TABLE_SG      = 7;
  localparam int TABLE_KEY0    = 8;
  localparam int TABLE_RESULT  = 10;

  // REGISTER ADDRESSES
  localparam bit [15:0] REG_ID              = 16'h0000;
  localparam bit [15:0] REG_CAPABILITY      = 16'h0004;
  localparam bit [15:0] REG_CONTROL         = 16'h0008;
  localparam bit [15:0] REG_STATUS          = 16'h000C;
  localparam bit [15:0] REG_HASH_SEED1      = 16'h0010;
  localparam bit [15:0] REG_HASH_SEED_FST   = 16'h0020;
  localparam bit [15:0] REG_GENERATION      = 16'h0024;
  localparam bit [15:0] REG_GENERATION_BUMP = 16'h0028;
  localparam bit [15:0] REG_AGE_TICK        = 16'h002C;
  localparam bit [15:0] REG_AGE_TIMEOUT     = 16'h0030;
  localparam bit [15:0] REG_AGE_STAMP       = 16'h0034;
  localparam bit [15:0] REG_TABLE_ADDR      = 16'h0040;
  localparam bit [15:0] REG_TABLE_CMD       = 16'h0044;
  localparam bit [15:0] REG_TABLE_DATA0     = 16'h0060;
  localparam bit [15:0] REG_COUNTER0        = 16'h0100;

  localparam bit [15:0] ID_BLOCK          = 16'h4653;
  localparam bit [15:0] ID_REVISION       = 16'd2;
  localparam bit [31:0] ID_VALUE          = {ID_BLOCK, ID_REVISION};
  localparam bit [31:0] AGE_TICK_DEFAULT  = 32'h32A9_F87F;
  localparam bit [31:0] AGE_TIMEOUT_DEFAULT = 32'h0000_0078;

  localparam bit [31:0] STATUS_CORE_RESET   = 32'h01;
  localparam bit [31:0] STATUS_FST_CLEARING = 32'h02;
  localparam bit [31:0] STATUS_TABLE_BUSY   = 32'h04;
  localparam bit [31:0] STATUS_TABLE_ERROR  = 32'h08;
  localparam bit [31:0] STATUS_BUMP_PENDING = 32'h10;
  localparam bit [31:0] STATUS_IDLE         = 32'h20;
  localparam bit [31:0] STATUS_DRAINING     = 32'h40;

  // COUNTERS
  localparam int NUM_COUNTERS = 13;
  localparam int CNT_HEADERS     = 0;
  localparam int CNT_ENTRIES     = 1;
  localparam int CNT_MALFORMED   = 2;
  localparam int CNT_FST_HITS    = 3;
  localparam int CNT_FST_INSERTS = 4;
  localparam int CNT_FST_DELETES = 5;
  localparam int CNT_EVICTIONS   = 6;
  localparam int CNT_SWEEPS      = 7;
  localparam int CNT_DROPS       = 8;
  localparam int CNT_ACL_DENIES  = 9;
  localparam int CNT_SG_DENIES   = 10;
  localparam int CNT_SOFTWARE    = 11;
  localparam int CNT_COLLISIONS  = 12;

  function automatic string counter_name(int index);
    string names[NUM_COUNTERS] = '{"HEADERS", "ENTRIES", "MALFORMED", "FST_HITS", "FST_INSERTS",
                                  "FST_DELETES", "FST_EVICTIONS", "FST_SWEEPS", "FST_DROPS",
                                  "ACL_DENIES", "SG_DENIES", "SOFTWARE", "COLLISIONS"};
    return names[index];
  endfunction

  // Longest wait of a trie-bank access (a table command or the route read of an FST hit) behind walks
  // of the given number of node reads. The access takes the next slot that frees, which is at most one
  // such walk away, and then at most one frame of four cycles.
  function automatic int trie_access_wait(int walk_reads);
    return 2 * walk_reads + 4;
  endfunction

  function automatic int table_rows(int table_id);
    return (table_id == TABLE_ACL || table_id == TABLE_SG) ? 64 : 256;
  endfunction

  function automatic int table_words(int table_id);
    if (table_id < 4 || table_id == TABLE_RESULT)
      return 2;
    if (table_id == TABLE_ACL || table_id == TABLE_SG)
      return 8;
    return 4;
  endfunction

  // HEADER
  typedef struct packed {
    bit [7:0]  version;
    bit [55:0] reserved_high;
    bit [31:0] metadata;
    bit [15:0] cookie;
    bit [6:0]  reserved_low;
    bit        direction;
    bit [23:0] vpc_id;
    bit [7:0]  tcp_flags;
    bit [7:0]  protocol;
    bit [15:0] dst_port;
    bit [15:0] src_port;
    bit [31:0] dst_ip;
    bit [31:0] src_ip;
  } header_t;

  // ENTRY
  typedef struct packed {
    bit [31:0]  metadata;
    bit [15:0]  cookie;
    bit [7:0]   tcp_flags;
    bit [7:0]   generation;
    bit         fst_stale;
    bit         fst_expired;
    bit         fst_delete;
    bit         fst_insert;
    bit         fst_hit;
    bit [5:0]   sg_row;
    bit         sg_hit;
    bit [5:0]   acl_row;
    bit         acl_hit;
    bit [5:0]   prefix_length;
    bit [31:0]  route;
    bit [3:0]   reason;
    bit [1:0]   action;
    bit         direction;
    bit [127:0] key;
  } entry_t;

  localparam bit [7:0] TCP_SYN = 8'h02;
  localparam bit [7:0] TCP_ACK = 8'h10;

  function automatic bit [127:0] flow_key(header_t header);
    return {header.vpc_id, header[103:0]};
  endfunction

  function automatic bit is_malformed(header_t header);
    return header.version != 8'd1 || header.reserved_low != '0 || header.reserved_high != '0;
  endfunction

  function automatic header_t make_header(bit [23:0] vpc_id, bit [31:0] src_ip, bit [31:0] dst_ip,
                                          bit [7:0] protocol, bit [15:0] src_port, bit [15:0] dst_port,
                                          bit [7:0] tcp_flags, bit direction, bit [31:0] metadata);
    header_t header;
    header = '0;
    header.version = 8'd1;
    header.vpc_id = vpc_id;
    header.src_ip = src_ip;
    header.dst_ip = dst_ip;
    header.protocol = protocol;
    header.src_port = src_port;
    header.dst_port = dst_port;
    header.tcp_flags = tcp_flags;
    header.direction = direction;
    header.metadata = metadata;
    return header;
  endfunction

  // HASH
  function automatic bit [7:0] hash_bytes(bit [127:0] key, int length, bit [31:0] seed);
    bit [7:0] sum;
    sum = 0;
    for (int i = 0; i < length; i++) begin
      bit [7:0] x;
      bit [15:0] doubled;
      int shift;
      x = key[8*i +: 8] ^ seed[8*(i % 4) +: 8];
      shift = i % 8;
      doubled = {x, x} << shift;
      sum += doubled[15:8];
    end
    return sum;
  endfunction

  function automatic int group_bits(int group);
    return 8 * group - 7;
  endfunction

  function automatic bit [31:0] top_mask(int bits);
    bit [31:0] mask;
    mask = '0;
    for (int b = 0; b < bits; b++)
      mask[31 - b] = 1'b1;
    return mask;
  endfunction

  function automatic bit [7:0] bucket_hash(int group, bit [23:0] vpc_id, bit [31:0] dst_ip, bit [31:0] seed);
    bit [127:0] key;
    key = '0;
    key[31:0] = dst_ip & top_mask(group_bits(group));
    key[55:32] = vpc_id;
    return hash_bytes(key, 7, seed);
  endfunction

  function automatic bit [48:0] bucket_tag(int group, bit [23:0] vpc_id, bit [31:0] dst_ip);
    int n;
    bit [48:0] tag;
    n = group_bits(group);
    tag = {25'd0, vpc_id} << n;
    tag |= 49'(dst_ip >> (32 - n));
    return tag;
  endfunction

  function automatic bit [63:0] bucket_row(bit valid, bit collided, bit [48:0] tag, bit [7:0] root);
    bit [63:0] row;
    row = '0;
    row[7:0] = root;
    row[56:8] = tag;
    row[57] = collided;
    row[58] = valid;
    return row;
  endfunction

  function automatic bit [127:0] node_row(bit [15:0] child_bitmap, bit [14:0] prefix_bitmap,
                                          bit [7:0] child_base, bit [9:0] result_base);
    bit [127:0] row;
    row = '0;
    row[127:112] = child_bitmap;
    row[111:97] = prefix_bitmap;
    row[96:89] = child_base;
    row[88:79] = result_base;
    return row;
  endfunction

  function automatic bit [31:0] route_word(bit [1:0] kind, bit [5:0] acl_start, bit [2:0] acl_count,
                                           bit [5:0] sg_start, bit [2:0] sg_count, bit [11:0] next_hop);
    return {kind, acl_start, acl_count, sg_start, sg_count, next_hop};
  endfunction

  typedef struct packed {
    bit [95:0]  software;
    bit         valid;
    bit         last;
    bit [1:0]   direction_mask;
    bit [7:0]   protocol_mask;
    bit [7:0]   protocol;
    bit [15:0]  dst_port_high;
    bit [15:0]  dst_port_low;
    bit [15:0]  src_port_high;
    bit [15:0]  src_port_low;
    bit [5:0]   dst_length;
    bit [31:0]  dst_prefix;
    bit [5:0]   src_length;
    bit [31:0]  src_prefix;
  } rule_t;

  // A rule that matches every header in both directions.
  function automatic rule_t rule_any(bit last);
    rule_t rule;
    rule = '0;
    rule.src_port_high = 16'hFFFF;
    rule.dst_port_high = 16'hFFFF;
    rule.direction_mask = 2'b11;
    rule.last = last;
    rule.valid = 1'b1;
    return rule;
  endfunction

  function automatic int popcount_below(bit [15:0] bitmap, int index);
    int count;
    count = 0;
    for (int i = 0; i < index; i++)
      count += bitmap[i];
    return count;
  endfunction

  function automatic bit prefix_match(bit [31:0] address, bit [31:0] prefix, bit [5:0] length);
    int bits;
    bits = length > 32 ? 32 : int'(length);
    return ((address ^ prefix) & top_mask(bits)) == 0;
  endfunction

  function automatic bit rule_match(rule_t rule, header_t header);
    return rule.valid
        && rule.direction_mask[header.direction]
        && prefix_match(header.src_ip, rule.src_prefix, rule.src_length)
        && prefix_match(header.dst_ip, rule.dst_prefix, rule.dst_length)
        && header.src_port >= rule.src_port_low && header.src_port <= rule.src_port_high
        && header.dst_port >= rule.dst_port_low && header.dst_port <= rule.dst_port_high
        && (header.protocol & rule.protocol_mask) == (rule.protocol & rule.protocol_mask);
  endfunction

  // FST HALF
  function automatic bit [31:0] fst_half(bit valid, bit direction, bit [7:0] stamp, bit [7:0] generation,
                                         bit [10:0] route_pointer);
    return {valid, direction, stamp, generation, 3'b000, route_pointer};
  endfunction

  // PROBE OUTCOME
  typedef struct {
    bit       hit;
    bit       expired;
    bit       stale;
    int       way;         // way holding the key, -1 when absent
    bit [10:0] route_pointer;
  } probe_t;

  // FST REQUEST OF ONE ENTRY
  typedef struct {
    bit        insert;
    bit        delete;
    bit [127:0] key;
    bit [7:0]  set;
    bit        direction;
    bit [10:0] route_pointer;
    bit [7:0]  generation;
  } request_t;

  // Overridden rows let the scoreboard evaluate a lookup against the old content of rows that
  // were written while the lookup was in flight.
  typedef struct {
    int         table_id;
    int         row;
    bit [255:0] data;
  } row_override_t;

  class fse_model;
    bit [63:0]  bucket[4][256];
    bit [127:0] trie[2][256];
    bit [255:0] rules[2][64];
    bit [127:0] fst_key[2][256];
    bit [63:0]  fst_result[256];

    // rows known to hold bench-written content
    bit bucket_written[4][256];
    bit trie_written[2][256];
    bit rule_written[2][64];

    // FST knowledge: a cleared way is known only by its valid bit
    bit fst_key_known[2][256];
    bit fst_half_known[2][256];

    bit [31:0] seed[5];
    bit [7:0]  generation;
    bit [7:0]  age_stamp;
    bit [7:0]  age_timeout;

    longint unsigned counters[NUM_COUNTERS];

    row_override_t overrides[$];
    string trace;
    bit uninitialized_read;

    function new();
      reset_all();
    endfunction

    function void reset_all();
      foreach (bucket[g, r]) begin
        bucket[g][r] = '0;
        bucket_written[g][r] = 0;
      end
      foreach (trie[b, r]) begin
        trie[b][r] = '0;
        trie_written[b][r] = 0;
      end
      foreach (rules[t, r]) begin
        rules[t][r] = '0;
        rule_written[t][r] = 0;
      end
      foreach (seed[i])
        seed[i] = '0;
      generation = 0;
      fst_clear();
      core_reset();
      age_timeout = 8'h78;
    endfunction

    function void core_reset();
      age_stamp = 0;
      foreach (counters[i])
        counters[i] = 0;
      fst_clear();
    endfunction

    function void fst_clear();
      for (int s = 0; s < 256; s++) begin
        fst_result[s] = '0;
        for (int w = 0; w < 2; w++) begin
          fst_key[w][s] = '0;
          fst_key_known[w][s] = 0;
          fst_half_known[w][s] = 0;
        end
      end
    endfunction

    // TABLE MIRROR
    function void table_write(int table_id, int row, bit [255:0] data);
      if (table_id < 4) begin
        bucket[table_id][row] = data[63:0];
        bucket_written[table_id][row] = 1;
      end else if (table_id < 6) begin
        trie[table_id - 4][row] = data[127:0];
        trie_written[table_id - 4][row] = 1;
      end else if (table_id < 8) begin
        rules[table_id - 6][row] = data;
        rule_written[table_id - 6][row] = 1;
      end else if (table_id < 10) begin
        fst_key[table_id - 8][row] = data[127:0];
        fst_key_known[table_id - 8][row] = 1;
      end else begin
        fst_result[row] = data[63:0];
        fst_half_known[0][row] = 1;
        fst_half_known[1][row] = 1;
      end
    endfunction

    function bit [255:0] table_row(int table_id, int row);
      if (table_id < 4)
        return 256'(bucket[table_id][row]);
      if (table_id < 6)
        return 256'(trie[table_id - 4][row]);
      if (table_id < 8)
        return rules[table_id - 6][row];
      if (table_id < 10)
        return 256'(fst_key[table_id - 8][row]);
      return 256'(fst_result[row]);
    endfunction

    // Bits of a table row that the model knows, for read-back compares.
    function bit [255:0] table_known_mask(int table_id, int row);
      bit [255:0] mask;
      mask = '0;
      if (table_id < 4)
        mask[63:0] = bucket_written[table_id][row] ? '1 : '0;
      else if (table_id < 6)
        mask[127:0] = trie_written[table_id - 4][row] ? '1 : '0;
      else if (table_id < 8)
        mask = rule_written[table_id - 6][row] ? '1 : '0;
      else if (table_id < 10)
        mask[127:0] = fst_key_known[table_id - 8][row] ? '1 : '0;
      else begin
        mask[31:0] = fst_half_known[0][row] ? 32'hFFFF_FFFF : 32'h8000_0000;
        mask[63:32] = fst_half_known[1][row] ? 32'hFFFF_FFFF : 32'h8000_0000;
      end
      return mask;
    endfunction

    function bit [255:0] lookup_row(int table_id, int row);
      bit [255:0] data;
      bit written;
      data = table_row(table_id, row);
      if (table_id < 4)
        written = bucket_written[table_id][row];
      else if (table_id < 6)
        written = trie_written[table_id - 4][row];
      else
        written = rule_written[table_id - 6][row];
      foreach (overrides[i])
        if (overrides[i].table_id == table_id && overrides[i].row == row) begin
          data = overrides[i].data;
          written = 1;
        end
      if (!written) begin
        uninitialized_read = 1;
        trace = {trace, $sformatf(" uninitialized table %0d row %0d;", table_id, row)};
      end
      return data;
    endfunction

    function bit [31:0] read_route(bit [10:0] pointer);
      bit [255:0] row;
      row = lookup_row(TABLE_TRIE0 + pointer[10], int'(pointer[9:2]));
      return row[32 * pointer[1:0] +: 32];
    endfunction

    // AGING
    // An AGE_TIMEOUT of 0 turns aging off, so no way is then expired whatever its age.
    function bit fst_expired(bit [7:0] stamp);
      bit [7:0] age;
      age = age_stamp - stamp;
      return age_timeout != 8'd0 && age >= age_timeout;
    endfunction

    // FST PROBE
    function probe_t fst_probe(header_t header, bit [7:0] captured_generation);
      probe_t probe;
      bit [127:0] key;
      bit [7:0] set;
      key = flow_key(header);
      set = hash_bytes(key, 16, seed[4]);
      probe = '{hit: 0, expired: 0, stale: 0, way: -1, route_pointer: 0};
      for (int w = 0; w < 2; w++) begin
        bit [31:0] half;
        half = fst_result[set][32 * w +: 32];
        if (half[31] && fst_key[w][set] == key) begin
          bit same_generation;
          bit same_direction;
          bit young;
          same_generation = half[21:14] == captured_generation;
          same_direction = half[30] == header.direction;
          young = !fst_expired(half[29:22]);
          probe.way = w;
          probe.route_pointer = half[10:0];
          probe.hit = same_generation && same_direction && young;
          probe.expired = same_generation && same_direction && !young;
          probe.stale = !same_generation;
        end
      end
      return probe;
    endfunction

    function bit [7:0] fst_set(header_t header);
      return hash_bytes(flow_key(header), 16, seed[4]);
    endfunction

    // LOOKUP
    // Evaluates one header against the mirrored tables and a given probe outcome.
    function entry_t lookup(header_t header, probe_t probe, bit [7:0] captured_generation,
                            output request_t request);
      entry_t entry;
      bit is_tcp;
      bit ack_only;
      bit syn_only;
      bit [10:0] route_pointer;

      entry = '0;
      request = '{insert: 0, delete: 0, key: flow_key(header), set: fst_set(header),
                  direction: header.direction, route_pointer: 0, generation: captured_generation};
      entry.key = flow_key(header);
      entry.direction = header.direction;
      entry.tcp_flags = header.tcp_flags;
      entry.cookie = header.cookie;
      entry.metadata = header.metadata;
      entry.generation = captured_generation;

      if (is_malformed(header)) begin
        entry.action = ACTION_SOFTWARE;
        entry.reason = REASON_MALFORMED;
        return entry;
      end

      is_tcp = header.protocol == 8'd6;
      ack_only = is_tcp && header.tcp_flags[4] && !header.tcp_flags[1];
      syn_only = header.tcp_flags[1] && !header.tcp_flags[4];
      entry.fst_expired = probe.expired;
      entry.fst_stale = probe.stale;

      if (probe.hit) begin
        entry.fst_hit = 1;
        entry.action = ACTION_FORWARD;
        entry.reason = REASON_FST_HIT;
        entry.route = read_route(probe.route_pointer);
        entry.fst_delete = ack_only;
        request.delete = ack_only;
        return entry;
      end

      entry.fst_delete = ack_only && probe.stale;
      request.delete = entry.fst_delete;

      walk(header, entry, route_pointer);
      if (entry.reason == REASON_NO_ROUTE || entry.reason == REASON_COLLISION) begin
        entry.action = ACTION_SOFTWARE;
        return entry;
      end

      case (entry.route[31:30])
        2'd0: begin
          match_rules(header, entry);
          if (entry.reason == REASON_SG_PERMIT && (!is_tcp || syn_only)) begin
            entry.fst_insert = 1;
            request.insert = 1;
            request.route_pointer = route_pointer;
          end
        end
        2'd1: begin
          entry.action = ACTION_DENY;
          entry.reason = REASON_ROUTE_DROP;
        end
        default: begin
          entry.action = ACTION_SOFTWARE;
          entry.reason = REASON_ROUTE_PUNT;
        end
      endcase
      return entry;
    endfunction

    // Best internal match of one node: returns the length l or -1, and the result index.
    function int node_match(bit [127:0] node, bit [3:0] nibble, output bit [9:0] result_index);
      bit [15:0] prefix_bitmap;
      prefix_bitmap = {1'b0, node[111:97]};
      result_index = 0;
      for (int l = 3; l >= 0; l--) begin
        int index;
        index = (1 << l) - 1 + (l == 0 ? 0 : int'(nibble >> (4 - l)));
        if (prefix_bitmap[index]) begin
          result_index = node[88:79] + 10'(popcount_below(prefix_bitmap, index));
          return l;
        end
      end
      return -1;
    endfunction

    function void walk(header_t header, ref entry_t entry, output bit [10:0] route_pointer);
      bit [31:0] dst;
      dst = header.dst_ip;
      route_pointer = 0;
      for (int g = 4; g >= 1; g--) begin
        bit [63:0] brow;
        bit [255:0] row_data;
        int n;
        bit [31:0] shifted;
        bit [3:0] root_nibble;
        bit [3:0] child_nibble;
        bit [127:0] root;
        bit [9:0] root_index;
        int root_length;
        int child_length;
        bit [9:0] child_index;

        row_data = lookup_row(TABLE_BUCKET0 + g - 1, int'(bucket_hash(g, header.vpc_id, dst, seed[g - 1])));
        brow = row_data[63:0];
        if (!brow[58])
          continue;
        // A collided row ends the lookup when no longer group has matched a prefix, even after a
        // longer group whose bucket hit and whose walk found nothing.
        if (brow[56:8] != bucket_tag(g, header.vpc_id, dst)) begin
          if (brow[57]) begin
            entry.reason = REASON_COLLISION;
            return;
          end
          continue;
        end

        n = group_bits(g);
        shifted = dst << n;
        root_nibble = shifted[31:28];
        child_nibble = shifted[27:24];
        row_data = lookup_row(TABLE_TRIE0, int'(brow[7:0]));
        root = row_data[127:0];
        root_length = node_match(root, root_nibble, root_index);
        child_length = -1;
        if (root[112 + root_nibble]) begin
          bit [7:0] child_row;
          bit [127:0] child;
          child_row = root[96:89] + 8'(popcount_below(root[127:112], int'(root_nibble)));
          row_data = lookup_row(TABLE_TRIE0 + 1, int'(child_row));
          child = row_data[127:0];
          child_length = node_match(child, child_nibble, child_index);
        end
        if (child_length >= 0) begin
          route_pointer = {1'b0, child_index};
          entry.prefix_length = 6'(n + 4 + child_length);
        end else if (root_length >= 0) begin
          route_pointer = {1'b1, root_index};
          entry.prefix_length = 6'(n + root_length);
        end else
          continue;
        entry.route = read_route(route_pointer);
        entry.reason = REASON_SG_PERMIT;
        return;
      end
      entry.reason = REASON_NO_ROUTE;
    endfunction

    function void match_rules(header_t header, ref entry_t entry);
      bit [31:0] route;
      route = entry.route;
      for (int t = 0; t < 2; t++) begin
        int start;
        int count;
        start = t == 0 ? int'(route[29:24]) : int'(route[20:15]);
        count = t == 0 ? int'(route[23:21]) : int'(route[14:12]);
        for (int i = 0; i < count; i++) begin
          int row;
          rule_t rule;
          row = (start + i) % 64;
          rule = rule_t'(lookup_row(TABLE_ACL + t, row));
          if (rule_match(rule, header)) begin
            if (t == 0) begin
              entry.acl_hit = 1;
              entry.acl_row = 6'(row);
            end else begin
              entry.sg_hit = 1;
              entry.sg_row = 6'(row);
            end
            break;
          end
          if (rule.last)
            break;
        end
      end
      if (entry.acl_hit) begin
        entry.action = ACTION_DENY;
        entry.reason = REASON_ACL_DENY;
      end else if (entry.sg_hit) begin
        entry.action = ACTION_FORWARD;
        entry.reason = REASON_SG_PERMIT;
      end else begin
        entry.action = ACTION_DENY;
        entry.reason = REASON_SG_DENY;
      end
    endfunction

    // ENTRY COUNTERS
    function void count_entry(entry_t entry);
      counters[CNT_ENTRIES]++;
      if (entry.reason == REASON_MALFORMED)
        counters[CNT_MALFORMED]++;
      if (entry.reason == REASON_FST_HIT)
        counters[CNT_FST_HITS]++;
      if (entry.reason == REASON_ACL_DENY)
        counters[CNT_ACL_DENIES]++;
      if (entry.reason == REASON_SG_DENY)
        counters[CNT_SG_DENIES]++;
      if (entry.action == ACTION_SOFTWARE)
        counters[CNT_SOFTWARE]++;
      if (entry.reason == REASON_COLLISION)
        counters[CNT_COLLISIONS]++;
    endfunction

    // FST WRITE ENGINE
    function int fst_find(bit [127:0] key, bit [7:0] set);
      for (int w = 0; w < 2; w++)
        if (fst_result[set][32 * w + 31] && fst_key[w][set] == key)
          return w;
      return -1;
    endfunction

    function void fst_insert(request_t request);
      int way;
      bit [7:0] set;
      set = request.set;
      if (request.generation != generation) begin
        counters[CNT_DROPS]++;
        return;
      end
      way = fst_find(request.key, set);
      if (way < 0) begin
        if (!fst_result[set][31])
          way = 0;
        else if (!fst_result[set][63])
          way = 1;
        else begin
          bit [7:0] age0;
          bit [7:0] age1;
          age0 = age_stamp - fst_result[set][29:22];
          age1 = age_stamp - fst_result[set][61:54];
          way = age1 > age0 ? 1 : 0;
          counters[CNT_EVICTIONS]++;
        end
      end
      fst_key[way][set] = request.key;
      fst_key_known[way][set] = 1;
      fst_result[set][32 * way +: 32] = fst_half(1, request.direction, age_stamp, generation,
                                                 request.route_pointer);
      fst_half_known[way][set] = 1;
      counters[CNT_FST_INSERTS]++;
    endfunction

    function void fst_delete(request_t request);
      int way;
      way = fst_find(request.key, request.set);
      if (way < 0)
        return;
      fst_result[request.set][32 * way + 31] = 0;
      counters[CNT_FST_DELETES]++;
    endfunction

    function void apply_request(request_t request);
      if (request.insert)
        fst_insert(request);
      if (request.delete)
        fst_delete(request);
    endfunction

    // A full sweep pass: clears expired ways and ways of another generation.
    function int fst_sweep();
      int cleared;
      cleared = 0;
      for (int s = 0; s < 256; s++)
        for (int w = 0; w < 2; w++) begin
          bit [31:0] half;
          half = fst_result[s][32 * w +: 32];
          if (half[31] && (fst_expired(half[29:22]) || half[21:14] != generation)) begin
            fst_result[s][32 * w + 31] = 0;
            fst_half_known[w][s] = 0;
            cleared++;
          end
        end
      counters[CNT_SWEEPS] += longint'(cleared);
      return cleared;
    endfunction

    function int fst_valid_ways();
      int count;
      count = 0;
      for (int s = 0; s < 256; s++)
        count += int'(fst_result[s][31]) + int'(fst_result[s][63]);
      return count;
    endfunction
  endclass

  // ROUTE BUILDER
  // Turns a list of prefixes into bucket rows, trie nodes and result words. Roots take bank 0 rows
  // from the bottom, child nodes bank 1 rows from the bottom, and results take rows from the top of
  // the other bank.
  typedef struct {
    bit [23:0] vpc_id;
    bit [31:0] prefix;
    int        length;
    bit [31:0] route;
  } prefix_t;

  typedef struct {
    int         table_id;
    int         row;
    bit [255:0] data;
  } row_write_t;

  class fse_route_builder;
    prefix_t prefixes[$];
    row_write_t writes[$];
    int next_root_row;
    int next_child_row;
    int next_result_row[2];
    bit [31:0] seed[4];
    bit [48:0] used_tag[4][256];
    bit used_bucket[4][256];
    string error;

    function new(bit [31:0] seeds[5], int root_row = 0, int child_row = 0);
      for (int g = 0; g < 4; g++)
        seed[g] = seeds[g];
      next_root_row = root_row;
      next_child_row = child_row;
      next_result_row[0] = 255;
      next_result_row[1] = 255;
      error = "";
      foreach (used_bucket[g, r])
        used_bucket[g][r] = 0;
    endfunction

    function void add(bit [23:0] vpc_id, bit [31:0] prefix, int length, bit [31:0] route);
      prefixes.push_back('{vpc_id: vpc_id, prefix: prefix & top_mask(length), length: length, route: route});
    endfunction

    static function int group_of(int length);
      return (length + 7) / 8;
    endfunction

    // Bucket index that a key would use, or -1 when it would share a row with another key.
    function bit bucket_free(int group, bit [23:0] vpc_id, bit [31:0] dst_ip);
      int row;
      row = bucket_hash(group, vpc_id, dst_ip, seed[group - 1]);
      return !used_bucket[group - 1][row] || used_tag[group - 1][row] == bucket_tag(group, vpc_id, dst_ip);
    endfunction

    // Emits rows for every group key. Returns 0 when two keys of one group share a bucket row.
    function bit build();
      bit [23:0] keys_vpc[$];
      bit [31:0] keys_top[$];
      int keys_group[$];

      foreach (prefixes[i]) begin
        int g;
        bit seen;
        bit [31:0] top;
        g = group_of(prefixes[i].length);
        top = prefixes[i].prefix & top_mask(group_bits(g));
        seen = 0;
        foreach (keys_vpc[k])
          if (keys_vpc[k] == prefixes[i].vpc_id && keys_top[k] == top && keys_group[k] == g)
            seen = 1;
        if (!seen) begin
          keys_vpc.push_back(prefixes[i].vpc_id);
          keys_top.push_back(top);
          keys_group.push_back(g);
        end
      end

      foreach (keys_vpc[k])
        if (!build_key(keys_group[k], keys_vpc[k], keys_top[k]))
          return 0;
      return 1;
    endfunction

    function int alloc_result(int bank, int count);
      int row;
      row = next_result_row[bank] - (count + 3) / 4 + 1;
      next_result_row[bank] = row - 1;
      return row;
    endfunction

    // Packs the result words of one node into fresh rows of the given bank.
    function bit [9:0] place_results(int bank, bit [31:0] words[$]);
      int row;
      bit [127:0] data[$];
      if (words.size() == 0)
        return 0;
      row = alloc_result(bank, words.size());
      for (int i = 0; i < (words.size() + 3) / 4; i++)
        data.push_back('0);
      foreach (words[i])
        data[i / 4][32 * (i % 4) +: 32] = words[i];
      foreach (data[i])
        writes.push_back('{table_id: TABLE_TRIE0 + bank, row: row + i, data: 256'(data[i])});
      return 10'(4 * row);
    endfunction

    function bit build_key(int g, bit [23:0] vpc_id, bit [31:0] top);
      int n;
      int bucket;
      bit [14:0] root_prefixes;
      bit [31:0] root_words[$];
      bit [15:0] child_bitmap;
      int root_row;
      int child_base;

      n = group_bits(g);
      bucket = bucket_hash(g, vpc_id, top, seed[g - 1]);
      if (used_bucket[g - 1][bucket]) begin
        error = $sformatf("group %0d bucket %0d shared by two keys", g, bucket);
        return 0;
      end
      used_bucket[g - 1][bucket] = 1;
      used_tag[g - 1][bucket] = bucket_tag(g, vpc_id, top);

      root_prefixes = '0;
      child_bitmap = '0;
      foreach (prefixes[i])
        if (prefixes[i].vpc_id == vpc_id && group_of(prefixes[i].length) == g
            && (prefixes[i].prefix & top_mask(n)) == top) begin
          int l;
          bit [31:0] shifted;
          shifted = prefixes[i].prefix << n;
          l = prefixes[i].length - n;
          if (l < 4)
            root_prefixes[(1 << l) - 1 + (l == 0 ? 0 : int'(shifted[31:28] >> (4 - l)))] = 1;
          else
            child_bitmap[shifted[31:28]] = 1;
        end

      // root results in index order
      for (int index = 0; index < 15; index++)
        if (root_prefixes[index])
          root_words.push_back(find_route(vpc_id, top, n, index, 0, 0));

      root_row = next_root_row++;
      child_base = next_child_row;
      next_child_row += $countones(child_bitmap);

      for (int a = 0; a < 16; a++)
        if (child_bitmap[a]) begin
          bit [14:0] child_prefixes;
          bit [31:0] child_words[$];
          int child_row;
          child_prefixes = '0;
          foreach (prefixes[i])
            if (prefixes[i].vpc_id == vpc_id && group_of(prefixes[i].length) == g
                && (prefixes[i].prefix & top_mask(n)) == top && prefixes[i].length - n >= 4) begin
              bit [31:0] shifted;
              int l;
              shifted = prefixes[i].prefix << n;
              l = prefixes[i].length - n - 4;
              if (shifted[31:28] == a)
                child_prefixes[(1 << l) - 1 + (l == 0 ? 0 : int'(shifted[27:24] >> (4 - l)))] = 1;
            end
          for (int index = 0; index < 15; index++)
            if (child_prefixes[index])
              child_words.push_back(find_route(vpc_id, top, n, index, 1, a));
          child_row = child_base + popcount_below(child_bitmap, a);
          writes.push_back('{table_id: TABLE_TRIE0 + 1, row: child_row,
                             data: 256'(node_row(16'h0, child_prefixes, 8'h00, place_results(0, child_words)))});
        end

      writes.push_back('{table_id: TABLE_TRIE0, row: root_row,
                         data: 256'(node_row(child_bitmap, root_prefixes, 8'(child_base),
                                             place_results(1, root_words)))});
      writes.push_back('{table_id: TABLE_BUCKET0 + g - 1, row: bucket,
                         data: 256'(bucket_row(1, 0, bucket_tag(g, vpc_id, top), 8'(root_row)))});
      return 1;
    endfunction

    // Route word of the prefix at a prefix-bitmap index of the root or of child nibble a.
    function bit [31:0] find_route(bit [23:0] vpc_id, bit [31:0] top, int n, int index, bit child, int a);
      foreach (prefixes[i]) begin
        int l;
        bit [31:0] shifted;
        int extra;
        shifted = prefixes[i].prefix << n;
        extra = prefixes[i].length - n - (child ? 4 : 0);
        if (prefixes[i].vpc_id != vpc_id || group_of(prefixes[i].length) != group_of(n + 1)
            || (prefixes[i].prefix & top_mask(n)) != top || extra < 0 || extra > 3)
          continue;
        if (child && shifted[31:28] != a)
          continue;
        l = extra;
        if ((1 << l) - 1 + (l == 0 ? 0 : int'((child ? shifted[27:24] : shifted[31:28]) >> (4 - l))) == index)
          return prefixes[i].route;
      end
      return 0;
    endfunction
  endclass

endpackage
