`timescale 1ns/1ps

package wcb_tb_pkg;

  localparam bit [31:0] DATA_LIMIT = 32'h1C00_0000;
  localparam bit [22:0] ECC_LINE_BASE = 23'h70_0000;

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  localparam bit [1:0] FIXED = 2'd0;
  localparam bit [1:0] INCR  = 2'd1;
  localparam bit [1:0] WRAP  = 2'd2;

  // register offsets
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_STATUS       = 12'h008;
  localparam bit [11:0] REG_EVICT        = 12'h00C;
  localparam bit [11:0] REG_IRQ_STATUS   = 12'h010;
  localparam bit [11:0] REG_IRQ_ENABLE   = 12'h014;
  localparam bit [11:0] REG_CE_COUNT     = 12'h018;
  localparam bit [11:0] REG_UE_COUNT     = 12'h01C;
  localparam bit [11:0] REG_POISON_COUNT = 12'h020;
  localparam bit [11:0] REG_STRAY_COUNT  = 12'h024;
  localparam bit [11:0] REG_ERR_ADDR     = 12'h028;
  localparam bit [11:0] REG_ERR_INFO     = 12'h02C;
  localparam bit [11:0] REG_ERR_CLEAR    = 12'h030;

  class axi_map;

    // address of one beat of a burst
    static function bit [31:0] beat_address(bit [31:0] addr, bit [7:0] len, bit [2:0] size,
                                               bit [1:0] burst, int beat);
      bit [31:0] bytes;
      bit [31:0] aligned;
      bit [31:0] wrap_bytes;
      bit [31:0] lower;
      bit [31:0] a;
      bytes = 32'd1 << size;
      aligned = addr & ~(bytes - 1);
      if (burst == FIXED || burst == 2'd3)
        return addr;
      if (beat == 0)
        return addr;
      if (burst == INCR)
        return aligned + bytes * beat;
      wrap_bytes = bytes * (len + 1);
      lower = addr & ~(wrap_bytes - 1);
      a = aligned + bytes * beat;
      if (a >= lower + wrap_bytes)
        a = a - wrap_bytes;
      return a;
    endfunction

    // byte lanes of the 16-byte block that a beat at this address and size carries
    static function bit [15:0] beat_lanes(bit [31:0] a, bit [2:0] size);
      int bytes;
      int lo;
      int hi;
      bit [15:0] lanes;
      bytes = 1 << size;
      lo = a[3:0];
      hi = int'((a & ~(bytes - 1)) & 32'hF) + bytes - 1;
      lanes = '0;
      if (hi > 15)
        hi = 15;
      for (int k = lo; k <= hi; k++)
        lanes[k] = 1'b1;
      return lanes;
    endfunction
  endclass

  function automatic bit [127:0] random128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  class axi_burst;
    bit         write;
    bit [5:0]   id;
    bit [31:0]  addr;
    bit [7:0]   len;
    bit [2:0]   size;
    bit [1:0]   burst;
    bit [127:0] data[$];
    bit [15:0]  strb[$];
    bit         bad_last;

    int unsigned seq;
    int unsigned ar_nb;
    longint      ar_cycle;
    longint      first_valid_cycle;
    longint      sent_cycle;
    int          beat;
    bit [22:0]   counted_lines[$];

    function new();
      write = 0;
      id = 0;
      addr = 0;
      len = 0;
      size = 4;
      burst = INCR;
      bad_last = 0;
      seq = 0;
      ar_nb = 0;
      ar_cycle = -1;
      first_valid_cycle = -1;
      sent_cycle = -1;
      beat = 0;
    endfunction

    function bit is_error();
      return addr >= DATA_LIMIT || burst == FIXED || burst == 2'd3 || size > 4 ||
             burst == WRAP && (!(len inside {1, 3, 7, 15}) || (addr & ((32'd1 << size) - 1)) != 0);
    endfunction

    function bit [1:0] error_resp();
      if (addr >= DATA_LIMIT)
        return DECERR;
      return SLVERR;
    endfunction

    function string describe();
      return $sformatf("%s id=%0d addr=%08h len=%0d size=%0d burst=%0d seq=%0d",
                       write ? "write" : "read", id, addr, len, size, burst, seq);
    endfunction
  endclass

  class sched_cmd;
    bit         write;
    bit [22:0]  addr;
    bit [6:0]   tag;
    bit [511:0] data;
    bit [63:0]  mask;
    int         beats;
    longint     due;
    bit         stray;

    function new();
      write = 0;
      addr = 0;
      tag = 0;
      data = '0;
      mask = '0;
      beats = 0;
      due = 0;
      stray = 0;
    endfunction
  endclass

  typedef struct packed {
    int unsigned seq;
    bit [63:0]   mask;
    bit [511:0]  data;
    bit [7:0]    whole;
  } version_t;

  class line_rec;
    bit [511:0]  base;
    int unsigned base_seq[64];
    version_t    hist[$];
    int unsigned last_seq;

    // a core reset leaves the line undefined until every word has been rewritten whole
    bit          undef;
    bit [7:0]    rewritten;
    int unsigned defined_from;

    // stored errors: flipped data and check bits, poisoned words, and words whose error state waits on an eviction
    bit [511:0]  data_flip;
    bit [63:0]   check_flip;
    bit [7:0]    poisoned;
    bit [7:0]    unsure;
    bit [7:0]    rewrite_since_error;

    function new();
      base = '0;
      foreach (base_seq[k])
        base_seq[k] = 0;
      last_seq = 0;
      undef = 0;
      rewritten = 0;
      defined_from = 0;
      data_flip = '0;
      check_flip = '0;
      poisoned = 0;
      unsure = 0;
      rewrite_since_error = 0;
    endfunction

    function int flips(int word);
      return $countones(data_flip[word*64 +: 64]) + $countones(check_flip[word*8 +: 8]);
    endfunction

    function bit word_ue(int word);
      return poisoned[word] || flips(word) >= 2;
    endfunction

    function bit has_error(int word);
      return poisoned[word] || flips(word) != 0;
    endfunction
  endclass

  class wcb_model;
    line_rec     lines[bit [22:0]];
    int unsigned next_seq;
    int unsigned done_seq;
    int unsigned flush_seq;
    int unsigned open_reads[int unsigned];
    int unsigned seen_seq[bit [34:0]];
    bit          ecc_check;
    int          errors;

    function new();
      next_seq = 1;
      done_seq = 1;
      flush_seq = 1;
      ecc_check = 1;
      errors = 0;
    endfunction

    function line_rec get_line(bit [22:0] line);
      if (!lines.exists(line))
        lines[line] = new();
      return lines[line];
    endfunction

    // write order and data

    function void add_write(axi_burst b);
      version_t pending[bit [22:0]];
      b.seq = next_seq;
      next_seq++;
      if (b.is_error())
        return;
      for (int i = 0; i <= b.len; i++) begin
        bit [31:0] a;
        bit [15:0] lanes;
        bit [22:0] line;
        int block;
        a = axi_map::beat_address(b.addr, b.len, b.size, b.burst, i);
        lanes = axi_map::beat_lanes(a, b.size) & b.strb[i];
        line = a[28:6];
        block = a[5:4];
        if (!pending.exists(line)) begin
          pending[line].seq = b.seq;
          pending[line].mask = '0;
          pending[line].data = '0;
          pending[line].whole = '0;
        end
        for (int k = 0; k < 16; k++) begin
          if (lanes[k]) begin
            pending[line].mask[block*16 + k] = 1'b1;
            pending[line].data[(block*16 + k)*8 +: 8] = b.data[i][k*8 +: 8];
          end
        end
        for (int w = 0; w < 2; w++)
          if (lanes[w*8 +: 8] == 8'hFF)
            pending[line].whole[block*2 + w] = 1'b1;
      end
      foreach (pending[line]) begin
        line_rec rec;
        if (pending[line].mask == 0)
          continue;
        rec = get_line(line);
        rec.hist.push_back(pending[line]);
        rec.last_seq = b.seq;
        for (int w = 0; w < 8; w++) begin
          if (pending[line].mask[w*8 +: 8] != 0 && rec.has_error(w)) begin
            rec.unsure[w] = 1'b1;
            if (pending[line].whole[w])
              rec.rewrite_since_error[w] = 1'b1;
          end
        end
        prune(rec);
      end
    endfunction

    function void write_done(axi_burst b);
      if (b.seq != done_seq) begin
        errors++;
        $display("MODEL ERROR: B for write %0d while %0d was expected", b.seq, done_seq);
      end
      done_seq = b.seq + 1;
      if (b.is_error())
        return;
      for (int i = 0; i <= b.len; i++) begin
        bit [31:0] a;
        line_rec rec;
        a = axi_map::beat_address(b.addr, b.len, b.size, b.burst, i);
        rec = get_line(a[28:6]);
        if (rec.undef) begin
          foreach (rec.hist[v])
            if (rec.hist[v].seq == b.seq)
              rec.rewritten |= rec.hist[v].whole;
          if (rec.rewritten == 8'hFF) begin
            rec.undef = 0;
            rec.defined_from = done_seq;
          end
        end
      end
    endfunction

    function int unsigned oldest_view();
      int unsigned oldest;
      oldest = done_seq;
      if (open_reads.first(oldest) == 0)
        oldest = done_seq;
      if (oldest > done_seq)
        oldest = done_seq;
      return oldest;
    endfunction

    // fold versions that no open read can tell apart from the newest answered one
    function void prune(line_rec rec);
      int unsigned view;
      view = oldest_view();
      while (rec.hist.size() > 0 && rec.hist[0].seq < view) begin
        for (int k = 0; k < 64; k++) begin
          if (rec.hist[0].mask[k]) begin
            rec.base[k*8 +: 8] = rec.hist[0].data[k*8 +: 8];
            rec.base_seq[k] = rec.hist[0].seq;
          end
        end
        rec.hist.pop_front();
      end
    endfunction

    function void read_started(axi_burst b);
      b.ar_nb = done_seq;
      if (open_reads.exists(b.ar_nb))
        open_reads[b.ar_nb]++;
      else
        open_reads[b.ar_nb] = 1;
    endfunction

    function void read_done(axi_burst b);
      if (open_reads.exists(b.ar_nb)) begin
        open_reads[b.ar_nb]--;
        if (open_reads[b.ar_nb] == 0)
          open_reads.delete(b.ar_nb);
      end
    endfunction

    // read check

    // returns an empty string when the beat is acceptable
    function string check_read_beat(axi_burst b, int beat, bit [127:0] rdata, bit [1:0] rresp);
      bit [31:0] a;
      bit [15:0] lanes;
      line_rec   rec;
      bit [22:0] line;
      int        block;
      bit        must_err;
      bit        may_err;
      string     msg;

      a = axi_map::beat_address(b.addr, b.len, b.size, b.burst, beat);
      if (b.is_error()) begin
        if (rresp != b.error_resp())
          return $sformatf("RRESP %0d, expected %0d", rresp, b.error_resp());
        if (rdata != 0)
          return $sformatf("RDATA %032h of an error response, expected 0", rdata);
        return "";
      end

      lanes = axi_map::beat_lanes(a, b.size);
      line = a[28:6];
      block = a[5:4];
      if (!lines.exists(line))
        return rresp == OKAY ? "" : $sformatf("RRESP %0d on a line never written", rresp);
      rec = lines[line];
      if (rec.undef || b.ar_nb < rec.defined_from)
        return (rresp == OKAY || rresp == SLVERR) ? "" : $sformatf("RRESP %0d", rresp);

      must_err = 0;
      may_err = 0;
      msg = "";
      for (int w = 0; w < 2; w++) begin
        int word;
        word = block*2 + w;
        if (lanes[w*8 +: 8] == 0)
          continue;
        if (!ecc_check)
          continue;
        if (rec.unsure[word]) begin
          if (rec.word_ue(word))
            may_err = 1;
        end else if (rec.word_ue(word)) begin
          must_err = 1;
        end
      end
      if (must_err && rresp != SLVERR)
        return $sformatf("RRESP %0d, expected SLVERR for a word with an uncorrectable error", rresp);
      if (!must_err && !may_err && rresp != OKAY)
        return $sformatf("RRESP %0d, expected OKAY", rresp);
      if (!must_err && may_err && rresp != OKAY && rresp != SLVERR)
        return $sformatf("RRESP %0d", rresp);

      for (int k = 0; k < 16; k++) begin
        int offset;
        int word;
        bit [7:0] got;
        bit [7:0] raw_flip;
        int unsigned low_seq;
        int unsigned high_seq;
        bit found;
        bit [34:0] seen_key;

        if (!lanes[k])
          continue;
        offset = block*16 + k;
        word = offset / 8;
        got = rdata[k*8 +: 8];
        if (ecc_check && rec.word_ue(word))
          continue;
        if (!ecc_check && (rec.poisoned[word] || rec.unsure[word] && rec.has_error(word)))
          continue;
        raw_flip = ecc_check ? 8'h00 : rec.data_flip[offset*8 +: 8];

        // the newest answered value before the AR, then any later write
        found = 0;
        low_seq = 0;
        high_seq = 0;
        begin
          bit [7:0] value;
          int unsigned vseq;
          value = rec.base[offset*8 +: 8];
          vseq = rec.base_seq[offset];
          foreach (rec.hist[v]) begin
            if (rec.hist[v].mask[offset] && rec.hist[v].seq < b.ar_nb) begin
              value = rec.hist[v].data[offset*8 +: 8];
              vseq = rec.hist[v].seq;
            end
          end
          if ((value ^ raw_flip) == got) begin
            found = 1;
            low_seq = vseq;
            high_seq = vseq;
          end
          foreach (rec.hist[v]) begin
            if (rec.hist[v].mask[offset] && rec.hist[v].seq >= b.ar_nb &&
                (rec.hist[v].data[offset*8 +: 8] ^ raw_flip) == got) begin
              if (!found)
                low_seq = rec.hist[v].seq;
              found = 1;
              high_seq = rec.hist[v].seq;
            end
          end
          if (!found) begin
            string options;
            options = $sformatf("%02h", value ^ raw_flip);
            foreach (rec.hist[v])
              if (rec.hist[v].mask[offset] && rec.hist[v].seq >= b.ar_nb)
                options = {options, $sformatf(" %02h(w%0d)", rec.hist[v].data[offset*8 +: 8], rec.hist[v].seq)};
            return $sformatf("byte %08h read %02h, expected %s", {a[31:4], 4'(k)}, got, options);
          end
        end

        // same-ID reads never go back in time
        seen_key = {b.id, a[28:4], 4'(k)};
        if (seen_seq.exists(seen_key)) begin
          if (high_seq < seen_seq[seen_key])
            return $sformatf("byte %08h read %02h of write %0d after an earlier read of ID %0d saw write %0d",
                             {a[31:4], 4'(k)}, got, high_seq, b.id, seen_seq[seen_key]);
          if (low_seq > seen_seq[seen_key])
            seen_seq[seen_key] = low_seq;
        end else begin
          seen_seq[seen_key] = low_seq;
        end
      end
      return msg;
    endfunction

    // newest value of a line once every write is answered, for the image check after a flush
    function bit [511:0] settled_line(bit [22:0] line, output bit [63:0] known);
      line_rec rec;
      bit [511:0] value;
      known = '0;
      if (!lines.exists(line))
        return '0;
      rec = lines[line];
      value = rec.base;
      foreach (rec.hist[v])
        for (int k = 0; k < 64; k++)
          if (rec.hist[v].mask[k])
            value[k*8 +: 8] = rec.hist[v].data[k*8 +: 8];
      if (rec.undef)
        return value;
      for (int w = 0; w < 8; w++)
        if (!rec.has_error(w) && !rec.unsure[w])
          known[w*8 +: 8] = 8'hFF;
      return value;
    endfunction

    // stored errors

    function void flip_data(bit [22:0] line, int bit_index);
      line_rec rec;
      rec = get_line(line);
      rec.data_flip[bit_index] = ~rec.data_flip[bit_index];
      rec.rewrite_since_error[bit_index / 64] = 1'b0;
    endfunction

    function void flip_check(bit [22:0] line, int word, int bit_index);
      line_rec rec;
      rec = get_line(line);
      rec.check_flip[word*8 + bit_index] = ~rec.check_flip[word*8 + bit_index];
      rec.rewrite_since_error[word] = 1'b0;
    endfunction

    // every write answered before the flush request is in DRAM with its check bytes
    function void flush_done(int unsigned request_seq);
      flush_seq = request_seq;
      foreach (lines[line]) begin
        line_rec rec;
        rec = lines[line];
        if (rec.unsure == 0 || rec.last_seq >= request_seq)
          continue;
        for (int w = 0; w < 8; w++) begin
          if (!rec.unsure[w])
            continue;
          if (rec.rewrite_since_error[w] || !rec.word_ue(w))
            rec.poisoned[w] = 1'b0;
          else
            rec.poisoned[w] = 1'b1;
          rec.data_flip[w*64 +: 64] = '0;
          rec.check_flip[w*8 +: 8] = '0;
          rec.unsure[w] = 1'b0;
          rec.rewrite_since_error[w] = 1'b0;
        end
      end
    endfunction

    // core reset: open transfers are gone, and lines written since the last completed flush are undefined
    function void core_reset();
      open_reads.delete();
      seen_seq.delete();
      done_seq = next_seq;
      foreach (lines[line]) begin
        line_rec rec;
        rec = lines[line];
        prune(rec);
        if (rec.last_seq >= flush_seq) begin
          rec.undef = 1;
          rec.rewritten = 0;
          rec.defined_from = '1;
          rec.unsure = '0;
          rec.poisoned = '0;
          rec.data_flip = '0;
          rec.check_flip = '0;
        end
      end
    endfunction
  endclass

  class burst_maker;

    static function axi_burst make(bit write, bit [31:0] addr, int len, int size, bit [1:0] burst, int id);
      axi_burst b;
      b = new();
      b.write = write;
      b.id = id;
      b.addr = addr;
      b.len = len;
      b.size = size;
      b.burst = burst;
      if (write) begin
        for (int i = 0; i <= len; i++) begin
          b.data.push_back(random128());
          b.strb.push_back(axi_map::beat_lanes(axi_map::beat_address(addr, len, size, burst, i), size));
        end
      end
      return b;
    endfunction

    // a legal burst at a random place in a pool of lines, now and then an illegal one
    static function axi_burst pick(bit write, bit [31:0] base, int lines, int ids, bit odd_ones);
      axi_burst b;
      bit [31:0] addr;
      int size;
      int len;
      bit [1:0] burst;
      int choice;
      size = $urandom_range(99) < 55 ? 4 : $urandom_range(3);
      addr = base + $urandom_range(lines - 1) * 64 + $urandom_range(63);
      choice = $urandom_range(99);
      if (choice < 78) begin
        burst = INCR;
        len = $urandom_range(99) < 85 ? $urandom_range(7) : $urandom_range(15);
        while (len > 0 && ((addr & 32'hFFF) + (len + 1) * (1 << size)) > 32'h1000)
          len--;
      end else begin
        burst = WRAP;
        len = (2 << $urandom_range(3)) - 1;
        addr = addr & ~((32'd1 << size) - 1);
      end
      if (odd_ones && $urandom_range(99) < 5) begin
        case ($urandom_range(4))
          0: burst = FIXED;
          1: burst = 2'd3;
          2: begin
            size = 5 + $urandom_range(2);
            len = 0;
          end
          3: begin
            burst = WRAP;
            len = 2;
          end
          default: addr = DATA_LIMIT + ($urandom() & 32'h3FFF_F000);
        endcase
      end
      b = make(write, addr, len, size, burst, $urandom_range(ids - 1));
      if (write) begin
        for (int i = 0; i <= len; i++)
          if ($urandom_range(99) < 30)
            b.strb[i] = b.strb[i] & 16'($urandom());
        if (odd_ones && $urandom_range(99) < 3)
          b.bad_last = 1'b1;
      end
      return b;
    endfunction
  endclass

  // DRAM contents and the commands that the scheduler holds, per line in acceptance order
  class dram_model;
    bit [511:0] mem[bit [22:0]];
    sched_cmd   line_q[bit [22:0]][$];
    sched_cmd   wdata_q[$];

    function bit [511:0] read(bit [22:0] line);
      if (mem.exists(line))
        return mem[line];
      return '0;
    endfunction

    function void apply_write(sched_cmd c);
      bit [511:0] value;
      value = read(c.addr);
      for (int k = 0; k < 64; k++)
        if (c.mask[k])
          value[k*8 +: 8] = c.data[k*8 +: 8];
      mem[c.addr] = value;
    endfunction

    // writes with all their data in are completed at a reset, since the device already holds them
    function void reset();
      foreach (line_q[line])
        foreach (line_q[line][j])
          if (line_q[line][j].write && line_q[line][j].beats == 4)
            apply_write(line_q[line][j]);
      line_q.delete();
      wdata_q.delete();
    endfunction

    // complete writes at the head of each line and list the reads that may return
    function void advance(longint cycle, sched_cmd busy, ref sched_cmd candidates[$]);
      bit [22:0] keys[$];
      foreach (line_q[line])
        keys.push_back(line);
      foreach (keys[i]) begin
        sched_cmd head;
        head = null;
        while (line_q[keys[i]].size() > 0) begin
          head = line_q[keys[i]][0];
          if (!head.write || head.beats != 4)
            break;
          apply_write(head);
          void'(line_q[keys[i]].pop_front());
          head = null;
        end
        if (line_q[keys[i]].size() == 0)
          line_q.delete(keys[i]);
        else if (!head.write && head.due <= cycle && head != busy)
          candidates.push_back(head);
      end
    endfunction

    function bit write_open(bit [22:0] line);
      foreach (wdata_q[i])
        if (wdata_q[i].addr == line)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit data_read_open(bit [22:0] line);
      if (line_q.exists(line))
        foreach (line_q[line][j])
          if (!line_q[line][j].write && line_q[line][j].tag < 64)
            return 1'b1;
      return 1'b0;
    endfunction

    function void retire(sched_cmd c);
      void'(line_q[c.addr].pop_front());
      if (line_q[c.addr].size() == 0)
        line_q.delete(c.addr);
    endfunction

    // contents once the writes held here are done
    function bit [511:0] settled(bit [22:0] line);
      bit [511:0] value;
      value = read(line);
      if (line_q.exists(line))
        foreach (line_q[line][j])
          if (line_q[line][j].write && line_q[line][j].beats == 4)
            for (int k = 0; k < 64; k++)
              if (line_q[line][j].mask[k])
                value[k*8 +: 8] = line_q[line][j].data[k*8 +: 8];
      return value;
    endfunction

    function void flip(bit [22:0] line, int bit_index);
      bit [511:0] value;
      value = read(line);
      value[bit_index] = ~value[bit_index];
      mem[line] = value;
    endfunction

    // first difference from the model over every line it knows, or an empty string
    function string compare(wcb_model model, output int lines);
      lines = 0;
      foreach (model.lines[line]) begin
        bit [63:0] known;
        bit [511:0] expected;
        bit [511:0] stored;
        expected = model.settled_line(line, known);
        stored = settled(line);
        lines++;
        for (int k = 0; k < 64; k++)
          if (known[k] && expected[k*8 +: 8] != stored[k*8 +: 8])
            return $sformatf("DRAM byte %08h holds %02h, expected %02h",
                             {3'd0, line, 6'(k)}, stored[k*8 +: 8], expected[k*8 +: 8]);
      end
      return "";
    endfunction
  endclass

  class report;
    static function string register_text(bit write, bit [11:0] addr, bit [31:0] data, bit [1:0] resp,
                                         bit [31:0] expected, bit [31:0] care);
      if (write)
        return $sformatf("register write %03h = %08h answered %0d", addr, data, resp);
      if (care == 0)
        return $sformatf("register read %03h answered %0d", addr, resp);
      return $sformatf("register %03h reads %08h resp %0d, expected %08h under mask %08h", addr, data, resp, expected, care);
    endfunction
  endclass

endpackage
