// Transaction-level reference model of Kapuas-WB, driven by what is seen at the ports.
package kwb_ref_pkg;
  import kwb_tb_pkg::*;

  // CONSTANTS
  localparam int LANE_CREDITS      = 64;
  localparam int READ_CREDITS      = 8;
  localparam int DRAIN_CREDIT_MAX  = 63;
  localparam int PART_SLOTS        = 64;
  localparam int READ_TABLE        = 16;
  localparam int VERDICT_NOMINAL   = 6;
  localparam int VERDICT_LIMIT     = 8;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_ERROR         = 12'h008;
  localparam logic [11:0] REG_PART_STATUS   = 12'h010;
  localparam logic [11:0] REG_LANE_STATUS   = 12'h020;
  localparam logic [11:0] REG_LINES         = 12'h030;
  localparam logic [11:0] REG_READS         = 12'h034;
  localparam logic [11:0] REG_HITS          = 12'h038;
  localparam logic [11:0] REG_STALE         = 12'h03C;
  localparam logic [31:0] ID_VALUE          = 32'h4B57_4201;

  // CRC-16 0x1021, init 0xFFFF, data[255] first
  function automatic logic [15:0] crc16(logic [255:0] data);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 255; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [255:0] byte_merge(logic [255:0] old_data, logic [255:0] new_data,
                                              logic [31:0] be);
    logic [255:0] merged;
    for (int i = 0; i < 32; i++)
      merged[8*i +: 8] = be[i] ? new_data[8*i +: 8] : old_data[8*i +: 8];
    return merged;
  endfunction

  // Contents of a DRAM line never written in this run.
  function automatic logic [255:0] initial_line(logic [23:0] addr);
    logic [63:0] word;
    logic [255:0] line;
    word = {40'h5DEECE66D, addr} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < 4; i++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 7);
      word = word ^ (word << 17);
      line[64*i +: 64] = word;
    end
    return line;
  endfunction

  // RANDOM SOURCE
  // Own xorshift generator, so that stimulus depends on +seed only and not on
  // the simulator's own random state, which gate-level runs reseed.
  class kwb_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h2545_F491, seed} ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0)
        state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      if (high <= low)
        return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] line_data();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  class kwb_part_state;
    kwb_line lines[$];                // accepted and not drained, oldest first
    kwb_read reads[$];                // accepted and not returned, oldest first
    kwb_read unverdicted[$];          // accepted and without verdict, oldest first
    kwb_line slot_owner[int];
    longint  drain_credits;           // granted and not yet used
    longint  credit_cycles[$];        // grant cycle of each unused credit
    longint  bank_drain[16];          // last drain of each bank
    longint  enable_since = 0;
    longint  last_fetch_return = -1000;
    bit      drain_enable = 1'b1;
    longint  disable_from = -1;       // drains seen from this cycle on are errors
  endclass

  // MODEL
  class kwb_ref_model;
    kwb_part_state parts[4];
    kwb_line       lane_open[2][$];   // accepted and not completed, per lane
    kwb_read       port_open[2][$];   // read ports, accepted and without verdict
    logic [255:0]  image[int];        // expected DRAM after every accepted line
    logic [255:0]  dram[int];         // DRAM as written by the drains seen
    bit            tag_pending[64];
    int unsigned   next_seq;

    // Counters and flags as the registers must show them
    logic [31:0]   lines_accepted;
    logic [31:0]   reads_accepted;
    logic [31:0]   verdict_hits;
    logic [15:0]   stale_reads;
    logic [15:0]   stale_fetches;
    logic [2:0]    error_flags;
    logic [3:0]    control;

    // Totals for the summary
    int            total_lines;
    int            total_reads;
    int            total_drains;
    int            total_fetches;
    int            total_verdicts;
    int            total_hits;
    int            total_completions;

    // Verdict latency without contention
    int            latency_max = -1;
    int            latency_min = 1000;
    int            latency_count;
    int            latency_off_nominal;
    int            case_count [3];    // last free entry, after a read, before a fetch return
    int            case_max [3];

    int            error_count;
    int            message_limit = 40;
    int            check_count[string];
    longint        now;

    function new();
      for (int n = 0; n < 4; n++)
        parts[n] = new();
      foreach (tag_pending[t])
        tag_pending[t] = 1'b0;
      next_seq = 0;
      lines_accepted = 0;
      reads_accepted = 0;
      verdict_hits = 0;
      stale_reads = 0;
      stale_fetches = 0;
      error_flags = 0;
      control = 4'hF;
      error_count = 0;
      foreach (case_count[i]) begin
        case_count[i] = 0;
        case_max[i] = -1;
      end
    endfunction

    // CHECK BOOKKEEPING
    function void check(string name, bit good, string message);
      check_count[name]++;
      if (!good) begin
        error_count++;
        if (error_count <= message_limit)
          $display("ERROR: cycle %0d [%0s] %0s", now, name, message);
        else if (error_count == message_limit + 1)
          $display("ERROR: further errors not printed");
      end
    endfunction

    function void fail(string name, string message);
      check(name, 1'b0, message);
    endfunction

    function int checks_made(string name);
      return check_count.exists(name) ? check_count[name] : 0;
    endfunction

    // A conditional operator with an associative array read in one arm gave
    // zeros for a line never written, in the simulator that runs the bench,
    // and added the entry, so the lookup is an if.
    function logic [255:0] dram_line(logic [23:0] addr);
      if (dram.exists(int'(addr)))
        return dram[int'(addr)];
      return initial_line(addr);
    endfunction

    function logic [255:0] image_line(logic [23:0] addr);
      if (image.exists(int'(addr)))
        return image[int'(addr)];
      return initial_line(addr);
    endfunction

    // ACCEPTANCE
    // Call in acceptance order: lines of lane 0, lane 1, then reads of rc0, rc1.
    function kwb_line accept_line(longint cycle, int lane, logic [23:0] addr, logic [255:0] data,
                                  logic [31:0] be, logic [5:0] tag);
      kwb_line line = new();
      line.seq = next_seq++;
      line.accept_cycle = cycle;
      line.lane = lane;
      line.part = int'(addr[1:0]);
      line.addr = addr;
      line.table_addr = addr;
      line.data = data;
      line.be = be;
      line.tag = tag;
      lane_open[lane].push_back(line);
      parts[line.part].lines.push_back(line);
      image[int'(addr)] = byte_merge(image_line(addr), data, be);
      lines_accepted++;
      total_lines++;
      return line;
    endfunction

    function kwb_read accept_read(longint cycle, int port, logic [23:0] addr, logic [5:0] tag);
      kwb_read read = new();
      bit lost = 1'b0;
      read.seq = next_seq++;
      read.accept_cycle = cycle;
      read.port = port;
      read.part = int'(addr[1:0]);
      read.addr = addr;
      read.tag = tag;
      read.expected_image = image_line(addr);

      // A read misses when the youngest held line to its address has lost its table address,
      // and then it finds DRAM without the held lines.
      foreach (parts[int'(addr[1:0])].lines[i])
        if (parts[int'(addr[1:0])].lines[i].addr == addr)
          lost = parts[int'(addr[1:0])].lines[i].table_addr != addr;
      if (lost)
        read.expected_image = dram_line(addr);

      read.last_entry = parts[read.part].reads.size() == READ_TABLE - 1;
      foreach (parts[read.part].unverdicted[i])
        if (parts[read.part].unverdicted[i].accept_cycle == cycle - 2)
          read.after_read = 1'b1;
      read.uncontended = uncontended(read);
      if (tag_pending[tag])
        error_flags[0] = 1'b1;
      tag_pending[tag] = 1'b1;
      parts[read.part].reads.push_back(read);
      parts[read.part].unverdicted.push_back(read);
      port_open[port].push_back(read);
      reads_accepted++;
      total_reads++;
      return read;
    endfunction

    // A read is taken as free of contention when every older line to its partition
    // left its landing FIFO three cycles before and cannot be held by a full
    // partition or a fetch return, every older read to its partition or on its port
    // is out of the block or was itself free of contention in an earlier cycle, and
    // the read table has room.
    function bit uncontended(kwb_read read);
      kwb_part_state part = parts[read.part];
      int pending;
      if (part.lines.size() > PART_SLOTS - 3)
        return 0;
      if (part.last_fetch_return >= read.accept_cycle - 8)
        return 0;
      foreach (part.lines[i])
        if (!part.lines[i].completed || part.lines[i].complete_cycle > read.accept_cycle - 3)
          return 0;
      pending = 0;
      foreach (part.reads[i])
        if (part.reads[i] != read)
          pending++;
      if (pending >= READ_TABLE)
        return 0;
      foreach (part.unverdicted[i])
        if (part.unverdicted[i] != read &&
            !(part.unverdicted[i].uncontended && part.unverdicted[i].accept_cycle < read.accept_cycle))
          return 0;
      foreach (port_open[read.port][i])
        if (port_open[read.port][i] != read &&
            !(port_open[read.port][i].uncontended && port_open[read.port][i].accept_cycle < read.accept_cycle))
          return 0;
      return 1;
    endfunction

    // COMPLETIONS
    function void completion(longint cycle, int lane, logic [5:0] tag, bit credit);
      kwb_line line;
      now = cycle;
      check("completion_credit", credit, $sformatf("cp%0d without ing%0d_credit", lane, lane));
      if (lane_open[lane].size() == 0) begin
        fail("completion_once", $sformatf("cp%0d tag %0d with no line open on the lane", lane, tag));
        return;
      end
      line = lane_open[lane].pop_front();
      check("completion_once", 1'b1, "");
      check("completion_order", line.tag == tag,
            $sformatf("cp%0d tag %0d, oldest open line has tag %0d", lane, tag, line.tag));
      line.completed = 1'b1;
      line.complete_cycle = cycle;
      total_completions++;
    endfunction

    // The oldest line of a bank that has not drained.
    function kwb_line bank_head(int part, int bank);
      foreach (parts[part].lines[i])
        if (parts[part].lines[i].bank() == bank)
          return parts[part].lines[i];
      return null;
    endfunction

    function void claim_slot(kwb_line line, int part, int slot, string what);
      kwb_line owner;
      if (parts[part].slot_owner.exists(slot)) begin
        owner = parts[part].slot_owner[slot];
        check("slot_unique", owner == line,
              $sformatf("%0s on dr%0d uses slot %0d held by line seq %0d", what, part, slot, owner.seq));
      end
      parts[part].slot_owner[slot] = line;
    endfunction

    // DRAINS AND FETCHES
    function void drain_port(longint cycle, int part, bit fetch, logic [23:0] addr, logic [5:0] slot,
                             logic [255:0] data, logic [15:0] crc);
      kwb_part_state state = parts[part];
      kwb_line line;
      string what;
      now = cycle;
      what = fetch ? "fetch" : "drain";
      check("drain_address", addr[1:0] == part[1:0],
            $sformatf("%0s on dr%0d with address %06h", what, part, addr));
      check("drain_credit", state.drain_credits > 0,
            $sformatf("%0s on dr%0d without a drain credit", what, part));
      state.drain_credits--;
      if (state.credit_cycles.size() > 0)
        void'(state.credit_cycles.pop_front());
      check("drain_enable", !(!state.drain_enable && state.disable_from >= 0 && cycle >= state.disable_from),
            $sformatf("%0s on dr%0d while CONTROL.drain_enable is 0", what, part));
      line = bank_head(part, int'(addr[5:2]));
      if (line == null) begin
        fail("drain_order", $sformatf("%0s on dr%0d address %06h slot %0d, no line pending in bank %0d",
             what, part, addr, slot, addr[5:2]));
        return;
      end
      if (line.addr != addr) begin
        fail("drain_order", $sformatf("%0s on dr%0d address %06h slot %0d, oldest pending line of bank %0d is %06h seq %0d",
             what, part, addr, slot, addr[5:2], line.addr, line.seq));
        return;
      end
      check("drain_order", 1'b1, "");
      check("drain_after_completion", line.completed && line.complete_cycle < cycle,
            $sformatf("%0s of line seq %0d before its completion", what, line.seq));

      if (fetch) begin
        total_fetches++;
        check("fetch_partial", line.partial() && !line.fetched,
              $sformatf("fetch on dr%0d of line seq %0d %0s", part, line.seq,
                        line.partial() ? "fetched twice" : "that is full"));
        line.fetched = 1'b1;
        line.fetch_cycle = cycle;
        line.slot = int'(slot);
        claim_slot(line, part, int'(slot), what);
        if (line.named_slot >= 0)
          check("verdict_slot", line.named_slot == int'(slot),
                $sformatf("verdict named slot %0d, line seq %0d fetches with slot %0d", line.named_slot, line.seq, slot));
        return;
      end

      total_drains++;
      if (line.partial()) begin
        check("fetch_before_drain", line.fetch_returned && line.fetch_return_cycle < cycle,
              $sformatf("partial line seq %0d drains without its fetch return", line.seq));
        check("drain_slot", line.slot == int'(slot),
              $sformatf("line seq %0d fetched with slot %0d drains with slot %0d", line.seq, line.slot, slot));
        check("drain_data", data == byte_merge(line.fetch_data, line.data, line.be),
              $sformatf("merged data of line seq %0d address %06h wrong", line.seq, addr));
      end else begin
        check("drain_data", data == line.data,
              $sformatf("data of line seq %0d address %06h wrong", line.seq, addr));
      end
      line.slot = int'(slot);
      claim_slot(line, part, int'(slot), what);
      check("drain_crc", crc == crc16(data),
            $sformatf("dr%0d crc %04h, data gives %04h", part, crc, crc16(data)));
      if (line.named_slot >= 0) begin
        check("verdict_slot", line.named_slot == int'(slot),
              $sformatf("verdict named slot %0d, line seq %0d drains with slot %0d", line.named_slot, line.seq, slot));
        check("verdict_before_drain", line.named_cycle < cycle,
              $sformatf("line seq %0d named by a verdict in cycle %0d drains in cycle %0d", line.seq, line.named_cycle, cycle));
      end

      // No drain to the address of a read in its verdict's cycle
      foreach (state.reads[i])
        if (state.reads[i].addr == addr && state.reads[i].verdicted && state.reads[i].verdict_cycle == cycle)
          fail("verdict_cycle_drain", $sformatf("line seq %0d to %06h drains in the verdict cycle of read tag %0d",
               line.seq, addr, state.reads[i].tag));
      check("verdict_cycle_drain", 1'b1, "");

      // Write-after-read
      foreach (state.reads[i])
        if (state.reads[i].addr == addr && state.reads[i].seq < line.seq)
          fail("write_after_read", $sformatf("line seq %0d to %06h drains before the return of older read tag %0d",
               line.seq, addr, state.reads[i].tag));
      check("write_after_read", 1'b1, "");

      line.drained = 1'b1;
      line.drain_cycle = cycle;
      state.bank_drain[line.bank()] = cycle;
      dram[int'(addr)] = data;
      state.slot_owner.delete(int'(slot));
      foreach (state.lines[i])
        if (state.lines[i] == line) begin
          state.lines.delete(i);
          break;
        end
    endfunction

    // VERDICTS
    function kwb_read verdict(longint cycle, int part, logic [5:0] tag, bit hit, logic [5:0] slot);
      kwb_part_state state = parts[part];
      kwb_read read;
      kwb_line youngest;
      bit found;
      int latency;
      now = cycle;
      if (state.unverdicted.size() == 0) begin
        fail("verdict_once", $sformatf("vd%0d tag %0d with no read waiting for a verdict", part, tag));
        return null;
      end
      read = state.unverdicted.pop_front();
      check("verdict_once", 1'b1, "");
      foreach (port_open[read.port][i])
        if (port_open[read.port][i] == read) begin
          port_open[read.port].delete(i);
          break;
        end
      check("verdict_order", read.tag == tag,
            $sformatf("vd%0d tag %0d, oldest read waiting has tag %0d", part, tag, read.tag));
      read.verdicted = 1'b1;
      read.verdict_cycle = cycle;
      foreach (state.lines[i])
        if (state.lines[i].seq > read.seq)
          state.lines[i].entry_after = cycle;
      read.hit = hit;
      read.slot = int'(slot);
      total_verdicts++;
      if (hit) begin
        verdict_hits++;
        total_hits++;
      end

      // Older lines to the address that have not drained before this cycle
      youngest = null;
      found = 1'b0;
      foreach (state.lines[i])
        if (state.lines[i].table_addr == read.addr && state.lines[i].seq < read.seq) begin
          youngest = state.lines[i];
          found = 1'b1;
        end
      check("verdict_hit", hit == found,
            $sformatf("vd%0d tag %0d address %06h hit %0d, expected %0d", part, tag, read.addr, hit, found));
      if (!hit)
        check("verdict_slot_zero", slot == 0, $sformatf("vd%0d tag %0d hit 0 with slot %0d", part, tag, slot));
      if (hit && found) begin
        youngest.named_slot = int'(slot);
        youngest.named_cycle = cycle;
        if (youngest.slot >= 0)
          check("verdict_slot", youngest.slot == int'(slot),
                $sformatf("vd%0d tag %0d names slot %0d, youngest older line holds slot %0d", part, tag, slot, youngest.slot));
      end

      // The three cases of design review row F-6 are held to the limit alone,
      // every other read without contention to the nominal latency as well.
      latency = int'(cycle - read.accept_cycle);
      if (read.uncontended) begin
        check("verdict_latency", latency <= VERDICT_LIMIT,
              $sformatf("vd%0d tag %0d after %0d cycles without contention, over %0d (%0s)", part, tag, latency,
                        VERDICT_LIMIT, latency_case(read)));
        if (!read.last_entry && !read.after_read && !read.fetch_after)
          check("verdict_nominal", latency == VERDICT_NOMINAL,
                $sformatf("vd%0d tag %0d after %0d cycles without contention, not %0d", part, tag, latency,
                          VERDICT_NOMINAL));
        foreach (case_count[i])
          if ((i == 0 && read.last_entry) || (i == 1 && read.after_read) || (i == 2 && read.fetch_after)) begin
            case_count[i]++;
            if (latency > case_max[i])
              case_max[i] = latency;
          end
        latency_count++;
        if (latency != VERDICT_NOMINAL && latency_off_nominal < 12)
          $display("NOTE: cycle %0d vd%0d tag %0d after %0d cycles without contention (%0s)", cycle, part, tag,
                   latency, latency_case(read));
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency != VERDICT_NOMINAL)
          latency_off_nominal++;
      end
      return read;
    endfunction

    function string latency_case(kwb_read read);
      string name = "";
      if (read.last_entry)
        name = "F-6 case a, the last free read table entry";
      if (read.after_read)
        name = {name, name == "" ? "" : " and ", "F-6 case b, two cycles after a read to the partition"};
      if (read.fetch_after)
        name = {name, name == "" ? "" : " and ", "F-6 case c, a fetch return one cycle later"};
      return name == "" ? "none of the F-6 cases" : name;
    endfunction

    // RETURNS
    function void read_return(longint cycle, int part, logic [5:0] tag);
      kwb_part_state state = parts[part];
      now = cycle;
      tag_pending[tag] = 1'b0;
      foreach (state.reads[i])
        if (state.reads[i].tag == tag) begin
          kwb_read read = state.reads[i];
          state.reads.delete(i);
          read.returned = 1'b1;
          read.return_cycle = cycle;
          foreach (state.lines[j])
            if (state.lines[j].addr == read.addr && state.lines[j].seq > read.seq)
              state.lines[j].war_since = cycle;
          check("read_data", dram_line(read.addr) == read.expected_image,
                $sformatf("DRAM line %06h at the return of read tag %0d differs from the lines older than the read",
                          read.addr, tag));
          return;
        end
      stale_reads++;
      error_flags[1] = 1'b1;
    endfunction

    function void fetch_return(longint cycle, int part, logic [5:0] slot, logic [255:0] data);
      kwb_part_state state = parts[part];
      now = cycle;
      state.last_fetch_return = cycle;
      foreach (state.unverdicted[i])
        if (state.unverdicted[i].accept_cycle == cycle - 1)
          state.unverdicted[i].fetch_after = 1'b1;
      // A fetch is outstanding only from the cycle after it appears on drN
      foreach (state.lines[i])
        if (state.lines[i].fetched && !state.lines[i].fetch_returned && state.lines[i].slot == int'(slot) &&
            state.lines[i].fetch_cycle < cycle) begin
          state.lines[i].fetch_returned = 1'b1;
          state.lines[i].fetch_return_cycle = cycle;
          state.lines[i].fetch_data = data;
          return;
        end
      stale_fetches++;
      error_flags[2] = 1'b1;
    endfunction

    function bit fetch_outstanding(int part);
      foreach (parts[part].lines[i])
        if (parts[part].lines[i].fetched && !parts[part].lines[i].fetch_returned)
          return 1;
      return 0;
    endfunction

    // CONTROL
    function void drain_credit(int part);
      parts[part].drain_credits++;
      parts[part].credit_cycles.push_back(now);
    endfunction

    // DRAIN PROGRESS
    // A bank head is taken as ready once every condition for its drain or
    // fetch has held since the given cycle, which leaves the partition's
    // pipeline that long to act.
    function bit head_ready(kwb_part_state state, kwb_line line, longint since);
      if (!line.completed || line.complete_cycle > since || line.entry_after > since)
        return 0;
      if (state.unverdicted.size() > 0)
        if (state.unverdicted[0].seq < line.seq)
          return 0;
      if (state.bank_drain[line.bank()] > since)
        return 0;
      if (line.partial() && !line.fetched)
        return 1;
      if (line.partial() && (!line.fetch_returned || line.fetch_return_cycle > since))
        return 0;
      if (line.war_since > since)
        return 0;
      foreach (state.reads[i])
        if (state.reads[i].addr == line.addr && state.reads[i].seq < line.seq)
          return 0;
      return 1;
    endfunction

    // With a ready line and a credit for the whole window, drN must be busy
    function void drain_progress(longint cycle, int part, bit busy, int window);
      kwb_part_state state = parts[part];
      bit seen[16];
      longint since = cycle - window;
      int index = 0;
      if (busy || !state.drain_enable || state.enable_since > since)
        return;
      if (state.credit_cycles.size() == 0)
        return;
      if (state.credit_cycles[0] > since)
        return;
      foreach (seen[b])
        seen[b] = 1'b0;
      foreach (state.lines[i]) begin
        if (index >= PART_SLOTS - 3)
          break;
        index++;
        if (seen[state.lines[i].bank()])
          continue;
        seen[state.lines[i].bank()] = 1'b1;
        if (head_ready(state, state.lines[i], since)) begin
          fail("drain_progress", $sformatf("dr%0d idle with line seq %0d to %06h ready and a credit for %0d cycles",
               part, state.lines[i].seq, state.lines[i].addr, window));
          return;
        end
      end
      check("drain_progress", 1'b1, "");
    endfunction

    function void set_control(logic [3:0] value, longint effective_cycle);
      control = value;
      for (int n = 0; n < 4; n++) begin
        if (value[n] && !parts[n].drain_enable)
          parts[n].enable_since = now;
        parts[n].drain_enable = value[n];
        parts[n].disable_from = value[n] ? -1 : effective_cycle;
      end
    endfunction

    // RESETS
    // Everything held by the block is lost. DRAM keeps what drained, and the
    // expected image restarts from it.
    function void core_reset();
      for (int n = 0; n < 4; n++) begin
        parts[n].lines.delete();
        parts[n].reads.delete();
        parts[n].unverdicted.delete();
        parts[n].slot_owner.delete();
        parts[n].drain_credits = 0;
        parts[n].credit_cycles.delete();
        parts[n].last_fetch_return = -1000;
      end
      for (int k = 0; k < 2; k++) begin
        lane_open[k].delete();
        port_open[k].delete();
      end
      image = dram;
      foreach (tag_pending[t])
        tag_pending[t] = 1'b0;
      lines_accepted = 0;
      reads_accepted = 0;
      verdict_hits = 0;
      stale_reads = 0;
      stale_fetches = 0;
      error_flags = 0;
      set_control(4'hF, 0);
    endfunction

    function void register_reset();
      error_flags = 0;
      set_control(4'hF, 0);
    endfunction

    // TEST MODE
    // Every clock gate is open, so the address register of each held line reloads from
    // the idle line input of its partition, which carries address 0.
    function void reload_address_tables();
      for (int n = 0; n < 4; n++)
        foreach (parts[n].lines[i])
          parts[n].lines[i].table_addr = 24'(n);
    endfunction

    // REGISTERS
    function void register_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                 longint effective_cycle, output logic [1:0] resp);
      logic [31:0] mask;
      mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      resp = 2'b00;
      case (addr)
        REG_CONTROL:
          set_control((control & ~mask[3:0]) | (data[3:0] & mask[3:0]), effective_cycle);
        REG_ERROR:
          error_flags = error_flags & ~(data[2:0] & mask[2:0]);
        REG_ID, REG_PART_STATUS, REG_PART_STATUS + 12'h4, REG_PART_STATUS + 12'h8, REG_PART_STATUS + 12'hC,
        REG_LANE_STATUS, REG_LINES, REG_READS, REG_HITS, REG_STALE:
          ;
        default:
          resp = 2'b10;
      endcase
    endfunction

    // Expected read value and the bits that the interface defines.
    function void register_read(logic [11:0] addr, output logic [31:0] value, output logic [31:0] mask,
                                output logic [1:0] resp);
      int held;
      int waiting;
      resp = 2'b00;
      value = 0;
      mask = 32'hFFFF_FFFF;
      case (addr)
        REG_ID:      value = ID_VALUE;
        REG_CONTROL: begin value = {28'h0, control}; mask = 32'h0000_000F; end
        REG_ERROR:   begin value = {29'h0, error_flags}; mask = 32'h0000_0007; end
        REG_PART_STATUS, REG_PART_STATUS + 12'h4, REG_PART_STATUS + 12'h8, REG_PART_STATUS + 12'hC: begin
          int n = int'(addr[3:2]);
          // Lines younger than a read held in the top wait in the steering queue
          held = 0;
          foreach (parts[n].lines[i])
            if (parts[n].lines[i].completed &&
                (parts[n].unverdicted.size() == 0 || parts[n].lines[i].seq < parts[n].unverdicted[0].seq))
              held++;
          if (held > PART_SLOTS)
            held = PART_SLOTS;
          waiting = 0;
          foreach (parts[n].reads[i])
            if (parts[n].reads[i].verdicted)
              waiting++;
          value = {19'h0, 5'(waiting), 1'b0, 7'(held)};
          mask = 32'h0000_1F7F;
        end
        REG_LANE_STATUS: begin
          value = {9'h0, 7'(lane_open[1].size()), 9'h0, 7'(lane_open[0].size())};
          mask = 32'h007F_007F;
        end
        REG_LINES:   value = lines_accepted;
        REG_READS:   value = reads_accepted;
        REG_HITS:    value = verdict_hits;
        REG_STALE:   value = {stale_fetches, stale_reads};
        default: begin
          resp = 2'b10;
          value = 0;
        end
      endcase
    endfunction

    // END OF RUN
    function int lines_pending();
      int count = 0;
      for (int n = 0; n < 4; n++)
        count += parts[n].lines.size();
      return count;
    endfunction

    function int reads_pending();
      int count = 0;
      for (int n = 0; n < 4; n++)
        count += parts[n].reads.size();
      return count;
    endfunction

    function void final_checks();
      int mismatches = 0;
      for (int k = 0; k < 2; k++)
        check("every_line_completes", lane_open[k].size() == 0,
              $sformatf("%0d lines of lane %0d never completed", lane_open[k].size(), k));
      for (int n = 0; n < 4; n++) begin
        check("every_line_drains", parts[n].lines.size() == 0,
              $sformatf("%0d lines of partition %0d never drained", parts[n].lines.size(), n));
        check("every_read_verdict", parts[n].unverdicted.size() == 0,
              $sformatf("%0d reads of partition %0d got no verdict", parts[n].unverdicted.size(), n));
        check("every_read_returns", parts[n].reads.size() == 0,
              $sformatf("%0d reads of partition %0d still pending", parts[n].reads.size(), n));
      end
      foreach (image[a])
        if (dram_line(24'(a)) !== image[a]) begin
          mismatches++;
          if (mismatches <= 4)
            $display("ERROR: DRAM line %06h differs from the reference image", a);
        end
      check("dram_image", mismatches == 0, $sformatf("%0d DRAM lines differ from the reference image", mismatches));
    endfunction
  endclass

endpackage
